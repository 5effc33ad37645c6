SHELL := /bin/bash
.DEFAULT_GOAL := help

BUILD := build
SIGNOFF_JOBS ?= 8
CHECK_LEVELS ?= mfs_bank mfs_top
export NUM_CORES ?= 6

include flow/common.mk
include flow/mfs_bank.mk
include flow/mfs_top.mk
include model/model.mk

.PHONY: help test mutants assertions assertions-negative early early-ci check-floorplan signoff views scan-shift four-state flat-timing ir-spread skew-room

help:
	@echo "make test             sign-off of lock, design and bench at both levels"
	@echo "make mutants          mutant runs of the bench at both levels"
	@echo "make assertions       every bench test with the RTL's assertions checked"
	@echo "make assertions-negative  the same on a broken copy of the RTL, which must fail"
	@echo "make ci-bank          bank synthesis through global placement, with the flow checks"
	@echo "make early            sign-off's early checks on each level's placed database"
	@echo "make early-ci         the same on the placed bank and the synthesized top"
	@echo "make check-floorplan  the floorplan and scan targets on the placed databases"
	@echo "make model            the protocol models (rumur)"
	@echo "make flat-timing      flat timing of the top and the banks with extracted parasitics"
	@echo "make skew-room        room for a later clock at each register that misses setup on the routed top"
	@echo "make ir-spread        the top's static IR drop with each bank's current fed along its straps"
	@echo "make views            the hand-off views of each level in build/views/"
	@echo "make signoff          every level from a clean checkout to GDS, then sign-off"

check-floorplan:
	CHECK_LEVELS="$(CHECK_LEVELS)" openroad -no_init -exit scripts/check_floorplan.tcl

test:
	signoff run signoff/mfs_bank.toml --only lock,design,bench -j $(SIGNOFF_JOBS) --out $(BUILD)/signoff/test_mfs_bank
	signoff run signoff/mfs_top.toml --only lock,design,bench -j $(SIGNOFF_JOBS) --out $(BUILD)/signoff/test_mfs_top

mutants:
	signoff run signoff/mfs_bank.toml --only mutants -j 4 --out $(BUILD)/signoff/mutants_mfs_bank
	signoff run signoff/mfs_top.toml --only mutants -j 4 --out $(BUILD)/signoff/mutants_mfs_top

# every test of the bench, one run each, built with --assert
assertions:
	scripts/assertions.sh

# the same on a copy of the RTL with a fault that an assertion must catch
assertions-negative:
	scripts/assertions.sh --negative

early: bank-place top-place
	signoff run signoff/mfs_bank.toml --early $(BUILD)/flow/mfs_bank/3_place.odb -j $(SIGNOFF_JOBS) --out $(BUILD)/signoff/early_mfs_bank
	signoff run signoff/mfs_top.toml --early $(BUILD)/flow/mfs_top/3_place.odb -D bank_libs=$(BUILD)/flow/mfs_bank/views/ideal -j $(SIGNOFF_JOBS) --out $(BUILD)/signoff/early_mfs_top

# the top is not placed in CI, so its early run reads the synthesized netlist,
# and the bank's views for it come from the stitched placement
early-ci: bank-place
	$(MAKE) top-synth BANK_VIEW_DB=$(abspath $(BUILD))/flow/mfs_bank/3_scan.odb
	signoff run signoff/mfs_bank.toml --early $(BUILD)/flow/mfs_bank/3_place.odb -j $(SIGNOFF_JOBS) --out $(BUILD)/signoff/early_mfs_bank
	signoff run signoff/mfs_top.toml --early $(BUILD)/flow/mfs_top/1_synth.v -D bank_libs=$(BUILD)/flow/mfs_bank/views/ideal -j $(SIGNOFF_JOBS) --out $(BUILD)/signoff/early_mfs_top

# scan shift through every chain, at LEVEL or else at both levels
scan-shift:
	scripts/scan_shift.sh $(LEVEL)

# unknown outputs after reset, on RTL and synthesized netlists
four-state:
	scripts/four_state.sh $(LEVEL)

# a report, not a check: it lists the top's setup misses on the final
# layout and what a later clock at each register would cost elsewhere
skew-room: $(TOP_BUILD)/6_final.gds
	mkdir -p $(BUILD)/skew_room
	ORFS_VARS=$(TOP_BUILD)/orfs_vars.tcl TOP_BUILD=$(TOP_BUILD) TOP_SDC=constraints/mfs_top/flow.sdc \
	  SKEW_REPORT=$(BUILD)/skew_room/skew_room.rpt NUM_CORES=$(NUM_CORES) \
	  openroad -no_init -exit scripts/skew_room.tcl > $(BUILD)/skew_room/skew_room.log 2>&1 \
	  || { tail -5 $(BUILD)/skew_room/skew_room.log; exit 1; }
	grep "^skew_room:" $(BUILD)/skew_room/skew_room.log

