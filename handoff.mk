# HAND-OFF
# Each level of a revision is gathered into build/handoff/REVISION/LEVEL from its layout results,
# and no layout is built. The partitions' abstracts and timing views come from their results. The
# top's own are written here, one corner a session, through the flow's run target.
HANDOFF_DIR ?= build/handoff$(if $(filter 1.2 1.3,$(HANDOFF_RELEASE)),/release_$(HANDOFF_RELEASE))
HANDOFF_CORES ?= 4
HANDOFF_CORNERS := slow typical fast
HANDOFF_MODES := func shift
HANDOFF_REVISIONS := revision_a revision_b

# Revision B re-implements the crossbar and the top, and keeps the lane of revision A. Its
# sessions get REVISION=b, with which the top's configuration loads the crossbar's revision B views.
REVISION_revision_a := a
REVISION_revision_b := b
VARIANT_revision_a := base
VARIANT_revision_b := revision_b
VARIANT_revision_b_dsel_lane := base

# Release 1.3 is handed off by default. HANDOFF_RELEASE=1.1 hands off the lane's ECO and each
# revision's top on it, with the crossbars of 1.0, and HANDOFF_RELEASE=1.0 or 1.2 those releases,
# from the same build.
HANDOFF_RELEASE ?= 1.3
ifeq ($(HANDOFF_RELEASE),1.1)
VARIANT_revision_a := eco
VARIANT_revision_a_dsel_xbar := base
VARIANT_revision_b := revision_b_eco
VARIANT_revision_b_dsel_xbar := revision_b
VARIANT_revision_b_dsel_lane := eco
HANDOFF_FLOW_ARGS := LANE_VARIANT=eco
endif

# HANDOFF_RELEASE=1.2 hands off every level with its spare groups, under build/handoff/release_1.2
# so that the hand-off of 1.1 stays beside it. The top's sessions read the partitions' 1.2 views.
ifeq ($(HANDOFF_RELEASE),1.2)
VARIANT_revision_a := spare
VARIANT_revision_b := revision_b_spare
VARIANT_revision_b_dsel_lane := spare
HANDOFF_FLOW_ARGS = LANE_VARIANT=spare XBAR_VARIANT=$(call handoff_variant,$(1),dsel_xbar)
endif

# HANDOFF_RELEASE=1.3 hands off the partitions of 1.2 and each revision's top after its metal-only
# ECO, under build/handoff/release_1.3.
ifeq ($(HANDOFF_RELEASE),1.3)
VARIANT_revision_a := spare
VARIANT_revision_a_tarifa_dsel := stream
VARIANT_revision_b := revision_b_spare
VARIANT_revision_b_tarifa_dsel := revision_b_stream
VARIANT_revision_b_dsel_lane := spare
HANDOFF_FLOW_ARGS = LANE_VARIANT=spare XBAR_VARIANT=$(call handoff_variant,$(1),dsel_xbar)
endif
handoff_variant = $(or $(VARIANT_$(1)_$(2)),$(VARIANT_$(1)))
handoff_results = $(FLOW_BUILD)/$(2)/results/asap7/$(2)/$(call handoff_variant,$(1),$(2))
handoff_out = $(HANDOFF_DIR)/$(1)/$(2)
handoff_top_lef = $(call handoff_out,$(1),tarifa_dsel)/tarifa_dsel.lef

# A recipe starts with the level's folders and two shell functions: fresh tells whether a file
# is newer than the layout, and take copies a result that is, unless the copy is newer still.
handoff_start = set -e; \
  level=$(2); results=$(call handoff_results,$(1),$(2)); out=$(call handoff_out,$(1),$(2)); \
  logs=$(HANDOFF_DIR)/logs/$(1); \
  test -f $$results/6_final.odb || { echo "$@: no $$results/6_final.odb, so $(2) has no layout to hand off"; exit 1; }; \
  mkdir -p $$out $$logs; \
  fresh() { [ -f "$$1" ] && [ "$$1" -nt $$results/6_final.odb ]; }; \
  take() { fresh "$$1" || { echo "$@: $$1 is missing or older than 6_final.odb"; exit 1; }; \
    [ "$$2" -nt "$$1" ] || cp "$$1" "$$2"; }

