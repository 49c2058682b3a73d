Outline with the map beside the lanes
=====================================

Revision A's first full pass put the map in the lower arm, which held the die at 286 um and left
the lanes at 42.7% against the specification's 63%. The map now stands upright beside the lanes'
east ends, its east edge on the notch's west edge, so that the map sets the height. The outline
equations are in the floorplan notes. All runs are on the RTL of ``3907fdb`` at 740.7 ps.

Outline
-------

From the placed areas of the first full pass (lane 6,595 um2, crossbar 7,829 um2 with their
macros), the equations give a die of 479.808 x 180 um and an L of 74,847 um2 (93,745 before):

==========  =====================  ==========================  =============
block       size (um)              origin in top (um)          placed
==========  =====================  ==========================  =============
lane        285.282 x 36.72        6.048, from south           62.0%
crossbar    147.042 x 102.87       329.616, 5.04               51.8%
map         20.33 x 166.6          299.36, 5.04                --
==========  =====================  ==========================  =============

Channels are 6.05 um at the west edge, 5.0 at the south and north, 7.71 between lanes, 8.03
between the lanes and the map, 9.93 between the map and the crossbar, 8.4 over the map and 3.15
at the crossbar's east edge (8.05 and 5.02 until T21 moved the crossbar east). The crossbar and the top placed and routed on this outline at the
first attempt. The lane took three arrangements of its macros.

Attempt 1: one row packed at the west end (L15)
-----------------------------------------------

The twelve files stood in one row along the north edge from x = 10 to 130 um, the 32x46 files
stacked in pairs, with the reference pins on the south edge under the row. The lane placed at
62.1% with +22.8 ps, and global routing failed::

    M6   162175   124605   76.83%   6 / 0 / 10740
    Total 1065766  437118  41.01%  21 / 7 / 16034
    [WARNING GRT-1285] 575 nets must cross the edge of the area from (0.0, 0.0) to (96.3, 36.7)
    um, but at these settings the router counts 410 tracks across it

A lane of 36.7 um holds 33.6 um files, so only M6 and a 3 um strip beneath them cross a file.
The delay lines' and live lines' read data, the alignment buffer's data both ways and the pixels
(about 620 nets) had to pass the row to reach the logic east of it. The worst spot (300%) lay
under the previous reference line, where the reference pins entered the strip.

Attempt 2: columns spread along the lane (L16)
----------------------------------------------

The ten columns stood evenly from 12 to 241 um, every one with its pins east towards a gap of
logic of its own, and the reference pins moved east of x = 150 um. It placed at 62.6% with
+24.8 ps, and global routing was worse: 28,076 edges over, 17,265 on M6, and 1,481 nets across
the middle of the lane on 833 tracks. Logic spread between walls of files sent every detector's
wires across several of them.

Attempt 3: delay lines at the west, the rest among the logic (L17 to L19)
-------------------------------------------------------------------------

Only the tall files that serve the pixel side, the four delay line halves, stand at the west end,
in two back-to-back pairs around a 10 um channel, so that their last half faces the logic. The
alignment buffer's halves face each other across a 10 um channel among the logic at 122 um, west
of the reference pins, and the six 32x46 files stand singly along the north edge, with 20 um of
full routing beneath each. The lane also holds back less of M4 to M6 at global route (0.15,
0.1 and 0.1 of a layer), as the top does, since M6 alone crosses the files.

* L17 had the alignment buffer beside the delay lines. Global route ended with 1,935 edges over,
  but detailed routing stopped with 1,186 violations, most of them shorts on M6 and "more nets
  than tracks" in the strip under the alignment buffer at x = 65 um, where its data ran east.
* L18, with the alignment buffer among the logic: global route 144 edges over (113 on M6),
  placement +32.4 ps. Detailed routing left two shorts on the clock pin, which stood over the
  alignment buffer, since the pins are placed before the macros.
* L19 puts the clock pin in the gap east of the alignment buffer (x = 157 um) and routes with no
  violation: setup +23.8 ps, hold +11.2 ps, global route 106 edges over, 7,018 um2 (67%) after
  routing.

================================  =========  ==========  ============  ===========  ==========
run                               placed     placement   global route  router DRC   final WNS
================================  =========  ==========  ============  ===========  ==========
L15, one packed row               62.1%      +22.8 ps    16,034 over   --           --
L16, columns spread               62.6%      +24.8 ps    28,076 over   --           --
L17, tall files packed            62.0%      +14.0 ps    1,935 over    1,186        --
L18, alignment among logic        62.0%      +32.4 ps    144 over      2            +13.1 ps
L19, clock pin in a gap           62.0%      --            106 over      0            +23.8 ps
================================  =========  ==========  ============  ===========  ==========

