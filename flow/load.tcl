set platform $::env(FLOW_HOME)/platforms/asap7
set flow_out $::env(FLOW_OUT)
file mkdir $flow_out/reports

# TECHNOLOGY AND CELLS
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x128.lef

# CORNERS
# The SRAM has one Liberty view, read at both corners. The platform dates of each library family are kept.
source $platform/liberty_suppressions.tcl
define_corners slow fast
foreach {corner tag} {slow SS fast FF} {
  foreach vt {LVT RVT SLVT} {
    foreach lib [lsort [glob $platform/lib/NLDM/asap7sc7p5t_*_${vt}_${tag}_nldm_2{11120,20122,20123}.lib*]] {
      read_liberty -corner $corner $lib
    }
  }
  read_liberty -corner $corner $platform/lib/NLDM/fakeram_256x128.lib
}

# DESIGN
if {[info exists stage_input] && [file extension $stage_input] eq ".odb"} {
  read_db $stage_input
} else {
  read_verilog $::env(SYNTH_NETLIST)
  link_design fonyod_dsc
}
read_sdc constraints/flow.sdc
source $platform/setRC.tcl

# Small and hold-only cells stay barred as in the platform, and DFFHQx4 has no scan twin.
set_dont_use [get_lib_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7*}]
