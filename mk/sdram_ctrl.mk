# =============================================================================
# sdram_ctrl.mk : SDRAM controller lint and bring-up bench
# =============================================================================

SDRAM_CTRL_DIR    := $(BUILD)/sdram_ctrl
SDRAM_CTRL_RTL    := rtl/sdram/sdram_controller.v rtl/sdram/sdram_engine.v rtl/sdram/sdram_pins.v
SDRAM_CTRL_COMMON := rtl/common/async_fifo.v rtl/common/reset_handshake.v rtl/common/sync_bit.v
SDRAM_CTRL_TB     := tb/unit/sdram_ctrl/tb_sdram_bringup.v tb/unit/sdram_ctrl/bringup_sdram.v
SDRAM_CTRL_FAULTS := tb/unit/sdram_ctrl/bench_faults.tsv
SDRAM_CTRL_IVL    := iverilog -g2012 -Wall -Wno-timescale -Wno-sensitivity-entire-array -y tb/models

.PHONY: sdram-ctrl-lint sdram-ctrl-unit sdram-ctrl-faults

# The I/O register cells are not in the Yosys black-box list, so their
# simulation models stand in for them.
sdram-ctrl-lint:
	@for top in sdram_controller sdram_engine sdram_pins; do \
	    echo "lint: $$top"; \
	    verilator --lint-only -Wall --top-module $$top -y tb/models $(SDRAM_CTRL_RTL) || exit 1; \
	done

$(SDRAM_CTRL_DIR)/cl%/bench.vvp: $(SDRAM_CTRL_RTL) $(SDRAM_CTRL_COMMON) $(SDRAM_CTRL_TB)
	mkdir -p $(@D)
	$(SDRAM_CTRL_IVL) -P tb_sdram_bringup.CAS_LATENCY=$* -o $@ $(SDRAM_CTRL_COMMON) $(SDRAM_CTRL_RTL) $(SDRAM_CTRL_TB)

# Each run must end in its PASS line
sdram-ctrl-unit: sdram-ctrl-lint $(SDRAM_CTRL_DIR)/cl2/bench.vvp $(SDRAM_CTRL_DIR)/cl3/bench.vvp
	@status=0; for cl in 2 3; do \
	    vvp -n $(SDRAM_CTRL_DIR)/cl$$cl/bench.vvp > $(SDRAM_CTRL_DIR)/cl$$cl/bench.log 2>&1; \
	    grep -E "^tb: CL" $(SDRAM_CTRL_DIR)/cl$$cl/bench.log; \
	    grep -qx "PASS sdram bring-up CL $$cl" $(SDRAM_CTRL_DIR)/cl$$cl/bench.log \
	        || { tail -20 $(SDRAM_CTRL_DIR)/cl$$cl/bench.log; status=1; }; \
	done; exit $$status

# Every planted fault must make the CL 3 bench fail
sdram-ctrl-faults: $(SDRAM_CTRL_FAULTS)
	@rm -rf $(SDRAM_CTRL_DIR)/faults; mkdir -p $(SDRAM_CTRL_DIR)/faults
	@names=$$($(PYTHON) tb/unit/sdram_ctrl/plant.py --faults $(SDRAM_CTRL_FAULTS) \
	        --work $(SDRAM_CTRL_DIR)/faults) || exit 1; \
	caught=0; missed=0; \
	for name in $$names; do \
	    dir=$(SDRAM_CTRL_DIR)/faults/$$name; \
	    $(SDRAM_CTRL_IVL) -o $$dir/bench.vvp $(SDRAM_CTRL_COMMON) $$dir/sdram_controller.v \
	        $$dir/sdram_engine.v $$dir/sdram_pins.v $(SDRAM_CTRL_TB) > $$dir/build.log 2>&1 \
	        || { echo "fault $$name: bench does not build"; missed=$$((missed + 1)); continue; }; \
	    timeout 600 vvp -n $$dir/bench.vvp > $$dir/bench.log 2>&1; \
	    if grep -q "^FAIL sdram bring-up" $$dir/bench.log; then \
	        echo "fault $$name: caught"; caught=$$((caught + 1)); \
	    else \
	        echo "fault $$name: MISSED"; missed=$$((missed + 1)); \
	    fi; \
	done; \
	echo "$$caught caught, $$missed missed"; test $$missed -eq 0
