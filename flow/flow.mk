# layout stages, from the synthesized netlist to the routed database, its GDS and its views
# The router is called as $(PNR), which tools/tools.mk defines.

BUILD ?= build
FLOW_DIR ?= flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
OPENROAD ?= openroad
STA ?= sta
SDC_kale_partition ?= constraints/kale_partition.func.sdc
SDC_kale_top ?= constraints/kale_top.func.sdc

export PLATFORM_DIR FLOW_DIR

# a level's layer settings are named by the level, not by its folder
.SECONDEXPANSION:

# stage databases stay after a run, so that a later stage restarts from them
.PRECIOUS: $(BUILD)/%/2_floorplan.odb $(BUILD)/%/3_scan.odb $(BUILD)/%/4_gplace.odb $(BUILD)/%/5_stitch.odb $(BUILD)/%/6_dplace.odb \
  $(BUILD)/%/7_cts.odb $(BUILD)/%/8_groute.odb $(BUILD)/%/9_route.odb $(BUILD)/%/10_hold.odb $(BUILD)/%/11_spares.odb $(BUILD)/%/final.odb $(BUILD)/%/final.def $(BUILD)/%/final.v \
  $(BUILD)/%/final.gds \
  $(BUILD)/%/check_floorplan.ok $(BUILD)/%/placed.png $(BUILD)/%/routed.png $(BUILD)/%/spares.png

FLOW_COMMON := $(FLOW_DIR)/technology.tcl $(FLOW_DIR)/libraries.tcl $(FLOW_DIR)/constraints.tcl

PARTITION ?= $(BUILD)/kale_partition
TOP ?= $(BUILD)/kale_top

# each stage reads the netlist or the previous database and writes its own
# The stages from the clock tree on stop make on a script error. A stage takes the level's name or
# its folder's, which carries the grade's suffix.
level_of = $(patsubst %$(GRADE_SUFFIX),%,$(1))
folder_of = $(call level_of,$(1))$(GRADE_SUFFIX)
stage_env = LEVEL=$(call level_of,$(1)) OUT=$(BUILD)/$(call folder_of,$(1)) NETLIST=$(BUILD)/$(call folder_of,$(1))/1_synth.v \
  SDC=$(SDC_$(call level_of,$(1))) PORT_HOLD_EXTRA=$(PORT_HOLD_EXTRA_$(call folder_of,$(1)))
# extra hold margin in ps at the admission registers in the routed hold repair (route_hold.tcl)
PORT_HOLD_EXTRA_kale_top_900 := 8
# hardened partition views, one timing view a corner; synthesis of the top reads the same Liberty file
PARTITION_LIB ?= $(PARTITION)/views/kale_partition_slow.lib
PARTITION_LEF ?= $(PARTITION)/views/kale_partition.lef
block_views = $(if $(filter kale_top,$(call level_of,$(1))),BLOCK_LEF=$(PARTITION_LEF) BLOCK_LIB=$(PARTITION_LIB))

# A grade other than 800 MHz takes its pins from the 800 MHz floorplan, which a make of its own
# builds first, since the folder's grade sets the period. The top's pins follow its synthesized
# netlist, which reads the partition's view once that exists, so the view is made in a make ahead.
pin_reference = $(if $(GRADE_SUFFIX),PIN_REFERENCE=$(BUILD)/$(1)/2_floorplan.def)
reference_floorplan = $(if $(GRADE_SUFFIX),$(if $(filter kale_top,$(1)),$(MAKE) GRADE=800 abstract && )$(MAKE) GRADE=800 floorplan-$(1))

$(PARTITION)/2_floorplan.odb: $(PARTITION)/1_synth.v $(SDC_kale_partition) $(FLOW_COMMON) \
    $(FLOW_DIR)/partition_floorplan.tcl $(FLOW_DIR)/partition_pins.tcl $(FLOW_DIR)/reference_pins.tcl $(FLOW_DIR)/partition_grid.tcl
	$(call reference_floorplan,kale_partition)
	$(call stage_env,kale_partition) $(call pin_reference,kale_partition) $(PNR) $(FLOW_DIR)/partition_floorplan.tcl \
	  > $(PARTITION)/2_floorplan.log 2>&1

$(TOP)/2_floorplan.odb: $(TOP)/1_synth.v $(SDC_kale_top) $(FLOW_COMMON) $(PARTITION_LEF) $(PARTITION_LIB) \
    $(FLOW_DIR)/top_floorplan.tcl $(FLOW_DIR)/top_pins.tcl $(FLOW_DIR)/reference_pins.tcl $(FLOW_DIR)/top_grid.tcl
	$(call reference_floorplan,kale_top)
	$(call stage_env,kale_top) $(call block_views,kale_top) $(call pin_reference,kale_top) $(PNR) $(FLOW_DIR)/top_floorplan.tcl \
	  > $(TOP)/2_floorplan.log 2>&1

$(BUILD)/%/3_scan.odb: $(BUILD)/%/2_floorplan.odb $(FLOW_COMMON) $(FLOW_DIR)/scan_swap.tcl
	$(call stage_env,$*) $(call block_views,$*) $(PNR) $(FLOW_DIR)/scan_swap.tcl > $(BUILD)/$*/3_scan.log 2>&1

$(BUILD)/%/4_gplace.odb: $(BUILD)/%/3_scan.odb $(FLOW_COMMON) $(FLOW_DIR)/global_place.tcl $$(FLOW_DIR)/$$(call level_of,$$*).layers.tcl
	$(call stage_env,$*) $(call block_views,$*) $(PNR) $(FLOW_DIR)/global_place.tcl > $(BUILD)/$*/4_gplace.log 2>&1

$(BUILD)/%/5_stitch.odb: $(BUILD)/%/4_gplace.odb $(FLOW_COMMON) $(FLOW_DIR)/scan_stitch.tcl
	$(call stage_env,$*) $(call block_views,$*) $(PNR) $(FLOW_DIR)/scan_stitch.tcl > $(BUILD)/$*/5_stitch.log 2>&1

$(BUILD)/%/6_dplace.odb: $(BUILD)/%/5_stitch.odb $(FLOW_COMMON) $(FLOW_DIR)/detail_place.tcl
	$(call stage_env,$*) $(call block_views,$*) $(PNR) $(FLOW_DIR)/detail_place.tcl > $(BUILD)/$*/6_dplace.log 2>&1

