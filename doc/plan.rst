Carrier tracking engine: plan
=============================

The carrier tracking engine replays a snapshot of front-end samples through
its tracking channels far faster than real time: four partitions of
``LANES`` channel lanes each, 24 channels with ``LANES`` = 6. Each channel has a carrier
NCO and a code NCO, whose rates come from cubic Doppler predictions that the
host loads per channel. The only feedback is one clock-drift estimate, which
the top level computes from the FFT residuals of all channels and broadcasts
to every NCO. The block is built in ASAP7 and signed off at the SS corner
(0.63 V, 100 C) for 800 MHz, with TT and FF as the other corners.

This document is the specification. The ports, registers, record formats and
the outcome of every conflict are in the interface specification
(``interface.rst``). The reference for the phase-accumulator adders is
"Kompaktkurs VHDL" by Molitor and Ritter, chapter 6, section 6.5
(Ladner/Fischer parallel-prefix adders).

Levels
------

========= ====================== ============================================= ================= ========
Level     Module                 Instances                                     Cells (measured)  Memories
========= ====================== ============================================= ================= ========
partition ``tracking_partition`` ``u_partition_0`` to ``u_partition_3``, west  about 50,400      3
                                 to east
top       ``tracking_engine``    one                                           about 6,100 own   none
========= ====================== ============================================= ================= ========

The statement of work estimates 26,000 cells a partition and 14,000 for the
top, about 118,000 in all. Synthesis gives 50,673 cells a partition with
``LANES`` = 6 and 6,066 for the top's own logic (r39), within the
specification's ceiling of 52,000 for the partition, which sign-off holds as
a goal. Sign-off counts 208,717 cells over both levels (r40), about 1.8
times the estimate. Release 1.0 synthesized to 63,848 and 6,677 (r28); the cells that
synthesis then counted but the layout did not need, and the changes that
removed them, are under `RTL freeze`_ and in the r32 record. The lane is
the reason the partition is larger than planned: its eight-sample phase
arithmetic and six accumulators make one lane about 5,600 cells even at the
smallest accepted ``LANES``. Nothing was padded or cut to move the counts,
and the sizes below use the measured figures.

The partition is hardened once and placed four times. Its size is set by
the parameter ``LANES`` (channel lanes per partition, accepted range 6 to 8),
which is 6.
The memories keep their sizes whatever ``LANES`` is. The value and the cell
counts that chose it are recorded under `Sizing`_.

Clocks, modes and resets
------------------------

============ ========== ======================== ==========================================
Clock        Source     Period                   Registers
============ ========== ======================== ==========================================
``clk``      port       1.25 ns func, 10 ns scan every register except the AXI4-Lite slave
``clk_axi``  port       2.5 ns func, 10 ns scan  the AXI4-Lite slave
============ ========== ======================== ==========================================

The chip's clock generator divides one source by two for ``clk_axi``, so
every rising edge of ``clk_axi`` coincides with a rising edge of ``clk``.
Both clocks are created on their ports with their first edge at 0. Every
path between them is a synchronous, timed path with no synchronizer, and the
two trees are balanced to each other. The modes are ``func`` and
``scan_shift``. In ``scan_shift`` both clocks run at 100 MHz.

Setup uncertainty is 38 ps and hold uncertainty 8 ps in both modes. On top
of that we allow a port-to-port skew between ``clk`` and ``clk_axi`` of at
most 20 ps, which the chip must hold at the block's clock ports. It is added
to the setup and hold uncertainty of every path between the two clocks, in
both directions (see `Clock skew between the ports`_). Timing derates are 5%
early and late on cells and nets, and 10% on the 12 memory instances, whose
Liberty has a typical view only. Figures that rest on the memory views are
estimates.

Every register has a synchronous reset or none, because the ASAP7 scan flop
has no asynchronous reset. ``rst_n`` resets the core (``clk``) domain and
``axi_rst_n`` the AXI domain. Each passes a two-stage reset synchronizer in
the top. The core reset then travels to the partitions as a synchronous
signal through the same stations as the sample broadcast, so that all four
partitions leave reset on the same cycle, and the top's own core logic is
released by a copy delayed to that same cycle. The effect of each reset alone
and its minimum length are in the interface specification.

Data flow
---------

A replay starts with a start command from the host (register ``CONTROL``).
Each partition then loads every lane's start phases, evaluates the first
rates and fetches the first two code words of every lane. After a fixed
start time the engine is armed, and the first sample word accepted after
that is word 0 of the replay. Sample words before that are dropped and not
counted.

Sample words travel from the port through the top's input register, one
distribution register for each side of the spine, station A of the inner
partition, station B of the inner partition or station A of the outer one,
and the lane input register. That is five registers, so a word accepted at
the port in cycle *t* is in every lane's input register in cycle *t* + 5.
An inner partition feeds its lanes from station B and an outer one from
station A, selected by ``strap_outer``, so one partition master serves all
four places and every lane sees the same word in the same cycle.

