diff -ruN a/tb/fonyod_dsc_tb.sv b/tb/fonyod_dsc_tb.sv
--- a/tb/fonyod_dsc_tb.sv	2026-12-23 01:43:13.080993401 +0000
+++ b/tb/fonyod_dsc_tb.sv	2026-12-23 01:43:16.674984331 +0000
@@ -16,11 +16,13 @@
   localparam logic [11:0] CHUNK_WORDS = 12'h018;
   localparam logic [11:0] RC_TARGET = 12'h020;
   localparam logic [11:0] RC_INIT = 12'h024;
+  localparam logic [11:0] OUTPUT_RANGE = 12'h028;
   localparam logic [11:0] RC_THRESH = 12'h040;
   localparam logic [11:0] QSCALE = 12'h080;
   localparam logic [11:0] QSHIFT = 12'h0C0;
 
   localparam logic [31:0] STATUS_FLAGS = 32'h77;
+  localparam logic [31:0] RANGE_RESET = 32'h03FF_0000;
   localparam logic [31:0] UNDERRUN_FLAGS = 32'h11;
   localparam int PRE_RESET = 1 << 20;
   localparam int FRAME_FIELD = PRE_RESET - 1;
@@ -368,6 +370,7 @@
   bit          lane_offer_pending [2] = '{1'b0, 1'b0};
   logic [42:0] lane_offer [2];
   int          lane_reset_edges [2] = '{0, 0};
+  int          lane_stop [2] = '{-1, -1};         // pixel count at which ready stays low
   logic [29:0] observed [2][FRAME_DEPTH];
   realtime     line0_first_time [2][TIMED_FRAMES];
   realtime     line0_last_time [2][TIMED_FRAMES];
@@ -590,7 +593,7 @@
 
       if (lane_valid[lane] === 1'b1 && lane_ready[lane]) take_pixel(lane);
       if (lane_reset_edges[lane] == 1) cut_lane(lane);
-      lane_ready[lane] <= next_ready(lane);
+      lane_ready[lane] <= next_ready(lane) && lane_pixels_taken[lane] != lane_stop[lane];
     end
   end
 
@@ -1170,7 +1173,7 @@
   task automatic run_apb();
     logic [31:0] data;
     bit error;
-    logic [11:0] unmapped [9] = '{12'h00C, 12'h01C, 12'h028, 12'h03C, 12'h07C, 12'h0C4, 12'h100, 12'h800, 12'hFFC};
+    logic [11:0] unmapped [9] = '{12'h00C, 12'h01C, 12'h02C, 12'h03C, 12'h07C, 12'h0C4, 12'h100, 12'h800, 12'hFFC};
     logic [31:0] patterns [4] = '{32'hFFFF_FFFF, 32'h0, 32'hA5A5_A5A5, 32'h5A5A_5A5A};
 
     run_limit_ns = 150000.0;
@@ -1202,10 +1205,11 @@
     // Every writable bit
     waiting_for = "register write patterns";
     foreach (patterns[p]) begin
