Release 1.1: the lane's functional ECO
======================================

Release 1.1 rounds every score to the nearest step, ties to even, where 1.0 truncates. Only
``dsel_lane_score`` changes, 24 instances a lane, so only the lane's netlist changes. We made the
change as an ECO on the rebuilt 1.0 routed lane (``make eco-lane``, flow variant ``eco``), so that
1.0's closure is kept and the 1.0 tops still build on the lane's base results. Runs E1 to E7 are
rows of ``runs.rst``; E7 is the ECO of record.

Cones
-----

The patched RTL is synthesized as ``dsel_lane_eco`` with the lane's script and constraints. The
changed registers are the 192 score registers (``u_array.g_delay[4].delayed``,
``u_absolute.g_delay[5].delayed``, ``u_d2d.d2d_score``), and their fan-in cones run back to 554
start nets, all of them register, macro or port outputs. ``flow/eco_cones.py`` measured them
(``build/eco/lane/cones.json``):

===================================================  ======
cones of the 192 score registers                     cells
===================================================  ======
released synthesis                                   2,405
patched synthesis                                    2,559
growth that synthesis shows                          +154
1.0 routed lane (with its repair cells)              2,500
of those, left without a load by the new cones       2,471
===================================================  ======

``flow/eco_cones.py`` also lists the 2,471 gates left without a load (``build/eco/lane/dead.txt``),
which the ECO of record removes before its netlist step.

The whole patched lane came out of synthesis 308 cells smaller than the released one, because
synthesis restructured logic far from the scorers too. Only the cones are taken from it, so the
growth is counted over the cones.

Attempts
--------

E1 copied the patched cones into the routed lane cell for cell, swept the 2,471 dead gates, placed
the 2,559 new cells on the sites that the dead ones had left, and routed the 3,140 nets whose pins
had changed. Incremental global routing left 7,924 tracks of overflow, and detailed routing did
not close (9,476 violations after 12 rounds, and RCX-0577 on the shorts). Placing the new cells
at their nets' mean instead gave no better route. With every signal wire of the lane destroyed
and routed again, 962 violations were left. The copied cones need more wire in the scorers'
neighbourhood than the fixed wires around them leave.

E2 gave the routed lane a target netlist instead: its own netlist with the score registers' cones
taken from the patched synthesis (``flow/eco_cones.py``). The netlist step of the router
(``tools/eco_netlist.tcl``) changes the layout until every register gets the target's signal,
and keeps each cell whose net it proves equal to one of the target's:

::

  Of 23532 inputs of registers, blocks and output ports 65 get another signal. 617 gates of the
  new netlist come, 0 signals are mended by a few gates, 282 inputs of gates move. The solver
  proved 813 nets equal and gave up on 0.
  Of 35482 cells 299 go and 807 come; 195 pins of cells that stay change nets; 1626 nets have
  other pins.

So only 1,626 nets are routed again, and detailed routing closed with no violation. Timing did
not: with every start cell and net dont_touch, repair could size only the 807 new cells, and the
new cones run through kept start cells. An ``INVxp33`` of the 1.0 repair drove 11 new loads at
813 ps of slew, and the flow's report gave -611.3 ps. E3 let repair buffer the 907 start nets
whose pins the ECO had changed (-356.6 ps). E4 repaired at high effort with area priced low, in
two passes (-102.9 ps on ``u_d2d.d2d_score[30]``).

The remaining paths still ran through start cells sized for 1.0: ``_29296_`` (``AO32x1``, RVT)
now drove ``d2d_score[30]/D`` over 7 fF, and the score-shift registers of stage 8 are clocked
58 ps after the score registers. In 1.0 the die-to-die, array and absolute scores had 57, 89 and
72 ps of slack; rounding adds 80 to 160 ps to those paths.

E5 replaces a start cell that lies on a path that still misses by a copy of itself in its own
place, so that repair may size it like a new cell, and counts the start cell as removed. Rounds
of copying and repair run until no missing path holds a start cell. Two other changes came with
it: the new cells are legalized from their nets' mean rather than put on the dead gates' sites
(which cost 20 to 30 ps), and a second repair round runs on the routed wires, at a margin of
20 ps. E6 is E5 with the copies limited to start cells (E5 also counted repair buffers of the same
session as removed start cells, which sign-off's frozen table named as excepted cells that never
changed).

E6 met timing but missed the goal on net growth by far (1,497 cells against 308): the netlist step
alone grew the lane by 508 cells, and repair added 989 buffers. Both came from the old cones that
the step kept: wherever it proved a net of an old gate equal to one of the new cones', it kept the
old gate, so the new cones ran through 2,201 gates placed and sized for 1.0's paths, and the 807
new cells were squeezed in between them.

