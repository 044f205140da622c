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

# Runs as CAS latency and refresh interval. The short interval makes
# refreshes meet requests in every pipeline state.
SDRAM_CTRL_RUNS   := 2:780 3:780 3:37

# Each run must end in its PASS line
sdram-ctrl-unit: sdram-ctrl-lint $(SDRAM_CTRL_RTL) $(SDRAM_CTRL_COMMON) $(SDRAM_CTRL_TB)
	@status=0; for run in $(SDRAM_CTRL_RUNS); do \
	    cl=$${run%%:*}; interval=$${run##*:}; dir=$(SDRAM_CTRL_DIR)/cl$$cl-r$$interval; \
	    mkdir -p $$dir; \
	    $(SDRAM_CTRL_IVL) -P tb_sdram_bringup.CAS_LATENCY=$$cl -P tb_sdram_bringup.REFRESH_INTERVAL=$$interval \
	        -o $$dir/bench.vvp $(SDRAM_CTRL_COMMON) $(SDRAM_CTRL_RTL) $(SDRAM_CTRL_TB) || exit 1; \
	    vvp -n $$dir/bench.vvp > $$dir/bench.log 2>&1; \
	    grep -E "^tb: CL" $$dir/bench.log; \
	    grep -qx "PASS sdram bring-up CL $$cl" $$dir/bench.log || { tail -20 $$dir/bench.log; status=1; }; \
	done; exit $$status

# Every planted fault must make one of the CAS latency 3 runs fail
sdram-ctrl-faults: $(SDRAM_CTRL_FAULTS)
	@rm -rf $(SDRAM_CTRL_DIR)/faults; mkdir -p $(SDRAM_CTRL_DIR)/faults
	@names=$$($(PYTHON) tb/unit/sdram_ctrl/plant.py --faults $(SDRAM_CTRL_FAULTS) \
	        --work $(SDRAM_CTRL_DIR)/faults) || exit 1; \
	caught=0; missed=0; \
	for name in $$names; do \
	    dir=$(SDRAM_CTRL_DIR)/faults/$$name; result=MISSED; \
	    for interval in 37 780; do \
	        $(SDRAM_CTRL_IVL) -P tb_sdram_bringup.REFRESH_INTERVAL=$$interval -o $$dir/bench$$interval.vvp \
	            $(SDRAM_CTRL_COMMON) $$dir/sdram_controller.v $$dir/sdram_engine.v $$dir/sdram_pins.v \
	            $(SDRAM_CTRL_TB) > $$dir/build.log 2>&1 || { result="MISSED (bench does not build)"; break; }; \
	        timeout 600 vvp -n $$dir/bench$$interval.vvp > $$dir/bench$$interval.log 2>&1; \
	        if grep -q "^FAIL sdram bring-up" $$dir/bench$$interval.log; then result="caught (refresh every $$interval)"; break; fi; \
	    done; \
	    echo "fault $$name: $$result"; \
	    case "$$result" in caught*) caught=$$((caught + 1)) ;; *) missed=$$((missed + 1)) ;; esac; \
	done; \
	echo "$$caught caught, $$missed missed"; test $$missed -eq 0
