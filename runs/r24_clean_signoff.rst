r24: make signoff in a clean checkout
=====================================

``make signoff`` was started in a fresh checkout of ``d251e98`` with an
empty build folder, at the default thread counts (``THREADS=4``,
``ROUTE_THREADS=8``, sign-off runs at 6 cores beside a build and 10 for the
top). It changed three things against r21 to r23, each at the cause of a
miss those runs left:

- the partition's edge pins sit only on M4 tracks at least 0.048 um from
  the lines where the top's rails meet its edges (bus plan: crossings on
  M2 and M3), and the top's floorplan stops if a pin lies nearer;
- ``clk_axi`` is balanced to ``clk``'s registers at SS and FF, not at SS
  alone (flat timing: scan-shift hold at FF on ``scan_out``);
- ``make signoff`` runs in three phases, with each sign-off run beside a
  build, and never two makes on one stage.

Two commits that touch only top scripts were checked out in the same folder
on the way, and the content stamps kept every partition stage as it was:
``f590705`` before the top's clock tree (``clk_axi``'s balance loop gives way
to the smaller buffer where the larger would overshoot), and ``645f506``
after the first invocation stopped in the top's global route (below). The
second invocation of ``make signoff`` found the partition, its views and
the top's stages up to its clock tree up to date and went on from the top's
global route. Every stage of both levels therefore ran with the scripts of
``645f506``, which a fresh ``make signoff`` of that commit would run again.

Partition
---------

.. code-block:: text

   floorplan.log       east ports: 359 on 2229 of 3344 M4 tracks clear of the top's rails
   floorplan_size.txt  core 23663.2 um2 (145.58 x 162.54 um), die 147.74 x 164.70 um
   cts.log             [INFO RSZ-0032] Inserted 80 hold buffers.      (shift margin)
                       [INFO RSZ-0032] Inserted 230 hold buffers.     (functional margin)
                       [INFO RSZ-0032] Inserted 1 hold buffers.
   global_route.log    [INFO RSZ-0032] Inserted 230 hold buffers.
                       [INFO RSZ-0032] Inserted 1 hold buffers.
                       [INFO RSZ-0032] Inserted 8 hold buffers.
   route.log           Completing 100% with 0 violations.             (6,954 s, 8 threads)
   eco_before_slack    ss setup WNS 8.6 ps    ff hold WNS -2.5 ps
   eco.log             [INFO RSZ-0032] Inserted 167 hold buffers.
                       eco: 178 cells new, moved or resized; 356 nets routed again
   eco_markers.txt     detailed router markers after the ECO: 0
   final_slack.txt     ss setup WNS 9.5 ps    ff hold WNS 5.4 ps

The memories' clock pins got their own buffers in the clock tree stage
(``d20a063``), and the tree stage inserted 311 hold buffers where r21's
inserted 1,048.

``signoff run signoff/tracking_partition.toml --record`` gave:

.. code-block:: text

   PASS  clocks       10 of 10 items passed, 1898 s
           slew/func/TT: 35.915 ps (at most 60), g_lane[1].u_lane.drift_carrier[0]_reg/CLK; 0 of 9603 pins over
   figures: synth_cells=63848 die_area_um2=24333 core_area_um2=23663 cell_area_um2=10658 wire_length_um=3.8852e+05
            power_mw=28.597 period_ns=1.25 setup_slack_ns=0.009499 hold_slack_ns=0.005438
   SIGNOFF PASS tracking_partition: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Top
---

The first invocation stopped in the top's global route:

.. code-block:: text

   [INFO DPL-0035]  wire1662
   [ERROR DPL-0036] Detailed placement failed.

``repair_design`` had buffered the ``scan_en`` net to ``u_partition_3``,
which crosses ``u_partition_2`` on the top's M6 tracks, and put the buffer
``wire1662`` at (421.5, 166.86) um: over ``u_partition_2``, at the core's
top edge, where the partition and its halo leave no row. The legalizer
looks 500 sites and 100 rows around a cell, and the partition's sides lie
71 um away. r21's top had buffered four such nets and its buffers happened
to land on rows. The fix (``645f506``, ``flow/legalize_top.tcl``) runs
ahead of the top's global route and ECO stages and moves any cell that
lies over a partition straight west or east, along the crossing wire, to
the first site beyond the halo, before each legalization. In the second
invocation it moved ``wire1662`` and ``load_slew1663`` to the channel, and
the stage passed.

.. code-block:: text

   floorplan.log       partition M4 pins: 2452, 0 within 0.048 um of a top rail
   cts_balance.txt     clk_axi  28 buffers: clk_axi registers lead clk's by 8.3 ps at SS, 3.2 ps at FF
   global_route.log    cells moved off the partitions before legalization: 2 wire1662 load_slew1663
   route.log           Completing 100% with 0 violations.             (1,157 s, 8 threads)
   eco.log             eco: 7 cells new, moved or resized; 14 nets routed again   (1,254 s)
   eco_markers.txt     detailed router markers after the ECO: 0
   final_slack.txt     ss setup WNS 6.6 ps    ff hold WNS -31.6 ps (flow-only scan_out bound)

