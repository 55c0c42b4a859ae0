// Holds the bottom line of the last block row in two SRAMs and counts the blocks that the sequencer has yet to send.
module line_buffer (
  input  logic             clk,
  input  logic             rst_n,

  input  logic             above_read,
  input  logic             above_right_read,
  input  logic [7:0]       above_address,
  input  logic             write_back,
  input  logic [7:0]       write_back_address,
  input  logic [239:0]     write_data,

  input  logic             sequence_request,
  input  logic             sequence_second_half,         // word B, which completes the block
  input  logic [7:0]       sequence_address,
  output logic             sequence_grant,

  output logic [119:0]     read_data_a,
  output logic [119:0]     read_data_b,
  output logic [8:0]       unread_blocks
);

  // PORT ARBITRATION
  // Reconstruction always wins, so its reads and write-back keep their fixed stages. The sequencer takes the free cycles.

  logic busy_a;
  logic busy_b;

  assign busy_a = above_read || above_right_read || write_back;
  assign busy_b = above_read || write_back;
  assign sequence_grant = sequence_request && (sequence_second_half ? !busy_b : !busy_a);

  // SRAM A, PIXELS 8b TO 8b+3

  logic         enable_a;
  logic [7:0]   address_a;
  logic [127:0] sram_data_a;

  assign enable_a = busy_a || (sequence_grant && !sequence_second_half);

  always_comb begin
    if (write_back) begin
      address_a = write_back_address;
    end else if (above_read || above_right_read) begin
      address_a = above_address;
    end else begin
      address_a = sequence_address;
    end
  end

  sram_256x128 u_sram_a (
    .clk        (clk),
    .enable     (enable_a),
    .write      (write_back),
    .address    (address_a),
    .write_data ({8'h00, write_data[119:0]}),
    .read_data  (sram_data_a)
  );

  assign read_data_a = sram_data_a[119:0];

  // SRAM B, PIXELS 8b+4 TO 8b+7

  logic         enable_b;
  logic [7:0]   address_b;
  logic [127:0] sram_data_b;

  assign enable_b = busy_b || (sequence_grant && sequence_second_half);

  always_comb begin
    if (write_back) begin
      address_b = write_back_address;
    end else if (above_read) begin
      address_b = above_address;
    end else begin
      address_b = sequence_address;
    end
  end

  sram_256x128 u_sram_b (
    .clk        (clk),
    .enable     (enable_b),
    .write      (write_back),
    .address    (address_b),
    .write_data ({8'h00, write_data[239:120]}),
    .read_data  (sram_data_b)
  );

  assign read_data_b = sram_data_b[119:0];

  // WRITE-BACK INTERLOCK COUNT

  logic block_sent;

  assign block_sent = sequence_grant && sequence_second_half;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      unread_blocks <= '0;
    end else if (write_back && !block_sent) begin
      unread_blocks <= unread_blocks + 9'd1;
    end else if (block_sent && !write_back) begin
      unread_blocks <= unread_blocks - 9'd1;
    end
  end

endmodule
