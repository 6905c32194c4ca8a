# ============================================================================
# func.sdc : a core_clk period that the chains cannot meet
# ============================================================================
# In ns, as sign-off writes the constraints that flat timing reads.

create_clock -name core_clk -period 0.06 [get_ports core_clk]
set_input_delay  -clock core_clk 0 [get_ports req_valid]
set_output_delay -clock core_clk 0 [get_ports res_valid]
