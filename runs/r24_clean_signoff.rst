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
