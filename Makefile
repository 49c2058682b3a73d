LEVELS := dsel_lane dsel_xbar tarifa_dsel
PARTITIONS := dsel_lane dsel_xbar
SIGNOFF ?= signoff
CI_OUT := build/signoff-ci

include tools/tools.mk

# REVISIONS
# REVISION=b builds and checks revision B, in which the crossbar and the top are laid out again as
# the flow variant revision_b, in an outline narrowed by the defect-record writer's strip. The
# lanes are revision A's.
REVISION ?= a
REVISION_B_LEVELS := dsel_xbar tarifa_dsel
REVISION_B_STRIP := 10.8
REVISION_B_UTILIZATION := 57
REVISION_LEVELS = $(if $(filter b,$(REVISION)),$(REVISION_B_LEVELS),$(LEVELS))
CONFIG = signoff/$(1)$(if $(and $(filter b,$(REVISION)),$(filter $(REVISION_B_LEVELS),$(1))),_b).toml
VARIANT = $(if $(and $(filter b,$(REVISION)),$(filter $(REVISION_B_LEVELS),$(1))),revision_b,base)
RESULTS = build/flow/$(1)/results/asap7/$(1)/$(call VARIANT,$(1))
REPORTS = build/flow/$(1)/reports/asap7/$(1)/$(call VARIANT,$(1))
CHECK_SETTINGS = $(if $(filter b,$(REVISION)),$(if $(filter dsel_xbar,$(1)),CHECK_UTILIZATION=$(REVISION_B_UTILIZATION)) \
  $(if $(filter tarifa_dsel,$(1)),CHECK_STRIP=$(REVISION_B_STRIP)))
PLATFORM_LEFS := $(ASAP7)/lef/asap7_tech_1x_201209.lef $(ASAP7)/lef/asap7sc7p5t_28_R_1x_220121a.lef \
  $(ASAP7)/lef/asap7sc7p5t_28_L_1x_220121a.lef $(ASAP7)/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
  $(ASAP7)/lef/fakeregfile_128x64.lef $(ASAP7)/lef/fakeregfile_32x46.lef $(ASAP7)/lef/fakeram7_2048x39.lef
LEVEL_LEFS = $(PLATFORM_LEFS) $(if $(filter tarifa_dsel,$(1)),$(foreach part,$(PARTITIONS),$(call RESULTS,$(part))/$(part).lef))

.PHONY: ci bench mutants place early equivalence floorplan-check pictures signoff

# CONTINUOUS INTEGRATION
# The function checks and the layout run side by side, each on about half of the machine. Each
# branch takes its steps one at a time, so that the layout stays on its 8 threads.
.PHONY: ci-function ci-layout
# The copies of the sources for releases 1.1 and 1.3 are made first, since both branches read them.
ci:
	$(MAKE) eco-sources stream-sources
	$(MAKE) -j2 ci-function ci-layout

ci-function:
	$(MAKE) -j1 bench bench-eco bench-stream stream-test-before coverage mutants reset-check bench-sim

# Every level of both revisions is routed to GDS, and the checks on the placed levels then read
# the databases that layout left behind. Revision B's netlists are revision A's, so only revision
# A's are proved equal to the RTL here. The lane's ECO for release 1.1 needs only the routed lane,
# so it runs beside revision A's top, and its layout is proved equal to the patched RTL; the
# spare stages of the lane and the crossbar follow it there. CI builds no 1.1 top, so each
# revision's 1.2 top starts from its 1.0 top, whose DEF the 1.1 top keeps; revision A's runs
# beside revision B's layout. Each revision's 1.3 top follows its 1.2 top.
.PHONY: ci-layout-a ci-layout-b ci-eco eco-route-check ci-spare ci-stream
CI_SPARE := SPARE_TOP_START=base SPARE_TOP_PREREQUISITES= SPARE_LANE_PREREQUISITES= SPARE_XBAR_PREREQUISITES=
ci-layout:
	$(MAKE) -j1 views-dsel_lane views-dsel_xbar
	$(MAKE) -j2 ci-layout-a ci-eco
	$(MAKE) -j2 ci-spare ci-layout-b
	$(MAKE) -j1 ci-spare REVISION=b
	$(MAKE) -j1 ci-stream

ci-layout-a:
	$(MAKE) -j1 layout route-check early equivalence floorplan-check PLACED_BY=layout

ci-layout-b:
	$(MAKE) -j1 layout route-check early floorplan-check PLACED_BY=layout REVISION=b

ci-eco:
	$(MAKE) -j1 eco-lane ECO_LANE_PREREQUISITES=
	$(MAKE) -j1 eco-route-check equiv-dsel_lane_eco
	$(MAKE) -j1 spare-lane spare-xbar $(CI_SPARE)

ci-spare:
	$(MAKE) -j1 spare-xbar spare-top spare-check spare-frozen $(CI_SPARE)

ci-stream:
	$(MAKE) -j1 stream-top STREAM_TOP_PREREQUISITES=
	$(MAKE) -j1 stream-top STREAM_TOP_PREREQUISITES= REVISION=b
	$(MAKE) -j1 stream-frozen

eco-route-check:
	python3 scripts/check_route.py --reports build/flow/dsel_lane/reports/asap7/dsel_lane/eco --drc-report 6_eco_final_drc.rpt \
	  dsel_lane

# The bench of release 1.1's lane, on the patched copy of the sources.
.PHONY: bench-eco
bench-eco: eco-sources
	$(SIGNOFF) run signoff/dsel_lane_eco.toml --only lock,design,bench --out $(CI_OUT)/dsel_lane_eco.bench