# One session of flow/handoff_views.tcl: revision, level, session name, the session's variables.
handoff_session = $(call flow_make,$(2)) REVISION=$(REVISION_$(1)) FLOW_VARIANT=$(call handoff_variant,$(1),$(2)) $(HANDOFF_FLOW_ARGS) \
  NUM_CORES=$(HANDOFF_CORES) RUN_SCRIPT=$(CURDIR)/flow/handoff_views.tcl RUN_LOG_NAME_STEM=handoff_$(3) \
  HANDOFF_OUT=$(abspath $(call handoff_out,$(1),$(2))) $(4) run > $$logs/$(2)_$(3).log 2>&1 \
  || { tail -20 $$logs/$(2)_$(3).log; echo "$@: the $(3) session of $(2) failed"; exit 1; }

# The top's views of the given corners, each written again only after a new layout. The slow
# session also writes the abstract.
handoff_top_views = for corner in $(2); do \
    if fresh $$out/$${level}_$$corner.lib && fresh $$out/$${level}_$$corner.latency \
      && { [ $$corner != slow ] || fresh $$out/$$level.lef; }; then continue; fi; \
    echo "$@: $$corner views of $$level"; \
    $(call handoff_session,$(1),tarifa_dsel,$$corner,VIEW_CORNER=$$corner); \
  done

# A partition's mean clock arrival is one figure for clk, and gets the clock's name here, as the
# top's file has one line a clock.
handoff_partition_views = take $$results/$$level.lef $$out/$$level.lef; \
  for corner in $(HANDOFF_CORNERS); do \
    take $$results/$${level}_$$corner.lib $$out/$${level}_$$corner.lib; \
    fresh $$results/$${level}_$$corner.latency \
      || { echo "$@: $$results/$${level}_$$corner.latency is missing or older than 6_final.odb"; exit 1; }; \
    printf 'clk %s\n' "$$(cat $$results/$${level}_$$corner.latency)" > $$out/$${level}_$$corner.latency; \
  done

HANDOFF_LEVEL_TARGETS := $(foreach revision,$(HANDOFF_REVISIONS),$(foreach level,$(LEVELS),handoff-$(revision)-$(level)))
HANDOFF_ABSTRACT_TARGETS := $(foreach revision,$(HANDOFF_REVISIONS),handoff-$(revision)-abstract)
.PHONY: handoff handoff-a handoff-b $(addprefix handoff-,$(HANDOFF_REVISIONS)) $(HANDOFF_LEVEL_TARGETS) \
  $(HANDOFF_ABSTRACT_TARGETS)

handoff: handoff-a handoff-b
handoff-a: handoff-revision_a
handoff-b: handoff-revision_b

$(HANDOFF_ABSTRACT_TARGETS): handoff-%-abstract:
	@$(call handoff_start,$*,tarifa_dsel); \
	$(call handoff_top_views,$*,slow)

$(foreach revision,$(HANDOFF_REVISIONS),handoff-$(revision)-tarifa_dsel): handoff-%-tarifa_dsel: handoff-%-abstract

# LEVELS
# The SPEF is one extraction, copied under each corner's name, because the kit's extraction rules
# hold one RC corner. The target fails if they ever hold more.
RCX_RULES_FILE := $(ASAP7)/rcx_patterns.rules
$(HANDOFF_LEVEL_TARGETS): HANDOFF_REVISION = $(word 2,$(subst -, ,$@))
$(HANDOFF_LEVEL_TARGETS): HANDOFF_LEVEL = $(word 3,$(subst -, ,$@))
$(HANDOFF_LEVEL_TARGETS):
	@$(call handoff_start,$(HANDOFF_REVISION),$(HANDOFF_LEVEL)); \
	echo "$@: $$results"; \
	take $$results/6_final.gds $$out/$$level.gds; \
	take $$results/6_final.v $$out/$$level.v; \
	rc_corners=$$(awk '$$1 == "DensityRate" { print $$2; exit }' $(RCX_RULES_FILE)); \
	[ "$$rc_corners" = 1 ] || { echo "$@: $(RCX_RULES_FILE) holds '$$rc_corners' RC corners, not one"; exit 1; }; \
	for corner in $(HANDOFF_CORNERS); do take $$results/6_final.spef $$out/$${level}_$$corner.spef; done; \
	$(if $(filter $(HANDOFF_LEVEL),$(PARTITIONS)),$(handoff_partition_views),$(call handoff_top_views,$(HANDOFF_REVISION),$(HANDOFF_CORNERS))); \
	for mode in $(HANDOFF_MODES); do \
	  sdc=$$out/$${level}_$$mode.sdc; \
	  if fresh $$sdc && [ $$sdc -nt constraints/$$level.sdc ]; then continue; fi; \
	  echo "$@: $$mode constraints of $$level"; \
	  $(call handoff_session,$(HANDOFF_REVISION),$(HANDOFF_LEVEL),$$mode,VIEW_CORNER=slow VIEW_MODE=$$mode); \
	done

