Release 1.3: stream error on a swath marker word without pix_line
=================================================================

The specification (section Pixel stream) makes a stream error of a line that starts with a word
without ``pix_line``, and the swath marker word starts line 0 of its swath. The stream check in
``dsel_top_west`` left the marker word out: its line-start term was
``accept & ~pix_line & ~pix_swath & (next_word == 0)``, so a swath whose first word came without
``pix_line`` raised no error. The result words were right, since the word count runs from the
marker. Releases 1.0 to 1.2 carry the fault, in both revisions.

Cause and fix
-------------

The term becomes ``accept & ~pix_line & (pix_swath | (next_word == 0))``. The reference model
flags a marker word without ``pix_line`` in the same way, and the testbench gains
``+test=marker_line``: after both resets and at least 256 idle cycles, with map rows 0 and 1
written and ``ERROR`` cleared, it sends a two-line swath whose marker word lacks ``pix_line``,
reads ``ERROR`` and fails unless bit 0 is set, then clears it and checks that a well-formed swath
sets nothing. It reads the flag against the specification, not only against the model. Every
other stream error keeps its outcome. The change is ``eco/release_1_3/stream_marker.patch``,
applied by ``make stream-sources`` on the 1.1 copy of the sources, so ``rtl/``, ``model/`` and
``tb/`` stay as released and every earlier release still builds. In sign-off's bench the test
runs after ``+test=gap`` in the same run, since sign-off allows twelve runs.

``make stream-test-before`` runs the new test with release 1.3's model and testbench on the RTL
that releases 1.1 and 1.2 share. It fails there, as it must::

  ERROR: ...: cycle 5288: read of 0x0002 returns 0x00000000, expected 0x00000001 (bits 0xffffffff)
  ERROR: ...: cycle 5356: ERROR reads 00000000 after a swath marker word without pix_line, stream not set
  BENCH FAIL
  stream-test-before: the test fails on the RTL of releases 1.1 and 1.2, as it must

On the patched sources the sign-off bench passes all twelve runs (16 items), the new test
included.

The metal-only ECO
------------------

Synthesis of the patched top gives 6,539 cells against 6,517, restructured around the change.
The layouts take the change in metal alone instead. The flag's register is fed by an AO32 that
the router had already built:

``D = A1 & A2 & A3 | B1 & B2``

with the core reset on one A input. The new term is ``reset & pix_valid & pix_swath & ~pix_line``.
The B side lies behind the longest branch of the swath pin's buffer tree (10 ps of slack in the
flow's report), while the A inputs have 88 ps and more, so the two A inputs besides the reset
both take

``Y = OAI22(NAND2(valid, swath), line, NAND2(A1, A2), same) = A1 & A2 | valid & swath & ~line``

from three spares of the nearest group, and the reset keeps its pin. ``make stream-top`` (flow
variants ``stream`` and ``revision_b_stream``) does it in three sessions on a copy of each
revision's 1.2 top:

* ``flow/stream_edit.tcl`` times the start layout at the slow corner with the top's constraints
  read afresh on the partitions' 1.2 views, and writes that SDC for the later sessions. It finds
  the register's AO32 and the reset among its A inputs (from the
  core reset register's buffer tree, since the router swaps like pins), the nearest spare group,
  and a tap on each pixel pin's buffer tree: among the nets of the tree whose setup slack is 20
  ps or more, the one that arrives first, counting 1 ps for each um between the group and the
  net's nearest pin. It then connects the spares and lists the nets that gained or lost a pin.
* ``flow/stream_route.tcl`` turns every other net into a special net that holds its wires, as the
  spare stage does, and routes those nets alone at twice the layers' spacing.
* ``flow/stream_load.tcl`` writes their wiring into the edited layout, and the flow's last stage
  extracts, reports and streams it.

