# Komarom-TCF build

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:
.DEFAULT_GOAL := ci

THREADS ?= 8
PYTHON := python3
SIGNOFF := signoff
BUILD := build

# Synthesis and layout are built against the 180 MHz grade's core period,
# and the design is signed off at both ratings.
CORE_PERIOD_NS ?= 5.55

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

# Python with the layout database module
PYTHON_KLAYOUT ?= $(or $(PYTHON_EXE),/opt/eda/bin/python)

# models for the simulator
# The SRAM models behave as the kit's functional ones and can hold one stuck bit in
# a chosen copy, for the BIST fault run.
SIM_MODELS := tb/models/RM_IHPSG13_1P_256x64_c2_bm_bist.sv \
	tb/models/RM_IHPSG13_1P_256x32_c2_bm_bist.sv \
	$(BUILD)/models/sg13g2_slgcp_1.v

# Model the clock gate here, because the kit's model takes its inputs through
# timing checks that Verilator ignores, and its output then never rises.
CLOCK_GATE_MODEL := 'module sg13g2_slgcp_1 (output GCLK, input GATE, input CLK, input SCE);' \
	'  reg enable;' '  always_latch if (!CLK) enable = GATE | SCE;' '  assign GCLK = CLK & enable;' 'endmodule'

$(BUILD)/models/sg13g2_slgcp_1.v: FORCE
	$(call write_file,$(CLOCK_GATE_MODEL))

# Rewrite a stamp only when the content of its inputs or its settings change, so that
# a stage is redone for a new content and never for a new date alone. Each
# make writes a temporary file of its own and renames it, since CI runs makes
# side by side on one build folder, and a shared temporary file let one make
# compare another's half-written stamp and redo synthesis.
define stamp
	@mkdir -p $(@D); new=$$(mktemp $@.XXXXXX); \
	{ sha256sum $(1) && echo '$(2)'; } > $$new || { rm -f $$new; exit 1; }; \
	if cmp -s $$new $@; then rm $$new; else chmod 644 $$new; mv $$new $@; echo "make: inputs of $@ changed"; fi
endef

# write a generated file only when its text changes
define write_file
	@mkdir -p $(@D); new=$$(mktemp $@.XXXXXX); \
	printf '%s\n' $(1) > $$new || { rm -f $$new; exit 1; }; \
	if cmp -s $$new $@; then rm $$new; else chmod 644 $$new; mv $$new $@; fi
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
	$(call stamp,$(LANE_RTL) tools/synthesis.tcl $(filter-out constraints/tcf_top%,$(CONSTRAINTS)) $(SIGNOFF_SDC),$(SYNTHESIS_VERSION) CORE_PERIOD_NS=$(CORE_PERIOD_NS))

$(BUILD)/tcf_lane/synth.v: $(BUILD)/tcf_lane/synth.stamp
	@echo "synthesis: tcf_lane"
	$(call synthesize,tcf_lane,$(BUILD)/tcf_lane,$(LANE_RTL))

# The top takes the lane's slow timing view once the lane's flow has written it.
LANE_SLOW_VIEW := $(wildcard $(BUILD)/tcf_lane/tcf_lane_slow_1p08V_125C.lib)

$(BUILD)/tcf_top/synth.stamp: FORCE
	$(call stamp,$(TOP_RTL) tools/synthesis.tcl $(filter-out constraints/tcf_lane%,$(CONSTRAINTS)) $(SIGNOFF_SDC) $(LANE_SLOW_VIEW),$(SYNTHESIS_VERSION) CORE_PERIOD_NS=$(CORE_PERIOD_NS))

$(BUILD)/tcf_top/synth.v: $(BUILD)/tcf_top/synth.stamp
	@echo "synthesis: tcf_top"
	$(call synthesize,tcf_top,$(BUILD)/tcf_top,$(TOP_RTL))

# equivalence with the RTL, on the last netlist that the flow has written
# Prove the last netlist that the flow wrote: the routed one once it exists.
EQUIV_LANE ?= $(or $(wildcard $(BUILD)/tcf_lane/final.v),$(BUILD)/tcf_lane/synth.v)
EQUIV_TOP ?= $(or $(wildcard $(BUILD)/tcf_top/final.v),$(BUILD)/tcf_top/synth.v)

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
# A run passes when the last line that it prints itself is BENCH PASS. Every
# run runs at both ratings' core periods.
BENCH_PERIODS := 6.25 5.55
.PHONY: bench
bench: $(BUILD)/bench/obj/bench
	@echo "bench: running every run of $(BENCH_TOP) at $(BENCH_PERIODS) ns"
	@failed=; \
	for period in $(BENCH_PERIODS); do while read -r arguments; do \
		name=$$(echo "$$arguments" | tr -d '+' | tr ' ' ',')_$$period; \
		log=$(BUILD)/bench/run.$$name.log; \
		if $(BUILD)/bench/obj/bench $$arguments +period_ns=$$period > $$log 2>&1 && \
			! grep -q -e 'BENCH FAIL' -e '^%Error' $$log && \
			[ "$$(grep -v -e '^- ' -e '^FIGURE ' $$log | tail -n 1)" = 'BENCH PASS' ]; then \
			echo "bench: $$name passed"; \
		else \
			echo "bench: $$name failed, see $$log"; failed="$$failed $$name"; \
		fi; \
	done < <($(PYTHON) -c 'import json; print("\n".join(json.load(open("design.json"))["bench"]["plusargs"]))'); done; \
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
	@echo "xcheck: running the RTL with one frame of unknown ADC samples, which must fail"
	@printf '%s\n' -f $(BUILD)/xcheck/rtl.f +xcheck_plant=sample > $(BUILD)/xcheck/planted.f
	@log=$(BUILD)/xcheck/planted.log; \
	$(call four_state,$(BUILD)/xcheck/planted.f,$(XCHECK_CELLS),tcf_xcheck_tb,$$log) || true; \
	grep -e '^XCHECK' $$log || true; \
	if grep -q '^XCHECK FAIL: [0-9]* unknown values' $$log; then \
		echo "xcheck: the planted case failed as it must"; \
	else \
		echo "xcheck: the planted case was not caught, see $$log"; exit 1; \
	fi

# scan shift through every chain of each level, on its placed netlist
SCAN_BENCH := tests/scan/scan_shift_tb.sv
SCAN_LENGTHS := $(PYTHON) tests/scan/chain_lengths.py --lane $(BUILD)/tcf_lane/scan_chains.txt

$(BUILD)/scan/%.v: $(BUILD)/%/placed.odb tests/scan/write_netlist.tcl
	@mkdir -p $(@D)
	@echo "scan-shift: writing the placed netlist of $*"
	@SCAN_DATABASE=$< SCAN_NETLIST=$@ $(LAYOUT) -exit tests/scan/write_netlist.tcl > $(BUILD)/scan/$*.netlist.log 2>&1 \
		|| { tail -n 20 $(BUILD)/scan/$*.netlist.log; false; }

.PHONY: scan-shift
scan-shift: $(BUILD)/scan/tcf_lane.v $(BUILD)/scan/tcf_top.v
	@printf '%s\n' $(XCHECK_MACROS) $(BUILD)/scan/tcf_lane.v $(SCAN_BENCH) > $(BUILD)/scan/tcf_lane.f
	@printf '%s\n' $(XCHECK_MACROS) $^ $(SCAN_BENCH) > $(BUILD)/scan/tcf_top.f
	@failed=; \
	for level in tcf_lane tcf_top; do \
		echo "scan-shift: shifting every chain of $$level"; \
		log=$(BUILD)/scan/$$level.log; \
		if [ $$level = tcf_lane ]; then \
			options="-DSCAN_LANE +memory_rules_off $$($(SCAN_LENGTHS))"; \
		else \
			options="+memory_rules_off $$($(SCAN_LENGTHS) --top $(BUILD)/tcf_top/scan_chains.txt)"; \
		fi; \
		$(call scan_shift,$(BUILD)/scan/$$level.f,$(XCHECK_CELLS),scan_shift_tb,$$options,$$log) && status=0 || status=$$?; \
		grep -e '^scan:' -e '^SCAN SHIFT' $$log || true; \
		if [ $$status -eq 0 ] && grep -qx 'SCAN SHIFT PASS' $$log; then \
			echo "scan-shift: $$level passed"; \
		else \
			echo "scan-shift: $$level failed, see $$log"; failed="$$failed $$level"; \
		fi; \
	done; \
	if [ -n "$$failed" ]; then echo "scan-shift: failed:$$failed"; exit 1; fi

