# Layout stages

# LAYOUT names the place-and-route tool and comes from the tools include.
# Each stage writes its database, a DEF and a log, so that a run starts again
# at the stage whose script or input changed.
LANE_DIR := build/tcf_lane
TOP_DIR := build/tcf_top
LANE_NETLIST ?= $(LANE_DIR)/synth.v
TOP_NETLIST ?= $(TOP_DIR)/synth.v
LANE_SDC ?= constraints/tcf_lane.sdc
TOP_SDC ?= constraints/tcf_top.sdc
CORNERS := slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
FLOW_COMMON := flow/common.tcl flow/scan.tcl

lane_env = LAYOUT_NETLIST=$(LANE_NETLIST) LAYOUT_SDC=$(LANE_SDC) LAYOUT_HOOKS=$(LAYOUT_HOOKS)
top_env = LAYOUT_NETLIST=$(TOP_NETLIST) LAYOUT_SDC=$(TOP_SDC) LAYOUT_HOOKS=$(LAYOUT_HOOKS)

# Run one stage: level, script, log.
define run_stage
	@test -n "$(LAYOUT)" || { echo "LAYOUT is not set; include the tools settings"; exit 1; }
	@mkdir -p $(dir $(3))
	@echo "layout: $(2)"
	@$(1) $(LAYOUT) -exit $(2) > $(3) 2>&1 || { tail -30 $(3); echo "layout: $(2) failed, see $(3)"; exit 1; }
	@grep -a -h -E "^(setup|hold|placed|floorplan|spares|cts|clock (clk|ring_clk) |global route|beside|wrote .*\.(odb|lef|lib))" $(3) || true
endef

# lane
$(LANE_DIR)/floorplan.odb $(LANE_DIR)/floorplan.def &: flow/tcf_lane/floorplan.tcl \
    flow/tcf_lane/setup.tcl $(FLOW_COMMON) $(LANE_NETLIST)
	$(call run_stage,$(lane_env),flow/tcf_lane/floorplan.tcl,$(LANE_DIR)/floorplan.log)

$(LANE_DIR)/power.odb $(LANE_DIR)/power.def &: flow/tcf_lane/power.tcl $(LANE_DIR)/floorplan.odb
	$(call run_stage,$(lane_env),flow/tcf_lane/power.tcl,$(LANE_DIR)/power.log)

$(LANE_DIR)/placed.odb $(LANE_DIR)/placed.def &: flow/tcf_lane/place.tcl \
    $(LANE_DIR)/power.odb $(LANE_SDC)
	$(call run_stage,$(lane_env),flow/tcf_lane/place.tcl,$(LANE_DIR)/place.log)

$(LANE_DIR)/spares.odb $(LANE_DIR)/spares.def &: flow/tcf_lane/eco.tcl $(LANE_DIR)/placed.odb
	$(call run_stage,$(lane_env),flow/tcf_lane/eco.tcl,$(LANE_DIR)/eco.log)

$(LANE_DIR)/cts.odb $(LANE_DIR)/cts.def &: flow/tcf_lane/clock.tcl $(LANE_DIR)/spares.odb
	$(call run_stage,$(lane_env),flow/tcf_lane/clock.tcl,$(LANE_DIR)/clock.log)

# One session for each corner's timing view.
$(LANE_DIR)/tcf_lane.lef $(foreach corner,$(CORNERS),$(LANE_DIR)/tcf_lane_$(corner).lib) &: \
    flow/tcf_lane/abstract.tcl $(LANE_DIR)/cts.odb
	@test -n "$(LAYOUT)" || { echo "LAYOUT is not set; include the tools settings"; exit 1; }
	@for corner in $(CORNERS); do \
	  echo "layout: flow/tcf_lane/abstract.tcl at $$corner"; \
	  $(lane_env) LAYOUT_CORNER=$$corner $(LAYOUT) -exit flow/tcf_lane/abstract.tcl \
	    > $(LANE_DIR)/abstract_$$corner.log 2>&1 \
	    || { tail -30 $(LANE_DIR)/abstract_$$corner.log; exit 1; }; \
	done

# top
LANE_VIEWS := $(LANE_DIR)/tcf_lane.lef $(LANE_DIR)/tcf_lane_slow_1p08V_125C.lib

