r33: the top's synthesis settings, tried on r32's partition
===========================================================

r32's top, synthesized with the partition's settings, missed setup by
427 ps at global routing on the drift filter's paths (r32 record). Two
settings of ``flow/synth.tcl`` became the level's own:

- ``full_adder_cell`` empty in ``flow/settings/top.tcl``: no full adder
  cells in the top (commit ``cae6bce``). Placement then missed by 79.5 ps,
  on ``drift_carrier[4]_reg`` to ``drift_carrier[11]_reg``, whose carry ran
  as a ripple of MAJ, OA211 and OA31 gates.
- ``adder_map`` set to Kogge-Stone in the top (commit ``a0a4570``), as in
  release 1.0. Placement then had +65.6 ps. The partition keeps Brent-Kung
  networks and the adder cells; its netlist with the new script hashed the
  same as r32's (``0a8855b93fbb``).

How it was run
--------------

The top alone, from synthesis to GDS, with the scripts of ``a0a4570`` in a
scratch checkout whose build folder holds r32's partition (its routed
views, netlist, SPEF and GDS). ``make -o`` kept make from rebuilding the
partition, whose floorplan settings had changed since (the 22% growth
allowance). The top's die is therefore r32's, 623.38 by 159.30 um, not the
632.02 by 161.46 um that the committed bump file is for, so sign-off's
``rebuilt`` check is expected to fail here. This is a check of the top's
settings, not a sign-off run.

Results
-------

.. code-block:: text

   top synthesized cells      6,066 (r30 6,677; r32 5,325)
   stage          setup WNS / TNS (ps)   r30
   place          +65.6 / 0              +5.2
   clock tree     -0.6 / -0.6
   global route   +3.7 / 0               -1.4
   routed, before the ECO  -5.2 / -5.2   -42.4
   final          +21.1 / 0              +19.3

Flat timing of r33's top with four copies of r32's partition, each with
its own parasitics (``make flat-timing``):

.. code-block:: text

   Mode        Corner  Setup WNS   Hold WNS
   func        ss           23.7       13.8
   func        ff          195.4        9.2
   scan_shift  ss         3994.9       28.5
   scan_shift  ff         4396.8        9.3

   partition clock pins, func ss   214.3  216.0  215.4  213.5 ps
   partition clock pins, func ff   124.6  120.0  119.4  123.9 ps

The first summary failed only on the comparison with the top's sign-off
report, which was still being written, as the changed check must
(``comparison: ... has no top figure (no report)``).

The bus plan check passes on r32's partition inside r33's top (every
station, pin group and crossing; 35 of 508 crossings step on M3, at most
0.29 um).

Sign-off of the top (``signoff run signoff/tracking_engine.toml -j 8``,
without ``--record``): 28 checks pass, slack among them (setup +21.3 ps,
hold +9.3 ps over every corner and mode), DRC, LVS, equivalence, ``rtl``,
gate-level simulation, mutants (28 of 30, 16 of 20) and coverage. Three
fail, as this scratch run must:

.. code-block:: text

   FAIL  ir       error power.sources: ['M9', 623.08, 9.0] lies on no wire of VDD
   FAIL  rebuilt  error rebuilt.built: there is no file build/top/bumps.toml
   FAIL  record   core_area_um2, die_area_um2, synth_cells, wire_length_um
                  differ from runs/signoff.csv (r30's figures)

The committed bump file is for the die that the new growth allowance gives
(632.02 um wide); r33's die is 623.38 um, and its bump file was written
after sign-off had started. Power with the workload's activity at TT is
115.78 mW (r30: 117.06), with each partition at 28.28 mW (r30: 28.60).
Sign-off counts 207,509 cells over both levels (r30: 246,133), against the
specification's about 118,000.

The flat summary, run again once both reports stood, passes and compares
with each level alone:

.. code-block:: text

   Mode        Corner Check    Top flat      Top alone  Partitions flat  Partition alone
   func        ss     setup        23.7           21.3             23.9             23.9
   func        ss     hold         32.8           32.8             13.8             10.7
   func        ff     setup       195.4          185.1            474.6            243.5
   func        ff     hold          9.3            9.3              9.2              8.9
   scan_shift  ss     setup      3994.9         3994.9           4062.9           4360.4
   scan_shift  ss     hold         32.8           32.8             28.5             10.7
   scan_shift  ff     setup      4437.8         4437.8           4396.8           4636.0
   scan_shift  ff     hold          9.3            9.3              9.6              8.9
