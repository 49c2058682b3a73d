First placements, revision A
============================

Every level was placed at 740.7 ps with scan flops swapped in, chains stitched, clock gates in
place and repair after placement (``make place``). Figures are from the slow corner with 5% OCV and
22 ps of setup uncertainty, ideal clocks (``3_place_timing.rpt``).

Top: region lookup behind the marker pins
-----------------------------------------

The first top placement missed by 26.8 ps (TNS -282.7 ps), all on the lanes' region flops::

    Startpoint: pix_line (input port clocked by clk)
    Endpoint: u_west.lane_region[8]$_DFF_P_
        300.0  300.0 v input external delay
       ... eight buffers and inverters over about 240 um ...
         50.8  644.9 v _08801_/Y (OA332x1_ASAP7_75t_SL)
         23.6  668.6 v _08802_/Y (AND4x2_ASAP7_75t_SL)
                 720.2   data arrival time
                 -26.8   slack (VIOLATED)

The word candidate came from a 32:1 mux indexed by the word count, and synthesis merged it with
the choice that the marker pins make, so the pins reached a deep tree placed beside the row
buffers, 240 um from the west edge. The lookup now takes its word, line and swath candidates from
flops and from the row buffers' first entries, and only the last choice waits for the swath marker
pin. A differential run of 20.1 million cycles against the old lookup gave the same regions in
every cycle.

The same run showed a second fault in the constraints: the bound on the reset pins also covered
the host reset's direct path to ``cfg_ack`` (-3329.5 ps against the 4 ns output budget), which now
has a bound of its own.

=========  =============  ===========  ==========  =========
level      WNS (ps)       TNS (ps)     placed      SLVT
                                       cells
=========  =============  ===========  ==========  =========
lane       -  / +32.1     0            27,150      14.7%
crossbar   -  / +53.5     0            23,392      0.4%
top        -26.8 / +50.9  -282.7 / 0   8,361       4.0%
=========  =============  ===========  ==========  =========

The left figure is the first run, the right one the run after the fixes; the partitions did not
change between them. Over all levels the placed design holds 140,353 cells (four lanes, the
crossbar and the top, taps aside), 11.7% of them SLVT.

Utilization
-----------

The crossbar lands at 51% (target 52%). The lanes land at 42% against 63%. With the map's
166.6 um fixing the die's height and the crossbar at 52% fixing the east third's width, the
west two-thirds are 234 um wide, and lanes at 63% would need about half as much again of cells
and macros as they hold (floorplan notes, section Outline equations). The floorplan check lists
this miss as open.

Not checked at this stage: clock trees, hold, routing, and paths between the top and the
partitions, which the top sees only through their abstracts.
