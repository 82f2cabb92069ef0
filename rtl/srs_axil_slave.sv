// ============================================================================
// srs_axil_slave.sv    AXI4-Lite slave and request toggle
// ============================================================================

module srs_axil_slave (
  input  logic        clk,
  input  logic        rst,
  input  logic        port_open,

  // core domain state
  input  logic        core_open,

  // AXI4-Lite
  input  logic [11:0] s_axil_awaddr,
  input  logic        s_axil_awvalid,
  output logic        s_axil_awready,
  input  logic [31:0] s_axil_wdata,
  input  logic        s_axil_wvalid,
  output logic        s_axil_wready,
  output logic [1:0]  s_axil_bresp,
  output logic        s_axil_bvalid,
  input  logic        s_axil_bready,
  input  logic [11:0] s_axil_araddr,
  input  logic        s_axil_arvalid,
  output logic        s_axil_arready,
  output logic [31:0] s_axil_rdata,
  output logic [1:0]  s_axil_rresp,
  output logic        s_axil_rvalid,
  input  logic        s_axil_rready,

  // request to the core domain
  output logic        req_toggle,
  output logic        req_write,
  output logic [9:0]  req_address,
  output logic [31:0] req_wdata,

  // response from the core domain
  input  logic        ack_toggle,
  input  logic [31:0] ack_rdata
);

  // --------------------------------------------------------------------------
  // Core domain, seen on this clock
  // --------------------------------------------------------------------------
  logic core_open_seen;
  logic ack_seen;

  always_ff @(posedge clk) begin
    core_open_seen <= core_open;
    ack_seen       <= ack_toggle;
  end

  // --------------------------------------------------------------------------
  // Handshakes
  // --------------------------------------------------------------------------
  logic write_ready;
  logic read_ready;
  logic busy;
  logic bvalid_q;
  logic rvalid_q;
  logic accept_open;
  logic idle;
  logic write_accept;
  logic read_accept;
  logic answer;

  assign accept_open    = port_open && core_open_seen;
  assign s_axil_awready = write_ready && accept_open;
  assign s_axil_wready  = write_ready && accept_open;
  assign s_axil_arready = read_ready && accept_open;
  assign s_axil_bvalid  = bvalid_q && port_open;
  assign s_axil_rvalid  = rvalid_q && port_open;

  assign idle         = !write_ready && !read_ready && !busy && !bvalid_q && !rvalid_q;
  assign write_accept = s_axil_awvalid && s_axil_awready && s_axil_wvalid && s_axil_wready;
  assign read_accept  = s_axil_arvalid && s_axil_arready;
  assign answer       = busy && (!core_open || (ack_seen == req_toggle));

  always_ff @(posedge clk) begin
    if (rst) begin
      write_ready <= 1'b0;
      read_ready  <= 1'b0;
    end else begin
      write_ready <= idle && core_open_seen && s_axil_awvalid && s_axil_wvalid;
      read_ready  <= idle && core_open_seen && !(s_axil_awvalid && s_axil_wvalid) &&
                     s_axil_arvalid;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      busy <= 1'b0;
    end else if (write_accept || read_accept) begin
      busy <= 1'b1;
    end else if (answer) begin
      busy <= 1'b0;
    end
  end

  // --------------------------------------------------------------------------
  // Request
  // --------------------------------------------------------------------------
  // While the core domain is closed its toggle returns to the reset value,
  // so this side follows it and never leaves a request pending across it.
  always_ff @(posedge clk) begin
    if (rst) begin
      req_toggle <= 1'b0;
    end else if (!core_open_seen) begin
      req_toggle <= ack_seen;
    end else if (write_accept || read_accept) begin
      req_toggle <= !req_toggle;
    end
  end

  always_ff @(posedge clk) begin
    if (write_accept) begin
      req_write   <= 1'b1;
      req_address <= s_axil_awaddr[11:2];
      req_wdata   <= s_axil_wdata;
    end else if (read_accept) begin
      req_write   <= 1'b0;
      req_address <= s_axil_araddr[11:2];
    end
  end

  // --------------------------------------------------------------------------
  // Response
  // --------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (rst) begin
      bvalid_q <= 1'b0;
      rvalid_q <= 1'b0;
    end else begin
      if (answer && req_write) begin
        bvalid_q <= 1'b1;
      end else if (s_axil_bvalid && s_axil_bready) begin
        bvalid_q <= 1'b0;
      end
      if (answer && !req_write) begin
        rvalid_q <= 1'b1;
      end else if (s_axil_rvalid && s_axil_rready) begin
        rvalid_q <= 1'b0;
      end
    end
  end

  // SLVERR is 2 and OKAY 0
  logic slave_error;

  assign s_axil_bresp = {slave_error, 1'b0};
  assign s_axil_rresp = {slave_error, 1'b0};

  // The core gate is read without the extra register here, so that an
  // answer given after the gate has closed is always SLVERR.
  always_ff @(posedge clk) begin
    if (rst) begin
      slave_error <= 1'b0;
    end else if (answer) begin
      slave_error <= !core_open;
    end
  end

  always_ff @(posedge clk) begin
    if (answer) begin
      s_axil_rdata <= core_open ? ack_rdata : '0;
    end
  end

endmodule
