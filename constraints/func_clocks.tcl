# CORE CLOCK
create_clock -name core_clk -period 889 [get_ports core_clk]
set_clock_uncertainty -setup 27 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# LINK CLOCK
create_clock -name link_clk -period 3200 [get_ports link_clk]
set_clock_uncertainty -setup 96 [get_clocks link_clk]
set_clock_uncertainty -hold 8 [get_clocks link_clk]

# FRAME MEMORY CLOCK
create_clock -name fm_clk -period 1333 [get_ports fm_clk]
set_clock_uncertainty -setup 40 [get_clocks fm_clk]
set_clock_uncertainty -hold 8 [get_clocks fm_clk]

# APB CLOCK
create_clock -name apb_clk -period 10000 [get_ports apb_clk]
set_clock_uncertainty -setup 300 [get_clocks apb_clk]
set_clock_uncertainty -hold 8 [get_clocks apb_clk]

# ON-CHIP VARIATION
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# The SRAM has one Liberty view for every corner, so its own delays carry 10% each way.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x128]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram_256x128]
