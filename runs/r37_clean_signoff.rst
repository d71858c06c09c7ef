r37: make signoff of the spare cells and the recovered delay cells, in an empty folder
=======================================================================================

r37 builds both levels from an empty build folder and signs them off with
the scripts of commit ``07d3abf``: spare cell groups at both levels
(``flow/spares.tcl``, checked by ``make spare-report``), the gate after
global placement with its exemption for the spare flops' clock pins, and
the partition's hold margins of 8/5 ps after the tree, 8/4 ps on the
global routes and 12 ps at the ECO (doc/plan.rst, `Repair margins`). It
is the run that signs off release 1.2.

It ran as one invocation of ``make signoff`` in a clean clone of
``07d3abf``, with ``build`` a link to an empty folder under /var/cache and
an empty ``HOME``, from 08:04 to 12:18 on 28 December. Thread counts were
the defaults (``THREADS=4``, ``ROUTE_THREADS=8``). An earlier attempt of
the same run on ``b66aef4`` (r36, ECO margin 8 ps) was ended by a machine
stop after the partition's final database; its build was lost with the
machine, and only its flow figures, quoted in the plan, remain.

Of the 21 steps of ``make signoff``, 20 passed and ``layout-targets-fault``
failed: its fault script swaps every cell to SLVT, and the spare gates are
dont_touch, so OpenROAD refused the swap (ODB-0368) before the fault could
be judged. The two fault scripts (``checks/faults/break_*_layout.tcl``)
now skip dont_touch cells (commit ``c76dbc5``); ``make
layout-targets-fault`` on r37's build then ended "layout target check
fails on the broken partition and top, as it must". The checkout was then
moved to ``c76dbc5`` and ``make signoff`` invoked a second time in the same
checkout and folder (14:18 to 15:25). Its content stamps found every stage
up to date, and it ran every sign-off and own-check step again: all 21
steps passed, SIGNOFF PASS at both levels with the same figures (partition
28 checks, top 30), flat timing as below. runs/signoff.csv holds the
second invocation's ``--record``.

Partition
---------

.. code-block:: text

   floorplan_size.txt  standard cells 8148.0 um2, memories 1919.5 um2
                       core 21843.4 um2 (139.97 x 156.06 um), die 142.13 x 158.22 um
   cts.log             [INFO RSZ-0032] Inserted 1409 hold buffers.
                       [INFO RSZ-0032] Inserted 243 hold buffers.
                       [INFO RSZ-0032] Inserted 6 hold buffers.
   cts_slack           ss  setup WNS -10.2           ff  hold WNS  3.2
   global_route_slack  ss  setup WNS  -3.3 TNS -10.9 ff  hold WNS  4.0
   route               detailed router markers: 0
   eco_before_slack    ss  setup WNS  12.5           ff  hold WNS -2.7
   eco.log             [INFO RSZ-0032] Inserted 3 hold buffers.
                       eco: 1413 cells new, moved or resized; 2820 nets routed again
                       eco detailed router markers: 0   (59 min, 8 threads)
   final_slack.txt     ss  setup WNS  12.6           ff  hold WNS  8.4

The ECO aimed at 12 ps of hold at FF and its full reroute took 3.6 ps back
(r36 on the same base with an 8 ps aim: 3.8 ps).

``SIGNOFF PASS tracking_partition: 28 passed; not applicable: frozen,
antenna, rebuilt, levels, faults, record`` (``--record`` into
runs/signoff.csv). Figures from its report.json:

.. code-block:: text

   synth_cells 50371    placed_cells 65596    cell_area_um2 9825.6    utilisation_pct 54.15
   setup_slack_ns 0.01258 (func, SS)     hold_slack_ns 0.008416 (func and scan_shift, FF)
   power_mw 28.282      ir_drop_pct 0.413     clock_skew_ns 0.0825

Top
---

