// APB3 slave on apb_clk that hands each access to the register file on core_clk by a four-phase handshake.
module apb_bridge (
  input  logic        apb_clk,
  input  logic        apb_rst_n,
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        test_enable,

  input  logic [11:0] apb_addr,
  input  logic        apb_sel,
  input  logic        apb_enable,
  input  logic        apb_write,
  input  logic [31:0] apb_wdata,
  output logic [31:0] apb_rdata,
  output logic        apb_ready,
  output logic        apb_slverr,

  output logic        access_write,
  output logic        access_read,
  output logic [9:0]  access_address,
  output logic [31:0] access_write_data,
  input  logic [31:0] access_read_data
);

  // BUS INPUT REGISTERS
  logic        bus_select;
  logic        bus_enable;
  logic        bus_write;
  logic [9:0]  bus_address;                 // word address
  logic [31:0] bus_write_data;

  always_ff @(posedge apb_clk) begin
    bus_select     <= apb_sel;
    bus_enable     <= apb_enable;
    bus_write      <= apb_write;
    bus_address    <= apb_addr[11:2];
    bus_write_data <= apb_wdata;
  end

  // CORE STATE SEEN FROM THE BUS
  logic request;
  logic acknowledge;
  logic core_ready;
  logic acknowledge_seen;

  bit_sync u_core_ready_sync (
    .clk      (apb_clk),
    .async_in (core_rst_n),
    .sync_out (core_ready)
  );

  bit_sync u_acknowledge_sync (
    .clk      (apb_clk),
    .async_in (acknowledge),
    .sync_out (acknowledge_seen)
  );

  // ACCESS SEQUENCE
  logic       access_active;
  logic       response_tail;                // apb_ready of the previous cycle
  logic       launched;
  logic [3:0] elapsed;                      // access cycles already spent
  logic       access_start;
  logic       in_flight;
  logic       handshake_idle;
  logic       timeout;
  logic       done_ok;
  logic       done_error;
  logic       finish;
  logic       launch;

  // The bus registers lag the pins, so a transfer's last access cycle is still seen for two cycles after apb_ready is set,
  // and those cycles are ignored. Any other access cycle seen while idle starts a transfer, because the setup cycle of an
  // access made right after a bus reset can fall inside the release of the reset synchronizer.
  assign access_start   = bus_select & ~access_active & ~apb_ready & ~response_tail;
  assign in_flight      = access_start | access_active;
  assign handshake_idle = ~request & ~acknowledge_seen;
  assign timeout        = access_active & (elapsed == 4'd15);
  assign done_ok        = access_active & launched & acknowledge_seen & core_ready;
  assign done_error     = in_flight & ~done_ok & (~core_ready | timeout);
  assign finish         = done_ok | done_error;
  assign launch         = in_flight & ~(access_active & launched) & core_ready & handshake_idle & ~timeout;

  always_ff @(posedge apb_clk) begin
    if (!apb_rst_n) begin
      access_active <= 1'b0;
      launched      <= 1'b0;
      elapsed       <= '0;
    end else begin
      if (finish) begin
        access_active <= 1'b0;
      end else if (access_start) begin
        access_active <= 1'b1;
      end

      if (launch) begin
        launched <= 1'b1;
      end else if (finish || access_start) begin
        launched <= 1'b0;
      end

      if (access_start) begin
        elapsed <= bus_enable ? 4'd2 : 4'd1;
      end else if (access_active) begin
        elapsed <= elapsed + 4'd1;
      end
    end
  end

  // REQUEST AND HELD ACCESS
  logic [9:0]  request_address;
  logic [31:0] request_data;
  logic        request_write;

  // A timed-out request stays up until the core answers it, so that the core never sees the held access change under it.
  // It is dropped only when the core is seen in reset.
  always_ff @(posedge apb_clk) begin
    if (!apb_rst_n) begin
      request <= 1'b0;
    end else if (!core_ready) begin
      request <= 1'b0;
    end else if (launch) begin
      request <= 1'b1;
    end else if (acknowledge_seen) begin
      request <= 1'b0;
    end
  end

  always_ff @(posedge apb_clk) begin
    if (launch) begin
      request_address <= bus_address;
      request_data    <= bus_write_data;
      request_write   <= bus_write;
    end
  end

  // BUS RESPONSE
  always_ff @(posedge apb_clk) begin
    if (!apb_rst_n) begin
      apb_ready     <= 1'b0;
      apb_slverr    <= 1'b0;
      response_tail <= 1'b0;
    end else begin
      apb_ready     <= finish;
      apb_slverr    <= done_error;
      response_tail <= apb_ready;
    end
  end

  always_ff @(posedge apb_clk) begin
    if (done_ok && !request_write) begin
      apb_rdata <= access_read_data;
    end else begin
      apb_rdata <= '0;
    end
  end

  // CORE SIDE
  logic request_seen;
  logic access_capture;
  logic access_pending;
  logic core_write;

  bit_sync u_request_sync (
    .clk      (core_clk),
    .async_in (request),
    .sync_out (request_seen)
  );

  assign access_capture = request_seen & ~acknowledge & ~access_pending;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      access_pending <= 1'b0;
      acknowledge    <= 1'b0;
    end else begin
      access_pending <= access_capture;
      if (access_pending) begin
        acknowledge <= 1'b1;
      end else if (!request_seen) begin
        acknowledge <= 1'b0;
      end
    end
  end

  logic capture_clk;

  clock_gate u_capture_gate (
    .clk         (core_clk),
    .enable      (access_capture),
    .test_enable (test_enable),
    .gated_clk   (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    access_address    <= request_address;
    access_write_data <= request_data;
    core_write        <= request_write;
  end

  assign access_write = access_pending & core_write;
  assign access_read  = access_pending & ~core_write;

endmodule
