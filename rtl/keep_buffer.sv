// Named buffer for constraints

module keep_buffer (
  input  logic a,
  output logic y
);

  BUFx2_ASAP7_75t_R u_buf (
    .A (a),
    .Y (y)
  );

endmodule
