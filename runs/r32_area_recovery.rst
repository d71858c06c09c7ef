r32: the partition's area recovered to 50,371 synthesized cells
================================================================

Release 1.0 synthesizes the partition to 63,848 cells at ``LANES`` = 6,
against the specification's ceiling of 52,000. The area report
(``make area-report``, on r30's build of release 1.0's RTL and scripts)
showed where the count came from:

.. code-block:: text

   flat synthesis   63848 cells   9599 DFFHQNx1   6732 INV   3852 BUF   10601 XOR/XNOR   2890 MAJ
   synthesized cells no longer present in eco.odb: 3854 (BUFx2 3851, ties 2)
   inverters between two flops in the flat netlist: 3141
     u_fft_engine 886, lane.u_code_buffer 768, lane.u_correlator 690, lane 448, partition registers 273

Four causes, one class at a time:

- Every buffer that ABC inserts for fanout (3,851) is counted in
  ``synth_cells`` but stripped at global placement (``remove_buffers`` in
  ``flow/global_place.tcl``), which repairs from the placement.
- Every adder was mapped with the Kogge-Stone network, and ABC's mapping to
  the period then relaxed most of them to ripple chains anyway.
- A full adder (an XOR pair and a majority gate, 2,890 of them in
  carry-save trees and adders) is three cells, where the kit has one cell
  for it, ``FAx1``, with inverted outputs.
- The kit's only scan flop has QN alone, so every register that loads
  another register needs an inverter.

Changes
-------

Synthesis (``flow/synth.tcl``, commit ``b97b481``):

- Yosys's own Brent-Kung carry network for every adder in place of
  Kogge-Stone (about 1,000 cells).
- ``extract_fa`` and a pass of the flow's own, ``map_full_adders``
  (``flow/full_adders.cc``, built by make with ``yosys-config``), map each
  full adder to one ``FAx1_ASAP7_75t_R``. The cell's two forms (true inputs
  and inverted outputs, or inverted inputs and true outputs, since carry
  and sum are self-dual) are chosen adder by adder by a local search, so
  that an adder reads another adder, a flop or a port in the polarity that
  is there: 6,143 adders, 1,414 inverters expected between them after the
  search against 4,638 before it.
- ABC's fanout buffers are removed right after mapping, since placement
  strips them anyway.
- A second round of structural choices and mapping in ABC's script (about
  360 cells).

RTL (commit ``1733e19``, proved equal to release 1.0 at the units' ports
by ``make proofs``; ``make proofs-fault`` fails on a broken copy):

- ``code_buffer``: slot B holds its word inverted (896 inverters: fetch
  register to B, B to A).
- ``correlator``: the dump registers hold the sums inverted (690).

Attempts that did not stand
---------------------------

- Flop polarity in synthesis: a pass that let any flop store its input
  inverted, chosen tree by tree along chains of flops, took the partition
  to 49,536 cells (with the full adders). Sign-off's ``rtl`` check, which
  compares the netlist register by register with the RTL, then failed on
  7,653 of 9,572 registers (run on the synthesized netlist with
  ``signoff run ... --only rtl,equiv``): it pairs registers by name with
  their RTL polarity. The pass was dropped, and the two RTL changes above
  do the same for the two largest groups in the RTL itself, where the
  registers' polarity is the RTL's.
- A second polarity pass, fed back from the first mapping, saved 148 cells
  only, since most flops that keep an inverter on QN also feed logic
  directly.
- ABC's ``&nf -p`` and ``&nf -a`` changed nothing; ``&syn2`` before the
  choices added 5,500 cells.

Results
-------

