# =============================================================================
# Makefile : parmacety-mbs build, test and release targets
# =============================================================================

BUILD  ?= build
BEAMS  ?= 256
PYTHON ?= python3

.PHONY: test test-steps

# The steps are independent, so they run TEST_JOBS at a time, each with its
# output kept together
TEST_JOBS ?= 4

test:
	$(MAKE) --no-print-directory -j$(TEST_JOBS) --output-sync=target test-steps

test-steps: lint model-test mem-check units sim synth pack mutants

.PHONY: units
units: link-unit cond-unit eth-unit ethrx-unit core-unit sdram-unit

include $(sort $(wildcard mk/*.mk))
