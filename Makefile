# Fluting-SVR implementation flow

include tools/tools.mk
include tools/simulation.mk

SLICE_BUILD ?= build/slice
export SLICE_BUILD

RTL_DIR ?= rtl
SLICE_RTL ?= $(RTL_DIR)/svr_pkg.sv $(sort $(wildcard $(RTL_DIR)/svr_slice*.sv)) $(RTL_DIR)/svr_clock_gate.sv \
  $(RTL_DIR)/svr_reset_sync.sv $(RTL_DIR)/svr_bank_ram.sv $(RTL_DIR)/svr_vector_ram.sv

include flow/top/rules.mk

SLICE_STAGES := floorplan tapcell pdn scan_swap global_place scan_stitch detail_place

.PHONY: synth-slice $(addsuffix -slice,$(subst _,-,$(SLICE_STAGES))) place-slice report-slice check-slice ci-flow clean-slice

# Stage keys
# A stage runs again when the content of its inputs, or the key of the stage
# before it, has changed. Dates are no guide because the checkout is laid
# anew while build/ is kept.
# $(call run_stage,NAME,INPUT_FILES,PREVIOUS,OUTPUT,COMMAND)
define run_stage
	@mkdir -p $(SLICE_BUILD)/logs
	@key=$$( { cat $(2) $(if $(3),$(SLICE_BUILD)/$(3).key); echo '$(TOOL_VERSIONS)'; } | sha256sum | cut -d' ' -f1); \
	if [ -f $(4) ] && [ "$$key" = "$$(cat $(SLICE_BUILD)/$(1).key 2>/dev/null)" ]; then \
	  echo "$(1): up to date"; \
	else \
	  rm -f $(SLICE_BUILD)/$(1).key; \
	  echo "$(1): running, log in $(SLICE_BUILD)/logs/$(1).log"; \
	  start=$$(date +%s); \
	  if $(5) > $(SLICE_BUILD)/logs/$(1).log 2>&1; then \
	    echo $$key > $(SLICE_BUILD)/$(1).key; \
	    echo "$(1): done in $$(( $$(date +%s) - start )) s"; \
	  else \
	    tail -n 20 $(SLICE_BUILD)/logs/$(1).log; echo "$(1): failed"; exit 1; \
	  fi; \
	fi
endef

LAYOUT_INPUTS = tools/tools.mk tools/layout_hooks.tcl flow/slice/setup.tcl constraints/slice_func.sdc constraints/slice_shift.sdc

# synthesis
synth-slice:
	$(call run_stage,synth,tools/synth.tcl tools/tools.mk constraints/slice_func.sdc $(SLICE_RTL),,$(SLICE_BUILD)/synth/svr_slice.v,\
	  $(SYNTHESIZE) slice $(SLICE_BUILD)/synth $(SLICE_RTL))

# layout stages, each on the one before
floorplan-slice: synth-slice
	$(call run_stage,floorplan,$(LAYOUT_INPUTS) flow/slice/floorplan.tcl,synth,$(SLICE_BUILD)/floorplan.odb,$(LAYOUT) flow/slice/floorplan.tcl)

tapcell-slice: floorplan-slice
	$(call run_stage,tapcell,$(LAYOUT_INPUTS) flow/slice/tapcell.tcl,floorplan,$(SLICE_BUILD)/tapcell.odb,$(LAYOUT) flow/slice/tapcell.tcl)

pdn-slice: tapcell-slice
	$(call run_stage,pdn,$(LAYOUT_INPUTS) flow/slice/pdn.tcl,tapcell,$(SLICE_BUILD)/pdn.odb,$(LAYOUT) flow/slice/pdn.tcl)

scan-swap-slice: pdn-slice
	$(call run_stage,scan_swap,$(LAYOUT_INPUTS) flow/slice/scan_swap.tcl,pdn,$(SLICE_BUILD)/scan_swap.odb,$(LAYOUT) flow/slice/scan_swap.tcl)

