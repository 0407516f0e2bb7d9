# Stepping B: A's sources with the patches in eco/ applied to a copy, built
# into folders of its own with A's scripts, so that A's sources, scripts and
# databases stay as they are

B_SOURCES = build/b/src
B_PATCHES = $(sort $(wildcard eco/b-*.patch))
B_FOLDERS = RTL_DIR=$(B_SOURCES)/rtl SLICE_BUILD=build/b/slice TOP_BUILD=build/b/top SLICE_ABSTRACT=build/b/slice/abstract

.PHONY: sources-b final-slice-b final-top-b

# A fresh copy every time. The copy is only replaced when its content
# changes, and the layout stages are keyed on content anyway. Patches must
# apply with their context exact. The copy is made in a folder of its own
# process, so that two makes side by side cannot mix their copies.
# $(call patched_sources,FOLDER,PATCHES)
define patched_sources
	@copy=$(1).new.$$$$; rm -rf $$copy && mkdir -p $$copy && cp -r rtl tb $$copy/ && \
	for patch in $(2); do \
	  patch -d $$copy -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch --quiet < $$patch \
	    || { echo "$(1): $$patch does not apply"; rm -rf $$copy; exit 1; }; \
	done && \
	if [ -d $(1) ] && diff -r -q $(1) $$copy > /dev/null; then \
	  rm -rf $$copy; echo "$(1): up to date"; \
	else \
	  rm -rf $(1) && mv $$copy $(1) && echo "$(1): $(words $(2)) patches applied"; \
	fi
endef

sources-b:
	$(call patched_sources,$(B_SOURCES),$(B_PATCHES))

final-slice-b: sources-b
	$(MAKE) --no-print-directory final-slice $(B_FOLDERS)

final-top-b: final-slice-b
	$(MAKE) --no-print-directory final-top $(B_FOLDERS)
