# Packer build

FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME

VARIANT    ?= base
BUILD      := build/hwp/$(VARIANT)
RTL_FILES  := $(shell python3 scripts/design_files.py rtl)
BENCH_FILES := $(shell python3 scripts/design_files.py bench)
VT_LIST    ?= LVT RVT
SIGNOFF    ?= signoff

include tools/tools.mk
include tools/flow.mk

.PHONY: all test ci lint bench lanes synth early floorplan place cts grt route final check-route check-layout check-floorplan picture layout-picture ir ir-cts skew views signoff clean FORCE

all: synth

# Stamps follow the content of a stage's inputs, not their dates, so a fresh
# checkout over an old build folder redoes only the stages whose inputs changed.
stamp = @mkdir -p $(@D); cat $(filter-out FORCE,$^) | sha256sum > $@.new; cmp -s $@.new $@ || mv $@.new $@; rm -f $@.new

# tests that CI runs
test: ci

ci:
	bash scripts/ci.sh

lint:
	verilator --lint-only -Wall -Wno-UNUSEDPARAM -Wno-DECLFILENAME --top-module hwp \
	  $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v \
	  tb/macros/fakeregfile_128x64.sv tb/macros/fakeram7_64x256.sv $(RTL_FILES)

bench:
	$(SIGNOFF) run signoff/hwp.toml --only lock,design,bench,mutants,coverage

# lanes on lines of their own, started 0 to 17 cycles apart, at each lane
# count that the requirements accept. The sign-off runs keep the design's
# default lane count, so this build sets it with HWP_LANES.
LANE_COUNTS ?= 2 3 4
LANES_WORK  := build/lanes

.PHONY: lanes
lanes:
	@mkdir -p $(LANES_WORK)
	@printf '%s\n' $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v \
	  tb/macros/fakeregfile_128x64.sv tb/macros/fakeram7_64x256.sv $(RTL_FILES) $(BENCH_FILES) > $(LANES_WORK)/files.f
	@status=0; for lanes in $(LANE_COUNTS); do \
	  log=$(LANES_WORK)/staggered_$$lanes.log; \
	  echo "lanes: $$lanes lanes, log $$log"; \
	  $(call sim_run,$(LANES_WORK)/files.f,hwp_tb,$(call sim_define,HWP_LANES,$$lanes) +test=staggered) > $$log 2>&1; \
	  grep -E "^(hwp_tb: [0-9] lanes|FIGURE|BENCH)" $$log; \
	  if [ "$$(tail -n 1 $$log)" != "BENCH PASS" ] || grep -q "BENCH FAIL" $$log; then \
	    tail -n 5 $$log; status=1; \
	  fi; \
	done; \
	echo "lanes: $$([ $$status = 0 ] && echo pass || echo FAIL)"; exit $$status

# proofs that the two surviving record buffer mutants change no output, not run in CI
.PHONY: mutant-proofs
mutant-proofs:
	bash tb/formal/prove.sh

# proofs of the register handshake across a core reset and of the bridge's
# held words, not run in CI
.PHONY: register-proofs
register-proofs:
	bash tb/formal/register_proofs.sh

# synthesis
$(BUILD)/synth/inputs.sha: $(RTL_FILES) constraints/hwp.sdc tools/synth.tcl FORCE
	$(stamp)

$(BUILD)/synth/hwp.v: $(BUILD)/synth/inputs.sha
	mkdir -p $(@D)
	$(call synth_run,$(@D),$(VT_LIST),$(RTL_FILES)) > $(@D)/synth.log 2>&1 || (tail -20 $(@D)/synth.log; exit 1)
	grep -E "^(cells|registers|area|worst slack)" $(@D)/synth.log

synth: $(BUILD)/synth/hwp.v

early: place
	$(SIGNOFF) run signoff/hwp.toml --early $(RESULTS)/3_place.def

# layout
FLOW_THREADS ?= 8
RESULTS := $(abspath build/flow/results/asap7/hwp/$(VARIANT))
FLOW = $(MAKE) -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=flow/config.mk OPENROAD_EXE=$(OPENROAD_EXE) \
  NUM_CORES=$(FLOW_THREADS) FLOW_VARIANT=$(VARIANT) -o $(RESULTS)/1_2_yosys.v -o $(RESULTS)/1_2_yosys.sdc

# A new netlist or SDC restarts the layout from the floorplan.
$(RESULTS)/1_2_yosys.v: $(BUILD)/synth/hwp.v constraints/hwp.sdc
	rm -rf $(foreach kind,results logs reports objects,build/flow/$(kind)/asap7/hwp/$(VARIANT))
	mkdir -p $(RESULTS)
	cp $(BUILD)/synth/hwp.v $@
	cp constraints/hwp.sdc $(RESULTS)/1_2_yosys.sdc