# density maps of the filled GDS, with the step check across SRAM edges and the keep-out
.PHONY: density
density: $(BUILD)/tcf_top/final.gds $(BUILD)/tcf_lane/final.gds
	$(PYTHON_KLAYOUT) scripts/density_map.py $(BUILD)/tcf_lane/final.gds --out $(BUILD)/density/tcf_lane --keepout none
	$(PYTHON_KLAYOUT) scripts/density_map.py $(BUILD)/tcf_top/final.gds --out $(BUILD)/density/tcf_top

# The stricter antenna check on the merged top GDS, which sees the gates
# inside the lanes, and on a case that must fail: a gate with a 400 um2
# Metal1 wire and no diode (ratio about 3,000).
ANTENNA := $(BUILD)/antenna
.PHONY: antenna-strict antenna-strict-cases
antenna-strict: $(BUILD)/tcf_top/final.gds
	$(PYTHON_KLAYOUT) scripts/antenna_strict.py --gds $< --top tcf_top --out $(ANTENNA)/tcf_top --threads $(THREADS)

antenna-strict-cases:
	@mkdir -p $(ANTENNA)/case
	$(PYTHON_KLAYOUT) tests/cases/antenna/make_case.py $(ANTENNA)/case/antenna_case.gds
	@if $(PYTHON_KLAYOUT) scripts/antenna_strict.py --gds $(ANTENNA)/case/antenna_case.gds --top antenna_case \
		--out $(ANTENNA)/case --threads 1 > $(ANTENNA)/case/check.log 2>&1; then \
		echo "antenna-strict-cases: the case was accepted"; cat $(ANTENNA)/case/check.log; exit 1; \
	fi; \
	if ! grep -q "^antenna: FAIL, 7 markers" $(ANTENNA)/case/check.log; then \
		echo "antenna-strict-cases: the case failed for another reason"; cat $(ANTENNA)/case/check.log; exit 1; \
	fi
	@echo "antenna-strict-cases: the case was rejected"; grep "Ant.b_Metal1 " $(ANTENNA)/case/check.log

# The grid check that stands in for the sign-off's grid rules on the merged
# top: its DRC reads the kit's SRAM layouts nested in the lanes as drawn
# shapes (see the script's header). It fails on any vertex off the 5 nm
# grid outside the kit's SRAM cells, and the case must fail.
OFFGRID := $(BUILD)/offgrid
.PHONY: offgrid offgrid-cases
offgrid: $(BUILD)/tcf_top/final.gds
	@mkdir -p $(OFFGRID)
	$(PYTHON_KLAYOUT) scripts/offgrid.py --gds $< --top tcf_top 2>&1 | grep -v "^Warning" | tee $(OFFGRID)/tcf_top.log; \
		exit $${PIPESTATUS[0]}

offgrid-cases:
	@mkdir -p $(OFFGRID)/case
	$(PYTHON_KLAYOUT) tests/cases/offgrid/make_case.py $(OFFGRID)/case/offgrid_case.gds
	@if $(PYTHON_KLAYOUT) scripts/offgrid.py --gds $(OFFGRID)/case/offgrid_case.gds --top offgrid_case \
		> $(OFFGRID)/case/check.log 2>&1; then \
		echo "offgrid-cases: the case was accepted"; cat $(OFFGRID)/case/check.log; exit 1; \
	fi; \
	if ! grep -q "^offgrid: FAIL, 4 vertices off the 0.005 um grid outside" $(OFFGRID)/case/check.log; then \
		echo "offgrid-cases: the case failed for another reason"; cat $(OFFGRID)/case/check.log; exit 1; \
	fi
	@echo "offgrid-cases: the case was rejected"

# A second drop check of the top's grid (see the script's header): a
# resistive solve of the top's special wiring from its final DEF, with each
# lane's current spread along its TopMetal1 supply pins, where the sign-off's
# drop check feeds each lane's power into one node. The standard cells' power
# comes from the sign-off's power report of the top, each lane's power and
# own drop from the lane's sign-off report, and the sources from [power] in
# signoff/tcf_top.common.toml. It needs the scipy package and the sign-off runs;
# the case must fail.
IR_GRID := $(BUILD)/ir_grid
IR_GRID_LEFS := $(KIT)/sg13g2_stdcell/lef/sg13g2_tech.lef $(KIT)/sg13g2_stdcell/lef/sg13g2_stdcell.lef \
	$(KIT)/sg13g2_sram/lef/RM_IHPSG13_1P_256x64_c2_bm_bist.lef $(BUILD)/tcf_lane/tcf_lane.lef
.PHONY: ir-grid ir-grid-cases
# Each rating's drop comes from its own levels' sign-off runs, at its own
# workload's power.
ir-grid: $(BUILD)/tcf_top/final.def
	@mkdir -p $(IR_GRID); failed=; \
	for rating in "" _180mhz; do \
		echo "ir-grid: tcf_top$$rating"; \
		$(PYTHON) scripts/ir_grid.py --def $< --lef $(IR_GRID_LEFS) \
			--power $(BUILD)/signoff/tcf_top$$rating/power/instances.tsv --sources signoff/tcf_top.common.toml \
			--block tcf_lane=$(BUILD)/signoff/tcf_lane$$rating/report.json 2>&1 | tee $(IR_GRID)/tcf_top$$rating.log; \
		[ $${PIPESTATUS[0]} -eq 0 ] || failed="$$failed tcf_top$$rating"; \
	done; \
	if [ -n "$$failed" ]; then echo "ir-grid: failed:$$failed"; exit 1; fi

ir-grid-cases:
	@mkdir -p $(IR_GRID)/case
	$(PYTHON) tests/cases/ir_grid/make_case.py $(IR_GRID)/case
	@if $(PYTHON) scripts/ir_grid.py --def $(IR_GRID)/case/case.def \
		--lef $(KIT)/sg13g2_stdcell/lef/sg13g2_tech.lef $(IR_GRID)/case/block.lef \
		--power $(IR_GRID)/case/power.tsv --sources $(IR_GRID)/case/sources.toml \
		--block case_block=$(IR_GRID)/case/block_report.json --nets VDD > $(IR_GRID)/case/check.log 2>&1; then \
		echo "ir-grid-cases: the case was accepted"; cat $(IR_GRID)/case/check.log; exit 1; \
	fi; \
	if ! grep -q "^ir-grid: FAIL, drop over the limit: VDD 14.0[0-9]* % on the top's grid" $(IR_GRID)/case/check.log; then \
		echo "ir-grid-cases: the case failed for another reason"; cat $(IR_GRID)/case/check.log; exit 1; \
	fi
	@echo "ir-grid-cases: the case was rejected"

# The kit's minimum-area rules on the merged top GDS with the lanes drawn,
# since the sign-off's DRC of the top counts nothing inside a lane's
# outline; the case must fail.
MIN_AREA := $(BUILD)/min_area
.PHONY: min-area min-area-cases
min-area: $(BUILD)/tcf_top/final.gds
	@mkdir -p $(MIN_AREA)
	$(PYTHON_KLAYOUT) scripts/min_area.py --gds $< --top tcf_top --threads $(THREADS) 2>&1 | grep -v "^Warning" \
		| tee $(MIN_AREA)/tcf_top.log; exit $${PIPESTATUS[0]}

