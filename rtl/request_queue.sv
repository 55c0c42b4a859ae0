// Ordered queue of mux-word requests, by component, waiting for the rate buffer.
module request_queue (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       clear,
  input  logic [2:0] push,             // one request per component, issued in component order
  input  logic       pop,
  output logic       head_valid,
  output logic [1:0] head_component
);

  // Six entries are enough because a component asks only while it holds fewer than 256 bits, so it never has more than
  // two words outstanding.
  localparam int DEPTH = 6;

  logic [DEPTH-1:0][1:0] entry;
  logic [DEPTH-1:0][1:0] entry_next;
  logic [2:0]            count;
  logic [2:0]            count_next;

  // SHIFT AND APPEND
  always_comb begin
    entry_next = entry;
    count_next = count;
    if (pop) begin
      for (int i = 0; i < DEPTH - 1; i++) begin
        entry_next[i] = entry[i + 1];
      end
      count_next = count - 3'd1;
    end
    for (int c = 0; c < 3; c++) begin
      if (push[c]) begin
        entry_next[count_next] = 2'(c);
        count_next = count_next + 3'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    entry <= entry_next;
  end

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      count <= 3'd0;
    end else begin
      count <= count_next;
    end
  end

  assign head_valid = count != 3'd0;
  assign head_component = entry[0];

endmodule
