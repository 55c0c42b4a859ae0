# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl

# STREAM
set outside [at_mean_arrival link_clk]
set_input_delay {*}$outside -max 1400 [get_ports {rx_data[*] rx_valid rx_sof}]
set_input_delay {*}$outside -min 0 [get_ports {rx_data[*] rx_valid rx_sof}]
set_output_delay {*}$outside -max 1400 [get_ports rx_ready]
set_output_delay {*}$outside -min 0 [get_ports rx_ready]

# APB
set outside [at_mean_arrival apb_clk]
set_input_delay {*}$outside -max 5000 [get_ports {apb_addr[*] apb_sel apb_enable apb_write apb_wdata[*]}]
set_input_delay {*}$outside -min 0 [get_ports {apb_addr[*] apb_sel apb_enable apb_write apb_wdata[*]}]
set_output_delay {*}$outside -max 5000 [get_ports {apb_rdata[*] apb_ready apb_slverr}]
set_output_delay {*}$outside -min 0 [get_ports {apb_rdata[*] apb_ready apb_slverr}]

# PIXEL LANES
set outside [at_mean_arrival core_clk]
set_input_delay {*}$outside -max 355 [get_ports {pix0_ready pix1_ready}]
set_input_delay {*}$outside -min 0 [get_ports {pix0_ready pix1_ready}]
set_output_delay {*}$outside -max 355 [get_ports {pix0_* pix1_*} -filter "direction == output"]
set_output_delay {*}$outside -min 0 [get_ports {pix0_* pix1_*} -filter "direction == output"]

# TABLE BUS
set outside [at_mean_arrival fm_clk]
set_input_delay {*}$outside -max 730 [get_ports {fm_in_data[*] fm_in_valid}]
set_input_delay {*}$outside -min 0 [get_ports {fm_in_data[*] fm_in_valid}]
set_output_delay {*}$outside -max 730 [get_ports {fm_out_data[*] fm_out_valid}]
set_output_delay {*}$outside -min 0 [get_ports {fm_out_data[*] fm_out_valid}]

# SCAN
# Chains 0 to 4 shift on core_clk, 5 on link_clk, 6 on fm_clk and 7 on apb_clk. Budgets are 20% of the period, rounded up.
set outside [at_mean_arrival core_clk]
set_input_delay {*}$outside -max 178 [get_ports {scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4]}]
set_output_delay {*}$outside -max 178 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4]}]
set outside [at_mean_arrival link_clk]
set_input_delay {*}$outside -max 640 [get_ports {scan_in[5]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_in[5]}]
set_output_delay {*}$outside -max 640 [get_ports {scan_out[5]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[5]}]
set outside [at_mean_arrival fm_clk]
set_input_delay {*}$outside -max 267 [get_ports {scan_in[6]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_in[6]}]
set_output_delay {*}$outside -max 267 [get_ports {scan_out[6]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[6]}]
set outside [at_mean_arrival apb_clk]
set_input_delay {*}$outside -max 2000 [get_ports {scan_in[7]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_in[7]}]
set_output_delay {*}$outside -max 2000 [get_ports {scan_out[7]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[7]}]