min-area-cases:
	@mkdir -p $(MIN_AREA)/case
	$(PYTHON_KLAYOUT) tests/cases/min_area/make_case.py $(MIN_AREA)/case/min_area_case.gds
	@if $(PYTHON_KLAYOUT) scripts/min_area.py --gds $(MIN_AREA)/case/min_area_case.gds --top min_area_case \
		> $(MIN_AREA)/case/check.log 2>&1; then \
		echo "min-area-cases: the case was accepted"; cat $(MIN_AREA)/case/check.log; exit 1; \
	fi; \
	if ! grep -q "^  Metal3 .* 1 under 0.144 um2  FAIL" $(MIN_AREA)/case/check.log; then \
		echo "min-area-cases: the case failed for another reason"; cat $(MIN_AREA)/case/check.log; exit 1; \
	fi
	@echo "min-area-cases: the case was rejected"

# The kit's rule on the space beside wide TopMetal2 lines (TM2.bR) on the
# merged top GDS, since the sign-off's DRC leaves it out; the case must fail.
WIDE_SPACE := $(BUILD)/wide_space
.PHONY: wide-space wide-space-cases
wide-space: $(BUILD)/tcf_top/final.gds
	@mkdir -p $(WIDE_SPACE)
	$(PYTHON_KLAYOUT) scripts/wide_space.py --gds $< --top tcf_top --threads $(THREADS) 2>&1 | grep -v "^Warning" \
		| tee $(WIDE_SPACE)/tcf_top.log; exit $${PIPESTATUS[0]}

wide-space-cases:
	@mkdir -p $(WIDE_SPACE)/case
	$(PYTHON_KLAYOUT) tests/cases/wide_space/make_case.py $(WIDE_SPACE)/case/wide_space_case.gds
	@if $(PYTHON_KLAYOUT) scripts/wide_space.py --gds $(WIDE_SPACE)/case/wide_space_case.gds --top wide_space_case \
		> $(WIDE_SPACE)/case/check.log 2>&1; then \
		echo "wide-space-cases: the case was accepted"; cat $(WIDE_SPACE)/case/check.log; exit 1; \
	fi; \
	if ! grep -q "^  TopMetal2 .* 2 places closer than 5.0 um .* FAIL" $(WIDE_SPACE)/case/check.log; then \
		echo "wide-space-cases: the case failed for another reason"; cat $(WIDE_SPACE)/case/check.log; exit 1; \
	fi
	@echo "wide-space-cases: the case was rejected"

# Clock buffers that reach no sink, at each level's final database; the
# planted case must fail.
CLOCK_SINKS := $(BUILD)/clock_sinks
.PHONY: clock-sinks clock-sinks-cases
clock-sinks: $(BUILD)/tcf_lane/final.odb $(BUILD)/tcf_top/final.odb
	@mkdir -p $(CLOCK_SINKS); failed=; \
	for level in tcf_lane tcf_top; do \
		CLOCK_DATABASE=$(BUILD)/$$level/final.odb $(call flat_timing,scripts/clock_sinks.tcl,$(CLOCK_SINKS)/$$level.log) \
			|| failed="$$failed $$level"; \
		grep -a -E '^(clock-sinks|  without)' $(CLOCK_SINKS)/$$level.log || tail -20 $(CLOCK_SINKS)/$$level.log; \
	done; \
	if [ -n "$$failed" ]; then echo "clock-sinks: failed:$$failed"; exit 1; fi

clock-sinks-cases: $(BUILD)/tcf_lane/final.odb
	@mkdir -p $(CLOCK_SINKS)/case
	@CLOCK_DATABASE=$< CLOCK_CASE=$(CLOCK_SINKS)/case/planted.odb \
		$(call flat_timing,tests/cases/clock_sinks/plant.tcl,$(CLOCK_SINKS)/case/plant.log) \
		|| { tail -20 $(CLOCK_SINKS)/case/plant.log; exit 1; }
	@if CLOCK_DATABASE=$(CLOCK_SINKS)/case/planted.odb \
		$(call flat_timing,scripts/clock_sinks.tcl,$(CLOCK_SINKS)/case/check.log); then \
		echo "clock-sinks-cases: the case was accepted"; exit 1; \
	fi; \
	if ! grep -q "^  without sinks: planted_clock_buffer " $(CLOCK_SINKS)/case/check.log; then \
		echo "clock-sinks-cases: the case failed for another reason"; tail -20 $(CLOCK_SINKS)/case/check.log; exit 1; \
	fi
	@echo "clock-sinks-cases: the case was rejected"

# Routed wire length of the top by net class. Point WIRE_DATABASE at the
# routed top of another build to compare releases.
WIRE_DATABASE ?= $(BUILD)/tcf_top/route.odb
WIRE_CLASSES ?= $(BUILD)/wire_classes/tcf_top.csv
.PHONY: wire-classes
wire-classes: $(WIRE_DATABASE)
	@mkdir -p $(dir $(WIRE_CLASSES))
	@WIRE_DATABASE=$< WIRE_CLASSES=$(WIRE_CLASSES) \
		$(call flat_timing,scripts/wire_classes.tcl,$(WIRE_CLASSES:.csv=.log)) \
		|| { tail -20 $(WIRE_CLASSES:.csv=.log); exit 1; }
	@grep -a '^wire classes:' $(WIRE_CLASSES:.csv=.log)

# Spare ties of both routed levels. Every spare input must sit on the net
# of a tie cell, with no buffer between, and no tie net may hold more pins
# than the cells' fanout limit. The lane was released with the tie-low
# net of each of its 19 spare groups on all 24 low inputs of the group, so
# its check lists those nets as known findings and fails on any other. A
# metal change names the spares that it uses in a list (SPARE_USED): each
# of them must have every input on logic and a load on its output, and
# every other spare must stay tied with its output open. The check reports
# the spares left by cell and by group, and the farthest row from a group
# that still holds each cell.
SPARE_CHECK := $(BUILD)/spare_check
SPARE_CASES := tests/cases/spare_ties
SPARE_LANE_RELEASED :=
# The cells' fanout limit comes from the Liberty that the flow times setup with.
SPARE_LIBERTY ?= $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib
spare_map = SPARE_LIBERTY=$(SPARE_LIBERTY) SPARE_DATABASE=$(1) SPARE_MAP=$(2) \
	$(call flat_timing,scripts/spare_map.tcl,$(3))

.PHONY: spare-check spare-check-cases
spare-check: $(BUILD)/tcf_lane/final.odb $(BUILD)/tcf_top/final.odb
	@mkdir -p $(SPARE_CHECK)
	@failed=; \
	echo "spare-check: tcf_lane, released with $(SPARE_LANE_RELEASED)"; \
	SPARE_RELEASED="$(SPARE_LANE_RELEASED)" $(call spare_map,$(BUILD)/tcf_lane/final.odb,$(SPARE_CHECK)/tcf_lane.csv,$(SPARE_CHECK)/tcf_lane.log) \
		|| failed="$$failed tcf_lane"; \
	grep -a -E '^spare map: (PASS|KNOWN|FAIL|left all)' $(SPARE_CHECK)/tcf_lane.log || tail -20 $(SPARE_CHECK)/tcf_lane.log; \
	echo "spare-check: tcf_top"; \
	$(call spare_map,$(BUILD)/tcf_top/final.odb,$(SPARE_CHECK)/tcf_top.csv,$(SPARE_CHECK)/tcf_top.log) \
		|| failed="$$failed tcf_top"; \
	grep -a -E '^spare map: (PASS|KNOWN|FAIL|left all)' $(SPARE_CHECK)/tcf_top.log || tail -20 $(SPARE_CHECK)/tcf_top.log; \
	if [ -n "$$failed" ]; then echo "spare-check: failed:$$failed"; exit 1; fi

