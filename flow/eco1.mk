# ECO 1: the load error count, patched into copies of A's and B's sources
# and made on the released tops' final layouts

ECO1_PATCHES = $(sort $(wildcard eco/eco1-*.patch))

.PHONY: sources-eco1-a sources-eco1-b

sources-eco1-a:
	$(call patched_sources,build/eco1/a/src,$(ECO1_PATCHES))

sources-eco1-b:
	$(call patched_sources,build/eco1/b/src,$(B_PATCHES) $(ECO1_PATCHES))

# ECO 1 on a released slice: the synthesis of the patched RTL, which the
# equivalence check compares with, and the change made on the released
# slice's final database (ECO_SLICE_START) into a folder of its own. The
# stage is keyed as the slice's finish, so that the abstract and the tops
# take it as they take a slice that was laid out whole.
ECO1_SLICE_A_FOLDERS = RTL_DIR=build/eco1/a/src/rtl SLICE_BUILD=build/eco1/a/slice SLICE_ABSTRACT=build/eco1/a/slice/abstract \
  SLICE_ABSTRACT_FROM=eco1-slice ECO_SLICE_START=build/slice ECO_SLICE_NETLIST=eco/eco1-slice-a-netlist.v
ECO1_SLICE_B_FOLDERS = RTL_DIR=build/eco1/b/src/rtl SLICE_BUILD=build/eco1/b/slice SLICE_ABSTRACT=build/eco1/b/slice/abstract \
  SLICE_ABSTRACT_FROM=eco1-slice ECO_SLICE_START=build/b/slice ECO_SLICE_NETLIST=eco/eco1-slice-b-netlist.v
ECO_SLICE_START ?= build/slice
ECO_SLICE_NETLIST ?= eco/eco1-slice-a-netlist.v

.PHONY: eco1-slice final-slice-eco1-a final-slice-eco1-b

eco1-slice: synth-slice
	$(call keyed_stage,$(SLICE_BUILD),finish,$(LAYOUT_INPUTS) tools/eco_hooks.tcl flow/eco_steps.tcl flow/slice/eco1.tcl \
	  flow/slice/eco1_hookup.tcl $(ECO_SLICE_NETLIST),$(ECO_SLICE_START)/finish.key,$(SLICE_BUILD)/final.def,\
	  ECO_START=$(ECO_SLICE_START)/final.odb ECO_NETLIST=$(ECO_SLICE_NETLIST) $(LAYOUT) flow/slice/eco1.tcl)
	$(call keyed_stage,$(SLICE_BUILD),gds,scripts/merge_gds.py,$(SLICE_BUILD)/finish.key,$(SLICE_BUILD)/final.gds,\
	  $(PYTHON_EXE) scripts/merge_gds.py --def $(SLICE_BUILD)/final.def --out $(SLICE_BUILD)/final.gds \
	  --tech $(PLATFORM_DIR)/KLayout/asap7.lyt --lef $(SLICE_LEFS) --gds $(SLICE_GDS))
	@cat $(SLICE_BUILD)/reports/final.summary.rpt

final-slice-eco1-a: final-slice sources-eco1-a
	$(MAKE) --no-print-directory abstract-slice $(ECO1_SLICE_A_FOLDERS)

final-slice-eco1-b: final-slice-b sources-eco1-b
	$(MAKE) --no-print-directory abstract-slice $(ECO1_SLICE_B_FOLDERS)

# ECO 1's top and bench patches alone, so the released slice: the bad input
# of the short-batch and random-start bench self-tests
ECO1_TOP_PATCHES = $(filter-out eco/eco1-slice.patch,$(ECO1_PATCHES))

.PHONY: sources-eco1-top-only-a sources-eco1-top-only-b

sources-eco1-top-only-a:
	$(call patched_sources,build/eco1-top-only/a/src,$(ECO1_TOP_PATCHES))

sources-eco1-top-only-b:
	$(call patched_sources,build/eco1-top-only/b/src,$(B_PATCHES) $(ECO1_TOP_PATCHES))

# ECO 1 on a released top: the synthesis of the patched RTL, which the
# equivalence check compares with, and the change made on the released
# top's final database (ECO_START_BUILD) into a folder of its own
ECO1_A_FOLDERS = $(ECO1_SLICE_A_FOLDERS) TOP_BUILD=build/eco1/a/top ECO_START_BUILD=build/top
ECO1_B_FOLDERS = $(ECO1_SLICE_B_FOLDERS) TOP_BUILD=build/eco1/b/top ECO_START_BUILD=build/b/top
ECO_START_BUILD ?= build/top

.PHONY: eco1-top final-top-eco1-a final-top-eco1-b