Crossbar (X10)
--------------

Its twelve buffers keep four columns of three, 102.7 um tall in 102.87 um, now paired face to
face (MY, R0, MY, R0 from the west) around 12 um channels, with the steering logic in the 74 um
between the pairs. The 812 result and sideband pins take the whole west edge at 2.6 M4 tracks a
pin, and the register bus, clock, reset and scan face the south channel between 48 and 90 um.
It placed at 51.8% with +99.1 ps and routed with no violation: setup +24.9 ps, hold +10.1 ps.
Global route ended 1,623 edges over, 1,588 of them on M6 at the back of the third column, where
the results cross the eastern pair; detailed routing cleared them.

Top (T18, T19)
--------------

T18 placed the top on attempt 1's placed abstracts (+4.5 ps). T19 is the top on L19 and X10's
routed views. Global route ended with 4 edges over on M6, the tightest spot (119%) at the map's
east edge beside the crossbar's north-west corner. The flow's worst path at global route runs
from ``scan_en`` into the register port's clock gates (-265.4 ps), which sign-off holds by case
analysis; with the func mode's constraints the worst setup slack is +1.0 ps (``u_west``'s input
registers) and the worst hold slack +24.2 ps. The reference and pixel input registers are
clocked at 555 ps against the top's mean arrival of 548 ps, so the tree step moves none of them.

Hold and supply at the top (T20, T21)
-------------------------------------

Every pixel and reference input needs hold buffers before its input register, since the top's
tree reaches its registers 540 to 610 ps after the clock pin and 5% OCV spreads early and late
arrivals by some 70 ps. Hold repair after the tree stopped at its limit of 3,016 buffers with one
endpoint left at the top, and revision B's ``pix_valid`` register missed hold by 21.8 ps once
routed. Raising the limit to 40% of the instances took 6,029 buffers and still stopped short of
the 25 ps margin. The routed layout now gets hold buffers for the last misses (5 ps margin) before
its threshold swaps are routed; T20 took 56 of them and ended at +11.8 ps setup and +15.8 ps hold.

T20's sign-off passed every check up to ``ir`` and failed there::

    FAIL  ir           1 of 2 items passed, 1160 s
            fail drop/VSS: 2.1214 % (at most 2), 14.8 mV at u_lane0 (143.919, 159.324)

Sign-off takes a partition's whole current at one point of each net, at x = 143.9 um in every lane
and at the crossbar's middle. The lanes' VSS point stood 1.57 um from the nearest VSS strap on M7
and dropped 14.85 mV, their VDD point 0.88 um from its strap and 6.4 mV, and the crossbar's VSS
point 0.28 um from its strap and 2.7 mV. The M7 straps now pair up around the lanes' point (offset
3.183 um, 0.34 um from each net), and the crossbar moves 1.872 um east, to an east channel of
3.15 um, so that its point lies on the same phase of the 5.4 um pitch. T21 is that layout: global
route 12 edges over, setup +9.3 ps, hold +14.8 ps, no router violation.

Sign-off of record (L20, X13, T26, T27)
---------------------------------------

``make signoff`` on a clean checkout of ``3fdc6dc`` built both revisions in 17 minutes and gave::

    SIGNOFF PASS dsel_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS dsel_xbar: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF FAIL tarifa_dsel (not signed off): 28 passed; failed: ir, record
    FAIL  ir           1 of 2 items passed, 864 s
            fail drop/VDD: 2.1279 % (at most 2), 14.8 mV at u_lane0 (143.893, 159.378)

