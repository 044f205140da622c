# =============================================================================
# cond.mk : conditioning and ping timing unit test
# =============================================================================

COND_BUILD := $(BUILD)/cond
COND_RTL   := rtl/cond/conditioning.v rtl/ping/ping_timing.v rtl/common/sync_bit.v
COND_TB    := tb/unit/cond/cond_tb.v
COND_CASE  := tb/unit/cond/cond_case.py
COND_TAPS  := rtl/mem/filter_taps.hex

COND_VERILATOR = verilator --binary --timing -j 2 -O2 -Wno-fatal -Wno-lint -Wno-style \
	--top-module cond_tb

.PHONY: cond-unit cond-lint cond-taps

cond-lint:
	verilator --lint-only -Wall rtl/cond/conditioning.v
	verilator --lint-only -Wall --top-module ping_timing rtl/ping/ping_timing.v rtl/common/sync_bit.v

# ---------------------------------------------------------------- cases
$(COND_BUILD)/design/frames.txt: $(COND_CASE)
	$(PYTHON) $(COND_CASE) generate $(COND_BUILD)/design --seed 1

$(COND_BUILD)/random/frames.txt: $(COND_CASE)
	$(PYTHON) $(COND_CASE) generate $(COND_BUILD)/random --seed 2 --taps $(COND_BUILD)/random/taps.hex

$(COND_BUILD)/short/frames.txt: $(COND_CASE)
	$(PYTHON) $(COND_CASE) generate $(COND_BUILD)/short --seed 3 --short

# ---------------------------------------------------------------- builds
$(COND_BUILD)/design/cond_tb: $(COND_RTL) $(COND_TB) $(COND_TAPS) $(COND_BUILD)/design/frames.txt
	$(COND_VERILATOR) -Mdir $(COND_BUILD)/design/obj -o ../cond_tb \
	    -GTAPS_FILE='"$(COND_TAPS)"' -GSTALL_SEED=1 $(COND_TB) $(COND_RTL)

$(COND_BUILD)/random/cond_tb: $(COND_RTL) $(COND_TB) $(COND_BUILD)/random/frames.txt
	$(COND_VERILATOR) -Mdir $(COND_BUILD)/random/obj -o ../cond_tb \
	    -GTAPS_FILE='"$(COND_BUILD)/random/taps.hex"' -GSTALL_SEED=7 $(COND_TB) $(COND_RTL)

# Four-state build for the short case, which catches unknown control outputs
$(COND_BUILD)/short/cond_tb.vvp: $(COND_RTL) $(COND_TB) $(COND_TAPS) $(COND_BUILD)/short/frames.txt
	iverilog -g2005 -Wall -Wno-timescale -o $@ -s cond_tb $(COND_TB) $(COND_RTL)

# ---------------------------------------------------------------- runs
# A run that stops early leaves no end marker in its log, which fails the check.
cond-unit: cond-taps $(COND_BUILD)/design/cond_tb $(COND_BUILD)/random/cond_tb $(COND_BUILD)/short/cond_tb.vvp
	rm -f $(COND_BUILD)/short/log.txt
	vvp -n $(COND_BUILD)/short/cond_tb.vvp +frames=$(COND_BUILD)/short/frames.txt \
	    +events=$(COND_BUILD)/short/events.txt +registers=$(COND_BUILD)/short/registers.txt \
	    +log=$(COND_BUILD)/short/log.txt > $(COND_BUILD)/short/sim.out
	$(PYTHON) $(COND_CASE) check $(COND_BUILD)/short $(COND_BUILD)/short/log.txt $(COND_TAPS)
	for run in design random; do \
	    rm -f $(COND_BUILD)/$$run/log.txt; \
	    $(COND_BUILD)/$$run/cond_tb +frames=$(COND_BUILD)/$$run/frames.txt \
	        +events=$(COND_BUILD)/$$run/events.txt +registers=$(COND_BUILD)/$$run/registers.txt \
	        +log=$(COND_BUILD)/$$run/log.txt > $(COND_BUILD)/$$run/sim.out || exit 1; \
	done
	$(PYTHON) $(COND_CASE) check $(COND_BUILD)/design $(COND_BUILD)/design/log.txt $(COND_TAPS)
	$(PYTHON) $(COND_CASE) check $(COND_BUILD)/random $(COND_BUILD)/random/log.txt $(COND_BUILD)/random/taps.hex

# ---------------------------------------------------------------- tap limit
# A table with a tap of -131072 must be refused where conditioning loads it.
cond-taps: rtl/cond/conditioning.v $(COND_TAPS)
	mkdir -p $(COND_BUILD)/bad_taps
	sed '5s/.*/20000/' $(COND_TAPS) > $(COND_BUILD)/bad_taps/taps.hex
	iverilog -g2005 -o $(COND_BUILD)/bad_taps/conditioning.vvp -s conditioning \
	    -P'conditioning.TAPS_FILE="$(COND_BUILD)/bad_taps/taps.hex"' rtl/cond/conditioning.v
	vvp -n $(COND_BUILD)/bad_taps/conditioning.vvp > $(COND_BUILD)/bad_taps/run.log
	grep -q "tap 3 is -131072" $(COND_BUILD)/bad_taps/run.log
	@echo "cond-taps: a tap of -131072 is refused at load"
