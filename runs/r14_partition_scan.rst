r14: partition with scan, stations at the spine edge and straight crossings
==========================================================================

The partition was rebuilt from synthesis with the scripts of commit ff430dd
(in a second checkout and build folder, while r12 finished): scan flops
swapped in before the core is sized, four chains stitched by location,
station registers moved to the 8 um strip along the spine edge after global
placement and the rest placed again around them, equal station registers
kept apart in synthesis, and each outer pin at the height of the spine-edge
pin of the same name.

.. code-block:: text

   floorplan_size.txt  standard cells 9234.4 um2, core 143.86 x 160.38 um, die 146.02 x 162.54 um
   stations.txt        spine_edge  486 registers, 440 moved into x 136.9-144.9 um
   scan_chains.txt     chains of 2399, 2400, 2400, 2400 flops, one lockup latch each
   place_slack.txt     ss  setup WNS -3.7 ps    ff  hold WNS -11.8 ps (before the tree)
   cts_slack.txt       ss  setup WNS -4.2 ps    ff  hold WNS +10.6 ps
   global_route.log    ss  setup WNS -55.3 ps before repair; 9,045 endpoints under the 25 ps hold margin

================================ ============== ==============
Figure                           r12 (no scan)  r14
================================ ============== ==============
core                             139.1 x 155.5  143.9 x 160.4
setup WNS after the tree, SS     -1.5 ps        -4.2 ps
area after the tree              11,619 um2     12,701 um2
hold endpoints at global route   3,024 (15 ps)  9,045 (25 ps)
================================ ============== ==============

The bus-plan check (``make bus-plan``) on this run's clock-tree database now
passes every partition station but one: all flops of the sample, correction,
residual, records and configuration response stations lie 1.7 to 7.7 um from
the spine edge (r10: up to 138 um), and every pin group, side, layer and
pair passes. The configuration forward station still has 49 flops for 50,
because synthesis merges ``o_cfg_req_addr[2]`` into ``poly_high`` in the
configuration endpoint: the keep attribute on the station's register does not
stop the merge when the other register lacks it. That is the next fix.

Almost every shift path (a scan flop's output straight into the next one's
scan input) is under the 25 ps hold margin of the global-route repair, which
ran for over an hour on 9,045 endpoints. A margin for functional paths only,
or delay cells placed on the scan inputs while stitching, would cut that.

Global routing (4,333 s, most of it hold repair) and detailed routing
(5,113 s on 10 threads) then finished clean:

.. code-block:: text

   global_route_slack.txt  ss  setup WNS -20.3 ps   ff  hold WNS +13.6 ps   overflow 0
   route.log               [INFO DRT-0199]   Number of violations = 0.   (18,605 after the first pass)
   final_slack.txt         ss  setup WNS  -4.6 TNS -8.1   hold WNS 33.0
                           ff  setup WNS 244.3 TNS  0.0   hold WNS  9.4
   final_area.txt          Design area 13281 um^2 58% utilization.

The setup miss of 4.6 ps is left for the ECO stage. The routed partition's
mean clock latency is 340.9 ps at SS and 210.1 ps at FF, against 351.8 and
215.3 ps in the clock-tree views on which the top (r15) was built, so the
top's branches are about 11 ps late for it at SS. Utilization ends at 58%,
above the planned 54%, because the hold repair of the shift paths added
about 1,600 um2 after the core was sized.

Sign-off on the routed r14 (``signoff run signoff/tracking_partition.toml``,
first results): lock, size, structure (scan chains now present), placement,
design, crossings, grid, equiv, lvs, parasitics, slack (36 items: sign-off's
extracted timing meets setup where the flow's report read -4.6 ps) and
corners pass. Electrical fails: 80 pins exceed the 0.32 ns slew limit at SS
(worst 0.369 ns on ``_089471_/C``), which r12 did not have; the extra hold
buffers of the shift paths crowd this layout (58%), and the ECO stage, which
repairs timing only, does not address slew yet.

Flat timing of r15 with this partition (``make flat-timing``): func passes at
both corners (setup +18.3 ps SS, hold +10.4 ps FF) and scan_shift setup
passes, but scan_shift hold at FF misses by 1.8 ps on 8 endpoints, the
paths from the top's chain-end lockup latches to ``scan_out``. Flat timing
takes the port budgets from the mean arrival of every register, the
partitions' included, while the top's own sign-off (which passes them) takes
the top's registers only; that reference is about 13 ps later here.

The full sign-off run on r14 ended with 24 checks passing and FAIL on
electrical alone (structure and clocks failed only on their old pending
rows, since removed; record needs a passing run):

.. code-block:: text

   setup_slack_ns 0.0147   hold_slack_ns 0.0092   clock_slew_ps 57.4 (limit 60)
   clock_skew_ns 0.100     port_skew_ns 0.056     utilisation_pct 57.6
   drc_violations 0 (22,931 stock markers)   lvs pass   ir_drop_pct 0.466 (limit 0.5)
   power_mw 28.6 (18.6 in the memories)   gatesim 24 of 24   mutants pass   coverage pass
   placed_cells 86,598   cell_area_um2 11,276

An ECO round on the routed database (flow/eco.tcl, now with repair_design
ahead of repair_timing) found the slew misses on 5 nets, buffered them and
added one hold buffer, and released 63 nets for routing again. The detailed
router, however, took up the whole block again and stood at 1,334,046
markers at 60% of its first pass after 19 minutes, so the round was stopped
and route.odb left as routed. The ECO stage therefore does not work yet: the
next attempt should follow the incremental recipe with unchanged cells
locked and only the touched nets' guides, and check the marker count after
the first pass.

Own checks on the routed r14: the shift simulation (``make
scan-shift-partition``) passes through all four chains of its final netlist
(2,399 to 2,400 flops, two seeds); the layout targets pass but utilization
(57.6% against 54% +/- 2 points), with SLVT at 3.8% of the cells and no M6
wire near a reserved track. ``make handoff`` collected the views of r14 and
r15 (GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF, SDCs).

