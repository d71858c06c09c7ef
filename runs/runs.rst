Runs
====

One row for each run that decided something. Slack is in ps at the stage
named, setup at SS and hold at FF, with 5% derates, 10% on the memories and
38/8 ps of uncertainty. Before the clock tree the clocks are ideal, so the
hold column there only shows what repair will face. Area is the
synthesized standard-cell area (memories apart) and the core outline.

===== ========== ============================ ================ ========= ========= ========= ======== ===== ==============================
Run   Level      Change                       Stage reached    WNS       TNS       Hold WNS  Overflow DRC   Area
===== ========== ============================ ================ ========= ========= ========= ======== ===== ==============================
r01   partition  first synthesis, LANES = 8   placement        -4.2      -52.9     -16.4     n/a      n/a   10,524 um2, core 152.1 x 169.6
r02   top        first placement (r01 views)  placement        +7.1      0         +1.8      n/a      n/a   963 um2, die 680.4 x 175.0
r03   partition  LANES = 6                    placement        -3.3      -16.5     -16.6     n/a      n/a   8,552 um2, core 139.1 x 155.5
r04   top        mutant harness baseline      bench on Yosys   fails     n/a       n/a       n/a      n/a   n/a
r05   top        early sign-off, r03 netlist  constraints      fails     n/a       n/a       n/a      n/a   n/a
r06   top        first mutant draw            mutants          20 of 30  n/a       n/a       n/a      n/a   n/a
r07   top        every lane loaded, 21 epochs mutants          28 of 30  n/a       n/a       n/a      n/a   n/a
r08   partition  residual bus, clock tree     global route     -7.2      -110.8    +7.7      0        n/a   8,552 um2, core 139.1 x 155.5
r09   partition  own mutant draw              mutants          23 of 30  n/a       n/a       n/a      n/a   n/a
r10   partition  detailed route, fill, GDS    final            +10.7     0         +0.3      0        0     11,629 um2 placed, 54%
r11   top        clock branches, r10 views    final            +16.4     0         +13.7     0        0     die 628.6 x 160.9, 90.8%
r12   partition  rebuilt from the tree        sign-off         +15.6     0         +6.9      0        0     11,825 um2 placed, 54.7%
r13   top        grid study (IR, bumps)       analysis         n/a       n/a       n/a       n/a      n/a   drop 2.79/3.68% to 1.64/2.14%
r14   partition  scan, stations, pin pairs    sign-off         +14.7     0         +9.2      0        0     11,276 um2 placed, 57.6%
r15   top        scan, new grid, r14 views    sign-off (part)  +36.9     0         +11.0     0        n/a   die 647.6 x 165.8, 91.2%
r16   partition  ECO on r14: slew, full route sign-off         +10.2     0         +9.5      0        0     11,278 um2 placed, 57.6%
r17   top        r14 routed views, M7 0.64 um sign-off         +30.3     0         +9.0      0        0     die 647.6 x 165.8, 91%
r18   partition  rebuild, split hold margins  global route     -14.7     -265.4    -3.5      0        n/a   12,805 um2, 56%
r19   partition  hold cause, HB delay cells   clock tree       -4.3      -23.8     +5.2      n/a      n/a   12,477 um2, 54% (r18 core)
r20   top        stations, two-corner balance global route     +3.9      0         +6.6      0        n/a   die 647.6 x 165.8 (r16 views)
r21   partition  make signoff, empty folder   sign-off         +11.1     0         +8.3      0        0     10,655 um2 placed, 53.5%
r21   top        make signoff, empty folder   final            +32.0     0         +9.7      0        0     die 654.5 x 167.9
r22   partition  ECO: memory clock buffers    sign-off         +9.1      0         +6.0      0        0     10,656 um2 placed, 53.5%
r23   top        ECO: scan_out, clk_axi       flat timing      +12.8     0         -2.7      0        0     die 654.5 x 167.9, r22 inside
r24   partition  make signoff, clean checkout sign-off         +9.5      0         +5.4      0        0     10,658 um2 placed, 53.5%
r24   top        make signoff, clean checkout flat timing      +13.3     0         -0.9      0        0     die 654.5 x 167.9
r25   top        ECO: scan_out delay cells    flat timing      +13.3     0         +9.4      0        0     die 654.5 x 167.9, r24 inside
r26   top        abstract: M6 per track       ECO (stopped)    -         -         -         0        -     die 654.5 x 167.9
r27   partition  sign-off of r24's partition  sign-off         +9.5      0         +5.4      0        0     10,658 um2 placed, 53.5%
r27   top        guides: outer clock branches flat timing      +7.5      0         +5.4      0        0     die 654.5 x 167.9
r28   partition  make signoff, empty folder   sign-off         +5.9      0         +6.1      0        0     10,655 um2 placed, 53.5%
r28   top        make signoff, empty folder   flat timing      +4.2      0         +6.1      0        0     die 654.5 x 167.9
r29   top        trim at SS and FF, M6 price  route, extract   -1.8      -1.9      -28.3     0        0     die 654.5 x 167.9, partition CTS views
r30   partition  make signoff, empty folder   sign-off         +9.5      0         +5.4      0        0     10,658 um2 placed, 53.5%
r30   top        make signoff, branch trim    flat timing      +1.7      0         +5.4      0        0     die 654.5 x 167.9
r31   partition  two builds, one differs      clock tree       -         -         -         n/a      n/a   optimize_mirroring 25,170/25,171
r32   partition  area recovery, 50,371 cells  sign-off         +23.9     0         +8.9      0        0     9,821 um2 placed, 55.7%
r32   top        full adders in the top       ECO (stopped)    -427.3    -10,026.7 +32.6     0        n/a   die 623.4 x 159.3
r33   top        Kogge-Stone, no adder cells  flat timing      +23.7     0         +9.2      0        0     die 623.4 x 159.3, r32 inside
r34   partition  make signoff, empty folder   sign-off         +11.5     0         +9.3      0        0     9,818 um2 placed, 54.1%
r34   top        make signoff, release 1.1    flat timing      +8.1      0         +9.0      0        0     die 632.0 x 161.5
r35   both       hold margins 8/4, ECO 4      flat timing      +4.8      0         +0.9      0        0     9,599 um2 placed, 53.1%
r36   partition  spares, margins 8/4, ECO 8   final (flow)     +10.9     0         +4.2      0        0     cut off by a machine stop
r37   partition  make signoff, release 1.2    sign-off         +12.6     0         +8.4      0        0     9,826 um2 placed, 54.1%
r37   top        make signoff, release 1.2    flat timing      +0.2      0         +8.8      0        0     die 632.0 x 161.5
r38   partition  metal-only trial 2 on r37    sign-off checks  +12.6     0         +8.4      0        1     8 nets rerouted, base kept
r38   partition  trial 3, one obstruction     sign-off checks  +12.6     0         +8.4      0        0     flat +0.2 / +8.8 ps
r39   partition  make signoff, record path    sign-off         +16.0     0         +9.1      0        0     9,834 um2 placed, 54.2%
r39   top        make signoff, record path    flat timing      -1.6      -1.6      +9.1      0        0     die 632.0 x 161.5
r40   top        ECO again: scan_out floor 50 flat timing      +22.8     0         +9.1      0        0     die 632.0 x 161.5, r39 inside
r41   both       make signoff, empty folder   flat timing      +22.8     0         +9.1      0        0     = r39 partition, r40 top
===== ========== ============================ ================ ========= ========= ========= ======== ===== ==============================

