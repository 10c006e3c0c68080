# Release 1.2 function rules

ECO := $(BUILD)/eco1
ECO_SOURCE := $(ECO)/src
ECO_PATCHES := eco/rtl.patch eco/model.patch eco/tb.patch
ECO_LANE_DESIGN := designs/tcf_lane_eco1.json
ECO_TOP_DESIGN := designs/tcf_top_eco1.json

# sources of release 1.2, from its design files
ECO_LANE_RTL := $(call json,$(ECO_LANE_DESIGN),files)
ECO_TOP_RTL := $(call json,$(ECO_TOP_DESIGN),files)
ECO_BENCH_FILES := $(call json,$(ECO_TOP_DESIGN),bench files)
ECO_BENCH_TOP := $(call json,$(ECO_TOP_DESIGN),bench top)

# patched copies of rtl/, tb/ and model/
.PHONY: eco-src
eco-src: $(ECO_SOURCE)/patched

$(ECO_SOURCE)/source.stamp: FORCE
	$(call stamp,$(sort $(wildcard rtl/*.sv tb/*.sv tb/models/*.sv model/*.py)) $(ECO_PATCHES),patch -p1)

# Apply each patch without fuzz, so that a patch that no longer fits stops the build.
$(ECO_SOURCE)/patched: $(ECO_SOURCE)/source.stamp
	@echo "eco-src: copying rtl/, tb/ and model/ into $(ECO_SOURCE)"
	rm -rf $(ECO_SOURCE)/rtl $(ECO_SOURCE)/tb $(ECO_SOURCE)/model $@
	mkdir -p $(ECO_SOURCE)
	cp -r rtl tb model $(ECO_SOURCE)/
	@for patch in $(ECO_PATCHES); do \
		echo "eco-src: applying $$patch"; \
		patch -p1 --batch --fuzz=0 --no-backup-if-mismatch -d $(ECO_SOURCE) < $$patch || exit 1; \
	done
	@touch $@

# Files of the patched sources that the design files name, for rules that need them built.
$(filter $(ECO_SOURCE)/%,$(ECO_TOP_RTL) $(ECO_LANE_RTL) $(ECO_BENCH_FILES)): $(ECO_SOURCE)/patched

# cases of release 1.2
.PHONY: eco-cases eco-model
eco-cases: $(ECO_SOURCE)/patched
	$(PYTHON) tests/gen_eco1_cases.py --model $(ECO_SOURCE)

eco-model: $(ECO_SOURCE)/patched
	@echo "eco-model: tests of the patched reference model"
	ECO_SOURCE=$(ECO_SOURCE) $(PYTHON) -m pytest -q -p no:cacheprovider eco/test_model.py

# testbench of release 1.2
# The same patched bench runs on the patched RTL, where every run must pass, and on the RTL
# of release 1.1, where each run whose cases expect a set STATUS[4] must fail on that bit.
ECO_BENCH_FLAGS ?= $(BENCH_FLAGS)
ECO_RUN_LIST := $(ECO)/bench_runs.txt
ECO_FLAG_SET := '^[bc][0-9a-f]00010010$$'

$(ECO_RUN_LIST): $(ECO_TOP_DESIGN) $(ECO_LANE_DESIGN)
	@mkdir -p $(@D)
	$(PYTHON) -c 'import json, sys; runs = [run for design in sys.argv[1:] for run in json.load(open(design))["bench"]["plusargs"]]; print("\n".join(dict.fromkeys(runs)))' $^ > $@

# build a bench: folder, RTL
define eco_verilate
	@echo "eco-bench: building $(ECO_BENCH_TOP) in $(1)"
	rm -rf $(1)/obj
	verilator $(ECO_BENCH_FLAGS) -j $(THREADS) --top-module $(ECO_BENCH_TOP) --Mdir $(1)/obj -o bench \
		$(BUILD)/lint/kit.vlt $(SIM_MODELS) $(2) $(ECO_BENCH_FILES) > $(1)/build.log 2>&1 \
		|| { tail -n 30 $(1)/build.log; false; }
endef

$(ECO)/bench/bench.stamp: FORCE $(ECO_SOURCE)/patched $(BUILD)/models/sg13g2_slgcp_1.v $(BUILD)/lint/kit.vlt
	$(call stamp,$(ECO_TOP_RTL) $(ECO_BENCH_FILES) $(SIM_MODELS) $(BUILD)/lint/kit.vlt,$(shell verilator --version) $(subst ',,$(ECO_BENCH_FLAGS)))

$(ECO)/bench/obj/bench: $(ECO)/bench/bench.stamp
	$(call eco_verilate,$(ECO)/bench,$(ECO_TOP_RTL))

$(ECO)/bench_release/bench.stamp: FORCE $(ECO_SOURCE)/patched $(BUILD)/models/sg13g2_slgcp_1.v $(BUILD)/lint/kit.vlt
	$(call stamp,$(TOP_RTL) $(ECO_BENCH_FILES) $(SIM_MODELS) $(BUILD)/lint/kit.vlt,$(shell verilator --version) $(subst ',,$(ECO_BENCH_FLAGS)))

$(ECO)/bench_release/obj/bench: $(ECO)/bench_release/bench.stamp
	$(call eco_verilate,$(ECO)/bench_release,$(TOP_RTL))

# Judge a run's log by the rule of make bench: log. It prints passed or failed. A failed
# assertion of the RTL fails the run too, as in the sign-off's bench check.
eco_verdict = if ! grep -q -e 'BENCH FAIL' -e '^%Error' -e '^ERROR: ' $(1) && \
	[ "$$(grep -v -e '^- ' -e '^FIGURE ' $(1) | tail -n 1)" = 'BENCH PASS' ]; then echo passed; else echo failed; fi

# Note for each run whether its cases expect a set flag anywhere: test name.
eco_flag = if grep -q -h -E $(ECO_FLAG_SET) tests/cases/eco1/$(1)/*.hex; then echo set; else echo clear; fi

# Run every run of both design files in Verilator: bench, folder. Each run gets a line in
# results.txt with its name, verdict and flag.
define eco_run
	@rm -f $(2)/results.txt
	@while read -r arguments; do \
		name=$$(echo "$$arguments" | tr -d '+' | tr ' ' ','); \
		test=$$(echo "$$arguments" | sed -n 's/^+test=\([a-z_]*\).*/\1/p'); \
		log=$(2)/run.$$name.log; \
		$(1) $$arguments +period_ns=6.25 > $$log 2>&1 || true; \
		echo "$$name $$($(call eco_verdict,$$log)) $$($(call eco_flag,$$test))" >> $(2)/results.txt; \
	done < $(ECO_RUN_LIST)
endef

# Every run must pass: folder, target.
define eco_judge_pass
	@failed=; \
	while read -r name verdict flag; do \
		echo "$(2): $$name $$verdict ($$(grep -c '^flag: node' $(1)/run.$$name.log) flag reads)"; \
		[ $$verdict = passed ] || failed="$$failed $$name"; \
	done < $(1)/results.txt; \
	if [ -n "$$failed" ]; then echo "$(2): failed:$$failed, see $(1)"; exit 1; fi; \
	echo "$(2): every run passed"
endef

# Every run whose cases expect a set flag must fail, on that bit alone, and the others must
# pass: folder, target.
define eco_judge_release
	@wrong=; \
	while read -r name verdict flag; do \
		log=$(1)/run.$$name.log; \
		misses=$$(grep -c 'register 0001 reads .* (mask 0010)' $$log || true); \
		others=$$(grep -e '^ERROR' -e '^%Error' $$log | grep -v -c 'register 0001 reads .* (mask 0010)' || true); \
		echo "$(2): $$name $$verdict, $$misses flag misses, $$others other errors, cases expect a $$flag flag"; \
		if [ $$flag = set ] && { [ $$verdict = passed ] || [ $$misses = 0 ] || [ $$others != 0 ]; }; then \
			wrong="$$wrong $$name"; \
		elif [ $$flag = clear ] && [ $$verdict = failed ]; then \
			wrong="$$wrong $$name"; \
		fi; \
	done < $(1)/results.txt; \
	if [ -n "$$wrong" ]; then echo "$(2): not as expected:$$wrong, see $(1)"; exit 1; fi; \
	echo "$(2): every run that expects a set flag failed on it alone, and the others passed"
endef

.PHONY: eco-bench eco-bench-release
eco-bench: $(ECO)/bench/obj/bench $(ECO_RUN_LIST)
	@echo "eco-bench: every run on the patched RTL"
	$(call eco_run,$(ECO)/bench/obj/bench,$(ECO)/bench)
	$(call eco_judge_pass,$(ECO)/bench,eco-bench)

eco-bench-release: $(ECO)/bench_release/obj/bench $(ECO_RUN_LIST)
	@echo "eco-bench-release: every run on the RTL of release 1.1, where STATUS[4] reads 0"
	$(call eco_run,$(ECO)/bench_release/obj/bench,$(ECO)/bench_release)
	$(call eco_judge_release,$(ECO)/bench_release,eco-bench-release)

# gate-level runs
# The lane netlist stands in for tcf_lane under the top's RTL (level lane) and under the
# top's routed netlist (level top). The runs of both design files go through the four-state
# simulator with the kit's cells and without timing, as the four-state check does. The check
# on release 1.1 also runs the RTL of release 1.1 there (level rtl), in a minute where the
# bench build of eco-bench-release takes a quarter of an hour.
ECO_LANE_NETLIST ?= $(or $(wildcard $(ECO)/tcf_lane/final.v),$(ECO)/synth/tcf_lane.v)
ECO_TOP_NETLIST ?= $(BUILD)/tcf_top/final.v
RELEASE_LANE_NETLIST := $(BUILD)/tcf_lane/final.v
ECO_PACKAGE := $(filter %/tcf_pkg.sv,$(ECO_TOP_RTL))

# Write the file list of each level: lane netlist, RTL of the level rtl, folder. The
# netlists are not prerequisites, so that these runs never start a layout stage.
define eco_gate_lists
	@for netlist in $(1) $(ECO_TOP_NETLIST); do \
		[ -f $$netlist ] || { echo "eco-gate: $$netlist is missing"; exit 1; }; \
	done
	@mkdir -p $(3)
	@printf '%s\n' $(XCHECK_MACROS) $(2) $(ECO_BENCH_FILES) > $(3)/rtl.f
	@printf '%s\n' $(XCHECK_MACROS) $(filter-out %/tcf_lane.sv,$(ECO_TOP_RTL)) $(1) $(ECO_BENCH_FILES) > $(3)/lane.f
	@printf '%s\n' $(XCHECK_MACROS) $(ECO_PACKAGE) $(ECO_TOP_NETLIST) $(1) $(ECO_BENCH_FILES) > $(3)/top.f
	@echo "eco-gate: lane netlist $(1), top netlist $(ECO_TOP_NETLIST)"
endef

# Run every run at each level: folder, levels. Each level keeps its own results.txt.
define eco_gate_run
	@for level in $(2); do \
		folder=$(1)/$$level; \
		mkdir -p $$folder; rm -f $$folder/results.txt; \
		start=$$(date +%s); \
		while read -r arguments; do \
			name=$$(echo "$$arguments" | tr -d '+' | tr ' ' ','); \
			test=$$(echo "$$arguments" | sed -n 's/^+test=\([a-z_]*\).*/\1/p'); \
			log=$$folder/run.$$name.log; \
			printf '%s\n' -f $(1)/$$level.f $$arguments +period_ns=6.25 > $$folder/run.$$name.f; \
			$(call four_state,$$folder/run.$$name.f,$(XCHECK_CELLS),$(ECO_BENCH_TOP),$$log) \
				|| echo "%Error: the simulator ended with status $$?" >> $$log; \
			echo "$$name $$($(call eco_verdict,$$log)) $$($(call eco_flag,$$test))" >> $$folder/results.txt; \
		done < $(ECO_RUN_LIST); \
		echo "eco-gate: level $$level, $$(wc -l < $$folder/results.txt) runs in $$(( $$(date +%s) - start )) s"; \
	done
endef

.PHONY: eco-gate-bench eco-gate-bench-release
eco-gate-bench: $(ECO_SOURCE)/patched $(ECO_RUN_LIST) $(filter $(ECO)/synth/%,$(ECO_LANE_NETLIST))
	$(call eco_gate_lists,$(ECO_LANE_NETLIST),$(ECO_TOP_RTL),$(ECO)/gate)
	$(call eco_gate_run,$(ECO)/gate,lane top)
	$(call eco_judge_pass,$(ECO)/gate/lane,eco-gate-bench lane)
	$(call eco_judge_pass,$(ECO)/gate/top,eco-gate-bench top)

eco-gate-bench-release: $(ECO_SOURCE)/patched $(ECO_RUN_LIST)
	$(call eco_gate_lists,$(RELEASE_LANE_NETLIST),$(TOP_RTL),$(ECO)/gate_release)
	$(call eco_gate_run,$(ECO)/gate_release,rtl lane top)
	$(call eco_judge_release,$(ECO)/gate_release/rtl,eco-gate-bench-release rtl)
	$(call eco_judge_release,$(ECO)/gate_release/lane,eco-gate-bench-release lane)
	$(call eco_judge_release,$(ECO)/gate_release/top,eco-gate-bench-release top)

# synthesis of the patched lane, the reference of the ECO's equivalence check
.PHONY: eco-synth eco-equiv
eco-synth: $(ECO)/synth/tcf_lane.v
	@cat $(ECO)/synth/tcf_lane/synth_cells.txt

$(ECO)/synth/tcf_lane/synth.stamp: FORCE $(ECO_SOURCE)/patched
	$(call stamp,$(ECO_LANE_RTL) tools/synthesis.tcl $(filter-out constraints/tcf_top%,$(CONSTRAINTS)) $(SIGNOFF_SDC),$(SYNTHESIS_VERSION))

$(ECO)/synth/tcf_lane.v: $(ECO)/synth/tcf_lane/synth.stamp
	@echo "synthesis: patched tcf_lane"
	$(call synthesize,tcf_lane,$(ECO)/synth/tcf_lane,$(ECO_LANE_RTL))
	cp $(ECO)/synth/tcf_lane/synth.v $@

# Prove the lane netlist against the patched RTL, with the stages of the patched synthesis.
eco-equiv: $(ECO)/synth/tcf_lane.v
	$(call prove_equal,tcf_lane,$(ECO_LANE_NETLIST),$(ECO)/synth/tcf_lane/stages,$(ECO)/equiv,$(ECO_LANE_RTL))

# function checks of the sign-off command on both levels of release 1.2
.PHONY: eco-function eco-function-lane eco-function-top
eco-function: eco-function-lane eco-function-top

eco-function-lane: $(ECO_SOURCE)/patched
	$(SIGNOFF) run signoff/tcf_lane_eco1.toml -j $(THREADS) --only $(FUNCTION_CHECKS) \
		--out $(BUILD)/signoff/tcf_lane_eco1.function

eco-function-top: $(ECO_SOURCE)/patched
	$(SIGNOFF) run signoff/tcf_top_eco1.toml -j $(THREADS) --only $(FUNCTION_CHECKS),mutants,coverage \
		--out $(BUILD)/signoff/tcf_top_eco1.function
