# Carrier tracking engine

The carrier tracking engine of a duty-cycled GNSS tracker chip, in ASAP7 at
800 MHz (SS, 0.63 V, 100 C). It replays a captured snapshot of 2-bit
front-end samples through its tracking channels far faster than real time.
Carrier and code NCOs follow rates evaluated from cubic Doppler predictions,
and one clock-drift estimate, filtered in the top from FFT residuals of all
channels, is broadcast back to every NCO. The top level (`tracking_engine`)
holds four placements of one hardened partition (`tracking_partition`, six
channel lanes and three SRAM macros each), the drift estimator, a 32-bit
AXI4-Lite port, the sample input and the measurement output.

![The die of run r40 with its partitions merged in, M3 and M4 only, drawn from the GDS by flow/render_layout.py (make layout-picture LAYOUT_RUN=r40)](doc/images/top_r40_gds.png)

The specification is in [doc/plan.rst](doc/plan.rst), the ports, registers
and record formats in [doc/interface.rst](doc/interface.rst), the bus plan in
[doc/bus_plan.rst](doc/bus_plan.rst), the review of the plan in
[doc/design_review.rst](doc/design_review.rst) and what the chip must provide
in [doc/integration.rst](doc/integration.rst). Runs and their records are in
[runs/](runs/runs.rst).

## Status

**The current design** has the RTL frozen at commit `e5a6513` and the
constraints and scripts of commit `d5f454d`; the commits after it change
only benches, sign-off configurations, documents, run records and the
recorded figures. It mends two faults
of release 1.2's measurement record path: a host correction's RATE_LOAD
record could be dropped while `meas_ready` stayed high, and the partition's
`o_meas_ready` was high during its reset ([release notes](doc/release_notes.rst)).
No release has been cut from it; release 1.2 still has both faults.

It was laid out afresh and judged in three runs:

- r39 ([record](runs/r39_clean_signoff.rst)): `make signoff` of `e5a6513`
  in a clean checkout with an empty build folder. SIGNOFF PASS for the
  partition (28 checks) and for the top with the partition inside (30
  checks); 22 of its 23 steps passed. Flat timing failed: setup at SS on
  `scan_out[5]`, -1.6 ps (+20.1 ps at the top alone).
- r40 ([record](runs/r40_top_scan_out_floor.rst)): `make signoff` of
  `d5f454d` in a clean checkout, on a copy of r39's build folder. The top's
  ECO stage keeps 50 ps of setup at SS on the scan outputs in place of 30,
  which covers flat timing's reference. The content stamps kept r39's
  partition and r39's top up to extraction, and the top ran again from its
  ECO stage. All 23 steps passed: SIGNOFF PASS at both levels (partition
  28 checks, top 30, each with `signoff run --record` into
  [runs/signoff.csv](runs/signoff.csv)), flat timing and every own check.
  The top's sign-off was then run again on r40's build with the second
  bench of the top in its configuration: SIGNOFF PASS (30 checks), with
  the same figures and 29 of 30 mutants caught in place of 27.
- r41 ([record](runs/r41_clean_signoff.rst)): `make signoff` of `44d9bc1`
  (the same RTL and scripts) in a clean checkout with an empty build
  folder. All 23 steps passed, SIGNOFF PASS at both levels, and it
  rebuilt r39's partition and r40's top byte for byte (GDS apart from date
  stamps). **The current design is signed off by r41**, whose top
  sign-off ran without the second bench, added to the configuration in
  `c875546`; the top's sign-off with it ran on r40's identical build.
- Commit `71dc30c` adds the merge order run to the second bench of the top
  and a bench of the partition alone, each listed under `[[extra_bench]]`.
  Sign-off's function checks of both levels (lock, design, bench,
  coverage, mutants) pass with them, with the mutant and coverage figures
  below. The RTL, constraints and scripts are r41's, and `[[extra_bench]]`
  counts only for coverage and mutants, so sign-off's other checks read
  what r41 judged. No single sign-off run of this configuration has given
  a verdict: a `make signoff` of it in an empty folder (r42) was stopped
  in the partition's ECO routing, about five hours in, for lack of time,
  and left no record.

**Release 1.2** is commit `f4fa66d` (RTL, constraints and scripts of
`c76dbc5`, RTL frozen at `1733e19`), signed off by run r37
([record](runs/r37_clean_signoff.rst)), with `signoff run --release`
passed on both levels. It adds spare cells at both levels and takes out
delay cells, with the function, clocks, targets and die of 1.1.
**Release 1.1** is commit `e5108f8` (RTL, constraints and scripts of
`68111fd`), signed off by run r34 ([record](runs/r34_clean_signoff.rst)).
**Release 1.0** is commit `6f9f124` (RTL, constraints and scripts of
`b7fdfb5`, RTL frozen at `b1c46f8`), signed off by run r28
([record](runs/r28_clean_signoff.rst)). To build any of them, check out its
commit and run `make signoff` in an empty build folder.

