// Entropy decoder of one component, from its landing register to the decoded level.
module entropy_component (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               test_enable,
  input  logic               clear,          // frame start
  input  logic               land,           // read_data is this component's word
  input  logic [127:0]       read_data,
  input  logic               request,        // one word requested in this cycle
  input  logic               first_step,     // step 0 of a block
  input  logic               consume,        // the step decodes this cycle
  output logic               window_ready,
  output logic               held_low,       // held below 256 bits
  output logic               drained,        // window short and nothing stored
  output logic [1:0]         mode,           // one cycle after the step
  output logic [5:0]         length,
  output logic               tail_nonzero,
  output logic               code_error,
  output logic signed [14:0] level           // two cycles after the step
);

  logic              landing_clk;
  logic [127:0]      landing;
  logic              landing_full;
  logic [1:0]        slot_write;
  logic [1:0]        slot_clk;
  logic [1:0][127:0] slot;
  logic [1:0]        slot_full;
  logic              write_slot;
  logic              read_slot;
  logic [1:0]        unit_index;
  logic              move;
  logic              unit_load;
  logic [127:0]      unit_source;
  logic [31:0]       unit;
  logic              unit_full;
  logic              fill;

  logic [94:0]       aligned;        // bit 94 is the next bit of the substream
  logic [6:0]        valid_bits;
  logic [8:0]        held_bits;      // without the step of the previous cycle
  logic [8:0]        held_now;
  logic              coded_block;

  logic [94:0]       placed;
  logic [94:0]       placed_mask;
  logic [94:0]       merged;
  logic [14:0]       code_bits;
  logic              coded;
  logic              take;
  logic [14:0]       select;
  logic [3:0]        k;
  logic              zero;
  logic [2:0]        early_length;
  logic [6:0]        valid_base;
  logic [94:0]       pre_shifted;
  logic [94:0]       shifted;

  logic [31:0]       window_q;
  logic              consumed_q;
  logic              first_q;
  logic              coded_q;
  logic [3:0]        k_q;
  logic              zero_q;
  logic [28:0]       field;
  logic [14:0]       code_aligned;
  logic [14:0]       value_plus_one;
  logic [14:0]       value_plus_one_q;
  logic              coded_qq;
  logic [13:0]       magnitude;
  logic [13:0]       negated;

  // LANDING REGISTER
  clock_gate u_landing_gate (
    .clk         (clk),
    .enable      (land),
    .test_enable (test_enable),
    .gated_clk   (landing_clk)
  );

  always_ff @(posedge landing_clk) begin
    landing <= read_data;
  end

  assign move = landing_full & ~slot_full[write_slot];

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      landing_full <= 1'b0;
    end else if (land) begin
      landing_full <= 1'b1;
    end else if (move) begin
      landing_full <= 1'b0;
    end
  end

  // FUNNEL
  for (genvar i = 0; i < 2; i++) begin : g_slot
    logic [127:0] word;

    assign slot_write[i] = move & (write_slot == i);

    clock_gate u_slot_gate (
      .clk         (clk),
      .enable      (slot_write[i]),
      .test_enable (test_enable),
      .gated_clk   (slot_clk[i])
    );

    always_ff @(posedge slot_clk[i]) begin
      word <= landing;
    end

    assign slot[i] = word;

    // A word that gives up its last unit as it moves in leaves the slot empty, so the clear wins.
    always_ff @(posedge clk) begin
      if (!rst_n || clear) begin
        slot_full[i] <= 1'b0;
      end else if (unit_load && unit_index == 2'd3 && read_slot == i) begin
        slot_full[i] <= 1'b0;
      end else if (slot_write[i]) begin
        slot_full[i] <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      write_slot <= 1'b0;
      read_slot <= 1'b0;
      unit_index <= 2'd0;
    end else begin
      if (move) begin
        write_slot <= ~write_slot;
      end
      if (unit_load) begin
        unit_index <= unit_index + 2'd1;
      end
      if (unit_load && unit_index == 2'd3) begin
        read_slot <= ~read_slot;
      end
    end
  end

  // REFILL UNIT
  // The next 32 bits wait in their own register, so the refill select in the loop starts at a flop. With both slots empty
  // the unit comes straight from the landing register, whose word moves into the read slot in the same cycle.
  assign fill = ~valid_bits[6] & unit_full;
  assign unit_source = slot_full[read_slot] ? slot[read_slot] : landing;
  assign unit_load = (slot_full[read_slot] | landing_full) & (fill | ~unit_full);

  always_ff @(posedge clk) begin
    if (unit_load) begin
      unit <= unit_source[127 - 32 * unit_index -: 32];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      unit_full <= 1'b0;
    end else if (unit_load) begin
      unit_full <= 1'b1;
    end else if (fill) begin
      unit_full <= 1'b0;
    end
  end

  // REFILL
  // The unit is placed below the valid bits by the registered count, so this select runs beside the detector. Bits below
  // the valid ones may hold stale data, which never reaches the window because every refill overwrites its 32 bits.
  assign placed = {unit & {32{fill}}, 63'd0} >> valid_bits;
  assign placed_mask = {{32{fill}}, 63'd0} >> valid_bits;
  assign merged = (aligned & ~placed_mask) | placed;

  // DETECTOR
  assign code_bits = first_step ? aligned[91:77] : aligned[94:80];
  assign coded = first_step ? aligned[92] : coded_block;
  assign take = consume & coded;

  leading_one u_leading_one (
    .code   (code_bits),
    .select (select),
    .k      (k),
    .zero   (zero)
  );

  // SHIFT BY THE STEP LENGTH
  // The header and the marker bit shift first, since they are known early. The one-hot select of the detector drives the
  // last stage (2k), which is the latest signal of the loop.
  always_comb begin
    case ({consume, first_step, coded})
      3'b101: early_length = 3'd1;
      3'b110: early_length = 3'd3;
      3'b111: early_length = 3'd4;
      default: early_length = 3'd0;
    endcase
  end

  assign pre_shifted = merged << early_length;

  always_comb begin
    shifted = pre_shifted & {95{select[0] | ~take}};
    for (int i = 1; i < 15; i++) begin
      shifted = shifted | ((pre_shifted << (2 * i)) & {95{select[i] & take}});
    end
  end

  // WINDOW AND COUNTS
  assign valid_base = valid_bits + (fill ? 7'd32 : 7'd0) - {4'd0, early_length};

  always_ff @(posedge clk) begin
    aligned <= shifted;
  end

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      valid_bits <= 7'd0;
    end else begin
      valid_bits <= valid_base - (take ? {2'd0, k, 1'b0} : 7'd0);
    end
  end

  always_ff @(posedge clk) begin
    if (consume && first_step) begin
      coded_block <= aligned[92];
    end
  end

  assign window_ready = valid_bits[6] | valid_bits[5];
  assign drained = ~window_ready & ~unit_full & ~landing_full & ~slot_full[0] & ~slot_full[1];

  // HELD BITS
  // The count takes the step length a cycle late, from the registered window, to keep the subtraction out of the loop.
  assign held_now = held_bits - (consumed_q ? {3'd0, length} : 9'd0);
  assign held_low = ~held_now[8];

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      held_bits <= 9'd0;
    end else begin
      held_bits <= held_now + (request ? 9'd128 : 9'd0);
    end
  end

  // STEP RESULT
  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      consumed_q <= 1'b0;
    end else begin
      consumed_q <= consume;
    end
  end

  always_ff @(posedge clk) begin
    window_q <= aligned[94:63];
    first_q <= first_step;
    coded_q <= coded;
    k_q <= k;
    zero_q <= zero;
  end

  assign length = (first_q ? 6'd3 : 6'd0) + (coded_q ? {1'b0, k_q, 1'b1} : 6'd0);
  assign mode = window_q[31:30];
  assign tail_nonzero = |(window_q & (32'hFFFF_FFFF >> length));
  assign code_error = coded_q & zero_q;

  // VALUE EXTRACTION
  assign field = first_q ? window_q[28:0] : window_q[31:3];
  assign code_aligned = 15'(field >> (5'd28 - {k_q, 1'b0}));
  assign value_plus_one = code_aligned | (15'd1 << k_q);

  always_ff @(posedge clk) begin
    value_plus_one_q <= value_plus_one;
    coded_qq <= coded_q;
  end

  // An odd value plus one is a negative level. Negation is written as a prefix OR to keep it shallow.
  assign magnitude = value_plus_one_q[14:1];

  for (genvar i = 0; i < 14; i++) begin : g_negate
    if (i == 0) begin : g_low
      assign negated[i] = magnitude[i];
    end else begin : g_high
      assign negated[i] = magnitude[i] ^ (|magnitude[i-1:0]);
    end
  end

  always_comb begin
    if (!coded_qq) begin
      level = 15'sd0;
    end else if (value_plus_one_q[0]) begin
      level = $signed({|magnitude, negated});
    end else begin
      level = $signed({1'b0, magnitude});
    end
  end

endmodule
