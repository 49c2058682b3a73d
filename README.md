# tarifa-dsel

tarifa-dsel is the region-adaptive detection selector of a darkfield wafer-inspection image
processor. It scores four bands of 256 columns, eight 12-bit pixels per band per cycle of a
1.35 GHz clock (43.2 Gpixel/s), with one of three detectors chosen per region of the wafer
map: an array compare against neighbours one pitch either side, a die-to-die compare against a
credit-based reference stream with bilinear sub-pixel shift and gain, and an absolute compare
against a local background. A crossbar realigns every result to one fixed latency of 144
cycles and steers them to 32 output slots. It is built on ASAP7 as three hardened levels: the
lane partition `dsel_lane` (placed four times), the crossbar partition `dsel_xbar` and the top
`tarifa_dsel`, with 61 SRAM macros. Revision B gives the chip's defect-record writer a strip of
the lower arm's east edge: the crossbar and the top are laid out again, narrower, on the same
netlists and the same lane layout.

![Routed top level, revision A](runs/tarifa_dsel_routed.png)

**Status:** the outline with the map beside the lanes is adopted: lanes at 62.0% and the
crossbar at 51.8% after placement (targets 63% and 52%), revision B's crossbar at 57.0%, every
channel at most 9.93 um, and every level of both revisions routes with no router violation.
`make signoff` from a clean checkout of commit `3fdc6dc` gave SIGNOFF PASS for `dsel_lane` (29
checks) and `dsel_xbar` (29 checks), whose layouts are the same at the head, and SIGNOFF FAIL for
`tarifa_dsel` on the top's IR drop alone (VDD 2.13% against the top's 2% share); the run was then
stopped. That miss is open in `signoff/pending`, and so revision A is not signed off. Revision B
is laid out but not signed off. The RTL is frozen at commit `3907fdb`.

## Targets and results

Revision A's partition figures come from the sign-off of record (`make signoff` on a clean
checkout of `3fdc6dc`, runs L20 and X13 in `runs/runs.rst`), whose lane and crossbar layouts the
head rebuilds unchanged. The top's figures come from the development layout T21 and its sign-off
run, which passed every check but `levels` (the lane's GDS had been merged again after its own
run, and the lanes' current was therefore left out of the top's power and IR drop). Flat timing,
SLVT, cells and summed IR come from the project's scripts on L19, X10 and T21. Revision B's
figures are from X12 and T25 (strip of 13.824 um) where not stated otherwise.

| target | requirement | revision A | revision B | check |
|---|---|---|---|---|
| core clock, SS 0.63 V 100 C | 1.35 GHz (740.7 ps) | setup: lane +28.4 ps, crossbar +25.4 ps; top +19.1 ps (T21), +2.8 ps (T26) | crossbar +15.8 ps (X12), -0.1 ps in the flow at 13.536 um (X14); top +7.2 ps in the flow (T25) | sign-off `slack` |
| hold, every corner | no negative slack | lane +12.7 ps, crossbar +13.3 ps; top +8.4 ps (T21), +14.7 ps (T26) | crossbar +12.4 ps; top +17.7 ps in the flow | sign-off `slack` |
| flat timing | no negative slack across the levels | SS func +9.1 / +31.9 ps, FF func +159.8 / +6.2 ps, shift met | not run | `make flat-timing` |
| throughput | 43.2 Gpixel/s | 43.202 Gpixel/s | same netlists | testbench `+test=workload` |
| latency | at most 150 cycles | 144 cycles for every region and pitch | same netlists | testbench `+test=workload` |
| SLVT share | at most 35% of cells | 13.4% of 178,251 placed cells | not run | `make levels-summary` |
| cells, macros | about 280,000 placed, 61 macros | 178,251 placed cells, 61 macros | not run | `make levels-summary` |
| utilization | lanes 63%, crossbar 52% (B 57%) | lanes 62.0%, crossbar 51.8% placed; 67.1% and 55.5% routed | crossbar 57.0% placed | floorplan check, sign-off `placement` |
| die area (goals) | lane at most 10,800 um2, crossbar at most 16,100 um2 | 10,476 and 15,126 um2 | crossbar 13,732 um2 | sign-off `goals` |
| outline | L, notch a third of the width and 40% of the height | 479.808 x 180 um, L of 74,847 um2 | 466.272 x 180 um, strip 13.536 um | floorplan check |
| channels | at most 12 um | widest 9.93 um | widest 9.93 um | floorplan check |
| static IR drop | 3% a rail (1% a partition, 2% the top) | lane 0.73%, crossbar 0.61%; top with the lanes' current 2.13% at VDD (T26, open), without it 0.88% (T21) | crossbar 0.75% (X12) | sign-off `ir`, `make ir-sum` |
| router DRC | none | 0 at every level | 0 at both levels | sign-off `routing` |
| port skew | 5% of the period (37.0 ps) | lane 14.4 ps, crossbar 12.6 ps | crossbar 14.6 ps (X12) | sign-off `clocks` |
| scan | every chain shifts | every chain of each level shifts: 8 of the lane, 8 of the crossbar, 44 of the top (40 of them through the partitions) | not run | `make scan-shift` |
| pin comparison | off-edge pins equal, result pins moved by the strip | -- | 960 pins equal, 259 moved by the strip; failed on supply straps at the 13.5 and 13.824 um strips, not yet run at 13.536 um | `make pin-compare` |
| coverage | 90% of lines and branches | 100% at the partitions; 99.6% and 99.3% at the top | same netlists | sign-off `coverage` |
| mutants | 26 of 30, 14 of 20 in control | lane 27 and 18, crossbar 27 and 20, top 28 and 20 | same netlists | sign-off `mutants` |

