Design review
=============

The plan was reviewed before design work by readers who had no part in it and
worked from the requirements and the plan alone. Each finding below came with
a failing case, which the plan, the specification and the RTL now answer. The
last column names the testbench run (``+test=NAME``) or the layout run that
covers the finding. A second reading of the amended plan found C1 to C5.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 9 36 30 20

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - R1
     - serious
     - Beside the notch a lane row needed 8 + 215 + 10 + 20.3 = 253 um against
       233 um, and the lane stack was 300 um in a 290-um die.
     - Map moved into the lower arm's east third, upright under the notch's
       south-west corner; vertical channel of 12 um; die derived from one
       equation per column at the first synthesis.
     - Floorplan check on the placed top: map position, channels at most
       12 um, lane and crossbar utilization within two points.
   * - R2
     - serious
     - With the map above it, the crossbar had 13,500 um2 (56%, 61% in
       revision B); filling the east third gave 41% and broke the channel
       rule.
     - Map and crossbar side by side in the east third, the crossbar spanning
       the lower arm's height.
     - Utilization measured by the floorplan check on both revisions.
   * - R3
     - serious
     - Two columns of six 128x64 macros (201.6 um) do not fit the lower arm
       (174 um).
     - Four columns of three, one column a lane, 101 um tall, mirrored so that
       pins face the steering logic.
     - Macro placement and orientation in the floorplan check; crossbar
       placement run.
   * - R4
     - serious
     - Back-to-back swaths with one region on both sides: at the new swath's
       line 1 (p = 2) the delay lines return lines 1023 and 1021 of the old
       swath, and the regions match.
     - The border check needs a run of ``64p`` words of the live word's own
       swath (see C4).
     - ``+test=boundary``: back-to-back swaths, one region across the
       boundary, every pitch.
   * - R5
     - serious
     - The prefetch read tile row 0 from the old map during the last tile row,
       and a short swath had no row 0 at all, so the map sat on the latency
       path at a swath start.
     - Row-0 buffer with its own fill after reset and after writes to entries
       0 to 15, a ready bit, and a minimum idle time.
     - ``+test=short``: a short swath over a tile-row change, a map reload,
       and the first swath exactly at the minimum idle time.
   * - R6
     - serious
     - The 128 initial credits go out one a cycle; once both streams run, the
       returns fill the wire and the references stay behind for the whole
       swath.
     - Initial grant from 16 cycles after reset, idle time derived in the
       specification, frame-store credit count reset with ``rst_n``; a word
       without credit is dropped with a sticky error.
     - ``+test=short``; ``+test=core_reset``: core reset alone in mid-traffic
       and a reference word sent without credit.
   * - R7
     - serious
     - A core reset during a register transfer withdrew ``cfg_ack`` shortly
       after it rose, so the write was either done and cleared or repeated.
     - Core-side handshake flops reset by ``host_rst_n`` only; an acknowledge
       holds with its data until ``cfg_req`` falls (see also C3).
     - ``+test=reset_transfer``: core reset in each cycle of a write and of a
       read, at random ``host_clk`` phases.
   * - R8
     - minor
     - A pitch write mid-swath made the second delay line return line
       ``y-5`` for a centre at ``y-4`` while the region check passed.
     - Each delay-line word stores its pitch; the check requires it to equal
       the live pitch. Tables take effect at the next swath marker.
     - ``+test=boundary``: a pitch write mid-swath.
   * - R9
     - minor
     - Steering at read-out needs each word's region 128 cycles after
       arrival, and the retiming macros are full with scores.
     - Flop side arrays in the crossbar, 128 words by 6 bits a lane.
     - ``+test=regions``: regions changing every tile row, a different
       detector per region.
   * - R10
     - minor
     - The plan's figures gave 65.4% for a lane and 48.6% for the crossbar.
     - Estimate table corrected.
     - First synthesis counts and the floorplan check.
   * - R11
     - minor
     - The crossbar's east edge was both on the die edge and behind a 5-um
       output channel.
     - The crossbar sits inside the die edge (3.15 um since the straps'
       change) and moves with it in revision B.
     - Revision B pin comparison: passes on the 10.8 um strip, 259 result
       pins moved in order, 960 pins and every supply shape west of the
       edge equal.
   * - R12
     - minor
     - "Read data registered first" contradicted the region check on the
       delay lines' read data.
     - The delay-line check is the one exception: 240 ps derated clock to
       output, about 100 ps of compare and 35 ps of setup in 719 ps.
     - Routed timing of that path at the slow corner (border check record):
       +181.7 ps.

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 5 9 36 30 20

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - C1
     - serious
     - Swath S2 follows S1 at once with new tables. If the crossbar switches
       at the marker, S1's last lines are steered with S2's tables; if it
       switches when S2's first word leaves its buffers, a host write meant
       for S3 can land in between and reach S2 in the crossbar only.
     - The crossbar loads its tables when the marked word leaves its
       buffers, and the top holds every partition write from the marker's
       cycle at its pins for ``SWITCH_HOLD`` cycles.
     - ``+test=boundary`` (a write held after a marker, tables checked on
       both swaths).
   * - C2
     - serious
     - On line 0 of a swath the absolute and die-to-die detectors read the
       previous swath's last line, or random data after power-up.
     - On line 0 the current line stands in for the previous one in both
       detectors.
     - Every run scores line 0 against the reference model.
   * - C3
     - serious
     - A core reset clears an issued access on the core side while the
       handshake still records it as issued, so ``cfg_ack`` never rises or a
       lost write is acknowledged.
     - A core reset returns an issued but unacknowledged access to the
       pending state; it is performed again after the reset and only then
       acknowledged.
     - ``+test=reset_transfer``.
   * - C4
     - serious
     - With one cycle without a word in line 10, the line-index check passes
       an array result whose lines straddle the gap, and the crossbar files
       it under the wrong word.
     - The line-index condition is replaced by a run of at least ``64p``
       words in consecutive cycles since the swath marker or the last gap.
     - ``+test=gap``.
   * - C5
     - serious
     - After a core reset alone, the rest of the interrupted swath arrives
       without a marker, consumes the next swath's first references, and
       shifts its die-to-die compare by two lines.
     - After a core reset the top ignores every pixel word until one carries
       ``pix_swath``; the idle time is measured up to that word.
     - ``+test=core_reset``.

