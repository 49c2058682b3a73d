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

**Status: release 1.0 is signed off; release 1.1 is not.** Release 1.1 rounds every score to
the nearest step, ties to even, where 1.0 truncates ("tarifa-dsel specification", section
Detectors). It is made as a functional ECO on the released layouts: `rtl/`, `model/` and `tb/` stay
as released, `make eco-sources` applies the patches in `eco/` to a copy, `make eco-lane` changes
the rebuilt 1.0 routed lane to the patched netlist (flow variant `eco`), and `make eco-top` times
each revision's 1.0 top again with the lane's new views. In the working build of `aa0c668` the
lane's ECO passed 28 of sign-off's checks, frozen placement and clock tree among them, and met
timing (setup +18.0 ps, hold +12.7 ps), but misses its goal on net cell growth (1,497 cells
against 308, listed in `signoff/pending`), so its run is not PASS and the tops' `levels` check
cannot pass on it. The crossbars are unchanged and pass as in 1.0. No `make signoff` of release
1.1 has run from a clean checkout yet, and no `v1.1` tag exists. The ECO is recorded in
`runs/eco_lane_1_1.rst` (runs E1 to E6).

Release 1.0: `make signoff SIGNOFF_RUN_ARGS=--release` on a clean checkout of
commit `c996aea` with an empty build folder built both revisions (runs L21, X16, T42, X17 and
T41 in `runs/runs.rst`; the layouts equal those runs by checksum) and ran for 3 h 27 min (12,393 s). With the
release bars applied at every level it gave SIGNOFF PASS for `dsel_lane`, `dsel_xbar` and
`tarifa_dsel` (revision A) and for `dsel_xbar_b` and `tarifa_dsel_b` (revision B, with `frozen` ports and pin order against revision A). The project's scripts in that run all passed on both revisions: scan shift of all 44 chains, the four-state reset check, flat timing at both corners in both modes, SLVT share and cells, utilization and channels, summed IR drop, and the pin comparison (which also failed, as it must, on its input with one pin moved a track). The
outline with the map beside the lanes holds lanes at 62.0% and the crossbar at 51.8% after
placement (targets 63% and 52%), revision B's crossbar at 55.8% (57% within two points), every
channel at most 9.93 um. The RTL is frozen at commit `3907fdb`; tag `v1.0` names `c996aea`, and
the 1.0 configurations (`signoff/dsel_lane.toml`, `tarifa_dsel.toml`, `tarifa_dsel_b.toml`) still
sign it off from the same build.

## Targets and results, release 1.0

Figures come from the sign-off runs and the project's scripts of the `make signoff --release` of
`c996aea` (L21, X16, T42, X17, T41). The lane and crossbar layouts are unchanged since the
sign-off of record of `3fdc6dc`, with the same figures. The 179,342 placed cells stand against the
requirements' figure of about 280,000 because the plan's size was corrected at the first
synthesis: with `PIXELS` at 8, the top of its range, the lanes' arithmetic maps onto about 60%
fewer cells than the plan assumed (`runs/synthesis_a.rst`, section PIXELS), and no logic is added
to reach the planned size.

