`timescale 1ns/1ps

module xcheck_tb;

  // PORTS
  logic         core_clk = 1'b0;
  logic         link_clk = 1'b0;
  logic         apb_clk = 1'b0;
  logic         fm_clk = 1'b0;
  logic         core_rst_n = 1'b0;
  logic         link_rst_n = 1'b0;
  logic         apb_rst_n = 1'b0;
  logic         fm_rst_n = 1'b0;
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
  logic         pix0_ready = 1'b0;                       // lane 0 stalled, lane 1 always ready
  wire  [29:0]  pix1_data;
  wire  [11:0]  pix1_line;
  wire          pix1_slice;
  wire          pix1_valid;
  logic         pix1_ready = 1'b1;
  logic [255:0] fm_in_data = '0;
  logic         fm_in_valid = 1'b0;
  wire  [255:0] fm_out_data;
  wire          fm_out_valid;
  logic         scan_en = 1'b0;
  logic         test_mode = 1'b0;
  logic [7:0]   scan_in = '0;
  wire  [7:0]   scan_out;

  fonyod_dsc dut (.*);

  // CLOCKS
  always #0.4445 core_clk = ~core_clk;
  always #1.6 link_clk = ~link_clk;
  always #0.6665 fm_clk = ~fm_clk;
  always #5 apb_clk = ~apb_clk;

  // MONITOR
  // Each output is sampled at the falling edge of its own clock once every reset has acted.
  localparam int OUTPUTS = 7;

  string   names [OUTPUTS];
  bit      checking = 1'b0;
  int      unknown_samples [OUTPUTS];
  realtime first_unknown [OUTPUTS];
  int      samples = 0;

  task automatic sample(input int index, input logic value);
    if (checking && $isunknown(value)) begin
      if (unknown_samples[index] == 0) begin
        first_unknown[index] = $realtime;
      end
      unknown_samples[index]++;
    end
  endtask

  always @(negedge link_clk) sample(0, rx_ready);

  always @(negedge apb_clk) begin
    sample(1, apb_ready);
    sample(2, apb_slverr);
  end

  always @(negedge core_clk) begin
    sample(3, pix0_valid);
    sample(4, pix1_valid);
    sample(6, ^scan_out);
    if (checking) begin
      samples++;
    end
  end

  always @(negedge fm_clk) sample(5, fm_out_valid);

  // APB ACCESS
  int apb_answered = 0;
  int apb_errors = 0;

  task automatic apb_access(input logic write, input logic [11:0] address, input logic [31:0] data);
    int cycles;
    @(posedge apb_clk);
    apb_sel <= 1'b1;
    apb_write <= write;
    apb_addr <= address;
    apb_wdata <= data;
    @(posedge apb_clk);
    apb_enable <= 1'b1;
    cycles = 0;
    do begin
      @(posedge apb_clk);
      cycles++;
    end while (apb_ready !== 1'b1 && cycles < 40);
    if (apb_ready === 1'b1) begin
      apb_answered++;
      apb_errors += apb_slverr === 1'b1;
    end
    apb_sel <= 1'b0;
    apb_enable <= 1'b0;
    apb_write <= 1'b0;
  endtask

  // STREAM WORDS
  // Words are offered for a bounded time, so a port that never becomes ready still ends the test.
  int words_taken = 0;

  task automatic send_words(input int count, input int seed);
    int sent;
    sent = 0;
    @(posedge link_clk);
    rx_valid <= 1'b1;
    rx_sof <= 1'b1;
    rx_data <= {4{32'(seed)}};
    for (int cycle = 0; cycle < 8 * count && sent < count; cycle++) begin
      @(posedge link_clk);
      if (rx_ready === 1'b1) begin
        sent++;
        words_taken++;
        rx_sof <= 1'b0;
        rx_data <= {4{32'(seed + sent)}};
      end
    end
    rx_valid <= 1'b0;
    rx_sof <= 1'b0;
  endtask

  // TABLE BUS WORDS
  task automatic send_table(input int count);
    for (int word = 0; word < count; word++) begin
      @(posedge fm_clk);
      fm_in_valid <= 1'b1;
      fm_in_data <= {8{32'(word)}};
    end
    @(posedge fm_clk);
    fm_in_valid <= 1'b0;
  endtask

  // SINGLE RESET
  // The reset is applied off every clock edge and held for five apb_clk cycles, longer than the three that
  // the core reset needs to be seen on the bus side.
  task automatic pulse_reset(input int which);
    #3.3;
    case (which)
      0: core_rst_n = 1'b0;
      1: link_rst_n = 1'b0;
      2: fm_rst_n = 1'b0;
      default: apb_rst_n = 1'b0;
    endcase
    #50.7;
    case (which)
      0: core_rst_n = 1'b1;
      1: link_rst_n = 1'b1;
      2: fm_rst_n = 1'b1;
      default: apb_rst_n = 1'b1;
    endcase
  endtask

  // SEQUENCE
  int failed;

  initial begin
    names = '{"rx_ready", "apb_ready", "apb_slverr", "pix0_valid", "pix1_valid", "fm_out_valid", "scan_out"};
    for (int i = 0; i < OUTPUTS; i++) begin
      unknown_samples[i] = 0;
    end

    // All resets from time zero, checked from 50 ns on, released one by one off the clock edges
    #50;
    checking = 1'b1;
    #50.3;
    link_rst_n = 1'b1;
    #2.8;
    core_rst_n = 1'b1;
    #4.6;
    fm_rst_n = 1'b1;
    #4.2;
    apb_rst_n = 1'b1;
    repeat (30) @(posedge apb_clk);

    // Traffic after the first release
    apb_access(1'b1, 12'h000, 32'h1);
    apb_access(1'b0, 12'h004, 32'h0);
    fork
      send_words(6, 32'h5a00);
      send_table(4);
    join
    repeat (10) @(posedge apb_clk);

    // Each reset alone, then an access and words straight after its release
    for (int which = 0; which < 4; which++) begin
      pulse_reset(which);
      fork
        apb_access(1'b0, 12'h000, 32'h0);
        send_words(2, 32'h7100 + which);
        send_table(2);
      join
      repeat (20) @(posedge apb_clk);
    end

    // RESULT
    checking = 1'b0;
    failed = 0;
    for (int i = 0; i < OUTPUTS; i++) begin
      if (unknown_samples[i] != 0) begin
        $display("%s unknown in %0d samples, first at %0.3f ns", names[i], unknown_samples[i], first_unknown[i]);
        failed++;
      end
    end
    $display("%0d core_clk cycles checked, %0d APB accesses answered (%0d with apb_slverr), %0d stream words taken",
             samples, apb_answered, apb_errors, words_taken);
    if (failed == 0) begin
      $display("XCHECK PASS");
    end else begin
      $display("XCHECK FAIL");
    end
    $finish(0);
  end

endmodule