Every 512 sample words form one epoch of 1 ms (4,096 samples at 4.096 Msps).
When the first word of epoch *k* + 1 enters the lanes, each lane's early,
prompt and late correlations of epoch *k* are latched into its dump
registers, from which they are written as measurement records in cycles
in which the partition writes no other record, and the prompt values are
stored in the sub-integration buffer. The evaluator then computes the
rates for epoch *k* + 2. Every 4 epochs one lane slot of every partition gets a 32-point
FFT over its last 32 prompt sub-integrations. The four residuals (one per
partition, same lane slot, same cycle) go to the drift estimator in the
top, whose new correction is broadcast back to every lane.

Lane arithmetic
---------------

All arithmetic is integer and bit-exact. ``>>`` is an arithmetic (floor)
shift, and sums wrap to their stated width unless saturation is stated.

Samples
~~~~~~~

A sample word holds eight complex samples. Sample *j* (0 is the earliest)
sits in bits ``[4j+3:4j]``, with I in ``[4j+1:4j]`` and Q in ``[4j+3:4j+2]``.
A 2-bit component ``{s, m}`` has the value (s ? -1 : +1) x (m ? 3 : 1).

Carrier NCO and wipe-off
~~~~~~~~~~~~~~~~~~~~~~~~

The carrier phase θ is 32 bits (2^32 is one cycle) and the carrier rate *f*
is a signed 32-bit phase step per sample. For a word with phase θ and rate
*f*, sample *j* has the phase θ\ :sub:`j` = θ + *j* x *f* (mod 2^32), and the
phase after the word is θ + 8 *f*. The phase accumulator and the eight
sample phases use the parallel-prefix adders of the reference (Ladner/Fischer
construction).

The wipe-off uses the top three phase bits, *p* = θ\ :sub:`j`\ [31:29], and
multiplies the sample by cos - j sin of the octant's centre:

=== == == == == == == == ==
p   0  1  2  3  4  5  6  7
=== == == == == == == == ==
cos 2  1  -1 -2 -2 -1 1  2
sin 1  2  2  1  -1 -2 -2 -1
=== == == == == == == == ==

I' = I cos + Q sin and Q' = Q cos - I sin, so each lies in -9 to 9.

Code NCO and replicas
~~~~~~~~~~~~~~~~~~~~~

The code phase is a chip index *c* (0 to 4,091) and a 32-bit fraction φ.
The code rate ρ is an unsigned 32-bit fraction of a chip per sample, so the
rate is below one chip per sample. The code is 4,092 chips long, and every
index below wraps modulo 4,092 (R1).

For sample *j* of a word, with *s*\ :sub:`j` = φ + *j* x ρ computed without
wrap:

- prompt chip: *c* + ⌊ *s*\ :sub:`j` / 2^32 ⌋
- early chip: *c* + ⌊ (*s*\ :sub:`j` + 2^31) / 2^32 ⌋ (half a chip ahead)
- late chip: *c* + ⌊ (*s*\ :sub:`j` - 2^31) / 2^32 ⌋ (half a chip behind, can be *c* - 1)

After the word, φ + 8ρ gives the new fraction (low 32 bits) and the carry
into the chip index. A chip bit 0 is the replica value +1 and a chip bit 1
is -1. Each word needs at most the ten chips *c* - 1 to *c* + 8.

Correlations
~~~~~~~~~~~~

Each lane has six 20-bit signed accumulators. For every sample of every
word, E\ :sub:`I` += I' x *e*, E\ :sub:`Q` += Q' x *e*, and the same for the
prompt (*p*) and late (*l*) replica values. Over one epoch the magnitude is
at most 4,096 x 9 = 36,864, so 20 bits never wrap.

Rates
~~~~~

A lane's carrier rate is *f* = P\ :sub:`c`\ (*k*) + sext(D\ :sub:`c`) and
its code rate ρ = P\ :sub:`k`\ (*k*) + sext(D\ :sub:`k`), both mod 2^32,
where *k* is the epoch of the word and D is the latest correction. A word
that enters the lanes in cycle *t* uses the correction loaded at or before
cycle *t*. Every lane's rate register has its own adder and reloads P + D
whenever P or D changes, so every lane of the engine loads a new correction on the same
cycle (R2).

Polynomial evaluation
~~~~~~~~~~~~~~~~~~~~~

A lane's prediction has four signed 32-bit coefficients a0 to a3 for the
carrier and four for the code. With the epoch number *k* as a 16-bit
unsigned value, the evaluator uses Horner's rule with a scale of 2^16 per
power:

.. code-block:: text

   t = a3
   t = a2 + ((t * k) >> 16)
   t = a1 + ((t * k) >> 16)
   P = a0 + ((t * k) >> 16)

Each product is a signed 48-bit value, and each sum keeps its low 32 bits.
With a carrier rate in units of 2^-32 cycles per sample, a0 is the rate at
epoch 0, a1 the change per epoch in units of 2^-48, and so on. P(0) is
evaluated during the start sequence, and P(*k* + 1) during epoch *k*, from
the bank that is active when the first word of epoch *k* enters the lanes.

