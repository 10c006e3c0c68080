# Tool commands

KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref

# synthesis
SYNTHESIS_VERSION := $(shell gatesyn --version 2>/dev/null)
synthesize = CORE_PERIOD_NS=$(CORE_PERIOD_NS) gatesyn tools/synthesis.tcl $(1) $(2) $(THREADS) $(3) > $(2)/synth.log 2>&1 \
	|| { grep -E 'ERROR|FLOW-04[0-2]' $(2)/synth.log; false; }

# check hand-written RTL: top, sources, and the cell and macro models that declare the kit's cells
lint_rtl = gatesyn lint --rules chip --empty-blackboxes --threads $(THREADS) --top $(1) \
	$(foreach model,$(3),--ours $(model)) $(2)

# layout, for the flow's own rules
LAYOUT := laypnr
LAYOUT_HOOKS := tools/layout_hooks.tcl
LAYOUT_VERSION := $(shell $(LAYOUT) --version 2>/dev/null)

# layout tool session for flat timing: script, log
flat_timing = LAYOUT_HOOKS=$(LAYOUT_HOOKS) $(LAYOUT) -threads $(THREADS) -exit $(1) > $(2) 2>&1

# four-state simulation
SIMULATOR := poppy

# four-state run from X: file list, cell libraries, bench top, log
four_state = $(SIMULATOR) sim -DFUNCTIONAL -nospecify --seed 1 --threads $(THREADS) --build-threads $(THREADS) \
	$(addprefix -v ,$(2)) -f $(1) --top $(3) > $(4) 2>&1

# equivalence of a netlist with the RTL: level, netlist, synthesis stages, folder, sources
EQUIVALENCE := eqcheck
prove_equal = THREADS=$(THREADS) tools/equivalence.sh $(1) $(2) $(3) $(4) $(5)

# scan shift run on placed netlists: file list, cell libraries, bench top, defines and plusargs, log
scan_shift = $(SIMULATOR) sim -DFUNCTIONAL -nospecify --seed 1 --threads $(THREADS) --build-threads $(THREADS) \
	$(addprefix -v ,$(2)) -f $(1) --top $(3) $(4) > $(5) 2>&1

# the tools' commands, which make signoff checks for before its first stage
TOOL_COMMANDS := gatesyn laypnr poppy eqcheck