# FUNCTION
# The partitions are tested where they stand, by the top's testbench.
bench:
	@for level in $(LEVELS); do \
	  $(SIGNOFF) run signoff/$$level.toml --only lock,design,bench --out $(CI_OUT)/$$level.bench || exit 1; \
	done

FUNCTION_CORES ?= 6

mutants: bench
	@for level in $(LEVELS); do \
	  $(SIGNOFF) run signoff/$$level.toml --only mutants -j $(FUNCTION_CORES) --out $(CI_OUT)/$$level.mutants || exit 1; \
	done

.PHONY: coverage
coverage:
	@for level in $(LEVELS); do \
	  $(SIGNOFF) run signoff/$$level.toml --only coverage -j $(FUNCTION_CORES) --out $(CI_OUT)/$$level.coverage || exit 1; \
	done

# PLACEMENT
# The partitions go first, and the top is placed on their abstracts.
place: place-tarifa_dsel

# The checks on the placed levels place them first, or use what PLACED_BY left. CI sets it to
# layout, because placing after layout would write placement abstracts over the partitions'
# routed views and so place the top again.
PLACED_BY ?= place

place-tarifa_dsel: abstract-dsel_lane abstract-dsel_xbar

.PHONY: $(foreach level,$(LEVELS),place-$(level) report-$(level)) $(foreach part,$(PARTITIONS),abstract-$(part))
$(foreach level,$(LEVELS),place-$(level)):
	$(MAKE) flow-$(@:place-%=%) FLOW_TARGET=place
	$(MAKE) flow-$(@:place-%=%) FLOW_TARGET=run FLOW_ARGS=RUN_SCRIPT=$(CURDIR)/flow/report_place.tcl
	@grep -E "^(worst slack|tns)" $(call REPORTS,$(@:place-%=%))/3_place_timing.rpt

$(foreach part,$(PARTITIONS),abstract-$(part)): abstract-%: place-%
	$(MAKE) flow-$* FLOW_TARGET=run FLOW_ARGS=RUN_SCRIPT=$(CURDIR)/flow/write_abstract.tcl

# CONSTRAINTS AND TAPS ON THE PLACED LEVELS
early: $(PLACED_BY)
	@$(foreach level,$(REVISION_LEVELS), \
	  $(SIGNOFF) run $(call CONFIG,$(level)) --early $$(pwd)/$(call RESULTS,$(level))/3_place.def \
	    --out $(CI_OUT)/$(notdir $(basename $(call CONFIG,$(level)))).early || exit 1;)

# EQUIVALENCE OF THE LAST NETLIST OF EACH LEVEL
equivalence: $(PLACED_BY)
	@for level in $(LEVELS); do $(MAKE) equiv-$$level || exit 1; done

# FLOORPLAN AND SCAN TARGETS
floorplan-check: $(foreach level,$(REVISION_LEVELS),floorplan-check-$(level))

.PHONY: $(foreach level,$(LEVELS),floorplan-check-$(level) picture-$(level))
$(foreach level,$(LEVELS),floorplan-check-$(level)): floorplan-check-%: $(PLACED_BY)
	$(call CHECK_SETTINGS,$*) CHECK_LEFS="$(call LEVEL_LEFS,$*)" CHECK_DEF=$(call RESULTS,$*)/3_place.def CHECK_PENDING=signoff/pending \
	  openroad -exit -no_init scripts/check_floorplan.tcl

# ROUTER DRC AND FINAL SLACK
# Reads the reports of the last layout run and builds nothing.
.PHONY: route-check
route-check:
	python3 scripts/check_route.py --reports build/flow/{level}/reports/asap7/{level}/$(call VARIANT,dsel_xbar) \
	  $(REVISION_LEVELS)

# LAYOUT PICTURES
.PHONY: routed-pictures $(foreach level,$(LEVELS),routed-picture-$(level))
pictures: $(foreach level,$(LEVELS),picture-$(level))

$(foreach level,$(LEVELS),picture-$(level)): picture-%:
	PICTURE_LEFS="$(call LEVEL_LEFS,$*)" PICTURE_DEF=$(call RESULTS,$*)/3_place.def \
	  PICTURE_PNG=runs/$*_placed.png QT_QPA_PLATFORM=offscreen openroad -exit -no_init flow/picture.tcl

# The routed layouts of a revision, drawn smaller.
ROUTED_PICTURE = runs/$(1)$(if $(filter revision_b,$(call VARIANT,$(1))),_b)_routed.png
routed-pictures: $(foreach level,$(LEVELS),routed-picture-$(level))

$(foreach level,$(LEVELS),routed-picture-$(level)): routed-picture-%:
	PICTURE_LEFS="$(call LEVEL_LEFS,$*)" PICTURE_DEF=$(call RESULTS,$*)/6_final.def PICTURE_SIZE=1000 \
	  PICTURE_PNG=$(call ROUTED_PICTURE,$*) QT_QPA_PLATFORM=offscreen openroad -exit -no_init flow/picture.tcl

# FULL LAYOUT
# The partitions go to GDS and write their views, one corner a session, before the top is built
# on them. A view is written again only after a new layout, since the top follows its date.
.PHONY: layout $(foreach part,$(PARTITIONS),views-$(part))
layout: $(foreach part,$(PARTITIONS),views-$(part))
	$(MAKE) flow-tarifa_dsel

