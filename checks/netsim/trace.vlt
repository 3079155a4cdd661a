// ============================================================================
// trace.vlt  Activity dump limited to the design under test
// ============================================================================

`verilator_config

// The testbench's own signals are left out by scope, not by file, since the
// design's instance in its top file would otherwise leave the dump too.
tracing_off -file "*tb/mud_*"
tracing_off -file "*/checks/netsim/bench_watch.v"
tracing_off -scope "leola_mud_tb" -levels 1
