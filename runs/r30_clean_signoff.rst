r30: make signoff of the two-corner clock branch step, in an empty folder
==========================================================================

r30 builds both levels from an empty build folder on a new machine and
signs them off with the scripts of commit ``41f8255``, whose only flow
change against the release scripts (``b7fdfb5``, run r28) is the top's
clock branch step (``flow/clock_branches_top.tcl``, experiment r29).

It ran as two invocations in one checkout and one folder, as r28 did. The
first, ``make -j2 final-partition synth-top`` at commit ``1028f50``, took
the partition from synthesis to GDS (07:51 to 10:43 on 27 December) and
synthesized the top; ``1028f50`` and ``41f8255`` differ in no input of those
stages. The checkout then moved to ``41f8255``, and ``make signoff`` ran
from 10:43 to 12:04. Its content stamps found every partition stage and the
top's synthesis up to date and reran none of them (its first verdict line,
``PASS final-partition``, follows no stage line). Default thread counts:
``THREADS=4``, ``ROUTE_THREADS=8``, sign-off at 6 cores beside a build and
10 for the top.

Partition
---------

.. code-block:: text

   floorplan.log       east ports: 359 on 2229 of 3344 M4 tracks clear of the top's rails
   floorplan_size.txt  core 23663.2 um2 (145.58 x 162.54 um), die 147.74 x 164.70 um
   cts.log             [INFO RSZ-0032] Inserted 80 hold buffers.      (shift margin)
                       [INFO RSZ-0032] Inserted 230 hold buffers.     (functional margin)
                       [INFO RSZ-0032] Inserted 1 hold buffers.
                       [INFO DPL-0020] Mirrored 25170 instances
   global_route_slack  ss  setup WNS -11.2 TNS -253.4   ff  hold WNS -2.7
   route.log           Completing 100% with 0 violations.             (4,016 s, 8 threads)
   eco_before_slack    ss  setup WNS   8.6               ff  hold WNS -2.5
   eco.log             [INFO RSZ-0032] Inserted 167 hold buffers.
                       eco: 178 cells new, moved or resized; 356 nets routed again
   final_slack.txt     ss  setup WNS   9.5               ff  hold WNS  5.4
   eco_markers.txt     detailed router markers after the ECO: 0

``signoff run signoff/tracking_partition.toml --record``:

.. code-block:: text

   slack    setup/func/SS 0.009499 ns, outer_reg/QN to g_lane[2].u_lane.carrier_rate[29]_reg/D
            hold/func/FF 0.005438 ns, g_lane[5].u_lane.carrier_rate[12]_reg/QN to g_lane[4].u_lane.carrier_rate[11]_reg/SI
   clocks   slew/func/TT 35.915 ps (at most 60); port_skew/func/FF/clk 0.031853 ns (at most 0.0625)
   ir       drop/VDD 0.37057 % (at most 0.5); drop/VSS 0.38686 % (at most 0.5)
   figures: synth_cells=63848 die_area_um2=24333 core_area_um2=23663 cell_area_um2=10658
            wire_length_um=3.8852e+05 power_mw=28.597 setup_slack_ns=0.009499 hold_slack_ns=0.005438
   SIGNOFF PASS tracking_partition: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Repeatability: the partition's stages match r24's, not r28's. Its clock
tree stage mirrored 25,170 cells (r24 25,170, r28 25,171), its ECO inserted
167 hold buffers (r24 and r27 167, r28 135), and sign-off's setup and hold
(+9.5 and +5.4 ps) and cell area (10,658 um2) equal r24's. The same scripts
at 4 threads therefore land on one of at least two results; databases were
not compared byte for byte, since r24's folder no longer exists.

Top
---

