r18: partition rebuilt from synthesis with split hold margins (stopped in routing)
==================================================================================

The partition was rebuilt by ``make final-partition`` from a clean build
folder, with the scripts of commit ``22ac78d``: shift paths repaired to 10 ps
of hold margin and functional paths to 15 ps after the tree and 25 ps on the
global routes, station registers found by the port they drive, and slew
repaired to 20% below the limit at global routing.

.. code-block:: text

   stations.txt           spine_edge  487 registers, 441 moved into x 136.9-144.9 um
   scan_chains.txt        chains of 2399, 2400, 2400, 2400 flops, one lockup latch each
   cts.log                [INFO RSZ-0032] Inserted 7706 hold buffers.   (shift margin, every path)
                          [INFO RSZ-0032] Inserted 912 hold buffers.    (functional margin)
   cts_slack.txt          ss  setup WNS  -4.0 ps    ff  hold WNS  +4.3 ps
   global_route.log       [INFO RSZ-0034] Found 14 slew violations.
                          [INFO RSZ-0032] Inserted 342 hold buffers.    (shift margin)
                          [INFO RSZ-0032] Inserted 2260 hold buffers.   (functional margin)
   global_route_slack.txt ss  setup WNS -14.7 ps    ff  hold WNS  -3.5 ps (one endpoint)

================================ ============== ==============
Figure                           r14            r18
================================ ============== ==============
hold buffers after the tree      10,242         9,050
global routing stage             4,333 s        1,518 s
area after global routing        58%            12,805 um2, 56%
station registers in the strip   486            487
================================ ============== ==============

The configuration forward station's register for ``o_cfg_req_addr[2]``,
named ``u_config_endpoint.poly_high_reg`` after the other wire it drives, is
now found through the port buffers and moved into the strip with the rest.

The one hold miss left at global routing is a shift path,
``g_lane[0].u_lane.late_i[1]_reg`` to ``early_q[44]_reg/SI``. The first pass
had brought it to 10 ps, and the second pass, which leaves scan inputs out,
then loaded the same flop output. Hold repair now ends with a third pass to
the shift margin over every path.

Detailed routing was stopped in its first pass, at 36 minutes. Its 23 GB
and the ECO router of r16 (27 GB) together overran the machine's 47 GB,
and the kernel stopped r16's router, so this run gave way to r16. Detailed
routing, the ECO stage and sign-off of this rebuild were not run.
