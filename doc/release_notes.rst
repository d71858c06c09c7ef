Carrier tracking engine: release notes
======================================

Release 1.0
-----------

Release 1.0 is the commit that adds these notes. Its RTL, constraints and
scripts are those of commit ``b7fdfb5``; the commits between change only
documents and run records. It is signed off by run r27
(``runs/r25_r27_scan_out_clock_branches.rst``): ``make signoff`` with the
scripts of commit ``b7fdfb5`` gave SIGNOFF PASS for ``tracking_partition``
(28 checks) and ``tracking_engine`` (30 checks), recorded in
``runs/signoff.csv``, and passed every one of the project's own checks:
flat timing across both levels in both modes, the bus plan, the layout
targets, the scan chain check, the shift simulation through every chain,
the four-state reset simulation and the hand-off. ``signoff run
--release`` then passed on both levels on r27's databases
(``tracking_partition``: 29 checks, ``tracking_engine``: 31), and
``signoff/pending`` is empty.

r27's build folder began as a copy of r26's, and so on back to r24, whose
``make signoff`` started in an empty folder. The content stamps kept r24's
partition stages, whose scripts have not changed since, and reran the
partition's views and every top stage with the current scripts. A
``make signoff`` of the release commit from an empty folder was started
but had not finished when this release was made.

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

Main figures of r27
~~~~~~~~~~~~~~~~~~~

=============================== ==========================================
Figure                          r27
=============================== ==========================================
partition sign-off              SIGNOFF PASS, 28 checks; setup +9.5 ps,
                                hold +5.4 ps
top sign-off                    SIGNOFF PASS, 30 checks; setup +18.0 ps,
                                hold +9.4 ps
flat timing                     func: setup +7.5 ps (SS), hold +5.4 ps
                                (FF); scan_shift: hold +9.4 ps (FF)
partition                       147.74 x 164.70 um, 75,399 cells placed,
                                53.5% utilization
top                             654.48 x 167.94 um (3.90:1), 7,663 cells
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
- The worst functional setup path of the top and of flat timing is
  ``scan_out[3]`` (+18.0 ps alone, +7.5 ps flat), where the delay cell
  that gives the shift-mode hold margin takes from the setup budget.
