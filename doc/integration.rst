Fonyod-DSC integration notes
============================

Fonyod-DSC is the display-stream compression decoder of the timing controller. It is hardened flat in ASAP7 as one block
with ten fakeram_256x128 SRAMs, four asynchronous clocks (``core_clk``, ``link_clk``, ``fm_clk``, ``apb_clk``) and two modes
(``func`` and ``shift``). Every data port is registered at the boundary and no combinational path crosses the block. The
panel compensation engine's 256-bit table bus passes through it from the west edge to the east edge. Ports, registers and
function are specified in the interface document (Fonyod-DSC interface) and the specification (Fonyod-DSC specification).

The block is signed off as release 1.1.1. The release database is run make-7, which ``make`` built from an empty build
folder. The sign-off run in its ``make signoff`` failed only on two stale pending rows, under which nothing failed any
more, and the rows were then removed. ``signoff run --release`` on the same database printed ``SIGNOFF PASS fonyod_dsc: 29 passed``. Figures come
from make-7 and, where named, from earlier runs, as the run table (Runs) lists them.

Outline and pins
----------------

The die is 274.914 x 206.820 um (56,858 um2), long side east-west, and was frozen with the RTL. The core is
272.754 x 204.660 um inside a 1.08 um margin that holds no cell. Coordinates are in um from the die's south-west corner with the
block in R0. In that orientation the stream and APB pins face north, the pixel lanes south, the table-bus inputs west and
its outputs east.

Inside, the line-buffer SRAMs stand in two walls flush with the west and east core edges (x 1.08 to 17.80 um and 257.11 to
273.83 um), the two rate-buffer SRAMs back to back at the middle of the north edge (x 120.76 to 154.20 um, y above
121.78 um), and the four reorder SRAMs on the south edge.

North and south pins are on M5, west and east pins on M6. The flow fixes each group's region, the ``core_clk`` pin and every
table-bus pin. Other pins take their place inside their region from placement, so they can move in the release run. No pin
stands over the rate-buffer pair or over a reorder SRAM.

============ ================================================== ====== ===== ================ ===================
group        ports                                              edge   layer region (um)      placed, make-7 (um)
============ ================================================== ====== ===== ================ ===================
test         ``scan_in``, ``scan_out``, ``scan_en``,            north  M5    x 11.1 to 57.5   x 53.9 to 57.4
             ``test_mode``, ``core_rst_n``
core clock   ``core_clk``                                       north  M5    x 115.457 fixed  x 115.5
stream       ``rx_*``, ``link_clk``, ``link_rst_n``             north  M5    x 57.5 to 217.5  x 60.8 to 204.8
APB          ``apb_*``, ``apb_clk``, ``apb_rst_n``              north  M5    x 217.5 to 263.8 x 217.5 to 263.8
lane 0       ``pix0_*``                                         south  M5    x 1.1 to 137.5   x 17.4 to 99.0
lane 1       ``pix1_*``                                         south  M5    x 137.5 to 273.8 x 137.6 to 259.9
table in     ``fm_in_data``, ``fm_in_valid``, ``fm_clk``,       west   M6    full edge, fixed y 1.5 to 205.3
             ``fm_rst_n``
table out    ``fm_out_data``, ``fm_out_valid``                  east   M6    full edge, fixed y 1.5 to 205.3
============ ================================================== ====== ===== ================ ===================

Bit ``i`` of ``fm_in_data`` and of ``fm_out_data`` stand at the same height, about 0.79 um apart from bit to bit on M6
tracks, with bit 0 at the south. ``fm_clk`` and ``fm_rst_n`` sit between bits 127 and 128 (y 102.6 and 103.4 um), and both
valid pins at the north end (y 205.3 um). The chip's table bus can therefore run straight through the block.

Routing over the block
----------------------