Review after the first full pass
--------------------------------

The first full pass gave lanes at 42.7% against 63%. A reading of the revised outline found R13
to R19.

.. list-table::
   :header-rows: 1
   :widths: 5 9 36 30 20

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - R13
     - serious
     - The lanes synthesized at 43% of the planned cells, and with the map in
       the lower arm ``H`` is at least 286 um, so the lanes fill the west
       two-thirds at 41% to 47% against 63% beside a crossbar at 52%.
     - The map stands upright beside the lanes' east ends, its east edge on
       the notch's west edge; ``H`` of 180 um, lanes of 285.3 x 36.7 um with
       one row of macros, crossbar of 147.0 x 102.9 um.
     - Floorplan check on the placed levels (lanes 62.0%, crossbar 51.8%,
       widest channel 9.93 um) and the die-area goals at sign-off (lane
       10,476 um2, crossbar 15,126 um2); attempts L15 to L19 in the outline
       record.
   * - R14
     - serious
     - The crossbar's west edge is 103 um. Results (92.2 um at 2.5 M4 tracks
       a pin), sidebands (4.2 um), register bus (9.8 um) and scan, clock and
       reset (2.4 um) need 108.6 um.
     - Register bus, scan, clock and reset on the crossbar's south edge;
       results and sidebands on the west edge.
     - Crossbar X10 routes with no violation and signs off (X13); revision B
       pin comparison passes.
   * - R15
     - minor
     - Results cannot cross the map eastward on M5, which runs north and
       south; only M6 does, about 905 signals on 1,609 tracks below the notch.
     - Descent on M5 and M7, crossing on M6. The top's M6 straps stay over
       the map, since global routing found room beside them.
     - Top T19 global route (4 edges over) and router DRC (0).
   * - R16
     - minor
     - With the map in MY or R180, 33 of its pins lie above the crossbar,
       against the notch's edge, with no channel to reach them.
     - Map in R0, pins west, its logic in the channel to its west.
     - Macro orientation check in the floorplan check.
   * - R17
     - minor
     - The variant of lanes at 61% beside a crossbar at 54% does not close at
       ``H`` of 180 um.
     - Variant stated with ``H`` of about 183 um.
     - Outline equations in the floorplan notes.
   * - R18
     - minor
     - Two rows of six crossbar macros cannot turn their pins, on a vertical
       long edge, toward a horizontal middle band.
     - Four columns of three, 102.7 um in 102.87 um, paired face to face.
     - Crossbar placement X10 and the macro orientation check.
   * - R19
     - minor
     - The first floorplan section of the plan still described the old
       outline.
     - Marked as replaced where they differ.
     - None needed.

Review of release 1.1
---------------------

