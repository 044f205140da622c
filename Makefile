# =============================================================================
# Makefile : parmacety-mbs build, test and release targets
# =============================================================================

BUILD  ?= build
BEAMS  ?= 256
PYTHON ?= python3

.PHONY: test
test: lint model-test sim synth pack mutants

include $(sort $(wildcard mk/*.mk))
