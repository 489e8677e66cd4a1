# Ring slice: lint, unit testbench and out-of-context timing
RING_SOURCES := rtl/pkg/ar_pkg.sv rtl/ring/ring_pkg.sv rtl/lib/ram_sdp.sv rtl/lib/fifo_small.sv \
  rtl/bank/secded72.sv rtl/bank/stage_bank.sv rtl/bank/bank_reader.sv rtl/bank/bank_arbiter.sv \
  rtl/ring/ring_geometry.sv rtl/ring/ring_fetch.sv rtl/ring/ring_rx.sv rtl/ring/ring_tx.sv \
  rtl/ring/ring_host.sv rtl/ring/ring_slice.sv
RING_LINT_WAIVERS := rtl/ring/ring_lint.vlt
RING_MHZ ?= 100
RING_GRADES ?= 7 8
RING_SEEDS ?= 1

.PHONY: lint-ring test-ring ooc-ring
lint: lint-ring
test: test-ring

lint-ring:
	verilator --lint-only -Wall --top-module ring_slice $(RING_LINT_WAIVERS) $(RING_SOURCES)
	yosys -q -p 'read_slang $(RING_SOURCES) --top ring_slice'

# Unit testbench. The reduce lane is built in as well, and some jobs run on it.
RING_TB_DIR ?= $(BUILD)/ring_slice_tb
RING_TB_SEED ?= 1
RING_TB_SLICE ?= $(RING_SOURCES)
RING_TB_SRCS := $(AR_REF_DPI_PKG) tests/unit/ring_slice/ring_slice_tb.sv \
  tests/unit/ring_slice/ring_slice_tb_exit.cc tests/unit/ring_slice/ring_slice_model.cc
RING_TB_BIN := $(RING_TB_DIR)/obj/Vring_slice_tb

RING_TB_VERILATOR = verilator --binary --timing -O2 -j 4 -Wno-fatal \
  --x-assign unique --x-initial unique -CFLAGS "-std=c++17 -I$(abspath $(AR_REF_DIR))" \
  --top-module ring_slice_tb \
  $(abspath $(RING_TB_SLICE) $(REDUCE_SOURCES) $(RING_TB_SRCS) $(BUILD)/ref/libar_ref.a)

$(RING_TB_BIN): $(RING_TB_SLICE) $(REDUCE_SOURCES) $(RING_TB_SRCS) $(BUILD)/ref/libar_ref.a
	@mkdir -p $(RING_TB_DIR)
	$(RING_TB_VERILATOR) --Mdir $(RING_TB_DIR)/obj -o Vring_slice_tb

# Cut at the extremes of the length range, which whole jobs cannot reach in
# simulation time
RING_GEOMETRY_BIN := $(RING_TB_DIR)/geometry/Vring_geometry_tb

$(RING_GEOMETRY_BIN): rtl/ring/ring_pkg.sv rtl/ring/ring_geometry.sv tests/unit/ring_slice/ring_geometry_tb.sv
	@mkdir -p $(RING_TB_DIR)/geometry
	verilator --binary --timing -Wno-fatal -Werror-USERERROR --top-module ring_geometry_tb \
	  --Mdir $(RING_TB_DIR)/geometry -o Vring_geometry_tb $(abspath $^)

# A hang or a crash is a failure, and so is a run past three minutes
test-ring: $(RING_TB_BIN) $(RING_GEOMETRY_BIN)
	timeout 60 $(RING_GEOMETRY_BIN)
	timeout 180 $(RING_TB_BIN) +seed=$(RING_TB_SEED) +verilator+seed+$(RING_TB_SEED) \
	  +verilator+rand+reset+2

# Poison and injected errors in a staging bank and in the recursive-doubling
# buffer, flipped at every bit position
ECC_POISON_DIR := $(BUILD)/ecc_poison_tb
ECC_POISON_SRCS := rtl/lib/ram_sdp.sv rtl/bank/secded72.sv rtl/bank/stage_bank.sv rtl/rd/rd_buffer.sv \
  tests/unit/bank_ecc/ecc_poison_tb.sv
ECC_POISON_BIN := $(ECC_POISON_DIR)/obj/Vecc_poison_tb

.PHONY: test-ecc-poison
test: test-ecc-poison

$(ECC_POISON_BIN): $(ECC_POISON_SRCS)
	@mkdir -p $(ECC_POISON_DIR)
	verilator --binary --timing -Wno-fatal --top-module ecc_poison_tb --Mdir $(ECC_POISON_DIR)/obj \
	  -o Vecc_poison_tb $(abspath $(ECC_POISON_SRCS))

test-ecc-poison: $(ECC_POISON_BIN)
	timeout 60 $(ECC_POISON_BIN)

# Line coverage of the slice, outside CI
RING_COV_DIR ?= $(BUILD)/ring_slice_cov
.PHONY: coverage-ring
coverage-ring: $(RING_TB_SLICE) $(REDUCE_SOURCES) $(RING_TB_SRCS) $(BUILD)/ref/libar_ref.a
	@mkdir -p $(RING_COV_DIR)
	$(RING_TB_VERILATOR) --coverage-line --Mdir $(RING_COV_DIR)/obj -o Vring_slice_tb
	timeout 180 $(RING_COV_DIR)/obj/Vring_slice_tb +seed=$(RING_TB_SEED) \
	  +verilator+seed+$(RING_TB_SEED) +verilator+rand+reset+2 \
	  +verilator+coverage+file+$(RING_COV_DIR)/coverage.dat
	verilator_coverage --annotate $(RING_COV_DIR)/annotated $(RING_COV_DIR)/coverage.dat

ooc-ring:
	BUILD=$(BUILD) flow/ooc/run.sh -u ring_slice -t ring_slice -f $(RING_MHZ) \
	  -g "$(RING_GRADES)" -s "$(RING_SEEDS)" $(RING_SOURCES)
