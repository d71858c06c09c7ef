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

![Routed top of run r11 with the partitions of r10, layers M3 to M7 (the scan top r15 is in runs/)](doc/images/top_r11_gds.png)

The specification is in [doc/plan.rst](doc/plan.rst), the ports, registers
and record formats in [doc/interface.rst](doc/interface.rst), the bus plan in
[doc/bus_plan.rst](doc/bus_plan.rst), the review of the plan in
[doc/design_review.rst](doc/design_review.rst) and what the chip must provide
in [doc/integration.rst](doc/integration.rst). Runs and their records are in
[runs/](runs/runs.rst).

## Status

The design is **not signed off**. The RTL is frozen at commit `b1c46f8`.
Both levels are routed with scan and without router violations: the
partition in r14 and the top in r15. The routed r14 passes 24 sign-off
checks (slack, clocks, DRC, LVS, IR drop, power, equivalence, gate-level
simulation, mutants, coverage among them) and fails electrical on 5 nets'
slew. The top passes every sign-off check that was run on it (22, including
LVS and macros on r14's GDS and IR drop with bump feeds), but it was built on
timing views from r14's clock tree, and its DRC found 142 M7 width markers
on the widened M7 straps; the grid script now keeps them at the deck's 0.64
um at half the pitch, and the top has not been rebuilt with it. Flat timing of the pair passes in functional mode and misses
scan-shift hold at FF by 1.8 ps at the top's `scan_out` ports. No level has a
SIGNOFF PASS yet; every miss is listed in [signoff/pending](signoff/pending).
`make handoff` builds the hand-off views of both levels.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock | 800 MHz at SS | partition: sign-off slack passes (r14; flow's report -4.6 ps SS); top: +36.9 / +11.0 ps (sign-off, estimated views); flat func: +18.3 ps setup SS, +10.4 ps hold FF | r14, r15 |
| Sample latency | at most 6 cycles (planned 5) | 5 | bench `+test=workload` |
| Correction latency | at most 16 cycles (planned 12) | 12 | bench `+test=workload` |
| Cycles per 1 ms sub-integration | 512 | 512 | bench `+test=workload` |
| Partition size | about 26,000 cells, LANES 6 to 8 | 63,848 synthesized, 76,679 placed at LANES = 6 | r12 |
| Top size | about 14,000 cells | 6,677 synthesized, 9,124 placed | r15 |
| Partition utilization | 54% | 54.7% without scan, 58% with scan | r12, r14 |
| Channels | at most 10 um | 8.05 um | r15 (own check) |
| SLVT share | at most 32% | 3.6% partition (r10), 1.8% top (r15), 3.6% over the die (r11) | own check |
| Outline | about 4:1 | 3.91:1 (647.6 x 165.8 um with scan) | r15 floorplan |
| Static IR drop | 0.5% partition, 2.5% top | partition 0.46%; top 2.13% with bump feeds (3.68% on r11's grid) | r12, r15, r13 |
| DRC, LVS | clean | partition 0 and pass (r14); top LVS pass, DRC 142 M7.W.2 markers (r15, grid script since corrected) | r14, r15 |
| Router violations, overflow | none | 0 and 0 at both levels | r14, r15 |
| Mutants | 85% of 30, 70% of 20 | partition 27 of 30, 17 of 20; top 28 of 30, 16 of 20 | bench `limits` |
| Coverage | 90% lines and branches | partition 98.5 / 97.6%, top 98.7 / 97.6% | CI |

## Closed and open

Closed: the specification, reference model and cases; the RTL of both levels
at full size (frozen); the self-checking bench (twelve runs) with mutants and
coverage at both levels in CI; the four-state reset simulation in Icarus (in
CI); constraints of both modes; the flow of both levels from synthesis to GDS,
with the top's own clock branches to the partitions and bump feed points for
IR drop; scan insertion at both levels with a chain check and a shift
simulation (each seen to fail on a broken copy); flat timing across both
levels; own checks of the layout targets and of the bus plan; `make handoff`
and `make signoff`.

Open, each with its row in [signoff/pending](signoff/pending): the scan
partition's slew misses on 5 nets (the ECO round that buffered them made the
detailed router take up the whole block and was stopped) and its 57.6%
utilization, both from the hold repair of the shift paths (over an hour at
global routing, at a 25 ps margin that almost every shift path falls
under); the top rebuilt on the routed r14's views and the corrected M7 straps, with
its DRC and IR drop measured again;
flat timing's scan-shift hold at the top's `scan_out` ports (1.8 ps); the
top's stations, which stay where the placer puts them; the configuration
forward station's shared register; and the planned partition size, which
the design exceeds by 2.5 times (within sign-off's size check).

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
