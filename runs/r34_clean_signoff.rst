r34: make signoff of the area recovery, in an empty folder
==========================================================

r34 builds both levels from an empty build folder and signs them off with
the scripts of commit ``68111fd``: the area recovery of r32 (adder
architecture by level, full adder cells, ABC without fanout buffers, two
RTL units proved equal to release 1.0), the top's Kogge-Stone adders of
r33, the repeatable flow of r31, the partition's core sized for the growth
that r32 measured, and the bump feed points of the die that follows from
it (``b0284d3``). It is the run that signs off release 1.1.

It ran as two invocations of ``make signoff`` in one clean checkout of
``68111fd`` and one folder, as r28 did. The first started at 21:58 on
27 December and took the partition through synthesis, GDS and its routed
views (done at 23:59), with the top's synthesis beside it. A machine stop
ended it while the partition's sign-off and the top's clock tree stage
were running. The second started at 00:20 on 28 December in the same
checkout and folder. Its content stamps found every partition stage and
the top's stages up to placement up to date, reran the top from the clock
tree stage, and ended at 01:05 with all 20 steps passed. Thread counts
were the defaults (``THREADS=4``, ``ROUTE_THREADS=8``; sign-off at 6 cores
beside a build and 10 for the top).

Partition
---------

.. code-block:: text

   floorplan_size.txt  standard cells 8148.0 um2, memories 1919.5 um2
                       core 21843.4 um2 (139.97 x 156.06 um), die 142.13 x 158.22 um
                       utilization 46.1% without growth
   cts.log             [INFO RSZ-0032] Inserted 396 hold buffers.
                       [INFO RSZ-0032] Inserted 35 hold buffers.
                       [INFO RSZ-0032] Inserted 15 hold buffers.
   global_route_slack  ss  setup WNS -2.5 TNS -4.1   ff  hold WNS 10.0
   route.log           Completing 100% with 0 violations.             (2,891 s, 8 threads)
   eco_before_slack    ss  setup WNS 19.3            ff  hold WNS  7.7
   eco.log             [INFO RSZ-0032] Inserted 58 hold buffers.
                       eco: 58 cells new, moved or resized; 116 nets routed again
   final_slack.txt     ss  setup WNS 15.5            ff  hold WNS  9.3
   eco_markers.txt     detailed router markers after the ECO: 0

``signoff run signoff/tracking_partition.toml --record``:

.. code-block:: text

   slack    setup/func/SS 0.011509 ns, s_meas_ready to u_measurement_fifo.entry[2][62]_reg/D
            hold/func/FF 0.009306 ns
   clocks   slew/func/TT 40.321 ps (at most 60); port_skew/func/SS/clk 0.05268 ns (at most 0.0625)
   ir       drop/VDD 0.41443 % (at most 0.5); drop/VSS 0.35157 % (at most 0.5)
   goals    die_area_um2 22487 (at most 25500); synth_cells 50371 (at most 52000)
   mutants  28 of 30 caught (3 others proved equivalent); control 17 of 20
   figures: synth_cells=50371 die_area_um2=22487 core_area_um2=21843 cell_area_um2=9817.5
            wire_length_um=3.6848e+05 power_mw=28.255 setup_slack_ns=0.011509 hold_slack_ns=0.009306
   SIGNOFF PASS tracking_partition: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Sign-off's setup is 4.0 ps below the flow's final report. Its worst path
starts at the input ``s_meas_ready`` and is timed against that port's
budget. The ECO stage took 2,967 s for 58 hold buffers, 45 min of it in
detailed routing (``DRT-0267 ... elapsed time = 00:45:39``).

Top
---

