# tools
SYNTH = gatesyn
PNR = ROUTER_SETTINGS=tools/router_settings.tcl laypnr -threads $(PNR_THREADS) -no_splash -exit
SIM = poppy
EQUIV = eqcheck

# threads
SYNTH_THREADS ?= 8
PNR_THREADS ?= 4
SIM_THREADS ?= 4
EQUIV_THREADS ?= 4

# command lines
SYNTH_RUN = $(SYNTH) tools/synth.tcl -threads $(SYNTH_THREADS)
PNR_RUN = $(PNR)
SIM_RUN = $(SIM) sim --threads $(SIM_THREADS)
EQUIV_RUN = tclsh tools/equiv.tcl -threads $(EQUIV_THREADS)

# grade and build folders, when this file runs alone
CORE_PERIOD ?= 1250
CORE_PERIOD_NS ?= 1.25
export CORE_PERIOD
BUILD ?= build
PARTITION ?= $(BUILD)/kale_partition
TOP ?= $(BUILD)/kale_top
ECO ?= $(PARTITION)_eco
GRADE_SUFFIX ?=

# sources
RTL_PACKAGE ?= rtl/kale_pkg.sv
RTL_FILES ?= $(RTL_PACKAGE) $(filter-out $(RTL_PACKAGE),$(sort $(wildcard rtl/*.sv)))
PARTITION_LIB ?= $(PARTITION)/views/kale_partition_slow.lib

# synthesis
$(PARTITION)/1_synth.v: $(RTL_FILES) constraints/kale_partition.func.sdc tools/synth.tcl
	@mkdir -p $(@D)
	$(SYNTH_RUN) -top kale_partition -sdc constraints/kale_partition.func.sdc -out $(@D) \
	  $(RTL_FILES) > $(@D)/1_synth.log 2>&1 || (tail -30 $(@D)/1_synth.log; exit 1)
	@cat $(@D)/1_synth_summary.txt

# the late change, from the patched copy of the sources
ECO_SRC ?= $(BUILD)/eco/src
ECO_RTL_FILES = $(addprefix $(ECO_SRC)/,$(RTL_FILES))
$(ECO)/1_synth.v: $(ECO_SRC)/checksum constraints/kale_partition.func.sdc constraints/kale_partition.eco_synth.sdc tools/synth.tcl
	@mkdir -p $(@D)
	$(SYNTH_RUN) -top kale_partition -sdc constraints/kale_partition.eco_synth.sdc -out $(@D) \
	  $(ECO_RTL_FILES) > $(@D)/1_synth.log 2>&1 || (tail -30 $(@D)/1_synth.log; exit 1)
	@cat $(@D)/1_synth_summary.txt

# the fix in metal, from its own patched copy of the sources
METAL ?= $(PARTITION)_metal
METAL_SRC ?= $(BUILD)/metal/src
METAL_RTL_FILES = $(addprefix $(METAL_SRC)/,$(RTL_FILES))
$(METAL)/1_synth.v: $(METAL_SRC)/checksum constraints/kale_partition.func.sdc tools/synth.tcl
	@mkdir -p $(@D)
	$(SYNTH_RUN) -top kale_partition -sdc constraints/kale_partition.func.sdc -out $(@D) \
	  $(METAL_RTL_FILES) > $(@D)/1_synth.log 2>&1 || (tail -30 $(@D)/1_synth.log; exit 1)
	@cat $(@D)/1_synth_summary.txt

# the partition stays a black box, timed by its slow view
# The layout's netlist waits for the partition's view: a top synthesized from the RTL's ports alone
# got other buffering and, at 900 MHz, 249 pins apart from the 800 MHz top (run N2).
$(TOP)/1_synth.v: $(RTL_FILES) constraints/kale_top.func.sdc tools/synth.tcl $(PARTITION_LIB)
	@mkdir -p $(@D)
	$(SYNTH_RUN) -top kale_top -sdc constraints/kale_top.func.sdc -out $(@D) -blackbox kale_partition \
	  -async_flops 1 -block_lib $(PARTITION_LIB) \
	  $(RTL_FILES) > $(@D)/1_synth.log 2>&1 || (tail -30 $(@D)/1_synth.log; exit 1)
	@cat $(@D)/1_synth_summary.txt

# early synthesis of the top, before any partition layout: the partition's ports from the RTL
TOP_EARLY ?= $(BUILD)/early/kale_top$(GRADE_SUFFIX)
$(TOP_EARLY)/1_synth.v: $(RTL_FILES) constraints/kale_top.func.sdc tools/synth.tcl
	@mkdir -p $(@D)
	$(SYNTH_RUN) -top kale_top -sdc constraints/kale_top.func.sdc -out $(@D) -blackbox kale_partition \
	  -async_flops 1 $(RTL_FILES) > $(@D)/1_synth.log 2>&1 || (tail -30 $(@D)/1_synth.log; exit 1)
	@cat $(@D)/1_synth_summary.txt

# equivalence of a netlist with the RTL, scan held off
EQUIV_NETLIST ?= $(PARTITION)/1_synth.v
EQUIV_TOP ?= kale_partition
EQUIV_BLACKBOX = $(if $(filter kale_top,$(EQUIV_TOP)),-blackbox kale_partition)
EQUIV_DIR = $(BUILD)/$(EQUIV_TOP)$(GRADE_SUFFIX)
EQUIV_SYNTH = $(EQUIV_DIR)/1_synth.v
EQUIV_LATER = $(filter-out $(EQUIV_SYNTH),$(EQUIV_NETLIST))

# A netlist of the layout is proved in two steps: the synthesized netlist against the RTL with the
# synthesis hints, then the layout's netlist against the synthesized one, register by register.
.PHONY: synth-partition synth-top equiv equiv-bad
synth-partition: $(PARTITION)/1_synth.v
synth-top: $(TOP_EARLY)/1_synth.v
equiv: $(EQUIV_SYNTH) $(EQUIV_NETLIST)
	$(EQUIV_RUN) -top $(EQUIV_TOP) -netlist $(EQUIV_SYNTH) $(EQUIV_BLACKBOX) \
	  -stages $(EQUIV_DIR)/1_synth_stages -out $(EQUIV_DIR)/equiv_1_synth $(RTL_FILES)
	$(if $(EQUIV_LATER),$(EQUIV_RUN) -top $(EQUIV_TOP) -golden $(EQUIV_SYNTH) -netlist $(EQUIV_LATER) $(EQUIV_BLACKBOX) \
	  -out $(EQUIV_DIR)/equiv_$(basename $(notdir $(EQUIV_LATER))) $(RTL_FILES))

# gate-level and four-state checks
# The stitched netlists are checked unless GATE_NETLIST_LEVEL names another, such as the final one.
GATE_NETLIST_kale_partition ?= $(PARTITION)/5_stitch.v
GATE_NETLIST_kale_top ?= $(TOP)/5_stitch.v
SCAN_CHAINS_kale_partition ?= $(PARTITION)/scan_chains.txt
SCAN_CHAINS_kale_top ?= $(TOP)/scan_chains.txt
CLOCKS_kale_partition = --clock clk_core=$(CORE_PERIOD_NS)
CLOCKS_kale_top = --clock clk_core=$(CORE_PERIOD_NS) --clock clk_reg=10
CONTROL_OUTPUTS_kale_partition = verdict_valid,cfg_done,cfg_error,init_done,pool_repaid
CONTROL_OUTPUTS_kale_top = verdict_valid,pool_ready,reg_ack,reg_error
SIM_CHECK = $(SIM_RUN) --build-threads $(SIM_THREADS)
TEST_CASES ?= tests/cases
CHECKS ?= $(BUILD)

# the top's netlist holds the partitions as instances of the partition netlist
block_netlist = $(if $(filter kale_top,$(1)),$(GATE_NETLIST_kale_partition))
block_scan = $(if $(filter kale_top,$(1)),--block-netlist $(GATE_NETLIST_kale_partition) --block-chains $(SCAN_CHAINS_kale_partition))

GATE_LEVELS := kale_partition kale_top
.PHONY: $(addprefix scan-shift-,$(GATE_LEVELS)) $(addprefix reset-check-,$(GATE_LEVELS)) $(addprefix reset-check-rtl-,$(GATE_LEVELS))
.PHONY: scan-shift-bad reset-check-bad

# scan shift: a marker and 0011 flushed through every chain
$(addprefix scan-shift-,$(GATE_LEVELS)): scan-shift-%: tools/scan_shift.py tools/gate_sim.py
	python3 tools/scan_shift.py --sim "$(SIM_CHECK)" --top $* --netlist $(GATE_NETLIST_$*) \
	  --chains $(SCAN_CHAINS_$*) $(call block_scan,$*) --out $(CHECKS)/$*/scan_shift

# a chain cut short by one flop and a chain cut from its scan input must both fail
scan-shift-bad: tools/scan_shift.py tools/gate_sim.py $(TEST_CASES)/scan_chain_break.py
	@mkdir -p $(CHECKS)/kale_partition/scan_shift_bad
	@for case in "2 bypass" "1 cut"; do \
	  set -- $$case; \
	  out=$(CHECKS)/kale_partition/scan_shift_bad/$$2; \
	  python3 $(TEST_CASES)/scan_chain_break.py $(GATE_NETLIST_kale_partition) $(SCAN_CHAINS_kale_partition) $$1 $$2 $$out.v || exit 1; \
	  if python3 tools/scan_shift.py --sim "$(SIM_CHECK)" --top kale_partition --netlist $$out.v \
	    --chains $(SCAN_CHAINS_kale_partition) --out $$out > $$out.log 2>&1; then \
	    echo "the scan shift passed a netlist with chain $$1 broken"; exit 1; \
	  fi; \
	  grep "^chain $$1: " $$out.log; \
	  grep -q "^chain $$1: length .* FAIL" $$out.log || { echo "chain $$1 not named in $$out.log"; exit 1; }; \
	  if grep -v "^chain $$1: " $$out.log | grep -q "FAIL"; then echo "another chain failed in $$out.log"; exit 1; fi; \
	done
	@grep -q "^chain 2: the marker came out after [0-9]* shifts, inverting" $(CHECKS)/kale_partition/scan_shift_bad/bypass.log
	@grep -q "^chain 1: the marker never came out" $(CHECKS)/kale_partition/scan_shift_bad/cut.log

# no control output unknown once the resets have acted, from an all-unknown start
$(addprefix reset-check-,$(GATE_LEVELS)): reset-check-%: tools/reset_check.py tools/gate_sim.py
	python3 tools/reset_check.py --sim "$(SIM_CHECK)" --top $* --outputs $(CONTROL_OUTPUTS_$*) $(CLOCKS_$*) \
	  --netlist $(GATE_NETLIST_$*) $(call block_netlist,$*) --out $(CHECKS)/$*/reset_check

$(addprefix reset-check-rtl-,$(GATE_LEVELS)): reset-check-rtl-%: tools/reset_check.py tools/gate_sim.py $(RTL_FILES)
	python3 tools/reset_check.py --sim "$(SIM_CHECK)" --top $* --outputs $(CONTROL_OUTPUTS_$*) $(CLOCKS_$*) \
	  --rtl $(RTL_FILES) --out $(CHECKS)/$*/reset_check_rtl

# the RTL with one response flag left out of reset must fail
RESET_BAD = $(CHECKS)/kale_partition/reset_check_bad
reset-check-bad: tools/reset_check.py tools/gate_sim.py $(TEST_CASES)/reset_cfg_error.patch $(RTL_FILES)
	@rm -rf $(RESET_BAD)
	@mkdir -p $(RESET_BAD)
	@cp -r rtl $(RESET_BAD)/rtl
	@patch -s -d $(RESET_BAD) -p1 < $(TEST_CASES)/reset_cfg_error.patch
	@if python3 tools/reset_check.py --sim "$(SIM_CHECK)" --top kale_partition --outputs $(CONTROL_OUTPUTS_kale_partition) \
	  $(CLOCKS_kale_partition) --rtl $(addprefix $(RESET_BAD)/,$(RTL_FILES)) --out $(RESET_BAD) > $(RESET_BAD).log 2>&1; then \
	  echo "the reset check passed an RTL with cfg_error out of reset"; exit 1; \
	fi
	@grep "FAIL" $(RESET_BAD).log
	@grep -q "^FAIL: cfg_error is x" $(RESET_BAD).log
	@! grep "^FAIL: " $(RESET_BAD).log | grep -v -q "^FAIL: cfg_error "

# the placed partition with one gate changed must end in a difference, exit 1, against the
# synthesized netlist; and so must the synthesized netlist with one gate changed against the RTL
EQUIV_BAD = $(PARTITION)/equiv_bad
EQUIV_BAD_RTL = $(PARTITION)/equiv_bad_rtl
equiv-bad: $(PARTITION)/1_synth.v $(PARTITION)/6_dplace.v $(TEST_CASES)/equiv_gate_change.py tools/equiv.tcl
	@mkdir -p $(EQUIV_BAD) $(EQUIV_BAD_RTL)
	python3 $(TEST_CASES)/equiv_gate_change.py $(PARTITION)/6_dplace.v $(EQUIV_BAD)/6_dplace_bad.v
	@$(EQUIV_RUN) -top kale_partition -golden $(PARTITION)/1_synth.v -netlist $(EQUIV_BAD)/6_dplace_bad.v \
	  -out $(EQUIV_BAD) $(RTL_FILES) > $(EQUIV_BAD)/run.log 2>&1; \
	  status=$$?; \
	  grep -h "Verdict" $(EQUIV_BAD)/eqcheck.log || tail -n 20 $(EQUIV_BAD)/run.log; \
	  if [ $$status -ne 1 ]; then echo "the check of a netlist with one gate changed ended with exit $$status, not 1"; exit 1; fi
	python3 $(TEST_CASES)/equiv_gate_change.py $(PARTITION)/1_synth.v $(EQUIV_BAD_RTL)/1_synth_bad.v
	@$(EQUIV_RUN) -top kale_partition -netlist $(EQUIV_BAD_RTL)/1_synth_bad.v -stages $(PARTITION)/1_synth_stages \
	  -out $(EQUIV_BAD_RTL) $(RTL_FILES) > $(EQUIV_BAD_RTL)/run.log 2>&1; \
	  status=$$?; \
	  grep -h "Verdict" $(EQUIV_BAD_RTL)/eqcheck.log || tail -n 20 $(EQUIV_BAD_RTL)/run.log; \
	  if [ $$status -ne 1 ]; then echo "the check of the synthesized netlist with one gate changed against the RTL ended with exit $$status, not 1"; exit 1; fi

# the patched layout of the late change against the synthesized netlist of its RTL, register by register
.PHONY: equiv-eco
equiv-eco: $(ECO)/1_synth.v $(ECO)/final.v
	$(EQUIV_RUN) -top kale_partition -golden $(ECO)/1_synth.v -netlist $(ECO)/final.v \
	  -out $(ECO)/equiv_final $(ECO_RTL_FILES)

# the patched layout of the metal fix against the synthesized netlist of its RTL, register by register
.PHONY: equiv-metal
equiv-metal: $(METAL)/1_synth.v $(METAL)/final.v
	$(EQUIV_RUN) -top kale_partition -golden $(METAL)/1_synth.v -netlist $(METAL)/final.v \
	  -out $(METAL)/equiv_final $(METAL_RTL_FILES)

# the metal revision with the gate that forms the clear changed must end in a difference, exit 1
EQUIV_METAL_BAD = $(METAL)/equiv_bad
.PHONY: equiv-metal-bad
equiv-metal-bad: $(METAL)/1_synth.v $(METAL)/final.v $(TEST_CASES)/metal_gate_change.py tools/equiv.tcl
	@mkdir -p $(EQUIV_METAL_BAD)
	python3 $(TEST_CASES)/metal_gate_change.py $(METAL)/final.v $(EQUIV_METAL_BAD)/final_bad.v
	@$(EQUIV_RUN) -top kale_partition -golden $(METAL)/1_synth.v -netlist $(EQUIV_METAL_BAD)/final_bad.v \
	  -out $(EQUIV_METAL_BAD) $(METAL_RTL_FILES) > $(EQUIV_METAL_BAD)/run.log 2>&1; \
	  status=$$?; \
	  grep -h "Verdict" $(EQUIV_METAL_BAD)/eqcheck.log || tail -n 20 $(EQUIV_METAL_BAD)/run.log; \
	  if [ $$status -ne 1 ]; then echo "the check of the metal revision with its clear's gate changed ended with exit $$status, not 1"; exit 1; fi

# the exhaustion run on a refill that leaves out its grants in flight, in the design and the
# model alike, must fail on the allowance bound at both grades, where the verdicts still agree
EXHAUSTION_BAD = $(BUILD)/exhaustion_bad
.PHONY: exhaustion-bad
exhaustion-bad: $(TEST_CASES)/refill_in_flight.patch designs/kale_partition.json tb/kale_tb.sv
	@rm -rf $(EXHAUSTION_BAD)
	@mkdir -p $(EXHAUSTION_BAD)/sources
	@cp -r rtl model tb $(EXHAUSTION_BAD)/sources/
	@patch -s -d $(EXHAUSTION_BAD)/sources -p1 < $(TEST_CASES)/refill_in_flight.patch
	@python3 -c 'import json, sys; d = json.load(open("designs/kale_partition.json")); \
	  models = ["model/" + m + ".v" for m in d["macros"]] + ["model/ICGx1_ASAP7_75t_R.v"]; \
	  print("\n".join(sys.argv[1] + "/" + f for f in d["files"] + models + d["bench"]["files"]))' \
	  $(EXHAUSTION_BAD)/sources > $(EXHAUSTION_BAD)/files.f
	@for period in 1.25 1.111; do \
	  log=$(EXHAUSTION_BAD)/exhaustion_$$period.log; \
	  $(SIM_RUN) -f $(EXHAUSTION_BAD)/files.f --top kale_tb +test=exhaustion +period_ns=$$period > $$log 2>&1; \
	  grep -m 1 "ERROR" $$log || { tail -n 5 $$log; echo "the exhaustion run passed a refill without its grants in flight at $$period ns"; exit 1; }; \
	  grep -q "^ERROR: partition 0: \(design\|model\) allowance [0-9]* not below REFILL_LOW + REFILL_CHUNK = 287" $$log \
	    || { echo "the exhaustion run at $$period ns failed on another check"; exit 1; }; \
	done

# each repair's test on the sources as they were before it must fail on that repair's check, at
# both grades, where the model agrees with the design or names the difference
REPAIRS_BAD = $(BUILD)/repairs_bad
.PHONY: repairs-bad
repairs-bad: $(wildcard $(TEST_CASES)/unmended_*.patch) designs/kale_top.json tb/kale_tb.sv
	@rm -rf $(REPAIRS_BAD)
	@for case in refill_check:exhaustion result_reset:resets thresholds:limits refill_stop:refill_stop_size refill_stop:refill_stop_low; do \
	  name=$${case%%:*}; test=$${case#*:}; \
	  case $$test in \
	    exhaustion) check="^ERROR: reg_error: design 0, model 1 (address 0005)";; \
	    resets) check="^ERROR: read of 0000, rst_core_n asserted [0-9]* core cycles after the request: reg_ack rose .* with reg_error 0 and reg_rdata 00000000";; \
	    limits) check="^ERROR: read of 0020 gave 00000300, expected 0000ffff";; \
	    refill_stop_size) check="^ERROR: input A: partition 0: charge of 10 cells to queue 3 gave admit 0 and borrowed 0, expected admit 1";; \
	    refill_stop_low) check="^ERROR: input B: partition 1: charge of 10 cells to queue 3 gave admit 0 and borrowed 0, expected admit 1";; \
	  esac; \
	  if [ ! -d $(REPAIRS_BAD)/$$name/sources ]; then \
	    mkdir -p $(REPAIRS_BAD)/$$name/sources; \
	    cp -r rtl model tb $(REPAIRS_BAD)/$$name/sources/; \
	    patch -s -p1 --fuzz=0 -d $(REPAIRS_BAD)/$$name/sources < $(TEST_CASES)/unmended_$$name.patch \
	      || { echo "unmended_$$name.patch does not apply to the sources"; exit 1; }; \
	    python3 -c 'import json, sys; d = json.load(open("designs/kale_top.json")); \
	      models = ["model/" + m + ".v" for m in d["macros"] if m != "kale_partition"] + ["model/ICGx1_ASAP7_75t_R.v"]; \
	      print("\n".join(sys.argv[1] + "/" + f for f in d["files"] + models + d["bench"]["files"]))' \
	      $(REPAIRS_BAD)/$$name/sources > $(REPAIRS_BAD)/$$name/files.f; \
	  fi; \
	  for period in 1.25 1.111; do \
	    log=$(REPAIRS_BAD)/$$name/$${test}_$$period.log; \
	    $(SIM_RUN) -f $(REPAIRS_BAD)/$$name/files.f --top kale_tb +test=$$test +period_ns=$$period > $$log 2>&1; \
	    grep -m 1 "^ERROR" $$log || { tail -n 5 $$log; echo "the $$test run passed before the $$name repair at $$period ns"; exit 1; }; \
	    grep -m 1 "^ERROR" $$log | grep -q "$$check" \
	      || { echo "the $$test run before the $$name repair at $$period ns failed on another check"; exit 1; }; \
	  done; \
	done

