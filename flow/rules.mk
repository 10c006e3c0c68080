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
FLOW_COMMON := flow/common.tcl flow/scan.tcl flow/modes.tcl

lane_env = CORE_PERIOD_NS=$(CORE_PERIOD_NS) LAYOUT_NETLIST=$(LANE_NETLIST) LAYOUT_SDC=$(LANE_SDC) LAYOUT_HOOKS=$(LAYOUT_HOOKS)
top_env = CORE_PERIOD_NS=$(CORE_PERIOD_NS) LAYOUT_NETLIST=$(TOP_NETLIST) LAYOUT_SDC=$(TOP_SDC) LAYOUT_HOOKS=$(LAYOUT_HOOKS)

# Run one stage: level, script, log.
define run_stage
	@test -n "$(LAYOUT)" || { echo "LAYOUT is not set; include the tools settings"; exit 1; }
	@mkdir -p $(dir $(3))
	@echo "layout: $(2)"
	@$(1) $(LAYOUT) -exit $(2) > $(3) 2>&1 || { tail -30 $(3); echo "layout: $(2) failed, see $(3)"; exit 1; }
	@grep -a -h -E "^(setup|hold|placed|floorplan|spares|cts|clock (clk|ring_clk) |global route|beside|wrote .*\.(odb|lef|lib|v))" $(3) || true
	@grep -a -h -E "^(detailed route|antenna|decap|metal fill|route:|timing at|lane inputs)" $(3) || true
endef

