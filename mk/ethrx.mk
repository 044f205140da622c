# =============================================================================
# ethrx.mk : Ethernet receive and register access lint and testbench
# =============================================================================

ETHRX_DIR   := $(BUILD)/ethrx/unit
ETHRX_OWN   := rtl/common/sync_bit.v rtl/common/reset_handshake.v rtl/common/handshake.v \
               rtl/eth/block_memory.v rtl/eth/frame_ring.v rtl/eth/receive_parser.v \
               rtl/eth/eth_receive.v
ETHRX_RTL   := $(ETHRX_OWN) rtl/eth/register_access.v rtl/eth/packet_builder.v \
               rtl/eth/slot_memory.v rtl/eth/output_buffer.v rtl/eth/eth_transmit.v \
               rtl/eth/beam_output.v
ETHRX_TB    := tb/unit/ethrx/tb_ethrx.v
ETHRX_TOOL  := tb/unit/ethrx/ethrx_unit.py
ETHRX_CASES := $(basename $(notdir $(sort $(wildcard tests/cases/ethrx/*.json))))

.PHONY: ethrx-unit ethrx-lint

ethrx-lint:
	verilator --lint-only -Wall --top-module eth_receive $(ETHRX_OWN)
	verilator --lint-only -Wall --top-module register_access rtl/eth/register_access.v

$(ETHRX_DIR)/tb_ethrx.vvp: $(ETHRX_RTL) $(ETHRX_TB)
	mkdir -p $(ETHRX_DIR)
	iverilog -g2005 -Wall -Wno-timescale -o $@ $(ETHRX_RTL) $(ETHRX_TB)

$(ETHRX_DIR)/%.cap: tests/cases/ethrx/%.json $(ETHRX_DIR)/tb_ethrx.vvp $(ETHRX_TOOL)
	$(PYTHON) $(ETHRX_TOOL) stimulus $< $(ETHRX_DIR)/$*.stim
	timeout 600 vvp -n $(ETHRX_DIR)/tb_ethrx.vvp +stimulus=$(ETHRX_DIR)/$*.stim +capture=$@.part > $(ETHRX_DIR)/$*.log
	mv $@.part $@

# Every case is checked, then the checker must reject five damaged captures:
# a missing summary, an operation executed twice, a reply datum changed with
# its FCS made good again, an echo answer byte changed the same way, and a
# word of a host write record changed.
ethrx-unit: ethrx-lint $(ETHRX_CASES:%=$(ETHRX_DIR)/%.cap)
	@test -n "$(ETHRX_CASES)" || { echo "no cases in tests/cases/ethrx"; exit 1; }
	@passed=0; failed=0; \
	for case in $(ETHRX_CASES); do \
	    if $(PYTHON) $(ETHRX_TOOL) check tests/cases/ethrx/$$case.json $(ETHRX_DIR)/$$case.cap \
	        > $(ETHRX_DIR)/$$case.txt; \
	    then passed=$$((passed + 1)); echo "PASS $$case: $$(tail -1 $(ETHRX_DIR)/$$case.txt)"; \
	    else failed=$$((failed + 1)); grep FAIL $(ETHRX_DIR)/$$case.txt; fi; \
	done; \
	for kind in summary repeat reply answer; do \
	    $(PYTHON) $(ETHRX_TOOL) corrupt --kind $$kind $(ETHRX_DIR)/repeats.cap \
	        $(ETHRX_DIR)/damaged_$$kind.cap || exit 1; \
	    if $(PYTHON) $(ETHRX_TOOL) check tests/cases/ethrx/repeats.json \
	        $(ETHRX_DIR)/damaged_$$kind.cap > $(ETHRX_DIR)/damaged_$$kind.txt; \
	    then echo "FAIL checker accepts a damaged $$kind"; failed=$$((failed + 1)); \
	    else echo "PASS checker rejects a damaged $$kind"; passed=$$((passed + 1)); fi; \
	done; \
	$(PYTHON) $(ETHRX_TOOL) corrupt --kind record $(ETHRX_DIR)/hostwrite.cap \
	    $(ETHRX_DIR)/damaged_record.cap || exit 1; \
	if $(PYTHON) $(ETHRX_TOOL) check tests/cases/ethrx/hostwrite.json \
	    $(ETHRX_DIR)/damaged_record.cap > $(ETHRX_DIR)/damaged_record.txt; \
	then echo "FAIL checker accepts a damaged record"; failed=$$((failed + 1)); \
	else echo "PASS checker rejects a damaged record"; passed=$$((passed + 1)); fi; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0
