// Control, status, geometry, rate-control and quantizer registers, written and read through the APB bridge.
module register_file (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_enable,

  input  logic         access_write,
  input  logic         access_read,
  input  logic [9:0]   access_address,      // word address
  input  logic [31:0]  access_write_data,
  output logic [31:0]  access_read_data,

  input  logic [1:0]   underrun,            // index is the engine
  input  logic [1:0]   surplus,
  input  logic [1:0]   code_error,
  input  logic [1:0]   frame_done,

  output logic         enable,
  output logic [7:0]   chunk_words,
  output logic [11:0]  slice_width,
  output logic [11:0]  slice_height,
  output logic [9:0]   rc_target,
  output logic [15:0]  rc_init,
  output logic [239:0] rc_thresh,
  output logic [127:0] qscale,
  output logic [31:0]  qshift
);

  // WORD ADDRESSES
  localparam logic [9:0] CONTROL_ADDRESS      = 10'h000;
  localparam logic [9:0] STATUS_ADDRESS       = 10'h001;
  localparam logic [9:0] FRAME_COUNT_ADDRESS  = 10'h002;
  localparam logic [9:0] SLICE_WIDTH_ADDRESS  = 10'h004;
  localparam logic [9:0] SLICE_HEIGHT_ADDRESS = 10'h005;
  localparam logic [9:0] CHUNK_WORDS_ADDRESS  = 10'h006;
  localparam logic [9:0] RC_TARGET_ADDRESS    = 10'h008;
  localparam logic [9:0] RC_INIT_ADDRESS      = 10'h009;
  localparam logic [9:0] QSHIFT_ADDRESS       = 10'h030;
  localparam logic [5:0] RC_THRESH_PAGE       = 6'h01;   // 0x040 to 0x07C
  localparam logic [5:0] QSCALE_PAGE          = 6'h02;   // 0x080 to 0x0BC

  // WRITE DECODE
  logic control_write;
  logic status_write;
  logic slice_width_write;
  logic slice_height_write;
  logic chunk_words_write;
  logic rc_target_write;
  logic rc_init_write;
  logic qshift_write;
  logic settings_write;
  logic thresh_page_write;
  logic qscale_page_write;

  assign control_write      = access_write & (access_address == CONTROL_ADDRESS);
  assign status_write       = access_write & (access_address == STATUS_ADDRESS);
  assign slice_width_write  = access_write & (access_address == SLICE_WIDTH_ADDRESS);
  assign slice_height_write = access_write & (access_address == SLICE_HEIGHT_ADDRESS);
  assign chunk_words_write  = access_write & (access_address == CHUNK_WORDS_ADDRESS);
  assign rc_target_write    = access_write & (access_address == RC_TARGET_ADDRESS);
  assign rc_init_write      = access_write & (access_address == RC_INIT_ADDRESS);
  assign qshift_write       = access_write & (access_address == QSHIFT_ADDRESS);
  assign thresh_page_write  = access_write & (access_address[9:4] == RC_THRESH_PAGE);
  assign qscale_page_write  = access_write & (access_address[9:4] == QSCALE_PAGE);

  assign settings_write = control_write | slice_width_write | slice_height_write | chunk_words_write | rc_target_write
                        | rc_init_write | qshift_write;

  // SETTINGS
  // Settings and table entries are clocked only when written, and the read register only when read. The gates of the
  // written registers are held open during reset, because their reset is synchronous.
  logic settings_clk;

  clock_gate u_settings_gate (
    .clk         (clk),
    .enable      (settings_write | ~rst_n),
    .test_enable (test_enable),
    .gated_clk   (settings_clk)
  );

  always_ff @(posedge settings_clk) begin
    if (!rst_n) begin
      enable       <= 1'b0;
      slice_width  <= 12'd1920;
      slice_height <= 12'd2160;
      chunk_words  <= 8'd16;
      rc_target    <= 10'd192;
      rc_init      <= 16'd4096;
      qshift       <= '0;
    end else begin
      if (control_write) begin
        enable <= access_write_data[0];
      end
      if (slice_width_write) begin
        slice_width <= access_write_data[11:0];
      end
      if (slice_height_write) begin
        slice_height <= access_write_data[11:0];
      end
      if (chunk_words_write) begin
        chunk_words <= access_write_data[7:0];
      end
      if (rc_target_write) begin
        rc_target <= access_write_data[9:0];
      end
      if (rc_init_write) begin
        rc_init <= access_write_data[15:0];
      end
      if (qshift_write) begin
        qshift <= access_write_data;
      end
    end
  end

  // RATE-CONTROL THRESHOLDS
  for (genvar i = 0; i < 15; i++) begin : g_thresh
    logic        entry_clk;
    logic [15:0] entry;

    clock_gate u_gate (
      .clk         (clk),
      .enable      ((thresh_page_write & (access_address[3:0] == 4'(i))) | ~rst_n),
      .test_enable (test_enable),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      if (!rst_n) begin
        entry <= 16'(1024 * (i + 1));
      end else begin
        entry <= access_write_data[15:0];
      end
    end

    assign rc_thresh[16*i +: 16] = entry;
  end

  // QUANTIZER SCALES
  for (genvar q = 0; q < 16; q++) begin : g_qscale
    logic       entry_clk;
    logic [7:0] entry;

    clock_gate u_gate (
      .clk         (clk),
      .enable      ((qscale_page_write & (access_address[3:0] == 4'(q))) | ~rst_n),
      .test_enable (test_enable),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      if (!rst_n) begin
        entry <= 8'(q + 1);
      end else begin
        entry <= access_write_data[7:0];
      end
    end

    assign qscale[8*q +: 8] = entry;
  end

  // STATUS FLAGS
  // A flag set by its engine in the cycle of a clearing write stays set, so that no event is lost.
  logic [5:0] status_set;
  logic [5:0] status_clear;
  logic [5:0] status;                       // UNDERRUN0, SURPLUS0, CODE_ERROR0, UNDERRUN1, SURPLUS1, CODE_ERROR1

  assign status_set   = {code_error[1], surplus[1], underrun[1], code_error[0], surplus[0], underrun[0]};
  assign status_clear = status_write ? {access_write_data[6:4], access_write_data[2:0]} : 6'd0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      status <= '0;
    end else begin
      status <= (status & ~status_clear) | status_set;
    end
  end

  // FRAME COUNTERS
  logic [15:0] frame_count0;
  logic [15:0] frame_count1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      frame_count0 <= '0;
      frame_count1 <= '0;
    end else begin
      if (frame_done[0]) begin
        frame_count0 <= frame_count0 + 16'd1;
      end
      if (frame_done[1]) begin
        frame_count1 <= frame_count1 + 16'd1;
      end
    end
  end

  // READ MUX
  logic [31:0] read_value;
  logic [15:0] thresh_value;
  logic [7:0]  qscale_value;

  // Offset 0x07C of the threshold page holds no register and reads 0.
  assign thresh_value = (access_address[3:0] == 4'd15) ? 16'd0 : rc_thresh[16*access_address[3:0] +: 16];
  assign qscale_value = qscale[8*access_address[3:0] +: 8];

  always_comb begin
    read_value = '0;
    if (access_address[9:4] == RC_THRESH_PAGE) begin
      read_value = {16'd0, thresh_value};
    end else if (access_address[9:4] == QSCALE_PAGE) begin
      read_value = {24'd0, qscale_value};
    end else begin
      case (access_address)
        CONTROL_ADDRESS:      read_value = {31'd0, enable};
        STATUS_ADDRESS:       read_value = {25'd0, status[5:3], 1'b0, status[2:0]};
        FRAME_COUNT_ADDRESS:  read_value = {frame_count1, frame_count0};
        SLICE_WIDTH_ADDRESS:  read_value = {20'd0, slice_width};
        SLICE_HEIGHT_ADDRESS: read_value = {20'd0, slice_height};
        CHUNK_WORDS_ADDRESS:  read_value = {24'd0, chunk_words};
        RC_TARGET_ADDRESS:    read_value = {22'd0, rc_target};
        RC_INIT_ADDRESS:      read_value = {16'd0, rc_init};
        QSHIFT_ADDRESS:       read_value = qshift;
        default:              read_value = '0;
      endcase
    end
  end

  // READ REGISTER
  logic read_clk;

  clock_gate u_read_gate (
    .clk         (clk),
    .enable      (access_read),
    .test_enable (test_enable),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk) begin
    access_read_data <= read_value;
  end

endmodule
