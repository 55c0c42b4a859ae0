// FIFO of decoded blocks between the entropy decoders and the dequantizer.
module block_buffer #(
  parameter int BLOCK_BUFFERS = 2
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_enable,
  input  logic         push,
  input  logic [719:0] push_level,
  input  logic [5:0]   push_mode,
  input  logic [3:0]   push_qp,
  input  logic [7:0]   push_column,
  input  logic [10:0]  push_row,
  input  logic         push_last_column,
  input  logic         push_last_row,
  output logic         full,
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

  localparam int ENTRY_BITS = 720 + 6 + 4 + 8 + 11 + 2;
  localparam int POINTER_BITS = BLOCK_BUFFERS > 1 ? $clog2(BLOCK_BUFFERS) : 1;

  logic [BLOCK_BUFFERS-1:0]                 entry_write;
  logic [BLOCK_BUFFERS-1:0]                 entry_clk;
  logic [BLOCK_BUFFERS-1:0][ENTRY_BITS-1:0] entry;
  logic [ENTRY_BITS-1:0]                    push_entry;
  logic [ENTRY_BITS-1:0]                    head_entry;
  logic [POINTER_BITS-1:0]                  write_pointer;
  logic [POINTER_BITS-1:0]                  read_pointer;
  logic [POINTER_BITS:0]                    count;
  logic                                     pop;

  assign pop = block_valid & block_ready;

  // ENTRIES
  assign push_entry = {push_level, push_mode, push_qp, push_column, push_row, push_last_column, push_last_row};

  for (genvar i = 0; i < BLOCK_BUFFERS; i++) begin : g_entry
    logic [ENTRY_BITS-1:0] fields;

    assign entry_write[i] = push & (write_pointer == i);

    clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (entry_write[i]),
      .test_enable (test_enable),
      .gated_clk   (entry_clk[i])
    );

    always_ff @(posedge entry_clk[i]) begin
      fields <= push_entry;
    end

    assign entry[i] = fields;
  end

  // POINTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
    end else begin
      if (push) begin
        write_pointer <= write_pointer == POINTER_BITS'(BLOCK_BUFFERS - 1) ? '0 : write_pointer + 1'b1;
      end
      if (pop) begin
        read_pointer <= read_pointer == POINTER_BITS'(BLOCK_BUFFERS - 1) ? '0 : read_pointer + 1'b1;
      end
      count <= count + (POINTER_BITS + 1)'(push) - (POINTER_BITS + 1)'(pop);
    end
  end

  assign full = count == (POINTER_BITS + 1)'(BLOCK_BUFFERS);
  assign block_valid = count != '0;

  // HEAD ENTRY
  assign head_entry = entry[read_pointer];
  assign {block_level, block_mode, block_qp, block_column, block_row, block_last_column, block_last_row} = head_entry;

endmodule
