Pupil tracker interface
=======================

The pupil tracker is one flat block, ``pupil_tracker``, with three clocks
(``clk``, ``ring_clk`` and ``tck``). This page gives everything that can be
seen at its ports: the port list, the transfer rules of each interface, the
register map, the result packet, the TAP instructions, and what each reset
does. The behaviour behind the ports (time surface, gate, fit) is specified in
the Pupil tracker plan, sections "Event pipeline" and "Solver".

Ports
-----

Every port is a scalar or a packed vector. Inputs are sampled on the rising
edge of the clock in the table, and outputs change after it. The TAP outputs,
marked "tck (fall)", change on the falling edge of ``tck``.

======================  =====  ========  ==========  ======================================
port                    dir    width     clock       use
======================  =====  ========  ==========  ======================================
``clk``                 in     1                     core clock, 1.0 GHz
``rst_n``               in     1         async       core reset, active low
``evt_valid``           in     1         clk         event offered
``evt_ready``           out    1         clk         event taken when both are high
``evt_data``            in     33        clk         {timestamp[15:0], polarity, y[7:0], x[7:0]}
``res_valid``           out    1         clk         result beat offered
``res_ready``           in     1         clk         beat taken when both are high
``res_data``            out    64        clk         result beat
``cam_in_valid``        in     1         clk         camera beat valid
``cam_in_data``         in     288       clk         camera beat
``cam_out_valid``       out    1         clk         camera beat valid, two cycles later
``cam_out_data``        out    288       clk         camera beat, two cycles later
``ring_clk``            in     1                     register port clock, 100 MHz
``ring_rst_n``          in     1         async       register port reset, active low
``ring_req``            in     1         ring_clk    access requested
``ring_we``             in     1         ring_clk    1 for a write
``ring_addr``           in     8         ring_clk    register index
``ring_wdata``          in     32        ring_clk    write data
``ring_ack``            out    1         ring_clk    access completes, one cycle
``ring_rdata``          out    32        ring_clk    read data, valid with ``ring_ack``
``tck``                 in     1                     TAP clock, 50 MHz
``tap_tms``             in     1         tck         test mode select
``tap_tdi``             in     1         tck         test data in
``tap_tdo``             out    1         tck (fall)  test data out
``tap_tdo_en``          out    1         tck (fall)  ``tap_tdo`` is driven
``tap_bsr_capture``     out    1         tck (fall)  boundary register capture
``tap_bsr_shift``       out    1         tck (fall)  boundary register shift
``tap_bsr_update``      out    1         tck (fall)  boundary register update
``tap_bsr_extest``      out    1         tck (fall)  boundary register drives the pads
``tap_bsr_tdo``         in     1         tck         serial output of the boundary register
``scan_en``             in     1         clk         scan shift enable
``test_mode``           in     1         static      scan test mode
``scan_in``             in     16        clk         chain inputs
``scan_out``            out    16        clk         chain outputs
======================  =====  ========  ==========  ======================================

In mission mode ``test_mode`` and ``scan_en`` must be 0, and ``scan_out`` has
no meaning.

Events
------

An event is taken in the cycle where ``evt_valid`` and ``evt_ready`` are both
high. The source may change ``evt_data`` or drop ``evt_valid`` only after a
transfer, as usual for a valid/ready port. ``evt_ready`` is never high in two
consecutive cycles, so at most one event is taken every two cycles, and it is
high in every other cycle while the block is running, except in the cases
below. It stays low:

* while the core is in reset and during the memory initialization pass that
  follows every core reset and every BIST run (2,048 cycles plus a few);
* from a BIST start until the initialization pass after it has ended;
* when the next event would open a new batch and the fit of the batch before
  the previous one is not finished. At the full event rate this never happens,
  because the solver finishes within one batch period (see the plan, section
  "Solver schedule").
