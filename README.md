# tarifa-dsel

tarifa-dsel is the region-adaptive detection selector of a darkfield wafer-inspection image
processor. It scores four bands of 256 columns, eight 12-bit pixels per band per cycle of a
1.35 GHz clock (43.2 Gpixel/s), with one of three detectors chosen per region of the wafer
map: an array compare against neighbours one pitch either side, a die-to-die compare against a
credit-based reference stream with bilinear sub-pixel shift and gain, and an absolute compare
against a local background. A crossbar realigns every result to one fixed latency of 144
cycles and steers them to 32 output slots. It is built on ASAP7 as three hardened levels: the
lane partition `dsel_lane` (placed four times), the crossbar partition `dsel_xbar` and the top
`tarifa_dsel`, with 61 SRAM macros.

![Routed top level](runs/tarifa_dsel_routed.png)

**Status: revision A is routed at every level. The crossbar partition passes its sign-off;
the lane partition fails it on one item; the top's layout is not yet rebuilt on the final RTL
and does not route clean. The design is not signed off, and the RTL is not frozen.**

## Targets and results

Layout figures come from the layouts of commit `6fc5e87` (the top's from the RTL before
`34a9cb0`); function figures from commit `6fc5e87`. Each row names the run or report that gave it.

| target | requirement | result | run |
|---|---|---|---|
| core clock, SS 0.63 V 100 C | 1.35 GHz (740.7 ps) | sign-off setup slack: lane +24.1 ps, crossbar +14.5 ps, top -47.9 ps (map ECC) | runs/signoff_a.rst |
| hold, every corner | no negative slack | lane +7.8 ps, crossbar +12.8 ps, top -6.4 ps (two reference inputs) | runs/signoff_a.rst |
| throughput | 43.2 Gpixel/s | 43.202 Gpixel/s | testbench `+test=workload` |
| latency | at most 150 cycles | 144 cycles for every region and pitch | testbench `+test=workload` |
| SLVT share | at most 35% of cells | 11.1% over all levels | `make levels-summary`, routed levels |
| cells, macros | about 280,000 placed, 61 macros | 185,875 placed cells, 61 macros | `make levels-summary`, routed levels |
| utilization | lanes 63%, crossbar 52% | lanes 46.3%, crossbar 55.4% (placed: 42.7%, 51.0%) | floorplan check, levels summary |
| channels | at most 12 um | widest 11.99 um | floorplan check |
| static IR drop | 3% per rail (1% a partition, 2% the top) | lane and crossbar within 1%; top 2.72% on VDD | runs/signoff_a.rst |
| layers | partitions to M6, top to M7 | as required | sign-off routing check |
| router DRC | none | lane 0, crossbar 0, top 89 beside the map | runs/route_a.rst |
| sign-off | SIGNOFF PASS at every level | crossbar PASS; lane FAIL (port skew 40.0 ps against 37.0 ps); top FAIL (10 checks) | runs/signoff_a.rst |
| coverage | 90% of lines and branches | 100% at the partitions; 99.6% and 99.3% at the top | `signoff --only coverage` |
| mutants | 26 of 30, 14 of 20 in control | lane 27 and 18, crossbar 27 and 20, top 28 and 20 | `signoff --only mutants` |

The lanes came out at 44% of the planned cell area, so the design is about two thirds of the
planned size, and no L outline gives lanes of 63% beside a crossbar of 52% (floorplan notes,
section Outline equations). `PIXELS` is 8, the top of its range.

## Use

The test command, which CI runs through `.ci/run`, is

    make ci

It runs `signoff run --only lock,design,bench` and the mutants at every level, the
testbench again in the simulator in four states, and the four-state reset check, places every level at full size, runs `signoff run --early` on each
placed database, proves each placed netlist equal to the RTL, and holds the placed levels to the
floorplan and scan targets (`scripts/check_floorplan.tcl`). Other targets: `make place`,
`make flow-LEVEL` (the layout flow to GDS), `make pictures`, and `make signoff`, which runs
the sign-off command on each level and then the project's own checks across the levels
(scan shift simulation, flat timing, SLVT share and cell count, summed IR drop).

Tools needed: the sign-off command `signoff`, the ORFS flow in `$FLOW_HOME` with the ASAP7
platform, OpenROAD, Yosys, Verilator and KLayout. Synthesis, place and route, simulation and
the equivalence proof run on the team's own tools; `tools/README.rst` names them, with their
versions and the step each one runs.

## Layout of the repository

| folder | contents |
|---|---|
| `doc/` | specification, interface, design review, floorplan notes |
| `rtl/`, `macros/` | RTL, one module per file; simulation models of the SRAM macros |
| `model/`, `tb/` | bit-exact reference model and the self-checking testbench |
| `constraints/` | SDC of each level, both modes |
| `flow/`, `scripts/` | ORFS configuration and layout scripts; floorplan check |
| `tools/` | make include, synthesis script and notes of the team's tools |
| `signoff/` | sign-off configuration of each level, the specification's limits, open items |
| `runs/` | table of runs, run records and layout pictures |

## Closed and open

Closed: the specification, interface and review table; the reference model and the
testbench (twelve runs, all passing); the RTL at full size; constraints of every level in both
modes; synthesis, floorplan, placement, clock trees and routing of the partitions with their
views; the crossbar's sign-off; CI through placement with the early sign-off, the equivalence
proof and the floorplan check.

Open, each with its figure in `signoff/pending`:

* the top's layout must be rebuilt on the final RTL, and the channel at the notch's corner,
  where only M6 crosses the map, left 89 router violations;
* setup inside the map's ECC check (-47.9 ps) and hold on two reference inputs (-6.4 ps);
* the top's IR drop (2.72% on VDD against its 2% share);
* the lane's port skew at the slow corner (40.0 ps against 37.0 ps);
* the lanes' utilization (42.7% placed against 63%);
* flat timing and the summed IR drop over the routed levels, and revision B.
