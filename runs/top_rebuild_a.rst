Top rebuilt on the final RTL, revision A
=========================================

The top's first layout (T6) predated the register stage on the crossbar's bus, missed setup in
the map's ECC check and hold on two reference inputs, dropped 2.72% on VDD and left 89 router
violations beside the map's north-west corner. These runs rebuilt it on the RTL of ``3907fdb``
with the layout scripts of ``7c166c6`` to ``aa76c16``, and rebuilt both partitions with the
lane's new pins and clock-tree scripts.

Map ECC
-------

Sign-off's worst setup path ran from the map's gated read-data register through the syndrome,
the correction compare and both flags, 48 ps short at the slow corner::

    fail setup/func/SS: -0.047936 ns (at least 0), u_map.stored_word[26]$_DFF_P_/QN to
        u_map.ecc_uncorrectable$_SDFF_PP0_/D; 9 of 7398 endpoints miss

The read-data register sits behind a clock gate whose branch arrived 57 ps after the flag
register's, and the path held 430 ps of logic. The syndrome now has a register of its own
(``3907fdb``), so a map read takes one cycle more. A fetch still ends well inside the 40 cycles
that the specification allows. The top's bench passed all 16 items on the new RTL.

Vertical channel
----------------

With the lanes' results spread over their whole east edge, lane 0's results and the upper half
of lane 1's came down the 12 um channel past the notch's corner, where the map control and row
buffers also stood. Global routing failed there (run T8)::

    [WARNING GRT-1285] 1593 nets must cross the edge of the area from (238.8, 145.9) to
        (251.9, 210.3) um, but at these settings the router counts 1431 tracks across it

The lanes now put their results on the south 24 um of the east edge, so lane 1's leave below the
corner, and a soft blockage keeps the global placer out of the channel from 150 to 195 um. A
blockage from 130 to 215 um (T7) pushed the row buffers' gated clocks into the channels between
the lanes, which then overflowed by 1,602 tracks. From 150 to 195 um the overflow fell to 236
tracks (T9).

The layout tool then added 7,601 buffers at global route, on nets into or over the partitions
that it cures of crosstalk from their neighbours. No limit asks for that. With it off (T11 on),
the same step added 4 buffers, global route ended with 3 tracks of overflow and detailed routing
with no violation, in 2.5 minutes for the whole top.

Top timing
----------

==========================  ==========  ==========  ==========  ==========  ==========
figure                      T11         T13         T14         T16         T17
==========================  ==========  ==========  ==========  ==========  ==========
partition views             L11, X6     L12, X7     L12, X7     L14, X9     L14, X9
hold margin of the flow     25 ps       25 ps       15 ps       25 ps       25 ps
swap after routing below    --          --          --          0 ps        10 ps
router violations           0           0           0           0           0
sign-off setup, SS          -29.7 ps    -3.0 ps     -9.9 ps     -4.2 ps     +6.5 ps
sign-off hold               met         +11.1 ps    -1.9 ps     +14.7 ps    +14.7 ps
==========================  ==========  ==========  ==========  ==========  ==========



In T11 the worst path ran from ``u_lane3/cb_rdata[21]`` into the bus's read-data register
through three hold buffers, which the 25 ps margin had put there. T13 missed by 3.0 ps on one
reference input, ``ref_data[35]``, whose last buffer drove 25 fF at a slew of 203 ps. A margin of
30 ps for setup (T12) left -11.7 ps in the flow's own report and missed hold by 7.9 ps, and a
hold margin of 15 ps (T14) missed both.

From T15 on, paths that miss on the extracted wires after detailed routing get faster cells of
the same footprint, which need no new wire. Sign-off read five reference inputs of T16 4 to 6 ps
slower than the flow's extraction, so the top swaps every path below 10 ps of slack: T17 swapped
six cells and meets setup by 6.5 ps. T17 is the top's layout.

The flow's own worst setup up to T16, -153.8 to -225.5 ps, lay on ``scan_en`` into the
``host_clk`` registers under the max delay between the clocks, a path that both sign-off modes
hold by case analysis. The final report now holds ``scan_en`` and ``test_mode`` at 0 as the func
mode does.

Lane port skew
--------------

The lane's port registers ``u_reference.write_pointer`` and ``read_pointer`` stand at the end of
the tree's longest branch. The lane's own sign-off allows them 37.0 ps from the mean arrival.

