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
   GDS, and extracted for the flow's timing. A DEF round trip of an
   unchanged design was byte-identical (checked on the kit's small
   example design before the trial).

Two trials were made. The first used one inverter, one inverter and one
flop; the second added the group's ``HB1xp67`` delay cell ahead of the
flop's D.

Results
-------

.. code-block:: text

                                        trial 1                 trial 2 (with the delay cell)
   spare cells used                     inv_0, inv_1, flop_0    inv_0, inv_1, flop_0, delay
   nets routed again                    7 (3 new)               8 (4 new)
   nets held, as special wiring         69,213                  69,213
   route (8 threads)                    2 min 15 s, 6.6 GB      3 min 30 s, 6.8 GB (machine shared)
   router violations at the end         0                       0
   nets changed but not touched         0                       0 (DEF entries of all 69,217 nets compared)
   special nets (supply) changed        0                       0
   [frozen] base_layers, placement,     PASS (4 of 4)           PASS (4 of 4)
     pins, outline
   sign-off slack                       FAIL: hold -4.1 ps at   PASS: setup +12.6 ps (SS),
                                        the new flop's D (FF)   hold +8.4 ps (FF), as the base
   flow timing, ss setup / ff hold      +22.4 / -0.7 ps         +22.4 / +10.1 ps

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

Equivalence proved the trial's layout equal to the patched RTL's netlist,
so the entry pins, the inversion and the new register are what the RTL
says, and the flop's clock is the one that the RTL's register has.

The layers changed are M1 to M6 and their vias: the new nets and
``_00275_``, ``_02463_`` and ``eco_underrun_seen`` reach M6, the clock
leaf M5, the tie net stays on M1 to M3. No cell, filler or tie cell moved,
and no base layer changed (``[frozen]``).

Hold and setup before and after
-------------------------------

Sign-off's hold at FF was +8.4 ps on the base (r37) and, in trial 1,
-4.1 ps at the new flop's D with every other endpoint as before (+8.4 ps,
``u_fft_engine.buffer_write_data[0]_reg``); setup at SS stayed +12.6 ps.
The flow's timing at the endpoints on the changed leaf and at the changed
registers (ps, ss setup / ff hold):

.. code-block:: text

   endpoint                                    before            after
   s_cfg_resp_rdata[0]_reg/D                   246.4 / 25.9      260.7 / 24.0
   s_cfg_resp_rdata[8]_reg/D                   250.2 / 25.7      267.5 / 26.1
   s_cfg_resp_error_reg/D                      273.3 / 36.3      281.9 / 33.9
   u_measurement_fifo.entry[2][46]_reg/SI     1097.9 / 21.1     1101.0 / 19.7
   u_measurement_fifo.entry[3][46]_reg/D        87.6 / 28.0      102.8 / 27.8
   spare_g026_flop_0/D                       unclocked          1005.6 / -0.7 (trial 1)
                                                                 974.2 / 18.9 (trial 2)

The rerouted leaf reached its sinks later: setup at its registers rose by
up to 15 ps and hold fell by up to 2.4 ps (``s_cfg_resp_error_reg/D``).
The base routed that leaf on M1 to M3 (87 segments); the trial's router
took it to M4 and M5 (156 segments), since the clock layer rule of the
flow applied to it.

What failed and what changes
----------------------------

- The new register, fed straight from a register of a lane, missed hold
  by 4.1 ps at sign-off: the lane's register is clocked through the lane's
  clock gate 55 ps before the configuration endpoint's leaf, and the data
  path is a single wire. The group's delay cell mended it (+18.9 ps in the
  flow's timing). The plan's steps now say that a new spare flop fed from
  another register gets the group's delay cell ahead of D unless its hold
  is read first with margin.
- Rerouting a whole clock leaf to add one sink cost up to 2.4 ps of hold
  at the leaf's other sinks. The plan's steps now say to read that leaf's
  sinks, as r38 did. Within the base's +8.4 ps at sign-off, the change's
  2.4 ps and a reroute's 3.6 to 3.8 ps (r37, r36) leave about 2 ps; the
  ECO's 12 ps aim stands.
- The routing check found one corner spacing violation on M3 between the
  rerouted clock leaf and a neighbouring net that was held as special
  wiring, and the kit's DRC deck found the same spot (M3.S.6). The
  router of session B had ended with 0 violations: it does
  not judge that rule against special wiring. A change routed this way
  must run the routing check (or the kit's deck) before sign-off and
  route the marked net again with the neighbour's shape as an
  obstruction; the plan's steps say so. A third trial was not made.
- No change to the spare placement or the ECO stage was needed. The
  chosen group lay 34 um on average from the four cells of the change,
  which sit near the spine edge, away from the centre of the unit's
  registers that the spare check measures from; it held all that the
  change needed, and the router met no congestion there.
