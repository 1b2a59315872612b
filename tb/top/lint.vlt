`verilator_config

// every delay of the timed testbench is computed at run time
lint_off -rule ZERODLY -file "*tb/top/*"

// the receive drivers change their pins from a task with nonblocking assignments, so the device
// samples them after the clock edge of the same time step
lint_off -rule INITIALDLY -file "*tb/top/rx_link_driver.sv"
