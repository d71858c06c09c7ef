Carrier tracking engine: release notes
======================================

Known faults of release 1.2
---------------------------

Both are in the partition's measurement record path, and both are mended
in the RTL frozen at ``e5a6513``, which no release holds yet (README,
Status).

- A host correction's RATE_LOAD record can be dropped while ``meas_ready``
  stays high. The partition's FIFO let correlation records take its last
  entries, so an EPOCH, RESIDUAL or RATE_LOAD record written during the
  record burst after an epoch word could find it full. Host corrections
  that load during that burst lose their RATE_LOAD record in some or all
  partitions, with ``DROP_COUNT`` raised and bit 60 on the next record.
  The mend lets correlation records in only while three entries are free.
- The partition's ``o_meas_ready`` is high during its reset, so a record
  offered to a partition in reset is taken and lost. In the assembled
  engine both partitions of a pair leave reset in the same cycle and the
  outer one offers nothing then, so this shows only at the hardened
  partition's own ports. The mend holds the records skid station's ready
  low in reset.

Release 1.2
-----------

Release 1.2 is commit ``f4fa66d``. Its RTL, constraints and scripts are
those of commit ``c76dbc5``; the commits after it change only documents,
run records and the recorded figures. It is signed off by run r37
(``runs/r37_clean_signoff.rst``): ``make signoff`` in a clean checkout with
an empty build folder gave SIGNOFF PASS for ``tracking_partition`` (28
checks) and ``tracking_engine`` (30 checks), recorded in
``runs/signoff.csv``. r37 ran as two invocations in one checkout and
folder. The first, of ``07d3abf``, built both levels and passed 20 of its
21 steps; the fault step of the layout target check failed, because its
fault script tried to swap the dont_touch spare gates to SLVT and
OpenROAD refused (ODB-0368) before the fault was judged. ``c76dbc5`` makes
both fault scripts skip dont_touch cells, and changes no stage of the
flow. The second invocation, of ``c76dbc5``, found every stage up to date
and ran every sign-off and own-check step again: all 21 steps passed, with
the same sign-off figures.
``signoff run --release`` passed on both levels: the partition with 29
checks and the top with 31. The top's first attempt was cut off by the
end of a session after 26 passed checks and was run again on the same
databases. ``signoff/pending`` is empty.

The function, the ports, the registers, the record formats, the clocks,
the die and every target are those of release 1.1, and the RTL is still
frozen at ``1733e19``. The bench and its cases are unchanged.

What changed against 1.1
~~~~~~~~~~~~~~~~~~~~~~~~

Spare cells. Each level holds groups of spare cells for a later
metal-only change (doc/plan.rst, `Spare cells`): two inverters, two
NAND2, two NOR2, an AOI21, an OAI21, an XOR2, an XNOR2, a buffer, a
``HB1xp67`` delay cell, two non-scan flops and a tie cell, 1.78 um2 a
group. ``flow/spares.tcl`` places them after the scan stitch on a grid, to
cover every logic cell within 20 um, and beside the configuration
endpoint, the measurement FIFO, the register block and the drift
estimator until each has 16 spare flops and 30 spare gates within 30 um.
They are FIRM, their inputs tied to their group's tie cell, the gates and
the tie dont_touch, the flops off the clock tree and the scan chains.
``make spare-report`` checks both levels (and fails on a database with one
group removed, in CI); the gate after global placement exempts exactly the
spare flops' clock pins and still fails on an ordinary register whose
clock is cut (``make check-fault``, in CI). The partition holds 47 groups
(705 cells, 83.6 um2), the top 23 (345 cells, 40.9 um2).

Hold margins. The partition repairs hold with 8 ps after the tree (5 ps
on shift paths), 8/4 ps on the global routes and 12 ps at the ECO, in
place of 15/10, 25/10 and 10 ps: the first two from the estimate error
that r35 measured, the ECO's so that the routed base keeps a metal-only
change's cost and a reroute's loss (doc/plan.rst, `Repair margins`). The
top keeps release 1.1's margins.

=============================== ===================== =====================
Figure                          1.1 (r34)             1.2 (r37)
=============================== ===================== =====================
partition synthesized cells     50,371                50,371
partition logic cells, routed   65,635                64,891
partition logic area, routed    9,817.5 um2           9,742.0 um2
hold buffers and delay cells    6,235 (636.3 um2)     5,500 (561.1 um2)
spare cells, partition / top    none                  705 / 345
                                                      (83.6 / 40.9 um2)
