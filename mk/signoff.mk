# Sign-off from a clean checkout: every stage of release 1.0 to GDS and its views, the
# functional ECO of release 1.1 on that layout and its views, the 1.2 GHz speed grade from its
# own synthesis to its views, release 1.3 (the grade's netlist with spare cells) to its views,
# then for each design the sign-off command and the project's own checks of what the command
# does not measure.

# The sign-off command's core count is pinned, so that its sampled figures repeat.
SIGNOFF_JOBS ?= 12

# The views come first, since the command compares the committed LEF and Liberty with them.
# The four sign-off runs go one after the other.
.PHONY: signoff
signoff: final views eco-views fast-final spares-final
	status=0; \
	signoff run signoff/$(DESIGN).toml -j $(SIGNOFF_JOBS) || status=1; \
	$(MAKE) --no-print-directory checks floorplan-check lef-check || status=1; \
	signoff run signoff/$(DESIGN)_$(ECO_NAME).toml -j $(SIGNOFF_JOBS) || status=1; \
	$(MAKE) --no-print-directory eco-checks || status=1; \
	$(MAKE) --no-print-directory -k fast-views || status=1; \
	signoff run signoff/$(DESIGN)_fast.toml -j $(SIGNOFF_JOBS) || status=1; \
	$(MAKE) --no-print-directory fast-checks || status=1; \
	$(MAKE) --no-print-directory -k spares-views || status=1; \
	signoff run signoff/$(DESIGN)_spares.toml -j $(SIGNOFF_JOBS) || status=1; \
	$(MAKE) --no-print-directory spares-checks || status=1; \
	exit $$status