.. code-block:: text

   floorplan_size.txt  partition 142.13 x 158.22 um, top cells 976.7 um2
                       spine 36.29 um wide (13.15 um needed), die 632.02 x 161.46 um (3.91:1)
   cts_partition_branches.txt
                       pin arrival spread  48.0 ps before trimming
                       6 trim buffers, last spread 6.1 ps
                       ss  partition registers 505.6 ps, top registers 438.7 ps, 15 balance buffers
   global_route_slack  ss  setup WNS 20.2            ff  hold WNS -28.7   (flow's own scan_out bound)
   route.log           Completing 100% with 0 violations.             (540 s, 8 threads)
   eco_before_slack    ss  setup WNS -5.9 TNS -5.9   ff  hold WNS -31.2
   eco.log             [INFO RSZ-0032] Inserted 9 hold buffers.
                       eco: 18 cells new, moved or resized; 36 nets routed again
   eco_markers.txt     detailed router markers after the ECO: 0
   final_slack.txt     ss  setup WNS 13.8            ff  hold WNS -23.0   (flow's own scan_out bound)

As in r30, the flow's final FF hold figure is its own bound on
``scan_out``, stricter than sign-off's port budget and flat timing's, which
both pass below.

``signoff run signoff/tracking_engine.toml --record`` on the top, with the
partition inside:

.. code-block:: text

   slack    setup/func/SS 0.077925 ns, u_sample_input.input_valid_reg/QN to sample_count[29]_reg/D
            output_setup/func/SS 0.024148 ns, scan_lockup_3_7/Q to scan_out[3]
            hold/func/FF 0.008974 ns, replay_start_time[29]_reg/QN to drift_write_carrier[7]_reg/SI
   clocks   port_skew/func/SS/clk_axi 0.054974 ns (at most 0.125)
            port_skew/func/FF/clk 0.016297 ns (at most 0.0625)
            slew/func/TT 29.994 ps (at most 60)
   ir       drop/VDD 1.306 % (at most 2.5); drop/VSS 0.85271 % (at most 2.5)
   mutants  28 of 30 caught; control 16 of 20
   figures: synth_cells=6066 die_area_um2=1.0205e+05 cell_area_um2=1139.6 wire_length_um=87266
            power_mw=115.67 setup_slack_ns=0.024148 hold_slack_ns=0.008974
   SIGNOFF PASS tracking_engine: 30 passed; not applicable: frozen, antenna, faults, record

Sign-off's size check counts 207,509 cells over both levels (r30:
246,133), against about 118,000 in the statement of work.

Own checks
----------

Every one of the 20 steps of ``make signoff`` passed
(``build/signoff_verdicts.txt``). Flat timing, run last:

.. code-block:: text

   Mode        Corner  Setup WNS   Setup TNS   Viol   Hold WNS    Hold TNS   Viol  Result
   func        ss            8.1         0.0      0       14.5         0.0      0  pass
   func        ff          199.9         0.0      0        9.0         0.0      0  pass
   scan_shift  ss         4036.3         0.0      0       28.4         0.0      0  pass
   scan_shift  ff         4385.7         0.0      0        9.0         0.0      0  pass

   Worst slack by endpoint location, flat against each level alone (ps)
     top report        build/signoff/tracking_engine/report.json (PASS)
     partition report  build/signoff/tracking_partition/report.json (PASS)
   Mode        Corner Check    Top flat      Top alone  Partitions flat  Partition alone
   func        ss     setup         8.1           24.1             20.2             11.5
   func        ss     hold         30.3           30.3             14.5             11.5
   func        ff     setup       199.9          189.1            460.8            250.9
   func        ff     hold          9.0            9.0              9.3              9.3

   Clock insertion delay of clk at the registers (ps)    mean   spread   clock pin
   func ss   top                                          560.5    33.6
             u_partition_0 / 1 / 2 / 3    574.6 / 575.6 / 574.2 / 573.9   220.4 / 221.8 / 221.0 / 219.8
             all                                          574.1    95.9
   func ff   top                                          333.4    34.4
             u_partition_0 / 1 / 2 / 3    343.4 / 338.8 / 337.5 / 342.8   128.5 / 123.7 / 122.8 / 127.9
             all                                          340.4    77.3

The comparison with each level alone was made this time: ``make signoff``
now runs flat timing after both sign-off runs have finished, and both
reports were read. The worst flat setup, +8.1 ps at SS, lies in the top,
16 ps below the top's own sign-off. It is a ``scan_out`` port path, judged
against flat timing's port reference, the mean clock arrival over the
registers of both levels. The four partition clock pins lie within 2.0 ps
of each other at SS and 5.7 ps at FF.

The layout targets passed: utilization 54.1% of the partition's core (54%
+/- 2 points), SLVT 6.5% in the partition, 2.7% in the top and 6.4% over
the die, channels 8.046 um, and no M6 shape off the reserved tracks. The
bus plan passed with every station and pin as planned and all 508
crossings straight, 16 of them with steps on M2 or M3 (longest 0.29 um of
1.0). The scan chain check, the shift simulation of both levels, the
four-state reset simulation and the hand-off passed, and each check's
broken copy failed as it must.

