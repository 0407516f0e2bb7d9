# Slice abstract and top-level flow, included by the Makefile after tools/tools.mk

TOP_BUILD ?= build/top
SLICE_ABSTRACT ?= $(SLICE_BUILD)/abstract
export TOP_BUILD SLICE_ABSTRACT

# The abstract is written from the routed slice. Its timing views then carry
# the slice's own clock tree as max_clock_tree_path, which the top's tree
# allows for. SLICE_ABSTRACT_STAGE=detail_place starts the top from the
# placed slice instead, with ideal clocks inside it.
SLICE_ABSTRACT_STAGE ?= final
SLICE_ABSTRACT_FROM ?= $(subst _,-,$(SLICE_ABSTRACT_STAGE))-slice
SLICE_ABSTRACT_KEY = $(SLICE_BUILD)/$(if $(filter final,$(SLICE_ABSTRACT_STAGE)),finish,$(SLICE_ABSTRACT_STAGE)).key
export ABSTRACT_STAGE = $(SLICE_ABSTRACT_STAGE)

TOP_RTL ?= $(RTL_DIR)/svr_pkg.sv $(sort $(wildcard $(RTL_DIR)/svr_top*.sv)) $(RTL_DIR)/svr_clock_gate.sv $(RTL_DIR)/svr_reset_sync.sv

.PHONY: abstract-slice synth-top floorplan-top tapcell-top pdn-top scan-swap-top global-place-top \
  scan-stitch-top detail-place-top report-top place-top cts-top route-top eco-top finish-top gds-top final-top clean-top

# Keyed stage in any folder
# As in the slice flow, a stage runs again when the content of its inputs or
# the key of a stage it reads has changed.
# $(call keyed_stage,FOLDER,NAME,INPUT_FILES,KEY_FILES,OUTPUT,COMMAND)
define keyed_stage
	@mkdir -p $(1)/logs
	@key=$$( { cat $(3) $(4); echo '$(TOOL_VERSIONS)'; } | sha256sum | cut -d' ' -f1); \
	if [ -f $(5) ] && [ "$$key" = "$$(cat $(1)/$(2).key 2>/dev/null)" ]; then \
	  echo "$(notdir $(1)) $(2): up to date"; \
	else \
	  rm -f $(1)/$(2).key; \
	  echo "$(notdir $(1)) $(2): running, log in $(1)/logs/$(2).log"; \
	  start=$$(date +%s); \
	  if $(6) > $(1)/logs/$(2).log 2>&1; then \
	    echo $$key > $(1)/$(2).key; \
	    echo "$(notdir $(1)) $(2): done in $$(( $$(date +%s) - start )) s"; \
	  else \
	    tail -n 20 $(1)/logs/$(2).log; echo "$(notdir $(1)) $(2): failed"; exit 1; \
	  fi; \
	fi
endef

# slice abstract
# One session for each corner, the LEF with the slow one.
ABSTRACT_INPUTS = tools/tools.mk tools/layout_hooks.tcl flow/slice/abstract.tcl constraints/slice_func.sdc

abstract-slice: $(SLICE_ABSTRACT_FROM)
	$(call keyed_stage,$(SLICE_ABSTRACT),ss,$(ABSTRACT_INPUTS),$(SLICE_ABSTRACT_KEY),$(SLICE_ABSTRACT)/svr_slice_ss.lib,\
	  ABSTRACT_CORNER=SS $(LAYOUT) flow/slice/abstract.tcl)
	$(call keyed_stage,$(SLICE_ABSTRACT),ff,$(ABSTRACT_INPUTS),$(SLICE_ABSTRACT_KEY),$(SLICE_ABSTRACT)/svr_slice_ff.lib,\
	  ABSTRACT_CORNER=FF $(LAYOUT) flow/slice/abstract.tcl)
	$(call keyed_stage,$(SLICE_ABSTRACT),tt,$(ABSTRACT_INPUTS),$(SLICE_ABSTRACT_KEY),$(SLICE_ABSTRACT)/svr_slice_tt.lib,\
	  ABSTRACT_CORNER=TT $(LAYOUT) flow/slice/abstract.tcl)

# synthesis, with the slices as black boxes timed by their SS view
synth-top: abstract-slice
	$(call keyed_stage,$(TOP_BUILD),synth,tools/synth.tcl tools/tools.mk constraints/top_func.sdc $(TOP_RTL),$(SLICE_ABSTRACT)/ss.key,$(TOP_BUILD)/synth/svr_top.v,\
	  $(SYNTHESIZE) top $(TOP_BUILD)/synth $(TOP_RTL))

# layout stages, each on the one before
TOP_LAYOUT_INPUTS = tools/tools.mk tools/layout_hooks.tcl flow/top/setup.tcl constraints/top_func.sdc constraints/top_shift.sdc

floorplan-top: synth-top
	$(call keyed_stage,$(TOP_BUILD),floorplan,$(TOP_LAYOUT_INPUTS) flow/top/floorplan.tcl,$(TOP_BUILD)/synth.key,$(TOP_BUILD)/floorplan.odb,\
	  $(LAYOUT) flow/top/floorplan.tcl)

tapcell-top: floorplan-top
	$(call keyed_stage,$(TOP_BUILD),tapcell,$(TOP_LAYOUT_INPUTS) flow/top/tapcell.tcl,$(TOP_BUILD)/floorplan.key,$(TOP_BUILD)/tapcell.odb,\
	  $(LAYOUT) flow/top/tapcell.tcl)

pdn-top: tapcell-top
	$(call keyed_stage,$(TOP_BUILD),pdn,$(TOP_LAYOUT_INPUTS) flow/top/pdn.tcl,$(TOP_BUILD)/tapcell.key,$(TOP_BUILD)/pdn.odb,\
	  $(LAYOUT) flow/top/pdn.tcl)

