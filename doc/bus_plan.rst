Bus plan
========

Every spine bus crosses the partitions through registered stations, so each
hop is one cycle and one wire of at most a partition width. Outer partitions
reach the spine only through the inner ones. The inner partition's stations
are the feedthroughs, and the partition master carries them in every
placement, with ``strap_outer`` choosing which station feeds its own lanes.

The tables under `Station places`_, `Pins`_ and `Layers`_ are read by
``checks/bus_plan.tcl``, which measures the routed databases against them
(``make bus-plan``). A change to the plan is therefore made in these tables,
and the check follows it.

Stations and cycles
-------------------

Cycle 0 is the port (samples) or the partition's residual output register
(corrections).

========= ===== ============================================= =================================
Bus       Cycle Station                                       Place
========= ===== ============================================= =================================
samples   1     top input register (``u_sample_input``)       south end of the spine
          2     top distribution register, one a side         south end of the spine
          3     station A (``u_sample_station``)              inner partition, spine edge
          4     station B, or the outer's station A           inner partition / outer partition
          5     lane input register                           every partition
residuals 1     inner: top equalizing register;               spine centre / inner partition
                outer: the inner's forward register
          2     top receive register (``u_residual_receive``) spine centre
          3-8   drift filter stages (``u_drift_estimator``)   spine centre
          9     correction register                           spine centre
          10    station A (``u_correction_station``)          inner partition, spine edge
          11    station B, or the outer's station A           inner partition / outer partition
          12    rate register                                 every lane
========= ===== ============================================= =================================

The measurement stream and the configuration chain are handshaked or
one-request-at-a-time buses, with a register at every partition boundary.
The outer partition's records pass the inner one's skid station, and
configuration requests and responses pass the inner one's forward and
response registers.

Station places
--------------

A station belongs to its region when the centre of every one of its flops
lies in it. In the partition the region is the station strip, the 15 um of
core along the east (spine) edge that the floorplan keeps free of the
memories. We hold the stations there so that the wire to the neighbouring
station stays within the boundary budget of 250 ps, which the plan sizes for
an 8 um channel or half the spine. The lanes' fan-out from station B then
crosses the partition, but it has the whole cycle. In the top, the spine lies
between ``u_partition_1`` and ``u_partition_2``, and its core height is split
in thirds: samples and records at the south end, the residual path and the
drift filter in the centre, configuration at the north end next to the
AXI4-Lite slave.

============ ========= ===================================================== ===== =====
Region       Level     Measure                                               From  To
============ ========= ===================================================== ===== =====
spine edge   partition distance from the east core edge, um                  0     15
spine south  top       height above the core's south edge, share of the core 0     0.333
spine centre top       height above the core's south edge, share of the core 0.333 0.667
spine north  top       height above the core's south edge, share of the core 0.667 1
============ ========= ===================================================== ===== =====

Stations are found by their flops' instance names, with the netlist's
escapes removed, and by the registers that drive the pins under Drives.
Station A drives the ``o_`` pins directly, so its flops carry their names,
but synthesis may name a register after another wire it drives: the
configuration forward station's register for ``o_cfg_req_addr[2]`` is the
endpoint's ``poly_high`` register. Flops is the number of registers a station holds after
synthesis has shared identical bits, so the correction register has 39,
because the top three bits of the code correction are copies of one sign
bit. Any means that the count is not judged. Drives names the pins that the
station must drive, through buffers and inverters only. A block pin is
named alone and a partition pin in the top as instance/pin.

====================== ========= ============================================ ===== ============ ==========================================
Station                Level     Instances                                    Flops Region       Drives
====================== ========= ============================================ ===== ============ ==========================================
sample A               partition ``o_smp_*_reg``                              37    spine edge   ``o_smp_*``
sample B               partition ``u_sample_station.station_b*``              37    spine edge
correction A           partition ``o_corr_*_reg``                             41    spine edge   ``o_corr_*``
correction B           partition ``u_correction_station.station_b*``          41    spine edge
residual output        partition ``s_res_valid_reg s_res_ok_reg``             26    spine edge   ``s_res_valid s_res_ok s_res_lane*``
                                 ``s_res_lane* s_res_bin* s_res_phase*``                         ``s_res_bin* s_res_phase*``
residual forward       partition ``s_res_fwd_*``                              26    spine edge   ``s_res_fwd_*``
records output         partition ``s_meas_valid_reg s_meas_data*``            65    spine edge   ``s_meas_valid s_meas_data*``
records skid           partition ``s_meas_fwd_* o_meas_ready_reg``            131   spine edge   ``s_meas_fwd_valid s_meas_fwd_data*``
                                 ``u_measurement_fifo.u_outer_skid.*``                           ``o_meas_ready``
