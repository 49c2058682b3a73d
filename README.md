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

**Status:** `make signoff SIGNOFF_RUN_ARGS=--record` on a clean checkout of commit `9ec808a`
(runs L21, X16, T37, X17 and T38 in `runs/runs.rst`) built both revisions and ran for 2 h 49 min.
It gave SIGNOFF PASS for `dsel_lane`, `dsel_xbar` and `tarifa_dsel` (revision A, every level) and
for `dsel_xbar_b`, and SIGNOFF FAIL for `tarifa_dsel_b` on port skew alone (a reference register
45.3 ps past the mean, against 37.0 ps). Commit `e4923fb` mends the routed stage's clock ECO that
caused it; revision B's top rebuilt at that commit in the same checkout (T39) gives SIGNOFF PASS
(30 checks, `frozen` among them). The project's scripts passed on both revisions (scan shift,
reset, SLVT and cells, utilization and channels, summed IR drop, pin comparison) except flat
timing at the slow corner in the func mode: revision A misses setup by 6.7 ps at
`u_west.lane_region[14]` and revision B by 10.3 ps at `u_south.lane_ref_data[291]`, where flat
timing counts the input's budget from a register 10 ps (A) and 19 ps (B) later than the top's own
sign-off does (open, below). The outline with the map beside the lanes holds lanes at 62.0% and
the crossbar at 51.8% after placement (targets 63% and 52%), revision B's crossbar at 55.8% (57%
within two points), every channel at most 9.93 um. Release 1.0 (`--release`) has not been run.
The RTL is frozen at commit `3907fdb`.

## Targets and results

Figures come from the sign-off runs of the `make signoff` of `9ec808a` (L21, X16, T37, X17, T38)
and from the project's scripts in that run, except revision B's top, which is T39 (commit
`e4923fb`, same checkout; revision A's top there is unchanged, `6_final.def` identical by
checksum). The lane and crossbar layouts of revision A are those of the earlier sign-off of
record of `3fdc6dc`, with the same figures.

| target | requirement | revision A | revision B | check |
|---|---|---|---|---|
| core clock, SS 0.63 V 100 C | 1.35 GHz (740.7 ps) | setup: lane +28.4 ps, crossbar +25.4 ps, top +3.4 ps | crossbar +23.1 ps, top +9.1 ps (T39) | sign-off `slack` |
| hold, every corner | no negative slack | lane +12.7 ps, crossbar +13.3 ps, top +11.6 ps | crossbar +13.5 ps, top +11.5 ps (T39) | sign-off `slack` |
| flat timing | no negative slack across the levels | SS func setup **-6.7 ps** (open), hold +30.3 ps; SS shift +5760.8 / +39.8 ps; FF func +155.4 / +10.6 ps; FF shift +5875.7 / +15.3 ps | SS func setup **-10.3 ps** (open), hold +30.9 ps; SS shift +5738.2 / +35.5 ps; FF func +149.1 / +11.5 ps; FF shift +5869.0 / +11.5 ps (T39) | `make flat-timing` |
| throughput | 43.2 Gpixel/s | 43.202 Gpixel/s | same netlists | testbench `+test=workload` |
| latency | at most 150 cycles | 144 cycles for every region and pitch | same netlists | testbench `+test=workload` |
| SLVT share | at most 35% of cells | 13.1% of 178,770 placed cells | 12.5% of 179,453 (T39) | `make levels-summary` |
| cells, macros | about 280,000 placed, 61 macros | 178,770 placed cells, 61 macros | 179,453 (T39), 61 macros | `make levels-summary` |
| utilization | lanes 63%, crossbar 52% (B 57%) | lanes 62.0%, crossbar 51.8% placed; 67.1% and 55.5% routed | crossbar 55.8% placed, 60.1% routed | floorplan check, sign-off `placement` |
| die area (goals) | lane at most 10,800 um2, crossbar at most 16,100 um2 | 10,476 and 15,126 um2 | crossbar 14,015 um2 (goal 13,270 to 14,235) | sign-off `goals` |
| outline | L, notch a third of the width and 40% of the height | 479.808 x 180 um, L of 74,847 um2 | 469.008 x 180 um, L of 73,680 um2, strip 10.8 um | floorplan check |
| channels | at most 12 um | widest 9.93 um | widest 9.93 um | `make levels-summary` |
| static IR drop | 3% a rail (1% a partition, 2% the top) | lane 0.73%, crossbar 0.61%, top VDD 0.97% and VSS 1.63%; summed VDD 1.68%, VSS 2.37% | crossbar 0.65%, top VDD 0.92% and VSS 1.63% (T39); summed VDD 1.63%, VSS 2.37% | sign-off `ir`, `make ir-sum` |
| router DRC, DRC, LVS | none | 0 at every level; `drc` and `lvs` pass | 0; `drc` and `lvs` pass | sign-off `routing`, `drc`, `lvs` |
| port skew | 5% of the period (37.0 ps) | lane 14.4 ps, crossbar 12.6 ps, top 31.1 ps | crossbar 22.8 ps, top 27.7 ps (T39) | sign-off `clocks` |
| power (typical, workload) | -- | one copy 564.1 mW (lanes 107.9 mW each, crossbar 116.2 mW) | one copy 563.9 mW (T39) | sign-off `power` |
| scan | every chain shifts | all 44 chains: 32 through the lanes, 8 through the crossbar, 4 of the top | all 44 chains (T39) | `make scan-shift` |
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
the four-state reset check and the pin comparison. `SIGNOFF_RUN_ARGS=--record` renews
`runs/signoff.csv` from the run, and `SIGNOFF_RUN_ARGS=--release` applies the release bars.

