# ECO 1: the load error count, patched into copies of A's and B's sources
# and made on the released tops' final layouts

ECO1_PATCHES = $(sort $(wildcard eco/eco1-*.patch))

.PHONY: sources-eco1-a sources-eco1-b

sources-eco1-a:
	$(call patched_sources,build/eco1/a/src,$(ECO1_PATCHES))

sources-eco1-b:
	$(call patched_sources,build/eco1/b/src,$(B_PATCHES) $(ECO1_PATCHES))

# ECO 1 on a released top: the synthesis of the patched RTL, which the
# equivalence check compares with, and the change made on the released
# top's final database (ECO_START_BUILD) into a folder of its own
ECO1_A_FOLDERS = RTL_DIR=build/eco1/a/src/rtl TOP_BUILD=build/eco1/a/top SLICE_BUILD=build/slice \
  SLICE_ABSTRACT=build/slice/abstract ECO_START_BUILD=build/top
ECO1_B_FOLDERS = RTL_DIR=build/eco1/b/src/rtl TOP_BUILD=build/eco1/b/top SLICE_BUILD=build/b/slice \
  SLICE_ABSTRACT=build/b/slice/abstract ECO_START_BUILD=build/b/top
ECO_START_BUILD ?= build/top

.PHONY: eco1-top final-top-eco1-a final-top-eco1-b

eco1-top: synth-top
	$(call keyed_stage,$(TOP_BUILD),eco1,$(TOP_TIMED_INPUTS) tools/eco_hooks.tcl flow/top/eco1.tcl eco/eco1-netlist.v,$(ECO_START_BUILD)/finish.key,$(TOP_BUILD)/final.def,\
	  ECO_START=$(ECO_START_BUILD)/final.odb $(LAYOUT) flow/top/eco1.tcl)
	$(call keyed_stage,$(TOP_BUILD),gds,scripts/merge_top_gds.py,$(TOP_BUILD)/eco1.key $(SLICE_BUILD)/gds.key,$(TOP_BUILD)/final.gds,\
	  $(PYTHON_EXE) scripts/merge_top_gds.py --def $(TOP_BUILD)/final.def --out $(TOP_BUILD)/final.gds \
	  --tech $(PLATFORM_DIR)/KLayout/asap7.lyt --lef $(TOP_LEFS) --gds $(TOP_CELL_GDS) \
	  --block svr_slice $(SLICE_BUILD)/final.gds --allow-empty 'fakeram')
	@cat $(TOP_BUILD)/reports/final.summary.rpt

final-top-eco1-a: final-top sources-eco1-a
	$(MAKE) --no-print-directory eco1-top $(ECO1_A_FOLDERS)

final-top-eco1-b: final-top-b sources-eco1-b
	$(MAKE) --no-print-directory eco1-top $(ECO1_B_FOLDERS)

# pictures of the changed tops with the cells that ECO 1 added in red
.PHONY: pictures-eco1
pictures-eco1:
	@for stepping in a b; do \
	  slice=$$([ $$stepping = b ] && echo build/b/slice || echo build/slice); \
	  awk -F'\t' '$$1 == "added" && $$3 !~ /^FILLER/ {print $$2}' build/eco1/$$stepping/top/reports/eco1_changes.tsv \
	    > build/eco1/$$stepping/top/reports/eco1_added.txt; \
	  $(PYTHON_EXE) scripts/eco_image.py --def build/eco1/$$stepping/top/final.def \
	    --lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
	      $$slice/abstract/svr_slice.lef \
	    --marked build/eco1/$$stepping/top/reports/eco1_added.txt --out doc/images/top-eco1-$$stepping.png || exit 1; \
	done

# slack of the paths that the slice change lengthens, on a released slice
.PHONY: eco1-slice-paths-a eco1-slice-paths-b
eco1-slice-paths-a: final-slice
	SLICE_BUILD=build/slice $(LAYOUT) scripts/eco1_slice_paths.tcl 2>&1 | sed -n '/^slot /,$$p'

eco1-slice-paths-b: final-slice-b
	SLICE_BUILD=build/b/slice $(LAYOUT) scripts/eco1_slice_paths.tcl 2>&1 | sed -n '/^slot /,$$p'
