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

Not done in this session: detailed routing, fill, GDS and sign-off of this
partition, so the shift simulation has not run on its final netlist. Its
placed netlist passed the shift simulation (four chains, two seeds) and the
chain check in the scan development build. The top (r15) was built on timing
views written from this run's clock-tree database, which carry placement
parasitics, so its figures are estimates until the routed views exist.
