// Slice engine: rate buffer, entropy decoders, dequantizer, inverse transform, reconstruction and row reorder.
module engine #(
  parameter int BLOCK_BUFFERS = 2
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_enable,
  input  logic         link_reset,

  input  logic         write_valid,
  input  logic [127:0] write_data,
  output logic         write_ready,
  input  logic         start_push,
  output logic         start_ready,

  input  logic [11:0]  slice_width,
  input  logic [11:0]  slice_height,
  input  logic [9:0]   rc_target,
  input  logic [15:0]  rc_init,
  input  logic [239:0] rc_thresh,
  input  logic [127:0] qscale,
  input  logic [31:0]  qshift,

  output logic         underrun,
  output logic         surplus,
  output logic         code_error,
  output logic         frame_done,

  output logic [29:0]  pix_data,
  output logic [11:0]  pix_line,
  output logic         pix_valid,
  input  logic         pix_ready
);

  // RATE BUFFER

  logic         read_available;
  logic         read_at_end;
  logic         read_enable;
  logic [127:0] read_data;
  logic         start_available;
  logic         frame_begin;
  logic         discard;
  logic         flushed;

  rate_buffer u_rate_buffer (
    .clk             (clk),
    .rst_n           (rst_n),
    .link_reset      (link_reset),
    .write_valid     (write_valid),
    .write_data      (write_data),
    .write_ready     (write_ready),
    .start_push      (start_push),
    .start_ready     (start_ready),
    .read_available  (read_available),
    .read_at_end     (read_at_end),
    .read_enable     (read_enable),
    .read_data       (read_data),
    .start_available (start_available),
    .frame_begin     (frame_begin),
    .discard         (discard),
    .flushed         (flushed)
  );

  // ENTROPY DECODERS AND BLOCK BUFFER

  logic         block_valid;
  logic         block_ready;
  logic [719:0] block_level;
  logic [5:0]   block_mode;
  logic [3:0]   block_qp;
  logic [7:0]   block_column;
  logic [10:0]  block_row;
  logic         block_last_column;
  logic         block_last_row;

  entropy #(
    .BLOCK_BUFFERS (BLOCK_BUFFERS)
  ) u_entropy (
    .clk               (clk),
    .rst_n             (rst_n),
    .test_enable       (test_enable),
    .read_available    (read_available),
    .read_at_end       (read_at_end),
    .read_enable       (read_enable),
    .read_data         (read_data),
    .start_available   (start_available),
    .frame_begin       (frame_begin),
    .discard           (discard),
    .flushed           (flushed),
    .slice_width       (slice_width),
    .slice_height      (slice_height),
    .rc_target         (rc_target),
    .rc_init           (rc_init),
    .rc_thresh         (rc_thresh),
    .underrun          (underrun),
    .surplus           (surplus),
    .code_error        (code_error),
    .block_valid       (block_valid),
    .block_ready       (block_ready),
    .block_level       (block_level),
    .block_mode        (block_mode),
    .block_qp          (block_qp),
    .block_column      (block_column),
    .block_row         (block_row),
    .block_last_column (block_last_column),
    .block_last_row    (block_last_row)
  );

  // DEQUANTIZER

  logic             hold;
  logic             coefficient_valid;
  logic [3:0]       coefficient_step;
  logic [59:0]      coefficient;
  logic [5:0]       tag_mode;
  logic [7:0]       tag_column;
  logic             tag_first_row;
  logic             tag_last_column;
  logic             tag_last_row;

  dequantizer u_dequantizer (
    .clk               (clk),
    .rst_n             (rst_n),
    .block_valid       (block_valid),
    .block_ready       (block_ready),
    .block_level       (block_level),
    .block_mode        (block_mode),
    .block_qp          (block_qp),
    .block_column      (block_column),
    .block_row         (block_row),
    .block_last_column (block_last_column),
    .block_last_row    (block_last_row),
    .qscale            (qscale),
    .qshift            (qshift),
    .hold              (hold),
    .coefficient_valid (coefficient_valid),
    .coefficient_step  (coefficient_step),
    .coefficient       (coefficient),
    .tag_mode          (tag_mode),
    .tag_column        (tag_column),
    .tag_first_row     (tag_first_row),
    .tag_last_column   (tag_last_column),
    .tag_last_row      (tag_last_row)
  );

  // INVERSE TRANSFORM

  logic        transform_available;
  logic        transform_start;
  logic [95:0] residual;
  logic [5:0]  residual_mode;
  logic [7:0]  residual_column;
  logic        residual_first_row;
  logic        residual_last_column;
  logic        residual_last_row;

  inverse_transform u_inverse_transform (
    .clk               (clk),
    .rst_n             (rst_n),
    .test_enable       (test_enable),
    .coefficient_valid (coefficient_valid),
    .coefficient_step  (coefficient_step),
    .coefficient       (coefficient),
    .tag_mode          (tag_mode),
    .tag_column        (tag_column),
    .tag_first_row     (tag_first_row),
    .tag_last_column   (tag_last_column),
    .tag_last_row      (tag_last_row),
    .hold              (hold),
    .block_available   (transform_available),
    .block_start       (transform_start),
    .block_mode        (residual_mode),
    .block_column      (residual_column),
    .block_first_row   (residual_first_row),
    .block_last_column (residual_last_column),
    .block_last_row    (residual_last_row),
    .residual          (residual)
  );

  // RECONSTRUCTION

  logic [8:0]       unread_blocks;
  logic             above_read;
  logic             above_right_read;
  logic [7:0]       above_address;
  logic [119:0]     line_data_a;
  logic [119:0]     line_data_b;
  logic [239:0]     recon_pixel;
  logic             reorder_write;
  logic             reorder_last_column;
  logic             reorder_last_row;
  logic             write_back;
  logic [7:0]       write_back_address;

  reconstruction u_reconstruction (
    .clk                 (clk),
    .rst_n               (rst_n),
    .test_enable         (test_enable),
    .block_available     (transform_available),
    .block_start         (transform_start),
    .residual            (residual),
    .block_mode          (residual_mode),
    .block_column        (residual_column),
    .block_first_row     (residual_first_row),
    .block_last_column   (residual_last_column),
    .block_last_row      (residual_last_row),
    .unread_blocks       (unread_blocks),
    .above_read          (above_read),
    .above_right_read    (above_right_read),
    .above_address       (above_address),
    .above_data_a        (line_data_a),
    .above_data_b        (line_data_b),
    .recon_pixel         (recon_pixel),
    .reorder_write       (reorder_write),
    .reorder_last_column (reorder_last_column),
    .reorder_last_row    (reorder_last_row),
    .write_back          (write_back),
    .write_back_address  (write_back_address)
  );

  // LINE BUFFER

  logic       line_request;
  logic       line_second_half;
  logic [7:0] line_address;
  logic       line_grant;

  line_buffer u_line_buffer (
    .clk                  (clk),
    .rst_n                (rst_n),
    .above_read           (above_read),
    .above_right_read     (above_right_read),
    .above_address        (above_address),
    .write_back           (write_back),
    .write_back_address   (write_back_address),
    .write_data           (recon_pixel),
    .sequence_request     (line_request),
    .sequence_second_half (line_second_half),
    .sequence_address     (line_address),
    .sequence_grant       (line_grant),
    .read_data_a          (line_data_a),
    .read_data_b          (line_data_b),
    .unread_blocks        (unread_blocks)
  );

  // ROW REORDER AND OUTPUT LANE

  logic        lane_valid;
  logic        lane_ready;
  logic [29:0] lane_data;
  logic [11:0] lane_line;
  logic        lane_frame_end;

  row_reorder u_row_reorder (
    .clk                 (clk),
    .rst_n               (rst_n),
    .reorder_write       (reorder_write),
    .reorder_last_column (reorder_last_column),
    .reorder_last_row    (reorder_last_row),
    .write_data          (recon_pixel),
    .line_request        (line_request),
    .line_second_half    (line_second_half),
    .line_address        (line_address),
    .line_grant          (line_grant),
    .line_data_a         (line_data_a),
    .line_data_b         (line_data_b),
    .unread_blocks       (unread_blocks),
    .out_valid           (lane_valid),
    .out_ready           (lane_ready),
    .out_data            (lane_data),
    .out_line            (lane_line),
    .out_frame_end       (lane_frame_end)
  );

  output_lane u_output_lane (
    .clk          (clk),
    .rst_n        (rst_n),
    .in_valid     (lane_valid),
    .in_ready     (lane_ready),
    .in_data      (lane_data),
    .in_line      (lane_line),
    .in_frame_end (lane_frame_end),
    .pix_data     (pix_data),
    .pix_line     (pix_line),
    .pix_valid    (pix_valid),
    .pix_ready    (pix_ready),
    .frame_done   (frame_done)
  );

endmodule
