# Hand-off views of one stepping, included by the Makefile after the other rules

STEPPING ?= a
ifeq ($(filter a b eco1-a eco1-b lp eco2-a eco2-b eco2-lp,$(STEPPING)),)
$(error STEPPING is a, b, eco1-a, eco1-b, lp, eco2-a, eco2-b or eco2-lp, not '$(STEPPING)')
endif
HANDOFF_TOP ?= final-top
HANDOFF_SLICE ?= final-slice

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
  $(SLICE_BUILD)/final.v:svr_slice.v $(TOP_BUILD)/final.v:svr_top.v
HANDOFF_INPUTS = $(sort $(foreach copy,$(HANDOFF_COPIES),$(firstword $(subst :, ,$(copy)))) \
  $(SLICE_BUILD)/final.def $(TOP_BUILD)/final.def $(SLICE_LEFS) $(TOP_LEFS) \
  $(foreach level,slice top,$(foreach mode,func shift,constraints/$(level)_$(mode).sdc)))

# One SDC for each level, mode and corner (scripts/handoff_sdc.sh and .tcl),
# HANDOFF_SDC_JOBS at a time with HANDOFF_SDC_THREADS threads each.
HANDOFF_SDC_SET = $(foreach level,slice top,$(foreach mode,func shift,$(foreach corner,ss tt ff,$(level):$(mode):$(corner))))
HANDOFF_SDC_JOBS ?= 4
HANDOFF_SDC_THREADS ?= 1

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
svr_slice_func_ss.sdc slice constraints in functional mode, port delays resolved at SS
svr_slice_func_tt.sdc slice constraints in functional mode, port delays resolved at TT
svr_slice_func_ff.sdc slice constraints in functional mode, port delays resolved at FF
svr_slice_shift_ss.sdc slice constraints in scan shift mode, port delays resolved at SS
svr_slice_shift_tt.sdc slice constraints in scan shift mode, port delays resolved at TT
svr_slice_shift_ff.sdc slice constraints in scan shift mode, port delays resolved at FF
svr_top_func_ss.sdc top constraints in functional mode, port delays resolved at SS
svr_top_func_tt.sdc top constraints in functional mode, port delays resolved at TT
svr_top_func_ff.sdc top constraints in functional mode, port delays resolved at FF
svr_top_shift_ss.sdc top constraints in scan shift mode, port delays resolved at SS
svr_top_shift_tt.sdc top constraints in scan shift mode, port delays resolved at TT
svr_top_shift_ff.sdc top constraints in scan shift mode, port delays resolved at FF
endef

.PHONY: handoff handoff-a handoff-b handoff-eco1-a handoff-eco1-b handoff-lp handoff-eco2-a handoff-eco2-b handoff-eco2-lp

handoff: export HANDOFF_FILES = $(HANDOFF_LIST)
handoff: $(HANDOFF_SLICE) abstract-slice $(HANDOFF_TOP)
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

# constraints, written from a timing session of each level's final layout and
# checked alone in a plain OpenSTA session of the views above; any that fails
# fails the hand-off
	@mkdir -p $(HANDOFF_LOGS)/sdc
	@export HANDOFF_DIR=$(HANDOFF_DIR) HANDOFF_SDC_WORK=$(HANDOFF_LOGS)/sdc HANDOFF_SDC_THREADS=$(HANDOFF_SDC_THREADS) \
	  SLICE_BUILD=$(SLICE_BUILD) TOP_BUILD=$(TOP_BUILD) SLICE_LEFS="$(SLICE_LEFS)" TOP_LEFS="$(TOP_LEFS)"; \
	printf '%s\n' $(HANDOFF_SDC_SET) | tr : ' ' | xargs -P $(HANDOFF_SDC_JOBS) -L 1 sh -c \
	  'scripts/handoff_sdc.sh "$$@" > $(HANDOFF_LOGS)/sdc/svr_$$1_$$2_$$3.result 2>&1' sh; \
	failed=0; for set in $(HANDOFF_SDC_SET); do \
	  result=$(HANDOFF_LOGS)/sdc/svr_$$(echo $$set | tr : _).result; \
	  if [ -s $$result ]; then cat $$result; else echo "FAIL svr_$$(echo $$set | tr : _): no result"; fi; \
	  tail -n 1 $$result 2>/dev/null | grep -q '^PASS ' || failed=1; \
	done; \
	if [ $$failed -ne 0 ]; then echo "handoff $(STEPPING): a hand-off SDC failed its check; logs in $(HANDOFF_LOGS)/sdc"; exit 1; fi

