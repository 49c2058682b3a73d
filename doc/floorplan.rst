Floorplan notes
===============

tarifa-dsel is laid out as an L. Four lane partitions lie as horizontal strips over the west
two-thirds, ``u_lane0`` at the north, and the lower arm's east third holds the region map, the
crossbar partition and the output channel. The host interface of the chip takes the north-east
notch, a third of the width and 40% of the height, so the top has no rows, cells, pins or
wires there. The die outline is a true rectilinear polygon with six corners.

All figures are in micrometres. Utilization is standard cells, taps and macros over the core,
and the core fills the die at every level.

Outline equations
-----------------

The specification (section Floorplan) fixes the die width ``W`` and height ``H`` by two
equations, one for each side of the vertical channel:

* west two-thirds: ``H = 4 h_lane + 3 * 5 + 5 + 5`` and ``2W/3 = 6 + w_lane + 12``;
* east third: ``W/3 = 20.33 + 8 + w_xbar + 5``, with the crossbar running from the south
  channel to the notch, ``h_xbar = 0.6 H - 5``.

We count the 12 um vertical channel once, in the west two-thirds. The specification also lists
it at the head of the east third, but the map stands right under the notch's south-west corner,
so a second 12 um would open a 24 um channel between the lanes and the map. The lower arm must
also hold the map (166.6 um) above the south channel, so ``H`` is at least 286 um.

Each lane's core is sized so that its placed area reaches 63%, and the crossbar's so that its
placed area reaches 52%. Eliminating ``W`` gives

    ``4 A_lane / (H - 25) = 2 A_xbar / (0.6 H - 5) + 48.67``

where ``A`` is the core area at the target utilization.

First synthesis
~~~~~~~~~~~~~~~

The placed areas include the scan flops, the taps and the buffers of placement repair.

==========  ========  =======  =================  ==================  ===============
level       cells     flops    synthesized (um2)  placed cells (um2)  macros (um2)
==========  ========  =======  =================  ==================  ===============
lane        23,067    4,730    3,349              3,898               2,298
crossbar    19,732    7,362    3,524              4,561               3,371
top         6,353     2,727    1,177              1,753               3,387 (map)
==========  ========  =======  =================  ==================  ===============

At the targets this asks for ``A_lane`` = 9,835 um2 and ``A_xbar`` = 15,254 um2. With these
the left side of the equation stays below the right one for every ``H``: at the map's floor of
286 um it is 151 um against 232 um. The lanes came out at 44% of the estimated cell area and the
crossbar at 75%, so lanes at 63% are 81 um too short to fill the west two-thirds beside a
crossbar at 52%. No outline meets both targets.

We keep the crossbar at 52%, because it is the wire-bound partition, and take the smallest die
that the map allows. The lanes then fill the west two-thirds at 41%. Lanes at 63% would need
about 9,600 um2 of placed cells and macros each, half as much again as they hold. Until the
specification settles this, the floorplan check fails on the lanes' utilization.

Outlines
--------

Heights are whole rows (0.27 um), widths whole sites (0.054 um), and block origins lie on the
144 nm by 48 nm grid that keeps their pins on the top's tracks. ``H`` is 286.32 um rather than
286.36 so that the notch corner lies on that grid too.

==================  =========================  ===================  ============
outline             size (um)                  origin in top (um)   utilization
==================  =========================  ===================  ============
die (bounding box)  377.784 x 286.32           0, 0                 87% over the L
notch               125.928 x 114.528          251.856, 171.792
lane                233.82 x 65.34             6.048, from south    41%
crossbar            92.556 x 166.59            280.224, 4.992       52%
map                 20.33 x 166.6              251.856, 5.184
==================  =========================  ===================  ============

The L covers 93,745 um2. The lanes sit at y = 4.992, 75.312, 145.632 and 215.952, all
unmirrored.

Channels
--------

=============================  ==========  ====================================================
channel                        width (um)  contents
=============================  ==========  ====================================================
west edge                      6.05        pixel input registers, scan ports of the lanes
south edge                     4.99        reference registers and credit returns
between lanes                  4.98-5.03   reference climbs, register bus
north edge                     5.03        clocks, resets, test and register-port pins
vertical, lanes to east third  11.99       lane results going south, map control, host logic
map to crossbar                8.04        map control, lane results entering the crossbar
crossbar east edge             5.00        output buffers
=============================  ==========  ====================================================

No channel is wider than 12 um. Lane results come down the vertical channel and cross the map
on M5 and M6, which the map leaves free.

Macro placement
---------------