$(TOP_DIR)/floorplan.odb $(TOP_DIR)/floorplan.def &: flow/tcf_top/floorplan.tcl \
    flow/tcf_top/setup.tcl $(FLOW_COMMON) $(TOP_NETLIST) $(LANE_VIEWS)
	$(call run_stage,$(top_env),flow/tcf_top/floorplan.tcl,$(TOP_DIR)/floorplan.log)

$(TOP_DIR)/power.odb $(TOP_DIR)/power.def &: flow/tcf_top/power.tcl $(TOP_DIR)/floorplan.odb
	$(call run_stage,$(top_env),flow/tcf_top/power.tcl,$(TOP_DIR)/power.log)

$(TOP_DIR)/placed.odb $(TOP_DIR)/placed.def &: flow/tcf_top/place.tcl \
    $(TOP_DIR)/power.odb $(TOP_SDC)
	$(call run_stage,$(top_env),flow/tcf_top/place.tcl,$(TOP_DIR)/place.log)

$(TOP_DIR)/spares.odb $(TOP_DIR)/spares.def &: flow/tcf_top/eco.tcl $(TOP_DIR)/placed.odb
	$(call run_stage,$(top_env),flow/tcf_top/eco.tcl,$(TOP_DIR)/eco.log)

$(TOP_DIR)/cts.odb $(TOP_DIR)/cts.def &: flow/tcf_top/clock.tcl $(TOP_DIR)/spares.odb
	$(call run_stage,$(top_env),flow/tcf_top/clock.tcl,$(TOP_DIR)/clock.log)

# Pictures come from the open tool, which reads the DEF but not the database.
picture = QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(1) PICTURE_PNG=$(2) \
  PICTURE_MACROS="$(3)" PICTURE_LEFS="$(4)" openroad -exit flow/picture.tcl > $(2:.png=.log) 2>&1 \
  || { tail -20 $(2:.png=.log); exit 1; }

$(LANE_DIR)/placed.png: $(LANE_DIR)/placed.def flow/picture.tcl
	@echo "picture: $@"
	@$(call picture,$<,$@,RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist,)

$(TOP_DIR)/placed.png: $(TOP_DIR)/placed.def flow/picture.tcl $(LANE_DIR)/tcf_lane.lef
	@echo "picture: $@"
	@$(call picture,$<,$@,RM_IHPSG13_1P_256x64_c2_bm_bist,$(LANE_DIR)/tcf_lane.lef)

.PHONY: lane-place lane-abstract lane-clock top-place top-clock layout-place layout-clock \
  check-floorplan check-floorplan-cases
lane-place: $(LANE_DIR)/placed.odb $(LANE_DIR)/placed.png
lane-abstract: $(LANE_VIEWS)
lane-clock: $(LANE_DIR)/cts.odb
top-place: $(TOP_DIR)/placed.odb $(TOP_DIR)/placed.png
top-clock: $(TOP_DIR)/cts.odb
layout-place: lane-place lane-clock lane-abstract top-place
layout-clock: layout-place top-clock

# what the build and CI take from the layout
FLOW_LANE_TARGETS := lane-place lane-abstract
FLOW_TOP_TARGETS := top-place
FLOW_CI_TARGETS := layout-place check-floorplan check-floorplan-cases
EARLY_LANE := $(LANE_DIR)/placed.def
EARLY_TOP := $(TOP_DIR)/placed.def

check-floorplan: $(LANE_DIR)/placed.def $(TOP_DIR)/placed.def
	python3 scripts/check_floorplan.py --lane $(LANE_DIR)/placed.def --top $(TOP_DIR)/placed.def

# The check passes on the good cases and fails on each defect of the bad ones.
# The open items of the design do not apply to the cases.
FLOORPLAN_CASES := tests/cases/floorplan
check_cases = python3 scripts/check_floorplan.py --pending /dev/null --lef $(FLOORPLAN_CASES)/test_cells.lef
check-floorplan-cases:
	$(check_cases) --lane $(FLOORPLAN_CASES)/lane_placed.def --top $(FLOORPLAN_CASES)/top_placed.def
	@mkdir -p build/floorplan_cases
	@for bad in lane top; do \
	  if $(check_cases) --$$bad $(FLOORPLAN_CASES)/$${bad}_bad.def > build/floorplan_cases/$${bad}_bad.log; then \
	    echo "check-floorplan-cases: $${bad}_bad.def was accepted"; exit 1; \
	  fi; \
	  echo "check-floorplan-cases: $${bad}_bad.def rejected"; grep "^FAIL" build/floorplan_cases/$${bad}_bad.log; \
	done
