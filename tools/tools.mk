# tools
SYNTH = gatesyn
PNR = laypnr -threads $(PNR_THREADS)
SIM = poppy
EQUIV = eqcheck

# threads
SYNTH_THREADS ?= 8
PNR_THREADS ?= 4
SIM_THREADS ?= 4
EQUIV_THREADS ?= 4

# command lines
SYNTH_RUN = $(SYNTH) tools/synth.tcl -threads $(SYNTH_THREADS)
PNR_RUN = $(PNR) -no_splash -exit
SIM_RUN = $(SIM) sim --threads $(SIM_THREADS)
EQUIV_RUN = tclsh tools/equiv.tcl -threads $(EQUIV_THREADS)

# sources
RTL_PACKAGE ?= rtl/kale_pkg.sv
RTL_FILES ?= $(RTL_PACKAGE) $(filter-out $(RTL_PACKAGE),$(sort $(wildcard rtl/*.sv)))
BUILD ?= build
PARTITION_LIB ?= $(BUILD)/kale_partition/views/kale_partition_slow.lib

# synthesis
build/kale_partition/1_synth.v: $(RTL_FILES) constraints/kale_partition.func.sdc tools/synth.tcl
	@mkdir -p $(@D)
	$(SYNTH_RUN) -top kale_partition -sdc constraints/kale_partition.func.sdc -out $(@D) \
	  $(RTL_FILES) > $(@D)/1_synth.log 2>&1 || (tail -30 $(@D)/1_synth.log; exit 1)
	@cat $(@D)/1_synth_summary.txt

# the partition stays a black box: its Liberty view once written, its ports from the RTL before that
build/kale_top/1_synth.v: $(RTL_FILES) constraints/kale_top.func.sdc tools/synth.tcl $(wildcard $(PARTITION_LIB))
	@mkdir -p $(@D)
	$(SYNTH_RUN) -top kale_top -sdc constraints/kale_top.func.sdc -out $(@D) -blackbox kale_partition \
	  -async_flops 1 $(if $(wildcard $(PARTITION_LIB)),-block_lib $(PARTITION_LIB)) \
	  $(RTL_FILES) > $(@D)/1_synth.log 2>&1 || (tail -30 $(@D)/1_synth.log; exit 1)
	@cat $(@D)/1_synth_summary.txt

# equivalence of a netlist with the RTL, scan held off
EQUIV_NETLIST ?= build/kale_partition/1_synth.v
EQUIV_TOP ?= kale_partition
EQUIV_BLACKBOX = $(if $(filter kale_top,$(EQUIV_TOP)),-blackbox kale_partition)

.PHONY: synth-partition synth-top equiv
synth-partition: build/kale_partition/1_synth.v
synth-top: build/kale_top/1_synth.v
equiv: $(EQUIV_NETLIST)
	$(EQUIV_RUN) -top $(EQUIV_TOP) -netlist $(EQUIV_NETLIST) $(EQUIV_BLACKBOX) \
	  -stages build/$(EQUIV_TOP)/1_synth_stages -out build/$(EQUIV_TOP)/equiv $(RTL_FILES)

# only this folder may name the tools
.PHONY: check-tools
check-tools:
	@! git grep -n -I -i -E '\b($(SYNTH)|$(PNR)|$(SIM)|$(EQUIV))\b' -- . ':!tools/' ':!.git'
