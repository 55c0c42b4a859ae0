# Fonyod-DSC

Fonyod-DSC is the display-stream compression decoder of a 4K 240 Hz HDR timing controller. It takes a 128-bit compressed stream
from the DisplayPort receiver, splits it into two vertical slices and decodes each in its own engine: entropy decoding of 8x2
blocks by leading-one detection, dequantization, a 2x8 integer butterfly transform, DC, vertical, horizontal and diagonal
prediction with a line buffer, and a row reorder into raster lines. Each lane sends one 30-bit pixel per clock. The block also
carries the panel compensation engine's 256-bit table bus across the die. It is hardened flat in ASAP7 at 1.125 GHz with ten
256x128 SRAMs, four clocks and two modes (func, shift).

![final layout](runs/layout_final.png)

The picture shows the final database of run make-8 (release 1.1.1's RTL and the hold and slew stage, 275 x 207 um), drawn by `make picture` with
`flow/layout_boxes.tcl` and `flow/layout_picture.py`. SRAMs are dark red, and every standard cell has the colour of its unit:
entropy decoders and rate buffers in blue, dequantizer and transform in orange, reconstruction in green, reorder and output
lanes in purple, stream input in teal, table bus in pink and registers in olive. A cell whose instance name gives its unit
keeps it (19,384 of the 116,475, clock gates among them). Clock-tree buffers take the unit that most of the registers below
them belong to, and dummy clock loads follow their driver (976 cells). The other 96,113 cells are coloured by a walk over the
signal nets, outwards from the coloured cells, in which each cell takes the unit that most of its nearest coloured drivers and
loads carry. Buffers first take only their loads into account, so hold and repair buffers join the registers that they feed.
Two cells stay grey, the tie cells of the constant slice tags on the pixel outputs (`pix0_slice`, `pix1_slice`), because they
reach no register. The decoders fill the north half on both sides of the rate-buffer pair, engine 0 to the west and engine 1
to the east, and engine 1's reach under the pair to the middle of the die. The stream input runs along the north edge beside
the pair, and the register file sits in the north-east corner and reaches down into engine 1's decoders. Engine 0's transform
lies across the middle of the west half. Engine 1's lies between the two reorder pairs, beside a blue strip of engine 0's
block buffer (part of the decoder hierarchy), and engine 1's dequantizer extends east towards its line-buffer wall.
Reconstruction fills the channels between the line-buffer walls and the reorder SRAMs, and the reorder logic sits along the
south edge, mostly in the corners under the walls. The finish stage's own picture of the GDS of make-8 is
`runs/layout_final_gds.png`.

## Status

This commit keeps release 1.1.1's RTL and constraints and adds slew mending to the flow's hold stage. Builds of commit
8f31450 from a clean checkout failed sign-off's slew check at FF in both modes: 11 load pins of one net of 70 loads, up
to 325.6 ps against Liberty's 320 ps. The ECO stage repairs slew on estimates before its route, and no later stage
looked at slew. The hold and slew stage now reads every pin's slew on the extracted wires at the worse of SS and FF, and
mends each net that comes within 5% of its limit by a larger driver or by splitting off its farther loads. On make-8,
built by `make` from an empty build folder on an Intel Xeon machine with 15 cores, it split that net behind a BUFx4f.
Its `make signoff` printed `SIGNOFF PASS fonyod_dsc: 28 passed`, with the worst slew 280.1 ps at FF, and every one of
our own checks passed (runs/runs.rst, "make-8"; check lines in [runs/make8_summary.txt](runs/make8_summary.txt)).
`signoff run --release` was not run on make-8. In the table below make-8 gives make-7's figures except 116,475 routed
cells, 16,626.7 um2 of cell area, a core_clk insertion of 322.2 ps and 23,226 SLVT cells; its core_clk port skew per
corner, its VSS drop and the drop near the rate-buffer pair were not read.

Release 1.1.1 mends a defect of release 1.1 and lays the block out anew. With `CONTROL.ENABLE` at 0 the splitter stopped
taking stream words while a word held from before waited for rate-buffer or start-queue room; it now takes and discards
them, and the bench's `disable_stalled` run fails on the former splitter and passes on this one. Every clock pin of an
offset group is now held within 15 ps of its plan, not only the group's mean: the tree stage trims each `recon_loop` chain
on its own, and the swap stage trims the routed chains by flavour. A hold stage after the swap stage puts delay cells where
flavour swaps leave hold under its margin (make-6 ended 0.94 ps short there).

The layout of release 1.1.1 is run make-7, built by `make` from an empty build folder on an AMD EPYC machine with 15 cores,
in a checkout whose files were those of commit 1ebcc1f when each stage read them (later commits change only documents,
records, the pending list and the recorded sign-off figures). Its `make signoff` ran the sign-off command beside the views
and our own checks. The sign-off run failed only on `slack`, and there only on the two pending rows of make-6, under which
nothing failed any more (27 passed). The rows were then removed, and `signoff run --release` on the same database, with
the pending list empty, printed `SIGNOFF PASS fonyod_dsc: 29 passed` (run release-2). Sign-off's worst slack is +8.2 ps of setup at SS (func) and +4.5 ps of
hold at FF (func and shift), against margins of 5.0 and 3.0 ps. Every offset-group pin lies within 13.9 ps of its plan,
and our own checks passed: insertion, skew, offsets, hold cells, SLVT share, utilization, scan shift, the four-state check, the view check and the margins (check lines in [runs/make7_summary.txt](runs/make7_summary.txt)).

Release 1.1 is commit c4bd542, signed off on run make-4 (`make signoff` from a clean checkout on the same kind of machine:
`SIGNOFF PASS fonyod_dsc: 28 passed`, and `signoff run --release`: 29 passed, run release-1; check lines in
[runs/make4_summary.txt](runs/make4_summary.txt) and [runs/release1_summary.txt](runs/release1_summary.txt)). A rebuild of
its flow (make-6) missed hold at FF by 0.94 ps on two endpoints, and on its tree stage, rerun beside make-7 (tree-1.1), the
`recon_loop` pins spread from -19.1 to +20.3 ps around their plan on placement estimates, so release 1.1 does not meet
the offset target pin by pin. Release 1.0 (commit fd0c4b5) was signed off on one build only (make-2 and signoff-8), and a
rebuild of it missed hold at FF by 0.26 ps (rebuild-1), which release 1.1 answered with scan chains that start next to
their pins, margins of 5 ps of setup and 3 ps of hold that the swap stage measures as sign-off does, and the other changes
listed in the runs record.

The release contains the RTL, the flow and constraints that rebuild the GDS from synthesis, the sign-off configuration, our own
checks, the hand-off views that `make views` writes (GDS, abstract LEF, netlist, SPEF per corner, SDC per mode, early and
late Liberty models per mode at SS, TT and FF), the [integration notes](doc/integration.rst) and the
[skew plan](doc/skew_plan.rst).

### Release 1.2 (deferred)

Release 1.2 was to add the `OUTPUT_RANGE` register (0x028), a clamp of every pixel component in each lane to a programmable
code range, as a functional ECO on release 1.1's routed database. It is deferred and was never signed off. At commit
fa5df96 the ECO is complete and builds: `make eco-final` runs it on release 1.1's final database and `make eco-signoff`
judges it with `signoff/fonyod_dsc_output_range.toml`, whose last sign-off (make-6's ninth ECO run) left core_clk port
skew, slew at two new drivers' loads and the nets_rerouted goal open (runs/runs.rst, "make-6, ninth ECO run"). Its patches
and stage scripts stay in `eco/output_range/`, with its configuration, outside the build and CI of later commits. The
layout of this commit does not contain the register, and 0x028 reads 0.

## Targets and results

Figures name the run they come from. Runs are listed in [runs/runs.rst](runs/runs.rst). Release 1.1.1's figures come from
make-7's `make signoff` (its sign-off run, our own checks and the views) on an AMD EPYC machine with 15 cores, unless a row
says otherwise. Release 1.1's come from make-4 at commit c4bd542 on the same kind of machine, in the run the last column
names.

| target | limit | release 1.1.1 (make-7) | release 1.1 (make-4) | run for release 1.1 |
|---|---|---|---|---|
| output rate of both lanes | at least 2070 Mpixel/s | 2246.7 Mpixel/s | 2246.7 Mpixel/s | bench `+test=workload` in make-4's sign-off |
| bench | every run passes | 18 of 18 items | 17 of 17 items | make-4 |
| mutants, coverage, equivalence, gate-level simulation | pass | pass (the same 2 control mutants survive) | pass (2 control mutants survive, see below) | make-4 |
| rtl check (registers against the RTL) | pass | passes; 2 of 56,182 compare points rest on 20,000 random cycles | passes; 2 of 56,182 compare points rest on 20,000 random cycles | make-4 |
| cells | about 50,000 | 111,327 synthesized, 110,345 placed, 116,474 routed | 109,131 placed, 114,873 routed, see below | make-4 |
| placed setup at SS, ideal clocks | core_clk WNS no worse than -44 ps | core_clk -1.6 ps, others met | core_clk +1.6 ps, others met | make-4 |
| setup and hold in both modes at SS, TT and FF, extracted | met | setup +8.2 ps at SS (func); hold +16.8 ps at SS, +11.3 ps at TT, +4.5 ps at FF, both modes | setup +10.9 ps at SS (func); hold +22.3 ps at SS, +13.4 ps at TT, +4.1 ps at FF, both modes | make-4 |
| timing margins in sign-off | setup at least 5 ps at SS, hold at least 3 ps at FF, both modes | setup +8.2 ps, hold +4.5 ps: both met, 0 of 8 figures short (`make check-margins` in make-7) | setup +10.9 ps, hold +4.1 ps: both met, 0 of 8 figures short | `make check-margins` in make-4 |
| slew, capacitance and fanout at SS, TT and FF | within the limits | passes | passes | make-4 |
| clock-pin slew, skew at port registers and clock checks | within the limits (60 ps at TT) | passes; clock slew 47.8 ps, core_clk port skew 29.0 ps at SS, 32.4 at TT, 35.7 at FF | passes; sign-off's clock slew figure 53.5 ps, port skew 36.0 ps | make-4 |
| DRC, LVS, routing, parasitics | pass | pass (DRC on 118 of 588 windows, as the command draws them) | pass (DRC on 118 of 588 windows, as the command draws them) | make-4 |
| release bars | `signoff run --release` passes on the same database | SIGNOFF PASS, 29 passed, the rtl check with 7 of 7 items (release-2) | SIGNOFF PASS, 29 passed, the rtl check with 7 of 7 items | release-1 |
| insertion delay per tree | 350 ps or less | core_clk 322.3 ps, fm_clk 269.4 ps, link_clk 242.2 ps, apb_clk 103.5 ps at SS | core_clk 321.4 ps, fm_clk 261.5 ps, link_clk 218.0 ps, apb_clk 102.8 ps at SS | make-4, `scripts/check_insertion.tcl` |
| common core_clk arrival | 290 ps at SS | 255.3 ps | 250.3 ps | make-4 |
| core_clk skew outside the offset groups | 80 ps or less | 67.4 ps at SS, 72.9 ps at FF | 78.0 ps at SS, 68.3 ps at FF | make-4, `scripts/check_skew.tcl` |
| offset groups against plan | every pin within 15 ps of its plan, plans at most 120 ps | every pin within 13.9 ps of its plan: rb_sram -6.9 to +7.2 ps, lb_sram -13.3 to +2.3 ps, recon_loop -12.1 to +13.9 ps (600 pins); [doc/skew_plan.rst](doc/skew_plan.rst) | group means only: rb_sram -61.1 ps (plan -60), lb_sram -27.0 ps (plan -30), recon_loop +12.3 ps (plan +20). Not judged per pin on a routed database; on placement estimates its tree stage spreads recon_loop from -19.1 to +20.3 ps and lb_sram from -15.9 to +7.6 ps around plan, a miss | make-4 (means), tree-1.1 (pins) |
| hold-fix cells | under 10% of cell area | 2.22% (3,669 cells, 369.6 of 16,626.6 um2) | 2.04% (3,313 cells, 335.3 of 16,443.7 um2) | make-4, `scripts/check_hold_area.tcl` |
| SLVT share | at most 25% of cells | 19.94% (23,225 cells) | 19.39% (22,279 cells) | make-4, `scripts/check_slvt.tcl` |
| utilization at the outline | 53% at the floorplan | 53.20% after the scan swap, 55.30% routed; outline unchanged | 52.94% after the scan swap, 54.97% routed; outline frozen at 274.914 x 206.820 um | make-4 |
| scan chains | one clock each, shift through every chain | 8 chains, 18,036 flops, every chain passes | 8 chains, 18,036 flops, every chain passes | `make scan-shift` in make-4 |
| no unknown control output after reset | none | none (2,118 core_clk cycles) | none (2,118 core_clk cycles) | `make xcheck` in make-4 |
| hand-off views against the flat block with the whole SDC | none optimistic, at most 1 ps pessimistic | passes: none optimistic, 0.04 to 0.05 ps pessimistic (168 figures) | passes: none optimistic, 0.04 to 0.05 ps pessimistic (168 figures) | `make -j2 view-check` in make-4 |
| static IR drop per rail | 3% or less | VDD 2.38% (16.7 mV), VSS 2.21% (15.5 mV), fed at the 50 um bump pitch; within 20 um of the rate-buffer pair 1.55% and 2.02% | VDD 2.21% (15.5 mV), VSS 2.17% (15.2 mV), fed at the 50 um bump pitch; within 20 um of the rate-buffer pair 1.71% and 2.02% | make-4, `scripts/ir_region.py` |
| power on the workload | none set | 105.72 mW | 104.86 mW | make-4 |

The placed design of make-7 has 110,345 cells against the planned 50,000 (make-4: 109,131). It holds 18,048 flops, and each flop is a cell: the three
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
  port path from `scan_in[0]` to chain 0's first register. Release 1.1 keeps 4.1 ps (make-4) and 4.75 ps (make-3) at FF,
  but its rebuild make-6 missed hold by 0.94 ps on two register inputs that flavour swaps could not mend. Release 1.1.1
  adds the hold stage for such inputs; make-7 needed none and keeps 4.5 ps at FF.
- Slew on the routed wires is mended by the hold and slew stage to 5% under each limit, on the flow's own two-corner
  session. That session read the worst pin of the mended net at 315.1 ps (make-8, before the mend), where sign-off had
  read 325.6 ps at FF on builds of commit 8f31450, 3.3% higher, so a net that the session reads just under its goal
  could still pass the limit in sign-off. The stage mends in one round: it reports what its own extraction leaves over
  the goal (`reports/hold_fix.txt`) but mends no second time, since the extraction drops the router's patches.
- make-7 gave the same figures as make-8 at every stage that its record gives from the global route to the swap stage,
  and its sign-off run passed the slew check; builds of commit 8f31450 failed it on the same net. The version of the sign-off command that judged make-7
  was not recorded (make-8 was judged by version 1.6d), and the cause of the difference was not found.
- The core_clk skew outside the offset groups passes its 80 ps bar by 7.1 ps in make-7 (72.9 ps at FF). Release 1.1 passed
  it by 2.0 ps in make-4 and 0.7 ps in make-3, and its rebuild make-6 missed it (83.5 ps).
- Every offset-group pin of make-7 lies within 15 ps of its plan, with 1.1 ps of room on `recon_loop` and 1.7 ps on
  `lb_sram`. The routed `recon_loop` chains came out up to 20 ps earlier than their placement estimates, and one flavour
  swap per chain in the swap stage brought them back, so a rebuild that parts further could miss this bar. The `lb_sram`
  branches are held only to 10 ps by the ECO stage's whole-stage trim, and engine 1's `u_sram_b` ended 13.3 ps early.
- `signoff run --release` on release 1.0's layout failed the rtl check, which the plain run passes: 1,884 registers'
  next states differ through 12 registers of `u_engine1.u_inverse_transform` that synthesis merged with the
  reconstruction unit's equal stage registers (run release-try). Release 1.1 lists them under `[[retimed]]`, so what they
  feed rests on the check's proof and its random runs, not on a pairing of those twelve registers by name. Synthesis still
  merges them; keeping their names would change the netlist and was not done.
- The margins (5 ps setup, 3 ps hold) rest on the spread between the two builds of release 1.0 (4.0 ps of setup and 2.2 ps
  of hold). The two builds of release 1.1 on two processors differ by 1.5 ps and 0.65 ps (make-3 and make-4). A build
  that parts further would need them wider. The swap stage can mend a shortfall only by flavour swaps on routed wires, so an endpoint whose cells are RVT
  already stays short (swap-6, on make-2's `scan_in[0]` path).
- In `shift`, the flow's one-corner sessions and the timing models leave the registers behind clock gates untimed,
  because OpenSTA passes no clock edge through a gate whose test enable is held at 1. The `func` sessions time the same
  scan links, and sign-off times both modes with its own model of the gate.
- The Liberty models are written from the flat block timed with the whole SDC, as an early and a late library per mode
  and corner, and the view check on make-7 finds no figure optimistic and none more than 0.05 ps pessimistic, as on make-4. They hold
  for the SDC's own conditions only: an input check is one value measured with the slew of its BUFx4 port driver, and a
  clock-to-output table equals the flat figure at its 10 fF load. The parent must read the late library for max and the
  early one for min delays and keep its own derating off the block, as the integration notes describe. One version of
  the script stopped once on an apb_clk arc it did not understand and did not do so in ten later sessions; the cause was
  not found (views-2).
- On the AMD EPYC machine of make-7, `make` took about 2 h 50 min to the final database (58 minutes in the route stage's
  detailed route and 55 in the ECO stage, beside CI and probes), and its sign-off run 43 minutes. On the machine of make-4 the
  whole `make signoff` took about 3 h 03 min (2 h 13 min to the final database, 42.4
  minutes of it in the route stage's detailed route, 44 in the ECO, 42 in the sign-off run). It misses the six hours it
  aims at on the 2.0 GHz machine of make-1 and make-2: there it took 6 h 51 min, of which
  156 minutes in the route stage, 106 in the ECO and 67.5 in the sign-off run. The ECO routes only the nets whose pins
  changed (226 in eco-5), but the router still visits the whole die in its first two passes, so its detailed route took 79
  minutes, about half of the route stage's 143. The causes that the ECO mends (the two rate-buffer SRAM branches late after
  routing, slew misses and register inputs short of hold) are not yet fixed in the stages that make them, and the route
  stage's crowded M2 was eased for release 1.1 by grl-1's layer adjustments (0.65, 0.50 and 0.15), which took the detailed
  route from 143 to 129 minutes on make-1's tree. The swap stage of release 1.1 adds two rounds of one-corner sessions
  (21 minutes in swap-6, on a loaded machine).
- CI took 28.9 minutes (ci-3, loaded Xeon machine), against the 20 it aims at, 14.5 minutes on release 1.1 on the
  AMD EPYC machine (ci-4), 17.6 minutes on release 1.1.1 beside make-7's route (ci-11), and 15.5 minutes alone on its final commits (ci-12). Early sign-off reads the stitched database while detailed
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
- The bench's `disable_stalled` run reaches the splitter's held word through two existing cases (a rate buffer full, and
  both start queues full). The bench cannot see which of them holds the word, which a probe of the splitter confirmed
  once, so a change of queue or buffer sizes could make a case stall for another reason; the test then still checks that
  the stream stopped before `ENABLE` was cleared, not why.
- Release 1.1.1 synthesizes to 1,338 more cells than release 1.1 (111,327 against 109,989) for one more term in the
  splitter's ready. The cause was not looked into.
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
| `eco/` | release 1.2's deferred ECO: netlist patch tool, patches and stage scripts, outside the build and CI (they run at commit fa5df96) |

## Use

The tools come with the machine: Yosys, OpenROAD with OpenROAD-flow-scripts (`$FLOW_HOME`), Verilator, Icarus Verilog,
KLayout and the `signoff` command, which is the project's sign-off. Only the ASAP7 kit of the flow's platform is used.

| command | does |
|---|---|
| `bash .ci/run` | the test command: model self-test, generated cases and signoff `lock,design,bench,mutants,coverage`, side by side with the flow through scan stitching, then `signoff --early` on the stitched database beside detailed placement, and the floorplan check and its bad inputs on the placed database; beside them, our own database checks on their bad inputs (`tests/cases/arrivals_*`, `cells_*`, `layout_crowded.txt`, `margins_signoff8.json`) |
| `make cases` | regenerates `tests/cases/` from the model |
| `make bench`, `make mutants`, `make coverage` | the function checks of `signoff` |
| `make place` | synthesis, floorplan, scan swap, power grid, global placement with scan stitching, detailed placement |
| `make cts route eco finish` | clock trees with offset groups and scan order, global and detailed routing, the ECO round and threshold-voltage swaps, the hold and slew stage's delay cells and slew mends, fill and GDS |
| `make views` | hand-off views from the final database: netlist, abstract LEF, SPEF, SDC per mode, early and late Liberty per mode at SS, TT and FF, GDS |
| `make picture` | the layout picture of the final database, each cell in the colour of its unit, into `build/flow/figures/` |
| `make -j2 view-check` | the abstract and both timing models in a wrapper against the flat routed block, both with the whole SDC, per mode and corner, into `build/view_check/` |
| `make check-margins` | sign-off's worst setup at SS and hold at FF against the timing margins, from `build/signoff_full/report.json` |
| `make xcheck`, `make scan-shift` | the four-state reset check in Icarus, and the scan shift simulation of the placed netlist |
| `make signoff` | the layout to GDS (or its saved final database when `build/` is kept), then the `signoff` run beside the views and our own checks, then the timing margins of that run (stage times in runs/runs.rst; outside CI) |

`build/` is where every run writes. It can be a link to a cache folder.