floorplan: $(RESULTS)/1_2_yosys.v
	$(FLOW) floorplan

place: $(RESULTS)/1_2_yosys.v
	$(FLOW) place

cts: $(RESULTS)/1_2_yosys.v
	$(FLOW) cts

grt: $(RESULTS)/1_2_yosys.v
	$(FLOW) grt

route: $(RESULTS)/1_2_yosys.v
	$(FLOW) route

final: $(RESULTS)/1_2_yosys.v
	$(FLOW) finish

ir: place
	$(FLOW) run RUN_SCRIPT=$(CURDIR)/flow/ir.tcl RUN_LOG_NAME_STEM=ir

ir-cts: cts
	$(FLOW) run RUN_SCRIPT=$(CURDIR)/flow/ir_cts.tcl RUN_LOG_NAME_STEM=ir_cts

# hand-off views: constraints of each mode, timing of each corner in a session
# of its own, abstract, pin order, netlist, parasitics and scan chain order
# (VIEWS_STAGE=4_cts gives early views on estimated parasitics, and no GDS)
VIEWS_STAGE ?= 6_final
VIEWS := $(abspath build/hwp/$(VARIANT)/views)
VIEW_RUN = $(FLOW) run RUN_SCRIPT=$(CURDIR)/flow/views.tcl HWP_VIEWS_DIR=$(VIEWS) HWP_VIEWS_STAGE=$(VIEWS_STAGE)
views:
	@test -f $(RESULTS)/$(VIEWS_STAGE).odb || (echo "views: no layout $(VIEWS_STAGE) in $(RESULTS)"; exit 1)
	mkdir -p $(VIEWS)
	for mode in func shift bist; do \
	  HWP_MODE=$$mode $(VIEW_RUN) HWP_VIEW=sdc RUN_LOG_NAME_STEM=views_sdc_$$mode || exit 1; \
	done
	for corner in slow fast; do \
	  $(VIEW_RUN) HWP_VIEW=timing CORNERS=$$corner RUN_LOG_NAME_STEM=views_timing_$$corner || exit 1; \
	done
	$(VIEW_RUN) HWP_VIEW=abstract RUN_LOG_NAME_STEM=views_abstract
	if [ $(VIEWS_STAGE) = 6_final ]; then \
	  klayout -zz -rd source=$(RESULTS)/6_final.gds -rd target=$(VIEWS)/hwp.gds -r flow/gds_pins.py; \
	fi
	ls -l $(VIEWS)

# read-back of the hand-off views as a top takes them: the abstract in an empty
# floorplan, the netlist and parasitics timed flat in each mode, the timing
# model at the ports of a top against the flat figures, and the GDS
.PHONY: views-check
VIEWS_IN    ?= build/hwp/$(VARIANT)/views
VIEWS_CHECK ?= build/views_check
VIEWS_MODES ?= func shift bist
views-check:
	@mkdir -p $(VIEWS_CHECK)
	@rm -f $(VIEWS_CHECK)/hwp_top.v $(VIEWS_CHECK)/timing_*.tsv $(VIEWS_CHECK)/model_*.tsv
	@export HWP_VIEWS_DIR=$(VIEWS_IN) HWP_VIEWS_WORK=$(VIEWS_CHECK); status=0; \
	run() { log=$(VIEWS_CHECK)/$$1.log; shift; echo "views-check: $$* (log $$log)"; \
	  "$$@" > $$log 2>&1 || status=1; grep -E '^(PASS|FAIL|Views|Timing|Model|GDS|[0-9]+ passed)' $$log; }; \
	run abstract openroad -no_splash -threads 2 -exit scripts/views_check.tcl; \
	for mode in $(VIEWS_MODES); do export HWP_MODE=$$mode; run timing_$$mode sta -no_splash -threads 2 -exit scripts/views_timing.tcl; done; \
	for corner in slow fast; do export HWP_CORNER=$$corner; run model_$$corner sta -no_splash -exit scripts/views_model.tcl; done; \
	run gds klayout -zz -r scripts/views_gds.py; \
	echo "views-check: $$([ $$status = 0 ] && echo pass || echo FAIL), logs in $(VIEWS_CHECK)"; exit $$status

# clock skew check of a saved stage: 3_place, 4_cts, 5_route or 6_final
STAGE ?= 4_cts
skew:
	$(FLOW) run RUN_SCRIPT=$(CURDIR)/flow/skew.tcl RUN_LOG_NAME_STEM=skew_$(STAGE) HWP_SKEW_STAGE=$(STAGE)

picture: place
	$(FLOW) OPENROAD_EXE=$(PICTURE_EXE) QT_QPA_PLATFORM=offscreen run RUN_SCRIPT=$(CURDIR)/flow/picture.tcl RUN_LOG_NAME_STEM=picture

