# =============================================================================
# eth.mk : beam output unit lint and testbench
# =============================================================================

ETH_DIR   := $(BUILD)/eth/unit
ETH_RTL   := rtl/common/sync_bit.v rtl/common/reset_handshake.v \
             rtl/eth/packet_builder.v rtl/eth/slot_memory.v rtl/eth/block_memory.v rtl/eth/output_buffer.v \
             rtl/eth/eth_transmit.v rtl/eth/beam_output.v
ETH_TB    := tb/unit/eth/tb_beam_output.v
ETH_TOOL  := tb/unit/eth/eth_unit.py
ETH_CASES := $(basename $(notdir $(sort $(wildcard tests/cases/eth/*.json))))

.PHONY: eth-unit eth-lint

eth-lint:
	verilator --lint-only -Wall --top-module beam_output $(ETH_RTL)

$(ETH_DIR)/tb_beam_output.vvp: $(ETH_RTL) $(ETH_TB)
	mkdir -p $(ETH_DIR)
	iverilog -g2005 -Wall -Wno-timescale -o $@ $(ETH_RTL) $(ETH_TB)

$(ETH_DIR)/%.cap: tests/cases/eth/%.json $(ETH_DIR)/tb_beam_output.vvp $(ETH_TOOL)
	$(PYTHON) $(ETH_TOOL) stimulus $< $(ETH_DIR)/$*.stim
	vvp -n $(ETH_DIR)/tb_beam_output.vvp +stimulus=$(ETH_DIR)/$*.stim +capture=$@.part > $(ETH_DIR)/$*.log
	mv $@.part $@

# Every case is checked, then the checker must reject four damaged captures:
# a record byte with the FCS made good again, a bad FCS, a missing summary and
# a readout payload byte with the FCS made good again.
eth-unit: eth-lint $(ETH_CASES:%=$(ETH_DIR)/%.cap)
	@test -n "$(ETH_CASES)" || { echo "no cases in tests/cases/eth"; exit 1; }
	@passed=0; failed=0; \
	for case in $(ETH_CASES); do \
	    if $(PYTHON) $(ETH_TOOL) check tests/cases/eth/$$case.json $(ETH_DIR)/$$case.stim $(ETH_DIR)/$$case.cap; \
	    then passed=$$((passed + 1)); else failed=$$((failed + 1)); fi; \
	done; \
	for kind in record fcs summary; do \
	    $(PYTHON) $(ETH_TOOL) corrupt --kind $$kind $(ETH_DIR)/beams256.cap $(ETH_DIR)/damaged_$$kind.cap || exit 1; \
	    if $(PYTHON) $(ETH_TOOL) check tests/cases/eth/beams256.json $(ETH_DIR)/beams256.stim \
	        $(ETH_DIR)/damaged_$$kind.cap > $(ETH_DIR)/damaged_$$kind.txt; \
	    then echo "FAIL checker accepts a damaged $$kind"; failed=$$((failed + 1)); \
	    else echo "PASS checker rejects a damaged $$kind"; passed=$$((passed + 1)); fi; \
	done; \
	$(PYTHON) $(ETH_TOOL) corrupt --kind readout $(ETH_DIR)/readout_format.cap $(ETH_DIR)/damaged_readout.cap || exit 1; \
	if $(PYTHON) $(ETH_TOOL) check tests/cases/eth/readout_format.json $(ETH_DIR)/readout_format.stim \
	    $(ETH_DIR)/damaged_readout.cap > $(ETH_DIR)/damaged_readout.txt; \
	then echo "FAIL checker accepts a damaged readout"; failed=$$((failed + 1)); \
	else echo "PASS checker rejects a damaged readout"; passed=$$((passed + 1)); fi; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0
