Design review
=============

The plan was reviewed against the requirements by working concrete cases
through it: area and pin counts against the floorplan, timing budgets across
the boundaries and corners, the clock and power plans, and the design's own
hazards. Each row gives a failing case, its severity, the fix now in the
plan (or the reason for none) and the test or run that covers it. Rows R15
to R19 come from a second reading of the plan, made after the first design
work had begun.

.. list-table::
   :header-rows: 1
   :widths: 5 32 8 30 25

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A 32-bit code accumulator indexed by its top 12 bits wraps at 4,096
       chips, so the replica slips 4 chips every code period, and its 20
       fraction bits give a rate step of 3.9 chips/s, coarser than a 1 ppm
       drift correction.
     - serious
     - The code NCO keeps a chip index modulo 4,092 and a 32-bit fraction.
       All eight sample indices and the early and late offsets wrap at 4,092.
     - Bench run ``code_periods``: three code periods with code Doppler,
       records compared with the model. A mutant of the modulus must be
       caught.
   * - R2
     - The evaluator reloads P(k+1) at the next epoch and drops the
       correction, or an absolute correction added at each broadcast is
       counted eight times.
     - serious
     - Each partition keeps the latest absolute correction D. A rate register
       reloads P + D when either changes, with one adder per rate register.
     - Bench run ``corrections``: two corrections in one epoch with an epoch
       reload between them, rates checked through the correlations and the
       RATE_LOAD stamps.
   * - R3
     - A ``clk_axi`` made by an on-chip divider has no phase reference for
       the host. In the other phase the AXI inputs at 1,375 ps straddle the
       capture edge, and the divider needs a reset that breaks the clock.
     - serious
     - ``clk_axi`` is an input port from the chip's clock generator,
       synchronous to ``clk`` and listed as related. The AXI budgets count
       against it.
     - Sign-off timing of the AXI ports in ``func`` at SS and FF. Bench run
       ``reset_min`` places resets in each cycle of a transfer between the
       clocks.
   * - R4
     - An AXI reset of 4 cycles mid-replay drops 32 samples, so every replica
       falls 8 chips behind and tracking is lost for the snapshot.
     - serious
     - The sample and measurement ports follow the core reset only.
     - Bench run ``axi_reset``: ``axi_rst_n`` pulsed mid-replay, records still
       equal the model's.
   * - R5
     - A write in ``register_block`` when ``rst_n`` asserts never completes and
       the host hangs. A read in flight to an outer partition during an AXI
       reset is returned to a later read.
     - serious
     - The slave completes every accepted request, with SLVERR when a core
       reset cuts it off. ``register_block`` discards responses to requests
       made before an AXI reset, and the AXI reset's minimum length covers
       the longest configuration round trip.
     - Bench runs ``core_reset`` (open write and open read) and ``axi_reset``
       (read of an outer partition), and ``first_access``.
   * - R6
     - 2,860 um2 of cells and 1,919 um2 of memory in 8,811 um2 is 54.2%
       before the clock tree, the hold buffers on the memory inputs and
       timing repair add 8 to 24%.
     - serious
     - The partition is sized with a 15% growth allowance (about 93 x 104 um)
       and recomputed from the first synthesis with the allowance kept.
     - The utilization check on each placed and routed partition.
   * - R7
     - M6 power straps wider than the minimum block five or more tracks, so
       they always cover reserved top tracks (about 80 of 515 lost).
     - serious
     - The partition supply uses M5 straps. M6 carries only minimum-width via
       landings on partition tracks.
     - The reserved-track check on the partition's LEF and routed database.
   * - R8
     - At about 1.5 W/mm2, one source point a bump gives about 2.5% of drop
       at the top against a 2.2% share, while the partition's 0.8% is four
       times a measured block's.
     - serious
     - The drop is split as 0.5% in the partition and 2.5% in the top, with
       sources over each bump pad's area and each rail's bumps at most 50 um
       apart.
     - ``signoff`` ir at both levels with the bump sources.
   * - R9
     - A 32-bit write to the code memory, which has no write mask, overwrites
       the other 96 bits of the word.
     - minor
     - A four-part holding register is written to the memory after its
       highest part.
     - Bench run ``holding``: parts written in several orders and read back,
       and a read part-way through returns the old word.
   * - R10
     - An FFT every epoch for eight channels needs 640 butterfly cycles in 512.
     - minor
     - Each channel's FFT runs once every 32 epochs.
     - Bench run ``workload``: ``ms_cycles`` stays at 512.
   * - R11
     - The top's ports could open before the partitions leave reset, so a
       first write is lost.
     - minor
     - The top's ports are released by a copy of the reset delayed to the
       partitions' release cycle.
     - Bench run ``first_access``: an access in the first cycle after each
       reset.
   * - R12
     - ``meas_ready`` held low past the FIFO depth loses records with no rule.
     - minor
     - Whole records are dropped and counted, and the next record is flagged.
       Correlation records enter the FIFO only while three entries are free,
       so records are dropped only when ``meas_ready`` has held the stream back.
     - Bench run ``backpressure``: ``meas_ready`` low for two epochs. Bench
       run ``corrections``: host corrections that load during the record burst
       with ``meas_ready`` high lose no record.
   * - R13
     - An ICG with SE or ENA held at 1 passes no edge in OpenSTA, so shift
       paths behind the lane clock gates go unrepaired in the flow.
     - minor
     - ``scan_en`` is left free in the flow's SDC and in the flat timing
       check. The sign-off modes hold it by case analysis.
     - Sign-off hold in ``scan_shift`` at FF.
   * - R14
     - The memories have a typical view only, and sign-off wants a 10%
       derate on them, not 5%.
     - minor
     - 10% early and late cell derate on the 12 memory instances at both
       levels. Figures that rest on the memory views are marked as estimates.
     - ``signoff`` sdc check at both levels.
   * - R15
     - A replay had no defined start. A channel whose code starts at chip
       1,700 would start at chip 0 and never correlate, and first rates
       computed after the first samples would lose about 100 chips for good.
     - serious
     - Each lane has start carrier and code phases. A START command loads
       them, evaluates P(0) and fetches the first code words, and the engine
       reports ARMED before the first sample word is taken.
     - Bench runs ``workload`` and ``code_periods`` start at nonzero code
       phases and compare every record with the model.
   * - R16
     - One code word every 8 cycles gives each lane a fetch every 64 cycles.
       Word 31 holds 124 chips and lasts 62 cycles, so a lane starves at the
       code wrap.
     - serious
     - Each lane gets a fetch slot every 32 cycles, used only when its buffer
       has room, and the lane flags an underrun. Code rates are limited to
       0.375 chips a sample.
     - Bench run ``code_periods`` crosses the word-31 wrap three times, and
       ``LANE_STATUS`` is read for underruns.
   * - R17
     - Unused or lost channels still report their largest FFT bin, which is
       random for noise, and the unweighted sum of four residuals pulls every
       channel off frequency.
     - serious
     - Each residual carries an ``ok`` flag (lane enabled and peak above
       ``THRESHOLD``). The estimator ignores the others and takes the mean
       over the valid ones.
     - Bench run ``workload`` with unloaded, disabled lanes, compared with the
       model's drift.
   * - R18
     - Hold between ``clk`` and ``clk_axi`` was signed off with no allowance
       for skew between the two clock ports, which arise from a divider
       outside the block.
     - serious
     - The integration notes bound the port-to-port skew at 20 ps, and the
       constraints add it to the setup and hold uncertainty of every path
       between the clocks, in both directions.
     - Sign-off timing in ``func`` at SS and FF with the added uncertainty.
   * - R19
     - Sample latency could not be measured, because no port event was tied
       to the timebase, so any offset assumed would also hide a real
       latency.
     - serious
     - The top latches the timebase in the cycle word 0 is accepted at the
       port (``REPLAY_START_TIME``). Sample latency is the EPOCH 0 stamp minus
       that value.
     - Bench run ``workload`` prints ``FIGURE sample_latency``.

