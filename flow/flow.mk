# layout stages, from the synthesized netlist to detailed placement
# The router is called as $(PNR), which tools/tools.mk defines.

BUILD ?= build
FLOW_DIR ?= flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
OPENROAD ?= openroad
SDC_kale_partition ?= constraints/kale_partition.func.sdc
SDC_kale_top ?= constraints/kale_top.func.sdc

export PLATFORM_DIR FLOW_DIR

# stage databases stay after a run, so that a later stage restarts from them
.PRECIOUS: $(BUILD)/%/2_floorplan.odb $(BUILD)/%/3_scan.odb $(BUILD)/%/4_gplace.odb $(BUILD)/%/5_stitch.odb $(BUILD)/%/6_dplace.odb $(BUILD)/%/7_groute.odb \
  $(BUILD)/%/check_floorplan.ok $(BUILD)/%/placed.png

FLOW_COMMON := $(FLOW_DIR)/technology.tcl $(FLOW_DIR)/libraries.tcl $(FLOW_DIR)/constraints.tcl

PARTITION := $(BUILD)/kale_partition
TOP := $(BUILD)/kale_top

# each stage reads the netlist or the previous database and writes its own
stage_env = LEVEL=$(1) OUT=$(BUILD)/$(1) NETLIST=$(BUILD)/$(1)/1_synth.v SDC=$(SDC_$(1))
# hardened partition views, one timing view a corner; synthesis of the top reads the same Liberty file
PARTITION_LIB ?= $(PARTITION)/views/kale_partition_slow.lib
PARTITION_LEF ?= $(PARTITION)/views/kale_partition.lef
block_views = $(if $(filter kale_top,$(1)),BLOCK_LEF=$(PARTITION_LEF) BLOCK_LIB=$(PARTITION_LIB))

$(PARTITION)/2_floorplan.odb: $(PARTITION)/1_synth.v $(SDC_kale_partition) $(FLOW_COMMON) \
    $(FLOW_DIR)/partition_floorplan.tcl $(FLOW_DIR)/partition_pins.tcl $(FLOW_DIR)/partition_grid.tcl
	$(call stage_env,kale_partition) $(PNR) $(FLOW_DIR)/partition_floorplan.tcl > $(PARTITION)/2_floorplan.log 2>&1

$(TOP)/2_floorplan.odb: $(TOP)/1_synth.v $(SDC_kale_top) $(FLOW_COMMON) $(PARTITION_LEF) $(PARTITION_LIB) \
    $(FLOW_DIR)/top_floorplan.tcl $(FLOW_DIR)/top_pins.tcl $(FLOW_DIR)/top_grid.tcl
	$(call stage_env,kale_top) $(call block_views,kale_top) $(PNR) $(FLOW_DIR)/top_floorplan.tcl > $(TOP)/2_floorplan.log 2>&1

$(BUILD)/%/3_scan.odb: $(BUILD)/%/2_floorplan.odb $(FLOW_COMMON) $(FLOW_DIR)/scan_swap.tcl
	$(call stage_env,$*) $(call block_views,$*) $(PNR) $(FLOW_DIR)/scan_swap.tcl > $(BUILD)/$*/3_scan.log 2>&1

$(BUILD)/%/4_gplace.odb: $(BUILD)/%/3_scan.odb $(FLOW_COMMON) $(FLOW_DIR)/global_place.tcl $(FLOW_DIR)/%.layers.tcl
	$(call stage_env,$*) $(call block_views,$*) $(PNR) $(FLOW_DIR)/global_place.tcl > $(BUILD)/$*/4_gplace.log 2>&1

$(BUILD)/%/5_stitch.odb: $(BUILD)/%/4_gplace.odb $(FLOW_COMMON) $(FLOW_DIR)/scan_stitch.tcl
	$(call stage_env,$*) $(call block_views,$*) $(PNR) $(FLOW_DIR)/scan_stitch.tcl > $(BUILD)/$*/5_stitch.log 2>&1

$(BUILD)/%/6_dplace.odb: $(BUILD)/%/5_stitch.odb $(FLOW_COMMON) $(FLOW_DIR)/detail_place.tcl
	$(call stage_env,$*) $(call block_views,$*) $(PNR) $(FLOW_DIR)/detail_place.tcl > $(BUILD)/$*/6_dplace.log 2>&1

