# Komarom-TCF build

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:
.DEFAULT_GOAL := ci

THREADS ?= 8
PYTHON := python3
SIGNOFF := signoff
BUILD := build

include tools/tools.mk

# The layout rules add their targets, and may point the early checks at a placed database.
-include flow/rules.mk

# design file lists
read_json = import json, sys; value = json.load(open(sys.argv[1])); [value := value[key] for key in sys.argv[2:]]; \
	print(value if isinstance(value, str) else " ".join(value))
json = $(shell $(PYTHON) -c '$(read_json)' $(1) $(2))
LANE_RTL := $(call json,designs/tcf_lane.json,files)
TOP_RTL := $(call json,design.json,files)
BENCH_TOP := $(call json,design.json,bench top)
BENCH_FILES := $(call json,design.json,bench files)
CONSTRAINTS := $(sort $(wildcard constraints/*.sdc))
SIGNOFF_SDC := /opt/signoff/sdc.tcl

# kit models for the simulator
SIM_MODELS := $(KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_256x64_c2_bm_bist.v \
	$(KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_256x32_c2_bm_bist.v \
	$(KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
	$(BUILD)/models/sg13g2_slgcp_1.v

# Model the clock gate here, because the kit's model takes its inputs through
# timing checks that Verilator ignores, and its output then never rises.
CLOCK_GATE_MODEL := 'module sg13g2_slgcp_1 (output GCLK, input GATE, input CLK, input SCE);' \
	'  reg enable;' '  always_latch if (!CLK) enable = GATE | SCE;' '  assign GCLK = CLK & enable;' 'endmodule'

$(BUILD)/models/sg13g2_slgcp_1.v: FORCE
	$(call write_file,$(CLOCK_GATE_MODEL))

# Rewrite a stamp only when the content of its inputs or its settings change, so that
# a stage is redone for a new content and never for a new date alone.
define stamp
	@mkdir -p $(@D)
	@sha256sum $(1) > $@.new
	@echo '$(2)' >> $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "make: inputs of $@ changed"; fi
endef

# write a generated file only when its text changes
define write_file
	@mkdir -p $(@D)
	@printf '%s\n' $(1) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

.PHONY: FORCE
FORCE:

# synthesis
.PHONY: synth synth-lane synth-top
synth: synth-lane synth-top

synth-lane: $(BUILD)/tcf_lane/synth.v
	@cat $(BUILD)/tcf_lane/synth_cells.txt

synth-top: $(BUILD)/tcf_top/synth.v
	@cat $(BUILD)/tcf_top/synth_cells.txt

$(BUILD)/tcf_lane/synth.stamp: FORCE
	$(call stamp,$(LANE_RTL) tools/synthesis.tcl $(filter-out constraints/tcf_top%,$(CONSTRAINTS)) $(SIGNOFF_SDC),$(SYNTHESIS_VERSION))

$(BUILD)/tcf_lane/synth.v: $(BUILD)/tcf_lane/synth.stamp
	@echo "synthesis: tcf_lane"
	$(call synthesize,tcf_lane,$(BUILD)/tcf_lane,$(LANE_RTL))

# The top takes the lane's slow timing view once the lane's flow has written it.
LANE_SLOW_VIEW := $(wildcard $(BUILD)/tcf_lane/tcf_lane_slow_1p08V_125C.lib)

$(BUILD)/tcf_top/synth.stamp: FORCE
	$(call stamp,$(TOP_RTL) tools/synthesis.tcl $(filter-out constraints/tcf_lane%,$(CONSTRAINTS)) $(SIGNOFF_SDC) $(LANE_SLOW_VIEW),$(SYNTHESIS_VERSION))

$(BUILD)/tcf_top/synth.v: $(BUILD)/tcf_top/synth.stamp
	@echo "synthesis: tcf_top"
	$(call synthesize,tcf_top,$(BUILD)/tcf_top,$(TOP_RTL))

# equivalence with the RTL, on the last netlist that the flow has written
EQUIV_LANE ?= $(BUILD)/tcf_lane/synth.v
EQUIV_TOP ?= $(BUILD)/tcf_top/synth.v

.PHONY: equiv equiv-lane equiv-top
equiv: equiv-lane equiv-top

equiv-lane: $(EQUIV_LANE)
	$(call prove_equal,tcf_lane,$(EQUIV_LANE),$(BUILD)/tcf_lane/stages,$(BUILD)/tcf_lane/equiv,$(LANE_RTL))

equiv-top: $(EQUIV_TOP)
	$(call prove_equal,tcf_top,$(EQUIV_TOP),$(BUILD)/tcf_top/stages,$(BUILD)/tcf_top/equiv,$(TOP_RTL))

# lint
.PHONY: lint
lint: $(BUILD)/lint/kit.vlt $(BUILD)/models/sg13g2_slgcp_1.v
	@echo "lint: simulator rules"
	verilator --lint-only --timing -DFUNCTIONAL --top-module tcf_top $< $(SIM_MODELS) $(TOP_RTL)
	@echo "lint: synthesis rules"
	$(call lint_rtl,tcf_top,$(TOP_RTL),$(SIM_MODELS))

# Silence the kit's own models, which are not ours to change.
$(BUILD)/lint/kit.vlt: FORCE
	$(call write_file,'`verilator_config' 'lint_off -file "$(KIT)/*"')

# testbench
# A run passes when the last line that it prints itself is BENCH PASS.
.PHONY: bench
bench: $(BUILD)/bench/obj/bench
	@echo "bench: running every run of $(BENCH_TOP)"
	@failed=; \
	while read -r arguments; do \
		name=$$(echo "$$arguments" | tr -d '+' | tr ' ' ','); \
		log=$(BUILD)/bench/run.$$name.log; \
		if $(BUILD)/bench/obj/bench $$arguments +period_ns=6.25 > $$log 2>&1 && \
			! grep -q -e 'BENCH FAIL' -e '^%Error' $$log && \
			[ "$$(grep -v -e '^- ' -e '^FIGURE ' $$log | tail -n 1)" = 'BENCH PASS' ]; then \
			echo "bench: $$name passed"; \
		else \
			echo "bench: $$name failed, see $$log"; failed="$$failed $$name"; \
		fi; \
	done < <($(PYTHON) -c 'import json; print("\n".join(json.load(open("design.json"))["bench"]["plusargs"]))'); \
	if [ -n "$$failed" ]; then echo "bench: failed:$$failed"; exit 1; fi
	@echo "bench: every run passed"

# Compile at -O1, as the sign-off command builds its bench.
BENCH_FLAGS := --binary --timing -DFUNCTIONAL -Wno-fatal --x-initial unique --x-assign unique \
	-MAKEFLAGS 'OPT_FAST=-O1 OPT_GLOBAL=-O1 OBJCACHE='

$(BUILD)/bench/bench.stamp: FORCE $(BUILD)/models/sg13g2_slgcp_1.v $(BUILD)/lint/kit.vlt
	$(call stamp,$(TOP_RTL) $(BENCH_FILES) $(SIM_MODELS) $(BUILD)/lint/kit.vlt,$(shell verilator --version) $(subst ',,$(BENCH_FLAGS)))

$(BUILD)/bench/obj/bench: $(BUILD)/bench/bench.stamp
	@echo "bench: building $(BENCH_TOP)"
	rm -rf $(BUILD)/bench/obj
	verilator $(BENCH_FLAGS) -j $(THREADS) --top-module $(BENCH_TOP) --Mdir $(BUILD)/bench/obj -o bench \
		$(BUILD)/lint/kit.vlt $(SIM_MODELS) $(TOP_RTL) $(BENCH_FILES) > $(BUILD)/bench/build.log 2>&1 \
		|| { tail -n 30 $(BUILD)/bench/build.log; false; }

# four-state check after reset, on the RTL and both netlists
XCHECK_BENCH := tests/xcheck/tcf_xcheck_tb.sv
XCHECK_MACROS := $(filter-out $(BUILD)/%,$(SIM_MODELS))
XCHECK_CELLS := $(KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v $(KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v

.PHONY: xcheck
xcheck: $(BUILD)/tcf_lane/synth.v $(BUILD)/tcf_top/synth.v
	@mkdir -p $(BUILD)/xcheck
	@printf '%s\n' $(XCHECK_MACROS) $(TOP_RTL) $(XCHECK_BENCH) > $(BUILD)/xcheck/rtl.f
	@printf '%s\n' $(XCHECK_MACROS) $^ $(XCHECK_BENCH) > $(BUILD)/xcheck/netlist.f
	@failed=; \
	for design in rtl netlist; do \
		echo "xcheck: running the $$design from X"; \
		log=$(BUILD)/xcheck/$$design.log; \
		$(call four_state,$(BUILD)/xcheck/$$design.f,$(XCHECK_CELLS),tcf_xcheck_tb,$$log) && status=0 || status=$$?; \
		grep -e '^xcheck:' -e '^XCHECK' $$log || true; \
		if [ $$status -eq 0 ] && grep -qx 'XCHECK PASS' $$log; then \
			echo "xcheck: $$design passed"; \
		else \
			echo "xcheck: $$design failed, see $$log"; failed="$$failed $$design"; \
		fi; \
	done; \
	if [ -n "$$failed" ]; then echo "xcheck: failed:$$failed"; exit 1; fi

# reference model
.PHONY: model
model:
	@echo "model: tests of the reference model"
	$(PYTHON) -m pytest -q -p no:cacheprovider tests

# constraints before routing
EARLY_LANE ?= $(BUILD)/tcf_lane/synth.v
EARLY_TOP ?= $(BUILD)/tcf_top/synth.v

.PHONY: early early-lane early-top
early: early-lane early-top

early-lane: $(EARLY_LANE)
	$(SIGNOFF) run signoff/tcf_lane.toml -j $(THREADS) --early $(EARLY_LANE) --out $(BUILD)/signoff/tcf_lane.early

early-top: $(EARLY_TOP)
	$(SIGNOFF) run signoff/tcf_top.toml -j $(THREADS) --early $(EARLY_TOP) --out $(BUILD)/signoff/tcf_top.early

# function checks of the sign-off command
FUNCTION_CHECKS := lock,design,bench

.PHONY: function function-lane function-top
function: function-lane function-top

function-lane:
	$(SIGNOFF) run signoff/tcf_lane.toml -j $(THREADS) --only $(FUNCTION_CHECKS) --out $(BUILD)/signoff/tcf_lane.function

# Mutants and coverage are drawn over the whole design, the lanes included, so the top's run holds them.
function-top:
	$(SIGNOFF) run signoff/tcf_top.toml -j $(THREADS) --only $(FUNCTION_CHECKS),mutants,coverage --out $(BUILD)/signoff/tcf_top.function

# continuous integration
# Each step runs in a make of its own, so that the top's synthesis sees the lane's new views,
# and every step runs even after one has failed.
CI_STEPS := function model "synth-lane $(FLOW_LANE_TARGETS)" "synth-top $(FLOW_TOP_TARGETS)" "$(FLOW_CI_TARGETS) early equiv xcheck"

.PHONY: ci
ci:
	@failed=; \
	for step in $(CI_STEPS); do \
		echo "ci: make $$step"; \
		$(MAKE) --no-print-directory -k $$step || failed="$$failed, $$step"; \
	done; \
	if [ -n "$$failed" ]; then echo "ci: failed: $${failed#, }"; exit 1; fi; \
	echo "ci: every step passed"

# sign-off, lane before top
.PHONY: signoff
signoff: synth-lane $(FLOW_LANE_TARGETS)
	$(SIGNOFF) run signoff/tcf_lane.toml -j $(THREADS)
	$(MAKE) --no-print-directory synth-top $(FLOW_TOP_TARGETS)
	$(SIGNOFF) run signoff/tcf_top.toml -j $(THREADS)

.PHONY: clean
clean:
	rm -rf $(BUILD)/tcf_lane $(BUILD)/tcf_top $(BUILD)/bench $(BUILD)/lint $(BUILD)/signoff