$(BUILD)/%/7_cts.odb: $(BUILD)/%/6_dplace.odb $(FLOW_COMMON) $(FLOW_DIR)/clock_tree.tcl $(FLOW_DIR)/scan_order.tcl \
    $(FLOW_DIR)/hold_cells.tcl $$(if $$(filter kale_top,$$(call level_of,$$*)),$(FLOW_DIR)/top_clock_trunk.tcl) $$(FLOW_DIR)/$$(call level_of,$$*).layers.tcl
	$(call stage_env,$*) $(call block_views,$*) $(PNR_RUN) $(FLOW_DIR)/clock_tree.tcl > $(BUILD)/$*/7_cts.log 2>&1

$(BUILD)/%/8_groute.odb: $(BUILD)/%/7_cts.odb $(FLOW_COMMON) $(FLOW_DIR)/global_route.tcl $$(FLOW_DIR)/$$(call level_of,$$*).layers.tcl
	$(call stage_env,$*) $(call block_views,$*) $(PNR_RUN) $(FLOW_DIR)/global_route.tcl > $(BUILD)/$*/8_groute.log 2>&1

$(BUILD)/%/9_route.odb: $(BUILD)/%/8_groute.odb $(FLOW_COMMON) $(FLOW_DIR)/detail_route.tcl $$(FLOW_DIR)/$$(call level_of,$$*).layers.tcl
	$(call stage_env,$*) $(call block_views,$*) $(PNR_RUN) $(FLOW_DIR)/detail_route.tcl > $(BUILD)/$*/9_route.log 2>&1

# hold repair on the extracted routes, as an ECO on the routed database
# Extraction runs in a session of its own, since it drops the router's patches from the database.
$(BUILD)/%/10_hold.odb: $(BUILD)/%/9_route.odb $(FLOW_COMMON) $(FLOW_DIR)/extract.tcl $(FLOW_DIR)/route_hold.tcl $$(FLOW_DIR)/$$(call level_of,$$*).layers.tcl
	$(call stage_env,$*) $(call block_views,$*) DB=$< SPEF=$(BUILD)/$*/9_route.spef $(PNR_RUN) $(FLOW_DIR)/extract.tcl > $(BUILD)/$*/9_route_extract.log 2>&1
	$(call stage_env,$*) $(call block_views,$*) $(PNR_RUN) $(FLOW_DIR)/route_hold.tcl > $(BUILD)/$*/10_hold.log 2>&1

# spare cells in free sites with every other cell held, their tie, clock and scan nets routed
$(BUILD)/%/11_spares.odb: $(BUILD)/%/10_hold.odb $(FLOW_COMMON) $(FLOW_DIR)/spare_cells.tcl $(FLOW_DIR)/scan_join.tcl \
    $$(FLOW_DIR)/$$(call level_of,$$*).layers.tcl
	$(call stage_env,$*) $(call block_views,$*) DB=$< SPARES=$(BUILD)/$*/11_spares CHAINS=$(BUILD)/$*/scan_chains_final.txt ROUTE=1 \
	  $(PNR_RUN) $(FLOW_DIR)/spare_cells.tcl > $(BUILD)/$*/11_spares.log 2>&1 \
	  || { tail -n 30 $(BUILD)/$*/11_spares.log; exit 1; }

# final database, its DEF and netlist
$(BUILD)/%/final.odb $(BUILD)/%/final.def $(BUILD)/%/final.v &: $(BUILD)/%/11_spares.odb $(FLOW_COMMON) $(FLOW_DIR)/finish.tcl
	$(call stage_env,$*) $(call block_views,$*) DB=$< $(PNR_RUN) $(FLOW_DIR)/finish.tcl > $(BUILD)/$*/final.log 2>&1

