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

**Status: releases 1.0, 1.1 and 1.3 are signed off with the release bars from clean checkouts;
release 1.2 was signed off level by level in a working build and was not released on its own.**

**Release 1.3** sets `ERROR.stream` when a swath's marker word comes without `pix_line`, as the
specification asks (section Pixel stream). Releases 1.0, 1.1 and 1.2 carry the fault: there the
flag stays clear, though their result words are right. The mend lies in the top's west input
register alone (`eco/release_1_3/stream_marker.patch`, applied by `make stream-sources` on the
1.1 copy of the sources, with the model's rule and `+test=marker_line`, which fails on the RTL of
1.1 and 1.2: `make stream-test-before`). Each revision's 1.2 top takes it in metal alone (`make
stream-top`, `REVISION=b`; `runs/stream_1_3.rst`): two NAND2 and an OAI22 of one spare group feed
two inputs of the flag register's AO32, nine nets are routed again on M2 to M7, and no cell is
added, removed, moved or resized. The partitions are release 1.2's, unchanged.

The release run of 1.3: `make signoff SIGNOFF_RUN_ARGS=--release` on a clean checkout of `cc7b020`
beside the specification's lock folder, with an empty build folder, built every layout (the two
1.3 tops equal by checksum to the working build's and to CI's), found the partitions' latency
equal to 1.1's, timed both revisions flat before the tops (all 16 figures passing; SS func setup
+2.2 ps in revision A and +1.3 ps in B), and gave SIGNOFF PASS with the release bars for
`dsel_lane_spare`, `dsel_xbar_spare` and `dsel_xbar_b_spare` (30 checks each, `lock` and `record`
among them). It exited with 2 after 4,289 s: its command also asked for the tops' first rows
with `--record`, which sign-off refuses beside `--release`, so neither top ran, the scripts that
read the tops' runs failed for want of them, and the reset check failed because that commit's
`make signoff` did not make the patched sources. On the same build, `make stream-layout` at
`0b91ec7` made the sources and the patched synthesis (the layouts stayed up to date), `signoff run
--only ... --record` gave the tops' rows (`58d8c65`), and `signoff run --release` at `58d8c65` gave
SIGNOFF PASS for `tarifa_dsel_stream` (31 checks, `levels`, `record`, `frozen`, `equiv`, `rtl`,
`drc` and `lvs` among them; 1,021 s) and `tarifa_dsel_b_stream` (31; 964 s). The project's scripts
and checks then passed on that build: scan shift of all 44 chains, flat timing at both corners in
both modes (SS func setup +2.2 ps in A, +1.3 ps in B), SLVT 16.2% of 183,210 cells (A) and 15.7%
of 183,236 (B), summed IR drop VDD 1.63% and VSS 2.37% in both, the four-state reset check on
1.3's sources, the new test failing on the old RTL, the spare checks on the 1.2 levels and their
bad inputs, the pin comparison of B against A on the 1.3 abstracts (1,221 pins, 960 equal, 259
moved 10.8 um west) and its bad input, the partitions' abstracts equal to 1.1's, and both 1.1
tops' DEFs equal to 1.0's. Excerpts: `runs/signoff_release_1_3.txt`. Tag
`v1.3` names `58d8c65`; the commits after it change records and documents only.

**Release 1.2** puts groups of spare cells into every hardened level of both revisions, so that
a later change can be made in metal alone, with no change of function, port, pin, clock or
budget (`runs/spares_1_2.rst`; the integration notes, section Spare cells). Each level's spare
stage (`make spare-lane`, `spare-xbar`, `spare-top`, with `REVISION=b`) starts from its released
layout in a flow variant of its own: 25 groups of 20 cells in the lane, 23 and 24 in the two
crossbars, 38 and 34 at the two tops, every logic cell within 25 um of a group in a partition and
40 um at the top (`make spare-check`). In the working build of `98ae704`, the sign-off command, run
whole on each 1.2 level one at a time with `--record`, gave SIGNOFF PASS for `dsel_lane_spare`,
`dsel_xbar_spare`, `dsel_xbar_b_spare`, `tarifa_dsel_spare` and `tarifa_dsel_b_spare`. No start
cell or wire moved (`frozen` keeps placement, logic, clock tree, pins and every metal and via
layer with `spare_*` excepted), cells added equal the spares and nets rerouted the tie nets, and
setup moved by at most 2.4 ps from 1.1's (table below). Release 1.2 had no release run of its own
and carries no tag: its partitions are release 1.3's and were signed off again in 1.3's release
run, and its tops are superseded by 1.3's.

The clean run of release 1.1: `make signoff SIGNOFF_RUN_ARGS=--release` on a clean checkout of
`v1.1` in a folder of its own, with an empty build folder and nothing else started in that build,
exited 0 after 11,957 s (3 h 19 min). It gave SIGNOFF PASS with the release bars for all five
levels of 1.1, and every script passed on both revisions (`runs/signoff_clean_1_1.txt`).

**Release 1.1** rounds every score to the nearest
step, ties to even, where 1.0 truncates ("tarifa-dsel specification", section Detectors). It is
made as a functional ECO on the released layouts: `rtl/`, `model/` and `tb/` stay as released,
`make eco-sources` applies the patches in `eco/` to a copy, `make eco-lane` changes the rebuilt
1.0 routed lane to the patched netlist (flow variant `eco`), and `make eco-top` times each
revision's 1.0 top again with the lane's new views, which needed no repair at either top. The ECO
of record, E7 (`runs/eco_lane_1_1.rst`), removes the old cones' 2,471 dead gates, copies the
patched cones whole (2,518 cells), places them among the locked start cells, routes only the
changed nets and repairs setup by sizing: 2,647 cells added, 2,485 removed, none moved or resized
among the start cells, a net growth of 162 cells against the goal of 308.

Release 1.1: `make signoff SIGNOFF_RUN_ARGS=--release` on a clean checkout of commit `1136495`
with an empty build folder built both revisions' 1.0 layouts, the lane's ECO and both 1.1 tops,
and ran for 3 h 20 min (12,022 s; make exited with 2, for the two failures below). With the release bars applied it gave SIGNOFF PASS for
`dsel_lane_eco`, `dsel_xbar` and `tarifa_dsel_eco` (revision A) and for `dsel_xbar_b` (revision
B), and SIGNOFF FAIL for `tarifa_dsel_b_eco` on its `record` check alone: one of its figures,
`timed_endpoints`, had no row in `runs/signoff.csv`, since the run that recorded that top had left
out the check that gives it; its other 29 checks passed, `levels`, `frozen`, `drc` and `lvs` among
them. Commit `5cc71e1` adds that row (from `signoff run --only constrained --record`) and changes
nothing else that a build or a check reads; `signoff run signoff/tarifa_dsel_b_eco.toml --release`
at `5cc71e1`, on the same build, then gave SIGNOFF PASS (30 checks, `record` among them; 6,230 s). In both, `lock` was not applicable, since
that checkout had no copy of the specification's lock folder beside it (`signoff lock` in the
working copy, whose locked files are those of `1136495`, passes: none of the 3 locked files
missing or changed). The project's scripts in that
run passed on both revisions: scan shift of all 44 chains, the four-state reset check, flat timing
at both corners in both modes, SLVT share and cells, utilization and channels, summed IR drop of
revision A, the pin comparison of B against A (which also failed, as it must, on its input with
one pin moved a track), the lane's abstract equal to 1.0's, and both tops' DEFs equal to 1.0's.
Summed IR drop of revision B failed there for want of its input: the sign-off run of
`tarifa_dsel_b_eco` at `5cc71e1`, started in the same build while the scripts still ran, had
emptied that top's report folder. Run again on the same build once that sign-off had ended, it
passed (VDD 1.63%, VSS 2.37%). The excerpts are in `runs/signoff_release_1_1.txt`. Tag `v1.1` names `5cc71e1`, whose sources, flow and
configurations are those of `1136495`.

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

## Release 1.3 by level

Sign-off runs of the release build of 1.3 with the release bars: the partitions in the release
run of `cc7b020`, the tops in their runs at `58d8c65` (above). Setup and hold at the slow,
typical and fast corners in the func mode; the last column compares with the 1.2 runs of the
working build of `98ae704` (table below).

| level | verdict | setup SS / TT / FF | hold SS / TT / FF | IR drop | port skew | power | ECO figures | against 1.2 |
|---|---|---|---|---|---|---|---|---|
| `dsel_lane_spare` | PASS (30, `lock` and `record` among them) | +14.8 / +134.8 / +161.1 ps | +37.0 / +23.4 / +12.7 ps | 0.73% | 14.6 ps | 107.98 mW | -- (release 1.2's layout) | the same |
| `dsel_xbar_spare` | PASS (30) | +23.0 / +110.9 / +149.9 ps | +36.6 / +24.8 / +13.3 ps | 0.61% | 12.6 ps | 116.18 mW | -- | the same |
| `dsel_xbar_b_spare` | PASS (30) | +25.8 / +111.3 / +152.1 ps | +35.8 / +24.3 / +13.5 ps | 0.65% | 22.8 ps | 115.98 mW | -- | the same |
| `tarifa_dsel_stream` | PASS (31, `levels`, `frozen`, `equiv`, `rtl`, `drc` and `lvs` among them) | +6.1 / +102.7 / +153.2 ps | +33.1 / +24.2 / +18.1 ps | VDD 0.92%, VSS 1.64% | 33.5 ps | 564.06 mW | 3 spares used, 0 cells added, removed, moved or resized, 9 nets rerouted | setup SS +5.7 ps, skew 33.2 ps, power 564.05 mW |
| `tarifa_dsel_b_stream` | PASS (31) | +10.6 / +109.1 / +158.8 ps | +29.8 / +25.9 / +16.0 ps | VDD 0.92%, VSS 1.64% | 27.7 ps | 564.21 mW | 3 spares used, 0 added, removed, moved or resized, 9 rerouted | setup SS +10.6 ps, hold FF +16.1 ps, skew 27.8 ps, power 564.21 mW |

The tops' coverage is 99.6% of lines and 99.3% of branches, their mutants 30 of 30 and 20 of 20,
and `gatesim` passes from three random starts and from all ones, the new test included. `drc`
ran its deck on 183 of revision A's 912 windows and 179 of revision B's 893, as in 1.2.

## Release 1.2 by level

Sign-off runs of the working build of `98ae704` (spare stages S1 to S5 of `runs/runs.rst`, equal
by checksum to CI's clean clone of that commit), each run whole with `--record`, one at a time;
the last column compares with release 1.1's clean run of `v1.1` (`runs/signoff_clean_1_1.txt`).
Setup and hold at the slow, typical and fast corners in the func mode.

| level | verdict | setup SS / TT / FF | hold SS / TT / FF | IR drop | port skew | power | spares, frozen figures | against 1.1 |
|---|---|---|---|---|---|---|---|---|
| `dsel_lane_spare` | PASS (29; `record` not applicable in a `--record` run) | +14.8 / +134.8 / +161.1 ps | +37.0 / +23.4 / +12.7 ps | 0.73% | 14.6 ps | 107.98 mW | 25 groups, 500 cells added, 0 moved, removed or resized, 25 nets rerouted (the tie nets) | setup SS +14.9 ps; wire 216,472 to 216,951 um; latency unchanged |
| `dsel_xbar_spare` | PASS (29) | +23.0 / +110.9 / +149.9 ps | +36.6 / +24.8 / +13.3 ps | 0.61% | 12.6 ps | 116.18 mW | 23 groups, 460 added, 0 moved or removed, 23 rerouted | setup SS +25.4 ps; wire 324,924 to 325,292 um |
| `dsel_xbar_b_spare` | PASS (29) | +25.8 / +111.3 / +152.1 ps | +35.8 / +24.3 / +13.5 ps | 0.65% | 22.8 ps | 115.98 mW | 24 groups, 480 added, 0 moved or removed, 24 rerouted | setup SS +23.1 ps |
| `tarifa_dsel_spare` | PASS (30, `levels`, `frozen`, `drc` and `lvs` among them) | +5.7 / +102.4 / +151.3 ps | +33.1 / +24.2 / +17.9 ps | VDD 0.92%, VSS 1.64% | 33.2 ps | 564.05 mW | 38 groups, 760 added, 0 moved, removed or resized, 38 rerouted; no repair | setup SS +5.9 ps, hold FF +18.1 ps, skew 33.0 ps, power 564.04 mW |
| `tarifa_dsel_b_spare` | PASS (30, `levels`, `frozen`, `drc` and `lvs` among them) | +10.6 / +110.2 / +158.0 ps | +29.8 / +25.9 / +16.1 ps | VDD 0.92%, VSS 1.64% | 27.8 ps | 564.21 mW | 34 groups, 680 added, 0 moved, removed or resized, 34 rerouted; no repair | setup SS +10.4 ps, hold FF +16.1 ps, skew 27.7 ps, power 564.20 mW |

Flat timing before the tops' sign-off (`make spare-flat-timing` at `98ae704`, sign-off's own
extraction of each 1.2 level), both revisions at both corners in both modes, all passing: revision A SS func
setup +1.8 ps and hold +32.3 ps (1.1: +1.5 and +32.0), SS shift +5760.8 / +34.7, FF func +155.2 /
+12.7, FF shift +5875.8 / +15.3 ps; revision B SS func +2.2 / +29.8 ps (1.1: +1.8 and +29.6), SS
shift +5737.8 / +35.8, FF func +154.7 / +12.7, FF shift +5868.9 / +13.5 ps. The partitions' mean
clock latency in their 1.2 views equals 1.1's at every corner, within 0.1 ps over all input
slews (`make spare-latency`), their abstracts equal 1.1's byte for byte, and the spare checks,
the spare flops counted apart from the chains and the check's bad inputs are in
`runs/spares_1_2_checks.txt`.

## Targets and results, release 1.3

Figures come from the sign-off runs and the project's scripts of the release build of 1.3 (the
partitions in the release run of `cc7b020`, the tops and the scripts at `58d8c65`, on that
build). The last column gives release 1.1's figure where it changed (the release run of
`1136495`). The 183,210 placed cells of revision A, 3,220 spares among them, stand against the
requirements' figure of about 280,000 because the plan's size was corrected at the first
synthesis, not because a unit is missing. With `PIXELS` at 8, the top of its range, the lanes'
arithmetic maps onto about 60% fewer cells than the plan assumed (`runs/synthesis_a.rst`, section
PIXELS), and no logic is added to reach the planned size.

| target | requirement | revision A | revision B | release 1.1 | check |
|---|---|---|---|---|---|
| core clock, SS 0.63 V 100 C | 1.35 GHz (740.7 ps) | setup: lane +14.8 ps, crossbar +23.0 ps, top +6.1 ps | crossbar +25.8 ps, top +10.6 ps | lane +14.9, crossbar +25.4, top +5.9 ps; B crossbar +23.1, top +10.4 ps | sign-off `slack` |
| hold, every corner | no negative slack | lane +12.7 ps, crossbar +13.3 ps, top +18.1 ps | crossbar +13.5 ps, top +16.0 ps | B top +16.1 ps | sign-off `slack` |
| flat timing | no negative slack across the levels | SS func setup +2.2 ps, hold +32.3 ps; SS shift +5760.8 / +34.9 ps; FF func +156.6 / +12.7 ps; FF shift +5875.8 / +15.3 ps | SS func setup +1.3 ps, hold +29.8 ps; SS shift +5737.8 / +35.8 ps; FF func +154.8 / +12.7 ps; FF shift +5868.9 / +13.5 ps | A: SS func +1.5 / +32.0 ps; B: +1.8 / +29.6 ps | `make flat-timing` |
| throughput | 43.2 Gpixel/s | 43.202 Gpixel/s | same netlists | the same | testbench `+test=workload` |
| latency | at most 150 cycles | 144 cycles for every region and pitch | same netlists | the same | testbench `+test=workload` |
| SLVT share | at most 35% of cells | 16.2% of 183,210 placed cells | 15.7% of 183,236 placed cells | A 16.4% of 179,990; B 15.9% of 180,076 | `make levels-summary` |
| cells, macros | about 280,000 placed, 61 macros | 183,210 placed cells (3,220 spares), 61 macros | 183,236 placed cells (3,160 spares), 61 macros | A 179,990; B 180,076 | `make levels-summary` |
| utilization | lanes 63%, crossbar 52% (B 57%) | lanes 62.0%, crossbar 51.8% placed; lane 68.1% and crossbar 55.9% final, with spares | crossbar 55.8% placed, 60.5% final | lane 67.5%, crossbar 55.5% routed; B 60.1% | floorplan check, sign-off `placement` |
| die area (goals) | lane at most 10,800 um2, crossbar at most 16,100 um2 | 10,476 and 15,126 um2, unchanged by the spares and the ECO (goals) | crossbar 14,015 um2 (goal 13,270 to 14,235) | the same | sign-off `goals` |
| outline | L, notch a third of the width and 40% of the height | 479.808 x 180 um, L of 74,847 um2 | 469.008 x 180 um, L of 73,680 um2, strip 10.8 um | the same | floorplan check |
| channels | at most 12 um | widest 9.93 um | widest 9.93 um | the same | `make levels-summary` |
| static IR drop | 3% a rail (1% a partition, 2% the top) | lane 0.73%, crossbar 0.61%, top VDD 0.92% and VSS 1.64%; summed VDD 1.63%, VSS 2.37% | crossbar 0.65%, top VDD 0.92% and VSS 1.64%; summed VDD 1.63%, VSS 2.37% | the same | sign-off `ir`, `make ir-sum` |
| router DRC, DRC, LVS | none | 0 at every level; `drc` and `lvs` pass | 0; `drc` and `lvs` pass | the same | sign-off `routing`, `drc`, `lvs` |
| port skew | 5% of the period (37.0 ps) | lane 14.6 ps, crossbar 12.6 ps, top 33.5 ps | crossbar 22.8 ps, top 27.7 ps | lane 14.5 ps, top 33.0 ps | sign-off `clocks` |
| power (typical, workload) | -- | one copy 564.06 mW (lanes 107.98 mW each, crossbar 116.18 mW) | one copy 564.21 mW (crossbar 115.98 mW) | A 564.04 mW; B 564.20 mW, crossbar 115.97 mW | sign-off `power` |
| scan | every chain shifts | all 44 chains: 32 through the lanes, 8 through the crossbar, 4 of the top; spare flops on no chain | all 44 chains | the same | `make scan-shift` |
| pin comparison | off-edge pins equal, result pins moved by the strip; partition pins unchanged | partitions' abstracts equal to 1.1's (`make spare-abstract-compare`) | 1,221 pins compared, 960 equal, 259 moved 10.8 um west in order, supply straps west of the edge equal: passed | the same | `scripts/compare_pins.py` |
| stream checks | a line that starts without `pix_line` is a stream error, the swath marker word included | `+test=marker_line` passes; it fails on the 1.1 and 1.2 RTL | same netlists | the marker word was not checked | testbench, `make stream-test-before` |
| coverage | 90% of lines and branches | 100% at the partitions; 99.6% and 99.3% at the top | same netlists | the same | sign-off `coverage` |
| mutants | 26 of 30, 14 of 20 in control | lane 27 and 18, crossbar 27 and 20, top 30 and 20 | same netlists | the same | sign-off `mutants` |

## Release 1.1 by level

Sign-off runs of the release run of `1136495` (`make signoff SIGNOFF_RUN_ARGS=--release`, clean
checkout, empty build folder); excerpts in `runs/signoff_release_1_1.txt`. Setup and hold at the
slow, typical and fast corners in the func mode; the 1.0 figures are those of the release run of
`c996aea`.

| level | verdict | setup SS / TT / FF | hold SS / TT / FF | IR drop | port skew | power | what changed from 1.0 |
|---|---|---|---|---|---|---|---|
| `dsel_lane_eco` | PASS (29) | +14.9 / +135.9 / +161.0 ps | +37.0 / +23.4 / +12.7 ps | 0.73% | 14.5 ps | 107.98 mW | ECO E7: 2,647 cells added, 2,485 removed, 0 moved or resized, 5,705 nets rerouted, net growth 162 (goal 308); setup SS from +28.4 ps, power from 107.86 mW, cell area 4,657.7 to 4,700.9 um2; coverage 100%, mutants 27 and 18 of 30 and 20 |
| `dsel_xbar` | PASS (28) | +25.4 / +111.0 / +149.7 ps | +37.9 / +24.8 / +13.3 ps | 0.61% | 12.6 ps | 116.18 mW | nothing: the 1.0 layout, its views equal 1.0's by checksum |
| `tarifa_dsel_eco` | PASS (30, levels among them) | +5.9 / +102.4 / +152.2 ps | +33.1 / +24.2 / +18.1 ps | VDD 0.92%, VSS 1.64% | 33.0 ps | 564.04 mW | layout unchanged (DEF equal to 1.0's), GDS merged with the new lane; power from 563.5 mW; coverage 99.6% and 99.3%, mutants 30 and 20 of 30 and 20 |
| `dsel_xbar_b` | PASS (29, frozen ports and pin order against revision A) | +23.1 / +111.3 / +153.1 ps | +35.8 / +24.3 / +13.5 ps | 0.65% | 22.8 ps | 115.97 mW | nothing |
| `tarifa_dsel_b_eco` | FAIL in the release run on `record` alone (a figure without its row); PASS (30) in its run again at `5cc71e1` | +10.4 / +109.3 / +158.8 ps | +29.6 / +25.8 / +16.1 ps | VDD 0.92%, VSS 1.64% | 27.7 ps | 564.20 mW | layout unchanged (DEF equal to 1.0's), GDS merged with the new lane; power from 563.7 mW; coverage 99.6% and 99.3%, mutants 30 and 20 of 30 and 20 |

The lane's mean register clock latency (its views, the tops' flow reads them): slow 253.3 to
253.5 ps, typical 183.0 to 183.1 ps, fast 143.0 to 143.1 ps. The tops' own flow, timed again with
the lane's ECO views, read setup +8.8 ps and hold +19.2 ps (revision A) and +12.0 and +17.1 ps
(revision B), so no top took an ECO, and `make top-layout-compare` finds both tops' DEFs equal to
1.0's byte for byte.

## Use

The test command, which CI runs through `.ci/run`, is

    make ci

It first applies the release 1.1 and 1.3 patches (`make eco-sources`, `make stream-sources`),
then runs `signoff run --only lock,design,bench`, the coverage check and the mutants at every
level, the bench of the lane's ECO and of release 1.3's top on their patched sources, release
1.3's new test on the RTL of releases 1.1 and 1.2 (`make stream-test-before`, which passes only
if the test fails there), the testbench again in the simulator in four states, and the
four-state reset check. In parallel it builds every level of revision A, with the lane's ECO
beside revision A's top, and then revision B's crossbar and top, to GDS; it fails on a router
violation or a negative final slack that `signoff/pending` does not list
(`scripts/check_route.py`, the ECO's last route included), runs `signoff run --early` on each
placed database, proves revision A's last netlist of each level and the ECO's layout equal to
their RTL, and holds the placed levels to the floorplan and scan targets
(`scripts/check_floorplan.tcl`). It then runs release 1.2's spare stage on every level of both
revisions, the tops from their 1.0 layouts (whose DEFs the 1.1 tops keep), the spare check and
the sign-off command's `frozen` and `placement` checks on each 1.2 level, and last release 1.3's
metal-only ECO on each revision's 1.2 top with the same two checks.

Other targets: `make layout` (add `REVISION=b` for revision B), `make flow-LEVEL` (the layout
flow of one level), `make eco-lane` (release 1.1's lane ECO, after the 1.0 lane), `make eco-top`
(a revision's 1.1 top, after its 1.0 top), `make eco-layers` and `make eco-picture` (the ECO's
changed GDS layers and a picture of its new cells), `make spare-lane`, `spare-xbar`, `spare-top`
and `spare-layout` (release 1.2's spare stages; `REVISION=b` for revision B), `make spare-check`
and `spare-check-bad` (the spares of each level, and the check failing on a lane without one
group and without any spare), `make spare-latency` (the partitions' mean clock latency in their
1.2 views against 1.1's), `make stream-top` and `stream-layout` (release 1.3's metal-only ECO of
a revision's top, after its 1.2 top), `make stream-picture` (its cells and nets),
`make pre-signoff-flat-timing` (flat timing of both revisions on sign-off's own extraction of
the levels that `make signoff` signs off, before the tops' sign-off), `make spare-layers` and
`spare-pictures`, `make spare-floorplan-check`, `make pictures` and `make routed-pictures`, `make
handoff` (the hand-off views of both revisions of release 1.3, with a manifest;
`HANDOFF_RELEASE=1.2`, `1.1` or `1.0` for the earlier releases), `make pin-compare` (revision B's top
pins against revision A's), `make spare-abstract-compare` (each partition's 1.2 abstract against
1.1's), `make lane-pin-compare` (the lane's abstract of 1.1 against 1.0's), and `make signoff`,
which builds both revisions' 1.0 layouts from scratch, the lane's ECO, both 1.1 tops, every
1.2 level and both 1.3 tops, compares the partitions' latency with 1.1's, times both revisions
flat, runs the sign-off command on release 1.3's levels (the 1.2 partitions `dsel_lane_spare`,
`dsel_xbar_spare` and `dsel_xbar_b_spare`, and the tops `tarifa_dsel_stream` and
`tarifa_dsel_b_stream`), and then the project's own checks for each revision (scan shift
simulation, flat timing, SLVT share and cell count, utilization and channels, summed IR drop),
the four-state reset check on release 1.3's sources, the new test on the old RTL, the spare
checks on the 1.2 levels and the pin and abstract comparisons. `SIGNOFF_RUN_ARGS=--record` renews
`runs/signoff.csv` from the run, and `SIGNOFF_RUN_ARGS=--release` applies the release bars.
`SCRIPTS_RELEASE=1.0`, `1.1` or `1.2` runs the scripts on those releases from the same build,
whose configurations stay.

CI routes every level of both revisions, the lane's ECO, every 1.2 spare stage and both 1.3
tops. On a clean clone of `cc7b020` with an empty HOME, `.ci/run` passed in 1,307 s (22 minutes),
beside the release run of 1.3, and on one of `8511553` (the release's records) in 1,291 s; the
two 1.3 tops of both equal the working build's and the release build's by checksum. On a clean clone of `98ae704` with an empty HOME, `.ci/run` passed in 2,532 s (42 minutes), on a machine that
ran 1.2 sign-off runs and flat timing at the same time; the five 1.2 layouts it
built equal the working build's by checksum, the tops built from the 1.0 tops included. Before the
spare stages, on a clean clone of `555e0e6` (the
ECO of record, E7) with an empty HOME, `.ci/run` passed in 1,768 s (29.5 minutes), on a machine
that ran a sign-off of the lane at the same time. The lane's ECO rebuilt there exactly as in the
working build (2,518 cells from the netlist step, 2,471 gates of the old cones removed, +13.9 ps
setup and +13.8 ps hold in the flow's report, 0 router violations), and its layout was proved
equal to the patched RTL. Its router checks read: lane +23.8 ps, crossbar +23.1 ps, top +8.8 ps,
revision B's crossbar +22.1 ps and top +12.0 ps (hold +13.4 to +19.2 ps), 0 router violations.
Release 1.0's CI, without the ECO, took 1,765 s alone on a clean clone of `3d5e980`.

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

Closed for release 1.1 (release run of `1136495`; records up to the commit that records this):
the specification and interface with both releases' narrowing rules; the patches in `eco/` (RTL of
`dsel_lane_score`, model, testbench with `+test=rounding` after the random run, and checks that
catch the top's two surviving mutants of 1.0; the other eight survivors, which no port of the top
shows, stand in `doc/design_review.rst`); the rounding test fails on the 1.0 RTL
(`runs/rounding_test_on_1_0.txt`); the lane's ECO E7 with start cells locked, the old cones' dead
gates removed, only changed nets routed again, repair on new cells (and start cells copied in
place) only, its views and its proofs, and every goal met; the 1.1 tops on the lane's views with
no repair needed; SIGNOFF PASS with the release bars for four levels in the clean-checkout
release run of `1136495` and for revision B's top in its run again at `5cc71e1` on that build
(above); the project's scripts on release 1.1 of both revisions; the 1.1 hand-off and its
comparison with 1.0's (`runs/handoff_compare_1_1.txt`); CI with the ECO.

Open: nothing of release 1.1. `signoff/pending` is empty.

Closed for release 1.2 (working build of `98ae704`; records up to the commit that records this):
the clean run of `v1.1` (above); the spare stage of every level of both revisions, from layouts
that are never rewritten, with the tie nets routed in a scratch session against the start wiring
held as special nets and spliced in; the configurations of the five 1.2 levels with their frozen
tables and goals, and no structure allowance; SIGNOFF PASS of all five levels, each run whole; the partitions' latency equal to 1.1's, their abstracts equal
to 1.1's byte for byte; flat timing of both revisions before the tops' sign-off; scan shift of
all 44 chains, SLVT share and cells (spares counted: A 16.2% of 183,210 cells, B 15.7% of
183,236), utilization and channels, summed IR drop of both revisions (VDD 1.63%, VSS 2.37%), the
pin comparison of B against A on the 1.2 abstracts, the reset check, the hand-off of 1.2 (`make
handoff`); the spare check and its bad inputs, the
floorplan check with spare flops counted apart; review rows R26 to R31 in
`doc/design_review.rst`; CI with the spare stages; the two questions of the review of 1.1 (the
flat timing figures of +0.2 and +3.4 ps came from lane ECO E6, `runs/scripts_1_1.txt`; the
ECO's SLVT cells came from setup repair's threshold swaps, `runs/eco_lane_1_1.rst`).

Release 1.2 was not run as a release of its own and carries no tag; `v1.0`, `v1.1` and `v1.3`
name `c996aea`, `5cc71e1` and `58d8c65`.

Closed for release 1.3 (release build of `cc7b020`, tops at `58d8c65`; records up to the commit
that records this):
the mend of the stream check in `eco/release_1_3/` (RTL of `dsel_top_west`, the model's rule,
`+test=marker_line`), the test failing on the RTL of releases 1.1 and 1.2 (`make
stream-test-before`); the metal-only ECO of both revisions' 1.2 tops with three spares each, the
nine nets routed in a scratch session against the held start wiring, the ECO's layouts equal by
checksum between a CI clone and the working build; the configurations `tarifa_dsel_stream` and
`tarifa_dsel_b_stream` with their generated frozen tables and goals; SIGNOFF PASS with the release
bars at all five levels of 1.3 on one clean build (above); the project's scripts on 1.3 of both
revisions; review row R32 in `doc/design_review.rst`; CI with the 1.3 stages (on a clean clone of
`cc7b020` with an empty HOME, `.ci/run` passed in 1,307 s, beside the release run).

The hand-off of 1.3 (`make handoff`, whose default is now 1.3) ran in the working build, whose
1.3 layouts equal the release build's by checksum (manifests in `runs/handoff_manifest_1_3_a.txt`
and `_b.txt`).

The documents say what the design does on unoccupied addresses, a request right after a host
reset, the hold of a partition write behind back-to-back swaths, `cfg_rdata` after a host reset,
the alignment check's live marker, the die-to-die scores next to a missing reference word,
`ERROR.too_long` and tile row 127 past line 1023, the built outline (specification, section
Floorplan), and crosstalk among what no level checks (`090035a`).

Open for release 1.3: nothing that a check or a goal asks for. `signoff/pending` is empty.

Weaknesses of release 1.3:

* revision B's flat setup margin at the slow corner in the func mode fell from +2.2 ps (1.2) to
  +1.3 ps with the ECO's wiring; revision A's reads +2.2 ps (1.2: +1.8 ps);
* revision B's `pix_valid` tap is the net of the pin's input buffer, whose nearest pin lies
  48.9 um from the group, so the root of the whole `pix_valid` tree gained that wire (its slack
  was 60 ps; the top's sign-off setup moved by less than 0.1 ps);
* the nets that the ECO rerouted are routed again in full, the register's A1 net of revision A
  over 154 um; a route of them on M2 to M4 alone missed setup by 24 ps in the flow, so they use
  M2 to M7 like the start wiring;
* `drc` runs on a sample of the tops' windows (183 of 912 and 179 of 893, as in 1.2), and we did
  not check whether the sample covers the ECO's wires; the router's scratch session left no
  violation on them;
* the spare check (`make spare-check`) covers the 1.2 levels; at each 1.3 top three spares of one
  group are in use, and the other 757 (A) and 677 (B) keep their tie nets;
* the tops' first rows in `runs/signoff.csv` come from `--only ... --record` runs on the release
  build, not from a whole run, since sign-off refuses `--record` in a release run.

Weaknesses of release 1.2:

* the tops hold 4.2% (A) and 3.8% (B) of their own cells as spares, above the 1 to 2% that the
  partitions hold, because 40 um of reach along the top's narrow channels needs a group about
  every 70 um; the worst reach is 39.0 um of 40 at top A;
* groups in the top's east channel, 3 um wide between the result registers' rows, are spread over
  up to 34 um, and three of their flops found no site clear of start M2 and were left to the
  legalizer;
* the tops' tie nets routed clean only after 37 (A) and 62 (B) attempts of the 80 that the stage
  allows, so a change of the start layout near a group may need the stage's limits raised;
* the crossbar's setup margin at the slow corner fell from +25.4 ps to +23.0 ps with the tie
  wires' coupling (revision B's rose from +23.1 to +25.8 ps).

Weaknesses that stay, with their figures:

* flat timing meets the slow corner in the func mode with little room (release 1.1: revision A +1.5 ps, revision B +1.8 ps;
  release 1.0: +1.8 and +3.7 ps); the partitions' mean clock arrivals are balanced to the top's at
  the slow corner only;
* the lane's setup margin fell from +28.4 ps to +14.9 ps with the rounding logic (the score paths
  from the score-shift registers), and its area of cells grew 0.9% (4,657.7 to 4,700.9 um2); the
  ECO changes 24 of the lane's 40 GDS layers, so most of its masks are new;
* the lanes are placed at 62.0% against the 63% target (within the two points that the outline
  allows);
* every path into or out of an SRAM is an estimate (typical-only views, derated 10%), the SRAM
  macros have no GDS, and the sign-off power and IR drop rest on assumed SRAM power;
* sign-off's `drc` ran its deck on a sample of each level's windows, as its notes say (release
  1.1: lane 36 of 116, crossbar 36 of 165, top 183 of 912; revision B crossbar 36 of 154, top
  179 of 893; the same counts as 1.0's); for the ECO'd lane, two more draws (`--seed 2` and `3`, 36 windows each) passed too, in the working build. A mirrored or rotated placement of
  the block is not checked;
* not checked at any level: scan capture and stuck-at coverage, current density, dynamic drop,
  clock slew and crosstalk. No step computes crosstalk delta delay or noise, and the top is routed
  with the router's crosstalk repair off on the nets into and over the partitions
  (`tools/noise.tcl`). Flat timing at the slow corner in the func mode meets setup by +2.2 ps
  (revision A) and +1.3 ps (revision B) in release 1.3 (see the integration notes, section
  "Estimated and unchecked").