partition utilization           54.1%                 54.1%
partition sign-off              setup +11.5, hold     setup +12.6, hold
                                +9.3 ps               +8.4 ps
top sign-off                    setup +24.1, hold     setup +19.0, hold
                                +9.0 ps               +9.7 ps
flat timing                     setup +8.1 ps (SS),   setup +0.2 ps (SS),
                                hold +9.0 ps (FF)     hold +8.8 ps (FF)
power, partition (TT)           28.26 mW              28.28 mW
power, top (TT)                 115.7 mW              115.8 mW
static IR drop                  partition 0.41%;      partition 0.41%;
                                top 1.31% / 0.85%     top 1.31% / 0.85%
SLVT over the die               6.4%                  6.4%
=============================== ===================== =====================

Power is sign-off's figure at TT with the activity of the bench's workload
run, the same run for both releases.

Trial of a metal-only change
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Run r38 (``runs/r38_metal_only_trial.rst``) changed r37's routed
partition by metal alone: a status bit of the configuration endpoint
inverted through a spare inverter, and a new register bit made from a
spare flop, an inverter and, from the second trial on, the group's delay
cell, clocked from the response register's own ungated leaf. Eight nets
were routed again with every other wire, the fill and every cell where
they were. The first trial, without the delay cell, missed hold by 4.1 ps
at the new flop, and the second's routing check found one M3 corner
spacing marker that the router had not judged against the held wiring.
The third routed again with that neighbour as an obstruction, and
sign-off's ``[frozen]`` (base layers, placement, pins, outline),
placement, slack (setup +12.6 ps, hold +8.4 ps, as the base), clock,
routing, equivalence against the patched RTL's netlist, DRC and LVS
checks passed. Flat timing with the changed partition in all four
placements read r37's figures (setup +0.2 ps, hold +8.8 ps), and so did
the top's slack check with the changed partition's views (+19.0 /
+9.7 ps). The top's DRC, LVS and macro checks passed on a top GDS streamed
with the changed partition. Sign-off's DRC deck reads a sample of windows;
35 draws on the changed partition passed and read 97.0% of the changed
shapes' area, all but four M6 segments over a memory. The plan's
steps for a change cover all three findings and the extraction settings
that the trial's own timing first missed.

Known limitations and estimates
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The limitations of release 1.1 stand, with these changes and additions:

- Flat setup at SS is +0.2 ps, at ``scan_out[6]`` in functional mode; the
  top alone reads +19.0 ps there. The path starts at the ``clk_axi``
  lockup latch that ends chain 6 (open from ``clk_axi``'s falling edge)
  and holds a 113 ps ``HB4xp67`` that hold repair put in for scan shift.
  Its budget counts from ``clk``'s falling edge at the reference register:
  the top alone takes a top register (608.5 ps of insertion at SS), and
  flat timing the mean over both levels, a partition register at
  589.7 ps, so the required time is 18.8 ps earlier. The port is read
  only in scan shift, where this path has 4,041 ps of setup slack.
- Hold buffers and delay cells are 5,500 a partition; r35's margins
  (ECO 4 ps) removed about 1,400 more but left no hold for a later
  change.
- A used spare flop is on no scan chain: its bit is neither loaded nor
  observed in shift.
- The partition clock pins differ by 5.8 ps at FF (outer pins later).

Release 1.1
-----------

Release 1.1 is commit ``e5108f8``. Its RTL, constraints and scripts
are those of commit ``68111fd``; the commits between change only
documents, run records and the recorded figures. It is signed off by run
r34 (``runs/r34_clean_signoff.rst``): ``make signoff`` of ``68111fd`` in a
clean checkout with an empty build folder gave SIGNOFF PASS for
``tracking_partition`` (28 checks) and ``tracking_engine`` (30 checks),
recorded in ``runs/signoff.csv``, and passed every one of the project's own
checks. r34 ran as two invocations in the same folder, since a machine stop
ended the first after the partition had reached GDS; the second reran the
top from its clock tree stage. ``signoff run --release`` then passed on
both levels on r34's databases (``tracking_partition``: 29
checks, ``tracking_engine``: 31), and ``signoff/pending`` is empty.

The function, the ports, the registers, the record formats, the clocks and
every target are those of release 1.0. The bench and its cases are
unchanged.

What changed against 1.0
~~~~~~~~~~~~~~~~~~~~~~~~

