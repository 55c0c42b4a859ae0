// Predicts each block from its reconstructed neighbours, adds the residual and clips, one component line per cycle.
module reconstruction (
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        test_enable,

  input  logic                        block_available,
  output logic                        block_start,        // the transform reads the rows in the next six cycles
  input  logic [95:0]                 residual,           // pixel x in bits 12x+11..12x
  input  logic [5:0]                  block_mode,
  input  logic [7:0]                  block_column,
  input  logic                        block_first_row,
  input  logic                        block_last_column,
  input  logic                        block_last_row,

  input  logic [8:0]                  unread_blocks,      // line-buffer blocks written back and not yet sent
  output logic                        above_read,         // words A[b] and B[b] of the line above
  output logic                        above_right_read,   // word A[b+1]
  output logic [7:0]                  above_address,
  input  logic [119:0]                above_data_a,
  input  logic [119:0]                above_data_b,

  output logic [239:0]                recon_pixel,        // pixel x in bits 30x+29..30x
  output logic                        reorder_write,      // top line of the block, in recon_pixel
  output logic                        reorder_last_column,
  output logic                        reorder_last_row,
  output logic                        write_back,         // bottom line of the block, in recon_pixel
  output logic [7:0]                  write_back_address
);

  localparam logic [9:0] MID_GREY = 10'd512;

  // CARRY-SAVE AND PREFIX ADDS
  function automatic logic [13:0] fast_add(input logic [13:0] x, input logic [13:0] y);
    logic [13:0] generate_bits;
    logic [13:0] propagate_bits;
    logic [13:0] next_generate;
    logic [13:0] next_propagate;
    generate_bits = x & y;
    propagate_bits = x ^ y;
    for (int distance = 1; distance < 14; distance = 2 * distance) begin
      next_generate = generate_bits;
      next_propagate = propagate_bits;
      for (int i = distance; i < 14; i++) begin
        next_generate[i] = generate_bits[i] | (propagate_bits[i] & generate_bits[i - distance]);
        next_propagate[i] = propagate_bits[i] & propagate_bits[i - distance];
      end
      generate_bits = next_generate;
      propagate_bits = next_propagate;
    end
    return x ^ y ^ {generate_bits[12:0], 1'b0};
  endfunction

  function automatic logic [13:0] add3(input logic [13:0] x, input logic [13:0] y, input logic [13:0] z);
    return fast_add(x ^ y ^ z, ((x & y) | (x & z) | (y & z)) << 1);
  endfunction

  function automatic logic [13:0] add4(input logic [13:0] x, input logic [13:0] y, input logic [13:0] z,
                                       input logic [13:0] w);
    return add3(x ^ y ^ z, ((x & y) | (x & z) | (y & z)) << 1, w);
  endfunction

  // BLOCK SCHEDULE
  // Stage 0 reads A[b] and B[b], stage 1 takes them and reads A[b+1], stage 2 takes A[b+1]. One component line is
  // predicted per cycle from stage 2 and added a cycle later: line 1 of components 0, 1 and 2 in stages 3 to 5, so that
  // stage 6 writes it back, six cycles after the read. Line 0 follows in stages 6 to 8 and goes to the reorder FIFO in
  // stage 9. The next block starts after stage 9, so that both left neighbours are in place.

  logic [9:0] stage;
  logic [8:0] columns;
  logic       interlock_open;
  logic       start;

  // Block b may overwrite the old line once the sequencer has read block b of it. With columns blocks in the old line and
  // b blocks of the new one written, that is when fewer than columns blocks are unread, or when the whole old line has gone
  // (a wider frame after a narrower one). Row 0 of a frame follows the same rule against the last line of the previous one.
  assign interlock_open = (unread_blocks < columns) || (unread_blocks == {1'b0, block_column});

  assign start = block_available && (stage == 10'd0) && interlock_open;
  assign block_start = stage[0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage <= '0;
    end else begin
      stage <= {stage[8:0], start};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      columns <= 9'd256;
    end else if (start && block_last_column) begin
      columns <= {1'b0, block_column} + 9'd1;
    end
  end

  logic [7:0] column;
  logic       first_row;
  logic       last_column;
  logic       last_row;
  logic       right_needed;
  logic [5:0] mode;

  always_ff @(posedge clk) begin
    if (start) begin
      column       <= block_column;
      first_row    <= block_first_row;
      last_column  <= block_last_column;
      last_row     <= block_last_row;
      mode         <= block_mode;
      right_needed <= !block_first_row && !block_last_column &&
                      ((block_mode[1:0] == 2'd3) || (block_mode[3:2] == 2'd3) || (block_mode[5:4] == 2'd3));
    end
  end

  // LINE-BUFFER AND REORDER REQUESTS

  assign above_read = stage[0] && !first_row;
  assign above_right_read = stage[1] && right_needed;
  assign above_address = stage[1] ? column + 8'd1 : column;
  assign write_back = stage[6];
  assign write_back_address = column;
  assign reorder_write = stage[9];
  assign reorder_last_column = last_column;
  assign reorder_last_row = last_row;

  // ABOVE NEIGHBOURS
  // A[0..7] and the DC sum of each component are taken in stage 1, A[8..10] in stage 2. Line 1 of component 0 is
  // predicted in stage 2, so it takes A[8..10] straight from the SRAM. A[11] is never used.

  logic        above_clk;
  logic        right_clk;
  logic [29:0] above [8];
  logic [29:0] above_right [3];
  logic [29:0] right_word [3];
  logic [12:0] above_sum [3];                             // A[0] + ... + A[7]

  clock_gate u_above_gate (
    .clk         (clk),
    .enable      (stage[1]),
    .test_enable (test_enable),
    .gated_clk   (above_clk)
  );

  always_ff @(posedge above_clk) begin
    for (int i = 0; i < 4; i++) begin
      above[i]     <= first_row ? {3{MID_GREY}} : above_data_a[30 * i +: 30];
      above[i + 4] <= first_row ? {3{MID_GREY}} : above_data_b[30 * i +: 30];
    end
    for (int c = 0; c < 3; c++) begin
      above_sum[c] <= first_row ? 13'd4096 : 13'(above_data_a[10 * c +: 10]) + 13'(above_data_a[30 + 10 * c +: 10]) +
                                             13'(above_data_a[60 + 10 * c +: 10]) + 13'(above_data_a[90 + 10 * c +: 10]) +
                                             13'(above_data_b[10 * c +: 10]) + 13'(above_data_b[30 + 10 * c +: 10]) +
                                             13'(above_data_b[60 + 10 * c +: 10]) + 13'(above_data_b[90 + 10 * c +: 10]);
    end
  end

  always_comb begin
    for (int i = 0; i < 3; i++) begin
      if (first_row) begin
        right_word[i] = {3{MID_GREY}};
      end else if (last_column) begin
        right_word[i] = above[7];
      end else begin
        right_word[i] = above_data_a[30 * i +: 30];
      end
    end
  end

  clock_gate u_right_gate (
    .clk         (clk),
    .enable      (stage[2]),
    .test_enable (test_enable),
    .gated_clk   (right_clk)
  );

  always_ff @(posedge right_clk) begin
    for (int i = 0; i < 3; i++) begin
      above_right[i] <= right_word[i];
    end
  end

  // LEFT NEIGHBOURS
  // Component c of the bottom neighbour is taken in stage 6+c, after its own line 0 prediction and before line 0
  // overwrites it in recon_pixel.

  logic [29:0] left_top;
  logic [29:0] left_bottom;

  always_ff @(posedge clk) begin
    if (start && (block_column == 8'd0)) begin
      left_top    <= {3{MID_GREY}};
      left_bottom <= {3{MID_GREY}};
    end else begin
      for (int c = 0; c < 3; c++) begin
        if (stage[6 + c]) begin
          left_bottom[10 * c +: 10] <= recon_pixel[210 + 10 * c +: 10];
        end
      end
      if (stage[9]) begin
        left_top <= recon_pixel[239:210];
      end
    end
  end

  // ROW SELECT
  // Row k is predicted in stage k+2 and added in stage k+3. Rows 0 to 2 are line 1 of components 0 to 2, rows 3 to 5
  // line 0.

  logic [2:0] component;                                  // one-hot
  logic       line;
  logic [9:0] a [11];
  logic [9:0] left [2];
  logic [12:0] sum;
  logic [1:0] row_mode;

  assign component = stage[4:2] | stage[7:5];
  assign line = |stage[4:2];

  always_comb begin
    for (int i = 0; i < 11; i++) begin
      a[i] = '0;
    end
    left[0] = '0;
    left[1] = '0;
    sum = '0;
    row_mode = '0;
    for (int c = 0; c < 3; c++) begin
      if (component[c]) begin
        for (int i = 0; i < 8; i++) begin
          a[i] = a[i] | above[i][10 * c +: 10];
        end
        for (int i = 0; i < 3; i++) begin
          a[i + 8] = a[i + 8] | (stage[2] ? right_word[i][10 * c +: 10] : above_right[i][10 * c +: 10]);
        end
        left[0] = left[0] | left_top[10 * c +: 10];
        left[1] = left[1] | left_bottom[10 * c +: 10];
        sum = sum | above_sum[c];
        row_mode = row_mode | mode[2 * c +: 2];
      end
    end
  end

  // PREDICTION

  logic [9:0]  shifted [10];                              // A[x+line], x = 0..9
  logic [13:0] dc_sum;
  logic [13:0] smoothed_sum [8];
  logic [9:0]  prediction [8];

  always_comb begin
    for (int i = 0; i < 10; i++) begin
      shifted[i] = line ? a[i + 1] : a[i];
    end
    dc_sum = add4(14'(sum), {2'b00, left[0], 2'b00}, {2'b00, left[1], 2'b00}, 14'd8);
    for (int x = 0; x < 8; x++) begin
      smoothed_sum[x] = add4(14'(shifted[x]), {3'b000, shifted[x + 1], 1'b0}, 14'(shifted[x + 2]), 14'd2);
    end
  end

  always_ff @(posedge clk) begin
    for (int x = 0; x < 8; x++) begin
      case (row_mode)
        2'd0:    prediction[x] <= dc_sum[13:4];
        2'd1:    prediction[x] <= a[x];
        2'd2:    prediction[x] <= left[line];
        default: prediction[x] <= smoothed_sum[x][11:2];
      endcase
    end
  end

  // ADD AND CLIP
  // recon_pixel takes one component line per cycle, through one clock gate per component.

  logic [9:0] clipped [8];

  always_comb begin
    logic signed [12:0] total;
    for (int x = 0; x < 8; x++) begin
      total = $signed({3'b000, prediction[x]}) + $signed(residual[12 * x +: 12]);
      if (total < 0) begin
        clipped[x] = 10'd0;
      end else if (total > 13'sd1023) begin
        clipped[x] = 10'd1023;
      end else begin
        clipped[x] = total[9:0];
      end
    end
  end

  for (genvar c = 0; c < 3; c++) begin : g_component
    logic        pixel_clk;
    logic [79:0] recon_pixel_component;

    clock_gate u_pixel_gate (
      .clk         (clk),
      .enable      (stage[3 + c] || stage[6 + c]),
      .test_enable (test_enable),
      .gated_clk   (pixel_clk)
    );

    always_ff @(posedge pixel_clk) begin
      for (int x = 0; x < 8; x++) begin
        recon_pixel_component[10 * x +: 10] <= clipped[x];
      end
    end

    for (genvar x = 0; x < 8; x++) begin : g_pixel
      assign recon_pixel[30 * x + 10 * c +: 10] = recon_pixel_component[10 * x +: 10];
    end
  end

endmodule