* for at most 12 cycles in a row when the age sweep of a timestamp bank has
  had no free cycle for a whole timestamp code (8 us of the time base; the
  first one is counted from the end of an initialization pass, and an event
  whose timestamp moves the block's time code to another code ends the code at
  once, as the first event after a TIMEBASE write or a long silence can).
  Apart from such a short code, only a stream that keeps one bank busy in
  every cycle does this, for example when
  you send every event to one band of 32 columns (equal x[7:5]) and seldom
  send two events to the same pixel within a few events. At 1 GHz with
  TIMEBASE 1000 such a stream loses at most 12 cycles in 8,000 (0.15%), and a
  bench probe measured 0.05% and 2.001 cycles per event. At TIMEBASE 1 it
  loses 41% of the cycles and runs at 3.4 cycles per event (the first
  starved phase of bench run one_bank).

The timestamp is in microseconds and wraps at 65,536 us. Timestamps must
follow the microsecond clock that ``TIMEBASE`` matches, and they never
decrease except where they wrap. The age sweep (see the plan, section
"Timestamp store") runs on that clock, so timestamps that run ahead of it can
meet entries that no sweep has reached. An event with y above
191 is accepted, counted in ``REJECTED`` and has no other effect.

Results
-------

After each batch of 256 events the block sends one packet of nine beats on
``res_*``. A beat is taken in the cycle where ``res_valid`` and ``res_ready``
are both high. Bit 63 is the start marker: it is 1 in beat 0 and 0 in beats 1
to 8. Bits 62 to 60 hold the beat index modulo 8, so beat 8 shows index 0
with the marker clear. Once beat 0 has been sent, the packet is always sent
whole while the core is out of reset. A receiver that finds a beat with the
marker clear where it expects beat 0 discards beats until the next marker.

The packet holds the outcome of the fit of one batch and the glint clusters as
they were at the end of that batch:

=====  ===========  ========================================================
beat   bits         field
=====  ===========  ========================================================
0      59:44        batch index (16 bits, counts batches since core reset)
0      43:35        fitted events in the batch
0      34:26        fitted events dropped by the accumulator in the batch
0      25           1 if the fit was accepted
0      24           1 if the gate tracks (0 acquires) from batch index + 2 on
0      23:21        reason code (table below)
0      20:13        valid glint clusters, one bit each
0      12:0         timestamp code (timestamp[15:3], with 0x1FFF given as 0x1FFE)
                    of the batch's last event
1      59:30        conic A, signed s3.26
1      29:0         conic B
2      59:30        conic C
2      29:0         conic D
3      59:30        conic E
3      29:0         conic F
4      59:44        centre x, unsigned 8.8 pixels
4      43:28        centre y, unsigned 8.8 pixels
4      27:0         glint 0
5      59:32        glint 1
5      31:4         glint 2
6      59:32        glint 3
6      31:4         glint 4
7      59:32        glint 5
7      31:4         glint 6
8      59:32        glint 7
=====  ===========  ========================================================

Bits not listed are 0. A glint field is {x[11:0], y[11:0], hits[3:0]}, with x
and y unsigned 8.4 pixels and hits the saturating hit count of the cluster.
The field of an invalid cluster is 0. The conic and centre are those of the
last accepted fit. Before the first accepted fit they are the reset conic and
its centre (128.0, 96.0).

=====  =====================================================================
code   meaning
=====  =====================================================================
0      accepted
1      fewer fitted events in the batch than ``GATE.min_fitted``
2      a pivot of the elimination below the limit (singular system)
3      4AC - B^2 below the limit (not an ellipse, or axes further apart than 3.7:1)
4      centre outside the array
5      conic value at the centre not negative (no real ellipse)
6      the fitted events' mean too far from the centre (one-sided arc)
=====  =====================================================================

A result that is ready while an earlier packet is still waiting to start
replaces it, and ``RESULTS_LOST`` counts the packet that was replaced. A
packet whose beat 0 is offered is never replaced. With ``res_ready`` held low
the block keeps tracking. When ``res_ready`` rises, the packet that was
offered is sent first, followed by the newest result.

