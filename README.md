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

![The die of run r37 with its partitions merged in, M3 and M4 only, drawn from the GDS by flow/render_layout.py (make layout-picture LAYOUT_RUN=r37)](doc/images/top_r37_gds.png)

The specification is in [doc/plan.rst](doc/plan.rst), the ports, registers
and record formats in [doc/interface.rst](doc/interface.rst), the bus plan in
[doc/bus_plan.rst](doc/bus_plan.rst), the review of the plan in
[doc/design_review.rst](doc/design_review.rst) and what the chip must provide
in [doc/integration.rst](doc/integration.rst). Runs and their records are in
[runs/](runs/runs.rst).

## Status

**Release 1.2** is commit `f4fa66d`, whose RTL, constraints and
scripts are those of commit `c76dbc5` (the commits after it change only
documents, run records and the recorded figures). Both levels are
**signed off** by run r37 ([record](runs/r37_clean_signoff.rst)): `make
signoff` in a clean checkout with an empty build folder gave SIGNOFF PASS
for the partition (28 checks) and for the top with the partition inside
(30 checks), each with `signoff run --record` into
[runs/signoff.csv](runs/signoff.csv); `signoff run --release` on both
levels, in folders of their own, passed (partition 29 checks, top 31;
the top's first attempt was cut off by a session's end and was run again
on the same databases). r37 ran as two invocations of
`make signoff` in one checkout and one folder. The first, of `07d3abf`,
built everything and passed 20 of its 21 steps; the fault step of the
layout target check failed because its fault script could not swap the
dont_touch spare gates (ODB-0368). The fault scripts were fixed in
`c76dbc5`, the checkout moved to it, and the second invocation found every
stage up to date and ran every sign-off and own-check step again: all 21
steps passed (14:18 to 15:25), with the same sign-off figures.
The RTL is frozen at `1733e19` (doc/plan.rst).

Release 1.2 adds spare cells for a later metal-only change and takes out
delay cells, with the same function, clocks, targets and die as 1.1
([release notes](doc/release_notes.rst)): 47 spare groups in the
partition (705 cells, 83.6 um2) and 23 in the top's spine (345 cells,
40.9 um2), each with inverters, NAND, NOR, AOI, OAI, XOR, XNOR, a buffer,
a delay cell, two flops and a tie cell, placed by script, fixed, tied and
checked by `make spare-report`; and hold margins derived from the
measured estimate error (8/5, 8/4 and 12 ps at the partition's tree,
global route and ECO), which cut the partition's hold buffers and delay
cells from 6,235 to 5,500. A metal-only change was tried on r37's
partition (run r38, [record](runs/r38_metal_only_trial.rst)).

