# Line coverage of rtl/ over the unit testbenches and the sixteen-node CI parts
COVERAGE_DIR = $(BUILD)/coverage
COVERAGE_MINIMUM ?= 90

.PHONY: coverage coverage-check

# The unit files are read after this one, so prerequisites naming their sources
# are expanded a second time, once every file has been read.
.SECONDEXPANSION:

# Most testbenches end through _Exit or exit to set their exit status, which
# skips the write of the counts. The linker sends those calls through hooks
# that write them first.
define COVERAGE_EXIT_HOOK
// Writes the coverage counts before a testbench leaves through _Exit or exit
#include "verilated.h"
#include "verilated_cov.h"

extern "C" [[noreturn]] void __real__Exit(int status);
extern "C" [[noreturn]] void __real_exit(int status);

extern "C" [[noreturn]] void __wrap__Exit(int status)
{
    Verilated::threadContextp()->coveragep()->write();
    __real__Exit(status);
}

extern "C" [[noreturn]] void __wrap_exit(int status)
{
    Verilated::threadContextp()->coveragep()->write();
    __real_exit(status);
}
endef

export COVERAGE_EXIT_HOOK

COVERAGE_HOOK = $(COVERAGE_DIR)/exit_hook.cc
COVERAGE_FLAGS = --coverage-line -LDFLAGS -Wl,--wrap=_Exit,--wrap=exit $(abspath $(COVERAGE_HOOK))

$(COVERAGE_HOOK): mk/coverage.mk
	@mkdir -p $(@D)
	printf '%s\n' "$$COVERAGE_EXIT_HOOK" > $@

# A build keeps its log, and a run leaves its counts and its exit status. A
# failed run still counts, and the report step fails on it afterwards.
coverage_build = verilator $(1) $(COVERAGE_FLAGS) --Mdir $(@D)/obj -o ../$(@F) > $(@D)/build.log 2>&1 \
  || { tail -40 $(@D)/build.log; exit 1; }
coverage_run = $(1) +verilator+coverage+file+$(abspath $@) > $(abspath $(basename $@)).log 2>&1; \
  echo $$? > $(abspath $(basename $@)).status; tail -1 $(abspath $(basename $@)).log

# Unit testbenches, with the flags of their own targets
$(COVERAGE_DIR)/ctrl/Vcontrol_tb: $$(CTRL_TB_UNIT) $$(CTRL_TB_SRCS) $(COVERAGE_HOOK)
	@mkdir -p $(@D)
	$(call coverage_build,--binary --timing -O2 -j 4 -Wno-fatal +define+AR_SIM_SYNC_JITTER \
	  --x-assign unique --x-initial unique --top-module control_tb $(abspath $(CTRL_TB_UNIT) $(CTRL_TB_SRCS)))

$(COVERAGE_DIR)/ctrl.dat: $(COVERAGE_DIR)/ctrl/Vcontrol_tb
	$(call coverage_run,timeout 120 $< +seed=$(CTRL_TB_SEED) +verilator+seed+$(CTRL_TB_SEED) \
	  +verilator+rand+reset+2)

$(COVERAGE_DIR)/host/Vhost_port_tb: $$(HOST_TB_RTL) $$(HOST_CELLS) $$(HOST_TB_SRCS) $(COVERAGE_HOOK)
	@mkdir -p $(@D)
	$(call coverage_build,--binary --timing -O2 -j 4 -Wno-fatal +define+AR_SIM_SYNC_JITTER \
	  --timescale 1ns/1ps --x-assign unique --x-initial unique --top-module host_port_tb \
	  $(abspath $(HOST_CELLS) $(HOST_TB_RTL) $(HOST_TB_SRCS)))

$(COVERAGE_DIR)/host.dat: $(COVERAGE_DIR)/host/Vhost_port_tb
	$(call coverage_run,timeout 120 $< +verilator+seed+$(HOST_TB_SEED) +verilator+rand+reset+2)

