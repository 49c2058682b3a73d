Integration notes
=================

tarifa-dsel scores a darkfield inspection stream of 43.2 Gpixel/s on a 1.35 GHz clock, with a
detector chosen per region of the wafer map. We build it as one hardened layout on ASAP7,
``tarifa_dsel``, which holds four lane partitions, a crossbar partition, the region map and the
register port. The chip places it twice, one copy per light-collection channel. Ports and
registers are defined in the interface description ("tarifa-dsel interface"), and behaviour in
the specification ("tarifa-dsel specification").

Each revision is handed over as one folder a level, gathered from the layout results: the merged
GDS, the abstract, timing views and the mean clock arrival at the slow, typical and fast corners,
the final netlist, parasitics and the constraints of both modes (``func`` and ``shift``), with a
manifest that marks the estimates ("Sign-off scripts", section Hand-off views and pin
comparison). The chip needs the top's folder alone, since the partitions are inside its GDS and
its views.

Outline
-------

The outline is an L with six corners. The notch at the north-east corner, a third of the width
and 40% of the height, is left to the chip's host interface, and the block has no rows, cells,
pins or wires there. The four lanes lie as horizontal strips over the west two-thirds, ``u_lane0``
at the north, each the same layout placed unmirrored. The crossbar takes the lower arm under the
notch, its east edge 3.15 um inside the die's, and the map stands upright beside the
lanes' east ends, against the notch's west edge.

The block's origin is the south-west corner of its die. It was laid out and signed off as drawn
(R0) only.

.. Figures from flow/tarifa_dsel at commit c996aea; rerun when the outline changes.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - item
     - figure (um)
   * - die, bounding box
     - 479.808 x 180.0
   * - notch, from its south-west corner to the die's north-east corner
     - 159.984 x 72.0, from (319.824, 108.0)
   * - rows, north end under the notch
     - y = 107.46
   * - lane, each
     - 285.282 x 36.72
   * - lane origins, ``u_lane0`` to ``u_lane3``
     - x = 6.048; y = 138.24, 93.84, 49.392, 4.992
   * - crossbar
     - 147.042 x 102.87 at (329.616, 5.04)
   * - region map
     - 20.33 x 166.6 at (299.36, 5.04)
   * - west pins, band ``n`` of ``pix_data``
     - band 0 y = 163.46 to 139.24; band 1 y = 119.06 to 94.84; band 2 y = 74.612 to 50.392;
       band 3 y = 30.212 to 5.992
   * - west pins, ``pix_valid`` to ``pix_swath``
     - y = 92.34 to 90.34
   * - south pins, references and credits
     - x = 160.048 to 271.048
   * - east pins, results
     - y = 6.04 to 106.91
   * - north pins, lane scan and test
     - x = 2.0 to 40.0
   * - north pins, ``clk`` and ``rst_n``
     - x = 158.912 to 160.912
   * - north pins, register port, host clock and reset, chains 32 to 43
     - x = 219.824 to 317.824
   * - M7 supply straps
     - width 0.544, VDD to VSS spacing 0.128, pitch 5.4, offset 2.52
   * - revision B strip, from the lower arm's east edge
     - 10.8, two pitches of the M7 straps, which leaves a die of 469.008 x 180 and a crossbar
       of 136.242 x 102.87

Pins
----

Pins are spread evenly over their stretch in the table above, one a routing track, each a 0.3 um
stub of the layer's minimum width on the die's edge. No pin sits on the notch's edges or on the
south edge east of the lanes.