Area. Synthesis picks the adder architecture by level: Brent-Kung carry
networks in the partition, whose adders have slack, and Kogge-Stone in the
top, where the drift filter's paths need it. The partition's full adders
are mapped to the kit's ``FAx1`` cell by the flow's own Yosys pass
(``flow/full_adders.cc``), which picks each adder's input polarity to
absorb inverters. ABC's fanout buffers are removed after mapping, and ABC
maps twice. In the RTL, the code buffer's slot B and the correlator's dump
registers hold their words inverted, which removes the inverters between
those flops. Both units are proved equal to release 1.0's RTL at their
ports (``make proofs``, with a broken copy that must fail,
``make proofs-fault``). The RTL freeze moved from ``b1c46f8`` to
``1733e19``. Sign-off now holds the partition's synthesized cells to the
specification's 52,000 as a goal.

Outline. The partition's core is sized with a growth allowance of 22%
from synthesis to the routed database, against the 20.5% that r32
measured, and the top's die follows.
The bump feed points for the new die are regenerated and committed.

Clock. The top's clock branch step of ``41f8255`` prices the branches that
cross the inner partitions as routed on M6 and trims them at SS and FF
together. The four partition clock pins now lie within 2.0 ps at SS and
5.7 ps at FF (1.0: 30.2 and 7.7 ps).

Flow. ``optimize_mirroring`` is out of the placement and clock tree
stages, since its result followed an address-dependent order, and the
thread counts are part of every stage's stamp. Two builds in empty folders
then matched by hash at every stage through the ECO (runs r31 and r32).
``make signoff`` runs flat timing after both sign-off runs, so that its
comparison with each level alone always has both reports. ``make
area-report`` gives cells and area by unit and the growth by class.

=============================== ===================== =====================
Figure                          1.0 (r28)             1.1 (r34)
=============================== ===================== =====================
partition synthesized cells     63,848                50,371
partition logic cells placed    75,370                65,635
partition cell area, routed     10,655 um2            9,818 um2
partition die                   147.74 x 164.70 um    142.13 x 158.22 um
partition utilization           53.5%                 54.1%
top synthesized cells           6,677                 6,066
top die                         654.48 x 167.94 um    632.02 x 161.46 um
                                (3.90:1)              (3.91:1)
cells over both levels          246,133               207,509
partition sign-off              setup +5.9, hold +6.1 setup +11.5, hold
                                ps                    +9.3 ps
top sign-off                    setup +11.6, hold     setup +24.1, hold
                                +9.3 ps               +9.0 ps
flat timing                     setup +4.2 ps (SS),   setup +8.1 ps (SS),
                                hold +6.1 ps (FF)     hold +9.0 ps (FF)
partition clock pin spread      30.2 / 7.7 ps         2.0 / 5.7 ps (SS / FF)
static IR drop                  partition 0.39%;      partition 0.41%;
                                top 1.21% / 0.86%     top 1.31% / 0.85%
power, partition (TT)           28.60 mW (r30)        28.26 mW
power, top (TT)                 117.1 mW              115.7 mW
SLVT over the die               4.3%                  6.4%
=============================== ===================== =====================

Power is sign-off's figure at TT with the activity of the bench's workload
run, the same run for both releases. Of the partition's 28.26 mW, the
three memories take 18.65 mW in both releases, as their typical-only model
and the 2.5 mW a memory that the specification takes state, so the logic's
share fell from 9.95 mW (r30) to 9.61 mW.

What the release holds
~~~~~~~~~~~~~~~~~~~~~~

The same as release 1.0 below, with the RTL frozen at ``1733e19``, the
proofs (``checks/unit_equiv.tcl``, ``checks/proofs.mk``), the area report
(``checks/area_*.tcl``, ``checks/area_report.mk``) and the flow's Yosys
pass (``flow/full_adders.cc``, built by ``yosys-config`` into the build
folder). The hand-off views were built by r34's ``make signoff``.

Known limitations and estimates
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- The memories have a typical Liberty view only, used at every corner with
  10% derates, and no layout: every figure through a memory is an
  estimate, and they are black boxes in DRC and LVS.
- The design holds about 1.8 times the cells that the statement of work
  estimates (207,509 against about 118,000), because one lane is about
  5,600 cells at the smallest accepted ``LANES``. The partition's
  synthesized cells are within the specification's 52,000.
- The growth from synthesis to the routed database was not reduced: hold
  buffers and delay cells are about 6,300 a partition (r32), 2,330 of them
  on scan inputs, where a scan order by clock arrival or smaller hold
  margins would be the next step.