=============================== ================ ================
Figure                          r30 (1.0 RTL)    r34
=============================== ================ ================
partition synthesized cells     63,848           50,371
partition logic cells placed    75,399           65,635
partition cell area, routed     10,658.4 um2     9,817.5 um2
partition die                   147.74 x 164.70  142.13 x 158.22 um
partition utilization           53.5%            54.1%
partition setup, hold           +9.5, +5.4 ps    +11.5, +9.3 ps
partition ECO hold buffers      167              58
top synthesized cells           6,677            6,066
top setup, hold                 +22.1, +9.8 ps   +24.1, +9.0 ps
top die                         654.48 x 167.94  632.02 x 161.46 um
cells over both levels          246,133          207,509
flat func SS setup              +1.7 ps          +8.1 ps
flat func FF hold               +5.4 ps          +9.0 ps
flat scan_shift FF hold         +9.5 ps          +9.0 ps
partition clock pin spread      0.9 / 6.9 ps     2.0 / 5.7 ps (SS / FF)
register clock spread, all      119.1 / 92.5     95.9 / 77.3 ps (SS / FF)
IR drop partition VDD           0.371%           0.414%
IR drop top VDD / VSS           1.21 / 0.86%     1.31 / 0.85%
power partition (TT)            28.597 mW        28.255 mW
power top (TT)                  117.057 mW       115.675 mW
=============================== ================ ================

The top's setup in the table is its worst over all endpoints and corners
(sign-off's ``setup_slack_ns``), an output port path in both runs. The
power figures are sign-off's, from the same workload run of the bench at
TT (``test=workload``), so they compare directly. Of the partition's
28.26 mW, the memories take the 18.65 mW that their typical-only model
states, so the logic's share fell from 9.95 to 9.61 mW.

The whole run took about 2 h 50 min of machine time: 2 h 1 min for the
partition to GDS (detailed route 48 min, ECO 49 min) and 45 min for the
second invocation's top and checks.

.. image:: ../doc/images/top_r34_gds.png
   :alt: r34's die with its partitions merged in, M3 and M4 only

Release runs
------------

``signoff run --release`` on r34's databases, from the checkout of commit
``3e28966``, whose ``signoff/pending`` is empty and whose
``runs/signoff.csv`` holds r34's figures, each level in its own folder
(``build/signoff-release-r34/``), the partition at 6 cores and the top at
8 beside it:

.. code-block:: text

   SIGNOFF PASS tracking_partition: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS tracking_engine: 31 passed; not applicable: frozen, antenna, faults

Both passed with the figures of the ``make signoff`` runs above, which
the ``record`` check compared with ``runs/signoff.csv``. Release 1.1 is
declared on r34 (``doc/release_notes.rst``).

Growth of the partition
-----------------------

``make -j4 area-report`` on r34's build (``eco.odb``), against r32, whose
synthesis is the same:

.. code-block:: text

   class                        r32 cells   area     r34 cells   area um2
   synthesized logic            40765       4655.2   40765       4655.3
   scan flops (swap)             9599       3498.8    9599       3498.8
   repair buffers                6407        526.9    6323        521.7
   hold buffers, delay cells     6287        641.5    6244        637.0
   clock tree                    1979        429.3    1972        436.8
   logic total                  65779       9820.6   65635       9817.5

With the larger core (22% allowance against 18%), the classes that the
flow adds moved by about 1%. The hold buffers and delay cells are the largest class that the
flow adds, and were not reduced in this release.
