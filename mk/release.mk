# =============================================================================
# release.mk : release runs outside CI
# =============================================================================

RELEASE := $(BUILD)/release

.PHONY: release release-pnr release-crossings release-io-paths io-paths coverage fourstate \
	netlist-smoke long-drift rates FORCE

release: synth release-pnr release-crossings release-io-paths coverage fourstate fourstate-netlist \
	netlist-smoke long-drift sdram-long rates

# -----------------------------------------------------------------------------
# Place and route around the locked shell, four seeds per variant
# -----------------------------------------------------------------------------
# The committed shell lock must match the shell netlist (floorplan-check), and
# every variant and seed is then placed around it as its own job, so make -j8
# release runs the eight nextpnr processes at once. A job records the status
# of floorplan-pnr and never stops the others. A variant passes when the
# committed seed and at least one other seed meet every clock, keep the lock
# and pack.

COMMITTED_SEED := 1
RELEASE_PNR    := $(RELEASE)/pnr
RELEASE_SEEDS  := $(foreach beams,128 256,$(foreach seed,$(SEEDS),release-pnr-$(beams)-$(seed)))

.PHONY: $(RELEASE_SEEDS)

$(RELEASE_SEEDS): release-pnr-%: floorplan-check
	@mkdir -p $(RELEASE_PNR)
	@beams=$(word 1,$(subst -, ,$*)); seed=$(word 2,$(subst -, ,$*)); \
	$(MAKE) --no-print-directory floorplan-pnr BEAMS=$$beams SEED=$$seed > $(RELEASE_PNR)/$*.log 2>&1; \
	echo $$? > $(RELEASE_PNR)/$*.status; \
	echo "release-pnr: BEAMS=$$beams seed $$seed exit status $$(cat $(RELEASE_PNR)/$*.status)"

release-pnr: $(RELEASE_SEEDS)
	@status=0; for beams in 128 256; do \
		passed=""; \
		for seed in $(SEEDS); do \
			echo "== BEAMS=$$beams seed $$seed"; \
			cat $(FLOORPLAN)/$$beams/seed$$seed/summary.txt 2>/dev/null || echo "no summary"; \
			test "$$(cat $(RELEASE_PNR)/$$beams-$$seed.status 2>/dev/null)" = 0 \
				&& test -s $(FLOORPLAN)/$$beams/seed$$seed/parmacety.bit && passed="$$passed $$seed"; \
		done; \
		echo "release-pnr: BEAMS=$$beams passing seeds:$${passed:- none}"; \
		case " $$passed " in *" $(COMMITTED_SEED) "*) ;; *) status=1 ;; esac; \
		test $$(echo $$passed | wc -w) -ge 2 || status=1; \
	done; exit $$status

# The crossing check reads the routed runs, so it waits for every seed job,
# whatever their outcome.
release-crossings: | $(RELEASE_SEEDS)
	$(MAKE) --no-print-directory crossings

# -----------------------------------------------------------------------------
# Pin paths of the external interfaces
# -----------------------------------------------------------------------------
# tools/io_paths.py reports the routed pin paths of every interface of each
# run and then tabulates the worst of each over the runs. A missing run or
# report section, a pin of an interface without its path and a log that
# disagrees with the SDF all fail. IO_PATHS_RUNS can name other runs, for
# example the free runs of build/flow.

IO_PATHS      := $(RELEASE)/io-paths
IO_PATHS_RUNS ?= $(foreach beams,128 256,$(foreach seed,$(SEEDS),$(FLOORPLAN)/$(beams)/seed$(seed)))
IO_PATHS_NAME  = $(subst /,-,$(patsubst $(BUILD)/%,%,$(1)))

release-io-paths: | $(RELEASE_SEEDS)
	$(MAKE) --no-print-directory io-paths

io-paths: tools/io_paths.py tools/crossings.py $(LPF)
	@rm -rf $(IO_PATHS); mkdir -p $(IO_PATHS); status=0; \
	for run in $(IO_PATHS_RUNS); do \
		name=$$(echo $$run | sed 's|^$(BUILD)/||; s|/|-|g'); \
		$(PYTHON) tools/io_paths.py --routed $$run/routed.json --sdf $$run/routed.sdf \
			--report $$run/report.json --log $$run/pnr.log --lpf $(LPF) --self-test \
			--label $$name --json $(IO_PATHS)/$$name.json > $(IO_PATHS)/$$name.txt 2>&1 || status=1; \
		echo "io-paths: $$name: $$(tail -n 1 $(IO_PATHS)/$$name.txt)"; \
	done; \
	$(PYTHON) tools/io_paths.py --summary $(foreach run,$(IO_PATHS_RUNS),$(IO_PATHS)/$(call IO_PATHS_NAME,$(run)).json) \
		> $(IO_PATHS)/summary.txt; summary=$$?; cat $(IO_PATHS)/summary.txt; \
	test $$status -eq 0 -a $$summary -eq 0

