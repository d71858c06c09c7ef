r40: the top's ECO stage again, with a scan_out setup floor that covers flat timing's reference
===============================================================================================

r39 (`record <r39_clean_signoff.rst>`_) passed both sign-off runs and every
own check but flat timing, which missed setup at SS on ``scan_out[5]`` by
1.6 ps. The top's ECO stage gives each scan output the delay cell that
best meets the flow's scan-shift hold bound while keeping a setup floor at
SS, measured against the top's own reference before the new cell's nets
are routed. That floor was 30 ps, and routing and flat timing's reference
took 22 to 34 ps of it. Flat timing takes ``clk``'s falling edge at the
register whose rising arrival lies nearest the mean over both levels, in
r39 a register behind two clock gates in ``u_partition_1``, 21.8 ps before
the top's own reference at SS.

The change
----------

Commit ``d5f454d``: ``flow/eco_top.tcl`` keeps 50 ps of SS setup in place of
30 (up to 18 ps for routing, 22 ps for flat timing's reference, 10 ps to
spare). No other script, constraint or RTL changed from ``e5a6513``, only
``doc/plan.rst``. With the new floor no candidate cell fits on any port
(their setup before any cell was 41.1 to 60.2 ps), so every scan output
keeps its port buffer alone:

.. code-block:: text

   port         buffer                setup SS   hold FF  delay cell
   scan_out[0]  scan_out_buffer_0         52.4     -27.9  none fits
   scan_out[3]  scan_out_buffer_3         41.1     -23.0  none fits
   scan_out[5]  scan_out_buffer_5         51.0     -27.2  none fits
   (eight ports, all "none fits"; the hold column is the flow's own
    bound, which sign-off does not use)

The scratch reading of r39's flat hold on these ports (29.3 to 34.5 ps in
scan shift at FF, of which r39's cells gave 4 to 11 ps) said that the
ports could do without them.

The run
-------

``make signoff`` in a clean clone of ``d5f454d`` with an empty ``HOME``,
with ``build`` a link to a copy of r39's build folder, from 16:26 to 17:24
on 29 December, at the default thread counts. The content stamps found
every partition stage and the top's stages up to extraction unchanged, and
the top ran again from its ECO stage (ECO, finish, GDS and views; the bump
step's inputs were unchanged);
then both sign-off runs and every own check ran again. r40 is therefore
r39's partition and r39's routed top with a new ECO. A ``make signoff`` of
the later commit in an empty folder was started after it (r41).

All 23 steps passed.

.. code-block:: text

   eco.log             [INFO RSZ-0032] Inserted 5 hold buffers.
                       eco: 6 cells new, moved or resized; 12 nets routed again
                       eco detailed router markers: 0
   final_slack.txt     ss  setup WNS   4.3           ff  hold WNS -30.9 (the flow's own
                       report against the partition's views and its own scan_out bound)

``SIGNOFF PASS tracking_partition: 28 passed; not applicable: frozen,
antenna, rebuilt, levels, faults, record``, with r39's figures (setup
+16.0 ps, hold +9.1 ps, 28.255 mW, 50,673 synthesized cells) except the
mutants: 27 of 30 (r39: 28) and 17 of 20. Mutant 26, ``rtl/code_buffer.sv:121``
``'request_next & (wanted_word != fetch_word)' stuck at 0`` in lane 0's
code buffer, was set aside in r39 (sign-off's analysis found that it
changes only a memory's pins while idle) and is a survivor in r40 on the
same netlist and bench; sign-off's help says that this analysis may not
finish on a large design, and the mutant then stays a survivor. The same
line in another lane is also a control survivor at the top (92) in both
runs.

``SIGNOFF PASS tracking_engine: 30 passed; not applicable: frozen, antenna,
faults, record``: setup +46.2 ps, hold +10.0 ps, 115.68 mW, IR drop 1.31%,
208,717 cells over both levels, 7,915 placed in the top, mutants 27 of 30
and 16 of 20 with r39's survivors.

Flat timing:

.. code-block:: text

   Mode        Corner  Setup WNS   Setup TNS   Viol   Hold WNS    Hold TNS   Viol  Result
   func        ss           22.8         0.0      0       13.4         0.0      0  pass
   func        ff          204.7         0.0      0        9.1         0.0      0  pass
   scan_shift  ss         4052.4         0.0      0       28.6         0.0      0  pass
   scan_shift  ff         4390.2         0.0      0        9.1         0.0      0  pass

   Mode        Corner Check    Top flat      Top alone  Partitions flat  Partition alone
   func        ss     setup        33.0           46.2             22.8             16.0
   func        ss     hold         32.2           32.2             13.4             10.3
   func        ff     hold         10.0           10.0              9.1              9.1
   scan_shift  ff     hold         10.0           10.0              9.1              9.1

The worst setup is now inside the partitions (+22.8 ps flat, +16.0 ps
alone), and the top's worst is a scan output at +33.0 ps flat. The same
scratch copy of ``checks/flat_timing.tcl`` on r40's build, run while
sign-off was running, read 33.0 to 45.5 ps of setup at SS and 16.8 to
22.1 ps of hold in scan shift at FF on the eight ``scan_out`` ports.

Every own check passed with r39's figures, but for the top's cells (the
SLVT share 2.6% of 7,915 logic cells; the spare check's spine coverage
7,302 logic cells, farthest 18.6 um from a complete group).

Second bench of the top
-----------------------

Top mutants 5 (``rtl/measurement_fifo.sv:178``, ``lost`` stuck at 0 in
``lost || stale_drop``) and 23 (``REPLAY_START_TIME`` bit 16 stuck at 0)
survive the main bench, whose twelve runs are all taken: since the mend no
run drops an event record, and no run starts a replay after timebase
2^16. ``tests/extra/record_flags_tb.sv`` is a second bench of the top,
listed under ``[[extra_bench]]`` in ``signoff/tracking_engine.toml``. Its
run ``lost_flag`` holds ``meas_ready`` low before an epoch word and writes
24 host corrections, so that the FIFO is full of event records and later
RATE_LOAD records are dropped, and raises ``meas_ready`` before any
correlation record goes stale; it checks ``DROP_COUNT`` and that bit 60 is
set on the first record after the drop and on no other. Its run
``start_time`` starts a replay 70,000 cycles after reset and checks all 32
bits of ``REPLAY_START_TIME`` and the EPOCH 0 stamps against it. Both runs
pass on the design (0.3 and 2.9 s). On scratch copies of the RTL with each
mutation, ``lost_flag`` failed with four errors ("bit 60 is clear", one
a partition) and ``start_time`` with six.

The top's sign-off was run again on r40's build in the checkout of
``d5f454d`` with the new configuration (19:29 to 20:07, ``-j 7``, beside
r41):

.. code-block:: text

   PASS  bench        16 of 16 items passed, 439 s
   PASS  mutants      2 of 2 items passed, 1949 s
         note: survivor 1 (all): rtl/code_buffer.sv:146: ... g_shift[2].bits[20] stuck at 1
         note: survivor 92, 101, 104, 108 (control)
   SIGNOFF PASS tracking_engine: 30 passed; not applicable: frozen, antenna, faults, record

Mutants 29 of 30 (r40 before: 27) and 16 of 20; coverage 98.7% of lines
and 97.6% of branches with both benches, 98.5% and 97.4% by the main
bench alone, which is what binds at a release. Every figure of
runs/signoff.csv stayed as it was.

.. image:: ../doc/images/top_r40_gds.png
