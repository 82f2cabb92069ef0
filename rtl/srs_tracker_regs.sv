// ============================================================================
// srs_tracker_regs.sv    tracker registers on the register bus
// ============================================================================

module srs_tracker_regs
  import srs_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst,

  // register bus pins
  input  logic                  rb_valid,
  input  logic                  rb_write,
  input  logic [5:0]            rb_addr,
  input  logic [31:0]           rb_wdata,
  output logic                  rb_rvalid,
  output logic [31:0]           rb_rdata,

  // user-valid set by a merge
  input  logic                  user_set,
  input  logic [USER_W-1:0]     user_set_index,

  // settings
  output logic [BP_W-1:0]       noise_floor,
  output logic [1:0]            smooth,
  output logic [AGE_W-1:0]      max_age,
  output logic                  merge_enable,
  output logic [NUM_USERS-1:0]  user_valid
);

  // word offsets from 0x100
  localparam logic [5:0] ADDR_NOISE_FLOOR = 6'd0;
  localparam logic [5:0] ADDR_SMOOTH      = 6'd1;
  localparam logic [5:0] ADDR_MAX_AGE     = 6'd2;
  localparam logic [5:0] ADDR_TRK_CTRL    = 6'd3;
  localparam logic [5:0] ADDR_USER_VALID0 = 6'd4;
  localparam logic [5:0] ADDR_USER_VALID1 = 6'd5;

  // ==========================================================================
  // Request input registers
  // ==========================================================================

  logic        request_valid;
  logic        request_write;
  logic [5:0]  request_addr;
  logic [31:0] request_data;

  always_ff @(posedge clk) begin
    if (rst) begin
      request_valid <= 1'b0;
    end else begin
      request_valid <= rb_valid;
    end
  end

  always_ff @(posedge clk) begin
    request_write <= rb_write;
    request_addr  <= rb_addr;
    request_data  <= rb_wdata;
  end

  // ==========================================================================
  // Writes
  // ==========================================================================

  logic write_now;
  logic clear_users;

  assign write_now   = request_valid & request_write;
  assign clear_users = write_now & (request_addr == ADDR_TRK_CTRL) & request_data[1];

  always_ff @(posedge clk) begin
    if (rst) begin
      noise_floor  <= '0;
      smooth       <= 2'd1;
      max_age      <= 3'd3;
      merge_enable <= 1'b1;
    end else if (write_now) begin
      case (request_addr)
        ADDR_NOISE_FLOOR: noise_floor  <= request_data[BP_W-1:0];
        ADDR_SMOOTH:      smooth       <= request_data[1:0];
        ADDR_MAX_AGE:     max_age      <= request_data[AGE_W-1:0];
        ADDR_TRK_CTRL:    merge_enable <= request_data[0];
        default:          ;
      endcase
    end
  end

  // CLEAR wins over a merge that sets a bit at the same edge.
  always_ff @(posedge clk) begin
    if (rst || clear_users) begin
      user_valid <= '0;
    end else if (user_set) begin
      user_valid[user_set_index] <= 1'b1;
    end
  end

  // ==========================================================================
  // Read data
  // ==========================================================================

  logic [31:0] read_value;

  always_comb begin
    read_value = '0;
    if (!request_write) begin
      case (request_addr)
        ADDR_NOISE_FLOOR: read_value[BP_W-1:0]  = noise_floor;
        ADDR_SMOOTH:      read_value[1:0]       = smooth;
        ADDR_MAX_AGE:     read_value[AGE_W-1:0] = max_age;
        ADDR_TRK_CTRL:    read_value[0]         = merge_enable;
        ADDR_USER_VALID0: read_value            = user_valid[31:0];
        ADDR_USER_VALID1: read_value            = user_valid[63:32];
        default:          ;
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      rb_rvalid <= 1'b0;
    end else begin
      rb_rvalid <= request_valid;
    end
  end

  always_ff @(posedge clk) begin
    rb_rdata <= request_valid ? read_value : '0;
  end

endmodule