# MANIFEST
# Every file of the revision with its size and hash, then what the files rest on.
TYPICAL_ONLY_MACROS := fakeregfile_128x64 fakeregfile_32x46 fakeram7_2048x39
handoff_empty :=
handoff_space := $(handoff_empty) $(handoff_empty)

$(addprefix handoff-,$(HANDOFF_REVISIONS)): handoff-%: $(foreach level,$(LEVELS),handoff-%-$(level))
	@set -e; root=$(HANDOFF_DIR)/$*; \
	{ echo "tarifa-dsel hand-off, $*"; \
	  echo; \
	  echo "Sources"; \
	  $(foreach level,$(LEVELS),echo "  $(level): $(call handoff_results,$*,$(level))";) \
	  echo; \
	  echo "Files (bytes, sha256, path)"; \
	  ( cd $$root && find . -type f ! -name MANIFEST.txt | sort | while read -r file; do \
	    printf '  %12s  %s  %s\n' "$$(stat -c %s $$file)" "$$(sha256sum < $$file | cut -d' ' -f1)" "$${file#./}"; \
	  done ); \
	  echo; \
	  echo "Estimates"; \
	  for level in $(LEVELS); do \
	    netlists=$$root/$$level/$$level.v; \
	    for other in $(LEVELS); do \
	      if [ $$other != $$level ] && grep -qE "^ *$$other " $$root/$$level/$$level.v; then \
	        netlists="$$netlists $$root/$$other/$$other.v"; \
	      fi; \
	    done; \
	    held=$$(cat $$netlists | grep -owE '$(subst $(handoff_space),|,$(TYPICAL_ONLY_MACROS))' | sort -u | tr '\n' ' '); \
	    if [ -n "$$held" ]; then \
	      echo "  ESTIMATE $$level: $${level}_slow.lib, $${level}_typical.lib, $${level}_fast.lib and all timing on" \
	        "$${level}_*.spef rest on the typical-only Liberty of $${held% }"; \
	    fi; \
	  done; \
	  echo; \
	  echo "Parasitics"; \
	  echo "  The kit's extraction rules hold one RC corner. Each level's LEVEL_slow.spef, LEVEL_typical.spef" \
	    "and LEVEL_fast.spef are the same extraction (the flow's 6_final.spef) under three names, not three" \
	    "extractions."; \
	  echo; \
	  echo "Views and constraints"; \
	  echo "  Each timing view is written in a session of its own corner, without drivers on the inputs." \
	    "LEVEL_CORNER.latency gives the mean clock arrival at the level's registers in ps, one line a clock." \
	    "LEVEL_func.sdc and LEVEL_shift.sdc are the level's constraints in each mode, with scan_en and" \
	    "test_mode held at 0 in func and at 1 in shift, written flat from a slow-corner session."; \
	} > $$root.manifest; \
	mv $$root.manifest $$root/MANIFEST.txt; \
	echo "$@: $$root/MANIFEST.txt"; \
	grep -E '^  ESTIMATE' $$root/MANIFEST.txt || true

# PIN COMPARISON
# Revision B's top pins against revision A's, from the top's abstracts of HANDOFF_RELEASE. When
# STRIP (um) is set, the strip that the two east edges give must equal it.
PIN_COMPARE_DIR := $(HANDOFF_DIR)/pin-compare
STRIP ?=

