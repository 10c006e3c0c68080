# Tool commands

KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref

# synthesis
SYNTHESIS_VERSION := $(shell gatesyn --version 2>/dev/null)
synthesize = gatesyn tools/synthesis.tcl $(1) $(2) $(THREADS) $(3) > $(2)/synth.log 2>&1 \
	|| { grep -E 'ERROR|FLOW-04[0-2]' $(2)/synth.log; false; }

# check hand-written RTL: top, sources, and the cell and macro models that declare the kit's cells
lint_rtl = gatesyn lint --rules chip --empty-blackboxes --threads $(THREADS) --top $(1) \
	$(foreach model,$(3),--ours $(model)) $(2)

# layout, for the flow's own rules
LAYOUT := laypnr

# four-state simulation
SIMULATOR := poppy

# equivalence of a netlist with the RTL: level, netlist, synthesis stages, folder, sources
EQUIVALENCE := eqcheck
prove_equal = THREADS=$(THREADS) tools/equivalence.sh $(1) $(2) $(3) $(4) $(5)