$(foreach part,$(PARTITIONS),views-$(part)): views-%:
	$(MAKE) flow-$*
	@for corner in slow fast typical; do \
	  view=$(call RESULTS,$*)/$*_$$corner.lib; \
	  table=$(call RESULTS,$*)/$*_$$corner.latency_by_slew; \
	  if [ -f $$view ] && [ -f $$table ] && [ $$view -nt $(call RESULTS,$*)/6_final.odb ]; then continue; fi; \
	  $(MAKE) flow-$* FLOW_TARGET=run FLOW_ARGS="RUN_SCRIPT=$(CURDIR)/flow/write_views.tcl VIEW_CORNER=$$corner" || exit 1; \
	done

# SIGN-OFF
# Both revisions are built, then each level of each is signed off in turn, the partitions first, so
# that a top finds their runs, and the project's own checks follow for each revision. A verdict
# does not stop the others, and the target fails if any of them failed.
SIGNOFF_CONFIGS := signoff/dsel_lane_spare.toml signoff/dsel_xbar_spare.toml signoff/dsel_xbar_b_spare.toml \
  signoff/tarifa_dsel_stream.toml signoff/tarifa_dsel_b_stream.toml
# SIGNOFF_RUN_ARGS goes to every sign-off run: --record renews runs/signoff.csv from the run's
# figures (commit the file afterwards), --release applies the release bars. Sign-off refuses the
# two together, so a level's first rows come from a run of their own before a release run.
SIGNOFF_RUN_ARGS ?=

# Release 1.3 is signed off: the 1.0 layouts of both revisions are built, then the lane's ECO and
# each revision's 1.1 top on it, every level's 1.2 spare stage and each revision's 1.3 top. The
# partitions are release 1.2's. Their latency is compared with 1.1's and both revisions are timed
# flat before the tops are signed off. The 1.0, 1.1 and 1.2 configurations stay, so that each can
# still be signed off from the same build.
signoff:
	$(MAKE) layout
	$(MAKE) layout REVISION=b
	$(MAKE) eco-top
	$(MAKE) eco-top REVISION=b
	$(MAKE) spare-layout
	$(MAKE) stream-layout
	$(MAKE) spare-latency
	@failed=0; \
	$(MAKE) -k pre-signoff-flat-timing || failed=1; \
	for config in $(SIGNOFF_CONFIGS); do \
	  $(SIGNOFF) run $$config $(SIGNOFF_RUN_ARGS) || failed=1; \
	done; \
	$(MAKE) -k signoff-scripts SCRIPTS_RELEASE=1.3 || failed=1; \
	$(MAKE) -k signoff-scripts SCRIPTS_RELEASE=1.3 REVISION=b || failed=1; \
	$(MAKE) -k reset-check RESET_SOURCES=$(STREAM_SOURCES)/ || failed=1; \
	$(MAKE) -k stream-test-before || failed=1; \
	$(MAKE) -k spare-check spare-check-bad spare-floorplan-check || failed=1; \
	$(MAKE) -k spare-check spare-floorplan-check REVISION=b || failed=1; \
	$(MAKE) -k pin-compare pin-compare-bad spare-abstract-compare top-layout-compare || failed=1; \
	$(MAKE) -k top-layout-compare REVISION=b || failed=1; \
	exit $$failed

# FLAT TIMING BEFORE THE TOPS' SIGN-OFF
# Sign-off's own export and extraction of each level that make signoff signs off, in a folder of
# their own, give the flat timing of both revisions before the whole runs.
PRE_SIGNOFF_VIEWS := build/signoff-pre
PRE_SIGNOFF_RELEASE := 1.3
.PHONY: pre-signoff-flat-timing
pre-signoff-flat-timing:
	@mkdir -p $(PRE_SIGNOFF_VIEWS)
	@for config in $(SIGNOFF_CONFIGS); do \
	  name=$$(basename $$config .toml); \
	  $(SIGNOFF) run $$config --only parasitics --out $(PRE_SIGNOFF_VIEWS)/$$name > $(PRE_SIGNOFF_VIEWS)/$$name.log 2>&1 \
	    || { tail -5 $(PRE_SIGNOFF_VIEWS)/$$name.log; exit 1; }; \
	done
	@failed=0; \
	$(MAKE) flat-timing SCRIPTS_RELEASE=$(PRE_SIGNOFF_RELEASE) SCRIPTS_VIEWS=$(PRE_SIGNOFF_VIEWS) \
	  SCRIPTS_OUT=build/signoff-scripts/before_$(PRE_SIGNOFF_RELEASE)/revision_a || failed=1; \
	$(MAKE) flat-timing SCRIPTS_RELEASE=$(PRE_SIGNOFF_RELEASE) SCRIPTS_VIEWS=$(PRE_SIGNOFF_VIEWS) \
	  SCRIPTS_OUT=build/signoff-scripts/before_$(PRE_SIGNOFF_RELEASE)/revision_b REVISION=b || failed=1; \
	exit $$failed

# SIGN-OFF SCRIPTS
# Checks that lie between the levels, run after the sign-off command. Before routing, make
# placed-views and then signoff-scripts with SCRIPTS_RELEASE=1.0 SCRIPTS_STAGE=3_place
# SCRIPTS_VIEWS=$(PLACED_VIEWS) SCRIPTS_CLOCKS=ideal; ir-sum then fails, since only a sign-off run
# measures the drop.
# SCRIPTS_RELEASE=1.0, 1.1 or 1.2 checks those releases from the same build, and the placed levels
# have only 1.0.
SCRIPTS_RELEASE ?= 1.3
SCRIPTS_OUT ?= build/signoff-scripts/release_$(SCRIPTS_RELEASE)/revision_$(REVISION)
SCRIPTS_STAGE ?= 6_final
SCRIPTS_VIEWS ?= build/signoff
SCRIPTS_CLOCKS ?= propagated
PLACED_VIEWS := build/placed-views

