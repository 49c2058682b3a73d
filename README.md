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

**Status: revision A is signed off: the sign-off command gives SIGNOFF PASS for `dsel_lane`,
`dsel_xbar` and `tarifa_dsel` on the layouts of commit `aa76c16`, and the RTL is frozen at
commit `3907fdb`. The project's own flat timing across the levels misses by 0.4 ps on one
reference input at the slow corner, and revision B is not begun.**

## Targets and results

Layout figures come from the layouts built on commit `aa76c16` (runs L14, X9 and T17 in
`runs/runs.rst`); function figures from the same commit. Each row names the run or report that
gave it.

| target | requirement | result | run |
|---|---|---|---|
| core clock, SS 0.63 V 100 C | 1.35 GHz (740.7 ps) | sign-off setup slack: lane +28.7 ps, crossbar +14.8 ps, top +6.5 ps | runs/top_rebuild_a.rst |
| hold, every corner | no negative slack | lane +6.6 ps, crossbar +12.9 ps, top +14.7 ps | runs/top_rebuild_a.rst |
| throughput | 43.2 Gpixel/s | 43.202 Gpixel/s | testbench `+test=workload` |
| latency | at most 150 cycles | 144 cycles for every region and pitch | testbench `+test=workload` |
| SLVT share | at most 35% of cells | 11.2% over all levels | `make levels-summary` |
| cells, macros | about 280,000 placed, 61 macros | 182,710 placed cells, 61 macros | `make levels-summary` |
| utilization | lanes 63%, crossbar 52% | lanes 47.1%, crossbar 55.1% (placed: 42.7%, 51.0%) | `make levels-summary`, floorplan check |
| channels | at most 12 um | widest 11.99 um | `make levels-summary` |
| static IR drop | 3% per rail (1% a partition, 2% the top) | lane 0.78%, crossbar 0.42%, top 0.66% (VDD) and 1.52% (VSS); summed 1.42% and 2.31% | sign-off `ir` |
| layers | partitions to M6, top to M7 | as required | sign-off routing check |
| router DRC | none | 0 at every level | sign-off `routing` |
| port skew | 5% of the period (37.0 ps) | lane 18.8 ps at the slow corner | sign-off `clocks` |
| flat timing | no negative slack across the levels | SS func setup -0.4 ps (one reference input), hold +28.5 ps; FF func +164.8 and +10.7 ps; shift met | `make flat-timing` |
| scan | every chain shifts | 60 chains at three levels shift | `make scan-shift` |
| sign-off | SIGNOFF PASS at every level | lane PASS, crossbar PASS, top PASS | runs/signoff.csv |
| coverage | 90% of lines and branches | 100% at the partitions; 99.6% and 99.3% at the top | sign-off `coverage` |
| mutants | 26 of 30, 14 of 20 in control | lane 27 and 18, crossbar 27 and 20, top 28 and 20 | sign-off `mutants` |

The lanes came out at 44% of the planned cell area, so the design is about two thirds of the
planned size, and no L outline gives lanes of 63% beside a crossbar of 52% (floorplan notes,
section Outline equations). `PIXELS` is 8, the top of its range.

## Use

The test command, which CI runs through `.ci/run`, is

    make ci

It runs `signoff run --only lock,design,bench`, the coverage check and the mutants at every
level, the testbench again in the simulator in four states, and the four-state reset check. In
parallel it builds every level to GDS (both partitions with their views, then the top on them),
fails on a router violation or a negative final slack that `signoff/pending` does not list
(`scripts/check_route.py`), runs `signoff run --early` on each placed database, proves each
level's last netlist equal to the RTL, and holds the placed levels to the floorplan and scan
targets (`scripts/check_floorplan.tcl`). Other targets: `make layout`, `make flow-LEVEL`
(the layout flow to GDS), `make pictures`, and `make signoff`, which builds the layout and runs
the sign-off command on each level and then the project's own checks across the levels (scan
shift simulation, flat timing, SLVT share and cell count, summed IR drop).

On a clean clone of `b6b3759` with an empty HOME, `.ci/run` took 20 minutes on this machine and
exited 0.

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
testbench (twelve runs, all passing); the RTL at full size, frozen at `3907fdb`; constraints of
every level in both modes; synthesis, floorplan, placement, clock trees and routing of every
level with the partitions' views; the sign-off of the lane and the crossbar; the top's channel
at the notch's corner, its timing and its IR drop; the sign-off of the top; scan shift through
every chain; the summed IR drop; CI through
detailed routing at every level, with coverage.

Open, each with its figure in `signoff/pending`:

* the lanes' utilization (42.7% placed against 63%), which no L outline reaches beside a
  crossbar at 52%;
* flat timing at the slow corner: -0.4 ps from `ref_data[281]`, whose register is clocked
  78 ps before the mean arrival that the input budget counts from;
* revision B and its pin comparison.
