# =============================================================================
# flow.mk : lint, synthesis, pack, place and route, unit timing
# =============================================================================

FLOW       := $(BUILD)/flow
LPF        := constraints/parmacety.lpf
WAIVERS    := flow/lint_waivers.vlt
CELLS_BB   := $(shell yosys-config --datdir)/ecp5/cells_bb.v
RTL        := $(foreach area,common link cond ping eth sdram core top,$(wildcard rtl/$(area)/*.v)) $(EXTRA_RTL)
SHELL_RTL  := $(filter-out rtl/core/%,$(RTL))
MEM        := $(wildcard rtl/mem/*.hex)
NEXTPNR    := nextpnr-ecp5 --85k --package CABGA554 --speed 7
LUT_LIMITS := --lut-budget 46500 --lut-limit 50000

# Both variants unless BEAMS is given on the command line
VARIANTS   := $(if $(filter command line,$(origin BEAMS)),$(BEAMS),128 256)

.PHONY: lint pins synth pack pnr pnr-seeds shell-synth ooc

# -----------------------------------------------------------------------------
# Lint
# -----------------------------------------------------------------------------

lint:
	@for beams in $(VARIANTS); do \
	    echo "lint: parmacety_top BEAMS=$$beams"; \
	    verilator --lint-only -Wall --top-module parmacety_top -GBEAMS=$$beams \
	        $(WAIVERS) $(RTL) -v $(CELLS_BB) -y tb/models || exit 1; \
	done

# -----------------------------------------------------------------------------
# Pins
# -----------------------------------------------------------------------------

pins:
	$(PYTHON) tools/check_pins.py --lpf $(LPF) --document doc/pins.rst --self-test

# -----------------------------------------------------------------------------
# Synthesis
# -----------------------------------------------------------------------------

synth: $(foreach beams,$(VARIANTS),$(FLOW)/$(beams)/parmacety_top.json)

$(FLOW)/%/parmacety_top.json: $(RTL) $(MEM) flow/synth.ys flow/synth.sh
	sh flow/synth.sh $* $(FLOW)/$* $(RTL)
	@grep -E "^ +[0-9]+ +(LUT4|CCU2C|DP16KD|MULT18X18D|TRELLIS_FF|TRELLIS_DPR16X4)$$" $(FLOW)/$*/stat.txt

# The shell with the beam core as a black box
shell-synth: $(SHELL_RTL) flow/synth.ys
	mkdir -p $(FLOW)/shell
	yosys -q -l $(FLOW)/shell/synth.log -p " \
	    read_verilog -sv $(SHELL_RTL); \
	    read_verilog -sv -lib rtl/core/beam_core.v; \
	    script flow/synth.ys; \
	    tee -q -o $(FLOW)/shell/stat.txt stat; \
	    write_json $(FLOW)/shell/shell.json"
	@grep -E "^ +[0-9]+ +(LUT4|CCU2C|DP16KD|MULT18X18D|TRELLIS_FF|TRELLIS_DPR16X4|beam_core)$$" $(FLOW)/shell/stat.txt

# -----------------------------------------------------------------------------
# Pack
# -----------------------------------------------------------------------------

pack: pins $(foreach beams,$(VARIANTS),$(FLOW)/$(beams)/pack.log)

$(FLOW)/%/pack.log: $(FLOW)/%/parmacety_top.json $(LPF)
	$(NEXTPNR) --json $< --lpf $(LPF) --pack-only -q \
	    --report $(FLOW)/$*/pack_report.json --log $@.partial
	mv $@.partial $@
	$(PYTHON) tools/pnr_summary.py --pack-only $(LUT_LIMITS) $(FLOW)/$*/pack_report.json $@

# -----------------------------------------------------------------------------
# Place and route
# -----------------------------------------------------------------------------

SEED    ?= 1
SEEDS   ?= 1 2 3 4
PNR_DIR := $(FLOW)/$(BEAMS)/seed$(SEED)

# nextpnr exits non-zero on a missed clock but still writes its report, so its
# status is ignored and the summary decides. A run that fails in any other way
# leaves no report or configuration, and a later step fails.
pnr: pins $(FLOW)/$(BEAMS)/parmacety_top.json
	mkdir -p $(PNR_DIR)
	rm -f $(PNR_DIR)/pnr.log $(PNR_DIR)/report.json $(PNR_DIR)/parmacety.config $(PNR_DIR)/parmacety.bit $(PNR_DIR)/routed.sdf \
	    $(PNR_DIR)/routed.json $(PNR_DIR)/placement.png
	-$(NEXTPNR) --json $(FLOW)/$(BEAMS)/parmacety_top.json --lpf $(LPF) \
	    --placer static --seed $(SEED) -q \
	    --report $(PNR_DIR)/report.json --log $(PNR_DIR)/pnr.log \
	    --textcfg $(PNR_DIR)/parmacety.config --write $(PNR_DIR)/routed.json --sdf $(PNR_DIR)/routed.sdf
	$(PYTHON) tools/placement_png.py $(PNR_DIR)/routed.json $(PNR_DIR)/placement.png
	$(PYTHON) tools/pnr_summary.py $(LUT_LIMITS) $(PNR_DIR)/report.json $(PNR_DIR)/pnr.log \
	    > $(PNR_DIR)/summary.txt; status=$$?; cat $(PNR_DIR)/summary.txt; exit $$status
	ecppack --compress $(PNR_DIR)/parmacety.config $(PNR_DIR)/parmacety.bit

pnr-seeds:
	@status=0; for seed in $(SEEDS); do \
	    $(MAKE) --no-print-directory pnr BEAMS=$(BEAMS) SEED=$$seed || status=1; \
	done; exit $$status

# -----------------------------------------------------------------------------
# Out-of-context unit timing
# -----------------------------------------------------------------------------
# make ooc UNIT=<top> FILES="<files>" FREQ=<MHz> [PARAMS="NAME=VALUE ..."]
# TIMING_ALLOW_FAIL=1 keeps a failing exploration run going to its report.

OOC_DIR := $(FLOW)/ooc/$(UNIT)

ooc:
	@test -n "$(UNIT)" -a -n "$(FILES)" -a -n "$(FREQ)" || \
	    { echo "ooc: UNIT, FILES and FREQ are required"; exit 1; }
	mkdir -p $(OOC_DIR)
	yosys -q -l $(OOC_DIR)/synth.log -p " \
	    read_verilog -sv $(FILES); \
	    $(foreach param,$(PARAMS),chparam -set $(subst =, ,$(param)) $(UNIT);) \
	    synth_ecp5 -top $(UNIT) -nowidelut -json $(OOC_DIR)/$(UNIT).json"
	$(NEXTPNR) --json $(OOC_DIR)/$(UNIT).json --out-of-context --freq $(FREQ) \
	    --placer static --seed $(SEED) -q $(if $(TIMING_ALLOW_FAIL),--timing-allow-fail) \
	    --report $(OOC_DIR)/report.json --log $(OOC_DIR)/pnr.log
	$(PYTHON) tools/pnr_summary.py $(OOC_DIR)/report.json $(OOC_DIR)/pnr.log