# manifest
	@{ echo "Fluting-SVR hand-off views, stepping $(STEPPING)"; \
	  echo "from $(SLICE_BUILD), $(SLICE_ABSTRACT), $(TOP_BUILD) and constraints/"; \
	  echo "constraints/ as at commit $$(git rev-parse --short HEAD)$$(git diff --quiet HEAD -- constraints || echo ', with local changes')"; \
	  echo; \
	  echo "The SPEF files are extracted afresh from each level's final.def with the kit's rules"; \
	  echo "and via resistances, as sign-off extracts them for its timing, and not taken from the"; \
	  echo "flow's final.spef. The kit ships one rules file, so the three corners of a level share"; \
	  echo "one extraction and their files are equal."; \
	  echo; \
	  echo "The SDC files read on their own, with nothing sourced. Each is written from a timing"; \
	  echo "session of its level's final layout at one corner (its final.def with these SPEF"; \
	  echo "files and, at the top, slice views), from the constraints that sign-off reads. Those count the"; \
	  echo "port delays from the mean clock arrival at the registers, through the sign-off"; \
	  echo "command's sdc.tcl; here each delay is a plain number counted from the rising edge of"; \
	  echo "its clock at the clock's source port, with the clock propagated. The arrival differs"; \
	  echo "from corner to corner, so each level and mode has one file for each corner; each file"; \
	  echo "names the register it counts from and that register's arrival. Read alone in an"; \
	  echo "OpenSTA session of these views, each file gave every port the same worst setup and"; \
	  echo "hold slack as the project's constraints in the session it was written from, within"; \
	  echo "0.01 ps."; \
	  echo; \
	  printf '%-22s %10s  %-64s  %s\n' file bytes sha256 contents; \
	} > $(HANDOFF_DIR)/MANIFEST.txt
	@printf '%s\n' "$$HANDOFF_FILES" | while read -r name contents; do \
	  test -s $(HANDOFF_DIR)/$$name || { echo "handoff $(STEPPING): $$name is missing or empty"; exit 1; }; \
	  printf '%-22s %10s  %-64s  %s\n' $$name $$(stat -c %s $(HANDOFF_DIR)/$$name) \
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

# the changed slices and tops of ECO 1
handoff-eco1-a: final-slice final-top sources-eco1-a
	$(MAKE) handoff STEPPING=eco1-a HANDOFF_SLICE=eco1-slice HANDOFF_TOP=eco1-top $(ECO1_A_FOLDERS)

handoff-eco1-b: final-slice-b final-top-b sources-eco1-b
	$(MAKE) handoff STEPPING=eco1-b HANDOFF_SLICE=eco1-slice HANDOFF_TOP=eco1-top $(ECO1_B_FOLDERS)

# B's low-power build, both levels laid out whole
handoff-lp: sources-lp
	$(MAKE) handoff STEPPING=lp $(LP_FOLDERS)

# the slices of ECO 2 and the tops that take them
handoff-eco2-a: final-top-eco2-a
	$(MAKE) handoff STEPPING=eco2-a HANDOFF_SLICE=eco2-slice HANDOFF_TOP=eco2-top $(ECO2_A_FOLDERS)

handoff-eco2-b: final-top-eco2-b
	$(MAKE) handoff STEPPING=eco2-b HANDOFF_SLICE=eco2-slice HANDOFF_TOP=eco2-top $(ECO2_B_FOLDERS)

handoff-eco2-lp: final-top-eco2-lp
	$(MAKE) handoff STEPPING=eco2-lp HANDOFF_SLICE=eco2-slice HANDOFF_TOP=eco2-top $(ECO2_LP_FOLDERS)
