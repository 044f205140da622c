# =============================================================================
# sdram_client.mk : SDRAM store client lint and unit testbench
# =============================================================================

SDRAM_CLIENT_DIR := $(BUILD)/sdram_client/unit
SDRAM_CLIENT_RTL := rtl/common/sync_bit.v rtl/common/reset_handshake.v rtl/common/async_fifo.v \
                    rtl/common/handshake.v rtl/sdram/sdram_client.v rtl/sdram/sdram_store.v \
                    rtl/sdram/sdram_pins.v
SDRAM_CLIENT_TB  := tb/unit/sdram_client/tb_sdram_client.v tb/unit/sdram_client/engine_model.v
SDRAM_CUT_DIR    := $(BUILD)/sdram_client/cut

.PHONY: sdram-client-unit sdram-client-lint sdram-client-cut
units: sdram-client-unit

sdram-client-lint:
	verilator --lint-only -Wall --top-module sdram_client rtl/sdram/sdram_client.v

$(SDRAM_CLIENT_DIR)/tb_sdram_client.vvp: $(SDRAM_CLIENT_RTL) $(SDRAM_CLIENT_TB)
	mkdir -p $(SDRAM_CLIENT_DIR)
	iverilog -g2005 -Wall -Wno-timescale -y tb/models -o $@ -s tb_sdram_client \
	    -P tb_sdram_client.LOG=\"$(SDRAM_CLIENT_DIR)/log.txt\" $(SDRAM_CLIENT_TB) $(SDRAM_CLIENT_RTL)

# The records cut by rst_proc run on the real job engine
$(SDRAM_CUT_DIR)/tb_sdram_client.vvp: $(SDRAM_CLIENT_RTL) $(SDRAM_CLIENT_TB) rtl/sdram/sdram_engine.v
	mkdir -p $(SDRAM_CUT_DIR)
	iverilog -g2005 -Wall -Wno-timescale -y tb/models -DREAL_ENGINE -o $@ -s tb_sdram_client \
	    -P tb_sdram_client.LOG=\"$(SDRAM_CUT_DIR)/log.txt\" $(SDRAM_CLIENT_TB) $(SDRAM_CLIENT_RTL) \
	    rtl/sdram/sdram_engine.v

# The log ends in PASS only when the sequence ran to its end without a miss.
define sdram_client_run
	rm -f $(1)/log.txt
	timeout 600 vvp -n $(1)/tb_sdram_client.vvp > $(1)/sim.out 2>&1 || true
	@tail -20 $(1)/sim.out
	@test -f $(1)/log.txt && tail -1 $(1)/log.txt | grep -qx PASS || \
	    { echo "$(2): FAILED"; exit 1; }
	@echo "$(2): passed"
endef

sdram-client-unit: sdram-client-lint $(SDRAM_CLIENT_DIR)/tb_sdram_client.vvp sdram-client-cut
	$(call sdram_client_run,$(SDRAM_CLIENT_DIR),sdram-client-unit)

sdram-client-cut: $(SDRAM_CUT_DIR)/tb_sdram_client.vvp
	$(call sdram_client_run,$(SDRAM_CUT_DIR),sdram-client-cut)