Figures below are r40's, which r41 repeated (its partition is r39's).

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock | 800 MHz at SS | partition sign-off setup +16.0, hold +9.1 ps; top sign-off +46.2 / +10.0 ps; flat, both modes: setup +22.8 ps at SS (inside the partitions; the top's own worst +33.0 ps), hold +9.1 ps at FF | r40 |
| Sample latency | at most 6 cycles (planned 5) | 5 | bench `+test=workload` (r40) |
| Correction latency | at most 16 cycles (planned 12) | 12 | bench `+test=workload` (r40) |
| Cycles per 1 ms sub-integration | 512 | 512 | bench `+test=workload` (r40) |
| Partition size | about 26,000 cells, LANES 6 to 8; at most 52,000 synthesized | 50,673 synthesized, 65,703 placed at LANES = 6 (64,998 logic and 705 spare cells) | r39 |
| Top size | about 14,000 cells | 6,066 synthesized, 7,915 placed (7,570 logic and 345 spare cells) | r40 |
| Whole design | about 118,000 cells | 208,717 over both levels (sign-off's count) | r40 |
| Spare cells | 16 flops and 30 gates within 30 um of each named unit; a group within 20 um of every logic cell | partition 47 groups (705 cells, 83.6 um2, 0.86% of logic area), top 23 (345 cells, 40.9 um2, 3.59%); at least 16 flops and 98 gates near each unit; farthest cell 17.4 um (partition), 18.6 um (spine) | r40 (`make spare-report`) |
| Partition utilization | 54% | 54.2% (spares included) | r40 (own check) |
| Outline goals | partition 25,500 um2, top 115,000 um2 | 22,487 um2 (142.1 x 158.2 um), 102,045 um2 | r40 |
| Channels | at most 10 um | 8.05 um | r40 (own check) |
| SLVT share | at most 32% | 5.8% partition, 2.6% top, 5.8% over the die | r40 (own check) |
| Outline | about 4:1 | 3.91:1 (632.0 x 161.5 um) | r40 |
| Static IR drop | 0.5% partition, 2.5% top | partition 0.37%; top 1.31% VDD, 0.85% VSS with bump feeds | r40 |
| DRC, LVS | clean | both levels DRC and LVS pass | r40 |
| Clock slew | 60 ps on clock pins (sign-off) | partition 35.7 ps, top 34.0 ps at TT | r40 |
| Clock skew between `clk` and `clk_axi` | balanced | sign-off's port register means 293.0 and 296.5 ps at FF | r40 |
| Skew between partitions | | partition clock pins within 2.2 ps at SS and 6.1 ps at FF | r40 (flat) |
| Router violations, overflow | none | 0 and 0 at both levels | r40 |
| Bus plan | every station, pin and crossing as planned | all; 16 of 508 crossings step on M2 or M3 (at most 0.29 um of 1.0) | r40 (own check) |
| Power | | 115.7 mW, partition 28.26 mW (sign-off's estimate at TT with the workload's activity) | r40 |
| Mutants | 85% of 30, 70% of 20 | partition 27 of 30, 17 of 20; top 29 of 30, 16 of 20 (with the extra benches) | r40; function checks of `71dc30c` |
| Coverage | 90% lines and branches | partition 98.3 / 97.3%, top 98.5 / 97.4% by the main bench (98.7 / 97.6% with the second) | r40; function checks of `71dc30c` |

## Closed and open

Closed: the specification, reference model and cases; the RTL of both levels
at full size (frozen); the self-checking bench (twelve runs), a second
bench of the top (`tests/extra/record_flags_tb.sv`: the lost-record flag
after an event record drop, `REPLAY_START_TIME` above 2^16, and the
round-robin order in which the top merges the partitions' records) and a
bench of the partition alone (`tests/extra/partition_ports_tb.sv`: the
residual forward register, whose lane and phase the top leaves open), with
mutants and coverage at both levels in CI; the four-state reset simulation in Icarus (in
CI); constraints of both modes, with partition budgets that compose across
every boundary in all four placements; the flow of both levels from
synthesis to GDS, with the top's own clock branches (the outer ones guided
over the inner partitions on M6 and trimmed at SS and FF), `clk_axi`
balanced at SS and FF, the top's stations placed in their thirds of the
spine, the partition's edge pins clear of the top's rails, bump feed points
for IR drop and an ECO stage on the routed database that also sizes a delay
cell on each `scan_out` within a setup floor; scan insertion at both levels
with a chain check and a shift simulation (each seen to fail on a broken
copy); the layout targets (utilization 54.2%); flat timing, compared with
each level's sign-off, and the bus plan; the hand-off views (`make
handoff`); each level's views checked to be faster at FF than TT than SS
(`make views-corners`, with its fault case); repeatable builds (r31, r32);
the area report and the partition's synthesized cells within the
specification's 52,000, held by a sign-off goal; the proofs of the changed
RTL units; spare cells at both levels, placed by script and checked by
`make spare-report` (seen to fail on a database with one group removed),
with the gate after global placement exempting exactly the spare flops'
clock pins (seen to fail on a register whose clock is cut); hold margins
derived from measured estimate error and from a trial of a metal-only
change (r38); the two faults of release 1.2's record path, mended in the
RTL, checked by the locked bench's corrections run (which fails on 1.2's
RTL) and by an assertion in the records skid station that every bench run
trips on 1.2's station, and laid out (r39, r40); sign-off of both levels
and releases 1.0, 1.1 and 1.2 ([doc/release_notes.rst](doc/release_notes.rst)).

Open:

- [signoff/pending](signoff/pending) is empty.
- The sign-off configurations with the merge order run and the partition
  bench (`71dc30c`) have passed sign-off's function checks only; a full
  `make signoff` of them is still to run (r42 was stopped unfinished).
- Mutant survivors. Partition: 6 (`rtl/measurement_fifo.sv:139`,
  `event_count[0]` inverted in `event_count >= 2'd2`: by reasoning it
  changes nothing, since that comparison of a 2-bit count reads only bit 1;
  sign-off kept it as a survivor), 13 (`prediction_valid` stuck at 1 in the
  prediction load), 26 (`rtl/code_buffer.sv:121` stuck at 0 in lane 0's
  code buffer: set aside by sign-off in r39 as changing only a memory's
  pins while idle, a survivor in r40, where that analysis did not settle
  it), and control mutants 95, 99 and 103 (code buffer). Top: 1 (a code
  buffer shifter bit) and control mutants 92, 101 and 108 (code buffer) and
  104 (the FFT load counter). The second bench answers the top's former
  survivors 5 (the lost flag) and 23 (`REPLAY_START_TIME` bit 16). Neither
  extra bench is written for the survivors above, and both count for
  sign-off of the design but not at a release, where the main bench alone
  binds. The two faults that the merge order and residual forward runs
  catch (the merge's `last_grant` reset inverted, so that it serves fixed
  priority, and the forward register's lane left unloaded) are not in
  sign-off's draw; each was run by hand on a scratch copy of the RTL, at
  `LANES` = 6 and 8.
- The partition is still about twice its planned size (each lane about
  5,600 cells), and the whole design about 1.8 times the statement of
  work's estimate. Hold buffers and delay cells are about 5,500 a partition.
- The memories' timing, power and IR figures rest on a typical-only model.
- The metal-only trial on release 1.2's partition (r38) was judged by
  sign-off's checks on the partition, the top's slack and clock checks with
  the changed partition's views, flat timing, and the top's DRC, LVS and
  macro checks on a top GDS streamed with the changed partition; sign-off's
  DRC deck read 97.0% of the changed shapes' area in 35 draws (four M6
  segments over the polynomial buffer's memory in no draw). Its ECO scripts
  were scratch and are not in the tree; `flow/render_change.py`, which drew
  its pictures, stays in the tree outside the build and CI, and runs at
  commit `d23d07b` on r37's and the trial's GDS. The mend of the record
  path did not use the spares: it is a new layout.

Sign-off is the machine's `signoff` command. Where this README or runs/ give
a figure from the project's own scripts, the run record says which.

## Tools

The project needs the machine's `signoff` command (version 1.6d), which is
its sign-off, and Yosys (with read_slang), OpenROAD, OpenSTA, Verilator,
Icarus Verilog 13, KLayout with its Python module, ImageMagick, Python 3
with NumPy, and g++ with `yosys-config`, which build the flow's own Yosys
pass (`flow/full_adders.cc`). The ASAP7 platform is read from `$FLOW_HOME` and never copied
into the repository.

## Use

    make final-partition views-final-partition final-top   # both levels to GDS
    make signoff            # rebuild, sign off both levels, run every own check
    make handoff            # GDS, LEF, Liberty per corner, netlist, SPEF, SDC
    make -j4 area-report    # cells and area by unit, growth to the routed database
    make proofs             # changed units against release 1.0's RTL
    make digests-partition  # a hash of each stage's result, to compare builds
    make views-corners      # each level's Liberty views faster at FF than TT than SS
    make ci                 # what CI runs (also .ci/run)
    python3 model/make_cases.py   # regenerate tests/cases from the model

`build/` is scratch and may be a link to a cache folder; every stage reruns
when the content of its inputs changes.