$(COVERAGE_DIR)/link_mac/Vlink_mac_tb: $$(LINK_MAC_SOURCES) $$(LINK_MAC_TB_SRCS) $(COVERAGE_HOOK)
	@mkdir -p $(@D)
	$(call coverage_build,--binary --timing -O2 -j 4 -Wno-fatal -Werror-USERERROR \
	  +define+AR_SIM_SYNC_JITTER --x-assign unique --x-initial unique --top-module link_mac_tb \
	  $(abspath $(LINK_MAC_SOURCES) $(LINK_MAC_TB_SRCS)))

# This one also writes coverage.dat into the working folder, so it runs in its own
$(COVERAGE_DIR)/link_mac.dat: $(COVERAGE_DIR)/link_mac/Vlink_mac_tb
	$(call coverage_run,cd $(<D) && ./$(<F) +verilator+seed+$(LINK_MAC_TB_SEED) +verilator+rand+reset+2)

$(COVERAGE_DIR)/link_ram/Vram_sdp_dc_reg_tb: $$(LINK_RAM_SOURCES) $(COVERAGE_HOOK)
	@mkdir -p $(@D)
	$(call coverage_build,--binary --timing -Wno-fatal --top-module ram_sdp_dc_reg_tb \
	  $(abspath $(LINK_RAM_SOURCES)))

$(COVERAGE_DIR)/link_ram.dat: $(COVERAGE_DIR)/link_ram/Vram_sdp_dc_reg_tb
	$(call coverage_run,$<)

$(COVERAGE_DIR)/phy/Vlink_phy_tb: $$(PHY_SOURCES) $$(PHY_CELLS) $$(PHY_TB_SRCS) $(COVERAGE_HOOK)
	@mkdir -p $(@D)
	$(call coverage_build,--binary --timing --timescale 1ps/1ps -O2 -j 4 -Wno-fatal \
	  +define+AR_SIM_SYNC_JITTER --top-module link_phy_tb $(abspath $(PHY_CELLS) $(PHY_SOURCES) $(PHY_TB_SRCS)))

$(COVERAGE_DIR)/phy.dat: $(COVERAGE_DIR)/phy/Vlink_phy_tb
	$(call coverage_run,timeout $(PHY_TB_TIMEOUT) $< +verilator+seed+$(PHY_TB_SEED))

$(COVERAGE_DIR)/rd/Vrd_engine_tb: $$(RD_TB_ENGINE) $$(RD_TB_LANE) $$(RD_TB_SRCS) $(BUILD)/ref/libar_ref.a \
    $(COVERAGE_HOOK)
	@mkdir -p $(@D)
	$(call coverage_build,--binary --timing -O2 -j 4 -Wno-fatal --x-assign unique --x-initial unique \
	  -CFLAGS "-std=c++17 -I$(abspath $(AR_REF_DIR))" --top-module rd_engine_tb \
	  $(abspath $(RD_TB_ENGINE) $(RD_TB_LANE) $(RD_TB_SRCS) $(BUILD)/ref/libar_ref.a))

$(COVERAGE_DIR)/rd.dat: $(COVERAGE_DIR)/rd/Vrd_engine_tb
	$(call coverage_run,timeout 120 $< +seed=$(RD_TB_SEED) +verilator+seed+$(RD_TB_SEED) \
	  +verilator+rand+reset+2)

$(COVERAGE_DIR)/ring/Vring_slice_tb: $$(RING_TB_SLICE) $$(REDUCE_SOURCES) $$(RING_TB_SRCS) \
    $(BUILD)/ref/libar_ref.a $(COVERAGE_HOOK)
	@mkdir -p $(@D)
	$(call coverage_build,$(patsubst verilator%,%,$(RING_TB_VERILATOR)))

