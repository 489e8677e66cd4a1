# Sixteen-node system testbench: CI run, full-length runs and simulation rate
SYSTEM_DIR := tests/system
SYSTEM_WORK ?= $(BUILD)/system
SYSTEM_DUT ?= top
SYSTEM_SEED ?= 1
SYSTEM_JOBS ?= 12
SYSTEM_THREADS ?= 1
# extra defines for a model, for instance +define+AR_TRACE_EDGES
SYSTEM_DEFINES ?=
SYSTEM_LOGS = $(SYSTEM_WORK)/$(SYSTEM_DUT)-logs

# The real top takes the synthesis file list. The stub has the same ports and
# stands in for it while the testbench itself is tested.
SYSTEM_STUB_SOURCES := rtl/pkg/ar_pkg.sv rtl/link/link_phy_pkg.sv \
  rtl/lib/sync_2ff.sv rtl/lib/reset_sync.sv rtl/lib/gray_sync.sv rtl/lib/handshake_sync.sv \
  rtl/link/link_phy_tx.sv rtl/link/link_phy_rx.sv rtl/link/link_phy_control.sv rtl/link/link_phy.sv \
  rtl/host/host_phy.sv rtl/top/ar_clocks.sv $(SYSTEM_DIR)/stub/stub_pkg.sv $(SYSTEM_DIR)/stub/euporie_ar_top.sv

ifeq ($(SYSTEM_DUT),stub)
SYSTEM_DUT_SOURCES := $(SYSTEM_STUB_SOURCES)
SYSTEM_DUT_CC := $(SYSTEM_DIR)/stub/stub_network.cc
SYSTEM_DUT_DEFINES := +define+AR_SYSTEM_STUB
else
SYSTEM_DUT_SOURCES := $(shell cat rtl/files.f 2>/dev/null)
SYSTEM_DUT_CC :=
SYSTEM_DUT_DEFINES :=
endif

SYSTEM_TB_SOURCES := $(SYSTEM_DIR)/system_pkg.sv $(SYSTEM_DIR)/oscillator.sv $(SYSTEM_DIR)/cable.sv \
  $(SYSTEM_DIR)/accelerator.sv $(SYSTEM_DIR)/node_top.sv $(SYSTEM_DIR)/system_tb.sv