Signals are routed on M2 to M7 (clock nets on M4 to M7), and M1 holds cell pins. The supply grid uses M1, M2 and M5 to M9,
and M8 and M9 carry supply only. The abstract LEF blocks M1 to M7 over the whole outline and gives the M8 and M9 straps as
the ``VDD`` and ``VSS`` pins, so the parent routes no signal below M8 over the block and places no cell on it. M8 and M9
between the straps are left open in the abstract. A parent that keeps those layers for its own supply must put its own
blockage there, since no signal of the block uses them.

Power
-----

The block has one supply pair, ``VDD`` and ``VSS``. The grid runs from the M1 and M2 rails through straps on M5, M6 and M7 to
M8 (east-west) and M9 (north-south). The supply pins are the M9 straps, which run the full height of the die: 29 for ``VDD``
and 27 for ``VSS`` (make-7). Straps are 1.6 um wide with a pair every 10.8 um, and 2.0 um wide with a pair every 6.0 um over
the line-buffer walls and the rate-buffer pair. M8 is widened the same way over the north band (y above 121.8 um) that
holds the rate-buffer pair and its decoders, the densest part of the block.

The IR figures assume that the chip's flip-chip bump array feeds the block directly on M9. Its 50 um bump cell holds one
``VDD`` and one ``VSS`` bump, so each rail's bumps are 50 um apart in x and y, and the ``VSS`` bumps are offset by 25 um in
both. A ``VDD`` bump stands on the die centre (137.457, 103.410 um). This gives 25 ``VDD`` bumps (5 x 5) and 24 ``VSS``
bumps (6 x 4), each fed at one point on the nearest M9 strap of its net, as listed in the ``[power]`` table of the sign-off
configuration. If the chip's array lands differently over the block, ``scripts/bump_sources.tcl`` must write the points
again and the ``ir`` check must be run again.

The drop is judged at the typical corner (0.7 V) with the bumps as ideal sources. Power is taken from the sign-off workload
on the routed netlist, with 3 mW added for every SRAM.