.. list-table::
   :header-rows: 1
   :widths: 10 8 82

   * - edge
     - layer
     - pins, in order
   * - west
     - M4
     - Band ``n`` of ``pix_data`` at the height of lane ``n``, on the lane's own tracks, bit ``96n``
       at the north end. ``pix_valid``, ``pix_line`` and ``pix_swath``, north to south, in the
       channel between lanes 1 and 2.
   * - south
     - M3
     - ``ref_valid``, ``ref_line``, ``ref_data`` and ``ref_credit`` under the lanes, west to east.
       Each bit of a band stands beside the same bit of the other three bands, band 0 first:
       ``ref_valid[0]`` to ``ref_valid[3]``, ``ref_line[0]`` to ``ref_line[3]``, then
       ``ref_data[0]``, ``ref_data[96]``, ``ref_data[192]``, ``ref_data[288]``,
       ``ref_data[1]`` and so on, and ``ref_credit[0]`` to ``ref_credit[3]`` last.
   * - east
     - M4
     - On the lower arm, on the crossbar's own tracks, south to north: ``res_data[0]`` to
       ``res_data[255]``, then ``res_valid``, ``res_line`` and ``res_swath``.
   * - north
     - M3
     - At the west end, ``scan_en``, ``test_mode``, ``scan_in[0]`` to ``scan_in[31]`` and
       ``scan_out[0]`` to ``scan_out[31]``. Over the middle of the west two-thirds, ``clk``
       then ``rst_n``. At the east end, next to the notch, ``scan_in[32]`` to ``scan_in[43]``,
       ``scan_out[32]`` to ``scan_out[43]``, ``host_clk``, ``host_rst_n``, ``cfg_req``,
       ``cfg_write``, ``cfg_addr``, ``cfg_wdata``, ``cfg_ack`` and ``cfg_rdata``, each bus
       from bit 0.
   * - over the block
     - M7
     - ``VDD`` and ``VSS`` straps over the whole block but the notch.

Power
-----

The block's only supply pins are its M7 straps, which run north to south in pairs of VDD and VSS
at the width, spacing, pitch and offset of the table above. Over the lower arm they stop at the
notch's south edge. In the layouts built so far, each VSS strap is centred on the offset plus a
whole number of pitches, and its VDD strap 0.672 um east of it.

The block routes signals on M1 to M7, so the chip keeps its own wires over the block to M8 and
above, and meets the straps from M8, which runs east to west. Sign-off fed every strap of both
nets, so the chip's grid should reach each of them.

The specification allows a static drop of 3% a rail, 1% inside each partition and 2% in the top.
Sign-off feeds each net at the M7 straps as an ideal source, so whatever the chip's grid drops
on the way to the straps comes on top of this share. The sign-off runs of the release
``make signoff`` of commit ``c996aea`` gave, summed by ``make ir-sum``:

=========  ==============  ==============  ==============  ==============
level      A, VDD          A, VSS          B, VDD          B, VSS
=========  ==============  ==============  ==============  ==============
lane       0.71%           0.73%           0.71%           0.73%
crossbar   0.61%           0.58%           0.65%           0.60%
top        0.92%           1.63%           0.92%           1.63%
summed     1.63%           2.37%           1.63%           2.37%
=========  ==============  ==============  ==============  ==============

Sign-off takes each partition's whole current at one point of each net, and the top's drop at
a lane's point follows where the nearest M7 strap of that net stands: at an offset of 3.183 um
the top's VDD dropped 2.13%; at 2.52 um both nets' straps end just west of the points.

On those layouts sign-off's power of one copy at the workload is 563.5 mW (revision A; 563.7 mW
for revision B) at the typical corner, with 107.9 mW for each lane and 116.2 mW for the crossbar. It rests in part on
an assumed SRAM power (see Estimated and unchecked).

Clocks and port budgets
-----------------------

===============  ============================  =====================================================
clock            frequency                     use
===============  ============================  =====================================================
``clk``          1.35 GHz (740.7 ps) in        everything but the register port
                 ``func``, 100 MHz in
                 ``shift``
``host_clk``     100 MHz in both modes         register port, asynchronous to ``clk``
===============  ============================  =====================================================

Both clocks are timed with 22 ps of uncertainty for setup and 8 ps for hold, and the chip's
jitter is taken to lie within them. The two clocks need no relation to each other, since every
crossing between them is synchronized inside the block.