=====  ==================================================  ==============================
run    change                                              port skew, SS
=====  ==================================================  ==============================
L7     old pins (previous record)                          40.0 ps, 7 registers
L9     late port registers moved one level up the tree     setup -15.4 ps, hold -38.0 ps
L10    at most two SRAM clock buffers a branch             67.8 ps, 20 registers
L11    SRAM clock buffers beside their leaf's driver       53.0 ps, 29 registers
L12    as L7, with the results on the south 24 um          73.2 ps, 29 registers
L13    a branch's SRAM buffers behind one buffer           19.3 ps, none over
L14    that buffer fed from the net above the branch       18.8 ps, none over
=====  ==================================================  ==============================

In L9 the moved registers shared one branch net of 75 loads, whose edge at their pins took
161 ps, and the flow had no repair after the move. L10 sent SRAM buffers to branches up to
195 um away, whose wires then held back the register-bus output registers. L11 took no load off
the late branch.

L12 showed the cause. Eleven of the twelve SRAM buffers hung on one branch net,
``clknet_5_0__f_clk``, whose 21 loads and long wires slowed its edge to 69 ps; the leaf at the
far end of its longest wire then took 112 ps and clocked the reference pointers late::

    21   59.2272   69.2335   32.7800  198.7171 ^ clkbuf_5_0__f_clk/Y (BUFx16f_ASAP7_75t_R)
     8    4.2242   24.4971  112.5418  311.2589 ^ clkbuf_leaf_9_clk/Y (BUFx8_ASAP7_75t_R)

In L13 the SRAM buffers of a branch hang behind one BUFx12f that stands beside the branch's
driver, so the branch carries one short wire for them. The lane's port skew fell to 19.3 ps at
the slow corner, but the shared buffer, fed from the branch, made the SRAMs one stage later than
before, and the lane's whole sign-off failed on a slew and on the drop beside the register
files::

    fail slew/func/SS: 2 pins over; worst hold12294/Y 0.5275 ns (at most 0.32)
    fail drop/VSS: 1.2564 % (at most 1), 8.79 mV at hold6791 (47.331, 18.9)

In L14 the shared buffer is fed from the net that feeds the branch's driver, so the SRAMs keep
their depth in the tree. The lane's port skew is 18.8 ps at the slow corner and its drop 0.78%,
and its whole sign-off passes (setup +28.7 ps, hold +6.6 ps). L14 is the lane's layout, and X9
the crossbar's, on the same scripts.

Sign-off
--------

Each level ran whole through ``signoff run signoff/LEVEL.toml --record``, one at a time, the
partitions first, on the layouts of ``aa76c16`` (L14, X9, T17). Excerpts are in
``dsel_lane_signoff_b.txt``, ``dsel_xbar_signoff_b.txt`` and ``tarifa_dsel_signoff_b.txt``::

    SIGNOFF PASS dsel_lane: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
    SIGNOFF PASS dsel_xbar: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
    SIGNOFF PASS tarifa_dsel: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

===================  ==============  ==============  ==============
figure               lane (L14)      crossbar (X9)   top (T17)
===================  ==============  ==============  ==============
setup, SS            +28.7 ps        +14.8 ps        +6.5 ps
hold                 +6.6 ps         +12.9 ps        +14.7 ps
IR drop VDD, VSS     0.77%, 0.78%    0.42%, 0.42%    0.66%, 1.52%
power                108.0 mW        115.7 mW        563.6 mW
===================  ==============  ==============  ==============

The top's power takes in its partitions' own figures. With the M7 straps at 5.4 um its VDD drop
fell from 2.72% to 0.66%.

The project's own checks across the levels then ran on the sign-off runs' netlists and
parasitics. Every chain of the three levels shifts (``make scan-shift``). The summed drop is
1.42% on VDD and 2.31% on VSS against 3% (``make ir-sum``). Over all levels there are 182,710
placed cells, 11.2% of them SLVT (``make levels-summary``). Flat timing passes both corners in
shift and the fast corner in func, with hold +28.5 ps at the slow corner, but misses setup at
the slow corner by 0.4 ps::

    FAIL flat timing SS func setup: WNS -0.4 ps, TNS -0.4 ps
    Startpoint: ref_data[281] (input port clocked by clk)
    Endpoint: u_south.lane_ref_data[281]$_DFF_P_

That register is clocked 78 ps before the mean arrival that the reference budget counts from,
and six hold buffers stand on its path. The top's own sign-off, on its partitions' timing views,
reads no path below +6.5 ps. Clocking the reference registers nearer to the mean is the fix for
the next layout.
