Pupil tracker plan
==================

The pupil tracker takes events from the eye sensor, keeps a 13-bit timestamp
for every pixel of the 256 x 192 array and an 8-bit decayed time surface for a
128 x 64 window around the predicted pupil, weights each event by its distance
from the predicted conic and by its recency, tracks up to eight glints, and
fits a new ellipse to every batch of 256 events. Ellipse and glints leave on a
64-bit stream. A 288-bit camera pixel bus crosses the block from west to east
through two register stages. Test access is full scan in 16 chains, at-speed
BIST on all twelve macros (March C- and a pass through the read-modify-write
merges), and an IEEE 1149.1 TAP.

The block is built in ASAP7 for 1.0 GHz at the SS corner (0.63 V, 100 C) and
is one flat level, ``pupil_tracker``. What is seen at the ports and registers
is specified in the Pupil tracker interface. This page gives the function behind them,
the numerics that the reference model (model/) and the RTL share bit for bit,
and the floorplan, clocking, power and test plan.

Clocks and modes
----------------

=========  ========  ==========  =========  ===========================================
mode       clk       ring_clk    tck        held by case analysis
=========  ========  ==========  =========  ===========================================
func       1.0 ns    10 ns       20 ns      test_mode 0, scan_en 0, BIST select 0
shift      10 ns     10 ns       20 ns      test_mode 1
capture    1.0 ns    10 ns       20 ns      test_mode 1, scan_en 0
bist       1.0 ns    10 ns       20 ns      test_mode 0, scan_en 0, BIST select 1
tap        1.0 ns    10 ns       20 ns      test_mode 0, scan_en 0
=========  ========  ==========  =========  ===========================================

The three clocks are asynchronous in every mode except shift, where the tester
drives ``clk`` and ``ring_clk`` from one 100 MHz source. In shift only
``test_mode`` is held. ``scan_en`` stays a timed port there, because an ICG
whose test enable is held at 1 passes no rising edge in OpenSTA, and every
gated flop would then lose its shift hold check. Setup uncertainty is 30 ps
and hold uncertainty 10 ps on every clock, with 5% OCV on cells and nets and
10% on the macros, whose Liberty is typical only.

``test_mode`` replaces each reset synchronizer's output with its raw reset
port, so the tester controls reset, and holds every macro's chip enable low,
so scan shift and capture never write a macro. BIST select is the output of
the BIST sequencer's select register (cell ``u_mbist.u_select_buf``). It
switches the macro wrappers from the functional path to the March path.

Crossings
---------

=============================  =========================================================
crossing                       scheme
=============================  =========================================================
``rst_n``, ``ring_rst_n``      two-stage synchronizer in its own domain
ring request to clk            request level through a synchronizer, address and data
                               held in ring_clk registers (qualified)
ring acknowledge to ring_clk   acknowledge level through a synchronizer, read data held
                               in clk registers (qualified)
core ready to ring_clk         synchronizer
BIST start and clear to clk    levels through synchronizers, order bit held (qualified)
BIST done to tck               level through a synchronizer, status held (qualified)
=============================  =========================================================

Every crossing carries a level that resets to 0, and the receiver acts only on
a synchronized rising edge. While a receiver is in reset its edge register
loads the synchronizer output, so a level that was raised before the reset is
not taken again afterwards. The ring side drops its request level when it sees
the core in reset, and raises it again for the same access once the core is
ready, so a held access is performed once. Synchronizers are two ``sync_cell``
flops, and no scan chain ends on a first stage.

Event pipeline
--------------

An event moves one stage a cycle. The intake issues at most one event every
two cycles, so a macro's write always comes before the next read of it and no
bypass is needed.

=====  ============================================================================
cycle  work
=====  ============================================================================
port   the event's port signals are registered as they are taken, before any logic
0      intake registers the event: bank x[7:5], word {y[5:0], x[4:0]}, entry y[7:6],
       code timestamp[15:3] (0x1FFF is stored as 0x1FFE), batch first and last flags
