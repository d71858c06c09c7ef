Carrier tracking engine: integration notes
==========================================

These notes are for the team that places the engine on a chip: what the
chip must provide around it, what it can expect from it, and which views it
receives. The ports and registers are in ``interface.rst`` and the design and
its budgets in ``plan.rst``. Figures name the run that made them.

Clocks
------

``clk`` (800 MHz) enters at the south end of the spine and ``clk_axi``
(400 MHz) at the north end. ``clk_axi`` must be ``clk`` divided by two in
the chip's clock generator, with every rising edge of ``clk_axi`` on a
rising edge of ``clk``. The block has no synchronizer between the two
domains, so the phase relation is part of its timing.

The arrival of the two clocks at the block's ports may differ by at most
20 ps, in either direction, at every corner. The block's constraints add
these 20 ps to the setup and hold uncertainty of every path between the two
clocks. Skew beyond that is not covered by the block's sign-off. For
example, a ``clk`` to ``clk_axi`` path that closes with 2 ps of hold slack
inside the block would miss hold at the chip if ``clk_axi`` arrived 25 ps
after ``clk``.

Inside the block the top's tree is balanced to the partitions' trees at SS
and at FF, and ``clk_axi``'s registers to ``clk``'s at both corners.
Flat timing (``make flat-timing``) reports the insertion delay of ``clk``
from the port to every register of both levels. For r40, the run that
signs off the current design's top on r39's partition:

============== ================= ================= ==========
Registers      SS mean, ps       FF mean, ps       Clock pin
                                                   SS / FF, ps
============== ================= ================= ==========
top            527 (507 to 541)  314 (294 to 329)
u_partition_0  526 (483 to 592)  320 (283 to 364)  174 / 107
u_partition_1  527 (484 to 592)  316 (278 to 360)  175 / 102
u_partition_2  525 (482 to 591)  314 (277 to 358)  174 / 101
u_partition_3  525 (482 to 591)  319 (282 to 363)  173 / 106
all            526 (482 to 592)  317 (277 to 364)
============== ================= ================= ==========

The ranges are the earliest and latest register, and a partition's clock
pin is read at its first load inside. The branches to the outer partitions
cross the inner ones straight on M6. The clock tree stage prices those
crossings as routed and trims the branches at SS and FF together, so the
four clock pins lie within 2.2 ps of each other at SS and 6.1 ps at FF (r40)
(outer pins later at FF), since the trim buffers and the crossing wire
scale differently between the corners. The chip sees only the ports, so
this skew is the block's own, and flat timing covers it in both modes
(func: setup +8.1 ps at SS, hold +9.0 ps at FF; scan shift: hold +9.0 ps
at FF). Sign-off's mean arrival of ``clk_axi`` at its port registers is
318.9 ps at FF against 311.6 ps for ``clk`` (538.8 and 521.5 ps at SS).

In scan shift both clocks run at 100 MHz.

Resets
------

``rst_n`` and ``axi_rst_n`` are asynchronous, low active, and each passes a
two-stage synchronizer in the block. Their minimum lengths are 16 ``clk``
cycles and 32 ``clk_axi`` cycles, with the clocks running. They need no
order: either can be applied alone or both together. An AXI reset never
interrupts a replay, and a core reset answers every open AXI request with
SLVERR. The core leaves reset six ``clk`` edges after the first edge that
samples ``rst_n`` high, the same in all four partitions. ``test_mode`` = 1
bypasses the synchronizers for test and must be 0 in operation.

Test
----

The top has eight scan chains, ``scan_in[7:0]`` to ``scan_out[7:0]``,
shifted with ``scan_en`` = 1 and ``test_mode`` = 1 at 100 MHz on both clocks.
Chains 0 to 3 pass through ``u_partition_1`` and ``u_partition_0``, chains 4
to 7 through ``u_partition_2`` and ``u_partition_3``, and then through the
top's own flops.

=================== ========================================================
Item                Value
=================== ========================================================
partition chains    four, 2,399 to 2,400 flops each, one lockup latch each
top chains          eight, each two partition chains and about 180 own flops
lockup latches      ``DLLx1``, transparent while the clock is low, at every
                    chain end and between ``clk`` and ``clk_axi`` flops
shift clock         100 MHz on ``clk`` and ``clk_axi``
=================== ========================================================