.. code-block:: text

   floorplan_size.txt  die 654.48 x 167.94 um (3.90:1), spine 36.29 um wide (13.16 um needed)
   cts_partition_branches.txt
                       pin arrival spread  49.6 ps before trimming
                       u_partition_2/clk  trim BUFx4f_ASAP7_75t_L     spread  48.9 ps
                       u_partition_1/clk  trim BUFx4f_ASAP7_75t_L     spread  21.8 ps
                       u_partition_2/clk  trim BUFx4f_ASAP7_75t_L     spread  20.7 ps
                       u_partition_1/clk  trim BUFx4f_ASAP7_75t_L     spread  11.2 ps
                       u_partition_2/clk  trim BUFx12f_ASAP7_75t_SL   spread  10.1 ps
                       u_partition_1/clk  trim BUFx12f_ASAP7_75t_SL   spread   7.4 ps
                       ss  partition registers  522.8 ps (latency 338.7), top registers  526.2 ps
                       ff  partition registers  316.7 ps (latency 209.1), top registers  312.9 ps
   cts_balance.txt     clk_axi  26 buffers: clk_axi registers lead clk's by 8.5 ps at SS, 3.3 ps at FF
   global_route_slack  ss  setup WNS  -1.4               ff  hold WNS -30.5   (flow's own scan_out bound)
   route.log           clock branch guides over the partitions: 2 nets
                       Completing 100% with 0 violations.             (1,017 s, 8 threads)
   eco_before_slack    ss  setup WNS -42.4 TNS -60.8     ff  hold WNS -33.7
   eco_scan_out_delay  delay cells: HB2xp67 on scan_out[0], [2]; BUFx2 on [1], [3], [4], [5], [6]; HB1xp67 on [7]
   eco.log             eco: 18 cells new, moved or resized; 34 nets routed again
   eco_markers.txt     detailed router markers after the ECO: 0
   final_slack.txt     ss  setup WNS  19.3               ff  hold WNS -22.3   (flow's own scan_out bound)

The flow's final FF hold figure is its own bound on ``scan_out``, 100 ps
past ``clk_axi``'s falling edge, stricter than sign-off's and flat timing's
port budgets, which both pass below.

``signoff run signoff/tracking_engine.toml --record`` on the top, with the
partition inside:

.. code-block:: text

   slack    setup/func/SS 0.036718 ns, u_drift_estimator.scaled_carry[6]_reg/QN to drift_carrier[7]_reg/D
            output_setup/func/SS 0.022148 ns, scan_lockup_0_1/Q to scan_out[0]
            hold/func/FF 0.009798 ns, cfg_req_wdata[1]_reg/QN to cfg_req_addr[1]_reg/SI
   clocks   port_skew/func/FF/clk_axi 0.0053125 ns (at most 0.125), mean 0.3068
            port_skew/func/FF/clk 0.018018 ns (at most 0.0625), mean 0.3065
            slew/func/TT 27.348 ps (at most 60)
   ir       drop/VDD 1.2123 % (at most 2.5); drop/VSS 0.86057 % (at most 2.5)
   figures: synth_cells=6677 cell_area_um2=1144.2 wire_length_um=90597 power_mw=117.06
            setup_slack_ns=0.022148 hold_slack_ns=0.009798
   SIGNOFF PASS tracking_engine: 30 passed; not applicable: frozen, antenna, faults, record

Own checks
----------

Every one of the 20 steps of ``make signoff`` passed
(``build/signoff_verdicts.txt``). Flat timing:

.. code-block:: text

   Mode        Corner  Setup WNS   Setup TNS   Viol   Hold WNS    Hold TNS   Viol  Result
   func        ss            1.7         0.0      0       22.1         0.0      0  pass
   func        ff          205.4         0.0      0        5.4         0.0      0  pass
   scan_shift  ss         3976.6         0.0      0       29.6         0.0      0  pass
   scan_shift  ff         4365.2         0.0      0        9.5         0.0      0  pass

   Clock insertion delay of clk at the registers (ps)   mean   spread   clock pin
   func ss   top                                         547.0    35.3
             u_partition_0 / 1 / 2 / 3   552.3 / 551.5 / 550.3 / 551.3   180.3 / 180.2 / 179.4 / 179.4
             all                                         551.2   119.1
   func ff   top                                         328.0    36.6
             u_partition_0 / 1 / 2 / 3   338.1 / 332.1 / 330.9 / 337.2   111.5 / 105.4 / 104.6 / 110.7
             all                                         334.4    92.5

The four partition clock pins now lie within 0.9 ps of each other at SS
and 6.9 ps at FF, where r28 had 30.2 and 7.7 ps (outer pins early at
both corners; here they are later at FF). Over all registers of both
levels the spread of clock insertion fell from 152.5 to 119.1 ps at SS and
from 100.9 to 92.5 ps at FF. The worst flat setup, +1.7 ps at SS, is
``scan_lockup_0_1`` to ``scan_out[0]`` through the ECO's ``HB2xp67`` delay
cell, against flat timing's port reference, the mean over the registers of
both levels (sign-off's top alone: +22.1 ps on the same port). The worst
boundary path is
283.2 ps inside its split at SS (``s_in`` of the outer partitions,
``o_out`` of the inner ones). The layout targets (utilization 53.5%, SLVT
4.3% over the die, channels 8.05 um, reserved tracks), the bus plan (all
stations, pins and 508 crossings as planned, 2 with steps on M3 of at most
0.72 um), the scan chain check, the shift simulation of both levels, the
four-state reset simulation and the hand-off passed, and each check's
broken copy failed as it must.

=============================== ================ ================
Figure                          r28              r30
=============================== ================ ================
partition setup, hold           +5.9, +6.1 ps    +9.5, +5.4 ps
partition logic cells placed    75,370           75,399
partition ECO hold buffers      135              167
top setup, hold                 +11.6, +9.3 ps   +36.7, +9.8 ps
top worst output setup          ``scan_out[6]``  ``scan_out[0]`` +22.1 ps
flat func SS setup              +4.2 ps          +1.7 ps
flat func FF hold               +6.1 ps          +5.4 ps
flat scan_shift FF hold         +8.3 ps          +9.5 ps
partition clock pin spread      30.2 / 7.7 ps    0.9 / 6.9 ps (SS / FF)
register clock spread, all      152.5 / 100.9    119.1 / 92.5 ps (SS / FF)
crossings off the plan          0                0
IR drop top VDD / VSS           1.21 / 0.86%     1.21 / 0.86%
power (top, TT)                 117.1 mW         117.1 mW
=============================== ================ ================

The whole run took 4 h 13 min: 2 h 52 min for the partition to GDS
(detailed route 67 min, ECO 69 min) and 1 h 21 min for ``make signoff``.
This machine routed the partition about 1.7 times as fast as r28's.
Flat timing's comparison with each level alone again lists the top's
sign-off report as absent, since that run empties its folder while it
runs beside the own checks.

.. image:: ../doc/images/top_r30_gds.png
   :alt: r30's die with its partitions merged in, M3 and M4 only

Release runs
------------

``signoff run --release`` on r30's databases, from the checkout of commit
``870eaee``, whose ``signoff/pending`` is empty and whose
``runs/signoff.csv`` holds r30's figures (``build/signoff-release-r30/``):

.. code-block:: text

   SIGNOFF PASS tracking_partition: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS tracking_engine: 31 passed; not applicable: frozen, antenna, faults

No new release was declared from them: release 1.0 stays commit
``6f9f124``, signed off by r28, with its release notes and hand-off.
