module fonyod_dsc_tb;

  localparam int STREAM_DEPTH = 16384;
  localparam int LANE_DEPTH = 65536;
  localparam int FRAME_DEPTH = 16384;
  localparam int SETTINGS_DEPTH = 512;
  localparam int FRAMES_DEPTH = 512;
  localparam int TIMED_FRAMES = 16;
  localparam int EXPECT_DEPTH = 256;

  localparam logic [11:0] CONTROL = 12'h000;
  localparam logic [11:0] STATUS = 12'h004;
  localparam logic [11:0] FRAME_COUNT = 12'h008;
  localparam logic [11:0] SLICE_WIDTH = 12'h010;
  localparam logic [11:0] SLICE_HEIGHT = 12'h014;
  localparam logic [11:0] CHUNK_WORDS = 12'h018;
  localparam logic [11:0] RC_TARGET = 12'h020;
  localparam logic [11:0] RC_INIT = 12'h024;
  localparam logic [11:0] RC_THRESH = 12'h040;
  localparam logic [11:0] QSCALE = 12'h080;
  localparam logic [11:0] QSHIFT = 12'h0C0;

  localparam logic [31:0] STATUS_FLAGS = 32'h77;
  localparam logic [31:0] UNDERRUN_FLAGS = 32'h11;
  localparam int PRE_RESET = 1 << 20;
  localparam int FRAME_FIELD = PRE_RESET - 1;

  typedef enum int {
    READY_ALWAYS,
    READY_LOW,
    READY_TOGGLE,
    READY_RANDOM,
    READY_BURSTS
  } ready_mode_t;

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
  wire          pix0_ready;
  wire  [29:0]  pix1_data;
  wire  [11:0]  pix1_line;
  wire          pix1_slice;
  wire          pix1_valid;
  wire          pix1_ready;

  logic [255:0] fm_in_data = '0;
  logic         fm_in_valid = 1'b0;
  wire  [255:0] fm_out_data;
  wire          fm_out_valid;

  logic         scan_en = 1'b0;
  logic         test_mode = 1'b0;
  logic [7:0]   scan_in = '0;
  wire  [7:0]   scan_out;

  fonyod_dsc dut (
    .core_clk     (core_clk),
    .link_clk     (link_clk),
    .apb_clk      (apb_clk),
    .fm_clk       (fm_clk),
    .core_rst_n   (core_rst_n),
    .link_rst_n   (link_rst_n),
    .apb_rst_n    (apb_rst_n),
    .fm_rst_n     (fm_rst_n),
    .rx_data      (rx_data),
    .rx_valid     (rx_valid),
    .rx_sof       (rx_sof),
    .rx_ready     (rx_ready),
    .apb_addr     (apb_addr),
    .apb_sel      (apb_sel),
    .apb_enable   (apb_enable),
    .apb_write    (apb_write),
    .apb_wdata    (apb_wdata),
    .apb_rdata    (apb_rdata),
    .apb_ready    (apb_ready),
    .apb_slverr   (apb_slverr),
    .pix0_data    (pix0_data),
    .pix0_line    (pix0_line),
    .pix0_slice   (pix0_slice),
    .pix0_valid   (pix0_valid),
    .pix0_ready   (pix0_ready),
    .pix1_data    (pix1_data),
    .pix1_line    (pix1_line),
    .pix1_slice   (pix1_slice),
    .pix1_valid   (pix1_valid),
    .pix1_ready   (pix1_ready),
    .fm_in_data   (fm_in_data),
    .fm_in_valid  (fm_in_valid),
    .fm_out_data  (fm_out_data),
    .fm_out_valid (fm_out_valid),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  // RUN STATE
  string test_name = "";
  string waiting_for = "power-on";
  realtime run_limit_ns = 300000.0;
  realtime last_progress = 0.0;
  realtime last_stream_progress = 0.0;
  bit failed = 1'b0;

  int progress_words;
  int progress_pixels [2];

  task automatic fail(input string reason);
    if (failed) return;
    failed = 1'b1;
    $display("%0.3f ns: %s", $realtime, reason);
    $display("%0.3f ns: link took %0d words, lanes took %0d and %0d pixels", $realtime, progress_words,
             progress_pixels[0], progress_pixels[1]);
    $display("BENCH FAIL %s", reason);
    $finish;
  endtask

  // CLOCKS
  real core_period = 0.889;
  real core_high;
  real core_low;
  bit  core_running = 1'b1;

  initial begin : core_clock_source
    void'($value$plusargs("period_ns=%f", core_period));
    core_high = $floor(core_period * 500.0 + 0.5) / 1000.0;
    core_low = core_period - core_high;
    #0.311;
    forever begin
      wait (core_running);
      core_clk = 1'b1;
      #(core_high);
      core_clk = 1'b0;
      #(core_low);
    end
  end

  initial begin : link_clock_source
    #1.137;
    forever begin
      link_clk = 1'b1;
      #1.6;
      link_clk = 1'b0;
      #1.6;
    end
  end

  initial begin : fm_clock_source
    #0.473;
    forever begin
      fm_clk = 1'b1;
      #0.666;
      fm_clk = 1'b0;
      #0.667;
    end
  end

  initial begin : apb_clock_source
    #2.719;
    forever begin
      apb_clk = 1'b1;
      #5.0;
      apb_clk = 1'b0;
      #5.0;
    end
  end

  // CASE FILES
  logic [128:0] stream_memory [STREAM_DEPTH];
  logic [41:0]  lane0_memory [LANE_DEPTH];
  logic [41:0]  lane1_memory [LANE_DEPTH];
  logic [31:0]  settings_memory [SETTINGS_DEPTH];
  logic [31:0]  status_memory [4];
  logic [31:0]  frames_memory [FRAMES_DEPTH];

  string case_name = "";
  int    stream_words;
  int    case_frames;
  int    frame_width;
  int    frame_height;
  int    frame_pixels;
  int    settings_writes;

  function automatic int frame_first_word(input int frame);
    if (frame >= case_frames) begin
      return stream_words;
    end
    return int'(frames_memory[1 + 2 * frame]);
  endfunction

  function automatic logic [31:0] frame_flags(input int frame);
    return frames_memory[2 + 2 * frame] & STATUS_FLAGS;
  endfunction

  function automatic logic [31:0] flags_of_frames(input int first, input int count);
    logic [31:0] flags = '0;
    for (int frame = first; frame < first + count && frame < case_frames; frame++) begin
      flags |= frame_flags(frame);
    end
    return flags;
  endfunction

  function automatic logic [41:0] expected_pixel(input int lane, input int frame, input int position);
    int index = 1 + frame * frame_pixels + position;
    return lane == 0 ? lane0_memory[index] : lane1_memory[index];
  endfunction

  task automatic load_case(input string name);
    string folder = {"tests/cases/", name, "/"};
    int lane_count [2];

    case_name = name;
    stream_memory[0] = '0;
    lane0_memory[0] = '0;
    lane1_memory[0] = '0;
    settings_memory[0] = '0;
    frames_memory[0] = '0;
    $readmemh({folder, "stream.hex"}, stream_memory);
    $readmemh({folder, "lane0.hex"}, lane0_memory);
    $readmemh({folder, "lane1.hex"}, lane1_memory);
    $readmemh({folder, "settings.hex"}, settings_memory);
    $readmemh({folder, "status.hex"}, status_memory);
    $readmemh({folder, "frames.hex"}, frames_memory);

    stream_words = int'(stream_memory[0]);
    settings_writes = int'(settings_memory[0]);
    case_frames = int'(frames_memory[0]);
    lane_count[0] = int'(lane0_memory[0]);
    lane_count[1] = int'(lane1_memory[0]);
    frame_width = 0;
    frame_height = 0;
    for (int i = 0; i < settings_writes; i++) begin
      if (settings_memory[1 + 2 * i][11:0] == SLICE_WIDTH) frame_width = int'(settings_memory[2 + 2 * i][11:0]);
      if (settings_memory[1 + 2 * i][11:0] == SLICE_HEIGHT) frame_height = int'(settings_memory[2 + 2 * i][11:0]);
    end
    frame_pixels = frame_width * frame_height;

    if (stream_words == 0 || stream_words >= STREAM_DEPTH || case_frames == 0 || settings_writes == 0) begin
      fail($sformatf("case %s: missing or empty case files in %s", name, folder));
    end
    if (frame_pixels == 0 || frame_pixels > FRAME_DEPTH || 2 * settings_writes >= SETTINGS_DEPTH
        || 2 * case_frames >= FRAMES_DEPTH) begin
      fail($sformatf("case %s: geometry %0dx%0d or file size beyond the bench", name, frame_width, frame_height));
    end
    for (int lane = 0; lane < 2; lane++) begin
      if (lane_count[lane] != case_frames * frame_pixels || lane_count[lane] >= LANE_DEPTH) begin
        fail($sformatf("case %s: lane %0d file has %0d pixels for %0d frames of %0dx%0d", name, lane, lane_count[lane],
                       case_frames, frame_width, frame_height));
      end
    end
    $display("%0.3f ns: case %s, %0d frames of %0dx%0d, %0d stream words", $realtime, name, case_frames, frame_width,
             frame_height, stream_words);
  endtask

  // STREAM SENDER
  int send_next = 0;
  int send_end = 0;
  int send_gap_percent = 0;
  int words_taken = 0;
  int sofs_taken = 0;
  int rx_stall_cycles = 0;

  always @(posedge link_clk) begin : stream_sender
    if (rx_valid && rx_ready) begin
      words_taken++;
      progress_words = words_taken;
      if (rx_sof) sofs_taken++;
      send_next++;
      last_progress = $realtime;
      last_stream_progress = $realtime;
    end
    rx_stall_cycles = rx_valid && !rx_ready ? rx_stall_cycles + 1 : 0;

    if (!link_rst_n) begin
      rx_valid <= 1'b0;
    end else if (rx_valid && !rx_ready) begin
      rx_valid <= 1'b1;
    end else if (send_next < send_end && $urandom_range(99) >= send_gap_percent) begin
      rx_valid <= 1'b1;
      rx_data <= stream_memory[1 + send_next][127:0];
      rx_sof <= stream_memory[1 + send_next][128];
    end else begin
      rx_valid <= 1'b0;
    end
  end

  task automatic send_words(input int first, input int last);
    waiting_for = "the stream sender to go idle";
    while (send_next < send_end || rx_valid) #1.0;
    send_next = first;
    send_end = last;
  endtask

  task automatic send_frames(input int first, input int last);
    send_words(frame_first_word(first), frame_first_word(last + 1));
  endtask

  // Offer the next word at once, so that the port sees it at the first link edge after a reset ends
  task automatic offer_next_word();
    rx_valid = 1'b1;
    rx_data = stream_memory[1 + send_next][127:0];
    rx_sof = stream_memory[1 + send_next][128];
  endtask

  task automatic wait_sent();
    waiting_for = $sformatf("stream words up to %0d of case %s to be taken", send_end, case_name);
    while (send_next < send_end) #1.0;
  endtask

  task automatic wait_rx_stall(input int cycles);
    waiting_for = $sformatf("rx_ready to stay low for %0d link cycles", cycles);
    while (rx_stall_cycles < cycles && send_next < send_end) #1.0;
  endtask

  // PIXEL LANES
  wire [29:0] lane_data [2];
  wire [11:0] lane_line [2];
  wire        lane_slice [2];
  wire        lane_valid [2];
  logic [1:0] lane_ready = 2'b00;

  assign lane_data[0] = pix0_data;
  assign lane_data[1] = pix1_data;
  assign lane_line[0] = pix0_line;
  assign lane_line[1] = pix1_line;
  assign lane_slice[0] = pix0_slice;
  assign lane_slice[1] = pix1_slice;
  assign lane_valid[0] = pix0_valid;
  assign lane_valid[1] = pix1_valid;
  assign pix0_ready = lane_ready[0];
  assign pix1_ready = lane_ready[1];

  ready_mode_t ready_mode [2] = '{READY_LOW, READY_LOW};
  int          ready_hold [2] = '{0, 0};
  int          lane_expect [2][EXPECT_DEPTH];
  int          lane_head [2] = '{0, 0};
  int          lane_tail [2] = '{0, 0};
  int          lane_position [2] = '{0, 0};
  int          lane_frames_done [2] = '{0, 0};
  int          lane_pixels_taken [2] = '{0, 0};
  int          lane_first_mismatch [2] = '{-1, -1};
  bit          lane_underrun_seen [2] = '{1'b0, 1'b0};
  bit          lane_offer_pending [2] = '{1'b0, 1'b0};
  logic [42:0] lane_offer [2];
  int          lane_reset_edges [2] = '{0, 0};
  logic [29:0] observed [2][FRAME_DEPTH];
  realtime     line0_first_time [2][TIMED_FRAMES];
  realtime     line0_last_time [2][TIMED_FRAMES];
  realtime     line1_time [2][TIMED_FRAMES];
  realtime     frame_end_time [2][TIMED_FRAMES];

  // Expected frames of each lane, oldest first. Fixed rings, because Verilator mishandles an array of queues indexed
  // inside a loop.
  function automatic int expected_count(input int lane);
    return lane_tail[lane] - lane_head[lane];
  endfunction

  function automatic int expected_entry(input int lane, input int index);
    return lane_expect[lane][(lane_head[lane] + index) % EXPECT_DEPTH];
  endfunction

  task automatic push_expected(input int lane, input int entry);
    if (expected_count(lane) >= EXPECT_DEPTH) fail("too many frames expected on a lane");
    lane_expect[lane][lane_tail[lane] % EXPECT_DEPTH] = entry;
    lane_tail[lane]++;
  endtask

  task automatic pop_expected(input int lane, input int count);
    lane_head[lane] += count;
  endtask

  function automatic bit frame_matches(input int lane, input int frame);
    for (int position = 0; position < frame_pixels; position++) begin
      if (observed[lane][position] != expected_pixel(lane, frame, position)[29:0]) return 1'b0;
    end
    return 1'b1;
  endfunction

  // A frame cut short by a link reset or by clearing ENABLE decodes exactly up to the block where its data ran out, and
  // every later block is a DC prediction from its reconstructed neighbours with zero residual.
  function automatic bit disrupted_frame_ok(input int lane, input int frame);
    int columns = frame_width / 8;
    int blocks = columns * (frame_height / 2);
    int first_block = blocks;

    for (int block = 0; block < blocks && first_block == blocks; block++) begin
      for (int y = 0; y < 2; y++) begin
        for (int x = 0; x < 8; x++) begin
          int position = (2 * (block / columns) + y) * frame_width + 8 * (block % columns) + x;
          if (observed[lane][position] != expected_pixel(lane, frame, position)[29:0]) first_block = block;
        end
      end
    end

    for (int block = first_block + 1; block < blocks; block++) begin
      int row = block / columns;
      int column = block % columns;
      for (int component = 0; component < 3; component++) begin
        int sum = 8;
        int dc;
        for (int i = 0; i < 8; i++) begin
          sum += row == 0 ? 512 : int'(observed[lane][(2 * row - 1) * frame_width + 8 * column + i][10 * component +: 10]);
        end
        for (int y = 0; y < 2; y++) begin
          sum += 4 * (column == 0 ? 512 : int'(observed[lane][(2 * row + y) * frame_width + 8 * column - 1][10 * component +: 10]));
        end
        dc = sum >> 4;
        for (int y = 0; y < 2; y++) begin
          for (int x = 0; x < 8; x++) begin
            if (int'(observed[lane][(2 * row + y) * frame_width + 8 * column + x][10 * component +: 10]) != dc) begin
              $display("%0.3f ns: lane %0d frame %0d cut at block %0d, block %0d line %0d pixel %0d component %0d is %0d, DC prediction %0d",
                       $realtime, lane, frame, first_block, block, 2 * row + y, 8 * column + x, component,
                       observed[lane][(2 * row + y) * frame_width + 8 * column + x][10 * component +: 10], dc);
              return 1'b0;
            end
          end
        end
      end
    end
    return 1'b1;
  endfunction

  task automatic finish_frame(input int lane);
    int entry = expected_entry(lane, 0);
    int frame = entry & FRAME_FIELD;
    int next_exact = -1;

    if ((entry & PRE_RESET) == 0 || lane_first_mismatch[lane] < 0) begin
      pop_expected(lane, 1);
    end else begin
      for (int i = 1; i < expected_count(lane) && next_exact < 0; i++) begin
        if ((expected_entry(lane, i) & PRE_RESET) == 0) next_exact = i;
      end
      if (next_exact >= 0 && frame_matches(lane, expected_entry(lane, next_exact) & FRAME_FIELD)) begin
        $display("%0.3f ns: lane %0d: frames %0d to %0d were flushed", $realtime, lane, frame,
                 (expected_entry(lane, next_exact - 1) & FRAME_FIELD));
        pop_expected(lane, next_exact + 1);
      end else if (disrupted_frame_ok(lane, frame)) begin
        $display("%0.3f ns: lane %0d: frame %0d was cut short from line %0d pixel %0d on", $realtime,
                 lane, frame, lane_first_mismatch[lane] / frame_width, lane_first_mismatch[lane] % frame_width);
        lane_underrun_seen[lane] = 1'b1;
        while (expected_count(lane) > 0 && (expected_entry(lane, 0) & PRE_RESET) != 0) pop_expected(lane, 1);
      end else begin
        fail($sformatf("lane %0d: frame %0d of case %s was interrupted and differs at line %0d pixel %0d (got %h, expected %h) and is not a frame cut short",
                       lane, frame, case_name, lane_first_mismatch[lane] / frame_width,
                       lane_first_mismatch[lane] % frame_width, observed[lane][lane_first_mismatch[lane]],
                       expected_pixel(lane, frame, lane_first_mismatch[lane])[29:0]));
      end
    end
    if (lane_frames_done[lane] < TIMED_FRAMES) frame_end_time[lane][lane_frames_done[lane]] = $realtime;
    lane_frames_done[lane]++;
    lane_first_mismatch[lane] = -1;
  endtask

  task automatic take_pixel(input int lane);
    int position = lane_position[lane];
    int entry;
    int frame;
    logic [41:0] expected;

    lane_pixels_taken[lane]++;
    progress_pixels[lane] = lane_pixels_taken[lane];
    last_progress = $realtime;
    last_stream_progress = $realtime;
    if (expected_count(lane) == 0) begin
      fail($sformatf("lane %0d: pixel %h on line %0d taken with no frame expected", lane, lane_data[lane],
                     lane_line[lane]));
    end
    entry = expected_entry(lane, 0);
    frame = entry & FRAME_FIELD;
    expected = expected_pixel(lane, frame, position);

    if (lane_slice[lane] != lane[0]) begin
      fail($sformatf("lane %0d: pix%0d_slice is %0d", lane, lane, lane_slice[lane]));
    end
    if (lane_line[lane] != expected[41:30]) begin
      fail($sformatf("lane %0d: case %s frame %0d pixel %0d of line %0d carries line tag %0d", lane, case_name, frame,
                     position % frame_width, expected[41:30], lane_line[lane]));
    end
    observed[lane][position] = lane_data[lane];
    if (lane_data[lane] != expected[29:0]) begin
      if ((entry & PRE_RESET) == 0) begin
        fail($sformatf("lane %0d: case %s frame %0d line %0d pixel %0d is %h, expected %h", lane, case_name, frame,
                       expected[41:30], position % frame_width, lane_data[lane], expected[29:0]));
      end else if (lane_first_mismatch[lane] < 0) begin
        lane_first_mismatch[lane] = position;
      end
    end

    if (lane_frames_done[lane] < TIMED_FRAMES) begin
      if (position == 0) line0_first_time[lane][lane_frames_done[lane]] = $realtime;
      if (position == frame_width - 1) line0_last_time[lane][lane_frames_done[lane]] = $realtime;
      if (position == frame_width) line1_time[lane][lane_frames_done[lane]] = $realtime;
    end
    position++;
    if (position == frame_pixels) begin
      finish_frame(lane);
      position = 0;
    end
    lane_position[lane] = position;
  endtask

  // The panel side drops everything it expected when the core is reset, and counts frames from zero again.
  task automatic cut_lane(input int lane);
    lane_head[lane] = lane_tail[lane];
    lane_position[lane] = 0;
    lane_first_mismatch[lane] = -1;
    lane_frames_done[lane] = 0;
  endtask

  function automatic bit next_ready(input int lane);
    bit level = lane_ready[lane];
    case (ready_mode[lane])
      READY_ALWAYS: return 1'b1;
      READY_LOW: return 1'b0;
      READY_TOGGLE: return !level;
      READY_RANDOM: return 1'($urandom_range(1));
      default: begin
        if (ready_hold[lane] > 0) begin
          ready_hold[lane]--;
          return level;
        end
        if (level) begin
          ready_hold[lane] = $urandom_range(11) == 0 ? int'($urandom_range(1500, 300)) : int'($urandom_range(10));
        end else begin
          ready_hold[lane] = int'($urandom_range(48));
        end
        return !level;
      end
    endcase
  endfunction

  // Outputs are judged from the third core edge on, when the core's reset has acted even if core_clk starts late
  int core_edges = 0;

  always @(posedge core_clk) begin : lane_monitor
    core_edges++;
    for (int lane = 0; lane < 2; lane++) begin
      logic [42:0] offer;
      offer = {lane_slice[lane], lane_line[lane], lane_data[lane]};

      lane_reset_edges[lane] = core_rst_n ? 0 : lane_reset_edges[lane] + 1;
      if (core_edges < 3) begin
        lane_ready[lane] <= 1'b0;
        continue;
      end
      if (lane_reset_edges[lane] >= 3 && lane_valid[lane] !== 1'b0) begin
        fail($sformatf("lane %0d: pix%0d_valid is %b during core reset", lane, lane, lane_valid[lane]));
      end
      if (lane_reset_edges[lane] == 0 && $isunknown(lane_valid[lane])) begin
        fail($sformatf("lane %0d: pix%0d_valid is unknown", lane, lane));
      end
      if (lane_valid[lane] === 1'b1 && $isunknown(offer)) begin
        fail($sformatf("lane %0d: valid pixel with unknown bits %h", lane, offer));
      end

      if (lane_offer_pending[lane] && lane_reset_edges[lane] < 2) begin
        if (lane_valid[lane] !== 1'b1 || offer !== lane_offer[lane]) begin
          fail($sformatf("lane %0d: pixel %h offered while ready was low was withdrawn or changed to %b %h", lane,
                         lane_offer[lane], lane_valid[lane], offer));
        end
      end
      lane_offer_pending[lane] = lane_valid[lane] === 1'b1 && !lane_ready[lane];
      lane_offer[lane] = offer;

      if (lane_valid[lane] === 1'b1 && lane_ready[lane]) take_pixel(lane);
      if (lane_reset_edges[lane] == 1) cut_lane(lane);
      lane_ready[lane] <= next_ready(lane);
    end
  end

  task automatic set_ready(input ready_mode_t lane0_mode, input ready_mode_t lane1_mode);
    ready_mode[0] = lane0_mode;
    ready_mode[1] = lane1_mode;
    ready_hold[0] = 0;
    ready_hold[1] = 0;
  endtask

  task automatic expect_frames(input int first, input int last);
    for (int frame = first; frame <= last; frame++) begin
      push_expected(0, frame);
      push_expected(1, frame);
    end
  endtask

  function automatic int lanes_pending();
    return expected_count(0) + expected_count(1);
  endfunction

  function automatic int frames_done_both();
    return lane_frames_done[0] < lane_frames_done[1] ? lane_frames_done[0] : lane_frames_done[1];
  endfunction

  task automatic wait_lanes_idle();
    waiting_for = $sformatf("the lanes to output the expected frames of case %s (lane 0 at frame %0d pixel %0d, lane 1 at frame %0d pixel %0d)",
                            case_name, lane_frames_done[0], lane_position[0], lane_frames_done[1], lane_position[1]);
    while (lanes_pending() > 0) #1.0;
  endtask

  // Frames that a link reset or a cleared ENABLE may have cut short or flushed: those whose first word was taken stay
  // expected and may end early, the rest are dropped from the expectation.
  task automatic expect_link_reset_outcome(input int first_frame, input int sof_base);
    int sent = sofs_taken - sof_base;
    for (int lane = 0; lane < 2; lane++) begin
      int count = expected_count(lane);
      int kept = 0;
      for (int i = 0; i < count; i++) begin
        int frame = expected_entry(lane, i) & FRAME_FIELD;
        if (frame < first_frame + sent) begin
          lane_expect[lane][(lane_head[lane] + kept) % EXPECT_DEPTH] = frame | PRE_RESET;
          kept++;
        end
      end
      lane_tail[lane] = lane_head[lane] + kept;
    end
  endtask

  // RESET WINDOWS
  int link_reset_edges = 0;
  int link_release_edges = 100;
  int core_reset_link_edges = 0;
  int core_release_link_edges = 100;
  int apb_reset_edges = 0;
  int apb_release_edges = 100;

  always @(posedge link_clk) begin : link_reset_monitor
    link_reset_edges = link_rst_n ? 0 : link_reset_edges + 1;
    link_release_edges = link_rst_n ? link_release_edges + 1 : 0;
    core_reset_link_edges = core_rst_n ? 0 : core_reset_link_edges + 1;
    core_release_link_edges = core_rst_n ? core_release_link_edges + 1 : 0;
    if ((link_reset_edges >= 3 || (link_rst_n && link_release_edges <= 3)) && rx_ready !== 1'b0) begin
      fail($sformatf("rx_ready is %b while the link side is in reset", rx_ready));
    end
    if ((core_reset_link_edges >= 4 || (core_rst_n && core_release_link_edges <= 3)) && rx_ready !== 1'b0) begin
      fail($sformatf("rx_ready is %b while the core is in reset", rx_ready));
    end
    if (link_rst_n && core_edges < 2 && rx_ready === 1'b1) begin
      fail("rx_ready rose before the core had two clock edges after its reset");
    end
    if (link_reset_edges == 0 && $isunknown(rx_ready)) fail("rx_ready is unknown");
    if (scan_out !== 8'h00 && link_reset_edges == 0) fail($sformatf("scan_out is %h outside test mode", scan_out));
  end

  always @(posedge apb_clk) begin : apb_reset_monitor
    apb_reset_edges = apb_rst_n ? 0 : apb_reset_edges + 1;
    apb_release_edges = apb_rst_n ? apb_release_edges + 1 : 0;
    if ((apb_reset_edges >= 3 || (apb_rst_n && apb_release_edges <= 3)) && apb_ready !== 1'b0) begin
      fail($sformatf("apb_ready is %b while the bus side is in reset", apb_ready));
    end
  end

  // APB MASTER
  // Bus pins change with blocking assignments 1 ns after an apb_clk edge, so that the bridge takes them at the next edge
  // whatever the order of processes at this one.
  localparam real APB_DRIVE_NS = 1.0;

  task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] data,
                            output logic [31:0] read_data, output bit error, input bit at_once = 1'b0);
    int cycles = 0;

    if (at_once) begin
      apb_sel = 1'b1;
      apb_enable = 1'b0;
      apb_write = write;
      apb_addr = address;
      apb_wdata = data;
    end else begin
      @(posedge apb_clk);
      #(APB_DRIVE_NS);
      apb_sel = 1'b1;
      apb_enable = 1'b0;
      apb_write = write;
      apb_addr = address;
      apb_wdata = data;
    end
    @(posedge apb_clk);
    #(APB_DRIVE_NS);
    apb_enable = 1'b1;
    forever begin
      @(posedge apb_clk);
      if (!apb_rst_n) begin
        #(APB_DRIVE_NS);
        apb_sel = 1'b0;
        apb_enable = 1'b0;
        read_data = '0;
        error = 1'b1;
        return;
      end
      cycles++;
      if (apb_ready === 1'b1) break;
      if (cycles >= 17) begin
        fail($sformatf("APB %s of %h: no apb_ready within 17 access cycles", write ? "write" : "read", address));
      end
    end
    read_data = apb_rdata;
    error = apb_slverr;
    if ($isunknown(error) || (!write && !error && $isunknown(read_data))) begin
      fail($sformatf("APB %s of %h ends with unknown apb_slverr or apb_rdata", write ? "write" : "read", address));
    end
    #(APB_DRIVE_NS);
    apb_sel = 1'b0;
    apb_enable = 1'b0;
    last_progress = $realtime;
  endtask

  task automatic apb_write_ok(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] unused;
    bit error;
    apb_access(1'b1, address, data, unused, error);
    if (error) fail($sformatf("APB write of %h to %h ends with apb_slverr", data, address));
  endtask

  task automatic apb_read_ok(input logic [11:0] address, output logic [31:0] data);
    bit error;
    apb_access(1'b0, address, '0, data, error);
    if (error) fail($sformatf("APB read of %h ends with apb_slverr", address));
  endtask

  task automatic apb_expect(input logic [11:0] address, input logic [31:0] expected);
    logic [31:0] data;
    apb_read_ok(address, data);
    if (data !== expected) fail($sformatf("APB read of %h returns %h, expected %h", address, data, expected));
  endtask

  // REGISTER SETTINGS
  task automatic program_settings();
    waiting_for = $sformatf("register settings of case %s", case_name);
    for (int i = 0; i < settings_writes; i++) begin
      apb_write_ok(settings_memory[1 + 2 * i][11:0], settings_memory[2 + 2 * i]);
    end
  endtask

  // STATUS AND FRAME COUNT
  function automatic logic [31:0] frame_count_value();
    return {16'(lane_frames_done[1]), 16'(lane_frames_done[0])};
  endfunction

  // Frames that both lanes have finished must have set their flags, and only frames whose first word has been taken may
  // have set any. FRAME_COUNT must lie between the counts seen before and after the read.
  task automatic check_running_status(input int first_frame, input int done_base, input int sof_base);
    int done_before = frames_done_both() - done_base;
    logic [31:0] count_before = frame_count_value();
    logic [31:0] lower = flags_of_frames(first_frame, done_before);
    logic [31:0] status;
    logic [31:0] count;
    logic [31:0] upper;
    logic [31:0] count_after;

    apb_read_ok(STATUS, status);
    upper = flags_of_frames(first_frame, sofs_taken - sof_base);
    if ((status & lower) != lower || (status & ~upper) != 0) begin
      fail($sformatf("case %s: STATUS reads %h after %0d frames, expected the flags %h and none outside %h", case_name,
                     status, done_before, lower, upper));
    end
    apb_read_ok(FRAME_COUNT, count);
    count_after = frame_count_value();
    for (int half = 0; half < 2; half++) begin
      if (count[16 * half +: 16] < count_before[16 * half +: 16] || count[16 * half +: 16] > count_after[16 * half +: 16]) begin
        fail($sformatf("FRAME_COUNT reads %h, lane %0d took between %0d and %0d frames", count, half,
                       count_before[16 * half +: 16], count_after[16 * half +: 16]));
      end
    end
  endtask

  task automatic watch_frames(input int first_frame, input int done_base, input int sof_base);
    int checked = frames_done_both();
    while (lanes_pending() > 0) begin
      waiting_for = $sformatf("frames of case %s (lane 0 has %0d, lane 1 %0d)", case_name, lane_frames_done[0],
                              lane_frames_done[1]);
      while (lanes_pending() > 0 && frames_done_both() == checked) #1.0;
      checked = frames_done_both();
      check_running_status(first_frame, done_base, sof_base);
    end
  endtask

  task automatic check_final_status(input logic [31:0] required, input logic [31:0] allowed);
    logic [31:0] status;
    apb_read_ok(STATUS, status);
    if ((status & required) != required || (status & ~allowed) != 0) begin
      fail($sformatf("case %s: STATUS reads %h at the end, expected %h and none outside %h", case_name, status, required,
                     allowed));
    end
    apb_expect(FRAME_COUNT, frame_count_value());
    apb_write_ok(STATUS, status);
    apb_expect(STATUS, 32'h0);
  endtask

  // CASE RUNNER
  int case_done_base;
  int case_sof_base;
  int case_first;
  int case_last;

  task automatic start_case(input string name, input int first = 0, input int last = -1);
    load_case(name);
    program_settings();
    case_first = first;
    case_last = last < 0 ? case_frames - 1 : last;
    case_done_base = frames_done_both();
    case_sof_base = sofs_taken;
    expect_frames(case_first, case_last);
    send_words(case_first == 0 ? 0 : frame_first_word(case_first), frame_first_word(case_last + 1));
  endtask

  task automatic finish_case();
    logic [31:0] flags = flags_of_frames(case_first, case_last - case_first + 1);
    watch_frames(case_first, case_done_base, case_sof_base);
    if (case_first == 0 && case_last == case_frames - 1) begin
      if ((status_memory[0] & status_memory[1]) != (flags & status_memory[1])) begin
        fail($sformatf("case %s: status.hex and frames.hex disagree", case_name));
      end
      if ((16'(frames_done_both() - case_done_base) & status_memory[3][15:0]) != (status_memory[2][15:0] & status_memory[3][15:0])) begin
        fail($sformatf("case %s: %0d frames out, status.hex expects %0d", case_name, frames_done_both() - case_done_base,
                       status_memory[2][15:0]));
      end
    end
    check_final_status(flags, flags);
  endtask

  task automatic run_case(input string name);
    start_case(name);
    finish_case();
  endtask

  // TABLE BUS
  bit           fm_traffic = 1'b0;
  int           fm_edges = 0;
  int           fm_force_valid = 0;
  logic         fm_sync [2] = '{1'b0, 1'b0};
  logic [255:0] fm_model_data [2];
  logic         fm_model_valid [2] = '{1'b0, 1'b0};

  always @(negedge fm_rst_n) begin
    fm_sync[0] = 1'b0;
    fm_sync[1] = 1'b0;
  end

  // Reference of the two stages. The valid stages clear at every edge that sees the synchronized reset, which releases
  // two edges after fm_rst_n rises. The data stages have no reset.
  always @(posedge fm_clk) begin : table_bus_monitor
    bit in_reset;
    in_reset = !fm_sync[1];
    fm_edges++;
    if (fm_edges > 3) begin
      if (fm_out_valid !== fm_model_valid[1]) begin
        fail($sformatf("fm_out_valid is %b, expected %b", fm_out_valid, fm_model_valid[1]));
      end
      if (fm_out_data !== fm_model_data[1]) begin
        fail($sformatf("fm_out_data is %h, expected %h", fm_out_data, fm_model_data[1]));
      end
    end
    fm_model_data[1] = fm_model_data[0];
    fm_model_data[0] = fm_in_data;
    fm_model_valid[1] = in_reset ? 1'b0 : fm_model_valid[0];
    fm_model_valid[0] = in_reset ? 1'b0 : fm_in_valid;
    fm_sync[1] = fm_sync[0];
    fm_sync[0] = fm_rst_n;

    if (fm_traffic) begin
      last_progress = $realtime;
      for (int i = 0; i < 8; i++) fm_in_data[32 * i +: 32] <= $urandom;
      fm_in_valid <= fm_force_valid > 0 ? 1'b1 : $urandom_range(3) != 0;
      if (fm_force_valid > 0) fm_force_valid--;
    end else begin
      fm_in_valid <= 1'b0;
    end
  end

  // COMMON STEPS
  // Resets fall just after time zero, so that the synchronizers see an edge whatever their initial state
  task automatic power_on(input bit core_clock_on);
    core_running = core_clock_on;
    #0.001;
    core_rst_n = 1'b0;
    link_rst_n = 1'b0;
    apb_rst_n = 1'b0;
    fm_rst_n = 1'b0;
    #21.7 fm_rst_n = 1'b1;
    #8.6 core_rst_n = 1'b1;
    #7.6 link_rst_n = 1'b1;
    #10.3 apb_rst_n = 1'b1;
    #60.0;
    last_progress = $realtime;
    last_stream_progress = $realtime;
  endtask

  task automatic wait_core_cycles(input int cycles);
    repeat (cycles) @(posedge core_clk);
  endtask

  task automatic wait_link_cycles(input int cycles);
    repeat (cycles) @(posedge link_clk);
  endtask

  task automatic wait_apb_cycles(input int cycles);
    repeat (cycles) @(posedge apb_clk);
  endtask

  // Reset edges a few ps ahead of core_clk
  task automatic just_before_core_edge(input real lead_ns);
    @(posedge core_clk);
    #(core_period - lead_ns);
  endtask

  // RUNS
  task automatic run_frames();
    run_limit_ns = 60000.0;
    power_on(1'b1);
    set_ready(READY_ALWAYS, READY_ALWAYS);
    run_case("back_to_back");

    // Frames of one block row, then the same with both lanes held so that the start queues fill
    run_case("short_frames");
    set_ready(READY_LOW, READY_LOW);
    start_case("short_frames");
    wait_rx_stall(100);
    set_ready(READY_TOGGLE, READY_ALWAYS);
    finish_case();
  endtask

  task automatic run_ready();
    run_limit_ns = 120000.0;
    power_on(1'b1);
    send_gap_percent = 30;
    set_ready(READY_TOGGLE, READY_RANDOM);
    run_case("back_to_back");

    set_ready(READY_LOW, READY_ALWAYS);
    start_case("slice_end_in_chunk");
    wait_core_cycles(1500);
    set_ready(READY_BURSTS, READY_LOW);
    wait_core_cycles(1500);
    set_ready(READY_BURSTS, READY_BURSTS);
    finish_case();
  endtask

  task automatic run_chunks();
    run_limit_ns = 120000.0;
    power_on(1'b1);
    set_ready(READY_ALWAYS, READY_ALWAYS);
    run_case("slice_end_in_chunk");
    set_ready(READY_RANDOM, READY_ALWAYS);
    run_case("width_8");
    set_ready(READY_ALWAYS, READY_ALWAYS);
    run_case("width_2048");
  endtask

  task automatic run_sof();
    run_limit_ns = 150000.0;
    power_on(1'b1);
    send_gap_percent = 25;
    set_ready(READY_BURSTS, READY_RANDOM);
    run_case("sof_mid_frame");
    send_gap_percent = 0;

    // Rate buffers nearly full when the next rx_sof arrives
    set_ready(READY_LOW, READY_LOW);
    start_case("reset_traffic", 0, 2);
    wait_rx_stall(200);
    set_ready(READY_BURSTS, READY_TOGGLE);
    finish_case();
  endtask

  // Frames sent with both lanes held until the stream stalls or ends, so that the rate buffers start full
  task automatic send_held_frames(input int first, input int last);
    logic [31:0] flags = flags_of_frames(first, last - first + 1);
    set_ready(READY_LOW, READY_LOW);
    case_first = first;
    case_last = last;
    case_done_base = frames_done_both();
    case_sof_base = sofs_taken;
    expect_frames(first, last);
    send_frames(first, last);
    wait_rx_stall(100);
    set_ready(READY_ALWAYS, READY_ALWAYS);
    watch_frames(first, case_done_base, case_sof_base);
    check_final_status(flags, flags);
  endtask

  task automatic run_burst();

    run_limit_ns = 100000.0;
    power_on(1'b1);
    set_ready(READY_LOW, READY_LOW);
    start_case("long_codes");
    wait_rx_stall(100);
    set_ready(READY_ALWAYS, READY_ALWAYS);
    finish_case();

    set_ready(READY_RANDOM, READY_TOGGLE);
    run_case("request_rule");

    // Line 0 of a frame that opens with 24 blocks of longest codes, decoded from a full rate buffer, must leave as fast
    // as line 0 of a cheap frame sent the same way. A decoder that stalls one step in five during the burst falls
    // behind by more than its block buffers can hide.
    load_case("burst_row");
    program_settings();
    send_held_frames(0, 1);
    send_held_frames(2, 3);
    for (int lane = 0; lane < 2; lane++) begin
      realtime cheap = line0_last_time[lane][case_done_base - 1] - line0_first_time[lane][case_done_base - 1];
      realtime burst = line0_last_time[lane][case_done_base + 1] - line0_first_time[lane][case_done_base + 1];
      $display("%0.3f ns: lane %0d sent line 0 in %0.1f cycles after longest codes, %0.1f after short codes", $realtime,
               lane, burst / core_period, cheap / core_period);
      if (burst > cheap + 16.0 * core_period) begin
        fail($sformatf("lane %0d: line 0 after a burst of longest codes took %0.1f cycles, %0.1f with short codes",
                       lane, burst / core_period, cheap / core_period));
      end
    end
  endtask

  task automatic run_corrupt();
    run_limit_ns = 120000.0;
    power_on(1'b1);
    send_gap_percent = 20;
    set_ready(READY_ALWAYS, READY_RANDOM);
    run_case("corrupt_code_error");
    run_case("corrupt_surplus");
    set_ready(READY_RANDOM, READY_ALWAYS);
    run_case("truncated_stream");
    set_ready(READY_ALWAYS, READY_ALWAYS);
    run_case("surplus_words");
  endtask

  task automatic link_reset_pulse(input int post_first, input int post_last, input int sof_base);
    send_end = send_next;
    link_rst_n = 1'b0;
    expect_link_reset_outcome(case_first, sof_base);
    expect_frames(post_first, post_last);
    wait_link_cycles(5);
    #1.3;
    case_first = post_first;
    send_next = frame_first_word(post_first);
    send_end = frame_first_word(post_last + 1);
    link_rst_n = 1'b1;
    offer_next_word();
  endtask

  task automatic check_link_reset_status();
    logic [31:0] required = {27'd0, lane_underrun_seen[1], 3'd0, lane_underrun_seen[0]};
    check_final_status(required, UNDERRUN_FLAGS);
    lane_underrun_seen[0] = 1'b0;
    lane_underrun_seen[1] = 1'b0;
  endtask

  task automatic run_link_reset();
    int sof_base;
    run_limit_ns = 150000.0;
    power_on(1'b1);
    load_case("reset_traffic");
    program_settings();

    // Both rate buffers full
    set_ready(READY_LOW, READY_LOW);
    case_first = 0;
    sof_base = sofs_taken;
    expect_frames(0, 5);
    send_frames(0, 5);
    wait_rx_stall(300);
    if (send_next >= send_end) fail("the stream was taken in full with both lanes held, so the rate buffers never filled");
    #0.9;
    link_reset_pulse(4, 5, sof_base);
    waiting_for = "output after the first link reset";
    wait_core_cycles(400);
    apb_expect(CONTROL, 32'h1);
    apb_expect(SLICE_WIDTH, 32'd128);
    set_ready(READY_BURSTS, READY_RANDOM);
    wait_lanes_idle();

    // With both lanes held since the start, reconstruction stops in block row 1, so the engines cannot have read the
    // whole of frame 0. Emptied rate buffers must therefore cut it short on both lanes.
    for (int lane = 0; lane < 2; lane++) begin
      if (!lane_underrun_seen[lane]) fail($sformatf("lane %0d: frame 0 decoded in full across the link reset", lane));
    end
    check_link_reset_status();

    // Mid-traffic, a few ps before a core edge
    set_ready(READY_ALWAYS, READY_ALWAYS);
    case_first = 0;
    sof_base = sofs_taken;
    expect_frames(0, 3);
    send_frames(0, 3);
    waiting_for = "the stream to reach the middle of frame 1";
    while (send_next < frame_first_word(1) + 150) #1.0;
    just_before_core_edge(0.003);
    link_reset_pulse(4, 5, sof_base);
    wait_lanes_idle();
    check_link_reset_status();
  endtask

  task automatic run_core_reset();
    logic [31:0] unused;
    bit error;
    bit first_error;
    int tries = 0;

    run_limit_ns = 150000.0;
    power_on(1'b1);
    set_ready(READY_BURSTS, READY_RANDOM);
    start_case("reset_traffic", 0, 2);
    waiting_for = "lane 0 to reach the middle of frame 1";
    while (lane_pixels_taken[0] < frame_pixels + frame_pixels / 2) #1.0;

    // Both lanes stalled, so that each lane holds pixels in its output stages when the reset comes. The stream keeps
    // coming, as a receiver does not know of the core reset.
    set_ready(READY_LOW, READY_LOW);
    wait_core_cycles(64);
    just_before_core_edge(0.004);
    core_rst_n = 1'b0;
    set_ready(READY_ALWAYS, READY_ALWAYS);

    // Access during the reset
    wait_apb_cycles(3);
    apb_access(1'b1, RC_TARGET, 32'h2AA, unused, error);
    if (!error) fail("APB write during core reset ends without apb_slverr");
    apb_access(1'b0, SLICE_WIDTH, '0, unused, error);
    if (!error) fail("APB read during core reset ends without apb_slverr");

    // Release, with an access on every port in the first cycle after it. The offered word stays up across the release,
    // and the 24 words after it are dropped while CONTROL.ENABLE is 0.
    #3.7;
    if (!rx_valid) send_next = frame_first_word(2);
    send_end = send_next + 24;
    core_rst_n = 1'b1;
    offer_next_word();
    apb_access(1'b1, RC_INIT, 32'h777, unused, first_error, 1'b1);
    do begin
      apb_access(1'b0, RC_TARGET, '0, unused, error);
      tries++;
      if (tries > 20) fail("APB accesses still end with apb_slverr 20 accesses after the core reset");
    end while (error);
    if (unused !== 32'd192) fail($sformatf("RC_TARGET reads %h after core reset, expected its reset value 0c0", unused));
    apb_expect(RC_INIT, first_error ? 32'd4096 : 32'h777);
    apb_expect(CONTROL, 32'h0);
    apb_expect(STATUS, 32'h0);
    apb_expect(FRAME_COUNT, 32'h0);
    wait_sent();

    // Words sent while CONTROL.ENABLE is 0 are dropped, and the next frames decode from their own rx_sof
    set_ready(READY_BURSTS, READY_ALWAYS);
    start_case("reset_traffic", 3, 4);
    finish_case();
  endtask

  // Words offered while CONTROL.ENABLE is 0 follow the case's stream. They repeat its data with rx_sof on every 37th word.
  task automatic append_discard_words(input int count);
    for (int i = 0; i < count; i++) begin
      stream_memory[1 + stream_words + i] = {i % 37 == 0, stream_memory[1 + i % stream_words][127:0]};
    end
  endtask

  // The splitter holds a word for rate-buffer or start-queue room when ENABLE is cleared. Every later word must still be
  // taken and dropped with both lanes held, and the frame of the held word ends as an underrun once the next one starts.
  task automatic disable_while_held(input string name);
    int sof_base;
    int taken;
    int cycles;

    load_case(name);
    program_settings();
    append_discard_words(400);

    // Frames until the splitter stops
    set_ready(READY_LOW, READY_LOW);
    sof_base = sofs_taken;
    expect_frames(0, case_frames - 1);
    send_frames(0, case_frames - 1);
    wait_rx_stall(100);
    if (send_next >= send_end) fail($sformatf("case %s: the stream was taken in full with both lanes held", name));
    expect_link_reset_outcome(0, sof_base);
    wait_core_cycles(200);

    // ENABLE cleared, lanes still held
    taken = words_taken;
    send_end = stream_words + 400;
    apb_write_ok(CONTROL, 32'h0);
    wait_link_cycles(8);
    if (words_taken == taken) begin
      fail($sformatf("case %s: rx_ready still low 8 link cycles after CONTROL.ENABLE was cleared", name));
    end
    waiting_for = $sformatf("case %s: stream words to be dropped with CONTROL.ENABLE at 0", name);
    cycles = 2 * (send_end - send_next);
    while (send_next < send_end && cycles > 0) begin
      @(posedge link_clk);
      cycles--;
    end
    if (send_next < send_end) begin
      fail($sformatf("case %s: %0d stream words still waiting with CONTROL.ENABLE at 0 and both lanes held", name,
                     send_end - send_next));
    end

    // Lanes released, then a new frame
    set_ready(READY_ALWAYS, READY_ALWAYS);
    apb_write_ok(CONTROL, 32'h1);
    expect_frames(0, 0);
    send_frames(0, 0);
    wait_lanes_idle();
    for (int lane = 0; lane < 2; lane++) begin
      if (!lane_underrun_seen[lane]) begin
        fail($sformatf("case %s: lane %0d: the frame cut off by clearing ENABLE decoded in full", name, lane));
      end
    end
    check_link_reset_status();
  endtask

  task automatic run_disable_stalled();
    run_limit_ns = 60000.0;
    power_on(1'b1);

    // Rate buffers full
    disable_while_held("reset_traffic");

    // Start queues full
    disable_while_held("short_frames");
  endtask

  task automatic run_apb();
    logic [31:0] data;
    bit error;
    logic [11:0] unmapped [9] = '{12'h00C, 12'h01C, 12'h028, 12'h03C, 12'h07C, 12'h0C4, 12'h100, 12'h800, 12'hFFC};
    logic [31:0] patterns [4] = '{32'hFFFF_FFFF, 32'h0, 32'hA5A5_A5A5, 32'h5A5A_5A5A};

    run_limit_ns = 150000.0;
    power_on(1'b0);

    // A core without clock edges reads as in reset
    waiting_for = "APB accesses with core_clk stopped since power-on";
    apb_access(1'b0, SLICE_WIDTH, '0, data, error);
    if (!error) fail("APB read with core_clk never started ends without apb_slverr");
    apb_access(1'b1, RC_TARGET, 32'h155, data, error);
    if (!error) fail("APB write with core_clk never started ends without apb_slverr");
    core_running = 1'b1;
    #200.0;

    // Reset values
    waiting_for = "register reset values";
    apb_expect(RC_TARGET, 32'd192);
    check_register_values();

    // Unmapped addresses and ignored address bits
    foreach (unmapped[i]) apb_expect(unmapped[i], 32'h0);
    apb_expect(SLICE_WIDTH | 12'h3, 32'd1920);
    foreach (unmapped[i]) apb_write_ok(unmapped[i], 32'hFFFF_FFFF);
    apb_write_ok(FRAME_COUNT, 32'hFFFF_FFFF);
    apb_write_ok(STATUS, 32'hFFFF_FFFF);
    check_register_values();
    foreach (unmapped[i]) apb_expect(unmapped[i], 32'h0);

    // Every writable bit
    waiting_for = "register write patterns";
    foreach (patterns[p]) begin
      for (int r = 0; r < 38; r++) apb_write_ok(register_address(r), patterns[p] ^ (32'h1357_9BDF * r));
      for (int r = 0; r < 38; r++) apb_expect(register_address(r), (patterns[p] ^ (32'h1357_9BDF * r)) & register_mask(r));
    end
    apb_write_ok(CONTROL, 32'h0);
    apb_write_ok(RC_TARGET, 32'h0);
    apb_write_ok(RC_TARGET | 12'h2, 32'h3C3);
    apb_expect(RC_TARGET, 32'h3C3);

    // STATUS cleared while the core keeps setting it, FRAME_COUNT read while frames end
    set_ready(READY_ALWAYS, READY_TOGGLE);
    start_case("corrupt_code_error");
    waiting_for = "frames of corrupt_code_error under STATUS clears";
    while (lanes_pending() > 0) begin
      logic [31:0] count_before = frame_count_value();
      apb_write_ok(STATUS, STATUS_FLAGS);
      apb_read_ok(STATUS, data);
      if ((data & ~flags_of_frames(0, case_frames)) != 0) fail($sformatf("STATUS reads %h during clears", data));
      apb_read_ok(FRAME_COUNT, data);
      for (int half = 0; half < 2; half++) begin
        if (data[16 * half +: 16] < count_before[16 * half +: 16] || data[16 * half +: 16] > frame_count_value()[16 * half +: 16]) begin
          fail($sformatf("FRAME_COUNT reads %h while the lanes count %h", data, frame_count_value()));
        end
      end
    end
    apb_write_ok(STATUS, STATUS_FLAGS);
    apb_expect(STATUS, 32'h0);
    case_done_base = frames_done_both();
    case_sof_base = sofs_taken;
    expect_frames(0, case_frames - 1);
    send_frames(0, case_frames - 1);
    watch_frames(0, case_done_base, case_sof_base);
    apb_read_ok(STATUS, data);
    if (data != flags_of_frames(0, case_frames) || data == 0) fail($sformatf("STATUS reads %h after the second pass", data));
    for (int bit_index = 0; bit_index < 8; bit_index++) begin
      if (data[bit_index]) begin
        data[bit_index] = 1'b0;
        apb_write_ok(STATUS, 32'h1 << bit_index);
        apb_expect(STATUS, data);
      end
    end
    apb_expect(FRAME_COUNT, frame_count_value());

    // A write that times out with core_clk stopped takes effect once, before the next access
    waiting_for = "APB accesses with core_clk stopped";
    apb_write_ok(RC_TARGET, 32'h0C0);
    core_running = 1'b0;
    #20.0;
    timed_out_access(1'b1, RC_TARGET, 32'h155);
    timed_out_access(1'b0, RC_INIT, 32'h0);
    core_running = 1'b1;
    apb_expect(RC_TARGET, 32'h155);
    apb_write_ok(RC_TARGET, 32'h0AA);
    apb_expect(RC_TARGET, 32'h0AA);
    #1000.0;
    apb_expect(RC_TARGET, 32'h0AA);
    apb_expect(RC_INIT, 32'(settings_value(RC_INIT)));

    // APB reset alone in mid-access
    waiting_for = "APB reset in mid-access";
    fork
      apb_access(1'b1, RC_INIT, 32'h1357, data, error);
      begin
        wait_apb_cycles(2);
        #2.3 apb_rst_n = 1'b0;
      end
    join
    if (!error) fail("APB write cut by apb reset ends without apb_slverr");

    // An access offered during the reset must not complete
    #1.0;
    apb_sel = 1'b1;
    apb_enable = 1'b0;
    apb_write = 1'b0;
    apb_addr = RC_TARGET;
    @(posedge apb_clk);
    #1.0 apb_enable = 1'b1;
    wait_apb_cycles(3);
    #1.0;
    apb_sel = 1'b0;
    apb_enable = 1'b0;
    #3.1 apb_rst_n = 1'b1;
    apb_access(1'b0, RC_TARGET, '0, data, error, 1'b1);
    if (error || data !== 32'h0AA) fail($sformatf("first APB read after apb reset returns %h, error %b", data, error));
    apb_read_ok(RC_INIT, data);
    if (data !== 32'h1357 && data !== 32'(settings_value(RC_INIT))) fail($sformatf("RC_INIT reads %h after the cut write", data));
    apb_write_ok(RC_INIT, 32'h0246);
    apb_expect(RC_INIT, 32'h0246);
  endtask

  function automatic logic [11:0] register_address(input int r);
    if (r == 0) return CONTROL;
    if (r == 1) return SLICE_WIDTH;
    if (r == 2) return SLICE_HEIGHT;
    if (r == 3) return CHUNK_WORDS;
    if (r == 4) return RC_TARGET;
    if (r == 5) return RC_INIT;
    if (r < 21) return RC_THRESH + 12'(4 * (r - 6));
    if (r < 37) return QSCALE + 12'(4 * (r - 21));
    return QSHIFT;
  endfunction

  function automatic logic [31:0] register_mask(input int r);
    if (r == 0) return 32'h1;
    if (r <= 2) return 32'hFFF;
    if (r == 3) return 32'hFF;
    if (r == 4) return 32'h3FF;
    if (r < 21) return 32'hFFFF;
    if (r < 37) return 32'hFF;
    return 32'hFFFF_FFFF;
  endfunction

  function automatic logic [31:0] register_reset(input int r);
    if (r == 0) return 32'd0;
    if (r == 1) return 32'd1920;
    if (r == 2) return 32'd2160;
    if (r == 3) return 32'd16;
    if (r == 4) return 32'd192;
    if (r == 5) return 32'd4096;
    if (r < 21) return 32'(1024 * (r - 5));
    if (r < 37) return 32'(r - 20);
    return 32'd0;
  endfunction

  function automatic int settings_value(input logic [11:0] address);
    for (int i = 0; i < settings_writes; i++) begin
      if (settings_memory[1 + 2 * i][11:0] == address) return int'(settings_memory[2 + 2 * i]);
    end
    return -1;
  endfunction

  task automatic check_register_values();
    for (int r = 0; r < 38; r++) apb_expect(register_address(r), register_reset(r));
    apb_expect(STATUS, 32'h0);
    apb_expect(FRAME_COUNT, 32'h0);
  endtask

  task automatic timed_out_access(input bit write, input logic [11:0] address, input logic [31:0] data);
    logic [31:0] read_data;
    bit error;
    apb_access(write, address, data, read_data, error);
    if (!error) fail($sformatf("APB access to %h with core_clk stopped ends without apb_slverr", address));
    if (!write && read_data !== 32'h0) fail($sformatf("timed-out APB read of %h returns %h", address, read_data));
  endtask

  task automatic run_table();
    run_limit_ns = 20000.0;
    power_on(1'b1);
    fm_traffic = 1'b1;
    repeat (300) @(posedge fm_clk);

    // Reset alone in mid-traffic, a valid word in the first cycle after release
    #0.21 fm_rst_n = 1'b0;
    repeat (4) @(posedge fm_clk);
    #0.4 fm_rst_n = 1'b1;
    fm_in_valid = 1'b1;
    fm_force_valid = 6;
    repeat (300) @(posedge fm_clk);
    fm_traffic = 1'b0;
    repeat (4) @(posedge fm_clk);
  endtask

  task automatic run_workload();
    real rate = 0.0;
    int middle;

    run_limit_ns = 200000.0;
    power_on(1'b1);
    set_ready(READY_ALWAYS, READY_ALWAYS);
    fm_traffic = 1'b1;
    run_case("workload");
    fm_traffic = 1'b0;

    // Steady window, the middle frame from its second line on
    middle = case_frames / 2;
    for (int lane = 0; lane < 2; lane++) begin
      rate += real'(frame_pixels - frame_width - 1) / (frame_end_time[lane][middle] - line1_time[lane][middle]);
    end
    $display("FIGURE output_mpixels_per_s %0.1f", rate * 1000.0);
  endtask

  // WATCHDOG
  initial begin : watchdog
    forever begin
      #1000.0;
      if ($realtime > run_limit_ns) begin
        fail($sformatf("watchdog: run limit of %0.0f ns reached while waiting for %s", run_limit_ns, waiting_for));
      end
      if ($realtime - last_progress > 25000.0) begin
        fail($sformatf("watchdog: no pixel, stream word or APB access for 25 us while waiting for %s", waiting_for));
      end
      if ((lanes_pending() > 0 || send_next < send_end) && $realtime - last_stream_progress > 25000.0) begin
        fail($sformatf("watchdog: no pixel or stream word for 25 us while waiting for %s", waiting_for));
      end
    end
  end

  // MAIN SEQUENCE
  initial begin : main_sequence
    if (!$value$plusargs("test=%s", test_name)) test_name = "";
    case (test_name)
      "frames": run_frames();
      "ready": run_ready();
      "chunks": run_chunks();
      "sof": run_sof();
      "burst": run_burst();
      "corrupt": run_corrupt();
      "link_reset": run_link_reset();
      "core_reset": run_core_reset();
      "disable_stalled": run_disable_stalled();
      "apb": run_apb();
      "table": run_table();
      "workload": run_workload();
      default: fail($sformatf("unknown test '%s'", test_name));
    endcase
    if (lanes_pending() != 0) fail("frames still expected at the end of the run");
    $display("%0.3f ns: lane 0 took %0d pixels, lane 1 %0d, link took %0d words", $realtime, lane_pixels_taken[0],
             lane_pixels_taken[1], words_taken);
    if (!failed) $display("BENCH PASS");
    $finish;
  end

endmodule