Each ``scan_out`` leaves a lockup latch, so it changes after the falling edge
of ``clk``, and passes one delay cell ahead of its output buffer, which the
top's ECO stage sizes for hold at FF within the functional setup budget. Flops invert along a chain (the kit's scan flop has only an
inverted output), so the pattern that comes out is the pattern shifted in,
inverted once for each flop. The reset synchronizers' flops are not scanned.
``make scan-shift-top`` flushes a pattern through every chain of the final
netlists. No ATPG patterns are delivered.

Power
-----

The supply pins are ``VDD`` and ``VSS``. The block's grid has M1 and M2
rails, M5 straps in the partitions, minimum-width M6 straps on reserved
tracks over the partitions, M7 straps 0.64 um wide every 5.44 um, and M8
and M9 straps 2 um wide every 25.6 um over the whole die. The chip feeds
the block at M9, over the area of each bump pad. Each rail has rows of
bumps 50 um apart, the two rails' rows interleaved 25 um apart, with a bump
over every M9 strap of its rail. The feed points that sign-off uses are
generated from the grid into ``signoff/tracking_engine.bumps.toml``.

The static IR drop budget is 3% per rail, shared as 0.5% inside a partition
and 2.5% in the top, with 2.5 mW taken for each of the 12 memories. r40
measured 0.37% (VDD) and 0.32% (VSS) in the partition and 1.31% (VDD) and
0.85% (VSS) in the top. The drops add, so the chip may add at most
3% - 1.31% - 0.37% = 1.32% on VDD and 3% - 0.85% - 0.32% = 1.83% on VSS
up to the bumps. The memories' Liberty has a typical
view only, so these figures are estimates.

Pins and floorplan
------------------

The block is about 4:1, with the four partitions in a row and the spine in
the middle. Every signal pin is on M5 at one of the spine's two ends:

============ ==============================================================
Side         Pins, in order from west to east
============ ==============================================================
south        ``smp_data``, ``smp_valid``, ``clk``, ``rst_n``, ``meas_ready``,
             ``meas_valid``, ``meas_data``
north        ``s_axi_aw*``, ``s_axi_w*``, ``s_axi_b*``, ``s_axi_ar*``,
             ``s_axi_r*``, ``clk_axi``, ``axi_rst_n``, ``scan_en``,
             ``test_mode``, ``scan_in``, ``scan_out``
============ ==============================================================

The capture memory that feeds the samples must sit next to the south end
of the spine. The block routes signals on M1 to M7 and uses M8 and M9 for
its supply. Chip routes may cross the block only on M8 and M9 where the
supply leaves room. Inside, the partitions route on M1 to M6 and leave every
third M6 track over them to the top. The top uses half of those tracks for
its minimum-width M6 supply straps, and one other for each of the two
clock branches that reach the outer partitions over the inner ones. The
partition's abstract blocks each of its own M6 tracks with a
minimum-width rectangle, so the reserved tracks between stay usable.

Port timing
-----------

=================================== ========= ===================================
Ports                               Clock     Budget outside the block
=================================== ========= ===================================
``smp_data``, ``smp_valid``         clk       input arrives by 500 ps
``meas_ready``                      clk       input arrives by 560 ps
``meas_data``, ``meas_valid``       clk       output required 560 ps before the edge
``s_axi_*``                         clk_axi   1,375 ps in and out
``scan_*``, ``test_mode``           clk       250 ps in and out (static in operation)
every port in scan shift            either    5 ns in and out
=================================== ========= ===================================

Budgets count from the mean clock arrival at the block's registers. The
block's constraints assume a ``BUFx4_ASAP7_75t_R`` driving each input and
4 fF on each output. Sign-off of r40 met every budget with 46.2 ps of
setup and 10.0 ps of hold slack or more, at all three corners, and flat
timing of r40, whose reference for the ports is a register near the mean
over every register of both levels, met the top's endpoints with 33.0 ps
and 10.0 ps. The ports nearest their setup budget in flat timing are the
``scan_out`` ports, from each chain's lockup latch in functional mode,
where the port is read by nothing. The partition's own
budgets, which compose across its four placements, are in the plan and in
the hand-off's budget table.

Spare cells
-----------

Both levels carry spare cell groups for a later change by metal alone
(plan, `Spare cells`). Each group holds the same cells, all LVT, in two
rows of 3.29 um, with every input on the group's own tie cell and every
output open:

