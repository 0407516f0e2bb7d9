# Project checks beside the sign-off command, included by the Makefile after tools/tools.mk

CHECKS_BUILD ?= build/own_checks
CHECK_SLICE_STAGE ?= final
CHECK_TOP_STAGE ?= final
CHECK_THREADS ?= 4
CHECK_OPTIONS = --slice-stage $(CHECK_SLICE_STAGE) --top-stage $(CHECK_TOP_STAGE) --layout '$(LAYOUT)'
OWN_CHECKS = scan-slice scan-top xprop flat-timing size
OWN_CHECKS_B = scan-slice scan-top xprop flat-timing size
B_BUILD = build/b

.PHONY: $(addprefix check-,$(OWN_CHECKS)) $(addprefix check-,$(addsuffix -b,$(OWN_CHECKS_B))) own-checks own-checks-b \
  own-checks-selftest

check-scan-slice:
	python3 scripts/check_scan.py --level slice $(CHECK_OPTIONS) --simulate '$(SIMULATE)' --work $(CHECKS_BUILD)/scan-slice

check-scan-top:
	python3 scripts/check_scan.py --level top $(CHECK_OPTIONS) --simulate '$(SIMULATE)' --work $(CHECKS_BUILD)/scan-top

check-xprop:
	python3 scripts/check_xprop.py --simulate '$(SIMULATE)' --work $(CHECKS_BUILD)/xprop

check-flat-timing:
	python3 scripts/check_flat_timing.py $(CHECK_OPTIONS) --threads $(CHECK_THREADS) --work $(CHECKS_BUILD)/flat-timing

check-size:
	python3 scripts/check_size.py --stepping a $(CHECK_OPTIONS) --threads $(CHECK_THREADS) --work $(CHECKS_BUILD)/size

# stepping B, from build/b and B's sign-off runs
check-scan-slice-b:
	python3 scripts/check_scan.py --level slice --build $(B_BUILD) $(CHECK_OPTIONS) --simulate '$(SIMULATE)' \
	  --work $(CHECKS_BUILD)/scan-slice-b

check-scan-top-b:
	python3 scripts/check_scan.py --level top --build $(B_BUILD) $(CHECK_OPTIONS) --simulate '$(SIMULATE)' \
	  --work $(CHECKS_BUILD)/scan-top-b

check-xprop-b:
	python3 scripts/check_xprop.py --design designs/top-b.json --simulate '$(SIMULATE)' --work $(CHECKS_BUILD)/xprop-b

check-flat-timing-b:
	python3 scripts/check_flat_timing.py --stepping b --build $(B_BUILD) $(CHECK_OPTIONS) --threads $(CHECK_THREADS) \
	  --work $(CHECKS_BUILD)/flat-timing-b

check-size-b:
	python3 scripts/check_size.py --stepping b $(CHECK_OPTIONS) --threads $(CHECK_THREADS) --work $(CHECKS_BUILD)/size-b

# Every check runs, and the target fails if any of them did.
# $(call run_checks,NAME,TARGETS)
define run_checks
	@failed=; for check in $(2); do \
	  echo "== $$check"; start=$$(date +%s); \
	  $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $$check || failed="$$failed $$check"; \
	  echo "== $$check: $$(( $$(date +%s) - start )) s"; \
	done; \
	if [ -n "$$failed" ]; then echo "FAIL  $(1):$$failed"; exit 1; fi; \
	echo "PASS  $(1): $(words $(2)) checks"
endef

own-checks:
	$(call run_checks,own-checks,$(addprefix check-,$(OWN_CHECKS)))

own-checks-b:
	$(call run_checks,own-checks-b,$(addprefix check-,$(addsuffix -b,$(OWN_CHECKS_B))))

own-checks-selftest:
	python3 tests/own_checks/run_cases.py $(CHECK_OPTIONS) --simulate '$(SIMULATE)' --threads $(CHECK_THREADS) \
	  --work $(CHECKS_BUILD)/selftest

# ECO 1 slices and tops, through a folder of links that gives each check
# the layout of build/ and build/signoff it expects
# $(call eco1_view,STEPPING)
define eco1_view
	@mkdir -p build/eco1/$(1)/view/signoff
	@ln -sfn $(abspath build/eco1/$(1)/slice) build/eco1/$(1)/view/slice
	@ln -sfn $(abspath build/eco1/$(1)/top) build/eco1/$(1)/view/top
	@ln -sfn $(abspath build/signoff/slice-$(1)-eco1) build/eco1/$(1)/view/signoff/slice-$(1)
	@ln -sfn $(abspath build/signoff/top-$(1)-eco1) build/eco1/$(1)/view/signoff/top-$(1)
endef