The budgets below are the time that the chip takes outside the block. An input budget is the
latest time after the clock edge at which the chip brings a new value to the pin, and an output
budget is the time that the chip needs after the pin before the next edge. The minimum of 0
means that an input holds its value up to the edge, and that an output changes no earlier than
the edge. Every edge is counted from the mean arrival of the clock at the block's registers.
Inputs are timed as driven by ``BUFx4_ASAP7_75t_R``, and outputs with a load of 4 fF.

.. list-table::
   :header-rows: 1
   :widths: 40 12 10 19 19

   * - ports
     - clock
     - direction
     - budget, max
     - budget, min
   * - ``pix_valid``, ``pix_line``, ``pix_swath``, ``pix_data``
     - ``clk``
     - in
     - 300 ps
     - 0
   * - ``ref_valid``, ``ref_line``, ``ref_data``
     - ``clk``
     - in
     - 370 ps
     - 0
   * - ``ref_credit``
     - ``clk``
     - out
     - 370 ps
     - 0
   * - ``res_valid``, ``res_line``, ``res_swath``, ``res_data``
     - ``clk``
     - out
     - 330 ps
     - 0
   * - ``cfg_req``, ``cfg_write``, ``cfg_addr``, ``cfg_wdata``
     - ``host_clk``
     - in
     - 4.0 ns
     - 0
   * - ``cfg_ack``, ``cfg_rdata``
     - ``host_clk``
     - out
     - 4.0 ns
     - 0
   * - ``scan_en``, ``test_mode``, ``scan_in[42:0]``
     - ``clk``
     - in
     - a quarter of the period
     - 0
   * - ``scan_out[42:0]``
     - ``clk``
     - out
     - a quarter of the period
     - 0
   * - ``scan_in[43]``
     - ``host_clk``
     - in
     - 2.5 ns
     - 0
   * - ``scan_out[43]``
     - ``host_clk``
     - out
     - 2.5 ns
     - 0
   * - ``rst_n``, ``host_rst_n``
     - none
     - in
     - asynchronous
     -

The pixel, reference, result and register-port budgets are the same in ``shift``. In ``func``
the test ports are held low, and in ``shift`` a quarter of the period is 2.5 ns.

The hand-off gives the mean arrival of each clock at the top's registers, one figure a corner, and
its mode constraints name the register nearest that arrival at the slow corner as the reference
of every port budget. The arrival is for an ideal edge on ``clk``. Inside the block, the
partitions' means rise with the slew at their clock pins, by 0.27 ps (crossbar) to 0.36 ps (lane)
for each ps of slew at the slow corner, and the top's tree sizes the buffer on each partition's
clock pin for the slew it gives there; the top's own sensitivity to the slew on ``clk`` was not
measured.

Resets
------

Both resets are active low and may be asserted at any time, in any order or together. Inside
the block each passes a synchronizer of two flops in every clock that it reaches, and neither
needs the other to end first.

.. list-table::
   :header-rows: 1
   :widths: 12 68 20

   * - reset
     - alone
     - minimum low time
   * - ``rst_n``
     - Clears every pipeline, counter, flag, staged and active table, the row buffers and the
       credit state. Pixel and reference words that arrive during it are dropped and results
       stop. The map keeps its contents, and its tile row 0 is read again after the reset.
       Register requests inside the four ranges (top, map, lanes, crossbar) wait and are
       performed after it, and an access already acknowledged stays acknowledged. After it,
       pixel words are ignored until one carries ``pix_swath``.
     - 16 ``clk`` cycles
   * - ``host_rst_n``
     - Holds ``cfg_ack`` low at once and takes no request. A request that the core has not begun
       is dropped. The core keeps scoring, and its registers and the map are untouched.
     - 4 ``host_clk`` cycles, with ``clk`` running too