The plan for release 1.1, rounded scores as a functional ECO on the 1.0
layouts, had the same kind of reading. Its findings are fixed in the plan.

.. list-table::
   :header-rows: 1
   :widths: 5 9 36 30 20

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - R20
     - serious
     - The top's flow reads the lane's abstract and Liberty from the lane's
       base results and follows their dates. An ECO that wrote its views
       there would make a clean build lay out the tops on the ECO'd lane, so
       the 1.0 tops would never exist and both would be laid out again.
     - The ECO writes the flow variant ``eco``; the 1.0 lane results are never
       rewritten, and every 1.1 configuration and script reads the variant.
     - The make signoff of the release and the tops' ``frozen`` tables against
       the 1.0 tops (sign-off of ``tarifa_dsel_eco`` and ``tarifa_dsel_b_eco``).
   * - R21
     - serious
     - Flat timing had +1.8 ps at the slow corner in the func mode, counted
       from the mean clock arrival of all registers, two thirds of them in the
       lanes. Lane registers 2.7 ps later move that mean 1.8 ps, and a frozen
       top netlist would forbid the remedy of resizing a clock-pin buffer.
     - A top may take an ECO for any miss that the ECO'd lane causes; the tops
       freeze ``logic``, not ``netlist``; the lane's mean latency is compared
       with 1.0's.
     - Flat timing of both revisions in release 1.1; the lane's latency
       against 1.0's in the ECO record (slow corner 253.3 to 253.5 ps).
   * - R22
     - serious
     - Gate names differ between two syntheses, so every gate of a copied cone
       counts as added, about 2,700 a lane, against a goal of twice the cells
       that rounding adds.
     - Goals on the net growth (``cells_added - cells_removed``) at most twice
       the synthesized growth, and on ``cells_added`` at most the copied cones
       and the repair buffers.
     - The lane ECO's ``goals`` and ``frozen`` figures in its sign-off.
   * - R23
     - minor
     - The array difference has one fraction bit, so half of its values are
       ties at shift 0. Round half up moves the mean error from -0.25 to +0.25
       of a step, and flat noise (D = -0.5) scores 1.
     - Ties to even: D = -0.5 scores 0, 1.5 scores 2, 2.5 scores 2.
     - ``+test=rounding`` (run after ``+test=random``): ties at odd and even
       steps at every shift of every detector, one LSB either side, both
       signs; the model's self-check holds the worked values.
   * - R24
     - minor
     - The ECO adds a synthesis, placement, routing, extraction and views to
       the lane's chain, and CI would grow to 40 to 50 minutes or leave the
       released lane unproven.
     - The ECO runs beside revision A's top, which does not depend on it.
     - CI's duration on a clean clone, in the README.
   * - R25
     - minor
     - With the specification only in the ECO's copy, the delivered document
       would still state truncation, and D = +0.75 at shift 0 would read 0
       where the design gives 1.
     - The specification is edited in place with both releases' rules; the
       RTL, model and testbench changes are patches in ``eco/``.
     - The specification, section Detectors.

Review of release 1.2
---------------------

The plan for release 1.2, spare cells in every hardened level so that a later change can be
made in metal alone, had the same kind of reading. Its findings are fixed in the plan.