$(COVERAGE_DIR)/ring.dat: $(COVERAGE_DIR)/ring/Vring_slice_tb
	$(call coverage_run,timeout 180 $< +seed=$(RING_TB_SEED) +verilator+seed+$(RING_TB_SEED) \
	  +verilator+rand+reset+2)

$(COVERAGE_DIR)/ring_geometry/Vring_geometry_tb: rtl/ring/ring_pkg.sv rtl/ring/ring_geometry.sv \
    tests/unit/ring_slice/ring_geometry_tb.sv $(COVERAGE_HOOK)
	@mkdir -p $(@D)
	$(call coverage_build,--binary --timing -Wno-fatal -Werror-USERERROR --top-module ring_geometry_tb \
	  $(abspath rtl/ring/ring_pkg.sv rtl/ring/ring_geometry.sv tests/unit/ring_slice/ring_geometry_tb.sv))

$(COVERAGE_DIR)/ring_geometry.dat: $(COVERAGE_DIR)/ring_geometry/Vring_geometry_tb
	$(call coverage_run,timeout 60 $<)

# The reduce lane's own target already counts lines
$(COVERAGE_DIR)/reduce_lane.dat: test-reduce-lane
	@mkdir -p $(@D)
	cp $(REDUCE_TB_DIR)/coverage.dat $@
	echo 0 > $(basename $@).status

# The sixteen-node model and its CI parts
$(COVERAGE_DIR)/system/Vsystem_tb: $$(CELLS_SIM_SOURCES) $$(SYSTEM_DUT_SOURCES) $$(SYSTEM_TB_SOURCES) \
    $$(SYSTEM_TB_HEADERS) $$(SYSTEM_TB_CC) $(BUILD)/ref/libar_ref.a $(COVERAGE_HOOK)
	@mkdir -p $(@D)
	$(call coverage_build,$(SYSTEM_VERILATOR_FLAGS) -GNODES=16 -GWORD_MODE=1 --top-module system_tb \
	  -I$(abspath $(SYSTEM_DIR)) $(abspath $(CELLS_SIM_SOURCES) $(SYSTEM_DUT_SOURCES) \
	  $(SYSTEM_TB_SOURCES) $(SYSTEM_TB_CC) $(BUILD)/ref/libar_ref.a))

$(COVERAGE_DIR)/system-%.dat: $(COVERAGE_DIR)/system/Vsystem_tb
	$(call coverage_run,timeout $(SYSTEM_SHORT_TIMEOUT) $< +seed=$(SYSTEM_SEED) \
	  +verilator+seed+$(SYSTEM_SEED) +verilator+rand+reset+2 $(SYSTEM_GRID) $(SYSTEM_SHORT_ARGS) \
	  $(call system_part_args,$*) $(call system_part_clocks,$*))

COVERAGE_DATA = $(addprefix $(COVERAGE_DIR)/,ctrl.dat host.dat link_mac.dat link_ram.dat phy.dat rd.dat \
  ring.dat ring_geometry.dat reduce_lane.dat $(foreach part,$(SYSTEM_SHORT_PARTS),system-$(part).dat))

# Merge, report, and fail on a run that failed or a report that cannot be made
$(COVERAGE_DIR)/merged.dat: $$(COVERAGE_DATA)
	verilator_coverage --write $@ $^
	$(PYTHON) scripts/coverage_report.py $@ --output $(COVERAGE_DIR)/report.txt
	@failed=0; for data in $^; do status=$$(cat $${data%.dat}.status 2>/dev/null || echo missing); \
	  if [ "$$status" != 0 ]; then echo "coverage: $$data: run failed (exit $$status)"; failed=1; fi; \
	done; if [ $$failed -ne 0 ]; then rm -f $@; exit 1; fi

coverage: $(COVERAGE_DIR)/merged.dat

coverage-check: $(COVERAGE_DIR)/merged.dat
	$(PYTHON) scripts/coverage_report.py $< --minimum $(COVERAGE_MINIMUM) > /dev/null