global-place-slice: scan-swap-slice
	$(call run_stage,global_place,$(LAYOUT_INPUTS) flow/slice/global_place.tcl,scan_swap,$(SLICE_BUILD)/global_place.odb,$(LAYOUT) flow/slice/global_place.tcl)

scan-stitch-slice: global-place-slice
	$(call run_stage,scan_stitch,$(LAYOUT_INPUTS) flow/slice/scan_stitch.tcl flow/scan_outputs.tcl,global_place,$(SLICE_BUILD)/scan_stitch.odb,$(LAYOUT) flow/slice/scan_stitch.tcl)

detail-place-slice: scan-stitch-slice
	$(call run_stage,detail_place,$(LAYOUT_INPUTS) flow/slice/detail_place.tcl,scan_stitch,$(SLICE_BUILD)/detail_place.odb,$(LAYOUT) flow/slice/detail_place.tcl)

report-slice: detail-place-slice
	$(call run_stage,report,$(LAYOUT_INPUTS) flow/slice/report.tcl,detail_place,$(SLICE_BUILD)/reports/detail_place.summary.rpt,$(LAYOUT) flow/slice/report.tcl)
	@cat $(SLICE_BUILD)/reports/detail_place.summary.rpt

place-slice: report-slice
	@CHECK_STAGE=detail_place $(LAYOUT) flow/slice/check.tcl > $(SLICE_BUILD)/logs/check_detail_place.log 2>&1 \
	  || { tail -n 30 $(SLICE_BUILD)/logs/check_detail_place.log; exit 1; }
	@tail -n 1 $(SLICE_BUILD)/logs/check_detail_place.log

# clock tree to GDS
PYTHON_EXE ?= python3
SLICE_LEFS = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef $(PLATFORM_DIR)/lef/fakeram_256x64.lef \
  $(PLATFORM_DIR)/lef/fakeram7_64x256.lef
SLICE_GDS = $(PLATFORM_DIR)/gds/asap7sc7p5t_28_L_220121a.gds $(PLATFORM_DIR)/gds/asap7sc7p5t_28_SL_220121a.gds

.PHONY: cts-slice route-slice finish-slice gds-slice final-slice

cts-slice: detail-place-slice
	$(call run_stage,cts,$(LAYOUT_INPUTS) flow/slice/cts.tcl flow/slice/scan_order.tcl,detail_place,$(SLICE_BUILD)/cts.odb,$(LAYOUT) flow/slice/cts.tcl)

route-slice: cts-slice
	$(call run_stage,route,$(LAYOUT_INPUTS) flow/slice/route.tcl,cts,$(SLICE_BUILD)/route.odb,$(LAYOUT) flow/slice/route.tcl)

finish-slice: route-slice
	$(call run_stage,finish,$(LAYOUT_INPUTS) flow/slice/finish.tcl,route,$(SLICE_BUILD)/final.def,$(LAYOUT) flow/slice/finish.tcl)

gds-slice: finish-slice
	$(call run_stage,gds,scripts/merge_gds.py,finish,$(SLICE_BUILD)/final.gds,\
	  $(PYTHON_EXE) scripts/merge_gds.py --def $(SLICE_BUILD)/final.def --out $(SLICE_BUILD)/final.gds \
	  --tech $(PLATFORM_DIR)/KLayout/asap7.lyt --lef $(SLICE_LEFS) --gds $(SLICE_GDS))

final-slice: gds-slice
	@cat $(SLICE_BUILD)/reports/final.summary.rpt

# CI: synthesis to the stitched global placement, then the gate
ci-flow: scan-stitch-slice
	@CHECK_STAGE=scan_stitch $(LAYOUT) flow/slice/check.tcl > $(SLICE_BUILD)/logs/check_scan_stitch.log 2>&1 \
	  || { tail -n 30 $(SLICE_BUILD)/logs/check_scan_stitch.log; exit 1; }
	@tail -n 1 $(SLICE_BUILD)/logs/check_scan_stitch.log

