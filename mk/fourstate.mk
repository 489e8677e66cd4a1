# Four-state reset run of the whole engine in Icarus Verilog
FOURSTATE_DIR := tests/unit/fourstate
FOURSTATE_WORK ?= $(BUILD)/fourstate
FOURSTATE_SOURCES ?= $(shell cat rtl/files.f 2>/dev/null)
FOURSTATE_TIMEOUT ?= 600
FOURSTATE_ARGS ?=

.PHONY: test-fourstate
test: test-fourstate

# Icarus cannot read the RTL itself, so it simulates the design as Yosys
# elaborates it: read_slang and proc, with the behavioural RAM copies instead of
# DP16KD and the cell models behind the black boxes.
FOURSTATE_ELAB = read_slang --no-synthesis-define --best-effort-hierarchy \
  --empty-blackboxes $(shell yosys-config --datdir)/ecp5/cells_bb.v $(FOURSTATE_SOURCES) --top euporie_ar_top; \
  hierarchy -check -top euporie_ar_top; proc; bwmuxmap; opt_clean

$(FOURSTATE_WORK)/euporie_ar_elab.v: $(FOURSTATE_SOURCES) mk/fourstate.mk
	@test -n "$(FOURSTATE_SOURCES)" || { echo "test-fourstate: check cannot run, rtl/files.f is empty or missing"; exit 1; }
	@mkdir -p $(@D)
	yosys -q -l $(@D)/elab.log -p '$(FOURSTATE_ELAB); write_verilog -noattr $@' \
	  || { echo "test-fourstate: check cannot run, Yosys did not elaborate the top"; exit 1; }

$(FOURSTATE_WORK)/timescale.sv:
	@mkdir -p $(@D)
	printf '`timescale 1ps / 1ps\n' > $@

$(FOURSTATE_WORK)/fourstate_tb.vvp: $(FOURSTATE_WORK)/timescale.sv $(CELLS_SIM_SOURCES) \
    $(FOURSTATE_WORK)/euporie_ar_elab.v $(FOURSTATE_DIR)/fourstate_tb.sv
	iverilog -g2012 -s fourstate_tb -o $@ $^ > $(@D)/iverilog.log 2>&1 \
	  || { cat $(@D)/iverilog.log; echo "test-fourstate: check cannot run, Icarus did not compile"; exit 1; }

# Passes only on exit status 0 and a last line "N passed, 0 failed" with N above zero
test-fourstate: $(FOURSTATE_WORK)/fourstate_tb.vvp
	@timeout $(FOURSTATE_TIMEOUT) vvp -n $< $(FOURSTATE_ARGS) > $(FOURSTATE_WORK)/run.log 2>&1; status=$$?; \
	grep -E '^(PASS|FAIL|domain resets)' $(FOURSTATE_WORK)/run.log; tail -1 $(FOURSTATE_WORK)/run.log; \
	if [ $$status -eq 124 ]; then echo "test-fourstate: timed out after $(FOURSTATE_TIMEOUT) s"; exit 1; fi; \
	if [ $$status -ne 0 ] || ! tail -1 $(FOURSTATE_WORK)/run.log | grep -Eq '^[1-9][0-9]* passed, 0 failed$$'; then \
	  echo "test-fourstate: failed (exit $$status), see $(FOURSTATE_WORK)/run.log"; exit 1; fi