$(BUILD)/%/7_groute.odb: $(BUILD)/%/6_dplace.odb $(FLOW_COMMON) $(FLOW_DIR)/global_route.tcl $(FLOW_DIR)/%.layers.tcl
	$(call stage_env,$*) $(call block_views,$*) $(PNR) $(FLOW_DIR)/global_route.tcl > $(BUILD)/$*/7_groute.log 2>&1

# hardened partition views for the top
$(PARTITION_LEF) $(PARTITION_LIB) &: $(PARTITION)/6_dplace.odb $(SDC_kale_partition) $(FLOW_COMMON) $(FLOW_DIR)/abstract.tcl
	$(call stage_env,kale_partition) $(PNR) $(FLOW_DIR)/abstract.tcl > $(PARTITION)/abstract.log 2>&1

# floorplan and scan check
$(BUILD)/%/check_floorplan.ok: $(BUILD)/%/6_dplace.odb $(FLOW_COMMON) $(FLOW_DIR)/check_floorplan.tcl
	$(call stage_env,$*) $(call block_views,$*) DB=$(BUILD)/$*/6_dplace.odb $(PNR) $(FLOW_DIR)/check_floorplan.tcl > $(BUILD)/$*/check_floorplan.log 2>&1 \
	  || { tail -n 30 $(BUILD)/$*/check_floorplan.log; exit 1; }
	touch $@

# the check must find every fault of a deliberately bad partition floorplan
TEST_CASES ?= tests/cases
$(PARTITION)/check_floorplan_bad.ok: $(PARTITION)/6_dplace.odb $(FLOW_DIR)/check_floorplan.tcl $(TEST_CASES)/floorplan_bad.tcl
	$(call stage_env,kale_partition) DB=$(PARTITION)/6_dplace.odb BAD_DB=$(PARTITION)/floorplan_bad.odb \
	  $(PNR) $(TEST_CASES)/floorplan_bad.tcl > $(PARTITION)/floorplan_bad.log 2>&1
	if $(call stage_env,kale_partition) DB=$(PARTITION)/floorplan_bad.odb $(PNR) $(FLOW_DIR)/check_floorplan.tcl \
	  > $(PARTITION)/check_floorplan_bad.log 2>&1; then echo "the floorplan check passed a bad floorplan"; exit 1; fi
	grep FAIL $(PARTITION)/check_floorplan_bad.log
	grep -q "FAIL: .*u_reclaim_ledger_c_0.* is R180" $(PARTITION)/check_floorplan_bad.log
	grep -q "FAIL: .*u_charge_ledger_c_1.* pin edge faces a channel" $(PARTITION)/check_floorplan_bad.log
	grep -q "FAIL: charge_valid is on the south edge" $(PARTITION)/check_floorplan_bad.log
	grep -q "FAIL: .* lies in the keep-out of" $(PARTITION)/check_floorplan_bad.log
	grep -q "FAIL: chain .* is broken" $(PARTITION)/check_floorplan_bad.log
	touch $@

# picture of the placed level
$(BUILD)/%/placed.png: $(BUILD)/%/6_dplace.odb $(FLOW_DIR)/picture.tcl
	$(call stage_env,$*) $(call block_views,$*) DEF=$(BUILD)/$*/6_dplace.def IMAGE=$@ RESOLUTION=$(if $(filter kale_top,$*),0.25,0.08) QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_init -no_splash -exit $(FLOW_DIR)/picture.tcl > $(BUILD)/$*/picture.log 2>&1

.PHONY: floorplan-% scan-% gplace-% stitch-% dplace-% groute-% check-floorplan-% picture-% abstract check-floorplan-bad
floorplan-%: $(BUILD)/%/2_floorplan.odb ;
scan-%: $(BUILD)/%/3_scan.odb ;
gplace-%: $(BUILD)/%/4_gplace.odb ;
stitch-%: $(BUILD)/%/5_stitch.odb ;
dplace-%: $(BUILD)/%/6_dplace.odb ;
groute-%: $(BUILD)/%/7_groute.odb ;
check-floorplan-%: $(BUILD)/%/check_floorplan.ok ;
picture-%: $(BUILD)/%/placed.png ;
abstract: $(PARTITION_LEF) $(PARTITION_LIB) ;
check-floorplan-bad: $(PARTITION)/check_floorplan_bad.ok ;
