# ----------------------------------------------------------------
# metal.mk    Metal-only change of both revisions
# ----------------------------------------------------------------

METAL_BUILD ?= build/metal
METAL_SRC   := $(METAL_BUILD)/src
METAL_PATCHES := eco/metal/hor_rtl.patch eco/metal/hor_tb.patch

.PHONY: metal-sources

# ----------------------------------------------------------------
# Patched sources
# ----------------------------------------------------------------

# The frozen RTL and the locked bench are copied, and the change is applied
# to the copies only.
metal-sources: $(METAL_SRC)/patched

$(METAL_SRC)/patched: $(wildcard rtl/*.sv) $(wildcard tb/*.sv) $(METAL_PATCHES)
	@rm -rf $(METAL_SRC)
	@mkdir -p $(METAL_SRC)
	cp -r rtl tb $(METAL_SRC)/
	patch -p0 --no-backup-if-mismatch -d $(METAL_SRC) < eco/metal/hor_rtl.patch
	patch -p0 --no-backup-if-mismatch -d $(METAL_SRC) < eco/metal/hor_tb.patch
	@touch $@
