r39: make signoff of the mended measurement record path, in an empty folder
============================================================================

Release 1.2 has two faults in the partition's measurement record path, and
r39 is the new layout that mends them. The design is laid out afresh from
the changed RTL rather than by an ECO on r37's routed database, because
that database went with the machine that built it and the spares would
have needed the same rebuild of r37 first. r39 builds both levels from an
empty build folder and runs sign-off and every own check on them with the
scripts of commit ``e5a6513``.

The faults
----------

Host corrections lost with ``meas_ready`` high. After each epoch word all
four partitions write 1 + 3 ``LANES`` records, and the merge takes one
record of each partition every fourth cycle. The FIFO let the correlation
sequencer write whenever one of its four entries was free, so for the whole
burst (about 76 cycles at ``LANES`` = 6) each FIFO was filled again right
after each pop. An EPOCH, RESIDUAL or RATE_LOAD record whose cycle started
with a full FIFO was dropped. Only host corrections can land in the burst
(residuals and their loads come 256 and 268 cycles after the epoch word).
The bench's corrections run now ends with a second replay in which
four host corrections load 10 to 34 cycles after epoch words with
``meas_ready`` high. On release 1.2's RTL it fails:

.. code-block:: text

   FAIL  bench        15 of 16 items passed, 112 s
         fail run/test=corrections: BENCH FAIL: 12 error(s) in test corrections, after: ERROR:
         cycle 14046: partition 0 wrote 0 RATE_LOAD records of host correction 2d6000 with meas_ready high

Correlation records now enter the FIFO only while three entries are free
(``push_first`` in ``rtl/measurement_fifo.sv``), so the one or two event
records that can arrive in a cycle always find room while the receiver
keeps taking records. The bench passes at ``LANES`` = 6 and, with the
cases regenerated for it, at ``LANES`` = 8 (both by ``signoff run --only
design,bench``, outside the build).

``o_meas_ready`` high in reset. The records skid station reset
``in_ready`` to 1, and a low ``in_ready`` also stood for a full skid entry,
so the partition took an outer record during its own reset and lost it.
The station now keeps a separate ``skid_full`` flop and holds ``in_ready``
low in reset, and it asserts that ``in_ready`` is low from the second
cycle of a reset. With release 1.2's station that assertion fails in all
twelve bench runs, whose core reset reaches the partitions:

.. code-block:: text

   fail run/test=core_reset: %Error: skid_station.sv:45: Assertion failed in
   tracking_engine_tb.dut.u_partition_1.u_measurement_fifo.u_outer_skid.closed_in_reset: 'assert' failed.

The station has 131 flops (bus plan) where it had 130. The first form of
the assertion used ``|->``, which Icarus cannot parse even with
``-gno-assertions``; CI's four-state reset simulation failed on it, the
first attempt of r39 (on ``c6bc25f``) was stopped at the partition's
global route, and r39 was started again on ``e5a6513``.

The run
-------

One invocation of ``make signoff`` in a clean clone of ``e5a6513``, with
``build`` a link to an empty folder under /var/cache and an empty ``HOME``,
from 07:28 to 10:41 on 29 December, with the default thread counts
(``THREADS=4``, ``ROUTE_THREADS=8``).

Of the 23 steps of ``make signoff``, 22 passed and ``flat-timing`` failed,
by 1.6 ps of setup at SS on ``scan_out[5]``. Both sign-off runs passed.
r40 (`record <r40_top_scan_out_floor.rst>`_) mends the top's ECO stage and
reruns the top from that stage on r39's build.

Partition
---------

.. code-block:: text

   floorplan_size.txt  standard cells 8171.5 um2, memories 1919.5 um2
                       core 21843.4 um2 (139.97 x 156.06 um), die 142.13 x 158.22 um
   cts.log             [INFO RSZ-0032] Inserted 779 hold buffers.
                       [INFO RSZ-0032] Inserted 184 hold buffers.
                       [INFO RSZ-0032] Inserted 4 hold buffers.
   cts_slack           ss  setup WNS  -2.5           ff  hold WNS  1.9
   global_route_slack  ss  setup WNS  -2.3 TNS  -2.4 ff  hold WNS  4.0
   route               detailed router markers: 0   (51 min, 8 threads)
   eco_before_slack    ss  setup WNS  19.0           ff  hold WNS -3.0
   eco.log             [INFO RSZ-0032] Inserted 1465 hold buffers.
                       eco: 1466 cells new, moved or resized; 2899 nets routed again
                       eco detailed router markers: 0   (51 min, 8 threads)
   final_slack.txt     ss  setup WNS  16.8           ff  hold WNS  9.1

The tree stage inserted 967 hold buffers (r37: 1,658) and the ECO 1,465
(r37: 3). The ECO aimed at 12 ps of hold at FF and its full reroute took
2.9 ps back.

``SIGNOFF PASS tracking_partition: 28 passed; not applicable: frozen,
antenna, rebuilt, levels, faults, record``. Figures from its report.json:

.. code-block:: text

   synth_cells 50673    placed_cells 65703    cell_area_um2 9833.8    utilisation_pct 54.19
   setup_slack_ns 0.016036 (func, SS)    hold_slack_ns 0.009055 (FF)
   power_mw 28.255      ir_drop_pct 0.366     clock_skew_ns 0.0946    clock_slew_ps 35.7
   mutants 93.3% of 30 (28), control 85% of 20 (17)

The RTL change added 302 synthesized cells (r37: 50,371).

Top
---

.. code-block:: text

   floorplan_size.txt  die 632.02 x 161.46 um (3.91:1), spine 36.29 um wide
   eco.log             eco: 14 cells new, moved or resized; 28 nets routed again
   final_slack.txt     ss  setup WNS   5.6           ff  hold WNS -20.5 (the flow's own
                       report against the partition's views and its own scan_out bound)

``SIGNOFF PASS tracking_engine: 30 passed; not applicable: frozen,
antenna, faults, record``: setup +20.1 ps, hold +9.6 ps, 115.68 mW, IR
drop 1.31% with the bump feed points, 208,717 cells over both levels,
mutants 90% of 30 (27), control 80% of 20 (16).

Flat timing
-----------

.. code-block:: text

   Mode        Corner  Setup WNS   Setup TNS   Viol   Hold WNS    Hold TNS   Viol  Result
   func        ss           -1.6        -1.6      1       13.4         0.0      0  fail
   func        ff          197.5         0.0      0        9.1         0.0      0  pass
   scan_shift  ss         4052.3         0.0      0       28.6         0.0      0  pass
   scan_shift  ff         4390.1         0.0      0        9.1         0.0      0  pass

   Mode        Corner Check    Top flat      Top alone  Partitions flat  Partition alone
   func        ss     setup        -1.6           20.1             22.8             16.0
   func        ff     hold          9.6            9.6              9.1              9.1

The failing path runs from ``scan_lockup_5_11``, the ``clk_axi`` lockup
latch at the end of the top's chain 5, through a hold buffer
(``HB4xp67``, 110 ps), the ECO's delay cell (``HB1xp67``, 40 ps) and the
port buffer to ``scan_out[5]``, against ``clk``'s falling edge at the
reference register. The launch is the same in both reports (arrival
2,111.9 ps). The top alone takes its reference at
``u_measurement_merge.spare_data[96]_reg`` (falling edge at 2,440.0 ps),
flat timing at ``u_partition_1/g_lane[5].u_lane.u_code_buffer.following_inverted[55]_reg``
(2,418.2 ps), a register behind the lane's and the code buffer's clock
gates whose rising arrival lies nearest the mean over both levels: 21.8 ps
earlier. Only the eight ``scan_out`` ports lay below +22.8 ps (flat:
-1.6 to +10.8 ps). The port is read only in scan shift; sign-off holds
``scan_en`` at 0 in functional mode and still times it.

A scratch copy of ``checks/flat_timing.tcl`` that also prints each
``scan_out`` port's worst slack, run on r39's build after the run, read
29.3 to 34.5 ps of hold in scan shift at FF on those ports. The ECO had
given each port the delay cell that kept 30 ps of SS setup against the
top's own reference before routing (``eco_scan_out_delay.txt``: 30.2 to
35.7 ps), and routing and flat timing's reference took 22 to 34 ps of it.

Own checks
----------

Every other step passed: the layout targets (partition utilization 54.2%,
SLVT 5.8% of the partition's cells, 2.6% of the top's and 5.8% over the
die, channels 8.046 um), the bus plan and its fault (``station/records_skid:
131 flops (plan 131)``), the scan chain check (``spare_flops:
94 spare flops, not scan flops and on no chain``), the shift simulation at
both levels and its fault, the four-state reset simulation, the hand-off,
the flat timing fault, the views check and its fault (``698 of 702 delay
tables not ss > tt > ff`` on an FF view written with three corners
loaded), and the spare check:

.. code-block:: text

   unit/config_endpoint: 16 spare flops and 98 spare gates within 30.0 um of its centre
   unit/measurement_fifo: 20 spare flops and 106 spare gates within 30.0 um of its centre
   coverage/core: 64998 logic cells, 0 farther than 20.0 um from a complete group, the farthest 17.4 um
   unit/register_block: 17 spare flops and 104 spare gates within 30.0 um of its centre
   unit/drift_estimator: 18 spare flops and 108 spare gates within 30.0 um of its centre
   coverage/spine: 7310 logic cells, 0 farther than 20.0 um from a complete group, the farthest 18.6 um

The spares beside the measurement FIFO were not used: the mend is a new
layout, not a metal-only change on r37.

runs/signoff.csv lost r39's ``--record`` rows: they were written in the
run's checkout, which did not outlast the session. The figures above are
from the run's logs and reports, kept with its build folder.

