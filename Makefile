# Kale-BRE build: synthesis, layout stages, checks and sign-off
# The tools themselves are named in tools/tools.mk only.

BUILD := build
LEVELS := kale_partition kale_top

# speed grade: 800 MHz (release 1.0) or 900 MHz
# The constraints read the core period from CORE_PERIOD. The 900 MHz grade builds into folders whose
# names end in _900, so that both grades' databases stand side by side.
GRADE ?= 800
CORE_PERIOD_800 := 1250
CORE_PERIOD_900 := 1111
CORE_PERIOD := $(CORE_PERIOD_$(GRADE))
ifeq ($(CORE_PERIOD),)
$(error GRADE is 800 or 900, not $(GRADE))
endif
CORE_PERIOD_NS := $(if $(filter 900,$(GRADE)),1.111,1.25)
export CORE_PERIOD
GRADE_SUFFIX := $(if $(filter 900,$(GRADE)),_900)
PARTITION := $(BUILD)/kale_partition$(GRADE_SUFFIX)
TOP := $(BUILD)/kale_top$(GRADE_SUFFIX)
ECO := $(PARTITION)_eco
TOP_ECO := $(TOP)_eco
METAL := $(PARTITION)_metal
TOP_METAL := $(TOP)_metal
CHECKS := $(BUILD)$(if $(GRADE_SUFFIX),/checks$(GRADE_SUFFIX))

.DEFAULT_GOAL := help

include tools/tools.mk
include flow/flow.mk
include eco/eco.mk
include metal/metal.mk

.PHONY: help ci ci-flow ci-equiv ci-floorplan-check check-gplace-bad

help:
	@echo "make ci                 continuous integration: function checks, partition flow to global placement, equivalence, early sign-off"
	@echo "make synth-partition    synthesis of kale_partition (synth-top: early synthesis of kale_top from the partition's RTL ports)"
	@echo "make dplace-LEVEL       layout of a level through detailed placement"
	@echo "make picture-LEVEL      picture of the placed level"
	@echo "make metal-bench        every bench run of the metal revision in the simulator, at both grades' periods"
	@echo "make exhaustion-bad     the exhaustion run on a refill that forgets its grants in flight, which must fail"

ci:
	scripts/ci.sh

# the partition's flow through global placement, with its checks, and the cases they must fail
ci-flow: $(PARTITION)/4_gplace.checked check-gplace-bad $(PARTITION)/6_dplace.odb

$(PARTITION)/4_gplace.checked: $(PARTITION)/5_stitch.odb flow/check_gplace.tcl
	$(call stage_env,kale_partition) $(PNR) flow/check_gplace.tcl > $(PARTITION)/check_gplace.log 2>&1 \
	  || { tail -n 40 $(PARTITION)/check_gplace.log; exit 1; }
	touch $@

# constraints with an unknown port, and with an output left without a delay
GPLACE_BAD_CASES := $(TEST_CASES)/sdc_unknown_port.sdc $(TEST_CASES)/sdc_unconstrained_output.sdc
check-gplace-bad: $(PARTITION)/5_stitch.odb flow/check_gplace.tcl $(GPLACE_BAD_CASES)
	@for case in $(GPLACE_BAD_CASES); do \
	  log=$(PARTITION)/check_gplace.$$(basename $$case .sdc).log; \
	  if $(call stage_env,kale_partition) SDC=$$case $(PNR) flow/check_gplace.tcl > $$log 2>&1; then \
	    echo "the placed partition checks passed $$case"; exit 1; \
	  fi; \
	  echo "$$case:"; grep FAIL $$log || { echo "no failure named in $$log"; exit 1; }; \
	done
	@grep -q "FAIL: reading the constraints" $(PARTITION)/check_gplace.sdc_unknown_port.log
	@grep -q "FAIL: check_setup: 1 unconstrained endpoint" $(PARTITION)/check_gplace.sdc_unconstrained_output.log

# the last netlist of that flow against the RTL
ci-equiv: $(PARTITION)/4_gplace.checked $(PARTITION)/6_dplace.odb
	$(MAKE) equiv EQUIV_TOP=kale_partition EQUIV_NETLIST=$(PARTITION)/6_dplace.v

