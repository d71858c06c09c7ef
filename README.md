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

![The die of run r28 with its partitions merged in, M3 and M4 only, drawn from the GDS by flow/render_layout.py (make layout-picture LAYOUT_RUN=r28)](doc/images/top_r28_gds.png)

The specification is in [doc/plan.rst](doc/plan.rst), the ports, registers
and record formats in [doc/interface.rst](doc/interface.rst), the bus plan in
[doc/bus_plan.rst](doc/bus_plan.rst), the review of the plan in
[doc/design_review.rst](doc/design_review.rst) and what the chip must provide
in [doc/integration.rst](doc/integration.rst). Runs and their records are in
[runs/](runs/runs.rst).

## Status

**Release 1.0** is commit `6f9f124`, whose RTL, constraints and scripts
are those of commit `b7fdfb5` (the commits between change only documents
and run records). Both levels are **signed off** by run r28
([record](runs/r28_clean_signoff.rst)): one `make signoff` of commit
`b7fdfb5` in a clean checkout with an empty build folder gave SIGNOFF
PASS for the partition (28 checks) and for the top with the partition
inside (30 checks, levels among them), each with `signoff run --record`
into [runs/signoff.csv](runs/signoff.csv), and passed every one of the
project's own checks: flat timing across both levels, the bus plan, the
layout targets (utilization 53.5%), the scan chain check, the shift
simulation through every chain of both levels, the four-state reset
simulation and the hand-off. Among sign-off's checks are slack and hold at
every corner in both modes, electrical limits, clocks, DRC, LVS, static IR
drop, power, equivalence, gate-level simulation, mutants and coverage. The
RTL of release 1.0 is frozen at commit `b1c46f8`; the current RTL is frozen at
`1733e19` (doc/plan.rst).

r28 ran as two invocations of `make signoff` in the same folder, since the
first was ended by a machine stop during the partition's detailed route;
the second found every finished stage up to date and began that route
again. `signoff run --release` then passed on both levels on r28's
databases (29 and 31 checks). Commit `41f8255` later changed the top's
clock branch step (r29, r30: partition clock pins within 0.9 ps at SS and
6.9 ps at FF, signed off by r30). The table below is still release 1.0's,
from r28.

