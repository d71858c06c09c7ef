r28: make signoff of the release scripts in an empty folder
===========================================================

``make signoff`` was started in a fresh checkout of ``b7fdfb5``, the
commit whose RTL, constraints and scripts release 1.0 carries, with an
empty build folder and the default thread counts (``THREADS=4``,
``ROUTE_THREADS=8``, sign-off runs at 6 cores beside a build and 10 for
the top). The first invocation ran from 21:11 on 26 December until a
machine stop ended it during the partition's detailed route. A second invocation of
``make signoff`` in the same folder and checkout continued from there:
the content stamps found every finished stage up to date, and the
partition's detailed route began again from its global-route database.
No stage was copied from another folder, and no stage ran with other
scripts.

Repeatability
-------------

r24's partition was built from the same partition scripts, and its
synthesis, floorplan, grid and placement databases are identical to
r28's, byte for byte. The clock tree stage is not: its last detailed
placement mirrored one cell more than r24's,

.. code-block:: text

   r24 cts.log   [INFO DPL-0020] Mirrored 25170 instances    HPWL after 332246.3 u
   r28 cts.log   [INFO DPL-0020] Mirrored 25171 instances    HPWL after 332247.1 u

and every later stage differs from r24's by that much and what follows
from it. Both runs used 4 threads for that stage. The stages are
therefore repeatable to within small differences, not exactly, and r28's
figures are those of a run in its own right.

Partition
---------

.. code-block:: text

   floorplan.log       east ports: 359 on 2229 of 3344 M4 tracks clear of the top's rails
   floorplan_size.txt  core 23663.2 um2 (145.58 x 162.54 um), die 147.74 x 164.70 um
   cts.log             [INFO RSZ-0032] Inserted 80 hold buffers.      (shift margin)
                       [INFO RSZ-0032] Inserted 230 hold buffers.     (functional margin)
                       [INFO RSZ-0032] Inserted 1 hold buffers.
   global_route_slack  ss  setup WNS -10.5 TNS -226.2   ff  hold WNS -2.7
   route.log           Completing 100% with 0 violations.             (6,878 s, 8 threads)
   eco_before_slack    ss  setup WNS  10.0               ff  hold WNS -1.9
   eco.log             [INFO RSZ-0032] Inserted 135 hold buffers.
                       eco: 149 cells new, moved or resized; 298 nets routed again
   final_slack.txt     ss  setup WNS   5.9               ff  hold WNS  6.1
   eco_markers.txt     detailed router markers after the ECO: 0

The hold buffers of the clock tree stage match r24's (80, 230 and 1). The
ECO stage took 6,998 s, and the partition reached GDS at 03:23 on 27 December.
``signoff run signoff/tracking_partition.toml --record`` gave:

.. code-block:: text

   slack    setup/func/SS 0.005914 ns, outer_reg/QN to g_lane[4].u_lane.carrier_rate[30]_reg/D
            hold/func/FF 0.006131 ns, g_lane[3].u_lane.late_q[4]_reg/QN to g_lane[3].u_lane.u_correlator.accumulator[101]_reg/SI
   clocks   slew/func/TT 36.521 ps (at most 60); port_skew/func/FF/clk 0.032352 ns (at most 0.0625)
   ir       drop/VDD 0.37057 % (at most 0.5); drop/VSS 0.38686 % (at most 0.5)
   figures: synth_cells=63848 die_area_um2=24333 core_area_um2=23663 cell_area_um2=10655
            wire_length_um=3.8843e+05 power_mw=28.598 setup_slack_ns=0.005914 hold_slack_ns=0.006131
   SIGNOFF PASS tracking_partition: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Top
---

The top was built on r28's partition views, beside the partition's
sign-off run:

.. code-block:: text

   floorplan_size.txt  die 654.48 x 167.94 um (3.90:1), spine 36.29 um wide (13.16 um needed)
   cts_partition_branches.txt  trim buffers 0 / 4 / 4 / 0 (u_partition_0 to 3)
   cts_balance.txt     clock pins at SS 213.7 / 214.2 / 212.2 / 212.1 ps (estimate, M5 wire)
   route.log           clock branch guides over the partitions: 2 nets
                       Completing 100% with 0 violations.             (1,637 s, 8 threads)
   eco_before_slack    ss  setup WNS -32.2               ff  hold WNS -31.5   (flow's own scan_out bound)
   eco_scan_out_delay  delay cells: BUFx2 on scan_out[0], [1], [2], [5]; HB1xp67 on [3], [4], [6], [7]
   eco.log             eco: 27 cells new, moved or resized; 52 nets routed again
   eco_markers.txt     detailed router markers after the ECO: 0

The ECO keeps, on each ``scan_out``, the cell with the most FF hold that
leaves 30 ps of SS setup. r27 kept ``HB1xp67`` on every output; here that
was ``BUFx2`` on four of them. The two setup misses before the ECO are the
``scan_en`` inputs of ``u_partition_0`` (``-32.2 ps``), which four Vt
swaps repaired.

Own checks
----------

Every step of ``make signoff`` passed (``build/signoff_verdicts.txt``).
Flat timing, with both netlists and every placement's parasitics:

.. code-block:: text

   Mode        Corner  Setup WNS   Setup TNS   Viol   Hold WNS    Hold TNS   Viol  Result
   func        ss            4.2         0.0      0       22.4         0.0      0  pass
   func        ff          187.3         0.0      0        6.1         0.0      0  pass
   scan_shift  ss         3947.5         0.0      0       27.8         0.0      0  pass
   scan_shift  ff         4379.4         0.0      0        8.3         0.0      0  pass

   Clock insertion delay of clk at the registers (ps)   mean   spread   clock pin
   func ss   top                                         577.3    40.0
             u_partition_0 / 1 / 2 / 3   552.5 / 587.4 / 586.0 / 551.5   180.7 / 210.0 / 208.9 / 179.8
             all                                         569.6   152.5
   func ff   top                                         348.2    38.8
             u_partition_0 / 1 / 2 / 3   338.3 / 347.2 / 346.0 / 337.3   111.8 / 118.7 / 117.8 / 111.0
             all                                         342.4   100.9

The worst boundary path of each kind is 243.3 ps inside its split at SS
(``s_in`` of the outer partitions, ``o_out`` of the inner ones). The
layout targets and the bus plan:

.. code-block:: text

   PASS utilization: 53.5% of the 23663 um2 core (54% +/- 2 points, cells without fill and decap plus memories)
   PASS slvt_share_die: 4.3% of 309107 cells over the die are SLVT (at most 32%, ...)
   PASS channel/0-1: 8.046 um (at most 10)
   PASS reserved_tracks_top: 130019 M6 shapes over the partitions, 0 off their reserved tracks or wider than the minimum
   PASS crossings/layers: 508 routed crossings, 2 with steps on M2 M3 (longest 0.72 um of 1.0 allowed),
        0 outside the plan (crossings per layer: M3 2, M4 508, M5 2)

The shift simulation passed through all 4 partition chains and 8 top
chains (10,470 cycles at the top, seeds 1 and 2), the four-state reset
simulation passed, and each check's broken copy failed as it must.

Sign-off
--------

``signoff run signoff/tracking_engine.toml --record`` on the top, with the
partition inside:

.. code-block:: text

   slack    setup/func/SS 0.01162 ns, u_drift_estimator.scaled_sum[3]_reg/QN to drift_carrier[7]_reg/D
            output_setup/func/SS 0.016773 ns, scan_lockup_6_13/Q to scan_out[6]
            hold/func/FF 0.009319 ns, u_drift_estimator.scaled_sum[5]_reg/QN to u_drift_estimator.sum_times85[23]_reg/SI
   clocks   port_skew/func/FF/clk_axi 0.0083846 ns (at most 0.125), mean 0.329
            port_skew/func/FF/clk 0.018039 ns (at most 0.0625), mean 0.3256
            slew/func/TT 31.096 ps (at most 60)
   ir       drop/VDD 1.2123 % (at most 2.5); drop/VSS 0.86071 % (at most 2.5)
   figures: synth_cells=6677 cell_area_um2=1142.4 wire_length_um=91087 power_mw=117.08
            setup_slack_ns=0.01162 hold_slack_ns=0.009319
   SIGNOFF PASS tracking_engine: 30 passed; not applicable: frozen, antenna, faults, record

=============================== ================ ================
Figure                          r27              r28
=============================== ================ ================
partition setup, hold           +9.5, +5.4 ps    +5.9, +6.1 ps
partition placed cells          75,399           75,370
partition ECO hold buffers      167              135
top setup, hold                 +18.0, +9.4 ps   +11.6, +9.3 ps
top worst output setup          ``scan_out[3]``  ``scan_out[6]`` +16.8 ps
top placed cells                7,663            7,627
flat func SS setup              +7.5 ps          +4.2 ps
flat func FF hold               +5.4 ps          +6.1 ps
flat scan_shift FF hold         +9.4 ps          +8.3 ps
outer clock pins before inner   29 / 7 ps        29 / 7 ps (SS / FF)
crossings off the plan          0                0
IR drop top VDD / VSS           1.21 / 0.86%     1.21 / 0.86%
power (top, TT)                 117.1 mW         117.1 mW
=============================== ================ ================

The whole run took 7 h 14 min of machine time: 52 minutes to the
partition's global route in the first invocation, then 6 h 22 min in the
second (partition detailed route 1 h 55 min, ECO 1 h 57 min, top build
1 h 20 min beside the partition's sign-off, top sign-off 1 h beside the own
checks and a ``--release`` run of the partition). The top's ECO and
sign-off ran slower than r27's because other sign-off runs shared the
cores.

Flat timing's comparison with each level alone again lists the top's
sign-off report as absent, since that run empties its folder while it
runs beside the own checks.

Later commits change only the project's own checks and CI. The checks of
the current commit were run again on r28's databases (layout targets and
bus plan of both levels, the partition's scan chains) and printed the same
86 verdict lines as in ``make signoff``.

Release runs
------------

``signoff run --release`` on r28's databases, from a checkout whose
``signoff/pending`` is empty and whose ``runs/signoff.csv`` holds r28's
figures (``build/signoff-release/``):

.. code-block:: text

   SIGNOFF PASS tracking_partition: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS tracking_engine: 31 passed; not applicable: frozen, antenna, faults
