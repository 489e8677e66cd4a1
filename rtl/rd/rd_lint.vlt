`verilator_config
// Lint waivers for the recursive-doubling engine

// The shared package holds constants for every unit, and each uses only a few
lint_off -rule UNUSEDPARAM -file "*rtl/pkg/ar_pkg.sv"

// hdr_number takes the whole header for its two number fields
lint_off -rule UNUSEDSIGNAL -file "*rtl/pkg/ar_pkg.sv" -match "*'hdr'*"

// Coder halves that a user does not need are left open
lint_off -rule PINCONNECTEMPTY -file "*rtl/rd/*.sv"
