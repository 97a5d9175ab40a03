# Kale-BRE build: synthesis, layout stages, checks and sign-off
# The tools themselves are named in tools/tools.mk only.

BUILD := build
LEVELS := kale_partition kale_top

.DEFAULT_GOAL := help

include tools/tools.mk
include flow/flow.mk

.PHONY: help ci ci-flow ci-equiv ci-floorplan-check bench signoff-function

help:
	@echo "make ci                 continuous integration: function checks, partition flow to global placement, equivalence, early sign-off"
	@echo "make synth-partition    synthesis of kale_partition (synth-top for kale_top)"
	@echo "make dplace-LEVEL       layout of a level through detailed placement"
	@echo "make picture-LEVEL      picture of the placed level"
	@echo "make bench              the testbench's runs on the RTL in the simulator"

ci:
	scripts/ci.sh

# the partition's flow through global placement, with its checks
ci-flow: $(BUILD)/kale_partition/4_gplace.checked

$(BUILD)/kale_partition/4_gplace.checked: $(BUILD)/kale_partition/5_stitch.odb flow/check_gplace.tcl
	$(call stage_env,kale_partition) $(PNR) flow/check_gplace.tcl > $(BUILD)/kale_partition/check_gplace.log 2>&1 \
	  || { tail -n 40 $(BUILD)/kale_partition/check_gplace.log; exit 1; }
	touch $@

# the last netlist of that flow against the RTL
ci-equiv: $(BUILD)/kale_partition/4_gplace.checked
	$(MAKE) equiv EQUIV_TOP=kale_partition EQUIV_NETLIST=$(BUILD)/kale_partition/5_stitch.v

# the floorplan and scan targets on the placed partition, and the bad case that must fail
ci-floorplan-check: $(BUILD)/kale_partition/4_gplace.checked
	$(call stage_env,kale_partition) DB=$(BUILD)/kale_partition/5_stitch.odb $(PNR) $(FLOW_DIR)/check_floorplan.tcl \
	  > $(BUILD)/kale_partition/check_floorplan_gplace.log 2>&1 || { tail -n 30 $(BUILD)/kale_partition/check_floorplan_gplace.log; exit 1; }
	$(MAKE) check-floorplan-bad