configuration forward  partition ``o_cfg_req_*``                              50    spine edge   ``o_cfg_req_*``
configuration response partition ``s_cfg_resp_*``                             34    spine edge   ``s_cfg_resp_*``
sample input           top       ``u_sample_input.input_*``                   35    spine south
sample west            top       ``u_sample_input.west_smp_*``                37    spine south  ``u_partition_1/s_smp_*``
sample east            top       ``east_smp_*``                               37    spine south  ``u_partition_2/s_smp_*``
residual equalizing    top       ``u_residual_receive.*_equal_*``             14    spine centre
residual receive       top       ``residual_valid* residual_ok*``             28    spine centre
                                 ``residual_freq*``
drift filter           top       ``u_drift_estimator.*``                      any   spine centre
correction             top       ``correction_*``                             39    spine centre ``u_partition_1/s_corr_*``
                                                                                                 ``u_partition_2/s_corr_*``
records merge          top       ``u_measurement_merge.* meas_valid_reg``     any   spine south  ``meas_valid meas_data*``
                                 ``meas_data*``
configuration          top       ``cfg_req_* east_cfg_req_valid_reg``         51    spine north  ``u_partition_1/s_cfg_req_*``
                                 ``u_register_block.west_cfg_req_valid_reg``                     ``u_partition_2/s_cfg_req_*``
====================== ========= ============================================ ===== ============ ==========================================

Pins
----

Each partition bus leaves the master on its east (spine) edge through its
``s_`` pins. The ``o_`` pins on the west edge face the outer partition, and
each lies at exactly the height of the ``s_`` pin of the same name, because
that is the pin its net meets on the outer partition. The crossing between
an inner and an outer partition is then a straight wire. For the forwarded
buses this means that ``o_meas_`` lines up with the own records
(``s_meas_``) and ``o_res_`` with the own residuals (``s_res_``), not with
``s_meas_fwd_`` and ``s_res_fwd_``, and the jog between the two heights is
made inside the partition on the registered feedthrough path.

The groups follow each other along the east edge from south to north in the
order given, and every signal pin of the master belongs to exactly one
group. Spine and Outer give the number of pins on each edge.

====================== ===== ============================================ ===== ================= =====
Bus                    Order Spine edge                                   Spine Outer edge        Outer
====================== ===== ============================================ ===== ================= =====
sample broadcast       1     ``s_smp_*``                                  37    ``o_smp_*``       37
records, forwarded     2     ``s_meas_fwd_*``                             66                      0
records, own           3     ``s_meas_valid s_meas_data* s_meas_ready``   66    ``o_meas_*``      66
clock                  4     ``clk``                                      1                       0
correction             5     ``s_corr_*``                                 41    ``o_corr_*``      41
residual, forwarded    6     ``s_res_fwd_*``                              26                      0
residual, own          7     ``s_res_valid s_res_ok s_res_lane*``         26    ``o_res_*``       26
                             ``s_res_bin* s_res_phase*``
straps                 8     ``strap_*``                                  3                       0
scan                   9     ``scan_*``                                   9                       0
configuration response 10    ``s_cfg_resp_*``                             34    ``o_cfg_resp_*``  34
configuration request  11    ``s_cfg_req_*``                              50    ``o_cfg_req_*``   50
====================== ===== ============================================ ===== ================= =====

In the top, every net from an inner partition's ``o_`` pin to the outer
partition joins exactly those two pins, with no buffer between them, and
its two pins lie at the same height.

Layers
------

All bus pins are on M4. Between the partitions the top routes the crossings
in the 8 um channel on M4 and M5. From the inner partitions to the spine it
routes on M4 to M7, and every third M6 track over the partitions is kept for
the top. The outer partitions' scan and static nets pass through the inner
partitions' feedthrough ports, so the only top nets over a partition are
the two clock branches to the outer partitions. The global router never
uses M6 over a partition, so the top's route stage gives those two their
own guides onto a reserved track (``flow/clock_crossings_top.tcl``).

The channel's cell rows are fed by via stacks from their M2 rails up to the
M5 straps, two pairs of straps in each channel, and each stack takes M4 at
its rail. A crossing whose pin lies on an M4 track next to a rail steps to
the neighbouring track around the stack, through M3 and M2 vias, at 0.2 to
0.5 um of M2 and M3 wire a step, and where the router finds no free
neighbour it runs on M2 past several stacks. In r23, every crossing whose
pin lay within 0.045 um of a top rail used M2 and M3 (168 of them, up to
4.07 um), and of the 340 pins further away only two did. The partition
therefore puts its edge pins only on M4 tracks at least 0.048 um from the
lines where the top's rails meet its edges (0.084 um + k x 0.27 um in the
partition's coordinates, since the top places its origin 0.186 um above a
top rail): 2,229 of the 3,344 tracks along the edge, for 359 east ports.
The top's floorplan stops if any partition pin lies nearer a rail than
that. A crossing may still meet a stack's landing where the router takes
another track, so it may hold at most 1 um of M2 and M3 wire in all, and no
crossing runs in the channel below M4. In r17, 119 of the 508 crossings
stepped (0.19 to 0.92 um), and 46 in the channel between ``u_partition_2``
and ``u_partition_3`` ran about 3 um on M2, which the check fails. r24 left
one crossing off the plan (``o_meas_data[23]``, round a stack on M2 and
M6, with its pin 0.10 um from a rail); in r27, whose top was placed and
routed again, it runs straight on M4.

