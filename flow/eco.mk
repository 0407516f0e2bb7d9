# Stepping B: A's sources with the patches in eco/ applied to a copy, built
# into folders of its own with A's scripts, so that A's sources, scripts and
# databases stay as they are

B_SOURCES = build/b/src
ECO_PATCHES = $(sort $(wildcard eco/*.patch))
B_FOLDERS = RTL_DIR=$(B_SOURCES)/rtl SLICE_BUILD=build/b/slice TOP_BUILD=build/b/top SLICE_ABSTRACT=build/b/slice/abstract

.PHONY: sources-b final-slice-b final-top-b

# A fresh copy every time. The copy is only replaced when its content
# changes, and the layout stages are keyed on content anyway.
sources-b:
	@rm -rf $(B_SOURCES).new && mkdir -p $(B_SOURCES).new
	@cp -r rtl tb $(B_SOURCES).new/
	@for patch in $(ECO_PATCHES); do \
	  patch -d $(B_SOURCES).new -p1 --batch --forward --quiet < $$patch || { echo "sources-b: $$patch does not apply"; exit 1; }; \
	done
	@if [ -d $(B_SOURCES) ] && diff -r -q $(B_SOURCES) $(B_SOURCES).new > /dev/null; then \
	  rm -rf $(B_SOURCES).new; echo "sources-b: up to date"; \
	else \
	  rm -rf $(B_SOURCES) && mv $(B_SOURCES).new $(B_SOURCES) && echo "sources-b: $(words $(ECO_PATCHES)) patches applied"; \
	fi

final-slice-b: sources-b
	$(MAKE) --no-print-directory final-slice $(B_FOLDERS)

final-top-b: final-slice-b
	$(MAKE) --no-print-directory final-top $(B_FOLDERS)
