# Soft core reset and short host reset cases on one top level in Icarus Verilog
RESETS_DIR := tests/unit/resets
RESETS_WORK ?= $(BUILD)/resets
RESETS_SOURCES ?= $(shell cat rtl/files.f 2>/dev/null)
RESETS_TIMEOUT ?= 900

.PHONY: test-resets resets-force
test: test-resets

# The same elaboration as the four-state run, with the word-mode cable port
RESETS_ELAB = read_slang --no-synthesis-define --best-effort-hierarchy -D AR_WORD_CABLE -G WORD_MODE=1 \
  --empty-blackboxes $(shell yosys-config --datdir)/ecp5/cells_bb.v $(RESETS_SOURCES) --top euporie_ar_top; \
  hierarchy -check -top euporie_ar_top; proc; bwmuxmap; opt_clean

$(RESETS_WORK)/euporie_ar_elab.v: $(RESETS_SOURCES) mk/resets.mk
	@test -n "$(RESETS_SOURCES)" || { echo "test-resets: check cannot run, rtl/files.f is empty or missing"; exit 1; }
	@mkdir -p $(@D)
	yosys -q -l $(@D)/elab.log -p '$(RESETS_ELAB); write_verilog -noattr $@' \
	  || { echo "test-resets: check cannot run, Yosys did not elaborate the top"; exit 1; }

$(RESETS_WORK)/timescale.sv:
	@mkdir -p $(@D)
	printf '`timescale 1ps / 1ps\n' > $@

$(RESETS_WORK)/resets_tb.vvp: $(RESETS_WORK)/timescale.sv $(CELLS_SIM_SOURCES) \
    $(RESETS_WORK)/euporie_ar_elab.v $(RESETS_DIR)/resets_tb.sv
	iverilog -g2012 -s resets_tb -o $@ $^ > $(@D)/iverilog.log 2>&1 \
	  || { cat $(@D)/iverilog.log; echo "test-resets: check cannot run, Icarus did not compile"; exit 1; }

# One run per part, side by side under make -j
RESETS_PARTS := core_reset core_stop_100_200 core_stop_200_400 core_stop_300_600 \
  host_2000 host_5000 host_10000 host_20000

# core_stop_A_B stops both references A ns after the pause rises for B ns, and
# host_W pulses hp_reset_n low for W ps
resets_words = $(subst _, ,$(1))
resets_args = $(if $(filter core_reset,$(1)),+case=core_reset,$(if $(filter core_stop_%,$(1)),\
  +case=core_reset_clock_stop +stop_delay_ns=$(word 3,$(resets_words)) +stop_ns=$(word 4,$(resets_words)),\
  +case=host_pulse +width_ps=$(word 2,$(resets_words))))

$(RESETS_WORK)/%.log: $(RESETS_WORK)/resets_tb.vvp resets-force
	-timeout $(RESETS_TIMEOUT) vvp -n $< $(call resets_args,$*) > $@ 2>&1

resets-force:

test-resets: $(foreach part,$(RESETS_PARTS),$(RESETS_WORK)/$(part).log)
	@passed=0; failed=0; \
	for part in $(RESETS_PARTS); do \
	  log=$(RESETS_WORK)/$$part.log; grep -E '^(PASS|FAIL)' $$log; last=$$(tail -1 $$log); \
	  if echo "$$last" | grep -Eq '^[0-9]+ passed, [0-9]+ failed$$'; then \
	    passed=$$((passed + $${last%% *})); f=$${last##*, }; failed=$$((failed + $${f%% *})); \
	  else failed=$$((failed + 1)); echo "FAIL $$part: no verdict, see $$log"; fi; \
	done; \
	echo "$$passed passed, $$failed failed"; test $$failed -eq 0 -a $$passed -gt 0
