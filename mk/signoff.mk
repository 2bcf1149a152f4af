# Sign-off from a clean checkout: every stage to GDS, the sign-off command, then the
# project's own checks of what the command does not measure.

# The sign-off command's core count is pinned, so that its sampled figures repeat.
SIGNOFF_JOBS ?= 12

# The views come first, since the command compares the committed LEF and Liberty with them.
.PHONY: signoff
signoff: final views
	status=0; \
	signoff run signoff/$(DESIGN).toml -j $(SIGNOFF_JOBS) || status=1; \
	$(MAKE) --no-print-directory checks floorplan-check lef-check || status=1; \
	exit $$status
