include = "signoff/fonyod_dsc.limits.toml"
name = "fonyod_dsc-output_range"
# Release 1.2: OUTPUT_RANGE as a functional ECO on release 1.1's routed database. The patched copy of the sources is
# built under build/eco/output_range by make (eco/output_range/eco.mk).
design = "build/eco/output_range/design.json"
patience = 3

# The ECO's final database folder, and the base's, whose final database is the frozen start.
[vars]
final = "build/eco/output_range/flow"
base = "build/flow"

[files]
synth = "build/eco/output_range/orfs/results/asap7/fonyod_dsc/base/1_2_yosys.v"
odb = "$final/6_final.odb"
gds = "$final/6_final.gds"

[frozen]
start = "$base/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = ["u_register_file.range_*", "u_engine*.u_output_lane.frame_*", "u_engine*.u_output_lane.stage_*", "eco_clock_*"]
reason = "netlist and logic change with the function (the new register, the clamp and the read path), which equiv proves against the patched RTL's synthesis; base_layers changes where the new cells and their nets take sites, wires and fill. The new registers (range_* in the register file, frame_* and the clamp stage's stage_* in each lane) are new sinks, on copies of existing clock leaf buffers (eco_clock_*) driven from those leaves' own nets, so that no base leaf gains a sink. Every other cell the ECO adds is named eco_* and changes no kept kind"

# Goals on the frozen figures, derived in the specification (Release 1.2 engineering change) from the synthesized difference
[[goal]]
figure = "cells_added"
max = 2200

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 1200

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops, their chains and the gated scan outputs are built by the flow after synthesis"

[[macro]]
name = "fakeram_256x128"

[power]
# scripts/bump_sources.tcl on 2_3_pdn.odb: 25 VDD and 24 VSS bumps, 50 um apart on each rail
sources.VDD = [
  ["M9", 42.300, 3.410], ["M9", 85.500, 3.410], ["M9", 136.064, 3.410], ["M9", 189.504, 3.410], ["M9", 232.704, 3.410],
  ["M9", 42.300, 53.410], ["M9", 85.500, 53.410], ["M9", 136.064, 53.410], ["M9", 189.504, 53.410], ["M9", 232.704, 53.410],
  ["M9", 42.300, 103.410], ["M9", 85.500, 103.410], ["M9", 136.064, 103.410], ["M9", 189.504, 103.410], ["M9", 232.704, 103.410],
  ["M9", 42.300, 153.410], ["M9", 85.500, 153.410], ["M9", 136.064, 153.410], ["M9", 189.504, 153.410], ["M9", 232.704, 153.410],
  ["M9", 42.300, 203.410], ["M9", 85.500, 203.410], ["M9", 136.064, 203.410], ["M9", 189.504, 203.410], ["M9", 232.704, 203.410],
]
sources.VSS = [
  ["M9", 7.580, 28.410], ["M9", 61.500, 28.410], ["M9", 115.500, 28.410], ["M9", 165.504, 28.410], ["M9", 208.704, 28.410], ["M9", 263.614, 28.410],
  ["M9", 7.580, 78.410], ["M9", 61.500, 78.410], ["M9", 115.500, 78.410], ["M9", 165.504, 78.410], ["M9", 208.704, 78.410], ["M9", 263.614, 78.410],
  ["M9", 7.580, 128.410], ["M9", 61.500, 128.410], ["M9", 115.500, 128.410], ["M9", 165.504, 128.410], ["M9", 208.704, 128.410], ["M9", 263.614, 128.410],
  ["M9", 7.580, 178.410], ["M9", 61.500, 178.410], ["M9", 115.500, 178.410], ["M9", 165.504, 178.410], ["M9", 208.704, 178.410], ["M9", 263.614, 178.410],
]

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "link_rst_n", "apb_rst_n", "fm_rst_n"]
modes = ["func"]
reason = "each reset enters a reset synchronizer in every domain that it clears, with asynchronous assertion and release after two edges"

[[crossing]]
scheme = "synchroniser"
from = ["u_link_fifo.write_gray", "u_link_fifo.read_gray", "u_link_fifo.read_pointer[3]", "u_link_fifo.link_running",
        "u_apb_bridge.request", "u_apb_bridge.acknowledge", "u_link_fifo.u_core_reset_core.rst_n"]
reason = "link FIFO Gray pointers (synthesis shares the top read pointer bit with its Gray bit), the link side's running flag, the APB request and acknowledge, and the core reset state seen by the APB side, each through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_link_fifo.fifo_word"]
reason = "FIFO words are read only after the write pointer that covers them has crossed"

[[crossing]]
scheme = "qualified"
from = ["u_apb_bridge.request_write", "u_apb_bridge.request_address", "u_apb_bridge.request_data"]
reason = "held on the APB side from the request until the acknowledge returns, and taken by the core after the request has crossed"

[[crossing]]
scheme = "qualified"
from = ["u_register_file.access_read_data"]
reason = "held by the core until the request falls, and taken by the APB side after the acknowledge has crossed"

[[allow]]
what = "unread_input"
names = ["apb_addr[0]", "apb_addr[1]"]
reason = "the registers are 32 bits at word addresses, so the byte offset within a word is ignored, as the interface specifies"

[[allow]]
what = "constant_output"
names = ["pix0_slice", "pix1_slice"]
reason = "each lane always carries the same slice, so its slice tag is tied to the lane's number"

[[retimed]]
registers = ["u_engine*.u_inverse_transform.row*"]
reason = "the inverse transform's one-hot row[0] is loaded from the reconstruction unit's stage[0] and each further row[k] from row[k-1], as stage[k+1] is from stage[k], under the same synchronous reset, so row[k] always equals stage[k+1]; synthesis merges each pair and keeps the reconstruction unit's name"
