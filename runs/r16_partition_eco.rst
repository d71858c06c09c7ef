r16: partition ECO on the routed r14
====================================

r14's only sign-off failure was slew: 80 pins on 5 long nets over the
Liberty limit of 0.32 ns at SS. Each net is driven by a buffer that repair
put in at placement (``place23936``, a ``BUFx5`` with 90 loads, is the
worst). The routed database was extracted (``flow/extract.tcl``) and the
ECO stage (``flow/eco.tcl``) repaired it:

.. code-block:: text

   eco_before_electrical.txt   _089471_/C   320.00  368.61  -48.61 (VIOLATED)
   eco.log                     [INFO RSZ-0034] Found 5 slew violations.
                               [INFO RSZ-0038] Inserted 5 buffers in 5 nets.
                               [INFO RSZ-0046] Found 1 endpoints with hold violations.
                               [INFO RSZ-0032] Inserted 1 hold buffers.
   eco_changes.txt             eco: 6 cells new, moved or resized; 12 nets routed again

Swapping the five drivers to SLVT in place was tried first in a timing
session: the worst net only went from 368.6 to 351.1 ps, because its slew
comes from the wire, so buffering is needed.

Three ways of routing the change were tried:

1. Extraction and routing in one session (the r14 round). Extraction
   rewrites the wires in memory, and the router then found 1,334,046
   markers at 60% of its first pass. Extraction now runs in a session of its
   own.
2. The 12 touched nets released, every other wire kept. The router, started
   again on a routed database, walks the whole block in every pass and
   conflicts with its own old wires: 615 markers after the first pass and
   533 at 70% of the second, 20 minutes a pass. It was stopped there.
3. Every signal wire removed and the block routed again on its guides, in
   which only the touched nets had changed. This is what the ECO stage now
   does whenever the repair changes anything. The first such run (8
   threads) was stopped by the kernel in its second pass, when r18's router
   (23 GB) and this one (27 GB) together needed more than the machine's 47
   GB. r18 was stopped and this run started again on 12 threads.

.. code-block:: text

   eco.log   [INFO DRT-0199]   Number of violations = 18183.   (first pass, as r14's 18,605)
   eco.log   [INFO DRT-0199]   Number of violations = 0.        (after 2,046, 1,112 and 6)
   eco_markers.txt   detailed router markers after the ECO: 0
   final_slack.txt   ss  setup WNS  -8.5 ps   ff  hold WNS  +9.6 ps   (flow's report)
   final_area.txt    Design area 13283 um^2 58% utilization.

The ECO stage took 4,732 s on 12 threads, almost all of it in detailed
routing. The clock tree was routed again with the rest:
the partition's mean clock latency is 340.4 ps at SS and 209.7 ps at FF
(r14: 340.9 and 210.1), and its abstract is unchanged.

``signoff run signoff/tracking_partition.toml --record`` on r16:

.. code-block:: text

   SIGNOFF PASS tracking_partition: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
   setup_slack_ns 0.010196   hold_slack_ns 0.009507   clock_slew_ps 57.2   clock_skew_ns 0.101
   ir_drop_pct 0.466   drc_violations 0 (22,876 stock markers)   power_mw 28.6   utilisation_pct 57.6

================================ ============== ==============
Figure                           r14            r16
================================ ============== ==============
pins over the slew limit (SS)    80             0
sign-off setup / hold slack      +14.7 / +9.2   +10.2 / +9.5 ps
static drop                      0.466%         0.466%
utilization                      57.6%          57.6%
================================ ============== ==============

The first whole run on r16 failed electrical only on its own pending row
(nothing failed under it any more) and was stopped. The row was removed
and the run above started again. The own checks on r16: the shift
simulation passes through all four chains, the layout targets pass but
utilization (57.6%), and the bus plan fails only on the configuration
forward station (49 of 50 flops, see ``doc/bus_plan.rst``).

The stage ran by hand on r14's routed database (in its own folder, with
r14's netlist and scan chains), not by make from synthesis, so a clean
``make signoff`` does not reproduce r16 exactly.

.. image:: ../doc/images/partition_r16_routed.png