Records: `r01 and r03: partition size and LANES <r01_r03_lanes.rst>`_,
`r02: first top placement <r02_top_place.rst>`_, `r04: mutant baseline
<r04_mutant_baseline.rst>`_, `r05: early sign-off of the top
<r05_early_top.rst>`_, `r06 and r07: mutant draws <r06_mutants.rst>`_, `r08: partition clock
tree and global routing <r08_partition_cts_groute.rst>`_, `r09: partition
mutants <r09_partition_mutants.rst>`_, `r10: partition routed
<r10_partition_routed.rst>`_, `r11: first routed top <r11_top_routed.rst>`_,
`r12: partition sign-off <r12_partition_signoff.rst>`_, `r13: top grid and
IR drop <r13_top_grid_ir.rst>`_, `r14: partition with scan
<r14_partition_scan.rst>`_, `r15: top with scan <r15_top_scan.rst>`_, `r16: partition ECO
<r16_partition_eco.rst>`_, `r17: top on routed views <r17_top_routed_views.rst>`_,
`r18: partition rebuild <r18_partition_rebuild.rst>`_, `r19: scan hop hold
<r19_scan_hold.rst>`_, `r20: top stations and clock balance
<r20_top_stations.rst>`_, `r21: make signoff from an empty folder
<r21_clean_signoff.rst>`_, `r22: partition clock ECO
<r22_partition_clock_eco.rst>`_, `r23: top scan_out ECO
<r23_top_scan_out_eco.rst>`_, `r24: make signoff in a clean checkout
<r24_clean_signoff.rst>`_, `r25 to r27: scan_out margin and the outer clock
branches <r25_r27_scan_out_clock_branches.rst>`_, `r28: make signoff of
the release scripts in an empty folder <r28_clean_signoff.rst>`_. `r29: clock branches trimmed at both
corners <r29_clock_branch_trim.rst>`_. `r30: make signoff of the two-corner
clock branch step <r30_clean_signoff.rst>`_. `r31: why two builds differed
<r31_repeatability.rst>`_. `r32: area recovery <r32_area_recovery.rst>`_. `r33: the top's
synthesis settings on r32's partition <r33_top_on_r32.rst>`_. `r34: make signoff of the
area recovery, release 1.1 <r34_clean_signoff.rst>`_. `r35: hold margins from the
extracted result <r35_hold_margins.rst>`_. `r37: make signoff of release 1.2
<r37_clean_signoff.rst>`_. `r38: a metal-only trial <r38_metal_only_trial.rst>`_.
`r39: make signoff of the mended record path <r39_clean_signoff.rst>`_.
`r40: the top's ECO again with a new scan_out floor
<r40_top_scan_out_floor.rst>`_. `r41: make signoff of the current scripts in an
empty folder <r41_clean_signoff.rst>`_. Slack is the flow's final report at r11,
sign-off's at r12, r14 to r17, r21 (partition) and r22, the flow's global
route report at r18 and r20, the clock tree stage's report at r19, the
flow's final report at r21 (top), flat timing at r23 to r25 (top) (setup
at SS in func, hold at FF in scan_shift), and flat timing over both modes
at r27, r28, r30, r34, r35, r37, r39, r40 and r41 (top). The partition rows of r28, r30, r32, r34,
r37 and r39 are sign-off's. r29 is an
experiment on the partition's clock tree views: its slack is the flow's
global route report, whose FF hold is the flow's own ``scan_out`` bound
before the ECO stage (its figure is the routed spread of the partitions'
clock pins: 1.6 ps at SS and 6.8 ps at FF, against 32.8 and 10.5 ps for
the control). r32's top row is the flow's global route report, since the
top's ECO stage stopped on RSZ-0074 with the design 316 ps short; r33's is
flat timing over both modes.
