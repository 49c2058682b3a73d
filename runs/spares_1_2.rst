Release 1.2: spare cells
========================

Release 1.2 puts groups of spare cells into every hardened level of both revisions, on the
released layouts, so that a later change can be made in metal alone. Each level gets one scripted
stage in a flow variant of its own (``make spare-lane``, ``spare-xbar``, ``spare-top``, with
``REVISION=b`` for revision B's crossbar and top). Its start layout is copied into the variant and
never rewritten:

==============  ========================  ====================  ===================
level           start                     start variant         1.2 variant
==============  ========================  ====================  ===================
lane            1.1's ECO (E7)            ``eco``               ``spare``
crossbar A      1.0 layout (X16)          ``base``              ``spare``
crossbar B      1.0 layout (X17)          ``revision_b``        ``revision_b_spare``
top A           1.1 layout (= 1.0's DEF)  ``eco``               ``spare``
top B           1.1 layout (= 1.0's DEF)  ``revision_b_eco``    ``revision_b_spare``
==============  ========================  ====================  ===================

The figures below come from the stages of commit ``98ae704`` in the working build (runs S1 to S5
of ``runs.rst``). CI's clean clone of that commit built the same five layouts, equal by checksum,
its tops from the 1.0 tops' databases.

The stage
---------

``flow/spare_place.tcl`` reads the start layout and finds where the groups go. Each tile of the
level (9 x 2 in the lane, 5 x 4 in the crossbars, the whole die at the top) gets one group at the
logic cell nearest the centroid of its logic. While a logic cell still lies further than the
reach less 5 um from every group, one more is added at the logic cell near the furthest one that
brings the most such cells within reach. A group then goes where a window of 12 um and five rows
holds twice its width in fill, within 6 um and 8 rows of that point. The flops and the XOR hold
M2 shapes of their own and start wires cross the fill on M2, so each of them takes the nearest
fill site under which no start M2 or V1 shape comes within 18 nm. The other cells are legalized
with every start cell locked, so they take only sites that fill held.

``flow/spare_route.tcl`` reads the placed layout into a scratch session and turns every start net
into a special net that holds its own wires and vias as shapes, 581,086 of them in the lane. The
router then sees the start wiring as fixed metal and routes the tie nets alone, on M2 to M4. A
spare whose pins it cannot reach, or next to whose pin a tie wire leaves a violation, is moved
about its group's target, and the route is tried again until it is clean. ``flow/spare_splice.py``
takes the spares' places and the tie nets' wiring from the scratch session's DEF into the placed
layout's, ``flow/spare_load.tcl`` updates the placed database from it and fills again, and the
flow's last stage extracts, reports and streams the level. The partitions' views are then written
one corner a session. The final DEF's spares and tie nets are compared with the spliced DEF, and
the check fails on a copy with one tie wire changed.

============  ======  ======  =====  ==============  =====================  ==============
level         groups  spares  tiles  reach (um)      route attempts, moves  tie wire (um)
============  ======  ======  =====  ==============  =====================  ==============
lane          25      500     18     20.5 of 25      2, 4                   480
crossbar A    23      460     20     19.9 of 25      5, 13                  369
crossbar B    24      480     18     22.2 of 25      2, 8                   533
top A         38      760     1      39.0 of 40      37, 72                 713
top B         34      680     1      37.0 of 40      62, 58                 686
============  ======  ======  =====  ==============  =====================  ==============

Every group has 4 NAND2, 4 NOR2, 2 inverters, 2 buffers, 2 AOI22, 2 OAI22, one XOR2, two
``SDFHx1_ASAP7_75t_R`` flops and one tie-low cell: 16 LVT, 2 SLVT (one NAND2, one inverter) and
2 RVT cells. Reach is ``make spare-check``'s worst distance from a logic cell to its nearest
group's centroid, and tie wire the length of the tie nets' segments in the final DEF. At the top,
852 port registers keep the groups out of their rows within 10 um, and three flops in the east
channel found no clear site within 40 um and 80 rows and were left to the legalizer.

=============  ============  ===========  =============
level          fill before   fill taken   fill put back
=============  ============  ===========  =============
lane           24,610        704          376
crossbar A     36,690        722          529
crossbar B     31,176        736          502
top A          44,505        2,100        1,963
top B          42,342        1,951        1,824
=============  ============  ===========  =============

Fill is counted in cells (fillers and decaps) by master and place against the start DEF.

What went wrong on the way
--------------------------

* Routed on the whole database, the tie nets would take the start wires with them (review R27),
  so they were routed in the scratch session from the first trial. The router found no way into
  7 spare pins there, under start M2, and the stage now moves such spares.
* Placed by the legalizer alone, 31 of the lane's 420 spares of the first trial had to move,
  flops above all, and some groups spread over 27 um. The site search for flops and XORs took the
  lane's first-attempt violations from 51 to 5.
* A group in the lane's bottom rows found no tie route past the south ports' wires in 60
  attempts. The partitions' groups now keep 3 um off the die's edge, the top's 1.5 um.
* Routed up to M6, the lane's tie nets took 294 segments on M5 and M6 and its mean clock latency
  rose 0.6 ps at the slow corner. On M2 to M4 it did not move.
* Read as a new design, the spliced DEF gave the lane's abstract its supply pins in another order.
  The placed database is now updated from it, and the abstract equals 1.1's byte for byte.

Latency
-------

``make spare-latency``, before the tops were built on the partitions' 1.2 views:

============================  ========  ========  ========  ==============
partition view                corner    1.1 (ps)  1.2 (ps)  largest change
============================  ========  ========  ========  ==============
lane                          slow      253.5     253.5     0.0
lane                          typical   183.1     183.1     0.0
lane                          fast      143.1     143.1     0.0
crossbar A                    slow      263.6     263.6     0.0
crossbar A                    typical   189.2     189.2     0.0
crossbar A                    fast      146.7     146.7     0.1
crossbar B                    slow      252.9     252.9     0.1
crossbar B                    typical   181.5     181.5     0.1
crossbar B                    fast      140.7     140.7     0.1
============================  ========  ========  ========  ==============

The largest change is over the views' seven input slews. Each partition's abstract equals 1.1's
(``make spare-abstract-compare``). The tops' flow reports on the 1.2 views with their own groups
read setup +8.7 ps and hold +19.2 ps in revision A (1.1: +8.8 and +19.2) and +9.2 and +17.2 ps in
revision B (1.1: +12.0 and +17.1), so no top took a repair.

Layers
------

``make spare-layers`` compares each level's GDS with its start's by layer. The lane changes 20 of
its 40 layers (158 um2 of XOR): the cells' own layers (active, gate, gate cut, local
interconnect, V0, M1, the threshold implants, SDT), M2 to M4 and V1 to V3 with the tie wires, and
the pin labels of the spares. M5, M6 and their vias, the wells and the fins do not change. The
other levels' tables are in ``runs/spares_1_2_layers.txt``.

Sign-off
--------

Each 1.2 level was signed off whole in the working build of ``98ae704``, one run at a time with
``--record`` (which leaves ``record`` out and writes the figures to ``runs/signoff.csv``). The
1.1 figures are those of the clean run of ``v1.1`` (``runs/signoff_clean_1_1.txt``). Setup and
hold are at SS, TT and FF in the func mode, IR drop is the worse rail, and the latency is the
partition views' mean at SS.

==========  =======  =======================  ======================  ==========  ======  =========  ============
level       release  setup SS / TT / FF (ps)  hold SS / TT / FF (ps)  power (mW)  IR (%)  wire (um)  latency (ps)
==========  =======  =======================  ======================  ==========  ======  =========  ============
lane        1.1      +14.9 / +135.9 / +161.0  +37.0 / +23.4 / +12.7   107.98      0.73    216,472    253.5
lane        1.2      +14.8 / +134.8 / +161.1  +37.0 / +23.4 / +12.7   107.98      0.73    216,951    253.5
crossbar A  1.1      +25.4 / +111.0 / +149.7  +37.9 / +24.8 / +13.3   116.18      0.61    324,924    263.6
crossbar A  1.2      +23.0 / +110.9 / +149.9  +36.6 / +24.8 / +13.3   116.18      0.61    325,292    263.6
crossbar B  1.1      +23.1 / +111.3 / +153.1  +35.8 / +24.3 / +13.5   115.97      0.65    311,320    252.9
crossbar B  1.2      +25.8 / +111.3 / +152.1  +35.8 / +24.3 / +13.5   115.98      0.65    311,853    252.9
top A       1.1      +5.9 / +102.4 / +152.2   +33.1 / +24.2 / +18.1   564.04      1.64    268,519    --
top A       1.2      +5.7 / +102.4 / +151.3   +33.1 / +24.2 / +17.9   564.05      1.64    269,231    --
top B       1.1      +10.4 / +109.3 / +158.8  +29.6 / +25.8 / +16.1   564.20      1.64    266,739    --
top B       1.2      +10.6 / +110.2 / +158.0  +29.8 / +25.9 / +16.1   564.21      1.64    267,426    --
==========  =======  =======================  ======================  ==========  ======  =========  ============

Power rose by the spares' leakage alone, at most 0.01 mW a level at the typical corner. Wire
grew by the tie nets and the cells' own pins. The largest timing change is the crossbar's setup
at SS, 2.4 ps less, on a path beside a tie wire; revision B's crossbar gained 2.7 ps. Every
level's ``frozen`` table passed with 26 items: ports, pins, pin order, outline, clock tree,
placement, logic and M1 to M9 with V1 to V9, ``spare_*`` excepted. Its figures met the goals at
each level: cells added equal to the spares (500, 460, 480, 760, 680), none removed, moved or
resized, nets rerouted equal to the tie nets (25, 23, 24, 38, 34), die area unchanged.
``structure`` passed with no allowance for the spares, and the tops' ``levels`` passed.

=======================  ===================================================  =========
level                    verdict                                              time (s)
=======================  ===================================================  =========
``dsel_lane_spare``      SIGNOFF PASS, 29 checks                              1,013
``dsel_xbar_spare``      SIGNOFF PASS, 29 checks                              1,158
``dsel_xbar_b_spare``    SIGNOFF PASS, 29 checks                              1,054
``tarifa_dsel_spare``    SIGNOFF PASS, 30 checks (drc on 183 of 912 windows)  2,916
``tarifa_dsel_b_spare``  SIGNOFF PASS, 30 checks (drc on 179 of 893 windows)  2,254
=======================  ===================================================  =========
