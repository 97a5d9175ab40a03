# late change: the base sources copied to build/eco/src and patched there
ECO_SRC := $(BUILD)/eco/src
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_INPUTS = $(sort $(wildcard rtl/*.sv model/*.sv model/*.v tb/*.sv)) $(ECO_PATCHES)

# copy the sources into $(1) and apply every patch there, with no fuzz
eco_apply = rm -rf $(1) && mkdir -p $(1) && cp -r rtl model tb $(1)/ && \
  for patch in $(ECO_PATCHES); do \
    patch -s -p1 -d $(1) --batch --forward --fuzz=0 --no-backup-if-mismatch -r - < $$patch \
      || { echo "FAIL: $$patch does not apply to the sources"; exit 1; }; \
  done

# The tree is rebuilt whenever a source or a patch changes in content, which a checksum of all of
# them tells; dates are not used, since a checkout or a copy sets them all alike.
.PHONY: eco-src eco-src-bad
eco-src:
	@test -n "$(ECO_PATCHES)" || { echo "FAIL: no patch in eco/"; exit 1; }
	@sum=$$(sha256sum $(ECO_INPUTS) | sha256sum | cut -d ' ' -f 1); \
	if [ -f $(ECO_SRC)/checksum ] && [ "$$(cat $(ECO_SRC)/checksum)" = "$$sum" ]; then \
	  echo "$(ECO_SRC) is up to date"; exit 0; \
	fi; \
	($(call eco_apply,$(ECO_SRC))) || { rm -rf $(ECO_SRC); exit 1; }; \
	echo $$sum > $(ECO_SRC)/checksum; \
	echo "$(ECO_SRC) patched with $(ECO_PATCHES)"

# a decision stage whose context the patch no longer matches must stop the build
ECO_BAD := $(BUILD)/eco/bad
eco-src-bad:
	@rm -rf $(ECO_BAD) && mkdir -p $(ECO_BAD)/sources
	@cp -r rtl model tb $(ECO_BAD)/sources/
	@sed -i 's/^  \/\/ decision$$/  \/\/ charge decision/' $(ECO_BAD)/sources/rtl/kale_admission_loop.sv
	@! cmp -s rtl/kale_admission_loop.sv $(ECO_BAD)/sources/rtl/kale_admission_loop.sv \
	  || { echo "the bad case left rtl/kale_admission_loop.sv as it was"; exit 1; }
	@if (cd $(ECO_BAD)/sources && $(MAKE) -s -f $(CURDIR)/eco/eco.mk BUILD=.. ECO_PATCHES="$(addprefix $(CURDIR)/,$(ECO_PATCHES))" eco-src) \
	  > $(ECO_BAD)/eco_src.log 2>&1; then \
	  echo "the patches applied to a changed decision stage"; exit 1; \
	fi
	@cat $(ECO_BAD)/eco_src.log
	@grep -q "^FAIL: .*late_change_rtl.patch does not apply to the sources" $(ECO_BAD)/eco_src.log
	@test ! -e $(ECO_BAD)/eco/src || { echo "a partly patched tree was left in $(ECO_BAD)/eco/src"; exit 1; }

# synthesis of the late change waits on the checksum, which eco-src rewrites only when the content
# of a source or a patch has changed
$(ECO_SRC)/checksum: $(ECO_INPUTS)
	@$(MAKE) -s eco-src