# flat timing of both levels with extracted parasitics, one sta session for
# each mode and corner, each after an openroad session of the top alone
# that picks the reference pins of the port budgets
FLAT_BUILD := $(abspath $(BUILD))/flat_timing
flat-timing: $(TOP_BUILD)/6_final.gds
	mkdir -p $(FLAT_BUILD)
	NETLIST_DB=$(BANK_BUILD)/6_final.odb NETLIST_OUT=$(FLAT_BUILD)/mfs_bank.v \
	  openroad -no_init -exit scripts/scan_netlist.tcl > $(FLAT_BUILD)/mfs_bank_netlist.log 2>&1 \
	  || { tail -5 $(FLAT_BUILD)/mfs_bank_netlist.log; exit 1; }
	status=0; \
	for mode in func shift; do \
	  for corner in slow fast; do \
	    FLAT_MODE=$$mode FLAT_CORNER=$$corner FLAT_REPORTS=$(FLAT_BUILD) \
	    ORFS_VARS=$(TOP_BUILD)/orfs_vars.tcl TOP_DB=$(TOP_BUILD)/6_final.odb \
	    TOP_NETLIST=$(TOP_BUILD)/6_final.v TOP_SPEF=$(TOP_BUILD)/6_final.spef \
	    BANK_NETLIST=$(FLAT_BUILD)/mfs_bank.v BANK_SPEF=$(BANK_BUILD)/6_final.spef \
	      sta -no_init -no_splash -threads $(NUM_CORES) -exit scripts/flat_timing.tcl \
	      > $(FLAT_BUILD)/$${mode}_$$corner.log 2>&1 || status=1; \
	    grep "^flat:" $(FLAT_BUILD)/$${mode}_$$corner.log || { tail -5 $(FLAT_BUILD)/$${mode}_$$corner.log; status=1; }; \
	  done; \
	done; \
	exit $$status

# Static IR drop of the top with each bank's current fed along its supply
# straps, where sign-off's ir check feeds it at the straps' centres. It reads
# the power table of the top's whole sign-off run, the bank's power from
# that level's recorded run and the sensor's from the locked limits, and
# passes only if its log ends on a PASS line.
IR_BUILD := $(abspath $(BUILD))/ir_spread
IR_PIECE_UM ?= 10.8
ir-spread:
	mkdir -p $(IR_BUILD)
	bank_mw=$$(awk -F, '$$1 == "mfs_bank" && $$2 == "power_mw" {print $$3}' runs/signoff.csv); \
	sensor_mw=$$(sed -n 's/^macro_mw\.temp_voltage_sensor *= *\([0-9.]*\).*/\1/p' signoff/mfs_top.limits.toml); \
	if [ -z "$$bank_mw" ] || [ -z "$$sensor_mw" ]; then echo "ir-spread: no power for the bank or the sensor"; exit 1; fi; \
	IR_DB=$(TOP_BUILD)/6_final.odb IR_POWER=$(abspath $(BUILD))/signoff/mfs_top/power/instances.tsv \
	IR_MACRO_MW="mfs_bank=$$bank_mw temp_voltage_sensor=$$sensor_mw" \
	IR_SOURCES=signoff/mfs_top_power.toml IR_OUT=$(IR_BUILD) IR_PIECE_UM=$(IR_PIECE_UM) \
	  openroad -no_init -threads $(NUM_CORES) -exit scripts/ir_spread.tcl > $(IR_BUILD)/ir_spread.log 2>&1; \
	grep "^ir_spread:" $(IR_BUILD)/ir_spread.log || tail -5 $(IR_BUILD)/ir_spread.log; \
	tail -1 $(IR_BUILD)/ir_spread.log | grep -q "^ir_spread: PASS"

# hand-off views of each level: GDS, LEF, Liberty per corner, netlist
# without physical-only cells, SPEF and the SDC of each mode
VIEW_LEVELS ?= mfs_bank mfs_top

views:
	for level in $(VIEW_LEVELS); do \
	  case $$level in mfs_bank) $(MAKE) bank-final bank-views ;; mfs_top) $(MAKE) top-final top-views ;; esac || exit 1; \
	  out=$(BUILD)/views/$$level; \
	  flow=$(BUILD)/flow/$$level; \
	  mkdir -p $$out; \
	  cp $$flow/6_final.gds $$flow/6_final.spef $$out/ || exit 1; \
	  cp constraints/$$level/func.sdc constraints/$$level/shift.sdc $$out/ || exit 1; \
	  cp $$flow/views/$$level.lef $$flow/views/$${level}_*.lib $$out/ || exit 1; \
	  NETLIST_DB=$$flow/6_final.odb NETLIST_OUT=$$out/$$level.v openroad -no_init -exit scripts/scan_netlist.tcl > $$out/netlist.log 2>&1 || exit 1; \
	done

# Every level to GDS, then the whole sign-off run of each and the project's
# own scripts. The bank goes first, since the top's levels check reads its
# verdict from the default out folder. Every step runs, and the target fails
# at the end if any of them failed.
signoff:
	rm -f $(BUILD)/signoff.failed
	$(MAKE) bank-final bank-views || touch $(BUILD)/signoff.failed
	signoff run signoff/mfs_bank.toml -j $(SIGNOFF_JOBS) || touch $(BUILD)/signoff.failed
	$(MAKE) top-final || touch $(BUILD)/signoff.failed
	signoff run signoff/mfs_top.toml -j $(SIGNOFF_JOBS) || touch $(BUILD)/signoff.failed
	$(MAKE) check-floorplan scan-shift four-state flat-timing ir-spread || touch $(BUILD)/signoff.failed
	test ! -e $(BUILD)/signoff.failed
