# =============================================================================
# link.mk : link receiver and clock-crossing unit tests
# =============================================================================

LINK_BUILD  = $(BUILD)/link
COMMON_RTL  = $(sort $(wildcard rtl/common/*.v))
LINK_RTL    = $(COMMON_RTL) $(sort $(wildcard rtl/link/*.v))
LINK_TB     = tb/unit/link

# name : testbench top : iverilog parameter overrides
LINK_CASES = \
	fifo-16:async_fifo_tb:-Pasync_fifo_tb.DEPTH_LOG2=4 \
	fifo-512:async_fifo_tb:-Pasync_fifo_tb.DEPTH_LOG2=9,-Pasync_fifo_tb.SEED=2,-Pasync_fifo_tb.RD_HALF=7100 \
	handshake:handshake_tb: \
	rx-skew-a:link_rx_tb: \
	rx-skew-b:link_rx_tb:-Plink_rx_tb.SEED=2,-Plink_rx_tb.SKEW0=287,-Plink_rx_tb.SKEW1=0,-Plink_rx_tb.SKEW2=150,-Plink_rx_tb.SKEW3=3,-Plink_rx_tb.SKEW4=64,-Plink_rx_tb.PROC_HALF=6780 \
	rx-slow-proc:link_rx_tb:-Plink_rx_tb.SEED=3,-Plink_rx_tb.SKEW0=96,-Plink_rx_tb.SKEW1=33,-Plink_rx_tb.SKEW2=0,-Plink_rx_tb.SKEW3=251,-Plink_rx_tb.SKEW4=5,-Plink_rx_tb.PROC_HALF=6784 \
	rx-eye:link_rx_tb:-Plink_rx_tb.SEED=4,-Plink_rx_tb.EYE=1,-Plink_rx_tb.SKEW0=575,-Plink_rx_tb.SKEW1=0,-Plink_rx_tb.SKEW2=300,-Plink_rx_tb.SKEW3=17,-Plink_rx_tb.SKEW4=575 \
	rx-eye-early:link_rx_tb:-Plink_rx_tb.SEED=5,-Plink_rx_tb.EYE=1,-Plink_rx_tb.OFFSET0=200,-Plink_rx_tb.OFFSET1=900,-Plink_rx_tb.OFFSET2=0,-Plink_rx_tb.OFFSET3=6500,-Plink_rx_tb.OFFSET4=400 \
	rx-lane-fault:link_rx_tb:-Plink_rx_tb.SEED=6,-Plink_rx_tb.EYE=1,-Plink_rx_tb.LANE_FAULT=1,-Plink_rx_tb.OFFSET2=1191,-Plink_rx_tb.SKEW2=410 \
	rx-first-scan:link_rx_tb:-Plink_rx_tb.SEED=7,-Plink_rx_tb.EYE=1,-Plink_rx_tb.LANE_FAULT=2,-Plink_rx_tb.OFFSET2=1191,-Plink_rx_tb.SKEW2=410

LINK_CASE_NAMES = $(foreach case,$(LINK_CASES),$(word 1,$(subst :, ,$(case))))

.PHONY: link-unit link-lint link-ooc $(addprefix link-case-,$(LINK_CASE_NAMES))

link-unit: link-lint $(addprefix link-case-,$(LINK_CASE_NAMES))
	@echo "link-unit: $(words $(LINK_CASE_NAMES)) cases passed"

link-lint:
	verilator --lint-only -Wall --top-module link_rx $(LINK_RTL)
	for top in sync_bit reset_sync reset_handshake async_fifo handshake; do \
		verilator --lint-only -Wall --top-module $$top $(COMMON_RTL) || exit 1; \
	done

# Every case must print its PASS line, so a crash or a time-out fails.
define link_case_rule
link-case-$(word 1,$(subst :, ,$(1))):
	@mkdir -p $(LINK_BUILD)/$(word 1,$(subst :, ,$(1)))
	iverilog -g2012 -s $(word 2,$(subst :, ,$(1))) $(subst $(comma), ,$(word 3,$(subst :, ,$(1)))) \
		-o $(LINK_BUILD)/$(word 1,$(subst :, ,$(1)))/sim.vvp \
		$(LINK_TB)/$(word 2,$(subst :, ,$(1))).v $(LINK_RTL)
	cd $(LINK_BUILD)/$(word 1,$(subst :, ,$(1))) && vvp -n sim.vvp > sim.log
	grep '^PASS' $(LINK_BUILD)/$(word 1,$(subst :, ,$(1)))/sim.log
endef

comma := ,
$(foreach case,$(LINK_CASES),$(eval $(call link_case_rule,$(case))))

link-ooc:
	@mkdir -p $(LINK_BUILD)
	yosys -q -l $(LINK_BUILD)/synth.log \
		-p "read_verilog -sv $(LINK_RTL); synth_ecp5 -top link_rx -nowidelut -json $(LINK_BUILD)/link_rx.json"
	nextpnr-ecp5 --85k --package CABGA554 --speed 7 --json $(LINK_BUILD)/link_rx.json --out-of-context \
		--freq 98 --placer static --seed 1 \
		--report $(LINK_BUILD)/link_rx_report.json --log $(LINK_BUILD)/link_rx_pnr.log
	grep -E "TRELLIS_COMB:|DP16KD:|Max frequency" $(LINK_BUILD)/link_rx_pnr.log
