Top rebuilt on the final RTL, revision A
=========================================

The top's first layout (T6) predated the register stage on the crossbar's bus, missed setup in
the map's ECC check and hold on two reference inputs, dropped 2.72% on VDD and left 89 router
violations beside the map's north-west corner. These runs rebuilt it on the RTL of ``3907fdb``
with the layout scripts of ``7c166c6``, and rebuilt both partitions with the lane's new pins.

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

==========================  ================  ================  ================
figure                      T11               T13 (final)       T14
==========================  ================  ================  ================
partition views             L11, X6           L12, X7           L12, X7
hold margin of the flow     25 ps             25 ps             15 ps
router violations           0                 0                 0
sign-off setup, SS          -29.7 ps          -3.0 ps           -9.9 ps
sign-off hold               met               +11.1 ps          -1.9 ps
==========================  ================  ================  ================

In T11 the worst path ran from ``u_lane3/cb_rdata[21]`` into the bus's read-data register
through three hold buffers, which the 25 ps margin had put there. T13, on the final partitions,
misses by 3.0 ps on one reference input, ``ref_data[35]``; a margin of 30 ps for setup (T12)
left -11.7 ps in the flow's own report and missed hold by 7.9 ps, and a hold margin of 15 ps
(T14) missed both. T13 is the top's layout. The flow's own worst setup, -175.2 ps, lies on
``scan_en`` into the ``host_clk`` registers, which both sign-off modes hold by case analysis.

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
=====  ==================================================  ==============================

In L9 the moved registers shared one branch net of 75 loads, whose edge at their pins took
161 ps, and the flow had no repair after the move. L10 sent SRAM buffers to branches up to
195 um away, whose wires then held back the register-bus output registers. L11 took no load off
the late branch. L12 keeps the tree scripts of L7 and is the lane's layout. Its port skew is an
open item.

Not checked here
----------------

The partitions' whole sign-off runs and the top's are in the sign-off record. Flat timing and
the summed IR drop were not run on these layouts.
