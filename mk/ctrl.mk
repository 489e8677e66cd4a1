# Control unit: lint, unit testbench and out-of-context timing
CTRL_SOURCES := rtl/pkg/ar_pkg.sv rtl/ctrl/control_pkg.sv rtl/lib/sync_2ff.sv rtl/lib/ram_sdp.sv \
  rtl/lib/fifo_small.sv rtl/ctrl/control_timebase.sv rtl/ctrl/control_counters.sv \
  rtl/ctrl/control_registers.sv rtl/ctrl/control_post.sv rtl/ctrl/control_dispatch.sv \
  rtl/ctrl/control_record_queue.sv rtl/ctrl/control_records.sv rtl/ctrl/control_edge_table.sv rtl/ctrl/control_links.sv \
  rtl/ctrl/control_core.sv rtl/ctrl/control_unit.sv
CTRL_LINT_WAIVERS := rtl/ctrl/control_lint.vlt
CTRL_MHZ ?= 100
CTRL_GRADES ?= 7 8
CTRL_SEEDS ?= 1

.PHONY: lint-ctrl test-ctrl ooc-ctrl
lint: lint-ctrl
test: test-ctrl

lint-ctrl:
	verilator --lint-only -Wall --top-module control_unit $(CTRL_LINT_WAIVERS) $(CTRL_SOURCES)
	yosys -q -p 'read_slang $(CTRL_SOURCES) --top control_unit'

# Unit testbench. Synchronizers delay each bit by a random cycle, and
# uninitialised state starts random.
CTRL_TB_DIR ?= $(BUILD)/ctrl_tb
CTRL_TB_SEED ?= 1
CTRL_TB_UNIT ?= $(CTRL_SOURCES)
CTRL_TB_SRCS := tests/unit/ctrl/control_tb.sv tests/unit/ctrl/control_tb_exit.cc
CTRL_TB_BIN := $(CTRL_TB_DIR)/obj/Vcontrol_tb

$(CTRL_TB_BIN): $(CTRL_TB_UNIT) $(CTRL_TB_SRCS)
	@mkdir -p $(CTRL_TB_DIR)
	verilator --binary --timing -O2 -j 4 -Wno-fatal +define+AR_SIM_SYNC_JITTER \
	  --x-assign unique --x-initial unique \
	  --top-module control_tb --Mdir $(CTRL_TB_DIR)/obj -o Vcontrol_tb \
	  $(abspath $(CTRL_TB_UNIT) $(CTRL_TB_SRCS))

# A hang or a crash is a failure, and so is a run past two minutes
test-ctrl: $(CTRL_TB_BIN)
	timeout 120 $(CTRL_TB_BIN) +seed=$(CTRL_TB_SEED) +verilator+seed+$(CTRL_TB_SEED) \
	  +verilator+rand+reset+2

# The clk_core side is timed at the target, the clk_aon time base on its own
ooc-ctrl:
	BUILD=$(BUILD) flow/ooc/run.sh -u control_core -t control_core -f $(CTRL_MHZ) \
	  -g "$(CTRL_GRADES)" -s "$(CTRL_SEEDS)" $(filter-out rtl/ctrl/control_unit.sv,$(CTRL_SOURCES))
	BUILD=$(BUILD) flow/ooc/run.sh -u control_timebase -t control_timebase -c clk_aon \
	  -f $(CTRL_MHZ) -g "$(CTRL_GRADES)" -s "$(CTRL_SEEDS)" rtl/ctrl/control_timebase.sv

# Link unit testbench, built from the link module alone
CTRL_LINKS_TB_DIR ?= $(BUILD)/ctrl_links_tb
CTRL_LINKS_TB_SEED ?= 1
CTRL_LINKS_TB_RTL ?= rtl/pkg/ar_pkg.sv rtl/ctrl/control_pkg.sv rtl/lib/fifo_small.sv rtl/ctrl/control_links.sv
CTRL_LINKS_TB_SRCS := tests/unit/ctrl/control_links_tb.sv tests/unit/ctrl/control_tb_exit.cc
CTRL_LINKS_TB_BIN := $(CTRL_LINKS_TB_DIR)/obj/Vcontrol_links_tb

