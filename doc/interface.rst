Fonyod-DSC interface
====================

Fonyod-DSC has four clock domains and four port groups: the compressed stream from the receiver, the APB register bus, the two
pixel lanes to the panel pipeline and the table bus that crosses the block. Every data port is registered at the boundary with no
logic between the pin and the flop, and no combinational path crosses the block. The function behind the ports is given in the
Fonyod-DSC specification.

Ports
-----

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - width
     - clock
     - edge
     - description
   * - ``core_clk``
     - in
     - 1
     -
     - north
     - core clock, 889 ps
   * - ``link_clk``
     - in
     - 1
     -
     - north
     - receiver clock, 3.2 ns
   * - ``apb_clk``
     - in
     - 1
     -
     - north
     - system clock, 10 ns
   * - ``fm_clk``
     - in
     - 1
     -
     - west
     - frame-memory clock, 1333 ps
   * - ``core_rst_n``, ``link_rst_n``, ``apb_rst_n``
     - in
     - 1
     - asynchronous
     - north
     - active-low resets
   * - ``fm_rst_n``
     - in
     - 1
     - asynchronous
     - west
     - active-low reset of the table bus
   * - ``rx_data``
     - in
     - 128
     - link_clk
     - north
     - stream word, bit 127 first
   * - ``rx_valid``
     - in
     - 1
     - link_clk
     - north
     - word valid
   * - ``rx_sof``
     - in
     - 1
     - link_clk
     - north
     - first word of a frame, qualified by ``rx_valid``
   * - ``rx_ready``
     - out
     - 1
     - link_clk
     - north
     - the block accepts a word in a cycle with ``rx_valid`` and ``rx_ready`` both 1
   * - ``apb_addr``
     - in
     - 12
     - apb_clk
     - north
     - byte address, bits 1..0 ignored
   * - ``apb_sel``, ``apb_enable``, ``apb_write``
     - in
     - 1
     - apb_clk
     - north
     - AMBA APB3 control
   * - ``apb_wdata``
     - in
     - 32
     - apb_clk
     - north
     - write data
   * - ``apb_rdata``
     - out
     - 32
     - apb_clk
     - north
     - read data, valid when ``apb_ready`` is 1 in a read
   * - ``apb_ready``, ``apb_slverr``
     - out
     - 1
     - apb_clk
     - north
     - transfer done, transfer failed
   * - ``pix0_data``, ``pix1_data``
     - out
     - 30
     - core_clk
     - south
     - pixel, component 0 in bits 9..0
   * - ``pix0_line``, ``pix1_line``
     - out
     - 12
     - core_clk
     - south
     - line number of the pixel in its frame
   * - ``pix0_slice``, ``pix1_slice``
     - out
     - 1
     - core_clk
     - south
     - slice number, 0 on lane 0 and 1 on lane 1
   * - ``pix0_valid``, ``pix1_valid``
     - out
     - 1
     - core_clk
     - south
     - pixel valid
   * - ``pix0_ready``, ``pix1_ready``
     - in
     - 1
     - core_clk
     - south
     - the panel takes the pixel in a cycle with valid and ready both 1
   * - ``fm_in_data``, ``fm_in_valid``
     - in
     - 256, 1
     - fm_clk
     - west
     - table bus from frame memory
   * - ``fm_out_data``, ``fm_out_valid``
     - out
     - 256, 1
     - fm_clk
     - east
     - table bus to the panel compensation engine, two cycles later
   * - ``scan_en``, ``test_mode``
     - in
     - 1
     -
     - north
     - shift enable and test mode, 0 in functional operation
   * - ``scan_in``, ``scan_out``
     - in, out
     - 8, 8
     -
     - north
     - scan chains 0 to 4 on core_clk, 5 link_clk, 6 fm_clk, 7 apb_clk. ``scan_out`` is 0 while ``test_mode`` is 0

Stream input
------------

A word is taken in each ``link_clk`` cycle in which ``rx_valid`` and ``rx_ready`` are both 1. ``rx_ready`` may fall at any time
and the sender must hold the word until it is taken. ``rx_sof`` is part of the word. ``rx_ready`` falls at the first ``link_clk`` edge after
``link_rst_n`` is asserted, and two to three ``link_clk`` edges after ``core_rst_n`` is asserted. A word taken in that window is
discarded with the rest of the FIFO. ``rx_ready`` stays 0 until the FIFO's reset chains show both sides out of reset.

Pixel lanes
-----------

A lane offers a pixel with ``pixN_valid`` = 1 and holds ``pixN_data``, ``pixN_line`` and ``pixN_slice`` until the panel takes it.
``pixN_ready`` acts in the cycle in which it is sampled, and it may toggle in every cycle. A pixel is never dropped or repeated.
Both lanes are independent. ``pixN_valid`` is 0 during a core reset and until the first pixel after it, and a pixel offered before
a core reset is not offered again.

APB bus
-------

The bus follows AMBA APB3: a setup cycle with ``apb_sel`` = 1 and ``apb_enable`` = 0, then access cycles with ``apb_enable`` = 1
until ``apb_ready`` = 1. Every access takes at least one wait cycle, because it crosses into ``core_clk`` through a four-phase
request and acknowledge.