The flow's hold figure is set by the flow-only bound on ``scan_out``
(100 ps past ``clk_axi``'s falling edge, ``constraints/tracking_engine.func.sdc``),
which sign-off does not read. Hold repair added one ``HB4xp67`` on each
``scan_out`` path at global route and then stopped on them (RSZ-0064) in
that stage and in the ECO; why it takes no second delay cell was not found.

``signoff run signoff/tracking_engine.toml --record`` gave:

.. code-block:: text

   clocks   port_skew/func/SS/clk_axi 0.051523 ns (at most 0.125); slew/func/TT 27.977 ps (at most 60)
   ir       drop/VDD 1.2123 % (at most 2.5); drop/VSS 0.86071 % (at most 2.5)
   levels   tracking_partition build/signoff/tracking_partition/report.json says PASS
   figures: synth_cells=6677 die_area_um2=1.0991e+05 core_area_um2=1.0814e+05 cell_area_um2=1145.9
            wire_length_um=90936 power_mw=117.09 setup_slack_ns=0.024865 hold_slack_ns=0.008997
   SIGNOFF PASS tracking_engine: 30 passed; not applicable: frozen, antenna, faults, record

Sign-off's mean clock arrival of ``clk_axi`` against ``clk`` at FF is
326.1 ps against 323.9 ps (r23: about 39 ps apart).

Own checks
----------

``make signoff`` ended with these verdicts (``build/signoff_verdicts.txt``);
the first invocation's verdicts for the partition's steps were the same:

.. code-block:: text

   PASS final-partition          PASS scan-shift-top
   PASS views-final-partition    PASS scan-shift-fault
   PASS final-top                FAIL flat-timing
   PASS bumps-top                PASS flat-timing-fault
   PASS handoff                  PASS layout-targets-partition
   PASS reset-four-state         PASS layout-targets-top
   PASS scan-chains              PASS layout-targets-fault
   PASS scan-chains-fault        FAIL bus-plan
   PASS scan-shift-partition     PASS bus-plan-fault
   PASS signoff-partition        PASS signoff-top

Layout targets: utilization 53.5% of the 23,663 um2 core, SLVT 4.3% of the
partition's cells, 2.9% of the top's and 4.3% over the die, channels
8.046 um, every partition pin on its side.

Flat timing (``build/flat/summary.txt``):

.. code-block:: text

   Mode        Corner  Setup WNS   Setup TNS   Viol   Hold WNS    Hold TNS   Viol  Result
   func        ss           13.3         0.0      0       22.9         0.0      0  pass
   func        ff          241.3         0.0      0        5.4         0.0      0  pass
   scan_shift  ss         3942.0         0.0      0       29.6         0.0      0  pass
   scan_shift  ff         4301.2         0.0      0       -0.9        -1.0      2  fail

   Registers (func ff)  Count     Mean      Min      Max   Clock pin
   top                   1340    346.5    326.1    363.0
   u_partition_0         9606    391.4    351.3    437.4     164.5
   u_partition_1         9606    346.1    306.2    391.7     117.4
   u_partition_2         9606    345.1    305.3    390.8     116.7
   u_partition_3         9606    392.8    352.7    438.8     166.0
   all                  39764    368.1    305.3    438.8

The two misses are ``scan_out[5]`` (-0.9 ps) and ``scan_out[7]`` (-0.1 ps),
launched by ``clk_axi`` lockup latches at 308.8 ps at FF, 17 ps before
``clk_axi``'s mean, and timed against a reference pin at 346.0 ps, which
flat timing chooses near the mean over every register of both levels. The
outer partitions' registers, clocked 45 ps after the inner ones' at FF,
pull that mean up. r23 missed by 2.7 ps on six such paths, r21 by 39.5 ps.
The next fix, not run, is one delay cell on each ``scan_out`` net in the
top's ECO stage (``insert_buffer -load_pins``), where hold repair stops.

Bus plan: every station, pin and crossing item passes at both levels but
``crossings/layers``:

.. code-block:: text

   FAIL crossings/layers: 508 routed crossings, 5 with steps on M2 M3 (longest 1.74 um of 1.0 allowed),
        1 outside the plan (crossings per layer: M2 1, M3 5, M4 508, M5 3, M6 1): u_partition_2/o_meas_data[23] on M6

r23 had 170 crossings on M2 or M3 and 32 over the limit. The one left,
``o_meas_data[23]``, has its pins at y = 60.108 um, 0.10 um below a VDD
rail of the top. Its wire leaves the M4 track at x = 493.1 um, runs 1.7 um
on M2, and crosses from x = 494.8 to 498.7 um on M6, round the M2-to-M5
via stack of the channel's VDD strap at x = 496.7 um, whose M4 landing
(y = 60.19 to 60.23 um) lies 0.06 um from the track. In r23 none of the
crossings at that distance from a rail stepped, so the landing alone does
not explain it; the router's choice here was not traced further.

=========================== ============== ==============
Figure                      r22 / r23      r24
=========================== ============== ==============
partition setup, hold       +9.1, +6.0 ps  +9.5, +5.4 ps
top setup, hold             +29.5, +10.0   +24.9, +9.0 ps
partition placed cells      75,383         75,399
partition utilization       53.5%          53.5%
partition clock slew (TT)   39.3 ps        35.9 ps
IR drop partition / top     0.37 / 1.21%   0.39 / 1.21%
flat scan_shift FF hold     -2.7 ps (6)    -0.9 ps (2)
crossings off the plan      32             1
power (top, TT)             116.8 mW       117.1 mW
=========================== ============== ==============

Runtimes (``reports/runtime.txt``): partition synthesis 150 s, global
placement 567 s, clock tree 507 s, global route 1,050 s, detailed route
6,954 s, ECO 6,424 s (a full detailed route at 8 threads), top global route 124 s, route
1,157 s, ECO 1,254 s; partition sign-off about 38 minutes at 6 cores beside
the top's build, top sign-off about 30 minutes at 10 cores beside the own
checks.

The hand-off views were collected by ``make handoff`` in this run.
