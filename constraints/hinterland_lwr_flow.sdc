source /opt/signoff/sdc.tcl

# CLOCKS
create_clock -name clk_smp -period 5.0 [get_ports clk_smp]

# The dividing gates pass one clk_smp pulse in two and one in four; clk_cfg rises only with clk_core.
create_generated_clock -name clk_core -source [get_pins u_clocks/u_gate_core/u_cell/CLK] -master_clock clk_smp -edges {1 2 5} [get_pins u_clocks/u_gate_core/u_cell/GCLK]
create_generated_clock -name clk_cfg -source [get_pins u_clocks/u_gate_cfg/u_cell/CLK] -master_clock clk_smp -edges {1 2 9} [get_pins u_clocks/u_gate_cfg/u_cell/GCLK]

# FORWARDED CLOCKS
create_generated_clock -name clk_core_o -source [get_pins u_clocks/u_gate_core/u_cell/GCLK] -master_clock clk_core -divide_by 1 [get_ports clk_core_o]
create_generated_clock -name clk_cfg_o -source [get_pins u_clocks/u_gate_cfg/u_cell/GCLK] -master_clock clk_cfg -divide_by 1 [get_ports clk_cfg_o]

# SCAN CLOCK
create_clock -name scan_clk -period 40.0 [get_ports scan_clk]

# scan_clk passes the open dividing gates, where the divided clocks stop it. Two clocks on one
# gate output stop the tree builder (CTS-0114), so these follow only once the tree is built.
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  create_generated_clock -name scan_clk_core -add -source [get_pins u_clocks/u_gate_core/u_cell/CLK] -master_clock scan_clk -divide_by 1 [get_pins u_clocks/u_gate_core/u_cell/GCLK]
  create_generated_clock -name scan_clk_cfg -add -source [get_pins u_clocks/u_gate_cfg/u_cell/CLK] -master_clock scan_clk -divide_by 1 [get_pins u_clocks/u_gate_cfg/u_cell/GCLK]
}

# The root mux passes either clk_smp or scan_clk, never both, as scan_mode selects.
set_clock_groups -name root_mux -physically_exclusive -group [get_clocks {clk_smp clk_core* clk_cfg*}] -group [get_clocks scan_clk*]

# UNCERTAINTY
set_clock_uncertainty -setup 0.15 [get_clocks clk_smp]
set_clock_uncertainty -setup 0.30 [get_clocks clk_core*]
set_clock_uncertainty -setup 0.60 [get_clocks clk_cfg*]
set_clock_uncertainty -setup 1.20 [get_clocks scan_clk*]
set_clock_uncertainty -hold 0.05 [all_clocks]

# ENVIRONMENT
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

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
set outside [at_mean_arrival scan_clk]
set_input_delay {*}$outside -max 20.0 [get_ports {scan_in* scan_en}]
set_input_delay {*}$outside -min 0.0 [get_ports {scan_in* scan_en}]
set_output_delay {*}$outside -max 20.0 [get_ports scan_out*]
set_output_delay {*}$outside -min 0.0 [get_ports scan_out*]

# In functional mode the chain ends are timed against clk_smp, the shortest period, whatever
# domain they lie in.
set outside [at_mean_arrival clk_smp]
set_input_delay {*}$outside -max 2.5 -add_delay [get_ports scan_in*]
set_input_delay {*}$outside -min 0.0 -add_delay [get_ports scan_in*]
set_output_delay {*}$outside -max 2.5 -add_delay [get_ports scan_out*]
set_output_delay {*}$outside -min 0.0 -add_delay [get_ports scan_out*]

# scan_mode selects the root clock, so its delay has no reference pin behind that mux.
set_input_delay -clock scan_clk -max 20.0 [get_ports scan_mode]
set_input_delay -clock scan_clk -min 0.0 [get_ports scan_mode]

# ASYNCHRONOUS RESETS
# Each reset goes only to the first stage of a two-stage synchroniser, which may take it on
# either side of an edge: its wire is bounded to one clk_smp period and its hold is not checked.
set_max_delay 5.0 -ignore_clock_latency -from [get_ports {rst_core_n rst_cfg_n}]
set_false_path -hold -from [get_ports {rst_core_n rst_cfg_n}]
