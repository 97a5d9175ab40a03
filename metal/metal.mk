# metal fix: the base sources copied to build/metal/src and patched there
BUILD ?= build
METAL_SRC := $(BUILD)/metal/src
METAL_PATCHES := $(sort $(wildcard metal/*.patch))
METAL_INPUTS = $(sort $(wildcard rtl/*.sv model/*.sv model/*.v tb/*.sv)) $(METAL_PATCHES)

# copy the sources into $(1) and apply every patch there, with no fuzz
metal_apply = rm -rf $(1) && mkdir -p $(1) && cp -r rtl model tb $(1)/ && \
  for patch in $(2); do \
    patch -s -p1 -d $(1) --batch --forward --fuzz=0 --no-backup-if-mismatch -r - < $$patch \
      || { echo "FAIL: $$patch does not apply to the sources"; exit 1; }; \
  done

# The copy is rebuilt whenever a source or a patch changes in content, as the late change's is.
.PHONY: metal-src metal-src-bad metal-bad metal-bench
metal-src:
	@test -n "$(METAL_PATCHES)" || { echo "FAIL: no patch in metal/"; exit 1; }
	@sum=$$(sha256sum $(METAL_INPUTS) | sha256sum | cut -d ' ' -f 1); \
	if [ -f $(METAL_SRC)/checksum ] && [ "$$(cat $(METAL_SRC)/checksum)" = "$$sum" ]; then \
	  echo "$(METAL_SRC) is up to date"; exit 0; \
	fi; \
	($(call metal_apply,$(METAL_SRC),$(METAL_PATCHES))) || { rm -rf $(METAL_SRC); exit 1; }; \
	echo $$sum > $(METAL_SRC)/checksum; \
	echo "$(METAL_SRC) patched with $(METAL_PATCHES)"

$(METAL_SRC)/checksum: $(METAL_INPUTS)
	@$(MAKE) -s metal-src

# a register decode whose context the RTL patch no longer matches must stop the build
# The model patch sorts first and applies, so the case also shows that no partly patched copy is left.
METAL_SRC_BAD := $(BUILD)/metal/src_bad
metal-src-bad:
	@rm -rf $(METAL_SRC_BAD) && mkdir -p $(METAL_SRC_BAD)/sources
	@cp -r rtl model tb $(METAL_SRC_BAD)/sources/
	@sed -i 's/^  \/\/ clamped reclaims$$/  \/\/ clamped reclaim count/' $(METAL_SRC_BAD)/sources/rtl/kale_partition_config.sv
	@! cmp -s rtl/kale_partition_config.sv $(METAL_SRC_BAD)/sources/rtl/kale_partition_config.sv \
	  || { echo "the bad case left rtl/kale_partition_config.sv as it was"; exit 1; }
	@if (cd $(METAL_SRC_BAD)/sources && $(MAKE) -s -f $(CURDIR)/metal/metal.mk BUILD=.. METAL_PATCHES="$(addprefix $(CURDIR)/,$(METAL_PATCHES))" metal-src) \
	  > $(METAL_SRC_BAD)/metal_src.log 2>&1; then \
	  echo "the patches applied to a changed register decode"; exit 1; \
	fi
	@cat $(METAL_SRC_BAD)/metal_src.log
	@grep -q "^FAIL: .*underflow_clear_rtl.patch does not apply to the sources" $(METAL_SRC_BAD)/metal_src.log
	@test ! -e $(METAL_SRC_BAD)/metal/src || { echo "a partly patched tree was left in $(METAL_SRC_BAD)/metal/src"; exit 1; }

# the bench's file list for sources under $(1), from the base partition's design
metal_files = python3 -c 'import json, sys; d = json.load(open("designs/kale_partition.json")); \
  models = ["model/" + m + ".v" for m in d["macros"]] + ["model/ICGx1_ASAP7_75t_R.v"]; \
  print("\n".join(sys.argv[1] + "/" + f for f in d["files"] + models + d["bench"]["files"]))' $(1)

# The patched model and bench against the base RTL: each case of the clearing test must fail on
# its own check, the first write to UNDERFLOW that it expects to be accepted.
METAL_UNFIXED := $(BUILD)/metal/unfixed
METAL_BENCH_PATCHES := $(filter-out %_rtl.patch,$(METAL_PATCHES))
metal-bad: $(METAL_BENCH_PATCHES) designs/kale_partition.json
	@rm -rf $(METAL_UNFIXED)
	@mkdir -p $(METAL_UNFIXED)
	@($(call metal_apply,$(METAL_UNFIXED)/sources,$(METAL_BENCH_PATCHES)))
	@$(call metal_files,$(METAL_UNFIXED)/sources) > $(METAL_UNFIXED)/files.f
	@for case in edge saturation idle resets; do \
	  case $$case in \
	    edge) check="clear at a clamp";; \
	    saturation) check="clear at saturation";; \
	    idle) check="clear with no reclaim";; \
	    resets) check="clear after the core reset";; \
	  esac; \
	  for period in 1.25 1.111; do \
	    log=$(METAL_UNFIXED)/$${case}_$$period.log; \
	    $(SIM_RUN) -f $(METAL_UNFIXED)/files.f --top kale_tb +test=underflow_clear +case=$$case +period_ns=$$period > $$log 2>&1; \
	    grep -m 1 "ERROR" $$log || { tail -n 5 $$log; echo "the $$case case passed on the base RTL at $$period ns"; exit 1; }; \
	    grep -q "^ERROR: $$check: partition [0-7]: UNDERFLOW write answered with error 1 and data 0, expected error 0 and data 0" $$log \
	      || { echo "the $$case case at $$period ns failed on another check"; exit 1; }; \
	  done; \
	done

# every run of the metal bench on the patched copy, at both grades' periods
METAL_BENCH := $(BUILD)/metal/bench
metal-bench: $(METAL_SRC)/checksum designs/kale_partition_metal.json
	@rm -rf $(METAL_BENCH)
	@mkdir -p $(METAL_BENCH)
	@$(call metal_files,$(METAL_SRC)) > $(METAL_BENCH)/files.f
	@python3 -c 'import json; print("\n".join(json.load(open("designs/kale_partition_metal.json"))["bench"]["plusargs"]))' \
	  > $(METAL_BENCH)/runs.txt
	@failed=0; \
	while read -r plusargs; do \
	  for period in 1.25 1.111; do \
	    log=$(METAL_BENCH)/$$(echo $$plusargs | tr -d '+' | tr ' =' '_-')_$$period.log; \
	    $(SIM_RUN) -f $(METAL_BENCH)/files.f --top kale_tb $$plusargs +period_ns=$$period > $$log 2>&1; \
	    if [ "$$(tail -n 1 $$log)" = "BENCH PASS" ]; then result=PASS; else result=FAIL; failed=1; fi; \
	    echo "$$result $$plusargs at $$period ns"; \
	  done; \
	done < $(METAL_BENCH)/runs.txt; \
	exit $$failed
