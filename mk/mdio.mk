# =============================================================================
# mdio.mk : PHY management unit lint and bring-up testbench
# =============================================================================

MDIO_DIR := $(BUILD)/mdio/unit
MDIO_RTL ?= rtl/top/phy_management.v
MDIO_LIB := rtl/top/io_cells.v rtl/common/sync_bit.v rtl/common/reset_sync.v
MDIO_TB  := tb/unit/mdio/tb_phy_management.v tb/unit/mdio/mdio_responder.v

.PHONY: mdio-unit mdio-lint mdio-unit-faults
units: mdio-unit

mdio-lint:
	verilator --lint-only -Wall --top-module phy_management $(MDIO_RTL) rtl/common/sync_bit.v

# -----------------------------------------------------------------------------
# Build and run
# -----------------------------------------------------------------------------
# The bench reads the committed start-up table, so it runs from the top of
# the repository. The log ends in PASS only when the sequence ran to its end
# without an error.

$(MDIO_DIR)/sim.vvp: $(MDIO_RTL) $(MDIO_LIB) $(MDIO_TB) rtl/mem/phy_startup.hex
	@mkdir -p $(@D)
	iverilog -g2012 -Wall -Wno-timescale -y tb/models -o $@ -s tb_phy_management \
		-P tb_phy_management.LOG=\"$(MDIO_DIR)/log.txt\" $(MDIO_TB) $(MDIO_RTL) $(MDIO_LIB)

mdio-unit: mdio-lint $(MDIO_DIR)/sim.vvp
	rm -f $(MDIO_DIR)/log.txt
	timeout 300 vvp -n $(MDIO_DIR)/sim.vvp > $(MDIO_DIR)/sim.out 2>&1 || true
	@grep -E '^(ERROR|mdio:)' $(MDIO_DIR)/sim.out | head -20
	@test -f $(MDIO_DIR)/log.txt && tail -1 $(MDIO_DIR)/log.txt | grep -qx PASS || \
		{ echo "mdio-unit: FAILED"; exit 1; }
	@echo "mdio-unit: passed"

# -----------------------------------------------------------------------------
# Planted faults
# -----------------------------------------------------------------------------
# Each fault of tb/unit/mdio/faults.tsv (name, then a sed edit) is planted in
# a copy of the unit under build/, and the testbench must fail on it.

mdio-unit-faults: tb/unit/mdio/faults.tsv $(MDIO_RTL)
	@caught=0; missed=0; \
	while IFS='	' read -r name edit; do \
		case "$$name" in ''|'#'*) continue ;; esac; \
		mkdir -p $(MDIO_DIR)/fault/$$name; \
		sed "$$edit" $(MDIO_RTL) > $(MDIO_DIR)/fault/$$name/phy_management.v; \
		if cmp -s $(MDIO_RTL) $(MDIO_DIR)/fault/$$name/phy_management.v; then \
			echo "mdio-unit-faults: $$name not planted"; missed=$$((missed + 1)); continue; fi; \
		if $(MAKE) --no-print-directory mdio-unit MDIO_DIR=$(MDIO_DIR)/fault/$$name \
			MDIO_RTL=$(MDIO_DIR)/fault/$$name/phy_management.v \
			> $(MDIO_DIR)/fault/$$name.log 2>&1 < /dev/null; then \
			echo "mdio-unit-faults: $$name MISSED"; missed=$$((missed + 1)); \
		else \
			echo "mdio-unit-faults: $$name caught, $$(grep -m1 '^ERROR' $(MDIO_DIR)/fault/$$name.log)"; \
			caught=$$((caught + 1)); \
		fi; \
	done < $<; \
	echo "$$caught caught, $$missed missed"; test $$missed -eq 0 && test $$caught -gt 0
