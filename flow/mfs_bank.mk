BANK_BUILD := $(abspath $(BUILD))/flow/mfs_bank
BANK_CONFIG := flow/mfs_bank/config.mk
BANK_RTL := $(shell jq -r '.files[]' designs/mfs_bank.json)
BANK_SDC ?= constraints/mfs_bank/flow.sdc
BANK_SDC_INPUTS = $(BANK_SDC) constraints/mfs_bank/func.sdc

# the hand-off views (bank-views) are written from the finished layout
BANK_VIEW_DB := $(BANK_BUILD)/6_final.odb

# synthesis settings given on make's command line
# The platform sets DONT_USE_CELLS itself. DFFHQx4 is added, since it has no
# scan twin and every flop is swapped for one after synthesis.
BANK_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7* DFFLQx4_ASAP7*
BANK_ORFS_WORK := $(BANK_BUILD)/orfs
BANK_ORFS_RESULTS := $(BANK_ORFS_WORK)/results/asap7/mfs_bank/base
BANK_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(abspath $(BANK_CONFIG)) \
  WORK_HOME=$(BANK_ORFS_WORK) \
  NUM_CORES=$(NUM_CORES) \
  DONT_USE_CELLS='$(BANK_DONT_USE)'

BANK_OPENROAD = ORFS_VARS=$(BANK_BUILD)/orfs_vars.tcl \
  BANK_BUILD=$(BANK_BUILD) \
  BANK_NETLIST=$(BANK_BUILD)/1_synth.v \
  BANK_SDC=$(abspath $(BANK_SDC)) \
  NUM_CORES=$(NUM_CORES) \
  QT_QPA_PLATFORM=offscreen \
  openroad -no_init -exit

.PHONY: bank-synth bank-floorplan bank-place bank-scan bank-cts bank-route bank-eco bank-final ci-bank

bank-synth: $(BANK_BUILD)/1_synth.v
bank-floorplan: $(BANK_BUILD)/2_floorplan.odb
bank-place: $(BANK_BUILD)/3_place.odb
bank-scan: $(BANK_BUILD)/3_scan.odb
bank-cts: $(BANK_BUILD)/4_cts.odb
bank-route: $(BANK_BUILD)/5_route.odb
bank-eco: $(BANK_BUILD)/5_1_eco.odb
bank-final: $(BANK_BUILD)/6_final.gds

ci-bank: $(BANK_BUILD)/3_place.odb
	@cat $(BANK_BUILD)/3_place_summary.txt

# synthesis
# ORFS keeps its own date-based state, so it starts from an empty work folder.
# The netlist is replaced only when its text changes.
$(BANK_BUILD)/synth.stamp: $(BANK_RTL) $(BANK_CONFIG) designs/mfs_bank.json $(BANK_SDC_INPUTS) FORCE
	$(call content_stamp,$(BANK_DONT_USE))

$(BANK_BUILD)/1_synth.v: $(BANK_BUILD)/synth.stamp
	rm -rf $(BANK_ORFS_WORK)
	mkdir -p $(BANK_BUILD)/logs
	$(BANK_ORFS) synth vars > $(BANK_BUILD)/logs/1_synth.log 2>&1 || { tail -30 $(BANK_BUILD)/logs/1_synth.log; exit 1; }
	cp $(BANK_ORFS_WORK)/objects/asap7/mfs_bank/base/vars.tcl $(BANK_BUILD)/orfs_vars.tcl
	cp $(BANK_ORFS_WORK)/reports/asap7/mfs_bank/base/synth_stat.txt $(BANK_BUILD)/1_synth_stat.txt
	if cmp -s $(BANK_ORFS_RESULTS)/1_2_yosys.v $@; then touch $@; else cp $(BANK_ORFS_RESULTS)/1_2_yosys.v $@; fi

