Release 1.1: the lane's functional ECO
======================================

Release 1.1 rounds every score to the nearest step, ties to even, where 1.0 truncates. Only
``dsel_lane_score`` changes, 24 instances a lane, so only the lane's netlist changes. We made the
change as an ECO on the rebuilt 1.0 routed lane (``make eco-lane``, flow variant ``eco``), so that
1.0's closure is kept and the 1.0 tops still build on the lane's base results. Runs E1 to E6 are
rows of ``runs.rst``; E6 is the ECO of record.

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

Other tries that did not help: synthesis of the patched lane with 100 ps more uncertainty
(-48 ps), removing the old cones' last three gates before the netlist step (-125 ps), and a
scorer written with the lowest scaled bit taken from the difference directly and both steps
formed ahead of the decision (-2.0 ps against -7.2 ps for the plan's scorer at the same stage,
not adopted, since the plan's RTL had been verified).

The ECO of record
-----------------

========================================  ==========================================
step                                      E6
========================================  ==========================================
cells added by the netlist step           807
start cells removed by the netlist step   299
start cells copied in place               100 (one round)
repair buffers                            989 (3 design, 983 setup, 3 hold)
start cells removed in all                399 (``signoff/dsel_lane_eco_frozen.toml``)
start cells moved                         0 (checked after every placing step)
start nets with changed pins              907
router violations                         0
========================================  ==========================================

The lane's views change little. Its abstract equals 1.0's byte for byte (``make
lane-pin-compare``), so the tops read the same pins and blockages. Its mean register clock
latency rose by 0.2 to 0.4 ps:

=========  ===========  ===========
corner     1.0 (ps)     1.1 (ps)
=========  ===========  ===========
slow       253.3        253.7
typical    183.0        183.2
fast       143.0        143.2
=========  ===========  ===========

The flow's report of the routed ECO gives setup +9.0 ps at the slow corner and hold +13.8 ps.
