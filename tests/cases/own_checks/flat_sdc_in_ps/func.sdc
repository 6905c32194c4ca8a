# ============================================================================
# func.sdc : the constraints of flat_boundary_net in ps, not in ns
# ============================================================================

create_clock -name core_clk -period 1000 [get_ports core_clk]
set_input_delay  -clock core_clk 100 [get_ports req_valid]
set_output_delay -clock core_clk 0 [get_ports res_valid]
