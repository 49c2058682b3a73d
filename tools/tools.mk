# TOOLS
GATESYN ?= gatesyn
LAYPNR ?= $(shell command -v laypnr)
POPPY ?= poppy
EQCHECK ?= eqcheck

LEVELS := dsel_lane dsel_xbar tarifa_dsel
SYNTH_BUILD := build/synth
FLOW_BUILD := build/flow
FLOW_HOME ?= /opt/orfs/flow
ASAP7 := $(FLOW_HOME)/platforms/asap7
ASAP7_LIB := $(ASAP7)/lib/NLDM

# SOURCES
RTL_COMMON := rtl/dsel_pkg.sv rtl/dsel_clock_gate.sv rtl/dsel_sync.sv \
              rtl/dsel_ram_128x64.sv rtl/dsel_ram_32x46.sv rtl/dsel_ram_2048x39.sv
RTL_dsel_lane = $(RTL_COMMON) $(sort $(wildcard rtl/dsel_lane*.sv))
RTL_dsel_xbar = $(RTL_COMMON) $(sort $(wildcard rtl/dsel_xbar*.sv))
RTL_tarifa_dsel = $(RTL_COMMON) $(sort $(wildcard rtl/dsel_top_*.sv)) rtl/tarifa_dsel.sv
RESETS_dsel_lane := rst_n
RESETS_dsel_xbar := rst_n

# Release 1.1's lane is synthesized from the patched copy of the sources (make eco-sources) for
# its functional ECO, under a name of its own and with the lane's top and constraints.
SYNTH_LEVELS := $(LEVELS) dsel_lane_eco
RTL_dsel_lane_eco = $(addprefix build/eco/src/,$(RTL_dsel_lane))
RESETS_dsel_lane_eco := rst_n
TOP_dsel_lane_eco := dsel_lane
SOURCES_dsel_lane_eco := build/eco/src/inputs.sha256

# Release 1.3's top is synthesized from its own patched copy (make stream-sources), as the
# reference against which its metal-only ECO is proved.
SYNTH_LEVELS += tarifa_dsel_stream
RTL_tarifa_dsel_stream = $(addprefix build/stream/src/,$(RTL_tarifa_dsel))
TOP_tarifa_dsel_stream := tarifa_dsel
SOURCES_tarifa_dsel_stream := build/stream/src/inputs.sha256
synth_top = $(or $(TOP_$(1)),$(1))

# The top sees its partitions as black boxes, declared from their RTL ports alone.
BLACKBOXES_tarifa_dsel := dsel_lane dsel_xbar
BOXED_tarifa_dsel := rtl/dsel_lane.sv rtl/dsel_xbar.sv
BOXES_tarifa_dsel := $(SYNTH_BUILD)/tarifa_dsel/boxes.sv
BLACKBOXES_tarifa_dsel_stream := $(BLACKBOXES_tarifa_dsel)
BOXED_tarifa_dsel_stream := $(BOXED_tarifa_dsel)
BOXES_tarifa_dsel_stream := $(SYNTH_BUILD)/tarifa_dsel_stream/boxes.sv

# LIBRARIES
# Slow corner. The flops are LVT, and SLVT is taken only where a path needs it.
SYNTH_VT := LVT RVT SLVT
STDCELL_LIBS := $(foreach vt,$(SYNTH_VT), \
  $(ASAP7_LIB)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
  $(ASAP7_LIB)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
  $(ASAP7_LIB)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
  $(ASAP7_LIB)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
  $(ASAP7_LIB)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib)
MACRO_LIBS := $(ASAP7_LIB)/fakeregfile_128x64.lib $(ASAP7_LIB)/fakeregfile_32x46.lib \
              $(ASAP7_LIB)/fakeram7_2048x39.lib
SYNTH_LEFS := $(ASAP7)/lef/asap7_tech_1x_201209.lef \
              $(foreach tag,L R SL,$(ASAP7)/lef/asap7sc7p5t_28_$(tag)_1x_220121a.lef) \
              $(ASAP7)/lef/fakeregfile_128x64.lef $(ASAP7)/lef/fakeregfile_32x46.lef \
              $(ASAP7)/lef/fakeram7_2048x39.lef