.PHONY: own-checks-eco1-a own-checks-eco1-b $(foreach s,a b,check-scan-slice-eco1-$(s) check-scan-top-eco1-$(s) check-xprop-eco1-$(s) check-flat-timing-eco1-$(s))

check-scan-slice-eco1-a check-scan-slice-eco1-b: check-scan-slice-eco1-%:
	$(call eco1_view,$*)
	python3 scripts/check_scan.py --level slice --build build/eco1/$*/view $(CHECK_OPTIONS) --simulate '$(SIMULATE)' \
	  --work $(CHECKS_BUILD)/scan-slice-eco1-$*

check-scan-top-eco1-a check-scan-top-eco1-b: check-scan-top-eco1-%:
	$(call eco1_view,$*)
	python3 scripts/check_scan.py --level top --build build/eco1/$*/view $(CHECK_OPTIONS) --simulate '$(SIMULATE)' \
	  --work $(CHECKS_BUILD)/scan-top-eco1-$*

check-xprop-eco1-a check-xprop-eco1-b: check-xprop-eco1-%:
	python3 scripts/check_xprop.py --design designs/top-$*-eco1.json --simulate '$(SIMULATE)' --work $(CHECKS_BUILD)/xprop-eco1-$*

check-flat-timing-eco1-a check-flat-timing-eco1-b: check-flat-timing-eco1-%:
	$(call eco1_view,$*)
	python3 scripts/check_flat_timing.py --stepping $* --build build/eco1/$*/view --signoff build/eco1/$*/view/signoff \
	  $(CHECK_OPTIONS) --threads $(CHECK_THREADS) --work $(CHECKS_BUILD)/flat-timing-eco1-$*

own-checks-eco1-a:
	$(call run_checks,own-checks-eco1-a,check-scan-slice-eco1-a check-scan-top-eco1-a check-xprop-eco1-a check-flat-timing-eco1-a)

own-checks-eco1-b:
	$(call run_checks,own-checks-eco1-b,check-scan-slice-eco1-b check-scan-top-eco1-b check-xprop-eco1-b check-flat-timing-eco1-b)

# Short load batches on the RTL from random start contents. The changed tops
# must never stall, and the released ones must stall without the warm-up and
# not after it. Every issue window pass is held to its bound.
.PHONY: check-short-batch-a check-short-batch-b check-short-batch-eco1-a check-short-batch-eco1-b check-short-batch-selftest
SHORT_BATCH_SEEDS ?= 1-16
SHORT_BATCH_JOBS ?= 3
RANDOM_START_OPTIONS = --simulate '$(SIMULATE_RANDOM)' --random-start '$(RANDOM_START)' --seed-option '$(RANDOM_SEED)'
SHORT_BATCH_OPTIONS = $(RANDOM_START_OPTIONS) --seeds $(SHORT_BATCH_SEEDS) --jobs $(SHORT_BATCH_JOBS)

check-short-batch-eco1-a check-short-batch-eco1-b: check-short-batch-eco1-%: sources-eco1-%
	python3 scripts/check_short_batch.py --design designs/top-$*-eco1.json $(SHORT_BATCH_OPTIONS) \
	  --work $(CHECKS_BUILD)/short-batch-eco1-$*

# the released tops, at revision 0
check-short-batch-a:
	python3 scripts/check_short_batch.py --design designs/top-a.json --revision 0 $(SHORT_BATCH_OPTIONS) \
	  --work $(CHECKS_BUILD)/short-batch-a

check-short-batch-b: sources-b
	python3 scripts/check_short_batch.py --design designs/top-b.json --revision 0 $(SHORT_BATCH_OPTIONS) \
	  --work $(CHECKS_BUILD)/short-batch-b

# bad inputs: the changed tops on the released slice, a bound too tight and
# zero start contents
check-short-batch-selftest: sources-eco1-a sources-eco1-top-only-a sources-eco1-top-only-b
	python3 tests/random_start/run_cases.py --group short-batch $(SHORT_BATCH_OPTIONS) \
	  --work $(CHECKS_BUILD)/short-batch-selftest

# The main testbench's runs with malformed batches on the changed tops' RTL
# from random start contents, as sign-off's gate simulation starts them
.PHONY: check-bench-random-eco1-a check-bench-random-eco1-b check-bench-random-selftest
BENCH_RANDOM_SEEDS ?= 1-3
BENCH_RANDOM_JOBS ?= 4
BENCH_RANDOM_OPTIONS = $(RANDOM_START_OPTIONS) --seeds $(BENCH_RANDOM_SEEDS) --jobs $(BENCH_RANDOM_JOBS)