================================ ====== ==============
Wiring                           Layers Most wire (um)
================================ ====== ==============
partition bus pins               M4
crossings between partitions     M4 M5
steps in a crossing              M2 M3  1.0
================================ ====== ==============

Measured places
---------------

In r10 and the first routed top (r11) the check failed on both levels. The
placer put the partition's stations near their loads, up to 138 um from the
spine edge, the ``o_meas_`` and ``o_res_`` pins sat at the height of the
forwarded buses so that 92 crossings on each side jogged in the channel,
synthesis merged the west and east distribution registers, and some of the
top's station flops lay outside their thirds of the spine.

From r14 on, the flow moves the partition's station registers into an 8 um
strip along the spine edge after global placement, pairs every outer pin
with the spine-edge pin of the same name and keeps the distribution
registers apart. On r14's clock-tree database every partition station lies
1.7 to 7.7 um from the spine edge and every pin group, side, layer and pair
passes:

====================== ============================ ==============
Station                Distance from the spine edge Centre (x, y)
====================== ============================ ==============
sample A               1.7 to 7.7 um                140.2, 14.8 um
sample B               5.0 to 7.7 um                138.5, 17.7 um
correction A           1.7 to 7.7 um                141.4, 93.9 um
correction B           5.0 to 7.7 um                138.6, 101.9 um
residual output        1.7 to 7.7 um                140.0, 107.0 um
residual forward       6.3 to 7.7 um                138.5, 111.8 um
records output         1.7 to 6.3 um                143.1, 71.4 um
records skid           5.0 to 7.7 um                138.5, 32.5 um
configuration forward  2.0 to 6.3 um                138.9, 141.1 um
configuration response 1.9 to 6.3 um                140.0, 130.8 um
====================== ============================ ==============

Misses remain at both levels. The configuration forward station of r14
(and of r16, its ECO) has 49 flops in the strip, not 50. Its register for
``o_cfg_req_addr[2]`` is also the endpoint's own ``request_address[2]``,
which the decoder reads as ``poly_high``, and synthesis names the flop
after that wire, so the station script did not match it by name. The
script now also takes every register that drives a station port, through
the port buffers, and the rebuild r18 moved 487 registers (r14: 486) into
the strip. No routed partition has it yet.

In r17 the valid and start flops of the sample input, two of the
equalizing flops, 62 of the drift filter's flops and 65 of the records
merge's lay just outside their thirds of the spine. Moving them into their
thirds after placement had made the second placement diverge (GPL-0305).
The floorplan now places every top station register before placement, in
rows on every other cell row of its third, station by station in the order
of the data flow, and fixes it there: the south third fills from its south
edge with the sample input, the two sample distribution stations and the
records merge; the centre third from its foot with the residual stations,
the drift filter and the correction register; the north third from its
north edge with the configuration station. Placement then runs from
scratch around them. The test build r20 passed every station check of the
top at global routing. On the routed top r17, every crossing is straight
and direct; 119 of the 508 crossings step around the channel's supply
stacks within the plan, and 46 run about 3 um on M2.

The area recovery after release 1.0 left the stations, their flops and the
pins as they were, and made the partition 139.97 by 156.06 um (r32). On
r32's routed partition inside r33's routed top, every station check and
every crossing check passes: 508 crossings, all straight and direct, 35 of
them with steps on M3 (at most 0.29 um of 1.0). The signed-off run r34,
on the same outline, passes the same checks, with 16 crossings stepping on
M2 or M3 (at most 0.29 um). The partition's stations lie 1.2 to 6.3 um
from the spine edge (r32):

====================== ============================ ==============
Station                Distance from the spine edge Centre (x, y)
====================== ============================ ==============
sample A               1.2 to 6.3 um                135.4, 11.7 um
sample B               2.1 to 6.3 um                134.6, 14.8 um
correction A           2.0 to 6.3 um                134.7, 85.9 um
correction B           2.0 to 6.3 um                134.7, 86.5 um
residual output        1.5 to 6.3 um                135.4, 100.2 um
residual forward       2.0 to 6.3 um                134.6, 105.2 um
records output         1.7 to 5.9 um                135.3, 69.0 um
records skid           2.0 to 6.3 um                134.7, 32.6 um
configuration forward  2.0 to 6.3 um                134.6, 133.4 um
configuration response 2.1 to 6.3 um                134.6, 125.5 um
====================== ============================ ==============
