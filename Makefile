# Saraghrar-SWS
#
# make bench      the testbench on the RTL, every run
# make model      the Murphi models of the window protocol (outside CI)
# make tests      the project's own unit tests
# make place      synthesis through detailed placement, a database per stage
# make ci         what CI runs (the README's test command)
# make signoff    the flow to the final database, its own checks, hand-off views and the whole sign-off run

SHELL := /bin/bash
.DEFAULT_GOAL := place

include tb/bench.mk
include flow/flow.mk
include model/model.mk
include tests/dft.mk

SIGNOFF_THREADS ?= 8

.PHONY: tests ci signoff signoff-function clean

tests:
	bash tests/run_clocking.sh
	bash tests/run_bist_fault.sh

signoff-function:
	signoff run signoff/sws.toml -j $(SIGNOFF_THREADS) --only lock,design,bench,coverage,mutants --out build/signoff/function

ci:
	bash tools/ci.sh

signoff:
	SIGNOFF_THREADS=$(SIGNOFF_THREADS) bash tools/signoff.sh

clean:
	rm -rf build/*