Camera bus
----------

``cam_out_valid`` and ``cam_out_data`` are ``cam_in_valid`` and
``cam_in_data`` delayed by exactly two ``clk`` cycles. A beat is carried
whenever ``cam_in_valid`` is high, and ``cam_out_data`` is held unchanged
while ``cam_out_valid`` is low. Neither reset affects the camera bus: every
beat that enters during a core reset leaves two cycles later. After power-up,
``cam_out_valid`` is known two cycles after ``cam_in_valid`` is.

Register port
-------------

The register port runs on ``ring_clk``. The requester raises ``ring_req``
with ``ring_we``, ``ring_addr`` and ``ring_wdata`` and holds all four
unchanged until the cycle where ``ring_ack`` is high. ``ring_ack`` is high for
exactly one cycle for each access, and for a read ``ring_rdata`` is valid in
that cycle. The requester may drop ``ring_req`` or present the next access in
the cycle after ``ring_ack``. An access takes 5 to 6 ``ring_clk`` cycles from
``ring_req`` to ``ring_ack`` with ``clk`` at 1.0 GHz and ``ring_clk`` at
100 MHz, and an access presented in the cycle after ``ring_ack`` takes 7 from
that ``ring_ack`` to its own, because the request and its acknowledge cross to ``clk`` and back as
levels.

``ring_ack`` stays low while the core is in reset. A request that is held
during a core reset is carried out once, after the reset, on the registers as
the reset left them. A write performed just before a core reset was erased by
that reset, so it is not repeated on the old contents.

A core reset can also drop the acknowledge of an access early, while it is
high in the ``clk`` domain and before the request has fallen. What follows
depends on whether the register port had sampled the acknowledge by then:

* If it had, the access is complete. Its ``ring_ack`` comes in the first
  four ``ring_clk`` cycles after ``rst_n`` falls, before the reset reaches the
  register port, and the reset erased its write, so the register holds its
  reset value.
* If it had not, the register port sees the core go into reset, drops its
  request and raises it again when the core is out of reset. The access is
  then carried out on the registers as the reset left them, and its
  ``ring_ack`` comes after the reset. The first attempt leaves nothing that
  outlasts the reset, so the access takes effect once.

In both cases the requester gets one ``ring_ack``. A write acknowledged while
``rst_n`` is still low has been erased, and one acknowledged after
``rst_n`` rises holds its written value.

``ring_ack`` is a register output, and ``ring_rst_n`` acts through its
two-stage synchronizer. ``ring_ack`` can therefore still be high in the first
two ``ring_clk`` cycles after ``ring_rst_n`` falls, and it stays low from the
third ``ring_clk`` edge until the reset ends. The requester must drop
``ring_req`` while it asserts ``ring_rst_n`` and ignore ``ring_ack`` then,
because the ring is reset with it. An access that is in flight when
``ring_rst_n`` is asserted is either performed once or not at all, and it
gets a ``ring_ack`` only if it completes within those two cycles. No access is
ever performed twice. A request raised in the first ``ring_clk`` cycle after
``ring_rst_n`` rises waits in the synchronizer's reset and is carried out
once.

A write to a read-only register or to an unused index has no effect. A read of
an unused index returns 0. Writes take effect in the ``clk`` cycle in which
the request reaches the core. Write the configuration registers while no
events are in flight: the datapath reads them at every event and at every
batch close, and the event at which a change made during traffic takes effect
is not specified. ``ACQUIRE`` is read when the outcome of a batch is formed,
up to 418 cycles after the batch's last event, and sets the acquisition
circle from batch index + 2 on. A write made while no events are in flight
therefore applies from batch index + 2 of the last closed batch if it reaches
the core before that batch's outcome is formed, and from index + 3 if it
reaches it after. Which of the two applies is free when the write meets the
outcome.

Registers
---------

Every register is 32 bits. Reset values apply after a core reset; the
register port's own reset changes no register.