SYSTEM_TB_HEADERS := $(wildcard $(SYSTEM_DIR)/*.svh)
SYSTEM_TB_CC := $(SYSTEM_DIR)/system_tb.cc

# Synchronizers delay each bit by a random cycle and uninitialised state starts
# random. The cell models need a 1 ps time unit.
SYSTEM_VERILATOR_FLAGS := --binary --timing --timescale 1ps/1ps -O2 -j $(SYSTEM_JOBS) -Wno-fatal \
  $(if $(filter-out 1,$(SYSTEM_THREADS)),--threads $(SYSTEM_THREADS)) \
  --x-assign unique --x-initial unique --x-initial-edge +define+AR_WORD_CABLE +define+AR_SIM_SYNC_JITTER \
  $(SYSTEM_DUT_DEFINES) $(SYSTEM_DEFINES) -CFLAGS -I$(abspath $(AR_REF_DIR)) -CFLAGS -std=c++17

# Lint of the testbench, with the stub as its top so that it does not wait for
# the RTL's own lint
.PHONY: lint-system
lint: lint-system

lint-system:
	verilator --lint-only -Wall --timing --timescale 1ps/1ps +define+AR_WORD_CABLE +define+AR_SYSTEM_STUB \
	  -GNODES=2 --top-module system_tb -I$(SYSTEM_DIR) rtl/link/link_phy_lint.vlt rtl/top/top_lint.vlt \
	  $(SYSTEM_DIR)/system_lint.vlt $(CELLS_SIM_SOURCES) $(SYSTEM_STUB_SOURCES) $(SYSTEM_TB_SOURCES)

# One model per node count and cable mode: $(SYSTEM_WORK)/<dut>-<nodes>-<bit|word>/Vsystem_tb
define system_model
$(SYSTEM_WORK)/$(SYSTEM_DUT)-$(1)-$(2)/Vsystem_tb: $(CELLS_SIM_SOURCES) $(SYSTEM_DUT_SOURCES) $(SYSTEM_DUT_CC) \
    $(SYSTEM_TB_SOURCES) $(SYSTEM_TB_HEADERS) $(SYSTEM_TB_CC) $(BUILD)/ref/libar_ref.a mk/system.mk
	@test -n "$(SYSTEM_DUT_SOURCES)" || { echo "test-system: no sources for the $(SYSTEM_DUT) top"; exit 1; }
	@for f in $(SYSTEM_DUT_SOURCES); do test -f $$$$f || { echo "test-system: $$$$f not found"; exit 1; }; done
	@mkdir -p $$(@D)
	verilator $(SYSTEM_VERILATOR_FLAGS) -GNODES=$(1) -GWORD_MODE=$(if $(filter word,$(2)),1,0) \
	  --top-module system_tb -I$(abspath $(SYSTEM_DIR)) --Mdir $$(@D)/obj -o ../Vsystem_tb \
	  $$(abspath $(CELLS_SIM_SOURCES) $(SYSTEM_DUT_SOURCES) $(SYSTEM_TB_SOURCES) $(SYSTEM_DUT_CC) \
	  $(SYSTEM_TB_CC) $(BUILD)/ref/libar_ref.a) > $$(@D)/build.log 2>&1 || { tail -40 $$(@D)/build.log; exit 1; }
endef
$(foreach nodes,2 16,$(foreach mode,bit word,$(eval $(call system_model,$(nodes),$(mode)))))

# Every oscillator and PLL edge goes out on a shared grid, so that the nodes share
# time steps. 0 keeps exact picoseconds.
SYSTEM_GRID_PS ?= 500
SYSTEM_GRID = +clock_grid_ps=$(SYSTEM_GRID_PS) +ehxplll_grid_ps=$(SYSTEM_GRID_PS)

# A run passes only when the model exits with 0 and its last line reads "N passed, 0 failed"
# with N above zero. A hang is stopped by the time limit and fails.
system_run = mkdir -p $(SYSTEM_LOGS) && \
  timeout $(3) $(SYSTEM_WORK)/$(SYSTEM_DUT)-$(1)/Vsystem_tb +seed=$(SYSTEM_SEED) \
    +verilator+seed+$(SYSTEM_SEED) +verilator+rand+reset+2 $(SYSTEM_GRID) $(4) > $(SYSTEM_LOGS)/$(2).log 2>&1; \
  status=$$?; tail -1 $(SYSTEM_LOGS)/$(2).log; \
  if [ $$status -ne 0 ] || ! tail -1 $(SYSTEM_LOGS)/$(2).log | grep -Eq '^[1-9][0-9]* passed, 0 failed$$'; then \
    echo "$(2): failed (exit $$status), see $(SYSTEM_LOGS)/$(2).log"; exit 1; fi

# CI: short collectives with stalls, bit errors and drifting clocks, one wave
# per operation, and each domain reset alone, as parallel runs of one model.
# Every part ends with its own verdict line and the target adds them up. CI
# builds only the mixed model, which runs these parts in word mode and the
# bit-cable part with +bit_nodes.
SYSTEM_SHORT_ARGS := +test=short_collectives +stall_percent=10 +error_interval_ns=20000 +timeout_us=400
SYSTEM_SHORT_PARTS := sum max min host core transmit_left transmit_right receive receive_left always_on board
SYSTEM_SHORT_TIMEOUT ?= 7200
SYSTEM_CI_MODEL := $(if $(filter stub,$(SYSTEM_DUT)),word,mixed)
system_part_args = $(if $(filter sum,$(1)),+ops=1,$(if $(filter max,$(1)),+ops=2,$(if $(filter min,$(1)),+ops=4,+reset=$(1))))

# The receive parts simulate twice as long as the others, because the rings
# that survive the pull finish their collective at the normal step rate. It
# runs with every reference in phase and without offset, which simulates about
# twice as fast. The other seven parts keep drifting and wandering clocks.
SYSTEM_DRIFT := +wander_ppm=10
SYSTEM_IN_PHASE := +same_phase +ppm_spread=0 +wander_ppm=0 +skew_ps=0
SYSTEM_IN_PHASE_PARTS ?= receive receive_left
system_part_clocks = $(if $(filter $(SYSTEM_IN_PHASE_PARTS),$(1)),$(SYSTEM_IN_PHASE),$(SYSTEM_DRIFT))

.PHONY: test-system test_short_collectives full test-system-full test_rate_1mib test_rate_4mib \
  test_rate_1mib_stress test_latency_256 test_link_pull system-speed system-force
test: test-system
full: test-system-full

test-system: test_short_collectives

$(SYSTEM_LOGS)/short-%.log: $(SYSTEM_WORK)/$(SYSTEM_DUT)-16-$(SYSTEM_CI_MODEL)/Vsystem_tb system-force
	@mkdir -p $(@D)
	-timeout $(SYSTEM_SHORT_TIMEOUT) $< +seed=$(SYSTEM_SEED) +verilator+seed+$(SYSTEM_SEED) \
	  +verilator+rand+reset+2 $(SYSTEM_GRID) $(SYSTEM_SHORT_ARGS) $(call system_part_args,$*) \
	  $(call system_part_clocks,$*) > $@ 2>&1

test_short_collectives: $(foreach part,$(SYSTEM_SHORT_PARTS),$(SYSTEM_LOGS)/short-$(part).log)
	@passed=0; failed=0; \
	for part in $(SYSTEM_SHORT_PARTS); do \
	  log=$(SYSTEM_LOGS)/short-$$part.log; last=$$(tail -1 $$log); echo "$@ $$part: $$last"; \
	  if echo "$$last" | grep -Eq '^[0-9]+ passed, [0-9]+ failed$$'; then \
	    passed=$$((passed + $${last%% *})); f=$${last##*, }; failed=$$((failed + $${f%% *})); \
	  else failed=$$((failed + 1)); echo "$@ $$part: no verdict, see $$log"; fi; \
	done; \
	echo "$$passed passed, $$failed failed"; test $$failed -eq 0 -a $$passed -gt 0

system-force:

# Full-length runs, in word mode
test-system-full: test_rate_1mib test_rate_1mib_stress test_rate_4mib test_latency_256 test_link_pull

test_rate_1mib: $(SYSTEM_WORK)/$(SYSTEM_DUT)-16-word/Vsystem_tb
	@$(call system_run,16-word,$@,43200,+test=rate +bytes=1048576 +timeout_us=4000)

# The same with the CI parts' host stalls and bit errors on every cable
test_rate_1mib_stress: $(SYSTEM_WORK)/$(SYSTEM_DUT)-16-word/Vsystem_tb
	@$(call system_run,16-word,$@,43200,+test=rate +bytes=1048576 +timeout_us=4000 +stall_percent=10 +error_interval_ns=20000)

test_rate_4mib: $(SYSTEM_WORK)/$(SYSTEM_DUT)-16-word/Vsystem_tb
	@$(call system_run,16-word,$@,172800,+test=rate +bytes=4194304 +timeout_us=12000)

test_latency_256: $(SYSTEM_WORK)/$(SYSTEM_DUT)-16-word/Vsystem_tb
	@$(call system_run,16-word,$@,21600,+test=latency_256 +bytes=262144 +lead_us=150 +timeout_us=1500)

test_link_pull: $(SYSTEM_WORK)/$(SYSTEM_DUT)-16-word/Vsystem_tb
	@$(call system_run,16-word,$@,21600,+test=link_pull +bytes=131072 +lead_us=100 +timeout_us=2000)

# Simulation rate: bring-up and idle links on two and on sixteen nodes
SYSTEM_SPEED_US ?= 100
SYSTEM_SPEED_MODELS ?= 2-bit 2-word 16-bit 16-word

system-speed: $(foreach model,$(SYSTEM_SPEED_MODELS),$(SYSTEM_WORK)/$(SYSTEM_DUT)-$(model)/Vsystem_tb)
	@for model in $(SYSTEM_SPEED_MODELS); do \
	  $(call system_run,$$model,speed-$$model,7200,+test=idle +idle_us=$(SYSTEM_SPEED_US) +timeout_us=100000) \
	    >/dev/null || exit 1; \
	  echo "system-speed $(SYSTEM_DUT) $$model: $$(grep 'us simulated' $(SYSTEM_LOGS)/speed-$$model.log)"; \
	done

# Sixteen-node tests outside CI, on the same model
.PHONY: test_link_pull_rd test_ecc test_digest_mismatch test_late_post test_completion_order test_bit_cable
test-system-full: test_link_pull_rd test_ecc test_digest_mismatch test_late_post test_completion_order

test_link_pull_rd: $(SYSTEM_WORK)/$(SYSTEM_DUT)-16-word/Vsystem_tb
	@$(call system_run,16-word,$@,7200,+test=link_pull_rd +bytes=1024 +timeout_us=600)

test_ecc: $(SYSTEM_WORK)/$(SYSTEM_DUT)-16-word/Vsystem_tb
	@$(call system_run,16-word,$@,10800,+test=ecc +timeout_us=800)

test_digest_mismatch: $(SYSTEM_WORK)/$(SYSTEM_DUT)-16-word/Vsystem_tb
	@$(call system_run,16-word,$@,14400,+test=digest_mismatch +timeout_us=1200)

test_late_post: $(SYSTEM_WORK)/$(SYSTEM_DUT)-16-word/Vsystem_tb
	@$(call system_run,16-word,$@,7200,+test=late_post +timeout_us=600)

# Posts queued behind a long collective, and a data lane stuck in mid-frame.
# SYSTEM_FAULT_MODEL=16-mixed runs them on the mixed model.
SYSTEM_FAULT_MODEL ?= 16-word
.PHONY: test_queued_ahead test_queued_ahead_abort test_stuck_lane test_stuck_lane_one
test-system-full: test_queued_ahead test_queued_ahead_abort test_stuck_lane test_stuck_lane_one

test_queued_ahead: $(SYSTEM_WORK)/$(SYSTEM_DUT)-$(SYSTEM_FAULT_MODEL)/Vsystem_tb
	@$(call system_run,$(SYSTEM_FAULT_MODEL),$@,7200,+test=queued_ahead +timeout_us=800)

test_queued_ahead_abort: $(SYSTEM_WORK)/$(SYSTEM_DUT)-$(SYSTEM_FAULT_MODEL)/Vsystem_tb
	@$(call system_run,$(SYSTEM_FAULT_MODEL),$@,7200,+test=queued_ahead_abort +timeout_us=800)

test_stuck_lane: $(SYSTEM_WORK)/$(SYSTEM_DUT)-$(SYSTEM_FAULT_MODEL)/Vsystem_tb
	@$(call system_run,$(SYSTEM_FAULT_MODEL),$@,7200,+test=stuck_lane +stuck_value=0 +timeout_us=600)

test_stuck_lane_one: $(SYSTEM_WORK)/$(SYSTEM_DUT)-$(SYSTEM_FAULT_MODEL)/Vsystem_tb
	@$(call system_run,$(SYSTEM_FAULT_MODEL),$@,7200,+test=stuck_lane +stuck_value=1 +timeout_us=600)

# A coll_seq used again while an abort of its earlier use still travels, and a
# core reset once the count of posts has passed 256
.PHONY: test_reuse_late_abort test_reuse_second_copy test_reuse_queued_abort test_count_core_reset
test-system-full: test_reuse_late_abort test_reuse_second_copy test_reuse_queued_abort test_count_core_reset

test_reuse_late_abort: $(SYSTEM_WORK)/$(SYSTEM_DUT)-$(SYSTEM_FAULT_MODEL)/Vsystem_tb
	@$(call system_run,$(SYSTEM_FAULT_MODEL),$@,7200,+test=reuse_late_abort +timeout_us=600)

test_reuse_second_copy: $(SYSTEM_WORK)/$(SYSTEM_DUT)-$(SYSTEM_FAULT_MODEL)/Vsystem_tb
	@$(call system_run,$(SYSTEM_FAULT_MODEL),$@,7200,+test=reuse_second_copy +timeout_us=700)

test_reuse_queued_abort: $(SYSTEM_WORK)/$(SYSTEM_DUT)-$(SYSTEM_FAULT_MODEL)/Vsystem_tb
	@$(call system_run,$(SYSTEM_FAULT_MODEL),$@,10800,+test=reuse_queued_abort +timeout_us=800)

test_count_core_reset: $(SYSTEM_WORK)/$(SYSTEM_DUT)-$(SYSTEM_FAULT_MODEL)/Vsystem_tb
	@$(call system_run,$(SYSTEM_FAULT_MODEL),$@,7200,+test=count_core_reset +timeout_us=600)

# An abort of a collective that short ones beside it have left 4,064 numbers
# behind the last post, and a post right after a core reset
.PHONY: test_span_abort test_core_reset_post test_core_reset_post_rd test_core_reset_post_up \
  test_core_reset_post_up_rd
test-system-full: test_span_abort test_core_reset_post test_core_reset_post_rd test_core_reset_post_up \
  test_core_reset_post_up_rd

test_span_abort: $(SYSTEM_WORK)/$(SYSTEM_DUT)-$(SYSTEM_FAULT_MODEL)/Vsystem_tb
	@$(call system_run,$(SYSTEM_FAULT_MODEL),$@,10800,+test=span_abort +timeout_us=1500)

test_core_reset_post: $(SYSTEM_WORK)/$(SYSTEM_DUT)-$(SYSTEM_FAULT_MODEL)/Vsystem_tb
	@$(call system_run,$(SYSTEM_FAULT_MODEL),$@,7200,+test=core_reset_post +timeout_us=800)

test_core_reset_post_rd: $(SYSTEM_WORK)/$(SYSTEM_DUT)-$(SYSTEM_FAULT_MODEL)/Vsystem_tb
	@$(call system_run,$(SYSTEM_FAULT_MODEL),$@,7200,+test=core_reset_post_rd +timeout_us=800)

test_core_reset_post_up: $(SYSTEM_WORK)/$(SYSTEM_DUT)-$(SYSTEM_FAULT_MODEL)/Vsystem_tb
	@$(call system_run,$(SYSTEM_FAULT_MODEL),$@,7200,+test=core_reset_post_up +timeout_us=800)

test_core_reset_post_up_rd: $(SYSTEM_WORK)/$(SYSTEM_DUT)-$(SYSTEM_FAULT_MODEL)/Vsystem_tb
	@$(call system_run,$(SYSTEM_FAULT_MODEL),$@,7200,+test=core_reset_post_up_rd +timeout_us=800)

test_completion_order: $(SYSTEM_WORK)/$(SYSTEM_DUT)-16-word/Vsystem_tb
	@$(call system_run,16-word,$@,7200,+test=completion_order +stall_percent=10 +timeout_us=600)

# Word model whose nodes 0 and 1 have a second engine with bit-mode links. With
# +bit_nodes those run link 0 between them bit by bit at both ends and their other
# six links at their own receiver, so training, DELAYF setting, word lock and
# deskew run on the real top. The idle engines cost about half again in run time,
# so the full-length runs keep the plain word model.
$(SYSTEM_WORK)/$(SYSTEM_DUT)-16-mixed/Vsystem_tb: $(CELLS_SIM_SOURCES) $(SYSTEM_DUT_SOURCES) \
    $(SYSTEM_TB_SOURCES) $(SYSTEM_TB_HEADERS) $(SYSTEM_TB_CC) $(BUILD)/ref/libar_ref.a mk/system.mk
	@mkdir -p $(@D)
	verilator $(SYSTEM_VERILATOR_FLAGS) -GNODES=16 -GWORD_MODE=1 -GBIT_NODES=2 \
	  --top-module system_tb -I$(abspath $(SYSTEM_DIR)) --Mdir $(@D)/obj -o ../Vsystem_tb \
	  $(abspath $(CELLS_SIM_SOURCES) $(SYSTEM_DUT_SOURCES) $(SYSTEM_TB_SOURCES) $(SYSTEM_TB_CC) \
	  $(BUILD)/ref/libar_ref.a) > $(@D)/build.log 2>&1 || { tail -40 $(@D)/build.log; exit 1; }

test: test_bit_cable

test_bit_cable: $(SYSTEM_WORK)/$(SYSTEM_DUT)-16-mixed/Vsystem_tb
	@$(call system_run,16-mixed,$@,3600,+test=bit_cable +bit_nodes +timeout_us=120)