| target | requirement | revision A | revision B | check |
|---|---|---|---|---|
| core clock, SS 0.63 V 100 C | 1.35 GHz (740.7 ps) | setup: lane +28.4 ps, crossbar +25.4 ps, top +5.9 ps | crossbar +23.1 ps, top +10.4 ps | sign-off `slack` |
| hold, every corner | no negative slack | lane +12.7 ps, crossbar +13.3 ps, top +18.1 ps | crossbar +13.5 ps, top +16.1 ps | sign-off `slack` |
| flat timing | no negative slack across the levels | SS func setup +1.8 ps, hold +32.1 ps; SS shift +5760.8 / +32.7 ps; FF func +156.6 / +12.7 ps; FF shift +5875.8 / +15.3 ps | SS func setup +3.7 ps, hold +29.6 ps; SS shift +5737.8 / +35.8 ps; FF func +154.9 / +12.7 ps; FF shift +5868.9 / +13.5 ps | `make flat-timing` |
| throughput | 43.2 Gpixel/s | 43.202 Gpixel/s | same netlists | testbench `+test=workload` |
| latency | at most 150 cycles | 144 cycles for every region and pitch | same netlists | testbench `+test=workload` |
| SLVT share | at most 35% of cells | 13.0% of 179,342 placed cells | 12.5% of 179,428 | `make levels-summary` |
| cells, macros | about 280,000 placed, 61 macros | 179,342 placed cells, 61 macros | 179,428 placed cells, 61 macros | `make levels-summary` |
| utilization | lanes 63%, crossbar 52% (B 57%) | lanes 62.0%, crossbar 51.8% placed; 67.1% and 55.5% routed | crossbar 55.8% placed, 60.1% routed | floorplan check, sign-off `placement` |
| die area (goals) | lane at most 10,800 um2, crossbar at most 16,100 um2 | 10,476 and 15,126 um2 | crossbar 14,015 um2 (goal 13,270 to 14,235) | sign-off `goals` |
| outline | L, notch a third of the width and 40% of the height | 479.808 x 180 um, L of 74,847 um2 | 469.008 x 180 um, L of 73,680 um2, strip 10.8 um | floorplan check |
| channels | at most 12 um | widest 9.93 um | widest 9.93 um | `make levels-summary` |
| static IR drop | 3% a rail (1% a partition, 2% the top) | lane 0.73%, crossbar 0.61%, top VDD 0.92% and VSS 1.63%; summed VDD 1.63%, VSS 2.37% | crossbar 0.65%, top VDD 0.92% and VSS 1.63%; summed VDD 1.63%, VSS 2.37% | sign-off `ir`, `make ir-sum` |
| router DRC, DRC, LVS | none | 0 at every level; `drc` and `lvs` pass | 0; `drc` and `lvs` pass | sign-off `routing`, `drc`, `lvs` |
| port skew | 5% of the period (37.0 ps) | lane 14.4 ps, crossbar 12.6 ps, top 33.0 ps | crossbar 22.8 ps, top 27.7 ps | sign-off `clocks` |
| power (typical, workload) | -- | one copy 563.5 mW (lanes 107.9 mW each, crossbar 116.2 mW) | one copy 563.7 mW (crossbar 116.0 mW) | sign-off `power` |
| scan | every chain shifts | all 44 chains: 32 through the lanes, 8 through the crossbar, 4 of the top | all 44 chains | `make scan-shift` |
| pin comparison | off-edge pins equal, result pins moved by the strip | -- | 1,221 pins compared, 960 equal, 259 moved 10.8 um west in order, supply straps west of the edge equal: passed (`runs/pin_compare_b.txt`) | `scripts/compare_pins.py` |
| coverage | 90% of lines and branches | 100% at the partitions; 99.6% and 99.3% at the top | same netlists | sign-off `coverage` |
| mutants | 26 of 30, 14 of 20 in control | lane 27 and 18, crossbar 27 and 20, top 28 and 20 | same netlists | sign-off `mutants` |

## Release 1.1 in the working build

