// Queues the top line of each block and sends the slice in raster order, one pixel per cycle.
module row_reorder (
  input  logic             clk,
  input  logic             rst_n,

  input  logic             reorder_write,
  input  logic             reorder_last_column,
  input  logic             reorder_last_row,
  input  logic [239:0]     write_data,

  output logic             line_request,
  output logic             line_second_half,
  output logic [7:0]       line_address,
  input  logic             line_grant,
  input  logic [119:0]     line_data_a,
  input  logic [119:0]     line_data_b,
  input  logic [8:0]       unread_blocks,

  output logic             out_valid,
  input  logic             out_ready,                    // registered in the lane
  output logic [29:0]      out_data,
  output logic [11:0]      out_line,
  output logic             out_frame_end
);

  // REORDER FIFO
  // One entry per block, pixels 0 to 3 in SRAM A and 4 to 7 in SRAM B. Bits 120 and 121 of word A carry the block's
  // last-column and last-row flags to the sequencer.

  logic [7:0] write_pointer;
  logic [7:0] read_pointer;
  logic [8:0] entry_count;
  logic       entry_taken;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
    end else if (reorder_write) begin
      write_pointer <= write_pointer + 8'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_count <= '0;
    end else if (reorder_write && !entry_taken) begin
      entry_count <= entry_count + 9'd1;
    end else if (entry_taken && !reorder_write) begin
      entry_count <= entry_count - 9'd1;
    end
  end

  // SEQUENCER
  // The sequencer reads word A then word B of each block, from the reorder FIFO for line 2r and from the line buffer for
  // line 2r+1. Word B is read at least two cycles after word A, so that the flags of word A are registered when the
  // end of the line is decided.

  logic        from_line_buffer;
  logic        second_half;
  logic        a_issued;
  logic [7:0]  block_index;
  logic [8:0]  line_blocks;
  logic [11:0] line;
  logic        row_last;
  logic        entry_last_column;
  logic        entry_last_row;
  logic        pending;
  logic        pending_from_line_buffer;
  logic        pending_second_half;
  logic [11:0] pending_line;
  logic        pending_frame_end;
  logic [1:0]  word_count;
  logic        space;
  logic        available;
  logic        request;
  logic        issue;
  logic        line_end;

  assign space = (2'(word_count) + 2'(pending)) < 2'd2;

  always_comb begin
    if (second_half) begin
      available = !a_issued;
    end else if (from_line_buffer) begin
      available = (unread_blocks != 9'd0);
    end else begin
      available = (entry_count != 9'd0);
    end
  end

  assign request = space && available;
  assign line_request = request && from_line_buffer;
  assign line_second_half = second_half;
  assign line_address = block_index;
  assign issue = from_line_buffer ? line_grant : (request && !reorder_write);
  assign entry_taken = issue && !from_line_buffer && second_half;
  assign line_end = from_line_buffer ? (9'(block_index) + 9'd1 == line_blocks) : entry_last_column;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      from_line_buffer <= 1'b0;
      second_half      <= 1'b0;
      a_issued         <= 1'b0;
      block_index      <= '0;
      line             <= '0;
      read_pointer     <= '0;
    end else begin
      a_issued <= issue && !second_half;
      if (issue) begin
        second_half <= !second_half;
      end
      if (entry_taken) begin
        read_pointer <= read_pointer + 8'd1;
      end
      if (issue && second_half) begin
        if (line_end) begin
          from_line_buffer <= !from_line_buffer;
          block_index      <= '0;
          line             <= (from_line_buffer && row_last) ? 12'd0 : line + 12'd1;
        end else begin
          block_index <= block_index + 8'd1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (entry_taken && entry_last_column) begin
      line_blocks <= 9'(block_index) + 9'd1;
      row_last    <= entry_last_row;
    end
  end

  // REORDER SRAMS

  logic         enable_a;
  logic         enable_b;
  logic [7:0]   address;
  logic [127:0] sram_data_a;
  logic [127:0] sram_data_b;

  assign enable_a = reorder_write || (issue && !from_line_buffer && !second_half);
  assign enable_b = reorder_write || entry_taken;
  assign address = reorder_write ? write_pointer : read_pointer;

  sram_256x128 u_sram_a (
    .clk        (clk),
    .enable     (enable_a),
    .write      (reorder_write),
    .address    (address),
    .write_data ({6'h00, reorder_last_row, reorder_last_column, write_data[119:0]}),
    .read_data  (sram_data_a)
  );

  sram_256x128 u_sram_b (
    .clk        (clk),
    .enable     (enable_b),
    .write      (reorder_write),
    .address    (address),
    .write_data ({8'h00, write_data[239:120]}),
    .read_data  (sram_data_b)
  );

  // READ IN FLIGHT

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending <= 1'b0;
    end else begin
      pending <= issue;
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      pending_from_line_buffer <= from_line_buffer;
      pending_second_half      <= second_half;
      pending_line             <= line;
      pending_frame_end        <= from_line_buffer && second_half && row_last && line_end;
    end
  end

  always_ff @(posedge clk) begin
    if (pending && !pending_from_line_buffer && !pending_second_half) begin
      entry_last_column <= sram_data_a[120];
      entry_last_row    <= sram_data_a[121];
    end
  end

  // WORD FIFO

  logic [119:0] word_data [2];
  logic [11:0]  word_line [2];
  logic         word_frame_end [2];
  logic         word_head;
  logic         word_tail;
  logic [1:0]   pixel_index;
  logic         word_pop;
  logic [119:0] arriving;

  always_comb begin
    case ({pending_from_line_buffer, pending_second_half})
      2'b00:   arriving = sram_data_a[119:0];
      2'b01:   arriving = sram_data_b[119:0];
      2'b10:   arriving = line_data_a;
      default: arriving = line_data_b;
    endcase
  end

  always_ff @(posedge clk) begin
    if (pending) begin
      word_data[word_tail]      <= arriving;
      word_line[word_tail]      <= pending_line;
      word_frame_end[word_tail] <= pending_frame_end;
    end
  end

  assign out_valid = (word_count != 2'd0);
  assign out_data = word_data[word_head][30 * pixel_index +: 30];
  assign out_line = word_line[word_head];
  assign out_frame_end = word_frame_end[word_head] && (pixel_index == 2'd3);
  assign word_pop = out_valid && out_ready && (pixel_index == 2'd3);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      word_count  <= '0;
      word_head   <= 1'b0;
      word_tail   <= 1'b0;
      pixel_index <= '0;
    end else begin
      word_count <= word_count + 2'(pending) - 2'(word_pop);
      if (pending) begin
        word_tail <= !word_tail;
      end
      if (word_pop) begin
        word_head <= !word_head;
      end
      if (out_valid && out_ready) begin
        pixel_index <= pixel_index + 2'd1;
      end
    end
  end

endmodule