=============================================== ================= =================
figure (make-7's sign-off run)                  ``VDD``           ``VSS``
=============================================== ================= =================
worst static drop                               16.7 mV (2.38%)   15.5 mV (2.21%)
average static drop                             6.6 mV            5.3 mV
share of the block's 3% limit                   79%               74%
=============================================== ================= =================

The workload draws 105.7 mW (make-7), about 151 mA, or 6.0 mA for each ``VDD`` bump on average. The drop in the bumps,
the package and any chip grid between the bumps and the block's M9 is not in these figures and adds to them, so the chip's
own share must fit in what its budget leaves after the block's.

Clocks
------

All four clocks are asynchronous to each other, and the block needs no phase relation between them. The ``link_clk`` period
must be more than twice the ``core_clk`` period (3.6 times at the specified periods), because the link FIFO's reset rule relies
on it (specification, "Link FIFO reset rule"). Each clock pin drives a BUFx24 root buffer placed beside the pin.

The parent must balance each clock against the block's insertion delay. The port budgets in the next section are given
against the clock at a port register at the tree's mean arrival, so the parent's own interface registers must be clocked at
that arrival to have the whole budget. Arrivals are from the clock pin to register clock pins, on extracted wires with 5%
OCV (``scripts/backend_figures.tcl`` on make-7). The mean is taken midway between early and late arrival, and for
``core_clk`` over the registers outside the offset groups. The range runs from the earliest early to the latest late arrival.
The typical corner was not measured.

============ ========== ============= ================= ============= =================
clock        period     mean at SS    range at SS       mean at FF    range at FF
============ ========== ============= ================= ============= =================
``core_clk`` 889 ps     255.3 ps      208.5 to 322.3 ps 189.9 ps      150.3 to 248.4 ps
``link_clk`` 3.2 ns     177.6 ps      131.8 to 242.2 ps 138.0 ps      94.2 to 200.6 ps
``fm_clk``   1333 ps    231.5 ps      203.9 to 269.4 ps 155.5 ps      136.9 to 186.9 ps
``apb_clk``  10 ns      91.7 ps       81.1 to 103.5 ps  63.2 ps       55.2 to 72.5 ps
============ ========== ============= ================= ============= =================

``core_clk`` has 67.4 ps of skew at SS and 72.9 ps at FF outside its offset groups (make-7), within the block's own
target of 80 ps. The offset groups clock the rate- and line-buffer SRAMs early and the reconstruction loop late, as the
skew plan (Fonyod-DSC skew plan) lists. They hold no port register and need nothing from the parent. In ``shift`` all four
clocks run at 10 ns.

Port budgets
------------

Each budget is the maximum delay outside the block that the parent may use on the port's own clock, for an input from
the launching edge to the pin and for an output from the pin to the capturing edge. The table gives the budgets in
``func``, and the minimum delay of every port is 0 ps in both modes. Inputs are driven by a BUFx4_ASAP7_75t_R and every
output carries 10 fF. Setup uncertainty is 3% of each period and hold uncertainty 8 ps, with 5% OCV on cells and wires.

=========== ================================================================ ============ ======= =======
interface   ports                                                            clock        period  budget
=========== ================================================================ ============ ======= =======
stream      ``rx_data``, ``rx_valid``, ``rx_sof`` in, ``rx_ready`` out       ``link_clk`` 3.2 ns  1.4 ns
APB         ``apb_addr``, ``apb_sel``, ``apb_enable``, ``apb_write``,        ``apb_clk``  10 ns   5.0 ns
            ``apb_wdata`` in, ``apb_rdata``, ``apb_ready``, ``apb_slverr``
            out
lanes       ``pix0_ready``, ``pix1_ready`` in, the other ``pix0_*`` and      ``core_clk`` 889 ps  355 ps
            ``pix1_*`` out
table bus   ``fm_in_data``, ``fm_in_valid`` in, ``fm_out_*`` out             ``fm_clk``   1333 ps 730 ps
scan        ``scan_en``, ``scan_in[4:0]``, ``scan_out[4:0]``                 ``core_clk`` 889 ps  178 ps
scan        ``scan_in[5]``, ``scan_out[5]``                                  ``link_clk`` 3.2 ns  640 ps
scan        ``scan_in[6]``, ``scan_out[6]``                                  ``fm_clk``   1333 ps 267 ps
scan        ``scan_in[7]``, ``scan_out[7]``                                  ``apb_clk``  10 ns   2.0 ns
=========== ================================================================ ============ ======= =======

In ``func`` the parent holds ``scan_en`` and ``test_mode`` at 0. In ``shift`` it holds both at 1, every clock runs at
10 ns, and every data and scan port has 2.0 ns in and out on its own clock. The resets are not timed against a clock. Inside
the block the path from each reset pin is held to 889 ps, and the parent must drive the resets free of glitches.

Resets
------

``core_rst_n``, ``link_rst_n``, ``apb_rst_n`` and ``fm_rst_n`` are active low and asynchronous. Each enters a synchronizer
in every domain whose logic it clears. The synchronizer asserts at once, and the registers behind it clear at the next
edges of their clock, because they reset synchronously. Each domain leaves reset two edges of its own clock after the pin
rises. Each clock must therefore run while its reset is low and when it is released. The resets may be released in any order,
since the link FIFO keeps each side blocked until the other is out of reset. After release:

- ``rx_ready`` stays 0 until both sides of the link FIFO are out of reset.
- APB accesses end with ``apb_slverr`` until the bus side sees the core out of reset, two to three ``apb_clk`` cycles after
  the core's release. ``core_rst_n`` must stay low for at least three ``apb_clk`` cycles (30 ns) so that the bus side sees
  every core reset.
- ``pix0_valid`` and ``pix1_valid`` stay 0 until the first pixel of a new frame.
- ``fm_out_valid`` is 0 for three ``fm_clk`` cycles after ``fm_rst_n`` rises. The table-bus data stages have no reset.

Stream words that arrive while ``CONTROL.ENABLE`` is 0 are taken and discarded, so the chip should program the registers
and set ``ENABLE`` before it sends the first frame. The effect of each reset alone is given in the specification (section
Reset of one domain alone).

Scan
----

The block has eight scan chains, each on one clock, which shift at 100 MHz on all four trees with ``scan_en`` and
``test_mode`` at 1. ``scan_en`` is also the test enable of every clock gate, so gated clocks run while shifting. Every
``scan_out`` is its chain's last stage gated by ``test_mode``, so it is 0 in ``func``. The 18,036 scan flops are every flop
of the design except the 12 reset-synchronizer flops, which have an asynchronous reset and are on no chain (make-7). Resets do not
disturb shifting, because every scan flop resets through its data input, which ``scan_en`` bypasses.

======= ============ ================== ===================
chain   clock        length, make-7     ports
======= ============ ================== ===================
0 to 3  ``core_clk`` 3,189 each         ``scan_in[3:0]``, ``scan_out[3:0]``
4       ``core_clk`` 3,188              ``scan_in[4]``, ``scan_out[4]``
5       ``link_clk`` 1,444              ``scan_in[5]``, ``scan_out[5]``
6       ``fm_clk``   514                ``scan_in[6]``, ``scan_out[6]``
7       ``apb_clk``  134                ``scan_in[7]``, ``scan_out[7]``
======= ============ ================== ===================

The scan flops have only an inverted output, so a chain inverts its data at every stage, and a chain of odd length delivers
it inverted, as chains 0 to 3 do. The longest chain takes 31.9 us to load at 10 ns. The chains are stitched by place within each clock domain and ordered again once the clock tree is built, so
that registers of one clock leaf follow each other (``flow/scan_order.tcl``). A chain keeps its registers, its last
register and its ports through that step, so the lengths above hold for the release database.

Table bus
---------

``fm_out_data`` and ``fm_out_valid`` equal ``fm_in_data`` and ``fm_in_valid`` exactly two ``fm_clk`` cycles earlier. Stage 1
is a column of 257 flops just inside the west wall, stage 2 lies east of the middle, and the wires between them run east
on M6. ``fm_clk`` clocks nothing else in the block. The Liberty models show the bus as an input check and an output arc on
``fm_clk``, not as a latency, so the parent's models must take the two cycles from this note. The latency is checked by
the testbench's table-bus run, which passes in make-7's sign-off run (bench and gate-level checks).

Views
-----

``make views`` writes the hand-off views from the final database:

- GDS. The kit ships no layout for fakeram_256x128, so the ten SRAMs are empty cells in the stream, and DRC and LVS do
  not see inside them.
- Abstract LEF, with pins as above, M1 to M7 blocked over the outline, and the M8 and M9 straps as supply pins.
- Verilog netlist, without filler and tap cells.
- SPEF for each corner. ASAP7 has one set of extraction rules, so every corner's SPEF holds the same extraction.
- SDC for each mode. Its port delays refer to a port register's clock pin at the mean arrival, as above.
- Liberty timing models for each mode at SS, TT and FF, an early and a late library for each
  (``fonyod_dsc_func_slow_early.lib``, ``fonyod_dsc_func_slow_late.lib`` and so on), written in a session of its own
  corner.

Timing models
-------------

The models are measured on the flat routed block timed with the whole SDC of their mode, so they carry the 5% OCV on
cells and wires, the SRAM's 10% derating and the slew of the SDC's port drivers. ``write_timing_model`` gives the pins
and arcs, and ``flow/views.tcl`` then replaces every value with the flat block's own figure for that pin, because the
installed command sets derating and port loads aside and gives an output its late clock-to-output only. Both libraries
hold the same setup and hold checks and clock-tree latencies. The late library gives each output its late
clock-to-output delay and the early library its early one, so that hold at the parent's capture registers is checked
against the earliest change at the pin. Every arc carries 0.05 ps of margin, so that no figure rounded to 0.01 ps reads
optimistic.

Every arc starts at a pin of the block. The delay that the SDC's driver (BUFx4_ASAP7_75t_R) adds into the lumped pin
capacitance is left to the parent, which times its own driver, and the rest of what the flat block reads from the pin to
its first load stays in the arc. This rest is the resistance of the port wire, which a lumped capacitance cannot show,
and it was large on release 1.0's long scan input wires: there ``scan_in[0]`` at FF took 23.8 ps from the pin to its
first load, of which the driver into the lumped 16.5 fF took 11.9 ps (make-2). In release 1.1.1 every chain starts within
50 um of its pin on the final database, except the APB chain (178 um, make-7), and on make-7's final database
``scan_in[0]`` at FF takes 1.7 ps from the pin to its first load, a delay cell beside the pin, all of it the driver into
the net's 1.7 fF (shift mode, read with sign-off's FF parasitics in a session of our own). The early library gives each input the
capacitance of its net with the cells' low pin capacitance and the late library the high one, as the flat block loads its
drivers. A clock-to-output
table gives the flat figure when the parent loads the pin with the SDC's 10 fF, and it follows the output cell's own
table, derated by 5%, at other loads.

