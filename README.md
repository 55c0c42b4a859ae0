# Fonyod-DSC

Fonyod-DSC is the display-stream compression decoder of a 4K 240 Hz HDR timing controller. It takes a 128-bit compressed stream
from the DisplayPort receiver, splits it into two vertical slices and decodes each in its own engine: entropy decoding of 8x2
blocks by leading-one detection, dequantization, a 2x8 integer butterfly transform, DC, vertical, horizontal and diagonal
prediction with a line buffer, and a row reorder into raster lines. Each lane sends one 30-bit pixel per clock. The block also
carries the panel compensation engine's 256-bit table bus across the die. It is hardened flat in ASAP7 at 1.125 GHz with ten
256x128 SRAMs, four clocks and two modes (func, shift).

![placed layout](runs/layout_placed.png)

## Targets and results

Figures name the run they come from. Runs are listed in [runs/runs.rst](runs/runs.rst).

| target | limit | result | run |
|---|---|---|---|
| output rate of both lanes | at least 2070 Mpixel/s | 2246.7 Mpixel/s | bench `+test=workload` (signoff bench) |
| bench | all runs pass | 11 of 11 | signoff `--only lock,design,bench` |
| mutants | 26 of 30, 14 of 20 in control | pass (2 survivors in control) | signoff `--only mutants` |
| coverage (lines, branches) | 90% | pass | signoff `--only coverage` |
| placed cells | about 50,000 | see runs/runs.rst | flow `place` |
| setup at SS, placed, ideal clocks | WNS no worse than -44 ps on core_clk | see runs/runs.rst | flow `place` |
| setup and hold in both modes at SS and FF, routed | met | not yet routed | |
| insertion delay | 350 ps or less per tree | not yet built | |
| core_clk skew outside offset groups | 80 ps or less | not yet built | |
| offset groups | within 15 ps of plan, 120 ps at most | not yet built | |
| hold-fix buffers | under 10% of standard-cell area | not yet built | |
| SLVT | at most 25% of cells | see runs/runs.rst | flow `place` |
| static IR drop | 3% per rail | not yet run | |

The design is not signed off. Open items stand in [signoff/pending](signoff/pending).

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog of the block, one module per file |
| `tb/` | self-checking top-level testbench and simulation models of the SRAM and the clock gate |
| `model/` | bit-exact Python model of the decoder and of the encoder that makes the test streams |
| `tests/` | the case generator, generated cases, and our own checks with their bad inputs |
| `constraints/` | SDC for the modes `func` and `shift`, and the SDC that the flow reads |
| `flow/` | ORFS configuration for synthesis and our own Tcl stages from floorplan to GDS |
| `scripts/` | clock, area and outline checks on the final database |
| `signoff/` | sign-off configuration, locked limits and the pending list |
| `doc/` | specification, interface, design review and skew plan |
| `runs/` | run table, run records, report excerpts and layout pictures |

## Use

The tools come with the machine: Yosys, OpenROAD with OpenROAD-flow-scripts (`$FLOW_HOME`), Verilator, Icarus Verilog,
KLayout and the `signoff` command, which is the project's sign-off. Only the ASAP7 kit of the flow's platform is used.

| command | does |
|---|---|
| `bash .ci/run` | the test command: model self-test, generated cases, signoff `lock,design,bench,mutants`, the flow through placement, `signoff --early`, the floorplan check and its bad input |
| `make cases` | regenerates `tests/cases/` from the model |
| `make bench`, `make mutants`, `make coverage` | the function checks of `signoff` |
| `make place` | synthesis, floorplan, scan swap, power grid, global placement with scan stitching, detailed placement |
| `make cts route eco finish` | clock trees with offset groups, routing, ECO, fill and GDS |
| `make signoff` | everything to GDS, our own checks and the whole `signoff` run (hours, outside CI) |

`build/` is where every run writes. It can be a link to a cache folder.