# Flops only where a scan twin exists (DFFHQNx1 to x3 for SDFHx1 to x3), and only LVT ones.
# Scan flops come in at layout, the clock gates stay the instantiated ICGx1, and the platform's
# bars on its smallest cells stay too. The layout flow gets the same list.
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* \
            ICGx2* ICGx3* ICGx4* ICGx5* ICGx6* ICGx8* ICGx1_ASAP7_75t_L ICGx1_ASAP7_75t_SL \
            DFFHQx4* DFFLQ* DFFASR* DHL* DLL* \
            DFFHQNx*_ASAP7_75t_R DFFHQNx*_ASAP7_75t_SL

.PHONY: FORCE
FORCE:

# LINT
# Lint knows no library, so the clock gate cell is declared by its pins and taken as a black box.
$(SYNTH_BUILD)/lint/cells.sv:
	@mkdir -p $(@D)
	@printf '%s\n' 'module ICGx1_ASAP7_75t_R (input CLK, input ENA, input SE, output GCLK);' 'endmodule' > $@

lint_command = $(GATESYN) lint --top $(call synth_top,$(1)) --rules chip --empty-blackboxes \
  --ours $(SYNTH_BUILD)/lint/cells.sv $(foreach box,$(BOXES_$(1)),--ours $(box)) \
  $(foreach model,$(wildcard macros/*.sv),--ours $(model)) \
  $(foreach box,$(BLACKBOXES_$(1)),--blackbox $(box)) $(RTL_$(1))

# SYNTHESIS
# A stamp holds the hash of every input and setting. It is rewritten only when that hash changes,
# so synthesis follows content, not dates.
define synth_rules
$(SYNTH_BUILD)/$(1)/boxes.sv: FORCE
	@mkdir -p $$(@D)
	@$(GATESYN) ports $(foreach box,$(BLACKBOXES_$(1)),--top $(box)) -o $$(@D)/ports.json \
	  rtl/dsel_pkg.sv $(BOXED_$(1)) > $$(@D)/ports.log 2>&1 || { cat $$(@D)/ports.log; exit 1; }
	@python3 tools/port_stub.py $$(@D)/ports.json $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi

$(SYNTH_BUILD)/$(1)/inputs.sha256: FORCE $(BOXES_$(1)) $(SOURCES_$(1))
	@mkdir -p $$(@D)
	@{ $(GATESYN) --version; \
	   echo "$$(STDCELL_LIBS) | $$(MACRO_LIBS) | $$(DONT_USE) | $(BLACKBOXES_$(1)) | $(RESETS_$(1))"; \
	   sha256sum tools/synth.tcl constraints/$(call synth_top,$(1)).sdc /opt/signoff/sdc.tcl $$(RTL_$(1)) $(BOXES_$(1)) \
	     $$(STDCELL_LIBS) $$(MACRO_LIBS) $$(SYNTH_LEFS) $(ASAP7)/setRC.tcl; } > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi

$(SYNTH_BUILD)/$(1)/synth.v: $(SYNTH_BUILD)/$(1)/inputs.sha256 $(SYNTH_BUILD)/lint/cells.sv
	@echo "lint of $(1)"
	@$$(call lint_command,$(1)) > $(SYNTH_BUILD)/$(1)/lint.log 2>&1 \
	  || { cat $(SYNTH_BUILD)/$(1)/lint.log; exit 1; }
	@echo "synthesis of $(1), log in $(SYNTH_BUILD)/$(1)/synth.log"
	@rm -rf $(SYNTH_BUILD)/$(1)/stages
	@SYNTH_TOP=$(call synth_top,$(1)) \
	SYNTH_OUT=$(SYNTH_BUILD)/$(1) \
	SYNTH_RTL="$$(RTL_$(1)) $(BOXES_$(1))" \
	SYNTH_BLACKBOXES="$(BLACKBOXES_$(1))" \
	SYNTH_RESETS="$(RESETS_$(1))" \
	SYNTH_SDC=constraints/$(call synth_top,$(1)).sdc \
	SYNTH_LIBS="$$(STDCELL_LIBS)" \
	SYNTH_MACRO_LIBS="$$(MACRO_LIBS)" \
	SYNTH_LEFS="$$(SYNTH_LEFS)" \
	SYNTH_WIRE_RC=$(ASAP7)/setRC.tcl \
	SYNTH_DONT_USE="$$(DONT_USE)" \
	$(GATESYN) tools/synth.tcl > $(SYNTH_BUILD)/$(1)/synth.log 2>&1 \
	  || { tail -20 $(SYNTH_BUILD)/$(1)/synth.log; rm -f $$@; exit 1; }
	@cat $(SYNTH_BUILD)/$(1)/counts.txt

.PHONY: synth-$(1) lint-$(1)
synth-$(1): $(SYNTH_BUILD)/$(1)/synth.v

lint-$(1): $(SYNTH_BUILD)/lint/cells.sv $(BOXES_$(1))
	$$(call lint_command,$(1))
endef
$(foreach level,$(SYNTH_LEVELS),$(eval $(call synth_rules,$(level))))

# LAYOUT
# The netlist goes in as the flow's synthesis result. A new netlist or SDC removes 1_synth.odb, so
# every later stage is redone, and -o keeps make from synthesizing again. The platform overrides
# DONT_USE_CELLS unless it comes from the command line. The flow's own rules run one at a time:
# under parallel jobs it looks for the floorplan's SDC before the step that writes it.
FLOW_TARGET ?= finish
FLOW_ARGS ?=
FLOW_DONT_USE ?= $(DONT_USE)
flow_make = $(MAKE) --no-print-directory -j1 -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(abspath flow/$(1)/config.mk) WORK_HOME=$(abspath $(FLOW_BUILD)/$(1)) \
  OPENROAD_EXE=$(LAYPNR) SYNTH_NETLIST_FILES=$(abspath $(SYNTH_BUILD)/$(1)/synth.v) \
  ASAP7_USE_VT="$(SYNTH_VT)" DONT_USE_CELLS="$(FLOW_DONT_USE)" $(FLOW_ARGS)

# The top's nets into and over the partitions keep their drivers (noise.tcl).
flow-tarifa_dsel: export LAYOUT_TOOL_TCL := $(abspath tools/noise.tcl)

# The lane's functional ECO changes the routed layout to its target netlist (eco_netlist.tcl).
ECO_NETLIST_TCL := tools/eco_netlist.tcl
eco-lane: export ECO_NETLIST_TCL := $(abspath tools/eco_netlist.tcl)

define flow_rules
.PHONY: flow-$(1)
flow-$(1): $(SYNTH_BUILD)/$(1)/synth.v
	@test -x "$(LAYPNR)" || { echo "flow-$(1): laypnr not found"; exit 1; }
	@results=$$$$($(call flow_make,$(1)) print-RESULTS_DIR | sed -n 's/^RESULTS_DIR: //p'); \
	sdc=$$$$($(call flow_make,$(1)) print-SDC_FILE | sed -n 's/^SDC_FILE: //p'); \
	test -n "$$$$results" -a -n "$$$$sdc" || { echo "flow-$(1): no RESULTS_DIR or SDC_FILE from flow/$(1)/config.mk"; exit 1; }; \
	mkdir -p $$$$results; \
	if ! cmp -s $(SYNTH_BUILD)/$(1)/synth.v $$$$results/1_2_yosys.v || ! cmp -s $$$$sdc $$$$results/1_2_yosys.sdc; then \
	  cp $(SYNTH_BUILD)/$(1)/synth.v $$$$results/1_2_yosys.v; \
	  cp $$$$sdc $$$$results/1_2_yosys.sdc; \
	  rm -f $$$$results/1_synth.odb; \
	fi; \
	$(call flow_make,$(1)) -o $$$$results/1_2_yosys.v -o $$$$results/1_2_yosys.sdc $(FLOW_TARGET)
endef
$(foreach level,$(LEVELS),$(eval $(call flow_rules,$(level))))

# EQUIVALENCE
# The last netlist of the level's flow against the RTL, with scan_en and test_mode held at 0 and
# the scan outputs taken off both sides. The checker refuses paths through links and inputs in its
# working folder, so it runs in the real folder behind build/, with the inputs one folder below.
EQCHECK_WALL ?= 3600
EQCHECK_ODB ?=
CLOCKS_dsel_lane := clk
CLOCKS_dsel_xbar := clk
CLOCKS_tarifa_dsel := clk host_clk
yaml_empty :=
yaml_space := $(yaml_empty) $(yaml_empty)
yaml_comma := ,
yaml_list = [$(subst $(yaml_space),$(yaml_comma)$(yaml_space),$(strip $(1)))]

define eqcheck_rules
.PHONY: equiv-$(1)
equiv-$(1): $(BOXES_$(1))
	@test -x "$(LAYPNR)" || { echo "equiv-$(1): laypnr not found"; exit 1; }
	@mkdir -p $(SYNTH_BUILD)/$(1)/eqcheck
	@set -e; \
	check=$$$$(cd $(SYNTH_BUILD)/$(1)/eqcheck && pwd -P); \
	rm -rf $$$$check/inputs $$$$check/*.log $$$$check/job.yaml $$$$check/report.json; \
	mkdir -p $$$$check/inputs; \
	odb="$(or $(EQCHECK_ODB),$(EQCHECK_ODB_$(1)))"; \
	if [ -z "$$$$odb" ]; then \
	  results=$$$$($(call flow_make,$(1)) print-RESULTS_DIR | sed -n 's/^RESULTS_DIR: //p'); \
	  odb=$$$$(ls -t $$$$results/*.odb 2>/dev/null | head -1); \
	fi; \
	test -n "$$$$odb" || { echo "equiv-$(1): no layout database of the flow"; exit 1; }; \
	echo "equiv-$(1): netlist of $$$$odb"; \
	NETLIST_ODB=$$$$odb NETLIST_OUT=$$$$check/inputs/final.v \
	  $(LAYPNR) -exit tools/final_netlist.tcl > $$$$check/final_netlist.log 2>&1 \
	  || { tail -20 $$$$check/final_netlist.log; exit 1; }; \
	cp -r $(SYNTH_BUILD)/$(1)/stages $$$$check/inputs/stages; \
	echo "equiv-$(1): reference from the RTL"; \
	$(GATESYN) ref --top $(call synth_top,$(1)) $$(foreach lib,$$(STDCELL_LIBS) $$(MACRO_LIBS),--lib $$(lib)) \
	  $(foreach box,$(BLACKBOXES_$(1)),--blackbox $(box)) \
	  --remove-port scan_out --findings $$$$check/inputs/ref.findings \
	  -o $$$$check/inputs/ref.v $$(RTL_$(1)) $(BOXES_$(1)) > $$$$check/ref.log 2>&1 \
	  || { tail -20 $$$$check/ref.log; exit 1; }; \
	{ echo "input_paths:"; \
	  echo "  - ['inputs/ref.v', 'inputs/ref.v.boxes']"; \
	  echo "  - ['inputs/final.v', 'inputs/ref.v.boxes']"; \
	  echo "verilog_design1_top: '$(call synth_top,$(1))'"; \
	  echo "verilog_design2_top: '$(call synth_top,$(1))'"; \
	  echo "liberty_files: $$(call yaml_list,$$(STDCELL_LIBS) $$(MACRO_LIBS))"; \
	  echo "mode: replace"; \
	  echo "golden_x: free"; \
	  echo "coarse_cells: true"; \
	  echo "clock: $$(call yaml_list,$(CLOCKS_$(1)))"; \
	  echo "constants: {scan_en: 0, test_mode: 0}"; \
	  echo "hints: ['inputs/stages']"; \
	  echo "ignored_cells: [TAPCELL*, FILLER*, DECAP*]"; \
	  $(if $(filter-out clk,$(CLOCKS_$(1))),echo "control_rule: off";) \
	  echo "budget_wall_s: $(EQCHECK_WALL)"; \
	  echo "threads: 4"; \
	  echo "report_json: report.json"; \
	  echo "log_file: eqcheck.log"; } > $$$$check/job.yaml; \
	cd $$$$check && $(EQCHECK) --config job.yaml
endef
# The lane's ECO is proved from its own layout, against the patched RTL.
CLOCKS_dsel_lane_eco := clk
EQCHECK_ODB_dsel_lane_eco := build/flow/dsel_lane/results/asap7/dsel_lane/eco/6_final.odb
$(foreach level,$(LEVELS) dsel_lane_eco,$(eval $(call eqcheck_rules,$(level))))

# TOOL CHECK
# CI stops here, before any long step, when a tool of the flow is not installed.
.PHONY: tools-check
tools-check:
	@for tool in $(GATESYN) $(POPPY) $(EQCHECK) laypnr signoff openroad yosys verilator klayout; do \
	  command -v $$tool >/dev/null 2>&1 || { echo "tools-check: $$tool not found"; exit 1; }; \
	done
	@echo "tools-check: every tool found"

# FOUR-STATE RESET CHECK
# The reset bench starts with every register and memory unknown and fails on an unknown control
# output after the resets. The clock gate cell comes from the kit's models, run without timing.
RESET_BUILD ?= build/reset
# RESET_SOURCES=build/eco/src/ checks release 1.1's copy of the sources.
RESET_SOURCES ?=
RESET_FILES = $(addprefix $(RESET_SOURCES),$(RTL_COMMON) $(filter-out $(RTL_COMMON),$(RTL_dsel_lane) $(RTL_dsel_xbar) $(RTL_tarifa_dsel))) \
  $(wildcard macros/*.sv) $(ASAP7)/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v $(RESET_SOURCES)tb/tarifa_dsel_reset_tb.sv

.PHONY: reset-check
reset-check:
	@mkdir -p $(RESET_BUILD)
	@printf '%s\n' $(RESET_FILES) > $(RESET_BUILD)/files.f
	@$(POPPY) sim -f $(RESET_BUILD)/files.f --top tarifa_dsel_reset_tb --seed 1 -nospecify \
	  > $(RESET_BUILD)/sim.log 2>&1 || { tail -20 $(RESET_BUILD)/sim.log; exit 1; }
	@grep -q '^BENCH PASS' $(RESET_BUILD)/sim.log || { tail -20 $(RESET_BUILD)/sim.log; exit 1; }
	@echo "reset-check: no control output unknown after reset"

# TESTBENCH IN THE SIMULATOR
# Every run of design.json's bench, in four states, beside the sign-off command's own runs.
BENCH_BUILD ?= build/bench-sim

.PHONY: bench-sim
bench-sim:
	@mkdir -p $(BENCH_BUILD)
	@python3 -c "import json; d = json.load(open('design.json')); \
	  print('\n'.join(d['files'] + ['$(ASAP7)/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v'] + d['bench']['files']))" \
	  > $(BENCH_BUILD)/files.f
	@printf '%s\n' $(wildcard macros/*.sv) >> $(BENCH_BUILD)/files.f
	@python3 -c "import json; print('\n'.join(json.load(open('design.json'))['bench']['plusargs']))" \
	  > $(BENCH_BUILD)/plusargs.txt
	@failed=0; run=0; while read -r args; do \
	  run=$$((run + 1)); \
	  $(POPPY) sim -f $(BENCH_BUILD)/files.f --top tarifa_dsel_tb --seed $$run -nospecify $$args +period_ns=0.7407 \
	    > $(BENCH_BUILD)/run$$run.log 2>&1 || failed=1; \
	  last=$$(grep '^BENCH' $(BENCH_BUILD)/run$$run.log | tail -1); \
	  echo "bench-sim: $$args: $${last:-no verdict}"; \
	  [ "$$last" = "BENCH PASS" ] || failed=1; \
	done < $(BENCH_BUILD)/plusargs.txt; exit $$failed

# RELEASE 1.3 TEST BEFORE THE MEND
# Release 1.3's test of a swath marker word without pix_line, run on the RTL that releases 1.1 and
# 1.2 share, with release 1.3's model and testbench. The test must fail there.
STREAM_BEFORE_BUILD ?= build/stream/test_before
.PHONY: stream-test-before
stream-test-before: stream-sources
	@mkdir -p $(STREAM_BEFORE_BUILD)
	@python3 -c "import json; d = json.load(open('designs/tarifa_dsel_stream.json')); \
	  print('\n'.join([f.replace('build/stream/src/rtl/', 'build/eco/src/rtl/') for f in d['files']] \
	  + ['$(ASAP7)/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v'] + d['bench']['files']))" > $(STREAM_BEFORE_BUILD)/files.f
	@printf '%s\n' $(wildcard macros/*.sv) >> $(STREAM_BEFORE_BUILD)/files.f
	@status=0; $(POPPY) sim -f $(STREAM_BEFORE_BUILD)/files.f --top tarifa_dsel_tb --seed 1 -nospecify +test=marker_line +seed=13 \
	  +period_ns=0.7407 > $(STREAM_BEFORE_BUILD)/sim.log 2>&1 || status=$$?; \
	grep -E '^ERROR|^BENCH' $(STREAM_BEFORE_BUILD)/sim.log; \
	if [ $$status -ne 0 ] && grep -q '^BENCH FAIL' $(STREAM_BEFORE_BUILD)/sim.log \
	  && grep -q 'without pix_line, stream not set' $(STREAM_BEFORE_BUILD)/sim.log; then \
	  echo "stream-test-before: the test fails on the RTL of releases 1.1 and 1.2, as it must"; \
	else \
	  echo "stream-test-before: the test did not fail on the RTL of releases 1.1 and 1.2 (exit $$status)"; exit 1; \
	fi
