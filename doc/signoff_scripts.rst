Sign-off scripts
================

tarifa-dsel is signed off level by level. The sign-off command times the top with its
partitions as abstracts, judges each level's static IR drop against that level's own share, and
runs no scan test. A few targets lie between the levels, so we check them with short scripts of
our own, which run after the sign-off command. Each script exits non-zero on a miss, and also
when an input is missing or cannot be read.

Inputs
------

The scripts read the flow's layout of each level and the sign-off command's output folder of each
level. Until routing is done, they run on the placed levels (``--stage 3_place``) and on the
placed views, which ``scripts/placed_views.tcl`` writes with the same folder names as the
sign-off command but with parasitics estimated from placement.

======================  ====================================================  ==========================
script                  reads                                                 tools
======================  ====================================================  ==========================
scan_shift.py           ``6_final.def`` of every level, the partitions' LEF   OpenROAD, Yosys, Verilator
flat_timing.tcl         ``layout/final.v`` and ``parasitics/CORNER.spef`` of  OpenSTA
                        every level, the top's constraints
levels_summary.py       ``6_final.def`` of every level, the partitions' LEF   Python
ir_sum.py               ``report.json`` of every level                        Python
======================  ====================================================  ==========================

Revisions
~~~~~~~~~

The scripts check revision A unless told otherwise. The Python scripts take ``--revision a`` or
``--revision b``, and the flat timing takes ``FLAT_REVISION=a`` or ``b`` from the environment.
Any other value stops the script. ``make signoff-scripts REVISION=b`` passes the revision to all
four. Revision B reads its own layout and sign-off run for the crossbar and the top, and revision
A's for the lane.

=============  ==============================  ==================================
level          revision A (variant, run)       revision B (variant, run)
=============  ==============================  ==================================
dsel_lane      ``base``, ``dsel_lane``         ``base``, ``dsel_lane``
dsel_xbar      ``base``, ``dsel_xbar``         ``revision_b``, ``dsel_xbar_b``
tarifa_dsel    ``base``, ``tarifa_dsel``       ``revision_b``, ``tarifa_dsel_b``
=============  ==============================  ==================================

The variant is the folder under the flow's results, and the run is the folder under
``build/signoff`` (or under ``FLAT_VIEWS``). ``--results`` and ``--signoff`` take a folder
template in which ``{level}`` stands for the level, ``{variant}`` for its variant and ``{run}``
for its run. The defaults are ``build/flow/{level}/results/asap7/{level}/{variant}`` and
``build/signoff/{run}``. A template without ``{variant}`` or ``{run}`` still serves revision A,
and revision B refuses it, because it would read revision A's files. Placed views of revision B
must be written under the run names of the table. Without ``--out``, the scan shift writes to
``build/scripts/scan_shift`` or ``build/scripts/scan_shift_b``.

Each script looks for every input before it starts, and a missing one stops it with the file's
name. Every result line names the revision, so a log shows which one passed. The two revisions
share their netlists, so the chain counts are the same, and the outlines, the notch and the
utilization are read from each level's layout.

Scan shift
----------

The netlist of each level is written from its layout, and its chains are traced from each
``scan_in`` port through the SI pins, the buffers and inverters of repair, and at the top
through the partitions, to the matching ``scan_out`` port. The trace gives each chain's length
and polarity. SDFH flops drive QN alone, so every flop inverts, and so does every inverter on
the path.

The netlist is then simulated in Verilator with the cells' functions from the kit's Liberty
files, our own model of ``ICGx1_ASAP7_75t_R`` and the memory models. Both clocks run at
100 MHz with ``scan_en`` and ``test_mode`` high. Flops and clock gate latches start from random
values, and every other input takes a random value in each cycle. Each chain receives random
bits, and 256 of them must come out at ``scan_out`` exactly one chain length later with the
chain's polarity. The partitions run at their own pins (8 chains each) and the top with the
partitions' netlists inside (44 chains), so the partitions' chains are also tested through the
top's wiring.

Not checked: capture, stuck-at coverage, timing (the simulation has zero delay and two states),
and the chain limits and balance, which the floorplan check holds.

Flat timing
-----------

The three netlists are linked under the top in OpenSTA, with the top's parasitics read first
and each partition's read under its instance path (``u_lane0`` to ``u_lane3``, ``u_xbar``).
The top's constraints are read in the chosen mode, with the 5% derates they set, and clocks
are propagated. The partitions' register files get the 10% derates of their own constraints,
because the top's constraints name only the map. One session times one corner (SS or FF) in one
mode (func or shift) and reports WNS and TNS for setup and hold. Negative slack fails, and so
does a loaded net without parasitics. Nets that cross a partition's edge are annotated on both
sides.

Before the clock tree, ``FLAT_CLOCKS=ideal`` keeps clocks ideal. The port budgets then count
from the clock edge, as the top's constraints do before the tree.

Not checked: recovery, removal, pulse width, slew, capacitance and fanout, and the partitions'
port budgets, which each level's sign-off judges.

Cells and utilization
---------------------

