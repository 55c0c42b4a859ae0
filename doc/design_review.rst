Fonyod-DSC design review
========================

The plan was reviewed before design work by reviewers who had only the requirements and the plan, and a second time later by
reading the plan against the requirements. Each finding below was worked as a concrete case, and the plan or the specification was
changed. The last column names the bench run (``+test=NAME`` of the top-level testbench) or the layout run that covers it.
Every bench run named here passes on the current RTL (18 of 18 bench items in the sign-off run of make-7). Every layout run
named here has run on release 1.1.1's layout (make-7 and its sign-off run): placed timing, the clock-tree, skew and offset
scripts, the IR drop, the scan shift and the timing margins. The floorplan check ran on CI's own placement of the same
files (ci-11). A rebuild of release
1.0 on a second machine had missed hold at FF (run rebuild-1), which the third section takes up.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 8 35 32 20

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - R1
     - high
     - The reorder sends the bottom line of block row r before the top line of row r + 1, so the frame's last line would leave
       only with the next frame, or never. After reset, block row 0 would send an uninitialized line or wait for ever on the
       write-back interlock.
     - Block row 0 sends no previous line. After the last block row its bottom line is sent at once, and the next frame's row 0
       writes the line buffer only after that. Reset marks the old line as read.
     - bench ``frames``: each frame's last line leaves before the next frame's first, and no unknown pixel is valid
   * - R2
     - high
     - ``rx_sof`` on its own synchronizer arrives 2 to 3 core cycles after its word, while up to 7 older words are in the FIFO, so
       the chunk alternation restarts early and padding is read as data of the next frame.
     - FIFO entries are 129 bits with ``rx_sof``. The splitter records each slice's first rate-buffer address per frame, and the
       engine starts each frame there, skipping padding.
     - bench ``chunks`` (slice data ending inside a chunk) and ``sof``
   * - R3
     - high
     - Lanes held not ready fill both rate buffers, then a link reset empties only the FIFO. The new frame has no room in the rate
       buffer and the engine waits for data it cannot get.
     - The splitter waits for ``rx_sof``. A link reset empties the rate buffers and the start queues, and the engine completes its
       current frame as an underrun.
     - bench ``link_reset``: link reset with both rate buffers full, then a new frame decoded bit-exact
   * - R4
     - high
     - ``pixN_ready`` sampled into a flop makes the lane act a cycle late, so a pixel is dropped and the next one sent twice.
     - ``pixN_ready`` drives the load enable of the lane's output register. A second entry ahead of it lets the pipeline use a
       registered copy.
     - bench ``ready``: ready toggled every cycle and in random bursts, every pixel compared with the model
   * - R5
     - high
     - A core reset alone clears only the FIFO read pointer, so the core reads stale entries and the link side sees a two-bit Gray
       jump. A link reset has the mirror fault.
     - Either reset clears both pointer sets through a reset chain in each domain, and each side stays blocked until the other is
       out of reset. The splitter then waits for ``rx_sof``.
     - bench ``core_reset`` and ``link_reset``: reset alone in mid-traffic, next frame bit-exact, first access in the cycle after
       release
   * - R6
     - medium
     - With the core reset released before the display PLL runs, an APB request is never acknowledged and ``apb_ready`` stays low,
       which stops the system bus.
     - The bus side sees the core as ready only through the core reset synchronizer's output crossed back. An access that is not
       acknowledged within 16 ``apb_clk`` cycles ends with ``apb_slverr``.
     - bench ``apb``: register access with ``core_clk`` stopped, then normal access once it runs
   * - R7
     - medium
     - Three components request a word in the same cycle during a burst of long codes. With one SRAM access per cycle and read
       latency, the third stalls about one cycle in five, more than the 8.7% throughput margin.
     - A 128-bit landing register per component lets it request one word ahead (below 256 bits held). The encoder model uses the
       same rule.
     - bench ``burst`` (longest codes on all three components without a stall) and ``workload`` (throughput figure)
   * - R8
     - high
     - The late ``recon_loop`` offset on the sinks farthest from the root would take the insertion delay above 350 ps.
     - 290 ps budget for the common ``core_clk`` arrival at SS. Borrowing is moved to the SRAM side (``lb_sram`` -100 ps,
       ``recon_loop`` +20 ps).
     - own insertion-delay script on the routed database at SS and FF, and the skew plan table. On the signed-off layout
       (make-2) the worst tree reaches 310.4 ps at SS (``core_clk``) and the common ``core_clk`` arrival is 249.9 ps, with
       ``recon_loop`` at +14.8 ps
   * - R9
     - high
     - The pointer loop as first drawn (scan flop, select buffering, 256:32 select, header mux, 32-bit leading-one detector, add,
       stall mux) is about 823 ps against 814 ps available.
     - The window is kept aligned in its own register and shifted by the decoded length each cycle. It is refilled through selects
       driven by registered counts, in parallel with the detector.
     - placed timing at SS with scan, OCV and uncertainty, worst loop paths in the run records. On the rebuilt layout the loop
       missed by up to 4.6 ps after detailed routing (route-3, make-1) and has 16.5 ps of slack at SS in sign-off after the
       ECO's threshold-voltage swaps (signoff-8 on make-2, ``valid_bits`` to ``aligned``), so the refill select stays decoded
       inside the loop cycle and no RTL change was made
   * - R10
     - medium
     - With both macros of a line-buffer wall in one orientation their read-data pins are 84 um apart, and the line-buffer to clip
       path misses by 8 to 38 ps.
     - The two macros of each wall are mirrored about their junction, so the read-data groups meet at mid-height with the
       predictor there.
     - floorplan check script (macro orientation) and placed timing of the line-buffer path. Routed, the worst prediction
       register whose worst path starts at a line-buffer read has 29.7 ps of slack at SS in sign-off
       (``u_engine0.u_reconstruction.prediction[6][5]`` from LB0A, make-4's sign-off run, release 1.1)
   * - R11
     - medium
     - The rate-buffer pair and its decoders draw about 2 W/mm2, which gives 3.2 to 4.1% static drop against the 3% limit.
     - M8 and M9 are widened over the rate-buffer pair and the walls. The first IR run from the placed database looks at that
       cluster.
     - ``signoff`` IR drop with sources at the bump pitch: 2.21% on ``VDD`` and 2.17% on ``VSS`` over the block, and within
       20 um of the rate-buffer pair 1.71% and 2.02% (make-4's sign-off run, read by ``scripts/ir_region.py``; release 1.0:
       2.46%, 2.20%, 1.72% and 1.86% in signoff-8)

Second review
-------------

These cases were found by reading the plan. Each held for the plan and was settled in the specification and the model.

.. list-table::
   :header-rows: 1
   :widths: 5 8 35 32 20

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - S1
     - high
     - A link bit error makes an engine finish its frame with some 400 words of its slice still to come. Nothing reads them, the
       rate buffer fills, the splitter and the FIFO stop, and the next ``rx_sof`` never arrives, so both lanes stay dead.
     - After its last block, and while no next start is queued, the engine keeps its read address at the write address, so
       surplus words are dropped as they arrive.
     - bench ``corrupt``, with more than 256 surplus words
   * - S2
     - high
     - A normal ``rx_sof`` cannot be told from one in mid-frame. Aborting on it drops the tail of a frame whose rate buffers were
       still full, and never aborting lets a truncated frame decode into the next one.
     - Each frame's start address is queued (four per slice). The engine reads up to the next start and never flushes on
       ``rx_sof``. Only when a window then cannot be filled does the frame end as an underrun.
     - bench ``sof``
   * - S3
     - high
     - The link reset asserts asynchronously into core registers that keep running, so some pointer and count bits clear at an
       edge while others do not. The block buffer can be left inconsistent.
     - The core-side chain of the link reset passes through two more flops without reset, and only their output is used, so the
       core sees the reset at a clock edge.
     - bench ``link_reset`` (function) and the ``signoff`` crossings check (structure). Simulation cannot show metastability
   * - S4
     - medium
     - The plan gave two request rules for the mux words (funnel below 128 bits, or funnel and landing register below 256 bits).
       They give different word orders from the seventh word on.
     - One rule for encoder and decoder: a component requests while it holds fewer than 256 bits, counting requested words, in
       rounds in component order before every step.
     - bench ``burst`` (the specification's worked example) and every bit-exact run
   * - S5
     - high
     - A frame aborted in the middle of a block row leaves the output sequencer waiting for pixels that never come, so the next
       frame cannot write the line buffer and the engine hangs.
     - A frame that runs out of data is completed: the rest of the block and every later block are decoded with zero levels in DC
       mode, so every frame has all its lines. A link reset ends the current frame in the same way.
     - bench ``sof`` and ``corrupt`` (all lines of a truncated frame, then the next frame's line 0)
   * - S6
     - medium
     - With ``core_clk`` stopped, a write that times out can still take effect when the clock restarts, although the host got
       ``apb_slverr``.
     - Specified: a timed-out write keeps its address and data until the handshake returns to zero, and may take effect at most
       once, before any later access.
     - bench ``apb``

Release review
--------------

Row T1 came from a second build of release 1.0 and changed the scan stitching and the timing closure of the flow. Rows T2 to
T4 came from make-6 and from failing cases against release 1.1, and are mended in release 1.1.1. Row T5 came from builds of
commit 8f31450 from a clean checkout.

.. list-table::
   :header-rows: 1
   :widths: 5 8 35 32 20

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - T1
     - high
     - Release 1.0 rebuilt from a clean checkout on a 2.45 GHz machine misses hold at FF by 0.26 ps on ``scan_in[0]`` to chain
       0's first register (rebuild-1). The chain started 253 um from its pin on a leaf 60 ps later than the port reference,
       the flow's two-corner session read the path 4.8 ps higher than sign-off, and the swap stage held it to 1 ps over the
       bar. The two builds part from the global route on, by up to 4.0 ps of setup and 2.2 ps of hold in sign-off.
     - Chains start and end next to their pins, on a first register clocked no later than the port reference. Sign-off must
       keep 5 ps of setup at SS and 3 ps of hold at FF, which the swap stage measures in one-corner sessions as sign-off does
       (specification, clocking and timing margins).
     - ``make signoff`` from a clean checkout of release 1.1 (make-4, AMD EPYC machine): SIGNOFF PASS with setup +10.9 ps at
       SS and hold +4.1 ps at FF, and ``make check-margins`` with 0 of 8 figures short. The build of the same flow on the
       Xeon machine (make-3) read +12.4 ps and +4.75 ps

   * - T2
     - medium
     - make-6, a rebuild of release 1.1, ended 0.94 ps short of hold at FF on two register inputs of engine 0's block buffer,
       which the swap stage's flavour swaps could not mend.
     - A hold stage after the swaps puts a delay cell at each register input that the final one-corner sessions leave under
       the hold margin, and routes only their nets (specification, timing margins).
     - make-7 (runs record)
   * - T3
     - high
     - With ``CONTROL.ENABLE`` at 0, a word that the splitter held for rate-buffer or start-queue room kept ``rx_ready`` at 0,
       so no later word was taken and discarded until the lanes ran again.
     - The splitter takes a word that is not kept (``ENABLE`` at 0, or outside a frame) while the held word waits, and the
       held word moves later in its order.
     - bench ``disable_stalled``, rate buffers full and start queues full, at ``BLOCK_BUFFERS`` 2 and 1
   * - T4
     - medium
     - The offset check compared only each group's mean with the plan, so a group spread around its plan passed (cts-1:
       ``recon_loop`` pins -24.8 to +77.6 ps around a mean of +8.4 ps).
     - Every pin of a group is held within 15 ps of its planned offset. The tree stage trims each ``recon_loop`` chain on its
       own, and the swap stage trims the routed chains by flavour.
     - ``scripts/check_offsets.tcl`` with its bad inputs ``arrivals_spread_group.csv`` and ``arrivals_one_pin_off.csv`` in CI;
       make-7 (runs record)
   * - T5
     - high
     - ``make signoff`` on builds of commit 8f31450 failed the slew check at FF in both modes: 11 load pins of one net of 70
       loads up to 325.6 ps, over Liberty's 320 ps. The ECO stage repairs slew on estimates with a 10% margin before its
       route, and nothing after the route looked at slew; make-7 had passed the same check.
     - The hold stage, now the hold and slew stage, reads every pin's slew on the extracted wires at the worse of SS and FF
       and mends each net with a pin within 5% of its limit, by a larger driver or a split of the farther loads, routes
       only the changed nets, writes its database, and then extracts again and reports what is left (specification,
       timing margins).
     - make-8 (runs record): the net was split, and sign-off's slew check at SS, TT and FF

Release 1.2 ECO review
----------------------

Release 1.2 is deferred (specification, "Release 1.2 engineering change"), and the stages and files that the rows name stand
at commit fa5df96. Its ECO plan, the specification's "Release 1.2 engineering change" at that commit, was read against the requirements alone, with no other
document and no source, and each failing case below was worked through the plan. Rows E10 and E11 come from the make-5 run, rows E12 to E15 from make-6's first ECO runs, rows E16 to E20 from make-6's fourth and later ECO runs, rows E21 to E25 from its eighth, and rows E26 to E28 from its ninth.

.. list-table::
   :header-rows: 1
   :widths: 5 8 35 32 20

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - E1
     - high
     - Nets are matched by random simulation. The write strobe of ``0x028`` is true on one even pattern in about 4,096, so on
       some runs no pattern hits it, the strobe reads all zeros and is taken from a constant of the base. The check on other
       random values misses it the same way.
     - A value that is 1, or 0, in fewer than 256 of the 16,384 patterns is never matched, and its logic is copied. A third
       of the patterns is sparse and a third dense, which hits a ten-bit decode in about one pattern in 190. Sign-off's
       ``equiv`` proves the result.
     - the tool's final check, seen to fail with one edit left out (``--drop-edit``); ``equiv`` on the ECO database
   * - E2
     - high
     - The nearest-register rule hangs a lane's new registers (21 in the plan, 65 with the clamp stage) on one leaf, whose delay rises for every sink on it. With
       2.0 ps of skew to spare on make-4, one late leaf breaks the 80 ps bar.
     - At most six new sinks on one leaf, and of the leaves within 25 um the one whose SS arrival is nearest the common
       arrival. Skew and insertion are measured on the ECO database.
     - leaf report of the ECO stage; our skew and insertion scripts on the ECO database
   * - E3
     - medium
     - The two lanes carry the two halves of one panel frame and start their frames at different times. A write between the
       two starts gives the halves different ranges.
     - None in the block: the function asks for each lane to take the range at its own frame start. The specification says
       which writes reach both halves of the next panel frame: those made after both lanes have accepted the first pixel
       of one panel frame and before either accepts that of the next.
     - bench ``range`` (a write during a frame on one lane)
   * - E4
     - medium
     - Two compares of the component against ``LOW`` and ``HIGH`` cannot tell ``LOW`` above ``HIGH`` from a normal range, and
       ``min(max())`` in series would take twice the gate levels.
     - The RTL compares ``LOW`` with ``HIGH`` too, from registers, beside the two compares: ``HIGH`` where the component is
       above it or the range is inverted, else ``LOW`` where the component is below it. The plan's wording is corrected.
     - bench ``range`` (``LOW`` above ``HIGH``); routed timing of the clamp on the ECO database
   * - E5
     - medium
     - New loads join base nets, a reset tree among them, possibly far from the new logic, and can break the slew and
       capacitance limits of base drivers that the ECO may not resize.
     - A new load on a buffer tree joins the branch whose driver stands nearest. Base cells are untouchable during repair,
       and a base driver over its limits gets a buffer ahead of the new loads alone.
     - sign-off slew, capacitance and fanout on the ECO database
   * - E6
     - medium
     - The 266 ps of slack was read for the select only, and the lane data nets now also drive the clamp.
     - The figure is the worst over every start point of the paths into the 120 lane registers (sequencer state, word
       registers, select). The word registers hold the reorder reads, so no SRAM lies on these paths. The added load is
       timed on the ECO database.
     - worst path through the new logic in the ECO stage's reports: the finding held. On make-5 the path from the select
       through the clamp missed setup at SS by 250.0 ps after the ECO stage (the lane data at 856 ps, the clamp about
       460 ps) and by 12.9 ps after the swap stage. The clamp now has a stage of its own ahead of the skid entry, one
       cycle of latency (the specification's "Latency" under "Release 1.2 engineering change"); sign-off's ``slack`` on
       the ECO database
   * - E7
     - medium
     - New scan links between registers on different leaves can miss hold at FF in shift, and an odd number of new stages
       turns the chain's polarity.
     - The hold step times shift paths too, since the flow's SDC leaves the scan enable free. The scan shift simulation traces
       every chain from the database, so the polarity follows.
     - scan shift simulation and sign-off's shift hold on the ECO database
   * - E8
     - medium
     - The frozen comparison's exceptions name ``eco_*``, but the new registers keep their synthesized names and repair cells
       take the tool's names.
     - The registers are listed by pattern. Cells that the repair adds are renamed ``eco_*``, and the stage stops on a new cell
       with any other name. make-5 showed that the exception list must name only the new clock sinks: ``eco_*`` changed no
       kept kind and failed as listed without a change, and ``?`` in a pattern matched nothing, so the lanes are written
       ``u_engine*``.
     - ``frozen`` on the ECO database
   * - E9
     - low
     - The retry after a pin without an access point removes wires, which does not help a new cell whose pin is blocked by
       its own neighbours.
     - None: in the base's ECO (make-4) the error came from kept wires on an untouched neighbour, which the retry cleared. A
       pin that stays blocked stops the stage after six attempts.
     - ECO stage log
   * - E10
     - high
     - Found by make-5, not by the review. The scan stitch moved each new register's QN to a new net for the next scan
       input, which left the register's functional loads without a driver: 62 undriven nets, and the gate-level
       simulation, ``equiv`` and ``rtl`` failed on the ECO database.
     - The next scan input joins the register's own QN net. The stage stops on any changed net that has loads and no
       driver.
     - the stage's own check; ``structure``, ``gatesim`` and ``equiv`` on the ECO database
   * - E11
     - medium
     - Found by make-5, not by the review. The slew rounds worked against the 320 ps limit on placement estimates, and
       142 pins were over it at SS on the routed wires.
     - Five rounds against 250 ps, for the ECO stage's repair only.
     - sign-off's ``electrical`` on the ECO database
   * - E12
     - high
     - Found by make-6's first ECO run. With the clamp stage after the skid entry, its enables hang on the panel's ready.
       The new loads joined the ready's branch behind the HB4 that pads it for hold (234 ps at SS), and the worst path,
       ``pix0_ready`` to ``u_engine0.u_output_lane.frame_start``, missed by 404.0 ps on placement estimates.
     - The clamp stage stands ahead of the skid entry, where its loads depend on registers only; the ready's loads are
       those of release 1.1. A new load on a buffer tree keeps off branches behind a delay cell.
     - sign-off's ``slack`` on the ECO database; the branch count in the ECO stage's log
   * - E13
     - medium
     - Found by make-6's first ECO run. The setup repair of the new logic stopped at its first move (ODB-0370, a pin swap
       on an untouchable base cell), so nothing was repaired.
     - The repair runs without pin swaps. A repair that still stops is written in the log, and the swap stage mends what
       is left.
     - ECO stage log; sign-off's ``slack``
   * - E14
     - medium
     - Found by make-6's first ECO run. Base cells kept without a load leave nets that hold a driver alone, and the router
       stops on them (DRT-0222, 82 pins).
     - Such an output leaves its net, and the net goes; the stage lists the pins.
     - the stage's report ``output_range_open_outputs.txt``; ``structure`` on the ECO database
   * - E15
     - medium
     - Found by make-6's base. A rebuilt base can keep router markers from its own ECO round (159 on make-6, 12 of them
       shorts), which the ECO database would inherit.
     - After the ECO's route, the nets that any marker names lose their wires and are routed again, up to two rounds.
     - sign-off's ``routing`` and ``drc`` on the ECO database
   * - E16
     - high
     - Found by a probe on make-6's fourth ECO run, after placement. Synthesis leaves each enable and select of the clamp
       stage on one gate: a NOR2x1 drove the 57 skid-entry loads of lane 0 (704 ps of slew at SS), and the path from
       ``skid_valid`` to ``skid_data[28]`` read -318.0 ps on the base's extraction and -980.1 ps on placement estimates.
     - A net with more than 12 new loads gets a buffer for each group of at most 12, at the group's centre, level by level.
     - the fanout lines and the repair table in the ECO stage's log; sign-off's ``slack`` and ``electrical``
   * - E17
     - high
     - Found by make-6's fifth ECO run. With base nets free and base cells untouchable, ``repair_timing`` stopped at its
       first buffering move (RSZ-3006, a base load that may not be touched), so the new logic stayed at -140.5 ps on
       placement estimates.
     - The repair sizes and swaps flavours only (``-skip_buffering``); the stage's own buffering comes first (E16).
     - the repair table in the ECO stage's log; sign-off's ``slack``
   * - E18
     - medium
     - Found by make-6's base sign-off. Hold at FF missed by 0.94 ps at one base register, and the ECO's hold fix reached
       only paths through new cells, so the ECO database would keep the miss.
     - Before any edit, the stage reads the base's own extraction and lists every endpoint under 5 ps of hold at FF (23 on
       make-6, the worst -0.94 ps, as in sign-off); each gets a delay cell in the hold fix.
     - the stage's ``base hold`` lines; sign-off's ``slack`` on the ECO database
   * - E19
     - low
     - Found by the same probe as E16. The ECO stage estimated clock wires with the platform's figure, which put the
       register tree's arrival at 392.5 ps against 262.5 ps on the base's extraction. The worst setup slack hardly moved
       (-979.5 ps with M5 clock wires, since launch and capture moved together), but the hold fix reads arrivals on the
       estimates.
     - Clock wires are estimated on M5, as in the base's global-route and route stages.
     - the repair table in the ECO stage's log
   * - E20
     - high
     - Found by reading the stage after make-6's sixth ECO run. The stage removed the changed nets' wires after the global
       route, which plans only nets without wires, so the 507 base nets with new pins kept release 1.1's guides, which
       miss the new pins. The detailed router's first pass left 20,025 markers in the fourth run and 20,035 in the sixth,
       and the fourth still had 1,108 after ten passes (about 2 h 40 min). With the wires removed first (seventh run) the
       first pass left 6,177 and the second 710.
     - The wires go before the global route. The route is a session of its own on the placed database.
     - the router's marker counts in ``eco_route.log``; sign-off's ``routing`` and ``drc``
   * - E21
     - high
     - Found by make-6's eighth ECO run (``equiv``, ``gatesim``, ``rtl``). The synthesized net "core reset, or a write of
       ``0x028``" has the core reset net's values on every random pattern, since the write strobe is never hit, and the
       tool took the base's reset net for it: ``range_high`` was never written. E1's rule judges a net's own values, not
       how rarely two nets differ, and the tool's final check missed it the same way.
     - Each net carries its support (the registers, ports and macro outputs in its cone). Equal values are not matched
       where the supports differ and either cone holds a rare net; the final check compares supports too where the edits
       reach an input's cone. Supports alone would not serve: 219 unchanged register inputs differ in support between the
       two syntheses with equal function.
     - the tool's ``--check`` on the eighth run's edits, which fails on exactly the ten ``range_high`` inputs; ``equiv``,
       ``gatesim`` and ``rtl`` on the ECO database
   * - E22
     - high
     - Found by a probe on make-6's eighth ECO run. The new registers joined base leaves, which the ECO then routed again:
       clock-pin slew at SS rose by 20 to 64 ps on 19 of those leaves (``clknet_leaf_160``, 36 to 100 ps, with 32 ps of
       wire delay over 25 um), and 73 pins broke the 60 ps limit at TT, where the base's worst is 59.2 ps.
     - The new registers of each chosen leaf hang on a copy of its buffer, driven from the same net and sized so that
       their SS arrival on the estimates is nearest the leaf's, as the base's flow splits a leaf for slew. Base leaves keep
       their sinks and wires; the parents take one load more each. The copies are listed under the frozen exceptions.
     - the stage's leaf report; sign-off's ``clocks`` and ``frozen``; our skew script on the ECO database
   * - E23
     - medium
     - Found by a probe on make-6's eighth ECO run. A far buffer stood among the far loads, so the range registers still
       drove the whole way to it: 330 um, 667 ps of slew at SS, on 111 pins over the limit. insert_buffer also kept none of
       the stage's names where a net had one load (RSZ-0069), so the far buffers were renamed as repair cells.
     - Repeaters every 70 um at most on the straight way back to the driver, and each inserted cell is found as its
       loads' driver and named.
     - the stage's far-load line; sign-off's ``electrical``
   * - E24
     - medium
     - Found by make-6's eighth ECO run (``frozen``). The base's swap stage, run on the ECO's folder, held back early sinks
       by taking three core_clk leaf buffers from SLVT to LVT, a change to the frozen clock tree.
     - The ECO runs the stages after its route from a copy of the base's stage scripts with one patch, which leaves the
       clock swaps out; the base's flow is unchanged.
     - the swap stage's ``clock_swaps`` line on the ECO folder; sign-off's ``frozen``
   * - E25
     - low
     - Found by make-6's eighth ECO run. The four-state check failed without running on the ECO, because its compile step
       wrote to a path made from the working folder and an absolute ``--out``.
     - The output folder is made absolute once, and every step names it so.
     - ``tests/xcheck/run.sh --patch eco/output_range/rtl.patch`` with an absolute and with a relative ``--out``
   * - E26
     - medium
     - Found by make-6's ninth ECO run. The stage fixes hold on placement estimates, where paths from the lanes' new
       ``frame_high`` registers to ``skid_data`` read over 7 ps; routed, their launch clock on a leaf copy came out earlier
       and they read -21.6 ps, and the swap stage's flavour swaps left 9 inputs under 3 ps (worst -4.04 ps).
     - A late hold repair on the swapped database: a delay cell at each input left in the swap stage's one-corner reports,
       sized while setup keeps 15 ps, placed with every other cell locked and routed with only its nets re-planned; the
       finish stage takes that database. The estimate of a copy's clock stays optimistic for hold.
     - one-corner sessions on the final database (``reports/margins_late_*``); sign-off's ``slack``
   * - E27
     - high
     - Found by make-6's ninth ECO run (``clocks``, our skew script). Nine leaf copies hang on one parent,
       ``clkbuf_4_10__f_core_clk_root_regs`` (11 loads and 34.9 fF on the base, 20 and 58.1 fF after), whose re-routed
       net delays leaf 116's buffer by 30 ps: core_clk port skew 47.3 ps at SS against 44.45 ps, and skew outside the
       offset groups 105.1 ps against 80 ps, with the copies' own sinks up to 23.1 ps early on the estimates.
     - Open. The copies' loads are to be spread over parents, a few to each, and their arrival judged against the
       routed parent; not yet built or run.
     - sign-off's ``clocks``; our skew script on the ECO database
   * - E28
     - medium
     - Found by make-6's ninth ECO run (``electrical``). Two new NOR2x2 drivers, the lanes' skid-entry selects, keep 30
       and 22 base loads over about 100 um (62 pins over 320 ps at SS, worst 365.8 ps), since the stage's fanout
       buffering groups only new loads and NOR2 has no larger drive.
     - Open. The fanout buffering is to count every load of a new driver; not yet built or run.
     - sign-off's ``electrical``