scan-swap-top: pdn-top
	$(call keyed_stage,$(TOP_BUILD),scan_swap,$(TOP_LAYOUT_INPUTS) flow/top/scan_swap.tcl,$(TOP_BUILD)/pdn.key,$(TOP_BUILD)/scan_swap.odb,\
	  $(LAYOUT) flow/top/scan_swap.tcl)

global-place-top: scan-swap-top
	$(call keyed_stage,$(TOP_BUILD),global_place,$(TOP_LAYOUT_INPUTS) flow/top/global_place.tcl,$(TOP_BUILD)/scan_swap.key,$(TOP_BUILD)/global_place.odb,\
	  $(LAYOUT) flow/top/global_place.tcl)

scan-stitch-top: global-place-top
	$(call keyed_stage,$(TOP_BUILD),scan_stitch,$(TOP_LAYOUT_INPUTS) flow/top/scan_stitch.tcl flow/scan_outputs.tcl,$(TOP_BUILD)/global_place.key,$(TOP_BUILD)/scan_stitch.odb,\
	  $(LAYOUT) flow/top/scan_stitch.tcl)

detail-place-top: scan-stitch-top
	$(call keyed_stage,$(TOP_BUILD),detail_place,$(TOP_LAYOUT_INPUTS) flow/top/detail_place.tcl,$(TOP_BUILD)/scan_stitch.key,$(TOP_BUILD)/detail_place.odb,\
	  $(LAYOUT) flow/top/detail_place.tcl)

report-top: detail-place-top
	$(call keyed_stage,$(TOP_BUILD),report,$(TOP_LAYOUT_INPUTS) flow/top/report.tcl,$(TOP_BUILD)/detail_place.key,$(TOP_BUILD)/reports/detail_place.summary.rpt,\
	  $(LAYOUT) flow/top/report.tcl)
	@cat $(TOP_BUILD)/reports/detail_place.summary.rpt

place-top: report-top

# clock trees to GDS
# From the trees on, both corners' views of the slice are read.
# TOP_SETTINGS names a file of margins that a build sets apart from the
# stages' own, and is part of their keys.
TOP_SETTINGS ?=
export TOP_SETTINGS
TOP_TIMED_INPUTS = $(TOP_LAYOUT_INPUTS) $(SLICE_ABSTRACT)/svr_slice_ff.lib $(TOP_SETTINGS)

cts-top: place-top
	$(call keyed_stage,$(TOP_BUILD),cts,$(TOP_TIMED_INPUTS) flow/top/cts.tcl flow/top/scan_order.tcl,$(TOP_BUILD)/detail_place.key,$(TOP_BUILD)/cts.odb,\
	  $(LAYOUT) flow/top/cts.tcl)

route-top: cts-top
	$(call keyed_stage,$(TOP_BUILD),route,$(TOP_TIMED_INPUTS) flow/top/route.tcl,$(TOP_BUILD)/cts.key,$(TOP_BUILD)/route.odb,\
	  $(LAYOUT) flow/top/route.tcl)

eco-top: route-top
	$(call keyed_stage,$(TOP_BUILD),eco,$(TOP_TIMED_INPUTS) flow/top/eco.tcl,$(TOP_BUILD)/route.key,$(TOP_BUILD)/eco.odb,\
	  $(LAYOUT) flow/top/eco.tcl)

finish-top: eco-top
	$(call keyed_stage,$(TOP_BUILD),finish,$(TOP_TIMED_INPUTS) flow/top/finish.tcl,$(TOP_BUILD)/eco.key,$(TOP_BUILD)/final.def,\
	  $(LAYOUT) flow/top/finish.tcl)

# GDS of the top with each slice's own layout in place of its abstract.
# The memories inside the slices have no layout in the kit and stay empty.
PYTHON_EXE ?= python3
TOP_LEFS = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef $(SLICE_ABSTRACT)/svr_slice.lef
TOP_CELL_GDS = $(PLATFORM_DIR)/gds/asap7sc7p5t_28_L_220121a.gds $(PLATFORM_DIR)/gds/asap7sc7p5t_28_SL_220121a.gds

gds-top: finish-top gds-slice
	$(call keyed_stage,$(TOP_BUILD),gds,scripts/merge_top_gds.py,$(TOP_BUILD)/finish.key $(SLICE_BUILD)/gds.key,$(TOP_BUILD)/final.gds,\
	  $(PYTHON_EXE) scripts/merge_top_gds.py --def $(TOP_BUILD)/final.def --out $(TOP_BUILD)/final.gds \
	  --tech $(PLATFORM_DIR)/KLayout/asap7.lyt --lef $(TOP_LEFS) --gds $(TOP_CELL_GDS) \
	  --block svr_slice $(SLICE_BUILD)/final.gds --allow-empty 'fakeram')

final-top: gds-top
	@cat $(TOP_BUILD)/reports/final.summary.rpt

# Feed points for sign-off's drop analysis, one on each M9 strap under each
# bump, as the report stage finds them in the layout. The file is committed,
# so that the configuration reads the same points as the layout it judges.
TOP_POWER_SOURCES ?= signoff/top-a.power.toml

.PHONY: power-sources-top
power-sources-top: report-top
	@{ echo "# Generated by 'make power-sources-top' from $(TOP_BUILD)/reports/power_sources.toml, which"; \
	  echo "# flow/top/report.tcl writes from the M9 straps of the placed top. Do not edit."; \
	  echo "[power]"; cat $(TOP_BUILD)/reports/power_sources.toml; } > $(TOP_POWER_SOURCES)
	@echo "wrote $(TOP_POWER_SOURCES)"

clean-top:
	rm -rf $(TOP_BUILD) $(SLICE_ABSTRACT)