1      timestamp bank read (or the bank's held word); window check and slot updates
       decoded into registers
2      merge: the entry is replaced by the code, the word is written back, and the
       old entry is registered; the gate applies a pending window at a batch's first
       event
3      age dt and slot check
4      surface read if the event lies in the window; each surface bank registers its
       own copy of the merge controls
5      surface merge and write
6      surface value registered
7-12   conic value and gradient, distance weight (cycle 12)
12-15  event and distance flags to the glint tracker (cycle 12), match and decision
       (cycle 13), taken, held, combined weight, cluster and candidate update, and at
       a batch's last event the ageing (cycle 14), glint snapshot (cycle 15)
15+    fitted event to the accumulator, moment products (MULTIPLIERS multipliers) from
       cycle 16, moment sums, batch close over three cycles
=====  ============================================================================

Timestamp store
~~~~~~~~~~~~~~~

Each of the eight ``ts_bank`` macros holds a band of 32 columns. A word holds
three 13-bit entries, entry e at bits 13e+12 to 13e. The code 0x1FFF means
stale. The initialization pass writes all ones, so every entry is stale after a
core reset and after BIST.

A background sweep in each bank rewrites every entry whose age is 4,096 codes
or more (half the 65.536 ms wrap) to stale. The sweep uses the time base
(below), not event timestamps, so it keeps running while the sensor is
silent. It reads a word in a cycle in which its bank has no event access, and
writes it back in the next free cycle if an entry changed. If an event reads
that word before the write, the sweep's write is dropped, because the event's
own merge rewrites the word.

An event that falls in one bank at the full rate keeps that macro busy in
every cycle. Each bank therefore holds one word in a register. An event to
the held word merges there and uses no macro cycle, and the sweep takes the two
cycles it frees. On a miss, a 16-bit LFSR (x^16 + x^14 + x^13 + x^11 + 1)
decides with a chance of 1 in 4 whether the event's merged word becomes the
held word, in which case the word it replaces is written back in the event's
write cycle. The held word is aged with the macro's words. An event stream
confined to one bank frees the sweep once in every 2,048 events when its words
are random, which at 1 GHz is about 8,000 free word cycles in each half wrap,
enough for four passes over the bank.

A stream that never hits the held word while it is held leaves the sweep no
free cycle at all. Each bank therefore raises a sweep hold when a whole code
of the time base has passed (bit 0 of the code toggles) without a step of its
sweep, and keeps the hold until the sweep takes one word. A code runs from one
change of bit 0 to the next: the first one after an initialization pass is
counted from its end, and an event whose reload of the counter changes bit 0
ends the code at once, so a code can last one cycle. A step taken while
the hold is high does not count for the next code. The banks' holds are ORed
into a flop beside the intake, which offers no slot while that flop is high.
The pipeline drains and the sweep reads, ages and writes back one word, so
``evt_ready`` stays low for at most 9 cycles. When the code changes in the
cycle of that step, the hold lasts for one more word and ``evt_ready`` stays
low for 12 cycles, the longest stretch. The sweep usually takes a further word
in the free cycles before the next event reaches the macro, and that step
counts for the next code. A starved bank is thus swept at least one word per
code, so a pass over its 2,048 words takes at most 2,048 codes, within the
4,096 codes between the age limit and the wrap.

The cost of the hold depends on the length of a code:

=================  ======  ====================================================
TIMEBASE           cycles  cost with one bank starved
                   a code
=================  ======  ====================================================
1000 at 1 GHz      8,000   At most 12 cycles a code (0.15% of the cycles). A
                           bench probe of the walk over bank 3 that one_bank
                           runs in its first starved phase, at TIMEBASE 1000,
                           measured a 9-cycle stretch in every other code,
                           0.05% of the cycles, and 2.001 cycles per event.
1                  8       The hold outlasts a code. In the first starved
                           phase of the bench run one_bank a bench probe
                           measures a 12-cycle stretch about every 27 cycles,
                           41% of the cycles, and 3.4 cycles per event.
=================  ======  ====================================================

A stream that lets each bank's sweep take a word in every code never raises
the hold, and the workload run keeps its two cycles per event.

The hold keeps the ages right at the cost of event rate, so the sustained
rate of one event every two cycles that the requirements ask for is not met
exactly for a stream that starves a bank. At 1 GHz with TIMEBASE 1000 such a
stream gets that rate only to within about 0.05% (0.15% at worst). At
TIMEBASE 1 it loses about 41% of the event port's cycles.

The time base counts ``clk`` cycles up to ``TIMEBASE`` and then advances a
16-bit microsecond counter; a new ``TIMEBASE`` applies from the counter's next
step or reload. Every accepted event with y at most 191 reloads the counter
with its timestamp. The sweep's current time is the counter's bits 15 to 3.

Age and surface
~~~~~~~~~~~~~~~

For an event with code c and an old entry p:

* dt = (c - p) mod 8192. dt is saturated when p is stale or dt is 4,096 or
  more.
* The surface is addressed toroidally: bank y[5:4], word {y[3:0], x[6:3]},
  byte lane x[2:0] (bits 8 lane + 7 to 8 lane).
* The event lies in the window when wx0 <= x <= wx0 + 127 and
  wy0 <= y <= wy0 + 63. Only such events read and write the surface.
* The old byte b is taken as 0 when the column slot x[6:0] or the row slot
  y[5:0] is valid and its time t is at or after p, that is when
  (t - p) mod 8192 is less than 4,096. Equal codes count as older for the
  pixel, so its byte is dropped.
* sh = dt >> tau. The decayed byte is 0 when dt is saturated or sh is 8 or
  more, and b >> sh otherwise.
* The new byte is min(255, decayed + increment), with the increment of the
  event's polarity. It is written back and is the event's surface value s.

Window slots
~~~~~~~~~~~~

The window origin (wx0, wy0) changes only at the first event of a batch. A
column slot c holds the one column x of the window with x mod 128 = c, and a
row slot r the row y with y mod 64 = r. When the origin changes, every slot
whose column or row changes takes the code of that first event as its time and
becomes valid. The move is applied at the event's cycle 2, so the event itself
already sees the new slot times. A scan steps through the 128 column slots and
the 64 row slots together, one of each in every cycle without an event lookup,
so a pass takes 128 to 256 cycles. It clears the valid bit of each slot whose
time is 4,096 codes or more before the time base. With TIMEBASE 32 or more a
pass fits in one code (8 TIMEBASE cycles), so an old slot time never aliases;
with a smaller TIMEBASE a slot can stay valid for up to 256 cycles after it
reaches 4,096 codes, and an event that meets it then can have its pixel's old
byte taken as 0.

Gate
~~~~

Coordinates are array-centred: xc = x - 128 and yc = y - 96. The conic
coefficients A to F are signed s3.26 numbers (30 bits) in normalized
coordinates x / 128 and y / 128. The gate evaluates exactly, in integers:

* Q = A xc^2 + B xc yc + C yc^2 + 2^7 D xc + 2^7 E yc + 2^14 F
* Gx = 2 A xc + B yc + 2^7 D
* Gy = B xc + 2 C yc + 2^7 E
* Qs = Q >>> 20 clamped to +-(2^23 - 1); Gxs and Gys = Gx >>> 20 and
  Gy >>> 20 clamped to +-(2^17 - 1) (>>> is an arithmetic shift)
* L = Qs^2 and R = delta^2 (Gxs^2 + Gys^2), with delta the tracking or the
  acquisition band of the event's batch
* The distance weight wd is 4 if 4 L <= R, else 2 if L <= R, else 1 if
  L <= 4 R, else 0.

Q divided by the gradient magnitude is the first-order distance from the conic, so L <= R means a
distance of at most delta pixels, whatever the pupil's size. The event's
weight is w = wd (1 + (s >> 4)), from 0 to 64. It is 0 for an event outside
the window and for an event that the glint tracker takes or holds. An event
with w > 0 is a fitted event.

Glints
~~~~~~

The tracker holds eight clusters, each with a valid bit, a centroid (x and y in
unsigned 8.4), a saturating 4-bit hit count and a 4-bit age, and two candidate
entries (each a valid bit, x and y), which a core reset clears. Only events in
the window are looked at, in order, each seeing every update of the events
before it. The tracker sees each event with its distance weight wd and the
tracking and settled flags of its batch (see Solver). An event is strong when
its polarity is 1 and s is at least the allocation threshold.

1. Match: the lowest valid cluster with abs(x - gx[11:4]) and abs(y - gy[11:4]) both
   at most the match radius, whatever wd. The centroid moves by gx = gx +
   (((x << 4) - gx) >>> 3), the same for y, and hits = min(15, hits + 1).
   The age becomes 0 only when the batch tracks and wd is at most 1; any other
   match leaves it as it is.
2. Hold: in acquisition, a strong event with no match is held. Nothing else
   changes.
3. Allocation: while the batch tracks and is settled, a strong event with no
   match and wd = 0 is an allocation candidate. If a cluster is invalid and
   entry 0, or else entry 1, is valid with abs(x - its x) and abs(y - its y)
   both at most the match radius, the lowest invalid cluster takes
   gx = x << 4, gy = y << 4, hits = 1 and age = 0, and that entry becomes
   invalid. If not, a valid entry 0 moves to entry 1, and entry 0 takes the
   event's x and y and becomes valid.

An event that matches or allocates is taken by the tracker and counted in
``GLINTED``. A taken or held event has weight 0. After the last event of a
batch, a valid cluster whose age is at or above the age limit L becomes
invalid, the age of every cluster that stays valid rises by one, and both
candidate entries become invalid. The clusters are then copied into the
snapshot of that batch, kept for two batches so that result packet b can
read it. A cluster whose age was last set to 0 in batch n is therefore valid
in the snapshots of batches n to n + L - 1 and expires at the close of batch
n + L, for every limit from 0 to 15.

At the full event rate one 8 us timestamp code spans about 4,000 events, so
the pupil's own edge pixels reach the allocation threshold as a glint's do.
Where wd > 0 the two cannot be told apart, so nothing is allocated there. In
acquisition the band is wide and the conic is a guess, so a strong event is
neither allocated nor fitted, which keeps the heaviest glint events out of the
fits that start tracking. Polarity-0 events are not held, because at the full
rate the edge pixels saturate with either polarity and holding both would
leave acquisition too few fitted events to close a fit (in the model a
radius-10 pupil that jumped or shrank then gave code 1 in every later batch).
A single strong event is only a candidate, because after a saccade a noise
event can land on an edge pixel that is still saturated, and a glint fires its
pixels again and again and allocates within its batch. The two entries let two
glints whose strong events alternate allocate both.

A conic that has not yet settled can miss the edge by more than the band, and
its strong edge events would then allocate clusters on the edge, so
allocation waits for the settled flag. After a jump the two batches that
still use the old conic can allocate on the new edge all the same. Such a
cluster lies in the band once the fit has followed the pupil, its matches no
longer reset its age, and it expires L batches after the last batch that did.
The same holds in acquisition, where no match resets the age. In the model
the clusters of a radius-10 pupil that jumps by 12 px take edge events for
14 batches, and those of a pupil that shrinks from 40 to 10 px for 11, after
which no event is taken and no cluster is left.

For the tracker the pupil's edge is the zone where wd > 0, a first-order
distance of at most twice the band. At the reset band of 3 px it runs from 4.3
px inside to 7.7 px outside a radius-10 pupil and from 5.5 px inside to 6.5 px
outside a radius-40 pupil. A glint that first appears there is never
allocated, and its events are fitted with the edge. In the model, with the
gate tracking the pupil, one such glint moves the fitted circle by 0.2 px on
the edge and by 0.6 px and 0.8 px at 2 and 4 px outside a radius-10 pupil, and
two glints on opposite sides move it by 0.3, 1.1 and 2.4 px. For a radius-40
pupil the figures are 0.4, 1.0 and 1.4 px for one glint and 0.7, 1.9 and 3.1
px for two. Placed on the edge of the workload's pupil, one glint adds 46% to
``FITTED``. A glint beyond the zone is allocated and tracked, and the fit
stays within 0.25 px.

A glint that was tracked before the edge reached it stays tracked while it
lies more than the band from the conic (wd at most 1), and is released once
it has stayed within the band (wd of 2 or more) for longer than the age
limit. The saccade of the workload, at about 1.2 px a batch, carries the edge
across its glint at (162, 92) in about five batches and keeps it tracked.

A glint near a small pupil when acquisition starts, from a core reset or
after a rejected fit, lies in the wide acquisition band. Its polarity-0
events and the first events of each code are fitted, and the first fit can
take it in. The gate then tracks the bent ellipse with the glint in its band
and allocates on the part of the edge that the band misses. In the model one
glint 6 to 14 px outside a radius-10 pupil does this in every run from a core
reset (fits 6 to 11 px off), and so do two such glints (8 to 16 px) and two
glints 10 px outside a radius-40 pupil (10.6 px), while one glint 10 px
outside the radius-40 pupil is tracked. This case is open (Design review,
R23).

The gate offers the event to the tracker in cycle 12, with glint_outside
(wd = 0), glint_inband (wd of 2 or more) and the tracking and settled flags
of the event's batch. The tracker registers them, matches and decides in
cycle 13, and returns taken and held in cycle 14, where the combined weight
is formed. The clusters and candidate entries take the event's update at the
end of cycle 14. For the last event of a batch (``glint_last``, in cycle 12
with ``glint_valid``) the invalidation, the ageing and the clearing of the
candidate entries are registered at the same edge, after that event's own
update, so the invalidation reads the age after that event's match, and a
cluster whose age the match resets closes the batch with age 1.
The snapshot is copied at the end of cycle 15. Events are at least two cycles
apart, so the next event, which is matched in its cycle 13, sees every
update of the event before it and the aged clusters after a batch close.

Accumulator
~~~~~~~~~~~

For every fitted event the accumulator adds w, w xc, w yc and the twelve
products w xc^a yc^b with 2 <= a + b <= 4 to the batch sums B_ab. These 15
moments give all 21 terms of the 6 x 6 normal matrix of v = (x^2, xy, y^2, x,
y, 1), because x^2 y^2 = (xy)^2 and so on.

Each batch sum of degree d = a + b is held in 23 + 7d bits, which no sum can
overflow. At the batch's last event the totals become
T = T - (T >>> k) + (B << f), B is cleared, and T is the batch's snapshot,
with f = 16 fraction bits for the totals of degree 0 and 1 (T_00, T_10, T_01,
in 39, 46 and 46 bits) and f = 0 for the others (23 + 7d bits). T starts at 0
after a core reset.

The shift T >>> k truncates. The fourth-order shape of a small pupil is a
difference of totals taken about the array centre, so a truncation error e in
a total of degree d moves it by about e c^(4 - d) for a pupil at distance c
from the centre, against a shape of about W r^4 / 8 for total weight W and
radius r. For d = 0 and c = 150 px that swamps a 10 px pupil. With 16
fraction bits on T_00, T_10 and T_01, every accepted fit of a 10 to 40 px
pupil at the centre, at the window's extremes and at the array's corners lies
within 0.5 px of the drawn circle in the model. Without them the semi-axes of
a 10 px pupil are 2.5 px off at the window's extremes, and its fit is up to
73 px off near the corners.

A batch is 256 accepted events (y at most 191), whatever their weights, so at
the full event rate a batch closes every 512 cycles even when no event is
fitted. A one-event holding register sits in front of the products. A fitted
event that finds both the products and the holding register busy is counted
in ``DROPPED`` and left out. With MULTIPLIERS = 7 the products take one event
every two cycles, so no event is dropped at any input pattern.

Products and MULTIPLIERS
~~~~~~~~~~~~~~~~~~~~~~~~

Each moment of degree d > 0 is one product of a moment of degree d - 1 with xc
or yc, starting from w: w xc and w yc, then w xc^2, w xc yc, w yc^2, and so on.
There are P = 2 + 3 + 4 + 5 = 14 products per fitted event, and no scheme needs
fewer, because each of the 14 moments other than w is at least one product.
The cycles per fitted event are ceil(14 / MULTIPLIERS):

===========  ==================  ==========================
MULTIPLIERS  cycles per event    lower than the value below
===========  ==================  ==========================
6            3
7            2                   yes
8 to 11      2                   no
===========  ==================  ==========================

Within 7 to 11 only 7 lowers the cycles per event, so 7 is the only value at
which no multiplier idles through a whole event, and MULTIPLIERS = 7. Two
cycles per fitted event also equals the intake's rate. The RTL accepts only
this value. The first synthesis count is recorded in runs/.

Solver
~~~~~~

The solver fixes the scale by A + C = 1, which holds for any ellipse wherever
it lies, and minimizes the weighted sum of (A(x^2 - y^2) + Bxy + Dx + Ey + F +
y^2)^2 over (A, B, D, E, F). Every number below is a signed integer. mul(a,
b) is sat((a b) >>> 30), sat clamps to 48 bits (-2^47 to 2^47 - 1), and every
sum or difference is saturated in the order written.

1. If the batch has fewer fitted events than the minimum, the outcome is code
   1 and nothing below runs.
2. Normalize: e is the bit length of T_00 (at least 1). Each moment becomes
   m_ab = sat(T_ab shifted left by 38 - 7(a + b) - e) for a + b <= 1 and
   m_ab = sat(T_ab shifted left by 54 - 7(a + b) - e) for a + b >= 2, a
   negative shift being an arithmetic right shift.
3. Form the symmetric 5 x 5 matrix S and the right-hand side r:

   * S00 = m40 - 2 m22 + m04 (computed as (m40 - (m22 << 1)) + m04),
     S01 = m31 - m13, S02 = m30 - m12, S03 = m21 - m03, S04 = m20 - m02
   * S11 = m22, S12 = m21, S13 = m12, S14 = m11
   * S22 = m20, S23 = m11, S24 = m10
   * S33 = m02, S34 = m01, S44 = m00
   * r0 = m04 - m22, r1 = -m13, r2 = -m12, r3 = -m03, r4 = -m02

4. Eliminate on the augmented matrix a (row i is S row i, then r_i). For k =
   0 to 4: if a[k][k] < 2^14 the outcome is code 2; inv_k = floor(2^60 /
   a[k][k]); for i = k + 1 to 4, l = mul(a[i][k], inv_k), and for j = k + 1
   to 5, a[i][j] = sat(a[i][j] - mul(l, a[k][j])).
5. Substitute back: for i = 4 down to 0, s = a[i][5], then for j = i + 1 to
   4, s = sat(s - mul(a[i][j], phi_j)), and phi_i = mul(s, inv_i). The
   solution is A = phi_0, B = phi_1, D = phi_2, E = phi_3, F = phi_4 and
   C = sat(2^30 - A), in Q.30 of the normalized coordinates.
6. disc = sat(sat(mul(A, C) << 2) - mul(B, B)). If disc < 2^28 the outcome
   is code 3. Otherwise inv_d = floor(2^60 / disc),
   x0 = mul(sat(mul(B, E) - sat(mul(C, D) << 1)), inv_d) and
   y0 = mul(sat(mul(B, D) - sat(mul(A, E) << 1)), inv_d).
7. cx = 32768 + (x0 >>> 15) and cy = 24576 + (y0 >>> 15), in unsigned 8.8
   pixels. If cx is not in 0 to 65535 or cy not in 0 to 49151 the outcome is
   code 4.
8. q = sat(F + (sat(mul(D, x0) + mul(E, y0)) >>> 1)). If q >= 0 the outcome
   is code 5. Otherwise the depth is d = sat(-q).
9. With the normalized moments of step 2, dx = sat(m10 - mul(m00, x0)),
   dy = sat(m01 - mul(m00, y0)), u = sat(mul(A, dx) + mul(B, dy)),
   t = sat(mul(dx, u) + mul(dy, mul(C, dy))) and h = mul(mul(m00, m00), d).
   If t > (h >>> 2) + (h >>> 3) the outcome is code 6. Otherwise the fit is
   accepted, and each coefficient becomes s3.26 as its Q.30 value >>> 4,
   clamped to +-(2^29 - 1).

The limit of 2^14 on the pivots keeps every reciprocal below 2^47, so it fits
the 48-bit registers as a positive number. The moments are normalized by 128
pixels, and m_00 lies in [2^37, 2^38), 2^8 above the Q.30
scale of the coefficients. The normal equations are homogeneous, so this scale
leaves the solution as it is and lifts every pivot by 2^8. The pivot of B
falls as (r / 128)^4 for a pupil of radius r at the array centre. The pivot of
F, the last, depends only on r / c for a pupil at distance c from the centre,
whatever power of two the coordinates are divided by, and at r = 10 near a
corner it stays at 2^13.0 for units of 16 to 64 px. A smaller coordinate unit
alone therefore cannot fit a small pupil near the array's corners. The
model's figures below cover circles at the centre, the window's extremes
and near the four corners, with sub-pixel centres and with random, saturated
and weight-4 events (972 batches a radius):

======  ==============  ==================  =================  ==============
radius  smallest pivot  largest reciprocal  largest magnitude  worst accepted
======  ==============  ==================  =================  ==============
3 px    below 2^12      47 bits (limit)     2^46.0             2.8 px
4 px    2^13.7 (E)      47 bits (limit)     2^46.0             4.1 px
5 px    2^15.1 (E)      45 bits             2^46.0             0.9 px
10 px   2^19.3          41 bits             2^46.0             0.2 px
25 px   2^24.6          36 bits             2^46.0             0.1 px
40 px   2^27.3          33 bits             2^45.8             0.2 px
======  ==============  ==================  =================  ==============

The smallest radius that fits everywhere is therefore 5 px, and every batch
of a 5 px pupil is accepted within 0.9 px. What sets it is the pivot of B at
the array centre and of E near the corners, which fall as r^4, against the
2^14 limit, and at low weights the forgetting step's truncation of the
degree-2 totals. A 4 px pupil gives code 2 in 38 of its 972 batches, near the
corners, and its accepted fits are up to 4.1 px off with weight 4 on every
event. A 3 px pupil is rejected with code 2 in 784 of its batches, at the
centre and near the corners, and can fit at the window's extremes. The largest magnitude is m00^2 in step 9,
which stays below 2^46 because m00 < 2^38 and so never saturates. No radius
overflows. The window limits the radius instead, because a pupil of 72 px or
more centred in the window has no edge in it, and the s3.26 clamp of an
accepted coefficient would only bind at about 500 px.

Steps 6 and 9 reject fits that the fitted events do not support. The limit
of 2^28 on disc, a quarter of its value for a circle, rejects an ellipse
whose axes differ by more than 3.7:1 and keeps inv_d below 2^32. Step 9
compares the events' weighted mean (m10 / m00, m01 / m00) with the fitted
centre in the conic's own metric: (mean - centre)' M (mean - centre), with M
the quadratic part of the conic, must not exceed 3/8 of the depth, so the
mean must lie within 0.61 of the way from the centre to the ellipse. Events
spread over a whole circle keep their mean within 0.56 of the way even when
one half weighs 16 times the other, the most that the recency term allows,
while the events of a short arc put it near the arc. A fit that the totals
of an arc, or of a pupil mixed with its old position or size, bend away from
the drawn circle is therefore rejected with code 6 or, when thin, code 3.
Note that a radius-40 pupil clipped by the window to its two side arcs puts
the mean 0.76 of the way out when one arc weighs 16 times the other, and is
then rejected, which can happen for some batches after a large recentre.

On static arcs of saturated events (256 a batch, k = 1, 72 orientations and
places each) the model rejects every arc of 90 degrees and the arcs of 135
degrees of radius-10 and radius-25 pupils, and accepts 12 of 72 arcs of 135
degrees of a radius-40 pupil, up to 9.5 px off. Arcs of 180 degrees of a
radius-10 pupil are accepted up to 1.1 px off, and arcs of 225 degrees or
more within 0.3 px. At event level, where the tracking band selects the
events near the last conic, arcs fare worse: from a core reset, arcs of 135
and 180 degrees of a radius-10 pupil are accepted in 95 and 96 of 96 batches
up to 7 px off, and arcs of 90 degrees of a radius-40 pupil in 49 of 96 up to
33 px off. A fit of a short arc is not constrained well enough by its own
totals for any test of them to tell it from a good fit, so this stays open
(Design review, R25).

Two accepted fits in a row settle the gate: the outcome of batch b is settled
when it is accepted, the outcome before it was accepted too, and its depth d
differs from the depth d' of that fit by at most d' >>> 4. A core reset and
any other outcome leave no previous depth. The settled flag goes to the gate
with the state of batch b + 2 and is 0 in acquisition and in the reset state.
Glint allocation waits for it (see Glints).

An accepted fit becomes the last accepted conic, with its centre, and sets
tracking with the window origin wx0 = clamp((cx >> 8) - 64, 0, 128) and
wy0 = clamp((cy >> 8) - 32, 0, 128). Any other outcome keeps the last accepted
conic and sets acquisition with the origin taken from the batch's mean event
position (the sums of x and y over its 256 events, shifted right by 8) in the
same way. In acquisition the gate uses a circle of the ``ACQUIRE`` radius r
around the window centre (cx, cy) = (wx0 + 64, wy0 + 32), in s3.26:
A = C = 2^25, B = 0, D = -(cx - 128) 2^19, E = -(cy - 96) 2^19 and
F = ((cx - 128)^2 + (cy - 96)^2 - r^2) 2^11.

The outcome of batch b sets the gate from the first event of batch b + 2 on.
``ACQUIRE`` is read when the outcome is formed, up to 418 cycles after the
batch's last event. A write made while no events are in flight therefore sets
the acquisition circle from batch index + 2 of the last closed batch if it
reaches the core before that batch's outcome is formed, and from index + 3 if
it reaches it after. Which of the two applies is free when the write meets
the outcome. Batches 0 and 1 use the reset state: acquisition, origin (64, 64), and the
circle of radius 24 around (128, 96), which is also the last accepted conic
until a fit is accepted. The intake holds the first event of batch b + 2 until
the outcome of batch b exists, so the result never depends on timing.

In acquisition an edge point at a distance p from the window centre is
weighted only when its first-order distance from the ``ACQUIRE`` circle of
radius R, (p^2 - R^2) / 2p, is at most twice the acquisition band delta, that
is for sqrt(4 delta^2 + R^2) - 2 delta <= p <= sqrt(4 delta^2 + R^2) +
2 delta. With the reset values (R = 24, delta = 24) that is 5.7 to 101.7 px,
so a pupil under 6 px at the window centre is never acquired. A radius-10
pupil in 5 to 15% noise is acquired slowly with the reset values: in 25 of
27 such runs in the model a fit after the twelfth batch is more than 1 px off
or the tracker takes edge events. Set ``ACQUIRE`` to the expected radius and
the acquisition band to about 8 px for a small pupil whose centre lies within
about 20 px of the window centre. With 10 and 8 px, 21 of the 27 runs are
within 1 px from the twelfth batch on, the rest within 2.1 px, and none takes
an event.

The acquisition circle is centred on the window centre, which the origin
clamp keeps at least 64 px from the left and right edges and 32 px from the
top and bottom, and with an 8 px band only edge points within about 16 px of
the circle are weighted. Near the left and right edges, keep the reset
values. The model's script ``acquire_limit.py`` runs a still, clean pupil for
30 batches from a core reset and counts it as held when the last 10 fits are
accepted within 1 px:

* At y = 96.4, with ``ACQUIRE`` at the radius and an 8 px band, pupils of
  radius 11 to 18 px are held within 0.12 px up to 25.7 px left of the
  window centre. Radius 15 is lost from 27.7 px on, and radii 14 and 16 to
  17.3 from 29.7 px on.
* A pupil of radius 11 to 18 px centred 5 px plus its radius from any corner
  (radius 17.3 at (22.3, 168.7), for example) is never held with those
  values. Its batches are rejected with codes 1, 3 or 6, or accepted 9 to
  12 px off, and the batch mean puts the window back where it was.
* With the reset values, every one of these corner pupils is held within
  0.12 px.

Solver schedule
~~~~~~~~~~~~~~~

The solver has one pipelined 48 x 48 multiplier and one divider. The
elimination takes 50 products and 5 divisions, the back substitution 15
products, the checks of steps 6 to 8 10 products and one division, and step 9
9 products and 3 moves through the multiplier, which bring m00, m10 and m01
into the register file, since the normalizer feeds only the first operand. The divider retires two quotient bits a cycle, so a
division of its 48 quotient bits takes 24 cycles. The whole solve, with the
products issued back to back wherever they are independent, takes under 400
cycles, which leaves room in the 512-cycle batch period for the accumulator's
pipeline and the result packet. The testbench measures the latency from the
transfer of a batch's last event to beat 0 of its packet (FIGURE
solve_cycles) and the bound is 512. This latency was 406 cycles with the
glint match in cycle 7. The glint stage after the distance weight adds two
cycles. Step 9 starts as x0 and y0 are written and overlaps the conic value
at the centre, and with a result readable six cycles after its product
issues it ends 10 cycles after step 8 would, so an accepted fit's latency is
418 cycles. A rejection with code 6 takes as long. Step 9 reads the totals
again about 380 cycles after the snapshot, which is safe because the next
batch close comes at least 512 cycles after it. The
settled flag is a compare of d with the previous depth and needs no product.

