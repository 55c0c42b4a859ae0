set ::clock_tree_built 1
set stage_input $::env(FLOW_OUT)/5_5_hold.odb
source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] stage_report.tcl]
set block [ord::get_db_block]

# FILL
# Every row is filled. Only plain fillers are used, because decap cells placed after routing can break spacing
# to the wires above them. Fillers of all three flavours are offered, because a gap beside an RVT or SLVT cell
# needs a filler of the same implant (DPL-0050 with LVT fillers alone).
filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R
                  FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
global_connect
check_placement -verbose

# NET NAMES
# The tree stage names a buffer's output net after the buffer, and a netlist cannot hold a wire and an instance
# of one name, so such nets take a suffix (done by the ECO stage already, so normally none is left).
source [file join [file dirname [info script]] parasitics.tcl]
rename_instance_nets

# FINAL DATABASE AND VIEWS
# The database is written here, before extraction, which drops the router's patches. It is written under a temporary
# name and takes its own name at the end (below): it is the target that make judges this stage by, and a stage
# stopped part way must leave no final database beside a cut-off SPEF or stream.
write_db $flow_out/6_final.odb.part
write_def $flow_out/6_final.def
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master isFiller] || [string match TAPCELL* [$master getName]]} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $flow_out/6_final.v

# GDS
# KLayout reads the DEF with LEF paths relative to the DEF's folder, or it drops the vias with only a warning,
# so the technology file is written beside the DEF. The kit ships no layout for fakeram_256x128, so the ten
# SRAMs stay empty cells in the stream. The DEF is streamed from a copy without the router's 3 nm end stubs, which
# KLayout would draw 6 nm short (def_stubs.py).
set lyt $flow_out/6_final.lyt
set lefs [list $platform/lef/asap7_tech_1x_201209.lef]
set gds_files {}
foreach vt {L R SL} {
  lappend lefs $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  lappend gds_files $platform/gds/asap7sc7p5t_28_${vt}_220121a.gds
}
lappend lefs $platform/lef/fakeram_256x128.lef
exec $::env(PYTHON_EXE) $::env(FLOW_HOME)/util/generate_klayout_tech.py --template $platform/KLayout/asap7.lyt \
  --output $lyt --lef-files {*}$lefs --reference-dir $flow_out >@stdout 2>@stderr
exec $::env(PYTHON_EXE) [file join [file dirname [info script]] def_stubs.py] $flow_out/6_final.def $flow_out/6_final_stream.def \
  >@stdout 2>@stderr
set ::env(GDS_ALLOW_EMPTY) {^fakeram_256x128$}
exec klayout -zz -rd design_name=fonyod_dsc -rd in_def=$flow_out/6_final_stream.def -rd in_files=[join $gds_files] \
  -rd layer_map= -rd seal_file= -rd out_file=$flow_out/6_final.gds -rd tech_file=$lyt \
  -r $::env(FLOW_HOME)/util/def2stream.py >@stdout 2>@stderr

# PICTURE
exec klayout -zz -rd gds=$flow_out/6_final.gds -rd layers=$platform/KLayout/asap7.lyp \
  -rd png=$flow_out/6_final.png -r [file join [file dirname [info script]] layout_image.py] >@stdout 2>@stderr

# REPORTS
annotate_parasitics $flow_out/6_final.spef
stage_report finish

file rename -force $flow_out/6_final.odb.part $flow_out/6_final.odb
