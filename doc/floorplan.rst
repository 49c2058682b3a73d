Floorplan notes
===============

tarifa-dsel is laid out as an L. Four lane partitions lie as horizontal strips over the west
two-thirds, ``u_lane0`` at the north, the region map stands upright beside their east ends, and
the lower arm under the notch holds the crossbar partition and the output channel. The host
interface of the chip takes the north-east notch, a third of the width and 40% of the height, so
the top has no rows, cells, pins or wires there. The die outline is a true rectilinear polygon
with six corners.

All figures are in micrometres. Utilization is standard cells, taps and macros over the core,
and the core fills the die at every level.

Outline equations
-----------------

The map is 166.6 um tall. Standing in the lower arm, it needs ``0.6 H`` of at least 171.6 um, so
``H`` is at least 286 um, and the lanes then fill the west two-thirds at 41% to 47% beside a
crossbar at 52%. Beside the lanes' east ends, its east edge on the notch's west edge, it sets
``H`` from its own height and the channels above and below it, and the lower arm holds the
crossbar alone. With a west channel of 6 um, 8 um on each side of the map, 5 um at the crossbar's
east edge and 5 um south and north channels:

* west two-thirds: ``2W/3 = 6 + w_lane + 8 + 20.33`` and ``H = 5 + 4 h_lane + 3 g + 5``;
* lower arm: ``W/3 = 8 + w_xbar + 5`` and ``h_xbar = 0.6 H - 5``;
* map: ``H = 5 + 166.6 + n``, with ``n`` the channel over the map, at most 12 um.

Each lane's core is sized so that its placed area reaches 63% (``A_lane``), and the crossbar's
so that its placed area reaches 52% (``A_xbar``). ``H`` of 180 um leaves 8.4 um over the map
and gives ``h_xbar`` of 103 um, so ``w_xbar = A_xbar / 103``, ``W = 3 (w_xbar + 13)``, and
``w_lane = 2W/3 - 34.33``, ``h_lane = A_lane / w_lane``.

First synthesis
~~~~~~~~~~~~~~~

The placed areas include the scan flops, the taps and the buffers of placement repair. They are
those of the first full pass, from the floorplan check, on the netlists of ``3907fdb``.

==========  ========  =======  =================  ==================  ===============
level       cells     flops    synthesized (um2)  placed cells (um2)  macros (um2)
==========  ========  =======  =================  ==================  ===============
lane        24,815    5,421    3,661              4,297               2,298
crossbar    20,010    7,362    3,532              4,458               3,371
top         6,517     2,883    1,212              1,746               3,387 (map)
==========  ========  =======  =================  ==================  ===============

At the targets this asks for ``A_lane`` = 10,468 um2 and ``A_xbar`` = 15,056 um2, which gives
``w_xbar`` = 146.2, ``W`` = 477.6 and lanes of 284.1 x 36.8. We round to whole sites and the
placement grid (below): a die of 479.808 x 180, lanes of 285.282 x 36.72 (10,476 um2) and a
crossbar of 147.042 x 102.87 (15,126 um2). The channels between lanes come out at 7.71 um.

A lane of 36.72 um holds one row of macros, since the 128x64 files are 33.6 um tall. Lanes of
39.5 um at 61% beside a crossbar at 54% would also meet the targets, but only with ``H`` of about
183 um, and they would still hold one row.

Outlines
--------

Heights are whole rows (0.27 um), widths whole sites (0.054 um), and block origins lie on the
144 nm by 48 nm grid that keeps their pins on the top's tracks. The notch's corner lies on that
grid too, which puts it 48 nm west of a third of the width.

==================  =========================  ===================  ===============
outline             size (um)                  origin in top (um)   utilization
==================  =========================  ===================  ===============
die (bounding box)  479.808 x 180              0, 0                 see the summary
notch               159.984 x 72               319.824, 108
lane                285.282 x 36.72            6.048, from south    62.0% placed
crossbar            147.042 x 102.87           329.616, 5.04        51.8% placed
map                 20.33 x 166.6              299.36, 5.04
==================  =========================  ===================  ===============

The L covers 74,847 um2 (93,745 um2 on the first outline). The lanes sit at y = 4.992, 49.392,
93.84 and 138.24, all unmirrored.

