# ECO 1 stages

# The ECO starts from the rebuilt release 1.1 and refuses to start unless
# both GDS files have the checksums of the release run F15.
ECO_DIR := build/eco1
ECO_LANE := $(ECO_DIR)/tcf_lane
ECO_TOP := $(ECO_DIR)/tcf_top
ECO_RELEASED := eco/release-1.1.sha256

$(ECO_DIR)/start.txt: $(LANE_DIR)/final.gds $(TOP_DIR)/final.gds $(ECO_RELEASED)
	@mkdir -p $(@D)
	@echo "eco: comparing the rebuilt release 1.1 with run F15"
	@sha256sum -c $(ECO_RELEASED) > $@.new || { cat $@.new; rm -f $@.new; \
		echo "eco: the rebuilt release 1.1 differs from run F15, so the ECO cannot start"; exit 1; }
	@mv $@.new $@

# the change, on the released final database
$(ECO_LANE)/eco.in: FORCE $(ECO_DIR)/start.txt $(LANE_DIR)/final.odb
	$(call stage_stamp,flow/eco1/lane.tcl flow/metal_fill.json $(LANE_STAGE) $(LANE_DIR)/final.odb $(ECO_DIR)/start.txt)
$(ECO_LANE)/final.odb $(ECO_LANE)/final.def $(ECO_LANE)/final.v $(ECO_LANE)/spares_used.txt &: $(ECO_LANE)/eco.in
	$(call run_stage,$(lane_env),flow/eco1/lane.tcl,$(ECO_LANE)/eco.log)
	@grep -a -h -E "^eco: " $(ECO_LANE)/eco.log | grep -v -E " from (spare|open|_)" || true

$(ECO_LANE)/gds.in: FORCE $(ECO_LANE)/final.def
	$(call stage_stamp,scripts/stream_gds.py $(ECO_LANE)/final.def)
$(ECO_LANE)/final.gds: $(ECO_LANE)/gds.in
	@$(call stream_gds,$(ECO_LANE)/final.def,tcf_lane,$(LANE_LEFS),$(LANE_GDS),$@)

# The lane's views, one session a corner, again whenever the netlist is
# written, since flat timing refuses parasitics older than the netlist. The
# abstract must equal that of release 1.1.
ECO_LANE_LIBS := $(foreach corner,$(CORNERS),$(ECO_LANE)/tcf_lane_$(corner).lib)
ECO_LANE_SPEF := $(foreach corner,$(CORNERS),$(ECO_LANE)/final_$(corner).spef)
$(ECO_LANE)/views.in: FORCE $(ECO_LANE)/final.odb
	$(call stage_stamp,flow/eco1/views.tcl $(LANE_STAGE) $(ECO_LANE)/final.odb)
$(ECO_LANE)/tcf_lane.lef $(ECO_LANE_LIBS) $(ECO_LANE_SPEF) &: $(ECO_LANE)/views.in $(ECO_LANE)/final.v $(LANE_DIR)/tcf_lane.lef
	@test -n "$(LAYOUT)" || { echo "LAYOUT is not set; include the tools settings"; exit 1; }
	@for corner in $(CORNERS); do \
	  echo "layout: flow/eco1/views.tcl at $$corner"; \
	  $(lane_env) LAYOUT_CORNER=$$corner $(LAYOUT) -exit flow/eco1/views.tcl \
	    > $(ECO_LANE)/views_$$corner.log 2>&1 \
	    || { tail -30 $(ECO_LANE)/views_$$corner.log; exit 1; }; \
	  grep -a -h -E "^(timing at|setup|hold)" $(ECO_LANE)/views_$$corner.log; \
	done
	@cmp $(ECO_LANE)/tcf_lane.lef $(LANE_DIR)/tcf_lane.lef \
		|| { echo "eco: the lane's abstract differs from that of release 1.1"; exit 1; }
	@echo "eco: the lane's abstract equals that of release 1.1"

# The top keeps its own release 1.1 database and views, which the ECO
# folder links, so that the project's checks can run on the ECO design
# with BUILD set to it. Its GDS is merged again with the changed lane.
ECO_TOP_LINKS := final.odb final.def final.v $(foreach corner,$(CORNERS),final_$(corner).spef) scan_chains.txt
$(addprefix $(ECO_TOP)/,$(ECO_TOP_LINKS)): $(ECO_TOP)/%: $(TOP_DIR)/%
	@mkdir -p $(@D)
	@ln -sfn ../../tcf_top/$* $@

$(ECO_TOP)/gds.in: FORCE $(TOP_DIR)/final.def $(ECO_LANE)/final.gds
	$(call stage_stamp,scripts/stream_gds.py $(TOP_DIR)/final.def $(ECO_LANE)/final.gds)
$(ECO_TOP)/final.gds: $(ECO_TOP)/gds.in
	@$(call stream_gds,$(TOP_DIR)/final.def,tcf_top,$(TOP_LEFS),$(LANE_GDS) $(ECO_LANE)/final.gds,$@)

# The lane's scan chains are those of release 1.1, since the flag's flop is
# in no chain, and the sign-off runs of the ECO levels stand where the
# project's checks look for those of the levels.
$(ECO_LANE)/scan_chains.txt: $(LANE_DIR)/scan_chains.txt
	@mkdir -p $(@D)
	@ln -sfn ../../tcf_lane/scan_chains.txt $@

ECO_SIGNOFF_LINKS := $(ECO_DIR)/signoff/tcf_lane $(ECO_DIR)/signoff/tcf_top
$(ECO_SIGNOFF_LINKS): $(ECO_DIR)/signoff/%:
	@mkdir -p $(@D)
	@ln -sfn ../../signoff/$*_eco1 $@

# The top's abstract and timing views again, with the changed lane's views,
# one session a corner. The top's abstract must equal that of release 1.1.
ECO_TOP_VIEWS := $(ECO_TOP)/tcf_top.lef $(foreach corner,$(CORNERS),$(ECO_TOP)/tcf_top_$(corner).lib)
$(ECO_TOP)/views.in: FORCE $(TOP_DIR)/final.odb $(ECO_LANE_LIBS)
	$(call stage_stamp,flow/eco1/top_views.tcl $(TOP_STAGE) $(TOP_DIR)/final.odb $(ECO_LANE_LIBS))
$(ECO_TOP_VIEWS) &: $(ECO_TOP)/views.in $(TOP_DIR)/tcf_top.lef
	@test -n "$(LAYOUT)" || { echo "LAYOUT is not set; include the tools settings"; exit 1; }
	@mkdir -p $(ECO_TOP)
	@for corner in slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C; do \
	  echo "layout: flow/eco1/top_views.tcl at $$corner"; \
	  $(top_env) LAYOUT_CORNER=$$corner $(LAYOUT) -exit flow/eco1/top_views.tcl \
	    > $(ECO_TOP)/views_$$corner.log 2>&1 \
	    || { tail -30 $(ECO_TOP)/views_$$corner.log; exit 1; }; \
	done
	@cmp $(ECO_TOP)/tcf_top.lef $(TOP_DIR)/tcf_top.lef \
		|| { echo "eco: the top's abstract differs from that of release 1.1"; exit 1; }
	@echo "eco: the top's abstract equals that of release 1.1"

# Scan shift on the ECO design takes the changed lane's final netlist and
# the top's placed one, which the ECO leaves as released.
$(ECO_DIR)/scan/tcf_lane.v: $(ECO_LANE)/final.odb tests/scan/write_netlist.tcl
	@mkdir -p $(@D)
	@echo "scan-shift: writing the ECO netlist of tcf_lane"
	@SCAN_DATABASE=$< SCAN_NETLIST=$@ $(LAYOUT) -exit tests/scan/write_netlist.tcl > $(@D)/tcf_lane.netlist.log 2>&1 \
		|| { tail -n 20 $(@D)/tcf_lane.netlist.log; false; }

$(ECO_DIR)/scan/tcf_top.v: $(TOP_DIR)/placed.odb tests/scan/write_netlist.tcl
	@mkdir -p $(@D)
	@echo "scan-shift: writing the placed netlist of tcf_top"
	@SCAN_DATABASE=$< SCAN_NETLIST=$@ $(LAYOUT) -exit tests/scan/write_netlist.tcl > $(@D)/tcf_top.netlist.log 2>&1 \
		|| { tail -n 20 $(@D)/tcf_top.netlist.log; false; }

# Pictures of the region of the change: the wires that differ from release
# 1.1, and the shapes that differ with the fill included.
ECO_WINDOW := 600,930,800,1145
.PHONY: eco-pictures
eco-pictures: $(LANE_DIR)/final.gds $(ECO_LANE)/final.gds
	@mkdir -p $(BUILD)/pictures
	$(PYTHON_KLAYOUT) scripts/gds_picture.py $(ECO_LANE)/final.gds $(BUILD)/pictures/eco1_wires.png \
		--width 500 --layers Metal1,Metal2,Metal3,Metal4,Metal5 --window $(ECO_WINDOW) --diff $(LANE_DIR)/final.gds
	$(PYTHON_KLAYOUT) scripts/gds_picture.py $(ECO_LANE)/final.gds $(BUILD)/pictures/eco1_difference.png \
		--width 500 --fill --layers Metal1,Metal2,Metal3,Metal4,Metal5 --window $(ECO_WINDOW) --diff $(LANE_DIR)/final.gds

.PHONY: eco-start eco-lane eco-top eco-views eco-layout
eco-start: $(ECO_DIR)/start.txt
eco-lane: $(ECO_LANE)/final.odb $(ECO_LANE)/final.gds $(ECO_LANE)/tcf_lane.lef
eco-top: eco-lane $(ECO_TOP)/final.gds $(addprefix $(ECO_TOP)/,$(ECO_TOP_LINKS)) $(ECO_LANE)/scan_chains.txt \
  $(ECO_SIGNOFF_LINKS)
eco-views: $(ECO_TOP_VIEWS)
eco-layout: eco-top
