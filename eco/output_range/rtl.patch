--- a/rtl/engine.sv
+++ b/rtl/engine.sv
@@ -20,6 +20,8 @@
   input  logic [239:0] rc_thresh,
   input  logic [127:0] qscale,
   input  logic [31:0]  qshift,
+  input  logic [9:0]   range_low,
+  input  logic [9:0]   range_high,
 
   output logic         underrun,
   output logic         surplus,
@@ -276,6 +278,8 @@
   output_lane u_output_lane (
     .clk          (clk),
     .rst_n        (rst_n),
+    .range_low    (range_low),
+    .range_high   (range_high),
     .in_valid     (lane_valid),
     .in_ready     (lane_ready),
     .in_data      (lane_data),
--- a/rtl/fonyod_dsc.sv
+++ b/rtl/fonyod_dsc.sv
@@ -127,6 +127,8 @@
   logic [239:0] rc_thresh;
   logic [127:0] qscale;
   logic [31:0]  qshift;
+  logic [9:0]   range_low;
+  logic [9:0]   range_high;
   logic [1:0]   underrun;
   logic [1:0]   surplus;
   logic [1:0]   code_error;
@@ -151,6 +153,8 @@
     .rc_thresh     (rc_thresh),
     .qscale        (qscale),
     .qshift        (qshift),
+    .range_low     (range_low),
+    .range_high    (range_high),
     .underrun      (underrun[0]),
     .surplus       (surplus[0]),
     .code_error    (code_error[0]),
@@ -180,6 +184,8 @@
     .rc_thresh     (rc_thresh),
     .qscale        (qscale),
     .qshift        (qshift),
+    .range_low     (range_low),
+    .range_high    (range_high),
     .underrun      (underrun[1]),
     .surplus       (surplus[1]),
     .code_error    (code_error[1]),
@@ -242,7 +248,9 @@
     .rc_init           (rc_init),
     .rc_thresh         (rc_thresh),
     .qscale            (qscale),
-    .qshift            (qshift)
+    .qshift            (qshift),
+    .range_low         (range_low),
+    .range_high        (range_high)
   );
 
   // TABLE BUS
--- a/rtl/output_lane.sv
+++ b/rtl/output_lane.sv
@@ -1,8 +1,12 @@
-// Pixel lane output register with a skid entry, so that the panel's ready acts in the cycle it is sampled.
+// Pixel lane: a clamp stage, a skid entry, so that the panel's ready acts in the cycle it is sampled, and the output
+// register.
 module output_lane (
   input  logic        clk,
   input  logic        rst_n,
 
+  input  logic [9:0]  range_low,
+  input  logic [9:0]  range_high,
+
   input  logic        in_valid,
   output logic        in_ready,
   input  logic [29:0] in_data,
@@ -16,19 +20,91 @@
   output logic        frame_done
 );
 
-  // SKID ENTRY
-  // The upstream sees only the registered state of the skid entry, so pix_ready reaches no further than this module.
+  // Three stages: the clamp stage, the skid entry and the output register. The clamp stage gives the clamp a cycle of
+  // its own, from registers to the skid entry and the output register, so a pixel leaves the lane one cycle later than
+  // in release 1.1. The lane's ready comes from the clamp stage's and the skid entry's registered states, and pix_ready
+  // reaches no further than the skid entry and the output register, as before.
 
+  logic        stage_valid;
   logic        skid_valid;
+  logic        load;                        // the output register may load
+  logic        take_in;                     // the skid entry or the output register takes the clamp stage's pixel
+
+  assign load     = pix_ready || !pix_valid;
+  assign in_ready = !stage_valid || !skid_valid;
+  assign take_in  = stage_valid && !skid_valid;
+
+  // CLAMP STAGE
+
+  logic [29:0] stage_data;
+  logic [11:0] stage_line;
+  logic        stage_frame_end;
+  logic        accept;                      // the clamp stage takes a pixel from the output sequencer
+
+  assign accept = in_valid && in_ready;
+
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      stage_valid <= 1'b0;
+    end else if (in_ready) begin
+      stage_valid <= in_valid;
+    end
+  end
+
+  always_ff @(posedge clk) begin
+    if (accept) begin
+      stage_data      <= in_data;
+      stage_line      <= in_line;
+      stage_frame_end <= in_frame_end;
+    end
+  end
+
+  // FRAME RANGE
+  // The range is taken when the lane accepts the first pixel of a frame and held until it accepts the next frame's first
+  // pixel, so that a register write never splits a frame. The pixel in the clamp stage always belongs to the frame whose
+  // range is held.
+
+  logic       frame_start;                  // the next accepted pixel opens a frame
+  logic [9:0] frame_low;
+  logic [9:0] frame_high;
+
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      frame_start <= 1'b1;
+    end else if (accept) begin
+      frame_start <= in_frame_end;
+    end
+  end
+
+  always_ff @(posedge clk) begin
+    if (accept && frame_start) begin
+      frame_low  <= range_low;
+      frame_high <= range_high;
+    end
+  end
+
+  // CLAMP
+  // An inverted range (low above high) gives high for every component, the result of taking the maximum first.
+
+  logic [29:0] clamped_data;
+
+  always_comb begin
+    for (int c = 0; c < 3; c++) begin
+      if (stage_data[10 * c +: 10] > frame_high || frame_low > frame_high) begin
+        clamped_data[10 * c +: 10] = frame_high;
+      end else if (stage_data[10 * c +: 10] < frame_low) begin
+        clamped_data[10 * c +: 10] = frame_low;
+      end else begin
+        clamped_data[10 * c +: 10] = stage_data[10 * c +: 10];
+      end
+    end
+  end
+
+  // SKID ENTRY
+
   logic [29:0] skid_data;
   logic [11:0] skid_line;
   logic        skid_frame_end;