clean-slice:
	rm -rf $(SLICE_BUILD)

# CI checks

include tools/equivalence.mk
include scripts/checks.mk
include flow/handoff.mk
include flow/eco.mk
include flow/eco1.mk
include flow/lp.mk
include flow/eco2.mk
include flow/eco2-bench.mk

CI_BUILD ?= build/ci
SLICE_CI_STAGE := scan_stitch

.PHONY: views-slice ci-equivalence ci-early-slice ci-early-top ci-bench-slice-b ci-bench-top-b ci-bench-top-eco1-a ci-bench-top-eco1-b ci-bench-slice-eco1-a ci-bench-slice-eco1-b ci-bench-slice-lp ci-bench-top-lp check-floorplan check-floorplan-selftest check-cases ci

# DEF and netlist of the last CI stage, which the flow keeps only as .odb
views-slice: scan-stitch-slice
	$(call run_stage,views,scripts/stage_views.tcl,$(SLICE_CI_STAGE),$(SLICE_BUILD)/$(SLICE_CI_STAGE).v,\
	  VIEW_STAGE=$(SLICE_CI_STAGE) $(LAYOUT) scripts/stage_views.tcl)

ci-equivalence: views-slice
	$(PROVE_SLICE) $(SLICE_BUILD)/$(SLICE_CI_STAGE).v $(SLICE_STAGES_DIR) $(CI_BUILD)/equivalence $(SLICE_RTL)

ci-early-slice: views-slice
	signoff run signoff/slice.toml --early $(SLICE_BUILD)/$(SLICE_CI_STAGE).def --out $(CI_BUILD)/early-slice

ci-early-top: synth-top
	signoff run signoff/top.toml --early $(TOP_BUILD)/synth/svr_top.v --out $(CI_BUILD)/early-top

check-floorplan: views-slice
	python3 scripts/check_floorplan.py $(SLICE_BUILD)/$(SLICE_CI_STAGE).def

check-floorplan-selftest: views-slice
	python3 tests/check_floorplan/run_cases.py $(SLICE_BUILD)/$(SLICE_CI_STAGE).def $(CI_BUILD)/floorplan-selftest

# stepping B's bench on the patched copy
ci-bench-slice-b:
	signoff run signoff/slice.toml -D stepping=b --only lock,design,bench --out $(CI_BUILD)/signoff-slice-b

ci-bench-top-b:
	signoff run signoff/top.toml -D stepping=b --only lock,design,bench --out $(CI_BUILD)/signoff-top-b

# the changed tops of ECO 1 on the patched copies
ci-bench-top-eco1-a:
	signoff run signoff/top-eco1.toml --only lock,design,bench --out $(CI_BUILD)/signoff-top-eco1-a

ci-bench-top-eco1-b:
	signoff run signoff/top-eco1.toml -D stepping=b --only lock,design,bench --out $(CI_BUILD)/signoff-top-eco1-b

# the changed slices of ECO 1, on slice 0 of the changed tops' bench
ci-bench-slice-eco1-a:
	signoff run signoff/slice-eco1.toml --only lock,design,bench --out $(CI_BUILD)/signoff-slice-eco1-a

ci-bench-slice-eco1-b:
	signoff run signoff/slice-eco1.toml -D stepping=b --only lock,design,bench --out $(CI_BUILD)/signoff-slice-eco1-b

# B's low-power build
ci-bench-slice-lp:
	signoff run signoff/slice-b-lp.toml --only lock,design,bench --out $(CI_BUILD)/signoff-slice-b-lp

ci-bench-top-lp:
	signoff run signoff/top-b-lp.toml --only lock,design,bench --out $(CI_BUILD)/signoff-top-b-lp

check-cases:
	rm -rf $(CI_BUILD)/cases
	python3 model/gen_cases.py --out $(CI_BUILD)/cases --quiet
	diff -r tests/cases $(CI_BUILD)/cases

