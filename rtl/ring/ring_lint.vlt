`verilator_config
// Lint waivers for the ring slice

// The shared package holds constants for every unit, and each uses only a few
lint_off -rule UNUSEDPARAM -file "*rtl/pkg/ar_pkg.sv"

// hdr_number takes the whole header for its two number fields
lint_off -rule UNUSEDSIGNAL -file "*rtl/pkg/ar_pkg.sv" -match "*'hdr'*"

// FIFO flags and counts that a user does not need are left open
lint_off -rule PINCONNECTEMPTY -file "*rtl/ring/*.sv"
lint_off -rule PINCONNECTEMPTY -file "*rtl/bank/*.sv"
