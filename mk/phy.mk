# Link PHY: lint, unit testbench and out-of-context timing
PHY_SOURCES := rtl/pkg/ar_pkg.sv rtl/link/link_phy_pkg.sv \
  rtl/lib/sync_2ff.sv rtl/lib/reset_sync.sv rtl/lib/gray_sync.sv rtl/lib/handshake_sync.sv \
  rtl/link/link_phy_tx.sv rtl/link/link_phy_rx.sv rtl/link/link_phy_control.sv rtl/link/link_phy.sv
PHY_CELLS := rtl/cells/ODDRX2F.sv rtl/cells/IDDRX2F.sv rtl/cells/DELAYF.sv \
  rtl/cells/ECLKSYNCB.sv rtl/cells/CLKDIVF.sv rtl/cells/EHXPLLL.sv
YOSYS_DATDIR := $(shell yosys-config --datdir 2>/dev/null)

PHY_TB_DIR ?= $(BUILD)/phy/tb
PHY_TB_SRCS := tests/unit/link_phy/link_phy_cable.sv tests/unit/link_phy/link_phy_tb.sv \
  tests/unit/link_phy/link_phy_tb_exit.cpp
PHY_TB_BIN := $(PHY_TB_DIR)/obj/Vlink_phy_tb
PHY_TB_TIMEOUT ?= 600
PHY_TB_SEED ?= 1

PHY_MHZ ?= 166
PHY_GRADES ?= 7 8
PHY_SEEDS ?= 1 2 3

.PHONY: lint-phy test-phy ooc-phy
lint: lint-phy
test: test-phy

# Both modes are linted, and Icarus must elaborate both for the four-state runs.
# Yosys takes the ECP5 cells as black boxes.
lint-phy:
	verilator --lint-only -Wall --timing -GWORD_MODE=0 --top-module link_phy \
	  rtl/link/link_phy_lint.vlt $(PHY_CELLS) $(PHY_SOURCES)
	verilator --lint-only -Wall --timing -GWORD_MODE=1 --top-module link_phy \
	  rtl/link/link_phy_lint.vlt $(PHY_CELLS) $(PHY_SOURCES)
	@mkdir -p $(BUILD)/phy/lint
	iverilog -g2012 -s link_phy -P link_phy.WORD_MODE=0 -o $(BUILD)/phy/lint/bit.vvp $(PHY_CELLS) $(PHY_SOURCES)
	iverilog -g2012 -s link_phy -P link_phy.WORD_MODE=1 -o $(BUILD)/phy/lint/word.vvp $(PHY_CELLS) $(PHY_SOURCES)
	test -f $(YOSYS_DATDIR)/ecp5/cells_bb.v
	yosys -q -p 'read_slang --empty-blackboxes $(YOSYS_DATDIR)/ecp5/cells_bb.v $(PHY_SOURCES) --top link_phy; hierarchy -check'

# The cell models need delays resolved to 1 ps. Every synchronizer delays each
# bit by its own random 0 or 1 cycle.
$(PHY_TB_BIN): $(PHY_SOURCES) $(PHY_CELLS) $(PHY_TB_SRCS)
	@mkdir -p $(PHY_TB_DIR)
	verilator --binary --timing --timescale 1ps/1ps -O2 -j 4 -Wno-fatal +define+AR_SIM_SYNC_JITTER \
	  --top-module link_phy_tb --Mdir $(PHY_TB_DIR)/obj -o Vlink_phy_tb \
	  $(PHY_CELLS) $(PHY_SOURCES) $(abspath $(PHY_TB_SRCS)) > $(PHY_TB_DIR)/build.log 2>&1 \
	  || { cat $(PHY_TB_DIR)/build.log; exit 1; }

test-phy: $(PHY_TB_BIN)
	timeout $(PHY_TB_TIMEOUT) $(PHY_TB_BIN) +verilator+seed+$(PHY_TB_SEED)

# The PHY and MAC of two nodes on a word-mode cable, for single bit errors and
# lost links
LINK_PORT_TB_DIR ?= $(BUILD)/link_port_tb
LINK_PORT_SOURCES := $(PHY_SOURCES) $(filter-out $(PHY_SOURCES),$(LINK_MAC_SOURCES))
LINK_PORT_TB_SRCS := tests/unit/link_phy/link_phy_cable.sv tests/unit/link_phy/link_port_tb.sv \
  tests/unit/link_phy/link_phy_tb_exit.cpp
LINK_PORT_TB_BIN := $(LINK_PORT_TB_DIR)/obj/Vlink_port_tb

.PHONY: test-link-port
test: test-link-port

$(LINK_PORT_TB_BIN): $(LINK_PORT_SOURCES) $(PHY_CELLS) $(LINK_PORT_TB_SRCS)
	@mkdir -p $(LINK_PORT_TB_DIR)
	verilator --binary --timing --timescale 1ps/1ps -O2 -j 4 -Wno-fatal +define+AR_SIM_SYNC_JITTER \
	  --top-module link_port_tb --Mdir $(LINK_PORT_TB_DIR)/obj -o Vlink_port_tb \
	  $(PHY_CELLS) $(LINK_PORT_SOURCES) $(abspath $(LINK_PORT_TB_SRCS)) > $(LINK_PORT_TB_DIR)/build.log 2>&1 \
	  || { cat $(LINK_PORT_TB_DIR)/build.log; exit 1; }

test-link-port: $(LINK_PORT_TB_BIN)
	timeout $(PHY_TB_TIMEOUT) $(LINK_PORT_TB_BIN) +verilator+seed+$(PHY_TB_SEED)

# The receive, transmit and always-on logic are timed one clock at a time.
ooc-phy:
	BUILD=$(BUILD) flow/ooc/run.sh -u link_phy_rx -t link_phy_rx -f $(PHY_MHZ) \
	  -g "$(PHY_GRADES)" -s "$(PHY_SEEDS)" rtl/pkg/ar_pkg.sv rtl/link/link_phy_pkg.sv \
	  rtl/lib/sync_2ff.sv rtl/link/link_phy_rx.sv
	BUILD=$(BUILD) flow/ooc/run.sh -u link_phy_tx -t link_phy_tx -f $(PHY_MHZ) \
	  -g "$(PHY_GRADES)" -s "$(PHY_SEEDS)" rtl/link/link_phy_pkg.sv \
	  rtl/lib/sync_2ff.sv rtl/link/link_phy_tx.sv
	BUILD=$(BUILD) flow/ooc/run.sh -u link_phy_control -t link_phy_control -f $(PHY_MHZ) \
	  -g "$(PHY_GRADES)" -s "$(PHY_SEEDS)" rtl/link/link_phy_pkg.sv rtl/lib/sync_2ff.sv \
	  rtl/link/link_phy_control.sv