FFT and residual
~~~~~~~~~~~~~~~~

A prompt sub-integration is stored as (P\ :sub:`I` >> 1, P\ :sub:`Q` >> 1),
two 16-bit values. At the end of epoch *k*, if (*k* mod 32) = 4\ *s* + 3 for
a lane slot *s* below ``LANES``, slot *s* gets an FFT over x[n] for n = 0 to
31, where x[n] is its sub-integration of epoch *k* - 31 + *n*, and 0 for an
epoch before the replay. The FFT is an iterative radix-2
decimation-in-time transform with bit-reversed input order and a scale of
1/2 at each of the five stages:

.. code-block:: text

   a[i] = x[bitreverse5(i)]
   for s in 1 .. 5:
       h = 2^(s-1); step = 32 / 2^s
       for every group g (0, 2h, 4h, ...) and j in 0 .. h-1:
           (wr, wi) = W[j * step]
           u = a[g+j]; v = a[g+j+h]
           tr = (v.re * wr - v.im * wi) >> 14
           ti = (v.re * wi + v.im * wr) >> 14
           a[g+j]   = ((u.re + tr) >> 1, (u.im + ti) >> 1)
           a[g+j+h] = ((u.re - tr) >> 1, (u.im - ti) >> 1)
   X[m] = a[m]

The twiddles W[i] = (wr, wi) are round(16384 cos(2πi/32)) and
round(-16384 sin(2πi/32)):

== ====== ====== == ====== ======
i  wr     wi     i  wr     wi
== ====== ====== == ====== ======
0  16384  0      8  0      -16384
1  16069  -3196  9  -3196  -16069
2  15137  -6270  10 -6270  -15137
3  13623  -9102  11 -9102  -13623
4  11585  -11585 12 -11585 -11585
5  9102   -13623 13 -13623 -9102
6  6270   -15137 14 -15137 -6270
7  3196   -16069 15 -16069 -3196
== ====== ====== == ====== ======

The peak is the bin *m* with the largest \|Re X[m]\| + \|Im X[m]\|, the
lowest *m* on a tie. Its signed bin *b* is *m* for *m* < 16 and *m* - 32
otherwise, and the residual frequency is *b* x 256 (16 bits, in units of
2^-8 bin, one bin being 31.25 Hz). The residual is valid for the drift
estimate (its ``ok`` flag) when the lane is enabled in ``CHANNEL_ENABLE`` and
the peak's magnitude is at least ``THRESHOLD``.

The residual phase is the angle of X[m] from a 12-step vectoring CORDIC,
16 bits for one turn:

.. code-block:: text

   x, y, z = Re X[m], Im X[m], 0
   if x < 0: x, y, z = -x, -y, 32768
   for i in 0 .. 11:
       if y >= 0: x, y, z = x + (y >> i), y - (x >> i), z + A[i]
       else:      x, y, z = x - (y >> i), y + (x >> i), z - A[i]
   phase = z mod 65536

with A = 8192, 4836, 2555, 1297, 651, 326, 163, 81, 41, 20, 10, 5
(round(65536 atan(2^-i) / 2π)).

The residual leaves its partition exactly 256 cycles after the first word
of epoch *k* + 1 entered the lanes, whatever gaps the sample stream has.

Drift estimate
~~~~~~~~~~~~~~

The drift estimator in the top takes the four residuals of one step (one
per partition, same lane slot). With *n* the number whose ``ok`` is set and
*S* the sum of their frequencies:

.. code-block:: text

   if n == 0: no update and no broadcast
   m     = (S * RECIPROCAL[n]) >> 16        RECIPROCAL = 65536, 32768, 21845, 16384
   delta = (m * DRIFT_GAIN) >> 1            DRIFT_GAIN is Q8 (256 = 1.0)
   Dc    = saturate24(Dc + delta)           carrier correction, 2^-32 cycles per sample
   Dk    = (Dc * 681) >> 20                 code correction, 2^-32 chips per sample

One bin (31.25 Hz) is exactly 2^15 carrier-rate units at 4.096 Msps, so a
gain of 256 removes the mean residual in one step. Dk scales the carrier
correction by 1/1,540 (1,023 kHz over 1,575.42 MHz), with 681/2^20 =
1/1,539.8. Only valid residuals move the estimate, and the mean is taken
over the valid ones, so the loop gain does not depend on how many
channels are tracked. The host can also write ``DRIFT_CARRIER``, which sets
Dc, computes Dk the same way and broadcasts them.

Latencies
---------

Both latencies are fixed, because the position software relates
measurement time tags to them.

============= ======================================================================= ======= =====
Bus           Stations                                                                Planned Limit
============= ======================================================================= ======= =====
samples       top input register, top distribution register, station A, station B or   5       6
              the outer's A, lane input register
corrections   residual output register, inner forward station or top equalizing        12      16
              register, top receive register, six drift filter stages, correction
              register, station A, station B or the outer's A, rate register
============= ======================================================================= ======= =====