check-bench-random-eco1-a check-bench-random-eco1-b: check-bench-random-eco1-%: sources-eco1-%
	python3 scripts/check_bench_random.py --design designs/top-$*-eco1.json $(BENCH_RANDOM_OPTIONS) \
	  --work $(CHECKS_BUILD)/bench-random-eco1-$*

check-bench-random-selftest: sources-eco1-a sources-eco1-top-only-a sources-eco1-top-only-b
	python3 tests/random_start/run_cases.py --group bench-random $(BENCH_RANDOM_OPTIONS) \
	  --work $(CHECKS_BUILD)/bench-random-selftest

# Power of a sign-off run by kind and by unit (SIGNOFF_RUN = build/signoff/NAME).
# The slices' stated macro power is 8 x 1.5 + 2 x 2.5 mW.
SIGNOFF_RUN ?= build/signoff/slice-b-eco1
.PHONY: power-breakdown power-breakdown-selftest
power-breakdown:
	@case $(notdir $(SIGNOFF_RUN)) in \
	  slice-*) python3 scripts/power_breakdown.py $(SIGNOFF_RUN) --level slice --stated 17.0 ;; \
	  *) python3 scripts/power_breakdown.py $(SIGNOFF_RUN) --level top ;; \
	esac

# A run whose instance table lost rows, and a wrong stated power, must fail.
power-breakdown-selftest:
	@rm -rf build/power-selftest && mkdir -p build/power-selftest/power
	@cp -r $(SIGNOFF_RUN)/report.json $(SIGNOFF_RUN)/activity $(SIGNOFF_RUN)/layout build/power-selftest/
	@head -n 20000 $(SIGNOFF_RUN)/power/instances.tsv > build/power-selftest/power/instances.tsv
	@if python3 scripts/power_breakdown.py build/power-selftest --level slice --stated 17.0 > /dev/null 2>&1; then \
	  echo "FAIL  a truncated instance table passed"; exit 1; else echo "PASS  a truncated instance table fails"; fi
	@if python3 scripts/power_breakdown.py $(SIGNOFF_RUN) --level slice --stated 16.0 > /dev/null 2>&1; then \
	  echo "FAIL  a wrong stated power passed"; exit 1; else echo "PASS  a wrong stated power fails"; fi

# Low-power build of B, from build/lp and its sign-off runs
.PHONY: check-scan-slice-lp check-scan-top-lp check-xprop-lp check-flat-timing-lp check-size-lp own-checks-lp
check-scan-slice-lp:
	python3 scripts/check_scan.py --level slice --build build/lp $(CHECK_OPTIONS) --simulate '$(SIMULATE)' \
	  --work $(CHECKS_BUILD)/scan-slice-lp

check-scan-top-lp:
	python3 scripts/check_scan.py --level top --build build/lp $(CHECK_OPTIONS) --simulate '$(SIMULATE)' \
	  --work $(CHECKS_BUILD)/scan-top-lp

check-xprop-lp:
	python3 scripts/check_xprop.py --design designs/top-b-lp.json --simulate '$(SIMULATE)' --work $(CHECKS_BUILD)/xprop-lp

check-flat-timing-lp:
	@mkdir -p build/lp/view/signoff
	@ln -sfn $(abspath build/lp/slice) build/lp/view/slice
	@ln -sfn $(abspath build/lp/top) build/lp/view/top
	@ln -sfn $(abspath build/signoff/slice-b-lp) build/lp/view/signoff/slice-b
	@ln -sfn $(abspath build/signoff/top-b-lp) build/lp/view/signoff/top-b
	python3 scripts/check_flat_timing.py --stepping b --build build/lp/view --signoff build/lp/view/signoff \
	  $(CHECK_OPTIONS) --threads $(CHECK_THREADS) --work $(CHECKS_BUILD)/flat-timing-lp

check-size-lp:
	python3 scripts/check_size.py --stepping lp $(CHECK_OPTIONS) --threads $(CHECK_THREADS) --work $(CHECKS_BUILD)/size-lp

own-checks-lp:
	$(call run_checks,own-checks-lp,check-scan-slice-lp check-scan-top-lp check-xprop-lp check-flat-timing-lp check-size-lp \
	  check-memory-clocks-lp)

# B-LP's memory clocks against their enables, on the workload of its
# sign-off run; the self-test holds one bank's gate open in a copy.
.PHONY: check-memory-clocks-lp check-memory-clocks-lp-selftest
check-memory-clocks-lp:
	python3 scripts/check_memory_clocks.py build/signoff/slice-b-lp/activity/activity.tcl

