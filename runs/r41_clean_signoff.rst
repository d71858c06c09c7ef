r41: make signoff of the current scripts in an empty folder
===========================================================

r41 is ``make signoff`` of commit ``44d9bc1`` (the RTL of ``e5a6513``, the
scripts of ``d5f454d``) in a clean clone with an empty build folder and an
empty ``HOME``, at the default thread counts, from 16:54 to 21:08 on 29
December. It ran beside r40's tail and the top's sign-off with the second
bench, and its detailed routing took 1.7 times r39's CPU time a pass on
the same work, so the machine was slower than in r39.

It rebuilt exactly r39's partition and r40's top. Every database of the
partition (``floorplan.odb`` to ``final.odb``), its DEF and netlist are
byte for byte r39's, and so are the top's ``route.odb`` to ``final.odb``,
DEF and netlist against r40's. The GDS files differ only in their date
stamps (their records compared with the BGNLIB and BGNSTR records left
out: 11,167,343 records in the partition and 14,910,508 in the top, all
equal). r39's and r40's figures are therefore those of a build from an
empty folder.

All 23 steps passed:

.. code-block:: text

   SIGNOFF PASS tracking_partition: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS tracking_engine: 30 passed; not applicable: frozen, antenna, faults, record

   Mode        Corner  Setup WNS   Setup TNS   Viol   Hold WNS    Hold TNS   Viol  Result
   func        ss           22.8         0.0      0       13.4         0.0      0  pass
   func        ff          204.7         0.0      0        9.1         0.0      0  pass
   scan_shift  ss         4052.4         0.0      0       28.6         0.0      0  pass
   scan_shift  ff         4390.2         0.0      0        9.1         0.0      0  pass

Its ``--record`` wrote the same runs/signoff.csv as r40's. Its checkout
predates the second bench of the top, so its top sign-off caught 27 of 30
mutants; the top's sign-off with the second bench is in the r40 record.