- The bus side sees the core as ready only through the core's reset synchronizer output, crossed back to ``apb_clk``. While the
  core is seen in reset, an access ends with ``apb_slverr`` = 1 and has no effect. A core that has had no clock edges since its
  reset therefore also answers with an error.
- An access that the core has not acknowledged within 16 ``apb_clk`` cycles of its access phase ends with ``apb_slverr`` = 1.
  ``apb_ready`` is then 1 no later than the 17th access cycle. The request stays up, with its address and data held, until the
  core acknowledges it and the handshake has returned to zero. A timed-out write can therefore still take effect, at most once,
  if ``core_clk`` starts again, and always before any later access. A timed-out read returns 0.
- A new access waits until the handshake of the previous one has returned to zero. Its own 16-cycle limit runs during that wait.
  An access that times out while it waits never reaches the core and has no effect.
- If the core enters reset while a request is up, the request is dropped and the access ends with ``apb_slverr`` = 1. A write
  in flight may or may not have taken effect.
- The bus side sees a core reset and its release two to three ``apb_clk`` cycles late, through a two-flop synchronizer. An access
  in that window after the release still ends with ``apb_slverr``. ``core_rst_n`` must stay low for at least three ``apb_clk``
  cycles, so that the bus side sees every core reset.
- An access may start in the first ``apb_clk`` cycle after ``apb_rst_n`` rises.
- An address with no register reads 0, and a write to it is ignored. Neither gives an error.

Registers
---------

All registers are 32 bits wide at word addresses. Bits not listed read 0 and ignore writes. Geometry, chunk and rate-control
registers are sampled by each engine at the start of each frame (chunk by the splitter at each frame's first word, while
``ENABLE`` acts on every word). The quantizer tables are read when each block is dequantized. Each level is scaled with the
entries held when it is dequantized, so a write can reach part of the block in progress, and which of its levels is free.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - bits
     - access
     - reset
     - description
   * - 0x000
     - ``CONTROL``
     - 0 ``ENABLE``
     - RW
     - 0
     - 1 lets the splitter pass frames. While 0 every incoming word is taken and discarded
   * - 0x004
     - ``STATUS``
     - 0 ``UNDERRUN0``, 1 ``SURPLUS0``, 2 ``CODE_ERROR0``, 4 ``UNDERRUN1``, 5 ``SURPLUS1``, 6 ``CODE_ERROR1``
     - W1C
     - 0
     - sticky error flags of engine 0 and engine 1
   * - 0x008
     - ``FRAME_COUNT``
     - 15..0 lane 0, 31..16 lane 1
     - RO
     - 0
     - frames whose last pixel the panel has taken, modulo 65536
   * - 0x010
     - ``SLICE_WIDTH``
     - 11..0
     - RW
     - 1920
     - pixels per slice line, a multiple of 8 from 8 to 2048
   * - 0x014
     - ``SLICE_HEIGHT``
     - 11..0
     - RW
     - 2160
     - lines per frame, even, from 2 to 4094
   * - 0x018
     - ``CHUNK_WORDS``
     - 7..0
     - RW
     - 16
     - words per chunk, 0 counts as 1
   * - 0x020
     - ``RC_TARGET``
     - 9..0
     - RW
     - 192
     - target bits per block
   * - 0x024
     - ``RC_INIT``
     - 15..0
     - RW
     - 4096
     - fullness at the start of a frame
   * - 0x040 + 4i, i = 0..14
     - ``RC_THRESH_i``
     - 15..0
     - RW
     - 1024 (i + 1)
     - fullness thresholds, QP counts those exceeded
   * - 0x080 + 4q, q = 0..15
     - ``QSCALE_q``
     - 7..0
     - RW
     - q + 1
     - quantizer step scale for QP q
   * - 0x0C0
     - ``QSHIFT``
     - 2p+1..2p for p = 0..15
     - RW
     - 0
     - step shift for coefficient position p

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - resource
     - requests
     - outcome
   * - ``STATUS`` flag
     - an APB write of 1 and the core's setting of the same flag in the same core cycle
     - the flag stays 1, so no event is lost
   * - ``FRAME_COUNT``
     - an APB read and a frame end in the same core cycle
     - the read returns the value before the increment, both halves from the same cycle
   * - rate buffer SRAM (one port)
     - the splitter's write and the engine's read in the same cycle
     - the read is done, the write waits a cycle. Words keep their order
   * - start queue
     - a frame's first word while either slice's queue is full
     - the word waits in the FIFO, ``rx_ready`` falls once the FIFO is full. Nothing is lost
   * - ``rx_sof`` and a full rate buffer
     - a frame's first word while the target rate buffer is full
     - the word waits as above. The engine still reads the old frame up to the recorded start, so the buffer drains
   * - line-buffer SRAM (one port)
     - prediction reads, the write-back of a block's bottom line and the output sequencer's reads
     - order is free, except that a write-back of pixel x waits until the sequencer has read the old line at x, and the
       prediction reads of a block come before its own write-back
   * - reorder SRAM (one port)
     - the write of a block's top line and the sequencer's reads
     - order is free. A read never passes the write of the same entry
   * - APB bridge
     - a new access while a timed-out request is still up
     - the new access waits for the handshake to return to zero, within its own 16-cycle limit