.PHONY: pin-compare pin-compare-bad
pin-compare: handoff-revision_a-abstract handoff-revision_b-abstract
	@mkdir -p $(PIN_COMPARE_DIR)
	@status=0; python3 scripts/compare_pins.py $(call handoff_top_lef,revision_a) $(call handoff_top_lef,revision_b) \
	  $(if $(STRIP),--strip $(STRIP)) > $(PIN_COMPARE_DIR)/report.txt || status=$$?; \
	cat $(PIN_COMPARE_DIR)/report.txt; exit $$status

# The comparison must fail on a copy of revision A's abstract in which one west pin lies a track
# (0.048 um on M4) further north.
PIN_COMPARE_BAD_PIN := pix_data[0]
pin-compare-bad: handoff-revision_a-abstract
	@mkdir -p $(PIN_COMPARE_DIR)
	@awk -v pin='$(PIN_COMPARE_BAD_PIN)' '$$1 == "PIN" { inside = ($$2 == pin) } inside && $$1 == "LAYER" { layer = $$2 } \
	  inside && layer == "M4" && $$1 == "RECT" && $$2 == 0 { $$3 += 0.048; $$5 += 0.048 } { print }' \
	  $(call handoff_top_lef,revision_a) > $(PIN_COMPARE_DIR)/moved_pin.lef
	@! cmp -s $(call handoff_top_lef,revision_a) $(PIN_COMPARE_DIR)/moved_pin.lef \
	  || { echo "pin-compare-bad: no west pin $(PIN_COMPARE_BAD_PIN) on M4 to move"; exit 1; }
	@status=0; python3 scripts/compare_pins.py $(call handoff_top_lef,revision_a) $(PIN_COMPARE_DIR)/moved_pin.lef \
	  > $(PIN_COMPARE_DIR)/moved_pin.txt || status=$$?; \
	cat $(PIN_COMPARE_DIR)/moved_pin.txt; \
	if [ $$status -eq 1 ] && grep -qF 'MISMATCH $(PIN_COMPARE_BAD_PIN):' $(PIN_COMPARE_DIR)/moved_pin.txt; then \
	  echo "pin-compare-bad: the comparison failed on the moved pin, as it must"; \
	else \
	  echo "pin-compare-bad: the comparison did not fail on the moved pin (exit $$status)"; exit 1; \
	fi

# The lane's abstract in release 1.1 against release 1.0's. The ECO changes no pin and no
# blockage, so the tops read the same abstract; sign-off's frozen table compares the pins too.
.PHONY: lane-pin-compare
lane-pin-compare:
	@cmp $(call RESULTS,dsel_lane)/dsel_lane.lef $(ECO_LANE_RESULTS)/dsel_lane.lef \
	  && echo "lane-pin-compare: the lane's abstract of release 1.1 equals release 1.0's" \
	  || { echo "lane-pin-compare: the lane's abstract of release 1.1 differs from release 1.0's"; exit 1; }

# The partitions' abstracts in release 1.2 against release 1.1's. The spare groups change no pin
# and no blockage, so the tops of 1.2 must read the same abstracts as those of 1.1. Any difference
# fails, and one of line order alone is named as such, since the pins may come out in another
# order from a database that was read from DEF.
handoff_lef = $(FLOW_BUILD)/$(1)/results/asap7/$(1)/$(2)/$(1).lef
spare_lef_compare = new=$(call handoff_lef,$(1),$(2)); old=$(call handoff_lef,$(1),$(3)); \
  if cmp $$new $$old; then \
    echo "spare-abstract-compare: $(1) $(2) of release 1.2 has the abstract of $(3) in release 1.1"; \
  elif [ -f $$new ] && [ -f $$old ] && [ "$$(sort $$new | sha256sum)" = "$$(sort $$old | sha256sum)" ]; then \
    echo "spare-abstract-compare: $(1) $(2) of release 1.2 has the lines of $(3)'s abstract in release 1.1, in another order"; failed=1; \
  else \
    echo "spare-abstract-compare: $(1) $(2) of release 1.2 differs in its abstract from $(3) in release 1.1"; failed=1; \
  fi

.PHONY: spare-abstract-compare
spare-abstract-compare:
	@failed=0; \
	$(call spare_lef_compare,dsel_lane,spare,eco); \
	$(call spare_lef_compare,dsel_xbar,spare,base); \
	$(call spare_lef_compare,dsel_xbar,revision_b_spare,revision_b); \
	exit $$failed