# GDS: the final DEF with the cells' layouts, streamed by KLayout
# The ledger and table macros have no layout in the kit and stay empty cells.
KLAYOUT ?= klayout
LAYOUT_LEF := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(foreach vt,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(foreach macro,fakeregfile_128x64 fakeram7_256x32,$(PLATFORM_DIR)/lef/$(macro).lef)
LAYOUT_GDS := $(foreach vt,L R SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
block_layouts = $(if $(filter kale_top,$(call level_of,$(1))),$(PARTITION_LEF),)
block_gds = $(if $(filter kale_top,$(call level_of,$(1))),$(PARTITION)/final.gds,)
$(TOP)/final.gds: $(PARTITION)/final.gds $(PARTITION_LEF)
$(BUILD)/%/final.gds: $(BUILD)/%/final.def $(FLOW_DIR)/stream_gds.py
	$(KLAYOUT) -zz -r $(FLOW_DIR)/stream_gds.py -rd design=$(call level_of,$*) -rd def_file=$< -rd out=$@ \
	  -rd lefs="$(LAYOUT_LEF) $(call block_layouts,$*)" -rd cells="$(LAYOUT_GDS) $(call block_gds,$*)" -rd allow_empty='fake.*' \
	  > $(BUILD)/$*/final_gds.log 2>&1 || { tail -n 20 $(BUILD)/$*/final_gds.log; exit 1; }

# hardened partition views for the top, from the routed partition
# Each timing view is written in a session that loads its own corner alone.
PARTITION_VIEWS := $(PARTITION_LEF) $(foreach corner,slow typical fast,$(PARTITION)/views/kale_partition_$(corner).lib)
$(PARTITION_VIEWS) &: $(PARTITION)/final.odb $(SDC_kale_partition) $(FLOW_COMMON) $(FLOW_DIR)/abstract.tcl
	for corner in slow typical fast; do \
	  $(call stage_env,kale_partition) CORNER=$$corner $(PNR_RUN) $(FLOW_DIR)/abstract.tcl > $(PARTITION)/abstract_$$corner.log 2>&1 \
	    || { tail -n 20 $(PARTITION)/abstract_$$corner.log; exit 1; }; \
	done

# spare cells: the distance from every placed standard cell to the nearest spare, with the groups'
# count and kinds
SPARE_LEF := $(foreach vt,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
SPARE_GROUPS_kale_partition := 15
SPARE_GROUPS_kale_top := 60
spare_distance = python3 scripts/spare_distance.py --def $(1) --lef $(SPARE_LEF) --level $(2) --min-groups $(SPARE_GROUPS_$(2))
.PHONY: spare-distance-% spare-distance-placed spare-distance-bad
spare-distance-%: $(BUILD)/%/final.def scripts/spare_distance.py
	@mkdir -p $(CHECKS)/$(call level_of,$*)
	$(call spare_distance,$<,$(call level_of,$*)) | tee $(CHECKS)/$(call level_of,$*)/spare_distance.txt

# the groups on the placed partition, unrouted, for CI; and that layout without its most needed
# group, which must fail
SPARES_PLACED := $(PARTITION)/spares_placed
$(SPARES_PLACED)/6_spares.def: $(PARTITION)/6_dplace.odb $(FLOW_COMMON) $(FLOW_DIR)/spare_cells.tcl $(FLOW_DIR)/scan_join.tcl
	@mkdir -p $(@D)
	$(call stage_env,kale_partition) DB=$< SPARES=$(SPARES_PLACED)/6_spares CHAINS=$(SPARES_PLACED)/scan_chains.txt ROUTE=0 \
	  $(PNR_RUN) $(FLOW_DIR)/spare_cells.tcl > $(SPARES_PLACED)/6_spares.log 2>&1 || { tail -n 30 $(SPARES_PLACED)/6_spares.log; exit 1; }
spare-distance-placed: $(SPARES_PLACED)/6_spares.def scripts/spare_distance.py
	$(call spare_distance,$<,kale_partition)
spare-distance-bad: $(SPARES_PLACED)/6_spares.def scripts/spare_distance.py $(TEST_CASES)/spare_group_removed.py
	python3 $(TEST_CASES)/spare_group_removed.py $< $(SPARES_PLACED)/group_removed.def
	@if $(call spare_distance,$(SPARES_PLACED)/group_removed.def,kale_partition) > $(SPARES_PLACED)/group_removed.log 2>&1; then \
	  cat $(SPARES_PLACED)/group_removed.log; echo "the spare distance check passed a layout with a group removed"; exit 1; \
	fi
	@grep "FAIL" $(SPARES_PLACED)/group_removed.log
	@grep -q "^FAIL: [0-9]* cells outside the keep-out areas lie further than 15.0 um from a spare" $(SPARES_PLACED)/group_removed.log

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
	$(call stage_env,$*) $(call block_views,$*) DEF=$(BUILD)/$*/6_dplace.def IMAGE=$@ RESOLUTION=$(if $(filter kale_top,$(call level_of,$*)),0.25,0.08) QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_init -no_splash -exit $(FLOW_DIR)/picture.tcl > $(BUILD)/$*/picture.log 2>&1

# placement of the routed level with its spare cells marked, drawn by KLayout
$(BUILD)/%/spares.png: $(BUILD)/%/final.def $(FLOW_DIR)/spare_picture.py
	$(KLAYOUT) -zz -r $(FLOW_DIR)/spare_picture.py -rd def_file=$< -rd out=$@ -rd lefs="$(LAYOUT_LEF) $(call block_layouts,$*)" \
	  -rd used="$(wildcard $(BUILD)/$*/metal_patch.json)" \
	  > $(BUILD)/$*/picture_spares.log 2>&1 || { tail -n 20 $(BUILD)/$*/picture_spares.log; exit 1; }

# picture of the routed level
$(BUILD)/%/routed.png: $(BUILD)/%/final.def $(FLOW_DIR)/picture.tcl
	$(call stage_env,$*) $(call block_views,$*) DEF=$< IMAGE=$@ RESOLUTION=$(if $(filter kale_top,$(call level_of,$*)),0.5,0.2) QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_init -no_splash -exit $(FLOW_DIR)/picture.tcl > $(BUILD)/$*/picture_routed.log 2>&1

.PHONY: floorplan-% scan-% gplace-% stitch-% dplace-% cts-% groute-% route-% hold-% spares-% final-% gds-% check-floorplan-% picture-% routed-picture-% spares-picture-% abstract check-floorplan-bad
floorplan-%: $(BUILD)/%/2_floorplan.odb ;
scan-%: $(BUILD)/%/3_scan.odb ;
gplace-%: $(BUILD)/%/4_gplace.odb ;
stitch-%: $(BUILD)/%/5_stitch.odb ;
dplace-%: $(BUILD)/%/6_dplace.odb ;
cts-%: $(BUILD)/%/7_cts.odb ;
groute-%: $(BUILD)/%/8_groute.odb ;
route-%: $(BUILD)/%/9_route.odb ;
hold-%: $(BUILD)/%/10_hold.odb ;
spares-%: $(BUILD)/%/11_spares.odb ;
final-%: $(BUILD)/%/final.odb ;
gds-%: $(BUILD)/%/final.gds ;
check-floorplan-%: $(BUILD)/%/check_floorplan.ok ;
picture-%: $(BUILD)/%/placed.png ;
routed-picture-%: $(BUILD)/%/routed.png ;
spares-picture-%: $(BUILD)/%/spares.png ;
abstract: $(PARTITION_VIEWS) ;
check-floorplan-bad: $(PARTITION)/check_floorplan_bad.ok ;

# hold cells of a level's database by the paths they pad, with its cells and leakage
HOLD_CELLS_DB_kale_partition ?= $(PARTITION)/final.odb
HOLD_CELLS_DB_kale_top ?= $(TOP)/final.odb
.PHONY: hold-cells-kale_partition hold-cells-kale_top
hold-cells-kale_partition hold-cells-kale_top: hold-cells-%: $(FLOW_DIR)/hold_cells.tcl
	@mkdir -p $(CHECKS)/$*
	LEVEL=$* DB=$(HOLD_CELLS_DB_$*) $(call block_views,$*) $(PNR) $(FLOW_DIR)/hold_cells.tcl > $(CHECKS)/$*/hold_cells.log 2>&1 \
	  || { tail -n 12 $(CHECKS)/$*/hold_cells.log; exit 1; }
	@sed -n '/^hold cells/,$$p' $(CHECKS)/$*/hold_cells.log

# threshold flavours and utilization of a level's database
# The SLVT limit is 26.5% for the base revision, which leaves room for the ECO, and 28% otherwise.
SLVT_LIMIT ?= 26.5
CELLS_DB_kale_partition ?= $(PARTITION)/6_dplace.odb
CELLS_DB_kale_top ?= $(TOP)/6_dplace.odb
CHECKS ?= $(BUILD)

.PHONY: check-cells-kale_partition check-cells-kale_top check-cells-bad
check-cells-kale_partition check-cells-kale_top: check-cells-%: $(FLOW_DIR)/check_cells.tcl
	@mkdir -p $(CHECKS)/$*
	DB=$(CELLS_DB_$*) SLVT_LIMIT=$(SLVT_LIMIT) $(PNR) $(FLOW_DIR)/check_cells.tcl > $(CHECKS)/$*/check_cells.log 2>&1 \
	  || { tail -n 12 $(CHECKS)/$*/check_cells.log; exit 1; }
	@sed -n '/^flavour/,$$p' $(CHECKS)/$*/check_cells.log

# a partition with LVT cells turned SLVT up to 27% must fail the base limit and pass 28%
CELLS_BAD = $(CHECKS)/kale_partition/slvt_over
check-cells-bad: $(FLOW_DIR)/check_cells.tcl $(TEST_CASES)/slvt_over.tcl
	@mkdir -p $(CHECKS)/kale_partition
	DB=$(CELLS_DB_kale_partition) BAD_DB=$(CELLS_BAD).odb $(PNR) $(TEST_CASES)/slvt_over.tcl > $(CELLS_BAD).log 2>&1
	@if DB=$(CELLS_BAD).odb SLVT_LIMIT=26.5 $(PNR) $(FLOW_DIR)/check_cells.tcl > $(CELLS_BAD).base.log 2>&1; then \
	  echo "the cell check passed 27% SLVT against 26.5%"; exit 1; \
	fi
	@grep FAIL $(CELLS_BAD).base.log
	@grep -q "^FAIL: SLVT share 27.0[0-9]% is above the limit of 26.5%" $(CELLS_BAD).base.log
	DB=$(CELLS_BAD).odb SLVT_LIMIT=28 $(PNR) $(FLOW_DIR)/check_cells.tcl > $(CELLS_BAD).eco.log 2>&1
	@grep "^ok: SLVT" $(CELLS_BAD).eco.log
	@rm -f $(CELLS_BAD).odb

# the top's clock tree also builds the partitions' trunk
$(TOP)/7_cts.odb: $(FLOW_DIR)/top_clock_trunk.tcl

# flat timing across the hierarchy: the top with each partition as its routed netlist and parasitics
# Each mode and corner has a session of its own, as at sign-off. Setup is judged at the slow corner
# and hold at the fast one.
FLAT := $(BUILD)/flat$(GRADE_SUFFIX)
FLAT_MODES := func shift
FLAT_CORNERS := slow fast
FLAT_SDC_func ?= constraints/kale_top.func.sdc
FLAT_SDC_shift ?= constraints/kale_top.shift.sdc
FLAT_PARTITION ?= $(PARTITION)
FLAT_LOOP_MARGIN ?= 40
FLAT_INPUTS := $(FLAT_PARTITION)/final.v $(FLAT_PARTITION)/final.spef $(TOP)/final.v $(TOP)/final.spef
FLAT_RUNS := $(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),$(mode).$(corner)))
flat_env = MODE=$(1) CORNER=$(2) SDC=$(3) FIGURES=$(4) PARTITION_NETLIST=$(FLAT_PARTITION)/final.v \
  PARTITION_SPEF=$(FLAT_PARTITION)/final.spef TOP_NETLIST=$(TOP)/final.v TOP_SPEF=$(TOP)/final.spef LOOP_MARGIN=$(FLAT_LOOP_MARGIN)
flat_run = $(call flat_env,$(1),$(2),$(FLAT_SDC_$(1)),$(FLAT)/$(1).$(2).txt) $(PNR_RUN) $(FLOW_DIR)/flat_timing.tcl \
  > $(FLAT)/$(1).$(2).log 2>&1

# The two modes run side by side, one corner after the other, and the summary is written whether
# they pass or not.
.PHONY: flat-timing flat-timing-bad
flat-timing: $(FLAT_INPUTS) $(FLOW_DIR)/flat_timing.tcl $(foreach mode,$(FLAT_MODES),$(FLAT_SDC_$(mode)))
	@mkdir -p $(FLAT)
	@rm -f $(FLAT)/summary.txt $(foreach run,$(FLAT_RUNS),$(FLAT)/$(run).txt)
	@status=0; \
	$(foreach corner,$(FLAT_CORNERS),pids=""; \
	  $(foreach mode,$(FLAT_MODES),$(call flat_run,$(mode),$(corner)) & pids="$$pids $$!"; ) \
	  for pid in $$pids; do wait $$pid || status=1; done; ) \
	cat $(foreach run,$(FLAT_RUNS),$(FLAT)/$(run).txt) > $(FLAT)/summary.txt || status=1; \
	cat $(FLAT)/summary.txt; \
	grep -h "^FAIL" $(foreach run,$(FLAT_RUNS),$(FLAT)/$(run).log); \
	exit $$status

# clk_core at 1 GHz must fail setup and the loop's margin, and charge inputs at 1000 ps must fail
# the port paths alone
FLAT_BAD = $(FLAT)/fast_clock
FLAT_BAD_PORTS = $(FLAT)/late_charge
flat-timing-bad: $(FLAT_INPUTS) $(FLOW_DIR)/flat_timing.tcl $(TEST_CASES)/flat_timing_fast_clock.sdc \
    $(TEST_CASES)/flat_timing_late_charge.sdc
	@mkdir -p $(FLAT)
	@if $(call flat_env,func,slow,$(TEST_CASES)/flat_timing_fast_clock.sdc,$(FLAT_BAD).txt) $(PNR_RUN) \
	  $(FLOW_DIR)/flat_timing.tcl > $(FLAT_BAD).log 2>&1; then \
	  echo "flat timing passed with clk_core at 1 GHz"; exit 1; \
	fi
	@grep "^FAIL" $(FLAT_BAD).log
	@grep -q "^FAIL: func slow setup_registers_ps -[0-9.]* is negative" $(FLAT_BAD).log
	@grep -q "^FAIL: func slow loop_setup_ps -\{0,1\}[0-9.]* is below 40" $(FLAT_BAD).log
	@if $(call flat_env,func,slow,$(TEST_CASES)/flat_timing_late_charge.sdc,$(FLAT_BAD_PORTS).txt) $(PNR_RUN) \
	  $(FLOW_DIR)/flat_timing.tcl > $(FLAT_BAD_PORTS).log 2>&1; then \
	  echo "flat timing passed with charge inputs at 1000 ps"; exit 1; \
	fi
	@grep "^FAIL" $(FLAT_BAD_PORTS).log
	@grep -q "^FAIL: func slow setup_ports_ps -[0-9.]* is negative at charge_" $(FLAT_BAD_PORTS).log
	@! grep "^FAIL" $(FLAT_BAD_PORTS).log | grep -v -q "setup_ports_ps"

# the top's views for chip integration, each corner in a session of its own with the partition's
# view of the same corner
TOP_VIEWS := $(TOP)/views/kale_top.lef $(foreach corner,slow typical fast,$(TOP)/views/kale_top_$(corner).lib)
$(TOP_VIEWS) &: $(TOP)/final.odb $(SDC_kale_top) $(PARTITION_VIEWS) $(FLOW_COMMON) $(FLOW_DIR)/abstract.tcl
	for corner in slow typical fast; do \
	  $(call stage_env,kale_top) CORNER=$$corner BLOCK_LEF=$(PARTITION_LEF) BLOCK_LIB=$(PARTITION)/views/kale_partition_$$corner.lib \
	    $(PNR_RUN) $(FLOW_DIR)/abstract.tcl > $(TOP)/abstract_$$corner.log 2>&1 \
	    || { tail -n 20 $(TOP)/abstract_$$corner.log; exit 1; }; \
	done


# late change: a patch on the routed partition
# The changed RTL is synthesized on its own. The patch is the part of its netlist that the frozen
# layout lacks, found by flow/eco_cones.py, and the stage puts it into the routed database with every
# frozen cell locked. Hold repair and the final stage then run as for the base revision.
ECO ?= $(BUILD)/kale_partition_eco
ECO_LIBERTY = $(foreach group,AO INVBUF OA SIMPLE,$(foreach vt,LVT RVT SLVT,$(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(group)_$(vt)_SS_nldm_*.lib.gz))) \
  $(foreach vt,LVT RVT SLVT,$(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib) \
  $(foreach macro,fakeregfile_128x64 fakeram7_256x32,$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)
eco_env = LEVEL=kale_partition OUT=$(ECO) NETLIST=$(ECO)/1_synth.v SDC=$(SDC_kale_partition)

.PRECIOUS: $(ECO)/eco_patch.tcl $(ECO)/9_patch.odb $(ECO)/9_route.odb $(ECO)/10_hold.odb $(ECO)/final.odb $(ECO)/final.def $(ECO)/final.v $(ECO)/final.gds

# The hold term of the late change's RTL, kept whole by its synthesis, is the term that joins the
# loan fits.
ECO_JOIN_TERM ?= and_not:u_loop.hold_blocks
$(ECO)/eco_patch.json $(ECO)/eco_patch.tcl &: $(PARTITION)/final.v $(ECO)/1_synth.v $(FLOW_DIR)/eco_cones.py
	PYTHONHASHSEED=0 python3 $(FLOW_DIR)/eco_cones.py --old $(PARTITION)/final.v --new $(ECO)/1_synth.v --liberty $(ECO_LIBERTY) \
	  $(if $(ECO_JOIN_TERM),--join-term $(ECO_JOIN_TERM)) \
	  --out $(ECO)/eco_patch.json > $(ECO)/eco_cones.log 2>&1 || { tail -n 30 $(ECO)/eco_cones.log; exit 1; }
	@grep -a -v "^  changed\|^  new" $(ECO)/eco_cones.log

$(ECO)/9_patch.odb: $(ECO)/eco_patch.tcl $(PARTITION)/final.odb $(FLOW_COMMON) \
    $(FLOW_DIR)/eco_patch.tcl $(FLOW_DIR)/scan_join.tcl $(FLOW_DIR)/kale_partition.layers.tcl
	$(eco_env) BASE_DB=$(PARTITION)/final.odb BASE_CHAINS=$(PARTITION)/scan_chains_final.txt PATCH=$(ECO)/eco_patch.tcl \
	  $(PNR_RUN) $(FLOW_DIR)/eco_patch.tcl > $(ECO)/9_patch.log 2>&1 || { tail -n 30 $(ECO)/9_patch.log; exit 1; }

# setup repair of the patch's cells on its extracted wires
$(ECO)/9_route.odb: $(ECO)/9_patch.odb $(FLOW_COMMON) $(FLOW_DIR)/extract.tcl $(FLOW_DIR)/eco_repair.tcl
	$(eco_env) DB=$< SPEF=$(ECO)/9_patch.spef $(PNR_RUN) $(FLOW_DIR)/extract.tcl > $(ECO)/9_patch_extract.log 2>&1
	$(eco_env) $(PNR_RUN) $(FLOW_DIR)/eco_repair.tcl > $(ECO)/9_route.log 2>&1 || { tail -n 30 $(ECO)/9_route.log; exit 1; }

$(ECO)/10_hold.odb: $(ECO)/9_route.odb $(FLOW_COMMON) $(FLOW_DIR)/extract.tcl $(FLOW_DIR)/route_hold.tcl $(FLOW_DIR)/kale_partition.layers.tcl
	$(eco_env) DB=$< SPEF=$(ECO)/9_route.spef $(PNR_RUN) $(FLOW_DIR)/extract.tcl > $(ECO)/9_route_extract.log 2>&1
	$(eco_env) FROZEN_BASE=$(PARTITION)/final.odb $(PNR_RUN) $(FLOW_DIR)/route_hold.tcl > $(ECO)/10_hold.log 2>&1

$(ECO)/final.odb $(ECO)/final.def $(ECO)/final.v &: $(ECO)/10_hold.odb $(FLOW_COMMON) $(FLOW_DIR)/finish.tcl
	$(eco_env) DB=$< $(PNR_RUN) $(FLOW_DIR)/finish.tcl > $(ECO)/final.log 2>&1

$(ECO)/final.gds: $(ECO)/final.def $(FLOW_DIR)/stream_gds.py
	$(KLAYOUT) -zz -r $(FLOW_DIR)/stream_gds.py -rd design=kale_partition -rd def_file=$< -rd out=$@ \
	  -rd lefs="$(LAYOUT_LEF)" -rd cells="$(LAYOUT_GDS)" -rd allow_empty='fake.*' \
	  > $(ECO)/final_gds.log 2>&1 || { tail -n 20 $(ECO)/final_gds.log; exit 1; }

ECO_VIEWS := $(ECO)/views/kale_partition.lef $(foreach corner,slow typical fast,$(ECO)/views/kale_partition_$(corner).lib)
$(ECO_VIEWS) &: $(ECO)/final.odb $(SDC_kale_partition) $(FLOW_COMMON) $(FLOW_DIR)/abstract.tcl
	for corner in slow typical fast; do \
	  $(eco_env) CORNER=$$corner $(PNR_RUN) $(FLOW_DIR)/abstract.tcl > $(ECO)/abstract_$$corner.log 2>&1 \
	    || { tail -n 20 $(ECO)/abstract_$$corner.log; exit 1; }; \
	done

# The top of the late change is the frozen top's layout with the changed partition inside.
TOP_ECO ?= $(BUILD)/kale_top_eco
.PRECIOUS: $(TOP_ECO)/final.gds
$(TOP_ECO)/final.gds: $(TOP)/final.def $(ECO)/final.gds $(ECO)/views/kale_partition.lef $(FLOW_DIR)/stream_gds.py
	@mkdir -p $(@D)
	$(KLAYOUT) -zz -r $(FLOW_DIR)/stream_gds.py -rd design=kale_top -rd def_file=$< -rd out=$@ \
	  -rd lefs="$(LAYOUT_LEF) $(ECO)/views/kale_partition.lef" -rd cells="$(LAYOUT_GDS) $(ECO)/final.gds" -rd allow_empty='fake.*' \
	  > $(TOP_ECO)/final_gds.log 2>&1 || { tail -n 20 $(TOP_ECO)/final_gds.log; exit 1; }

TOP_ECO_VIEWS := $(TOP_ECO)/views/kale_top.lef $(foreach corner,slow typical fast,$(TOP_ECO)/views/kale_top_$(corner).lib)
$(TOP_ECO_VIEWS) &: $(TOP)/final.odb $(SDC_kale_top) $(ECO_VIEWS) $(FLOW_COMMON) $(FLOW_DIR)/abstract.tcl
	@mkdir -p $(TOP_ECO)
	ln -sf $(abspath $(TOP)/final.odb) $(TOP_ECO)/final.odb
	for corner in slow typical fast; do \
	  $(call stage_env,kale_top) OUT=$(TOP_ECO) CORNER=$$corner BLOCK_LEF=$(ECO)/views/kale_partition.lef \
	    BLOCK_LIB=$(ECO)/views/kale_partition_$$corner.lib \
	    $(PNR_RUN) $(FLOW_DIR)/abstract.tcl > $(TOP_ECO)/abstract_$$corner.log 2>&1 \
	    || { tail -n 20 $(TOP_ECO)/abstract_$$corner.log; exit 1; }; \
	done

# a patch with one gate changed must fail the check with fresh words
ECO_BAD := $(ECO)/eco_patch_bad
.PHONY: eco-cones-bad
eco-cones-bad: $(ECO)/eco_patch.json $(TEST_CASES)/eco_patch_bad.py
	python3 $(TEST_CASES)/eco_patch_bad.py $(ECO)/eco_patch.json $(ECO_BAD).json
	@if PYTHONHASHSEED=0 python3 $(FLOW_DIR)/eco_cones.py --old $(PARTITION)/final.v --new $(ECO)/1_synth.v --liberty $(ECO_LIBERTY) \
	  --check $(ECO_BAD).json > $(ECO_BAD).log 2>&1; then \
	  echo "the check passed a patch with one gate changed"; exit 1; \
	fi
	@grep "^check with fresh words" $(ECO_BAD).log
	@grep -q "^check with fresh words: [1-9][0-9]* endpoints differ" $(ECO_BAD).log

.PHONY: eco eco-views flat-timing-eco
eco: $(ECO)/final.gds $(TOP_ECO)/final.gds ;
eco-views: $(ECO_VIEWS) $(TOP_ECO_VIEWS) ;

# flat timing of the late change: the frozen top with the changed partition, the loop without margin
flat-timing-eco: $(ECO)/final.v
	$(MAKE) flat-timing FLAT=$(BUILD)/flat$(GRADE_SUFFIX)_eco FLAT_PARTITION=$(ECO) FLAT_LOOP_MARGIN=0

# the fix in metal: spare cells of the routed base partition take the fix's logic
# The patch is found on the base layout's netlist by flow/metal_patch.py. The stage connects spare
# cells and moves the pins the fix names, and a scratch route draws only the fix's nets, on the
# layers below M5, with every other net held as a special net. Their wiring is spliced into the
# patched layout, which keeps its cells, places and fill.
METAL ?= $(BUILD)/kale_partition_metal
METAL_LAYERS ?= M2-M4
metal_env = LEVEL=kale_partition OUT=$(METAL) NETLIST=$(METAL)/1_synth.v SDC=$(SDC_kale_partition)

.PRECIOUS: $(METAL)/metal_patch.tcl $(METAL)/12_metal.def $(METAL)/12_metal_nets.txt $(METAL)/12_metal_routed.def $(METAL)/12_metal_spliced.def \
  $(METAL)/final.odb $(METAL)/final.def $(METAL)/final.v $(METAL)/final.gds

# Where the route leaves a violation on the fix's nets, or finds a spare pin shut in by held wires,
# those spare cells are passed over and the patch is made again, up to four times.
METAL_TRIES ?= 4
$(METAL)/metal_patch.tcl $(METAL)/12_metal.def $(METAL)/12_metal_nets.txt $(METAL)/12_metal_routed.def &: $(PARTITION)/final.v \
    $(PARTITION)/final.def $(PARTITION)/final.odb $(FLOW_COMMON) $(FLOW_DIR)/metal_patch.py $(FLOW_DIR)/eco_cones.py \
    $(FLOW_DIR)/metal_stage.tcl $(FLOW_DIR)/metal_route.tcl
	@mkdir -p $(METAL)
	@rm -f $(METAL)/12_metal_routed.def
	@: > $(METAL)/metal_avoid.txt
	@for try in $$(seq $(METAL_TRIES)); do \
	  python3 $(FLOW_DIR)/metal_patch.py --netlist $(PARTITION)/final.v --def $(PARTITION)/final.def --liberty $(ECO_LIBERTY) \
	    --avoid $(METAL)/metal_avoid.txt --out $(METAL)/metal_patch > $(METAL)/metal_patch.log 2>&1 \
	    || { tail -n 20 $(METAL)/metal_patch.log; exit 1; }; \
	  cat $(METAL)/metal_patch.log; \
	  $(metal_env) BASE_DB=$(PARTITION)/final.odb PATCH=$(METAL)/metal_patch.tcl $(PNR_RUN) $(FLOW_DIR)/metal_stage.tcl \
	    > $(METAL)/12_metal.log 2>&1 || { tail -n 20 $(METAL)/12_metal.log; exit 1; }; \
	  $(metal_env) METAL_LAYERS=$(METAL_LAYERS) $(PNR_RUN) $(FLOW_DIR)/metal_route.tcl > $(METAL)/12_metal_route.log 2>&1; \
	  status=$$?; \
	  if [ $$status -eq 0 ]; then echo "the fix's nets routed clean in try $$try"; exit 0; fi; \
	  shut=$$(grep -o "No access point for spare_[^/]*" $(METAL)/12_metal_route.log | sed 's/.* //'); \
	  if [ -n "$$shut" ]; then echo "no access to a pin of $$shut in try $$try"; echo "$$shut" >> $(METAL)/metal_avoid.txt; continue; fi; \
	  if [ $$status -ne 3 ]; then tail -n 20 $(METAL)/12_metal_route.log; exit 1; fi; \
	  grep "^violations on the fix's nets" $(METAL)/12_metal_route.log; \
	  cat $(METAL)/12_metal_faults.txt >> $(METAL)/metal_avoid.txt; \
	done; \
	echo "the fix's nets did not route clean in $(METAL_TRIES) tries"; exit 1

$(METAL)/12_metal_spliced.def: $(METAL)/12_metal.def $(METAL)/12_metal_routed.def $(METAL)/12_metal_nets.txt $(FLOW_DIR)/def_splice.py
	python3 $(FLOW_DIR)/def_splice.py --patched $(METAL)/12_metal.def --routed $(METAL)/12_metal_routed.def \
	  --nets $(METAL)/12_metal_nets.txt --out $@

$(METAL)/final.odb $(METAL)/final.def $(METAL)/final.v &: $(METAL)/12_metal_spliced.def $(FLOW_COMMON) $(FLOW_DIR)/finish.tcl
	$(metal_env) DEF=$< KEEP_FILL=1 $(PNR_RUN) $(FLOW_DIR)/finish.tcl > $(METAL)/final.log 2>&1 \
	  || { tail -n 20 $(METAL)/final.log; exit 1; }

$(METAL)/final.gds: $(METAL)/final.def $(FLOW_DIR)/stream_gds.py
	$(KLAYOUT) -zz -r $(FLOW_DIR)/stream_gds.py -rd design=kale_partition -rd def_file=$< -rd out=$@ \
	  -rd lefs="$(LAYOUT_LEF)" -rd cells="$(LAYOUT_GDS)" -rd allow_empty='fake.*' \
	  > $(METAL)/final_gds.log 2>&1 || { tail -n 20 $(METAL)/final_gds.log; exit 1; }

METAL_VIEWS := $(METAL)/views/kale_partition.lef $(foreach corner,slow typical fast,$(METAL)/views/kale_partition_$(corner).lib)
$(METAL_VIEWS) &: $(METAL)/final.odb $(SDC_kale_partition) $(FLOW_COMMON) $(FLOW_DIR)/abstract.tcl
	for corner in slow typical fast; do \
	  $(metal_env) CORNER=$$corner $(PNR_RUN) $(FLOW_DIR)/abstract.tcl > $(METAL)/abstract_$$corner.log 2>&1 \
	    || { tail -n 20 $(METAL)/abstract_$$corner.log; exit 1; }; \
	done

# The top of the metal revision is the base top's layout with the patched partition inside.
TOP_METAL ?= $(BUILD)/kale_top_metal
.PRECIOUS: $(TOP_METAL)/final.gds
$(TOP_METAL)/final.gds: $(TOP)/final.def $(METAL)/final.gds $(METAL)/views/kale_partition.lef $(FLOW_DIR)/stream_gds.py
	@mkdir -p $(@D)
	$(KLAYOUT) -zz -r $(FLOW_DIR)/stream_gds.py -rd design=kale_top -rd def_file=$< -rd out=$@ \
	  -rd lefs="$(LAYOUT_LEF) $(METAL)/views/kale_partition.lef" -rd cells="$(LAYOUT_GDS) $(METAL)/final.gds" -rd allow_empty='fake.*' \
	  > $(TOP_METAL)/final_gds.log 2>&1 || { tail -n 20 $(TOP_METAL)/final_gds.log; exit 1; }

TOP_METAL_VIEWS := $(TOP_METAL)/views/kale_top.lef $(foreach corner,slow typical fast,$(TOP_METAL)/views/kale_top_$(corner).lib)
$(TOP_METAL_VIEWS) &: $(TOP)/final.odb $(SDC_kale_top) $(METAL_VIEWS) $(FLOW_COMMON) $(FLOW_DIR)/abstract.tcl
	@mkdir -p $(TOP_METAL)
	ln -sf $(abspath $(TOP)/final.odb) $(TOP_METAL)/final.odb
	for corner in slow typical fast; do \
	  $(call stage_env,kale_top) OUT=$(TOP_METAL) CORNER=$$corner BLOCK_LEF=$(METAL)/views/kale_partition.lef \
	    BLOCK_LIB=$(METAL)/views/kale_partition_$$corner.lib \
	    $(PNR_RUN) $(FLOW_DIR)/abstract.tcl > $(TOP_METAL)/abstract_$$corner.log 2>&1 \
	    || { tail -n 20 $(TOP_METAL)/abstract_$$corner.log; exit 1; }; \
	done

.PHONY: metal metal-views flat-timing-metal
metal: $(METAL)/final.gds $(TOP_METAL)/final.gds ;
metal-views: $(METAL_VIEWS) $(TOP_METAL_VIEWS) ;

# flat timing of the metal revision: the base top with the patched partition
flat-timing-metal: $(METAL)/final.v
	$(MAKE) flat-timing FLAT=$(BUILD)/flat$(GRADE_SUFFIX)_metal FLAT_PARTITION=$(METAL)

# hand-off views of both levels in every revision: GDS, LEF, Liberty a corner, netlist, DEF,
# parasitics, and constraints a mode and corner
# The late change's top and the metal revision's are the base top's layout, netlist and parasitics
# with the changed partition, whose GDS and views they read.
HANDOFF := $(BUILD)/handoff$(GRADE_SUFFIX)
HANDOFF_SDC := $(HANDOFF)_sdc
HANDOFF_MODES := func shift
HANDOFF_CORNERS := slow typical fast
HANDOFF_RUNS := $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(mode).$(corner)))
handoff_revision_base := base revision
handoff_revision_late_change := late change
handoff_revision_metal := metal fix