The register files and the map keep the upright orientations (R0, or MY to face east). Their
pins sit on M4 along one long edge, and turned by 90 degrees they get no access point from the
router. A macro's origin lies on the 48 nm grid in y, so its pins stay on the M4 tracks.

Lane
  The macros lie along the two long edges in data-flow order, west to east. The north row holds
  the previous live line and then both delay lines, the south row the alignment buffer and then
  the previous reference line. Orientations alternate along a row, so that the two halves of
  each delay line and of the alignment buffer face one 10 um channel that holds their logic,
  and the other neighbours stand back to back. Every 33.6 um macro stands across the lane from
  a 16.8 um one, so the lane stays open from end to end in the middle.

Crossbar
  Twelve buffers stand in four columns of three, one column a lane, lane 0 at the west, array,
  die-to-die and absolute from south to north. The two western columns face east (MY) and the
  two eastern ones west (R0), so every column turns its pins toward the steering logic in the
  middle, with a 10 um channel on each pin side. The columns are centred on the height of the
  partition, with the input registers and side arrays north and south of them.

Top
  The map stands upright under the notch's south-west corner with its pins west, toward the
  map control in the vertical channel. The partitions are placed unmirrored.

Pins
----

==========  ====================  =========================================================
level       edge                  pins
==========  ====================  =========================================================
lane        west (M4)             scan and test at the north end, pixel markers and region,
                                  then ``pix_data`` over the rest of the edge
lane        south (M3)            ``ref_*`` and ``ref_credit`` over the west half
lane        east (M4)             reset and register bus at the north end, results on the
                                  south 24 um at 2.5 tracks a pin
lane        north (M3)            ``clk`` at the middle
crossbar    west (M4)             clock, reset, register bus and scan at the north end, then
                                  the four lanes' results, lane 0 at the north
crossbar    east (M4)             ``res_*``, slot 0 at the south
top         west (M4)             each band at the height of its lane, on the lane's tracks;
                                  markers between lanes 1 and 2
top         south (M3)            references under the lanes, the four lanes' bits
                                  alternating over the stretch where the lanes take them
top         east (M4)             ``res_*`` on the lower arm, on the crossbar's tracks
top         north (M3)            lane scan and test at the west end, ``clk`` and ``rst_n``
                                  over the middle, register port, ``host_*`` and the crossbar's
                                  and top's chains at the east end
==========  ====================  =========================================================

No pin sits on the notch's edges or on the south edge east of the lanes.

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
  supply pins, with a VDD strap over the middle of the lanes;
* M6 to M7 vias at an 80 nm cut pitch, over the partitions' M6 pins and on the top's own
  straps, because the default via arrays break the V6 spacing rule;
* the map's M4 supply pins meet the M5 straps that cross it.

Rows stop two rails short of the notch's south edge, since the vias of a rail on the die's edge
are dropped.

The 32x46 register files carry a quarter of the M4 supply stripes of the 128x64 ones, and the
lane's first sign-off found its VSS drop at them (1.12% against the partition's 1%). Their M5
straps are 1.2 um wide. The lane and the crossbar are now within 1%.

At the top, sign-off takes each partition's current at single points of its supply pins, one of
them at the middle of every M6 pin strap. With M7 straps at a 10.8 um pitch the nearest VDD via
stood 1.5 um along each lane strap from that point, and the 8 mA a strap carried there dropped
19 mV (2.72% against the top's 2% share), while VSS, fed at a via, dropped 4 mV. The M7 pitch is
now 5.4 um, so that every point of a partition's pins lies within 2.7 um of a via of each net,
and a VDD strap stands over the lanes' middle.

Changes for routing
-------------------

* Register files placed R0 stand 16 nm west of the 144 nm grid. On the grid, their column of
  M4 pins lay on an M3 and an M5 track, and the router stacked every pin's via on those two
  tracks (1,198 violations in the lane, 2,114 in the crossbar).
* The lane's south row of macros stands 1.5 um off the edge, so that the reference pins under
  it lie outside the macros' obstructions.
* The partitions' abstracts cut their M3 to M6 blockages back to the die, so that the top
  reaches the pins on their north and south edges.
* At the top, global route overflowed in the 12 um channel beside ``u_lane1``: 1,593 nets had
  to cross the edge of the stretch from 146 to 210 um on 1,431 tracks. Lane 0's results and
  the upper half of lane 1's came down past the notch's corner, between the map control and
  the row buffers, and only M6 crosses the map east of it. The lanes now put their results on
  the south 24 um of their east edge, so that lane 1's leave below the corner, and a soft
  blockage keeps the global placer out of the channel from 150 to 195 um. A blockage from 130
  to 215 um pushed the cells into the channels between the lanes, which then overflowed by
  1,602 tracks.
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
