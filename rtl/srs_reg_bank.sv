// ============================================================================
// srs_reg_bank.sv    top registers and register bus to the tracker
// ============================================================================

module srs_reg_bank
  import srs_pkg::*;
(
  input  logic        clk,
  input  logic        rst,
  input  logic        port_open,

  // register domain state
  input  logic        axil_open,

  // request from the register domain
  input  logic        req_toggle,
  input  logic        req_write,
  input  logic [9:0]  req_address,
  input  logic [31:0] req_wdata,

  // response to the register domain
  output logic        ack_toggle,
  output logic [31:0] ack_rdata,

  // window events
  input  logic        window_done,
  input  logic        window_error,

  // register bus to the tracker
  output logic        rb_valid,
  output logic        rb_write,
  output logic [5:0]  rb_addr,
  output logic [31:0] rb_wdata,
  input  logic        rb_rvalid,
  input  logic [31:0] rb_rdata
);

  localparam logic [31:0] ID_VALUE     = 32'h5352_5301;
  localparam logic [31:0] CONFIG_VALUE = {24'h0, 4'(NUM_SLICES), 4'(NUM_MACS)};

  // word addresses
  localparam logic [9:0] ID_ADDRESS           = 10'h000;
  localparam logic [9:0] CONFIG_ADDRESS       = 10'h001;
  localparam logic [9:0] STATUS_ADDRESS       = 10'h002;
  localparam logic [9:0] WINDOW_COUNT_ADDRESS = 10'h003;
  localparam logic [9:0] ERROR_COUNT_ADDRESS  = 10'h004;
  localparam logic [3:0] TRACKER_PAGE         = 4'h1;

  // --------------------------------------------------------------------------
  // Request
  // --------------------------------------------------------------------------
  logic req_seen;
  logic axil_open_seen;
  logic tracker_busy;
  logic request;
  logic tracker_access;
  logic local_done;

  always_ff @(posedge clk) begin
    axil_open_seen <= axil_open;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      req_seen <= 1'b0;
    end else begin
      req_seen <= req_toggle;
    end
  end

  assign request        = (req_seen != ack_toggle) && !tracker_busy && port_open && axil_open_seen;
  assign tracker_access = req_address[9:6] == TRACKER_PAGE;
  assign local_done     = request && !tracker_access;

  // --------------------------------------------------------------------------
  // Top registers
  // --------------------------------------------------------------------------
  logic        bin_error;
  logic [15:0] window_count;
  logic [15:0] error_count;
  logic        status_clear;
  logic [31:0] local_rdata;

  assign status_clear = local_done && req_write && (req_address == STATUS_ADDRESS) && req_wdata[0];

  always_ff @(posedge clk) begin
    if (rst) begin
      bin_error    <= 1'b0;
      window_count <= '0;
      error_count  <= '0;
    end else begin
      if (window_error) begin
        bin_error <= 1'b1;
      end else if (status_clear) begin
        bin_error <= 1'b0;
      end
      window_count <= window_count + 16'(window_done);
      error_count  <= error_count + 16'(window_error);
    end
  end

  always_comb begin
    case (req_address)
      ID_ADDRESS:           local_rdata = ID_VALUE;
      CONFIG_ADDRESS:       local_rdata = CONFIG_VALUE;
      STATUS_ADDRESS:       local_rdata = {31'h0, bin_error};
      WINDOW_COUNT_ADDRESS: local_rdata = {16'h0, window_count};
      ERROR_COUNT_ADDRESS:  local_rdata = {16'h0, error_count};
      default:              local_rdata = '0;
    endcase
  end

  // --------------------------------------------------------------------------
  // Register bus
  // --------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (rst) begin
      rb_valid     <= 1'b0;
      tracker_busy <= 1'b0;
    end else begin
      rb_valid <= request && tracker_access;
      if (request && tracker_access) begin
        tracker_busy <= 1'b1;
      end else if (rb_rvalid) begin
        tracker_busy <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (request && tracker_access) begin
      rb_write <= req_write;
      rb_addr  <= req_address[5:0];
      rb_wdata <= req_wdata;
    end
  end

  // --------------------------------------------------------------------------
  // Response
  // --------------------------------------------------------------------------
  // While the register domain is closed its toggle returns to the reset
  // value, so the acknowledge follows the request copy and no access starts.
  always_ff @(posedge clk) begin
    if (rst) begin
      ack_toggle <= 1'b0;
    end else if (!axil_open_seen || local_done || (tracker_busy && rb_rvalid)) begin
      ack_toggle <= req_seen;
    end
  end

  always_ff @(posedge clk) begin
    if (local_done) begin
      ack_rdata <= local_rdata;
    end else if (tracker_busy && rb_rvalid) begin
      ack_rdata <= rb_rdata;
    end
  end

endmodule
