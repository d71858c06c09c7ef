r11: top clock branches, first routed top
=========================================

The top was taken from synthesis to GDS (commit 687df1b) on the views of the
routed partition of r10. Its clock tree now keeps the four partition clock
pins off the tree builder and feeds them over branches of its own
(flow/clock_branches_top.tcl): a trunk from the clock port up the spine, a
buffer at the spine edge for each inner partition, and for each outer one a
driver at the spine edge that crosses the inner partition to a buffer in the
channel. The inner branches are trimmed to the outer ones, and the top's own
register tree is then delayed until the partitions' registers, behind the
partition's mean latency written with its views, meet the top's.

Cause and fix
-------------

In r10's trial the tree builder put the partition pins on a macro branch of
its own. The outer pins face the channels about 150 um from the spine, and
at global routing their clock arrived 545 ps after the port against 114 ps
for the inner ones (FF hold -281 ps). With the fixed branches:

.. code-block:: text

   cts_partition_branches.txt
   ss  u_partition_0/clk   206.2 ps      ff  u_partition_0/clk   130.5 ps
   ss  u_partition_1/clk   210.1 ps      ff  u_partition_1/clk   117.7 ps
   ss  u_partition_2/clk   208.1 ps      ff  u_partition_2/clk   116.2 ps
   ss  u_partition_3/clk   204.7 ps      ff  u_partition_3/clk   129.1 ps
   ss  partition registers 522.4 ps (latency 315.1), top registers 524.2 ps
   ff  partition registers 318.2 ps (latency 194.8), top registers 301.7 ps

The top's own tree came out at 180 ps, so 21 buffers at its root bring it
to the partitions' registers. At FF the branches, which are mostly wire,
leave the partitions 16 ps later than the top.

============================ ================= =================
Figure                       r10 trial top     r11
============================ ================= =================
setup WNS, SS                -7.2 ps (GR)      +16.4 ps (routed)
hold WNS, FF                 -281 ps (GR)      +13.7 ps (routed)
detailed router violations   not routed        0
route time (4 threads)       n/a               1,408 s
============================ ================= =================

Sign-off trial
--------------

A full ``signoff run`` on this top (configuration pointed at copies of
r10's GDS and views) gave these results. Checks marked pending failed only
because their signoff/pending rows were still there.

.. code-block:: text

   drc          0 violations (126,187 markers in classes that stock blocks break too)
   slack        setup +16.4 ps SS, hold +13.7 ps FF, all 31 items pass
   clocks       skew 13.7 ps, port skew 7.5 ps, latency 525 ps: pass
   routing, lvs, grid, placement, macros, antenna, electrical, power: pass
   ir           drop/VDD 2.79 % (at most 2.5), drop/VSS 3.68 %, both at the partitions' centres
   gatesim      fails from a random start: poly_evaluator's assertion before reset
   structure    s_axi_bresp[0], s_axi_rresp[0] constant; scan_out tied low
   crossings    51 reset crossings in scan_shift without an entry
   exceptions   line numbers of an SDC edited during the run

Flat timing (checks/flat_timing.tcl, both netlists with each partition
instance's SPEF) passed all four sessions: func setup +14.3 ps at SS and hold
+1.2 ps at FF, scan_shift hold +5.9 ps at FF, no violating endpoint. Hold
inside the partitions came out slightly better flat than alone.

What followed: the bench now switches the design's assertions on at the
first reset release (gatesim then passed 24 of 24 runs on this top); the
top lists the shift-mode reset crossings and the constant response bit;
and the top grid was strengthened (see r13).

.. image:: ../doc/images/top_r11_routed.png
