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

# issue window progress and pass time on ECO 1's changed slice, and the
# load writer's identity words in vector macro 0 on the released one; the
# self-test takes the released issue unit as a bad input. The steppings can
# run side by side (make -j2).
.PHONY: prove-issue-progress prove-issue-progress-a prove-issue-progress-b
.PHONY: prove-issue-progress-selftest prove-issue-progress-selftest-a prove-issue-progress-selftest-b

prove-issue-progress: prove-issue-progress-a prove-issue-progress-b

prove-issue-progress-a: sources-eco1-a
	python3 tests/formal/prove.py --rtl build/eco1/a/src/rtl --stepping a --work $(FORMAL_BUILD)/eco1/a --timeout $(FORMAL_TIMEOUT) issue_progress
	python3 tests/formal/prove.py --rtl rtl --stepping a --work $(FORMAL_BUILD)/a --timeout $(FORMAL_TIMEOUT) identity_words

prove-issue-progress-b: sources-b sources-eco1-b
	python3 tests/formal/prove.py --rtl build/eco1/b/src/rtl --stepping b --work $(FORMAL_BUILD)/eco1/b --timeout $(FORMAL_TIMEOUT) issue_progress
	python3 tests/formal/prove.py --rtl $(B_SOURCES)/rtl --stepping b --work $(FORMAL_BUILD)/b --timeout $(FORMAL_TIMEOUT) identity_words

prove-issue-progress-selftest: prove-issue-progress-selftest-a prove-issue-progress-selftest-b

prove-issue-progress-selftest-a: sources-eco1-a
	python3 tests/formal/prove.py --rtl build/eco1/a/src/rtl --released rtl --stepping a --work $(FORMAL_BUILD)/eco1/a --timeout $(FORMAL_TIMEOUT) --bad issue_progress
	python3 tests/formal/prove.py --rtl rtl --stepping a --work $(FORMAL_BUILD)/a --timeout $(FORMAL_TIMEOUT) --bad identity_words

prove-issue-progress-selftest-b: sources-b sources-eco1-b
	python3 tests/formal/prove.py --rtl build/eco1/b/src/rtl --released $(B_SOURCES)/rtl --stepping b --work $(FORMAL_BUILD)/eco1/b --timeout $(FORMAL_TIMEOUT) --bad issue_progress
	python3 tests/formal/prove.py --rtl $(B_SOURCES)/rtl --stepping b --work $(FORMAL_BUILD)/b --timeout $(FORMAL_TIMEOUT) --bad identity_words

# The other proofs that read svr_slice_issue.sv, on ECO 1's changed slice:
# the fetch flag survivor, the two whole-slice links of the sequencer
# survivors' proofs and the vector word shape. Every other proof reads only
# files that ECO 1 leaves as released.
SLICE_ECO1_PROOFS = issue_fetch slice_quiet slice_busy vector_prefix

.PHONY: prove-slice-eco1 prove-slice-eco1-a prove-slice-eco1-b
.PHONY: prove-slice-eco1-selftest prove-slice-eco1-selftest-a prove-slice-eco1-selftest-b

prove-slice-eco1: prove-slice-eco1-a prove-slice-eco1-b

prove-slice-eco1-a prove-slice-eco1-b: prove-slice-eco1-%: sources-eco1-%
	python3 tests/formal/prove.py --rtl build/eco1/$*/src/rtl --stepping $* --work $(FORMAL_BUILD)/eco1/$* --timeout $(FORMAL_TIMEOUT) $(SLICE_ECO1_PROOFS)

prove-slice-eco1-selftest: prove-slice-eco1-selftest-a prove-slice-eco1-selftest-b

prove-slice-eco1-selftest-a prove-slice-eco1-selftest-b: prove-slice-eco1-selftest-%: sources-eco1-%
	python3 tests/formal/prove.py --rtl build/eco1/$*/src/rtl --stepping $* --work $(FORMAL_BUILD)/eco1/$* --timeout $(FORMAL_TIMEOUT) --bad $(SLICE_ECO1_PROOFS)

# The revision 1 proofs on B-LP's sources. identity_words expects the
# repeated row bits there, and its self-test also runs B's expectation on
# them, which must fail. B's sources give issue_progress its released unit.
LP_PROOFS = vector_prefix identity_words issue_progress

.PHONY: prove-lp prove-lp-selftest

prove-lp: sources-lp
	python3 tests/formal/prove.py --rtl build/lp/src/rtl --stepping lp --work $(FORMAL_BUILD)/lp --timeout $(FORMAL_TIMEOUT) $(LP_PROOFS)

prove-lp-selftest: sources-b sources-lp
	python3 tests/formal/prove.py --rtl build/lp/src/rtl --released $(B_SOURCES)/rtl --stepping lp --work $(FORMAL_BUILD)/lp --timeout $(FORMAL_TIMEOUT) --bad $(LP_PROOFS)
