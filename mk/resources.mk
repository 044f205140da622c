# =============================================================================
# resources.mk : synthesized resources per unit against the estimates
# =============================================================================

RESOURCES_DIR      := $(BUILD)/unit_resources
RESOURCES_VARIANTS := $(if $(filter command line,$(origin BEAMS)),$(BEAMS),128 256)

.PHONY: unit-resources

# Every RTL area is read, so units built later (such as the SDRAM store)
# appear in the table once their files exist.
unit-resources:
	@mkdir -p $(RESOURCES_DIR); status=0; for beams in $(RESOURCES_VARIANTS); do \
	    $(PYTHON) tools/unit_resources.py --beams $$beams --out $(RESOURCES_DIR)/$$beams \
	        $(sort $(wildcard rtl/*/*.v)) > $(RESOURCES_DIR)/table_$$beams.txt || status=1; \
	    cat $(RESOURCES_DIR)/table_$$beams.txt; echo; \
	done; exit $$status