# the reference model's own directed cases, whose expectations are worked from the specification
MODEL_CASES = $(BUILD)/model_cases
.PHONY: model-cases model-cases-bad
model-cases: tests/model_tb.sv tests/cases/model.list $(wildcard tests/cases/model_*.txt) $(wildcard model/kale_model*.sv)
	@mkdir -p $(MODEL_CASES)
	@printf '%s\n' $(RTL_PACKAGE) model/kale_model_partition.sv model/kale_model_register_side.sv model/kale_model.sv \
	  tests/model_tb.sv > $(MODEL_CASES)/files.f
	@$(SIM_RUN) -f $(MODEL_CASES)/files.f --top model_tb +case_dir=tests/cases > $(MODEL_CASES)/run.log 2>&1 \
	  || { tail -n 20 $(MODEL_CASES)/run.log; exit 1; }
	@grep "^model_.*: \(ok\|failed\)$$" $(MODEL_CASES)/run.log
	@grep "^[0-9]* passed, [0-9]* failed$$" $(MODEL_CASES)/run.log
	@grep -q "^[1-9][0-9]* passed, 0 failed$$" $(MODEL_CASES)/run.log || { grep "^FAIL" $(MODEL_CASES)/run.log | head -n 20; exit 1; }

# the register case with the ID value it expects changed must fail there
model-cases-bad: tests/model_tb.sv tests/cases/model_registers.txt
	@rm -rf $(MODEL_CASES)/bad && mkdir -p $(MODEL_CASES)/bad/cases
	@echo model_registers.txt > $(MODEL_CASES)/bad/cases/model.list
	@sed 's/^regr 0x0000 0x4B420001 /regr 0x0000 0x4B420002 /' tests/cases/model_registers.txt > $(MODEL_CASES)/bad/cases/model_registers.txt
	@! cmp -s tests/cases/model_registers.txt $(MODEL_CASES)/bad/cases/model_registers.txt \
	  || { echo "the bad case left the expected ID as it was"; exit 1; }
	@printf '%s\n' $(RTL_PACKAGE) model/kale_model_partition.sv model/kale_model_register_side.sv model/kale_model.sv \
	  tests/model_tb.sv > $(MODEL_CASES)/bad/files.f
	@$(SIM_RUN) -f $(MODEL_CASES)/bad/files.f --top model_tb +case_dir=$(MODEL_CASES)/bad/cases > $(MODEL_CASES)/bad/run.log 2>&1; true
	@grep "^FAIL" $(MODEL_CASES)/bad/run.log || { tail -n 5 $(MODEL_CASES)/bad/run.log; echo "the model's cases passed a wrong ID"; exit 1; }
	@grep -q "^FAIL $(MODEL_CASES)/bad/cases/model_registers.txt line 4 .*0x4b420001, expected 0x4b420002" $(MODEL_CASES)/bad/run.log \
	  || { echo "the bad case failed on another line"; exit 1; }

# only this folder may name the tools
.PHONY: check-tools
check-tools:
	@! git grep -n -I -i -E '\b($(SYNTH)|$(PNR)|$(SIM)|$(EQUIV))\b' -- . ':!tools/' ':!.git'
