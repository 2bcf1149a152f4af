# Sign-off from a clean checkout: every stage to GDS, the sign-off command, then the
# project's own checks of what the command does not measure.

.PHONY: signoff
signoff: final
	status=0; \
	signoff run signoff/$(DESIGN).toml || status=1; \
	$(MAKE) --no-print-directory checks floorplan-check || status=1; \
	exit $$status