E7 removes the 2,471 dead gates of the old cones before the netlist step, so that the step copies
the new cones whole (2,518 cells; it still proved 53 nets equal to start nets and kept their
drivers). Legalized from the places that the step gave them, 1,416 new cells moved over 12 rows
and more and the route ended with 12,200 violations, as in E1; global placement of the new cells
alone (``global_placement -incremental``, target density 0.8, start cells locked) spread them over
the free sites first, and the route then closed with no violation. The routed cones started at
-1,529.7 ps, unsized. Repair then ran without its buffering step: in trials on the same database,
buffering spent 240 to 280 buffers on the last 20 ps of either round, while sizing and threshold
swaps took the cones to -16.6 ps (estimated wires) and -6.8 ps (routed wires) with a handful of
cells. The last misses ran from the score-shift registers of stages 3 and 8, which the new cones
load 51 and 65 times (142 ps of slew): a start register is never copied or sized, so each such
output with 40 loads or more has its loads with over 80 ps of slack put behind one buffer (three
registers), and sizing then closes setup. E7 ends at +13.9 ps setup and +13.8 ps hold in the
flow's report, with no router violation, and grows the lane by 162 cells.

Other tries that did not help: synthesis of the patched lane with 100 ps more uncertainty
(-48 ps), removing the old cones' last three gates before the netlist step (-125 ps), and a
scorer written with the lowest scaled bit taken from the difference directly and both steps
formed ahead of the decision (-2.0 ps against -7.2 ps for the plan's scorer at the same stage,
not adopted, since the plan's RTL had been verified).

The ECO of record
-----------------

E7 is the layout that sign-off judged (``runs/dsel_lane_eco_signoff.txt``, a ``--record`` run of
``signoff/dsel_lane_eco.toml`` on the working build of ``555e0e6``): SIGNOFF PASS, 29 checks. The
``frozen`` figures are sign-off's; the split of the added cells is the ECO's log
(``build/eco/lane/eco.log``). E6's figures stand beside them.

========================================  ============================  ==========================
figure                                    E7                            E6
========================================  ============================  ==========================
cells added                               2,647: 2,518 by the netlist   1,896: 807 by the netlist
                                          step, 14 copies in place,     step, 100 copies in place,
                                          115 repair cells (39 for      989 repair buffers
                                          slew, 65 by setup repair,
                                          3 splits, 8 for hold)
cells removed                             2,485: 2,471 left without a   399: 299 left without a
                                          load, 14 copied               load, 100 copied
net growth (added less removed)           162 (goal: at most 308)       1,497
cells resized                             0 (start cells; new cells     0
                                          are sized freely)
cells moved                               0                             0
nets rerouted                             5,705                         3,248
router violations                         0                             0
========================================  ============================  ==========================

Frozen passed on ports, pins, pin order, outline, clock tree and placement against the 1.0 lane,
with the 2,485 removed cells excepted (``signoff/dsel_lane_eco_frozen.toml``, which
``flow/eco_frozen.py`` writes from the ECO's list and ``make eco-lane`` checks). Equiv passed
against the patched synthesis, and rtl against the patched RTL. Every goal passed: no start cell
moved; net growth 162 against 308, twice the growth that synthesis shows over the cones; 2,647
cells added against 3,559 (the copied cones and a budget of 1,000 repair cells); die area
unchanged. The ECO removes and adds more cells than E6 and reroutes more nets, but the new cones
are synthesis's own, placed together, and the lane ends 43.2 um2 of cells larger where E6 was
138.7 um2 larger.

======================================  ==============  ==============  ==============
lane, sign-off                          1.0 (L21)       1.1 (E7)        E6
======================================  ==============  ==============  ==============
setup, func, SS / TT / FF (ps)          +28.4 / +135.4  +14.9 / +135.9  +18.0 / +135.3
                                        / +161.0        / +161.0        / +161.2
hold, func, SS / TT / FF (ps)           +37.0 / +23.4   +37.0 / +23.4   +37.0 / +23.4
                                        / +12.7         / +12.7         / +12.7
power, typical, workload (mW)           107.86          107.98          108.08
wire length (um)                        212,804         216,472         224,241
cell area (um2)                         4,657.7         4,700.9         4,796.4
placed cells, utilization               --              33,229, 67.5%   34,564, 68.4%
views' mean latency, SS / TT / FF (ps)  253.3 / 183.0   253.5 / 183.1   253.7 / 183.2
                                        / 143.0         / 143.1         / 143.2
IR drop                                 0.73%           0.73%           0.73%
port skew (ps)                          14.4            14.5            14.5
coverage, lines and branches            100%, 100%      100%, 100%      100%, 100%
mutants, all and control                27, 18 of 30    27, 18 of 30    27, 18 of 30
                                        and 20          and 20          and 20
======================================  ==============  ==============  ==============

The 1.0 figures are those of the release run of ``c996aea`` (``runs/signoff.csv`` as released),
but for the slack at each corner, which is that of ``signoff run signoff/dsel_lane.toml --only
slack`` on the rebuilt 1.0 lane (the same worst figures, +28.4 and +12.7 ps);
the views' latency is that of the rebuilt 1.0 lane, whose parasitics equal the released ones by
checksum. The lane's abstract equals 1.0's byte for byte (``make lane-pin-compare``), so the tops
read the same pins and blockages.

Threshold voltages
------------------

The SLVT share of all levels rose from 13.0% in release 1.0 to 16.4% in release 1.1 (``make
levels-summary`` in the release runs of ``c996aea`` and ``1136495``, revision A). The crossbars
and tops did not change, so the rise is the lane's alone. We counted the cells of the rebuilt 1.0
lane (``base/6_final.def``) and of E7 (``eco/6_final.def``, both in
``build/flow/dsel_lane/results/asap7/dsel_lane``) by the suffix of their masters (``_L``, ``_R``,
``_SL``), with fill, decap and tap cells and the macros left out, as the levels summary counts
them:

=====================  =====  ======  =====  ======  =====
lane cells             LVT    RVT     SLVT   total   SLVT
=====================  =====  ======  =====  ======  =====
1.0 lane (L21)         8,699  19,048  5,320  33,067  16.1%
removed by E7          646    1,492   347    2,485   14.0%
added by E7            240    543     1,864  2,647   70.4%
1.1 lane (E7)          8,293  18,099  6,837  33,229  20.6%
=====================  =====  ======  =====  ======  =====

Each lane thus holds 1,517 more SLVT cells (6,068 in the four lanes) for a net growth of 162
cells. Worked back from the rounded shares, the rise looks like about 1,550 a lane. The 30,582
start cells that E7 keeps have the same masters before and after (4,973 of them SLVT), so every
new SLVT cell is a new cell.

Synthesis is not the cause. The patched synthesis maps fewer cells to SLVT than the released one
(3,512 of 24,507 against 4,398 of 24,815, ``build/synth/dsel_lane_eco/synth.v`` and
``build/synth/dsel_lane/synth.v``). The 2,518 cells of the netlist step entered the routed lane
with 106 SLVT among them (4.2%), and the 2,093 of them that keep their names from the target
netlist (``build/eco/lane/target.v``) still had synthesis's masters at that point (routed lane
before repair, ``eco/6_eco_route.spef``).

The thresholds were changed by the ECO's setup repair. It may size only new cells, works at high
effort with area priced low, and a lower threshold costs no area. From -539.2 ps it swapped
thresholds on 1,282 cells in its first round, on 300 in the second and on 3 after the register
outputs were split (the repair's counts of resized cells in ``build/eco/lane/eco.log``). From
the routed lane to E7, 1,645 of the 2,518 netlist-step cells went to SLVT (1,318 from RVT and 327
from LVT), 175 went from RVT to LVT and 30 from LVT to RVT. The 129 cells made after the netlist
step add 115 SLVT cells:

=================================  =====  =====  =====  =====
cells made after the netlist step  LVT    RVT    SLVT   total
=================================  =====  =====  =====  =====
copies of start cells              0      0      14     14
setup repair                       1      2      62     65
slew repair                        0      2      37     39
register output splits             1      0      2      3
hold repair                        0      8      0      8
=================================  =====  =====  =====  =====

With the 347 SLVT cells removed, that gives the 1,517. The lane's typical power rose from 107.86
to 107.98 mW in sign-off (table above), leakage of the new SLVT cells included. We did not
split the power by threshold, nor try a repair held to synthesis's thresholds, so whether setup
closes without the swaps is not known. The share of all levels stays below the summary's limit
of 35%.

Masks
-----

``make eco-layers`` compares the two GDS files layer by layer (``scripts/gds_layers_diff.py``,
``runs/eco_lane_layers.txt``, 61 to 88 s in 40 um tiles on 4 threads). The script found no change
comparing either file with itself, and flagged M3 alone on a copy of the 1.0 file with one square
micron added there, and M7 as a layer only in the second file on a copy with a square added on
M7. For E7, 24 of the lane's 40 layers differ, the same 24 as for E6, with 1,310.3 um2 of XOR in
all (E6: 862.6 um2): gate cut, active, local interconnect, V0, M1 to M6 with V1 to V5, and the
threshold implants (SLVT, LVT) and SDT, where cells were added, removed or swapped; the pin layers
differ in their labels. Well, fin, the N and P selects and the boundary are unchanged. The ECO
therefore needs new masks for most of the lane's layers, as any change of cells does.

``runs/dsel_lane_eco.png`` (``make eco-picture``) draws the ECO's layout with its 2,647 new cells
marked (magenta), with the 2,176 fill cells that changed (dark green). The new cells lie where the
old cones' gates stood: between the register files and along the lane's south edge.
