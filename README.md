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

![The die of run r34 with its partitions merged in, M3 and M4 only, drawn from the GDS by flow/render_layout.py (make layout-picture LAYOUT_RUN=r34)](doc/images/top_r34_gds.png)

The specification is in [doc/plan.rst](doc/plan.rst), the ports, registers
and record formats in [doc/interface.rst](doc/interface.rst), the bus plan in
[doc/bus_plan.rst](doc/bus_plan.rst), the review of the plan in
[doc/design_review.rst](doc/design_review.rst) and what the chip must provide
in [doc/integration.rst](doc/integration.rst). Runs and their records are in
[runs/](runs/runs.rst).

## Status

**Release 1.1** is commit `e5108f8`, whose RTL, constraints and
scripts are those of commit `68111fd` (the commits between change only
documents, run records and the recorded figures). Both levels are **signed
off** by run r34 ([record](runs/r34_clean_signoff.rst)): one `make signoff`
of `68111fd` in a clean checkout with an empty build folder gave SIGNOFF
PASS for the partition (28 checks, its goal of at most 52,000 synthesized
cells among them) and for the top with the partition inside (30 checks,
levels among them), each with `signoff run --record` into
[runs/signoff.csv](runs/signoff.csv), and passed every one of the
project's own checks: flat timing across both levels, compared with each
level's sign-off, the bus plan, the layout targets (utilization 54.1%), the
scan chain check, the shift simulation through every chain of both levels,
the four-state reset simulation and the hand-off. Among sign-off's checks
are slack and hold at every corner in both modes, electrical limits,
clocks, DRC, LVS, static IR drop, power, equivalence, gate-level
simulation, mutants and coverage. `signoff run --release` then passed on
both levels on r34's databases (29 and 31 checks). r34 ran as two invocations of `make
signoff` in the same folder, since a machine stop ended the first after
the partition had reached GDS; the second found every finished stage up to
date and reran the top from its clock tree stage. The RTL is frozen at `1733e19` (doc/plan.rst).

Release 1.1 recovers area against release 1.0 without a change of
function, clock or target ([release notes](doc/release_notes.rst)): the
partition synthesizes to 50,371 cells (1.0: 63,848) and the design to
207,509 over both levels as sign-off counts them (1.0: 246,133), the die is
632.02 x 161.46 um (1.0: 654.48 x 167.94 um), and the power at TT with the
workload's activity is 115.7 mW (1.0: 117.1 mW). The recovery is in
synthesis (adder architecture by level, the kit's full adder cells in the
partition through the flow's own Yosys pass `flow/full_adders.cc`, no ABC
fanout buffers) and in two RTL units proved equal to release 1.0's RTL at
their ports (`make proofs`). Builds of the same scripts are now repeatable
(run r31), `make area-report` gives cells and area by unit and the growth
to the routed database, and the top's clock branch step of `41f8255` (r29,
r30) is in.

**Release 1.0** is commit `6f9f124` (RTL, constraints and scripts of
`b7fdfb5`, RTL frozen at `b1c46f8`), signed off by run r28
([record](runs/r28_clean_signoff.rst)). To build it, check out `6f9f124`
and run `make signoff` in an empty build folder.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock | 800 MHz at SS | partition sign-off setup +11.5, hold +9.3 ps; top sign-off +24.1 / +9.0 ps; flat, both modes: setup +8.1 ps at SS, hold +9.0 ps at FF | r34 |
| Sample latency | at most 6 cycles (planned 5) | 5 | bench `+test=workload` (r34) |
| Correction latency | at most 16 cycles (planned 12) | 12 | bench `+test=workload` (r34) |
| Cycles per 1 ms sub-integration | 512 | 512 | bench `+test=workload` (r34) |
| Partition size | about 26,000 cells, LANES 6 to 8; at most 52,000 synthesized | 50,371 synthesized, 65,635 placed at LANES = 6 | r34 |
| Top size | about 14,000 cells | 6,066 synthesized, 7,575 placed | r34 |
| Whole design | about 118,000 cells | 207,509 over both levels (sign-off's count) | r34 |
| Partition utilization | 54% | 54.1% | r34 (own check) |
| Outline goals | partition 25,500 um2, top 115,000 um2 | 22,487 um2 (142.1 x 158.2 um), 102,045 um2 | r34 |
| Channels | at most 10 um | 8.05 um | r34 (own check) |
| SLVT share | at most 32% | 6.5% partition, 2.7% top, 6.4% over the die | r34 (own check) |
| Outline | about 4:1 | 3.91:1 (632.0 x 161.5 um) | r34 |
| Static IR drop | 0.5% partition, 2.5% top | partition 0.41%; top 1.31% VDD, 0.85% VSS with bump feeds | r34 |
| DRC, LVS | clean | both levels DRC and LVS pass | r34 |
| Clock slew | 60 ps on clock pins (sign-off) | partition 40.3 ps, top 30.0 ps at TT | r34 |
| Clock skew between `clk` and `clk_axi` | balanced | sign-off's port register means 311.6 and 318.9 ps at FF | r34 |
| Skew between partitions | | partition clock pins within 2.0 ps at SS and 5.7 ps at FF | r34 (flat) |
| Router violations, overflow | none | 0 and 0 at both levels | r34 |
| Bus plan | every station, pin and crossing as planned | all; 16 of 508 crossings step on M2 or M3 (at most 0.29 um of 1.0) | r34 (own check) |
| Power | | 115.7 mW (sign-off's estimate at TT with the workload's activity) | r34 |
| Mutants | 85% of 30, 70% of 20 | partition 28 of 30, 17 of 20; top 28 of 30, 16 of 20 | r34 |
| Coverage | 90% lines and branches | partition 98.5 / 97.6%, top 98.7 / 97.6% | r34 |

## Closed and open

Closed: the specification, reference model and cases; the RTL of both levels
at full size (frozen); the self-checking bench (twelve runs) with mutants and
coverage at both levels in CI; the four-state reset simulation in Icarus (in
CI); constraints of both modes, with partition budgets that compose across
every boundary in all four placements; the flow of both levels from
synthesis to GDS, with the top's own clock branches (the outer ones guided
over the inner partitions on M6 and trimmed at SS and FF), `clk_axi`
balanced at SS and FF, the top's stations placed in their thirds of the
spine, the partition's edge pins clear of the top's rails, bump feed points
for IR drop and an ECO stage on the routed database that also sizes a delay
cell on each `scan_out`; scan insertion at both levels with a chain check
and a shift simulation (each seen to fail on a broken copy); the layout
targets (utilization 54.1%); flat timing, compared with each level's
sign-off, and the bus plan; the hand-off views (`make handoff`, in r34);
repeatable builds (r31, r32); the area report and the partition's
synthesized cells within the specification's 52,000, held by a sign-off
goal; the proofs of the changed RTL units; sign-off of both levels and
releases 1.0 and 1.1 ([doc/release_notes.rst](doc/release_notes.rst)).

Open: [signoff/pending](signoff/pending) is empty. The partition is still
about twice its planned size (each lane about 5,600 cells), and the whole
design about 1.8 times the statement of work's estimate. Of the growth from
synthesis to the routed database, the hold buffers and delay cells (6,244
a partition in r34) were not reduced in release 1.1. Run r35
([record](runs/r35_hold_margins.rst)) cut the hold margins to the error
that it measured between the estimates and extraction, and removed 2,125
delay cells a partition (2.2% of its routed logic area) with flat timing
met in both modes, but left only 0.9 ps of hold and 4.8 ps of setup; those
margins are not in the released scripts.
The memories' timing, power and IR figures rest on a typical-only model.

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