# the floorplan and scan targets on the placed partition, and the bad case that must fail
ci-floorplan-check: $(PARTITION)/check_floorplan.ok
	$(MAKE) check-floorplan-bad

# static IR drop of both levels against the 2% budget, from their sign-off reports
SIGNOFF_OUT ?= $(BUILD)/signoff
.PHONY: ir-split ir-split-bad
IR_PARTITION ?= $(notdir $(PARTITION))
IR_TOP ?= $(notdir $(TOP))
ir-split: scripts/ir_split.py
	python3 scripts/ir_split.py --level kale_partition $(SIGNOFF_OUT)/$(IR_PARTITION)/report.json \
	  --level kale_top $(SIGNOFF_OUT)/$(IR_TOP)/report.json

# a top at 1.2% beside a partition at 0.486% must fail the top's own 1%
ir-split-bad: scripts/ir_split.py $(TEST_CASES)/ir_split_over.json $(TEST_CASES)/ir_split_partition.json
	@mkdir -p $(BUILD)
	@if python3 scripts/ir_split.py --level kale_partition $(TEST_CASES)/ir_split_partition.json \
	  --level kale_top $(TEST_CASES)/ir_split_over.json > $(BUILD)/ir_split_bad.log 2>&1; then \
	  echo "the IR split passed a top at 1.2%"; exit 1; \
	fi
	@cat $(BUILD)/ir_split_bad.log
	@grep -q "^FAIL: kale_top 1.200% of the supply, limit 1.0%" $(BUILD)/ir_split_bad.log

# the 900 MHz grade keeps the 800 MHz grade's floorplan: outline, pins, macros and supply grid
# The 800 MHz layouts are made by a make of their own, since the folder's grade sets the period.
.PHONY: check-grade-floorplan check-grade-floorplan-bad
check-grade-floorplan:
	$(MAKE) GRADE=800 gds-kale_partition gds-kale_top
	$(MAKE) GRADE=900 gds-kale_partition_900 gds-kale_top_900
	python3 scripts/grade_floorplan.py --reference $(BUILD)/kale_partition/final.def --layout $(BUILD)/kale_partition_900/final.def
	python3 scripts/grade_floorplan.py --reference $(BUILD)/kale_top/final.def --layout $(BUILD)/kale_top_900/final.def

# the placed partitions of both grades, for CI
.PHONY: check-grade-floorplan-placed
check-grade-floorplan-placed:
	$(MAKE) GRADE=800 dplace-kale_partition
	$(MAKE) GRADE=900 dplace-kale_partition_900
	python3 scripts/grade_floorplan.py --reference $(BUILD)/kale_partition/6_dplace.def --layout $(BUILD)/kale_partition_900/6_dplace.def

# the placed 900 MHz partition with charge_valid moved by one track must fail
GRADE_BAD = $(BUILD)/grade_floorplan_bad
check-grade-floorplan-bad: scripts/grade_floorplan.py
	$(MAKE) GRADE=900 dplace-kale_partition_900
	@mkdir -p $(GRADE_BAD)
	@awk '/^    - charge_valid \+ NET/ {pin = 1} pin && /\+ (PLACED|FIXED) \(/ {$$4 = $$4 + 144; pin = 0} {print}' \
	  $(BUILD)/kale_partition_900/6_dplace.def > $(GRADE_BAD)/moved_pin.def
	@if python3 scripts/grade_floorplan.py --reference $(BUILD)/kale_partition_900/6_dplace.def --layout $(GRADE_BAD)/moved_pin.def \
	  > $(GRADE_BAD)/check.log 2>&1; then echo "the floorplan comparison passed a moved pin"; exit 1; fi
	@cat $(GRADE_BAD)/check.log
	@grep -q "^FAIL: pin charge_valid differs" $(GRADE_BAD)/check.log
	@test "$$(grep -c '^FAIL' $(GRADE_BAD)/check.log)" -eq 1

# every level from the checkout to GDS, the sign-off command on each, and the project's own checks
# GRADE=900 builds and signs off the 900 MHz grade.
.PHONY: signoff
signoff:
	GRADE=$(GRADE) scripts/signoff.sh