- The FFT engine's point registers keep the inverters between their flops
  (896 in r32's area report).
- Power is sign-off's estimate at TT with the workload's activity. No
  dynamic IR drop, electromigration, signal-integrity or ATPG run was made.
- The partition clock pins differ by 5.7 ps at FF (outer pins later),
  since the trim buffers and the crossing wire scale differently from SS
  to FF. Flat timing passes with this skew.
- The delay cell on each ``scan_out`` that gives the shift-mode hold
  margin takes from that output's functional setup budget: the worst port
  is ``scan_out[3]`` at +24.1 ps in sign-off and +8.1 ps in flat timing.

Release 1.0
-----------

Release 1.0 is commit ``6f9f124``. Its RTL, constraints and scripts are
those of commit ``b7fdfb5``; the commits between change only documents and
run records. It is signed off by run r28 (``runs/r28_clean_signoff.rst``):
``make signoff`` of commit ``b7fdfb5`` in a clean checkout with an empty
build folder gave SIGNOFF PASS for ``tracking_partition`` (28 checks) and
``tracking_engine`` (30 checks), recorded in ``runs/signoff.csv``, and
passed every one of the project's own checks: flat timing across both
levels in both modes, the bus plan, the layout targets, the scan chain
check, the shift simulation through every chain, the four-state reset
simulation and the hand-off. r28 ran as two invocations in the same
folder, since a machine stop ended the first in the partition's detailed
route; the second reran that route and everything after it.

``signoff run --release`` then passed on both levels on r28's databases
(``tracking_partition``: 29 checks, ``tracking_engine``: 31), as it had
on those of r27, and ``signoff/pending`` is empty.

What the release holds
~~~~~~~~~~~~~~~~~~~~~~

- The RTL of both levels (``rtl/``), frozen at ``b1c46f8``: the top level
  ``tracking_engine`` and the hardened partition ``tracking_partition``
  with ``LANES`` = 6, placed four times.
- The specification (``doc/plan.rst``), the interface
  (``doc/interface.rst``), the bus plan (``doc/bus_plan.rst``), the review
  of the plan (``doc/design_review.rst``) and the integration notes
  (``doc/integration.rst``).
- The constraints of both modes at both levels (``constraints/``).
- The flow from synthesis to GDS (``flow/``, ``Makefile``), the project's
  own checks (``checks/``), the bench and its cases (``tb/``, ``tests/``,
  ``model/``) and sign-off's configuration (``signoff/``).
- The hand-off views, built by ``make handoff`` from the signed-off
  databases into ``build/handoff/`` and not committed: GDS, LEF, Liberty at
  SS, TT and FF, netlists, SPEF, SDCs, the port budget table and the bus
  plan of both levels (``doc/integration.rst``).

Main figures of r28
~~~~~~~~~~~~~~~~~~~

=============================== ==========================================
Figure                          r28
=============================== ==========================================
partition sign-off              SIGNOFF PASS, 28 checks; setup +5.9 ps,
                                hold +6.1 ps
top sign-off                    SIGNOFF PASS, 30 checks; setup +11.6 ps,
                                hold +9.3 ps
flat timing                     func: setup +4.2 ps (SS), hold +6.1 ps
                                (FF); scan_shift: hold +8.3 ps (FF)
partition                       147.74 x 164.70 um, 75,370 cells placed,
                                53.5% utilization
top                             654.48 x 167.94 um (3.90:1), 7,627 cells
                                placed
cells over both levels          246,133 (sign-off's count)
static IR drop                  partition 0.39%; top 1.21% VDD, 0.86% VSS
power                           117.1 mW at TT with the workload's activity
bus plan                        every station, pin and crossing as planned
=============================== ==========================================

Known limitations and estimates
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- The memories have a typical Liberty view only, used at every corner with
  10% derates, and no layout: every figure through a memory is an
  estimate, and they are black boxes in DRC and LVS.
- The design holds about twice the cells that the statement of work
  estimates, because one lane is about 6,200 cells at the smallest
  accepted ``LANES``.
- Power is sign-off's estimate at TT with the workload's activity. No
  dynamic IR drop, electromigration, signal-integrity or ATPG run was made.
- The outer partitions' clock pins are reached 29 ps (SS) and 7 ps (FF)
  before the inner ones', because the clock tree stage prices the branches
  that cross the inner partitions as M5 wire and they are routed on M6.
  Flat timing passes with this skew.
- The delay cell on each ``scan_out`` that gives the shift-mode hold
  margin takes from that output's functional setup budget: the top's worst
  output path is ``scan_out[6]`` at +16.8 ps (SS).
- Repeated builds of the same scripts at the same thread counts are close
  but not identical (r28 against r24: one cell more mirrored in the clock
  tree stage's detailed placement), so slack can differ by a few ps from
  one build to the next.
