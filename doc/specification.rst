Fonyod-DSC specification
========================

Fonyod-DSC decodes the compressed display stream of a 4K 240 Hz HDR panel inside the timing controller. A 128-bit stream arrives
on the receiver's clock, crosses into the core clock through an asynchronous FIFO and is split into two vertical slices of up to
2048 pixels each (1920 for 4K). Each slice has its own engine. An engine decodes 8x2 blocks of three 10-bit components at one
block every 16 cycles and emits one 30-bit pixel per cycle in raster order. The block is hardened flat in ASAP7 at 1.125 GHz,
with ten 256x128 SRAMs (fakeram_256x128).

This document gives the function bit-exactly. Ports and registers are specified in the interface document (Fonyod-DSC interface).
The Python model under ``model/`` follows this document and is the reference for every test.

Clocks, modes and resets
------------------------

.. list-table::
   :header-rows: 1

   * - clock
     - period
     - source
     - logic
   * - ``core_clk``
     - 889 ps (1.125 GHz)
     - display PLL
     - splitter, rate buffers, both engines, register file, FIFO read side, APB bridge core side
   * - ``link_clk``
     - 3.2 ns (312.5 MHz)
     - receiver, asynchronous
     - stream input register, skid buffer, FIFO write side
   * - ``fm_clk``
     - 1333 ps (750 MHz)
     - frame memory, asynchronous
     - table bus only
   * - ``apb_clk``
     - 10 ns (100 MHz)
     - system, asynchronous
     - APB bridge bus side

All four clocks are asynchronous to each other. The block has two modes. In ``func`` the scan inputs are at 0. In ``shift``
(``scan_en`` = 1, ``test_mode`` = 1) all four clocks run at 10 ns and the scan chains shift. Scan outputs are forced low while
``test_mode`` is 0.

Each clock domain has its own active-low reset (``core_rst_n``, ``link_rst_n``, ``fm_rst_n``, ``apb_rst_n``). A reset enters a
synchronizer (asynchronous assertion, synchronous release after two flops) in every domain whose logic it clears. Registers use
synchronous reset from the synchronizer output, because the ASAP7 scan flops have no asynchronous reset. Where a reset of another
domain clears part of a running domain, its synchronizer output passes through two more flops without reset, and only their output
is used, so the running domain sees the change at a clock edge.

Stream and frame format
-----------------------

The stream is a sequence of 128-bit words on ``rx_data`` with ``rx_valid``/``rx_ready`` handshake. ``rx_sof`` = 1 marks the
first word of a frame. Bits are sent most significant first: bit 127 of a word is the first bit of the word.

A frame consists of chunks of ``CHUNK_WORDS`` words, sent alternately to slice 0 and slice 1, starting with slice 0::

    slice 0 chunk 0, slice 1 chunk 0, slice 0 chunk 1, slice 1 chunk 1, ...

Both slices carry the same number of chunks. The encoder pads the end of the shorter slice, and the end of each slice's last chunk,
with zero words. Padding is never read by the decoder, because each engine stops at the next frame's start (see Rate buffer).

A slice's words are the mux words of its three component substreams, interleaved in the order that the request rule gives (see
Mux-word request rule). Each substream is the concatenation, in block order, of the component's block headers and codes, followed
by zero bits up to the end of its last requested word.

Slice geometry comes from ``SLICE_WIDTH`` (a multiple of 8, from 8 to 2048 pixels) and ``SLICE_HEIGHT`` (even, from 2 to 4094
lines). A slice has ``W/8`` block columns and ``H/2`` block rows. Blocks are coded in raster order of blocks: block column 0 to
``W/8 - 1`` of block row 0, then block row 1, and so on. Both slices of a frame have the same geometry.

Stream input and splitter
-------------------------

The link side registers ``rx_data``, ``rx_valid`` and ``rx_sof`` at the pin, and ``rx_ready`` comes from a flop. A two-entry skid
buffer behind the input register absorbs the cycle in which ``rx_ready`` falls. Accepted words enter an asynchronous FIFO of 8
entries of 129 bits (data and ``rx_sof``) with Gray-coded pointers.

The splitter reads the FIFO on ``core_clk``.

- While ``CONTROL.ENABLE`` is 0 it reads and discards every word, and afterwards it waits for the next word with ``rx_sof`` = 1.
- Otherwise it discards words until it reads a word with ``rx_sof`` = 1. That word is the first word of a frame and goes to slice 0.
- Within a frame, words go to slice 0 and slice 1 in turns of ``CHUNK_WORDS`` words (0 counts as 1). The count and the slice
  restart at every word with ``rx_sof`` = 1, whatever the position in the frame.
- When a frame's first word is written, the splitter pushes the current write address of each rate buffer into that rate buffer's
  start queue (four entries per slice). This is the address at which each slice's first word of the frame will be written.
- A word is held in the FIFO while its rate buffer is full, or, for a first word, while either start queue is full. The FIFO then
  fills and ``rx_ready`` falls.

``CHUNK_WORDS`` is read at each frame's first word, so a value written during a frame applies from the next frame.

Rate buffer
-----------