**Release 1.1** is commit `e5108f8` (RTL, constraints and scripts of
`68111fd`), signed off by run r34 ([record](runs/r34_clean_signoff.rst)).
**Release 1.0** is commit `6f9f124` (RTL, constraints and scripts of
`b7fdfb5`, RTL frozen at `b1c46f8`), signed off by run r28
([record](runs/r28_clean_signoff.rst)). To build either, check out its
commit and run `make signoff` in an empty build folder.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock | 800 MHz at SS | partition sign-off setup +12.6, hold +8.4 ps; top sign-off +19.0 / +9.7 ps; flat, both modes: setup +0.2 ps at SS (`scan_out[6]`, read only in scan shift), hold +8.8 ps at FF | r37 |
| Sample latency | at most 6 cycles (planned 5) | 5 | bench `+test=workload` (r37) |
| Correction latency | at most 16 cycles (planned 12) | 12 | bench `+test=workload` (r37) |
| Cycles per 1 ms sub-integration | 512 | 512 | bench `+test=workload` (r37) |
| Partition size | about 26,000 cells, LANES 6 to 8; at most 52,000 synthesized | 50,371 synthesized, 65,596 placed at LANES = 6 (64,891 logic and 705 spare cells) | r37 |
| Top size | about 14,000 cells | 6,066 synthesized, 7,947 placed (7,602 logic and 345 spare cells) | r37 |
| Whole design | about 118,000 cells | 207,509 over both levels (sign-off's count) | r37 |
| Spare cells | 16 flops and 30 gates within 30 um of each named unit; a group within 20 um of every logic cell | partition 47 groups (705 cells, 83.6 um2, 0.86% of logic area), top 23 (345 cells, 40.9 um2, 3.58%); at least 17 flops and 97 gates near each unit; farthest cell 17.8 um (partition), 18.7 um (spine) | r37 (`make spare-report`) |
| Partition utilization | 54% | 54.1% (spares included) | r37 (own check) |
| Outline goals | partition 25,500 um2, top 115,000 um2 | 22,487 um2 (142.1 x 158.2 um), 102,045 um2 | r37 |
| Channels | at most 10 um | 8.05 um | r37 (own check) |
| SLVT share | at most 32% | 6.5% partition, 2.5% top, 6.4% over the die | r37 (own check) |
| Outline | about 4:1 | 3.91:1 (632.0 x 161.5 um) | r37 |
| Static IR drop | 0.5% partition, 2.5% top | partition 0.41%; top 1.31% VDD, 0.85% VSS with bump feeds | r37 |
| DRC, LVS | clean | both levels DRC and LVS pass | r37 |
| Clock slew | 60 ps on clock pins (sign-off) | partition 39.2 ps, top 27.6 ps at TT | r37 |
| Clock skew between `clk` and `clk_axi` | balanced | sign-off's port register means 313.1 and 318.2 ps at FF | r37 |
| Skew between partitions | | partition clock pins within 2.0 ps at SS and 5.8 ps at FF | r37 (flat) |
| Router violations, overflow | none | 0 and 0 at both levels | r37 |
| Bus plan | every station, pin and crossing as planned | all; 16 of 508 crossings step on M2 or M3 (at most 0.29 um of 1.0) | r37 (own check) |
| Power | | 115.8 mW, partition 28.28 mW (sign-off's estimate at TT with the workload's activity) | r37 |
| Mutants | 85% of 30, 70% of 20 | partition 27 of 30, 17 of 20; top 28 of 30, 16 of 20 | r37 |
| Coverage | 90% lines and branches | partition 98.5 / 97.6%, top 98.7 / 97.6% | r37 |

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
goal; the proofs of the changed RTL units; spare cells at both levels,
placed by script and checked by `make spare-report` (seen to fail on a
database with one group removed), with the gate after global placement
exempting exactly the spare flops' clock pins (seen to fail on a register
whose clock is cut); hold margins derived from measured estimate error and
from a trial of a metal-only change (r38); sign-off of both levels and
releases 1.0, 1.1 and 1.2 ([doc/release_notes.rst](doc/release_notes.rst)).

Open: [signoff/pending](signoff/pending) is empty. The partition is still
about twice its planned size (each lane about 5,600 cells), and the whole
design about 1.8 times the statement of work's estimate. Hold buffers and
delay cells are 5,500 a partition in release 1.2 (6,235 in 1.1); r35's
smaller margins removed about 1,400 more but left no hold for a later
change. Flat setup at SS is +0.2 ps in release 1.2, at `scan_out[6]` in
functional mode (+8.1 ps in 1.1), a port that is read only in scan shift;
flat timing's port reference lies 18.8 ps before the top's own there
(runs/r37 record). The trial of a metal-only change (r38) was
judged by sign-off's checks on the partition, by the top's slack and
clock checks with the changed partition's views and by flat timing, all
at r37's figures, and by the top's DRC, LVS and macro checks on a top GDS
streamed with the changed partition (all passed). Sign-off's DRC deck reads
a sample of windows: 35 draws on the changed partition, all passing, read
97.0% of the changed shapes' area; four M6 segments over the polynomial
buffer's memory (0.29 um2) lie in no draw's windows, and only the routing
check, which reads the whole die, has judged them.
`make views-corners` (each level's views faster at FF than TT than SS, with
its fault case) was added after release 1.2 and ran on r37's views; it is
a step of the next `make signoff`, not of r37's.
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
    make views-corners      # each level's Liberty views faster at FF than TT than SS
    make ci                 # what CI runs (also .ci/run)
    python3 model/make_cases.py   # regenerate tests/cases from the model

`build/` is scratch and may be a link to a cache folder; every stage reruns
when the content of its inputs changes.
