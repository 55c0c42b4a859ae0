// Entropy decoding of one slice, from rate-buffer words to decoded blocks.
module entropy #(
  parameter int BLOCK_BUFFERS = 2
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_enable,
  input  logic         read_available,
  input  logic         read_at_end,
  output logic         read_enable,
  input  logic [127:0] read_data,
  input  logic         start_available,
  output logic         frame_begin,
  output logic         discard,
  input  logic         flushed,
  input  logic [11:0]  slice_width,
  input  logic [11:0]  slice_height,
  input  logic [9:0]   rc_target,
  input  logic [15:0]  rc_init,
  input  logic [239:0] rc_thresh,
  output logic         underrun,
  output logic         surplus,
  output logic         code_error,
  output logic         block_valid,
  input  logic         block_ready,
  output logic [719:0] block_level,
  output logic [5:0]   block_mode,
  output logic [3:0]   block_qp,
  output logic [7:0]   block_column,
  output logic [10:0]  block_row,
  output logic         block_last_column,
  output logic         block_last_row
);

  logic                   start;
  logic                   running;
  logic                   finished;              // the frame's last step is taken
  logic                   exhausted;             // a request failed, so no later request of the frame is served
  logic                   underrun_seen;
  logic                   frame_end;
  logic                   geometry_clk;
  logic [7:0]             last_column_index;
  logic [10:0]            last_row_index;

  logic                   active;
  logic                   request_enable;
  logic [2:0]             push;
  logic                   head_valid;
  logic [1:0]             head_component;
  logic                   fail;
  logic                   inflight;
  logic [1:0]             inflight_component;

  logic [2:0]             land;
  logic [2:0]             window_ready;
  logic [2:0]             held_low;
  logic [2:0]             drained;
  logic [2:0]             starved;
  logic [2:0][1:0]        mode;
  logic [2:0][5:0]        length;
  logic [2:0]             tail_nonzero;
  logic [2:0]             component_code_error;
  logic [2:0][14:0]       level;

  logic                   room;
  logic                   consume;
  logic                   dead;
  logic                   advance;
  logic                   first_step;
  logic                   last_step;
  logic [3:0]             step;
  logic [7:0]             column;
  logic [10:0]            row;

  logic                   stepped_q;             // one cycle after the step
  logic                   dead_q;
  logic [3:0]             step_q;
  logic                   frame_end_q;
  logic [7:0]             step_bits_q;
  logic                   stepped_qq;            // two cycles after the step
  logic                   dead_qq;
  logic [3:0]             step_qq;
  logic                   frame_end_qq;
  logic [3:0]             position_qq;
  logic [2:0][14:0]       step_level;
  logic [10:0]            bits_sum;
  logic [10:0]            bits_total;
  logic                   block_end;
  logic                   block_done;
  logic [10:0]            block_bits;
  logic [3:0]             qp;
  logic                   full;

  logic [14:0]            position_write;
  logic [14:0]            position_clk;
  logic [14:0][2:0][14:0] assembled_level;
  logic                   mode_clk;
  logic [5:0]             assembled_mode;
  logic [719:0]           push_level;

  // FRAME SEQUENCING
  assign start = ~running & ~frame_begin & start_available;
  assign frame_end = stepped_q & frame_end_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      running <= 1'b0;
      frame_begin <= 1'b0;
      discard <= 1'b1;
    end else begin
      frame_begin <= start;
      if (start) begin
        running <= 1'b1;
      end else if (frame_end) begin
        running <= 1'b0;
      end
      discard <= ~start_available & (~running | frame_end);
    end
  end

  clock_gate u_geometry_gate (
    .clk         (clk),
    .enable      (start),
    .test_enable (test_enable),
    .gated_clk   (geometry_clk)
  );

  always_ff @(posedge geometry_clk) begin
    last_column_index <= 8'(slice_width[11:3] - 9'd1);
    last_row_index <= slice_height[11:1] - 11'd1;
  end

  // REQUESTS
  // Only one round of requests per cycle is made. The second round at frame start is pushed long before the first word
  // can reach a window, and after any step one round brings every component to 256 bits again.
  assign active = running & ~finished;
  assign request_enable = active & ~exhausted & ~underrun_seen;
  assign push = held_low & {3{request_enable}};
  assign fail = head_valid & ~read_available & read_at_end;
  assign read_enable = head_valid & read_available & active & ~exhausted;

  request_queue u_request_queue (
    .clk            (clk),
    .rst_n          (rst_n),
    .clear          (start | fail | flushed),
    .push           (push),
    .pop            (read_enable),
    .head_valid     (head_valid),
    .head_component (head_component)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      exhausted <= 1'b0;
      inflight <= 1'b0;
    end else begin
      if (start) begin
        exhausted <= flushed;
      end else if (fail || flushed) begin
        exhausted <= 1'b1;
      end
      inflight <= read_enable;
    end
  end

  always_ff @(posedge clk) begin
    if (read_enable) begin
      inflight_component <= head_component;
    end
  end

  // COMPONENT DECODERS
  for (genvar c = 0; c < 3; c++) begin : g_land
    assign land[c] = inflight & (inflight_component == c);
    assign starved[c] = exhausted & drained[c] & ~land[c];
  end

  entropy_component u_component0 (
    .clk          (clk),
    .rst_n        (rst_n),
    .test_enable  (test_enable),
    .clear        (start),
    .land         (land[0]),
    .read_data    (read_data),
    .request      (push[0]),
    .first_step   (first_step),
    .consume      (consume),
    .window_ready (window_ready[0]),
    .held_low     (held_low[0]),
    .drained      (drained[0]),
    .mode         (mode[0]),
    .length       (length[0]),
    .tail_nonzero (tail_nonzero[0]),
    .code_error   (component_code_error[0]),
    .level        (level[0])
  );

  entropy_component u_component1 (
    .clk          (clk),
    .rst_n        (rst_n),
    .test_enable  (test_enable),
    .clear        (start),
    .land         (land[1]),
    .read_data    (read_data),
    .request      (push[1]),
    .first_step   (first_step),
    .consume      (consume),
    .window_ready (window_ready[1]),
    .held_low     (held_low[1]),
    .drained      (drained[1]),
    .mode         (mode[1]),
    .length       (length[1]),
    .tail_nonzero (tail_nonzero[1]),
    .code_error   (component_code_error[1]),
    .level        (level[1])
  );

  entropy_component u_component2 (
    .clk          (clk),
    .rst_n        (rst_n),
    .test_enable  (test_enable),
    .clear        (start),
    .land         (land[2]),
    .read_data    (read_data),
    .request      (push[2]),
    .first_step   (first_step),
    .consume      (consume),
    .window_ready (window_ready[2]),
    .held_low     (held_low[2]),
    .drained      (drained[2]),
    .mode         (mode[2]),
    .length       (length[2]),
    .tail_nonzero (tail_nonzero[2]),
    .code_error   (component_code_error[2]),
    .level        (level[2])
  );

  // STEP CONTROL
  // The last step of a block waits for a free block-buffer entry, because the block is pushed two cycles later and only
  // pops can happen in between. A starved window turns the step into an underrun step, which decodes nothing.
  assign last_step = (step == 4'd15) & (column == last_column_index) & (row == last_row_index);
  assign room = ~(step == 4'd15) | ~full;
  assign consume = active & room & ~underrun_seen & (&window_ready);
  assign dead = active & room & (underrun_seen | (|starved));
  assign advance = consume | dead;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      step <= 4'd0;
      first_step <= 1'b1;
      finished <= 1'b0;
      underrun_seen <= 1'b0;
      underrun <= 1'b0;
    end else begin
      underrun <= 1'b0;
      if (start) begin
        step <= 4'd0;
        first_step <= 1'b1;
        finished <= 1'b0;
        underrun_seen <= 1'b0;
      end else if (advance) begin
        step <= step + 4'd1;
        first_step <= step == 4'd15;
        if (last_step) begin
          finished <= 1'b1;
        end
        if (dead && !underrun_seen) begin
          underrun_seen <= 1'b1;
          underrun <= 1'b1;
        end
      end
    end
  end

  // STEP RESULT
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stepped_q <= 1'b0;
      stepped_qq <= 1'b0;
    end else begin
      stepped_q <= advance;
      stepped_qq <= stepped_q;
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      dead_q <= dead;
      step_q <= step;
      frame_end_q <= last_step;
    end
  end

  always_ff @(posedge clk) begin
    if (stepped_q) begin
      dead_qq <= dead_q;
      step_qq <= step_q;
      frame_end_qq <= frame_end_q;
      step_bits_q <= dead_q ? 8'd0 : 8'(length[0]) + 8'(length[1]) + 8'(length[2]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      surplus <= 1'b0;
      code_error <= 1'b0;
    end else begin
      surplus <= frame_end & ~dead_q & (|tail_nonzero);
      code_error <= stepped_q & ~dead_q & (|component_code_error);
    end
  end

  // BLOCK BITS
  // The frame's last block is not counted, so that its update cannot reach the next frame's fullness.
  assign block_end = stepped_qq & (step_qq == 4'd15);
  assign bits_total = (step_qq == 4'd0 ? 11'd0 : bits_sum) + 11'(step_bits_q);

  always_ff @(posedge clk) begin
    if (stepped_qq) begin
      bits_sum <= bits_total;
    end
  end

  always_ff @(posedge clk) begin
    if (block_end) begin
      block_bits <= bits_total;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      block_done <= 1'b0;
    end else begin
      block_done <= block_end & ~frame_end_qq;
    end
  end

  // BLOCK ASSEMBLY
  // Positions 0 to 14 are collected here. Position 15 comes from the last step and goes straight into the block buffer.
  assign position_qq = {step_qq[0], step_qq[3:1]};

  for (genvar c = 0; c < 3; c++) begin : g_step_level
    assign step_level[c] = dead_qq ? 15'd0 : level[c];
  end

  for (genvar p = 0; p < 15; p++) begin : g_position
    logic [2:0][14:0] levels;

    assign position_write[p] = stepped_qq & (position_qq == p);

    clock_gate u_position_gate (
      .clk         (clk),
      .enable      (position_write[p]),
      .test_enable (test_enable),
      .gated_clk   (position_clk[p])
    );

    always_ff @(posedge position_clk[p]) begin
      levels <= step_level;
    end

    assign assembled_level[p] = levels;
  end

  clock_gate u_mode_gate (
    .clk         (clk),
    .enable      (stepped_q & (step_q == 4'd0)),
    .test_enable (test_enable),
    .gated_clk   (mode_clk)
  );

  always_ff @(posedge mode_clk) begin
    assembled_mode <= dead_q ? 6'd0 : {mode[2], mode[1], mode[0]};
  end

  for (genvar c = 0; c < 3; c++) begin : g_push_level
    for (genvar i = 0; i < 15; i++) begin : g_assembled
      assign push_level[15 * (16 * c + i) +: 15] = assembled_level[i][c];
    end
    assign push_level[15 * (16 * c + 15) +: 15] = step_level[c];
  end

  // BLOCK POSITION
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      column <= 8'd0;
      row <= 11'd0;
    end else if (start) begin
      column <= 8'd0;
      row <= 11'd0;
    end else if (block_end) begin
      if (column == last_column_index) begin
        column <= 8'd0;
        row <= row + 11'd1;
      end else begin
        column <= column + 8'd1;
      end
    end
  end

  // RATE CONTROL
  rate_control u_rate_control (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_enable (test_enable),
    .frame_start (start),
    .rc_target   (rc_target),
    .rc_init     (rc_init),
    .rc_thresh   (rc_thresh),
    .block_done  (block_done),
    .block_bits  (block_bits),
    .qp          (qp)
  );

  // BLOCK BUFFER
  block_buffer #(
    .BLOCK_BUFFERS (BLOCK_BUFFERS)
  ) u_block_buffer (
    .clk               (clk),
    .rst_n             (rst_n),
    .test_enable       (test_enable),
    .push              (block_end),
    .push_level        (push_level),
    .push_mode         (assembled_mode),
    .push_qp           (qp),
    .push_column       (column),
    .push_row          (row),
    .push_last_column  (column == last_column_index),
    .push_last_row     (row == last_row_index),
    .full              (full),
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

endmodule
