# Proofs for the survivors of the mutant check, included by the Makefile

FORMAL_BUILD ?= build/formal
FORMAL_TIMEOUT ?= 300

.PHONY: prove-survivors prove-survivors-a prove-survivors-b prove-survivors-selftest

prove-survivors: prove-survivors-a prove-survivors-b

prove-survivors-a:
	python3 tests/formal/prove.py --rtl rtl --stepping a --work $(FORMAL_BUILD)/a --timeout $(FORMAL_TIMEOUT)

prove-survivors-b: sources-b
	python3 tests/formal/prove.py --rtl $(B_SOURCES)/rtl --stepping b --work $(FORMAL_BUILD)/b --timeout $(FORMAL_TIMEOUT)

# every proof on its bad input, which must fail
prove-survivors-selftest: sources-b
	python3 tests/formal/prove.py --rtl rtl --stepping a --work $(FORMAL_BUILD)/a --timeout $(FORMAL_TIMEOUT) --bad
	python3 tests/formal/prove.py --rtl $(B_SOURCES)/rtl --stepping b --work $(FORMAL_BUILD)/b --timeout $(FORMAL_TIMEOUT) --bad