# floorplan, scan flops, taps, power grid and pins
$(BANK_BUILD)/floorplan.stamp: $(BANK_BUILD)/1_synth.v $(BANK_SDC_INPUTS) \
    flow/scripts/bank_floorplan.tcl flow/scripts/bank_pdn.tcl flow/scripts/scan_swap.tcl \
    flow/scripts/flow_checks.tcl FORCE
	$(call content_stamp,)

$(BANK_BUILD)/2_floorplan.odb: $(BANK_BUILD)/floorplan.stamp
	rm -f $@
	mkdir -p $(BANK_BUILD)/logs
	$(BANK_OPENROAD) flow/scripts/bank_floorplan.tcl > $(BANK_BUILD)/logs/2_floorplan.log 2>&1 \
	  || { rm -f $@; grep "FLOW-CHECK\|ERROR\|Error" $(BANK_BUILD)/logs/2_floorplan.log | tail -30; exit 1; }
	grep "^floorplan:\|^scan_swap:\|FLOW-CHECK" $(BANK_BUILD)/logs/2_floorplan.log

# global placement, repair and legalization
$(BANK_BUILD)/place.stamp: $(BANK_BUILD)/2_floorplan.odb $(BANK_SDC_INPUTS) \
    flow/scripts/bank_place.tcl flow/scripts/flow_checks.tcl FORCE
	$(call content_stamp,)

$(BANK_BUILD)/3_place.odb: $(BANK_BUILD)/place.stamp
	rm -f $@
	mkdir -p $(BANK_BUILD)/logs
	$(BANK_OPENROAD) flow/scripts/bank_place.tcl > $(BANK_BUILD)/logs/3_place.log 2>&1 \
	  || { rm -f $@; grep "FLOW-CHECK\|ERROR\|Error" $(BANK_BUILD)/logs/3_place.log | tail -30; exit 1; }
	grep "FLOW-CHECK\|Total  " $(BANK_BUILD)/logs/3_place.log

# scan chains stitched by location
$(BANK_BUILD)/scan.stamp: $(BANK_BUILD)/3_place.odb $(BANK_SDC_INPUTS) \
    flow/scripts/bank_scan.tcl flow/scripts/flow_checks.tcl FORCE
	$(call content_stamp,)

$(BANK_BUILD)/3_scan.odb: $(BANK_BUILD)/scan.stamp
	rm -f $@
	mkdir -p $(BANK_BUILD)/logs
	$(BANK_OPENROAD) flow/scripts/bank_scan.tcl > $(BANK_BUILD)/logs/3_scan.log 2>&1 \
	  || { rm -f $@; grep "FLOW-CHECK\|ERROR\|Error" $(BANK_BUILD)/logs/3_scan.log | tail -30; exit 1; }
	grep "^scan:\|FLOW-CHECK" $(BANK_BUILD)/logs/3_scan.log

# clock tree and timing repair at both corners
$(BANK_BUILD)/cts.stamp: $(BANK_BUILD)/3_scan.odb $(BANK_SDC_INPUTS) \
    flow/scripts/bank_cts.tcl flow/scripts/flow_checks.tcl FORCE
	$(call content_stamp,)

$(BANK_BUILD)/4_cts.odb: $(BANK_BUILD)/cts.stamp
	rm -f $@
	mkdir -p $(BANK_BUILD)/logs
	$(BANK_OPENROAD) flow/scripts/bank_cts.tcl > $(BANK_BUILD)/logs/4_cts.log 2>&1 \
	  || { rm -f $@; grep "FLOW-CHECK\|ERROR\|Error" $(BANK_BUILD)/logs/4_cts.log | tail -30; exit 1; }
	grep "^cts:\|FLOW-CHECK" $(BANK_BUILD)/logs/4_cts.log
	cat $(BANK_BUILD)/4_cts_summary.txt

# global route, repair and detailed route
$(BANK_BUILD)/route.stamp: $(BANK_BUILD)/4_cts.odb $(BANK_SDC_INPUTS) \
    flow/scripts/bank_route.tcl flow/scripts/flow_checks.tcl FORCE
	$(call content_stamp,)