CI routes every level of both revisions. On a clean clone of `9ec808a` with an empty HOME,
`.ci/run` passed in 1,961 s (33 minutes), on a machine that ran the `make signoff` above at the
same time. On a clean clone of `3d5e980`, which differs from the head only in this line, it passed
in 1,765 s (29 minutes); its router checks read the same slacks as the runs of record (tops
+7.6 ps and +10.0 ps, hold +13.0 ps and +13.6 ps).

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
level of both revisions with the partitions' views; SIGNOFF PASS of every level of revision A and
of revision B's crossbar from a clean checkout of `9ec808a`, with the top's IR drop met (M7
straps at an offset of 2.52 um) and its setup met (the routed stage's clock ECO, outline record);
SIGNOFF PASS of revision B's top at `e4923fb` in the same checkout (T39); scan shift, reset, SLVT
and cells, utilization and channels and summed IR drop of both revisions; revision B's pin
comparison, configurations and frozen table; the hand-off views of both revisions on the layouts
of record (`make handoff`, manifests in `runs/handoff_manifest_a.txt` and
`runs/handoff_manifest_b.txt`); CI through detailed routing of both revisions.

Open:

* flat timing at the slow corner in the func mode: revision A misses setup by 6.7 ps (TNS
  -8.4 ps) on `pix_swath` into `u_west.lane_region[14]`, `[5]` and `[0]`, and revision B (T39) by
  10.3 ps (TNS -527.8 ps) on the reference inputs into `u_south.lane_ref_data[291]` and others. The
  pixel input's budget counts from the register nearest the mean clock arrival. In flat timing
  that mean is over the registers of all three levels, and the register chosen arrives at
  575.6 ps (late, slow corner); the top's own sign-off takes the mean of the top's registers and a
  register at 565.6 ps, and passes the same path with 3.4 ps. The partitions' registers are thus
  clocked a little after the top's on average, although the tree step balanced each partition's
  clock pin to the mean that its views give; a trial at the routed stage (not committed) that
  takes partition delay buffers out again found nothing to take out by the views' measure. The
  top's pixel paths need that much more slack, or the partitions' clock pins that much less
  delay;
* release 1.0 (`signoff run --release` at every level of both revisions), and one `make signoff`
  of both revisions from a clean checkout of the final commit: the run of `9ec808a` was followed
  by revision B's top alone at `e4923fb`.
