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

# ECO 2 on a slice's final layout (ECO_SLICE_START) into a folder of its
# own, with the synthesis of the patched RTL that the equivalence check
# compares with. The stage is keyed as the slice's finish, so that the
# abstract takes it as it takes a slice that was laid out whole.
ECO2_SLICE_A_FOLDERS = RTL_DIR=build/eco2/a/src/rtl SLICE_BUILD=build/eco2/a/slice SLICE_ABSTRACT=build/eco2/a/slice/abstract \
  SLICE_ABSTRACT_FROM=eco2-slice ECO_SLICE_START=build/eco1/a/slice
ECO2_SLICE_B_FOLDERS = RTL_DIR=build/eco2/b/src/rtl SLICE_BUILD=build/eco2/b/slice SLICE_ABSTRACT=build/eco2/b/slice/abstract \
  SLICE_ABSTRACT_FROM=eco2-slice ECO_SLICE_START=build/eco1/b/slice
ECO2_SLICE_LP_FOLDERS = RTL_DIR=build/eco2/lp/src/rtl SLICE_BUILD=build/eco2/lp/slice SLICE_ABSTRACT=build/eco2/lp/slice/abstract \
  SLICE_ABSTRACT_FROM=eco2-slice ECO_SLICE_START=build/lp/slice

.PHONY: eco2-slice final-slice-eco2-a final-slice-eco2-b final-slice-eco2-lp

eco2-slice: synth-slice
	$(call keyed_stage,$(SLICE_BUILD),finish,$(LAYOUT_INPUTS) tools/eco_hooks.tcl flow/eco_steps.tcl flow/slice/eco2.tcl \
	  eco/eco2-slice-netlist.v,$(ECO_SLICE_START)/finish.key,$(SLICE_BUILD)/final.def,\
	  ECO_START=$(ECO_SLICE_START)/final.odb $(LAYOUT) flow/slice/eco2.tcl)
	$(call keyed_stage,$(SLICE_BUILD),gds,scripts/merge_gds.py,$(SLICE_BUILD)/finish.key,$(SLICE_BUILD)/final.gds,\
	  $(PYTHON_EXE) scripts/merge_gds.py --def $(SLICE_BUILD)/final.def --out $(SLICE_BUILD)/final.gds \
	  --tech $(PLATFORM_DIR)/KLayout/asap7.lyt --lef $(SLICE_LEFS) --gds $(SLICE_GDS))
	@cat $(SLICE_BUILD)/reports/final.summary.rpt

final-slice-eco2-a: final-slice-eco1-a sources-eco2-a
	$(MAKE) --no-print-directory abstract-slice $(ECO2_SLICE_A_FOLDERS)

final-slice-eco2-b: final-slice-eco1-b sources-eco2-b
	$(MAKE) --no-print-directory abstract-slice $(ECO2_SLICE_B_FOLDERS)

final-slice-eco2-lp: final-slice-lp sources-eco2-lp
	$(MAKE) --no-print-directory abstract-slice $(ECO2_SLICE_LP_FOLDERS)

# The tops keep their layout, since the slice keeps its abstract. Their
# final views are copied from the top that they start from (ECO_TOP_START),
# and the GDS is merged again with the changed slice.
ECO2_TOP_FILES = final.odb final.def final.v
ECO2_A_FOLDERS = $(ECO2_SLICE_A_FOLDERS) TOP_BUILD=build/eco2/a/top ECO_TOP_START=build/eco1/a/top
ECO2_B_FOLDERS = $(ECO2_SLICE_B_FOLDERS) TOP_BUILD=build/eco2/b/top ECO_TOP_START=build/eco1/b/top
ECO2_LP_FOLDERS = $(ECO2_SLICE_LP_FOLDERS) TOP_BUILD=build/eco2/lp/top ECO_TOP_START=build/lp/top
ECO_TOP_START ?= build/eco1/a/top

.PHONY: eco2-top final-top-eco2-a final-top-eco2-b final-top-eco2-lp

