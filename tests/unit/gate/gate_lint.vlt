`verilator_config
// The testbench is behavioural: blocking assignments in clocked blocks and
// variable initializers are how it is written
lint_off -rule BLKSEQ -file "*tests/unit/gate/gate_tb.sv"
lint_off -rule PROCASSINIT -file "*tests/unit/gate/gate_tb.sv"
