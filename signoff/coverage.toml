# Coverage exclusions

# Solver sequencer
[[coverage.exclude]]
module = "conic_solver"
text = ["default: state <= IDLE;"]
reason = "state_t names 13 of the 16 codes of its four bits, the reset loads IDLE and every assignment names a state, so codes 13 to 15 never occur after reset"

# Moment normalizer
[[coverage.exclude]]
module = "conic_solver"
text = ["if ((shifted_value[79:47] != {33{1'b0}}) && (shifted_value[79:47] != {33{1'b1}})) begin", "norm_out <= shifted_value[79] ? MINIMUM : MAXIMUM;"]
reason = "a moment of degree d is a weighted sum of xc^a yc^b with |xc| and |yc| at most 128, so it is below m00 times 2^(7d), and the normalizer multiplies it by 2^29 / 2^(7d + e - 1), where e is the bit length of m00. The result stays below 2^31 in magnitude, or below 2^44 in the cycles where the totals already hold the next batch and e is still the previous one, so bits 79 to 47 always agree. Only the unreset totals before the first batch close after power-up can differ, and the solver is idle then and ignores the normalizer"

# Accumulator holding register
[[coverage.exclude]]
module = "normal_acc"
text = ["end else if (odd && arrive && in_last) begin"]
reason = "evt_ready is high at most every other cycle and every stage from the intake to the accumulator has a fixed latency, so events arrive at least two cycles apart. The holding register is full in an odd cycle only if an event arrived in the even cycle before it, so no event can arrive in that odd cycle as this branch requires (Pupil tracker plan, Accumulator: no event is dropped at any input pattern)"
