# =============================================================================
# mutants.mk : planted faults that the checks must catch
# =============================================================================

MUTANT_DIR       := $(BUILD)/mutants
MUTANT_RTL_CHECK := $(MAKE) --no-print-directory lint {unit} sim-one CASE=tests/cases/clean.json BEAMS=128
MUTANT_UNITS     := rtl/link=link-unit rtl/common=link-unit rtl/cond=cond-unit rtl/ping=cond-unit \
                    rtl/eth=eth-unit,ethrx-unit rtl/core=core-unit,bearing-unit \
                    rtl/sdram=sdram-unit,sdram-client-unit,sdram-ctrl-unit rtl/top=mdio-unit
MUTANT_LPF_CHECK := $(MAKE) --no-print-directory pins pack BEAMS=128
MUTANT_JOBS      ?= 4

.PHONY: mutants

# Rows are drawn once with `tools/mutate.py draw` and only ever added to
mutants:
	$(PYTHON) tools/mutate.py run --work $(MUTANT_DIR) --jobs $(MUTANT_JOBS) \
		--rtl-check "$(MUTANT_RTL_CHECK)" --lpf-check "$(MUTANT_LPF_CHECK)" \
		--unit $(MUTANT_UNITS)
