# ECO 1: the load error count, patched into copies of A's and B's sources
# and made on the released tops' final layouts

ECO1_PATCHES = $(sort $(wildcard eco/eco1-*.patch))

.PHONY: sources-eco1-a sources-eco1-b

sources-eco1-a:
	$(call patched_sources,build/eco1/a/src,$(ECO1_PATCHES))

sources-eco1-b:
	$(call patched_sources,build/eco1/b/src,$(B_PATCHES) $(ECO1_PATCHES))
