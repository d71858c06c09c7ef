r17: top on the routed partition's views, with the corrected M7 straps
=====================================================================

The top was rebuilt from synthesis on the views of the routed r14 (abstract,
and Liberty and mean clock latency for each corner, each corner written in a
session of its own from the SDC without driving cells). It has the M7
straps at the deck's 0.64 um maximum width every 5.44 um, in place of r15's
1.088 um straps that broke M7.W.2 in 142 places. It was built in a folder
of its own, with the partition's files marked as old so that make left the
partition alone. Synthesis to global routing ran with the scripts of
commit ``e22720b`` (the top's ``scan_out`` minimum budgets 15 ps below the
reference, shift paths repaired to 10 ps of hold margin only), detailed
routing and the ECO stage with those of ``bedac98``. The slew margin of 20%
at global routing came in ``bedac98`` too, after this run's global routing,
so a rebuild from a later commit may add a few buffers there.

.. code-block:: text

   cts_slack.txt           ss  setup WNS  +11.8 ps   ff  hold WNS  +8.9 ps
   global_route.txt        Total 1707107 103029 6.04%  0 / 0 / 0 (overflow)
   global_route_slack.txt  ss  setup WNS  -1.4 ps    ff  hold WNS  +5.4 ps
   route.log               [INFO DRT-0199]   Number of violations = 0.
   eco_before_slack.txt    ss  setup WNS +25.7 ps    ff  hold WNS  +2.8 ps
   eco_changes.txt         eco: 17 cells new, moved or resized; 34 nets routed again
   eco_markers.txt         detailed router markers after the ECO: 0
   final_slack.txt         ss  setup WNS +30.3 ps    ff  hold WNS  +9.1 ps

The extracted routed top had 39 endpoints under the ECO's 10 ps hold margin,
all from ``scan_en`` to the AXI read-data registers' scan enables (worst
+2.8 ps). The ECO stage added 17 hold buffers and routed the whole top
again on its guides, clean, in 1,039 s on 6 threads.

Sign-off on this layout, with r14's GDS and views as the partition
(``signoff run`` with the file paths pointed at this build, ``--only``
grid, macros, electrical, slack, clocks, lvs, ir, drc):

.. code-block:: text

   PASS  grid, macros, electrical, slack (30 items), clocks, lvs, ir, drc
   setup_slack_ns 0.0303   hold_slack_ns 0.0090
   VDD.log   Percentage drop  : 1.27 %
   VSS.log   Worstcase IR drop: 1.37e-02 V  (1.96%, limit 2.5%)
   drc       3 of 3 items passed, 4188 s (221 of the die's 1105 windows)

================================ ============== ==============
Figure                           r15            r17
================================ ============== ==============
partition views                  r14 tree       r14 routed
M7 straps                        1.088 um       0.64 um
sign-off setup / hold slack      +36.9 / +11.0  +30.3 / +9.0 ps
static drop VDD / VSS            2.13% (worst)  1.27% / 1.96%
DRC                              142 M7.W.2     pass
================================ ============== ==============

The DRC ran on the windows that sign-off draws (221 of 1,105), not on the
whole die. The checks that do not depend on the layout (bench, mutants,
coverage, rtl) were not run on r17. They passed on r15 with the same RTL.

After r16 passed, the top's whole run was made with r16's GDS and views as
the partition (``signoff run signoff/tracking_engine.toml --record``):

.. code-block:: text

   SIGNOFF PASS tracking_engine: 30 passed; not applicable: frozen, antenna, faults, record
   setup_slack_ns 0.030322   hold_slack_ns 0.009012   clock_slew_ps 26.8   port_skew_ns 0.084
   ir_drop_pct 1.956   drc_violations 0   power_mw 117.1   all_levels_cells 246,133

The top's netlist and layout were built against r14's views. r16 changes
no pin and no part of the abstract, and moves the partition's mean clock
latency by 0.5 ps, so the top was not rebuilt for it.

Flat timing of r17 with r16 (``make flat-timing``, both final netlists with
each instance's parasitics) against the levels' own sign-off figures, in ps:

.. code-block:: text

   Mode        Corner Check    Top flat      Top alone  Partitions flat  Partition alone
   func        ss     setup        30.3           30.3             13.9             10.2
   func        ff     hold          9.9            9.0             12.2              9.5
   scan_shift  ss     hold         31.8           31.8             40.8             34.2
   scan_shift  ff     hold        -30.0            9.0             16.0              9.5

Every path inside the partitions and between them and the top passes. The
8 misses are the paths from the top's chain-end lockup latches to
``scan_out``. Flat timing takes the port reference over every register, and
here it is a clock pin inside ``u_partition_1`` (331.6 ps after the falling
edge at FF), at least 30 ps later than the reference of the top alone. The
15 ps of extra margin on ``scan_out`` in the top's SDC does not cover that,
and the flat miss grew from 1.8 ps (r15 with r14) to 30.0 ps. Either more
delay on those 8 paths or a decision on the reference of the flat check is
the next step.

.. image:: ../doc/images/top_r17_routed.png