Sample latency is measured as the epoch-0 stamp of any partition minus
``REPLAY_START_TIME``, which the top latches in the cycle in which word 0 is
accepted at the port. Both stamps come from the same timebase, so no offset
is assumed. Correction latency is the stamp of a rate-load record minus the
stamp of the residual record that caused it.

Clock skew between the ports
----------------------------

``clk`` enters at the south end of the spine and ``clk_axi`` at the north
end, from a divider outside the block. Balancing the trees inside cannot
remove skew that arises before the ports. The integration notes require the
two port arrivals to lie within 20 ps of each other, and the constraints add
20 ps to the setup and hold uncertainty of every path between the two
clocks, in both directions.

Clock trees
-----------

In a partition the tree builder would put the three memories on a macro tree
of their own, with a shorter latency than the registers, which costs hold
buffers on every memory input. Their clock pins are taken off before the
tree is built and hung on the nearest register leaf afterwards.

At the top the partitions' clock pins are kept off the tree too. The outer
partitions' pins face the channels, about 150 um from the spine, and a tree
branch built to them arrived several hundred picoseconds late. They are fed
over fixed branches instead: a trunk from the ``clk`` port up the spine to
the partitions' pin height, a buffer at the spine edge for each inner
partition, and for each outer partition a driver at the spine edge whose
wire crosses the inner partition on the top's layers to a buffer in the
channel. Trim buffers then go on the branches, one at a time, each where it
lowers the larger of the SS and FF spreads of the four pins the most. The
partition's registers sit behind its own tree, whose mean latency the
partition writes with its timing views (340 ps at SS and 210 ps at FF for
r16), so the top's register tree is delayed at its root until the
partitions' registers and the top's are clocked together at both corners.
The partitions' latency falls to 0.62 of itself from SS to FF, an LVT
buffer's delay to 0.58, so each balance step takes an SLVT ``BUFx12f``
(0.64) or an RVT ``BUFx4f`` (0.54), whichever the remaining gap at the two
corners needs (r20: within 0.5 ps at both). ``clk_axi`` is then delayed at
its port to ``clk``'s registers at both corners with the same two buffers,
the smaller taking over where the larger would overshoot (r24: 8.3 ps at
SS and 3.2 ps at FF on the placement's estimate; sign-off's means 2.2 ps
apart at FF, against about 39 ps in r23, whose balance used SS alone).
Repair buffers that land over a partition, where the partition and its
halo leave no row, are moved to its nearer side before each legalization
of the top. These figures rest on the placement's wire estimate.

The global router never takes M6 over a partition, because it widens a
block's obstructions by the layer's largest spacing (0.072 um), which
closes the reserved tracks. Left to it, each outer branch ran down the
spine and along the core's bottom strip, twice its straight length, and
reached its pin 31 ps (SS) and 48 ps (FF) after the inner ones (r24). The
top's route and ECO stages therefore give the two outer branches routing
guides of their own, straight across the inner partition on M6, and the
detailed router puts them on a reserved track (r27: 156 um, 2.1 kOhm). The
routed branch is then faster than the M5 wire that the estimate assumes:
trimmed on that estimate at SS alone, the outer pins led the inner ones by
29 ps at SS and 7 ps at FF (r28, flat timing, ``make flat-timing``). The
clock tree stage now prices each crossing from r28's extracted figures
(13.1 Ohm and 0.107 fF a micron) after every estimate and trims at both
corners, which left the routed pins within 1.6 ps at SS and 6.8 ps at FF
in an experiment on the partition's clock tree views (r29), and within
0.9 ps at SS and 6.9 ps at FF in flat timing of the signed-off run r30
and within 2.0 ps at SS and 5.7 ps at FF in r34, where the outer pins are
the later ones at FF. A crossing is
mostly wire and a trim buffer is all cell, and the two scale differently
from SS to FF, so buffers alone cannot bring both corners to zero.

Floorplan
---------

Four partitions sit in a row: ``u_partition_0`` and ``u_partition_1`` west
of the spine in orientation R0, ``u_partition_2`` and ``u_partition_3`` east
of it mirrored (MY). The partition master is drawn with its spine side
east. The channels between P0 and P1 and between P2 and P3 are 8 um wide and
hold top rows for clock buffers and tie cells. The spine holds the top's
logic: samples and measurements at its south end, the drift estimator in its
centre, the AXI4-Lite slave and register block at its north end.

In a partition the code memory stands at the outer (west) edge, mirrored so
that its pins face the lanes. The lanes are stacked north to south between
it and the spine edge. The stations, the measurement FIFO and the
configuration endpoint line the spine edge, with the two small memories, the
FFT engine and the polynomial evaluator beside them.

Sizes
~~~~~

The first estimate takes 0.11 um2 a cell with scan and 15% more for the
clock tree, hold buffers on the memory inputs and timing repair:

.. code-block:: text

   memory area = 16.72 x 84.0 + 8.36 x 28.0 + 8.36 x 33.6 = 1,919 um2
   partition area = (26,000 x 0.11 x 1.15 + 1,919) / 0.54 = 9,640 um2

