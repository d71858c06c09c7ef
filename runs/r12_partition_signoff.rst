r12: partition without scan, rebuilt from the clock tree and run through sign-off
==============================================================================

The partition of r10 (same netlist, from the RTL before the Icarus casts in
``config_endpoint``, which Yosys proves equal) was rebuilt from its clock tree
with the scripts of commit 687df1b: clock reports through ``tee`` (the r10
scripts stopped at ``sta::redirect_file_end``) and a global-route hold margin
of 25 ps in place of 15. It has no scan chains; the scan build is r14. A full
``signoff run signoff/tracking_partition.toml`` followed on its GDS.

.. code-block:: text

   route.log          [INFO DRT-0199]   Number of violations = 0.   (13,995 after the first pass)
   runtime.txt        global_route 1198 s, route 6447 s (8 threads, machine shared), finish 381 s
   final_slack.txt    ss  setup WNS  15.6 TNS 0.0   hold WNS 17.8 TNS 0.0
                      ff  setup WNS 331.5 TNS 0.0   hold WNS  6.9 TNS 0.0
   final_area.txt     Design area 11825 um^2 55% utilization.

================================ ============ ============
Figure (sign-off)                r10          r12
================================ ============ ============
setup slack, SS                  +10.7 ps     +15.6 ps
hold slack, FF                   +0.3 ps      +6.9 ps
router violations                0            0
DRC (kit deck)                   0            0 (21,601 markers of stock classes)
static IR drop                   0.46%        0.46% (limit 0.5%)
power, workload                  28.4 mW      28.4 mW (18.6 mW in the memories)
clock slew at TT                 59.7 ps      61.6 ps on 2 pins (limit 60)
utilization                      53.8%        54.7%
================================ ============ ============

Passed: lock, design, bench, coverage, mutants (27 of 30, 17 of 20), size,
equiv, rtl, crossings, placement, macros, grid, routing, antenna, lvs, drc,
power, ir, corners, parasitics, slack (36 items), electrical, sdc,
constrained, exceptions, gatesim. The verdict was FAIL for three reasons:

- clocks: two clock pins behind the FFT's clock gate reach 61.6 ps of slew
  at TT against 60. The tree is now built and repaired to 60 ps at SS
  (flow/cts.tcl); that takes effect from the next clock tree.
- structure: the configuration now describes the scan design (lockup
  latches allowed, scan ports rewired), and this database has none, so its
  tied ``scan_out`` and unread ``scan_in`` are findings. This is expected of
  a database without scan and goes away with r14.
- record: runs/signoff.csv has no row yet; it is written by a passing run.

The rows for checks that passed were removed from signoff/pending.