## Use

The test command, which CI runs through `.ci/run`, is

    make ci

It runs `signoff run --only lock,design,bench`, the coverage check and the mutants at every
level, the testbench again in the simulator in four states, and the four-state reset check. In
parallel it builds every level of revision A and then revision B's crossbar and top to GDS,
fails on a router violation or a negative final slack that `signoff/pending` does not list
(`scripts/check_route.py`), runs `signoff run --early` on each placed database, proves revision
A's last netlist of each level equal to the RTL, and holds the placed levels to the floorplan and
scan targets (`scripts/check_floorplan.tcl`).

Other targets: `make layout` (add `REVISION=b` for revision B), `make flow-LEVEL` (the layout
flow of one level), `make pictures` and `make routed-pictures`, `make handoff` (the hand-off
views of both revisions, with a manifest), `make pin-compare` (revision B's top pins against
revision A's), and `make signoff`, which builds both revisions from scratch, runs the sign-off
command on each level of each, and then the project's own checks for each revision (scan shift
simulation, flat timing, SLVT share and cell count, utilization and channels, summed IR drop),
the four-state reset check and the pin comparison.

CI now also routes revision B's crossbar and top. On a clean clone of `d923e0b` with an empty
HOME, on a machine loaded with sign-off runs, `.ci/run` took 40 minutes and stopped at revision
B's router check (-52.7 ps at the top, mended in `3fdc6dc`); the layout checks of `3fdc6dc` were
then run step by step on that clone and passed, with the floorplan check's fix of `915a48a`.
Revision A alone took 20 minutes on an idle machine. The flow's final report of revision B's
crossbar reads -0.1 ps, listed in `signoff/pending`, so that CI passes on it.

Tools needed: the sign-off command `signoff`, the ORFS flow in `$FLOW_HOME` with the ASAP7
platform, OpenROAD, OpenSTA, Yosys, Verilator and KLayout. Synthesis, place and route,
simulation and the equivalence proof run on the team's own tools; `tools/README.rst` names
them, with their versions and the step each one runs.

## Layout of the repository

| folder | contents |
|---|---|
| `doc/` | specification, interface, integration notes, design review, floorplan notes, sign-off scripts |
| `rtl/`, `macros/` | RTL, one module per file; simulation models of the SRAM macros |
| `model/`, `tb/` | bit-exact reference model and the self-checking testbench |
| `constraints/` | SDC of each level, both modes |
| `flow/`, `scripts/` | ORFS configuration and layout scripts; floorplan, route and revision checks |
| `tools/` | make include, synthesis script and notes of the team's tools |
| `signoff/` | sign-off configuration of each level and revision, the specification's limits, open items |
| `runs/` | table of runs, run records and layout pictures |

## Closed and open

Closed: the specification, interface, integration notes and review tables; the reference model
and the testbench (twelve runs, all passing); the RTL, frozen at `3907fdb`; constraints of every
level in both modes; the outline with the map beside the lanes (three arrangements of the lane's
macros, recorded in `runs/outline_a.rst`); floorplan, placement, trees, routing and GDS of every
level of both revisions with the partitions' views; sign-off of the lane and the crossbar from a
clean checkout; flat timing (now met), scan shift, SLVT and cells, utilization and channels of
revision A on the development layouts; revision B's configurations, frozen table and pin
comparison; the hand-off views; CI through detailed routing of both revisions.

Open, with figures in `signoff/pending` where a check measured them:

* the top's IR drop with the lanes' current: VDD 2.13% at the lanes' supply point on `3fdc6dc`.
  Sign-off takes a lane's whole current at one point, and the drop there follows where the M7
  straps of each net stand (outline record). Straps at an offset of 2.52 um are being tried; at
  that offset revision B's tree step stops (no branch of the tree for the map), so the head keeps
  3.183 um;
* revision B's crossbar at -0.1 ps in the flow's final report (its sign-off is running);
* revision B's top sign-off, flat timing, scan shift, summed IR and pin comparison on the
  13.536 um strip;
* one `make signoff` of both revisions from a clean checkout of the head, and release 1.0
  (`signoff run --release` at every level of both revisions).
