`verilator_config
// The models are behavioural: blocking assignments in clocked blocks, variable
// initializers and computed delays are how they are written
lint_off -rule BLKSEQ -file "*tests/system/*"
lint_off -rule PROCASSINIT -file "*tests/system/*"
lint_off -rule ZERODLY -file "*tests/system/*"

// Packet fields and counters mix int and longint arithmetic on purpose
lint_off -rule WIDTHEXPAND -file "*tests/system/*"
lint_off -rule WIDTHTRUNC -file "*tests/system/*"

// Header words are read field by field, and each cable mode leaves one path unread
lint_off -rule UNUSEDSIGNAL -file "*tests/system/*"

// The reference oscillator needs no quarter-period copy
lint_off -rule PINCONNECTEMPTY -file "*tests/system/system_tb.sv"

// The pair model and the classes sit beside the module that uses them
lint_off -rule DECLFILENAME -file "*tests/system/*"

// The stub's behavioural core reads the domain resets as levels
lint_off -rule SYNCASYNCNET -file "*tests/system/stub/*"

// The shared package holds constants the stub does not need
lint_off -rule UNUSEDPARAM -file "*/ar_pkg.sv"
