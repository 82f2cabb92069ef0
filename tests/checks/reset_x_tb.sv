// ============================================================================
// reset_x_tb.sv    control outputs defined after the minimum reset
// ============================================================================

// Both resets are held for their minimum lengths (the Edinal-SRS
// Specification, section 4.2) with every input at a defined value. From the
// first cycle after a domain's port gates open, none of its control outputs
// may be X or Z. The gates open six edges after the first edge that samples
// the pin high: two synchronizer stages, three fan-out stages and the gate.
// The bench runs on the RTL and on the netlists alike.

module tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int CHAINS      = 12;
  localparam int CORE_LOW    = 8;
  localparam int AXIL_LOW    = 4;
  localparam int OPEN_EDGES  = 6;
  localparam int RUN_CYCLES  = 400;

  logic clk        = 1'b0;
  logic axil_clk   = 1'b0;
  logic rst_n      = 1'b0;
  logic axil_rst_n = 1'b0;

  // axil_clk rises on every other rising edge of clk
  always #0.5 clk = ~clk;
  always @(posedge clk) axil_clk <= ~axil_clk;

  // --------------------------------------------------------------------------
  // Design
  // --------------------------------------------------------------------------
  logic [3:0]          bin_tready;
  logic                qry_tready;
  logic [191:0]        chn_tdata;
  logic [16:0]         chn_tuser;
  logic                chn_tlast;
  logic                chn_tvalid;
  logic                awready;
  logic                wready;
  logic [1:0]          bresp;
  logic                bvalid;
  logic                arready;
  logic [31:0]         rdata;
  logic [1:0]          rresp;
  logic                rvalid;
  logic [CHAINS-1:0]   scan_out;

  edinal_srs dut (
    .clk            (clk),
    .axil_clk       (axil_clk),
    .rst_n          (rst_n),
    .axil_rst_n     (axil_rst_n),
    .s_bin0_tdata   ('0),
    .s_bin0_tuser   ('0),
    .s_bin0_tlast   (1'b0),
    .s_bin0_tvalid  (1'b0),
    .s_bin0_tready  (bin_tready[0]),
    .s_bin1_tdata   ('0),
    .s_bin1_tuser   ('0),
    .s_bin1_tlast   (1'b0),
    .s_bin1_tvalid  (1'b0),
    .s_bin1_tready  (bin_tready[1]),
    .s_bin2_tdata   ('0),
    .s_bin2_tuser   ('0),
    .s_bin2_tlast   (1'b0),
    .s_bin2_tvalid  (1'b0),
    .s_bin2_tready  (bin_tready[2]),
    .s_bin3_tdata   ('0),
    .s_bin3_tuser   ('0),
    .s_bin3_tlast   (1'b0),
    .s_bin3_tvalid  (1'b0),
    .s_bin3_tready  (bin_tready[3]),
    .s_qry_tdata    ('0),
    .s_qry_tvalid   (1'b0),
    .s_qry_tready   (qry_tready),
    .m_chn_tdata    (chn_tdata),
    .m_chn_tuser    (chn_tuser),
    .m_chn_tlast    (chn_tlast),
    .m_chn_tvalid   (chn_tvalid),
    .m_chn_tready   (1'b1),
    .s_axil_awaddr  ('0),
    .s_axil_awprot  ('0),
    .s_axil_awvalid (1'b0),
    .s_axil_awready (awready),
    .s_axil_wdata   ('0),
    .s_axil_wstrb   ('0),
    .s_axil_wvalid  (1'b0),
    .s_axil_wready  (wready),
    .s_axil_bresp   (bresp),
    .s_axil_bvalid  (bvalid),
    .s_axil_bready  (1'b1),
    .s_axil_araddr  ('0),
    .s_axil_arprot  ('0),
    .s_axil_arvalid (1'b0),
    .s_axil_arready (arready),
    .s_axil_rdata   (rdata),
    .s_axil_rresp   (rresp),
    .s_axil_rvalid  (rvalid),
    .s_axil_rready  (1'b1),
    .scan_en        (1'b0),
    .scan_in        ('0),
    .scan_out       (scan_out)
  );

  // --------------------------------------------------------------------------
  // Control outputs by domain
  // --------------------------------------------------------------------------
  logic [8+CHAINS-1:0] core_control;
  logic [7:0]          axil_control;

  assign core_control = {bin_tready, qry_tready, chn_tlast, chn_tvalid,
                         1'b0, scan_out};
  assign axil_control = {awready, wready, bresp, bvalid, arready, rresp,
                         rvalid};

  // --------------------------------------------------------------------------
  // Resets
  // --------------------------------------------------------------------------
  // Released at a falling edge of clk, after exactly the minimum number of
  // rising edges of each clock with the pin low.
  int core_edges = 0;
  int axil_edges = 0;
  bit core_check = 1'b0;
  bit axil_check = 1'b0;
  int faults     = 0;

  always @(posedge clk) begin
    core_edges <= core_edges + 1;
  end

  always @(posedge axil_clk) begin
    axil_edges <= axil_edges + 1;
  end

  initial begin
    wait (core_edges == CORE_LOW && axil_edges == AXIL_LOW);
    @(negedge clk);
    rst_n      = 1'b1;
    axil_rst_n = 1'b1;
  end

  // Edges with the pin high, counted from the first
  int core_high = 0;
  int axil_high = 0;

  always @(posedge clk) begin
    if (rst_n) begin
      core_high <= core_high + 1;
    end
  end

  always @(posedge axil_clk) begin
    if (axil_rst_n) begin
      axil_high <= axil_high + 1;
    end
  end

  // --------------------------------------------------------------------------
  // Checks in the middle of each clk cycle
  // --------------------------------------------------------------------------
  always @(negedge clk) begin
    if (core_high >= OPEN_EDGES && $isunknown(core_control)) begin
      faults++;
      if (faults <= 10) begin
        $display("FAULT %0t core outputs undefined: bin_tready %b qry_tready %b tlast %b tvalid %b scan_out %b",
                 $time, bin_tready, qry_tready, chn_tlast, chn_tvalid, scan_out);
      end
    end
    if (axil_high >= OPEN_EDGES && $isunknown(axil_control)) begin
      faults++;
      if (faults <= 10) begin
        $display("FAULT %0t register outputs undefined: awready %b wready %b bresp %b bvalid %b arready %b rresp %b rvalid %b",
                 $time, awready, wready, bresp, bvalid, arready, rresp, rvalid);
      end
    end
  end

  initial begin
    wait (core_high >= OPEN_EDGES && axil_high >= OPEN_EDGES);
    $display("reset_x: gates open at %0t, core edge %0d, axil edge %0d",
             $time, core_edges, axil_edges);
    repeat (RUN_CYCLES) @(negedge clk);
    if (faults > 0) begin
      $error("reset_x: %0d cycles with undefined control outputs", faults);
    end else begin
      $display("reset_x: control outputs defined for %0d cycles", RUN_CYCLES);
    end
    $finish;
  end

endmodule