# The constraints take their port references from the sign-off command's SDC procedures, which a
# chip team does not have, so each hand-off file is written by the standard timer with the references
# resolved and the clocks propagated. A session loads one corner and one mode, since the reference
# register differs by corner and an input delay with a reference pin can't be replaced. A fresh
# session then reads the file alone and must give the same slack.
STA_RUN = $(STA) -no_init -no_splash -exit
handoff_env = LEVEL=$(1) CORNER=$(5) NETLIST=$(3)/final.v SPEF=$(2)/views/$(1)_$(5).spef \
  $(if $(4),BLOCK_LIB=$(4)/views/kale_partition_slow.lib)

# revision, level, folder of the views and parasitics, folder of the netlist, the top's partition
# folder, mode, corner
define handoff_sdc_rules
$(HANDOFF_SDC)/$(1)/$(2)/$(2).$(6).$(7).sdc $(HANDOFF_SDC)/$(1)/$(2)/$(2).$(6).$(7).figures &: $(4)/final.v \
    $(3)/views/$(2)_$(7).lib $(if $(5),$(5)/views/kale_partition_$(7).lib) constraints/$(2).$(6).sdc \
    $(FLOW_DIR)/libraries.tcl $(FLOW_DIR)/handoff_sdc.tcl
	@mkdir -p $$(@D)
	$(call handoff_env,$(2),$(3),$(4),$(5),$(7)) MODE=$(6) REVISION="$(handoff_revision_$(1))" SDC=constraints/$(2).$(6).sdc \
	  OUT=$$(@D)/$(2).$(6).$(7).sdc FIGURES=$$(@D)/$(2).$(6).$(7).figures \
	  $(STA_RUN) $(FLOW_DIR)/handoff_sdc.tcl > $$(@D)/$(2).$(6).$(7).log 2>&1 || { tail -n 20 $$(@D)/$(2).$(6).$(7).log; exit 1; }

