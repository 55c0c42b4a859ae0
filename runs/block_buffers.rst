BLOCK_BUFFERS against throughput
================================

The first synthesis counted far more cells than the planned 50,000, so we tried the smallest block buffer first. The
workload run of the top-level testbench (``+test=workload``, 3 frames of two 1920x8 slices at 12.5 bits per pixel, both lanes
always ready, Verilator at 0.889 ns) gave:

.. list-table::
   :header-rows: 1

   * - BLOCK_BUFFERS
     - ``FIGURE output_mpixels_per_s``
     - decoder cycles stalled on a full block buffer
     - flops per engine in the block buffer
   * - 1
     - 1938.2
     - 8628 of 54750 active cycles
     - 751
   * - 2
     - 2246.7
     - 35 of 46209 active cycles
     - 1502

With one entry the dequantizer holds the entry for the 16 cycles in which it reads the levels, so the decoder's last step of
the next block waits for it, about 3 cycles per block. The locked goal is 2070, so we set ``BLOCK_BUFFERS`` to 2, the smallest
value that meets it. Both figures come from a build with a probe bound into the testbench that counted the stall cycles; the
probe is not part of the repository.