=====  ================  =====  ===============================================================
index  name              type   fields (reset value)
=====  ================  =====  ===============================================================
0x00   ``ID``            RO     0x5054_0001
0x01   ``STATUS``        RO     [0] tracking: the gate state of the batch of the last event with
                                y at most 191 (0 after a core reset), [1] initialization
                                running, [2] BIST running, [3] BIST done, [4] BIST pass
                                (all twelve macros)
0x02   ``TIMEBASE``      RW     [15:0] clk cycles per microsecond (1000), 0 is taken as 1;
                                below 32 a window slot's time can alias (see the plan, section
                                "Window slots")
0x03   ``SURFACE``       RW     [7:0] increment for polarity 1 (64), [15:8] increment for
                                polarity 0 (32), [19:16] decay shift tau (2)
0x04   ``GATE``          RW     [4:0] tracking band in pixels (3), [12:8] acquisition band (24),
                                [23:16] minimum fitted events per batch (32),
                                [26:24] forgetting shift k (1), 0 is taken as 1
0x05   ``GLINT``         RW     [3:0] match radius in pixels (3), [15:8] allocation threshold
                                of the surface value (224), [19:16] age limit L in batches (6),
                                so a glint cluster expires at the close of the L-th batch after
                                the one that last reset its age (Pupil tracker plan, section
                                "Glints")
0x06   ``ACQUIRE``       RW     [7:0] acquisition circle radius in pixels (24)
0x08   ``EVENTS``        RC     events accepted (y at most 191)
0x09   ``REJECTED``      RC     events accepted with y above 191
0x0A   ``FITTED``        RC     fitted events
0x0B   ``DROPPED``       RC     fitted events dropped by the accumulator
0x0C   ``GLINTED``       RC     events taken by the glint tracker
0x0D   ``BATCHES``       RC     batches closed
0x0E   ``RESULTS_LOST``     RC  result packets replaced before they started
=====  ================  =====  ===============================================================

RC registers are counters that wrap at 2^32. Any write to one clears it. If
the hardware counts in the same cycle as the write, the write wins and the
count of that cycle is lost. A write to an RW register in the same cycle as
the datapath reads it gives the datapath the old value.

Test access port
----------------

The TAP follows IEEE 1149.1 with a four-bit instruction register and no TRST.
It reaches Test-Logic-Reset after five ``tck`` cycles with ``tap_tms`` high,
from any state, including an unknown one, because a five-bit history of
``tap_tms`` forces the controller there whenever it holds all ones. In
Test-Logic-Reset the instruction is IDCODE. The TAP's flops have no reset, so
from power-up until the first TAP reset the state, the instruction and the
four ``tap_bsr_*`` controls are unknown, and ``tap_bsr_extest`` can hand the
pins to the boundary register for as long as ``tck`` stays idle. The top must
therefore give a TAP reset at every power-up, whether or not it uses the TAP,
before the pads carry mission traffic. Capture-IR loads 0001. ``tap_tdo``
and ``tap_tdo_en`` change on the falling edge of ``tck``, and ``tap_tdo_en``
is high only in Shift-IR and Shift-DR.

======  ==================  =============================================================
IR      instruction         data register
======  ==================  =============================================================
0000    EXTEST              pad ring boundary register through ``tap_bsr_*``
0001    IDCODE              32 bits, 0x10EA_7001
0010    SAMPLE/PRELOAD      pad ring boundary register through ``tap_bsr_*``
1000    MBIST_CTRL          3 bits: [0] start, [1] address order of the first and last
                            March elements (0 up, 1 down), [2] clear status
1001    MBIST_STATUS        170 bits, below
1111    BYPASS              1 bit, captures 0
others  BYPASS              1 bit, captures 0
======  ==================  =============================================================

The IDCODE has version 1, part number 0x0EA7 and manufacturer field 0x000.
Bit 0 is 1. The value is a constant of the delivered block, and the block has
no port for it, so another manufacturer code needs the constant in the RTL
changed and the block laid out again.

