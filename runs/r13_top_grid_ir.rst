r13: top supply grid against static IR drop with bump feeds
===========================================================

Sign-off's IR check on r11, fed at the bumps (signoff/tracking_engine.bumps.toml,
three points on the M9 strap under each pad, each rail's rows 50 um apart),
read 2.79% on VDD and 3.68% on VSS against the top's 2.5% share. Both worst
points lay at the centres of the partitions. Run again with only the four
partitions' power (28.4 mW each) and the top's cells removed, the same
script gave the same drop, so the partitions' current through the grid over
them sets it.

We reran the same analysis (sign-off's own solver script, copied into
build/, with the top's floorplan and each grid variant from
flow/pdn_top.tcl) to find which layer limits:

============================================================= ====== ======
Grid over the partitions                                      VDD    VSS
============================================================= ====== ======
r11: M6 0.032 um every 3.072 um, M7 0.544 um, M8/M9 1.6 um    2.79%  3.68%
M6 every 0.768 um                                             2.17%  n/a
M7 1.088 um                                                   2.37%  n/a
M6 every 0.768 um, M7 1.088 um, M8/M9 2.0 um (adopted)        1.64%  2.14%
M6 every 0.384 um, M7 1.088 um                                1.18%  1.69%
M6 every 0.768 um, M7 0.64 um every 10.88 um, M8/M9 2.0 um    1.93%  2.62%
M6 every 0.768 um, M7 0.64 um every 5.44 um, M8/M9 2.0 um     1.38%  2.05%
============================================================= ====== ======

M8 and M9 cannot be wider than 2.0 um (PDN-0107). M6 every 0.384 um would
take every reserved track over the partitions, which the top needs for the
outer partitions' clock, scan and strap nets, so the adopted grid keeps half
of them free. These figures leave the top's own cells out; sign-off's run on
the rebuilt top (r15) gives the real drop.

The 1.088 um M7 straps broke the deck's maximum M7 width of 640 nm (M7.W.2,
142 markers in r15's DRC). At 0.64 um on the same pitch the analysis gave
2.62% on VSS, so the M7 straps are now 0.64 um wide at half the pitch (5.44
um), the last row above. The top has not been rebuilt with it.

