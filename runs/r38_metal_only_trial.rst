r38: trial of a metal-only change on release 1.2's partition
============================================================

r38 makes one small functional change to the routed partition of r37
(``build/partition/final.odb``, with its fill) by metal alone, using
spare cells, and judges it with sign-off's ``[frozen]`` check and the
slack, clock, routing, placement, equivalence, DRC and LVS checks. It ran
in a scratch folder with scratch scripts, none of them committed, since
the next real change will write its own; what they did is described here
so that it can be done again.

The change
----------

A patched copy of ``rtl/config_endpoint.sv`` (scratch; the committed RTL
is unchanged) makes two register-level changes in the configuration
endpoint:

- status register bit 8 reads ``!active_bank`` in place of
  ``active_bank`` (one inverter);
- bit 0 of the same register reads a new register ``underrun_seen``,
  loaded every cycle with lane 0's ``code_underrun`` flag, in place of the
  flag itself (one flop and one inverter, since the spare flop has only
  ``QN``).

The patched RTL was synthesized by the flow's own synthesis step into a
scratch build folder; its netlist is ``files.synth`` of the trial's
sign-off configuration.

How it was made
---------------

#. Session A (OpenROAD, on r37's ``final.odb``): the entry pin of each
   signal into the changed register's input cone was found by tracing:
   copies of the source register's output through buffers and inverters,
   met in the backward cone of ``s_cfg_resp_rdata[N]_reg/D``, with the
   check that the pin's forward cone reaches only that register.
   ``active_bank_reg`` enters at ``_69867_/B2`` (net ``_00275_``) and
   ``g_lane[0].u_lane.code_underrun_reg`` at ``_70033_/C2`` (net
   ``_02463_``, its ``QN``). The nearest complete group to the two entry
   cells and the two response registers was ``spare_g026`` (mean distance
   34.2 um). The spare flop's clock was traced from the response
   register's own leaf, ``clknet_leaf_71_clk_regs`` (17 pins), through
   ``clkbuf_5_30_0``, ``clkbuf_3_7_0``, ``clkbuf_1_1_0``, ``clkbuf_0`` of
   ``clk_regs`` to the port, with no clock gate, which is the
   configuration endpoint's clock. The used inputs were cut from the
   group's tie net and connected; the wires of every touched net were
   removed.
