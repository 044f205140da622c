# =============================================================================
# Makefile : parmacety-mbs build, test and release targets
# =============================================================================

BUILD  ?= build
BEAMS  ?= 256
PYTHON ?= python3

.PHONY: test
test: lint model-test mem-check units sim synth pack mutants

.PHONY: units
units: link-unit cond-unit eth-unit ethrx-unit core-unit sdram-unit

include $(sort $(wildcard mk/*.mk))