$(HANDOFF_SDC)/$(1)/$(2)/$(2).$(6).$(7).checked: $(HANDOFF_SDC)/$(1)/$(2)/$(2).$(6).$(7).sdc \
    $(HANDOFF_SDC)/$(1)/$(2)/$(2).$(6).$(7).figures $(FLOW_DIR)/handoff_sdc_check.tcl
	$(call handoff_env,$(2),$(3),$(4),$(5),$(7)) HANDOFF_SDC=$$(@D)/$(2).$(6).$(7).sdc FIGURES=$$(@D)/$(2).$(6).$(7).figures \
	  $(STA_RUN) $(FLOW_DIR)/handoff_sdc_check.tcl > $$(@D)/$(2).$(6).$(7).check.log 2>&1 \
	  || { grep "^FAIL" $$(@D)/$(2).$(6).$(7).check.log || tail -n 20 $$(@D)/$(2).$(6).$(7).check.log; exit 1; }
	@grep "^hand-off constraints check" $$(@D)/$(2).$(6).$(7).check.log
	@touch $$@
endef
handoff_sdc = $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),\
  $(eval $(call handoff_sdc_rules,$(1),$(2),$(3),$(4),$(5),$(mode),$(corner)))))
$(call handoff_sdc,base,kale_partition,$(PARTITION),$(PARTITION))
$(call handoff_sdc,base,kale_top,$(TOP),$(TOP),$(PARTITION))
$(call handoff_sdc,late_change,kale_partition,$(ECO),$(ECO))
$(call handoff_sdc,late_change,kale_top,$(TOP_ECO),$(TOP),$(ECO))
$(call handoff_sdc,metal,kale_partition,$(METAL),$(METAL))
$(call handoff_sdc,metal,kale_top,$(TOP_METAL),$(TOP),$(METAL))
HANDOFF_CHECKED := $(foreach revision,base late_change metal,$(foreach level,kale_partition kale_top,\
  $(foreach run,$(HANDOFF_RUNS),$(HANDOFF_SDC)/$(revision)/$(level)/$(level).$(run).checked)))

