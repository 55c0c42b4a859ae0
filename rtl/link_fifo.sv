// Stream input register, skid buffer and the 8-word asynchronous FIFO from link_clk to core_clk.
module link_fifo (
  input  logic         link_clk,
  input  logic         core_clk,
  input  logic         link_rst_n_async,
  input  logic         core_rst_n_async,

  input  logic [127:0] rx_data,
  input  logic         rx_valid,
  input  logic         rx_sof,
  output logic         rx_ready,

  output logic         out_valid,
  output logic [127:0] out_data,
  output logic         out_sof,
  input  logic         out_ready,

  output logic         link_reset
);

  // RESET CHAINS

  logic link_rst_n_link;
  logic core_rst_n_link_chain;
  logic core_rst_n_link;          // core reset as seen on link_clk
  logic core_rst_n_core;
  logic link_rst_n_core_chain;
  logic link_rst_n_core;          // link reset as seen on core_clk

  reset_sync u_link_reset_link (
    .clk         (link_clk),
    .rst_n_async (link_rst_n_async),
    .rst_n       (link_rst_n_link)
  );

  reset_sync u_core_reset_link (
    .clk         (link_clk),
    .rst_n_async (core_rst_n_async),
    .rst_n       (core_rst_n_link_chain)
  );

  reset_sync u_core_reset_core (
    .clk         (core_clk),
    .rst_n_async (core_rst_n_async),
    .rst_n       (core_rst_n_core)
  );

  reset_sync u_link_reset_core (
    .clk         (core_clk),
    .rst_n_async (link_rst_n_async),
    .rst_n       (link_rst_n_core_chain)
  );

  // The other domain's chain is asserted asynchronously, so it is used only after two more flops.
  bit_sync u_core_reset_view (
    .clk      (link_clk),
    .async_in (core_rst_n_link_chain),
    .sync_out (core_rst_n_link)
  );

  bit_sync u_link_reset_view (
    .clk      (core_clk),
    .async_in (link_rst_n_core_chain),
    .sync_out (link_rst_n_core)
  );

  logic link_side_reset;
  logic core_side_reset;

  assign link_side_reset = !link_rst_n_link || !core_rst_n_link;
  assign core_side_reset = !core_rst_n_core || !link_rst_n_core;
  assign link_reset      = !link_rst_n_core;

  // OPENING HANDSHAKE

  logic link_running;             // write side out of reset
  logic link_running_core;
  logic core_armed;               // the write side has been seen in reset since this side left its own
  logic core_open;

  logic core_running_link;        // read side out of reset, on link_clk

  // The core chain's own output, not the pin, so that a core without clock edges keeps the write side closed.
  bit_sync u_core_running_sync (
    .clk      (link_clk),
    .async_in (core_rst_n_core),
    .sync_out (core_running_link)
  );

  // The write side reopens once both of its chains release and the read side runs. After a link reset alone that is safe
  // because the read side clears its pointer within four core_clk cycles of the reset, long before this side can leave reset
  // and take a word.
  always_ff @(posedge link_clk) begin
    if (link_side_reset || !core_running_link) begin
      link_running <= 1'b0;
    end else begin
      link_running <= 1'b1;
    end
  end

  bit_sync u_running_sync (
    .clk      (core_clk),
    .async_in (link_running),
    .sync_out (link_running_core)
  );

  // A short core reset can end before the write side has seen it. The read side therefore opens only after it has seen
  // the write side go through reset, and a stale high level from before the reset is not taken.
  always_ff @(posedge core_clk) begin
    if (core_side_reset) begin
      core_armed <= 1'b0;
    end else if (!link_running_core) begin
      core_armed <= 1'b1;
    end
  end

  assign core_open = core_armed && link_running_core;

  // INPUT REGISTER

  logic [127:0] input_data;
  logic         input_sof;
  logic         input_valid;
  logic         input_offered;    // rx_ready in the cycle the word was sampled
  logic         input_taken;

  always_ff @(posedge link_clk) begin
    input_data  <= rx_data;
    input_sof   <= rx_sof;
    input_valid <= rx_valid;
  end

  always_ff @(posedge link_clk) begin
    if (link_side_reset) begin
      input_offered <= 1'b0;
    end else begin
      input_offered <= rx_ready;
    end
  end

  assign input_taken = input_valid && input_offered;

  // SKID BUFFER

  logic [128:0] skid_word [2];
  logic [1:0]   skid_count;
  logic [1:0]   skid_count_next;
  logic         skid_push;
  logic         skid_pop;
  logic [128:0] source_word;
  logic         source_valid;
  logic         fifo_write;
  logic         fifo_full;

  assign source_valid = (skid_count != 2'd0) || input_taken;
  assign source_word  = (skid_count != 2'd0) ? skid_word[0] : {input_sof, input_data};
  assign fifo_write   = link_running && source_valid && !fifo_full;

  assign skid_pop        = fifo_write && (skid_count != 2'd0);
  assign skid_push       = input_taken && !(fifo_write && (skid_count == 2'd0));
  assign skid_count_next = skid_count + {1'b0, skid_push} - {1'b0, skid_pop};

  always_ff @(posedge link_clk) begin
    if (skid_pop) begin
      skid_word[0] <= (skid_count == 2'd2) ? skid_word[1] : {input_sof, input_data};
    end else if (skid_push && (skid_count == 2'd0)) begin
      skid_word[0] <= {input_sof, input_data};
    end
    if (skid_push) begin
      skid_word[1] <= {input_sof, input_data};
    end
  end

  always_ff @(posedge link_clk) begin
    if (link_side_reset) begin
      skid_count <= 2'd0;
    end else begin
      skid_count <= skid_count_next;
    end
  end

  // Ready is set as if nothing more leaves: the word already sampled and one more sent under this ready must still fit.
  always_ff @(posedge link_clk) begin
    if (link_side_reset) begin
      rx_ready <= 1'b0;
    end else begin
      rx_ready <= link_running && ((skid_count_next == 2'd0) || ((skid_count_next == 2'd1) && !rx_ready));
    end
  end

  // FIFO WRITE SIDE

  logic [128:0] fifo_word [8];
  logic [3:0]   write_pointer;
  logic [3:0]   write_pointer_next;
  logic [3:0]   write_gray;
  logic [3:0]   read_gray;
  logic [3:0]   read_gray_link;

  bit_sync #(.WIDTH(4)) u_read_pointer_sync (
    .clk      (link_clk),
    .async_in (read_gray),
    .sync_out (read_gray_link)
  );

  // A core reset clears the read pointer, and the jump can arrive here before the reset itself. Whatever is written then
  // is cleared with the write pointer a cycle or two later.
  assign fifo_full          = write_gray == {~read_gray_link[3:2], read_gray_link[1:0]};
  assign write_pointer_next = write_pointer + 4'd1;

  always_ff @(posedge link_clk) begin
    if (fifo_write) begin
      fifo_word[write_pointer[2:0]] <= source_word;
    end
  end

  always_ff @(posedge link_clk) begin
    if (link_side_reset) begin
      write_pointer <= 4'd0;
      write_gray    <= 4'd0;
    end else if (fifo_write) begin
      write_pointer <= write_pointer_next;
      write_gray    <= write_pointer_next ^ (write_pointer_next >> 1);
    end
  end

  // FIFO READ SIDE

  logic [3:0] read_pointer;
  logic [3:0] read_pointer_next;
  logic [3:0] write_gray_core;
  logic       fifo_read;

  bit_sync #(.WIDTH(4)) u_write_pointer_sync (
    .clk      (core_clk),
    .async_in (write_gray),
    .sync_out (write_gray_core)
  );

  // A link reset clears the write pointer, and the jump can reach this side one cycle before link_reset does. A word read
  // then waits in the output register and is dropped together with it, because link_reset also clears this side.
  assign fifo_read         = core_open && (read_gray != write_gray_core) && (!out_valid || out_ready);
  assign read_pointer_next = read_pointer + 4'd1;

  always_ff @(posedge core_clk) begin
    if (core_side_reset) begin
      read_pointer <= 4'd0;
      read_gray    <= 4'd0;
    end else if (fifo_read) begin
      read_pointer <= read_pointer_next;
      read_gray    <= read_pointer_next ^ (read_pointer_next >> 1);
    end
  end

  // OUTPUT REGISTER

  always_ff @(posedge core_clk) begin
    if (core_side_reset) begin
      out_valid <= 1'b0;
    end else if (fifo_read) begin
      out_valid <= 1'b1;
    end else if (out_ready) begin
      out_valid <= 1'b0;
    end
  end

  always_ff @(posedge core_clk) begin
    if (fifo_read) begin
      {out_sof, out_data} <= fifo_word[read_pointer[2:0]];
    end
  end

endmodule