check-memory-clocks-lp-selftest:
	@mkdir -p build/own_checks/memory-clocks
	@sed -E 's/^(set "::so::activity\(u_crossbar\.g_bank\\\[3\\\]\.u_ram\.u_macro\.clk\)") \{[^}]*\}/\1 {2.2497e+09 0.49942}/' \
	  build/signoff/slice-b-lp/activity/activity.tcl > build/own_checks/memory-clocks/open_gate.tcl
	@if cmp -s build/signoff/slice-b-lp/activity/activity.tcl build/own_checks/memory-clocks/open_gate.tcl; then \
	  echo "FAIL  the bad input was not made"; exit 1; fi
	@if python3 scripts/check_memory_clocks.py build/own_checks/memory-clocks/open_gate.tcl > /dev/null; then \
	  echo "FAIL  a gate held open passed"; exit 1; else echo "PASS  a gate held open fails"; fi

# ECO 2's builds, each from build/eco2 and its sign-off runs
ECO2_STEPPING = $(if $(filter lp,$(1)),b,$(1))
ECO2_RUN = $(if $(filter lp,$(1)),b-lp-eco2,$(1)-eco2)

# $(call eco2_view,BUILD)
define eco2_view
	@mkdir -p build/eco2/$(1)/view/signoff
	@ln -sfn $(abspath build/eco2/$(1)/slice) build/eco2/$(1)/view/slice
	@ln -sfn $(abspath build/eco2/$(1)/top) build/eco2/$(1)/view/top
	@ln -sfn $(abspath build/signoff/slice-$(call ECO2_RUN,$(1))) build/eco2/$(1)/view/signoff/slice-$(call ECO2_STEPPING,$(1))
	@ln -sfn $(abspath build/signoff/top-$(call ECO2_RUN,$(1))) build/eco2/$(1)/view/signoff/top-$(call ECO2_STEPPING,$(1))
endef

ECO2_BUILDS = a b lp
.PHONY: $(foreach b,$(ECO2_BUILDS),own-checks-eco2-$(b) check-scan-slice-eco2-$(b) check-scan-top-eco2-$(b) \
  check-xprop-eco2-$(b) check-flat-timing-eco2-$(b) check-size-eco2-$(b)) check-memory-clocks-eco2-lp

$(addprefix check-scan-slice-eco2-,$(ECO2_BUILDS)): check-scan-slice-eco2-%:
	$(call eco2_view,$*)
	python3 scripts/check_scan.py --level slice --build build/eco2/$*/view $(CHECK_OPTIONS) --simulate '$(SIMULATE)' \
	  --work $(CHECKS_BUILD)/scan-slice-eco2-$*

$(addprefix check-scan-top-eco2-,$(ECO2_BUILDS)): check-scan-top-eco2-%:
	$(call eco2_view,$*)
	python3 scripts/check_scan.py --level top --build build/eco2/$*/view $(CHECK_OPTIONS) --simulate '$(SIMULATE)' \
	  --work $(CHECKS_BUILD)/scan-top-eco2-$*

$(addprefix check-xprop-eco2-,$(ECO2_BUILDS)): check-xprop-eco2-%:
	python3 scripts/check_xprop.py --design designs/top-$(call ECO2_RUN,$*).json --simulate '$(SIMULATE)' \
	  --work $(CHECKS_BUILD)/xprop-eco2-$*

$(addprefix check-flat-timing-eco2-,$(ECO2_BUILDS)): check-flat-timing-eco2-%:
	$(call eco2_view,$*)
	python3 scripts/check_flat_timing.py --stepping $(call ECO2_STEPPING,$*) --build build/eco2/$*/view \
	  --signoff build/eco2/$*/view/signoff $(CHECK_OPTIONS) --threads $(CHECK_THREADS) --work $(CHECKS_BUILD)/flat-timing-eco2-$*

$(addprefix check-size-eco2-,$(ECO2_BUILDS)): check-size-eco2-%:
	python3 scripts/check_size.py --stepping $*-eco2 $(CHECK_OPTIONS) --threads $(CHECK_THREADS) --work $(CHECKS_BUILD)/size-eco2-$*

check-memory-clocks-eco2-lp:
	python3 scripts/check_memory_clocks.py build/signoff/slice-b-lp-eco2/activity/activity.tcl

own-checks-eco2-a own-checks-eco2-b: own-checks-eco2-%:
	$(call run_checks,own-checks-eco2-$*,check-scan-slice-eco2-$* check-scan-top-eco2-$* check-xprop-eco2-$* \
	  check-flat-timing-eco2-$* check-size-eco2-$*)

own-checks-eco2-lp:
	$(call run_checks,own-checks-eco2-lp,check-scan-slice-eco2-lp check-scan-top-eco2-lp check-xprop-eco2-lp \
	  check-flat-timing-eco2-lp check-size-eco2-lp check-memory-clocks-eco2-lp)
