// ============================================================================
// srs_gather.sv    slice results, shared exponent and output beats
// ============================================================================

module srs_gather
  import srs_pkg::*;
(
  input  logic                                           clk,
  input  logic                                           rst,

  // results from the slices
  input  logic [NUM_SLICES-1:0]                          res_valid,
  input  logic [NUM_SLICES-1:0][2*ACC_W*SLICE_PORTS-1:0] res_data,
  input  logic [NUM_SLICES-1:0][BP_W-1:0]                res_mag,

  // subband of the result
  input  logic                                           start,
  input  logic [USER_W-1:0]                              start_user,
  input  logic [BIN_W-1:0]                               start_subband,
  input  logic                                           start_last,

  // beats to the output buffer
  output logic                                           push,
  output logic [2*OUT_W*SLICE_PORTS-1:0]                 push_data,
  output logic [EXP_W+USER_W+BIN_W-1:0]                  push_user,
  output logic                                           push_last
);

  localparam int VALUES   = 2 * SLICE_PORTS;
  localparam int COARSE_W = OUT_W + 3;

  // --------------------------------------------------------------------------
  // Result registers
  // --------------------------------------------------------------------------
  // A slice holds its result until its next res_valid, 16 cycles later, so
  // each register set loads on res_valid and stays valid for all four beats.
  logic [NUM_SLICES-1:0][2*ACC_W*SLICE_PORTS-1:0] result;
  logic [NUM_SLICES-1:0][BP_W-1:0]                magnitude;

  always_ff @(posedge clk) begin
    for (int k = 0; k < NUM_SLICES; k++) begin
      if (res_valid[k]) begin
        result[k]    <= res_data[k];
        magnitude[k] <= res_mag[k];
      end
    end
  end

  // --------------------------------------------------------------------------
  // Exponent
  // --------------------------------------------------------------------------
  logic [BP_W-1:0]       magnitude_all;
  logic [EXP_W-1:0]      exponent;
  logic [EXP_W-1:0]      exponent_q;
  logic [USER_W-1:0]     user_q;
  logic [BIN_W-1:0]      subband_q;
  logic                  last_q;
  logic [NUM_SLICES-1:0] beat_select;

  always_comb begin
    magnitude_all = '0;
    for (int k = 0; k < NUM_SLICES; k++) begin
      magnitude_all = magnitude_all | magnitude[k];
    end
    // bit length of the largest magnitude less 11, at least 0
    exponent = '0;
    for (int b = OUT_W - 1; b < BP_W; b++) begin
      if (magnitude_all[b]) begin
        exponent = EXP_W'(b - OUT_W + 2);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      exponent_q <= exponent;
      user_q     <= start_user;
      subband_q  <= start_subband;
      last_q     <= start_last;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      beat_select <= '0;
    end else if (start) begin
      beat_select <= NUM_SLICES'(1);
    end else begin
      beat_select <= beat_select << 1;
    end
  end

  // --------------------------------------------------------------------------
  // Slice select and coarse shift
  // --------------------------------------------------------------------------
  // The exponent makes every value fit, so output bit j is value bit j + e,
  // and after a coarse shift by 4 x e[3:2] only OUT_W + 3 bits remain of use.
  // The exponent is at most 10, so the default arm shifts by 8.
  logic [2*ACC_W*SLICE_PORTS-1:0]  selected;
  logic [VALUES-1:0][COARSE_W-1:0] coarse;
  logic [VALUES-1:0][COARSE_W-1:0] coarse_q;
  logic                            coarse_valid;
  logic                            coarse_last;

  always_comb begin
    selected = '0;
    for (int k = 0; k < NUM_SLICES; k++) begin
      if (beat_select[k]) begin
        selected = selected | result[k];
      end
    end
    for (int i = 0; i < VALUES; i++) begin
      case (exponent_q[3:2])
        2'd0:    coarse[i] = COARSE_W'(selected[ACC_W*i +: ACC_W]);
        2'd1:    coarse[i] = COARSE_W'($signed(selected[ACC_W*i +: ACC_W]) >>> 4);
        default: coarse[i] = COARSE_W'($signed(selected[ACC_W*i +: ACC_W]) >>> 8);
      endcase
    end
  end

  always_ff @(posedge clk) begin
    coarse_q <= coarse;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      coarse_valid <= 1'b0;
    end else begin
      coarse_valid <= |beat_select;
    end
  end

  always_ff @(posedge clk) begin
    coarse_last <= beat_select[NUM_SLICES-1] && last_q;
  end

  // --------------------------------------------------------------------------
  // Fine shift into the output buffer
  // --------------------------------------------------------------------------
  always_comb begin
    for (int i = 0; i < VALUES; i++) begin
      push_data[OUT_W*i +: OUT_W] = OUT_W'(coarse_q[i] >> exponent_q[1:0]);
    end
  end

  assign push      = coarse_valid;
  assign push_user = {subband_q, user_q, exponent_q};
  assign push_last = coarse_last;

endmodule
