Carrier tracking engine: release notes
======================================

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