# The cases must fail: the top with one spare flop's D and CLK behind a
# buffer, the lane with one group's parted tie-low nets joined again, the lane
# with two spare inverters wired into the logic (used_planted.txt lists one
# of them and a nand2 that is still tied), and the lane checked against a
# missing Liberty and one without a whole fanout limit. The same wired lane
# must pass with both inverters listed (used_wired.txt).
spare-check-cases: $(BUILD)/tcf_lane/final.odb $(BUILD)/tcf_top/final.odb
	@mkdir -p $(SPARE_CHECK)/cases
	@SPARE_DATABASE=$(BUILD)/tcf_top/final.odb SPARE_CASE=$(SPARE_CHECK)/cases/buffered.odb \
		$(call flat_timing,$(SPARE_CASES)/plant.tcl,$(SPARE_CHECK)/cases/plant.log) \
		|| { tail -20 $(SPARE_CHECK)/cases/plant.log; exit 1; }
	@grep -a '^plant:' $(SPARE_CHECK)/cases/plant.log
	@failed=; \
	if $(call spare_map,$(SPARE_CHECK)/cases/buffered.odb,$(SPARE_CHECK)/cases/buffered.csv,$(SPARE_CHECK)/cases/buffered.log); then \
		echo "spare-check-cases: buffered.odb was accepted"; failed="$$failed buffered"; \
	elif [ "$$(grep -c '^spare map: FAIL untied ' $(SPARE_CHECK)/cases/buffered.log)" = 2 ] && \
		[ "$$(grep -c '^spare map: FAIL untied .* on net planted_tie_net, driven by planted_tie_buffer ' $(SPARE_CHECK)/cases/buffered.log)" = 2 ] && \
		! grep -q '^spare map: FAIL fanout ' $(SPARE_CHECK)/cases/buffered.log; then \
		echo "spare-check-cases: buffered.odb rejected"; grep -a '^spare map: FAIL' $(SPARE_CHECK)/cases/buffered.log; \
	else \
		echo "spare-check-cases: buffered.odb failed for another reason"; tail -20 $(SPARE_CHECK)/cases/buffered.log; \
		failed="$$failed buffered"; \
	fi; \
	SPARE_DATABASE=$(BUILD)/tcf_lane/final.odb SPARE_CASE=$(SPARE_CHECK)/cases/fanout.odb \
		$(call flat_timing,$(SPARE_CASES)/plant_fanout.tcl,$(SPARE_CHECK)/cases/plant_fanout.log) \
		|| { tail -20 $(SPARE_CHECK)/cases/plant_fanout.log; exit 1; }; \
	grep -a '^plant:' $(SPARE_CHECK)/cases/plant_fanout.log; \
	if $(call spare_map,$(SPARE_CHECK)/cases/fanout.odb,$(SPARE_CHECK)/cases/fanout.csv,$(SPARE_CHECK)/cases/fanout.log); then \
		echo "spare-check-cases: the lane with a joined tie net was accepted"; failed="$$failed fanout"; \
	elif [ "$$(grep -c '^spare map: FAIL fanout ' $(SPARE_CHECK)/cases/fanout.log)" = 1 ] && \
		grep -q '^spare map: FAIL fanout tie net spare_0_0_low ' $(SPARE_CHECK)/cases/fanout.log && \
		! grep -q '^spare map: FAIL untied ' $(SPARE_CHECK)/cases/fanout.log; then \
		echo "spare-check-cases: the lane with a joined tie net rejected"; \
		grep -a '^spare map: FAIL' $(SPARE_CHECK)/cases/fanout.log; \
	else \
		echo "spare-check-cases: the lane with a joined tie net failed for another reason"; \
		tail -20 $(SPARE_CHECK)/cases/fanout.log; failed="$$failed fanout"; \
	fi; \
	SPARE_DATABASE=$(BUILD)/tcf_lane/final.odb SPARE_CASE=$(SPARE_CHECK)/cases/used.odb \
		$(call flat_timing,$(SPARE_CASES)/plant_used.tcl,$(SPARE_CHECK)/cases/plant_used.log) \
		|| { tail -20 $(SPARE_CHECK)/cases/plant_used.log; exit 1; }; \
	grep -a '^plant:' $(SPARE_CHECK)/cases/plant_used.log; \
	if SPARE_RELEASED="$(SPARE_LANE_RELEASED)" SPARE_USED=$(SPARE_CASES)/used_wired.txt \
		$(call spare_map,$(SPARE_CHECK)/cases/used.odb,$(SPARE_CHECK)/cases/used_wired.csv,$(SPARE_CHECK)/cases/used_wired.log) && \
		[ "$$(grep -c '^spare map: used spare_0_0_[56] (sg13g2_inv_1), inputs A:' $(SPARE_CHECK)/cases/used_wired.log)" = 2 ] && \
		grep -q '^spare map: left sg13g2_inv_1 *36 of  38 in 18 groups' $(SPARE_CHECK)/cases/used_wired.log; then \
		echo "spare-check-cases: the wired lane with both inverters listed passed"; \
		grep -a -E '^spare (map: used|group: .*used)' $(SPARE_CHECK)/cases/used_wired.log; \
	else \
		echo "spare-check-cases: the wired lane with both inverters listed did not pass"; \
		tail -20 $(SPARE_CHECK)/cases/used_wired.log; failed="$$failed used_wired"; \
	fi; \
	if SPARE_RELEASED="$(SPARE_LANE_RELEASED)" SPARE_USED=$(SPARE_CASES)/used_planted.txt \
		$(call spare_map,$(SPARE_CHECK)/cases/used.odb,$(SPARE_CHECK)/cases/used_planted.csv,$(SPARE_CHECK)/cases/used_planted.log); then \
		echo "spare-check-cases: the wired lane with a tied spare listed was accepted"; failed="$$failed used_planted"; \
	elif [ "$$(grep -c '^spare map: FAIL \(listed\|unlisted\|untied\) ' $(SPARE_CHECK)/cases/used_planted.log)" = 3 ] && \
		grep -q '^spare map: FAIL listed spare_0_0_1 (sg13g2_nand2_1) is listed as used, but its output Y has no load, A is still on tie net spare_0_0_low' \
			$(SPARE_CHECK)/cases/used_planted.log && \
		grep -q '^spare map: FAIL unlisted spare_0_0_6/Y drives planted_unlisted_net with a load, but spare_0_0_6 is not listed' \
			$(SPARE_CHECK)/cases/used_planted.log && \
		grep -q '^spare map: FAIL untied spare_0_0_6/A is on net ' $(SPARE_CHECK)/cases/used_planted.log && \
		! grep -q '^spare map: FAIL fanout ' $(SPARE_CHECK)/cases/used_planted.log; then \
		echo "spare-check-cases: the wired lane with a tied spare listed rejected"; \
		grep -a -E '^spare map: FAIL( (listed|unlisted|untied) |,)' $(SPARE_CHECK)/cases/used_planted.log; \
	else \
		echo "spare-check-cases: the wired lane with a tied spare listed failed for another reason"; \
		tail -20 $(SPARE_CHECK)/cases/used_planted.log; failed="$$failed used_planted"; \
	fi; \
	head -c 4096 $(SPARE_LIBERTY) | sed 's/default_max_fanout : 8;/default_max_fanout : eight;/' > $(SPARE_CHECK)/cases/no_limit.lib; \
	for liberty in missing no_limit; do \
		case $$liberty in \
			missing) wanted="cannot read $(SPARE_CHECK)/cases/missing.lib";; \
			no_limit) wanted="no single whole default_max_fanout in $(SPARE_CHECK)/cases/no_limit.lib";; \
		esac; \
		if SPARE_RELEASED="$(SPARE_LANE_RELEASED)" SPARE_LIBERTY=$(SPARE_CHECK)/cases/$$liberty.lib \
			SPARE_DATABASE=$(BUILD)/tcf_lane/final.odb SPARE_MAP=$(SPARE_CHECK)/cases/$$liberty.csv \
			$(call flat_timing,scripts/spare_map.tcl,$(SPARE_CHECK)/cases/$$liberty.log); then \
			echo "spare-check-cases: the lane with $$liberty.lib was accepted"; failed="$$failed $$liberty"; \
		elif grep -q "^spare map: FAIL, $$wanted" $(SPARE_CHECK)/cases/$$liberty.log; then \
			echo "spare-check-cases: the lane with $$liberty.lib rejected"; grep -a '^spare map: FAIL' $(SPARE_CHECK)/cases/$$liberty.log; \
		else \
			echo "spare-check-cases: the lane with $$liberty.lib failed for another reason"; \
			tail -20 $(SPARE_CHECK)/cases/$$liberty.log; failed="$$failed $$liberty"; \
		fi; \
	done; \
	if [ -n "$$failed" ]; then echo "spare-check-cases: failed:$$failed"; exit 1; fi

