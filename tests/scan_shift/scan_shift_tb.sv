`timescale 1ns/1ps

module scan_shift_tb;

`include "chains.svh"

  localparam int CHAINS = 8;
  localparam int CHECKED_BITS = 256;                     // bits compared at each scan_out after its chain fills

  // PORTS
  logic         core_clk = 1'b0;
  logic         link_clk = 1'b0;
  logic         apb_clk = 1'b0;
  logic         fm_clk = 1'b0;
  logic         core_rst_n = 1'b1;
  logic         link_rst_n = 1'b1;
  logic         apb_rst_n = 1'b1;
  logic         fm_rst_n = 1'b1;
  logic [127:0] rx_data = '0;
  logic         rx_valid = 1'b0;
  logic         rx_sof = 1'b0;
  wire          rx_ready;
  logic [11:0]  apb_addr = '0;
  logic         apb_sel = 1'b0;
  logic         apb_enable = 1'b0;
  logic         apb_write = 1'b0;
  logic [31:0]  apb_wdata = '0;
  wire  [31:0]  apb_rdata;
  wire          apb_ready;
  wire          apb_slverr;
  wire  [29:0]  pix0_data;
  wire  [11:0]  pix0_line;
  wire          pix0_slice;
  wire          pix0_valid;
  logic         pix0_ready = 1'b0;
  wire  [29:0]  pix1_data;
  wire  [11:0]  pix1_line;
  wire          pix1_slice;
  wire          pix1_valid;
  logic         pix1_ready = 1'b0;
  logic [255:0] fm_in_data = '0;
  logic         fm_in_valid = 1'b0;
  wire  [255:0] fm_out_data;
  wire          fm_out_valid;
  logic         scan_en = 1'b1;
  logic         test_mode = 1'b1;
  logic [7:0]   scan_in = '0;
  wire  [7:0]   scan_out;

  fonyod_dsc dut (.*);

  // SHIFT CLOCKS
  // Every tree shifts at 100 MHz, in phase.
  always #5 begin
    core_clk = ~core_clk;
    link_clk = ~link_clk;
    apb_clk = ~apb_clk;
    fm_clk = ~fm_clk;
  end

  // PATTERN
  // Each chain gets its own sequence of runs of random length, one edge in 16 bits on average. A chain that is a flop
  // short or long then fails at every run edge, while few flops toggle in each cycle, which keeps the run short.
  int          length [CHAINS];
  bit          inverts [CHAINS];
  logic [30:0] lfsr [CHAINS];
  logic [CHECKED_BITS-1:0] pattern [CHAINS];
  int          errors [CHAINS];
  int          first_error [CHAINS];
  int          max_length;
  int          cycles;
  int          failed;

  initial begin
    length = '{CHAIN0_LENGTH, CHAIN1_LENGTH, CHAIN2_LENGTH, CHAIN3_LENGTH,
               CHAIN4_LENGTH, CHAIN5_LENGTH, CHAIN6_LENGTH, CHAIN7_LENGTH};
    inverts = '{CHAIN0_INVERTS, CHAIN1_INVERTS, CHAIN2_INVERTS, CHAIN3_INVERTS,
                CHAIN4_INVERTS, CHAIN5_INVERTS, CHAIN6_INVERTS, CHAIN7_INVERTS};
    max_length = 0;
    for (int i = 0; i < CHAINS; i++) begin
      lfsr[i] = 31'h1234_567 + 31'(i * 7919);
      errors[i] = 0;
      first_error[i] = -1;
      if (length[i] > max_length) begin
        max_length = length[i];
      end
    end
    cycles = max_length + CHECKED_BITS;

    for (int cycle = 0; cycle < cycles; cycle++) begin
      for (int i = 0; i < CHAINS; i++) begin
        lfsr[i] = {lfsr[i][29:0], lfsr[i][30] ^ lfsr[i][27]};
        if (lfsr[i][3:0] == 4'd0) begin
          scan_in[i] = ~scan_in[i];
        end
        if (cycle < CHECKED_BITS) begin
          pattern[i][cycle] = scan_in[i];
        end
      end
      @(posedge core_clk);

      // The bit shifted in at cycle c leaves the last flop after the edge of cycle c + length - 1.
      @(negedge core_clk);
      for (int i = 0; i < CHAINS; i++) begin
        int first;
        first = cycle - length[i] + 1;
        if (first >= 0 && first < CHECKED_BITS && scan_out[i] !== (pattern[i][first] ^ inverts[i])) begin
          if (errors[i] == 0) begin
            first_error[i] = cycle;
          end
          errors[i]++;
        end
      end
    end

    // RESULT
    failed = 0;
    for (int i = 0; i < CHAINS; i++) begin
      if (errors[i] == 0) begin
        $display("chain %0d length %0d inverts %0d: PASS (%0d bits)", i, length[i], inverts[i], CHECKED_BITS);
      end else begin
        $display("chain %0d length %0d inverts %0d: FAIL (%0d of %0d bits wrong, first at cycle %0d)", i, length[i],
                 inverts[i], errors[i], CHECKED_BITS, first_error[i]);
        failed++;
      end
    end
    if (failed == 0) begin
      $display("SCAN SHIFT PASS");
    end else begin
      $display("SCAN SHIFT FAIL");
    end
    $finish(0);
  end

endmodule