.. list-table::
   :header-rows: 1

   * - revision
     - group
     - taps (arrival, slack, distance of the nearest pin)
     - nets routed again
   * - A
     - ``g21``, 23.4 um from the AO32
     - valid ``net5791`` (981.6 ps, 34.7 ps, 7.7 um), swath ``net4386`` (947.2, 29.7, 11.6), line
       ``net6283`` (954.1, 67.6, 4.5)
     - ``net5611`` and ``_07555_`` (left the AO32), the three taps, ``spare_g21_tie``, three new
       nets
   * - B
     - ``g18``, 9.5 um
     - valid ``net442`` (923.2, 60.2, 48.9), swath ``net5706`` (973.2, 24.9, 10.5), line
       ``net5717`` (973.2, 50.5, 8.9)
     - ``_07555_`` and ``net6136``, the three taps, ``spare_g18_tie``, three new nets

Each revision uses ``nand0`` (the SLVT NAND2), ``nand3`` and ``oai0`` of its group. No cell is
added, removed, moved or resized, and the router left no violation on the nine nets.

Two runs before the one of record missed. Their figures are the stock finish report's, which
then read the start layout's SDC:

==========================================  ===========================  ==========================
ECO nets routed                             flow's worst setup, A        cause
==========================================  ===========================  ==========================
on M2 to M4, as the spare tie nets are      -23.9 ps                     ``net5611``, the A1 net,
                                                                         which ran on M5 to M7,
                                                                         took 32 fF and 220 ps of
                                                                         slew on M2 to M4
on every layer of the flow, usual spacing   +4.75 ps (1.2: +8.72 ps)     a neighbour of the new
                                                                         wires (``_05025_``) rose
                                                                         from 3.0 to 5.1 fF, and a
                                                                         path from ``pix_valid``
                                                                         to ``line_index`` lost
                                                                         6 ps
on every layer, at twice the spacing        +8.74 ps                     --
==========================================  ===========================  ==========================

The router's spacing rule only places the wires. The final layout takes them as plain wires of the
usual width, and sign-off's ``routing`` check holds them to the LEF's spacing.

The ECO first took its timing, and the router its constraints, from the start layout's SDC. That
file was written when the top was first built, with the views of that time, and CI builds each
1.2 top from its 1.0 top, whose SDC carries the 1.0 lane's budgets. On a CI clone revision A's
ECO then took other taps (an inverted ``pix_valid`` net and a ``pix_swath`` net 83 um away, with
both inverters of the group) and failed the frozen-table check, and with the same taps revision
B's wiring came out otherwise. Since ``cc7b020`` the stage reads ``constraints/tarifa_dsel.sdc``
afresh on the partitions' 1.2 views, and a CI clone and the working build give the same layouts,
equal by checksum at both revisions.

The project's final report of the routed layouts (``6_final_timing.rpt``, the func mode as
sign-off judges it), against the 1.2 tops (runs F1 and F2 of ``runs.rst``):

========  =============================  =============================
revision  worst setup / hold, 1.2 (ps)   worst setup / hold, 1.3 (ps)
========  =============================  =============================
A         +8.7 / +19.2                   +8.7 / +19.2
B         +9.2 / +17.2                   +9.2 / +17.2
========  =============================  =============================

Checks of the ECO
-----------------

* ``flow/stream_frozen.py`` writes each 1.3 top's frozen table from the stage's list of routed
  nets, and ``make stream-top`` fails when the committed table differs. Seen to fail on a copy of
  revision A's table without ``net5791``.
* Sign-off's ``frozen`` keeps ports, pins, pin order, outline, clock tree, placement, the base
  layers (the same cells in the same places, fill included) and every metal and via layer but
  the nine nets. Goals: no cell added, removed, moved or resized, at most nine nets rerouted, die
  area unchanged.
* Sign-off's ``equiv`` proves each final netlist equal to the patched synthesis, and ``rtl`` equal
  to the patched RTL: both pass on both revisions in the working build (36 s and 47 s at
  revision A).

* ``make stream-layers`` compares each 1.3 top's GDS with its 1.2 top's, the merged partitions
  included: 12 of 44 layers changed at both revisions, M2 to M7 and V1 to V6 (XOR area
  10.7 um2 at A, 16.8 um2 at B), and M1, V0, the gate, active, implant and threshold layers are
  unchanged (``runs/stream_1_3_layers.txt``).

Pictures: ``runs/tarifa_dsel_stream.png`` and ``runs/tarifa_dsel_b_stream.png``
(``make stream-picture``) show the three spares, the register and its AO32, and the nine nets.
