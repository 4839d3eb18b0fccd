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
reason = "while the solver reads the normalizer, in FORM and again in CENTRE, the shifted value is m_ab, that is T_ab shifted left by 38 - 7d - e for degree 0 and 1, whose totals carry 16 fraction bits, or by 54 - 7d - e for degree 2 to 4, where e is the bit length of T_00. A total of degree d is a weighted sum of xc^a yc^b with |xc| and |yc| at most 128, so it is at most 2^(7d) times the weight total, and m_ab stays below 2^38 in magnitude with m_00 in [2^37, 2^38). Bits 79 to 47 therefore agree in every cycle whose result the solver uses, because the totals hold the batch until the next batch close, at least 512 cycles after this one. They can differ only while the solver is idle and ignores the normalizer, in the cycles where the totals already hold the next batch and e is still the previous one, and before the first batch close after a reset"

# Accumulator holding register
[[coverage.exclude]]
module = "normal_acc"
text = ["end else if (odd && arrive && in_last) begin"]
reason = "evt_ready is high at most every other cycle and every stage from the intake to the accumulator has a fixed latency, so events arrive at least two cycles apart. The holding register is full in an odd cycle only if an event arrived in the even cycle before it, so no event can arrive in that odd cycle as this branch requires (Pupil tracker plan, Accumulator: no event is dropped at any input pattern)"