That gives about 93 um by 104 um. With two 8 um channels and a spine of
about 36 um, the die is about 4 x 93 + 2 x 8 + 36 = 424 um wide plus the
core margins, about 428 by 108 um (4:1). These figures are replaced by the
first synthesis's cell area under `Sizing`_, keeping the 15% allowance.

Routing layers
~~~~~~~~~~~~~~

Partitions route M1 to M6, and every third M6 track over them is left free
for the top, which routes to M7. The partition's supply is M1 and M2 rails
with M5 straps, which are its supply pins. It has no M6 straps, because an
M6 wire wider than the minimum blocks five or more tracks and so always
covers a reserved one (R7). Over the partitions the top lays minimum-width
M6 straps on the reserved tracks, one pair every 0.768 um, so half of the
reserved tracks stay free for its signals, and joins them to the
partitions' M5 pins. Above that come M7 straps 0.64 um wide (the deck's maximum) every 5.44 um
over the whole die, and M8 and M9 straps at their 2 um maximum width every
25.6 um. The die is fed at M9 over the area of each bump pad. Each rail has
rows of bumps 50 um apart, the two rails' rows interleaved 25 um apart, with
a bump over every M9 strap of its rail. Run r13 gives the grid study.

Static IR drop is shared as 0.5% in a partition and 2.5% in the top (3% per
rail in all), taking 2.5 mW per memory. SLVT cells are at most 32% of the
cells at each level and over the die.

Port budgets
------------

A partition's port budgets count from the mean clock arrival at its
registers, like the top's. Every path across a boundary has three parts: the
launch inside one block, the wire between the blocks, and the capture inside
the other. Together they must fit one period less the setup uncertainty,
1,250 - 38 = 1,212 ps. An output delay D leaves 1,212 - D ps to the launching
side and an input delay D leaves 1,212 - D ps to the capturing side, so two
budgets compose when the output delay of one side and the input delay of the
other add up to at least 1,212 ps plus the wire.

Even budgets of 500 ps on every pin do not compose: each side may then use
712 ps, 1,424 ps together. They held only because every port is registered
and no path came near its budget. The sides now get what they need, with
margin over the worst paths of the routed r16 at SS:

=============== ================== ============ ==================================
Pins            Inside (ps)        SDC delay    r16 worst inside (ps)
=============== ================== ============ ==================================
``s_`` inputs   640 (capture)      572          595, ``s_meas_ready`` into the FIFO
``s_`` outputs  400 (launch)       812          281
``o_`` inputs   560 (capture)      652          450
``o_`` outputs  560 (launch)       652          497
=============== ================== ============ ==================================

``s_meas_ready`` is the one spine-side input that is not captured by a
single station register, because it steers every entry of the measurement
FIFO, which sets the spine side's capture budget. An ``o_`` pin lies a
partition's width (148 um) from the station strip, and its path crosses the
partition on M6 both ways. Straps and scan ports are static in functional
operation and keep 500 ps.

Each kind of boundary then fits the period. The buses of the first kind are
the sample and correction broadcasts and the configuration requests, those
of the second the residuals, records, responses and ``o_meas_ready``. At the
spine the top has the rest of the period for its own side (wire and top
register together).

================================== ====== ==== ======= =====
Boundary                           Launch Wire Capture Total
================================== ====== ==== ======= =====
inner ``o_`` to outer ``s_``       560    12   640     1,212
outer ``s_`` to inner ``o_``       400    252  560     1,212
partition ``s_`` to the top        400    812          1,212
top to partition ``s_``            572         640     1,212
================================== ====== ==== ======= =====

The channel is an 8 um straight wire on M4 or M5 (the crossing check of
``make bus-plan``), a few picoseconds, so 12 ps is ample. The top's stations
sit in the spine next to the inner partitions' ``s_`` pins, so the top's
side of a spine boundary needs well under its share. The same budgets hold
for every placement, since the inner and outer copies are the same master
and every boundary is one of the four kinds above. Flat timing
(``make flat-timing``) reports the worst path through each pin group of each
placement, split at the partition pin, against these figures.

Top port budgets are the specification's: samples 500 ps, measurements 560
ps, AXI4-Lite 1,375 ps against ``clk_axi``, all counted from the mean clock
arrival at the registers. Every port is driven by ``BUFx4_ASAP7_75t_R`` and
every output loads 4 fF. In ``scan_shift`` every port has half the 10 ns
period.

Repair margins
--------------

Hold is repaired with margin over the SDC's 8 ps of uncertainty, for the
parasitics that come later. The margins are set by level in
``flow/settings``:

============ ============================ ============================ =========
Level        After the tree (func/shift)  On the global routes         ECO
============ ============================ ============================ =========
partition    8 / 5 ps                     8 / 4 ps                     12 ps
top          15 / 10 ps                   25 / 10 ps                   10 ps
============ ============================ ============================ =========