The first swath marker may come no earlier than 256 ``clk`` cycles after ``rst_n`` rises. After
a map write to entries 0 to 15, the host waits for ``STATUS.row0_ready`` before it starts a swath.
The interface description gives each case in full ("tarifa-dsel interface", sections Reset cases
and Where requests meet).

Frame store and credits
~~~~~~~~~~~~~~~~~~~~~~~

The frame-store controller runs on ``clk``. It must reset its credit count of each band to 0 with
``rst_n`` and keep it there while ``rst_n`` is low, because the lane forgets every credit it
granted before.

After a core reset each lane grants 128 credits, one pulse a cycle on ``ref_credit[n]``, the
first at the 20th rising ``clk`` edge after ``rst_n`` rises at the block's pins. The lane then
returns one credit for each reference word that it uses or drops as owed. A word sent without a
credit is dropped and sets the lane's ``ref_overrun`` flag, and a word that reaches the pins less
than two cycles ahead of its live word comes too late for it.

Register port
-------------

The register port is a four-phase handshake on ``host_clk``. The host sets ``cfg_write``,
``cfg_addr`` and ``cfg_wdata``, raises ``cfg_req``, and keeps the three stable while ``cfg_req``
is high. The block raises ``cfg_ack`` once it has performed the access, and ``cfg_rdata`` is valid
while ``cfg_ack`` is high. The host then drops ``cfg_req`` and waits for ``cfg_ack`` to fall
before the next request.

With the core free, ``cfg_ack`` rises four ``host_clk`` cycles after ``cfg_req`` and falls four
cycles after ``cfg_req`` falls. A partition write waits until 160 ``clk`` cycles after the last
swath marker, so back-to-back swaths of up to five lines hold it while they last. A map access
waits up to 40 ``clk`` cycles, and a register access the whole of a core reset. The host's
time-out must allow for a core reset and for a run of short swaths.

Test
----

Full scan uses ``SDFH`` flops, which drive ``QN`` alone, so every flop inverts. In ``shift``,
``scan_en`` and ``test_mode`` are high and both clocks run at 100 MHz. In ``func`` both pins are
low. ``scan_en`` is also the test enable of every clock gate, so gated clocks run while it is
high. ``test_mode`` reaches the partitions but drives no logic in revision A.

The block has 44 chains, on ``scan_in[43:0]`` and ``scan_out[43:0]``. A chain never mixes
clocks, holds at most 2,000 flops and never ends on a synchronizer's first stage.

=========  ==================================  ======  =====================  ============
bits       level                               chains  flops a chain          clock
=========  ==================================  ======  =====================  ============
0 to 31    lane ``n`` on ``8n`` to ``8n+7``    32      677 or 678             ``clk``
32 to 39   crossbar                            8       920 or 921             ``clk``
40 to 42   top                                 3       948 or 949             ``clk``
43         top, register port                  1       38                     ``host_clk``
=========  ==================================  ======  =====================  ============

The lengths are those of the layouts of commit ``c996aea``, in both revisions. Whether a chain
inverts depends on
its flops and on the inverters of repair, so the list of lengths and polarities is taken from
the scan shift check (``make scan-shift``) on the layout that the chip receives. A load of the
longest chain takes 949 shift cycles, 9.5 us at 100 MHz.

Revisions A and B
-----------------

In revision B the chip's defect-record writer takes a strip from the lower arm's east edge, and
the crossbar partition and the top are laid out again, narrower by that strip. The strip is
10.8 um, two pitches of the top's M7 straps, which puts the crossbar at 55.8% after placement
(57% within two points) and leaves the straps west of the new edge where revision A has them.
The pin comparison (``make pin-compare``) checks the rows on pins, supply straps and height
below, from the two revisions' abstracts.

==============================  ==========================================================
item                            revision B against revision A
==============================  ==========================================================
RTL and netlists                unchanged
lane layouts                    unchanged
crossbar and top layouts        laid out again, narrower by the strip
west, south and north pins      same layer and position, exactly
result pins                     move with the east edge, in the same order, on M4
supply straps                   unchanged west of revision B's east edge
die height, notch's corner      unchanged
==============================  ==========================================================