# The packer's room flags over the whole range of the budget: a unit bench
# fills the FIFO until clusters are refused and drains it again, three
# times, while the packer's assertions hold each flag to its compare of the
# budget. The bench runs on the RTL, and on a copy whose compares lose bit 8
# of the budget, which must fail.
PACKER := $(BUILD)/packer
PACKER_RTL := rtl/tcf_pkg.sv rtl/tcf_staging_buffer.sv rtl/tcf_record_buffer.sv
# Cap each log at 20 MB: the planted copy fails its assertions in every
# cycle, and its log once filled the disk.
PACKER_LOG_BLOCKS := 20000
.PHONY: packer-bench
packer-bench:
	@mkdir -p $(PACKER)
	@sed "s/budget_gained >= (BUDGET_BITS + 2)'(amount)/(budget_gained \& ~13'd256) >= (BUDGET_BITS + 2)'(amount)/" \
		rtl/tcf_packer.sv > $(PACKER)/tcf_packer_planted.sv
	@cmp -s rtl/tcf_packer.sv $(PACKER)/tcf_packer_planted.sv && { echo "packer-bench: the plant found no compare"; exit 1; } || true
	@printf '%s\n' $(PACKER_RTL) rtl/tcf_packer.sv tests/packer/tcf_packer_tb.sv > $(PACKER)/rtl.f
	@printf '%s\n' $(PACKER_RTL) $(PACKER)/tcf_packer_planted.sv tests/packer/tcf_packer_tb.sv > $(PACKER)/planted.f
	@failed=; \
	echo "packer-bench: running the RTL"; \
	( ulimit -f $(PACKER_LOG_BLOCKS); $(call four_state,$(PACKER)/rtl.f,,tcf_packer_tb,$(PACKER)/rtl.log) ) && status=0 || status=$$?; \
	grep -a -e '^packer:' -e '^PACKER' -e 'tcf_packer:' $(PACKER)/rtl.log | head -20; \
	if [ $$status -eq 0 ] && grep -qx 'PACKER PASS' $(PACKER)/rtl.log && ! grep -q 'tcf_packer:' $(PACKER)/rtl.log; then \
		echo "packer-bench: the RTL passed"; \
	else \
		echo "packer-bench: the RTL failed, see $(PACKER)/rtl.log"; failed="$$failed rtl"; \
	fi; \
	echo "packer-bench: running the copy without bit 8 in the compares, which must fail"; \
	( ulimit -f $(PACKER_LOG_BLOCKS); $(call four_state,$(PACKER)/planted.f,,tcf_packer_tb,$(PACKER)/planted.log) ) || true; \
	grep -a -m 3 'tcf_packer:' $(PACKER)/planted.log || true; \
	if grep -q 'tcf_packer: \(cluster\|record\) room flag' $(PACKER)/planted.log; then \
		echo "packer-bench: the planted copy failed as it must"; \
	else \
		echo "packer-bench: the planted copy was not caught, see $(PACKER)/planted.log"; failed="$$failed planted"; \
	fi; \
	if [ -n "$$failed" ]; then echo "packer-bench: failed:$$failed"; exit 1; fi

# Pictures of the routed GDS of each level, for the records in runs/
.PHONY: pictures
pictures: $(BUILD)/tcf_top/final.gds $(BUILD)/tcf_lane/final.gds
	@mkdir -p $(BUILD)/pictures
	$(PYTHON_KLAYOUT) scripts/gds_picture.py $(BUILD)/tcf_top/final.gds $(BUILD)/pictures/tcf_top_routed.png \
		--layers Metal2,Metal3,Metal4,TopMetal2
	$(PYTHON_KLAYOUT) scripts/gds_picture.py $(BUILD)/tcf_lane/final.gds $(BUILD)/pictures/tcf_lane_routed.png \
		--width 400 --layers Metal2,Metal3,Metal4,Metal5,TopMetal1

# Hand-off views of the top, gathered in one folder with their checksums.
# The abstract and the timing views get their tap ports, obstructions and
# supply pins here, the constraints of each mode are written out by the
# timer with numbers in place of the sign-off helper, and the spare-cell map
# lists the tie nets of every spare cell at both levels, once the spare check
# below has passed on each.
HANDOFF := $(BUILD)/handoff
HANDOFF_LOGS := $(BUILD)/handoff_logs
HANDOFF_MODES := func shift bist
# core period and name suffix of each rating's constraints
HANDOFF_RATINGS := 6.25: 5.55:_180mhz
HANDOFF_CHECK_CORNERS := slow_1p08V_125C fast_1p32V_m40C
HANDOFF_CASES := tests/cases/handoff
HANDOFF_KIT_LIB := $(FLOW_HOME)/platforms/ihp-sg13g2/lib
HANDOFF_SPARES_USED ?=
# The SRAM's fast view is at -55 C.
handoff_libs = $(HANDOFF_KIT_LIB)/sg13g2_stdcell_$(1).lib \
	$(HANDOFF_KIT_LIB)/RM_IHPSG13_1P_256x64_c2_bm_bist_$$(echo $(1) | sed s/m40C/m55C/).lib \
	$(BUILD)/tcf_lane/tcf_lane_$(1).lib

# Run one session of the timer: script, log, then what it prints of its own.
handoff_session = $(call flat_timing,$(1),$(2)) || { tail -20 $(2); exit 1; }; grep -a -E '^(handoff|spare map|model paths)' $(2)