.PHONY: test-ctrl-links
test: test-ctrl-links

$(CTRL_LINKS_TB_BIN): $(CTRL_LINKS_TB_RTL) $(CTRL_LINKS_TB_SRCS)
	@mkdir -p $(CTRL_LINKS_TB_DIR)
	verilator --binary --timing -O2 -j 2 -Wno-fatal --timescale 1ns/1ps \
	  --x-assign unique --x-initial unique \
	  --top-module control_links_tb --Mdir $(CTRL_LINKS_TB_DIR)/obj -o Vcontrol_links_tb \
	  $(abspath $(CTRL_LINKS_TB_RTL) $(CTRL_LINKS_TB_SRCS)) > $(CTRL_LINKS_TB_DIR)/build.log 2>&1 \
	  || { cat $(CTRL_LINKS_TB_DIR)/build.log; exit 1; }

# A crash, a run past two minutes or any failed check fails the target
test-ctrl-links: $(CTRL_LINKS_TB_BIN)
	timeout 120 $(CTRL_LINKS_TB_BIN) +seed=$(CTRL_LINKS_TB_SEED) +verilator+seed+$(CTRL_LINKS_TB_SEED) \
	  +verilator+rand+reset+2 > $(CTRL_LINKS_TB_DIR)/run.log 2>&1; status=$$?; \
	cat $(CTRL_LINKS_TB_DIR)/run.log; \
	test $$status -eq 0 && tail -n 1 $(CTRL_LINKS_TB_DIR)/run.log | grep -Eq '^[1-9][0-9]* passed, 0 failed$$'

# Descriptor queue and abort-mark testbench, built from the dispatch module alone
CTRL_DISPATCH_TB_DIR ?= $(BUILD)/ctrl_dispatch_tb
CTRL_DISPATCH_TB_SEED ?= 1
CTRL_DISPATCH_TB_RTL ?= rtl/pkg/ar_pkg.sv rtl/ctrl/control_pkg.sv rtl/lib/ram_sdp.sv \
  rtl/ctrl/control_dispatch.sv
CTRL_DISPATCH_TB_SRCS := tests/unit/ctrl/control_dispatch_tb.sv tests/unit/ctrl/control_tb_exit.cc
CTRL_DISPATCH_TB_BIN := $(CTRL_DISPATCH_TB_DIR)/obj/Vcontrol_dispatch_tb

.PHONY: test-ctrl-dispatch
test: test-ctrl-dispatch

$(CTRL_DISPATCH_TB_BIN): $(CTRL_DISPATCH_TB_RTL) $(CTRL_DISPATCH_TB_SRCS)
	@mkdir -p $(CTRL_DISPATCH_TB_DIR)
	verilator --binary --timing -O2 -j 2 -Wno-fatal --timescale 1ns/1ps \
	  --x-assign unique --x-initial unique \
	  --top-module control_dispatch_tb --Mdir $(CTRL_DISPATCH_TB_DIR)/obj -o Vcontrol_dispatch_tb \
	  $(abspath $(CTRL_DISPATCH_TB_RTL) $(CTRL_DISPATCH_TB_SRCS)) > $(CTRL_DISPATCH_TB_DIR)/build.log 2>&1 \
	  || { cat $(CTRL_DISPATCH_TB_DIR)/build.log; exit 1; }

# A hang, a crash, a run past a minute or any failed check fails the target
test-ctrl-dispatch: $(CTRL_DISPATCH_TB_BIN)
	timeout 60 $(CTRL_DISPATCH_TB_BIN) +seed=$(CTRL_DISPATCH_TB_SEED) \
	  +verilator+seed+$(CTRL_DISPATCH_TB_SEED) +verilator+rand+reset+2 \
	  > $(CTRL_DISPATCH_TB_DIR)/run.log 2>&1; status=$$?; \
	cat $(CTRL_DISPATCH_TB_DIR)/run.log; \
	test $$status -eq 0 && tail -n 1 $(CTRL_DISPATCH_TB_DIR)/run.log | grep -Eq '^[1-9][0-9]* passed, 0 failed$$'