Since the RTL is the same, ``ID`` reads ``0x0D5E_0A01`` in both, and it cannot tell the
revisions apart. The pin comparison of the release ``make signoff`` of commit ``c996aea`` passed: 1,221
pins compared, 960 equal, 259 result pins moved 10.8 um west in order on M4, and each supply
net's straps west of the edge equal, with two of each gone with the strip.

Release 1.1
-----------

Release 1.1 rounds every score to the nearest step, ties to even ("tarifa-dsel specification",
section Detectors). The change lies inside the lanes and was made as an ECO on the released
layouts, so most of what the chip holds of 1.0 stays.

==============================  ==========================================================
item                            release 1.1 against release 1.0
==============================  ==========================================================
ports, registers, ``ID``        unchanged; the host cannot tell the releases apart
latency, throughput             unchanged (144 cycles, 43.202 Gpixel/s)
lane netlist and GDS            changed: 2,647 cells added, 2,485 removed, none moved
lane abstract                   unchanged, byte for byte
lane Liberty and latency        changed; mean clock arrival 0.1 to 0.2 ps later
crossbar layouts and views      unchanged (abstract, netlist, Liberty, SPEF by checksum)
top layouts                     unchanged; GDS merged again with the lanes' new layout
top Liberty                     changed through the lanes' arcs; abstract unchanged
power, one copy                 564.0 mW against 563.5 mW (typical, revision A); lanes
                                107.98 mW each against 107.86 mW
==============================  ==========================================================

The layers whose shapes change in the lane's GDS are listed in ``runs/eco_lane_layers.txt``: 24
of its 40 layers (1,310 um2 of XOR), namely every metal and via layer up to M6, the front-end layers that cells
occupy (active, gate cut, local interconnect, V0) and the threshold implants. Well, fin and the
selects do not change. Since the lane is placed in the top, the top's masks change on the same
layers. The hand-off of release 1.1 (``make handoff``) gathers the same files as 1.0's;
``runs/handoff_compare_1_1.txt`` lists which of them changed.

Spare cells
-----------

Release 1.2 adds groups of spare cells to every hardened level of both revisions, so that a
later logic change can be made in the metal and via layers alone. Function, ports, pins, clocks
and budgets are those of release 1.1, and no start cell or wire moved (sign-off's ``frozen``
table at each level).

Each group holds 20 cells that sit together around one tie cell, named
``spare_g<NN>_<kind><n>``:

=========================  =====  ============================================
kind                       cells  cell and threshold
=========================  =====  ============================================
``nand``                   4      ``NAND2x1``, three LVT and one SLVT
``nor``                    4      ``NOR2x1``, LVT
``inv``                    2      ``INVx2``, one LVT and one SLVT
``buf``                    2      ``BUFx4``, LVT
``aoi``                    2      ``AOI22x1``, LVT
``oai``                    2      ``OAI22x1``, LVT
``xor``                    1      ``XOR2x1``, LVT
``dff``                    2      ``SDFHx1``, RVT, the design's register
``tielo``                  1      ``TIELOx1``, LVT
=========================  =====  ============================================

Every input of a group, the flops' ``CLK``, ``D``, ``SI`` and ``SE`` among them, is on the
group's tie net ``spare_g<NN>_tie``, and every output is open. The spare flops are on no scan
chain and are not clocked by the tree, so the tree, its skew and its latency are as signed off. A
change that uses a spare flop must route the clock to it in metal and check the balance of the
tree itself. A threshold cannot change in metal, so a late setup fix can only take one of the two
SLVT gates of a group.