.PHONY: signoff-scripts scan-shift flat-timing levels-summary ir-sum placed-views
signoff-scripts: scan-shift flat-timing levels-summary ir-sum

scan-shift:
	python3 scripts/scan_shift.py --revision $(REVISION) --release $(SCRIPTS_RELEASE) --stage $(SCRIPTS_STAGE) \
	  --out $(SCRIPTS_OUT)/scan_shift

# One session for each corner and mode. All four run before the target fails.
flat-timing:
	@mkdir -p $(SCRIPTS_OUT)
	@failed=0; for corner in SS FF; do for mode in func shift; do \
	  log=$(SCRIPTS_OUT)/flat_timing_$${corner}_$$mode.log; \
	  FLAT_CORNER=$$corner FLAT_MODE=$$mode FLAT_VIEWS=$(SCRIPTS_VIEWS) FLAT_CLOCKS=$(SCRIPTS_CLOCKS) FLAT_REVISION=$(REVISION) \
	    FLAT_RELEASE=$(SCRIPTS_RELEASE) sta -no_splash -threads 4 -exit scripts/flat_timing.tcl > $$log 2>&1 || failed=1; \
	  grep -E "flat timing|^Error" $$log; \
	done; done; exit $$failed

levels-summary:
	python3 scripts/levels_summary.py --revision $(REVISION) --release $(SCRIPTS_RELEASE) --stage $(SCRIPTS_STAGE)

ir-sum:
	python3 scripts/ir_sum.py --revision $(REVISION) --release $(SCRIPTS_RELEASE)

placed-views:
	@mkdir -p $(PLACED_VIEWS)
	@for level in $(LEVELS); do \
	  blocks=""; \
	  if [ $$level = tarifa_dsel ]; then blocks="$(foreach part,$(PARTITIONS),$(call RESULTS,$(part))/$(part).lef)"; fi; \
	  VIEW_DEF=$(call RESULTS,$$level)/3_place.def VIEW_BLOCK_LEFS="$$blocks" VIEW_OUT=$(PLACED_VIEWS)/$$level \
	    openroad -exit -no_init -no_splash scripts/placed_views.tcl > $(PLACED_VIEWS)/$$level.log 2>&1 \
	    || { tail -5 $(PLACED_VIEWS)/$$level.log; exit 1; }; \
	done