.. list-table::
   :header-rows: 1
   :widths: 5 9 36 30 20

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - R26
     - serious
     - The plan listed the spares' constant outputs under ``[[allow]]`` in
       structure. To the sign-off command a constant output is an output
       port driven by a constant, so the entry matches nothing, and
       ``structure`` fails at all five 1.2 levels, the tops' ``levels`` with
       it.
     - No structure allowance for spares.
     - ``structure`` and ``levels`` in the 1.2 sign-off runs.
   * - R27
     - serious
     - On the whole database the router moves neighbouring wires and clock
       trunks however they are marked, and FIXED wires stall it. A goal on
       rerouted nets would fail, and the partitions' clock wires and latency
       could move.
     - Tie nets named ``spare_*``, routed in a scratch session from the
       placed layout in which every start net is a special net holding its
       own wires and vias, and spliced into the level's DEF. ``[frozen]``
       keeps every metal and via layer with ``spare_*`` excepted, and
       ``nets_rerouted`` is at most the tie-net count.
     - ``frozen`` (layers, clock tree) and ``goals`` at each 1.2 level.
   * - R28
     - serious
     - Flat timing at SS func has +1.5 ps. A moved lane clock wire or new
       wiring beside the west input registers can make it negative, and the
       top's port skew is 33.0 of 37.0 ps. The plan dropped 1.1's latency
       comparison and top ECO, and its top frozen table and goal would fail
       the resize of a lane clock-pin buffer.
     - The partitions' latency is compared with 1.1's before the tops are
       built. A top may take an ECO for any miss, with resized clock-pin
       buffers under ``except`` and ``cells_added`` bounded by the spares
       and the repair cells listed. No top group goes into the port
       registers' rows. Flat timing runs before the tops' sign-off.
     - ``make spare-latency``; ``make pre-signoff-flat-timing`` on both revisions
       at both corners and modes.
   * - R29
     - minor
     - CI builds no 1.1 top, and revision B's top route already ends CI.
     - CI's 1.2 tops start from the 1.0 top databases, whose DEFs the 1.1 tops
       keep. CI's duration is measured on a clean clone.
     - CI's duration in the README.
   * - R30
     - minor
     - The floorplan check fails a layout whose scan flops are not all on a
       chain, which spare flops never are.
     - The check counts ``spare_*`` flops apart.
     - ``make spare-floorplan-check`` on the 1.2 levels of both revisions.
   * - R31
     - minor
     - The plan cited 1.1's change as what spares are for, but about 300
       unsized gates and flops a lane cannot carry a datapath change.
     - The plan states the class of change that spares serve.
     - The integration notes, section Spare cells.

Fault in releases 1.0 to 1.2
----------------------------

.. list-table::
   :header-rows: 1
   :widths: 5 9 36 30 20

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - R32
     - serious
     - A swath marker word without ``pix_line`` starts line 0 without its
       marker, yet ``ERROR.stream`` stayed clear: the stream check's
       line-start term left out the marker word. The model had the same
       gap, so the bench agreed with the RTL.
     - Release 1.3: the term takes the marker word, the model flags it, and
       each top takes the change in metal from three spares.
     - ``+test=marker_line``, which reads the flag against the
       specification and fails on the 1.2 RTL (``make
       stream-test-before``); sign-off's ``equiv`` and ``rtl`` on the 1.3
       tops.

Mutants alive after release 1.0
-------------------------------

The mutant check of the 1.0 release run left ten mutants alive: lane 7, 9, 16,
106 and 109, crossbar 7, 25 and 28, and top 12 and 20, numbered as the check
prints them at each level. We found each one in the mutated netlist and
followed it to the top's pins. The testbench reaches the partitions only
through the top, so a change that the top never passes on cannot be tested
there, even where a partition port carries it.

Two of the ten change what the host sees on the register port, and the 1.1
testbench now catches both. The other eight change no port of the top, for
the reasons below.

