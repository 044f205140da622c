# =============================================================================
# sdram_client.mk : SDRAM store client lint and unit testbench
# =============================================================================

SDRAM_CLIENT_DIR := $(BUILD)/sdram_client/unit
SDRAM_CLIENT_RTL := rtl/common/sync_bit.v rtl/common/reset_handshake.v rtl/common/async_fifo.v \
                    rtl/sdram/sdram_client.v rtl/sdram/sdram_store.v rtl/sdram/sdram_pins.v
SDRAM_CLIENT_TB  := tb/unit/sdram_client/tb_sdram_client.v tb/unit/sdram_client/engine_model.v

.PHONY: sdram-client-unit sdram-client-lint
units: sdram-client-unit

sdram-client-lint:
	verilator --lint-only -Wall --top-module sdram_client rtl/sdram/sdram_client.v

$(SDRAM_CLIENT_DIR)/tb_sdram_client.vvp: $(SDRAM_CLIENT_RTL) $(SDRAM_CLIENT_TB)
	mkdir -p $(SDRAM_CLIENT_DIR)
	iverilog -g2005 -Wall -Wno-timescale -y tb/models -o $@ -s tb_sdram_client \
	    -P tb_sdram_client.LOG=\"$(SDRAM_CLIENT_DIR)/log.txt\" $(SDRAM_CLIENT_TB) $(SDRAM_CLIENT_RTL)

# The log ends in PASS only when the sequence ran to its end without a miss.
sdram-client-unit: sdram-client-lint $(SDRAM_CLIENT_DIR)/tb_sdram_client.vvp
	rm -f $(SDRAM_CLIENT_DIR)/log.txt
	timeout 600 vvp -n $(SDRAM_CLIENT_DIR)/tb_sdram_client.vvp > $(SDRAM_CLIENT_DIR)/sim.out 2>&1 || true
	@tail -20 $(SDRAM_CLIENT_DIR)/sim.out
	@test -f $(SDRAM_CLIENT_DIR)/log.txt && tail -1 $(SDRAM_CLIENT_DIR)/log.txt | grep -qx PASS || \
	    { echo "sdram-client-unit: FAILED"; exit 1; }
	@echo "sdram-client-unit: passed"