$(BANK_BUILD)/5_route.odb: $(BANK_BUILD)/route.stamp
	rm -f $@
	mkdir -p $(BANK_BUILD)/logs
	$(BANK_OPENROAD) flow/scripts/bank_route.tcl > $(BANK_BUILD)/logs/5_route.log 2>&1 \
	  || { rm -f $@; grep "FLOW-CHECK\|ERROR\|Error" $(BANK_BUILD)/logs/5_route.log | tail -30; exit 1; }
	grep "FLOW-CHECK" $(BANK_BUILD)/logs/5_route.log
	cat $(BANK_BUILD)/5_route_grt_summary.txt

# setup and hold repaired on the extracted routed bank, and the changed
# nets routed again in a session of its own
$(BANK_BUILD)/eco.stamp: $(BANK_BUILD)/5_route.odb $(BANK_SDC_INPUTS) \
    flow/scripts/bank_eco_extract.tcl flow/scripts/bank_eco.tcl flow/scripts/bank_eco_route.tcl \
    flow/scripts/eco_route.sh flow/scripts/eco_unroute.tcl flow/scripts/flow_checks.tcl FORCE
	$(call content_stamp,)

$(BANK_BUILD)/5_1_eco.odb: $(BANK_BUILD)/eco.stamp
	rm -f $@ $(BANK_BUILD)/5_1_eco_repair.odb
	mkdir -p $(BANK_BUILD)/logs
	$(BANK_OPENROAD) flow/scripts/bank_eco_extract.tcl > $(BANK_BUILD)/logs/5_1_eco_extract.log 2>&1 \
	  || { grep "ERROR\|Error" $(BANK_BUILD)/logs/5_1_eco_extract.log | tail -30; exit 1; }
	$(BANK_OPENROAD) flow/scripts/bank_eco.tcl > $(BANK_BUILD)/logs/5_1_eco.log 2>&1 \
	  || { grep "FLOW-CHECK\|ERROR\|Error" $(BANK_BUILD)/logs/5_1_eco.log | tail -30; exit 1; }
	cat $(BANK_BUILD)/5_1_eco_repair_summary.txt
	ORFS_VARS=$(BANK_BUILD)/orfs_vars.tcl BANK_BUILD=$(BANK_BUILD) NUM_CORES=$(NUM_CORES) QT_QPA_PLATFORM=offscreen \
	  flow/scripts/eco_route.sh $(BANK_BUILD) flow/scripts/bank_eco_route.tcl

# fill, final database, DEF, GDS and extracted timing
$(BANK_BUILD)/final.stamp: $(BANK_BUILD)/5_1_eco.odb $(BANK_SDC_INPUTS) \
    flow/scripts/bank_final.tcl flow/scripts/flow_checks.tcl FORCE
	$(call content_stamp,)

$(BANK_BUILD)/6_final.odb $(BANK_BUILD)/6_final.def $(BANK_BUILD)/6_final.gds $(BANK_BUILD)/6_final.spef &: $(BANK_BUILD)/final.stamp
	rm -f $(BANK_BUILD)/6_final.odb $(BANK_BUILD)/6_final.def $(BANK_BUILD)/6_final.gds $(BANK_BUILD)/6_final.spef
	mkdir -p $(BANK_BUILD)/logs
	$(BANK_OPENROAD) flow/scripts/bank_final.tcl > $(BANK_BUILD)/logs/6_final.log 2>&1 \
	  || { rm -f $(BANK_BUILD)/6_final.odb $(BANK_BUILD)/6_final.gds; \
	       grep "FLOW-CHECK\|ERROR\|Error" $(BANK_BUILD)/logs/6_final.log | tail -30; exit 1; }
	grep "FLOW-CHECK\|ERROR\|LEF Cell\|orphan" $(BANK_BUILD)/logs/6_final.log
	cat $(BANK_BUILD)/6_final_summary.txt
