Carrier tracking engine: integration notes
==========================================

These notes list what the chip must provide around the engine and what it
can expect from it. The ports and registers are in ``interface.rst`` and the
design and its budgets in ``plan.rst``.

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

In scan shift both clocks run at 100 MHz.

Resets
------

``rst_n`` and ``axi_rst_n`` are asynchronous, low active, and each passes a
two-stage synchronizer in the block. Their minimum lengths are 16 ``clk``
cycles and 32 ``clk_axi`` cycles, with the clocks running. Either can be
applied alone: an AXI reset never interrupts a replay, and a core reset
answers every open AXI request with SLVERR. ``test_mode`` = 1 bypasses the
synchronizers for test and must be 0 in operation.

Port timing
-----------

=================================== ========= ===================================
Ports                               Clock     Budget outside the block
=================================== ========= ===================================
``smp_data``, ``smp_valid``         clk       input arrives by 500 ps
``meas_ready``                      clk       input arrives by 560 ps
``meas_data``, ``meas_valid``       clk       output required 560 ps before the edge
``s_axi_*``                         clk_axi   1,375 ps in and out
every port in scan shift            either    5 ns in and out
=================================== ========= ===================================

Budgets count from the mean clock arrival at the block's registers. The
block's constraints assume a ``BUFx4_ASAP7_75t_R`` driving each input and
4 fF on each output. The capture memory that feeds the samples must sit next
to the south end of the spine.

Floorplan and routing
---------------------

The block is about 4:1, with the four partitions in a row and the spine in
the middle. Samples, records, ``clk`` and ``rst_n`` enter at the south end of
the spine, and the AXI4-Lite port, ``clk_axi``, ``axi_rst_n`` and the test
ports at the north end. The block routes signals on M1 to M7 and uses M8 and
M9 for its supply. Chip routes may cross the block only on M8 and M9 where
the supply leaves room.

Power
-----

The supply is fed from bumps over the block at M9. Each rail has rows of
bumps 50 um apart, the two rails' rows interleaved 25 um apart, with a bump
over every M9 strap of its rail (25.6 um apart). The feed points that
sign-off uses are generated from the grid into
``signoff/tracking_engine.bumps.toml``. The block's static IR drop budget is 3% per rail in all,
shared as 0.5% inside a partition and 2.5% in the top, with 2.5 mW taken for
each of the 12 memories. The memories' Liberty has a typical view only, so
figures that rest on it are estimates.

Test
----

The top has eight scan chains, ``scan_in[7:0]`` to ``scan_out[7:0]``,
shifted with ``scan_en`` = 1 and ``test_mode`` = 1 at 100 MHz on both clocks.
Chains 0 to 3 pass through ``u_partition_1`` and ``u_partition_0``, chains 4
to 7 through ``u_partition_2`` and ``u_partition_3``, and then through the
top's own flops. Every partition chain is about 2,400 flops and every top
chain adds about 180. Each ``scan_out`` leaves a lockup latch, so it changes
after the falling edge of ``clk``. Flops invert along a chain (the kit's scan
flop has only an inverted output), so the pattern that comes out is the
pattern shifted in, inverted once for each flop. The reset synchronizers'
flops are not scanned. ``make scan-shift-top`` flushes a pattern through
every chain of the final netlists.
