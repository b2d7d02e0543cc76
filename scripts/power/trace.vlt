`verilator_config
tracing_off -file "*/clock_gate_cells.v"
tracing_off -file "*/sg13g2_sram/*"