# -----------------------------------------------------------------------------
# Release simulators
# -----------------------------------------------------------------------------
# Own builds of the top-level testbench, so a long run never meets a rebuild
# of the CI simulator.

# sim.mk is read after this file, so the prerequisites are listed here.

RELEASE_SIM     := $(RELEASE)/sim
RELEASE_HARNESS := $(sort $(wildcard tb/top/*.cpp)) tb/top/harness.h tb/top/probes.vlt
RELEASE_MODELS  := $(sort $(wildcard tb/models/*.v))

$(RELEASE_SIM)/%/obj/Vparmacety_top: $(RTL) $(MEM) $(RELEASE_HARNESS) $(RELEASE_MODELS)
	@mkdir -p $(@D)
	$(SIM_VERILATOR) --top-module parmacety_top -GBEAMS=$* $(SIM_PARAMS) \
		-CFLAGS "-DTB_BEAMS=$*" --Mdir $(@D) \
		tb/top/probes.vlt $(RTL) $(SIM_HARNESS) > $(@D)/build.log 2>&1 \
		|| { tail -40 $(@D)/build.log; exit 1; }

# -----------------------------------------------------------------------------
# Long drift runs
# -----------------------------------------------------------------------------
# Two seconds of frames with every oscillator moved, the link 100 ppm off the
# processing clock each way. The run
# must show no ping status packet, drop flag or packet gap, and every ping
# must match the model.

LONG_CASES  := $(sort $(wildcard tests/cases/long/*.json))
LONG_RUNS   := $(patsubst tests/cases/long/%.json,long-%,$(LONG_CASES))
LONG_FRAMES := 256000
LONG_PINGS  := 62
LONG_LIMIT  := 7200

.PHONY: $(LONG_RUNS)

long-drift: $(LONG_RUNS)
	@test -n "$(LONG_RUNS)" || { echo "long-drift: no case in tests/cases/long"; exit 1; }

$(LONG_RUNS): long-%: tests/cases/long/%.json $(RELEASE_SIM)/128/obj/Vparmacety_top
	@mkdir -p $(RELEASE)/long/$*
	rm -f $(RELEASE)/long/$*/*.log $(RELEASE)/long/$*/*.bin
	$(SIM_PYTHON) -m parmacety.stimulus $< --beams 128 --out $(RELEASE)/long/$*
	$(RELEASE_SIM)/128/obj/Vparmacety_top --dir $(RELEASE)/long/$* --seed $(SIM_SEED) \
		--timeout-s $(LONG_LIMIT) > $(RELEASE)/long/$*/tb.log 2>&1 \
		|| { tail -20 $(RELEASE)/long/$*/tb.log; exit 1; }
	@sed -n 's/^tb: //p' $(RELEASE)/long/$*/tb.log
	@awk '/^tb: front end sent/ { sent = $$5 } END { exit !(sent >= $(LONG_FRAMES)) }' \
		$(RELEASE)/long/$*/tb.log || { echo "long-$*: fewer than $(LONG_FRAMES) frames sent"; exit 1; }
	$(PYTHON) tools/release_drift.py --case $< --dir $(RELEASE)/long/$* --beams 128 \
		--pings $(LONG_PINGS) --log $(RELEASE)/long/$*/check.log

# -----------------------------------------------------------------------------
# Line coverage
# -----------------------------------------------------------------------------
# Every committed case runs in each of its variants on a build with line
# coverage, SIM_PARALLEL runs at a time. A run that fails its model check
# still adds its counts, but the target fails.

COVERAGE       := $(RELEASE)/coverage
COVERAGE_LIMIT := 90

$(COVERAGE)/%/obj/Vparmacety_top: $(RTL) $(MEM) $(RELEASE_HARNESS) $(RELEASE_MODELS) \
		tb/coverage/coverage_writer.v
	@mkdir -p $(@D)
	$(SIM_VERILATOR) --coverage-line --top-module parmacety_top -GBEAMS=$* $(SIM_PARAMS) \
		-CFLAGS "-DTB_BEAMS=$*" --Mdir $(@D) \
		tb/top/probes.vlt $(RTL) tb/coverage/coverage_writer.v $(SIM_HARNESS) > $(@D)/build.log 2>&1 \
		|| { tail -40 $(@D)/build.log; exit 1; }

coverage: $(COVERAGE)/128/obj/Vparmacety_top $(COVERAGE)/256/obj/Vparmacety_top
	$(PYTHON) tools/release_coverage.py --self-test
	@test -n "$(SIM_CASES)" || { echo "coverage: no case in tests/cases"; exit 1; }
	@rm -rf $(COVERAGE)/runs; mkdir -p $(COVERAGE)/runs; unreadable=0; \
	for file in $(SIM_CASES); do \
		variants=$$($(PYTHON) -c 'import json, sys; print(*json.load(open(sys.argv[1]))["variants"])' $$file) \
			|| { echo "coverage: cannot read the variants of $$file"; unreadable=$$((unreadable + 1)); continue; }; \
		for beams in $$variants; do echo "$$file $$beams"; done; \
	done > $(COVERAGE)/runs.txt; \
	xargs -P $(SIM_PARALLEL) -L 1 sh -c ' \
		run=$(COVERAGE)/runs/$$1-$$(basename $$0 .json); \
		$(SIM_PYTHON) -m parmacety.stimulus $$0 --beams $$1 --out $$run \
			&& $(COVERAGE)/$$1/obj/Vparmacety_top --dir $$run --seed $(SIM_SEED) \
				+verilator+coverage+file+$$run/coverage.dat > $$run/tb.log 2>&1 \
			&& $(SIM_PYTHON) -m parmacety.check --beams $$1 --case $$0 --dir $$run \
				> $$run/check.log 2>&1 \
			&& grep -Eq "^[1-9][0-9]* passed, 0 failed$$" $$run/check.log \
			&& result=passed || result=FAILED; \
		test -s $$run/coverage.dat || result="FAILED, no coverage file"; \
		echo "coverage: $$0 beams $$1 $$result"' < $(COVERAGE)/runs.txt | tee $(COVERAGE)/results.txt; \
	failed=$$(( $$(wc -l < $(COVERAGE)/runs.txt) - $$(grep -c " passed$$" $(COVERAGE)/results.txt) + unreadable )); \
	verilator_coverage --write $(COVERAGE)/merged.dat $(COVERAGE)/runs/*/coverage.dat \
		&& verilator_coverage --write-info $(COVERAGE)/merged.info $(COVERAGE)/merged.dat \
		&& $(PYTHON) tools/release_coverage.py --info $(COVERAGE)/merged.info \
			--limit $(COVERAGE_LIMIT) $(RTL) | tee $(COVERAGE)/summary.txt \
		&& grep -q '^coverage: PASS' $(COVERAGE)/summary.txt \
		&& test $$failed -eq 0

# -----------------------------------------------------------------------------
# Four-state run
# -----------------------------------------------------------------------------
# Icarus with the Verilog branch of the PLL model. The front end sends frames
# and one sync pulse late enough for a clean ping, so beam packets of both
# record types leave. The start-up training runs twice and the marker then
# waits for 64 good frames, so the first clean ping starts about 0.75 ms
# after reset. Three register requests arrive over RGMII receive: one as soon
# as status[0] rises, one that writes RESET bit 3, and one in the first RXC
# cycle after rst_eth_rx is released. The last two must be answered, and the
# first either answered or dropped whole. Each also reads SDRAM_LAST_WHOLE,
# which must be 0xFFFFFFFF, and LINK_TRAINING or SDRAM_STATUS, which must be
# known. The RTL takes an if on an unknown condition as false, so a register
# kept through a reset shows its unknowns only in the netlist run below.

FOURSTATE      := $(RELEASE)/fourstate
FOURSTATE_RUNS := $(addprefix fourstate-,128 256)
FOURSTATE_US   := 1300
FOURSTATE_SYNC := 1000

.PHONY: $(FOURSTATE_RUNS)

fourstate: $(FOURSTATE_RUNS)

$(FOURSTATE_RUNS): fourstate-%: tb/fourstate/fourstate_tb.v $(RTL) $(MEM) $(RELEASE_MODELS)
	@mkdir -p $(FOURSTATE)/$*
	iverilog -g2005 -Wall -Wno-timescale -o $(FOURSTATE)/$*/sim.vvp \
		-P fourstate_tb.BEAMS=$* -P fourstate_tb.CHECK_US=$(FOURSTATE_US) \
		-P fourstate_tb.SYNC_US=$(FOURSTATE_SYNC) -y tb/models -Y .v \
		tb/fourstate/fourstate_tb.v $(RTL) > $(FOURSTATE)/$*/build.log 2>&1 \
		|| { cat $(FOURSTATE)/$*/build.log; exit 1; }
	timeout 1800 vvp -n $(FOURSTATE)/$*/sim.vvp > $(FOURSTATE)/$*/sim.log 2>&1; \
		status=$$?; grep '^fourstate:' $(FOURSTATE)/$*/sim.log; \
		test $$status -eq 0 && grep -q '^fourstate: PASS' $(FOURSTATE)/$*/sim.log

# -----------------------------------------------------------------------------
# Four-state run on a generic netlist
# -----------------------------------------------------------------------------
# The four-state testbench also runs on a gate-level netlist from the generic
# Yosys flow. The RTL takes an if on an unknown condition as false, while the
# gates of the netlist carry the unknown on towards the pins. The flip-flops
# of the netlist take an unknown asynchronous reset as inactive, so the
# testbench also checks the inputs of the reset synchronizers. dffunmap turns
# clock enables and synchronous resets back into logic ahead of plain
# flip-flops, because the if of an enable flip-flop in the written netlist
# would hold the old value on an unknown enable. The hierarchy is kept, so the
# probes of the clock and reset block and of the receive parser resolve, and
# the testbench leaves out the BEAMS override. memory_map is not run, so the
# inferred RAMs (38 arrays and about 0.9 Mbit in the 128-beam variant) stay
# arrays and the netlist stays small enough for Icarus.
#
# write_verilog gives each flip-flop with an init value a reg initializer, as
# the device loads it at configuration, and the rule checks that every init
# attribute has one. With -noexpr the flip-flops would be instances of the
# simulation library cells, which drop the init values. A flip-flop or RAM
# without an init value starts unknown here and at 0 on the device.
#
# The run is 200 us from the release of the resets. That holds the three
# register requests, the last of which is answered about 108 us after
# power-up, and the sync pulse, but it ends before the first clean ping, so
# no beam packet is expected. It takes about 5 minutes for 128 beams and 8
# for 256. The 1,300 us of the RTL run (FOURSTATE_NETLIST_US=1300
# FOURSTATE_NETLIST_SYNC=1000 FOURSTATE_NETLIST_PACKETS=1) runs slower once
# the link trains. Runs stopped near 400 us put it at about 1.5 and 2.7 hours.
# FOURSTATE_NETLIST_RTL runs another copy of the source, such as an older
# release checked out elsewhere, and FOURSTATE_VERSION gives the VERSION that
# it reads.

FOURSTATE_NETLIST         ?= $(RELEASE)/fourstate-netlist
FOURSTATE_NETLIST_RTL     ?= $(RTL)
FOURSTATE_NETLIST_RUNS    := $(addprefix fourstate-netlist-,128 256)
FOURSTATE_NETLIST_US      ?= 200
FOURSTATE_NETLIST_SYNC    ?= 150
FOURSTATE_NETLIST_PACKETS ?= 0
FOURSTATE_NETLIST_LIMIT   ?= 5400
GENERIC_CELLS              = $(addprefix $(shell yosys-config --datdir)/,simcells.v simlib.v)

.PHONY: fourstate-netlist $(FOURSTATE_NETLIST_RUNS)
.PRECIOUS: $(FOURSTATE_NETLIST)/%/sources.txt $(FOURSTATE_NETLIST)/%/netlist.v

fourstate-netlist: $(FOURSTATE_NETLIST_RUNS)

# The list of sources is rewritten only when it changes, so a run on another
# copy rebuilds the netlist, whatever the age of its files.
$(FOURSTATE_NETLIST)/%/sources.txt: FORCE
	@mkdir -p $(@D)
	@echo $(abspath $(FOURSTATE_NETLIST_RTL)) | tr ' ' '\n' > $@.new
	@cmp -s $@.new $@ && rm $@.new || mv $@.new $@

$(FOURSTATE_NETLIST)/%/netlist.v: $(FOURSTATE_NETLIST)/%/sources.txt $(FOURSTATE_NETLIST_RTL) $(MEM) mk/release.mk
	yosys -q -l $(@D)/synth.log -p " \
		read_verilog -lib -specify +/ecp5/cells_sim.v +/ecp5/cells_bb.v; \
		read_verilog -sv $(FOURSTATE_NETLIST_RTL); \
		chparam -set BEAMS $* parmacety_top; \
		synth -top parmacety_top -run :fine; \
		opt -fast -full; \
		opt -full; \
		techmap; \
		opt -fast; \
		abc; \
		opt -fast; \
		dffunmap; \
		hierarchy -check; \
		check -assert; \
		tee -q -o $(@D)/cells.txt stat; \
		tee -q -o $(@D)/init.txt select -count a:init; \
		write_verilog -noattr $@.partial"
	@inits=$$(sed -n 's/^\([0-9][0-9]*\) objects\.$$/\1/p' $(@D)/init.txt); \
	regs=$$(grep -cE '^ +reg .* = ' $@.partial); \
	echo "fourstate-netlist: BEAMS=$* $${inits:-no count of} init attributes, $$regs reg initializers"; \
	test -n "$$inits" && test "$$inits" -eq "$$regs"
	mv $@.partial $@

# The run settings are not prerequisites, so the testbench is compiled at
# every run.
$(FOURSTATE_NETLIST_RUNS): fourstate-netlist-%: $(FOURSTATE_NETLIST)/%/netlist.v tb/fourstate/fourstate_tb.v \
		tb/netlist/DP16KD.v $(RELEASE_MODELS)
	@for file in $(GENERIC_CELLS); do test -f $$file || { echo "fourstate-netlist: $$file missing"; exit 1; }; done
	iverilog -g2005 -Wall -Wno-timescale -DNETLIST -o $(FOURSTATE_NETLIST)/$*/sim.vvp \
		-P fourstate_tb.BEAMS=$* -P fourstate_tb.CHECK_US=$(FOURSTATE_NETLIST_US) \
		-P fourstate_tb.SYNC_US=$(FOURSTATE_NETLIST_SYNC) \
		-P fourstate_tb.EXPECT_PACKETS=$(FOURSTATE_NETLIST_PACKETS) \
		$(if $(FOURSTATE_VERSION),-P "fourstate_tb.VERSION=$(FOURSTATE_VERSION)") \
		-y tb/models -Y .v $(addprefix -l ,$(GENERIC_CELLS)) \
		tb/fourstate/fourstate_tb.v $< tb/netlist/DP16KD.v > $(FOURSTATE_NETLIST)/$*/build.log 2>&1 \
		|| { cat $(FOURSTATE_NETLIST)/$*/build.log; exit 1; }
	@start=$$(date +%s); timeout $(FOURSTATE_NETLIST_LIMIT) vvp -n $(FOURSTATE_NETLIST)/$*/sim.vvp \
		> $(FOURSTATE_NETLIST)/$*/sim.log 2>&1; \
		status=$$?; grep '^fourstate:' $(FOURSTATE_NETLIST)/$*/sim.log; \
		echo "fourstate-netlist: BEAMS=$* $$(( $$(date +%s) - start )) s wall time, vvp exit status $$status"; \
		test $$status -eq 0 && grep -q '^fourstate: PASS' $(FOURSTATE_NETLIST)/$*/sim.log

# -----------------------------------------------------------------------------
# Netlist smoke test
# -----------------------------------------------------------------------------
# The synthesized netlist of each variant runs in the top-level testbench on
# the shortest clean case. LUT, carry, flip-flop and distributed RAM cells
# come from the Yosys library where it is installed. Its DP16KD is a black box
# and it has no MULT18X18D, so both come from tb/netlist, and the cell check
# first compares them with the RTL that Yosys maps onto them. The library
# files are read directly, without cells_sim.v, whose DP16KD black box would
# clash. The bidirectional pad cells of the SDRAM data pins go back to BB, whose
# model in tb/models resolves the tristate in a way Verilator accepts at a
# top-level inout.

NETLIST          := $(RELEASE)/netlist
NETLIST_CASE     := tests/cases/clean.json
NETLIST_VARIANTS ?= 128 256
NETLIST_RUNS     := $(addprefix netlist-smoke-,$(NETLIST_VARIANTS))
YOSYS_CELLS       = $(shell yosys-config --datdir)/ecp5
CELL_LIBRARY      = $(YOSYS_CELLS)/common_sim.vh $(YOSYS_CELLS)/ccu2c_sim.vh
CELL_MODELS      := tb/netlist/DP16KD.v tb/netlist/MULT18X18D.v

.PHONY: netlist-cells $(NETLIST_RUNS)
.PRECIOUS: $(NETLIST)/%/netlist.v

netlist-smoke: netlist-cells $(NETLIST_RUNS)

netlist-cells: $(CELL_MODELS) tb/netlist/cell_check.v tb/netlist/cell_check_tb.v rtl/eth/slot_memory.v
	@mkdir -p $(NETLIST)/cells
	@for file in $(CELL_LIBRARY); do test -f $$file || { echo "netlist-cells: $$file missing"; exit 1; }; done
	yosys -q -l $(NETLIST)/cells/synth.log -p " \
		read_verilog -sv tb/netlist/cell_check.v rtl/eth/slot_memory.v; \
		synth_ecp5 -top cell_check -nowidelut; \
		rename cell_check cell_check_netlist; \
		write_verilog -noattr $(NETLIST)/cells/cell_check_netlist.v"
	iverilog -g2005 -Wno-timescale -DNO_INCLUDES -I$(YOSYS_CELLS) -o $(NETLIST)/cells/sim.vvp \
		tb/netlist/cell_check_tb.v tb/netlist/cell_check.v rtl/eth/slot_memory.v \
		$(NETLIST)/cells/cell_check_netlist.v $(CELL_MODELS) $(CELL_LIBRARY) \
		> $(NETLIST)/cells/build.log 2>&1 || { cat $(NETLIST)/cells/build.log; exit 1; }
	timeout 600 vvp -n $(NETLIST)/cells/sim.vvp > $(NETLIST)/cells/sim.log 2>&1; \
		status=$$?; grep '^cell_check:' $(NETLIST)/cells/sim.log | head -20; \
		test $$status -eq 0 && grep -q '^cell_check: PASS' $(NETLIST)/cells/sim.log

$(NETLIST)/%/netlist.v: $(FLOW)/%/parmacety_top.json
	@mkdir -p $(@D)
	yosys -q -l $(@D)/write.log -p " \
		read_json $<; \
		chtype -map TRELLIS_IO BB t:TRELLIS_IO r:DIR=BIDIR %i; \
		setparam -unset DIR t:BB; \
		rename parmacety_top parmacety_netlist; \
		tee -q -o $(@D)/cells.txt stat; \
		write_verilog -noattr $@"

$(NETLIST)/%/obj/Vparmacety_top: $(NETLIST)/%/netlist.v tb/netlist/netlist_top.v $(CELL_MODELS) \
		$(RELEASE_HARNESS) $(RELEASE_MODELS)
	@mkdir -p $(@D)
	$(SIM_VERILATOR) --top-module parmacety_top +define+NO_INCLUDES -I$(YOSYS_CELLS) \
		-CFLAGS "-DTB_BEAMS=$*" --Mdir $(@D) \
		tb/netlist/netlist_top.v $< $(CELL_MODELS) $(CELL_LIBRARY) $(SIM_HARNESS) \
		> $(@D)/build.log 2>&1 || { tail -40 $(@D)/build.log; exit 1; }

$(NETLIST_RUNS): netlist-smoke-%: $(NETLIST)/%/obj/Vparmacety_top
	@mkdir -p $(NETLIST)/$*/run
	rm -f $(NETLIST)/$*/run/*.log $(NETLIST)/$*/run/*.bin
	$(SIM_PYTHON) -m parmacety.stimulus $(NETLIST_CASE) --beams $* --out $(NETLIST)/$*/run
	$< --dir $(NETLIST)/$*/run --seed $(SIM_SEED) > $(NETLIST)/$*/run/tb.log 2>&1 \
		|| { tail -20 $(NETLIST)/$*/run/tb.log; exit 1; }
	@sed -n 's/^tb: //p' $(NETLIST)/$*/run/tb.log
	$(SIM_PYTHON) -m parmacety.check --beams $* --case $(NETLIST_CASE) --dir $(NETLIST)/$*/run \
		> $(NETLIST)/$*/run/check.log 2>&1; status=$$?; cat $(NETLIST)/$*/run/check.log; \
		test $$status -eq 0 && grep -Eq '^[1-9][0-9]* passed, 0 failed$$' $(NETLIST)/$*/run/check.log

# -----------------------------------------------------------------------------
# SDRAM full capture and replay
# -----------------------------------------------------------------------------
# The whole SDRAM is captured at the frame rate and replayed, and the model
# checks every record and every replayed packet. 128 beams only, because the
# replay model is the same for both variants and the run takes about an hour.
# The capture and replay rates are measured from the first to the last WRITE
# and READ at the device.

SDRAM_LONG       := $(RELEASE)/sdram-long
SDRAM_LONG_CASE  := tests/cases/release/sdram_full.json
SDRAM_LONG_LIMIT := 7200

.PHONY: sdram-long

sdram-long: $(SDRAM_LONG_CASE) $(RELEASE_SIM)/128/obj/Vparmacety_top
	@mkdir -p $(SDRAM_LONG)
	rm -f $(SDRAM_LONG)/*.log $(SDRAM_LONG)/*.bin
	$(SIM_PYTHON) -m parmacety.stimulus $< --beams 128 --out $(SDRAM_LONG)
	$(RELEASE_SIM)/128/obj/Vparmacety_top --dir $(SDRAM_LONG) --seed $(SIM_SEED) \
		--timeout-s $(SDRAM_LONG_LIMIT) > $(SDRAM_LONG)/tb.log 2>&1 \
		|| { tail -20 $(SDRAM_LONG)/tb.log; exit 1; }
	@sed -n 's/^tb: //p' $(SDRAM_LONG)/tb.log
	$(SIM_PYTHON) -m parmacety.check --beams 128 --case $< --dir $(SDRAM_LONG) \
		> $(SDRAM_LONG)/check.log 2>&1; status=$$?; tail -30 $(SDRAM_LONG)/check.log; \
		test $$status -eq 0 && grep -Eq '^[1-9][0-9]* passed, 0 failed$$' $(SDRAM_LONG)/check.log
	$(PYTHON) tools/release_rates.py sdram --case $< --beams 128 --dir $(SDRAM_LONG) \
		> $(SDRAM_LONG)/rates.txt; status=$$?; cat $(SDRAM_LONG)/rates.txt; exit $$status

# -----------------------------------------------------------------------------
# Rate runs
# -----------------------------------------------------------------------------
# Half a second at the full range and the shortest ping period that forms
# every output period, in each variant. Every ping is checked against the
# model, and tools/release_rates.py measures the link, beam, multiply and
# output rates over the clean pings and fails on any figure it cannot make.

RATES       := $(RELEASE)/rates
RATES_CASE  := tests/cases/release/rates.json
RATES_RUNS  := $(addprefix rates-,128 256)
RATES_LIMIT := 3600

.PHONY: $(RATES_RUNS)

rates: $(RATES_RUNS)

$(RATES_RUNS): rates-%: $(RATES_CASE) $(RELEASE_SIM)/%/obj/Vparmacety_top tools/release_rates.py
	@mkdir -p $(RATES)/$*
	rm -f $(RATES)/$*/*.log $(RATES)/$*/*.bin $(RATES)/$*/rates.txt
	$(SIM_PYTHON) -m parmacety.stimulus $< --beams $* --out $(RATES)/$*
	$(RELEASE_SIM)/$*/obj/Vparmacety_top --dir $(RATES)/$* --seed $(SIM_SEED) \
		--timeout-s $(RATES_LIMIT) > $(RATES)/$*/tb.log 2>&1 \
		|| { tail -20 $(RATES)/$*/tb.log; exit 1; }
	@sed -n 's/^tb: //p' $(RATES)/$*/tb.log
	$(SIM_PYTHON) -m parmacety.check --beams $* --case $< --dir $(RATES)/$* \
		> $(RATES)/$*/check.log 2>&1; status=$$?; grep -v ': ok, clean, \|^internal trigger: ' \
		$(RATES)/$*/check.log | tail -20; \
		test $$status -eq 0 && grep -Eq '^[1-9][0-9]* passed, 0 failed$$' $(RATES)/$*/check.log
	$(PYTHON) tools/release_rates.py live --case $< --beams $* --dir $(RATES)/$* --self-test \
		> $(RATES)/$*/rates.txt; status=$$?; cat $(RATES)/$*/rates.txt; exit $$status