The partition's margins come from the error of the flow's estimates,
measured on the routed r34 (record r35). Of the endpoints within 30 ps of
the bound, 99% lost less than 4.5 ps from the tree's estimate to
extraction (scan inputs 4.5, D pins 2.2), and less than 8 ps from the
global route's (D pins 7.8, scan inputs 3.5). The tree's and global
route's margins cover that first percentile, with shift paths at 5 ps
after the tree rather than 4, and the ECO repairs the rest on the
extracted database.

The ECO's margin is what the base must keep for a later metal-only change
(`Spare cells`_). Such a change reroutes the nets that it touches and adds
a flop to a clock leaf, and it cannot add a cell beyond the spares, so the
hold that it costs must already be there: after the ECO, the base keeps
the change's own loss plus a reroute's loss over the 8 ps of uncertainty.
The ECO's full reroute takes back part of what it repaired: 3 ps in r35
(aimed at 4 ps, left +0.9) and 3.8 ps on the base with spares (r36, aimed
at 8 ps, left +4.2 in the flow's timing; that run was cut off by a machine
stop after the partition's final database, and its build is lost). With
4 ps for a reroute and up to 4 ps for the change itself, the ECO aims at
4 + (4 + 4) = 12 ps, so that about 8 ps remain after its own reroute. The
trial of a metal-only change on the release 1.2 base (r38) measured what
a change costs: up to 1.4 ps of hold at the other sinks of the clock leaf
that it reroutes, so about 3 ps remain over the uncertainty. Shift paths were held to 25 ps in r14, which took over an
hour of repair and about 1,600 um2 of buffers. The top keeps the margins
of release 1.1, because its own estimate error has not been measured, and
flat timing reads hold inside a partition as the partition alone does
(r34, r35).

Most scan hops missed hold at FF after the tree: r18 put 7,706 buffers on
them, about one for each scan flop. The SI pin's hold time is only 5 ps
and a flop's clock-to-output 31 ps, so a hop fails by skew alone, when its
capturing flop is clocked more than about 8 ps after its launching one. The
tree's spread at FF is about 90 ps, and stitching by location puts flops of
different branches next to each other. Two causes were tried on r18's
placement. Delaying each clock gate's input until its registers met the
ungated ones moved the gated branches within 4 ps of their target, but
left the scan hops failing as before (3,363 hops below the 10 ps margin
against 3,140 without), since the spread lies within the ungated tree as
well. Letting hold repair use the ``HB1xp67`` to ``HB4xp67`` delay cells,
which the platform's dont-use pattern bars, gives each inserted cell three
to four times a small buffer's delay: the same placement then took 2,168
hold cells after the tree in place of 8,618, at 99 um2 less area.

Slew is repaired on the global routes to 20% below the Liberty limit
(0.32 ns), because extraction of the routed r14 read up to 15% more slew on
long, high-fanout nets than the estimate. The top keeps 15 ps of extra hold
margin on ``scan_out``, since flat timing counts the port reference over the
partitions' registers as well, and that reference lies about 13 ps later.

After detailed routing the database is extracted and repaired once more
(``flow/eco.tcl``). If the repair changes nothing, the routed database goes
on unchanged. Otherwise the new and resized cells are legalised with every
other cell locked, and the whole block is routed again on its guides,
because the detailed router, started again on a routed database, walks the
whole block in every pass and does not converge on its own old wires.

Scan
----

Every flop except the reset synchronizers' becomes an ``SDFHx1`` before the
core is sized. After global placement the flops are stitched by location:
four chains in a partition, balanced within one flop, and eight at the top.
Top chain i (0 to 3) runs through ``u_partition_1`` and ``u_partition_0``,
chains 4 to 7 through ``u_partition_2`` and ``u_partition_3``, and each then
takes the top's own ``clk`` flops and then its ``clk_axi`` flops. A lockup
latch (``DLLx1``, transparent while its clock is low) ends every chain and
sits between the two clocks, so the next element captures half a cycle
later. ``scan_out`` budgets therefore count from the falling edge.
``scan_en`` also enables every clock gate, and it is left free in the flow so
that hold repair sees the shift paths. Sign-off's modes hold it by case
analysis.

Spare cells
-----------

A later functional change must be possible by metal alone, with the base
layers of release 1.2 kept. We size the spares from the change that they
must absorb: a register-level fix of up to about 30 gates and 16 flops in
one level, in the partition's configuration endpoint or measurement FIFO,
or in the top's register block or drift estimator.

Each group holds what such a fix needs, in two rows of 3.29 um so that a
group fits the 5 um between the small memories' halo and the partition's
station strip:

=================== ===== ============================================
Cell                Count Use
=================== ===== ============================================
``INVx1``           2     inversion, polarity
``NAND2x1``         2     gating, enables
``NOR2x1``          2     gating, synchronous reset
``AOI21x1``         1     a mux or an enabled load with an inverter
``OAI21x1``         1     the same, other polarity
``XOR2x1``          1     comparison, toggle
``XNOR2x1``         1     comparison
``BUFx2``           1     a long or loaded new net
``HB1xp67``         1     a hold fix that cannot add a cell
``DFFHQNx1``        2     new register bits (no scan, no reset pin)
``TIELOx1``         1     ties every input of the group
=================== ===== ============================================

All are LVT, the flavour of the design's flops, since the base layers fix
the flavour and a spare may land on a tight path. A group takes 1.78 um2.
The flops have no reset pin, like every register of the design: a
synchronous reset goes through a spare ``NOR2x1`` or ``AOI21x1`` into D.

Groups are placed by ``flow/spares.tcl`` in the global placement stage,
after the scan stitch, in three passes:

#. a grid with a pitch of about 24 um over the spare region (the
   partition's core, the top's spine), skipping points that fall in a
   macro;
