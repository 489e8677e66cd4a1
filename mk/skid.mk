# Skid buffer: lint and unit testbench
SKID_SOURCES := rtl/lib/skid_buffer.sv

.PHONY: lint-skid test-skid
lint: lint-skid
test: test-skid

lint-skid:
	verilator --lint-only -Wall --top-module skid_buffer $(SKID_SOURCES)
	yosys -q -p 'read_slang $(SKID_SOURCES) --top skid_buffer'

# Uninitialised state starts random, and the stimulus has its own fixed seed
SKID_TB_DIR ?= $(BUILD)/skid_tb
SKID_TB_SEED ?= 1
SKID_TB_RTL ?= $(SKID_SOURCES)
SKID_TB_SRCS := tests/unit/skid/skid_buffer_tb.sv
SKID_TB_BIN := $(SKID_TB_DIR)/obj/Vskid_buffer_tb

$(SKID_TB_BIN): $(SKID_TB_RTL) $(SKID_TB_SRCS)
	@mkdir -p $(SKID_TB_DIR)
	verilator --binary --timing -O2 -j 2 -Wno-fatal --timescale 1ns/1ps \
	  --x-assign unique --x-initial unique \
	  --top-module skid_buffer_tb --Mdir $(SKID_TB_DIR)/obj -o Vskid_buffer_tb \
	  $(abspath $(SKID_TB_RTL) $(SKID_TB_SRCS)) > $(SKID_TB_DIR)/build.log 2>&1 \
	  || { cat $(SKID_TB_DIR)/build.log; exit 1; }

# A crash, a run past two minutes or a missing PASS line fails the target
test-skid: $(SKID_TB_BIN)
	timeout 120 $(SKID_TB_BIN) +seed=$(SKID_TB_SEED) +verilator+seed+$(SKID_TB_SEED) \
	  +verilator+rand+reset+2 > $(SKID_TB_DIR)/run.log 2>&1; status=$$?; \
	cat $(SKID_TB_DIR)/run.log; \
	test $$status -eq 0 && ! grep -q '^FAIL' $(SKID_TB_DIR)/run.log && grep -q '^PASS ' $(SKID_TB_DIR)/run.log

# Ring transmit path: the skid buffer plus the drop of a frame cut by a link loss
RING_TX_SOURCES := rtl/pkg/ar_pkg.sv rtl/lib/skid_buffer.sv rtl/top/ring_tx_path.sv
RING_TX_TB_DIR ?= $(BUILD)/ring_tx_path_tb
RING_TX_TB_SEED ?= 1
RING_TX_TB_BEATS ?= 1000000
RING_TX_TB_RTL ?= $(RING_TX_SOURCES)
RING_TX_TB_SRCS := tests/unit/skid/ring_tx_path_tb.sv
RING_TX_TB_BIN := $(RING_TX_TB_DIR)/obj/Vring_tx_path_tb

.PHONY: lint-ring-tx-path test-ring-tx-path
lint: lint-ring-tx-path
test: test-ring-tx-path

# The shared package holds constants for every unit, and the path uses few
lint-ring-tx-path:
	@mkdir -p $(RING_TX_TB_DIR)
	printf '%s\n' '`verilator_config' 'lint_off -rule UNUSEDPARAM -file "*rtl/pkg/ar_pkg.sv"' \
	  > $(RING_TX_TB_DIR)/lint.vlt
	verilator --lint-only -Wall --timing --timescale 1ns/1ps --top-module ring_tx_path_tb \
	  $(RING_TX_TB_DIR)/lint.vlt $(RING_TX_SOURCES) $(RING_TX_TB_SRCS)

$(RING_TX_TB_BIN): $(RING_TX_TB_RTL) $(RING_TX_TB_SRCS)
	@mkdir -p $(RING_TX_TB_DIR)
	verilator --binary --timing -O2 -j 2 -Wno-fatal --timescale 1ns/1ps \
	  --x-assign unique --x-initial unique \
	  --top-module ring_tx_path_tb --Mdir $(RING_TX_TB_DIR)/obj -o Vring_tx_path_tb \
	  $(abspath $(RING_TX_TB_RTL) $(RING_TX_TB_SRCS)) > $(RING_TX_TB_DIR)/build.log 2>&1 \
	  || { cat $(RING_TX_TB_DIR)/build.log; exit 1; }

# A crash, a run past five minutes or a missing "0 failed" line fails the target
test-ring-tx-path: $(RING_TX_TB_BIN)
	timeout 300 $(RING_TX_TB_BIN) +seed=$(RING_TX_TB_SEED) +verilator+seed+$(RING_TX_TB_SEED) \
	  +verilator+rand+reset+2 +beats=$(RING_TX_TB_BEATS) > $(RING_TX_TB_DIR)/run.log 2>&1; status=$$?; \
	cat $(RING_TX_TB_DIR)/run.log; \
	test $$status -eq 0 && grep -q '^[1-9][0-9]* passed, 0 failed$$' $(RING_TX_TB_DIR)/run.log