# Steps joined by '+' share build folders and run in turn; the chains run
# side by side (CI_JOBS, 4 by default).
ci:
	scripts/ci.sh model+cases bench-slice bench-top bench-slice-b bench-top-b bench-top-eco1-a bench-top-eco1-b \
	  bench-slice-eco1-a bench-slice-eco1-b bench-slice-lp bench-top-lp short-batch+short-batch-selftest \
	  bench-slice-eco2-a bench-slice-eco2-b bench-slice-eco2-lp bench-top-eco2-a bench-top-eco2-b bench-top-eco2-lp \
	  long-batches+long-batches-selftest \
	  bench-random+bench-random-selftest \
	  vector-prefix+vector-prefix-selftest+issue-progress+issue-progress-selftest+slice-eco1-proofs+slice-eco1-proofs-selftest \
	  lp-proofs+lp-proofs-selftest coverage-slice coverage-top \
	  mutants-top mutants-slice flow+equivalence+early-slice+floorplan+floorplan-selftest+early-top

# pictures for the documents, drawn from the final DEF of each level (the top's
# as its floorplan of blocks and standard cells)
KIT_LEF = $(PLATFORM_DIR)/lef
PICTURE_LEFS = $(KIT_LEF)/asap7_tech_1x_201209.lef $(KIT_LEF)/asap7sc7p5t_28_L_1x_220121a.lef \
  $(KIT_LEF)/asap7sc7p5t_28_SL_1x_220121a.lef $(KIT_LEF)/fakeram_256x64.lef $(KIT_LEF)/fakeram7_64x256.lef
PICTURE_STAGE ?= final

.PHONY: pictures
pictures:
	LEFS="$(PICTURE_LEFS)" DEF=$(SLICE_BUILD)/$(PICTURE_STAGE).def IMAGE=doc/images/slice.png WIDTH=500 \
	  QT_QPA_PLATFORM=offscreen openroad -exit scripts/layout_image.tcl > $(SLICE_BUILD)/logs/picture.log 2>&1
	LEFS="$(PICTURE_LEFS) $(SLICE_ABSTRACT)/svr_slice.lef" DEF=$(TOP_BUILD)/$(PICTURE_STAGE).def IMAGE=doc/images/top.png WIDTH=900 FLOORPLAN=1 \
	  QT_QPA_PLATFORM=offscreen openroad -exit scripts/layout_image.tcl > $(TOP_BUILD)/logs/picture.log 2>&1

# whole sign-off of both levels of both steppings, of both steppings with
# ECO 1 and of B's low-power build, from the RTL, then the project's own
# checks on each; every part runs, and the target fails if any of them
# failed. The slices run two at a time, released first, since four side by
# side and a hand-off build were killed by the kernel for memory. The tops
# run one at a time, the changed ones last, since their level check reads
# the changed slices' runs. Then come the own checks, whose flat timing
# reads the tops' parasitics, and last A's builds against release 1.0's,
# B's against release 1.1's and ECO 1's against release 1.3's. Each run's
# output goes to build/signoff/NAME.log and is printed when its group ends.
# SIGNOFF_FLAGS adds options to every run (--release, --record).
SIGNOFF_FLAGS ?=
SIGNOFF_LOGS = build/signoff
define signoff_job
signoff run signoff/$(1).toml $(2) $(SIGNOFF_FLAGS) --out $(SIGNOFF_LOGS)/$(3) > $(SIGNOFF_LOGS)/$(3).log 2>&1
endef
# A's netlists, DEF and GDS against those that a clean clone of release 1.0
# built (runs/a-builds-release-1.0.sha256, written by sha256sum from that
# clone's build folder). B's targets and flow changes must leave them alone.
.PHONY: check-a-unchanged
check-a-unchanged: final-top
	@sha256sum --check --strict runs/a-builds-release-1.0.sha256 && echo "check-a-unchanged: A's builds equal release 1.0's"

