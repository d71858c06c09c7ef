r29: the partitions' clock branches trimmed at both corners, with the crossings priced
======================================================================================

r28 reaches the outer partitions' clock pins 29 ps before the inner ones'
at SS and 7 ps before at FF (flat timing). The clock tree stage trimmed the
inner branches to the outer ones at SS alone, on the placement's estimate,
which prices every wire as M5. The outer branches cross the inner
partitions on a reserved M6 track with few neighbours: r28 extracted
``clk_branch_u_partition_0_spine_clk`` at 2.06 kOhm and 16.8 fF over its
157 um, where M5 prices 3.0 kOhm and 27 fF.

Change
------

``flow/clock_branches_top.tcl``:

- After each estimate of the top's parasitics, the two crossing nets
  (``clk_branch_*_spine_clk``) get a pi model and an Elmore delay of their
  own at each loaded corner, from 13.1 Ohm and 0.107 fF a micron (r28's
  extracted figures) over the Manhattan length from driver to load.
- Trim buffers go in one at a time: each step tries every partition clock
  pin with each of ``BUFx4f_ASAP7_75t_L``, ``BUFx12f_ASAP7_75t_SL`` and
  ``BUFx4f_ASAP7_75t_R``, keeps the one that lowers the larger of the SS and
  FF spreads of the four pins' arrivals the most, and stops when no trial
  gains 0.5 ps (at most 20). The crossings are mostly wire, whose delay
  falls less from SS to FF than a buffer's, so trimming at SS alone left
  the outer pins out of step at FF.

How it was run
--------------

This is an experiment, not a sign-off run: the partition had not been
routed yet, so its views were written from its clock tree database with
the placement's wire estimate (the partition's stages of the run in
progress, commit ``1028f50``), one corner a session, by a copy of
``flow/views_final.tcl`` that reads ``cts.odb`` and estimates parasitics
in place of reading ``final.odb`` and its SPEF. That copy was not
committed. Their latency (379.4 ps at SS, 246.2 ps at FF) lies above a
routed partition's, so the top's registers took 26 and 27 balance buffers
at their root, where r28 took none; that part of the top is not
representative.

The top was synthesized and placed once with the committed scripts, then
taken through the clock tree, global and detailed routing and extraction
twice from that same placement at 4 threads: once with the scripts of
``1028f50`` (control) and once with the change. Each was then timed with
one corner loaded and the extracted SPEF, reading the arrival of the rising
edge at each partition's clock pin.

Results
-------

Clock tree stage, on the estimate:

.. code-block:: text

   control  trim buffers 0 / 4 / 4 / 0
            ss  u_partition_0..3/clk  215.6  218.4  216.2  214.0 ps
            ff  u_partition_0..3/clk  136.5  121.8  120.2  135.0 ps
   change   pin arrival spread  49.7 ps before trimming
            u_partition_2/clk  trim BUFx4f_ASAP7_75t_L     spread  48.9 ps
            u_partition_1/clk  trim BUFx4f_ASAP7_75t_L     spread  19.7 ps
            u_partition_2/clk  trim BUFx4f_ASAP7_75t_L     spread  18.6 ps
            u_partition_1/clk  trim BUFx4f_ASAP7_75t_L     spread  10.3 ps
            u_partition_2/clk  trim BUFx12f_ASAP7_75t_SL   spread   9.2 ps
            u_partition_1/clk  trim BUFx12f_ASAP7_75t_SL   spread   7.6 ps
            ss  u_partition_0..3/clk  230.1  228.3  226.5  229.0 ps
            ff  u_partition_0..3/clk  129.7  123.7  122.1  128.7 ps

Routed and extracted, one corner loaded:

.. code-block:: text

                u_partition_0  u_partition_1  u_partition_2  u_partition_3   spread
   control  ss      171.9          204.1          202.8          171.3        32.8 ps
            ff      105.6          115.5          114.6          105.0        10.5 ps
   change   ss      205.4          204.6          203.8          204.5         1.6 ps
            ff      119.7          113.8          112.9          118.8         6.8 ps

The control repeats r28's fault (outer pins 31 to 33 ps early at SS and
9 to 10 ps early at FF, against 29 and 7 in r28's flat timing). With the
change the four pins lie within 1.6 ps at SS and 6.8 ps at FF; at FF the
outer pins are now the later ones. The estimate put the change's spread at
3.6 and 7.6 ps, so the crossing model is within 2 ps of the routed result.

Both tops routed with 0 detailed router markers and 0 global-route
overflow. The clock tree stage took 463 s with the change against 254 s
(four pins by three cells, 12 trials a step and 84 in all, about 2.5 s each). The flow's own global-route slack,
on these views: control SS setup -28.1 ps, change -1.8 ps; FF hold -28.1
and -28.3 ps on the flow's own ``scan_out`` bound, which the ECO stage
covers with its delay cells (r28: -31.5 ps before the ECO).

.. image:: ../doc/images/top_r29_clock.png
   :alt: The routed top of the experiment with the change: clock nets only, the two crossings at mid-height

The picture shows the routed top with the change, clock nets only
(OpenROAD's image of ``route.odb``, signal and supply nets hidden): the
spine's tree, and the two outer branches crossing the inner partitions at
mid-height.

What was not run
----------------

No sign-off, flat timing, ECO or GDS of these tops. The change's effect on
flat timing and on sign-off rests on a ``make signoff`` of the commit that
carries it: that is r30 (`r30_clean_signoff.rst <r30_clean_signoff.rst>`_),
which passed. Release 1.0 stays r28's.
