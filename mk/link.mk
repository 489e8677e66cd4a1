# Link MAC: lint, unit testbenches and out-of-context timing
LINK_MAC_SOURCES := rtl/pkg/ar_pkg.sv rtl/link/link_mac_pkg.sv \
  rtl/lib/sync_2ff.sv rtl/lib/reset_sync.sv rtl/lib/gray_sync.sv rtl/lib/handshake_sync.sv \
  rtl/lib/ram_sdp_dc.sv rtl/lib/ram_sdp_dc_reg.sv rtl/lib/skid_buffer.sv \
  rtl/link/crc32_d16.sv rtl/link/crc32_d64.sv \
  rtl/link/link_mac_ingress.sv rtl/link/link_mac_egress.sv \
  rtl/link/link_mac_rx.sv rtl/link/link_mac_tx.sv rtl/link/link_mac.sv

LINK_MAC_TB_DIR ?= $(BUILD)/link_mac_tb
LINK_MAC_TB_SEED ?= 1
LINK_MAC_TB_SRCS := tests/unit/link_mac/link_mac_tb.sv tests/unit/link_mac/link_mac_tb_exit.cpp
LINK_MAC_TB_BIN := $(LINK_MAC_TB_DIR)/obj/Vlink_mac_tb

.PHONY: lint-link test-link-mac test-link-ram
lint: lint-link
test: test-link-mac test-link-ram

lint-link:
	verilator --lint-only -Wall --top-module link_mac rtl/link/link_mac_lint.vlt $(LINK_MAC_SOURCES)
	yosys -q -p 'read_slang $(LINK_MAC_SOURCES) --top link_mac'

# Every synchronizer delays each bit by its own random 0 or 1 cycle, and
# uninitialised state starts random.
$(LINK_MAC_TB_BIN): $(LINK_MAC_SOURCES) $(LINK_MAC_TB_SRCS)
	@mkdir -p $(LINK_MAC_TB_DIR)
	verilator --binary --timing -O2 -j 4 -Wno-fatal -Werror-USERERROR +define+AR_SIM_SYNC_JITTER \
	  --x-assign unique --x-initial unique \
	  --top-module link_mac_tb --Mdir $(LINK_MAC_TB_DIR)/obj -o Vlink_mac_tb \
	  $(LINK_MAC_SOURCES) $(abspath $(LINK_MAC_TB_SRCS))

test-link-mac: $(LINK_MAC_TB_BIN)
	$(LINK_MAC_TB_BIN) +verilator+seed+$(LINK_MAC_TB_SEED) +verilator+rand+reset+2

# The replay buffer's RAM with its output register: read latency in both
# simulators, then the DP16KD cells that synth_ecp5 makes of it
LINK_RAM_DIR ?= $(BUILD)/link_ram
LINK_RAM_SOURCES := rtl/lib/ram_sdp_dc_reg.sv tests/unit/link_mac/ram_sdp_dc_reg_tb.sv

test-link-ram: $(LINK_RAM_SOURCES) tests/unit/link_mac/ram_sdp_dc_reg_map.py
	@mkdir -p $(LINK_RAM_DIR)
	verilator --binary --timing -Wall -Wno-TIMESCALEMOD --top-module ram_sdp_dc_reg_tb \
	  --Mdir $(LINK_RAM_DIR)/obj -o Vram_sdp_dc_reg_tb $(abspath $(LINK_RAM_SOURCES)) \
	  > $(LINK_RAM_DIR)/build.log 2>&1 || { cat $(LINK_RAM_DIR)/build.log; exit 1; }
	$(LINK_RAM_DIR)/obj/Vram_sdp_dc_reg_tb
	iverilog -g2012 -s ram_sdp_dc_reg_tb -o $(LINK_RAM_DIR)/tb.vvp $(LINK_RAM_SOURCES)
	vvp -n $(LINK_RAM_DIR)/tb.vvp
	python3 tests/unit/link_mac/ram_sdp_dc_reg_map.py --work $(LINK_RAM_DIR)

# Out-of-context timing of the MAC alone, outside CI. flow/ooc/run.sh registers
# every port on one clock, and the MAC has three, so the harness here registers
# each port in its own domain. Targets are a third above 75 and 125 MHz. The
# seeds of one grade run side by side, and the grades one after the other.
LINK_MAC_OOC_DIR ?= $(BUILD)/ooc/link_mac
LINK_MAC_OOC_GRADES ?= 7 8
LINK_MAC_OOC_SEEDS ?= 1 2 3
LINK_MAC_OOC_SYNTH = read_slang $(LINK_MAC_SOURCES) tests/unit/link_mac/link_mac_ooc.sv \
  --top link_mac_ooc; synth_ecp5 -top link_mac_ooc -nowidelut -run :map_luts; chtype -set $$__mux_kept t:$$_MUX_ a:src=*rtl/reduce/* %i; muxcover -mux4; techmap -map flow/full/mux4_map.v; chtype -set $$_MUX_ t:$$__mux_kept; synth_ecp5 -top link_mac_ooc -nowidelut -run map_luts:; \
  tee -q -o $(LINK_MAC_OOC_DIR)/stat.txt stat; write_json $(LINK_MAC_OOC_DIR)/synth.json

.PHONY: ooc-link
ooc-link:
	@mkdir -p $(LINK_MAC_OOC_DIR)
	printf '%s\n' 'ctx.addClock("clk_core", 100)' 'ctx.addClock("clk_tx", 166.7)' \
	  'ctx.addClock("clk_rx", 166.7)' > $(LINK_MAC_OOC_DIR)/clocks.py
	yosys -q -l $(LINK_MAC_OOC_DIR)/synth.log -p '$(LINK_MAC_OOC_SYNTH)'
	status=0; \
	for grade in $(LINK_MAC_OOC_GRADES); do \
	  pids=""; \
	  for seed in $(LINK_MAC_OOC_SEEDS); do \
	    nextpnr-ecp5 --85k --package CABGA554 --speed $$grade --out-of-context \
	      --pre-pack $(LINK_MAC_OOC_DIR)/clocks.py --seed $$seed --json $(LINK_MAC_OOC_DIR)/synth.json \
	      --report $(LINK_MAC_OOC_DIR)/pnr_g$${grade}_s$$seed.json \
	      -l $(LINK_MAC_OOC_DIR)/pnr_g$${grade}_s$$seed.log -q & pids="$$pids $$!"; \
	  done; \
	  for pid in $$pids; do wait $$pid || status=1; done; \
	done; \
	for log in $(LINK_MAC_OOC_DIR)/pnr_g*_s*.log; do echo $$log; grep "Max frequency" $$log | tail -n 3; done; \
	grep -H -E "TRELLIS_COMB:|DP16KD:" \
	  $(LINK_MAC_OOC_DIR)/pnr_g$(firstword $(LINK_MAC_OOC_GRADES))_s$(firstword $(LINK_MAC_OOC_SEEDS)).log; \
	exit $$status