-  logic        take_in;
-  logic        load;
-
-  assign in_ready = !skid_valid;
-  assign take_in = in_valid && !skid_valid;
-  assign load = pix_ready || !pix_valid;
 
   always_ff @(posedge clk) begin
     if (!rst_n) begin
@@ -42,9 +118,9 @@
 
   always_ff @(posedge clk) begin
     if (take_in) begin
-      skid_data      <= in_data;
-      skid_line      <= in_line;
-      skid_frame_end <= in_frame_end;
+      skid_data      <= clamped_data;
+      skid_line      <= stage_line;
+      skid_frame_end <= stage_frame_end;
     end
   end
 
@@ -62,9 +138,9 @@
 
   always_ff @(posedge clk) begin
     if (load) begin
-      pix_data      <= skid_valid ? skid_data : in_data;
-      pix_line      <= skid_valid ? skid_line : in_line;
-      out_frame_end <= skid_valid ? skid_frame_end : in_frame_end;
+      pix_data      <= skid_valid ? skid_data : clamped_data;
+      pix_line      <= skid_valid ? skid_line : stage_line;
+      out_frame_end <= skid_valid ? skid_frame_end : stage_frame_end;
     end
   end
 
--- a/rtl/register_file.sv
+++ b/rtl/register_file.sv
@@ -23,7 +23,9 @@
   output logic [15:0]  rc_init,
   output logic [239:0] rc_thresh,
   output logic [127:0] qscale,
-  output logic [31:0]  qshift
+  output logic [31:0]  qshift,
+  output logic [9:0]   range_low,
+  output logic [9:0]   range_high
 );
 
   // WORD ADDRESSES
@@ -35,6 +37,7 @@
   localparam logic [9:0] CHUNK_WORDS_ADDRESS  = 10'h006;
   localparam logic [9:0] RC_TARGET_ADDRESS    = 10'h008;
   localparam logic [9:0] RC_INIT_ADDRESS      = 10'h009;
+  localparam logic [9:0] OUTPUT_RANGE_ADDRESS = 10'h00A;
   localparam logic [9:0] QSHIFT_ADDRESS       = 10'h030;
   localparam logic [5:0] RC_THRESH_PAGE       = 6'h01;   // 0x040 to 0x07C
   localparam logic [5:0] QSCALE_PAGE          = 6'h02;   // 0x080 to 0x0BC
@@ -48,6 +51,7 @@
   logic rc_target_write;
   logic rc_init_write;
   logic qshift_write;
+  logic output_range_write;
   logic settings_write;
   logic thresh_page_write;
   logic qscale_page_write;
@@ -60,6 +64,7 @@
   assign rc_target_write    = access_write & (access_address == RC_TARGET_ADDRESS);
   assign rc_init_write      = access_write & (access_address == RC_INIT_ADDRESS);
   assign qshift_write       = access_write & (access_address == QSHIFT_ADDRESS);
+  assign output_range_write = access_write & (access_address == OUTPUT_RANGE_ADDRESS);
   assign thresh_page_write  = access_write & (access_address[9:4] == RC_THRESH_PAGE);
   assign qscale_page_write  = access_write & (access_address[9:4] == QSCALE_PAGE);
 
@@ -112,6 +117,19 @@
     end
   end
 
+  // OUTPUT RANGE
+  // These flops are enabled on the core clock rather than placed behind the settings gate, because they were added as an
+  // engineering change on a routed clock tree.
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      range_low  <= 10'd0;
+      range_high <= 10'd1023;
+    end else if (output_range_write) begin
+      range_low  <= access_write_data[9:0];
+      range_high <= access_write_data[25:16];
+    end
+  end
+
   // RATE-CONTROL THRESHOLDS
   for (genvar i = 0; i < 15; i++) begin : g_thresh
     logic        entry_clk;
@@ -218,6 +236,7 @@
         CHUNK_WORDS_ADDRESS:  read_value = {24'd0, chunk_words};
         RC_TARGET_ADDRESS:    read_value = {22'd0, rc_target};
         RC_INIT_ADDRESS:      read_value = {16'd0, rc_init};
+        OUTPUT_RANGE_ADDRESS: read_value = {6'd0, range_high, 6'd0, range_low};
         QSHIFT_ADDRESS:       read_value = qshift;
         default:              read_value = '0;
       endcase
