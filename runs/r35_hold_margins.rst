r35: hold margins from the extracted result
===========================================

The hold buffers and delay cells are the largest class that the flow adds
to the partition after synthesis: 6,244 cells and 637.0 um2 in r34, 6.5% of
its routed logic area (``make area-report``). Hold is repaired with a
margin on top of the SDC's 8 ps of hold uncertainty at every stage: 15 ps
on functional paths and 10 ps on shift paths after the clock tree, 25 and
10 ps on the global routes, and 10 ps on the routed and extracted database
in the ECO stage (plan, `Repair margins`). r35 measures how much of that
margin the extracted result needs, and builds the partition with margins
cut to it.

Where the cells are
-------------------

Tracing each delay cell of r34's ``eco.odb`` forward to the pins that it
drives (a scratch odb script, not committed):

.. code-block:: text

   drives                         cells
   scan input (SI) only            2,528
   D pin only                      1,089
   logic ahead of a flop           2,032
   SI and D of different flops       525
   SI and logic, SE, others           66
   traced                          6,240 of 6,244
   in chains of two                  590 (295 chains; the rest stand alone)

Of the 6,235 ``HB4xp67`` cells, 5,290 were placed by the clock tree stage,
887 by the global route stage and 58 by the ECO.

How far the estimates stand from extraction
-------------------------------------------

Hold slack at FF of every flop input, estimated in r34's clock tree stage
(placement parasitics) and global route stage (global-route parasitics),
against the same endpoint in r34's extracted final database. Only
endpoints within 30 ps of the estimate's bound are counted, since those
are the ones that the margin decides:

.. code-block:: text

   estimate        endpoints    extracted minus estimate (ps)
                                 worst    1st pct   5th pct   median
   tree, SI           6,956      -15.0     -4.5      -1.7      -0.1
   tree, D            1,524       -6.2     -2.2      -0.9     +16.4
   global, SI         6,598       -9.6     -3.5      -2.0      -0.5
   global, D            524      -14.6     -7.8      -2.9      -1.2

The estimates are close: 99% of the endpoints near the bound lose less
than 4.5 ps from the tree's estimate to extraction, and less than 8 ps from
the global route's. The flow's final hold figure equals sign-off's (both
+9.3 ps at FF in r34), and flat timing read the partitions' hold exactly
as the partition alone (+9.3 ps), so the ECO's 10 ps protect against a
difference that r34 did not show.

Change
------

In a scratch checkout of ``1d91765`` on a copy of r34's placed partition
(the same synthesis, floorplan and placement):

.. code-block:: text

   flow/cts.tcl           hold_margin 15 -> 8, shift_hold_margin 10 -> 4
   flow/global_route.tcl  hold_margin 25 -> 8, shift_hold_margin 10 -> 4
   flow/eco.tcl           hold_margin 10 -> 4

The margins of 8 and 4 ps cover the first percentile of the estimates'
error; the ECO repairs the endpoints beyond it on the extracted database.

Results
-------

The partition from the clock tree stage to its routed views, then the top
from its floorplan with those views, in the scratch build folder. Thread
counts as in r34.

.. code-block:: text

                                    r34 (margins 15/10, 25/10, 10)   r35 (8/4, 8/4, 4)
   delay cells after the tree       5,290                            3,812
   delay cells after global route   6,177                            4,049
   global route  ss setup / ff hold -2.5 / +10.0 ps                  -0.1 / +4.0 ps
   overflow                         0                                0
   routed, before the ECO           +19.3 / +7.7 ps                  +11.7 / -0.3 ps
   ECO hold buffers                 58                               61
   final (flow)  ss setup / ff hold +15.5 / +9.3 ps                  +4.8 / +0.9 ps
   logic cells, routed              65,635                           63,493
   logic area, routed               9,817.5 um2                      9,598.9 um2
   delay cells, routed              6,235 (636.3 um2)                4,110 (419.5 um2)
   utilization (sign-off's figure)  54.1%                            53.1%

``signoff run signoff/tracking_partition.toml --only
slack,clocks,electrical,placement,routing`` on r35's partition (not a
sign-off run):

.. code-block:: text

   setup/func/SS 0.004753 ns, g_lane[3].u_lane.code_base[4]_reg/QN to g_lane[3].u_lane.u_code_buffer.u_current_gate.u_icg/ENA
   hold/func/FF  0.000912 ns, g_lane[3].u_lane.carrier_rate[11]_reg/QN to g_lane[1].u_lane.drift_carrier[0]_reg/SI
   SIGNOFF PARTIAL tracking_partition (not signed off): 5 passed

Flat timing of r35's top with the four partitions (``make flat-timing``):

.. code-block:: text

   Mode        Corner  Setup WNS   Setup TNS   Viol   Hold WNS    Hold TNS   Viol  Result
   func        ss            4.8         0.0      0        7.0         0.0      0  pass
   func        ff          202.3         0.0      0        0.9         0.0      0  pass
   scan_shift  ss         4046.9         0.0      0       21.9         0.0      0  pass
   scan_shift  ff         4386.2         0.0      0        3.6         0.0      0  pass
   FLAT TIMING FAIL

Every mode and corner passes. The summary fails, as it must, because no
sign-off report of either level exists in the scratch folder to compare
with. The partitions' hold reads the same flat as alone (+0.9 ps), and
the top's own delay cells fell from 422 to 265 with the same margins.

Cutting the margins to what the estimates' error needs removed 2,125 delay
cells (217 um2) from each partition. Its routed logic fell by 2,142 cells
and 218.6 um2 (2.2%), and the design met timing at every corner in both
modes. The slack left is
small: hold +0.9 ps at FF, where the ECO aimed at 4 ps and its own
rerouting took 3 ps back, and setup +4.8 ps at SS on one clock gate enable,
against +11.5 ps in r34 (the detailed route and the ECO differ from r34's
once the netlist differs). These margins are not in the released scripts.
Taking them in needs a margin at the ECO that allows for its own rerouting
(about 3 ps here), and a full ``make signoff`` of its own.

.. image:: ../doc/images/top_r35_gds.png
   :alt: r35's die with its partitions merged in, M3 and M4 only