#. coverage: a group beside every sampled row site that is still more than
   18 um from a group (20 um less 2 um for the legalization of the cells
   around it);
#. units: groups nearest the centre of each named unit's registers until
   16 spare flops and 30 spare gates stand within 30 um of it.

A unit is found by its registers' names in ``flow/settings`` (synthesis
names an output register after the parent's wire, so ``o_cfg_req_*`` and
``s_cfg_resp_*`` belong to the configuration endpoint). A group needs two
free rows over its width plus one site each side, clear of macros and
their halos, placement blockages and the partition's station strip along
the spine edge. It is placed FIRM, so detailed placement legalizes the
logic around it and no later stage moves it. The gates, the tie cell and
the tie net are dont_touch, so no repair, buffering or removal step changes
them. The flops are not, because a dont_touch flop stops the tree builder
(ODB-0370). Their CLK and D pins sit on the tie net, so they are no clock
sinks. They are not scan flops, and the stitch runs before them.

The channels between P0 and P1 and between P2 and P3 get no spares. They
hold the outer partitions' clock branch buffers and the top's tie cells,
and a register-level fix touches neither.

=========== ====== ============================ ========================= ==================
Level       Groups Of which grid/coverage/units Cells and area            Share of logic area
=========== ====== ============================ ========================= ==================
partition   47     39 / 0 / 8                   705 cells, 83.6 um2       0.86%
top         23     12 / 5 / 6                   345 cells, 40.9 um2       3.59%
=========== ====== ============================ ========================= ==================

These are r40's figures (``make spare-report``): against 9,750.2 um2 of
routed logic in the partition and 1,138.7 um2 in the top. Within 30 um of
its centre, the configuration endpoint has 16 spare flops and 98 spare
gates, the measurement FIFO 20 and 106, the register block 17 and 104, and
the drift estimator 18 and 108. The farthest logic cell from a complete
group is 17.4 um away in the partition and 18.6 um in the spine.

The top's share is larger, because a spine 36 um wide and 161 um tall
needs a column of groups however little logic it holds, and the register
block and drift estimator each need eight groups near them. Spares count in
the placed cells, the area and the utilization, never in the synthesized
cells. ``make spare-report`` checks both routed levels: every group
complete, where it was placed, fixed, tied to its own tie cell only, with
open outputs, clear of macros, halos and the station strip, the flops and
gates near each named unit, and the farthest logic cell from a complete
group. The gate after global placement exempts exactly the spare flops'
clock pins from ``check_setup``'s unclocked registers.

Using the spares
~~~~~~~~~~~~~~~~

A change made with spares is an ECO on the routed database, with its RTL
change as a patch and a sign-off configuration of its own with a
``[frozen]`` table that keeps the base layers, the placement, the pins and
the outline. Step by step:

#. Find the groups by query: every instance named ``spare_gNNN_*``, with
   the group's tie cell ``spare_gNNN_tie`` and tie net ``spare_gNNN_low``.
   ``make spare-report`` lists each group's place.
#. Take cells only from complete groups near the changed logic. Cut each
   used input from the tie net and connect it. Unused inputs stay tied and
   unused outputs stay open.
#. Clock a spare flop from a leaf net that traces, through the same clock
   gate, to the clock of the changed unit's own registers, as ``tree_root``
   in ``flow/cts.tcl`` traces a memory's leaf. The nearest leaf is not
   enough: beside the register block it can be ``clk_axi``, and inside a
   partition a lane's gated clock, and the new bit would then run at half
   rate or stop with the lane. Read the skew and hold of that leaf's other
   sinks after the flop is added: rerouting the whole leaf for one more
   sink cost up to 1.4 ps of hold at its other sinks in the trial (r38).
#. A spare flop fed from another register gets the group's ``HB1xp67``
   ahead of D, unless its hold has been read with margin. In r38 a flop
   fed straight from a lane's register missed hold by 4.1 ps at sign-off,
   since the lane's gated clock reaches its registers about 55 ps before
   the configuration endpoint's leaf; the delay cell gave +18.9 ps.
#. A used spare flop is on no scan chain, so its bit is neither loaded nor
   observed in shift. The scan chain check counts the non-scan flops and
   names them, and the record of the change must list the lost bits.
