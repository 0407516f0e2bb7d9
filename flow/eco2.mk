# ECO 2: the load writer writes no bank from a batch's 256th beat on. Made on
# the revision 1 slices of both steppings and on B-LP's slice, each from its
# final layout, and taken by their tops.

ECO2_PATCHES = $(sort $(wildcard eco/eco2-*.patch))

.PHONY: sources-eco2-a sources-eco2-b sources-eco2-lp

sources-eco2-a:
	$(call patched_sources,build/eco2/a/src,$(ECO1_PATCHES) $(ECO2_PATCHES))

sources-eco2-b:
	$(call patched_sources,build/eco2/b/src,$(B_PATCHES) $(ECO1_PATCHES) $(ECO2_PATCHES))

sources-eco2-lp:
	$(call patched_sources,build/eco2/lp/src,$(LP_PATCHES) $(ECO2_PATCHES))

