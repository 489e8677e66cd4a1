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
