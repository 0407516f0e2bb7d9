# ECO 2's bench case, long_batches: batches of more than 256 beats, scored
# from the rows that they sent. It runs from random start contents, as
# check-bench-random does, on the design run line that names it, and must
# pass on the mended copies (build/eco2) and fail on the unmended ones with
# the same bench (ECO 1's builds and B-LP with eco/eco2-bench.patch alone).

ECO2_BENCH_PATCH = eco/eco2-bench.patch

.PHONY: sources-eco2-bench-only-a sources-eco2-bench-only-b sources-eco2-bench-only-lp

sources-eco2-bench-only-a:
	$(call patched_sources,build/eco2-bench-only/a/src,$(ECO1_PATCHES) $(ECO2_BENCH_PATCH))

sources-eco2-bench-only-b:
	$(call patched_sources,build/eco2-bench-only/b/src,$(B_PATCHES) $(ECO1_PATCHES) $(ECO2_BENCH_PATCH))

sources-eco2-bench-only-lp:
	$(call patched_sources,build/eco2-bench-only/lp/src,$(LP_PATCHES) $(ECO2_BENCH_PATCH))

# the design of each build: top-a-eco2, top-b-eco2 and top-b-lp-eco2
LONG_BATCHES_SEEDS ?= 1-3
LONG_BATCHES_JOBS ?= 4
LONG_BATCHES_OPTIONS = $(RANDOM_START_OPTIONS) --case long_batches --seeds $(LONG_BATCHES_SEEDS) \
  --jobs $(LONG_BATCHES_JOBS)
long_batches_design = designs/top-$(if $(filter lp,$(1)),b-lp,$(1))-eco2.json

.PHONY: check-long-batches check-long-batches-a check-long-batches-b check-long-batches-lp check-long-batches-selftest

check-long-batches-a check-long-batches-b check-long-batches-lp: check-long-batches-%: sources-eco2-%
	python3 scripts/check_bench_random.py --design $(call long_batches_design,$*) $(LONG_BATCHES_OPTIONS) \
	  --work $(CHECKS_BUILD)/long-batches-$*

check-long-batches:
	$(call run_checks,check-long-batches,check-long-batches-a check-long-batches-b check-long-batches-lp)

# bad inputs: the three unmended builds with the same bench, each of which
# must fail on the long batch's rows
check-long-batches-selftest: sources-eco2-bench-only-a sources-eco2-bench-only-b sources-eco2-bench-only-lp
	python3 tests/random_start/run_cases.py --group long-batches $(RANDOM_START_OPTIONS) --seeds $(LONG_BATCHES_SEEDS) \
	  --jobs $(LONG_BATCHES_JOBS) --work $(CHECKS_BUILD)/long-batches-selftest
