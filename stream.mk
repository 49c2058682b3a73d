# RELEASE 1.3 SOURCES
# Release 1.3 flags a swath marker word without pix_line as a stream error. Its sources are
# release 1.1's copy with the patches in eco/release_1_3 applied on top, in name order, so that
# rtl/, model/, tb/ and the 1.1 copy stay as they were and every earlier release still builds.
STREAM_SOURCES := build/stream/src
STREAM_PATCHES := $(sort $(wildcard eco/release_1_3/*.patch))

.PHONY: stream-sources
stream-sources: $(STREAM_SOURCES)/inputs.sha256

$(STREAM_SOURCES)/inputs.sha256: $(ECO_SOURCES)/inputs.sha256 FORCE
	@mkdir -p $(@D)
	@new=$@.new.$$$$; \
	{ cat $(ECO_SOURCES)/inputs.sha256; sha256sum $(STREAM_PATCHES); } > $$new; \
	if cmp -s $$new $@ && [ -d $(@D)/rtl ]; then rm $$new; exit 0; fi; \
	rm -rf $(@D)/rtl $(@D)/model $(@D)/tb; \
	cp -r $(ECO_SOURCES)/rtl $(ECO_SOURCES)/model $(ECO_SOURCES)/tb $(@D)/; \
	for patch in $(STREAM_PATCHES); do \
	  patch -s -p1 --batch --no-backup-if-mismatch -d $(@D) < $$patch || { echo "stream-sources: $$patch does not apply"; rm -f $$new; exit 1; }; \
	done; \
	mv $$new $@; echo "stream-sources: $(STREAM_PATCHES) applied in $(@D)"

# RELEASE 1.3 TOPS
# Each revision's 1.2 top is copied into the flow variant stream (revision_b_stream) and changed
# there in metal alone: the new term of the stream error register is built from spare cells of
# the group nearest its logic, the nets that gained or lost a pin are routed in a scratch session
# with every other wire held, and their wiring is written into the copy. No cell is added, moved
# or resized. The stage is done again only when one of its inputs changes in content.
STREAM_VARIANT = $(if $(filter b,$(REVISION)),revision_b_stream,stream)
STREAM_RESULTS = build/flow/tarifa_dsel/results/asap7/tarifa_dsel/$(STREAM_VARIANT)
STREAM_BUILD = build/stream/top_$(REVISION)
STREAM_START = $(call SPARE_RESULTS,tarifa_dsel)
STREAM_SCRIPTS := flow/stream_edit.tcl flow/stream_route.tcl flow/stream_load.tcl flow/stream_frozen.py flow/floorplan_util.tcl \
  flow/common.mk flow/tarifa_dsel/config.mk
stream_make = $(call flow_make,tarifa_dsel) REVISION=$(REVISION) FLOW_VARIANT=$(STREAM_VARIANT) LANE_VARIANT=spare \
  XBAR_VARIANT=$(call SPARE_VARIANT,dsel_xbar)

# The sign-off configuration's frozen table, generated from the stage's lists by flow/stream_frozen.py.
STREAM_FROZEN = signoff/tarifa_dsel$(if $(filter b,$(REVISION)),_b)_stream_frozen.toml

# CI has built the 1.2 top before and leaves out the prerequisite.
STREAM_TOP_PREREQUISITES ?= spare-top

.PHONY: stream-top stream-layout
stream-top: $(STREAM_TOP_PREREQUISITES)
	@mkdir -p $(STREAM_BUILD) $(STREAM_RESULTS)
	@sha256sum $(STREAM_START)/6_final.def $(STREAM_START)/6_final.spef $(STREAM_SCRIPTS) $(STREAM_FROZEN) \
	  constraints/tarifa_dsel.sdc $(call SPARE_RESULTS,dsel_lane)/6_final.def $(call SPARE_RESULTS,dsel_lane)/dsel_lane_*.lib \
	  $(call SPARE_RESULTS,dsel_lane)/dsel_lane_*.latency_by_slew $(call SPARE_RESULTS,dsel_xbar)/6_final.def \
	  $(call SPARE_RESULTS,dsel_xbar)/dsel_xbar_*.lib $(call SPARE_RESULTS,dsel_xbar)/dsel_xbar_*.latency_by_slew \
	  > $(STREAM_BUILD)/inputs.sha256.new
	@if cmp -s $(STREAM_BUILD)/inputs.sha256.new $(STREAM_BUILD)/inputs.sha256 && [ -f $(STREAM_RESULTS)/6_final.gds ]; then \
	  rm $(STREAM_BUILD)/inputs.sha256.new; echo "stream-top: revision $(REVISION) up to date"; exit 0; fi; \
	set -e; rm -f $(STREAM_BUILD)/inputs.sha256; \
	for kind in odb spef; do cp $(STREAM_START)/6_final.$$kind $(STREAM_RESULTS)/6_stream_start.$$kind; done; \
	for step in edit route load; do \
	  $(stream_make) RUN_SCRIPT=$(CURDIR)/flow/stream_$$step.tcl RUN_LOG_NAME_STEM=6_stream_$$step run \
	    > $(STREAM_BUILD)/$$step.log 2>&1 || { tail -20 $(STREAM_BUILD)/$$step.log; exit 1; }; \
	  grep -E "FLW-10[0-2][0-9]" $(STREAM_BUILD)/$$step.log || true; \
	done; \
	cp $(STREAM_RESULTS)/6_1_fill.sdc $(STREAM_RESULTS)/6_final.sdc; \
	$(stream_make) do-6_report do-gds > $(STREAM_BUILD)/finish.log 2>&1 \
	  || { tail -20 $(STREAM_BUILD)/finish.log; exit 1; }; \
	python3 flow/stream_frozen.py --results $(STREAM_RESULTS) --start $(STREAM_START)/6_final.def --check $(STREAM_FROZEN); \
	mv $(STREAM_BUILD)/inputs.sha256.new $(STREAM_BUILD)/inputs.sha256

# The patched synthesis, from which the tops' sign-off proves the ECO, comes first; it makes the
# patched sources that the sign-off bench reads.
stream-layout:
	$(MAKE) synth-tarifa_dsel_stream
	$(MAKE) stream-top
	$(MAKE) stream-top REVISION=b

# The sign-off command's frozen table on each revision's 1.3 top, as CI runs it.
STREAM_CONFIGS := signoff/tarifa_dsel_stream.toml signoff/tarifa_dsel_b_stream.toml
.PHONY: stream-frozen bench-stream
stream-frozen:
	@for config in $(STREAM_CONFIGS); do \
	  $(SIGNOFF) run $$config --only frozen,placement --out $(CI_OUT)/$$(basename $$config .toml).frozen || exit 1; \
	done

# The bench of release 1.3's top, on its patched copy of the sources.
bench-stream: stream-sources
	$(SIGNOFF) run signoff/tarifa_dsel_stream.toml --only lock,design,bench --out $(CI_OUT)/tarifa_dsel_stream.bench

# The ECO's cells and nets of a revision's 1.3 top, under -gui on the offscreen platform as
# spare-pictures is.
.PHONY: stream-picture
STREAM_PICTURE = runs/tarifa_dsel$(if $(filter b,$(REVISION)),_b)_stream.png
stream-picture:
	PICTURE_LEFS="$(PLATFORM_LEFS) $(foreach part,$(PARTITIONS),$(call SPARE_RESULTS,$(part))/$(part).lef)" \
	  PICTURE_DEF=$(STREAM_RESULTS)/6_final.def PICTURE_NETS=$(STREAM_RESULTS)/6_stream_nets.txt \
	  PICTURE_SPARES=$(STREAM_RESULTS)/6_stream_spares.txt PICTURE_PNG=$(STREAM_PICTURE) QT_QPA_PLATFORM=offscreen \
	  openroad -gui -exit -no_init -no_splash flow/stream_picture.tcl

# The GDS layers that a revision's 1.3 top changes against its 1.2 top, the merged partitions
# included. Builds nothing.
.PHONY: stream-layers
stream-layers:
	@mkdir -p build/stream
	python3 scripts/gds_layers_diff.py $(STREAM_START)/6_final.gds $(STREAM_RESULTS)/6_final.gds --top tarifa_dsel \
	  --tile 40 --threads 4 --output build/stream/layers_$(STREAM_VARIANT).txt
