# SIGN-OFF
# Both levels of A0 and B0 from a clean checkout to GDS, the sign-off command on each, and the
# own checks.
signoff:
	bash scripts/signoff.sh
.PHONY: signoff

# RELEASED LAYOUTS
# release/layouts.sha256 holds the checksums of the released layouts, written by layout-hashes.
LAYOUT_HASHES := release/layouts.sha256
layout-hashes:
	bash scripts/layout_hashes.sh write $(BUILD) $(LAYOUT_HASHES)
check-layout-hashes:
	bash scripts/layout_hashes.sh check $(BUILD) $(LAYOUT_HASHES)
.PHONY: layout-hashes check-layout-hashes