eco2-top:
	$(call keyed_stage,$(TOP_BUILD),finish,$(addprefix $(ECO_TOP_START)/,$(ECO2_TOP_FILES)),,$(TOP_BUILD)/final.def,\
	  cp $(addprefix $(ECO_TOP_START)/,$(ECO2_TOP_FILES)) $(TOP_BUILD)/)
	$(call keyed_stage,$(TOP_BUILD),gds,scripts/merge_top_gds.py,$(TOP_BUILD)/finish.key $(SLICE_BUILD)/gds.key,$(TOP_BUILD)/final.gds,\
	  $(PYTHON_EXE) scripts/merge_top_gds.py --def $(TOP_BUILD)/final.def --out $(TOP_BUILD)/final.gds \
	  --tech $(PLATFORM_DIR)/KLayout/asap7.lyt --lef $(TOP_LEFS) --gds $(TOP_CELL_GDS) \
	  --block svr_slice $(SLICE_BUILD)/final.gds --allow-empty 'fakeram')

final-top-eco2-a: final-top-eco1-a final-slice-eco2-a
	$(MAKE) --no-print-directory eco2-top $(ECO2_A_FOLDERS)

final-top-eco2-b: final-top-eco1-b final-slice-eco2-b
	$(MAKE) --no-print-directory eco2-top $(ECO2_B_FOLDERS)

final-top-eco2-lp: final-top-lp final-slice-eco2-lp
	$(MAKE) --no-print-directory eco2-top $(ECO2_LP_FOLDERS)

# Each changed slice keeps the abstract of the slice that it starts from and
# every pin and arc of its timing views; the report gives the largest change
# of a value.
.PHONY: check-eco2-slice-views
check-eco2-slice-views:
	@for pair in a:eco1/a b:eco1/b lp:lp; do \
	  build=$${pair%%:*}; start=build/$${pair#*:}/slice; \
	  cmp $$start/abstract/svr_slice.lef build/eco2/$$build/slice/abstract/svr_slice.lef \
	    && echo "PASS  $$build: abstract LEF equals that of $$start" || exit 1; \
	  for corner in ss tt ff; do \
	    printf "$$build $$corner: "; \
	    $(PYTHON_EXE) scripts/compare_liberty.py $$start/abstract/svr_slice_$$corner.lib \
	      build/eco2/$$build/slice/abstract/svr_slice_$$corner.lib || exit 1; \
	  done; \
	done

# CI: ECO 2's lock, design and bench at both levels
ECO2_CI_BENCHES = slice-eco2-a slice-eco2-b slice-eco2-lp top-eco2-a top-eco2-b top-eco2-lp
.PHONY: $(addprefix ci-bench-,$(ECO2_CI_BENCHES))

$(addprefix ci-bench-,$(ECO2_CI_BENCHES)): ci-bench-%:
	signoff run signoff/$(if $(filter %-lp,$*),$(firstword $(subst -, ,$*))-b-lp-eco2.toml,$(firstword $(subst -, ,$*))-eco2.toml) \
	  $(if $(filter %-b,$*),-D stepping=b) --only lock,design,bench --out $(CI_BUILD)/signoff-$*

# pictures of the changed slices with the cells that ECO 2 added in red
.PHONY: pictures-eco2
pictures-eco2:
	@for build in a b lp; do \
	  folder=build/eco2/$$build/slice; \
	  awk -F'\t' '$$1 == "added" && $$3 !~ /^FILLER/ {print $$2}' $$folder/reports/eco2_changes.tsv > $$folder/reports/eco2_added.txt; \
	  test -s $$folder/reports/eco2_added.txt || { echo "pictures-eco2: no added cell in $$folder"; exit 1; }; \
	  $(PYTHON_EXE) scripts/eco_image.py --def $$folder/final.def --lef $(ECO1_PICTURE_LEFS) \
	    $(PLATFORM_DIR)/lef/fakeram_256x64.lef $(PLATFORM_DIR)/lef/fakeram7_64x256.lef \
	    --marked $$folder/reports/eco2_added.txt --out doc/images/slice-eco2-$$build.png || exit 1; \
	done
