# =============================================================================
# sim.mk : top-level Verilator testbench build and case runs
# =============================================================================

SIM_DIR      := $(BUILD)/sim
SIM_VARIANTS ?= 128 256
SIM_CASES    ?= $(sort $(wildcard tests/cases/*.json))
SIM_RTL      ?= $(or $(RTL),$(sort $(wildcard rtl/*/*.v)))
SIM_HARNESS  := $(sort $(wildcard tb/top/*.cpp))
SIM_MODELS   := $(sort $(wildcard tb/models/*.v))
SIM_JOBS     ?= 2
SIM_SEED     ?= 1
SIM_XSEED    ?= 2
SIM_TRACE    ?= 0
SIM_OBJ      := obj$(if $(filter 1,$(SIM_TRACE)),-trace)
SIM_PYTHON   := PYTHONPATH=model $(PYTHON)

# Short PHY reset and ready times, so that the start-up table and the polls
# run within a case
SIM_PARAMS   := -GPHY_RESET_LOG2=10 -GPHY_READY_LOG2=10 -GMDIO_POLL_LOG2=16

# Verilator options shared by the design and the self-test builds
SIM_VERILATOR = verilator --cc --exe --build -j $(SIM_JOBS) -O3 \
	--pins-inout-enables --x-assign unique --x-initial unique \
	--timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
	-y tb/models +libext+.v \
	$(if $(filter 1,$(SIM_TRACE)),--trace) \
	-MAKEFLAGS "OPT_FAST=-O2 OPT_SLOW=-O1 OPT_GLOBAL=-O2"

.PHONY: sim sim-one sim-build sim-selftest sim-fail

# -----------------------------------------------------------------------------
# Design builds
# -----------------------------------------------------------------------------

$(SIM_DIR)/%/$(SIM_OBJ)/Vparmacety_top: $(SIM_RTL) $(SIM_HARNESS) tb/top/harness.h $(SIM_MODELS) \
		tb/top/probes.vlt
	@mkdir -p $(@D)
	$(SIM_VERILATOR) --top-module parmacety_top -GBEAMS=$* $(SIM_PARAMS) \
		-CFLAGS "-DTB_BEAMS=$*" --Mdir $(@D) \
		tb/top/probes.vlt $(SIM_RTL) $(SIM_HARNESS) > $(@D)/build.log 2>&1 \
		|| { tail -40 $(@D)/build.log; exit 1; }

sim-build: $(foreach beams,$(SIM_VARIANTS),$(SIM_DIR)/$(beams)/$(SIM_OBJ)/Vparmacety_top)

# -----------------------------------------------------------------------------
# Case runs
# -----------------------------------------------------------------------------

# One run: stimulus, testbench, unknown-state repeat with another seed, and
# the model check, which must end in its summary line
SIM_RUN = $(SIM_DIR)/$(BEAMS)/$(basename $(notdir $(CASE)))
SIM_BIN = $(SIM_DIR)/$(BEAMS)/$(SIM_OBJ)/Vparmacety_top

sim-one: $(SIM_DIR)/$(BEAMS)/$(SIM_OBJ)/Vparmacety_top
	$(if $(CASE),,$(error CASE=tests/cases/<name>.json is required))
	@mkdir -p $(SIM_RUN)
	$(SIM_PYTHON) -m parmacety.stimulus $(CASE) --beams $(BEAMS) --out $(SIM_RUN)
	$(SIM_BIN) --dir $(SIM_RUN) --seed $(SIM_SEED)
	$(SIM_BIN) --dir $(SIM_RUN) --seed $(SIM_XSEED) --x-reference $(SIM_RUN)/outputs.trace \
		> $(SIM_RUN)/xcheck.log 2>&1 || { tail -20 $(SIM_RUN)/xcheck.log; exit 1; }
	$(SIM_PYTHON) -m parmacety.check --beams $(BEAMS) --case $(CASE) --dir $(SIM_RUN) \
		> $(SIM_RUN)/check.log 2>&1; status=$$?; cat $(SIM_RUN)/check.log; \
		test $$status -eq 0 && grep -Eq '^[1-9][0-9]* passed, 0 failed$$' $(SIM_RUN)/check.log

# Each case runs in the variants its file lists, SIM_PARALLEL runs at a time,
# and a failing run never stops the others
SIM_PARALLEL ?= $(shell n=$$(nproc 2>/dev/null || echo 2); echo $$(( n > 3 ? n / 2 : 1 )))

sim: sim-selftest sim-build sim-fail
	@test -n "$(SIM_CASES)" || { echo "sim: no case in tests/cases"; exit 1; }
	@rm -f $(SIM_DIR)/runs.txt $(SIM_DIR)/results.txt; unreadable=0; \
	for file in $(SIM_CASES); do \
		variants=$$($(PYTHON) -c 'import json, sys; print(*json.load(open(sys.argv[1]))["variants"])' $$file) \
			|| { echo "sim: cannot read the variants of $$file"; unreadable=$$((unreadable + 1)); continue; }; \
		for beams in $$variants; do \
			case " $(SIM_VARIANTS) " in *" $$beams "*) echo "$$file $$beams" >> $(SIM_DIR)/runs.txt ;; esac; \
		done; \
	done; \
	test -s $(SIM_DIR)/runs.txt || { echo "sim: no run selected"; exit 1; }; \
	xargs -P $(SIM_PARALLEL) -L 1 sh -c ' \
		log=$(SIM_DIR)/$$1/$$(basename $$0 .json).log; \
		if $(MAKE) --no-print-directory sim-one CASE=$$0 BEAMS=$$1 > $$log 2>&1; then result=passed; \
		else result=FAILED; fi; \
		echo "sim: $$0 beams $$1 $$result, $$(sed -n "s/^tb: speed //p" $$log | head -1)"' \
		< $(SIM_DIR)/runs.txt | tee $(SIM_DIR)/results.txt; \
	runs=$$(wc -l < $(SIM_DIR)/runs.txt); \
	passed=$$(grep -c " passed, " $(SIM_DIR)/results.txt); \
	failed=$$((runs - passed + unreadable)); \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0 && test $$passed -gt 0

# -----------------------------------------------------------------------------
# Testbench self-test
# -----------------------------------------------------------------------------

# A loopback top with planted faults, so every check of the harness is seen
# to fail once
$(SIM_DIR)/selftest/$(SIM_OBJ)/Vparmacety_top: tb/top/selftest/selftest_top.v $(SIM_HARNESS) \
		tb/top/harness.h $(SIM_MODELS)
	@mkdir -p $(@D)
	$(SIM_VERILATOR) --top-module selftest_top --prefix Vparmacety_top \
		-CFLAGS "-DTB_BEAMS=256" --Mdir $(@D) \
		tb/top/selftest/selftest_top.v $(SIM_HARNESS) > $(@D)/build.log 2>&1 \
		|| { tail -40 $(@D)/build.log; exit 1; }

sim-selftest: $(SIM_DIR)/selftest/$(SIM_OBJ)/Vparmacety_top
	$(PYTHON) tb/top/selftest/run_selftest.py --binary $< --dir $(SIM_DIR)/selftest/case

# The SDRAM device model header is shared with the controller testbench
$(foreach build,128 256,$(SIM_DIR)/$(build)/$(SIM_OBJ)/Vparmacety_top) \
$(SIM_DIR)/selftest/$(SIM_OBJ)/Vparmacety_top: tb/top/sdram_device.h

# -----------------------------------------------------------------------------
# Cases that must fail
# -----------------------------------------------------------------------------

# A case of tests/cases/fail runs like any other and passes only when the
# model check completes and reports failures, so a broken link is seen to fail,
# or when the first-cycle monitor of the testbench reports a port
SIM_FAIL_CASES ?= $(sort $(wildcard tests/cases/fail/*.json))

sim-fail: sim-build
	@passed=0; failed=0; \
	for file in $(SIM_FAIL_CASES); do \
		name=$$(basename $$file .json); \
		log=$(SIM_DIR)/128/fail-$$name.log; \
		if $(MAKE) --no-print-directory sim-one CASE=$$file BEAMS=128 > $$log 2>&1; then \
			failed=$$((failed + 1)); result="FAILED, the check passed"; \
		elif grep -Eqs '^[0-9]+ passed, [1-9][0-9]* failed$$' $(SIM_DIR)/128/$$name/check.log; then \
			passed=$$((passed + 1)); result="passed, the check failed"; \
		elif grep -q '^ERROR: .* ports: ' $$log && grep -q '^tb: FAIL' $$log; then \
			passed=$$((passed + 1)); result="passed, the first-cycle monitor failed"; \
		else \
			failed=$$((failed + 1)); result="FAILED, no check summary"; \
		fi; \
		echo "sim-fail: $$file beams 128 $$result"; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0