# B's netlists, DEF and GDS against those of a clean clone of release 1.1
# (runs/b-builds-release-1.1.sha256, written the same way). A change to B's
# patches that moves them needs B relaid and signed off again.
.PHONY: check-b-unchanged
check-b-unchanged: final-top-b
	@sha256sum --check --strict runs/b-builds-release-1.1.sha256 && echo "check-b-unchanged: B's builds equal release 1.1's"

# ECO 1's slices and tops of both steppings against those of a clean clone of
# release 1.3 (runs/eco1-builds-release-1.3.sha256, written the same way).
.PHONY: check-eco1-unchanged
check-eco1-unchanged: final-top-eco1-a final-top-eco1-b
	@sha256sum --check --strict runs/eco1-builds-release-1.3.sha256 && echo "check-eco1-unchanged: ECO 1's builds equal release 1.3's"

# A whole run writes about 60 GB into build/ (40 GB for the ten
# configurations before ECO 2, and 21 GB for ECO 2's builds and six
# sign-offs). A first release run of 1.4 lost its last sign-off and every
# check after it when the disk filled, so the run does not start with less
# than SIGNOFF_DISK_GB free.
SIGNOFF_DISK_GB ?= 65
.PHONY: signoff-disk
signoff-disk:
	@mkdir -p build; free=$$(df -P -BG build/ | awk 'NR == 2 {sub("G", "", $$4); print $$4}'); \
	if [ -z "$$free" ] || [ $$free -lt $(SIGNOFF_DISK_GB) ]; then \
	  echo "signoff: $${free:-unknown} GB free under build/, at least $(SIGNOFF_DISK_GB) GB needed"; exit 1; fi; \
	echo "signoff: $$free GB free under build/"

