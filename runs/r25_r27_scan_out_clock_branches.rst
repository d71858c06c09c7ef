r25 to r27: scan_out hold margin and the outer clock branches
==============================================================

r24 left two misses among the own checks: flat timing's scan-shift hold at
FF on ``scan_out`` (-0.9 ps) and one channel crossing off the bus plan.
These runs change only top scripts and the partition's abstract, so each
started from a copy of the previous run's build folder, and ``make signoff``
reran only what the content stamps found changed. The partition's stages
are r24's, which began in an empty folder.

===== ============ ================================================== =====================================
Run   Commit       Change                                             Top stages rerun
===== ============ ================================================== =====================================
r25   ``e72c53a``  delay cell ahead of each scan output buffer,       ECO to GDS
                   largest that keeps 20 ps of SS setup
r26   ``dc87e97``  one minimum-width M6 obstruction per blocked       partition views; top from floorplan
                   track in the partition's abstract; setup floor 30  (stopped in the ECO)
r27   ``b7fdfb5``  routing guides for the outer clock branches        route to GDS (r26's stages before)
                   straight over the inner partitions
===== ============ ================================================== =====================================

scan_out
--------

Every top chain ends on a ``clk_axi`` lockup latch. One path from that
latch to ``scan_out`` carries both the functional setup check (half a
``clk`` period from ``clk_axi``'s falling edge, 250 ps budget) and the
shift-mode hold check at FF. At the top alone r24 had 50.9 ps of setup
(SS) and 42.5 ps of hold (FF) on ``scan_out[0]``. Flat timing takes its
reference over the registers of both levels, and the outer partitions,
clocked 45 ps after the inner ones at FF, pull it 43.4 ps later than the
top's own, so the same path read -0.9 ps there. Hold repair stopped on
these paths in every stage (RSZ-0064): its hold cells add 36 to 80 ps at
SS, more than the setup left.

``flow/eco_top.tcl`` now runs in the top's ECO stage before legalization.
For each ``scan_out`` it inserts one cell ahead of the output buffer,
tries eight buffers and hold cells in it, and keeps the one with the most
FF hold that still leaves the setup floor at SS (r25):

.. code-block:: text

   port         buffer                setup SS   hold FF  delay cell            setup SS   hold FF
   scan_out[0]  scan_out_buffer_0         58.9     -31.6  HB2xp67_ASAP7_75t_L       22.6     -17.1
   scan_out[3]  scan_out_buffer_3         41.0     -24.1  HB2xp67_ASAP7_75t_L       25.3     -18.4

(hold against the flow's own bound, 100 ps past ``clk_axi``'s falling
edge.) The new cells' nets were unrouted when the floor was measured, and
routing them took up to 18 ps of it: ``scan_out[3]`` ended at +7.0 ps in
the flow and +6.6 ps in sign-off. r26 and r27 therefore keep 30 ps, which
picked ``HB1xp67`` on every output and left ``scan_out[3]`` at +18.6 ps in
the flow.

Outer clock branches
--------------------

The top feeds each outer partition's clock pin from a driver at the spine
edge through a wire across the inner partition. In r24 that wire was
310 um long, 6.1 kOhm and 23.7 fF: the router had taken it down the spine,
along the core's bottom strip on M4 (p0) or M6 (p3) and up the channel.
The clock tree stage balances the four pins on a straight estimate, so the
outer pins came 31 ps (SS) and 48 ps (FF) after the inner ones. No top wire
used M6 over a partition at all.

Two causes stood in the way. The partition's abstract drew its blocked M6
tracks as rectangles two tracks high, which count as wide metal and must
keep 0.072 um from any wire, so the reserved track between two of them
(0.032 um away) was closed to the detailed router. r26 draws one
minimum-width rectangle per blocked track, which opens the reserved
tracks. The global router then still took the same path: it widens every
obstruction of a block by the layer's largest spacing, which covers the
reserved tracks again, and r26's guides for both branches ran through the
bottom strip as r24's had. r27 therefore replaces the two branches' guides
before each detailed route (``flow/clock_crossings_top.tcl``): a stack at
each end, M6 across in the driver's row and the rows beside it, and M5 in
the channel to the load's row. Both were routed straight on a reserved
track at y = 81.81 um:

.. code-block:: text

   route.log   clock branch guides over the partitions: 2 nets
               Completing 100% with 0 violations.
   clk_branch_u_partition_0_spine_clk   M6 (156.06, 81.81) to (312.44, 81.81), R 2.06 kOhm, C 16.8 fF

The branches are now shorter than the clock tree stage's estimate, which
prices them as M5 wire (19 Ohm/um), and the inner branches' trim buffers
were sized to that estimate. The outer pins therefore lead at SS and nearly
meet the inner ones at FF (flat timing, clock pin arrival):

============================== =========== =========== ===========
Clock pin arrival (ps)         r24         r25         r27
============================== =========== =========== ===========
outer, SS (p0 / p3)            238.7/241.7 238.7/241.8 178.7/178.1
inner, SS (p1 / p2)            208.1/207.2 208.2/207.3 208.0/207.2
outer, FF                      164.5/166.0 164.6/166.1 110.5/110.0
inner, FF                      117.4/116.7 117.6/116.9 117.4/116.8
spread over all registers, SS  148.3       148.4       153.9
spread over all registers, FF  133.5       133.5        94.9
============================== =========== =========== ===========

Pricing the crossing at M6's resistance in the balance loop would bring
the trims, and so the SS figures, in line; that was not done here.

Own checks
----------

r25's ``make signoff`` passed every step but ``bus-plan``. r27's passed
every step (``build/signoff_verdicts.txt``):

.. code-block:: text

   PASS final-partition          PASS scan-shift-top
   PASS views-final-partition    PASS scan-shift-fault
   PASS final-top                PASS flat-timing
   PASS bumps-top                PASS flat-timing-fault
   PASS handoff                  PASS layout-targets-partition
   PASS reset-four-state         PASS layout-targets-top
   PASS scan-chains              PASS layout-targets-fault
   PASS scan-chains-fault        PASS bus-plan
   PASS scan-shift-partition     PASS bus-plan-fault
   PASS signoff-partition        PASS signoff-top

Flat timing:

============ ======= ====================== ====================== ======================
Mode         Corner  r24                    r25                    r27
============ ======= ====================== ====================== ======================
func         SS      setup +13.3, hold 22.9 setup +13.3, hold 22.9 setup +7.5, hold 22.5
func         FF      setup 241.3, hold +5.4 setup 224.5, hold +5.4 setup 189.7, hold +5.4
scan_shift   SS      hold 29.6              hold 29.6              hold 29.6
scan_shift   FF      hold -0.9 (fail)       hold +9.4              hold +9.4
============ ======= ====================== ====================== ======================

In r25 and r27 every ``scan_out`` path is above the worst shift hold path
listed (+9.4 ps, a top register). In r27 the worst functional setup path
is ``scan_out[3]`` at +7.5 ps: the outer partitions' earlier registers at
SS move flat timing's reference earlier, which takes from the setup that
the delay cells left.

Flat timing's comparison with each level alone lists the top's sign-off
as absent, because that sign-off run empties its folder while it runs
beside the own checks; the two sets of figures are in the table below.

Bus plan: r25's routed top kept r24's detour of ``o_meas_data[23]``, as
its ECO rerouted on the same guides. In r27, whose top was placed and
routed again, that crossing runs straight on M4 from pin to pin, in the
route and ECO stages both:

.. code-block:: text

   PASS crossings/layers: 508 routed crossings, 2 with steps on M2 M3 (longest 0.72 um of 1.0 allowed),
        0 outside the plan (crossings per layer: M3 2, M4 508, M5 2)

Why the router took the detour in r24 and r25 and not in r27 was not
traced; the pin, the track and the supply stacks beside it are the same.

Sign-off
--------

``signoff run --record`` on r27's databases:

.. code-block:: text

   SIGNOFF PASS tracking_partition: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   clocks   port_skew/func/FF/clk_axi 0.0056113 ns (at most 0.125), scan_lockup_0_1/CLK at 0.3317, mean 0.3261
            port_skew/func/FF/clk 0.018243 ns (at most 0.0625), replay_start_time[28]_reg/CLK at 0.3054, mean 0.3236
            slew/func/TT 27.944 ps (at most 60)
   ir       drop/VDD 1.2123 % (at most 2.5); drop/VSS 0.86057 % (at most 2.5)
   figures: synth_cells=6677 cell_area_um2=1146.7 wire_length_um=90618 power_mw=117.07
            setup_slack_ns=0.017968 hold_slack_ns=0.009369
   SIGNOFF PASS tracking_engine: 30 passed; not applicable: frozen, antenna, faults, record

=============================== ================ ================ ================
Figure                          r24              r25              r27
=============================== ================ ================ ================
top setup, hold (sign-off)      +24.9, +9.0 ps   +6.6, +9.4 ps    +18.0, +9.4 ps
top setup path                  drift_carrier    ``scan_out[3]``  ``scan_out[3]``
top placed cells                7,654            7,663            7,663
flat scan_shift FF hold         -0.9 ps          +9.4 ps          +9.4 ps
flat func SS setup              +13.3 ps         +13.3 ps         +7.5 ps
crossings off the plan          1                1                0
IR drop top VDD / VSS           1.21 / 0.86%     1.21 / 0.86%     1.21 / 0.86%
power (top, TT)                 117.1 mW         117.1 mW         117.1 mW
=============================== ================ ================ ================

r26 was stopped in its ECO stage once r27 had shown the guides at work;
its routed top had the same branches as r24. The partition sign-off runs
of r25 and r27 read r24's partition databases and gave r24's figures.
r27's top ran its route stage in 2,629 s and its ECO in 1,253 s at 8
threads, beside r26 and the sign-off runs.

``signoff run --release`` then ran on r27's databases for both levels,
from a checkout whose ``signoff/pending`` was empty
(``build/signoff-release/``):

.. code-block:: text

   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS tracking_partition: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS tracking_engine: 31 passed; not applicable: frozen, antenna, faults

A ``make signoff`` of the same scripts in an empty folder (r28) was
started beside the release runs and had reached the partition's detailed
routing when this record was written.