============  ======  ======  ===================  ==========
level         groups  spares  reach bound, worst   of cells
============  ======  ======  ===================  ==========
lane          25      500     25 um, 20.5 um       1.5%
crossbar A    23      460     25 um, 19.9 um       1.5%
crossbar B    24      480     25 um, 22.2 um       1.6%
top A         38      760     40 um, 39.0 um       4.2%
top B         34      680     40 um, 37.0 um       3.8%
============  ======  ======  ===================  ==========

The reach is the distance from a logic cell's centre to the centroid of its nearest group
(``make spare-check``, which lists every group with its place). At the top the logic lies in
narrow channels, so the bound of 40 um needs a group about every 70 um of channel, and the share
of the top's own cells comes out above the 1 to 2% that the partitions hold. No top group lies in
the rows of the port registers (west inputs, south references, east results) within 10 um of
one. Groups in the top's east channel, 3 um wide between the result registers' rows, are spread
over up to 34 um.

Spares serve the changes that a late fix usually needs: a few gates at one place, such as a
missing term of a condition, an enable, a polarity or a constant, on a path with some margin. A
spare cannot be resized, and it lies up to 25 um (40 um at the top) from the logic that it
joins, so a change on a path of little slack may not close. A datapath change like release 1.1's
(2,647 cells over 24 scorers, closed by sizing and threshold swaps) still needs the base layers.

Release 1.3
-----------

Release 1.3 sets ``ERROR.stream`` when a swath marker word comes without ``pix_line``, as the
specification asks (section Pixel stream). The change lies in the top's west input register
alone and is made in metal on each revision's 1.2 top, with three spare cells of one group (two
NAND2 and an OAI22) on the flag register's cone. No cell is added, moved or resized, and nine nets are
routed again, on M2 to M7. Ports, pins, clocks, budgets, the partitions and their views are those
of release 1.2, so the chip's integration of 1.2 holds for 1.3 unchanged; only the top's GDS,
netlist and parasitics are new. The tops keep 757 (A) and 677 (B) unused spares.

Estimated and unchecked
-----------------------

* The register files and the map have typical timing views only. Every corner reads them with
  derates of 10%, so every slack on a path into or out of an SRAM, at every level, is an
  estimate.
* SRAM power is taken as 1.5 mW for each 128x64 register file, 0.6 mW for each 32x46 and 2.5 mW
  for the map. Power and IR drop are estimates on that basis, and the power run had no cell
  delays, so glitch power is left out.
* The ``fakeram7_2048x39`` and ``fakeregfile`` macros have no GDS, so the merged GDS holds empty
  cells for all 61 of them, and the chip's DRC, LVS and fill see nothing inside them.
* The kit's extraction rules hold one RC corner, so the three parasitics files of a level are one
  extraction.
* The pin comparison leaves out blockages, antenna data and whether the abstracts match the GDS.
* Flat timing across the levels meets every corner and mode in both revisions, but with little
  room at the slow corner in the func mode (setup +1.8 ps in revision A and +3.7 ps in revision B
  in release 1.0; +1.5 ps and +1.8 ps in release 1.1). It counts the chip's input budgets from the
  register nearest the mean arrival of all registers, and the top's tree balances each
  partition's mean to the top's own at the slow corner only; the fast corner was not balanced
  on its own.
* The sign-off figures quoted here come from the layouts of commit ``c996aea``, released as 1.0,
  and, in the section on release 1.1, from the release run of ``1136495``; the outline table's
  figures are the flow's settings.
* Not checked at any level: scan capture and stuck-at coverage, current density, dynamic drop,
  clock slew (no limit is set), antennas (ASAP7 has no antenna rules) and crosstalk. No step
  computes crosstalk delta delay or noise, so sign-off and flat timing use the extracted
  parasitics without them. The top is routed with the router's crosstalk repair off on the nets
  into and over the partitions ("Floorplan notes", section Changes for routing). Flat timing at
  the slow corner in the func mode meets setup by +2.2 ps in revision A and +1.3 ps in
  revision B in release 1.3 (its release build).
* A mirrored or rotated placement of the block is not checked.
