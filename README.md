# Fonyod-DSC

Fonyod-DSC is the display-stream compression decoder of a 4K 240 Hz HDR timing controller. It takes a 128-bit compressed stream
from the DisplayPort receiver, splits it into two vertical slices and decodes each in its own engine: entropy decoding of 8x2
blocks by leading-one detection, dequantization, a 2x8 integer butterfly transform, DC, vertical, horizontal and diagonal
prediction with a line buffer, and a row reorder into raster lines. Each lane sends one 30-bit pixel per clock. The block also
carries the panel compensation engine's 256-bit table bus across the die. It is hardened flat in ASAP7 at 1.125 GHz with ten
256x128 SRAMs, four clocks and two modes (func, shift).

![final layout](runs/layout_final.png)

The picture shows the final database of run make-2 (275 x 207 um), drawn by `make picture` with `flow/layout_boxes.tcl` and
`flow/layout_picture.py`. SRAMs are dark red, and every standard cell has the colour of its unit: entropy decoders and rate
buffers in blue, dequantizer and transform in orange, reconstruction in green, reorder and output lanes in purple, stream input
in teal, table bus in pink and registers in olive. A cell whose instance name gives its unit keeps it (19,396 of the 115,004,
clock gates among them). Clock-tree buffers take the unit that most of the registers below them belong to, and dummy clock loads
follow their driver (982 cells). The other 94,624 cells are coloured by a walk over the signal nets, outwards from the
coloured cells, in which each cell takes the unit that most of its nearest coloured drivers and loads carry. Buffers first take
only their loads into account, so hold and repair buffers join the registers that they feed. Two cells stay grey, the tie cells
of the constant slice tags on the pixel outputs (`pix0_slice`, `pix1_slice`), because they reach no register. The decoders fill
the north half on both sides of the rate-buffer pair, engine 0 to the west and engine 1 to the east, and engine 1's reach under
the pair to the middle of the die. The stream input runs along the north edge beside the pair, and the register file sits in the
north-east corner. Engine 0's transform lies across the middle of the west half. Engine 1's lies between the two reorder pairs,
beside a blue strip of engine 0's block buffer (part of the decoder hierarchy), and engine 1's dequantizer extends east above
its own reorder SRAMs. Reconstruction fills the channels between the line-buffer walls and the reorder SRAMs, and the reorder
logic sits along the south edge, mostly in the corners under the walls. The finish stage's own picture of the GDS of make-2 is
`runs/layout_final_gds.png`.

## Status

Release 1.0 (commit fd0c4b5) was signed off on one build only: `make signoff` rebuilt the layout from a clean checkout and
the whole `signoff` run on it printed `SIGNOFF PASS fonyod_dsc: 28 passed` (runs make-2 and signoff-8, with the check lines
in [runs/signoff8_summary.txt](runs/signoff8_summary.txt)). Our own scripts in the same `make signoff` passed too.

A second rebuild of the same commit from a clean checkout, on another 15-core machine (2.45 GHz), did not repeat it: its
sign-off run printed `SIGNOFF FAIL fonyod_dsc (not signed off): 27 passed; failed: slack`, with hold at FF missed by 0.26 ps
in both modes on the port path from `scan_in[0]` to chain 0's first register (run rebuild-1 in
[runs/runs.rst](runs/runs.rst)). Every other check and our own scripts passed there. The block is therefore not signed off
for any rebuild, and the miss stands in [signoff/pending](signoff/pending) until a rebuild of the next release passes.

Release 1.1 is meant to sign off on any rebuild. Its changes, each with its reason in the specification and the runs:

- Scan chains start and end next to their pins, and each starts on a register clocked no later at FF than its clock's
  mean, which sign-off takes as the port reference (rebuild-1's chain 0 started 253 um away on a leaf 60 ps late).
- Sign-off must keep 5 ps of setup at SS and 3 ps of hold at FF on every register input and port path, the spread seen
  between the two builds rounded up. The ECO and swap stages repair to those margins, and the swap stage measures them in
  one-corner sessions as sign-off does (swap-6 read make-2's failing path at sign-off's +0.73 ps, where the flow's
  two-corner session had read +4.0 ps). `make check-margins` holds sign-off's own figures to them.
- The global route takes the layer adjustments of grl-1 (0.65, 0.50 and 0.15), which cut the detailed route and left
  10 ps more setup after it.
- Every stage writes its database under a temporary name and renames it last, so a stopped stage leaves nothing that
  make takes as done.
- The timing models take every value from the flat block timed with the whole SDC (views-2).
- The global route repeats exactly on this machine at either thread count and with the maths library's vector paths off,
  but detailed placement's mirroring once gave two results from one database (det-1). A build can therefore part from
  another at detailed placement, on any machine, and the margins are meant to cover that rather than a repeat.

The clean build of release 1.1 (make-3) started from commit 89b34b3, whose files up to detailed routing are those of the
later commits, on the machine of make-2. Its route stage ended with no marker and 5.8 ps short of setup at SS, against
make-1's 24.1. Its first ECO run stopped in detailed routing on a pin left without an access point (DRT-1231), the second
on an error in the new search for the cells beside changed ones; the third, at commit 4a47cf2, routed clean. `make signoff`
then ended with setup met at SS by 12.4 ps and hold at FF by 4.75 ps, over the 5.0 and 3.0 ps margins, and its only failure
was the two pending rows under which nothing failed any more, so the pending list is now empty
([runs/make3_summary.txt](runs/make3_summary.txt)). Sign-off with the empty list and `signoff run --release` on make-3's
database have not yet ended; until they pass, release 1.1 is not signed off and the targets below are release 1.0's
(make-2 and signoff-8).

The release contains the RTL, the flow and constraints that rebuild the GDS from synthesis, the sign-off configuration, our own
checks, the hand-off views that `make views` writes (GDS, abstract LEF, netlist, SPEF per corner, SDC per mode, early and
late Liberty models per mode at SS, TT and FF), the [integration notes](doc/integration.rst) and the
[skew plan](doc/skew_plan.rst).

Release 1.0's layout was made by the flow of commit a081dc4 in a clone that started clean at commit 1800ca9 and was brought forward
twice while make ran; the files that the stages up to detailed routing read are equal in content at both commits, and the
later stages ran at the commits that carry their present scripts (records make-1, eco-5, swap-5 and make-2 in
[runs/runs.rst](runs/runs.rst)). The chain ran for 6 h 51 min on a 15-core machine at 2.0 GHz, not counting a stop during
the first finish run, after which the finish stage ran again in full.

Closed on this layout: the rtl check passes, since synthesis maps register arrays to flops word by word (run place-4); no
clock pin exceeds 55 ps at TT before or after the ECO (worst 47.1 ps); hold cells fell from 11,868 (7.00% of the area) to
3,414 (2.08%) once the scan chains follow the clock leaves; one ECO round, which routes only the nets whose pins changed, and a
swap stage that applies its swaps to the database as routed replace the full-route rounds of eco-3; and the port paths are held
in the swap stage to a target that carries the difference between the flow's two-corner session and sign-off's one-corner
sessions, while two clock gates of engine 0's block buffer take RVT to bring the core_clk skew under 80 ps.

The pending list ([signoff/pending](signoff/pending)) is empty (make-3).

## Targets and results

Figures name the run they come from. Runs are listed in [runs/runs.rst](runs/runs.rst).

| target | limit | result | run |
|---|---|---|---|
| output rate of both lanes | at least 2070 Mpixel/s | 2246.7 Mpixel/s | bench `+test=workload` in signoff-8 |
| bench | every run passes | 17 of 17 items | signoff-8 |
| mutants, coverage, equivalence, gate-level simulation | pass | pass (2 control mutants survive, see below) | signoff-8 |
| rtl check (registers against the RTL) | pass | passes; 2 of 56,182 compare points rest on 20,000 random cycles | signoff-8 |
| cells | about 50,000 | 109,132 placed, 115,004 routed, see below | place-4, make-2 |
| placed setup at SS, ideal clocks | core_clk WNS no worse than -44 ps | core_clk -4.1 ps, others met | place-4 |
| setup and hold in both modes at SS, TT and FF, extracted | met | setup +10.4 ps at SS (func); hold +2.1 ps at SS, +6.9 ps at TT, +0.7 ps at FF, both modes | signoff-8 |
| slew, capacitance and fanout at SS, TT and FF | within the limits | passes | signoff-8 |
| clock-pin slew, skew at port registers and clock checks | within the limits (60 ps at TT) | passes; the flow's TT session after the ECO finds 47.1 ps at worst | signoff-8, make-2 |
| DRC, LVS, routing, parasitics | pass | pass (DRC on 118 of 588 windows, as the command draws them) | signoff-8 |
| insertion delay per tree | 350 ps or less | core_clk 310.4 ps, fm_clk 269.4 ps, link_clk 226.9 ps, apb_clk 102.3 ps at SS | make-2, `scripts/check_insertion.tcl` |
| common core_clk arrival | 290 ps at SS | 249.9 ps | make-2 |
| core_clk skew outside the offset groups | 80 ps or less | 74.0 ps at SS, 61.9 ps at FF | make-2, `scripts/check_skew.tcl` |
| offset groups against plan | within 15 ps, at most 120 ps | rb_sram -61.7 ps (plan -60), lb_sram -26.1 ps (plan -30), recon_loop +14.8 ps (plan +20); [doc/skew_plan.rst](doc/skew_plan.rst) | make-2, `scripts/check_offsets.tcl` |
| hold-fix cells | under 10% of cell area | 2.08% (3,414 cells, 343.0 of 16,470.8 um2) | make-2, `scripts/check_hold_area.tcl` |
| SLVT share | at most 25% of cells | 19.51% (22,433 cells) | make-2, `scripts/check_slvt.tcl` |
| utilization at the outline | 53% at the floorplan | 52.58% after the scan swap, 55.02% routed; outline frozen at 274.914 x 206.820 um | place-4, make-2 |
| scan chains | one clock each, shift through every chain | 8 chains, 18,036 flops, every chain passes | `make scan-shift` on make-2 |
| no unknown control output after reset | none | none (2,118 core_clk cycles) | `make xcheck` at commit a081dc4 |
| timing margins in sign-off | setup at least 5 ps at SS, hold at least 3 ps at FF, both modes | setup +10.4 ps; hold +0.7 ps at FF, short of the margin | `make check-margins` on signoff-8 |
| hand-off views against the flat block with the whole SDC | none optimistic, at most 1 ps pessimistic | passes: none optimistic, at most 0.06 ps pessimistic (168 figures) | `make -j2 view-check` on make-2 (views-2) |
| static IR drop per rail | 3% or less | VDD 2.46% (17.2 mV), VSS 2.20% (15.4 mV), fed at the 50 um bump pitch; near the rate-buffer pair 1.72% and 1.86% | signoff-8, `scripts/ir_region.py` |
| power on the workload | none set | 105.51 mW | signoff-8 |

The placed design has 109,132 cells against the planned 50,000. It holds 18,048 flops, and each flop is a cell: the three
entropy decoders of an engine hold 1,776 (landing register, two-word funnel and aligned window), the two block-buffer entries
1,502, the transform store 1,008, and the link FIFO 1,600. `BLOCK_BUFFERS` is 2, because 1 gave 1938 Mpixel/s, under the goal
(runs/block_buffers.rst). Nothing was padded or cut to change the count.

## RTL freeze

The RTL is frozen, and the outline with it: 274.914 x 206.820 um of die (56,858 um2), which 53% utilization gives with the
frozen RTL, as the floorplan section of the specification derives. The floorplan check in CI holds the placed die to it. After
the freeze an RTL change needs a reason from a report, a review or a failing test.

## Known weaknesses

- Two control mutants survive the bench. The reset of `skid_valid` in `rtl/output_lane.sv` is also forced by the output
  register's own reset one cycle later, and the block tags that `rtl/reconstruction.sv` loads at `start` do not change between
  starts, so neither change reaches a port. Both stay listed; the bar of 14 of 20 holds with 18 (`signoff --only mutants`).
- The pointer loop misses by up to 4.6 ps after detailed routing of the rebuilt layout (route-3 and make-1) and meets once the
  ECO's threshold-voltage swaps are in: +16.5 ps at SS in sign-off (signoff-8, `valid_bits` to `aligned`). The refill select
  stays decoded inside the loop cycle and no RTL change was made.
- Release 1.0 passes hold at FF by 0.7 ps in sign-off (signoff-8) and misses it by 0.26 ps on a rebuild (rebuild-1), on the
  port path from `scan_in[0]` to chain 0's first register. Release 1.1's changes aim at this path and at the margins, but
  no build of release 1.1 has reached sign-off yet.
- `signoff run --release` on release 1.0's layout failed the rtl check, which the plain run passes: 1,884 registers'
  next states differ through 12 registers of `u_engine1.u_inverse_transform` that synthesis renamed or merged (run
  release-try). Release 1.1's release run will meet the same bar until those registers keep their names or are listed.
- The margins (5 ps setup, 3 ps hold) rest on two builds of one commit. A third build that parts further would need them
  wider. The swap stage can mend a shortfall only by flavour swaps on routed wires, so an endpoint whose cells are RVT
  already stays short (swap-6, on make-2's `scan_in[0]` path).
- In `shift`, the flow's one-corner sessions and the timing models leave the registers behind clock gates untimed,
  because OpenSTA passes no clock edge through a gate whose test enable is held at 1. The `func` sessions time the same
  scan links, and sign-off times both modes with its own model of the gate.
- The Liberty models are written from the flat block timed with the whole SDC, as an early and a late library per mode
  and corner, and the view check on make-2 finds no figure optimistic and none more than 0.06 ps pessimistic. They hold
  for the SDC's own conditions only: an input check is one value measured with the slew of its BUFx4 port driver, and a
  clock-to-output table equals the flat figure at its 10 fF load. The parent must read the late library for max and the
  early one for min delays and keep its own derating off the block, as the integration notes describe. One version of
  the script stopped once on an apb_clk arc it did not understand and did not do so in ten later sessions; the cause was
  not found (views-2).
- The whole chain misses the six hours it aims at on the 2.0 GHz machine of make-1 and make-2: it took 6 h 51 min, of which
  156 minutes in the route stage, 106 in the ECO and 67.5 in the sign-off run. The ECO routes only the nets whose pins
  changed (226 in eco-5), but the router still visits the whole die in its first two passes, so its detailed route took 79
  minutes, about half of the route stage's 143. The causes that the ECO mends (the two rate-buffer SRAM branches late after
  routing, slew misses and register inputs short of hold) are not yet fixed in the stages that make them, and the route
  stage's crowded M2 was eased for release 1.1 by grl-1's layer adjustments (0.65, 0.50 and 0.15), which took the detailed
  route from 143 to 129 minutes on make-1's tree. The swap stage of release 1.1 adds two rounds of one-corner sessions
  (21 minutes in swap-6, on a loaded machine).
- CI takes 28.9 minutes (ci-3), against the 20 it aims at. Early sign-off reads the stitched database while detailed
  placement runs beside it, and the floorplan check and its bad inputs follow side by side, so the wait is the flow through
  scan stitching and about five minutes more. In ci-3 synthesis took 4.4 minutes, the power grid 3.4, global placement 10.6
  and scan stitching 4.8, at four threads. On the stitched database, early sign-off judges the taps of the cells that lie on
  a row (108,516 of 109,111 in ci-3).
- The tree stage's hold margin of 15 ps lies near the 99th percentile of what extraction takes off the placement estimate at FF
  (17.4 ps; median 0.3 ps, worst 38.2 ps, on make-1's routed database); 324 of 22,932 endpoints near the bar lose more and are
  left to the later repairs. A wider margin was not tried.
- The clock buffers are SLVT, where the plan named LVT, which takes about 35 ps off the core_clk tree at SS (run cts-2).
- The offsets were set from the placed slacks (-60, -30 and +20 ps), not the plan's -100, -100 and +20 ps, as the
  specification derives. The line buffer's inputs pay the 30 ps of `lb_sram`.
- The hold repair of cts-2 put an HB4 delay cell on the `pix0_ready` fan-out, and that port path then missed setup by 15.3 ps
  after the tree. The repair at global route recovered it, but hold repair on port paths needs a look in the routed report.
- The testbench does not build in Icarus as a whole (syntax Icarus 13 does not take); only Verilator runs it. The four-state
  check has its own small bench.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog of the block, one module per file |
| `tb/` | self-checking top-level testbench and simulation models of the SRAM and the clock gate |
| `model/` | bit-exact Python model of the decoder and of the encoder that makes the test streams |
| `tests/` | the case generator, generated cases, and our own checks with their bad inputs |
| `constraints/` | SDC for the modes `func` and `shift`, and the SDC that the flow reads |
| `flow/` | ORFS configuration for synthesis and our own Tcl stages from floorplan to GDS |
| `scripts/` | clock, area and outline checks on the final database, and measurements on it (hold drift, IR drop near a macro group) |
| `signoff/` | sign-off configuration, locked limits and the pending list |
| `doc/` | specification, interface, design review, skew plan and integration notes |
| `runs/` | run table, run records, report excerpts and layout pictures |

## Use

The tools come with the machine: Yosys, OpenROAD with OpenROAD-flow-scripts (`$FLOW_HOME`), Verilator, Icarus Verilog,
KLayout and the `signoff` command, which is the project's sign-off. Only the ASAP7 kit of the flow's platform is used.

| command | does |
|---|---|
| `bash .ci/run` | the test command: model self-test, generated cases and signoff `lock,design,bench,mutants,coverage`, side by side with the flow through scan stitching, then `signoff --early` on the stitched database beside detailed placement, and the floorplan check and its bad inputs on the placed database |
| `make cases` | regenerates `tests/cases/` from the model |
| `make bench`, `make mutants`, `make coverage` | the function checks of `signoff` |
| `make place` | synthesis, floorplan, scan swap, power grid, global placement with scan stitching, detailed placement |
| `make cts route eco finish` | clock trees with offset groups and scan order, global and detailed routing, the ECO round and threshold-voltage swaps, fill and GDS |
| `make views` | hand-off views from the final database: netlist, abstract LEF, SPEF, SDC per mode, early and late Liberty per mode at SS, TT and FF, GDS |
| `make picture` | the layout picture of the final database, each cell in the colour of its unit, into `build/flow/figures/` |
| `make -j2 view-check` | the abstract and both timing models in a wrapper against the flat routed block, both with the whole SDC, per mode and corner, into `build/view_check/` |
| `make check-margins` | sign-off's worst setup at SS and hold at FF against the timing margins, from `build/signoff_full/report.json` |
| `make xcheck`, `make scan-shift` | the four-state reset check in Icarus, and the scan shift simulation of the placed netlist |
| `make signoff` | everything to GDS, then the whole `signoff` run beside the views and our own checks (6 h 51 min on the machine of make-2, stage times in runs/runs.rst; outside CI) |

`build/` is where every run writes. It can be a link to a cache folder.
