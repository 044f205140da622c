# =============================================================================
# timing.mk : clock-crossing check of the routed runs
# =============================================================================

TIMING := $(BUILD)/timing

.PHONY: crossings

# Every run of build/flow/<BEAMS>/seed<SEED>/ and of the locked-shell runs in
# build/floorplan/<BEAMS>/seed<SEED>/ with a routed netlist and its SDF is
# checked, and the target fails when there is none.
crossings:
	@runs=0; status=0; \
	for flow in flow floorplan; do \
	for beams in 128 256; do \
	    for seed in $(SEEDS); do \
	        run=$(BUILD)/$$flow/$$beams/seed$$seed; \
	        test -f $$run/routed.json -a -f $$run/routed.sdf || continue; \
	        runs=$$((runs + 1)); \
	        mkdir -p $(TIMING)/$$flow/$$beams/seed$$seed; \
	        if $(PYTHON) tools/crossings.py --routed $$run/routed.json --sdf $$run/routed.sdf \
	                --report $$run/report.json --log $$run/pnr.log --pins --self-test \
	                > $(TIMING)/$$flow/$$beams/seed$$seed/crossings.txt; then \
	            result=passed; \
	        else \
	            result=FAILED; status=1; \
	        fi; \
	        echo "crossings: $$flow BEAMS=$$beams seed $$seed $$result," \
	            "$$(grep -h '^Crossings:' $(TIMING)/$$flow/$$beams/seed$$seed/crossings.txt || echo 'no summary')"; \
	    done; \
	done; \
	done; \
	if [ $$runs -eq 0 ]; then echo "crossings: no routed run with an SDF under $(FLOW) or $(FLOORPLAN)"; exit 1; fi; \
	exit $$status