-      for (int r = 0; r < 38; r++) apb_write_ok(register_address(r), patterns[p] ^ (32'h1357_9BDF * r));
-      for (int r = 0; r < 38; r++) apb_expect(register_address(r), (patterns[p] ^ (32'h1357_9BDF * r)) & register_mask(r));
+      for (int r = 0; r < 39; r++) apb_write_ok(register_address(r), patterns[p] ^ (32'h1357_9BDF * r));
+      for (int r = 0; r < 39; r++) apb_expect(register_address(r), (patterns[p] ^ (32'h1357_9BDF * r)) & register_mask(r));
     end
     apb_write_ok(CONTROL, 32'h0);
+    apb_write_ok(OUTPUT_RANGE, RANGE_RESET);
     apb_write_ok(RC_TARGET, 32'h0);
     apb_write_ok(RC_TARGET | 12'h2, 32'h3C3);
     apb_expect(RC_TARGET, 32'h3C3);
@@ -1300,7 +1304,8 @@
     if (r == 5) return RC_INIT;
     if (r < 21) return RC_THRESH + 12'(4 * (r - 6));
     if (r < 37) return QSCALE + 12'(4 * (r - 21));
-    return QSHIFT;
+    if (r == 37) return QSHIFT;
+    return OUTPUT_RANGE;
   endfunction
 
   function automatic logic [31:0] register_mask(input int r);
@@ -1310,7 +1315,8 @@
     if (r == 4) return 32'h3FF;
     if (r < 21) return 32'hFFFF;
     if (r < 37) return 32'hFF;
-    return 32'hFFFF_FFFF;
+    if (r == 37) return 32'hFFFF_FFFF;
+    return 32'h03FF_03FF;
   endfunction
 
   function automatic logic [31:0] register_reset(input int r);
@@ -1322,7 +1328,8 @@
     if (r == 5) return 32'd4096;
     if (r < 21) return 32'(1024 * (r - 5));
     if (r < 37) return 32'(r - 20);
-    return 32'd0;
+    if (r == 37) return 32'd0;
+    return RANGE_RESET;
   endfunction
 
   function automatic int settings_value(input logic [11:0] address);
@@ -1333,7 +1340,7 @@
   endfunction
 
   task automatic check_register_values();
-    for (int r = 0; r < 38; r++) apb_expect(register_address(r), register_reset(r));
+    for (int r = 0; r < 39; r++) apb_expect(register_address(r), register_reset(r));
     apb_expect(STATUS, 32'h0);
     apb_expect(FRAME_COUNT, 32'h0);
   endtask
@@ -1382,6 +1389,103 @@
     $display("FIGURE output_mpixels_per_s %0.1f", rate * 1000.0);
   endtask
 
+  // OUTPUT RANGE
+  logic [31:0] ranges_memory [FRAMES_DEPTH];
+
+  function automatic logic [31:0] frame_range(input int lane, input int frame);
+    return ranges_memory[1 + 2 * frame + lane];
+  endfunction
+
+  task automatic run_range();
+    logic [31:0] data;
+    bit error;
+    bit first_error;
+    int tries = 0;
+    int taken;
+    int after_reset;
+
+    run_limit_ns = 40000.0;
+    power_on(1'b1);
+    load_case("release_1_2/output_range");
+    ranges_memory[0] = '0;
+    $readmemh("tests/cases/release_1_2/output_range/ranges.hex", ranges_memory);
+    if (int'(ranges_memory[0]) != case_frames) fail("case release_1_2/output_range: ranges.hex does not cover every frame");
+
+    // Reset range, narrow range, LOW above HIGH
+    apb_expect(OUTPUT_RANGE, RANGE_RESET);
+    program_settings();
+    send_held_frames(0, 1);
+    apb_write_ok(OUTPUT_RANGE, frame_range(0, 2));
+    apb_expect(OUTPUT_RANGE, frame_range(0, 2));
+    send_held_frames(2, 3);
+    apb_write_ok(OUTPUT_RANGE, frame_range(0, 4) | 32'hFC00_FC00);
+    apb_expect(OUTPUT_RANGE, frame_range(0, 4));
+    send_held_frames(4, 5);
+
+    // Write in mid-frame, with lane 1 held halfway through frame 6 and lane 0 halfway through frame 7. Each lane keeps
+    // the old range to the end of the frame it is in, so the write reaches lane 1 from frame 7 and lane 0 from frame 8.
+    lane_stop[0] = lane_pixels_taken[0] + frame_pixels + frame_pixels / 2;
+    lane_stop[1] = lane_pixels_taken[1] + frame_pixels / 2;
+    set_ready(READY_ALWAYS, READY_RANDOM);
+    case_first = 6;
+    case_last = 8;
+    case_done_base = frames_done_both();
+    case_sof_base = sofs_taken;
+    expect_frames(6, 8);
+    send_frames(6, 8);
+    waiting_for = "lane 0 to stop in frame 7 and lane 1 in frame 6";
+    while (lane_pixels_taken[0] < lane_stop[0] || lane_pixels_taken[1] < lane_stop[1]) #1.0;
+
+    // Lane registers filled behind the held ports
+    wait_core_cycles(20);
+    apb_write_ok(OUTPUT_RANGE, frame_range(1, 7));
+    lane_stop[0] = -1;
+    lane_stop[1] = -1;
+    set_ready(READY_TOGGLE, READY_ALWAYS);
+    watch_frames(6, case_done_base, case_sof_base);
+    check_final_status('0, '0);
+
+    // Core reset alone halfway through frame 10, with both lanes held and the range set
+    set_ready(READY_BURSTS, READY_RANDOM);
+    taken = lane_pixels_taken[0];
+    expect_frames(9, 11);
+    send_frames(9, 11);
+    waiting_for = "lane 0 to reach the middle of frame 10";
+    while (lane_pixels_taken[0] < taken + frame_pixels + frame_pixels / 2) #1.0;
+    set_ready(READY_LOW, READY_LOW);
+    wait_core_cycles(64);
+    just_before_core_edge(0.004);
+    core_rst_n = 1'b0;
+    set_ready(READY_ALWAYS, READY_ALWAYS);
+    wait_apb_cycles(3);
+    apb_access(1'b1, OUTPUT_RANGE, frame_range(0, 14), data, error);
+    if (!error) fail("APB write of OUTPUT_RANGE during core reset ends without apb_slverr");
+
+    // Release, with a write of OUTPUT_RANGE in the first APB cycle after it. The bus side may still see the core in
+    // reset, so the write either fails and leaves the reset range or succeeds, and the frames after it are chosen to
+    // match.
+    #3.7;
+    if (!rx_valid) send_next = frame_first_word(12);
+    send_end = send_next + 24;
+    core_rst_n = 1'b1;
+    offer_next_word();
+    apb_access(1'b1, OUTPUT_RANGE, frame_range(0, 14), data, first_error, 1'b1);
+    do begin
+      apb_access(1'b0, OUTPUT_RANGE, '0, data, error);
+      tries++;
+      if (tries > 20) fail("APB accesses still end with apb_slverr 20 accesses after the core reset");
+    end while (error);
+    after_reset = first_error ? 12 : 14;
+    $display("%0.3f ns: OUTPUT_RANGE write in the first APB cycle after the core reset %s", $realtime,
+             first_error ? "ends with apb_slverr" : "succeeds");
+    if (data !== frame_range(0, after_reset)) begin
+      fail($sformatf("OUTPUT_RANGE reads %h after the core reset, expected %h", data, frame_range(0, after_reset)));
+    end
+    wait_sent();
+    program_settings();
+    send_held_frames(after_reset, after_reset + 1);
+  endtask
+
   // WATCHDOG
   initial begin : watchdog
     forever begin
@@ -1413,6 +1517,7 @@
       "apb": run_apb();
       "table": run_table();
       "workload": run_workload();
+      "range": run_range();
       default: fail($sformatf("unknown test '%s'", test_name));
     endcase
     if (lanes_pending() != 0) fail("frames still expected at the end of the run");
--- a/design.json	2026-12-23 01:43:13.081980369 +0000
+++ b/design.json	2026-12-23 01:43:13.096457841 +0000
@@ -94,7 +94,8 @@
       "+test=core_reset",
       "+test=apb",
       "+test=table",
-      "+test=workload"
+      "+test=workload",
+      "+test=range"
     ]
   },
   "spec": "doc/specification.rst",
