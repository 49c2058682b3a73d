# SPARE CELLS
# Release 1.2's spare groups are checked on each level's final layout (the flow variant spare, or
# revision_b_spare for revision B's crossbar and top). REVISION picks the revision, and revision B
# is checked with revision A's lane. Reports go to build/spare-check/revision_REVISION.
SPARE_CHECK_DIR ?= build/spare-check
SPARE_CHECK_OUT = $(SPARE_CHECK_DIR)/revision_$(REVISION)
spare_check_lefs = $(if $(filter tarifa_dsel,$(1)),--lef $(foreach part,$(PARTITIONS),$(call SPARE_RESULTS,$(part))/$(part).lef))

# Every level is checked before the target fails.
spare_check_level = python3 scripts/check_spares.py $(call SPARE_RESULTS,$(1))/6_final.def $(call spare_check_lefs,$(1)) \
  > $(SPARE_CHECK_OUT)/$(1).txt || failed=1; \
  cat $(SPARE_CHECK_OUT)/$(1).txt

.PHONY: spare-check spare-check-bad spare-floorplan-check
spare-check:
	@mkdir -p $(SPARE_CHECK_OUT)
	@failed=0; \
	$(foreach level,$(LEVELS),$(call spare_check_level,$(level));) \
	exit $$failed

# BAD INPUTS
# The check must fail on two copies of the lane's 1.2 layout: one without the group that the
# others cover worst (the check's most needed group, or SPARE_BAD_GROUP), which leaves logic cells
# beyond the reach, and one without any spare. The layout itself must pass first, or the failures
# would prove nothing.
SPARE_BAD_SOURCE ?= $(call SPARE_RESULTS,dsel_lane)/6_final.def
SPARE_BAD_GROUP ?=
SPARE_BAD_DIR = $(SPARE_CHECK_DIR)/bad

# $(1) copy, $(2) the FAIL line's key
spare_bad_case = status=0; python3 scripts/check_spares.py $(SPARE_BAD_DIR)/$(1).def > $(SPARE_BAD_DIR)/$(1).txt || status=$$?; \
  grep -E '^FAIL|^check_spares' $(SPARE_BAD_DIR)/$(1).txt; \
  if [ $$status -eq 1 ] && grep -q '^FAIL $(2):' $(SPARE_BAD_DIR)/$(1).txt; then \
    echo "spare-check-bad: the check failed on $(1).def with FAIL $(2), as it must"; \
  else \
    echo "spare-check-bad: the check did not fail on $(1).def with FAIL $(2) (exit $$status)"; failed=1; \
  fi

spare-check-bad:
	@mkdir -p $(SPARE_BAD_DIR)
	@python3 scripts/check_spares.py $(SPARE_BAD_SOURCE) > $(SPARE_BAD_DIR)/source.txt \
	  || { cat $(SPARE_BAD_DIR)/source.txt; echo "spare-check-bad: $(SPARE_BAD_SOURCE) fails the check itself"; exit 1; }
	@group=$(or $(SPARE_BAD_GROUP),$$(sed -n 's/^most needed group: g\([0-9]*\),.*/\1/p' $(SPARE_BAD_DIR)/source.txt)); \
	python3 scripts/strip_spares.py $(SPARE_BAD_SOURCE) $(SPARE_BAD_DIR)/group_removed.def --group "$$group"
	@python3 scripts/strip_spares.py $(SPARE_BAD_SOURCE) $(SPARE_BAD_DIR)/no_spares.def --all
	@failed=0; \
	$(call spare_bad_case,group_removed,reach); \
	$(call spare_bad_case,no_spares,spares); \
	exit $$failed

# FLOORPLAN AND SCAN ON RELEASE 1.2
# The spare stage works on the routed layouts, so its variants hold no placed DEF, and the
# floorplan check reads the final one (CHECK_STAGE=final).
spare-floorplan-check:
	@failed=0; \
	$(foreach level,$(REVISION_LEVELS),$(call CHECK_SETTINGS,$(level)) CHECK_STAGE=final \
	  CHECK_LEFS="$(PLATFORM_LEFS) $(if $(filter tarifa_dsel,$(level)),$(foreach part,$(PARTITIONS),$(call SPARE_RESULTS,$(part))/$(part).lef))" \
	  CHECK_DEF=$(call SPARE_RESULTS,$(level))/6_final.def CHECK_PENDING=signoff/pending \
	  openroad -exit -no_init scripts/check_floorplan.tcl || failed=1;) \
	exit $$failed
