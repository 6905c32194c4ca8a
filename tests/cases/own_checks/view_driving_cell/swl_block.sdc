# ============================================================================
# swl_block.sdc : view constraints that keep the driving cell
# ============================================================================

create_clock -name core_clk -period 1000 [get_ports core_clk]

# The limit and derates that the view checks take the input arcs with
set_max_transition 100 [current_design]
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The driving cell is set without the SWL_VIEW guard, so write_timing_model
# folds its delay into the input arcs.
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports lkp_valid]

set_input_delay  600 -clock core_clk [get_ports lkp_valid]
set_output_delay 600 -clock core_clk [get_ports rsp_valid]
set_load 4 [get_ports rsp_valid]
