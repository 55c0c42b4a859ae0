// Rate buffer of one slice: a 256-word circular FIFO in one single-port SRAM and the queue of frame start addresses.
module rate_buffer (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         link_reset,

  input  logic         write_valid,
  input  logic [127:0] write_data,
  output logic         write_ready,

  input  logic         start_push,
  output logic         start_ready,

  output logic         read_available,
  output logic         read_at_end,
  input  logic         read_enable,
  output logic [127:0] read_data,

  output logic         start_available,
  input  logic         frame_begin,
  input  logic         discard,
  output logic         flushed
);

  // Addresses carry a ninth bit, so that 256 stored words differ from none.
  logic [8:0]   fill_address;         // address of the next accepted word
  logic [8:0]   write_address;        // next SRAM write, equals fill_address less a pending word
  logic [8:0]   read_address;
  logic         pending_valid;
  logic [127:0] pending_data;

  logic [8:0]   start_entry [4];
  logic [1:0]   start_head;
  logic [1:0]   start_tail;
  logic [2:0]   start_count;
  logic [8:0]   next_start;           // copy of the entry at the head

  logic         accept;
  logic         pop;
  logic         discarding;
  logic         port_read;
  logic         port_write;

  assign start_ready     = !start_count[2];
  assign start_available = start_count != 3'd0;

  assign accept     = write_valid && write_ready;
  assign pop        = frame_begin && start_available;

  // A queued start ends a discard at once, even if the engine still asserts it, so that no word of the new frame is lost.
  assign discarding = discard && !start_available;
  assign port_read  = read_enable && read_available;
  assign port_write = pending_valid && !port_read;

  // SRAM PORT

  // Reads take the port first. An accepted word waits in the pending register until a cycle without a read.
  sram_256x128 u_sram (
    .clk        (clk),
    .enable     (port_read || port_write),
    .write      (!port_read),
    .address    (port_read ? read_address[7:0] : write_address[7:0]),
    .write_data (pending_data),
    .read_data  (read_data)
  );

  // WRITE SIDE

  logic [8:0] fill_next;
  logic       pending_next;
  logic       full_next;

  assign fill_next    = fill_address + {8'd0, accept};
  assign pending_next = accept || (pending_valid && port_read);

  // Fullness is judged against the old read address, which can only make write_ready fall one cycle early.
  assign full_next = (fill_next[7:0] == read_address[7:0]) && (fill_next[8] != read_address[8]);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_address  <= 9'd0;
      write_address <= 9'd0;
      pending_valid <= 1'b0;
      write_ready   <= 1'b0;
    end else if (link_reset) begin
      fill_address  <= fill_next;
      write_address <= fill_next;
      pending_valid <= 1'b0;
      write_ready   <= 1'b0;
    end else begin
      fill_address  <= fill_next;
      pending_valid <= pending_next;
      write_ready   <= !pending_next && !full_next;
      if (port_write) begin
        write_address <= write_address + 9'd1;
      end
    end
  end

  // Loaded whenever the register is free, so that the wide enable comes straight from a flop.
  always_ff @(posedge clk) begin
    if (write_ready) begin
      pending_data <= write_data;
    end
  end

  // START QUEUE

  logic [1:0] head_after_pop;
  logic       queue_next;
  logic [8:0] start_next;

  assign head_after_pop = start_head + {1'b0, pop};
  assign queue_next     = start_push || (start_count != {2'd0, pop});
  assign start_next     = (start_count == {2'd0, pop}) ? fill_address : start_entry[head_after_pop];

  always_ff @(posedge clk) begin
    if (!rst_n || link_reset) begin
      start_head  <= 2'd0;
      start_tail  <= 2'd0;
      start_count <= 3'd0;
    end else begin
      start_head  <= head_after_pop;
      start_count <= start_count + {2'd0, start_push} - {2'd0, pop};
      if (start_push) begin
        start_tail <= start_tail + 2'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start_push) begin
      start_entry[start_tail] <= fill_address;
    end
    next_start <= start_next;
  end

  // READ SIDE

  // Both outcomes of the port are prepared, and read_enable only selects between them at the end of the path.
  logic [8:0] read_step;
  logic [8:0] read_if_idle;
  logic [8:0] read_if_read;
  logic       available_if_idle;
  logic       available_if_read;
  logic       at_end_if_idle;
  logic       at_end_if_read;

  assign read_step    = read_address + 9'd1;
  assign read_if_idle = pop ? next_start : discarding ? fill_address : read_address;
  assign read_if_read = pop ? next_start : discarding ? write_address : read_step;

  // A queued start can lie beyond a word that is still pending, so the write address bounds the reads as well.
  assign at_end_if_idle    = queue_next && (read_if_idle == start_next);
  assign at_end_if_read    = queue_next && (read_if_read == start_next);
  assign available_if_idle = (read_if_idle != fill_address) && !at_end_if_idle;
  assign available_if_read = (read_if_read != write_address) && !at_end_if_read;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_address   <= 9'd0;
      read_available <= 1'b0;
      read_at_end    <= 1'b0;
    end else if (link_reset) begin
      read_address   <= fill_next;
      read_available <= 1'b0;
      read_at_end    <= 1'b0;
    end else begin
      read_address   <= port_read ? read_if_read : read_if_idle;
      read_available <= port_read ? available_if_read : available_if_idle;
      read_at_end    <= port_read ? at_end_if_read : at_end_if_idle;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      flushed <= 1'b0;
    end else begin
      flushed <= link_reset;
    end
  end

endmodule
