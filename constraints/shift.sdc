# CLOCKS
create_clock -name core_clk -period 10000 [get_ports core_clk]
create_clock -name link_clk -period 10000 [get_ports link_clk]
create_clock -name fm_clk -period 10000 [get_ports fm_clk]
create_clock -name apb_clk -period 10000 [get_ports apb_clk]
set_clock_uncertainty -setup 300 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# ON-CHIP VARIATION
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# The SRAM has one Liberty view for every corner, so its own delays carry 10% each way.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x128]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram_256x128]

# TEST CONTROL
# Scan flops select their scan input while shifting.
set_case_analysis 1 [get_ports scan_en]
# Test mode passes the chain ends to the scan outputs.
set_case_analysis 1 [get_ports test_mode]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl

# CORE CLOCK PORTS
set outside [at_mean_arrival core_clk]
set core_inputs [get_ports {pix0_ready pix1_ready scan_en test_mode scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4]}]
set core_outputs [get_ports {pix0_data[*] pix0_line[*] pix0_slice pix0_valid pix1_data[*] pix1_line[*] pix1_slice pix1_valid
                             scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4]}]
set_input_delay {*}$outside -max 2000 $core_inputs
set_input_delay {*}$outside -min 0 $core_inputs
set_output_delay {*}$outside -max 2000 $core_outputs
set_output_delay {*}$outside -min 0 $core_outputs

# LINK CLOCK PORTS
set outside [at_mean_arrival link_clk]
set_input_delay {*}$outside -max 2000 [get_ports {rx_data[*] rx_valid rx_sof scan_in[5]}]
set_input_delay {*}$outside -min 0 [get_ports {rx_data[*] rx_valid rx_sof scan_in[5]}]
set_output_delay {*}$outside -max 2000 [get_ports {rx_ready scan_out[5]}]
set_output_delay {*}$outside -min 0 [get_ports {rx_ready scan_out[5]}]

# FRAME MEMORY CLOCK PORTS
set outside [at_mean_arrival fm_clk]
set_input_delay {*}$outside -max 2000 [get_ports {fm_in_data[*] fm_in_valid scan_in[6]}]
set_input_delay {*}$outside -min 0 [get_ports {fm_in_data[*] fm_in_valid scan_in[6]}]
set_output_delay {*}$outside -max 2000 [get_ports {fm_out_data[*] fm_out_valid scan_out[6]}]
set_output_delay {*}$outside -min 0 [get_ports {fm_out_data[*] fm_out_valid scan_out[6]}]

# APB CLOCK PORTS
set outside [at_mean_arrival apb_clk]
set_input_delay {*}$outside -max 2000 [get_ports {apb_addr[*] apb_sel apb_enable apb_write apb_wdata[*] scan_in[7]}]
set_input_delay {*}$outside -min 0 [get_ports {apb_addr[*] apb_sel apb_enable apb_write apb_wdata[*] scan_in[7]}]
set_output_delay {*}$outside -max 2000 [get_ports {apb_rdata[*] apb_ready apb_slverr scan_out[7]}]
set_output_delay {*}$outside -min 0 [get_ports {apb_rdata[*] apb_ready apb_slverr scan_out[7]}]

source [file join [file dirname [info script]] crossings.tcl]
