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

![The die of run r24 with its partitions merged in, M3 and M4 only, drawn from the GDS by flow/render_layout.py](doc/images/top_r24_gds.png)

The specification is in [doc/plan.rst](doc/plan.rst), the ports, registers
and record formats in [doc/interface.rst](doc/interface.rst), the bus plan in
[doc/bus_plan.rst](doc/bus_plan.rst), the review of the plan in
[doc/design_review.rst](doc/design_review.rst) and what the chip must provide
in [doc/integration.rst](doc/integration.rst). Runs and their records are in
[runs/](runs/runs.rst).

## Status

Both levels are **signed off** by `make signoff` in a clean checkout with
an empty build folder (run r24, [record](runs/r24_clean_signoff.rst)), in
two invocations: the first stopped in the top's global route, a top-only
fix was committed, and the second went on from that stage in the same
folder. The partition gave SIGNOFF PASS (28 checks) and the top, with the
partition inside, SIGNOFF PASS (30 checks, levels among them), both with
`signoff run --record` into [runs/signoff.csv](runs/signoff.csv). Among the
checks are slack and hold at every corner in both modes, electrical limits,
clocks, DRC, LVS, static IR drop, power, equivalence, gate-level simulation,
mutants and coverage. The run started at commit `d251e98`; two commits that
change only top scripts (`f590705`, `645f506`) were checked out on the way,
and every stage of both levels ran with the scripts of `645f506` (the record
says where). The RTL is frozen at commit `b1c46f8`.

Of the project's own checks on r24's databases, the layout targets
(utilization 53.5%), the scan chain check, the shift simulation through
every chain of both levels, the four-state reset simulation and the
hand-off pass. Two miss, and the design is therefore **not released**:
flat timing misses scan-shift hold at FF by 0.9 ps on `scan_out[5]` and
`scan_out[7]`, and the bus plan has one channel crossing of 508 off its
layers (it takes M6) and one step of M2 and M3 longer than the plan allows.
Both are listed with their causes in [signoff/pending](signoff/pending).
The figures below come from r24 unless the row names another run.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock | 800 MHz at SS | partition sign-off setup +9.5, hold +5.4 ps; top sign-off +24.9 / +9.0 ps; flat: func setup +13.3 ps at SS, hold +5.4 ps at FF; scan_shift hold at FF -0.9 ps on 2 `scan_out` paths | r24 |
| Sample latency | at most 6 cycles (planned 5) | 5 | bench `+test=workload` |
| Correction latency | at most 16 cycles (planned 12) | 12 | bench `+test=workload` |
| Cycles per 1 ms sub-integration | 512 | 512 | bench `+test=workload` |
| Partition size | about 26,000 cells, LANES 6 to 8 | 63,848 synthesized, 75,399 placed at LANES = 6 | r24 |
| Top size | about 14,000 cells | 6,677 synthesized, 7,654 placed | r24 |
| Whole design | about 118,000 cells | 246,133 over both levels (sign-off's count) | r24 |
| Partition utilization | 54% | 53.5% | r24 (own check) |
| Outline goals | partition 25,500 um2, top 115,000 um2 | 24,333 um2 (147.7 x 164.7 um), 109,913 um2 | r24 |
| Channels | at most 10 um | 8.05 um | r24 (own check) |
| SLVT share | at most 32% | 4.3% partition, 2.9% top, 4.3% over the die | r24 (own check) |
| Outline | about 4:1 | 3.90:1 (654.5 x 167.9 um) | r24 |
| Static IR drop | 0.5% partition, 2.5% top | partition 0.39%; top 1.21% VDD, 0.86% VSS with bump feeds | r24 |
| DRC, LVS | clean | both levels DRC and LVS pass | r24 |
| Clock slew | 60 ps on clock pins (sign-off) | partition 35.9 ps, top 28.0 ps at TT | r24 |
| Clock skew between `clk` and `clk_axi` | balanced | sign-off's register means 326.1 and 323.9 ps at FF (r23: about 39 ps apart) | r24 |
| Router violations, overflow | none | 0 and 0 at both levels | r24 |
| Bus plan | every station, pin and crossing as planned | all but 1 crossing of 508 (r23: 32) | r24 (own check) |
| Power | | 117.1 mW (sign-off's estimate at TT with the workload's activity) | r24 |
| Mutants | 85% of 30, 70% of 20 | partition 27 of 30, 17 of 20; top 28 of 30, 16 of 20 | r24 |
| Coverage | 90% lines and branches | partition 98.5 / 97.6%, top 98.7 / 97.6% | r24 |

## Closed and open

Closed: the specification, reference model and cases; the RTL of both levels
at full size (frozen); the self-checking bench (twelve runs) with mutants and
coverage at both levels in CI; the four-state reset simulation in Icarus (in
CI); constraints of both modes, with partition budgets that compose across
every boundary in all four placements; the flow of both levels from
synthesis to GDS, with the top's own clock branches and `clk_axi` balanced
at SS and FF, the top's stations placed in their thirds of the spine, the
partition's edge pins clear of the top's rails, bump feed points for IR
drop and an ECO stage on the routed database; scan insertion at both levels
with a chain check and a shift simulation (each seen to fail on a broken
copy); the layout targets (utilization 53.5%); the hand-off views
(`make handoff`, in r24); sign-off of both levels from a clean
`make signoff` (r24, two invocations).

Open, each with its row in [signoff/pending](signoff/pending): flat timing's
scan-shift hold at FF (-0.9 ps on 2 `scan_out` paths; r21 -39.5 ps, r23
-2.7 ps), where the next fix, a delay cell on each `scan_out` net in the
top's ECO stage, was not run; and the bus plan's crossing
`u_partition_2/o_meas_data[23]`, which the router takes round a channel
supply via stack on M2 and M6, although its pin keeps clear of the rails. Release 1.0 has not been made: it needs both own checks to pass on
a clean `make signoff` and `signoff run --release` at both levels
([doc/release_notes.rst](doc/release_notes.rst)). The planned partition
size is exceeded by 2.5 times (within sign-off's size check).

Sign-off is the machine's `signoff` command. Where this README or runs/ give
a figure from the project's own scripts, the run record says which.

## Tools

The project needs the machine's `signoff` command (version 1.6d), which is
its sign-off, and Yosys (with read_slang), OpenROAD, OpenSTA, Verilator,
Icarus Verilog 13, KLayout with its Python module, ImageMagick and Python 3
with NumPy. The ASAP7 platform is read from `$FLOW_HOME` and never copied
into the repository.

## Use

    make final-partition views-final-partition final-top   # both levels to GDS
    make signoff            # rebuild, sign off both levels, run every own check
    make handoff            # GDS, LEF, Liberty per corner, netlist, SPEF, SDC
    make ci                 # what CI runs (also .ci/run)
    python3 model/make_cases.py   # regenerate tests/cases from the model

`build/` is scratch and may be a link to a cache folder; every stage reruns
when the content of its inputs changes.