Each slice has a rate buffer, a circular FIFO of 256 words in one single-port SRAM (RB0, RB1). One access per cycle is granted,
with reads first. Writes never starve, because the decoder reads at most one word in three cycles on average, and the FIFO ahead of
the splitter holds 8 words.

The engine reads words in order from its read address. Its reads are bounded by a limit:

- the start address of the next frame, when the start queue holds one, otherwise
- the write address (the buffer is empty).

At the start of a frame the engine takes its frame's start address from the start queue and moves its read address there. Words
between the previous read address and the new start (padding or surplus words of the previous frame) are skipped.

After the last block of a frame, and while it has no queued start, the engine keeps its read address equal to the write address,
so that surplus words of the old frame never fill the rate buffer and block the next ``rx_sof``.

Entropy decoding
----------------

Each engine has three entropy decoders, one per component. They step together: in each step every component decodes one
coefficient. A block takes 16 steps, one per coefficient, so one block is decoded every 16 cycles when no step stalls.

Block header and codes
~~~~~~~~~~~~~~~~~~~~~~

In step 0 of every block, each component reads a 3-bit header:

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - first two
     - ``mode``
     - predictor: 0 DC, 1 vertical, 2 horizontal, 3 diagonal (most significant bit first)
   * - third
     - ``coded``
     - 1 when the component's 16 levels follow, 0 when all are zero and no code follows

When ``coded`` is 1, each of the 16 steps (step 0 right after the header) reads one code. A code is an exponential-Golomb code of
order 0. ``k`` zero bits are followed by a marker bit 1 and ``k`` suffix bits. Its length is ``2k + 1`` and its value is
``v = 2^k + suffix - 1``. The level is ``(v + 1) / 2`` when ``v`` is odd and ``-v / 2`` when ``v`` is even::

    code      v   level
    1         0    0
    010       1   +1
    011       2   -1
    00100     3   +2
    00101     4   -2

``k`` is at most 14. The longest code therefore has 29 bits, so header plus code fit in one 32-bit window, and levels lie in
``[-16383, 16383]``. The leading-one detector saturates: when the first 15 bits of a code are all zero, ``k`` = 14 is used, the
15th bit is taken as the marker whatever its value, and the status flag ``CODE_ERROR`` of the engine is set.

Step ``s`` of a block consumes, per component, ``3 + length`` bits in step 0 and ``length`` bits in steps 1 to 15 when ``coded``
is 1, and 3 bits in step 0 and none in steps 1 to 15 when ``coded`` is 0.

Coefficient order
~~~~~~~~~~~~~~~~~

The 16 levels of a component are the coefficients ``C[v][u]`` of the 2x8 transform (``v`` vertical index 0..1, ``u`` horizontal
index 0..7). Step ``i`` carries ``C[v][u]`` with ``u = i >> 1`` and ``v = i & 1``. The position number used by the quantizer
table is ``p = 8v + u``.

Mux-word request rule
~~~~~~~~~~~~~~~~~~~~~

Each component's substream is carried in 128-bit mux words. The order of the words in the slice follows from one rule, used by the
encoder and the decoder alike, so that it never depends on arbitration timing:

- ``held[c]`` is 128 times the number of words component ``c`` has requested in this frame, minus the bits it has consumed.
  Words already requested count as held, whether or not they have arrived.
- Before every step of the frame, the first included, requests are made in rounds. In each round components 0, 1 and 2, in that
  order, each request one word if ``held[c]`` is below 256. Rounds repeat until no component requests.
- No request is made after the frame's last step.

At the start of a frame this gives the words in the order 0, 1, 2, 0, 1, 2. A step consumes at most 32 bits, so after the first
step each component requests at most one word per step. The slice's words are the requested words in request order. A request
for a component whose substream has no more bits gets a zero word from the encoder.

Worked example: component 2 uses 29-bit codes, components 0 and 1 use 1-bit codes, all coded. Words 1 to 6 go to components
0, 1, 2, 0, 1, 2, before step 0. Step 0 leaves 252, 252 and 224 bits held, so words 7 to 9 go to components 0, 1 and 2 before
step 1. Component 2 then holds 352 bits, and after four more steps 236, so word 10 is its own, requested before step 5.
Components 0 and 1 ask again before step 108.

Window and stall
~~~~~~~~~~~~~~~~

A step can take place only when every component, coded or not, has the next 32 bits of its substream (its window). The
decoder stalls otherwise. The window, not the request order, decides when data is missing, so the outcome of a truncated frame is exact:

- Underrun: if the words that a component's window at step ``s`` needs were requested but can never be read, because the engine's
  read address has reached the next frame's start (or a link reset emptied the rate buffer), the frame has run out of data.
  The engine sets ``UNDERRUN``. Step ``s`` and every later step of that block decode level 0 for all components, and if ``s``
  is step 0 the block's header is taken as mode 0 (DC) for every component. Every later block of the frame is decoded as mode 0 with
  all levels zero. The frame is therefore always completed, and its remaining pixels are predicted values.