Channels
--------

=============================  ==========  ====================================================
channel                        width (um)  contents
=============================  ==========  ====================================================
west edge                      6.05        pixel input registers, scan ports of the lanes
south edge                     4.99        reference registers and credit returns
between lanes                  7.71        reference climbs, register bus, top logic
north edge                     5.04        clocks, resets, test and register-port pins
lanes to map                   8.03        lane results going south, map control, host logic
over the map                   8.4         register port and host logic next to the north pins
map to crossbar                9.93        lane results entering the crossbar
crossbar east edge             3.15        output buffers
=============================  ==========  ====================================================

No channel is wider than 12 um. The crossbar stands 3.15 um inside the die's east edge rather
than 5 um, so that its supply point lies on the same phase of the top's M7 straps as the lanes'
(section Power grid). Lane results come down beside and over the map on M5 and M7,
and cross it eastward on M6 below the notch, since the map blocks M1 to M4 and M5 and M7 run
north and south.

Macro placement
---------------

The register files and the map keep the upright orientations (R0, or MY to face east). Their
pins sit on M4 along one long edge, and turned by 90 degrees they get no access point from the
router. A macro's origin lies on the 48 nm grid in y, so its pins stay on the M4 tracks.

Lane
  One row along the north edge, with the strip above the south edge free for the reference pins.
  The four delay line halves stand at the west end in two back-to-back pairs around a 10 um
  channel, the last half facing the logic. The alignment buffer's halves face each other across
  a 10 um channel among the logic at 122 um, west of the reference pins. The six 32x46 files
  stand singly along the north edge with 20 um of full routing beneath each: the live line
  buffers between the delay lines and the alignment buffer, the previous reference line east of
  it. Only M6 and a 3 um strip beneath them pass a 128x64 file, so each group stands next to the
  logic that reads it (outline record, attempts 1 to 3).

Crossbar
  Twelve buffers stand in four columns of three, one column a lane, lane 0 at the west, array,
  die-to-die and absolute from south to north, 102.7 um tall in 102.87 um. The columns pair off
  face to face (MY, R0, MY, R0 from the west) around 12 um channels for their own choice logic,
  and the steering logic takes the 74 um between the pairs.

Top
  The map stands upright (R0) beside the lanes' east ends with its pins west, toward the map
  control in the channel beside it. In MY or R180 a third of its pins would face the notch's edge
  above the crossbar with no channel to reach them. The partitions are placed unmirrored.

Pins
----

==========  ====================  =========================================================
level       edge                  pins
==========  ====================  =========================================================
lane        west (M4)             scan and test at the north end, pixel markers and region,
                                  then ``pix_data`` over the rest of the edge
lane        south (M3)            ``ref_*`` and ``ref_credit`` from 154 to 265 um, where no
                                  128x64 file stands over the edge
lane        east (M4)             reset and register bus on the north 9 um, results on the
                                  south 24 um at 2.5 tracks a pin
lane        north (M3)            ``clk`` at 157 um, in the gap east of the alignment buffer
crossbar    west (M4)             the four lanes' results and sidebands over the whole edge,
                                  lane 0 at the north, at 2.6 tracks a pin
crossbar    south (M3)            register bus, reset, scan and test from 48 to 88 um,
                                  ``clk`` at 90 um, facing the top's south channel
crossbar    east (M4)             ``res_*``, slot 0 at the south
top         west (M4)             each band at the height of its lane, on the lane's tracks;
                                  markers between lanes 1 and 2
top         south (M3)            references under the lanes' reference pins, the four lanes'
                                  bits alternating, so that each climbs straight to its lane
top         east (M4)             ``res_*`` on the lower arm, on the crossbar's tracks
top         north (M3)            lane scan and test at the west end, ``clk`` and ``rst_n``
                                  over the middle, register port, ``host_*`` and the crossbar's
                                  and top's chains at the east end
==========  ====================  =========================================================

The crossbar's west edge is 103 um. Its results take 92.2 um at 2.5 M4 tracks a pin and the
lanes' sidebands 4.2 um, so the register bus, scan, clock and reset go on its south edge, where
revision B leaves them in place. No pin sits on the notch's edges or on the south edge east of
the lanes.