With EXTEST or SAMPLE/PRELOAD selected, ``tap_bsr_capture``,
``tap_bsr_shift`` and ``tap_bsr_update`` are high during Capture-DR, Shift-DR
and Update-DR, and ``tap_tdo`` is driven from ``tap_bsr_tdo``. The pad ring
shifts its register from ``tap_tdi`` on the rising edge of ``tck`` while
``tap_bsr_shift`` is high. ``tap_bsr_extest`` is high while EXTEST is the
current instruction. All four controls are low from the first falling edge
of ``tck`` in Test-Logic-Reset.

Each of the four controls comes from its own flop on the falling edge of
``tck``, so it changes once for each change of state or instruction and
never pulses while several state or instruction bits change. A control of a
state rises at the falling edge in that state and falls at the falling edge
in the state after it, so the pad ring sees it high at the rising edge that
ends the state. ``tap_bsr_extest`` rises at the falling edge after Update-IR
has loaded EXTEST and falls at the falling edge after another instruction is
loaded or the TAP enters Test-Logic-Reset.

MBIST_CTRL captures {clear, order, start} as last written. An update of
MBIST_CTRL sets the start, order and clear levels that cross to ``clk``. When
Update-DR is left with ``tap_tms`` low, the levels change at that rising edge
of ``tck``. When it is left with ``tap_tms`` high, the update is held and the
levels change at the next rising edge with ``tap_tms`` low, unless the TAP
enters Test-Logic-Reset first, which drops the update. A TAP reset from
Capture-DR, Shift-DR, Exit1-DR, Pause-DR or Exit2-DR passes Update-DR, as the
standard's state sequence does, but changes no level. The core starts one
BIST run on each rising edge of the start level, and the level stays high
until it is written with 0 or the TAP resets. A start while a run is going on
is ignored. A rising edge of the clear level clears the BIST status in the
core.

MBIST_STATUS captures, from bit 0 (first out):

==========  ===============================================================
bits        field
==========  ===============================================================
0           done: a run has completed since the last core reset or clear
1           pass: done, and every macro passed
2 to 13     fail flag of each macro: ts banks 0 to 7, then surface banks 0 to 3
14 to 25    done flag of each macro, in the same order
26 to 157   first failing address of each macro, 11 bits each, in the same order
            (bits 26 + 11 i to 36 + 11 i for macro i)
158 to 169  merge flag of each macro, in the same order: the macro's first
            mismatch was in the merge pass, so March C- passed
==========  ===============================================================

Each first failing address is 0 for a macro that passed. The status is held
while a run is going on, so a capture then returns the previous result.

A core reset clears the status, and the done level that qualifies the
capture drops with it. A Capture-DR of MBIST_STATUS from the fifth ``clk``
edge after ``rst_n`` falls until the next run completes therefore returns 0
in every bit, also while ``rst_n`` is still asserted. A capture in the
first four ``clk`` cycles after ``rst_n`` falls can return the old value or 0
in each bit, because the clear is not synchronized to ``tck``.

Memory BIST
-----------

A BIST run drops ``evt_ready``, lets the events in flight finish their memory
accesses, and then runs March C- on all twelve macros at once at the clock
rate:

1. up (or down) w0
2. up r0 w1
3. up r1 w0
4. down r0 w1
5. down r1 w0
6. up (or down) r0

The 2048-word timestamp macros take part at every address, and the 256-word
surface macros at addresses 0 to 255 of each element. Words are all zeros or
all ones.

A merge pass follows March C- in the same run. It tests each bank's
read-modify-write merge at speed, because March C- writes every word whole
and never sends read data through a merge. The pass works on addresses 0 to
255 of every macro at once, four cycles an address:

1. write the background word, all zeros or all ones
2. read it
3. merge the read data with the address's pattern in the bank's own merge
   logic and write the result, in the cycle after the read as an event does
4. read the result back and compare it