Sign-off runs (`--record`) and the project's scripts on the working build of `188bc72` to
`0a9ba0e`, whose layouts are the ECO of record E6 and the 1.0 tops (their DEFs equal 1.0's). The
lane's ECO and the crossbar were signed off whole; the tops too, and then again with `--only
frozen,goals,levels` after their frozen tables changed (`runs/tarifa_dsel_eco_signoff.txt`).

| level | verdict | setup SS / hold | IR drop | port skew | power | what changed from 1.0 |
|---|---|---|---|---|---|---|
| `dsel_lane_eco` | FAIL: goals (net growth 1,497 against 308, listed after the run); 28 checks pass, frozen, equiv and rtl among them | +18.0 / +12.7 ps | 0.73% | 14.5 ps | 108.08 mW | 1,896 cells added, 399 removed, none moved; setup from +28.4 ps; coverage 100%, mutants 27 and 18 of 30 and 20 (`runs/dsel_lane_eco_signoff.txt`) |
| `dsel_xbar` | PASS (29) | +25.4 / +13.3 ps | 0.61% | 12.6 ps | 116.18 mW | nothing |
| `tarifa_dsel_eco` | FAIL: levels (the lane's run), frozen and goals (first table); 27 checks pass; frozen passes with the netlist start | +5.9 / +18.1 ps | VDD 0.92%, VSS 1.64% | 33.0 ps | 564.43 mW | layout unchanged; power +0.9 mW from the lanes; mutants 30 of 30 |
| `dsel_xbar_b` | PASS (30, frozen ports and pin order against revision A) | +23.1 / +13.5 ps | 0.65% | 22.8 ps | 115.97 mW | nothing |
| `tarifa_dsel_b_eco` | not finished at this stop: 27 checks passed and none failed before drc (frozen with the netlist start, slack, ir, lvs, mutants among them); levels will fail as for revision A | +10.4 / +16.1 ps | VDD 0.92%, VSS 1.64% | -- | -- | layout unchanged |

Scripts on release 1.1: scan shift of all 44 chains in both revisions; reset check on the patched
sources; SLVT 15.7% of 185,330 placed cells (A) and 15.2% of 185,416 (B); channels at most 9.93 um;
pin comparison of B against A unchanged (1,221 pins, 960 equal, 259 moved 10.8 um, passed); the
lane's abstract equal to 1.0's; the tops' DEFs equal to 1.0's. Flat timing, revision A: SS func setup +0.2 ps and hold +31.0 ps, SS shift +5760.8 / +34.7 ps, FF func +155.2 / +12.7 ps, FF shift +5875.8 / +15.3 ps (1.0: +1.8 ps at SS func, as R21 foresaw). Revision B: SS func +3.4 / +29.6 ps, SS shift +5737.8 / +35.8 ps, FF func +154.7 / +12.7 ps, FF shift +5868.9 / +13.5 ps. Summed
IR drop, revision A: VDD 1.63%, VSS 2.37%; revision B needs its top run, which had not ended.

## Use

The test command, which CI runs through `.ci/run`, is

    make ci

It first applies the release 1.1 patches (`make eco-sources`), then runs `signoff run --only
lock,design,bench`, the coverage check and the mutants at every level, the bench of the lane's
ECO on the patched sources, the testbench again in the simulator in four states, and the
four-state reset check. In parallel it builds every level of revision A, with the lane's ECO
beside revision A's top, and then revision B's crossbar and top, to GDS; it fails on a router
violation or a negative final slack that `signoff/pending` does not list
(`scripts/check_route.py`, the ECO's last route included), runs `signoff run --early` on each
placed database, proves revision A's last netlist of each level and the ECO's layout equal to
their RTL, and holds the placed levels to the floorplan and scan targets
(`scripts/check_floorplan.tcl`).

Other targets: `make layout` (add `REVISION=b` for revision B), `make flow-LEVEL` (the layout
flow of one level), `make eco-lane` (release 1.1's lane ECO, after the 1.0 lane), `make eco-top`
(a revision's 1.1 top, after its 1.0 top), `make eco-layers` and `make eco-picture` (the ECO's
changed GDS layers and a picture of its new cells), `make pictures` and `make routed-pictures`,
`make handoff` (the hand-off views of both revisions of release 1.1, with a manifest;
`HANDOFF_RELEASE=1.0` for 1.0), `make pin-compare` (revision B's top pins against revision A's),
`make lane-pin-compare` (the lane's abstract of 1.1 against 1.0's), and `make signoff`, which
builds both revisions' 1.0 layouts from scratch, the lane's ECO and both 1.1 tops, runs the
sign-off command on release 1.1's levels (`dsel_lane_eco`, `dsel_xbar`, `dsel_xbar_b`,
`tarifa_dsel_eco`, `tarifa_dsel_b_eco`), and then the project's own checks for each revision
(scan shift simulation, flat timing, SLVT share and cell count, utilization and channels, summed
IR drop), the four-state reset check on the patched sources and the pin comparisons.
`SIGNOFF_RUN_ARGS=--record` renews `runs/signoff.csv` from the run, and
`SIGNOFF_RUN_ARGS=--release` applies the release bars. `SCRIPTS_RELEASE=1.0` runs the scripts on
release 1.0 from the same build.

CI routes every level of both revisions and the lane's ECO. On a clean clone of `aa0c668` with an
empty HOME, `.ci/run` passed in 1,940 s (32 minutes), on a machine that ran a sign-off of the top
at the same time. The lane's ECO rebuilt there exactly as in the working build (the same 399
removed cells, +9.0 ps setup and +13.8 ps hold in the flow's report, 0 router violations), and its
layout was proved equal to the patched RTL. Its router checks read: lane +23.8 ps, crossbar
+23.1 ps, top +8.8 ps, revision B's crossbar +22.1 ps and top +12.0 ps (hold +13.4 to +19.2 ps),
0 router violations. Release 1.0's CI, without the ECO, took 1,765 s alone on a clean clone of
`3d5e980`.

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
level of both revisions with the partitions' views; SIGNOFF PASS with the release bars at every level of both revisions from a clean checkout of `c996aea` (release 1.0), with the tops' IR drop met (M7 straps at an offset of 2.52 um) and their setup met (the routed stage's clock ECO and partition-output buffers, outline record); flat timing at both corners
in both modes, in both revisions, after the tree step's partition clock pins were balanced at
their views' latency by slew (`runs/outline_a.rst`, section "Flat timing: partition clock pins
at their views' latency by slew"); scan shift, reset, SLVT and cells, utilization and channels
and summed IR drop of both revisions; revision B's pin comparison, configurations and frozen
table; the hand-off views of both revisions on the released layouts (`make handoff`, manifests
in `runs/handoff_manifest_a.txt` and `runs/handoff_manifest_b.txt`); CI through detailed routing
of both revisions.

Closed for release 1.1 (working build, commits up to the one that records this): the
specification and interface with both releases' narrowing rules; the patches in `eco/` (RTL of
`dsel_lane_score`, model, testbench with `+test=rounding` after the random run, and checks that
catch the top's two surviving mutants of 1.0; the other eight survivors, which no port of the top
shows, stand in `doc/design_review.rst`); the rounding test fails on the 1.0 RTL
(`runs/rounding_test_on_1_0.txt`); the lane's ECO with start cells locked, only changed nets
routed again, repair on new cells (and start cells copied in place) only, its views and its
proofs; the 1.1 tops on the lane's views with no repair needed (their parasitics, netlists and
abstracts equal 1.0's); the 1.1 hand-off and its comparison with 1.0's
(`runs/handoff_compare_1_1.txt`); scan shift of all 44 chains, SLVT and cells, channels and the
reset check on release 1.1 of both revisions; revision B's pin comparison (unchanged, passed);
CI with the ECO.

Open:

* release 1.1 is not signed off. The lane's ECO misses its goal on net cell growth (1,497 cells
  against 308; `signoff/pending`, with the cause), and since a top's `levels` check needs its
  partitions' runs to pass, the 1.1 tops cannot pass either; the figures of the 1.1 runs are in
  the table above;
* no `make signoff` of release 1.1 from a clean checkout has run, so its duration and verdicts
  are not known, and `v1.1` is not tagged.

Weaknesses that stay, with their figures:

* flat timing meets the slow corner in the func mode with little room (release 1.0: revision A
  +1.8 ps, revision B +3.7 ps); the partitions' mean clock arrivals are balanced to the top's at
  the slow corner only;
* the lane's setup margin fell from +28.4 ps to +18.0 ps with the rounding logic, and its area of
  cells grew 3.0% (4,657.7 to 4,796.4 um2), 989 repair buffers among the 1,896 new cells;
* the lanes are placed at 62.0% against the 63% target (within the two points that the outline
  allows);
* every path into or out of an SRAM is an estimate (typical-only views, derated 10%), the SRAM
  macros have no GDS, and the sign-off power and IR drop rest on assumed SRAM power;
* sign-off's `drc` ran its deck on a sample of each level's windows, as its notes say (release
  1.0: lane 36 of 116, crossbar 36 of 165, top 183 of 912; revision B crossbar 36 of 154, top 179
  of 893), and a mirrored or rotated placement of the block is not checked;
* not checked at any level: scan capture and stuck-at coverage, current density, dynamic drop
  and clock slew (see `doc/integration.rst`, section "Estimated and unchecked").