#. Session B (OpenROAD, from the patched DEF): every other signal net was
   made special, with its shapes (``dbWirePathItr``) and its patches (the
   DEF's ``RECT`` statements) as special wiring, and only the touched nets
   were routed (global and detailed route, M2 to M6, clock M4 to M6,
   8 threads).
#. The touched nets' DEF entries were spliced into the patched DEF, read
   into a fresh session, written as the trial's database, netlist and
   GDS, and extracted for the flow's timing (see `Extraction in the
   trial`_ for the first two trials). A DEF round trip of an
   unchanged design was byte-identical (checked on the kit's small
   example design before the trial).

Three trials were made. The first used one inverter, one inverter and one
flop. The second added the group's ``HB1xp67`` delay cell ahead of the
flop's D. The third made the second's change again, with one M3
obstruction in session B over the held neighbour that the second's
routing check had marked (below); the obstruction lives only in session B
and is not part of the result.

Results
-------

.. code-block:: text

                                   trial 1              trial 2 (delay cell)   trial 3 (and one obstruction)
   spare cells used                inv_0, inv_1, flop_0 inv_0, inv_1, flop_0,  as trial 2
                                                        delay
   nets routed again               7 (3 new)            8 (4 new)              8 (4 new)
   nets held, as special wiring    69,213               69,213                 69,213
   route (8 threads)               2 min 15 s, 6.6 GB   3 min 30 s, 6.8 GB     1 min 36 s, 6.6 GB
   router violations at the end    0                    0                      0
   nets changed but not touched    0                    0                      0 (all 69,221 DEF entries compared)
   special nets (supply) changed   0                    0                      0
   [frozen] base_layers,           PASS (4 of 4)        PASS (4 of 4)          PASS (4 of 4)
     placement, pins, outline
   sign-off slack                  FAIL: hold -4.1 ps   PASS: +12.6 / +8.4 ps  PASS: +12.6 / +8.4 ps
                                   at the new flop's D
   sign-off routing, drc           not run              FAIL: one M3 corner    PASS
                                                        spacing marker
   flat timing, four placements    not run              not run                PASS: +0.2 / +8.8 ps

Sign-off's checks of trial 2 (``signoff run ... --only
frozen,routing,placement,slack,clocks,equiv,drc,lvs``):

.. code-block:: text

   PASS  placement    4 of 4 items passed
   PASS  frozen       4 of 4 items passed
   PASS  lvs          7 of 7 items passed
   PASS  equiv        6 of 6 items passed
         note: compared only with scan_en = 0
   PASS  slack        36 of 36 items passed
   FAIL  routing      4 of 5 items passed
         fail rules/Corner_Spacing/M3: 1 in .../routing/violations.txt:
              clknet_leaf_71_clk_regs and net30231 at 130.887 119.130 um
   PASS  clocks       10 of 10 items passed
   FAIL  drc          3 of 4 items passed
         fail rule/M3.S.6: 1 of 'Min. corner-to-corner spacing between two M3 : 20nm'
              at (130.89, 119.13) in tracking_partition; stock blocks have none
         note: the deck ran on 48 of the die's 240 windows

   SIGNOFF FAIL trial2 (not signed off): 6 passed; failed: routing, drc
   figures: setup_slack_ns=0.012594 hold_slack_ns=0.008417

The same checks on trial 3:

.. code-block:: text

   PASS  placement    4 of 4 items passed, 53 s
   PASS  frozen       4 of 4 items passed, 160 s
   PASS  lvs          7 of 7 items passed, 218 s
   PASS  equiv        6 of 6 items passed, 248 s
   PASS  slack        36 of 36 items passed, 444 s
   PASS  routing      5 of 5 items passed, 611 s
   PASS  clocks       10 of 10 items passed, 731 s
   PASS  drc          3 of 3 items passed, 971 s
         note: the deck ran on 48 of the die's 240 windows; --seed draws others

   SIGNOFF PARTIAL trial3 (not signed off): 8 passed; not run: lock, design, ...
   figures: setup_slack_ns=0.012594 hold_slack_ns=0.008417

Equivalence proved the trial's layout equal to the patched RTL's netlist,
so the entry pins, the inversion and the new register are what the RTL
says, and the flop's clock is the one that the RTL's register has.

The layers changed are M1 to M6 and their vias: the new nets and
``_00275_``, ``_02463_`` and ``eco_underrun_seen`` reach M6, the clock
leaf M5, the tie net stays on M1 to M3. No cell, filler or tie cell moved,
and no base layer changed (``[frozen]``).

The wires that trial 3 changed, from an XOR of its GDS with r37's on M1
to M6 (drawn wider than they are, over r37's M2 to M5 in grey; M2 green,
M3 blue, M4 red, M5 yellow, M6 magenta). The lane register's flag comes
from the west on M6, and the clock leaf and the response registers lie in
the north-east, beside the spine edge:

.. image:: ../doc/images/partition_r38_change.png

It was drawn by ``flow/render_change.py`` (base GDS, changed GDS, the
kit's ``asap7.lyp``, window ``40,78,142,126`` um) and reduced to 32
colours with ImageMagick.

The corner spacing marker
-------------------------

In trial 2 the rerouted clock leaf dropped from M4 to M3 on the track at
x = 130.869 um, and its via landing came within 20 nm, corner to corner,
of the end of a held M3 segment of ``net30231`` (a scan enable net) on the
next track. The router had ended with 0 violations, because it does not
judge corner spacing against special wiring. Trial 3 put one M3
obstruction in session B over that segment, bloated by the rule's 20 nm
(130.876 to 130.934 um in x, 118.816 to 119.144 um in y). The router then
dropped the leaf two tracks west (x = 130.797 um) with a short M2 jog to
the same pin; the rest of the leaf's wiring is the same as in trial 2.
Sign-off's routing check reads every net of the die, and it found nothing.
The DRC deck ran on its usual 48 of 240 windows, one of which holds the
place of trial 2's marker; the rest of the rerouted wiring was not read
by the deck.

Extraction in the trial
-----------------------

Flat timing with trial 3's first parasitics read setup -9.6 ps at SS (3
endpoints), and the partition's mean clock arrival 9 ps earlier than the
base's. The trial's session D had extracted without sourcing the kit's
``setRC.tcl``, which every stage of the flow sources, so its vias had no
resistance: the clock leaf ``clknet_leaf_0_clk_regs`` read 771 ohms
against 1,820 in the base. That also made the flow's timing of trials 1
and 2 optimistic (ss setup +22.4 ps, and ff hold -0.7 ps in trial 1, where
sign-off read -4.1). Sign-off extracts on its own, so its figures above
stand. With ``setRC.tcl`` sourced, the trial's parasitics equal
sign-off's on every net that was compared, and the flow's timing reads
+12.6 ps setup at SS and +8.4 ps hold at FF, as the base does.

Hold and setup before and after
-------------------------------

Sign-off's hold at FF was +8.4 ps on the base (r37) and, in trial 1,
-4.1 ps at the new flop's D with every other endpoint as before (+8.4 ps,
``u_fft_engine.buffer_write_data[0]_reg``); setup at SS stayed +12.6 ps in
every trial. The flow's timing of trial 3, with the kit's resistances, at
the changed registers and at the registers on the changed leaf (ps, ss
setup / ff hold):

.. code-block:: text

   endpoint                                    before            trial 3
   s_cfg_resp_rdata[0]_reg/D                   246.4 / 25.9      248.4 / 24.6
   s_cfg_resp_rdata[8]_reg/D                   250.2 / 25.7      247.8 / 25.7
   s_cfg_resp_error_reg/D                      273.3 / 36.3      275.5 / 34.9
   o_cfg_req_addr[3]_reg/D                     181.6 / 55.3      183.7 / 54.1
   u_measurement_fifo.entry[3][55]_reg/SI     1119.1 / 17.5     1120.0 / 16.5
   dump_epoch[12]_reg/SI                      1111.0 / 14.2     1112.5 / 13.7
   spare_g026_flop_0/D                       unclocked           973.3 / 15.7

The rerouted leaf reached its sinks about 1 to 2 ps later: hold fell by up
to 1.4 ps at its other sinks (``s_cfg_resp_error_reg/D``), and the 2.4 ps
read before with the via-less parasitics was too high. The base routed
that leaf on M1 to M3 (87 segments); the trial's router took it to M4 and
M5 (156 segments), since the clock layer rule of the flow applied to it.

Flat timing with the changed partition
--------------------------------------

``make flat-timing`` with trial 3's netlist and parasitics in all four
placements, and the top of r37 (``FLAT_PARTITION_NETLIST``,
``FLAT_PARTITION_SPEF``):

.. code-block:: text

   Mode        Corner  Setup WNS   Setup TNS   Viol   Hold WNS    Hold TNS   Viol  Result
   func        ss            0.2         0.0      0       15.7         0.0      0  pass
   func        ff          192.1         0.0      0        8.8         0.0      0  pass
   scan_shift  ss         4041.6         0.0      0       29.5         0.0      0  pass
   scan_shift  ff         4388.4         0.0      0        9.7         0.0      0  pass

These are r37's flat figures, within 0.1 ps.

The partition's Liberty views were then written from trial 3's database
and parasitics by ``flow/views_final.tcl``, one corner a session, and the
top's sign-off configuration was copied with only its ``lib`` entries
pointing at them (``--only slack,clocks,constrained``):

.. code-block:: text

   PASS  slack        30 of 30 items passed, 67 s
   PASS  clocks       16 of 16 items passed, 107 s
   PASS  constrained  19 of 19 items passed, 107 s
   figures: period_ns=1.25 setup_slack_ns=0.01902 hold_slack_ns=0.009696 timed_endpoints=7530

These are r37's top figures (+19.0 / +9.7 ps). The views' arcs moved by
at most 3.2 ps at SS and 1.5 ps at FF, at ports whose registers sit on
the rerouted leaf, and the mean clock latency that the top balances
against stayed the same to 0.1 ps (324.0, 244.1 and 199.9 ps at SS, TT and
FF). The top's layout is unchanged, since the partition's pins are
frozen; its DRC, LVS and macro checks with the changed partition's GDS are
given below. The abstract written from trial 3's database gained ``VDD``
and ``VSS`` pins, which r37's abstract does not have: the DEF round trip
gives the supply nets pin shapes. The macro check passes with either
abstract; a real change should still write its abstract so that it matches
r37's.

The decks with the changed partition at both levels
---------------------------------------------------

After trial 3, the top's GDS was streamed again by ``flow/stream_gds.py``
from r37's top DEF with trial 3's GDS as the partition's layout (the same
command with r37's partition GDS gives a layout equal to r37's top GDS,
compared with KLayout's ``LayoutDiff``). A scratch copy of the top's
sign-off configuration pointed ``files.gds`` at it, the partition's
``gds`` at trial 3's GDS, its Liberty at trial 3's views and its LEF at
r37's abstract (``signoff run ... --only drc,lvs,macros``):

.. code-block:: text

   PASS  macros       7 of 7 items passed, 118 s
   PASS  lvs          7 of 7 items passed, 476 s
         note: traced to their pins, and not checked inside: tracking_partition
   PASS  drc          3 of 3 items passed, 1888 s
         note: the deck ran on 218 of the die's 1088 windows; --seed draws others

The macro check run again with trial 3's own abstract, which has the
``VDD`` and ``VSS`` pins from the DEF round trip, passed as well (7 of 7).

The partition's DRC deck was then drawn 34 more times on trial 3
(``signoff run ... --only drc --seed S``, S = 1 to 34, 8 cores, about
5 minutes each; a 35th was stopped and is not counted). Every draw passed.
The shapes that trial 3 changed were taken from an XOR of its GDS with
r37's on every layer (M1 to M6 and V1 to V5, each shape's bounding box),
and each draw's windows from the clipped layouts that it leaves in its
folder, a window reaching as far as the vias clipped to it:

.. code-block:: text

   draws of the partition's deck           35 (trial 3's own and seeds 1 to 34)
   windows read at least once              216 of 240
   changed shapes inside a read window     97.0% of their area (52.2% after two
                                           draws, 89.1% after nine, 97.0% after
                                           eighteen and no more after 35)
   the rest                                0.29 um2: four M6 segments at x 121.9
                                           to 124.6 um, over the polynomial
                                           buffer's memory, where the windows
                                           hold no via; each of those M6 wires lies
                                           whole in 19 to 167 of the read
                                           windows' layouts
   the top's draw (218 of 1088 windows)    read 29.8% of the change in
                                           u_partition_3, 3.2% in u_partition_0
                                           and 1.3% or less in the others, none
                                           of the rest

The draws favour some windows: 24 were never drawn in 35, most of them in the
two columns over the code memory at the left edge. Whether the deck judges a wire that a window
holds whole beyond the window's own extent was not read, so those four M6
segments count as not read by the deck; sign-off's routing check, which
reads every net of the die, found nothing there.

What failed and what changes
----------------------------

- The new register, fed straight from a register of a lane, missed hold
  by 4.1 ps at sign-off: the lane's register is clocked through the lane's
  clock gate 55 ps before the configuration endpoint's leaf, and the data
  path is a single wire. The group's delay cell mended it (+15.7 ps in the
  flow's timing). The plan's steps now say that a new spare flop fed from
  another register gets the group's delay cell ahead of D unless its hold
  is read first with margin.
- Rerouting a whole clock leaf to add one sink cost up to 1.4 ps of hold
  at the leaf's other sinks. The plan's steps say to read that leaf's
  sinks, as r38 did. Within the base's +8.4 ps at sign-off, the change's
  1.4 ps and a reroute's 3.6 to 3.8 ps (r37, r36) leave about 3 ps; the
  ECO's 12 ps aim stands.
- The router does not judge corner spacing against wiring held as special
  nets. A change routed this way runs sign-off's routing check on the
  result and routes a marked net again with the neighbour's shape,
  bloated by the rule, as an obstruction; trial 3 did so and passed.
- A change's own extraction must source the kit's ``setRC.tcl`` as the
  flow's stages do, or its timing and flat timing are wrong by several
  picoseconds.
- No change to the spare placement or the ECO stage was needed. The
  chosen group lay 34 um on average from the four cells of the change,
  which sit near the spine edge, away from the centre of the unit's
  registers that the spare check measures from; it held all that the
  change needed, and the router met no congestion there.