Area recovery after release 1.0
-------------------------------

The job that recovered area after release 1.0 was read against the
requirements, the project at release 1.0 and the job's statement. Each
serious finding changed the job.

.. list-table::
   :header-rows: 1
   :widths: 5 32 8 30 25

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - A1
     - With the bench locked, a mutant that survives in changed RTL takes
       the partition below its first bar (27 of 30 against 26), a pending
       row then fails ``--release``, and no test may be added.
     - serious
     - A change that drops a level below a bar is reshaped or stays out of
       the release. A catching test goes into an extra bench file that the
       lock takes up.
     - Mutant checks of both levels on the changed RTL with the locked bench
       (r34: partition 28 of 30 and 17 of 20, top 28 of 30 and 16 of 20).
   * - A2
     - Nothing judged the 52,000-cell figure: sign-off's size check passes
       up to 78,000, and a missed sign-off goal would block the release.
     - serious
     - A sign-off goal on ``synth_cells`` of at most 52,000, added once met.
       A miss after three attempts would be the project's own pending row.
     - Sign-off of the partition with the goal (r34: 50,371).
   * - A3
     - A sequential change passes the bench and sign-off's equivalence with
       its own netlist while it differs from release 1.0 in cases that the
       bench never reaches.
     - serious
     - Every changed unit is proved equal to release 1.0's RTL at its ports;
       one that cannot be proved stays out.
     - ``make proofs``, and ``make proofs-fault`` on changed copies (CI).
   * - A4
     - Two fresh builds may agree by chance, so a repeatability record could
       claim a fix that was never made, and thread counts were not in the
       stamps.
     - serious
     - A difference is reproduced first, the first differing stage and its
       cause found, and thread counts are part of every stage's stamp.
     - Record r31 (``optimize_mirroring`` removed), stamps in the Makefile.
   * - A5
     - The plan said the RTL was frozen at ``b1c46f8`` and derived the
       outline and bus plan from the old content.
     - serious
     - The freeze was reopened in the plan with its reason, sizing and the
       bus plan derived again, and the RTL frozen again before the release
       run.
     - The plan and bus plan against r34's figures; ``make bus-plan``.
   * - A6
     - A new die stales the committed bump feed points, so the rebuilt
       check and the IR sources fail.
     - minor
     - The feed points are generated and committed again before the
       release run.
     - Sign-off's rebuilt and IR checks at the top (r34).

