// Frame start detection and chunk alternation of the stream between the two rate buffers.
module splitter (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         link_reset,
  input  logic         enable,
  input  logic [7:0]   chunk_words,

  input  logic         in_valid,
  input  logic [127:0] in_data,
  input  logic         in_sof,
  output logic         in_ready,

  output logic [1:0]   write_valid,
  output logic [127:0] write_data,
  input  logic [1:0]   write_ready,

  output logic         start_push,
  input  logic [1:0]   start_ready
);

  // FRAME STATE

  logic       in_frame;           // a frame start has been taken
  logic       slice;              // slice of the next word
  logic [7:0] chunk_count;        // words of the current chunk already taken
  logic [7:0] chunk_length;

  // HELD WORD

  logic       held;
  logic       held_slice;
  logic       held_first;         // first word of a frame, pushes both starts

  logic       starts_ready;
  logic       held_moves;
  logic       take;
  logic       keep;

  assign starts_ready = start_ready[0] && start_ready[1];
  assign held_moves   = held && write_ready[held_slice] && (!held_first || starts_ready);
  // A word that is to be discarded (ENABLE at 0, or outside a frame) is taken at once, also while the held word
  // waits for rate-buffer or start-queue room; the held word keeps its place and moves later in its order.
  assign in_ready     = !held || held_moves || !keep;
  assign take         = in_valid && in_ready;
  assign keep         = enable && (in_sof || in_frame);

  // A first word is offered only together with both start pushes, so that word and starts move in the same cycle.
  assign write_valid[0] = held && !held_slice && (!held_first || starts_ready);
  assign write_valid[1] = held && held_slice;
  assign start_push     = held && held_first && starts_ready && write_ready[0];

  // CHUNK ALTERNATION

  logic [7:0] length_now;
  logic [7:0] count_after;
  logic       word_slice;
  logic       chunk_ends;

  assign length_now  = !in_sof ? chunk_length : (chunk_words == 8'd0) ? 8'd1 : chunk_words;
  assign count_after = (in_sof ? 8'd0 : chunk_count) + 8'd1;
  assign word_slice  = in_sof ? 1'b0 : slice;
  assign chunk_ends  = count_after == length_now;

  always_ff @(posedge clk) begin
    if (!rst_n || link_reset) begin
      in_frame     <= 1'b0;
      slice        <= 1'b0;
      chunk_count  <= 8'd0;
      chunk_length <= 8'd1;
    end else if (take) begin
      in_frame <= keep;
      if (keep) begin
        slice       <= chunk_ends ? !word_slice : word_slice;
        chunk_count <= chunk_ends ? 8'd0 : count_after;
      end
      if (keep && in_sof) begin
        chunk_length <= length_now;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || link_reset) begin
      held <= 1'b0;
    end else if (take && keep) begin
      held <= 1'b1;
    end else if (held_moves) begin
      held <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (take && keep) begin
      write_data <= in_data;
      held_slice <= word_slice;
      held_first <= in_sof;
    end
  end

endmodule
