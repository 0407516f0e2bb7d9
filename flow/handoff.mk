# Hand-off views of one stepping, included by the Makefile after the other rules

STEPPING ?= a
ifeq ($(filter a b,$(STEPPING)),)
$(error STEPPING is a or b, not '$(STEPPING)')
endif

# B's build folders, unless they are given
ifeq ($(STEPPING),b)
ifeq ($(origin SLICE_BUILD),file)
SLICE_BUILD = build/b/slice
endif
ifeq ($(origin TOP_BUILD),file)
TOP_BUILD = build/b/top
endif
endif

HANDOFF_DIR = build/handoff/$(STEPPING)
HANDOFF_LOGS = build/handoff/logs/$(STEPPING)

# source and name of each view that is copied
HANDOFF_COPIES = $(SLICE_BUILD)/final.gds:svr_slice.gds $(TOP_BUILD)/final.gds:svr_top.gds \
  $(SLICE_ABSTRACT)/svr_slice.lef:svr_slice.lef \
  $(foreach corner,ss tt ff,$(SLICE_ABSTRACT)/svr_slice_$(corner).lib:svr_slice_$(corner).lib) \
  $(SLICE_BUILD)/final.v:svr_slice.v $(TOP_BUILD)/final.v:svr_top.v \
  $(foreach level,slice top,$(foreach mode,func shift,constraints/$(level)_$(mode).sdc:svr_$(level)_$(mode).sdc))
HANDOFF_INPUTS = $(sort $(foreach copy,$(HANDOFF_COPIES),$(firstword $(subst :, ,$(copy)))) \
  $(SLICE_BUILD)/final.def $(TOP_BUILD)/final.def $(SLICE_LEFS) $(TOP_LEFS))

# name and description of every file, for the manifest
define HANDOFF_LIST
svr_slice.gds slice layout with the kit's cells (the memory macros stay as their LEF abstracts)
svr_top.gds cluster layout with each slice's own layout (the memories stay empty)
svr_slice.lef slice abstract, M1 to M6 blocked over the outline, pins on the spine edge
svr_slice_ss.lib slice timing view at SS, clock tree tables at the registers' mean arrival
svr_slice_tt.lib slice timing view at TT, clock tree tables at the registers' mean arrival
svr_slice_ff.lib slice timing view at FF, clock tree tables at the registers' mean arrival
svr_slice.v slice final netlist
svr_top.v top final netlist with the slices as svr_slice instances
svr_slice_ss.spef slice parasitics for SS
svr_slice_tt.spef slice parasitics for TT (the same extraction)
svr_slice_ff.spef slice parasitics for FF (the same extraction)
svr_top_ss.spef top parasitics for SS, nets inside the slices excluded
svr_top_tt.spef top parasitics for TT (the same extraction)
svr_top_ff.spef top parasitics for FF (the same extraction)
svr_slice_func.sdc slice constraints in functional mode
svr_slice_shift.sdc slice constraints in scan shift mode
svr_top_func.sdc top constraints in functional mode
svr_top_shift.sdc top constraints in scan shift mode
endef

.PHONY: handoff handoff-a handoff-b

handoff: export HANDOFF_FILES = $(HANDOFF_LIST)
handoff: final-slice abstract-slice final-top
	@missing=; for file in $(HANDOFF_INPUTS); do test -s $$file || missing="$$missing $$file"; done; \
	if [ -n "$$missing" ]; then echo "handoff $(STEPPING): missing or empty:$$missing"; exit 1; fi
	@rm -rf $(HANDOFF_DIR) $(HANDOFF_LOGS)
	@mkdir -p $(HANDOFF_DIR) $(HANDOFF_LOGS)

# parasitics, as sign-off extracts them
	@HANDOFF_LEFS="$(SLICE_LEFS)" HANDOFF_DEF=$(SLICE_BUILD)/final.def HANDOFF_SPEF=$(HANDOFF_DIR)/svr_slice \
	  openroad -no_splash -exit scripts/handoff_spef.tcl > $(HANDOFF_LOGS)/slice_spef.log 2>&1 \
	  || { tail -n 20 $(HANDOFF_LOGS)/slice_spef.log; echo "handoff $(STEPPING): slice extraction failed"; exit 1; }
	@HANDOFF_LEFS="$(TOP_LEFS)" HANDOFF_DEF=$(TOP_BUILD)/final.def HANDOFF_SPEF=$(HANDOFF_DIR)/svr_top \
	  openroad -no_splash -exit scripts/handoff_spef.tcl > $(HANDOFF_LOGS)/top_spef.log 2>&1 \
	  || { tail -n 20 $(HANDOFF_LOGS)/top_spef.log; echo "handoff $(STEPPING): top extraction failed"; exit 1; }

	@for copy in $(HANDOFF_COPIES); do cp $${copy%%:*} $(HANDOFF_DIR)/$${copy#*:} || exit 1; done

# manifest
	@{ echo "Fluting-SVR hand-off views, stepping $(STEPPING)"; \
	  echo "from $(SLICE_BUILD), $(SLICE_ABSTRACT), $(TOP_BUILD) and constraints/"; \
	  echo "constraints/ as at commit $$(git rev-parse --short HEAD)$$(git diff --quiet HEAD -- constraints || echo ', with local changes')"; \
	  echo; \
	  echo "The SPEF files are extracted afresh from each level's final.def with the kit's rules"; \
	  echo "and via resistances, as sign-off extracts them for its timing, and not taken from the"; \
	  echo "flow's final.spef. The kit ships one rules file, so the three corners of a level share"; \
	  echo "one extraction and their files are equal. The SDC files are the ones sign-off reads."; \
	  echo "They source the sign-off command's sdc.tcl, which sets the port delays against the"; \
	  echo "mean clock arrival at the registers of the layout being timed."; \
	  echo; \
	  printf '%-20s %10s  %-64s  %s\n' file bytes sha256 contents; \
	} > $(HANDOFF_DIR)/MANIFEST.txt
	@printf '%s\n' "$$HANDOFF_FILES" | while read -r name contents; do \
	  test -s $(HANDOFF_DIR)/$$name || { echo "handoff $(STEPPING): $$name is missing or empty"; exit 1; }; \
	  printf '%-20s %10s  %-64s  %s\n' $$name $$(stat -c %s $(HANDOFF_DIR)/$$name) \
	    $$(sha256sum $(HANDOFF_DIR)/$$name | cut -d' ' -f1) "$$contents" >> $(HANDOFF_DIR)/MANIFEST.txt; \
	done

# Every file in the folder must be listed, and every listed file present.
	@listed=$$(printf '%s\n' "$$HANDOFF_FILES" | wc -l); present=$$(ls $(HANDOFF_DIR) | grep -vc '^MANIFEST.txt$$'); \
	if [ $$listed -ne $$present ]; then echo "handoff $(STEPPING): $$present files for $$listed listed"; exit 1; fi
	@echo "handoff $(STEPPING): $$(printf '%s\n' "$$HANDOFF_FILES" | wc -l) views and MANIFEST.txt in $(HANDOFF_DIR)"

handoff-a:
	$(MAKE) handoff STEPPING=a SLICE_BUILD=build/slice TOP_BUILD=build/top SLICE_ABSTRACT=build/slice/abstract

# B's sources and folders as flow/eco.mk sets them, so that B's builds stay B's
handoff-b: sources-b
	$(MAKE) handoff STEPPING=b $(B_FOLDERS)