Spare cells after release 1.1
-----------------------------

The spare cell job was read against the requirements, the plan, the
project at release 1.1 and the job's statement.

.. list-table::
   :header-rows: 1
   :widths: 5 32 8 30 25

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - B1
     - r35's margins leave +0.9 ps of hold at FF. A later metal-only change
       reroutes again (about 3 ps lost in r35) and adds a flop to a leaf,
       and it cannot add a cell beyond the spares, so an endpoint that loses
       more cannot be repaired. A trial judged only by the frozen, routing
       and placement checks would pass anyway.
     - serious
     - The partition's ECO aims at 12 ps of hold, so that the base keeps
       a change's cost plus a reroute's loss after its own reroute (plan,
       `Repair margins`; the 8 ps first planned left +4.2 ps in r36). The
       trial runs on the release 1.2 base and adds the slack, clock and
       equivalence checks. Each group has a delay cell.
     - r37 (sign-off hold +8.4 ps, flat +8.8 ps) and the trial r38 (hold
       and setup before and after the change).
   * - B2
     - The gate after global placement counts every line of
       ``check_setup -verbose``, and the tied clock pins of the spare flops
       print as unclocked registers, so CI and ``make signoff`` stop.
     - serious
     - The gate exempts exactly the spare flops' clock pins, by name, and
       fails on any other unclocked pin.
     - ``make check-fault`` (CI): the gate fails on one ordinary register
       with its clock cut, and on that pin alone.
   * - B3
     - At the top, 1% of about 1,100 um2 of logic buys about 9 groups, while
       covering the spine within 20 um needs more, and a 16-flop fix in the
       register block would find too few flops near it.
     - serious
     - Spares are sized from the change: at least 16 flops and 30 gates
       within 30 um of each named unit, and a group within 20 um of every
       logic cell of the partition and of the spine. The area follows.
     - ``make spare-report`` on both routed levels, and
       ``make spare-report-fault`` (CI) on a partition with one group
       removed.
   * - B4
     - The nearest leaf net to a spare flop beside the register block can
       be ``clk_axi``, and inside a partition a lane's gated clock, so the
       fixed register runs at half rate or stops with the lane, and the
       frozen and routing checks pass either way.
     - serious
     - The plan requires a leaf that traces through the same clock gate to
       the changed unit's registers, and the trial runs sign-off's
       equivalence against the patched, resynthesized RTL.
     - The trial's equivalence and clock checks.
   * - B5
     - A 4 ps shift margin at the tree is below r35's first percentile of
       scan-input error (4.5 ps), and the top's margins have no measurement.
     - minor
     - Shift paths get 5 ps after the tree. The top keeps release 1.1's
       margins.
     - Sign-off and flat timing of release 1.2.
   * - B6
     - The scan stitch stops on a scan flop whose clock is tied, and a
       ``[frozen]`` start without fill fails ``base_layers`` on every
       filler.
     - minor
     - Spares are placed after the stitch and are not scan flops. The
       trial starts from the routed ``final.odb`` with its fill.
     - The trial.
   * - B7
     - A change routed with every other net held as special wiring ends
       with no router violation, but the router does not judge corner
       spacing against special wiring, so a rerouted via landing can sit
       too close to a held wire's end.
     - minor
     - The change runs sign-off's routing check on its result and routes
       a marked net again with the neighbour's shape, bloated by the rule,
       as an obstruction.
     - r38: trial 2 failed routing and drc on one M3.S.6 marker; trial 3,
       with the obstruction, passed both.
   * - B8
     - A change's own extraction without the kit's ``setRC.tcl`` gives its
       vias no resistance, so its timing and flat timing read clock
       arrivals about 9 ps early and hide or invent misses.
     - minor
     - The plan's steps for a change source ``setRC.tcl`` before
       extraction, as every stage of the flow does.
     - r38: flat timing read setup -9.6 ps with the via-less parasitics
       and +0.2 ps (r37's figure) with the kit's resistances, whose
       parasitics equal sign-off's.
   * - B9
     - A partition's Liberty views written with several corners loaded in
       one OpenROAD session give the fast view the slow corner's
       clock-to-output, so the top reads hold from a partition that is too
       slow and misses at the boundary stay hidden. On r37's routed
       partition, an FF view written with SS, TT and FF loaded gave
       ``o_cfg_req_addr[0]`` 622.5 ps of clock-to-output against 625.5 ps at
       SS; the view written alone gives about 350 ps.
     - serious
     - ``flow/views_final.tcl`` and ``flow/views_top.tcl`` already write
       each corner in a session of its own. ``make views-corners`` reads
       both levels' three views and fails unless every delay arc from a
       clock or through logic, and the clock latency beside the
       partition's views, is strictly faster at FF than at TT and at TT
       than at SS.
     - ``make views-corners`` (702 partition and 232 top delay tables of
       r37's views pass, and trial 3's views of r38), and
       ``make views-corners-fault-session``, which writes the FF view with
       three corners loaded and sees the check fail on 698 of 702 tables.
       Both are steps of ``make signoff`` after release 1.2; release 1.2's
       run (r37) did not include them.
