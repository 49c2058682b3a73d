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

![Placed top level](runs/tarifa_dsel_placed.png)

**Status: revision A, placed at every level; not routed and not signed off.**

## Targets and results

Figures come from commit `FIGURES_COMMIT`; the run that made each is named in the last column.

| target | requirement | result | run |
|---|---|---|---|
| core clock, SS 0.63 V 100 C | 1.35 GHz (740.7 ps) | placed WNS: lane +, crossbar +, top - ps | runs/placement.rst |
| throughput | 43.2 Gpixel/s | 43.202 Gpixel/s | testbench `+test=workload` |
| latency | at most 150 cycles | 144 cycles for every region and pitch | testbench `+test=workload` |
| SLVT share | at most 35% of cells | | synthesis counts |
| utilization | lanes 63%, crossbar 52% | | floorplan check |
| channels | at most 12 um | | floorplan check |
| cells, macros | about 280,000 placed, 61 macros | | placement reports |
| static IR drop | 3% per rail | not run | |
| sign-off | SIGNOFF PASS at every level | not run | |

## Use

The test command, which CI runs through `.ci/run`, is

    make ci

It runs `signoff run --only lock,design,bench` and the mutants at every level, places every
level at full size, runs `signoff run --early` on each placed database, proves each placed
netlist equal to the RTL, and holds the placed levels to the floorplan and scan targets
(`scripts/check_floorplan.tcl`). Other targets: `make place`, `make pictures`, `make signoff`.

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

## Open

See `signoff/pending` for each miss with its figure.