Units
-----

The table gives each unit's function, the estimate it was planned at, and its
count at the first synthesis (cells after technology mapping, counted per unit
in a hierarchical run of flow/synth.tcl's script; runs/ has the record).

=================  =================================================================  ==========  ==========
unit               function                                                           estimate    first
                                                                                                  synthesis
=================  =================================================================  ==========  ==========
``evt_intake``     handshake, issue spacing, y check, batch count, time base           400         343
``ts_bank`` x8     timestamp macro, merge, held word, sweep, init and BIST muxes,      8 x 700     8 x 1,413
                   comparator and first-fail register
``tsurf_bank``     surface macro, merge, init and BIST muxes, comparator               4 x 500     4 x 695
x4
``contour_gate``   age, window and slots, conic value and gradient, distance and      12,000      42,600
                   combined weight, conic and window state
``glint_tracker``  eight clusters and a candidate, match, hold, allocation,           3,000       3,950
                   snapshots
``normal_acc``     holding register, 7 multipliers, 15 moment sums, forgetting         15,000      27,740
``conic_solver``   normalization, elimination, checks, acquisition circle              9,000       27,420
``result_tx``      packet buffer and beat sequencer                                    1,200       2,950
``cam_pipe``       two 289-bit stages, data clock-gated by valid                       1,000       1,160
``ring_port``,     register port, crossing, registers and counters                     1,500       1,920
``csr``
``mbist``          March C- and merge pass sequencer for all twelve macros             800         800
``tap``            controller, IR, IDCODE, BYPASS, BIST registers, pad ring controls   700         820
=================  =================================================================  ==========  ==========

The hierarchical count is 125,300 cells and the flat synthesis that the flow
uses gives 102,900, against the 50,000 that the plan estimated. The planned
size is corrected to 100,000 cells, and nothing was added or removed to meet
a size. Three estimates were far off. The gate keeps 192 slot times of 13
bits with their lookups (14,000 cells) and evaluates the conic exactly in
about 28,000. The accumulator's 15 batch sums are 625 bits of adders and
flops and its 15 totals 673 bits, each total with its forgetting step. The
solver's 48 x 48 multiplier alone is 8,300 cells.

The first-synthesis column predates the small-pupil and glint rules. They add
48 total bits to ``normal_acc``, the two candidate entries with their
compares and the held output to ``glint_tracker``, step 9, the previous depth
(48 bits) and its compare to ``conic_solver``, and a settled bit per batch
parity and two flag stages to ``contour_gate``. That is estimated at about
1,500 cells in all, about 1.3% of the block, until the next synthesis record.

Unit connections
----------------

Every unit has ``clk`` and ``rst`` (the synchronized core reset, active high,
acting synchronously) unless it says otherwise. Signals keep their names from
the driving port to every receiving port.

========================  =====  ===================  ===================  ==================================================
signal                    bits   from                 to                   meaning
========================  =====  ===================  ===================  ==================================================
``ev_valid``              1      evt_intake           banks, gate          event in cycle 0 (registered)
``ev_x``, ``ev_y``        8, 8   evt_intake           banks, gate          pixel
``ev_polarity``           1      evt_intake           gate
``ev_code``               13     evt_intake           banks, gate          stored code of the event
``ev_first``              1      evt_intake           gate                 first event of a batch
``ev_last``               1      evt_intake           gate                 last event of a batch
``now_code``              13     evt_intake           banks, gate          time base bits 15 to 3
``pipe_busy``             1      evt_intake           mbist                an event is in the port stage or cycles 0 to 5
``solve_done``            1      conic_solver         evt_intake           one outcome exists (pulse)
``ts_old_valid``          1      each ts_bank         gate (ORed)          the bank's event is in cycle 3
``ts_old_code``           13     each ts_bank         gate (ORed)          old entry, 0 when not valid
``surf_rd_valid``         1      gate                 tsurf banks          surface read in cycle 4
``surf_rd_bank``          2      gate                 tsurf banks          y[5:4]
``surf_rd_addr``          8      gate                 tsurf banks          {y[3:0], x[6:3]}
``surf_lane``             3      gate                 tsurf banks          x[2:0], in cycle 4, registered by the bank
``surf_shift``            4      gate                 tsurf banks          decay shift in cycle 4, 8 or more clears
``surf_clear``            1      gate                 tsurf banks          old byte taken as 0, in cycle 4
``surf_increment``        8      gate                 tsurf banks          in cycle 4
``surf_value_valid``      1      each tsurf_bank      gate (ORed)          surface value in cycle 6
``surf_value``            8      each tsurf_bank      gate (ORed)          new byte, 0 when not valid
``glint_valid``           1      gate                 glint_tracker        in-window event for the tracker, in cycle 12
``glint_outside``         1      gate                 glint_tracker        distance weight 0
``glint_inband``          1      gate                 glint_tracker        distance weight 2 or 4
``glint_tracking``        1      gate                 glint_tracker        the event's batch tracks
``glint_settled``         1      gate                 glint_tracker        the event's batch tracks a settled conic
``glint_x``, ``glint_y``   8, 8  gate                 glint_tracker
``glint_polarity``        1      gate                 glint_tracker
``glint_surface``         8      gate                 glint_tracker
``glint_last``            1      gate                 glint_tracker        batch close after this event, in cycle 12; valid
                                                                           alone too
``glint_taken``           1      glint_tracker        gate                 two cycles after ``glint_valid``
``glint_held``            1      glint_tracker        gate                 with ``glint_taken``: strong, no match, acquiring
``glint_snapshot0``, 1    232    glint_tracker        result_tx            clusters at the close of even and odd batches,
                                                                           cluster i at bits 29i+28 to 29i: {valid, x, y, hits}
``fit_valid``             1      gate                 normal_acc           every event, in order
``fit_weight``            7      gate                 normal_acc           w, 0 when not fitted
``fit_x``, ``fit_y``      8, 8   gate                 normal_acc
``fit_code``              13     gate                 normal_acc
``fit_last``              1      gate                 normal_acc           last event of the batch
``snap_valid``            1      normal_acc           conic_solver         snapshot ready (pulse)
``snap_moments``          673    normal_acc           conic_solver         T_ab packed in the order 00, 10, 01, 20, 11, 02, 30,
                                                                           21, 12, 03, 40, 31, 22, 13, 04 from bit 0, 39 bits
                                                                           for degree 0, 46 for degree 1 and 23 + 7d for the
                                                                           others (T_10 at bit 39, T_20 at 131, T_30 at 242,
                                                                           T_40 at 418)
``snap_batch``            16     normal_acc           conic_solver         batch index
``snap_fitted``           9      normal_acc           conic_solver         fitted events in the batch
``snap_dropped``          9      normal_acc           conic_solver
``snap_mean_x``, ``_y``   8, 8   normal_acc           conic_solver         batch mean position
``snap_code``             13     normal_acc           conic_solver         code of the batch's last event
``next_valid``            1      conic_solver         gate                 gate state for batch index + 2 (pulse)
``next_slot``             1      conic_solver         gate                 batch index bit 0
``next_tracking``         1      conic_solver         gate
``next_settled``          1      conic_solver         gate                 accepted and settled (see Solver)
``next_conic``            180    conic_solver         gate                 {A, B, C, D, E, F}, A at the top
``next_wx0``, ``_wy0``    8, 8   conic_solver         gate
``result_valid``          1      conic_solver         result_tx            outcome ready (pulse)
``result_header``         60     conic_solver         result_tx            beat 0 payload with the glint mask as 0
``result_conic``          180    conic_solver         result_tx            last accepted conic
``result_centre``         32     conic_solver         result_tx            {cx, cy}
``bist_active``           1      mbist                banks                BIST select, macros on the March path
``bist_ce``, ``bist_we``   1, 1  mbist                banks
``bist_addr``             11     mbist                banks                surface banks act when bits 10 to 8 are 0
``bist_data``             1      mbist                banks                word of all zeros or all ones
``bist_check``            1      mbist                banks                compare read data in this cycle
``bist_expect``           1      mbist                banks
``bist_clear``            1      mbist                banks                clear fail records (run start)
``bist_merge``            1      mbist                banks                merge write in the next cycle, registered again
                                                                           in each bank (``merge_test``)
``bist_lane``             8      mbist                banks                merge pattern lane, one-hot, 0 outside the merge
                                                                           pass, bits 2 to 0 select the timestamp entries
``bist_operand``          13     mbist                banks                merge code, or {clear, shift, increment}
``bist_result``           8      mbist                tsurf banks          expected byte of the pattern's lane
``bist_fail``             1      each bank            mbist                mismatch seen in this run
``bist_fail_addr``        11     each bank            mbist                first failing address
``init_active``           1      mbist                banks, evt_intake    initialization pass
``init_addr``             11     mbist                banks                word written this cycle
``bist_hold``             1      mbist                evt_intake           stop taking events (BIST requested)
========================  =====  ===================  ===================  ==================================================

The gate's ``fit_*`` stream carries every event, fitted or not, in order,
so that the accumulator closes batches and forms the mean position itself.
The configuration fields reach the units from ``csr`` under the register field
names of the Pupil tracker interface, section "Registers" (``cfg_timebase``, ``cfg_increment_on``,
``cfg_increment_off``, ``cfg_tau``, ``cfg_band_track``, ``cfg_band_acquire``,
``cfg_min_fitted``, ``cfg_forget``, ``cfg_glint_radius``,
``cfg_glint_threshold``, ``cfg_glint_age``, ``cfg_acquire_radius``), and the
counters count one-cycle pulses (``count_event``, ``count_reject``,
``count_fitted``, ``count_dropped``, ``count_glinted``, ``count_batch``,
``count_lost``).

Memories
--------

======================  =================  ==============  ===========================================
instances               macro              size (um)       contents
======================  =================  ==============  ===========================================
``u_ts_bank[0..7]``     fakeram7_2048x39   20.33 x 166.6   16,384 words of three 13-bit entries
``u_tsurf_bank[0..3]``     fakeram_256x64   16.72 x 42.0    1,024 words of eight 8-bit surface values
======================  =================  ==============  ===========================================

The macros' pins are on the left edge on M4: read data in the bottom third,
write data in the middle third, address and controls at the top. The merge
from read data to write data has exactly one cycle. At SS, 1,000 ps less
30 ps of uncertainty, 240 ps of clock-to-output (218 ps typical with the 10%
derate of a typical-only view) and 55 ps of setup leaves about 675 ps for the
channel's wire and the merge mux. The read data pin of entry 2 and the write
data pin of entry 0 are about 110 um apart along the strip's edge, which costs
about 60 ps on M4 with a repeater, so the merge itself has over 550 ps.

The kit's macro model ORs each write into the old word, so the project's own
simulations use plain-write models (tb/).

Floorplan
---------

The die is a rectangle 1.2:1 wide at 53% starting utilization, counting the
standard cells of the scan netlist and the macros over the core. The plan
assumed about 6,500 um2 of cells, which with the 29,905 um2 of macros gave
68,700 um2, or roughly 287 x 239 um. The first synthesis gives 14,750 um2 of
cells with every flop counted as its scan twin, so the core is 84,260 um2,
318.1 x 264.9 um. The scan netlist of commit 505acb4 (the first RTL freeze)
held 16,401 um2 of cells and 29,905 um2 of macros, and 53% at 1.2:1 gave a
core of 323.892 x 269.730 um (5,998 sites by 999 rows). With the 2.16 um core
margin on each side, the die is 328.212 x 274.050 um, or 89,946 um2. These
numbers are fixed in flow/settings.tcl, so that a later netlist change moves
the utilization and leaves the outline, and every run records the
utilization in runs/.

::

   north edge: ring, TAP, scan pins
   +--------------------------------------------------------------------+
   | cam_in -> stage 1 ........ camera corridor ........ stage 2 -> cam_out |  north band
   +------------+-------------+-----------+-------------+---------------+
   | S0 |ch| S1 | S2 |ch| S3  |  centre   | S4 |ch| S5  | S6 |ch| S7    |  strips
   +------------+-------------+-----------+-------------+---------------+
   |  intake, gate, tsurf x4, glints, result_tx                          |  south band
   +--------------------------------------------------------------------+
   south edge: evt_* and res_* pins, clk, rst_n

The eight strips stand in four mirrored pairs. Both strips of a pair face
their pins into one shared channel of at least 15 um, because rows under
14 um beside a macro get no taps, and the channel holds the two ``ts_bank``
wrappers, whose merge, BIST comparator and hold buffers must sit beside the
pins. Back-to-back strips stand a few microns apart under a placement
blockage. The accumulator and solver fill the centre column above the gate, so
that no region runs at twice the die's average power density. The centre
column also carries the vertical traffic between the bands.

The camera pins stand in the north band on the west and east edges, on M4 and
M6. At two-track spacing M4 gives a pin every 96 nm and M6 every 128 nm, so a
band of height h holds h (1 / 0.096 + 1 / 0.128) pins a side. The 289 pins of
one side need h = 15.9 um, and the band is made 18 um high to leave room for
the power straps. Stage 1 stands in 12 columns beside the west pins and stage
2 beside the east pins, each flop level with its own pin, so that the pin
paths stay within the 470 ps left after the 500 ps port budgets and only the
stage-to-stage path crosses the die, in a full cycle. Every signal port has a
buffer at its pin.

Clock tree and routing
----------------------

Each clock port drives one BUFx12f beside its pin, because the port's own
driver is a BUFx2 and the tree's wire on the port net would give it about
370 ps of slew. The tree is built from LVT BUFx4 to BUFx12f with clock wires
estimated on M5. The macros' clock pins are taken off the clock before the
tree is built and hung afterwards on the nearest net of the register tree
that clocks flops, so that each macro is clocked with the registers around
it. The tree builder balances a clock gate's clock pin but not the flops
behind it, which left gated flops up to 160 ps later than free-running
neighbours, so each clock gate is first moved to the middle of its flops, and
each group of ``clk`` flops (behind one gate, or free-running) that is more
than 10 ps early is delayed by a chain of buffers to the upper quartile of the
flops' latency. The tester drives ``clk`` and ``ring_clk`` from one source in
shift, so the ``ring_clk`` tree is then delayed at its port buffer to the
``clk`` tree's mean latency.

Repair after the tree and after global routing loads the SS and FF corners,
so hold is repaired at both, with a 5 ps margin. The flow's SDC holds nothing
by case analysis: ``scan_en``, ``test_mode`` and the BIST selects stay free, so
that the shift paths, the reset bypasses of capture and the select nets of
BIST are repaired with the rest. Paths from ``test_mode`` itself are false,
and ``scan_en`` and the SI pins take the 10 ns shift period for setup.
Global routing keeps half of M2, a third of M3 and a fifth of the layers
above for the detailed router. Signals use M2 to M7 (M1 only for pin access)
and clocks M4 to M7. An ECO stage extracts the routed wires, repairs slew,
setup and hold at SS and FF, and routes again only the nets of changed cells.
Filler and decap cells fill every free site after that.

Power
-----

Signals use M1 to M7, and M8 and M9 carry only power. The grid has M1 and M2
followpins, M5 straps over every macro to reach its M4 pins, M6 and M7
straps, and an M8 and M9 mesh of 1.6 um straps at a 7.2 um pitch, fed by
bumps on a 50 um grid with VDD and VSS alternating, so each rail has one bump
per 5,000 um2. Each bump is modelled by feed points on the M9 straps under its
pad, about 20 um across. At the first mesh's 21.6 um pitch, the BIST current
beside the surface banks dropped 4.5% at 1.25 times the larger power on
layout-1, and 2.54% at 7.2 um.

Each rail may drop 3% at 1.25 times the larger of the saccade-burst and the
BIST power. Static drop scales with current, so at the workload's own power
the limit is 3 / 1.25 = 2.4% (16.8 mV at 0.7 V). The macros count 3.0 mW per
2048x39 and 1.2 mW per 256x64 (28.8 mW in all). The estimate of either
workload is 35 to 50 mW, about 0.7 W/mm2 on average and up to twice that where
the logic is dense, so the mesh is sized for the densest region.

Test
----

Every ``clk`` and ``ring_clk`` flop is a scan flop (SDFHx*, QN only, so chains
invert) in 16 chains balanced within 10 flops and ordered by placement. A
DLLx1 lockup latch sits wherever a chain passes between ``clk`` and
``ring_clk``. The TAP's ``tck`` flops stay out of the chains, so the TAP stays
under ``tap_tms`` control and ``tck`` never has to run at the shift rate.
Clock gates are ICGx* cells with their test enable on ``scan_en``, but the
TAP's gate on ``tck``, whose flops are outside the chains, keeps its test
enable tied low. Scan ports
stand in the RTL, with ``scan_out`` driven low until the flow stitches the
chains.

The flow stitches the chains once the clock tree is built. The scan flops are
cut into 16 strips of equal count from west to east, and each chain runs down
the west half of its strip and back up the east half in bands 2.16 um high,
snaking east and west. The flops on one leaf net of the tree move through a
band as one group, so that neighbours in a chain mostly share a leaf buffer
and shift hold needs few buffers. The ``ring_clk`` flops of a strip follow the
chain's first ``clk`` flop, between two lockup latches, each clocked by its
launching side. Both scan ports therefore meet ``clk`` flops. Neither a lockup
latch nor ``scan_out`` is ever fed by a synchronizer's first stage. Every scan
port has a buffer at its pin.

The tester drives ``clk`` and ``ring_clk`` from one source in shift, so the
flow delays the ``ring_clk`` tree at its port buffer to the mean latency of
the ``clk`` tree.

The flow writes the chains to ``scan_chains.tsv`` beside the database, one
line per element in shift order (chain, position, instance, cell, kind, clock,
input pin, output pin, inverting), and a summary ``scan_chains.rpt`` (chain,
``scan_in`` and ``scan_out`` port, flops, lockups). A tester shifts at 100
MHz with ``test_mode`` and ``scan_en`` high, and with ``clk`` and ``ring_clk``
driven from one source.

BIST
~~~~

A BIST run tests the twelve macros at the clock rate with March C-, then with
a merge pass, and then runs the initialization pass. March C- writes each word
whole through the fill term of the bank's merge, with every keep bit at 0, so
it never sees the path from a macro's read data through the merge into its
write data. That path is the block's one-cycle loop at 1 GHz, and most of its
gates (the keep terms, the surface lane pick, the decay shift, the adder and
the lane insert) carry only merged data. The merge pass sends read data
through the same gates, with the same timing as an event: the macro reads in
one cycle, and the merged word is written in the next.

The pass takes four cycles for each of the addresses 0 to 255, in all macros
at once: write the background, read it, merge and write, read back. The
address picks the pattern (background, lane and one of 16 operands, listed in
the Pupil tracker interface, section "Memory BIST"), so the pass adds 1,024
cycles to the run's 20,480 March cycles. The compare of a pattern falls in the
first cycle of the next one. ``mbist`` computes the expected surface byte with
a plain saturating adder of its own, and each bank compares its read data with
the expected word, in which the pattern's lane or entry holds that byte or the
operand and the rest holds the background. A mismatch sets the bank's fail flag
and first failing address as in March C-, and ``mbist`` marks a macro whose
first mismatch came after March C- in the merge flags of MBIST_STATUS.

The pattern enters each bank through the registers that hold the merge
controls of an event: ``s2_entry`` and ``s2_code`` in ``ts_bank``, and
``lane_select``, ``pick_select``, ``shift_amount`` and ``merge_increment`` in
``tsurf_bank``. While BIST select is high, a multiplexer before each of these
registers takes the broadcast pattern in place of the event's controls. A flop
in each bank (``merge_test``) enables the keep terms, or the lane insert, for
the merge write. Nothing was added on the read data or between the merge and
the macro's write data, so the loop keeps the gates and timing that the func
mode signs off. In the bist mode the same loop is timed with the pattern
registers as its controls.

The 16 operands were chosen so that every stuck-at bit of the merge path
reaches the written word: each keep, fill, read and write data bit is driven to
0 and to 1 while the other merge inputs let it through, and so are every lane
pick and insert select, every shift amount, each node of the adder's prefix
tree, each carry and the saturation. The
campaign ``make merge-faults`` (scripts/merge_test.mk) checks this on copies of
the banks. It plants one fault a run, in ``u_ts_bank[0]`` or
``u_tsurf_bank[0]``, and runs reset, one BIST and the status read in a short
testbench (tb/bist_run_tb.sv). It fails when a fault is not reported or a run
gives no result. Six bits of the prefix tree's propagate terms, which are
only ANDed with shifted-in zeros, and stuck-at-0 on the constant carry into
bit 0 reach no output and are not planted. A slow merge is planted as the
value of the cycle before at the capturing edge, which is what a path of one
to two clock periods delivers, on the timestamp read data into the merge, the
new surface byte, and the write data of each bank kind.

====================================  =======  ========  ====================
fault                                 planted  detected  first found by the
                                                         merge pass
====================================  =======  ========  ====================
timestamp bank, stuck-at                  312       312                   117
surface bank, stuck-at                    635       635                   497
slow merges                                 4         4                     2
====================================  =======  ========  ====================

A scan test of the merge was the alternative. It would need the macro's read
data from scan flops, a multiplexer on the read data or a bypass around the
macro, and observation flops on the write data, which either adds a gate to
the loop or loads it, and it would still not time the loop from the macro's
own clock-to-output. The BIST pass uses the macros as the source and the sink
of the loop. It costs 65 flops and 1,520 logic cells at synthesis (110,972 to
112,492 logic cells, 1.4%).

Verification
------------

The reference model (model/) implements this page at event level and writes
the testbench's stimulus and expected packets to tests/cases/. The
self-checking testbench (tb/) is written from the Pupil tracker interface and this page.
It compares every result packet with the model's and checks the port rules on
the way. Criteria that no port or register shows, such as the events that the
band judges, fit errors against the drawn circle and which glints are
tracked, are checked by the generator on the model when it writes the cases,
and the testbench holds the RTL to the same packets and counters. Its runs:

===================  =====================================================================
run                  what it shows
===================  =====================================================================
workload             sustained saccade burst at one event every two cycles over random and
                     worst-case addresses; FIGURE cycles_per_event, solve_cycles, fitted and
                     dropped counts; gives the activity for power
bist                 March C- and the merge pass on all twelve macros pass, status read
                     over the TAP
tap                  alternating bits through BYPASS, IDCODE, BIST started and read back,
                     an injected stuck bit found at its address
reacquire            a pupil far from the reset conic, and one that jumps out of the window,
                     then, each from a core reset, the workload's sustained burst without
                     glints (GLINTED 0, no cluster) and the same pupil and noise events with
                     the workload's two glints (both tracked, FITTED within 5% of the
                     first); the workload's still pupil with two glints appearing 7 and
                     10 px outside its edge (both tracked, FITTED within 5% of the same
                     pupil without them, fits within 1 px); one pixel's events across two
                     batch closes with age limit 0; a radius-40 pupil that shrinks to 10 px
                     and then jumps by 12 px, each phase ending with 3 batches in which no
                     event is taken and no cluster at its end
