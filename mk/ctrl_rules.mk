# Control unit: record, abort-mark, edge-table, polled-hold and ECC injection rules
CTRL_RULES_DIR ?= $(BUILD)/ctrl_rules
CTRL_RULES_SEED ?= 1
# The push-mode record cases run the control unit beside the real host port
CTRL_RULES_UNIT ?= $(CTRL_SOURCES) $(filter-out $(CTRL_SOURCES),$(HOST_SOURCES)) $(HOST_CELLS)
CTRL_RULES_SRCS := tests/unit/ctrl/control_rules_tb.sv tests/unit/ctrl/control_tb_exit.cc
CTRL_RULES_BIN := $(CTRL_RULES_DIR)/obj/Vcontrol_rules_tb

.PHONY: test-ctrl-rules
test: test-ctrl-rules

$(CTRL_RULES_BIN): $$(CTRL_RULES_UNIT) $(CTRL_RULES_SRCS)
	@mkdir -p $(CTRL_RULES_DIR)
	verilator --binary --timing -O2 -j 4 -Wno-fatal +define+AR_SIM_SYNC_JITTER \
	  --x-assign unique --x-initial unique \
	  --top-module control_rules_tb --Mdir $(CTRL_RULES_DIR)/obj -o Vcontrol_rules_tb \
	  $(abspath $(CTRL_RULES_UNIT) $(CTRL_RULES_SRCS))

# A hang, a crash, a run past two minutes or any failed check fails the target
test-ctrl-rules: $(CTRL_RULES_BIN)
	timeout 120 $(CTRL_RULES_BIN) +seed=$(CTRL_RULES_SEED) +verilator+seed+$(CTRL_RULES_SEED) \
	  +verilator+rand+reset+2 > $(CTRL_RULES_DIR)/run.log; status=$$?; \
	  cat $(CTRL_RULES_DIR)/run.log; \
	  test $$status -eq 0 && tail -n 1 $(CTRL_RULES_DIR)/run.log | grep -Eq '^[0-9]+ passed, 0 failed$$'