.PHONY: handoff
handoff: top-final $(TOP_VIEWS) $(LANE_LIBS) density
	@rm -rf $(HANDOFF) $(HANDOFF_LOGS)
	@mkdir -p $(addprefix $(HANDOFF)/,gds lef lib netlist spef sdc density spares) $(HANDOFF_LOGS)
	@echo "handoff: merged GDS, netlists and parasitics"
	cp $(BUILD)/tcf_top/final.gds $(HANDOFF)/gds/tcf_top.gds
	cp $(BUILD)/tcf_top/final.v $(HANDOFF)/netlist/tcf_top.v
	cp $(BUILD)/tcf_lane/final.v $(HANDOFF)/netlist/tcf_lane.v
	@for corner in $(CORNERS); do \
		cp $(BUILD)/tcf_top/final_$$corner.spef $(HANDOFF)/spef/tcf_top_$$corner.spef && \
		cp $(BUILD)/tcf_lane/final_$$corner.spef $(HANDOFF)/spef/tcf_lane_$$corner.spef || exit 1; \
	done
	@echo "handoff: abstract and timing views"
	$(PYTHON) scripts/handoff_views.py lef $(BUILD)/tcf_top/tcf_top.lef $(HANDOFF)/lef/tcf_top.lef
	@for corner in $(CORNERS); do \
		$(PYTHON) scripts/handoff_views.py liberty $(BUILD)/tcf_top/tcf_top_$$corner.lib \
			$(HANDOFF)/lib/tcf_top_$$corner.lib || exit 1; \
	done
	@for rating in $(HANDOFF_RATINGS); do for mode in $(HANDOFF_MODES); do \
		name=tcf_top$${rating#*:}_$$mode; \
		echo "handoff: constraints $$name.sdc, core period $${rating%%:*} ns"; \
		case $$mode in func) source=constraints/tcf_top.sdc;; *) source=constraints/tcf_top.$$mode.sdc;; esac; \
		CORE_PERIOD_NS=$${rating%%:*} HANDOFF_FOLDER=$(BUILD)/tcf_top HANDOFF_SDC=$$source HANDOFF_OUT=$(HANDOFF)/sdc/$$name.sdc \
			$(call handoff_session,scripts/handoff_sdc.tcl,$(HANDOFF_LOGS)/sdc_$$name.log); \
	done; done
	@echo "handoff: density maps"
	cp $(BUILD)/density/tcf_top/*.png $(BUILD)/density/tcf_top/*.csv $(HANDOFF)/density/
	@echo "handoff: spare-cell map"
	@SPARE_RELEASED="$(SPARE_LANE_RELEASED)" SPARE_LIBERTY=$(SPARE_LIBERTY) SPARE_DATABASE=$(BUILD)/tcf_lane/final.odb \
		$(if $(HANDOFF_SPARES_USED),SPARE_USED=$(HANDOFF_SPARES_USED)) \
		SPARE_MAP=$(HANDOFF_LOGS)/tcf_lane_spares.csv \
		$(call handoff_session,scripts/spare_map.tcl,$(HANDOFF_LOGS)/spares_tcf_lane.log)
	@SPARE_LIBERTY=$(SPARE_LIBERTY) SPARE_DATABASE=$(BUILD)/tcf_top/final.odb SPARE_MAP=$(HANDOFF)/spares/tcf_top_spares.csv \
		SPARE_PARTITION=tcf_lane SPARE_PARTITION_MAP=$(HANDOFF_LOGS)/tcf_lane_spares.csv \
		$(call handoff_session,scripts/spare_map.tcl,$(HANDOFF_LOGS)/spares_tcf_top.log)
	$(PYTHON_KLAYOUT) scripts/handoff_views.py check --gds $(HANDOFF)/gds/tcf_top.gds \
		--lef $(HANDOFF)/lef/tcf_top.lef --lib $(HANDOFF)/lib/*.lib
	@cd $(HANDOFF) && find . -type f ! -name SHA256SUMS | LC_ALL=C sort | xargs sha256sum > SHA256SUMS
	@echo "handoff: $$(wc -l < $(HANDOFF)/SHA256SUMS) files in $(HANDOFF), listed with their checksums in SHA256SUMS"

# Time the ports of the extracted top at one corner: corner, figures, log.
model_paths = MODEL_CORNER=$(1) MODEL_OUT=$(2) MODEL_NETLIST=$(HANDOFF)/netlist/tcf_top.v \
	MODEL_SPEF=$(HANDOFF)/spef/tcf_top_$(1).spef MODEL_LANE_LIB=$(BUILD)/tcf_lane/tcf_lane_$(1).lib \
	MODEL_SDC=constraints/tcf_top.sdc $(call handoff_session,scripts/model_paths.tcl,$(3))

# Read one hand-off SDC in a clean session: file, corner, log. It fails on
# any message while the file is read.
sdc_check = SDC_CHECK_FILE=$(1) SDC_CHECK_CORNER=$(2) SDC_CHECK_NETLIST=$(HANDOFF)/netlist/tcf_top.v \
	SDC_CHECK_LIBS="$(call handoff_libs,$(2))" $(call flat_timing,scripts/sdc_check.tcl,$(3)) \
	&& ! sed -n '/^sdc-check: reading/,/^sdc-check: read /p' $(3) | grep -E 'WARNING|ERROR|Error' \
	&& grep '^sdc-check: clocks' $(3)

# The timing views against the extracted top at the slow and fast corners,
# within the sign-off's tolerance for a rebuilt Liberty figure (1%, or 0.5 ps
# for a small one), and every hand-off SDC in a clean session at both.
.PHONY: handoff-check handoff-cases
handoff-check:
	@mkdir -p $(HANDOFF_LOGS)
	@failed=; \
	for corner in $(HANDOFF_CHECK_CORNERS); do \
		echo "handoff-check: timing view at $$corner"; \
		$(call model_paths,$$corner,$(HANDOFF_LOGS)/paths_$$corner.csv,$(HANDOFF_LOGS)/paths_$$corner.log); \
		$(PYTHON) scripts/model_check.py --lib $(HANDOFF)/lib/tcf_top_$$corner.lib \
			--paths $(HANDOFF_LOGS)/paths_$$corner.csv > $(HANDOFF_LOGS)/model_$$corner.log \
			|| failed="$$failed model_$$corner"; \
		grep -v 'not compared' $(HANDOFF_LOGS)/model_$$corner.log | tail -n 4; \
		for rating in $(HANDOFF_RATINGS); do for mode in $(HANDOFF_MODES); do \
			name=tcf_top$${rating#*:}_$$mode; \
			echo "handoff-check: $$name.sdc at $$corner"; \
			$(call sdc_check,$(HANDOFF)/sdc/$$name.sdc,$$corner,$(HANDOFF_LOGS)/sdc_check_$${name}_$$corner.log) \
				|| failed="$$failed sdc_$${name}_$$corner"; \
		done; done; \
	done; \
	if [ -n "$$failed" ]; then echo "handoff-check: failed:$$failed"; exit 1; fi; \
	echo "handoff-check: every view passed"

# The cases must fail: a timing view with one arc 20 ps late, an SDC that
# names a port the top lacks, and an abstract with a pin on the east edge.
handoff-cases:
	@mkdir -p $(HANDOFF_LOGS)/cases
	$(PYTHON) $(HANDOFF_CASES)/make_cases.py --lib $(HANDOFF)/lib/tcf_top_slow_1p08V_125C.lib \
		--sdc $(HANDOFF)/sdc/tcf_top_func.sdc --lef $(HANDOFF)/lef/tcf_top.lef --out $(HANDOFF_LOGS)/cases
	@failed=; \
	if [ ! -f $(HANDOFF_LOGS)/paths_slow_1p08V_125C.csv ]; then \
		$(call model_paths,slow_1p08V_125C,$(HANDOFF_LOGS)/paths_slow_1p08V_125C.csv,$(HANDOFF_LOGS)/paths_slow.log); \
	fi; \
	if $(PYTHON) scripts/model_check.py --lib $(HANDOFF_LOGS)/cases/late_arc.lib \
		--paths $(HANDOFF_LOGS)/paths_slow_1p08V_125C.csv > $(HANDOFF_LOGS)/cases/late_arc.log; then \
		echo "handoff-cases: late_arc.lib was accepted"; failed="$$failed late_arc"; \
	elif [ "$$(grep -c '^model-check: FAIL ' $(HANDOFF_LOGS)/cases/late_arc.log)" = 1 ] && \
		grep -q '^model-check: FAIL adc_sample\[100\] setup rise (clk)' $(HANDOFF_LOGS)/cases/late_arc.log; then \
		echo "handoff-cases: late_arc.lib rejected"; grep '^model-check: FAIL adc' $(HANDOFF_LOGS)/cases/late_arc.log; \
	else \
		echo "handoff-cases: late_arc.lib failed for another reason"; failed="$$failed late_arc"; \
	fi; \
	if $(call sdc_check,$(HANDOFF_LOGS)/cases/unknown_port.sdc,slow_1p08V_125C,$(HANDOFF_LOGS)/cases/unknown_port.log); then \
		echo "handoff-cases: unknown_port.sdc was accepted"; failed="$$failed unknown_port"; \
	else \
		echo "handoff-cases: unknown_port.sdc rejected"; \
	fi; \
	if $(PYTHON) scripts/handoff_views.py check --lef $(HANDOFF_LOGS)/cases/east_pin.lef > $(HANDOFF_LOGS)/cases/east_pin.log; then \
		echo "handoff-cases: east_pin.lef was accepted"; failed="$$failed east_pin"; \
	elif grep -q '^handoff-views: FAIL lef pin edges' $(HANDOFF_LOGS)/cases/east_pin.log; then \
		echo "handoff-cases: east_pin.lef rejected"; grep 'FAIL lef' $(HANDOFF_LOGS)/cases/east_pin.log; \
	else \
		echo "handoff-cases: east_pin.lef failed for another reason"; failed="$$failed east_pin"; \
	fi; \
	if [ -n "$$failed" ]; then echo "handoff-cases: failed:$$failed"; exit 1; fi

# reference model
.PHONY: model
model:
	@echo "model: tests of the reference model"
	$(PYTHON) -m pytest -q -p no:cacheprovider tests

# constraints before routing
EARLY_LANE ?= $(BUILD)/tcf_lane/synth.v
EARLY_TOP ?= $(BUILD)/tcf_top/synth.v

# The early checks and the function checks run at both ratings: the
# 160 MHz levels and the 180 MHz grade's, whose bench runs at 5.55 ns.
.PHONY: early early-lane early-top early-lane-180mhz early-top-180mhz
early: early-lane early-top early-lane-180mhz early-top-180mhz

early-lane early-lane-180mhz: early-%: $(EARLY_LANE)
	$(SIGNOFF) run signoff/tcf_$(subst -,_,$*).toml -j $(THREADS) --early $(EARLY_LANE) --out $(BUILD)/signoff/tcf_$(subst -,_,$*).early

early-top early-top-180mhz: early-%: $(EARLY_TOP)
	$(SIGNOFF) run signoff/tcf_$(subst -,_,$*).toml -j $(THREADS) --early $(EARLY_TOP) --out $(BUILD)/signoff/tcf_$(subst -,_,$*).early

# function checks of the sign-off command
FUNCTION_CHECKS := lock,design,bench

.PHONY: function function-lane function-top function-lane-180mhz function-top-180mhz
function: function-lane function-top function-lane-180mhz function-top-180mhz

function-lane function-lane-180mhz function-top-180mhz: function-%:
	$(SIGNOFF) run signoff/tcf_$(subst -,_,$*).toml -j $(THREADS) --only $(FUNCTION_CHECKS) --out $(BUILD)/signoff/tcf_$(subst -,_,$*).function

# Mutants and coverage are drawn over the whole design, the lanes included, so the top's run holds them.
function-top:
	$(SIGNOFF) run signoff/tcf_top.toml -j $(THREADS) --only $(FUNCTION_CHECKS),mutants,coverage --out $(BUILD)/signoff/tcf_top.function

# design files of the 180 MHz grade
RATING_DESIGNS := designs/tcf_lane.json:designs/tcf_lane_180mhz.json design.json:designs/tcf_top_180mhz.json

.PHONY: ratings ratings-check
ratings:
	@for pair in $(RATING_DESIGNS); do $(PYTHON) scripts/rating_design.py --period 5.55 $${pair%%:*} $${pair##*:}; done

ratings-check:
	@for pair in $(RATING_DESIGNS); do $(PYTHON) scripts/rating_design.py --check --period 5.55 $${pair%%:*} $${pair##*:}; done

# flat timing across the hierarchy
# A level gives its routed netlist and parasitics once its flow has written
# them, and before that the netlist and placement estimates of its clock tree.
# The target times the levels as their flows have left them and builds none.
FLAT := $(BUILD)/flat
FLAT_MODES := func shift bist
FLAT_CORNERS := slow_1p08V_125C fast_1p32V_m40C
FLAT_CASES := tests/cases/flat
flat_routed = $(and $(wildcard $(BUILD)/$(1)/final.v), \
	$(filter $(words $(FLAT_CORNERS)),$(words $(wildcard $(FLAT_CORNERS:%=$(BUILD)/$(1)/final_%.spef)))))
flat_netlist = $(if $(call flat_routed,$(1)),$(BUILD)/$(1)/final.v,$(FLAT)/$(1)/cts.v)
flat_spef = $(if $(call flat_routed,$(1)),$(BUILD)/$(1)/final_$(2).spef,$(FLAT)/$(1)/cts.spef)
flat_sdc = constraints/tcf_top$(if $(filter-out func,$(1)),.$(1)).sdc

# Refuse a routed level whose parasitics are older than its netlist.
flat_check = $(if $(call flat_routed,$(1)),$(foreach corner,$(FLAT_CORNERS), \
	[ $(BUILD)/$(1)/final_$(corner).spef -nt $(BUILD)/$(1)/final.v ] \
		|| { echo "flat-timing: $(BUILD)/$(1)/final_$(corner).spef is older than final.v"; exit 1; };))

# Write a level's netlist and estimates again when its clock tree database is newer.
flat_estimates = $(if $(call flat_routed,$(1)),, \
	if [ ! -f $(FLAT)/$(1)/cts.spef ] || [ ! -f $(BUILD)/$(1)/cts.odb ] || [ $(BUILD)/$(1)/cts.odb -nt $(FLAT)/$(1)/cts.spef ] \
		|| [ scripts/flat_netlist.tcl -nt $(FLAT)/$(1)/cts.spef ]; then \
		echo "flat-timing: netlist and estimates of $(1)"; mkdir -p $(FLAT)/$(1); \
		FLAT_LEVEL=$(1) FLAT_DATABASE=$(BUILD)/$(1)/cts.odb FLAT_FOLDER=$(FLAT)/$(1) \
			$(call flat_timing,scripts/flat_netlist.tcl,$(FLAT)/$(1)/netlist.log) \
			|| { tail -20 $(FLAT)/$(1)/netlist.log; exit 1; }; \
	fi;)

# Run one session: mode, corner, constraints, name. It prints its own lines from the log.
flat_run = echo "flat-timing: $(1) at $(2), core period $(5) ns"; \
	if CORE_PERIOD_NS=$(5) FLAT_MODE=$(1) FLAT_CORNER=$(2) FLAT_SDC=$(3) FLAT_FOLDER=$(FLAT)/$(4) \
		FLAT_LANE_NETLIST=$(call flat_netlist,tcf_lane) FLAT_TOP_NETLIST=$(call flat_netlist,tcf_top) \
		FLAT_LANE_SPEF=$(call flat_spef,tcf_lane,$(2)) FLAT_TOP_SPEF=$(call flat_spef,tcf_top,$(2)) \
		$(call flat_timing,scripts/flat_timing.tcl,$(FLAT)/$(4).log); then status=0; else status=$$?; fi; \
	grep -a -E '^(flat |clock |  )' $(FLAT)/$(4).log || tail -20 $(FLAT)/$(4).log;

# Every mode runs at both corners and at both ratings' core periods, each in
# a session of its own, and the clock check must then fail on the case with
# a late lane clock.
FLAT_PERIODS := 6.25 5.55
.PHONY: flat-timing
flat-timing:
	@mkdir -p $(FLAT); $(call flat_check,tcf_lane) $(call flat_check,tcf_top) \
	$(call flat_estimates,tcf_lane) $(call flat_estimates,tcf_top) \
	failed=; \
	$(foreach period,$(FLAT_PERIODS),$(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS), \
		$(call flat_run,$(mode),$(corner),$(call flat_sdc,$(mode)),$(mode)_$(corner)_$(period),$(period)) \
		[ $$status -eq 0 ] || failed="$$failed $(mode)_$(corner)_$(period)";))) \
	$(call flat_run,func,slow_1p08V_125C,$(FLAT_CASES)/late_lane_clock.sdc,late_lane_clock,5.55) \
	if grep -q '^clock .*: FAIL' $(FLAT)/late_lane_clock.log; then \
		echo "flat-timing: late_lane_clock.sdc rejected"; \
	else \
		echo "flat-timing: late_lane_clock.sdc was accepted"; failed="$$failed late_lane_clock"; \
	fi; \
	if [ -n "$$failed" ]; then echo "flat-timing: failed:$$failed"; exit 1; fi; \
	echo "flat-timing: every mode, corner and period passed"

# continuous integration
# Each step runs in a make of its own, so that the top's synthesis sees the
# lane's new views, and every step runs even after one has failed. The
# function checks run beside the layout, and the checks of the routed
# design in four groups beside each other, each group on its own pinned
# thread count, with its output in build/ci/GROUP.log until it ends.
CI_FUNCTION_STEPS := function model ratings-check
CI_LAYOUT_STEPS := "synth-lane $(FLOW_LANE_TARGETS)" "synth-top $(FLOW_TOP_TARGETS)"
comma := ,
CI_CHECK_GROUPS := routed:$(subst $() ,$(comma),$(FLOW_CI_TARGETS)),early,equiv \
	simulation:xcheck,scan-shift,packer-bench \
	flat:flat-timing \
	layout:density,antenna-strict-cases,offgrid-cases,ir-grid-cases,clock-sinks,clock-sinks-cases,min-area-cases,wide-space,wide-space-cases,spare-check,spare-check-cases
CI_FUNCTION_THREADS := 6
CI_LAYOUT_THREADS := 8
CI_CHECK_THREADS := 3

# Run steps one after another: group name, threads, steps.
define ci_group
	failed=; for step in $(3); do \
		echo "ci: make $$step"; \
		$(MAKE) --no-print-directory -k THREADS=$(2) $$step || failed="$$failed, $$step"; \
	done; \
	if [ -n "$$failed" ]; then echo "$${failed#, }" > $(BUILD)/ci/$(1).failed; fi
endef

.PHONY: ci
ci:
	@rm -rf $(BUILD)/ci; mkdir -p $(BUILD)/ci; \
	( $(call ci_group,function,$(CI_FUNCTION_THREADS),$(CI_FUNCTION_STEPS)) ) > $(BUILD)/ci/function.log 2>&1 & function=$$!; \
	echo "ci: function checks beside the layout, log in $(BUILD)/ci/function.log"; \
	$(call ci_group,layout_flow,$(CI_LAYOUT_THREADS),$(CI_LAYOUT_STEPS)); \
	pids=; \
	for group in $(CI_CHECK_GROUPS); do \
		name=$${group%%:*}; steps=$$(echo "$${group#*:}" | tr ',' ' '); \
		echo "ci: checks $$name beside each other, log in $(BUILD)/ci/$$name.log"; \
		( $(call ci_group,$$name,$(CI_CHECK_THREADS),$$steps) ) > $(BUILD)/ci/$$name.log 2>&1 & pids="$$pids $$!"; \
	done; \
	for pid in $$pids $$function; do wait $$pid || true; done; \
	for log in $(BUILD)/ci/*.log; do echo "ci: $$log"; cat $$log; done; \
	failed=$$(cat $(BUILD)/ci/*.failed 2> /dev/null | paste -sd, - || true); \
	if [ -n "$$failed" ]; then echo "ci: failed: $$failed"; exit 1; fi; \
	echo "ci: every step passed"

# sign-off, lane before top: the top's levels check reads the lane's run
# under build/signoff. Each whole run renews its row of runs/signoff.csv;
# SIGNOFF_FLAGS= leaves the record alone.
SIGNOFF_FLAGS ?= --record

# What the sign-off and the project's own checks after it need, checked before
# the first stage, since a missing package would otherwise stop the run hours in.
# Python modules by interpreter: the plain one runs the drop solve, the one with
# the layout database module runs the GDS checks and the density maps.
PREREQ_PYTHON_MODULES := scipy.sparse numpy
PREREQ_KLAYOUT_MODULES := klayout.db klayout.lay numpy
PREREQ_COMMANDS := $(SIGNOFF) openroad verilator $(TOOL_COMMANDS)

.PHONY: prerequisites
prerequisites:
	@missing=; \
	for command in $(PREREQ_COMMANDS); do \
		command -v $$command > /dev/null || missing="$$missing\n  the command $$command (see README.rst, Building and testing)"; \
	done; \
	for module in $(PREREQ_PYTHON_MODULES); do \
		$(PYTHON) -c "import $$module" 2> /dev/null || \
			missing="$$missing\n  the Python module $$module for $(PYTHON): $(PYTHON) -m pip install $${module%%.*}"; \
	done; \
	for module in $(PREREQ_KLAYOUT_MODULES); do \
		$(PYTHON_KLAYOUT) -c "import $$module" 2> /dev/null || \
			missing="$$missing\n  the Python module $$module for $(PYTHON_KLAYOUT): $(PYTHON_KLAYOUT) -m pip install $${module%%.*}"; \
	done; \
	if [ -n "$$missing" ]; then echo -e "prerequisites: missing, install before make signoff:$$missing"; exit 1; fi; \
	echo "prerequisites: every command and Python module that make signoff uses is present"

# The levels of each kind run side by side, each on an equal share of the
# threads: the lanes' levels, then the tops', whose levels checks read the
# lanes' runs. A run's output stands in its log under build/signoff until
# the group ends. The runs of a group may renew runs/signoff.csv in the same
# moment, so each group ends with a check that the record holds every
# report's figures.
SIGNOFF_LANE_LEVELS := tcf_lane tcf_lane_180mhz
SIGNOFF_TOP_LEVELS := tcf_top tcf_top_180mhz
signoff_share = $(or $(filter-out 0,$(shell echo $$(( $(THREADS) / $(words $(1)) )))),1)
define signoff_levels
	@mkdir -p $(BUILD)/signoff; status=0; pids=; \
	echo "signoff: $(1) side by side, $(call signoff_share,$(1)) threads each"; \
	for level in $(1); do \
		$(SIGNOFF) run signoff/$$level.toml -j $(call signoff_share,$(1)) $(SIGNOFF_FLAGS) > $(BUILD)/signoff/$$level.log 2>&1 & pids="$$pids $$!"; \
	done; \
	for pid in $$pids; do wait $$pid || status=1; done; \
	for level in $(1); do cat $(BUILD)/signoff/$$level.log; done; \
	if [ -n "$(SIGNOFF_FLAGS)" ]; then \
		$(PYTHON) scripts/record_check.py $(foreach level,$(1),$(level)=$(BUILD)/signoff/$(level)/report.json) || status=1; \
	fi; \
	exit $$status
endef

# The project's checks of the merged GDS and the layouts run beside the
# tops' sign-off on a few threads of their own, since neither reads the
# other. The drop checks of the grids read the tops' power reports, so they
# run after.
SIGNOFF_CHECK_THREADS := 4
SIGNOFF_GDS_CHECKS := route-check antenna-strict offgrid min-area wide-space clock-sinks density flat-timing scan-shift \
	xcheck check-floorplan spare-check

.PHONY: signoff signoff-lanes signoff-tops signoff-gds-checks
signoff-lanes:
	$(call signoff_levels,$(SIGNOFF_LANE_LEVELS))

signoff-tops:
	$(call signoff_levels,$(SIGNOFF_TOP_LEVELS))

signoff-gds-checks:
	@failed=; \
	for target in $(SIGNOFF_GDS_CHECKS); do \
		echo "signoff-gds-checks: make $$target"; \
		$(MAKE) --no-print-directory $$target || failed="$$failed $$target"; \
	done; \
	if [ -n "$$failed" ]; then echo "signoff-gds-checks: failed:$$failed"; exit 1; fi

signoff: prerequisites
	$(MAKE) --no-print-directory synth-lane $(FLOW_LANE_TARGETS)
	$(MAKE) --no-print-directory synth-top $(FLOW_TOP_TARGETS)
	$(MAKE) --no-print-directory signoff-lanes
	@mkdir -p $(BUILD)/signoff; status=0; \
	echo "signoff: the project's layout checks beside the tops, $(SIGNOFF_CHECK_THREADS) threads, log in $(BUILD)/signoff/gds_checks.log"; \
	$(MAKE) --no-print-directory THREADS=$(SIGNOFF_CHECK_THREADS) signoff-gds-checks > $(BUILD)/signoff/gds_checks.log 2>&1 & checks=$$!; \
	$(MAKE) --no-print-directory signoff-tops || status=1; \
	wait $$checks || status=1; \
	cat $(BUILD)/signoff/gds_checks.log; \
	exit $$status
	$(MAKE) --no-print-directory ir-grid

.PHONY: clean
clean:
	rm -rf $(BUILD)/tcf_lane $(BUILD)/tcf_top $(BUILD)/bench $(BUILD)/lint $(BUILD)/signoff
