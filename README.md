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
crossbar at 51.8% after placement (targets 63% and 52%), revision B's crossbar at 55.8% (target
57% within two points), every channel at most 9.93 um, and every level of both revisions routes
with no router violation. `make signoff` from a clean checkout of commit `3fdc6dc` gave SIGNOFF
PASS for `dsel_lane` (29 checks) and `dsel_xbar` (29 checks), whose layouts are the same at the
head, and SIGNOFF FAIL for `tarifa_dsel` on the top's IR drop (VDD 2.13% against the top's 2%
share) and on `record`, whose rows were still the first outline's (replaced since); the run was
then stopped. With the top's M7 straps at an offset of 2.52 um the top's
IR check passes (run T27: VDD 0.97%, VSS 1.63%), but that layout missed setup by 4.7 ps at
sign-off and stopped revision B's tree step, so the head keeps the straps of `3fdc6dc` and the IR
miss stays open in `signoff/pending`. Neither revision is signed off at the top. Revision B's
crossbar (X15) passes 29 checks, `frozen` and its 57% die-area goal among them, and fails
`record` alone, since `runs/signoff.csv` has no row for it yet (the rows of the superseded strip
were removed). Revision B's pin comparison passes. The RTL is frozen at commit `3907fdb`.

## Targets and results

Revision A's figures come from the sign-off of record (`make signoff` on a clean checkout of
`3fdc6dc`, runs L20, X13 and T26 in `runs/runs.rst`), whose layouts the head rebuilds unchanged,
and from T27 where named. Flat timing, SLVT, cells and scan come from the project's scripts on
the development layouts L19, X10 and T21 (T21's sign-off passed every check but `levels`, and its
power and IR drop left out the lanes' current). Revision B's figures come from X15 and T29, built
from commit `2cd7668` in a clean clone, where a figure is the flow's it says so.

| target | requirement | revision A | revision B | check |
|---|---|---|---|---|
| core clock, SS 0.63 V 100 C | 1.35 GHz (740.7 ps) | setup: lane +28.4 ps, crossbar +25.4 ps; top +2.8 ps (T26), -4.7 ps with the straps at 2.52 um (T27) | crossbar +23.1 ps (X15); top -0.9 ps in the flow (T29, pending) | sign-off `slack` |
| hold, every corner | no negative slack | lane +12.7 ps, crossbar +13.3 ps, top +14.7 ps (T26) | crossbar +13.5 ps (X15), top +18.3 ps in the flow | sign-off `slack` |
| flat timing | no negative slack across the levels | SS func +9.1 / +31.9 ps, FF func +159.8 / +6.2 ps, shift met | not run | `make flat-timing` |
| throughput | 43.2 Gpixel/s | 43.202 Gpixel/s | same netlists | testbench `+test=workload` |
| latency | at most 150 cycles | 144 cycles for every region and pitch | same netlists | testbench `+test=workload` |
| SLVT share | at most 35% of cells | 13.4% of 178,251 placed cells | not run | `make levels-summary` |
| cells, macros | about 280,000 placed, 61 macros | 178,251 placed cells, 61 macros | not run | `make levels-summary` |
| utilization | lanes 63%, crossbar 52% (B 57%) | lanes 62.0%, crossbar 51.8% placed; 67.1% and 55.5% routed | crossbar 55.8% placed | floorplan check, sign-off `placement` |
| die area (goals) | lane at most 10,800 um2, crossbar at most 16,100 um2 | 10,476 and 15,126 um2 | crossbar 14,015 um2 | sign-off `goals`, floorplan check |
| outline | L, notch a third of the width and 40% of the height | 479.808 x 180 um, L of 74,847 um2 | 469.008 x 180 um, L of 73,680 um2, strip 10.8 um | floorplan check |
| channels | at most 12 um | widest 9.93 um | widest 9.93 um | floorplan check |
| static IR drop | 3% a rail (1% a partition, 2% the top) | lane 0.73%, crossbar 0.61%; top VDD 2.13% (T26, open), or 0.97% VDD and 1.63% VSS with the straps at 2.52 um (T27) | crossbar 0.65% (X15) | sign-off `ir` |
| router DRC | none | 0 at every level | 0 at both levels | sign-off `routing` |
| port skew | 5% of the period (37.0 ps) | lane 14.4 ps, crossbar 12.6 ps | crossbar 22.8 ps (X15) | sign-off `clocks` |
| scan | every chain shifts | every chain of each level shifts: 8 of the lane, 8 of the crossbar, 44 of the top (40 of them through the partitions) | not run | `make scan-shift` |
| pin comparison | off-edge pins equal, result pins moved by the strip | -- | 1,221 pins compared, 960 equal, 259 moved 10.8 um west in order, supply straps west of the edge equal: passed (`runs/pin_compare_b.txt`) | `scripts/compare_pins.py` |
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
Revision A alone took 20 minutes on an idle machine. The flow's final report of revision B's top
reads -0.9 ps, listed in `signoff/pending`, so that CI passes on it. No full `.ci/run` of the head
was made on a clean clone; its steps were run on one as the layouts changed.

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
revision A on the development layouts; revision B's layouts on a strip of 10.8 um, its
configurations and frozen table, and its pin comparison, which passes; the hand-off views; CI
through detailed routing of both revisions.

Open, with figures in `signoff/pending` where a check measured them:

* the top's IR drop with the lanes' current: VDD 2.13% at the lanes' supply point on `3fdc6dc`.
  Sign-off takes a lane's whole current at one point, and the drop there follows where the M7
  straps of each net stand (outline record). Straps at an offset of 2.52 um pass (VDD 0.97%, VSS
  1.63%), but that layout missed setup by 4.7 ps at sign-off (`pix_swath` to
  `u_west.lane_region[7]`) and revision B's tree step stopped on it (no branch of the tree for
  the map), so the head keeps 3.183 um;
* revision B's top at -0.9 ps in the flow's final report (`signoff/pending`), and its sign-off,
  flat timing, scan shift and summed IR; a `--record` run of revision B's crossbar;
* one `make signoff` of both revisions from a clean checkout of the head, and release 1.0
  (`signoff run --release` at every level of both revisions).
