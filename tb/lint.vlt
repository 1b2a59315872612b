`verilator_config

// behavioural primitive models with delays and testbench controls, not design logic
lint_off -file "*sim/ecp5/*"

// the shared package names every figure of the specification, and some of them
// (CHANNELS, MAX_PAYLOAD, STAGING_READ_LATENCY) are used by no unit
lint_off -rule UNUSEDPARAM -file "*rtl/pkg/splitter_pkg.sv"

// cross_reset sends its read-side reset to the write side as data through a
// synchronizer, while the same reset clears the read side asynchronously
lint_off -rule SYNCASYNCNET -file "*rtl/rx/rx_fabric.sv" -match "*fifo_read_reset*"

// the lane walk's simulation checks start disarmed at time zero, because the
// core clock can run before the first reset
lint_off -rule PROCASSINIT -file "*rtl/lane/lane_walk.sv" -match "*armed*"
