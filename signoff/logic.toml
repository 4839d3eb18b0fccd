# Crossings and structure allowances

# Scan lockups
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "DLLx1 lockup latches where a scan chain passes from clk to ring_clk, transparent while the launching clk is low, so that the ring_clk flop after it gets half a shift cycle of hold"

# Register write data
[[allow]]
what = "unread_input"
names = ["ring_wdata[27]", "ring_wdata[28]", "ring_wdata[29]", "ring_wdata[30]", "ring_wdata[31]"]
reason = "no register field lies above bit 26 (the top of GATE), so the register port keeps only bits 26 to 0"

# Resets
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_rst_sync.u_sync.u_stage1"]
modes = ["func", "bist", "tap"]
reason = "asynchronous core reset, taken by no flop but the first stage of sync_cell u_rst_sync, since test_mode is 0 in these modes"

[[crossing]]
scheme = "reset"
from = ["ring_rst_n"]
to = ["u_ring_rst_sync.u_sync.u_stage1"]
modes = ["func", "bist", "tap"]
reason = "asynchronous ring reset, taken by no flop but the first stage of sync_cell u_ring_rst_sync, since test_mode is 0 in these modes"

# Resets in scan test, where test_mode bypasses the synchronizers
[[crossing]]
scheme = "other"
from = ["rst_n", "ring_rst_n"]
modes = ["shift", "capture"]
reason = "the tester controls both resets in scan test, and the SDC times rst_n against clk and ring_rst_n against ring_clk like its other inputs"

# Register port handshake
[[crossing]]
scheme = "synchroniser"
from = ["cross_req"]
reason = "ring request level, reset to 0, through sync_cell u_csr.u_req_sync and acted on only at its rising edge"

[[crossing]]
scheme = "qualified"
from = ["cross_we", "cross_addr", "cross_wdata"]
reason = "ring_clk registers that load only while the port is idle, so they settle no later than the edge that raises cross_req and hold until the core has dropped cross_ack. The core takes them only on the synchronized request edge"

[[crossing]]
scheme = "synchroniser"
from = ["cross_ack"]
reason = "acknowledge level, reset to 0 and dropped only after the request falls, through sync_cell u_ring.u_ack_sync"

[[crossing]]
scheme = "qualified"
from = ["cross_rdata"]
to = ["ring_rdata"]
reason = "loaded on the clk edge that raises cross_ack and held until the next access, which needs a new request, so ring_rdata takes it on the synchronized acknowledge edge"

[[crossing]]
scheme = "synchroniser"
from = ["core_ready"]
reason = "registered core reset state through sync_cell u_ring.u_ready_sync, so the ring side drops and later repeats a request held across a core reset"

# BIST controls from the TAP
[[crossing]]
scheme = "synchroniser"
from = ["u_tap.ctrl"]
to = ["u_mbist.u_start_sync.u_stage1", "u_mbist.u_clear_sync.u_stage1"]
reason = "start and clear levels, held in the TAP until rewritten or reset, through their own sync_cell and taken only at a rising edge"

[[crossing]]
scheme = "qualified"
from = ["u_tap.ctrl"]
to = ["u_mbist.order"]
reason = "the order bit is written in the same Update-DR as start, held with it, and loaded only on the synchronized start edge"

# BIST status to the TAP
[[crossing]]
scheme = "synchroniser"
from = ["mbist_done"]
reason = "registered done level through sync_cell u_tap.u_done_sync, dropped over the initialization pass that closes each run"

[[crossing]]
scheme = "qualified"
from = ["u_mbist.status_addr", "u_mbist.status_fail", "u_mbist.status_merge", "u_csr.mbist_done", "u_csr.mbist_pass"]
to = ["u_tap.dr_shift"]
reason = "the status is written only at the end of a run's initialization pass, after mbist_done has been low for the whole pass, and Capture-DR loads it only while the synchronized done level is high. A clear from MBIST_CTRL empties it a few clk cycles after its Update-DR, so at least 30 ns before the next Capture-DR, two tck cycles later"
