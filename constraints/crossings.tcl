# LINK AND CORE
# Link FIFO Gray pointers enter two-flop synchronizers and its words are read only after the pointer has crossed, so one core period bounds the skew between bits.
set_max_delay 889 -ignore_clock_latency -from [get_clocks link_clk] -to [get_clocks core_clk]
# Unrelated clocks have no hold relation across this crossing.
set_false_path -hold -from [get_clocks link_clk] -to [get_clocks core_clk]
# The read pointer returns to the link side through two-flop synchronizers, bounded like the forward pointer.
set_max_delay 889 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks link_clk]
# Unrelated clocks have no hold relation across this crossing.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks link_clk]

# APB AND CORE
# Bridge request and address and data held behind it, synchronized into the core, bounded to one core period.
set_max_delay 889 -ignore_clock_latency -from [get_clocks apb_clk] -to [get_clocks core_clk]
# Unrelated clocks have no hold relation across this crossing.
set_false_path -hold -from [get_clocks apb_clk] -to [get_clocks core_clk]
# Acknowledge, read data and the core reset state returning to the APB side through synchronizers, bounded like the request.
set_max_delay 889 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks apb_clk]
# Unrelated clocks have no hold relation across this crossing.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks apb_clk]

# RESETS
# Resets assert asynchronously and are released through reset synchronizers, so the wire only needs a bound of one core period.
set_max_delay 889 -ignore_clock_latency -from [get_ports {core_rst_n link_rst_n apb_rst_n fm_rst_n}]
# A reset synchronizer's release makes the hold check at its clear pin meaningless.
set_false_path -hold -from [get_ports {core_rst_n link_rst_n apb_rst_n fm_rst_n}]