The parent must:

- read the late library for max delays and the early one for min delays (``read_liberty -max`` and
  ``read_liberty -min`` in OpenSTA),
- keep its own derating off the block's arcs, which carry the block's OCV already, with a derating of 1.0 on the
  ``fonyod_dsc`` cell for cell delays and cell checks, early and late,
- time its own drivers, wires and clock arrival up to the block's pins, with its own derating.

Nothing needs to be added for the inside of the block. Note that an input check is one value for each edge, measured
with the slew of the SDC's driver, so a parent driver with a much slower edge at a port needs the block timed flat.

``make -j2 view-check`` times the abstract and both libraries in a wrapper with the whole SDC, including the derating of
1.0 on the block's cell, and compares every figure with the flat block. No model figure may show more slack than the
flat block, nor a later shortest or an earlier longest clock latency, and none may read more than 1 ps worse. On make-7
the check passes with the following pessimism, model against flat, over the ten port groups (setup and hold) and the
four clock latencies of each mode and corner.

====== ======= ================= ================
mode   corner  least pessimism   most pessimism
====== ======= ================= ================
func   SS      0.04 ps           0.05 ps
func   TT      0.05 ps           0.05 ps
func   FF      0.05 ps           0.05 ps
shift  SS      0.05 ps           0.05 ps
shift  TT      0.04 ps           0.05 ps
shift  FF      0.05 ps           0.05 ps
====== ======= ================= ================

