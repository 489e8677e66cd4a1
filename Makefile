# euporie-ar build and test entry points
BUILD ?= build
PYTHON ?= python3
CXX ?= g++
CXXFLAGS ?= -O2 -std=c++17 -Wall -Wextra

.PHONY: all test lint model synth pnr full clean
all: test

include $(sort $(wildcard mk/*.mk))

clean:
	rm -rf $(BUILD)/*

# The longest builds go first, so that make -j starts them before the short checks
.PHONY: slow-builds
slow-builds: $(FLOW_NETLIST) $(SYSTEM_WORK)/$(SYSTEM_DUT)-16-$(SYSTEM_CI_MODEL)/Vsystem_tb
