# =============================================================================
# sdram_unit.mk : SDRAM device model self-test and controller testbench
# =============================================================================

SDRAM_UNIT_DIR    := $(BUILD)/sdram/unit
SDRAM_UNIT_RTL    ?= rtl/sdram/sdram_controller.v rtl/sdram/sdram_pins.v
SDRAM_UNIT_MODELS ?= tb/models
SDRAM_UNIT_TB     := tb/unit/sdram/sdram_unit_top.v tb/unit/sdram/sdram_unit.cpp
SDRAM_DEVICE      := tb/top/sdram_device.cpp tb/top/sdram_device.h
SDRAM_UNIT_SEED   ?= 1

.PHONY: sdram-unit sdram-device-selftest sdram-unit-2 sdram-unit-3 sdram-engine-unit

# -----------------------------------------------------------------------------
# Device model self-test
# -----------------------------------------------------------------------------
# Every illegal sequence must be rejected with its own message, and the legal
# ones must pass.

$(SDRAM_UNIT_DIR)/device_selftest: tb/unit/sdram/device_selftest.cpp $(SDRAM_DEVICE)
	@mkdir -p $(@D)
	$(CXX) -std=c++17 -O1 -Wall -Wextra -Itb/top -o $@ tb/unit/sdram/device_selftest.cpp \
		tb/top/sdram_device.cpp

sdram-device-selftest: $(SDRAM_UNIT_DIR)/device_selftest
	$< > $(SDRAM_UNIT_DIR)/device_selftest.log 2>&1; status=$$?; \
		grep -v '^PASS' $(SDRAM_UNIT_DIR)/device_selftest.log; \
		test $$status -eq 0 && grep -Eq '^[1-9][0-9]* passed, 0 failed$$' $(SDRAM_UNIT_DIR)/device_selftest.log

# -----------------------------------------------------------------------------
# Controller testbench, one build per CAS latency
# -----------------------------------------------------------------------------

$(SDRAM_UNIT_DIR)/cl%/Vsdram_unit_top: $(SDRAM_UNIT_RTL) $(SDRAM_UNIT_TB) $(SDRAM_DEVICE) tb/unit/sdram/bench_common.h
	@mkdir -p $(@D)
	verilator --cc --exe --build -j 2 -O3 --pins-inout-enables --x-assign unique \
		--x-initial unique -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
		-y $(SDRAM_UNIT_MODELS) +libext+.v --top-module sdram_unit_top \
		-GSDRAM_CAS_LATENCY=$* -CFLAGS "-std=c++17 -DCAS_LATENCY=$* -I$(abspath tb/top)" \
		--Mdir $(@D) $(SDRAM_UNIT_TB) $(SDRAM_UNIT_RTL) $(abspath tb/top/sdram_device.cpp) \
		> $(@D)/build.log 2>&1 || { tail -30 $(@D)/build.log; exit 1; }

sdram-unit-2 sdram-unit-3: sdram-unit-%: $(SDRAM_UNIT_DIR)/cl%/Vsdram_unit_top
	timeout 900 $< --seed $(SDRAM_UNIT_SEED) > $(SDRAM_UNIT_DIR)/cl$*/run.log 2>&1; status=$$?; \
		cat $(SDRAM_UNIT_DIR)/cl$*/run.log; \
		test $$status -eq 0 && grep -Eq '^[1-9][0-9]* passed, 0 failed$$' $(SDRAM_UNIT_DIR)/cl$*/run.log

# -----------------------------------------------------------------------------
# Job engine testbench
# -----------------------------------------------------------------------------
# The engine alone, with both crossing FIFOs and the controller port played
# by the bench

SDRAM_ENGINE_RTL ?= rtl/sdram/sdram_engine.v
SDRAM_ENGINE_TB  := tb/unit/sdram/sdram_engine_unit.cpp

$(SDRAM_UNIT_DIR)/engine/Vsdram_engine: $(SDRAM_ENGINE_RTL) $(SDRAM_ENGINE_TB) tb/unit/sdram/bench_common.h
	@mkdir -p $(@D)
	verilator --cc --exe --build -j 2 -O3 --x-assign unique --x-initial unique -Wno-fatal \
		-Wno-lint -Wno-style --top-module sdram_engine -CFLAGS "-std=c++17" \
		--Mdir $(@D) $(SDRAM_ENGINE_TB) $(SDRAM_ENGINE_RTL) > $(@D)/build.log 2>&1 \
		|| { tail -30 $(@D)/build.log; exit 1; }

sdram-engine-unit: $(SDRAM_UNIT_DIR)/engine/Vsdram_engine
	timeout 300 $< --seed $(SDRAM_UNIT_SEED) > $(SDRAM_UNIT_DIR)/engine/run.log 2>&1; status=$$?; \
		cat $(SDRAM_UNIT_DIR)/engine/run.log; \
		test $$status -eq 0 && grep -Eq '^[1-9][0-9]* passed, 0 failed$$' $(SDRAM_UNIT_DIR)/engine/run.log

sdram-unit: sdram-device-selftest sdram-unit-2 sdram-unit-3 sdram-engine-unit
	@echo "sdram-unit: device self-test, both CAS latencies and the job engine passed"

# -----------------------------------------------------------------------------
# Planted faults
# -----------------------------------------------------------------------------
# Each fault of tb/unit/sdram/faults.tsv (name, file, then a sed edit) is
# planted in a copy of the controller or the job engine, and the testbench of
# that unit must fail on it. Both testbenches must pass on the unchanged units
# first, or no fault is judged.

.PHONY: sdram-unit-faults

sdram-unit-faults: tb/unit/sdram/faults.tsv
	@for run in sdram-unit-3 sdram-engine-unit; do \
		$(MAKE) --no-print-directory $$run > $(SDRAM_UNIT_DIR)/$$run-unchanged.log 2>&1 < /dev/null || { \
			echo "sdram-unit-faults: $$run fails on the unchanged design, no fault judged"; \
			grep -m3 '^ERROR\|^FAIL' $(SDRAM_UNIT_DIR)/$$run-unchanged.log; exit 1; }; \
	done
	@caught=0; missed=0; \
	while IFS='	' read -r name file edit; do \
		case "$$name" in ''|'#'*) continue ;; esac; \
		dir=$(SDRAM_UNIT_DIR)/fault/$$name; mkdir -p $$dir; \
		sed "$$edit" $$file > $$dir/$$(basename $$file); \
		if cmp -s $$file $$dir/$$(basename $$file); then \
			echo "sdram-unit-faults: $$name not planted"; missed=$$((missed + 1)); continue; fi; \
		case "$$file" in \
			*sdram_engine.v) run="sdram-engine-unit SDRAM_ENGINE_RTL=$$dir/sdram_engine.v" ;; \
			*) run="sdram-unit-3 SDRAM_UNIT_RTL=\"$$dir/sdram_controller.v rtl/sdram/sdram_pins.v\"" ;; \
		esac; \
		if eval $(MAKE) --no-print-directory $$run SDRAM_UNIT_DIR=$$dir \
			> $$dir.log 2>&1 < /dev/null; then \
			echo "sdram-unit-faults: $$name MISSED"; missed=$$((missed + 1)); \
		else \
			echo "sdram-unit-faults: $$name caught, $$(grep -m1 '^ERROR' $$dir.log)"; \
			caught=$$((caught + 1)); \
		fi; \
	done < $<; \
	echo "$$caught caught, $$missed missed"; test $$missed -eq 0 && test $$caught -gt 0