.. list-table::
   :header-rows: 1
   :widths: 5 10 35 50

   * - id
     - mutant
     - change
     - why no port shows it
   * - M1
     - lane 7
     - ``scan_en`` inverted at the test enable of the stage-9 clock gate, so
       the lane's output registers load in every cycle.
     - In ``func`` stage 9 then reloads what stage 8 has held since its
       last load, and in ``shift`` it loads only with a word. Either way the
       lane's result ports differ only while ``res_valid`` is low (after a
       core reset or from power-up), and the crossbar stores a lane's result
       only for a valid word.
   * - M2
     - lane 9
     - ``clk`` inverted at the write clock of the first previous-line
       register file of the absolute detector, so each word is written at
       the falling edge, half a cycle early, with the same address and data.
     - Reads are taken at rising edges. At the rising edge after the write
       the lane reads the next word's column, so no read falls between the
       two write times.
   * - M3
     - lane 16
     - ``read_request`` resets to 1, so in the first cycle after the lane's
       reset ``cb_rdata`` carries the register at ``cb_addr`` instead of 0.
     - The lane leaves reset one edge after the top's register bus, and the
       bus launches a read no earlier than the edge after that. It takes
       ``cb_rdata`` three edges after the launch ("tarifa-dsel interface",
       Register bus), when the pulse has passed. A lane-level testbench would
       see it.
   * - M4
     - lane 106
     - ``word_position`` resets to 1 instead of 0.
     - The count matters only for a word that reaches the lane before the
       first swath marker after a reset. After a core reset the top passes
       no pixel word until one carries ``pix_swath`` ("tarifa-dsel
       specification", Pixel stream), and that word loads the count itself.
   * - M5
     - lane 109
     - ``table_switch`` taken from ``pix_swath`` alone, without
       ``pix_valid``.
     - The top's input register raises a lane's ``pix_swath`` only together
       with its ``pix_valid``.
   * - M6
     - crossbar 7
     - ``clk`` inverted at the clock of the row gate of side-array word 84,
       so the row loads at the falling edge, half a cycle early, with the
       same data.
     - The read address runs one word ahead of the write, so while word 84
       is written the crossbar reads word 85. No rising edge samples word 84
       in that half cycle.
   * - M7
     - crossbar 25
     - The reset no longer clears the active detector table.
     - The table's clock gate is enabled by the reset, so during a reset the
       active table loads the staged one, which the first reset edge clears.
       Both are 0 from the second reset edge on, and the crossbar's reset
       follows ``rst_n``, which is low for at least 16 cycles.
   * - M8
     - crossbar 28
     - Bit 9 of the slot multiplexer's index for slot 19, lane 2, inverted.
     - The index of a score in the 256-bit chosen word is at most 248, and
       Yosys gives it 10 bits, the top one a sign. At 1 that bit puts every
       access out of range, which Yosys reads as x and the simulator,
       keeping the 8 bits that the word needs, reads as the right score. In
       the design the bit is a constant 0, which synthesis removes.

The two register-port mutants are caught by checks that the 1.1 testbench
makes in every run, so they need no run of their own.

.. list-table::
   :header-rows: 1
   :widths: 5 10 35 50

   * - id
     - mutant
     - change
     - caught by
   * - M9
     - top 12
     - The first stage of the ``host_clk`` reset synchronizer stuck at 1, so
       ``host_rst_n`` never resets the host side of the register port and
       ``cfg_rdata`` keeps its value through a host reset.
     - ``cfg_rdata`` must read 0 in the first ``host_clk`` cycle after a host
       reset, which clears the register-port block ("tarifa-dsel
       specification", Resets). ``+test=resets`` now ends with a read of
       ``ID`` and a host reset, so that the reset has a value to clear.
   * - M10
     - top 20
     - ``capture_enable`` stuck at 1, so ``cfg_rdata`` follows the core's
       read data in every ``host_clk`` cycle and shows the data of an access
       two cycles before ``cfg_ack`` rises.
     - ``cfg_rdata`` may change only in the cycle in which ``cfg_ack`` rises
       ("tarifa-dsel specification", Clocks), or with a host reset.

We ran the mutant check (``--only mutants -j 4``) at each level three times:
on the 1.0 sources with the release configurations, on the 1.0 sources with
the new checks alone, and on the 1.1 sources that ``make eco-sources`` builds
from both patches. The crossbar kept its 1.0 configuration, and its 1.1 run
took the 1.1 testbench files in place of the 1.0 ones.

.. list-table::
   :header-rows: 1
   :widths: 14 24 16 16 30

   * - level
     - sources
     - all
     - control
     - survivors
   * - lane
     - 1.0
     - 27 of 30 (90%)
     - 18 of 20 (90%)
     - 7, 9, 16, 106, 109
   * - lane
     - 1.0, new checks
     - 27 of 30 (90%)
     - 18 of 20 (90%)
     - 7, 9, 16, 106, 109
   * - lane
     - 1.1
     - 27 of 30 (90%)
     - 18 of 20 (90%)
     - 7, 9, 18, 106, 109
   * - crossbar
     - 1.0
     - 27 of 30 (90%)
     - 20 of 20 (100%)
     - 7, 25, 28
   * - crossbar
     - 1.0, new checks
     - 27 of 30 (90%)
     - 20 of 20 (100%)
     - 7, 25, 28
   * - crossbar
     - 1.1
     - 27 of 30 (90%)
     - 20 of 20 (100%)
     - 7, 25, 28
   * - top
     - 1.0
     - 28 of 30 (93.3%)
     - 20 of 20 (100%)
     - 12, 20
   * - top
     - 1.0, new checks
     - 30 of 30 (100%)
     - 20 of 20 (100%)
     - none (12 and 20 fail ``+test=ecc``)
   * - top
     - 1.1
     - 30 of 30 (100%)
     - 20 of 20 (100%)
     - none (12 and 20 fail ``+test=core_reset``)

The rounded scores move the lane's draw, so the ``read_request`` reset
mutant (M3) is lane 18 in the 1.1 run. Each top run also set one mutant aside
by rule, as the 1.0 run did. These runs were made while the patches were
written, on scratch configurations that are not kept; the sign-off runs of
release 1.1 repeat the lane's and the top's mutant checks on the final
patches. The 1.1 testbench has 12 runs, since sign-off takes no more: the
rounding test follows the random one in the same run (``+then=rounding``).