Flat and with the whole SDC, ``scan_in`` hold at FF is +22.09 ps in both modes (view check's own flat session on make-7;
release 1.0 read +0.7 ps), which leaves the parent's scan drivers that much beyond the SDC's minimum input delay of 0 ps.
The models read it 0.05 ps lower, at +22.04 ps.

Estimates and open items
------------------------

The fakeram_256x128 model has one typical Liberty view for every corner, and the SDC derates its delays by 10% each way.
These figures therefore rest on a typical SRAM model and are estimates:

- slack at SS and FF on every path that starts or ends at an SRAM (make-7), and the offset groups set from it
- the workload power and the IR drop (make-7)

Port timing, the insertion delays and the table bus do not pass through an SRAM.

In ``shift``, OpenSTA passes no clock edge through a clock gate whose test enable is held at 1, so the registers behind a
gate are untimed in the sessions that write the models, and a chain that starts on such a register has no scan-input check
in the ``shift`` models. Where a chain starts depends on each build's scan order. On make-7 the
``shift`` models carry the checks of all eight ``scan_in`` pins, equal to those of the ``func`` models.
Sign-off times both modes with its own model of the gate.

On make-7, slack is met in both modes at every corner (worst setup +8.2 ps at SS, worst hold +16.8 ps at SS, +11.3 ps at
TT and +4.5 ps at FF), with the margins of 5 ps of setup at SS and 3 ps of hold at FF kept, and the clock, area and Vt
targets of the block's own scripts hold. The database must be
taken from the release build (run make-7, written by ``make``), whose GDS holds the router's patches.
