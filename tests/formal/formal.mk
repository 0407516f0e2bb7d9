# Proofs for the survivors of the mutant check, included by the Makefile

FORMAL_BUILD ?= build/formal
FORMAL_TIMEOUT ?= 300

.PHONY: prove-survivors prove-survivors-a prove-survivors-b prove-survivors-selftest
.PHONY: prove-load-errors-wrap prove-load-errors-wrap-selftest

prove-survivors: prove-survivors-a prove-survivors-b

prove-survivors-a:
	python3 tests/formal/prove.py --rtl rtl --stepping a --work $(FORMAL_BUILD)/a --timeout $(FORMAL_TIMEOUT)

prove-survivors-b: sources-b
	python3 tests/formal/prove.py --rtl $(B_SOURCES)/rtl --stepping b --work $(FORMAL_BUILD)/b --timeout $(FORMAL_TIMEOUT)

# every proof on its bad input, which must fail
prove-survivors-selftest: sources-b
	python3 tests/formal/prove.py --rtl rtl --stepping a --work $(FORMAL_BUILD)/a --timeout $(FORMAL_TIMEOUT) --bad
	python3 tests/formal/prove.py --rtl $(B_SOURCES)/rtl --stepping b --work $(FORMAL_BUILD)/b --timeout $(FORMAL_TIMEOUT) --bad

# ECO 1's load error count, from A's patched sources (B's copy of the unit is the same)
prove-load-errors-wrap: sources-eco1-a
	python3 tests/formal/prove.py --rtl build/eco1/a/src/rtl --stepping a --work $(FORMAL_BUILD)/eco1 --timeout $(FORMAL_TIMEOUT) load_errors_wrap

prove-load-errors-wrap-selftest: sources-eco1-a
	python3 tests/formal/prove.py --rtl build/eco1/a/src/rtl --stepping a --work $(FORMAL_BUILD)/eco1 --timeout $(FORMAL_TIMEOUT) --bad load_errors_wrap

# shape of the words written into the vector macros, whole slice of each stepping
.PHONY: prove-vector-prefix prove-vector-prefix-selftest

prove-vector-prefix: sources-b
	python3 tests/formal/prove.py --rtl rtl --stepping a --work $(FORMAL_BUILD)/a --timeout $(FORMAL_TIMEOUT) vector_prefix
	python3 tests/formal/prove.py --rtl $(B_SOURCES)/rtl --stepping b --work $(FORMAL_BUILD)/b --timeout $(FORMAL_TIMEOUT) vector_prefix

prove-vector-prefix-selftest: sources-b
	python3 tests/formal/prove.py --rtl rtl --stepping a --work $(FORMAL_BUILD)/a --timeout $(FORMAL_TIMEOUT) --bad vector_prefix
	python3 tests/formal/prove.py --rtl $(B_SOURCES)/rtl --stepping b --work $(FORMAL_BUILD)/b --timeout $(FORMAL_TIMEOUT) --bad vector_prefix

# issue window progress on arriving words without holes, and the load writer's
# identity words in vector macro 0, each stepping
.PHONY: prove-issue-progress prove-issue-progress-selftest

prove-issue-progress: sources-b
	python3 tests/formal/prove.py --rtl rtl --stepping a --work $(FORMAL_BUILD)/a --timeout $(FORMAL_TIMEOUT) issue_progress identity_words
	python3 tests/formal/prove.py --rtl $(B_SOURCES)/rtl --stepping b --work $(FORMAL_BUILD)/b --timeout $(FORMAL_TIMEOUT) issue_progress identity_words

prove-issue-progress-selftest: sources-b
	python3 tests/formal/prove.py --rtl rtl --stepping a --work $(FORMAL_BUILD)/a --timeout $(FORMAL_TIMEOUT) --bad issue_progress identity_words
	python3 tests/formal/prove.py --rtl $(B_SOURCES)/rtl --stepping b --work $(FORMAL_BUILD)/b --timeout $(FORMAL_TIMEOUT) --bad issue_progress identity_words
