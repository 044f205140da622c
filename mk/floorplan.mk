# =============================================================================
# floorplan.mk : shell and core netlists, regions and the locked shell
# =============================================================================

FLOORPLAN          := $(BUILD)/floorplan
REGIONS            := constraints/regions.txt
SHELL_LOCK         := constraints/shell_lock.tsv

# flow.mk is read after this file, so the sources are listed here
FLOORPLAN_SHELL    := $(foreach area,common link cond ping eth sdram top,$(wildcard rtl/$(area)/*.v))
FLOORPLAN_CORE     := $(wildcard rtl/common/*.v rtl/core/*.v)
FLOORPLAN_MEM      := $(wildcard rtl/mem/*.hex)
FLOORPLAN_VARIANTS := $(if $(filter command line,$(origin BEAMS)),$(BEAMS),128 256)
FLOORPLAN_TOOLS    := flow/pre_place.py tools/floorplan.py tools/shell_lock.py $(REGIONS)

.PHONY: floorplan-synth floorplan-check floorplan-pnr floorplan-pnr-seeds shell-lock

# -----------------------------------------------------------------------------
# Netlists
# -----------------------------------------------------------------------------
# The shell netlist is one file for both variants. Each variant joins it with
# its own core netlist without optimizing, so the shell cells keep their names.

floorplan-synth: $(foreach beams,$(FLOORPLAN_VARIANTS),$(FLOORPLAN)/$(beams)/parmacety_top.json)

.SECONDARY: $(foreach beams,128 256,$(FLOORPLAN)/$(beams)/core.json)

$(FLOORPLAN)/shell/shell.json: $(FLOORPLAN_SHELL) $(FLOORPLAN_MEM) flow/synth_shell.ys tools/ff_inputs.py
	mkdir -p $(@D)
	yosys -q -l $(@D)/synth.log -p " \
	    read_verilog -sv $(FLOORPLAN_SHELL); \
	    script flow/synth_shell.ys; \
	    tee -q -o $(@D)/stat.txt stat; \
	    select shell; \
	    write_json -selected $@.partial"
	$(PYTHON) tools/ff_inputs.py --top shell $@.partial
	mv $@.partial $@

$(FLOORPLAN)/%/core.json: $(FLOORPLAN_CORE) $(FLOORPLAN_MEM) flow/synth_core.ys
	mkdir -p $(@D)
	yosys -q -l $(@D)/core.log -p " \
	    read_verilog -sv $(FLOORPLAN_CORE); \
	    chparam -set BEAMS $* beam_core; \
	    script flow/synth_core.ys; \
	    tee -q -o $(@D)/core_stat.txt stat; \
	    select beam_core; \
	    write_json -selected $@.partial"
	mv $@.partial $@

$(FLOORPLAN)/%/parmacety_top.json: $(FLOORPLAN)/shell/shell.json $(FLOORPLAN)/%/core.json \
                                   rtl/top/parmacety_top.v flow/combine.ys
	yosys -q -l $(@D)/combine.log -p " \
	    read_verilog -lib -specify +/ecp5/cells_sim.v +/ecp5/cells_bb.v; \
	    read_json $(FLOORPLAN)/shell/shell.json; \
	    read_json $(FLOORPLAN)/$*/core.json; \
	    read_verilog -sv rtl/top/parmacety_top.v; \
	    script flow/combine.ys; \
	    select parmacety_top; \
	    write_json -selected $@.partial"
	mv $@.partial $@

# -----------------------------------------------------------------------------
# Lock check
# -----------------------------------------------------------------------------
# Packs each variant and stops before placement: every shell cell must be in
# the lock and its pad, PLL or clock buffer site must be the locked one.

floorplan-check: pins $(foreach beams,$(FLOORPLAN_VARIANTS),$(FLOORPLAN)/$(beams)/parmacety_top.json) \
                 $(FLOORPLAN_TOOLS) $(SHELL_LOCK)
	@for beams in $(FLOORPLAN_VARIANTS); do \
	    echo "floorplan-check: BEAMS=$$beams against $(SHELL_LOCK)"; \
	    FLOORPLAN_REGIONS=$(REGIONS) FLOORPLAN_LOCK=$(SHELL_LOCK) FLOORPLAN_CHECK=1 \
	    $(NEXTPNR) --json $(FLOORPLAN)/$$beams/parmacety_top.json --lpf $(LPF) \
	        --pre-place flow/pre_place.py -q --log $(FLOORPLAN)/$$beams/check.log || exit 1; \
	done
	$(if $(word 2,$(FLOORPLAN_VARIANTS)),$(PYTHON) tools/shell_lock.py compare \
	    $(foreach beams,$(FLOORPLAN_VARIANTS),$(FLOORPLAN)/$(beams)/parmacety_top.json))

# -----------------------------------------------------------------------------
# Place and route with the regions and the lock
# -----------------------------------------------------------------------------
# make floorplan-pnr BEAMS=<128|256> SEED=<n>. As in make pnr, the status of
# nextpnr is ignored and the summary decides, and a run that fails in any
# other way leaves no report and a later step fails.

FLOORPLAN_RUN := $(FLOORPLAN)/$(BEAMS)/seed$(SEED)

floorplan-pnr: pins $(FLOORPLAN)/$(BEAMS)/parmacety_top.json $(FLOORPLAN_TOOLS) $(SHELL_LOCK)
	mkdir -p $(FLOORPLAN_RUN)
	rm -f $(addprefix $(FLOORPLAN_RUN)/,pnr.log report.json capacity.json parmacety.config \
	    parmacety.bit routed.json routed.sdf placement.png summary.txt)
	-FLOORPLAN_REGIONS=$(REGIONS) FLOORPLAN_LOCK=$(SHELL_LOCK) FLOORPLAN_CAPACITY=$(FLOORPLAN_RUN)/capacity.json \
	$(NEXTPNR) --json $(FLOORPLAN)/$(BEAMS)/parmacety_top.json --lpf $(LPF) \
	    --pre-place flow/pre_place.py --placer static --seed $(SEED) -q \
	    --report $(FLOORPLAN_RUN)/report.json --log $(FLOORPLAN_RUN)/pnr.log \
	    --textcfg $(FLOORPLAN_RUN)/parmacety.config --write $(FLOORPLAN_RUN)/routed.json \
	    --sdf $(FLOORPLAN_RUN)/routed.sdf
	$(PYTHON) tools/placement_png.py $(FLOORPLAN_RUN)/routed.json $(FLOORPLAN_RUN)/placement.png
	$(PYTHON) tools/shell_lock.py check --regions $(REGIONS) --lock $(SHELL_LOCK) \
	    --capacity $(FLOORPLAN_RUN)/capacity.json $(FLOORPLAN_RUN)/routed.json
	$(PYTHON) tools/pnr_summary.py $(LUT_LIMITS) $(FLOORPLAN_RUN)/report.json $(FLOORPLAN_RUN)/pnr.log \
	    > $(FLOORPLAN_RUN)/summary.txt; status=$$?; cat $(FLOORPLAN_RUN)/summary.txt; exit $$status
	ecppack --compress $(FLOORPLAN_RUN)/parmacety.config $(FLOORPLAN_RUN)/parmacety.bit

floorplan-pnr-seeds:
	@status=0; for seed in $(SEEDS); do \
	    $(MAKE) --no-print-directory floorplan-pnr BEAMS=$(BEAMS) SEED=$$seed || status=1; \
	done; exit $$status

# -----------------------------------------------------------------------------
# Lock generation
# -----------------------------------------------------------------------------
# Places the 256-beam variant in the regions with the shell free, and locks
# the shell where it landed once every clock is met. Any change to the shell
# RTL or its synthesis needs a new lock. LOCK_SEED defaults to the seed of
# the committed lock.

LOCK_BEAMS := 256
LOCK_SEED  ?= 2
LOCK_RUN   := $(FLOORPLAN)/lock/seed$(LOCK_SEED)

shell-lock: pins $(FLOORPLAN)/$(LOCK_BEAMS)/parmacety_top.json $(FLOORPLAN_TOOLS)
	mkdir -p $(LOCK_RUN)
	rm -f $(addprefix $(LOCK_RUN)/,pnr.log report.json capacity.json routed.json placement.png summary.txt)
	-FLOORPLAN_REGIONS=$(REGIONS) FLOORPLAN_CAPACITY=$(LOCK_RUN)/capacity.json \
	$(NEXTPNR) --json $(FLOORPLAN)/$(LOCK_BEAMS)/parmacety_top.json --lpf $(LPF) \
	    --pre-place flow/pre_place.py --placer static --seed $(LOCK_SEED) -q \
	    --report $(LOCK_RUN)/report.json --log $(LOCK_RUN)/pnr.log --write $(LOCK_RUN)/routed.json
	$(PYTHON) tools/placement_png.py $(LOCK_RUN)/routed.json $(LOCK_RUN)/placement.png
	$(PYTHON) tools/shell_lock.py check --regions $(REGIONS) \
	    --capacity $(LOCK_RUN)/capacity.json $(LOCK_RUN)/routed.json
	$(PYTHON) tools/pnr_summary.py $(LUT_LIMITS) $(LOCK_RUN)/report.json $(LOCK_RUN)/pnr.log \
	    > $(LOCK_RUN)/summary.txt; status=$$?; cat $(LOCK_RUN)/summary.txt; exit $$status
	$(PYTHON) tools/shell_lock.py write --regions $(REGIONS) --command "make shell-lock" \
	    --source "BEAMS=$(LOCK_BEAMS), placer seed $(LOCK_SEED), shell free in its region" \
	    $(LOCK_RUN)/routed.json $(SHELL_LOCK)