# RELEASE 1.1 SOURCES
# Release 1.1 is a functional ECO on the 1.0 layouts. rtl/, model/ and tb/ stay as released in
# 1.0, and the patches in eco/, taken in name order, are applied to a copy of them. The copy is
# made again only when a source or a patch changes in content.
ECO_SOURCES := build/eco/src
ECO_PATCHES := $(sort $(wildcard eco/*.patch))

.PHONY: eco-sources
eco-sources: $(ECO_SOURCES)/inputs.sha256

$(ECO_SOURCES)/inputs.sha256: FORCE
	@mkdir -p $(@D)
	@new=$@.new.$$$$; \
	sha256sum $(ECO_PATCHES) $(sort $(wildcard rtl/*.sv model/*.sv tb/*.sv tb/*.f)) > $$new; \
	if cmp -s $$new $@ && [ -d $(@D)/rtl ]; then rm $$new; exit 0; fi; \
	rm -rf $(@D)/rtl $(@D)/model $(@D)/tb; \
	cp -r rtl model tb $(@D)/; \
	for patch in $(ECO_PATCHES); do \
	  patch -s -p1 --batch --no-backup-if-mismatch -d $(@D) < $$patch || { echo "eco-sources: $$patch does not apply"; rm -f $$new; exit 1; }; \
	done; \
	mv $$new $@; echo "eco-sources: $(ECO_PATCHES) applied in $(@D)"

# RELEASE 1.1 LANE
# The functional ECO works on the rebuilt routed lane of 1.0 and writes the flow variant eco, so
# that the 1.0 lane's results and views, from which the 1.0 tops are built, are never rewritten.
# The target netlist is the routed lane's own with the score registers' fan-in cones taken from
# the patched synthesis. The ECO is done again only when one of its inputs changes in content.
ECO_LANE_BUILD := build/eco/lane
ECO_LANE_RESULTS := build/flow/dsel_lane/results/asap7/dsel_lane/eco
ECO_LANE_BASE := $(call RESULTS,dsel_lane)
ECO_LANE_REGISTERS := 'u_array.g_delay[[]4[]].delayed*' 'u_absolute.g_delay[[]5[]].delayed*' 'u_d2d.d2d_score*'
ECO_LANE_LEFS := $(ASAP7)/lef/asap7sc7p5t_28_R_1x_220121a.lef $(ASAP7)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $(ASAP7)/lef/asap7sc7p5t_28_SL_1x_220121a.lef $(ASAP7)/lef/fakeregfile_128x64.lef $(ASAP7)/lef/fakeregfile_32x46.lef
ECO_LANE_FROZEN := signoff/dsel_lane_eco_frozen.toml

# The ECO repairs its new cells to this much setup slack at the slow corner (ps). Aimed at 0, its
# first round ended 2 to 7 ps short in the flow's report of the routed lane.
ECO_SETUP_MARGIN := 20

# CI has built the routed lane before it starts the ECO, and leaves out the prerequisite, which
# would look at the lane's synthesis while the top's flow does.
ECO_LANE_PREREQUISITES ?= views-dsel_lane

.PHONY: eco-lane
eco-lane: $(ECO_LANE_PREREQUISITES) $(SYNTH_BUILD)/dsel_lane_eco/synth.v
	@mkdir -p $(ECO_LANE_BUILD) $(ECO_LANE_RESULTS)
	@echo "setup margin $(ECO_SETUP_MARGIN)" > $(ECO_LANE_BUILD)/inputs.sha256.new
	@sha256sum $(ECO_LANE_BASE)/6_final.def $(SYNTH_BUILD)/dsel_lane_eco/synth.v $(SYNTH_BUILD)/dsel_lane/synth.v \
	  flow/eco_cones.py flow/eco_lane.tcl flow/write_views.tcl $(ECO_NETLIST_TCL) flow/dsel_lane/config.mk flow/common.mk \
	  >> $(ECO_LANE_BUILD)/inputs.sha256.new
	@if cmp -s $(ECO_LANE_BUILD)/inputs.sha256.new $(ECO_LANE_BUILD)/inputs.sha256 \
	  && [ -f $(ECO_LANE_RESULTS)/dsel_lane_typical.latency_by_slew ]; then \
	  rm $(ECO_LANE_BUILD)/inputs.sha256.new; echo "eco-lane: up to date"; exit 0; fi; \
	set -e; rm -f $(ECO_LANE_BUILD)/inputs.sha256; \
	python3 flow/eco_cones.py --new $(SYNTH_BUILD)/dsel_lane_eco/synth.v --old $(ECO_LANE_BASE)/6_final.v \
	  --base $(SYNTH_BUILD)/dsel_lane/synth.v --lef $(ECO_LANE_LEFS) --registers $(ECO_LANE_REGISTERS) \
	  --target $(ECO_LANE_BUILD)/target.v --report $(ECO_LANE_BUILD)/cones.json --dead $(ECO_LANE_BUILD)/dead.txt; \
	cp $(ECO_LANE_BASE)/6_final.odb $(ECO_LANE_RESULTS)/6_eco_start.odb; \
	cp $(ECO_LANE_BASE)/6_final.sdc $(ECO_LANE_RESULTS)/6_eco_start.sdc; \
	$(call flow_make,dsel_lane) FLOW_VARIANT=eco RUN_SCRIPT=$(CURDIR)/flow/eco_lane.tcl RUN_LOG_NAME_STEM=6_eco \
	  ECO_TARGET_NETLIST=$(abspath $(ECO_LANE_BUILD)/target.v) ECO_DEAD_CELLS=$(abspath $(ECO_LANE_BUILD)/dead.txt) ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN) run > $(ECO_LANE_BUILD)/eco.log 2>&1 \
	  || { tail -20 $(ECO_LANE_BUILD)/eco.log; exit 1; }; \
	grep -E "FLW-095[35]" $(ECO_LANE_BUILD)/eco.log; \
	cp $(ECO_LANE_RESULTS)/6_1_fill.sdc $(ECO_LANE_RESULTS)/6_final.sdc; \
	$(call flow_make,dsel_lane) FLOW_VARIANT=eco do-6_report do-gds > $(ECO_LANE_BUILD)/finish.log 2>&1 \
	  || { tail -20 $(ECO_LANE_BUILD)/finish.log; exit 1; }; \
	for corner in slow fast typical; do \
	  $(call flow_make,dsel_lane) FLOW_VARIANT=eco FLOW_TARGET=run RUN_SCRIPT=$(CURDIR)/flow/write_views.tcl \
	    RUN_LOG_NAME_STEM=views_$$corner VIEW_CORNER=$$corner run > $(ECO_LANE_BUILD)/views_$$corner.log 2>&1 \
	    || { tail -20 $(ECO_LANE_BUILD)/views_$$corner.log; exit 1; }; \
	done; \
	python3 flow/eco_frozen.py --removed $(ECO_LANE_RESULTS)/6_eco_removed.txt --check $(ECO_LANE_FROZEN); \
	mv $(ECO_LANE_BUILD)/inputs.sha256.new $(ECO_LANE_BUILD)/inputs.sha256

# RELEASE 1.1 TOPS
# Each revision's top starts from its 1.0 layout and is timed again with the lane's ECO views, as
# the flow variant eco (revision A) or revision_b_eco. A miss that the new views cause is repaired
# on the routed top (flow/eco_top.tcl); the GDS is merged again with the lane's ECO layout.
ECO_TOP_VARIANT = $(if $(filter b,$(REVISION)),revision_b_eco,eco)
ECO_TOP_BASE = $(call RESULTS,tarifa_dsel)
ECO_TOP_RESULTS = build/flow/tarifa_dsel/results/asap7/tarifa_dsel/$(ECO_TOP_VARIANT)
ECO_TOP_BUILD = build/eco/top_$(REVISION)
eco_top_make = $(call flow_make,tarifa_dsel) REVISION=$(REVISION) LANE_VARIANT=eco FLOW_VARIANT=$(ECO_TOP_VARIANT)

.PHONY: eco-top
eco-top: eco-lane
	@mkdir -p $(ECO_TOP_BUILD) $(ECO_TOP_RESULTS)
	@sha256sum $(ECO_TOP_BASE)/6_final.def $(ECO_LANE_RESULTS)/6_final.def $(ECO_LANE_RESULTS)/dsel_lane_*.lib \
	  $(ECO_LANE_RESULTS)/dsel_lane.lef flow/eco_top.tcl flow/tarifa_dsel/config.mk flow/common.mk \
	  > $(ECO_TOP_BUILD)/inputs.sha256.new
	@if cmp -s $(ECO_TOP_BUILD)/inputs.sha256.new $(ECO_TOP_BUILD)/inputs.sha256 && [ -f $(ECO_TOP_RESULTS)/6_final.gds ]; then \
	  rm $(ECO_TOP_BUILD)/inputs.sha256.new; echo "eco-top: revision $(REVISION) up to date"; exit 0; fi; \
	set -e; rm -f $(ECO_TOP_BUILD)/inputs.sha256; \
	cp $(ECO_TOP_BASE)/6_final.odb $(ECO_TOP_RESULTS)/6_eco_start.odb; \
	cp $(ECO_TOP_BASE)/6_final.sdc $(ECO_TOP_RESULTS)/6_eco_start.sdc; \
	cp $(ECO_TOP_BASE)/6_final.spef $(ECO_TOP_RESULTS)/6_eco_start.spef; \
	$(eco_top_make) RUN_SCRIPT=$(CURDIR)/flow/eco_top.tcl RUN_LOG_NAME_STEM=6_eco run > $(ECO_TOP_BUILD)/eco.log 2>&1 \
	  || { tail -20 $(ECO_TOP_BUILD)/eco.log; exit 1; }; \
	grep -E "FLW-096[01]" $(ECO_TOP_BUILD)/eco.log; \
	cp $(ECO_TOP_RESULTS)/6_1_fill.sdc $(ECO_TOP_RESULTS)/6_final.sdc; \
	$(eco_top_make) do-6_report do-gds > $(ECO_TOP_BUILD)/finish.log 2>&1 \
	  || { tail -20 $(ECO_TOP_BUILD)/finish.log; exit 1; }; \
	mv $(ECO_TOP_BUILD)/inputs.sha256.new $(ECO_TOP_BUILD)/inputs.sha256

# The 1.1 top of a revision keeps its 1.0 layout exactly while no miss needs a top ECO. Sign-off
# cannot compare a layout with itself, so this compares the two DEFs and fails on any difference,
# after which the top's frozen table would take the 1.0 DEF as its start.
.PHONY: top-layout-compare
top-layout-compare:
	@cmp $(ECO_TOP_BASE)/6_final.def $(ECO_TOP_RESULTS)/6_final.def \
	  && echo "top-layout-compare: revision $(REVISION)'s 1.1 top has its 1.0 layout, DEF equal byte for byte" \
	  || { echo "top-layout-compare: revision $(REVISION)'s 1.1 top differs from its 1.0 layout"; exit 1; }

# RELEASE 1.1 LANE REVIEW
# Both read the layouts that eco-lane left and build nothing. The picture runs under -gui on the
# offscreen platform, because highlight groups are refused without the GUI. Keep -exit there, or
# a failing script leaves the GUI waiting instead of ending the target.
.PHONY: eco-layers eco-picture
eco-layers:
	python3 scripts/gds_layers_diff.py $(ECO_LANE_BASE)/6_final.gds $(ECO_LANE_RESULTS)/6_final.gds --top dsel_lane \
	  --tile 40 --threads 4 --output $(ECO_LANE_BUILD)/layers_diff.txt

eco-picture:
	PICTURE_LEFS="$(call LEVEL_LEFS,dsel_lane)" PICTURE_BASE_DEF=$(ECO_LANE_BASE)/6_final.def \
	  PICTURE_DEF=$(ECO_LANE_RESULTS)/6_final.def PICTURE_PNG=runs/dsel_lane_eco.png QT_QPA_PLATFORM=offscreen \
	  openroad -gui -exit -no_init -no_splash flow/eco_picture.tcl

# RELEASE 1.2 SPARES
# Each level's start layout is copied into the flow variant spare (revision_b_spare for revision
# B's crossbar and top) and never rewritten, so 1.0 and 1.1 still build from the same checkout.
# The groups are placed on the start layout, their tie nets routed in a scratch session and
# spliced into its DEF, and the spliced layout extracted, streamed and, for a partition, given its
# views. A stage is done again only when one of its inputs changes in content.
SPARE_VARIANT = $(if $(and $(filter b,$(REVISION)),$(filter $(REVISION_B_LEVELS),$(1))),revision_b_spare,spare)
SPARE_RESULTS = build/flow/$(1)/results/asap7/$(1)/$(call SPARE_VARIANT,$(1))
SPARE_BUILD = build/spare/$(call SPARE_VARIANT,$(1))_$(1)
SPARE_SCRIPTS := flow/spare_place.tcl flow/spare_route.tcl flow/spare_splice.py flow/spare_load.tcl flow/write_views.tcl \
  flow/floorplan_util.tcl flow/common.mk

# Start layouts: the lane's 1.1 ECO, the crossbars' 1.0 layouts and the tops' 1.1 layouts, or
# with SPARE_TOP_START=base the tops' 1.0 layouts, whose DEFs the 1.1 tops keep.
SPARE_TOP_START ?= eco
SPARE_START = $(if $(filter dsel_lane,$(1)),$(ECO_LANE_RESULTS),$(if $(filter tarifa_dsel,$(1)),$(if $(filter base,$(SPARE_TOP_START)),$(call RESULTS,$(1)),$(ECO_TOP_RESULTS)),$(call RESULTS,$(1))))

# GROUP GRID
# One group at the middle of each tile's logic, and more wherever a logic cell lies further from
# a group than the reach less 5 um. At the top, no group goes into the rows of the port registers
# within 10 um of one. The tie nets stay on M2 to M4, below the clock trunks: routed up to M6, they
# took 294 segments on M5 and M6 around the start wires, and the lane's mean clock latency rose by
# 0.6 ps at the slow corner.
SPARE_SETTINGS_dsel_lane := SPARE_REACH=25 SPARE_TILE="31.698 18.36" SPARE_EDGE_MARGIN=3
SPARE_SETTINGS_dsel_xbar := SPARE_REACH=25 SPARE_TILE="29.4084 25.7175" SPARE_EDGE_MARGIN=3
SPARE_SETTINGS_tarifa_dsel := SPARE_REACH=40 SPARE_TILE="479.808 180" SPARE_EDGE_MARGIN=1.5 SPARE_PORT_KEEPOUT=10 \
  SPARE_PORT_REGISTER_PORTS="pix_* ref_valid ref_line ref_data* res_*"
SPARE_SETTINGS := SPARE_REACH_MARGIN=5 SPARE_TILE_MIN_CELLS=40 SPARE_TOP_LAYER=M4

# The tops read the partitions' 1.2 views.
spare_make = $(call flow_make,$(1)) FLOW_VARIANT=$(call SPARE_VARIANT,$(1)) $(SPARE_SETTINGS) $(SPARE_SETTINGS_$(1)) \
  $(if $(filter tarifa_dsel,$(1)),LANE_VARIANT=spare XBAR_VARIANT=$(call SPARE_VARIANT,dsel_xbar))

# $(1) level, $(2) the inputs that the stage follows besides its start and scripts
define spare_stage
	@mkdir -p $(call SPARE_BUILD,$(1)) $(call SPARE_RESULTS,$(1))
	@echo '$(SPARE_SETTINGS) $(SPARE_SETTINGS_$(1))' > $(call SPARE_BUILD,$(1))/inputs.sha256.new
	@sha256sum $(call SPARE_START,$(1))/6_final.def $(call SPARE_START,$(1))/6_final.sdc $(SPARE_SCRIPTS) \
	  flow/$(1)/config.mk $(2) >> $(call SPARE_BUILD,$(1))/inputs.sha256.new
	@if cmp -s $(call SPARE_BUILD,$(1))/inputs.sha256.new $(call SPARE_BUILD,$(1))/inputs.sha256; then \
	  rm $(call SPARE_BUILD,$(1))/inputs.sha256.new; echo "spare stage: $(call SPARE_VARIANT,$(1)) $(1) up to date"; exit 0; fi; \
	set -e; rm -f $(call SPARE_BUILD,$(1))/inputs.sha256; \
	cp $(call SPARE_START,$(1))/6_final.odb $(call SPARE_RESULTS,$(1))/6_spare_start.odb; \
	cp $(call SPARE_START,$(1))/6_final.sdc $(call SPARE_RESULTS,$(1))/6_spare_start.sdc; \
	for step in place route; do \
	  $(call spare_make,$(1)) RUN_SCRIPT=$(CURDIR)/flow/spare_$$step.tcl RUN_LOG_NAME_STEM=6_spare_$$step run \
	    > $(call SPARE_BUILD,$(1))/$$step.log 2>&1 || { tail -20 $(call SPARE_BUILD,$(1))/$$step.log; exit 1; }; \
	  grep -E "FLW-09[78][0-9]" $(call SPARE_BUILD,$(1))/$$step.log || true; \
	done; \
	python3 flow/spare_splice.py $(call SPARE_RESULTS,$(1))/6_spare_placed.def $(call SPARE_RESULTS,$(1))/6_spare_scratch.def \
	  $(call SPARE_RESULTS,$(1))/6_spare_routed.def; \
	$(call spare_make,$(1)) RUN_SCRIPT=$(CURDIR)/flow/spare_load.tcl RUN_LOG_NAME_STEM=6_spare_load run \
	  > $(call SPARE_BUILD,$(1))/load.log 2>&1 || { tail -20 $(call SPARE_BUILD,$(1))/load.log; exit 1; }; \
	cp $(call SPARE_RESULTS,$(1))/6_1_fill.sdc $(call SPARE_RESULTS,$(1))/6_final.sdc; \
	$(call spare_make,$(1)) do-6_report do-gds > $(call SPARE_BUILD,$(1))/finish.log 2>&1 \
	  || { tail -20 $(call SPARE_BUILD,$(1))/finish.log; exit 1; }; \
	python3 flow/spare_splice.py $(call SPARE_RESULTS,$(1))/6_spare_placed.def $(call SPARE_RESULTS,$(1))/6_spare_scratch.def \
	  $(call SPARE_RESULTS,$(1))/6_spare_routed.def --check $(call SPARE_RESULTS,$(1))/6_final.def; \
	$(if $(filter $(PARTITIONS),$(1)),for corner in slow fast typical; do \
	  $(call spare_make,$(1)) FLOW_TARGET=run RUN_SCRIPT=$(CURDIR)/flow/write_views.tcl \
	    RUN_LOG_NAME_STEM=views_$$corner VIEW_CORNER=$$corner run > $(call SPARE_BUILD,$(1))/views_$$corner.log 2>&1 \
	    || { tail -20 $(call SPARE_BUILD,$(1))/views_$$corner.log; exit 1; }; \
	done;) \
	mv $(call SPARE_BUILD,$(1))/inputs.sha256.new $(call SPARE_BUILD,$(1))/inputs.sha256
endef

# CI has built each stage's start before and leaves out the prerequisites, which would look at
# layouts that another branch is building.
SPARE_LANE_PREREQUISITES ?= eco-lane
SPARE_XBAR_PREREQUISITES ?= views-dsel_xbar
SPARE_TOP_PREREQUISITES ?= eco-top spare-lane spare-xbar

.PHONY: spare-lane spare-xbar spare-top spare-layout spare-frozen
spare-lane: $(SPARE_LANE_PREREQUISITES)
	$(call spare_stage,dsel_lane)

spare-xbar: $(SPARE_XBAR_PREREQUISITES)
	$(call spare_stage,dsel_xbar)

spare-top: $(SPARE_TOP_PREREQUISITES)
	$(call spare_stage,tarifa_dsel,$(call SPARE_RESULTS,dsel_lane)/6_final.def $(call SPARE_RESULTS,dsel_lane)/dsel_lane_*.lib \
	  $(call SPARE_RESULTS,dsel_xbar)/6_final.def $(call SPARE_RESULTS,dsel_xbar)/dsel_xbar_*.lib)

spare-layout:
	$(MAKE) spare-top
	$(MAKE) spare-top REVISION=b

# The GDS layers that each 1.2 level of a revision changes against its start, the tops' merged
# partitions included. Builds nothing.
.PHONY: spare-layers
spare-layers:
	@mkdir -p build/spare
	@for level in $(REVISION_LEVELS); do \
	  python3 scripts/gds_layers_diff.py $$($(MAKE) -s spare-start-$$level)/6_final.gds \
	    build/flow/$$level/results/asap7/$$level/$$(basename $$($(MAKE) -s spare-variant-$$level))/6_final.gds --top $$level \
	    --tile 40 --threads 4 --output build/spare/layers_$$($(MAKE) -s spare-variant-$$level)_$$level.txt || exit 1; \
	done

.PHONY: $(foreach level,$(LEVELS),spare-start-$(level) spare-variant-$(level))
$(foreach level,$(LEVELS),spare-start-$(level)): spare-start-%:
	@echo $(call SPARE_START,$*)
$(foreach level,$(LEVELS),spare-variant-$(level)): spare-variant-%:
	@echo $(call SPARE_VARIANT,$*)

# Each 1.2 level with its groups marked, under -gui on the offscreen platform as eco-picture is.
.PHONY: spare-pictures
SPARE_PICTURE = runs/$(1)$(if $(filter revision_b_spare,$(call SPARE_VARIANT,$(1))),_b)_spare.png
spare-pictures:
	@for level in $(REVISION_LEVELS); do \
	  $(MAKE) -s spare-picture-$$level || exit 1; \
	done

$(foreach level,$(LEVELS),spare-picture-$(level)): spare-picture-%:
	PICTURE_LEFS="$(PLATFORM_LEFS) $(if $(filter tarifa_dsel,$*),$(foreach part,$(PARTITIONS),$(call SPARE_RESULTS,$(part))/$(part).lef))" \
	  PICTURE_DEF=$(call SPARE_RESULTS,$*)/6_final.def PICTURE_PNG=$(call SPARE_PICTURE,$*) QT_QPA_PLATFORM=offscreen \
	  openroad -gui -exit -no_init -no_splash flow/spare_picture.tcl

# The partitions' mean register clock latency in their 1.2 views against their 1.1 views, at each
# corner for an ideal edge and for each input slew, read before the tops are built on them.
SPARE_LATENCY_LEVELS := dsel_lane:$(ECO_LANE_RESULTS):$(call SPARE_RESULTS,dsel_lane) \
  dsel_xbar:$(call RESULTS,dsel_xbar):$(call SPARE_RESULTS,dsel_xbar) \
  dsel_xbar:build/flow/dsel_xbar/results/asap7/dsel_xbar/revision_b:build/flow/dsel_xbar/results/asap7/dsel_xbar/revision_b_spare
.PHONY: spare-latency
spare-latency:
	@printf '%-28s %-8s %8s %8s %8s %14s\n' "partition view" corner "1.1 ps" "1.2 ps" change "largest change"
	@for entry in $(SPARE_LATENCY_LEVELS); do \
	  level=$${entry%%:*}; rest=$${entry#*:}; before=$${rest%%:*}; after=$${rest#*:}; \
	  for corner in slow typical fast; do \
	    paste -d' ' $$before/$${level}_$$corner.latency_by_slew $$after/$${level}_$$corner.latency_by_slew | \
	      awk -v name="$$(basename $$after)/$$level" -v corner=$$corner \
	        '$$1 != $$3 { exit 2 } NR == 1 { ideal = $$2; spare = $$4 } { change = $$4 - $$2; if (change < 0) change = -change; \
	         if (change > most) most = change } END { printf "%-28s %-8s %8.1f %8.1f %+8.1f %11.1f ps\n", name, corner, ideal, spare, spare - ideal, most }' \
	      || { echo "spare-latency: $$level $$corner views have other slews"; exit 1; }; \
	  done; \
	done

# The sign-off command's frozen table on the 1.2 levels of a revision, as CI runs it. The goals
# wait for the whole runs, since the tops' goals include the testbench's figures.
SPARE_CONFIGS = $(if $(filter b,$(REVISION)),signoff/dsel_xbar_b_spare.toml signoff/tarifa_dsel_b_spare.toml,\
  signoff/dsel_lane_spare.toml signoff/dsel_xbar_spare.toml signoff/tarifa_dsel_spare.toml)
spare-frozen:
	@for config in $(SPARE_CONFIGS); do \
	  $(SIGNOFF) run $$config --only frozen,placement --out $(CI_OUT)/$$(basename $$config .toml).frozen || exit 1; \
	done

include handoff.mk
include spare_checks.mk
include stream.mk