**Work after release 1.0: area recovery, not yet released.** The partition
synthesized to 63,848 cells against the specification's ceiling of 52,000.
Commits since `8d4089a` recover area in synthesis and in two RTL units
(each proved equal to release 1.0's RTL at its ports, `make proofs`), make
the builds repeatable, and add `make area-report`:

- Run r31 ([record](runs/r31_repeatability.rst)) found why two builds of
  the same scripts differed: OpenROAD's `optimize_mirroring` follows an
  address-hashed order. It is out of the flow, the stamps hold the thread
  counts, and two builds in empty folders then hashed the same at every
  stage through the ECO, which changed the same 83 cells in both (r32).
- Run r32 ([record](runs/r32_area_recovery.rst)), one `make signoff` of
  `d0aba0e` in an empty folder, signed off the partition at 50,371
  synthesized cells (SIGNOFF PASS, 28 checks, setup +23.9 ps, hold +8.9 ps,
  goal on `synth_cells` met, 28.28 mW against 28.60 in r30). Its top
  missed setup by 427 ps, because the full adder cells and Brent-Kung carry
  networks that serve the partition lengthened the drift filter's paths;
  the top keeps Kogge-Stone and no adder cells (`a0a4570`).
- Run r33 ([record](runs/r33_top_on_r32.rst)) took the top with these
  settings to GDS on r32's partition: flat timing passes both modes (setup
  +23.7 ps at SS, hold +9.2 ps at FF), and the top's sign-off passes 28
  checks, all but the three tied to its die's bump file and recorded
  figures (the scratch die is r32's). Power 115.8 mW (r30: 117.1); 207,509
  cells over both levels (r30: 246,133).
- The partition's core is sized again for the growth that r32 measured, and
  the bump feed points for the die that follows are committed
  (`b0284d3`). Release 1.1 waits for one `make signoff` of these scripts
  (`68111fd`) in an empty folder (run r34, not finished).

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock | 800 MHz at SS | partition sign-off setup +5.9, hold +6.1 ps; top sign-off +11.6 / +9.3 ps; flat, both modes: setup +4.2 ps at SS, hold +6.1 ps at FF | r28 |
| Sample latency | at most 6 cycles (planned 5) | 5 | bench `+test=workload` |
| Correction latency | at most 16 cycles (planned 12) | 12 | bench `+test=workload` |
| Cycles per 1 ms sub-integration | 512 | 512 | bench `+test=workload` |
| Partition size | about 26,000 cells, LANES 6 to 8 | 63,848 synthesized, 75,370 placed at LANES = 6 | r28 |
| Top size | about 14,000 cells | 6,677 synthesized, 7,627 placed | r28 |
| Whole design | about 118,000 cells | 246,133 over both levels (sign-off's count) | r28 |
| Partition utilization | 54% | 53.5% | r28 (own check) |
| Outline goals | partition 25,500 um2, top 115,000 um2 | 24,333 um2 (147.7 x 164.7 um), 109,913 um2 | r28 |
| Channels | at most 10 um | 8.05 um | r28 (own check) |
| SLVT share | at most 32% | 4.3% partition, 3.0% top, 4.3% over the die | r28 (own check) |
| Outline | about 4:1 | 3.90:1 (654.5 x 167.9 um) | r28 |
| Static IR drop | 0.5% partition, 2.5% top | partition 0.39%; top 1.21% VDD, 0.86% VSS with bump feeds | r28 |
| DRC, LVS | clean | both levels DRC and LVS pass | r28 |
| Clock slew | 60 ps on clock pins (sign-off) | partition 36.5 ps, top 31.1 ps at TT | r28 |
| Clock skew between `clk` and `clk_axi` | balanced | sign-off's register means 325.6 and 329.0 ps at FF | r28 |
| Skew between partitions | | outer partitions' clock pins 29 ps before the inner ones at SS, 7 ps at FF; with `41f8255`'s branch step, pins within 0.9 ps at SS and 6.9 ps at FF | r28 (flat); r30 (flat) |
| Router violations, overflow | none | 0 and 0 at both levels | r28 |
| Bus plan | every station, pin and crossing as planned | all; 2 of 508 crossings step on M3 (at most 0.72 um of 1.0) | r28 (own check) |
| Power | | 117.1 mW (sign-off's estimate at TT with the workload's activity) | r28 |
| Mutants | 85% of 30, 70% of 20 | partition 27 of 30, 17 of 20; top 28 of 30, 16 of 20 | r28 |
| Coverage | 90% lines and branches | partition 98.5 / 97.6%, top 98.7 / 97.6% | r28 |

## Closed and open

Closed: the specification, reference model and cases; the RTL of both levels
at full size (frozen); the self-checking bench (twelve runs) with mutants and
coverage at both levels in CI; the four-state reset simulation in Icarus (in
CI); constraints of both modes, with partition budgets that compose across
every boundary in all four placements; the flow of both levels from
synthesis to GDS, with the top's own clock branches (the outer ones guided
over the inner partitions on M6), `clk_axi` balanced at SS and FF, the
top's stations placed in their thirds of the spine, the partition's edge
pins clear of the top's rails, bump feed points for IR drop and an ECO
stage on the routed database that also sizes a delay cell on each
`scan_out`; scan insertion at both levels with a chain check and a shift
simulation (each seen to fail on a broken copy); the layout targets
(utilization 53.5%); flat timing and the bus plan; the hand-off views
(`make handoff`, in r28); sign-off of both levels and release 1.0
([doc/release_notes.rst](doc/release_notes.rst)).

Open: [signoff/pending](signoff/pending) is empty. Release 1.1 (the area
recovery) is not declared: the current scripts have not yet had their own
clean `make signoff`, and the top with them has been routed only on r32's
partition (run r33). In release 1.0 (r28) the outer partitions are clocked
29 ps before the inner ones at SS; commit `41f8255` closes that gap at SS
(r30), and 6.9 ps remain at FF, since trim buffers and the crossing wire
scale differently from SS to FF. The partition is
about twice its planned size at 50,371 cells (within the specification's
52,000), since each lane is about 5,600 cells, and the memories' timing,
power and IR figures rest on a typical-only model.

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
    make ci                 # what CI runs (also .ci/run)
    python3 model/make_cases.py   # regenerate tests/cases from the model

`build/` is scratch and may be a link to a cache folder; every stage reruns
when the content of its inputs changes.