.. code-block:: text

   synthesized cells (sign-off's synth_cells)   63848 -> 50371
   standard-cell area at synthesis              8534.7 -> 7448.3 um2
   top's own cells                              6677 -> 5325
   partition core / die                         145.58 x 162.54 / 147.74 x 164.70 um
                                             -> 137.81 x 153.90 / 139.97 x 156.06 um

How it was run
--------------

One ``make signoff`` of commit ``d0aba0e`` in a clean checkout with an
empty build folder, with a second build of the same commit in another
empty folder beside it (``make -j2 global-route-partition synth-top``, as
``make signoff`` starts). The partition signed off; the top did not (see
below).

Partition, before and after
---------------------------

Sign-off's figures (r30 for release 1.0's RTL and scripts):

.. code-block:: text

                                      r30        r32
   synthesized cells (synth_cells)    63848      50371    goal: at most 52000
   placed logic cells                 75399      65779
   logic cell area, routed            10658.4    9820.6 um2
   die                                24333      21843 um2 (139.97 x 156.06 um)
   utilization (own check)            53.5%      55.7%
   setup, worst of all corners/modes  +9.5       +23.9 ps
   hold                               +5.4       +8.9 ps
   static IR drop                     0.39%      0.455% (limit 0.5%)
   power (TT, workload activity)      28.597     28.282 mW
     of which memories                18.648     18.648 mW
     leakage                          0.480      0.486 mW
   mutants (locked bench)             28/30, 17/20  28/30, 17/20

``SIGNOFF PASS tracking_partition: 28 passed``, with both goals met
(``synth_cells`` 50,371, ``die_area_um2`` 21,843).

The flow's own stages:

.. code-block:: text

   stage          r30 (WNS / TNS ps)      r32
   place          -5.1 / -28.3            -8.1 / -102.7
   clock tree     (not kept)              -3.0 / -13.4
   global route   -11.2 / -253.4          -1.3 / -5.3
   routed, before the ECO   +8.6 (hold -2.5 at FF)   +19.6 (hold +4.1 at FF)
   ECO            167 hold buffers        83 cells new, moved or resized

Growth from synthesis to the routed database (``make area-report``,
``eco.odb``):

.. code-block:: text

   class                        r30 cells   area     r32 cells   area
   synthesized logic            50395       5460.6   40765       4655.2
   scan flops (swap)             9599       3498.8    9599       3498.8
   repair buffers                5901        492.2    6407        526.9
   hold buffers, delay cells     6843        698.3    6287        641.5
   clock tree                    1976        445.5    1979        429.3
   ports, ties, scan, clones      685         62.9     742         68.8
   logic total                  75399      10658.4   65779       9820.6

The second build hashed the same as r32 at every stage through the ECO
(``make digests-partition``; the route and ECO hashes are in the r31
record), under the same load:

.. code-block:: text

   synth         0a8855b93fbb
   floorplan     8f28c9abe76f
   pdn           fc5521b1e0da
   global_place  01d7b63d4564
   place         5bf5d5ecb31c
   cts           b0300f8874a9
   global_route  b6dab4722d0d

Top
---

The top was synthesized with the same script, full adder cells included
(5,325 cells, 6,677 in r30). Its placement missed setup by 394 ps and its
global route by 427 ps, on paths of the drift filter such as
``u_drift_estimator.scaled_sum[2]_reg`` to ``drift_carrier[13]_reg``:

.. code-block:: text

   666.2  scaled_sum[2]_reg/QN
   941.8  _8366_/CON (FAx1)
          OA21, OA22, OA211, OA31, OA211 x2, OA22 x2, OA21, AO21, AO221 x3
   1669.5 _8611_/CON (FAx1)
          XNOR2 x3, OR2, NAND2, NOR2, AO21, OAI21, OA211
   2191.2 drift_carrier[13]_reg/D          slack -427.3 ps

ABC sees a full adder cell as a box, so it maps each stretch between two
of them to the whole period, and here the stretches add up. The top's ECO
stage then stopped (``RSZ-0074``, a global route without one of its pins,
on that path's net). Full adder cells are now mapped in the partition only
(``flow/settings/top.tcl``, commit after ``b0284d3``).