resets               each reset alone in mid-traffic, right after a ring write and after a
                     TAP-started BIST, and in each beat of a result packet
bist_traffic         a BIST start in mid-traffic, then traffic matches the model. Then TAP
                     resets from Exit1-DR, Shift-DR, Pause-DR and Exit2-DR, each with 111
                     shifted into MBIST_CTRL and ``tck`` stopped there, while events flow
                     at the full rate: no BIST run starts, the BIST status is kept, and
                     the packets match the model
backpressure         res_ready low over many batch periods
idle_wrap            a pixel idle past the 65.536 ms wrap (fired twice after it, so that
                     an aliased entry allocates a cluster), and a silent sensor
window               a full-width window recentre and slot aliasing cases
radius               pupils of radius 10 and 40, each held on an acquisition circle of its
                     own radius with a 2 px band, give fitted fractions of the in-window
                     events that the band judges (neither taken nor held) within 10% of
                     each other. From a core reset the radius-10 pupil is fitted, every
                     accepted centre and semi-axis within 1 px of the drawn circle. An
                     empty batch gives code 1, and an arc centred above the array code 4.
                     A radius-40 pupil at (67, 95), whose reset window holds only its
                     right arc, is fitted from a core reset, every accepted fit from the
                     fourth batch within 1 px and GLINTED 0. From core resets an arc of
                     90 degrees of a radius-10 pupil is rejected; an arc of 135 degrees
                     of a radius-25 pupil is accepted 10 px off in its third batch, an
                     open miss (Design review, R25). A radius-3 pupil at the array
                     centre gives code 2
