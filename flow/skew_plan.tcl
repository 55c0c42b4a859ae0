# Planned core_clk offset groups, in ps from the common register arrival at the slow corner.
# Patterns match instance pin names with either separator that flat synthesis leaves.
set skew_plan {
  rb_sram {
    offset -60
    pins {*u_engine?*rate_buffer*u_macro/clk}
  }
  lb_sram {
    offset -30
    pins {*u_engine?*line_buffer*u_macro/clk}
  }
  recon_loop {
    offset 20
    pins {*u_engine?*u_reconstruction*recon_pixel*/CLK *u_engine?*u_reconstruction*left_*/CLK}
  }
}

# Limits that the tree is built and checked against, in ps
set insertion_limit 350
set common_budget 290
set skew_limit 80
set offset_limit 120
set offset_tolerance 15
