{
  "top": "pupil_tracker",
  "files": [
    "rtl/sync_cell.sv",
    "rtl/clock_gate.sv",
    "rtl/select_stage.sv",
    "rtl/reset_sync.sv",
    "rtl/reset_stage.sv",
    "rtl/evt_intake.sv",
    "rtl/ts_bank.sv",
    "rtl/tsurf_bank.sv",
    "rtl/gate_adder.sv",
    "rtl/gate_compress.sv",
    "rtl/gate_slots.sv",
    "rtl/gate_distance.sv",
    "rtl/contour_gate.sv",
    "rtl/glint_tracker.sv",
    "rtl/acc_product.sv",
    "rtl/normal_acc.sv",
    "rtl/solver_multiplier.sv",
    "rtl/solver_divider.sv",
    "rtl/conic_solver.sv",
    "rtl/result_tx.sv",
    "rtl/cam_pipe.sv",
    "rtl/ring_port.sv",
    "rtl/csr.sv",
    "rtl/mbist.sv",
    "rtl/tap.sv",
    "rtl/pupil_tracker.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "ring_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    },
    {
      "port": "tck",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "pupil_tracker_tb",
    "files": [
      "tb/fakeram7_2048x39.sv",
      "tb/fakeram_256x64.sv",
      "tb/pupil_tracker_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=bist",
      "+test=tap +stuck_instance=u_ts_bank[5].u_bank.u_ram +stuck_addr=1234 +stuck_addr2=300 +stuck_bit=17 +stuck_value=1",
      "+test=reacquire",
      "+test=resets",
      "+test=bist_traffic",
      "+test=backpressure",
      "+test=idle_wrap",
      "+test=window",
      "+test=radius",
      "+test=camera",
      "+test=one_bank"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/pupil_tracker_model.py",
  "macros": [
    "fakeram7_2048x39",
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_cycles_per_event",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
