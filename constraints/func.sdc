source /opt/signoff/sdc.tcl

# CASE ANALYSIS
# Functional mode: the root mux passes clk_smp and every flop takes its functional input.
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]

# CLOCKS
create_clock -name clk_smp -period 5.0 [get_ports clk_smp]

# The dividing gates pass one clk_smp pulse in two and one in four; clk_cfg rises only with clk_core.
create_generated_clock -name clk_core -source [get_pins u_clocks/u_gate_core/u_cell/CLK] -master_clock clk_smp -edges {1 2 5} [get_pins u_clocks/u_gate_core/u_cell/GCLK]
create_generated_clock -name clk_cfg -source [get_pins u_clocks/u_gate_cfg/u_cell/CLK] -master_clock clk_smp -edges {1 2 9} [get_pins u_clocks/u_gate_cfg/u_cell/GCLK]

# FORWARDED CLOCKS
create_generated_clock -name clk_core_o -source [get_pins u_clocks/u_gate_core/u_cell/GCLK] -master_clock clk_core -divide_by 1 [get_ports clk_core_o]
create_generated_clock -name clk_cfg_o -source [get_pins u_clocks/u_gate_cfg/u_cell/GCLK] -master_clock clk_cfg -divide_by 1 [get_ports clk_cfg_o]

# UNCERTAINTY
set_clock_uncertainty -setup 0.15 [get_clocks clk_smp]
set_clock_uncertainty -setup 0.30 [get_clocks {clk_core clk_core_o}]
set_clock_uncertainty -setup 0.60 [get_clocks {clk_cfg clk_cfg_o}]
set_clock_uncertainty -hold 0.05 [all_clocks]

source constraints/environment.sdc

# ACQUISITION PORTS
set outside [at_mean_arrival clk_smp]
set_input_delay {*}$outside -max 2.0 [get_ports adc_data_i*]
set_input_delay {*}$outside -min 0.2 [get_ports adc_data_i*]

# The laser driver takes seq_chip_o on clk_core_o at the pin.
set_output_delay -clock clk_core_o -max 4.5 [get_ports seq_chip_o]
set_output_delay -clock clk_core_o -min 0.0 [get_ports seq_chip_o]

# HOST PORTS
# The host bridge runs on clk_cfg_o, so its budgets count from that pin.
set host_inputs [get_ports {reg_req_i reg_we_i reg_addr_i* reg_wdata_i*}]
set host_outputs [get_ports {reg_ack_o reg_err_o reg_rdata_o*}]
set_input_delay -clock clk_cfg_o -max 11.0 $host_inputs
set_input_delay -clock clk_cfg_o -min 0.0 $host_inputs
set_output_delay -clock clk_cfg_o -max 11.0 $host_outputs
set_output_delay -clock clk_cfg_o -min 0.0 $host_outputs

set report_outputs [get_ports {rpt_valid_o rpt_data_o* rpt_last_o rpt_abort_o}]
set_input_delay -clock clk_cfg_o -max 10.0 [get_ports rpt_ready_i]
set_input_delay -clock clk_cfg_o -min 0.0 [get_ports rpt_ready_i]
set_output_delay -clock clk_cfg_o -max 10.0 $report_outputs
set_output_delay -clock clk_cfg_o -min 0.0 $report_outputs

# SCAN PORTS
# The chain ends are timed against clk_smp, the shortest period, whatever domain they lie in.
set outside [at_mean_arrival clk_smp]
set_input_delay {*}$outside -max 2.5 [get_ports scan_in*]
set_input_delay {*}$outside -min 0.0 [get_ports scan_in*]
set_output_delay {*}$outside -max 2.5 [get_ports scan_out*]
set_output_delay {*}$outside -min 0.0 [get_ports scan_out*]
