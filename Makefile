LEVELS := dsel_lane dsel_xbar tarifa_dsel
PARTITIONS := dsel_lane dsel_xbar
SIGNOFF ?= signoff
CI_OUT := build/signoff-ci

include tools/tools.mk

RESULTS = build/flow/$(1)/results/asap7/$(1)/base
REPORTS = build/flow/$(1)/reports/asap7/$(1)/base
PLATFORM_LEFS := $(ASAP7)/lef/asap7_tech_1x_201209.lef $(ASAP7)/lef/asap7sc7p5t_28_R_1x_220121a.lef \
  $(ASAP7)/lef/asap7sc7p5t_28_L_1x_220121a.lef $(ASAP7)/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
  $(ASAP7)/lef/fakeregfile_128x64.lef $(ASAP7)/lef/fakeregfile_32x46.lef $(ASAP7)/lef/fakeram7_2048x39.lef
LEVEL_LEFS = $(PLATFORM_LEFS) $(if $(filter tarifa_dsel,$(1)),$(foreach part,$(PARTITIONS),$(call RESULTS,$(part))/$(part).lef))

.PHONY: ci bench mutants place early equivalence floorplan-check pictures signoff

# CONTINUOUS INTEGRATION
# The function checks and the layout run side by side, each on about half of the machine.
.PHONY: ci-function ci-layout
ci:
	$(MAKE) -j2 ci-function ci-layout

ci-function: bench mutants reset-check

ci-layout: place early equivalence floorplan-check

# FUNCTION
# The partitions are tested where they stand, by the top's testbench.
bench:
	@for level in $(LEVELS); do \
	  $(SIGNOFF) run signoff/$$level.toml --only lock,design,bench --out $(CI_OUT)/$$level.bench || exit 1; \
	done

mutants: bench
	@for level in $(LEVELS); do \
	  $(SIGNOFF) run signoff/$$level.toml --only mutants -j 6 --out $(CI_OUT)/$$level.mutants || exit 1; \
	done

# PLACEMENT
# The partitions go first, and the top is placed on their abstracts.
place: place-tarifa_dsel

place-tarifa_dsel: abstract-dsel_lane abstract-dsel_xbar

.PHONY: $(foreach level,$(LEVELS),place-$(level) report-$(level)) $(foreach part,$(PARTITIONS),abstract-$(part))
$(foreach level,$(LEVELS),place-$(level)):
	$(MAKE) flow-$(@:place-%=%) FLOW_TARGET=place
	$(MAKE) flow-$(@:place-%=%) FLOW_TARGET=run FLOW_ARGS=RUN_SCRIPT=$(CURDIR)/flow/report_place.tcl
	@grep -E "^(worst slack|tns)" $(call REPORTS,$(@:place-%=%))/3_place_timing.rpt

$(foreach part,$(PARTITIONS),abstract-$(part)): abstract-%: place-%
	$(MAKE) flow-$* FLOW_TARGET=run FLOW_ARGS=RUN_SCRIPT=$(CURDIR)/flow/write_abstract.tcl

# CONSTRAINTS AND TAPS ON THE PLACED LEVELS
early: place
	@for level in $(LEVELS); do \
	  $(SIGNOFF) run signoff/$$level.toml --early $$(pwd)/build/flow/$$level/results/asap7/$$level/base/3_place.def \
	    --out $(CI_OUT)/$$level.early || exit 1; \
	done

# EQUIVALENCE OF THE PLACED NETLISTS
equivalence: place
	@for level in $(LEVELS); do $(MAKE) equiv-$$level || exit 1; done

# FLOORPLAN AND SCAN TARGETS
floorplan-check: $(foreach level,$(LEVELS),floorplan-check-$(level))

.PHONY: $(foreach level,$(LEVELS),floorplan-check-$(level) picture-$(level))
$(foreach level,$(LEVELS),floorplan-check-$(level)): floorplan-check-%: place
	CHECK_LEFS="$(call LEVEL_LEFS,$*)" CHECK_DEF=$(call RESULTS,$*)/3_place.def CHECK_PENDING=signoff/pending \
	  openroad -exit -no_init scripts/check_floorplan.tcl

# LAYOUT PICTURES
pictures: $(foreach level,$(LEVELS),picture-$(level))

$(foreach level,$(LEVELS),picture-$(level)): picture-%:
	PICTURE_LEFS="$(call LEVEL_LEFS,$*)" PICTURE_DEF=$(call RESULTS,$*)/3_place.def \
	  PICTURE_PNG=runs/$*_placed.png QT_QPA_PLATFORM=offscreen openroad -exit -no_init flow/picture.tcl

# SIGN-OFF
signoff:
	@for level in $(LEVELS); do \
	  $(SIGNOFF) run signoff/$$level.toml || exit 1; \
	done