Every level's layout is counted once for each copy that the top places (four lanes, one
crossbar, the top). Placed cells leave out fill, decap and tap cells. The SLVT share of all
levels together fails above 35%. The cell count is printed next to the plan's figure of about
280,000, and is not judged. The utilization of each level is standard cells, taps and macros
over the core, which fills the die, and at the top the partitions count as macros and the core
is the L. The free space from each block of the top to the next block or die edge is printed
in each direction. The floorplan check holds utilization and channels to their targets.

Summed IR drop
--------------

A rail passes through the top and one partition, so their static drops add. For each supply
net, we take the worst drop of each level from the items ``drop/NET`` of its ``ir`` check, add
the worse of lane and crossbar to the top, and fail above 3%. A net missing at any level, or a
level whose ``ir`` check gave no figure, fails.

Not checked: current density and dynamic drop.

Clock slew
----------

No level's constraints set ``set_max_transition -clock_path``, so no clock-slew script runs.
If such a limit is added, the slew at every pin of the clock tree must be measured at each
corner and mode on the final layout.

Hand-off views and pin comparison
---------------------------------

``make handoff-a`` and ``make handoff-b`` gather every level of revision A or B into
``build/handoff/REVISION/LEVEL``, and ``make handoff`` does both. They read the layout results and
build no layout. Revision B takes the crossbar and the top from the flow variant ``revision_b`` and
the lane from revision A, and its sessions run with ``REVISION=b``, so that the top's configuration
loads the crossbar's revision B views. A level without ``6_final.odb`` stops the target, and so
does a result that is older than that database.

==========================  ==================================================================
file                        contents
==========================  ==================================================================
``LEVEL.gds``               merged GDS (the flow's ``6_final.gds``)
``LEVEL.lef``               abstract
``LEVEL_CORNER.lib``        timing view at the slow, typical and fast corner
``LEVEL_CORNER.latency``    mean clock arrival at the level's registers in ps, one line a clock
``LEVEL.v``                 final netlist without supply pins (``6_final.v``)
``LEVEL_CORNER.spef``       parasitics under each corner's name
``LEVEL_func.sdc``          constraints of the ``func`` mode
``LEVEL_shift.sdc``         constraints of the ``shift`` mode
==========================  ==================================================================

The partitions' abstracts and timing views are the ones the top was built on, copied from their
results. The top has none in the flow, so ``flow/handoff_views.tcl`` writes them, one corner a
session through the flow's run target, with the partitions' views of that corner loaded as in the
top's own layout. On a rectangle the script gives the same abstract and timing view as the
partitions' view script. The top's abstract blocks the occupied layers over the L alone, so the
notch stays free, and above the rails the blockages stop at the die's edge. Timing views are
written without drivers on the inputs. The top's constraints set the drivers in every case, so
the script reads a copy of them without those lines. A view is written again only after a new
layout.

The mode constraints are the level's SDC read as sign-off reads each mode, with ``scan_en`` and
``test_mode`` held at 0 in ``func`` and at 1 in ``shift``, and written out flat, so that they need
none of the project's scripts. They come from a session at the slow corner, and their port budgets
name that corner's register nearest the mean clock arrival as the reference pin.

``MANIFEST.txt`` lists every file of the revision with its size and SHA-256, and the results each
level came from. It also states two limits:

* The kit's extraction rules hold one RC corner, so a level's three SPEF files are one extraction.
  The target fails if the rules ever hold more.
* The register files and the map have a typical Liberty only. Every level holds one, or a
  partition that does, so its timing views and all timing on its SPEF are estimates. An
  ``ESTIMATE`` line names each such level and its macros.

``HANDOFF_DIR`` (default ``build/handoff``) moves the folders, and ``HANDOFF_CORES`` (default 4)
gives each session its threads.

Pin comparison
~~~~~~~~~~~~~~

``make pin-compare`` checks the top's pins in revision B against revision A with
``scripts/compare_pins.py``, from the two abstracts, and writes those abstracts first where they
are missing. The strip is the distance between the two dies' east edges. If ``STRIP`` (um) is
given, the strip must equal it. Coordinates are compared in database units (1 nm).

* Every pin except the results and the supplies keeps its name, direction, use, layers and every
  shape, and none lies on the east edge.
* The result pins (``res_data``, ``res_valid``, ``res_line`` and ``res_swath``) lie on the east edge
  in both revisions, in the same order from the south and on the same layer, and each of their
  shapes lies exactly one strip further west.
* Supply shapes west of revision B's east edge are unchanged. A shape that reaches past that edge
  may move west with it, be cut back to it or go with the strip, and revision B has no other.
* The die height stays, and revision B is not wider.

The report gives the die sizes, the strip, the pins compared, moved and equal, the supply shapes,
and each mismatch (the first 100 are listed). The script exits 1 on a mismatch and on an abstract
that it cannot read: a missing file, no ``SIZE`` and so no east edge, a pin without a port shape,
or a statement that it does not know.

``make pin-compare-bad`` moves the west pin ``pix_data[0]`` one M4 track (0.048 um) north in a
copy of revision A's abstract. It passes only if the comparison exits 1 and names that pin.

Not checked: blockages, antenna data, and whether the abstracts match the GDS.
