// ============================================================================
// srs_twiddle_gen.sv    tap twiddles of the next subband
// ============================================================================

module srs_twiddle_gen
  import srs_pkg::*;
(
  input  logic                           clk,
  input  logic                           rst,
  input  logic [PHASE_W-1:0]             phase,

  // subband command pins
  input  logic                           sb_valid,
  input  logic [USER_W-1:0]              sb_user,
  input  logic [BIN_W-1:0]               sb_index,
  input  logic [NUM_USERS-1:0]           user_valid,

  // list memory
  output logic                           list_read,
  output logic [USER_W-1:0]              list_user,
  input  logic [NUM_TAPS*TAP_BITS-1:0]   list_data,

  // twiddles of the current period
  output logic [NUM_TAPS-1:0]            tw_valid,
  output logic [TW_W*NUM_TAPS-1:0]       tw_re,
  output logic [TW_W*NUM_TAPS-1:0]       tw_im
);

  localparam logic [PHASE_W-1:0] PHASE_COMMAND = 4'd8;
  localparam logic [PHASE_W-1:0] PHASE_READ    = 4'd10;
  localparam logic [PHASE_W-1:0] PHASE_TAPS    = 4'd11;
  localparam logic [PHASE_W-1:0] PHASE_LOAD    = 4'd15;

  // tracked tap fields
  localparam int                 VALID_BIT     = 31;
  localparam int                 DELAY_LSB     = 21;

  // ==========================================================================
  // Subband command
  // ==========================================================================

  logic              command_valid;
  logic [USER_W-1:0] command_user;
  logic [BIN_W-1:0]  command_index;

  always_ff @(posedge clk) begin
    if (rst) begin
      command_valid <= 1'b0;
    end else if (phase == PHASE_COMMAND) begin
      command_valid <= sb_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (phase == PHASE_COMMAND) begin
      command_user  <= sb_user;
      command_index <= sb_index;
    end
  end

  assign list_read = command_valid & (phase == PHASE_READ);
  assign list_user = command_user;

  // ==========================================================================
  // Tap delays
  // ==========================================================================

  logic [NUM_TAPS-1:0]            tap_valid;
  logic [NUM_TAPS-1:0][BIN_W-1:0] tap_delay;

  always_ff @(posedge clk) begin
    if (rst) begin
      tap_valid <= '0;
    end else if (phase == PHASE_TAPS) begin
      for (int i = 0; i < NUM_TAPS; i++) begin
        tap_valid[i] <= command_valid & user_valid[command_user] & list_data[TAP_BITS*i + VALID_BIT];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (phase == PHASE_TAPS) begin
      for (int i = 0; i < NUM_TAPS; i++) begin
        tap_delay[i] <= list_data[TAP_BITS*i + DELAY_LSB +: BIN_W];
      end
    end
  end

  // ==========================================================================
  // Twiddle index
  // ==========================================================================

  // m = (s g) mod 128, the low bits of the product
  logic [NUM_TAPS-1:0][BIN_W-1:0] angle;

  always_ff @(posedge clk) begin
    for (int i = 0; i < NUM_TAPS; i++) begin
      angle[i] <= command_index * tap_delay[i];
    end
  end

  // ==========================================================================
  // Twiddle lookup
  // ==========================================================================

  logic [NUM_TAPS-1:0][TW_W-1:0] cos_value;
  logic [NUM_TAPS-1:0][TW_W-1:0] minus_sin_value;

  for (genvar i = 0; i < NUM_TAPS; i++) begin : g_rom
    srs_twiddle_rom u_rom (
      .index           (angle[i]),
      .cos_value       (cos_value[i]),
      .minus_sin_value (minus_sin_value[i])
    );
  end

  // ==========================================================================
  // Twiddle output registers
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (rst) begin
      tw_valid <= '0;
      tw_re    <= '0;
      tw_im    <= '0;
    end else if (phase == PHASE_LOAD) begin
      for (int i = 0; i < NUM_TAPS; i++) begin
        tw_valid[i]           <= tap_valid[i];
        tw_re[TW_W*i +: TW_W] <= tap_valid[i] ? cos_value[i] : '0;
        tw_im[TW_W*i +: TW_W] <= tap_valid[i] ? minus_sin_value[i] : '0;
      end
    end
  end

endmodule