- Surplus: after the frame's last step, the bits of each component's 32-bit window that follow the bits of that step must be
  zero. Otherwise the engine sets ``SURPLUS``. A frame that ended in an underrun has no such check. Whole words after the last
  step are skipped at the next frame start and never set the flag.
- A frame whose data stops with no later frame start and no link reset waits for more data. Data missing from a frame can
  only be known once the next frame's start is recorded.
- A slice that receives no word of a frame (``rx_sof`` again inside slice 0's first chunk) still has a start address, and its
  frame underruns at step 0 of block 0, so it is sent as a frame of predicted pixels (all 512).

A frame aborted by ``rx_sof`` in mid-frame ends in an underrun in this way, at the point where its data ends. The new frame then
decodes from its recorded start. The rate buffer is never flushed on ``rx_sof``.

Rate control
------------

Each engine models the encoder's buffer fullness, a 16-bit unsigned value ``F``.

- At the start of each frame ``F = RC_INIT``.
- After each block ``F = clamp(F + bits - RC_TARGET, 0, 65535)``, where ``bits`` is the block's header and code bits of all three
  components.
- The quantization parameter of a block is ``QP = #{ i in 0..14 : F > RC_THRESH_i }``, from the ``F`` before the block. It lies
  in 0..15.

Blocks after an underrun have all levels zero, so their QP has no effect.

Dequantization
--------------

Each level is scaled by the step for its QP and position::

    C[v][u] = sat20( (level * QSCALE[QP]) << QSHIFT[p] )      p = 8v + u

``QSCALE[q]`` is 8 bits, ``QSHIFT[p]`` is 2 bits, and ``sat20`` clamps to ``[-524288, 524287]``. The quantizer tables are read
when the block is dequantized. Writing them while frames are decoded changes the blocks dequantized after the write.

Inverse transform
-----------------

The inverse transform is separable and in butterfly form, after the butterfly inverse transform of "Compression and Encryption of
Videos Using Field Programmable Gate Arrays (FPGA) Technique", section 3-4-1 (IQIT unit), extended to a 2-point vertical and an
8-point horizontal Walsh-Hadamard butterfly. All arithmetic is exact in two's complement, with one rounding at the end.

Vertical 2-point butterfly, for each ``u``::

    S[u] = C[0][u] + C[1][u]
    D[u] = C[0][u] - C[1][u]

Horizontal 8-point butterfly, applied to ``x = S`` for row 0 and ``x = D`` for row 1::

    stage 1, j = 0..3:           a[j] = x[j] + x[j+4]      a[j+4] = x[j] - x[j+4]
    stage 2, j = 0, 1, 4, 5:     b[j] = a[j] + a[j+2]      b[j+2] = a[j] - a[j+2]
    stage 3, j = 0, 2, 4, 6:     y[j] = b[j] + b[j+1]      y[j+1] = b[j] - b[j+1]

The residual of pixel ``x`` of row ``r`` is::

    res[r][x] = clamp( (y[x] + 8) >>> 4, -2048, 2047 )

``>>>`` is an arithmetic shift. The forward transform of the encoder uses the same butterflies without the rounding. Because the
2x8 Walsh-Hadamard matrix squared is 16 times the identity, the shift by 4 restores the residual.

Prediction and reconstruction
-----------------------------

Each component of a block is predicted from reconstructed neighbours of the same component. The predictors follow the intra
prediction of the same reference document, sections 2-2-1 (Intra Prediction) and 3-4-2 (Intra Pred unit). The block's first pixel
column is ``x0 = 8 * column``.

Neighbours:

- ``A[i]``, ``i`` = 0..11: the pixel at ``x0 + i`` of the line above the block (the bottom line of the block row above).
  In block row 0, ``A[i] = 512``. In the last block column, ``A[8..11] = A[7]``.
- ``L[y]``, ``y`` = 0..1: the reconstructed pixel at ``x0 - 1`` of line ``y`` of this block row. In block column 0, ``L[y] = 512``.

Predictors, for ``y`` = 0..1 and ``x`` = 0..7:

.. list-table::
   :header-rows: 1

   * - mode
     - name
     - prediction ``P[y][x]``
   * - 0
     - DC
     - ``(A[0] + ... + A[7] + 4*L[0] + 4*L[1] + 8) >> 4``
   * - 1
     - vertical
     - ``A[x]``
   * - 2
     - horizontal
     - ``L[y]``
   * - 3
     - diagonal (down-left, 1-2-1 smoothed)
     - ``(A[x+y] + 2*A[x+y+1] + A[x+y+2] + 2) >> 2``

The reconstructed pixel is ``R[y][x] = clamp(P[y][x] + res[y][x], 0, 1023)``.

A pixel is 30 bits: component 0 in bits 9..0, component 1 in bits 19..10, component 2 in bits 29..20.

Output order
------------

Each lane sends its slice in raster order, one line after the other, with ``pixN_line`` the line number in the frame (0 to
``H - 1``) and ``pixN_slice`` the slice number (0 for lane 0, 1 for lane 1). Every line has ``W`` pixels, left to right. A frame
always has ``H`` lines, including a frame that ran out of data.

Inside the engine the top line (line ``2r``) of block row ``r`` is written into the reorder FIFO, and the bottom line (``2r + 1``)
is held in the line buffer, where the next block row needs it as its line above. The output sequencer therefore sends, for block
row ``r``, first line ``2r - 1`` from the line buffer (not for ``r`` = 0), then line ``2r`` from the reorder FIFO. After the
frame's last block row it sends that row's bottom line at once. The next frame's block row 0 writes the line buffer only after
that line has been read.

A block's bottom line at pixel ``x`` is written into the line buffer only after the sequencer has read the old line at ``x``.
Reset marks the old line as read.

Status and errors
-----------------

Each engine has three sticky status flags, ``UNDERRUN``, ``SURPLUS`` and ``CODE_ERROR``, cleared by writing 1. None of them
stops decoding. A flag is set before the last pixel of the frame that raised it is offered. ``FRAME_COUNT`` counts, per lane,
the frames whose last pixel has been accepted by the panel.

Reset of one domain alone
-------------------------

.. list-table::
   :header-rows: 1

   * - reset
     - effect
   * - ``link_rst_n``
     - ``rx_ready`` falls. Both FIFO pointer sets are cleared, through a reset chain in each domain. In the core the splitter
       returns to waiting for ``rx_sof``, both rate buffers are emptied (read address set to the write address) and the start
       queues are cleared. An engine in mid-frame then runs out of data and completes the frame as an underrun, then waits for
       the next frame start. Lanes keep sending. Each side stays blocked (``rx_ready`` low, FIFO read as empty) until a chain shows
       that the other side is out of reset.
   * - ``core_rst_n``
     - The engines, splitter, rate buffers and register file return to reset, and the FIFO is cleared on both sides. ``rx_ready``
       and both ``pixN_valid`` are held low. APB accesses end with ``apb_slverr`` and no effect. After release, a pixel offered
       before the reset is not sent again, and the line buffer counts as read.
   * - ``apb_rst_n``
     - The bridge's bus side returns to idle and any access in flight is dropped. A write in flight may or may not take effect.
       Decoding goes on.
   * - ``fm_rst_n``
     - Both valid stages of the table bus are cleared, and stay clear until the reset synchronizer releases two ``fm_clk``
       edges after ``fm_rst_n`` rises. A valid word offered at those two edges is dropped, so ``fm_out_valid`` is 0 for
       three cycles after the release.

No port accepts a transfer while the logic behind it is in reset.

Table bus
---------

The panel compensation engine's 256-bit table bus crosses the block from west to east. ``fm_out_data`` and ``fm_out_valid`` equal
``fm_in_data`` and ``fm_in_valid`` exactly two ``fm_clk`` cycles earlier. The first stage is a column of flops along the west edge,
the second along the east edge.

Microarchitecture
-----------------

Units
~~~~~

.. list-table::
   :header-rows: 1

   * - unit (module)
     - clock
     - contents
   * - link FIFO (``link_fifo``)
     - link, core
     - input register, skid buffer, 8 x 129 asynchronous FIFO with Gray pointers, reset chains
   * - splitter (``splitter``)
     - core
     - chunk alternation, frame start detection, start pushes
   * - rate buffer (``rate_buffer``, one per engine)
     - core
     - RB SRAM, write and read addresses, start queue, arbitration, limit
   * - entropy (``entropy``, one per engine)
     - core
     - request queue, three ``entropy_component`` decoders (landing register, funnel, window loop, ``leading_one``), frame
       and block sequencing, underrun and surplus checks
   * - rate control (``rate_control``)
     - core
     - fullness and QP
   * - block buffer (``block_buffer``)
     - core
     - ``BLOCK_BUFFERS`` entries, flops
   * - dequantizer, inverse transform (``dequantizer``, ``inverse_transform``)
     - core
     - three multipliers, butterflies
   * - reconstruction (``reconstruction``, ``line_buffer``)
     - core
     - neighbour fetch, predictors, add and clip, left neighbours, line buffer SRAMs A and B with write-back interlock
   * - row reorder (``row_reorder``, ``output_lane``)
     - core
     - reorder FIFO in SRAMs A and B, output sequencer, lane output register with ready handling
   * - register file, APB bridge (``register_file``, ``apb_bridge``)
     - core, apb
     - registers, four-phase request and acknowledge with timeout
   * - table bus (``table_bus``)
     - fm
     - two stages of 257 flops

Link FIFO reset rule
~~~~~~~~~~~~~~~~~~~~

A core reset can end before the link side has seen it, and the read side would then reopen against an old write pointer. The
read side therefore opens only after it has seen the link side's running flag, synchronized to ``core_clk``, fall and rise
again since its own reset. After ``link_rst_n`` rises, the write side raises its running flag at its third ``link_clk`` edge,
which can come just over two ``link_clk`` periods later. The read side opens only if it still sees that flag low once its own
view of the link reset has released, and it samples the flag at about the third ``core_clk`` edge, the fourth with one cycle of
synchronizer resolution. The read side therefore needs about four core cycles against at least two ``link_clk`` cycles. The
``link_clk`` period must be more than twice the ``core_clk`` period (3.6 times at the specified periods).

Rate buffer read port
~~~~~~~~~~~~~~~~~~~~~

The engine reads its rate buffer through this port (all signals on ``core_clk``):

.. list-table::
   :header-rows: 1

   * - signal
     - direction
     - meaning
   * - ``read_available``
     - to engine
     - the read address is below the limit, from registers
   * - ``read_at_end``
     - to engine
     - the read address equals a queued next-frame start, so the current frame has no more words
   * - ``read_enable``
     - from engine
     - read the word at the read address and advance it; only when ``read_available`` is 1
   * - ``read_data``
     - to engine
     - the SRAM output, valid in the cycle after the read (the SRAM's own output register)
   * - ``start_available``
     - to engine
     - the start queue holds the start of a frame that the engine has not begun
   * - ``frame_begin``
     - from engine
     - pop the start queue and move the read address to the popped start
   * - ``discard``
     - from engine
     - keep the read address at the write address (the engine is between frames with no queued start)
   * - ``flushed``
     - to engine
     - a link reset has emptied the rate buffer and cleared the start queue

``read_enable`` is not asserted in a ``frame_begin`` cycle, and the new frame's ``read_available`` is valid from the next cycle.
``flushed`` is a level of at least two cycles. ``read_at_end`` is also 1 between frames. ``discard`` is ignored while a start is
queued. Writes from the splitter reach a rate buffer at most once every two cycles, well above the link's one word per 3.6 core
cycles.

Block buffer entry
~~~~~~~~~~~~~~~~~~

The entropy decoders write one entry per block, and the dequantizer reads it. An entry holds:

.. list-table::
   :header-rows: 1

   * - field
     - bits
     - meaning
   * - ``level[c][p]``
     - 48 x 15
     - signed levels, component ``c``, position ``p = 8v + u``
   * - ``mode[c]``
     - 3 x 2
     - predictor of each component
   * - ``qp``
     - 4
     - quantization parameter of the block
   * - ``column``, ``row``
     - 8, 11
     - block column and block row in the slice
   * - ``last_column``, ``last_row``
     - 1, 1
     - the block ends its block row, the block row ends the frame

Registers that the engines read are sampled at the start of each frame (geometry and rate control), except the quantizer tables,
which are read live by the dequantizer.

Floorplan
---------

The outline follows from the first synthesis at 53% utilization and an aspect ratio of 4:3, long side east-west. Flops are
counted at the area of their scan twin, which replaces them right after the floorplan. With the current RTL's synthesis (run
place-3 in the run table):

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - SRAM area, ten macros of 16.72 x 84 um
     - 14,044.8 um2
   * - standard-cell area after the scan swap
     - 15,728.4 um2
   * - core area at 53%, (14,044.8 + 15,728.4) / 0.53
     - about 56,200 um2
   * - core, at 4:3 and snapped to the 0.054 um site and the 0.27 um row
     - 272.754 x 204.660 um, 55,822 um2, 53.34% used
   * - die, with a 1.08 um margin on every side
     - 274.914 x 206.820 um, 56,858 um2

The RTL is frozen, and the outline with it: 274.914 x 206.820 um of die (56,858 um2), 272.754 x 204.660 um of core. The
floorplan takes this outline as given (5,051 sites by 758 rows) and reports the utilization that results, and the floorplan
check in CI fails when the placed die differs from it. Synthesis now maps register arrays word by word, which gives
15,307 um2 of cells after the scan swap, 52.58% of the core with the SRAMs (run place-4).
After the freeze an RTL change needs a reason from a report, a review or a failing test.

The macros are placed from the data flow:

- Line-buffer walls stand flush with the west and east core edges, LB0A over LB0B on the west with pins east, LB1A over LB1B on
  the east with pins west. The two macros of a wall are mirrored about their junction at mid-height, so both read-data pin groups
  meet there, where the predictor sits.
- RB0 (R0, pins west) and RB1 (MY, pins east) stand back to back on the centre line, flush with the north edge. Each engine's
  decoders sit on the pin face of its rate buffer. The plan put the FIFO and the splitter south of the pair, but the placer
  puts them along the north edge on both sides of it, next to the stream pins (the layout picture of make-2).
- The reorder SRAMs stand on the south edge of each half, their pin faces towards the wall, with a 26 um channel between the wall
  and the first macro and 16 um between the two.
- Rows stop 2 um short of every macro, and a 12 um channel in front of every pin face is held at half density for the pin escapes.
- Stream, APB, clocks, resets and scan pins are on the north edge, each lane on the south edge under its engine. The table bus
  leaves on M6 at the same height on both edges, spread over the full edge, so each wire runs straight east over the walls, whose
  obstructions stop at M4.
- The scan pins stand together in the north-west, west of the rate-buffer pair, and every chain starts and ends next to them.
  A chain's input delay is referenced to the register nearest its clock's mean arrival, so the hold of its first link
  depends on how late that first register is clocked against the mean. Placement sorts each clock's scan flops by their
  angle about the pins into wedges of equal count, two for each chain, and the chain runs out through one wedge and back
  through the other. After the tree, the chain starts at the register nearest its ``scan_in`` pin among those clocked no
  later at FF than the mean. On release 1.0, whose chains were slices of one band order, chain 0 started 253 um from its pin
  on a leaf 60 ps late, and a rebuild missed hold there by 0.26 ps (run rebuild-1). The APB chain starts and ends about
  165 um from its pins, because the APB registers sit in the north-east corner: on make-4 the nearest ``apb_clk`` scan
  flop stands 161 um from ``scan_in[7]``. The floorplan check therefore accepts a chain end within 60 um of its pin, or
  within 1.25 times the distance from the pin to the nearest scan flop of the chain's clock where none stands closer, and
  the APB chain's 163 um start passes by that rule. Its first link is the slowest clock's, and sign-off reads 28.3 ps of
  hold there at FF in shift (make-4). Moving the APB registers next to the scan pins would take the bus registers away
  from the APB pins on the north edge, so they stay where they are.

Power grid and IR drop
----------------------

The grid runs from the cell rails up to M9, and signals use M1 to M7 only. The M5 straps cross every SRAM to reach its M4 supply
pins. M8 and M9 carry supply only, and they are wider and closer over the densest parts of the floorplan: M9 over the line-buffer
walls and the rate-buffer pair, M8 over the band under the north edge that the pair occupies (y above 121.8 um). Pitches in the
table are those of one VDD and VSS pair.

.. list-table::
   :header-rows: 1

   * - layer
     - direction
     - width
     - pitch
   * - M1, M2
     - east-west rails on the cell rows
     - 0.018 um
     - 0.54 um
   * - M5
     - north-south
     - 0.12 um
     - 5.4 um
   * - M6
     - east-west
     - 0.288 um
     - 5.4 um
   * - M7
     - north-south
     - 0.544 um
     - 10.8 um
   * - M8
     - east-west
     - 1.6 um, 2.0 um over the north band
     - 10.8 um, 6.0 um over the north band
   * - M9
     - north-south
     - 1.6 um, 2.0 um over the walls and the rate-buffer pair
     - 10.8 um, 6.0 um over the walls and the pair

The chip feeds the block from its flip-chip bump array, whose 50 um bump cell holds one VDD and one VSS bump. Each rail's bumps
therefore stand 50 um apart in both directions, and the VSS bumps are offset from the VDD bumps by 25 um in x and in y, so that the
four nearest neighbours of every bump belong to the other rail. We judge the drop with the block fed at these bumps and not along
every M9 strap, because a grid fed along its whole top layer hides the lateral drop between bumps, which is where the dense
cluster shows.

The block's place on the chip's array is not known yet. We centre the array on the die with a VDD bump on the die centre, which is
also the junction of RB0 and RB1, so that the two engines, mirrored about the centre line, see nearly the same feed. On the
274.9 x 206.8 um die this gives 25 VDD bumps (5 x 5) and 24 VSS bumps (6 x 4). Two VDD bumps stand on the rate-buffer pair, and
four VSS bumps stand over the decoders 8 um west and east of it.

Each bump is fed at one point, the point on the centre line of the M9 strap of its own net that is nearest to the bump's centre.
``scripts/bump_sources.tcl`` finds these points in the grid database and prints them as the ``[power]`` sources of the sign-off
configuration. Every point lies within 5 um of its bump. The script stops when a bump has no strap of its net within 25 um (half
the pitch), because the grid would then no longer match the array. The points must be generated again whenever the outline or the
M9 straps change. Note that a real bump pad spans more than one
strap, and a single point per bump therefore gives a pessimistic drop. The bumps are taken as ideal sources, and the drop in the
bumps and the package is left out of the figure.

Before any power analysis has run, we estimate the current per bump from the rate-buffer cluster, the densest part of the block:

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - supply at the typical corner, at which the drop is judged
     - 0.7 V, so 3% is 21 mV
   * - power density of the rate-buffer cluster (estimate)
     - about 2 W/mm2 (one SRAM's 3 mW over its 1,404 um2 is 2.1 W/mm2, and the decoders are taken as equally dense)
   * - power in one 50 x 50 um bump cell over the cluster
     - 5.0 mW
   * - current in each bump over the cluster
     - 7.1 mA
   * - whole die at the cluster's density (upper bound)
     - 114 mW, 162 mA, 6.5 mA in each VDD bump

The judgement is the ``ir`` check of the sign-off command on the routed database. It takes the power of the sign-off workload on
the routed netlist, adds 3 mW for every SRAM, and allows a static drop of at most 3% on each rail. It has not run yet, because no
routed database exists. Its first result is read under the rate-buffer cluster, where the design review (row R11) expects the
largest drop.

Clocking and useful skew
------------------------

Two paths start at an SRAM and cannot take another stage. The rate buffer's read data goes straight into the landing registers of
the entropy decoders, and the pointer loop (leading-one detection, length, window shift) must close in one cycle with no help from
skew. The line buffer's read data goes through the predictor, adder and clip. We plan three offset groups on ``core_clk``, each
at most 120 ps from the common arrival. The offsets were set from the placed timing of run place-3 (ideal clocks, SS, worst
slack of the paths into and out of each group, and hold into the SRAMs at FF):

.. list-table::
   :header-rows: 1

   * - group
     - members
     - setup into
     - setup out of
     - hold into at FF
     - planned offset at SS
   * - ``rb_sram``
     - clock pins of RB0 and RB1
     - 182.6 ps
     - 564.0 ps
     - -11.3 ps
     - -60 ps
   * - ``lb_sram``
     - clock pins of LB0A, LB0B, LB1A and LB1B
     - 15.2 ps
     - 4.9 ps
     - -5.5 ps
     - -30 ps
   * - ``recon_loop``
     - the registers that capture the clipped pixels and the left neighbours
     - 59.8 ps
     - 141.4 ps
     -
     - +20 ps

- The rate-buffer read path no longer needs borrowed time, since the landing register takes the read data directly. The SRAM's
  inputs need 50 ps of hold, and 60 ps of early clock covers the miss at FF while leaving over 120 ps of setup on them.
- The line-buffer read path to the clip is the path that cannot be pipelined, so it gets 30 ps. The paths into the line
  buffer (address and write-back data) lose the same 30 ps, and timing repair can shorten them.
- The reconstruction loop captures 20 ps late, which its outgoing paths can afford.

The skew plan, a table of planned against routed arrival of each group at SS and FF, is written from the routed database by
``scripts/skew_table.tcl`` into ``doc/skew_plan.rst``. Every other ``core_clk`` register lies within 80 ps of the others, and no
port register joins a group.

Every tree has at most 350 ps of insertion delay at every corner. We budget 290 ps for the common ``core_clk`` arrival at SS. This
leaves room for the late group and 15 ps of error, so early offsets at SRAM clock pins are preferred to late ones at registers.
Early SRAM clocks move hold onto SRAM outputs and short scan segments at FF, so scan chains are ordered by placement and a chain
never steps between an offset group and the rest without a check of its hold.

The trees are built in ``flow/cts.tcl`` as follows:

- Each clock port drives a BUFx24 beside its pin, which drives the trunk. Without it the outside driver charges the wire to the
  middle of the block, which cost 90 ps on ``core_clk``.
- Each clock gate is cloned so that every copy drives at most 16 registers that lie close together. The gates of the netlist
  drive up to 751 registers each, and a gate with its own subtree set the insertion delay of the first tree (561 ps, run cts-1).
- The tree builder makes the ``core_clk``, ``link_clk`` and ``apb_clk`` trees from the root buffers. It puts the gates on a
  branch of their own and starts that branch earlier by the gate delay. Leaf clusters hold up to 40 sinks within 60 um, and
  trunk buffers stand up to 100 um apart.
- The table-bus registers stand in two long bands, so ``fm_clk`` gets a tree of its own: a leaf buffer for each group of 20
  registers, a region buffer for each group of 6 leaves, and delay buffers ahead of the regions near the pin.
- Every SRAM gets a chain of buffers from the root, laid from the root buffer to its clock pin. Its length sets the group's
  offset, and the reorder SRAMs aim at the common arrival. Chains keep the register tree free of the taps' loads.
- The ``recon_loop`` registers on each leaf move behind chains of their own, at most 6 registers a chain. The leaves that
  feed the chains spread over the whole 80 ps of register skew, so a chain sized only for the group's mean leaves single pins
  far from the plan (-24.8 to +77.6 ps around a mean of +8.4 ps, run cts-1). Each chain is therefore trimmed until its
  registers lie within 4 ps of the plan on placement estimates, in up to ten rounds: its last buffer is resized from BUFx2
  to BUFx8, a stage is added where the registers land early even on the weakest buffer, and a chain that lands late even
  on the strongest moves up to the net that feeds its leaf buffer, one stage earlier. A leaf behind a clock gate keeps its
  chains below the gate.
- Clock buffers are SLVT, which takes about 35 ps off the ``core_clk`` tree at SS for well under 1% of the cells. Flops stay
  LVT. Clock nets are routed on M4 to M7 at standard width and double spacing, because double-width wires broke the
  layers' rectangle-only rule at standard vias (run route-1).

The ECO stage times the routed database on its extracted parasitics and corrects the trees where routing moved them:

- Each SRAM chain whose routed arrival is more than 10 ps from its target loses or gains whole stages. A stage is bypassed
  where its neighbours stand closest together.
- The clock-pin slew limit of 60 ps holds at TT, which the two-corner sessions do not time, so a session with the TT libraries
  alone lists every clock driver with a sink over 56 ps. A clock gate takes the next size, and so does a leaf buffer up to 75 ps.
  A slower leaf, where the wire makes most of the slew, or one that is already a BUFx24, is split in two along its longer side.
- The swap stage brings each ``recon_loop`` chain whose routed registers land more than 6 ps from the plan back by flavour,
  SLVT where late and RVT where early, a stage at a time from its last, as long as the registers' own setup and hold keep
  their targets. Flavour swaps change no wire.
- A second round takes what the first leaves: the clock pins still over the limit, and any hold buffer that sits on a
  failing setup path. Such a buffer is removed, and each register input that then misses hold gets a delay cell at its own
  pin, so that a hold fix never delays a shared cone.

SLVT is kept to 25% of cells at most, and hold-fix buffers stay under 10% of standard-cell area. Hold is repaired with the kit's
HB delay cells, which the platform otherwise bars together with the other weak cells.

Timing margins
~~~~~~~~~~~~~~

A layout is rebuilt on whatever machine runs ``make``, and the same commit does not give the same layout everywhere. Two
builds of release 1.0 from a clean checkout, make-2 on this machine and rebuild-1 on another, agreed up to the clock tree and
parted from the global route on (records make-2 and rebuild-1). Their sign-off figures:

.. list-table::
   :header-rows: 1

   * - figure
     - make-2
     - rebuild-1
     - spread
   * - setup at SS (also after the swap stage, in the flow)
     - +10.4 ps
     - +6.4 ps
     - 4.0 ps
   * - hold at SS
     - +2.1 ps
     - +2.0 ps
     - 0.1 ps
   * - hold at TT
     - +6.9 ps
     - +4.7 ps
     - 2.2 ps
   * - hold at FF
     - +0.7 ps
     - -0.26 ps
     - 1.0 ps

Each build ends where the flow's last repair left it, so a figure that the flow holds only to the sign-off bar can fall on
either side of it on the next machine. We therefore keep a margin over the bar that covers the largest spread seen, rounded
up: 5 ps of setup at SS (spread 4.0 ps) and 3 ps of hold at FF (largest hold spread 2.2 ps, at TT). Both hold on every
register input and every port path, in both modes, as sign-off measures them. They are set in ``flow/margins.tcl``.

The flow must measure the margins in sign-off's own terms. Its two-corner sessions pick a port's reference register nearest
the mean arrival at both corners, while sign-off picks it at one corner alone, and on rebuild-1 the flow read the failing
port path 4.8 ps higher than sign-off. Setup at SS read the same in both on both builds. So:

- The ECO stage swaps and repairs to 1 ps over each margin, and puts a delay cell at each register input under the hold
  margin with 4 ps to spare, because its re-route moves wires after it has timed them.
- The swap stage swaps to 1 ps over each margin, and then times the swapped database in four sessions of one mode and one
  corner each (func and shift, at SS and FF), with the mode's own SDC read after the parasitics, as sign-off reads it.
  Every endpoint that those sessions find under a margin is given its shortfall, and 0.5 ps more, as a goal in the
  two-corner session, which swaps again. The same four sessions then report what is left.
- A swap can only slow a cell that is not yet RVT, and on make-6 two register inputs stayed 0.94 ps short of hold at FF
  after the margin round. The hold and slew stage therefore puts a delay cell at each register input that the swap stage's
  final sessions leave under the hold margin, at its own pin, sized from HB1 up while hold is under the margin with 3 ps
  to spare and setup at SS keeps 10 ps over its margin.
- The ECO stage repairs slew on estimates before its route. In builds of commit 8f31450 the routed wires then carried
  one net of 70 loads to 325.6 ps at FF in sign-off, over Liberty's 320 ps, and the flow's two-corner session read the
  same pin on make-8 at 315.1 ps. The same stage therefore
  reads the slew of every pin on the swap stage's extraction, at the worse of SS and FF, and mends each net with a pin
  within 5% of its limit: its driver takes the smallest larger size of the same flavour that brings the net and the
  driver's inputs under that goal without taking the driver's output under the hold goal or the setup floor above (or
  below what it had), and where no size does, the loads farther from the driver than the median take a BUFx4f. Only the
  new and resized cells move, and only their nets are routed again. The stage writes its database first and then
  extracts its own wires, because extraction drops the router's patches (a database written after it broke the GDS's
  V1 enclosure and M2 and M3 spacing about 34,500 times on make-8), so it mends in one round and only reports the slew
  that is left, in ``reports/hold_fix.txt``, for sign-off to judge. With no such input and no such net the stage
  changes nothing. The four sessions then judge the final database on its own extraction.
- Our own check in ``make signoff`` holds sign-off's worst setup at SS and worst hold at FF in both modes to the margins.

Note that in the ``shift`` sessions OpenSTA passes no clock edge through a clock gate whose test enable is held at 1, so the
registers behind the gates are untimed there. The ``func`` sessions time the same scan links on the same clock arrivals,
and sign-off times both modes with its own model of the gate.

Two builds are a small sample, so the margins are a floor, and a third build that parts further would widen them.

Release 1.2 engineering change
------------------------------

A programmable output range (``OUTPUT_RANGE`` at 0x028, a clamp of every pixel component in each lane) was planned as
release 1.2, a functional ECO on release 1.1's routed database. It is deferred and was never signed off, and release 1.1.1
does not contain it. Its plan, its review, the RTL, model and bench patches, the ECO stages and its sign-off configuration
are complete at commit fa5df96, where ``make eco-final`` builds it on release 1.1's final database and ``make eco-signoff``
judges it. The scripts and patches stay in ``eco/output_range/`` and ``signoff/fonyod_dsc_output_range.toml``, outside the
build and CI.
