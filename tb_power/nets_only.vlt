`verilator_config

// Only the nets of the design are traced, and each pin then takes the
// activity of its net. Tracing every pin inside the cell models made the
// workload run three times as long.
tracing_off -file "*/primitives.v"
tracing_off -file "*/kit_sequential.v"
tracing_off -file "*/sky130_fd_sc_hd.v"
tracing_off -file "*/sram_model.v"