Address a carries the background a[0], the lane a[3:1] and the operand
a[7:4] from the table below. A surface bank writes min(255, d + increment)
into the lane, where d is 0 when clear is 1 or the shift is 8 or more, and
the lane's old byte shifted right by the shift otherwise, as for an event
(Pupil tracker plan, section "Age and surface"). A timestamp bank writes the
13-bit operand into the entry of that number, and keeps every entry for lanes
3 to 7. Every other lane and entry keeps the background.

=======  ==========  =====  =====  =========
operand  value       clear  shift  increment
=======  ==========  =====  =====  =========
0        0x0000      0      0      0x00
1        0x1FFF      1      15     0xFF
2        0x1000      1      0      0x00
3        0x0800      0      8      0x00
4        0x040F      0      4      0x0F
5        0x0170      0      1      0x70
6        0x077F      0      7      0x7F
7        0x0001      0      0      0x01
8        0x0080      0      0      0x80
9        0x0601      0      6      0x01
10       0x0201      0      2      0x01
11       0x0355      0      3      0x55
12       0x05AA      0      5      0xAA
13       0x00FF      0      0      0xFF
14       0x03F1      0      3      0xF1
15       0x165A      1      6      0x5A
=======  ==========  =====  =====  =========

A run takes 10 x 2,048 + 1,024 cycles plus a few and includes the
initialization pass after it, so ``evt_ready`` stays low for about 23,600
cycles. A start during a run, its initialization pass included, is ignored. A
start during the initialization pass after a core reset starts a run when the
pass ends. The first mismatch of each macro, in March C- or in the merge pass,
records its address, and the merge flag tells the two apart. ``STATUS`` shows
BIST running ([2]) from the start until the initialization pass after the run
ends, initialization running ([1]) during every initialization pass, and BIST
done and pass in the ``clk`` domain.

Resets
------

``rst_n`` and ``ring_rst_n`` are asynchronous inputs. Each passes a
two-stage synchronizer in its own domain and then acts synchronously, because
no flop has a reset pin. Every unit takes its own registered copy of the core
reset, which reaches the ports at the fifth ``clk`` edge after ``rst_n`` falls
(two synchronizer stages, the copy and the port register), so no event or
result beat is transferred at that edge or later. The same delay applies when
``rst_n`` rises. The TAP has no reset pin and resets through
``tap_tms``.

==============  =====================  ===========================================================
reset           minimum length         effect
==============  =====================  ===========================================================
``rst_n``       64 clk cycles and      the clk domain returns to its reset state: registers to their
                4 ring_clk cycles      reset values, pipeline emptied, accumulator and conic cleared,
                                       BIST status cleared, result packet in progress cut. After
                                       release the initialization pass runs and ``evt_ready`` rises
                                       when it ends.
``ring_rst_n``    8 ring_clk cycles    the register port returns to idle, ``ring_ack`` low. The clk
                                       domain and every register keep their state.
5 x TMS high    5 tck cycles           TAP to Test-Logic-Reset, IDCODE selected, MBIST_CTRL cleared.
                                       The clk domain is not affected and no BIST is started.
==============  =====================  ===========================================================

The lengths cover the synchronizers and the request and acknowledge levels
that cross between ``clk`` and ``ring_clk``. No reset of one domain alone ever
starts an access or a BIST run in another, because every crossing carries a
level that resets to 0 and is acted on only at a synchronized rising edge, and
the receiving edge register follows the level while its own side is in reset.

What a reset does to each access in flight:

* An event offered during a core reset is not taken (``evt_ready`` is low).
  Events already taken are discarded, and their batch is never closed.
* A result packet is cut at the current beat. The receiver finds the next
  start marker. No packet is sent for a batch that the reset cut.
* A register access during a core reset is held and carried out once after
  the initialization pass has started. See "Register port".
* A BIST run cut by a core reset leaves no status. A start level that is high
  across a core reset does not start a run afterwards.
* A TAP reset during a BIST run does not stop the run, and its status can be
  read later.
