# =============================================================================
# bearing.mk : bearing angle unit testbench
# =============================================================================

BEARING_DIR    := $(BUILD)/bearing/unit
BEARING_RTL    ?= rtl/core/bearing_angle.v
BEARING_DRIVER := tb/unit/bearing/bearing_unit.cpp
BEARING_CHECK  := tb/unit/bearing/bearing_unit.py
BEARING_MODEL  := model/parmacety/bearing.py
BEARING_SEED   ?= 1
BEARING_RANDOM ?= 1000000

.PHONY: bearing-unit bearing-unit-faults
units: bearing-unit

# -----------------------------------------------------------------------------
# Build and run
# -----------------------------------------------------------------------------

$(BEARING_DIR)/obj/Vbearing_angle: $(BEARING_RTL) $(BEARING_DRIVER)
	@mkdir -p $(@D)
	verilator --cc --exe --build -j 2 -O3 -Wno-fatal --x-assign fast --x-initial fast \
		--top-module bearing_angle -CFLAGS "-std=c++17 -O2" --Mdir $(@D) \
		$(BEARING_RTL) $(abspath $(BEARING_DRIVER)) > $(@D)/build.log 2>&1 \
		|| { tail -30 $(@D)/build.log; exit 1; }

# Every 12-bit scaled vector runs in CI, because the driver and the model
# together take well under a minute.
bearing-unit: $(BEARING_DIR)/obj/Vbearing_angle $(BEARING_CHECK) $(BEARING_MODEL)
	OMP_NUM_THREADS=1 timeout 600 $(PYTHON) $(BEARING_CHECK) --sim $< --dir $(BEARING_DIR) \
		--scaled --seed $(BEARING_SEED) --random $(BEARING_RANDOM) \
		> $(BEARING_DIR)/run.log 2>&1; status=$$?; cat $(BEARING_DIR)/run.log; \
		test $$status -eq 0 && grep -Eq '^[1-9][0-9]* passed, 0 failed$$' $(BEARING_DIR)/run.log

# -----------------------------------------------------------------------------
# Planted faults
# -----------------------------------------------------------------------------
# Each fault of tb/unit/bearing/faults.tsv (name, then a sed edit) is planted
# in a copy of the angle unit under build/, and the testbench must fail on it.

bearing-unit-faults: tb/unit/bearing/faults.tsv $(BEARING_RTL)
	@caught=0; missed=0; \
	while IFS='	' read -r name edit; do \
		case "$$name" in ''|'#'*) continue ;; esac; \
		mkdir -p $(BEARING_DIR)/fault/$$name; \
		sed "$$edit" $(BEARING_RTL) > $(BEARING_DIR)/fault/$$name/bearing_angle.v; \
		if cmp -s $(BEARING_RTL) $(BEARING_DIR)/fault/$$name/bearing_angle.v; then \
			echo "bearing-unit-faults: $$name not planted"; missed=$$((missed + 1)); continue; fi; \
		if $(MAKE) --no-print-directory bearing-unit BEARING_DIR=$(BEARING_DIR)/fault/$$name \
			BEARING_RTL=$(BEARING_DIR)/fault/$$name/bearing_angle.v \
			> $(BEARING_DIR)/fault/$$name.log 2>&1 < /dev/null; then \
			echo "bearing-unit-faults: $$name MISSED"; missed=$$((missed + 1)); \
		else \
			echo "bearing-unit-faults: $$name caught, $$(grep -m1 '^ERROR' $(BEARING_DIR)/fault/$$name.log)"; \
			caught=$$((caught + 1)); \
		fi; \
	done < $<; \
	echo "$$caught caught, $$missed missed"; test $$missed -eq 0 && test $$caught -gt 0
