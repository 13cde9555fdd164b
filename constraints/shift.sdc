source /opt/signoff/sdc.tcl

# CASE ANALYSIS
# Shift mode: the root mux passes scan_clk, every clock gate is open and every flop takes its scan input.
set_case_analysis 1 [get_ports scan_mode]
set_case_analysis 1 [get_ports scan_en]

# CLOCKS
create_clock -name scan_clk -period 40.0 [get_ports scan_clk]

# FORWARDED CLOCKS
# The open dividing gates pass scan_clk to both forwarded clock outputs.
create_generated_clock -name scan_clk_core_o -source [get_pins u_clocks/u_gate_core/u_cell/GCLK] -master_clock scan_clk -divide_by 1 [get_ports clk_core_o]
create_generated_clock -name scan_clk_cfg_o -source [get_pins u_clocks/u_gate_cfg/u_cell/GCLK] -master_clock scan_clk -divide_by 1 [get_ports clk_cfg_o]

# UNCERTAINTY
set_clock_uncertainty -setup 1.20 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

source constraints/environment.sdc

# PORTS
# Every clocked port is timed against scan_clk with half its period outside.
set inputs [get_ports {adc_data_i* scan_in* reg_req_i reg_we_i reg_addr_i* reg_wdata_i* rpt_ready_i}]
set outputs [get_ports {seq_chip_o scan_out* reg_ack_o reg_err_o reg_rdata_o* rpt_valid_o rpt_data_o* rpt_last_o rpt_abort_o}]
set outside [at_mean_arrival scan_clk]
set_input_delay {*}$outside -max 20.0 $inputs
set_input_delay {*}$outside -min 0.0 $inputs
set_output_delay {*}$outside -max 20.0 $outputs
set_output_delay {*}$outside -min 0.0 $outputs
