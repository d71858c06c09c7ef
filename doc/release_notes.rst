Carrier tracking engine: release notes
======================================

Release 1.0: not made
---------------------

Release 1.0 follows a clean ``make signoff`` of the release commit that
gives SIGNOFF PASS at both levels and passes every one of the project's own
checks, and ``signoff run --release`` passing on both levels. The latest
such run, r24 (``runs/r24_clean_signoff.rst``, scripts of commit
``645f506``), gave SIGNOFF PASS at both levels but failed two own checks,
so no release has been made and ``signoff run --release`` was not run:

- Flat timing misses scan-shift hold at FF by 0.9 ps on ``scan_out[5]``
  and by 0.1 ps on ``scan_out[7]``. Three changes have narrowed it: a
  flow-only hold bound on ``scan_out`` (r21: -39.5 ps), a second bound
  against ``clk_axi``'s falling edge with an ECO (r23: -2.7 ps), and
  ``clk_axi`` balanced at SS and FF (r24: -0.9 ps). The flow's hold repair
  stops on these paths (RSZ-0064); one delay cell on each ``scan_out`` net
  in the top's ECO stage is the fix not yet run.
- The bus plan check fails on one of the 508 channel crossings
  (``u_partition_2/o_meas_data[23]`` routed through M6) and one step of
  1.74 um on M2 and M3, against 32 crossings in r23. The pins now keep
  clear of the top's rails; this one crossing has not been traced.

What a release will hold
~~~~~~~~~~~~~~~~~~~~~~~~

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

Main figures of r24
~~~~~~~~~~~~~~~~~~~

=============================== ==========================================
Figure                          r24
=============================== ==========================================
partition sign-off              SIGNOFF PASS, 28 checks; setup +9.5 ps,
                                hold +5.4 ps
top sign-off                    SIGNOFF PASS, 30 checks; setup +24.9 ps,
                                hold +9.0 ps
flat timing                     func: setup +13.3 ps (SS), hold +5.4 ps
                                (FF); scan_shift hold -0.9 ps (FF)
partition                       147.74 x 164.70 um, 75,399 cells placed,
                                53.5% utilization
top                             654.48 x 167.94 um (3.90:1)
cells over both levels          246,133 (sign-off's count)
static IR drop                  partition 0.39%; top 1.21% VDD, 0.86% VSS
power                           117.1 mW at TT with the workload's activity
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
- The outer partitions' clock pins are reached about 33 ps (SS) to 48 ps
  (FF) after the inner ones', because the routed branches that cross the
  inner partitions are longer than the clock tree stage's estimate.
