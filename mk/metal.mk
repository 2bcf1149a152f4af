# Release 1.4, a metal-only change of the GUARD register on release 1.3's routed layout. The
# patch in eco/metal/ is applied to a copy of release 1.1's patched sources, which the speed
# grade and release 1.3 use. The patched copy is synthesized once as the reference netlist of
# the equivalence check; the layout is release 1.3's final database with spare cells rewired.

METAL         := build/metal
METAL_SRC     := $(METAL)/src
METAL_DESIGN  := eco/metal/design.json
METAL_PATCHES := eco/metal/rtl.patch $(wildcard eco/metal/tb.patch)
METAL_RTL_FILES = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(METAL_DESIGN)"))["files"]))' 2>/dev/null)

.PHONY: metal-source

# patched copy of release 1.1's patched copy
$(METAL)/src.sha256: FORCE
	$(call stamp,$(ECO_PATCHES) $(METAL_PATCHES) $(wildcard rtl/*.sv) $(wildcard tb/*.sv),patch -p1)

$(METAL_SRC)/.applied: $(METAL)/src.sha256 $(ECO_SRC)/.applied
	rm -rf $(METAL_SRC)
	mkdir -p $(METAL_SRC)
	cp -r $(ECO_SRC)/rtl $(ECO_SRC)/tb $(METAL_SRC)/
	for file in $(METAL_PATCHES); do patch -d $(METAL_SRC) -p1 --no-backup-if-mismatch --fuzz=0 < $$file || exit 1; done
	touch $@

metal-source: $(METAL_SRC)/.applied