# the README's picture: the final layout, drawn and cut down to 600 pixels
layout-picture: final
	$(FLOW) OPENROAD_EXE=$(PICTURE_EXE) QT_QPA_PLATFORM=offscreen run RUN_SCRIPT=$(CURDIR)/flow/picture.tcl \
	  RUN_LOG_NAME_STEM=picture HWP_PICTURE_DEF=$(RESULTS)/6_final.def HWP_PICTURE=$(abspath build/layout.png)
	convert build/layout.png -resize 600x -colors 256 runs/layout.png

check-route: route
	python3 scripts/check_route.py build/flow/reports/asap7/hwp/$(VARIANT)

check-layout: place
	$(FLOW) run RUN_SCRIPT=$(CURDIR)/scripts/check_layout.tcl RUN_LOG_NAME_STEM=check_layout

check-floorplan: place
	HWP_CHECK_DEF=$(RESULTS)/3_place.def HWP_CHECK_CHAINS=$(RESULTS)/scan_chains.tsv openroad -exit scripts/check_floorplan.tcl

# checks on the latest layout of the variant, or on CHECK_LAYOUT
CHECKS       := build/checks/$(VARIANT)
CHECK_LAYOUT ?= $(or $(firstword $(wildcard $(addprefix $(RESULTS)/,6_final.def 5_route.def 4_cts.def 3_place.def))),$(RESULTS)/3_place.def)
CHECK_CHAINS ?= $(RESULTS)/scan_chains.tsv
XCHECK_GATES ?= 0

.PHONY: scan-shift xcheck vt-share power-ratio ir-map

scan-shift:
	python3 scripts/scan_shift.py $(CHECK_LAYOUT) $(CHECK_CHAINS) --work $(CHECKS)/scan_shift \
	  --compiler '$(verilate_cmd)'

xcheck:
	python3 scripts/xcheck.py --work $(CHECKS)/xcheck --simulator '$(call sim_run,{files},{top},)' \
	  $(if $(filter 1,$(XCHECK_GATES)),--gate-simulator '$(call sim_gate_run,{files},{top},)' --netlist $(CHECK_LAYOUT))

vt-share:
	python3 scripts/vt_share.py $(CHECK_LAYOUT)

power-ratio:
	python3 scripts/power_ratio.py $(CHECK_LAYOUT) --work $(CHECKS)/power_ratio --compiler '$(verilate_cmd)'

# IR map of the last whole sign-off run, at its power corner (typical, 0.7 V)
SIGNOFF_OUT ?= build/signoff/hwp
IR_SUPPLY   ?= 0.7
ir-map:
	python3 scripts/ir_map.py $(SIGNOFF_OUT)/ir --supply $(IR_SUPPLY) --limits signoff/hwp.limits.toml \
	  --work $(CHECKS)/ir_map

# equivalence with the RTL: the synthesized netlist, and the layout's netlist of
# EQUIV_STAGE (3_place, or a later stage that wrote a DEF) with its scan chains
EQUIV       := build/equiv/$(VARIANT)
EQUIV_STAGE ?= 3_place
.PHONY: equiv-synth equiv-layout equiv-final sources sources-check

equiv-synth: $(BUILD)/synth/hwp.v
	$(call equiv_run,synth,$(BUILD)/synth,$<,$(EQUIV)/synth)

equiv-layout: $(if $(filter 5_route,$(EQUIV_STAGE)),route,place)
	$(call equiv_run,layout,$(BUILD)/synth,$(RESULTS)/$(EQUIV_STAGE).def,$(EQUIV)/layout)

# the final netlist, which sign-off and the hand-off views take
# Its proof of run rc5 took 53 to 85 s with the export, the longer on a loaded
# machine, so the budget is 600 s.
equiv-final: EQUIV_WALL_S = 600
equiv-final: final
	$(call equiv_run,layout,$(BUILD)/synth,$(RESULTS)/6_final.def,$(EQUIV)/final)

# bump feed points: the committed list must be the one that the final grid gives
SOURCES_BUILT := $(RESULTS)/power_sources.toml
sources-check: final
	@cmp -s signoff/hwp.sources.toml $(SOURCES_BUILT) || \
	  (echo "signoff/hwp.sources.toml differs from $(SOURCES_BUILT): run make sources"; exit 1)
	@echo "bump feed points: signoff/hwp.sources.toml matches the final grid"

sources: final
	cp $(SOURCES_BUILT) signoff/hwp.sources.toml

# whole sign-off from a clean checkout, then the project's own checks
SIGNOFF_JOBS ?= 4
SIGNOFF_ARGS ?=
signoff: sources-check
	$(SIGNOFF) run signoff/hwp.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS)
	$(MAKE) -k check-floorplan skew scan-shift xcheck vt-share power-ratio ir-map equiv-final STAGE=6_final XCHECK_GATES=1

clean:
	rm -rf build/hwp build/flow

FORCE:
