TOP_BUILD := $(abspath $(BUILD))/flow/mfs_top
TOP_CONFIG := flow/mfs_top/config.mk
TOP_RTL := $(shell jq -r '.files[]' design.json)
TOP_SDC ?= constraints/mfs_top/flow.sdc
TOP_SDC_INPUTS = $(TOP_SDC) constraints/mfs_top/func.sdc
BANK_VIEWS := $(BANK_BUILD)/views
BANK_IDEAL_VIEWS := $(BANK_VIEWS)/ideal
BANK_VIEW_FILES := $(BANK_VIEWS)/mfs_bank.lef $(foreach corner,slow typical fast,$(BANK_VIEWS)/mfs_bank_$(corner).lib)
BANK_IDEAL_VIEW_FILES := $(BANK_VIEWS)/mfs_bank.lef $(foreach corner,slow typical fast,$(BANK_IDEAL_VIEWS)/mfs_bank_$(corner).lib)
BANK_VIEW_SPEF = $(if $(filter %/6_final.odb,$(BANK_VIEW_DB)),$(BANK_BUILD)/6_final.spef)
SENSOR_VIEW_FILES := views/sensor/temp_voltage_sensor.lef $(foreach corner,slow typical fast,views/sensor/temp_voltage_sensor_$(corner).lib)

# synthesis settings given on make's command line, as for the bank
TOP_DONT_USE := $(BANK_DONT_USE)
TOP_ORFS_WORK := $(TOP_BUILD)/orfs
TOP_ORFS_RESULTS := $(TOP_ORFS_WORK)/results/asap7/mfs_top/base
TOP_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(abspath $(TOP_CONFIG)) \
  WORK_HOME=$(TOP_ORFS_WORK) \
  NUM_CORES=$(NUM_CORES) \
  BANK_VIEWS=$(BANK_VIEWS) \
  DONT_USE_CELLS='$(TOP_DONT_USE)'

TOP_OPENROAD = ORFS_VARS=$(TOP_BUILD)/orfs_vars.tcl \
  TOP_BUILD=$(TOP_BUILD) \
  TOP_NETLIST=$(TOP_BUILD)/1_synth.v \
  TOP_SDC=$(abspath $(TOP_SDC)) \
  NUM_CORES=$(NUM_CORES) \
  QT_QPA_PLATFORM=offscreen \
  openroad -no_init -exit

.PHONY: bank-views top-synth top-floorplan top-place top-scan top-cts top-grt top-route top-eco top-final

bank-views: $(BANK_VIEW_FILES) $(BANK_IDEAL_VIEW_FILES)
top-synth: $(TOP_BUILD)/1_synth.v
top-floorplan: $(TOP_BUILD)/2_floorplan.odb top-power-sources
top-place: $(TOP_BUILD)/3_place.odb
top-scan: $(TOP_BUILD)/3_scan.odb
top-cts: $(TOP_BUILD)/4_cts.odb
top-grt: $(TOP_BUILD)/5_route_grt.odb
top-route: $(TOP_BUILD)/5_route.odb
top-eco: $(TOP_BUILD)/5_1_eco.odb
top-final: $(TOP_BUILD)/6_final.gds

# bank views
# Each corner is written in a session of its own, since with several corners
# loaded every view would get the slow clock-to-output. The ideal views,
# without the bank's clock tree, serve the top's stages before its own tree;
# the propagated views, with the tree inside each arc, serve the top from its
# tree on, sign-off and the hand-off. A routed bank gives its SPEF to both.
define bank_view_sessions
	mkdir -p $(BANK_BUILD)/logs
	for corner in slow typical fast; do \
	  ORFS_VARS=$(BANK_BUILD)/orfs_vars.tcl \
	  BANK_DB=$(BANK_VIEW_DB) \
	  BANK_SPEF=$(BANK_VIEW_SPEF) \
	  BANK_SDC=$(abspath $(BANK_SDC)) \
	  VIEWS_DIR=$(1) \
	  VIEW_LEF=$(BANK_VIEWS)/mfs_bank.lef \
	  VIEW_CLOCK=$(2) \
	  VIEW_CORNER=$$corner \
	  NUM_CORES=$(NUM_CORES) \
	  openroad -no_init -exit flow/scripts/bank_views.tcl > $(BANK_BUILD)/logs/views_$(2)_$$corner.log 2>&1 \
	    || { grep "ERROR\|Error" $(BANK_BUILD)/logs/views_$(2)_$$corner.log | tail -20; exit 1; }; \
	done
endef

$(BANK_BUILD)/views_ideal.stamp: $(BANK_VIEW_DB) $(BANK_VIEW_SPEF) $(BANK_SDC_INPUTS) flow/scripts/bank_views.tcl FORCE
	$(call content_stamp,)

$(BANK_IDEAL_VIEW_FILES) &: $(BANK_BUILD)/views_ideal.stamp
	rm -f $(BANK_IDEAL_VIEW_FILES)
	$(call bank_view_sessions,$(BANK_IDEAL_VIEWS),ideal)

$(BANK_BUILD)/views.stamp: $(BANK_VIEW_DB) $(BANK_VIEW_SPEF) $(BANK_SDC_INPUTS) flow/scripts/bank_views.tcl FORCE
	$(call content_stamp,)

$(filter %.lib,$(BANK_VIEW_FILES)) &: $(BANK_BUILD)/views.stamp $(BANK_VIEWS)/mfs_bank.lef
	rm -f $(filter %.lib,$(BANK_VIEW_FILES))
	$(call bank_view_sessions,$(BANK_VIEWS),propagated)

# synthesis
# The banks and the sensor enter as their views, so the top synthesizes
# again when a view changes.
$(TOP_BUILD)/synth.stamp: $(TOP_RTL) $(TOP_CONFIG) design.json $(TOP_SDC_INPUTS) \
    $(BANK_VIEWS)/mfs_bank.lef $(BANK_IDEAL_VIEWS)/mfs_bank_slow.lib $(SENSOR_VIEW_FILES) FORCE
	$(call content_stamp,$(TOP_DONT_USE))

# Only the netlist is taken from ORFS. Its own database step copies the flow
# constraints away from func.sdc, which they source, and stops there.
$(TOP_BUILD)/1_synth.v: $(TOP_BUILD)/synth.stamp
	rm -rf $(TOP_ORFS_WORK)
	mkdir -p $(TOP_BUILD)/logs
	$(TOP_ORFS) $(TOP_ORFS_RESULTS)/1_2_yosys.v vars > $(TOP_BUILD)/logs/1_synth.log 2>&1 \
	  || { tail -30 $(TOP_BUILD)/logs/1_synth.log; exit 1; }
	cp $(TOP_ORFS_WORK)/objects/asap7/mfs_top/base/vars.tcl $(TOP_BUILD)/orfs_vars.tcl
	cp $(TOP_ORFS_WORK)/reports/asap7/mfs_top/base/synth_stat.txt $(TOP_BUILD)/1_synth_stat.txt
	if cmp -s $(TOP_ORFS_RESULTS)/1_2_yosys.v $@; then touch $@; else cp $(TOP_ORFS_RESULTS)/1_2_yosys.v $@; fi

# floorplan, scan flops, taps and power grid
$(TOP_BUILD)/floorplan.stamp: $(TOP_BUILD)/1_synth.v $(TOP_SDC_INPUTS) $(BANK_IDEAL_VIEW_FILES) $(SENSOR_VIEW_FILES) \
    flow/scripts/top_floorplan.tcl flow/scripts/top_pdn.tcl flow/scripts/scan_swap.tcl \
    flow/scripts/flow_checks.tcl FORCE
	$(call content_stamp,)

$(TOP_BUILD)/2_floorplan.odb: $(TOP_BUILD)/floorplan.stamp
	rm -f $@ $(TOP_BUILD)/2_1_floorplan.odb
	mkdir -p $(TOP_BUILD)/logs
	$(TOP_OPENROAD) flow/scripts/top_floorplan.tcl > $(TOP_BUILD)/logs/2_1_floorplan.log 2>&1 \
	  || { rm -f $@; grep "FLOW-CHECK\|ERROR\|Error" $(TOP_BUILD)/logs/2_1_floorplan.log | tail -30; exit 1; }
	$(TOP_OPENROAD) flow/scripts/top_pdn.tcl > $(TOP_BUILD)/logs/2_2_pdn.log 2>&1 \
	  || { rm -f $@; grep "FLOW-CHECK\|ERROR\|Error" $(TOP_BUILD)/logs/2_2_pdn.log | tail -30; exit 1; }
	grep -h "^floorplan:\|^scan_swap:\|^pdn:\|FLOW-CHECK" $(TOP_BUILD)/logs/2_1_floorplan.log $(TOP_BUILD)/logs/2_2_pdn.log

# sign-off's power sources against the bumps of the grid
# The check runs at every make, ahead of placement, and not only when the
# floorplan is laid out again, so that an edited or stale copy in
# signoff/ stops the flow.
.PHONY: top-power-sources
top-power-sources: $(TOP_BUILD)/2_floorplan.odb
	cmp -s $(TOP_BUILD)/power_sources.toml signoff/mfs_top_power.toml \
	  || { echo "signoff/mfs_top_power.toml differs from the bumps of this grid: copy $(TOP_BUILD)/power_sources.toml over it"; exit 1; }

# pins, global placement, repair and legalization
$(TOP_BUILD)/place.stamp: $(TOP_BUILD)/2_floorplan.odb $(TOP_SDC_INPUTS) $(BANK_IDEAL_VIEW_FILES) \
    flow/scripts/top_place.tcl flow/scripts/flow_checks.tcl FORCE | top-power-sources
	$(call content_stamp,)

$(TOP_BUILD)/3_place.odb: $(TOP_BUILD)/place.stamp
	rm -f $@
	mkdir -p $(TOP_BUILD)/logs
	$(TOP_OPENROAD) flow/scripts/top_place.tcl > $(TOP_BUILD)/logs/3_place.log 2>&1 \
	  || { grep "FLOW-CHECK\|ERROR\|Error" $(TOP_BUILD)/logs/3_place.log | tail -30; exit 1; }
	grep "FLOW-CHECK" $(TOP_BUILD)/logs/3_place.log
	cat $(TOP_BUILD)/3_place_summary.txt

# scan chains stitched by location
$(TOP_BUILD)/scan.stamp: $(TOP_BUILD)/3_place.odb $(TOP_SDC_INPUTS) \
    flow/scripts/top_scan.tcl flow/scripts/flow_checks.tcl FORCE
	$(call content_stamp,)

$(TOP_BUILD)/3_scan.odb: $(TOP_BUILD)/scan.stamp
	rm -f $@
	mkdir -p $(TOP_BUILD)/logs
	$(TOP_OPENROAD) flow/scripts/top_scan.tcl > $(TOP_BUILD)/logs/3_scan.log 2>&1 \
	  || { rm -f $@; grep "FLOW-CHECK\|ERROR\|Error" $(TOP_BUILD)/logs/3_scan.log | tail -30; exit 1; }
	grep "^scan:\|FLOW-CHECK" $(TOP_BUILD)/logs/3_scan.log

# clock trees and timing repair at both corners
# The bank views give the insertion delay that the tree allows for.
$(TOP_BUILD)/cts.stamp: $(TOP_BUILD)/3_scan.odb $(TOP_SDC_INPUTS) $(BANK_VIEW_FILES) $(SENSOR_VIEW_FILES) \
    flow/scripts/top_cts.tcl flow/scripts/bank_view_kind.tcl flow/scripts/flow_checks.tcl FORCE
	$(call content_stamp,)

$(TOP_BUILD)/4_cts.odb: $(TOP_BUILD)/cts.stamp
	rm -f $@
	mkdir -p $(TOP_BUILD)/logs
	$(TOP_OPENROAD) flow/scripts/top_cts.tcl > $(TOP_BUILD)/logs/4_cts.log 2>&1 \
	  || { rm -f $@; grep "FLOW-CHECK\|ERROR\|Error" $(TOP_BUILD)/logs/4_cts.log | tail -30; exit 1; }
	grep "^cts:\|FLOW-CHECK" $(TOP_BUILD)/logs/4_cts.log
	cat $(TOP_BUILD)/4_cts_summary.txt

# global route and repair, then detailed route in a session of its own,
# which can start again from the saved global route
$(TOP_BUILD)/route_grt.stamp: $(TOP_BUILD)/4_cts.odb $(TOP_SDC_INPUTS) \
    flow/scripts/top_route.tcl flow/scripts/bank_view_kind.tcl flow/scripts/flow_checks.tcl FORCE
	$(call content_stamp,)

$(TOP_BUILD)/5_route_grt.odb: $(TOP_BUILD)/route_grt.stamp
	rm -f $@
	mkdir -p $(TOP_BUILD)/logs
	$(TOP_OPENROAD) flow/scripts/top_route.tcl > $(TOP_BUILD)/logs/5_route_grt.log 2>&1 \
	  || { rm -f $@; grep "FLOW-CHECK\|ERROR\|Error" $(TOP_BUILD)/logs/5_route_grt.log | tail -30; exit 1; }
	grep "FLOW-CHECK\|^route:" $(TOP_BUILD)/logs/5_route_grt.log
	cat $(TOP_BUILD)/5_route_grt_summary.txt

$(TOP_BUILD)/route.stamp: $(TOP_BUILD)/5_route_grt.odb flow/scripts/top_droute.tcl flow/scripts/flow_checks.tcl FORCE
	$(call content_stamp,)

$(TOP_BUILD)/5_route.odb: $(TOP_BUILD)/route.stamp
	rm -f $@
	mkdir -p $(TOP_BUILD)/logs
	$(TOP_OPENROAD) flow/scripts/top_droute.tcl > $(TOP_BUILD)/logs/5_route.log 2>&1 \
	  || { rm -f $@; grep "FLOW-CHECK\|ERROR\|Error" $(TOP_BUILD)/logs/5_route.log | tail -30; exit 1; }
	grep "FLOW-CHECK\|^route:" $(TOP_BUILD)/logs/5_route.log

# clock-pin slew, slew, load and hold repaired on the extracted routed
# layout, and the changed nets routed again
# The layout is extracted in a session of its own, since the router of a
# session that has extracted reroutes every net. The repaired database is
# kept, and the ECO route starts from it.
$(TOP_BUILD)/eco_repair.stamp: $(TOP_BUILD)/5_route.odb $(TOP_SDC_INPUTS) \
    flow/scripts/top_eco_extract.tcl flow/scripts/top_eco.tcl flow/scripts/bank_view_kind.tcl \
    flow/scripts/flow_checks.tcl FORCE
	$(call content_stamp,)

$(TOP_BUILD)/5_1_eco_repair.odb: $(TOP_BUILD)/eco_repair.stamp
	rm -f $@ $(TOP_BUILD)/5_1_eco_before.spef
	mkdir -p $(TOP_BUILD)/logs
	$(TOP_OPENROAD) flow/scripts/top_eco_extract.tcl > $(TOP_BUILD)/logs/5_1_eco_extract.log 2>&1 \
	  || { grep "ERROR\|Error" $(TOP_BUILD)/logs/5_1_eco_extract.log | tail -30; exit 1; }
	$(TOP_OPENROAD) flow/scripts/top_eco.tcl > $(TOP_BUILD)/logs/5_1_eco.log 2>&1 \
	  || { rm -f $@; grep "FLOW-CHECK\|ERROR\|Error" $(TOP_BUILD)/logs/5_1_eco.log | tail -30; exit 1; }
	cat $(TOP_BUILD)/5_1_eco_repair_summary.txt

$(TOP_BUILD)/eco.stamp: $(TOP_BUILD)/5_1_eco_repair.odb $(TOP_SDC_INPUTS) \
    flow/scripts/eco_route.sh flow/scripts/top_eco_route.tcl flow/scripts/eco_unroute.tcl \
    flow/scripts/bank_view_kind.tcl flow/scripts/flow_checks.tcl FORCE
	$(call content_stamp,)

$(TOP_BUILD)/5_1_eco.odb: $(TOP_BUILD)/eco.stamp
	ORFS_VARS=$(TOP_BUILD)/orfs_vars.tcl TOP_BUILD=$(TOP_BUILD) TOP_SDC=$(abspath $(TOP_SDC)) \
	  NUM_CORES=$(NUM_CORES) QT_QPA_PLATFORM=offscreen flow/scripts/eco_route.sh $(TOP_BUILD) flow/scripts/top_eco_route.tcl
	cat $(TOP_BUILD)/5_1_eco_summary.txt

# fill, final database, DEF, netlist, GDS with the bank's layout, and
# extracted timing
TOP_FINAL_FILES := $(foreach type,odb def v gds spef,$(TOP_BUILD)/6_final.$(type))

$(TOP_BUILD)/final.stamp: $(TOP_BUILD)/5_1_eco.odb $(TOP_SDC_INPUTS) $(BANK_BUILD)/6_final.gds \
    flow/scripts/top_final.tcl flow/scripts/bank_view_kind.tcl flow/scripts/flow_checks.tcl FORCE
	$(call content_stamp,)

$(TOP_FINAL_FILES) &: $(TOP_BUILD)/final.stamp
	rm -f $(TOP_FINAL_FILES)
	mkdir -p $(TOP_BUILD)/logs
	BANK_BUILD=$(BANK_BUILD) $(TOP_OPENROAD) flow/scripts/top_final.tcl > $(TOP_BUILD)/logs/6_final.log 2>&1 \
	  || { rm -f $(TOP_FINAL_FILES); grep "FLOW-CHECK\|ERROR\|Error" $(TOP_BUILD)/logs/6_final.log | tail -30; exit 1; }
	grep "FLOW-CHECK\|ERROR\|LEF Cell\|orphan" $(TOP_BUILD)/logs/6_final.log
	cat $(TOP_BUILD)/6_final_summary.txt

# hand-off timing views and abstract of the top
# The constraints without clock drivers are written in a session of their
# own, then each corner's model in one more.
TOP_VIEWS := $(TOP_BUILD)/views
TOP_VIEW_FILES := $(TOP_VIEWS)/mfs_top.lef $(foreach corner,slow typical fast,$(TOP_VIEWS)/mfs_top_$(corner).lib)

.PHONY: top-views
top-views: $(TOP_VIEW_FILES)

$(TOP_BUILD)/views.stamp: $(TOP_BUILD)/6_final.odb $(TOP_BUILD)/6_final.spef constraints/mfs_top/func.sdc \
    $(BANK_VIEW_FILES) $(SENSOR_VIEW_FILES) flow/scripts/top_views.tcl flow/scripts/bank_view_kind.tcl FORCE
	$(call content_stamp,)

$(TOP_VIEW_FILES) &: $(TOP_BUILD)/views.stamp
	rm -f $(TOP_VIEW_FILES)
	mkdir -p $(TOP_BUILD)/logs
	for step in constraints slow typical fast; do \
	  ORFS_VARS=$(TOP_BUILD)/orfs_vars.tcl \
	  TOP_DB=$(TOP_BUILD)/6_final.odb \
	  TOP_SPEF=$(TOP_BUILD)/6_final.spef \
	  TOP_SDC=$(abspath constraints/mfs_top/func.sdc) \
	  VIEWS_DIR=$(TOP_VIEWS) \
	  VIEW_STEP=$$step \
	  NUM_CORES=$(NUM_CORES) \
	  openroad -no_init -exit flow/scripts/top_views.tcl > $(TOP_BUILD)/logs/views_$$step.log 2>&1 \
	    || { grep "ERROR\|Error" $(TOP_BUILD)/logs/views_$$step.log | tail -20; exit 1; }; \
	done
