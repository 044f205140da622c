# =============================================================================
# core.mk : beam core unit testbench
# =============================================================================

CORE_RTL  := $(sort $(wildcard rtl/core/*.v))
CORE_UNIT := $(BUILD)/core/unit
CORE_SEED ?= 1

.PHONY: core-unit core-unit-128 core-unit-256
core-unit: core-unit-128 core-unit-256

core-unit-128 core-unit-256: core-unit-%: tb/unit/core/tb_beam_core.v tb/unit/core/core_reference.py $(CORE_RTL)
	mkdir -p $(CORE_UNIT)/$*
	$(PYTHON) tb/unit/core/core_reference.py generate --beams $* --seed $(CORE_SEED) --dir $(CORE_UNIT)/$*
	iverilog -g2005 -Wall -o $(CORE_UNIT)/$*/sim \
	    -P tb_beam_core.BEAMS=$* \
	    -P tb_beam_core.STIMULUS=\"$(CORE_UNIT)/$*/stimulus.txt\" \
	    -P tb_beam_core.LOG=\"$(CORE_UNIT)/$*/log.txt\" \
	    -P tb_beam_core.WEIGHTS_FILE=\"$(CORE_UNIT)/$*/weights.hex\" \
	    -P tb_beam_core.GAIN_FILE=\"$(CORE_UNIT)/$*/gain.hex\" \
	    -P tb_beam_core.ZONE_EDGES_FILE=\"$(CORE_UNIT)/$*/zone_edges.hex\" \
	    tb/unit/core/tb_beam_core.v $(CORE_RTL)
	rm -f $(CORE_UNIT)/$*/log.txt
	timeout 600 vvp -n $(CORE_UNIT)/$*/sim
	$(PYTHON) tb/unit/core/core_reference.py check --beams $* --dir $(CORE_UNIT)/$*