========================== ===== ============
Cell                       Count Area (um2)
========================== ===== ============
``INVx1_ASAP7_75t_L``      2     0.087
``NAND2x1_ASAP7_75t_L``    2     0.175
``NOR2x1_ASAP7_75t_L``     2     0.175
``AOI21x1_ASAP7_75t_L``    1     0.117
``OAI21x1_ASAP7_75t_L``    1     0.117
``XOR2x1_ASAP7_75t_L``     1     0.175
``XNOR2x1_ASAP7_75t_L``    1     0.175
``BUFx2_ASAP7_75t_L``      1     0.073
``HB1xp67_ASAP7_75t_L``    1     0.058
``DFFHQNx1_ASAP7_75t_L``   2     0.583
``TIELOx1_ASAP7_75t_L``    1     0.044
group                      15    1.779
========================== ===== ============

At each level (r40, ``make spare-report``):

=========== ====== ===== ============= ============ =====================
Level       Groups Cells Area          Spare flops  Share of logic area
=========== ====== ===== ============= ============ =====================
partition   47     705   83.6 um2      94           0.86% (of 9,750.2 um2)
top         23     345   40.9 um2      46           3.59% (of 1,138.7 um2)
=========== ====== ===== ============= ============ =====================

Each of the four partition placements holds the partition's 47 groups,
so the die holds 211 groups. Spares count in the placed cells, the area
and the utilization, never in the synthesized cells.

The groups are found by query, never by coordinates: every instance named
``spare_gNNN_<role>`` (roles ``inv_0``, ``inv_1``, ``nand2_0``, ``nand2_1``,
``nor2_0``, ``nor2_1``, ``aoi21``, ``oai21``, ``xor2``, ``xnor2``,
``buf``, ``delay``, ``flop_0``, ``flop_1`` and ``tie``), and the group's
tie net ``spare_gNNN_low``. In OpenROAD, ``[ord::get_db_block] getInsts``
filtered on that pattern gives them, and ``make spare-report`` lists each
group's place and what it was placed for. The spare cells are FIRM; the
gates, tie cells and tie nets are dont_touch, and the flops are not,
because a dont_touch flop stops the clock tree builder. The spare flops are
not scan flops and are on no chain. A change that uses them follows the
steps in the plan, which also say how a spare flop must be clocked.

Views
-----

``make handoff`` collects the views of the signed-off run in
``build/handoff/``, one folder a level. Nothing there is committed. The
bump feed points are the one generated file that is committed
(``signoff/tracking_engine.bumps.toml``), and sign-off's ``rebuilt`` check
compares it with the copy that ``make bumps-top`` builds. The views below
were last collected by r40's ``make signoff`` (commit ``d5f454d``).

=============================== ===================================== =================
View                            File                                  Made by
=============================== ===================================== =================
layout, partitions merged       ``tracking_engine.gds``               ``make final-top``
partition layout                ``tracking_partition.gds``            ``make final-partition``
abstracts                       ``<design>.lef``                      ``make handoff``
timing models, SS, TT, FF       ``<design>_<corner>.lib``             ``make handoff``
netlists                        ``<design>.v``                        final stage
parasitics, SS, TT, FF          ``<design>_<corner>.spef``            final stage
constraints                     ``<design>.func.sdc``,                committed
                                ``<design>.scan_shift.sdc``
port budgets                    ``<design>_budgets.csv``              ``flow/budgets.py``
bus plan                        ``bus_plan.rst``                      committed
=============================== ===================================== =================

Each Liberty corner is written in a session of its own, from the routed
database and its parasitics, with the SDC's driving cells left out (they
would add the port driver's delay to every arc). With several corners
loaded, the fast view would get the slow corner's clock-to-output (622.5 ps
in place of about 350 ps at ``o_cfg_req_addr[0]``), and the top would read
hold from a partition that is too slow. ``make views-corners`` checks that
every delay arc of each level's views is faster at FF than at TT and at TT
than at SS; r40's views pass it. The kit's extraction rules
describe one corner, so one SPEF a level serves all three corners and is
copied under each corner's name. The partition's SPEF is read once for each
of the four instances, with ``read_spef -path u_partition_N``.
``SHA256SUMS`` lists every file.

Estimates and what was not run
------------------------------

The memories have a typical Liberty view only, used at every corner with
10% early and late derate, so every timing, power and IR figure that passes
through a memory is an estimate. The kit ships no layout for the memories,
so they are black boxes in the GDS and in DRC and LVS. Power is the
sign-off's vectorless estimate at TT with the workload's activity. No
ATPG, no dynamic IR drop, no electromigration check (the kit's technology
LEF has no current limits) and no signal-integrity analysis were run.