handoff_level = mkdir -p $(HANDOFF)/$(1)/$(2) && \
  cp $(3)/final.gds $(HANDOFF)/$(1)/$(2)/$(2).gds && cp $(4)/final.v $(HANDOFF)/$(1)/$(2)/$(2).v && \
  cp $(4)/final.def $(HANDOFF)/$(1)/$(2)/$(2).def && \
  cp $(3)/views/$(2).lef $(3)/views/$(2)_*.lib $(3)/views/$(2)_*.spef $(HANDOFF)/$(1)/$(2)/ && \
  cp $(foreach run,$(HANDOFF_RUNS),$(HANDOFF_SDC)/$(1)/$(2)/$(2).$(run).sdc) $(HANDOFF)/$(1)/$(2)/
.PHONY: handoff handoff-sdc handoff-sdc-bad
handoff: $(PARTITION_VIEWS) $(TOP_VIEWS) $(PARTITION)/final.gds $(TOP)/final.gds $(ECO_VIEWS) $(TOP_ECO_VIEWS) \
    $(ECO)/final.gds $(TOP_ECO)/final.gds $(METAL_VIEWS) $(TOP_METAL_VIEWS) $(METAL)/final.gds $(TOP_METAL)/final.gds $(HANDOFF_CHECKED)
	@rm -rf $(HANDOFF)
	@$(call handoff_level,base,kale_partition,$(PARTITION),$(PARTITION))
	@$(call handoff_level,base,kale_top,$(TOP),$(TOP))
	@$(call handoff_level,late_change,kale_partition,$(ECO),$(ECO))
	@$(call handoff_level,late_change,kale_top,$(TOP_ECO),$(TOP))
	@$(call handoff_level,metal,kale_partition,$(METAL),$(METAL))
	@$(call handoff_level,metal,kale_top,$(TOP_METAL),$(TOP))
	@ls -l $(HANDOFF)/*/*

# the constraints alone, written and checked
handoff-sdc: $(HANDOFF_CHECKED) ;

# the base partition's functional file at the slow corner with its clocks left ideal must fail
HANDOFF_SDC_BAD := $(HANDOFF_SDC)/base/kale_partition/ideal_clocks
handoff-sdc-bad: $(HANDOFF_SDC)/base/kale_partition/kale_partition.func.slow.sdc \
    $(HANDOFF_SDC)/base/kale_partition/kale_partition.func.slow.figures $(FLOW_DIR)/handoff_sdc_check.tcl \
    $(TEST_CASES)/handoff_ideal_clocks.tcl
	tclsh $(TEST_CASES)/handoff_ideal_clocks.tcl $< $(HANDOFF_SDC_BAD).sdc
	@if $(call handoff_env,kale_partition,$(PARTITION),$(PARTITION),,slow) HANDOFF_SDC=$(HANDOFF_SDC_BAD).sdc \
	  FIGURES=$(HANDOFF_SDC)/base/kale_partition/kale_partition.func.slow.figures \
	  $(STA_RUN) $(FLOW_DIR)/handoff_sdc_check.tcl > $(HANDOFF_SDC_BAD).log 2>&1; then \
	  echo "the hand-off constraints check passed a file with ideal clocks"; exit 1; \
	fi
	@grep "^FAIL" $(HANDOFF_SDC_BAD).log
	@grep -q "^FAIL: clock clk_core is not propagated in $(HANDOFF_SDC_BAD).sdc" $(HANDOFF_SDC_BAD).log
	@grep -q "^FAIL: setup_wns_ps .* differs by more than 0.01 ps" $(HANDOFF_SDC_BAD).log