T21's IR check had passed because its lane run had judged an earlier merge of the same layout,
so the top took no current for the lanes (its power was 132.5 mW against T26's 564.0 mW). With
the lanes' current, each net's drop at a lane's supply point follows where that net's M7 straps
stand: 6.4 mV with a strap ending up to 0.7 um west of the point, 14.85 mV with the nearest one
1.3 um west of it (T20, VSS), and 14.9 mV with one 0.1 um east of it and the next one 5 um west
(T26, VDD). Straps at an offset of 2.52 um, where both nets' straps end just west of the lanes' and the
crossbar's points, were tried next (T27, commit ``efc3175``): revision A's top routed with -1.3 ps
in the flow's report at ``u_west.lane_region[7]``, but revision B's tree step stopped::

    [ERROR FLW-0932] no branch of the clk tree for u_map.u_ram.u_macro

T27's sign-off then passed the IR check with the lanes' current, and missed setup::

    PASS  ir           2 of 2 items passed, 1018 s
    FAIL  slack        35 of 36 items passed, 125 s
            fail setup/func/SS: -0.004657 ns (at least 0), pix_swath to u_west.lane_region[7]$_DFF_P_/D

The worst drop was VDD 6.77 mV (0.97%) at a clock buffer and VSS 11.44 mV (1.63%) at the lanes'
point, against 2.13% before. The head keeps 3.183 um until revision B's tree step takes the
2.52 um grid, and the top's IR drop stays open. ``record`` failed on die area,
core area and wire length against the first outline's figures in ``runs/signoff.csv``.

The run was stopped after the top, since its revision B stood on the 13.824 um strip (revision B
record). Lane and crossbar layouts of revision A are the same at the head.

Top timing at the 2.52 um straps (T30 to T36)
---------------------------------------------

Commit ``02c439b`` returns the straps to 2.52 um. Rebuilt from the floorplan on that commit's
inputs, in a clean clone of ``3232432`` whose lane and crossbar layouts are those of the head,
revision B's tree step hung the map's clock on a leaf (``FLW-0933``, 13.8 um from it) and both
tops routed. Every miss that followed lay on a register behind the pixel or reference inputs,
where the input budget counts from the mean clock arrival:

* Sign-off sets each input's delay from the register nearest the mean, at its late arrival,
  and times the capturing register at its early one, so the input path sees both registers'
  derated spread. On revision B, ``ref_data[182]`` had 258 ps of path (five hold buffers and
  the input buffer) and missed setup at the slow corner by 2.6 ps, while the same path met hold
  at the fast corner by 44 ps in sign-off's own timing. Its hold buffers had gone in after the
  tree, on estimated wires; the routed repair then added more.
* The routed stage's ECO put clock delay buffers on early input registers at 15 ps each, but
  the buffers took 22.7 to 26.3 ps each at the slow corner in sign-off's report: three of them
  left ``u_west.lane_region[7]`` 38 ps past the mean, and its short paths took two hold buffers
  (64 ps at the slow corner) that the pixel path also passes. That was T27's -4.7 ps.

Runs, each rebuilt from the routed stage of the one before (figures are the flow's final report,
then sign-off's timing checks with ``--only timing``):

* T30 (A) and T31 (B): the ECO takes registers under the routed setup margin (10 ps at the top),
  at 22.5 ps a buffer (``CLOCK_DELAY_STEP``). T30 +1.2 ps, hold +13.0 ps, sign-off setup
  -0.08 ps at ``ref_data[222]``; T31 -0.7 ps in the flow, sign-off -2.6 ps at ``ref_data[182]``.
* T32 (A) and T33 (B): a register whose hold slack has no room for its buffers gets none.
  Revision A's ``lane_region[6]``, ``[8]`` and ``[9]``, 31 ps early with about 60 ps of hold
  slack, then kept their setup miss (T32 -2.8 ps, hold +13.8 ps); T33 equalled T31, since no
  register there lacked room.
* T34 (A) and T35 (B): the routed hold repair keeps the routed setup margin (``repair_timing
  -hold -setup_margin``). In T31 and T33 that repair had added 81 hold buffers after the setup
  repair and left two reference registers under 0. T34 stayed at -2.8 ps (hold +14.0 ps), its miss being T32's;
  T35 +6.0 ps, hold +15.0 ps, and sign-off setup +8.1 ps, hold +14.2 ps at every mode and
  corner.
* T36 (A): a register gets as many buffers as its hold slack makes room for (``FLW-0940``), two
  for ``lane_region[6]``, ``[8]`` and ``[9]``, with T34's hold repair: +7.6 ps, hold +13.0 ps;
  sign-off setup +3.4 ps, hold +11.6 ps at every mode and corner.

These scripts are commit ``df1724f``. The crossbar of revision B, the only other level with
input registers named for the ECO, got no clock delay buffer before or after, and its routed
setup margin is 0, so its layout is unchanged.

Sign-off of record of 9ec808a (L21, X16, T37, X17, T38, T39)
------------------------------------------------------------

``make signoff SIGNOFF_RUN_ARGS=--record`` on a clean checkout of ``9ec808a``, with an empty
build folder, built both revisions and signed off every level in 2 h 49 min (excerpt:
``runs/signoff_record_9ec808a.txt``). The layouts equal those of T30 to T36 where the scripts
are the same (the tops' ``6_final.def`` identical by checksum)::

    SIGNOFF PASS dsel_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS dsel_xbar: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS tarifa_dsel: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    SIGNOFF PASS dsel_xbar_b: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF FAIL tarifa_dsel_b (not signed off): 29 passed; failed: clocks; not applicable: antenna, rebuilt, faults, record
    FAIL  clocks       15 of 16 items passed, 642 s
            fail port_skew/func/SS/clk: 0.045325 ns (at most 0.037035), u_south.lane_ref_data[330]$_DFF_P_/CLK at 0.5856, mean 0.5403; 25 of 856 port registers over

``record`` is not applicable in a ``--record`` run; the run wrote ``runs/signoff.csv``, which is
committed from it. Revision A's top: setup +3.4 ps, hold +11.6 ps, IR VDD 0.97% and VSS 1.63%,
port skew 31.1 ps, 564.1 mW. The project's scripts passed on both revisions but flat timing at
the slow corner in the func mode: revision A -6.7 ps (TNS -8.4 ps) on ``pix_swath`` into
``u_west.lane_region[14]``, revision B -13.2 ps (TNS -975.2 ps) on T38 and -10.3 ps (TNS
-527.8 ps) on T39, into ``u_south.lane_ref_data[291]``.

T38's port skew came from the routed stage's clock ECO, which gave its reference registers, 10
to 17 ps early, two buffers each. Commit ``e4923fb`` gives a register only as many as leave it at
most 20 ps past the mean (one here); revision A's top gets the same two buffers on the same five
registers as before and its ``6_final.def`` is unchanged. T39 is revision B's top rebuilt from
its routed stage at ``e4923fb`` in the same checkout and signed off there: SIGNOFF PASS with 30 checks, ``frozen`` (ports and pin order against revision A) and
``goals`` among them: setup +9.1 ps, hold +11.5 ps, IR drop VDD 0.92% and VSS 1.63%, port skew
27.7 ps, 563.9 mW.

Flat timing counts the pixel inputs' budget from the register nearest the mean arrival of all
registers of the three levels; that register arrives at 575.6 ps (late, slow corner), and the
one that the top's own sign-off takes, nearest the mean of the top's registers, at 565.6 ps. The
same path to ``u_west.lane_region[14]``, with the same capture clock (1,226.3 ps), thus passes
the top's sign-off with 3.4 ps and misses flat by 6.7 ps. The tree step hangs each partition's
clock pin on delay buffers until the pin's arrival plus its views' latency (253.3 ps for the
lane, 263.6 ps for the crossbar at the slow corner) meets the top's mean. A trial on revision
A's routed top (a routed-stage step that takes such buffers out again, not committed) found the
lanes' pins 7 to 15 ps early and the crossbar's 26 ps late by that measure, and took nothing
out. The flat layout nonetheless clocks the partitions' registers, nine in ten of all, a little
after the top's. This stays open (README).

Flat timing: partition clock pins at their views' latency by slew (T40 to T42)
------------------------------------------------------------------------------

A session of the flat timing script on the layouts of ``9ec808a`` (slow corner, func mode)
took each level's rising-edge registers' mean clock arrival, midway between early and late:

==========  =========  ==============  ==================
level       registers  mean, 9ec808a   mean, T40 and T41
==========  =========  ==============  ==================
top         2,846      527.3 ps        528.6 ps
each lane   5,433      523.4-530.6 ps  524.7-531.9 ps
crossbar    7,374      567.9 ps        532.3 ps
all         31,952     537.3 ps        --
==========  =========  ==============  ==================

(The right-hand column is revision A's T40.) The crossbar's registers were clocked 40 ps after
the top's, which moved the mean of all registers, from which flat timing counts the input
budgets, 10 ps after the top's own. Two causes, both read from the top's logs and a session on
its routed database:

* The tree step hung BUFx4 delay buffers on each partition's clock pin in steps of about 20 ps
  until the pin's arrival plus the view's mean latency met the top's mean. One BUFx4 took the
  crossbar's pin from 271.6 to 316.3 ps against a target of 294.6 ps, 21.7 ps past it; the
  lanes' pins stayed 6 to 14 ps short.
* The view's mean latency is for an ideal edge on the clock pin. Written again at a set of input
  slews, the crossbar's rises from 263.6 ps at 0 to 280.1 ps at 60 ps (slow corner), the lane's
  from 253.3 to 274.9 ps. On the routed top the crossbar's pin saw 54 to 57 ps of slew (a BUFx4
  into 12.1 fF) and the lanes' 30 to 32 ps. The pin's arrival plus the ideal-edge latency put
  the crossbar 25.8 ps after the top's mean (524.7 ps in the flow's extraction); the slew adds
  about 14 ps, which is the 40 ps that flat timing found.

Commit ``8aece48``: each view also gives its mean latency for input slews of 0 to 80 ps
(``LEVEL_CORNER.latency_by_slew``), and the tree step sizes each delay buffer, from BUFx2 to
BUFx24, to the one that lands the partition's mean nearest the top's, counting the latency at
the slew that the pin then sees; it adds buffers only while they bring the pin nearer
(``FLW-0935``). The tops were rebuilt from the floorplan, since the views' LEF files were
written again (same content, newer dates):

* T40 (A): lanes -2.5, -0.3, +2.7 and +1.8 ps from the top's mean (BUFx4, BUFx3, BUFx4,
  BUFx4), crossbar +5.2 ps (BUFx12f, 22.7 ps of slew), against -27.7 to -31.6 and -15.2 ps
  without buffers. Flow +9.8 ps, hold +19.2 ps. Flat timing, slow corner, func mode: setup
  +1.3 ps, hold +31.6 ps (from -6.7 and +30.3 ps).
* T41 (B): lanes +2.9, +0.4, -0.6 and +2.0 ps (BUFx2, BUFx2, BUFx4, BUFx4), crossbar +2.3 ps
  (BUFx8, 31.3 ps). Flow +12.0 ps, hold +17.1 ps. Flat timing, slow corner, func mode: setup
  +3.7 ps, hold +29.6 ps (from -10.3 and +30.9 ps).

Flat timing on T40 and T41 at the other corner and mode: FF func +155.1 / +12.7 ps (A) and
+154.9 / +12.7 ps (B); SS shift +5760.8 / +32.7 ps and +5737.8 / +35.8 ps; FF shift
+5875.8 / +15.3 ps and +5868.9 / +13.5 ps.

A sign-off run of T40 with ``--only`` (every check but drc, lvs and the RTL's) failed
``electrical`` at the slow corner: 351 ps of slew at ``u_lane1/res_d2d[39]`` against 320 ps.
Its net crossed the map on M6 southward around it, 80 um of wire and 18.3 fF, from a lane output
buffer sized for the 4 fF that the lane's constraints give; the next worst, ``res_d2d[50]``,
read 291 ps in the flow. No repair can put a buffer over the map. Commit ``bff44f5``: the routed
stage gives a partition output whose slew at the slow corner is over 288 ps (90% of the limit)
a BUFx4 at its pin, which the legaliser puts in the channel between the lane and the map
(``FLW-0944``). T42 is revision A's top rebuilt from its routed stage on that commit: two
outputs buffered, ``res_d2d[39]`` now 20 ps of slew, flow +8.8 ps, hold +19.2 ps. Revision B's
top, rebuilt from its routed stage too, had no output over the bar, and stays T41.

Release 1.0: the make signoff of c996aea (L21, X16, T42, X17, T41)
------------------------------------------------------------------

``make signoff SIGNOFF_RUN_ARGS=--release`` on a clean checkout of ``c996aea``, with an empty
build folder and an empty HOME, built both revisions and signed off every level with the
release bars in 3 h 27 min (12,393 s) (excerpt: ``runs/signoff_release_c996aea.txt``). Both tops'
``6_final.def`` equal those of T42 and T41 by checksum, the lane and crossbar layouts those of
L21, X16 and X17::

    SIGNOFF PASS dsel_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS dsel_xbar: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS tarifa_dsel: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS dsel_xbar_b: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS tarifa_dsel_b: 31 passed; not applicable: antenna, rebuilt, faults

``record`` passed at every level against ``runs/signoff.csv`` of ``6787d63``. Revision A's top:
setup +5.9 ps, hold +18.1 ps, IR drop VDD 0.92% and VSS 1.63%, port skew 33.0 ps, 563.5 mW.
Revision B's top: setup +10.4 ps, hold +16.1 ps, IR drop VDD 0.92% and VSS 1.63%, port skew
27.7 ps, 563.7 mW; its crossbar +23.1 / +13.5 ps, 0.65%, 22.8 ps, 116.0 mW. The project's
scripts in the same run: scan shift of all 44 chains in both revisions; reset check; levels-summary 179,342 placed cells and SLVT 13.0% (A), 179,428 and 12.5% (B), widest channel 9.93 um; ir-sum VDD 1.63% and VSS 2.37% in both; flat timing at the slow corner, func mode, setup +1.8 ps and hold +32.1 ps (A), +3.7 and +29.6 ps (B), and every other corner and mode met (README); pin comparison passed (1,221 compared, 960 equal, 259 moved 10.8 um), and failed on the moved-pin input as it must.