Power grid
----------

Partitions route supplies on M1 to M6 and expose them on M6:

* rails on M1 and M2 at a 0.54 um pitch;
* M5 straps of 0.12 um and M6 straps of 0.288 um, both at a 5.4 um pitch; the M6 straps are the
  partition's supply pins;
* over every register file, M5 straps at a 2.4 um pitch meet its M4 supply pins and the M6
  straps.

The top adds M7:

* rails, M5 and M6 straps as in the partitions, in the channels and over the map;
* M7 straps of 0.544 um at a 5.4 um pitch over everything but the notch, which are the top's
  supply pins, with a pair of straps around the lanes' supply point (offset 3.183 um);
* M6 to M7 vias at an 80 nm cut pitch, over the partitions' M6 pins and on the top's own
  straps, because the default via arrays break the V6 spacing rule;
* the map's M4 supply pins meet the M5 straps that cross it.

Rows stop two rails short of the notch's south edge, since the vias of a rail on the die's edge
are dropped.

The 32x46 register files carry a quarter of the M4 supply stripes of the 128x64 ones, and the
lane's first sign-off found its VSS drop at them (1.12% against the partition's 1%). Their M5
straps are 1.2 um wide. The lane and the crossbar are now within 1%.

At the top, sign-off takes each partition's whole current at one point of each supply net, at
x = 143.9 um in every lane and at the middle of the crossbar, and the drop grows quickly with
the distance from that point to the nearest M7 strap of the net. On the first outline, with M7
straps at a 10.8 um pitch, the lanes' VDD dropped 2.72%; at 5.4 um it was within the share. On
the new outline the lanes' VSS point stood 1.57 um from its strap and dropped 14.85 mV (2.12%),
while the crossbar's, 0.28 um from its strap, dropped 2.7 mV (run T20). The strap pairs now sit
0.34 um either side of the lanes' point (offset 3.183 um), and the crossbar stands on the same
phase of the pitch, 3.15 um inside the die's east edge.

Changes for routing
-------------------

* Register files placed R0 stand 16 nm west of the 144 nm grid. On the grid, their column of
  M4 pins lay on an M3 and an M5 track, and the router stacked every pin's via on those two
  tracks (1,198 violations in the lane, 2,114 in the crossbar).
* The lane's files stand clear of the south edge, so that the reference pins lie outside their
  obstructions, and its clock pin stands in a gap between files. Placed over a file, it left two
  shorts after detailed routing (run L18).
* The partitions' abstracts cut their M3 to M6 blockages back to the die, so that the top
  reaches the pins on their north and south edges.
* On the first outline, global route overflowed in the 12 um channel beside ``u_lane1``,
  where lane 0's and lane 1's results came down past the notch's corner. The lanes put their
  results on the south 24 um of their east edge since then. On the new outline no stretch of
  the channels needs a blockage, and the top's global route ends with 4 edges over.
* The lanes and the top hold back less of the upper layers at global route (M4 0.15, M5 and M6
  0.1) than the platform's quarter, since M6 alone crosses the lanes' 128x64 files and the map.
* The layout tool buffers every net into or over a hardened block against crosstalk from its
  neighbours, which no limit asks for. At the top that added 7,600 buffers at global route, in
  channels already short of tracks. The top runs without it, and its global route then ends
  with 3 tracks of overflow and detailed routing with no violation.

Scan
----

Every flop becomes its SDFH twin after the floorplan, and the chains are stitched by location
after the first global placement. A clock's flops are cut into bands of equal count from north
to south. A chain runs east along the north half of its band and back west along the south
half, so it starts and ends near the west edge.

==========  =======  ====================  ==========================
level       chains   flops a chain         clock
==========  =======  ====================  ==========================
lane        8        591 or 592            ``clk``
crossbar    8        920 or 921            ``clk``
top         3        896 or 897            ``clk``
top         1        38                    ``host_clk``
==========  =======  ====================  ==========================

The top's fourth chain holds the register port's ``host_clk`` flops alone, so the top's chains
are balanced only within each clock. No chain ends on a synchronizer's first stage.