.. code-block:: text

   final_slack.txt     ss  setup WNS   8.1           ff  hold WNS -21.7 (the flow's own
                       report against the partition's views; sign-off and flat timing below)
   eco.log             eco: 16 cells new, moved or resized; 32 nets routed again

``SIGNOFF PASS tracking_engine: 30 passed; not applicable: frozen,
antenna, faults, record``: setup +19.0 ps, hold +9.7 ps, 115.754 mW,
IR drop 1.31% with the bump feed points, 207,509 cells over both levels.

Flat timing (``checks/flat_timing.tcl``, both levels' netlists and
parasitics):

.. code-block:: text

   Mode        Corner  Setup WNS   Setup TNS   Viol   Hold WNS    Hold TNS   Viol  Result
   func        ss            0.2         0.0      0       15.7         0.0      0  pass
   func        ff          192.1         0.0      0        8.8         0.0      0  pass
   scan_shift  ss         4041.6         0.0      0       29.5         0.0      0  pass
   scan_shift  ff         4388.5         0.0      0        9.7         0.0      0  pass

   Mode        Corner Check    Top flat      Top alone  Partitions flat  Partition alone
   func        ss     setup         0.2           19.0             12.6             12.6
   func        ff     hold          9.7            9.7              8.8              8.4

Flat setup at the top is +0.2 ps at SS against +19.0 ps for the top alone
(r34: +8.1 flat). It passes, with the thinnest margin of any release. The
path, read after the run in both reports, runs from the ``clk_axi``
lockup latch at the end of chain 6 through a 113 ps ``HB4xp67`` (put in
for scan shift hold) to ``scan_out[6]``, against ``clk``'s falling edge
at the reference register. The launch is the same in both. The top alone
takes its reference from ``u_measurement_merge.spare_data[19]_reg``
(2,483.5 ps), and flat timing from a register of ``u_partition_0``
(2,464.7 ps), since its mean counts every register of both levels; that
is the 18.8 ps between the two figures. The port is read only in scan
shift.

Own checks
----------

Every other step passed: the layout targets (partition utilization 54.1%
of 21,843 um2, SLVT 6.5% of the partition's cells, 2.5% of the top's and
6.4% over the die, channels 8.046 um), the bus plan and its fault, the
scan chain check (``spare_flops: 94 spare flops, not scan flops and on no
chain``), the shift simulation at both levels (``94 spare flops, on no
chain and not shifted`` in the partition, 46 in the top), the four-state
reset simulation, the hand-off, flat timing and its fault, and the spare
check:

.. code-block:: text

   partition: 47 spare groups, 47 complete
   spare cells 705 (83.6 um2), logic cells 64891 (9742.0 um2): 1.09% of the cells, 0.86% of the area
   config_endpoint       310 registers, centre (79.8, 107.2) um:  18 spare flops, 112 spare gates within 30 um
   measurement_fifo      416 registers, centre (133.4, 65.7) um:  17 spare flops,  97 spare gates within 30 um
   core    64891 logic cells, farthest 17.8 um from a complete group (hold31527)

   top: 23 spare groups, 23 complete
   spare cells 345 (40.9 um2), logic cells 7602 (1141.6 um2): 4.54% of the cells, 3.58% of the area
   register_block        160 registers, centre (317.7, 132.3) um:  17 spare flops, 104 spare gates within 30 um
   drift_estimator       256 registers, centre (317.0, 63.9) um:  18 spare flops, 108 spare gates within 30 um
   spine    7334 logic cells, farthest 18.7 um from a complete group (place1006)
   west      134 logic cells, farthest 301.2 um from a complete group (u_partition_0_128), not judged
   east      134 logic cells, farthest 300.6 um from a complete group (u_partition_3_260), not judged

The west and east rows are the channels' clock branch buffers and tie
cells, which the plan gives no spares.

Before and after, by class
--------------------------

``make area-report`` on r37's build (growth from synthesis to the routed
database), against r34's figures as r35's record gives them:

.. code-block:: text

                                        r34 (release 1.1)       r37 (release 1.2)
   margins (tree / global route / ECO)  15/10, 25/10, 10 ps     8/5, 8/4, 12 ps
   hold buffers and delay cells, routed 6,235 (636.3 um2)       5,500 (561.1 um2)
   logic cells, routed                  65,635                  64,891
   logic area, routed                   9,817.5 um2             9,742.0 um2
   spare cells (not logic)              none                    705 (83.6 um2)
   utilization (sign-off)               54.1%                   54.1%
   partition sign-off setup / hold      +11.5 / +9.3 ps         +12.6 / +8.4 ps
   top sign-off setup / hold            +24.1 / +9.0 ps         +19.0 / +9.7 ps
   flat setup (SS) / hold (FF)          +8.1 / +9.0 ps          +0.2 / +8.8 ps
   power, partition / top (TT)          28.255 / 115.675 mW     28.282 / 115.754 mW
   static IR drop, partition / top      0.414% / 1.31%          0.413% / 1.31%

Both power figures come from sign-off's power check on the same workload
run of the bench. The delay cells fell by 735 (75 um2), the spares added
84 um2, so the area and the utilization stay where they were, and the die
and the bump feed points of release 1.1 stay valid.

``signoff run --release`` on both levels, each in its own ``--out``
folder. The partition's passed: ``SIGNOFF PASS tracking_partition: 29
passed; not applicable: frozen, antenna, rebuilt, levels, faults``. The
top's first attempt had passed 26 checks (all but drc, mutants and
levels) when the session ended at 15:53. It was run again on the same
databases from the same checkout (16:09 to 17:06), alone on the machine:

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 3239 s
   PASS  drc          3 of 3 items passed, 3272 s
         note: the deck ran on 218 of the die's 1088 windows; --seed draws others
   PASS  levels       1 of 1 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS tracking_engine: 31 passed; not applicable: frozen, antenna, faults

A first attempt of both, run beside the trial's and
the second invocation's sign-off runs, was stopped: the partition's
routing check was killed for memory (openroad exited with -9), and both
were started again with fewer runs beside them.

.. image:: ../doc/images/top_r37_gds.png
