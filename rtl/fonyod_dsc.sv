// Display-stream compression decoder with two slice engines, its register bus and the table bus pass-through.
module fonyod_dsc #(
  parameter int BLOCK_BUFFERS = 2         // blocks held between entropy decoding and dequantization, 1 to 3
) (
  input  logic         core_clk,
  input  logic         link_clk,
  input  logic         apb_clk,
  input  logic         fm_clk,
  input  logic         core_rst_n,
  input  logic         link_rst_n,
  input  logic         apb_rst_n,
  input  logic         fm_rst_n,

  input  logic [127:0] rx_data,
  input  logic         rx_valid,
  input  logic         rx_sof,
  output logic         rx_ready,

  input  logic [11:0]  apb_addr,
  input  logic         apb_sel,
  input  logic         apb_enable,
  input  logic         apb_write,
  input  logic [31:0]  apb_wdata,
  output logic [31:0]  apb_rdata,
  output logic         apb_ready,
  output logic         apb_slverr,

  output logic [29:0]  pix0_data,
  output logic [11:0]  pix0_line,
  output logic         pix0_slice,
  output logic         pix0_valid,
  input  logic         pix0_ready,
  output logic [29:0]  pix1_data,
  output logic [11:0]  pix1_line,
  output logic         pix1_slice,
  output logic         pix1_valid,
  input  logic         pix1_ready,

  input  logic [255:0] fm_in_data,
  input  logic         fm_in_valid,
  output logic [255:0] fm_out_data,
  output logic         fm_out_valid,

  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out
);

  // RESET SYNCHRONIZERS
  logic core_reset_n;
  logic apb_reset_n;
  logic fm_reset_n;

  reset_sync u_core_reset_sync (
    .clk         (core_clk),
    .rst_n_async (core_rst_n),
    .rst_n       (core_reset_n)
  );

  reset_sync u_apb_reset_sync (
    .clk         (apb_clk),
    .rst_n_async (apb_rst_n),
    .rst_n       (apb_reset_n)
  );

  reset_sync u_fm_reset_sync (
    .clk         (fm_clk),
    .rst_n_async (fm_rst_n),
    .rst_n       (fm_reset_n)
  );

  // STREAM INPUT
  logic         fifo_valid;
  logic [127:0] fifo_data;
  logic         fifo_sof;
  logic         fifo_ready;
  logic         link_reset;

  link_fifo u_link_fifo (
    .link_clk          (link_clk),
    .core_clk          (core_clk),
    .link_rst_n_async  (link_rst_n),
    .core_rst_n_async  (core_rst_n),
    .rx_data           (rx_data),
    .rx_valid          (rx_valid),
    .rx_sof            (rx_sof),
    .rx_ready          (rx_ready),
    .out_valid         (fifo_valid),
    .out_data          (fifo_data),
    .out_sof           (fifo_sof),
    .out_ready         (fifo_ready),
    .link_reset        (link_reset)
  );

  // SPLITTER
  logic         enable;
  logic [7:0]   chunk_words;
  logic [1:0]   write_valid;
  logic [127:0] write_data;
  logic [1:0]   write_ready;
  logic         start_push;
  logic [1:0]   start_ready;

  splitter u_splitter (
    .clk          (core_clk),
    .rst_n        (core_reset_n),
    .link_reset   (link_reset),
    .enable       (enable),
    .chunk_words  (chunk_words),
    .in_valid     (fifo_valid),
    .in_data      (fifo_data),
    .in_sof       (fifo_sof),
    .in_ready     (fifo_ready),
    .write_valid  (write_valid),
    .write_data   (write_data),
    .write_ready  (write_ready),
    .start_push   (start_push),
    .start_ready  (start_ready)
  );

  // ENGINES
  logic [11:0]  slice_width;
  logic [11:0]  slice_height;
  logic [9:0]   rc_target;
  logic [15:0]  rc_init;
  logic [239:0] rc_thresh;
  logic [127:0] qscale;
  logic [31:0]  qshift;
  logic [1:0]   underrun;
  logic [1:0]   surplus;
  logic [1:0]   code_error;
  logic [1:0]   frame_done;

  engine #(
    .BLOCK_BUFFERS (BLOCK_BUFFERS)
  ) u_engine0 (
    .clk           (core_clk),
    .rst_n         (core_reset_n),
    .test_enable   (scan_en),
    .link_reset    (link_reset),
    .write_valid   (write_valid[0]),
    .write_data    (write_data),
    .write_ready   (write_ready[0]),
    .start_push    (start_push),
    .start_ready   (start_ready[0]),
    .slice_width   (slice_width),
    .slice_height  (slice_height),
    .rc_target     (rc_target),
    .rc_init       (rc_init),
    .rc_thresh     (rc_thresh),
    .qscale        (qscale),
    .qshift        (qshift),
    .underrun      (underrun[0]),
    .surplus       (surplus[0]),
    .code_error    (code_error[0]),
    .frame_done    (frame_done[0]),
    .pix_data      (pix0_data),
    .pix_line      (pix0_line),
    .pix_valid     (pix0_valid),
    .pix_ready     (pix0_ready)
  );

  engine #(
    .BLOCK_BUFFERS (BLOCK_BUFFERS)
  ) u_engine1 (
    .clk           (core_clk),
    .rst_n         (core_reset_n),
    .test_enable   (scan_en),
    .link_reset    (link_reset),
    .write_valid   (write_valid[1]),
    .write_data    (write_data),
    .write_ready   (write_ready[1]),
    .start_push    (start_push),
    .start_ready   (start_ready[1]),
    .slice_width   (slice_width),
    .slice_height  (slice_height),
    .rc_target     (rc_target),
    .rc_init       (rc_init),
    .rc_thresh     (rc_thresh),
    .qscale        (qscale),
    .qshift        (qshift),
    .underrun      (underrun[1]),
    .surplus       (surplus[1]),
    .code_error    (code_error[1]),
    .frame_done    (frame_done[1]),
    .pix_data      (pix1_data),
    .pix_line      (pix1_line),
    .pix_valid     (pix1_valid),
    .pix_ready     (pix1_ready)
  );

  assign pix0_slice = 1'b0;
  assign pix1_slice = 1'b1;

  // REGISTER BUS
  logic        access_write;
  logic        access_read;
  logic [9:0]  access_address;
  logic [31:0] access_write_data;
  logic [31:0] access_read_data;

  apb_bridge u_apb_bridge (
    .apb_clk           (apb_clk),
    .apb_rst_n         (apb_reset_n),
    .core_clk          (core_clk),
    .core_rst_n        (core_reset_n),
    .test_enable       (scan_en),
    .apb_addr          (apb_addr),
    .apb_sel           (apb_sel),
    .apb_enable        (apb_enable),
    .apb_write         (apb_write),
    .apb_wdata         (apb_wdata),
    .apb_rdata         (apb_rdata),
    .apb_ready         (apb_ready),
    .apb_slverr        (apb_slverr),
    .access_write      (access_write),
    .access_read       (access_read),
    .access_address    (access_address),
    .access_write_data (access_write_data),
    .access_read_data  (access_read_data)
  );

  register_file u_register_file (
    .clk               (core_clk),
    .rst_n             (core_reset_n),
    .test_enable       (scan_en),
    .access_write      (access_write),
    .access_read       (access_read),
    .access_address    (access_address),
    .access_write_data (access_write_data),
    .access_read_data  (access_read_data),
    .underrun          (underrun),
    .surplus           (surplus),
    .code_error        (code_error),
    .frame_done        (frame_done),
    .enable            (enable),
    .chunk_words       (chunk_words),
    .slice_width       (slice_width),
    .slice_height      (slice_height),
    .rc_target         (rc_target),
    .rc_init           (rc_init),
    .rc_thresh         (rc_thresh),
    .qscale            (qscale),
    .qshift            (qshift)
  );

  // TABLE BUS
  table_bus u_table_bus (
    .clk       (fm_clk),
    .rst_n     (fm_reset_n),
    .in_data   (fm_in_data),
    .in_valid  (fm_in_valid),
    .out_data  (fm_out_data),
    .out_valid (fm_out_valid)
  );

  // SCAN
  // Chains are stitched after synthesis, which also drives scan_out from the chain ends gated by test_mode.
  assign scan_out = '0;

endmodule