#. Route only the changed nets, with every other wire, the fill and the tie
   cells where they were. r38 did this from the DEF: every other signal
   net held as special wiring with its shapes and its patches, only the
   changed nets routed, and their DEF entries spliced back; no untouched
   net's entry changed. The router does not judge corner spacing against
   such held wiring: r38's trial ended with 0 router violations and one
   M3 corner spacing marker in sign-off's routing check. Run that check
   on the result and route a marked net again with its neighbour's shape,
   bloated by the rule, as an obstruction; r38's third trial did so and
   passed. Extract with the kit's ``setRC.tcl`` sourced, as every stage
   of the flow does: without it the vias have no resistance, and r38's
   first parasitics read flat setup 10 ps worse than sign-off's. Judge the
   result with ``[frozen]``, the slack, clock, routing and equivalence
   checks (against the patched RTL's netlist), and the DRC and LVS decks.
#. A change in the partition applies to all four placements, since they
   share one master. The partition's views, the top's timing and flat
   timing must be run again; r38 did, and read r37's figures.

Sizing
------

The first synthesis of the full partition at ``LANES`` = 8 gave 78,877
cells and 10,524 um2 of standard cells, three times the planned 26,000. A
lane alone is about 6,200 cells: it holds about 930 flops (two code words,
six accumulators with their dump registers, P, D and the rate registers)
and 14 prefix adders for the exact sample phases. ``LANES`` is therefore 6,
the accepted value nearest the plan, and the planned size is corrected to
the measured one:

=================== ============ ============ ===============================
Level               LANES = 8    LANES = 6    Planned, corrected
=================== ============ ============ ===============================
partition cells     78,877       63,959       64,000
partition area      10,524 um2   8,552 um2    8,552 um2 of standard cells
top cells (own)                  7,016        6,700 (r17: 6,677)     
=================== ============ ============ ===============================

With the 15% allowance, the partition needs
(8,552 x 1.15 + 1,919) / 0.54 = 21,760 um2, and the floorplan makes its
core 139.1 by 155.5 um. The die is then about 629 by 161 um (3.9:1), with
8 um channels and a 36 um spine, of which the top's own cells need 12 um.

Scan flops, which are larger, take the partition's standard cells from
8,535 to 9,234 um2 at the floorplan, so its core becomes 143.9 by 160.4 um
and the die about 648 by 166 um (3.9:1).

The routed r16 ended at 57.6% utilization, because its cells had grown 22%
over the synthesized area, mostly in hold buffers on scan hops. With the
delay cells allowed in hold repair (`Repair margins`_) the growth came
nearer 17%, and release 1.0 sized the core for 18%: 145.6 by 162.5 um, a
die of 147.7 by 164.7 um, and 53.5% at the end (r28, r30).

The area recovery after release 1.0 (`RTL freeze`_) took the partition's
synthesis to 50,371 cells and 7,448 um2 of standard cells, 8,148 um2 with
the scan flops (r32). Its layout grew 20.5% over that: timing repair
(6,407 buffers), hold repair (6,287 delay cells) and the clock tree (1,979
cells) added about what they added in release 1.0 (5,901, 6,843 and 1,976
in r30), on a smaller base. r32 ended near 55.7% in a core sized for 18%,
so the core is now sized for 22%:
(8,148 x 1.22 + 1,919) / 0.54 = 21,963 um2, which the floorplan makes
139.97 by 156.06 um. The partition's die is 142.13 by 158.22 um
(22,488 um2, within the 25,500 um2 outline goal), and the top's die
follows from it, 632.02 by 161.46 um (102,046 um2, 3.91:1, within
115,000 um2). Built this way, r34 ended at 54.1% utilization.

RTL freeze
----------

The RTL was frozen at commit ``b1c46f8`` for release 1.0. Its last changes
there were the casts in ``config_endpoint`` that Icarus needs for the
four-state reset simulation and the order in which the top scan chains pass
the partitions (r15).

The freeze was reopened once after release 1.0, for area. The partition
synthesized to 63,848 cells against the specification's ceiling of 52,000,
and the area report (``make area-report``) counted 3,141 inverters between
two flops of the flat netlist: the kit's only scan flop has an inverted
output, so every register that loads another register needs one. The
largest groups were slot B loading slot A in each code buffer (768), the
accumulators loading the dump registers in each correlator (690) and the
FFT's point registers (886). Two units were changed, and both are proved
equal to release 1.0's RTL at their ports (``make proofs``, a Yosys
equivalence with induction on one global clock):

- ``code_buffer``: slot B holds its word inverted, so that the fetch
  register to B and B to A are plain wires.
- ``correlator``: the dump registers hold the sums inverted, so that the
  accumulators to the dump registers and the dump outputs are plain wires.

No unit's state, pipeline or memory use changed, so the architecture did
not change.

The freeze was reopened again after release 1.2 for two faults of the
measurement record path. The partition's FIFO now takes a correlation
record only while three of its entries are free, so that an event record
is dropped only when ``meas_ready`` has held the stream back, and the skid
station for the outer partition's records keeps its ready output low in
reset. The skid station gained one flop, and no other unit changed. The
RTL is frozen again at commit ``e5a6513``.
