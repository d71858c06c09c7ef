r15: top with scan and the strengthened grid, on views of r14's clock tree
========================================================================

The top was rebuilt from synthesis at the frozen RTL with scan (eight chains,
16 lockup latches), the grid of r13, and timing views and abstract written
from the clock-tree database of r14 (placement parasitics, so the partition's
latency and arcs are estimates: 351.8 ps mean latency at SS against 315 ps
routed in r12). The routed r14 was not ready, so the top's GDS still merges
r12's partition GDS, and its DRC, LVS and macros checks are left for the
routed scan partition.

Three attempts were needed before routing:

========================================= =================================== =================================================
Attempt                                   Global route, SS setup              Cause and fix
========================================= =================================== =================================================
chains leave at the outer partitions      -93 ps at top chain flops           outer chain end to the spine, 275 um in half a
                                                                              cycle; chains now enter at the outer partitions
chains leave at the inner partitions      -83 ps, then -147 ps with a         the hop across the inner partition, from a chain
                                          channel buffer                      end that launches on the falling edge: the
                                                                              partition's own clock-to-scan_out arc is 562 ps
two-cycle setup on the hops in func       +1.5 ps, hold +22.1 ps, 0 overflow  with scan_en at 0 the hops carry no data; they
                                                                              are timed at the shift clock in scan_shift
========================================= =================================== =================================================

A false path on the hops was tried first and refused by the flow's check
stage, since it left their endpoints unconstrained.

.. code-block:: text

   cts_partition_branches.txt  ss  partition registers 567.1 ps (latency 351.8), top registers 559.2 ps
                               ff  partition registers 343.3 ps (latency 215.3), top registers 321.6 ps
   route.log                   [INFO DRT-0199]   Number of violations = 0.
   final_slack.txt             ss  setup WNS  36.9 TNS 0.0   hold WNS  9.8 TNS 0.0
                               ff  setup WNS 236.3 TNS 0.0   hold WNS  6.2 TNS 0.0
   floorplan_size.txt          die 647.57 x 165.78 um (3.91:1), spine 36.29 um wide

Own layout targets on the routed top (``make layout-targets-top``): both
channels 8.05 um, partition row and mirror symmetry, port sides, signal
routing up to M6, none on M8 and M9, and all 98,598 M6 shapes over the
partitions on reserved tracks pass; SLVT is 1.8% of the top's cells. The die
share needs the partition's cell counts from its routed run, which is not
finished.

Sign-off on this top (``signoff run signoff/tracking_engine.toml --only``
every group but the decks, macros, levels and the function groups, which CI
runs) passed all 20 checks it ran:

.. code-block:: text

   PASS  structure, crossings, equiv, rtl, gatesim (24 of 24), placement, grid, routing,
         power, ir, corners, parasitics, slack (30 items), clocks, electrical, sdc,
         constrained, exceptions, size, rebuilt
   setup_slack_ns 0.0369   hold_slack_ns 0.0110   clock_skew_ns 0.097   port_skew_ns 0.088
   ir_drop_pct 2.13 (14.9 mV, limit 2.5)   power_mw 116.1 (113.5 in the partitions)
   die 647.57 x 165.78 um   placed_cells 9,124   router_violations 0

The static drop fell from 3.68% (r11) to 2.13% with the grid of r13 and the
real bump feeds. Not run on this top: drc, lvs and macros, which need the
routed scan partition's GDS, and levels, which needs a passing partition run.

The chain check (``make scan-chains SCAN_LEVEL=top``) passes on the placed
top, and the shift simulation (``make scan-shift-top``) passes through all
eight chains of this top's final netlist together with the partition netlist
of r14's clock tree: 4,978 to 4,979 flops and four lockup latches a chain,
both seeds, 10,470 cycles.

The shift simulation also passes through all eight chains of this top's
final netlist with the routed r14's netlist (``make scan-shift-top``, two
seeds). With the routed r14 in place of its clock-tree views, the macros and LVS
checks of this top pass (r14's GDS streamed into the top's), and the layout
targets give 3.8% SLVT over the die (top's own cells plus four partitions).

The top's DRC on its GDS with r14's streamed in found 142 markers of
M7.W.2 (an M7 wire may be at most 640 nm wide) on the M7 straps, which r13
had widened to 1.088 um; the deck ran on 221 of the die's 1,105 windows.
flow/pdn_top.tcl now draws them 0.64 um wide at half the pitch, which the
partitions-only analysis of r13 puts at 1.38% (VDD) and 2.05% (VSS). That
change was not rebuilt in this session, so r15's IR figure (2.13%) belongs
to the wider straps.

.. image:: ../doc/images/top_r15_routed.png