eco1-top: synth-top
	$(call keyed_stage,$(TOP_BUILD),eco1,$(TOP_TIMED_INPUTS) tools/eco_hooks.tcl flow/eco_steps.tcl flow/top/eco1.tcl eco/eco1-netlist.v,$(ECO_START_BUILD)/finish.key,$(TOP_BUILD)/final.def,\
	  ECO_START=$(ECO_START_BUILD)/final.odb $(LAYOUT) flow/top/eco1.tcl)
	$(call keyed_stage,$(TOP_BUILD),gds,scripts/merge_top_gds.py,$(TOP_BUILD)/eco1.key $(SLICE_BUILD)/gds.key,$(TOP_BUILD)/final.gds,\
	  $(PYTHON_EXE) scripts/merge_top_gds.py --def $(TOP_BUILD)/final.def --out $(TOP_BUILD)/final.gds \
	  --tech $(PLATFORM_DIR)/KLayout/asap7.lyt --lef $(TOP_LEFS) --gds $(TOP_CELL_GDS) \
	  --block svr_slice $(SLICE_BUILD)/final.gds --allow-empty 'fakeram')
	@cat $(TOP_BUILD)/reports/final.summary.rpt

final-top-eco1-a: final-top final-slice-eco1-a
	$(MAKE) --no-print-directory eco1-top $(ECO1_A_FOLDERS)

final-top-eco1-b: final-top-b final-slice-eco1-b
	$(MAKE) --no-print-directory eco1-top $(ECO1_B_FOLDERS)

# pictures of the changed slices and tops with the cells that ECO 1 added in
# red
ECO1_PICTURE_LEFS = $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef
.PHONY: pictures-eco1
pictures-eco1:
	@for stepping in a b; do \
	  for level in slice top; do \
	    folder=build/eco1/$$stepping/$$level; \
	    awk -F'\t' '$$1 == "added" && $$3 !~ /^FILLER/ {print $$2}' $$folder/reports/eco1_changes.tsv > $$folder/reports/eco1_added.txt; \
	    lefs=$$([ $$level = top ] && echo build/eco1/$$stepping/slice/abstract/svr_slice.lef \
	      || echo $(PLATFORM_DIR)/lef/fakeram_256x64.lef $(PLATFORM_DIR)/lef/fakeram7_64x256.lef); \
	    $(PYTHON_EXE) scripts/eco_image.py --def $$folder/final.def --lef $(ECO1_PICTURE_LEFS) $$lefs \
	      --marked $$folder/reports/eco1_added.txt --out doc/images/$$level-eco1-$$stepping.png || exit 1; \
	  done; \
	done

# slack of the paths that the slice change lengthens, on a released slice
.PHONY: eco1-slice-paths-a eco1-slice-paths-b
eco1-slice-paths-a: final-slice
	SLICE_BUILD=build/slice $(LAYOUT) scripts/eco1_slice_paths.tcl 2>&1 | sed -n '/^slot /,$$p'

eco1-slice-paths-b: final-slice-b
	SLICE_BUILD=build/b/slice $(LAYOUT) scripts/eco1_slice_paths.tcl 2>&1 | sed -n '/^slot /,$$p'

# The changed slices keep the released abstract and every pin and arc of
# their timing views, and the report gives the largest change of a value.
.PHONY: check-eco1-slice-views check-eco1-slice-views-selftest
check-eco1-slice-views:
	@for stepping in a b; do \
	  released=$$([ $$stepping = b ] && echo build/b/slice || echo build/slice); \
	  cmp $$released/abstract/svr_slice.lef build/eco1/$$stepping/slice/abstract/svr_slice.lef \
	    && echo "PASS  $$stepping: abstract LEF equals the released one" || exit 1; \
	  for corner in ss tt ff; do \
	    printf "$$stepping $$corner: "; \
	    $(PYTHON_EXE) scripts/compare_liberty.py $$released/abstract/svr_slice_$$corner.lib \
	      build/eco1/$$stepping/slice/abstract/svr_slice_$$corner.lib || exit 1; \
	  done; \
	done

check-eco1-slice-views-selftest:
	@mkdir -p build/eco1/selftest
	@sed 's/pin("ld_data\[3\]")/pin("ld_data_renamed")/' build/slice/abstract/svr_slice_ss.lib > build/eco1/selftest/renamed.lib
	@if $(PYTHON_EXE) scripts/compare_liberty.py build/slice/abstract/svr_slice_ss.lib build/eco1/selftest/renamed.lib; then \
	  echo "FAIL  a renamed pin was not found"; exit 1; else echo "PASS  a renamed pin fails the comparison"; fi
