# Gate-level smoke test of the synthesized netlist in Verilator
GATE_DIR := tests/unit/gate
GATE_WORK ?= $(BUILD)/gate
GATE_NETLIST ?= $(FLOW_NETLIST)
GATE_TIMEOUT ?= 1800
GATE_ECP5 = $(shell yosys-config --datdir)/ecp5

# Yosys's own ECP5 models cover the logic cells. Its DP16KD has no behaviour, so
# the test binds its own, and the clock, PLL and I/O register cells use the
# project's models, which Yosys has only as black boxes. common_sim.vh is read
# without cells_sim.v because that file declares the empty DP16KD.
GATE_LIBRARY = $(GATE_ECP5)/common_sim.vh $(GATE_ECP5)/ccu2c_sim.vh $(CELLS_SIM_SOURCES) $(GATE_DIR)/DP16KD.sv

# The netlist gives about 280 MB of C++. Compiled with -O0 it builds in minutes
# and still runs fast enough, whereas the default -Os takes most of an hour.
GATE_VERILATOR_FLAGS := --binary --timing --timescale 1ps/1ps -DNO_INCLUDES -j 2 \
  -MAKEFLAGS OPT_FAST=-O0 -MAKEFLAGS OPT_SLOW=-O0 -MAKEFLAGS OPT_GLOBAL=-O0 \
  -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN

.PHONY: test-gate
full: test-gate

# A netlist given from elsewhere has no rule, so its absence must be reported here
ifneq ($(GATE_NETLIST),$(FLOW_NETLIST))
$(GATE_NETLIST):
	@echo "test-gate: check cannot run, netlist $@ is missing"; exit 1
endif

$(GATE_WORK)/euporie_ar_gate.v: $(GATE_NETLIST)
	@test -s $< || { echo "test-gate: check cannot run, netlist $< is missing"; exit 1; }
	@mkdir -p $(@D)
	yosys -q -l $(@D)/netlist.log -p 'read_json $<; write_verilog -noattr $@' \
	  || { rm -f $@; echo "test-gate: check cannot run, Yosys did not read $<"; exit 1; }

$(GATE_WORK)/sim: $(GATE_WORK)/euporie_ar_gate.v $(GATE_LIBRARY) $(GATE_DIR)/gate_tb.sv
	rm -rf $(@D)/obj
	verilator $(GATE_VERILATOR_FLAGS) --top-module gate_tb --Mdir $(@D)/obj -o ../sim \
	  $(abspath $(GATE_LIBRARY) $< $(GATE_DIR)/gate_tb.sv) > $(@D)/build.log 2>&1 \
	  || { tail -20 $(@D)/build.log; echo "test-gate: check cannot run, Verilator did not build"; exit 1; }

# Passes only on exit status 0 and a result line "N passed, 0 failed" with N above
# zero. Verilator prints its own line after $finish, so the result is not the last one.
test-gate: $(GATE_WORK)/sim
	@timeout $(GATE_TIMEOUT) $< +verilator+quiet > $(GATE_WORK)/run.log 2>&1; status=$$?; \
	result=$$(grep -E '^[0-9]+ passed, [0-9]+ failed$$' $(GATE_WORK)/run.log | tail -1); \
	grep -E '^(PASS|FAIL)' $(GATE_WORK)/run.log; echo "$$result"; \
	if [ $$status -eq 124 ]; then echo "test-gate: check cannot run, timed out after $(GATE_TIMEOUT) s"; exit 1; fi; \
	if [ $$status -ne 0 ]; then echo "test-gate: check cannot run, the simulation exited with $$status"; exit 1; fi; \
	if ! echo "$$result" | grep -Eq '^[1-9][0-9]* passed, 0 failed$$'; then \
	  echo "test-gate: failed, see $(GATE_WORK)/run.log"; exit 1; fi