# A top's sign-off holds up to 15.5 GB, and three side by side were killed
# by the kernel for memory (47 GB in the machine).
.PHONY: signoff
signoff: signoff-disk final-slice final-top final-top-b final-top-eco1-a final-top-eco1-b final-top-lp \
  final-top-eco2-a final-top-eco2-b final-top-eco2-lp
	@mkdir -p $(SIGNOFF_LOGS); status=0; \
	$(call signoff_job,slice,,slice-a) & a=$$!; \
	$(call signoff_job,slice,-D stepping=b,slice-b) & b=$$!; \
	wait $$a || status=1; wait $$b || status=1; \
	cat $(SIGNOFF_LOGS)/slice-a.log $(SIGNOFF_LOGS)/slice-b.log; \
	$(call signoff_job,slice-eco1,,slice-a-eco1) & a=$$!; \
	$(call signoff_job,slice-eco1,-D stepping=b,slice-b-eco1) & b=$$!; \
	wait $$a || status=1; wait $$b || status=1; \
	cat $(SIGNOFF_LOGS)/slice-a-eco1.log $(SIGNOFF_LOGS)/slice-b-eco1.log; \
	$(call signoff_job,slice-b-lp,,slice-b-lp) || status=1; cat $(SIGNOFF_LOGS)/slice-b-lp.log; \
	$(call signoff_job,top,,top-a) || status=1; cat $(SIGNOFF_LOGS)/top-a.log; \
	$(call signoff_job,top,-D stepping=b,top-b) || status=1; cat $(SIGNOFF_LOGS)/top-b.log; \
	$(call signoff_job,top-eco1,,top-a-eco1) || status=1; cat $(SIGNOFF_LOGS)/top-a-eco1.log; \
	$(call signoff_job,top-eco1,-D stepping=b,top-b-eco1) || status=1; cat $(SIGNOFF_LOGS)/top-b-eco1.log; \
	$(call signoff_job,top-b-lp,,top-b-lp) || status=1; cat $(SIGNOFF_LOGS)/top-b-lp.log; \
	$(call signoff_job,slice-eco2,,slice-a-eco2) & a=$$!; \
	$(call signoff_job,slice-eco2,-D stepping=b,slice-b-eco2) & b=$$!; \
	wait $$a || status=1; wait $$b || status=1; \
	cat $(SIGNOFF_LOGS)/slice-a-eco2.log $(SIGNOFF_LOGS)/slice-b-eco2.log; \
	$(call signoff_job,slice-b-lp-eco2,,slice-b-lp-eco2) || status=1; cat $(SIGNOFF_LOGS)/slice-b-lp-eco2.log; \
	$(call signoff_job,top-eco2,,top-a-eco2) || status=1; cat $(SIGNOFF_LOGS)/top-a-eco2.log; \
	$(call signoff_job,top-eco2,-D stepping=b,top-b-eco2) || status=1; cat $(SIGNOFF_LOGS)/top-b-eco2.log; \
	$(call signoff_job,top-b-lp-eco2,,top-b-lp-eco2) || status=1; cat $(SIGNOFF_LOGS)/top-b-lp-eco2.log; \
	$(MAKE) --no-print-directory own-checks > $(SIGNOFF_LOGS)/own-checks-a.log 2>&1 & a=$$!; \
	$(MAKE) --no-print-directory own-checks-b > $(SIGNOFF_LOGS)/own-checks-b.log 2>&1 & b=$$!; \
	wait $$a || status=1; wait $$b || status=1; \
	cat $(SIGNOFF_LOGS)/own-checks-a.log $(SIGNOFF_LOGS)/own-checks-b.log; \
	$(MAKE) --no-print-directory own-checks-eco1-a > $(SIGNOFF_LOGS)/own-checks-eco1-a.log 2>&1 & a=$$!; \
	$(MAKE) --no-print-directory own-checks-eco1-b > $(SIGNOFF_LOGS)/own-checks-eco1-b.log 2>&1 & b=$$!; \
	wait $$a || status=1; wait $$b || status=1; \
	cat $(SIGNOFF_LOGS)/own-checks-eco1-a.log $(SIGNOFF_LOGS)/own-checks-eco1-b.log; \
	$(MAKE) --no-print-directory own-checks-lp > $(SIGNOFF_LOGS)/own-checks-lp.log 2>&1 || status=1; \
	cat $(SIGNOFF_LOGS)/own-checks-lp.log; \
	$(MAKE) --no-print-directory own-checks-eco2-a > $(SIGNOFF_LOGS)/own-checks-eco2-a.log 2>&1 & a=$$!; \
	$(MAKE) --no-print-directory own-checks-eco2-b > $(SIGNOFF_LOGS)/own-checks-eco2-b.log 2>&1 & b=$$!; \
	wait $$a || status=1; wait $$b || status=1; \
	cat $(SIGNOFF_LOGS)/own-checks-eco2-a.log $(SIGNOFF_LOGS)/own-checks-eco2-b.log; \
	$(MAKE) --no-print-directory own-checks-eco2-lp > $(SIGNOFF_LOGS)/own-checks-eco2-lp.log 2>&1 || status=1; \
	cat $(SIGNOFF_LOGS)/own-checks-eco2-lp.log; \
	$(MAKE) --no-print-directory check-a-unchanged > $(SIGNOFF_LOGS)/a-unchanged.log 2>&1 || status=1; \
	cat $(SIGNOFF_LOGS)/a-unchanged.log; \
	$(MAKE) --no-print-directory check-b-unchanged > $(SIGNOFF_LOGS)/b-unchanged.log 2>&1 || status=1; \
	cat $(SIGNOFF_LOGS)/b-unchanged.log; \
	$(MAKE) --no-print-directory check-eco1-unchanged > $(SIGNOFF_LOGS)/eco1-unchanged.log 2>&1 || status=1; \
	cat $(SIGNOFF_LOGS)/eco1-unchanged.log; \
	exit $$status
include tests/formal/formal.mk
