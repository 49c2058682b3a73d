Routing, revision A
===================

The partitions route on M2 to M6 and the top on M2 to M7. Every level was judged at global route
before detailed routing. Violation counts are the detailed router's own (``5_2_route.log``).

Register file pin columns
-------------------------

The first detailed routes did not close: 1,198 violations in the lane and 2,114 in the crossbar,
almost all on M4 and V5 at three x positions in the lane::

    Violations left: 511 Metal Spacing on M4, 264 Short on M4, 155 Lef58EolKeepOut on M4, ...
    375 markers at x = 58.75, 373 at x = 86.54, 362 at x = 24.34

These are the west edges of the 128x64 register files placed at R0. Their 212 signal pins form a
column on M4 at 0 to 24 nm from the edge, and with the origin on the 144 nm grid that column lies
on an M3 and an M5 track. The router stacked every pin's via on the same two tracks. At MY the
column lies between tracks, and those macros were clean. The R0 macros now stand 16 nm west of the
grid, where the column falls between tracks as well.

Reference pins under the south row
----------------------------------

The lane was then left with 106 violations, all at y = 0 under the south row of macros, where the
reference pins sat inside the macros' obstructions. The south row now stands 1.5 um off the edge,
and the lane routed clean. The crossbar routed clean after the first change.

============  =============  =============  ==============
level         first route    pins shifted   south strip
============  =============  =============  ==============
lane          1,198          106            0
crossbar      2,114          0              0
============  =============  =============  ==============

Partition abstracts
-------------------

The top's first global route stopped at pin access (DRT-0073) on 400 pins: every lane's ``ref_*``
and ``clk`` pins on M3. The abstract blocks each layer over the die grown by the rails' 23 nm
overhang, which covers pins on the north and south edges. The views now cut M3 to M6 back to the
die, as M4 already was on the west and east edges.

Top channels
------------

With the platform's adjustment of 0.25 on every layer, the top's global route failed (GRT-0116)::

    [WARNING GRT-1285] 1347 nets must cross the edge of the area from (238.8, 145.9) to
    (251.9, 194.9) um, but at these settings the router counts 1262 tracks across it

That is the 12 um channel beside lane 1, at the notch's corner, where the results of lanes 0 and
1, the register bus and the host logic pass. With adjustments of 0.25, 0.2 and 0.15 on M2 to M4
and 0.1 above, global route finished, with 901 gcell edges over the adjusted capacity, all with
free tracks (T3).

That margin is thin. A new placement on the next views overflowed again at the same corner, also
with 0.05 on M5 to M7 (about 300 tracks over, 71 gcell edges short of tracks). Forced on past the
overflow, detailed routing diverged, from 55,051 violations to 264,980 after two passes (T5), and
was stopped. T3's global route, taken to detailed routing (T6), closed to 89 violations after 25
minutes::

    Violations left: 59 Short on M6, 10 Lef58EolKeepOut on M6, 4 Lef58EolKeepOut on M2, ...
    6 at ( 252.18 156.22 ) - ( 252.27 156.64 ): more nets than tracks

All of them lie within 10 um of the map's north-west corner, where nets for the crossbar's
control pins and lane 0's results cross the map, on M6 alone. The flow's extraction refused the
shorts (RCX-0577), so the top has no flow timing report after routing; its GDS was merged all
the same for sign-off.

Port buffers
------------

The crossbar's first sign-off found ``scan_out[0]`` and ``scan_out[2]`` on the net of their
chain's last flop, which also fed logic, after setup repair had taken out the port buffer. Before
global route each output that shares its net with cells now gets a BUFx4 under dont_touch
(5 ports in each partition).