camera               camera traffic with gaps, and rst_n alone during continuous traffic,
                     then eight glints inside a tracked pupil fill every cluster, a
                     ninth finds none free, and a candidate is left across a core reset.
                     Its age phase follows from a further core reset with age limit 15:
                     20 batches of a still pupil of radius 19.8 px with a glint 22 px
                     outside its edge, which bends the first fits so that clusters are
                     allocated on the edge, then 40 batches without the glint. At the
                     glint's last batch all eight clusters are valid and at least seven
                     lie within 2 px of the edge. In the last 16 batches fewer than eight
                     are valid and none lies on the edge
one_bank             every event in one bank for 70 ms of timestamps. A bank 5 pixel read
                     one wrap after it fired reads stale, which FITTED shows. Then, in a
                     starved phase from a core reset, every event in bank 3 at the full
                     rate at TIMEBASE 1, each word met again only after the other 1,023,
                     so no event hits the held word. 35 probes fired again 8,492 codes
                     after their first event read stale (surface value 150, not strong),
                     and the two batches that hold them fit 18 and 17 events. A second
                     starved phase does the same in bank 1, with its walk outside the
                     window and the sensor silent from the first firing until 1 ms
                     before the first probe's half wrap. Its 22 probes read stale, and
                     their two batches fit 9 and 13 events
===================  =====================================================================
