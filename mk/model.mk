# =============================================================================
# model.mk : bit-exact model tests and generated memory files
# =============================================================================

MODEL_ENV := PYTHONPATH=model OMP_NUM_THREADS=2 OPENBLAS_NUM_THREADS=2

.PHONY: model-test mem mem-check

model-test:
	$(MODEL_ENV) $(PYTHON) -m pytest -q -p no:cacheprovider model/tests

mem:
	$(MODEL_ENV) $(PYTHON) model/generate_mem.py --out rtl/mem

mem-check:
	rm -rf $(BUILD)/model/mem
	$(MODEL_ENV) $(PYTHON) model/generate_mem.py --out $(BUILD)/model/mem
	diff -r rtl/mem $(BUILD)/model/mem