# Each stage runs again when the content of one of its inputs changes, and
# not for a new date alone. Its inputs are its script, the level's
# settings, the shared procedures, the tool hooks, the constraints of the
# level and what the stage before wrote; their checksums stand in the
# stage's stamp (NAME.in), which is rewritten only when they change.
FLOW_SDC_HELPER ?= /opt/signoff/sdc.tcl
LANE_STAGE := flow/tcf_lane/setup.tcl $(FLOW_COMMON) $(LAYOUT_HOOKS) $(FLOW_SDC_HELPER) \
  $(filter-out constraints/tcf_top%,$(sort $(wildcard constraints/*.sdc)))
TOP_STAGE := flow/tcf_top/setup.tcl $(FLOW_COMMON) $(LAYOUT_HOOKS) $(FLOW_SDC_HELPER) \
  $(filter-out constraints/tcf_lane%,$(sort $(wildcard constraints/*.sdc)))
stage_stamp = $(call stamp,$(1),$(LAYOUT_VERSION) CORE_PERIOD_NS=$(CORE_PERIOD_NS))

# lane
$(LANE_DIR)/floorplan.in: FORCE $(LANE_NETLIST)
	$(call stage_stamp,flow/tcf_lane/floorplan.tcl $(LANE_STAGE) $(LANE_NETLIST))
$(LANE_DIR)/floorplan.odb $(LANE_DIR)/floorplan.def &: $(LANE_DIR)/floorplan.in
	$(call run_stage,$(lane_env),flow/tcf_lane/floorplan.tcl,$(LANE_DIR)/floorplan.log)

$(LANE_DIR)/power.in: FORCE $(LANE_DIR)/floorplan.odb
	$(call stage_stamp,flow/tcf_lane/power.tcl $(LANE_STAGE) $(LANE_DIR)/floorplan.odb)
$(LANE_DIR)/power.odb $(LANE_DIR)/power.def &: $(LANE_DIR)/power.in
	$(call run_stage,$(lane_env),flow/tcf_lane/power.tcl,$(LANE_DIR)/power.log)

$(LANE_DIR)/placed.in: FORCE $(LANE_DIR)/power.odb
	$(call stage_stamp,flow/tcf_lane/place.tcl $(LANE_STAGE) $(LANE_DIR)/power.odb)
$(LANE_DIR)/placed.odb $(LANE_DIR)/placed.def &: $(LANE_DIR)/placed.in
	$(call run_stage,$(lane_env),flow/tcf_lane/place.tcl,$(LANE_DIR)/place.log)

$(LANE_DIR)/spares.in: FORCE $(LANE_DIR)/placed.odb
	$(call stage_stamp,flow/tcf_lane/eco.tcl $(LANE_STAGE) $(LANE_DIR)/placed.odb)
$(LANE_DIR)/spares.odb $(LANE_DIR)/spares.def &: $(LANE_DIR)/spares.in
	$(call run_stage,$(lane_env),flow/tcf_lane/eco.tcl,$(LANE_DIR)/eco.log)

$(LANE_DIR)/cts.in: FORCE $(LANE_DIR)/spares.odb
	$(call stage_stamp,flow/tcf_lane/clock.tcl $(LANE_STAGE) $(LANE_DIR)/spares.odb)
$(LANE_DIR)/cts.odb $(LANE_DIR)/cts.def &: $(LANE_DIR)/cts.in
	$(call run_stage,$(lane_env),flow/tcf_lane/clock.tcl,$(LANE_DIR)/clock.log)

$(LANE_DIR)/route.in: FORCE $(LANE_DIR)/cts.odb
	$(call stage_stamp,flow/tcf_lane/route.tcl $(LANE_STAGE) $(LANE_DIR)/cts.odb)
$(LANE_DIR)/route.odb $(LANE_DIR)/route.def &: $(LANE_DIR)/route.in
	$(call run_stage,$(lane_env),flow/tcf_lane/route.tcl,$(LANE_DIR)/route.log)

$(LANE_DIR)/final.in: FORCE $(LANE_DIR)/route.odb
	$(call stage_stamp,flow/tcf_lane/finish.tcl flow/metal_fill.json $(LANE_STAGE) $(LANE_DIR)/route.odb)
$(LANE_DIR)/final.odb $(LANE_DIR)/final.def $(LANE_DIR)/final.v &: $(LANE_DIR)/final.in
	$(call run_stage,$(lane_env),flow/tcf_lane/finish.tcl,$(LANE_DIR)/finish.log)

$(LANE_DIR)/gds.in: FORCE $(LANE_DIR)/final.def
	$(call stage_stamp,scripts/stream_gds.py $(LANE_DIR)/final.def)
$(LANE_DIR)/final.gds: $(LANE_DIR)/gds.in
	@$(call stream_gds,$(LANE_DIR)/final.def,tcf_lane,$(LANE_LEFS),$(LANE_GDS),$@)

# One session for each corner's timing view, with the lane's extracted
# parasitics at that corner.
$(LANE_DIR)/abstract.in: FORCE $(LANE_DIR)/final.odb
	$(call stage_stamp,flow/tcf_lane/abstract.tcl $(LANE_STAGE) $(LANE_DIR)/final.odb)
$(LANE_DIR)/tcf_lane.lef $(foreach corner,$(CORNERS),$(LANE_DIR)/tcf_lane_$(corner).lib) &: \
    $(LANE_DIR)/abstract.in
	@test -n "$(LAYOUT)" || { echo "LAYOUT is not set; include the tools settings"; exit 1; }
	@for corner in $(CORNERS); do \
	  echo "layout: flow/tcf_lane/abstract.tcl at $$corner"; \
	  $(lane_env) LAYOUT_CORNER=$$corner $(LAYOUT) -exit flow/tcf_lane/abstract.tcl \
	    > $(LANE_DIR)/abstract_$$corner.log 2>&1 \
	    || { tail -30 $(LANE_DIR)/abstract_$$corner.log; exit 1; }; \
	  grep -a -h -E "^(timing at|setup|hold)" $(LANE_DIR)/abstract_$$corner.log; \
	done

# top
LANE_VIEWS := $(LANE_DIR)/tcf_lane.lef $(LANE_DIR)/tcf_lane_slow_1p08V_125C.lib $(LANE_DIR)/tcf_lane_fast_1p32V_m40C.lib
LANE_LIBS := $(foreach corner,$(CORNERS),$(LANE_DIR)/tcf_lane_$(corner).lib)

$(TOP_DIR)/floorplan.in: FORCE $(TOP_NETLIST) $(LANE_VIEWS)
	$(call stage_stamp,flow/tcf_top/floorplan.tcl $(TOP_STAGE) $(TOP_NETLIST) $(LANE_VIEWS))
$(TOP_DIR)/floorplan.odb $(TOP_DIR)/floorplan.def &: $(TOP_DIR)/floorplan.in
	$(call run_stage,$(top_env),flow/tcf_top/floorplan.tcl,$(TOP_DIR)/floorplan.log)

$(TOP_DIR)/power.in: FORCE $(TOP_DIR)/floorplan.odb
	$(call stage_stamp,flow/tcf_top/power.tcl $(TOP_STAGE) $(TOP_DIR)/floorplan.odb)
$(TOP_DIR)/power.odb $(TOP_DIR)/power.def &: $(TOP_DIR)/power.in
	$(call run_stage,$(top_env),flow/tcf_top/power.tcl,$(TOP_DIR)/power.log)

$(TOP_DIR)/placed.in: FORCE $(TOP_DIR)/power.odb
	$(call stage_stamp,flow/tcf_top/place.tcl $(TOP_STAGE) $(TOP_DIR)/power.odb)
$(TOP_DIR)/placed.odb $(TOP_DIR)/placed.def &: $(TOP_DIR)/placed.in
	$(call run_stage,$(top_env),flow/tcf_top/place.tcl,$(TOP_DIR)/place.log)

$(TOP_DIR)/spares.in: FORCE $(TOP_DIR)/placed.odb
	$(call stage_stamp,flow/tcf_top/eco.tcl $(TOP_STAGE) $(TOP_DIR)/placed.odb)
$(TOP_DIR)/spares.odb $(TOP_DIR)/spares.def &: $(TOP_DIR)/spares.in
	$(call run_stage,$(top_env),flow/tcf_top/eco.tcl,$(TOP_DIR)/eco.log)

$(TOP_DIR)/cts.in: FORCE $(TOP_DIR)/spares.odb
	$(call stage_stamp,flow/tcf_top/clock.tcl $(TOP_STAGE) $(TOP_DIR)/spares.odb)
$(TOP_DIR)/cts.odb $(TOP_DIR)/cts.def &: $(TOP_DIR)/cts.in
	$(call run_stage,$(top_env),flow/tcf_top/clock.tcl,$(TOP_DIR)/clock.log)

$(TOP_DIR)/route.in: FORCE $(TOP_DIR)/cts.odb
	$(call stage_stamp,flow/tcf_top/route.tcl $(TOP_STAGE) $(TOP_DIR)/cts.odb)
$(TOP_DIR)/route.odb $(TOP_DIR)/route.def &: $(TOP_DIR)/route.in
	$(call run_stage,$(top_env),flow/tcf_top/route.tcl,$(TOP_DIR)/route.log)

$(TOP_DIR)/final.in: FORCE $(TOP_DIR)/route.odb $(LANE_DIR)/final.odb
	$(call stage_stamp,flow/tcf_top/finish.tcl flow/metal_fill.json $(TOP_STAGE) $(TOP_DIR)/route.odb $(LANE_DIR)/final.odb)
$(TOP_DIR)/final.odb $(TOP_DIR)/final.def $(TOP_DIR)/final.v &: $(TOP_DIR)/final.in
	$(call run_stage,$(top_env),flow/tcf_top/finish.tcl,$(TOP_DIR)/finish.log)

$(TOP_DIR)/gds.in: FORCE $(TOP_DIR)/final.def $(LANE_DIR)/final.gds
	$(call stage_stamp,scripts/stream_gds.py $(TOP_DIR)/final.def $(LANE_DIR)/final.gds)
$(TOP_DIR)/final.gds: $(TOP_DIR)/gds.in
	@$(call stream_gds,$(TOP_DIR)/final.def,tcf_top,$(TOP_LEFS),$(TOP_GDS),$@)

# One session for each corner, as for the lane's views.
TOP_TIMING := $(foreach corner,$(CORNERS),$(TOP_DIR)/final_$(corner).spef)
$(TOP_DIR)/timing.in: FORCE $(TOP_DIR)/final.odb $(LANE_LIBS)
	$(call stage_stamp,flow/tcf_top/views.tcl $(TOP_STAGE) $(TOP_DIR)/final.odb $(LANE_LIBS))
$(TOP_TIMING) &: $(TOP_DIR)/timing.in
	@test -n "$(LAYOUT)" || { echo "LAYOUT is not set; include the tools settings"; exit 1; }
	@for corner in $(CORNERS); do \
	  echo "layout: flow/tcf_top/views.tcl at $$corner"; \
	  $(top_env) LAYOUT_CORNER=$$corner $(LAYOUT) -exit flow/tcf_top/views.tcl \
	    > $(TOP_DIR)/views_$$corner.log 2>&1 \
	    || { tail -30 $(TOP_DIR)/views_$$corner.log; exit 1; }; \
	  grep -a -h -E "^(timing at|setup|hold)" $(TOP_DIR)/views_$$corner.log; \
	done

# The top's abstract and timing views, one session a corner, as the lane's.
TOP_VIEWS := $(TOP_DIR)/tcf_top.lef $(foreach corner,$(CORNERS),$(TOP_DIR)/tcf_top_$(corner).lib)
$(TOP_DIR)/abstract.in: FORCE $(TOP_DIR)/final.odb $(LANE_LIBS)
	$(call stage_stamp,flow/tcf_top/abstract.tcl $(TOP_STAGE) $(TOP_DIR)/final.odb $(LANE_LIBS))
$(TOP_VIEWS) &: $(TOP_DIR)/abstract.in
	@test -n "$(LAYOUT)" || { echo "LAYOUT is not set; include the tools settings"; exit 1; }
	@for corner in $(CORNERS); do \
	  echo "layout: flow/tcf_top/abstract.tcl at $$corner"; \
	  $(top_env) LAYOUT_CORNER=$$corner $(LAYOUT) -exit flow/tcf_top/abstract.tcl \
	    > $(TOP_DIR)/abstract_$$corner.log 2>&1 \
	    || { tail -30 $(TOP_DIR)/abstract_$$corner.log; exit 1; }; \
	  grep -a -h -E "^wrote" $(TOP_DIR)/abstract_$$corner.log || true; \
	done

# GDS streams come from the open tools: the routed DEF with the kit's layer
# map, and the layouts of the cells, the macros and the lanes merged in.
KIT_LEFS := $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef \
  $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef
SRAM_KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
LANE_LEFS := $(KIT_LEFS) $(SRAM_KIT)/lef/RM_IHPSG13_1P_256x64_c2_bm_bist.lef \
  $(SRAM_KIT)/lef/RM_IHPSG13_1P_256x32_c2_bm_bist.lef
LANE_GDS := $(FLOW_HOME)/platforms/ihp-sg13g2/gds/sg13g2_stdcell.gds \
  $(SRAM_KIT)/gds/RM_IHPSG13_1P_256x64_c2_bm_bist.gds $(SRAM_KIT)/gds/RM_IHPSG13_1P_256x32_c2_bm_bist.gds
TOP_LEFS := $(KIT_LEFS) $(SRAM_KIT)/lef/RM_IHPSG13_1P_256x64_c2_bm_bist.lef $(LANE_DIR)/tcf_lane.lef
TOP_GDS := $(LANE_GDS) $(LANE_DIR)/final.gds

stream_gds = echo "stream: $(5)"; $(PYTHON) scripts/stream_gds.py --def $(1) --top $(2) \
  --map $(FLOW_HOME)/platforms/ihp-sg13g2/sg13g2.map --lef $(3) --gds $(4) --out $(5) \
  > $(5:.gds=_gds.log) 2>&1 || { tail -20 $(5:.gds=_gds.log); exit 1; }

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

$(LANE_DIR)/routed.png: $(LANE_DIR)/final.def flow/picture.tcl
	@echo "picture: $@"
	@$(call picture,$<,$@,RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist,)

$(TOP_DIR)/routed.png: $(TOP_DIR)/final.def flow/picture.tcl $(LANE_DIR)/tcf_lane.lef
	@echo "picture: $@"
	@$(call picture,$<,$@,RM_IHPSG13_1P_256x64_c2_bm_bist,$(LANE_DIR)/tcf_lane.lef)

.PHONY: lane-place lane-abstract lane-clock lane-route lane-final top-place top-clock top-route \
  top-final layout-place layout-clock layout-route layout-final check-floorplan check-floorplan-cases \
  route-check route-check-cases
lane-place: $(LANE_DIR)/placed.odb $(LANE_DIR)/placed.png
lane-abstract: $(LANE_VIEWS)
lane-clock: $(LANE_DIR)/cts.odb
lane-route: $(LANE_DIR)/route.odb
lane-final: $(LANE_DIR)/final.odb $(LANE_DIR)/final.gds $(LANE_DIR)/routed.png
top-place: $(TOP_DIR)/placed.odb $(TOP_DIR)/placed.png
top-clock: $(TOP_DIR)/cts.odb
top-route: $(TOP_DIR)/route.odb
top-final: $(TOP_DIR)/final.odb $(TOP_DIR)/final.gds $(TOP_TIMING) $(TOP_DIR)/routed.png
layout-place: lane-place lane-clock lane-abstract top-place
layout-clock: layout-place top-clock
layout-route: layout-clock lane-route top-route
layout-final: layout-route lane-final top-final

# what the build and CI take from the layout
FLOW_LANE_TARGETS := lane-place lane-route lane-final lane-abstract
FLOW_TOP_TARGETS := top-place top-route top-final
FLOW_CI_TARGETS := route-check route-check-cases layout-place check-floorplan check-floorplan-cases
EARLY_LANE := $(LANE_DIR)/placed.def
EARLY_TOP := $(TOP_DIR)/placed.def

check-floorplan: $(LANE_DIR)/placed.def $(TOP_DIR)/placed.def
	python3 scripts/check_floorplan.py --lane $(LANE_DIR)/placed.def --top $(TOP_DIR)/placed.def

# The check passes on the good cases, and fails on each bad case with
# exactly the checks that planted.tsv lists, each message holding the
# planted defect. The top's bad case takes the good lane case, whose chain
# lengths its scan balance check counts. The open items of the design do
# not apply to the cases. The check must also fail where a figure that it
# reads from the flow's scripts is missing or not a number.
FLOORPLAN_CASES := tests/cases/floorplan
FLOORPLAN_CASE_LOGS := build/floorplan_cases
check_cases = python3 scripts/check_floorplan.py --pending /dev/null --lef $(FLOORPLAN_CASES)/test_cells.lef
check-floorplan-cases:
	$(check_cases) --lane $(FLOORPLAN_CASES)/lane_placed.def --top $(FLOORPLAN_CASES)/top_placed.def
	@mkdir -p $(FLOORPLAN_CASE_LOGS)
	@failed=; \
	for bad in lane top; do \
	  log=$(FLOORPLAN_CASE_LOGS)/$${bad}_bad.log; \
	  layouts="--lane $(FLOORPLAN_CASES)/lane_bad.def"; \
	  if [ $$bad = top ]; then layouts="--lane $(FLOORPLAN_CASES)/lane_placed.def --top $(FLOORPLAN_CASES)/top_bad.def"; fi; \
	  if $(check_cases) $$layouts > $$log; then \
	    echo "check-floorplan-cases: $${bad}_bad.def was accepted"; failed="$$failed $$bad"; continue; \
	  fi; \
	  planted=$$(awk -F'\t' -v name=$${bad}_bad 'NR > 1 && $$1 == name {print $$2}' $(FLOORPLAN_CASES)/planted.tsv | sort -u | wc -l); \
	  missed=$$(awk -F'\t' -v name=$${bad}_bad 'NR > 1 && $$1 == name' $(FLOORPLAN_CASES)/planted.tsv | \
	    while IFS=$$'\t' read -r _ check text; do \
	      grep -F "FAIL $$check: " $$log | grep -qF -- "$$text" || echo "  not seen: $$check ($$text)"; \
	    done); \
	  held=$$(grep -c '^FAIL' $$log || true); \
	  if [ -n "$$missed" ] || [ "$$held" != "$$planted" ]; then \
	    echo "check-floorplan-cases: $${bad}_bad.def failed $$held checks, not the $$planted planted"; \
	    [ -z "$$missed" ] || echo "$$missed"; grep '^FAIL' $$log; failed="$$failed $$bad"; \
	  else \
	    echo "check-floorplan-cases: $${bad}_bad.def rejected by exactly its $$planted planted defects"; grep '^FAIL' $$log; \
	  fi; \
	done; \
	rm -rf $(FLOORPLAN_CASE_LOGS)/flow_missing $(FLOORPLAN_CASE_LOGS)/flow_unparsed; \
	cp -r flow $(FLOORPLAN_CASE_LOGS)/flow_missing && rm $(FLOORPLAN_CASE_LOGS)/flow_missing/tcf_top/floorplan.tcl; \
	cp -r flow $(FLOORPLAN_CASE_LOGS)/flow_unparsed && \
	  sed -i 's/^set row_height .*/set row_height 3.78um/' $(FLOORPLAN_CASE_LOGS)/flow_unparsed/common.tcl; \
	for name in missing unparsed; do \
	  log=$(FLOORPLAN_CASE_LOGS)/flow_$$name.log; \
	  case $$name in \
	    missing) label="without tcf_top/floorplan.tcl"; \
	      wanted="cannot read $(FLOORPLAN_CASE_LOGS)/flow_missing/tcf_top/floorplan.tcl: No such file or directory";; \
	    unparsed) label="with row_height 3.78um"; \
	      wanted="row_height in $(FLOORPLAN_CASE_LOGS)/flow_unparsed/common.tcl is '3.78um', not a number";; \
	  esac; \
	  if $(check_cases) --flow $(FLOORPLAN_CASE_LOGS)/flow_$$name --lane $(FLOORPLAN_CASES)/lane_placed.def \
	      --top $(FLOORPLAN_CASES)/top_placed.def > $$log; then \
	    echo "check-floorplan-cases: the flow scripts $$label were accepted"; failed="$$failed flow_$$name"; \
	  elif grep -qxF "FAIL flow settings: $$wanted" $$log; then \
	    echo "check-floorplan-cases: the flow scripts $$label rejected"; grep '^FAIL' $$log; \
	  else \
	    echo "check-floorplan-cases: the flow scripts $$label failed for another reason"; \
	    tail -5 $$log; failed="$$failed flow_$$name"; \
	  fi; \
	done; \
	if [ -n "$$failed" ]; then echo "check-floorplan-cases: failed:$$failed"; exit 1; fi

# The routed design of each level fails on a router violation, an antenna
# violation after detailed routing, an unrouted net, a supply pin on no net
# or an open supply grid, unless signoff/pending lists the item under
# route.LEVEL.KIND.NAME. The route stage writes the DRC and antenna reports
# and a summary of the opens beside them.
route-check: $(LANE_DIR)/route.odb $(TOP_DIR)/route.odb
	python3 scripts/route_check.py tcf_lane=$(LANE_DIR) tcf_top=$(TOP_DIR)

# Each run of the cases names a folder of reports and a pending list, and
# gives the lines that the check must print. A run with a FAIL line must
# fail with exactly those item failures, and any other run must pass. The
# bad cases hold a router short, spacing and open, an antenna violation,
# an unrouted net, a supply pin on no net with an open grid, a missing
# antenna report, a box line without its layer, and an empty DRC report
# where the router counted three. The same violations pass once the
# pending list holds them, and its rows fail where nothing fails under them.
ROUTE_CASES := tests/cases/route
ROUTE_CASE_LOGS := build/route_cases
route-check-cases:
	@mkdir -p $(ROUTE_CASE_LOGS)
	@failed=; \
	for run in $$(awk -F'\t' 'NR > 1 && !seen[$$1]++ {print $$1}' $(ROUTE_CASES)/expected.tsv); do \
	  rows=$$(awk -F'\t' -v run=$$run 'NR > 1 && $$1 == run' $(ROUTE_CASES)/expected.tsv); \
	  folder=$$(printf '%s\n' "$$rows" | head -1 | cut -f2); \
	  pending=$$(printf '%s\n' "$$rows" | head -1 | cut -f3); \
	  if [ "$$pending" = - ]; then pending=/dev/null; else pending=$(ROUTE_CASES)/$$pending; fi; \
	  log=$(ROUTE_CASE_LOGS)/$$run.log; \
	  python3 scripts/route_check.py --pending $$pending case=$(ROUTE_CASES)/$$folder > $$log && status=0 || status=$$?; \
	  wanted=$$(printf '%s\n' "$$rows" | cut -f4 | grep -c '^FAIL ' || true); \
	  held=$$(grep -c '^route-check: case: FAIL [^,]' $$log || true); \
	  missed=$$(printf '%s\n' "$$rows" | cut -f4 | while IFS= read -r text; do \
	    if [ "$$text" = PASS ]; then text="route-check: PASS"; else text="route-check: case: $$text"; fi; \
	    grep -qF -- "$$text" $$log || echo "  not seen: $$text"; \
	  done); \
	  if [ "$$wanted" = 0 ] && [ $$status = 0 ] && [ -z "$$missed" ]; then \
	    echo "route-check-cases: $$run passed"; grep -a ': OPEN ' $$log || true; \
	  elif [ "$$wanted" != 0 ] && [ $$status = 1 ] && [ "$$held" = "$$wanted" ] && [ -z "$$missed" ]; then \
	    echo "route-check-cases: $$run rejected by exactly its $$wanted failures"; grep -a '^route-check: case: FAIL [^,]' $$log; \
	  else \
	    echo "route-check-cases: $$run ended with status $$status and $$held failures, not as $(ROUTE_CASES)/expected.tsv gives"; \
	    [ -z "$$missed" ] || echo "$$missed"; cat $$log; failed="$$failed $$run"; \
	  fi; \
	done; \
	if [ -n "$$failed" ]; then echo "route-check-cases: failed:$$failed"; exit 1; fi; \
	echo "route-check-cases: every case gave its expected result"
