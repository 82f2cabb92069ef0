// ============================================================================
// srs_twiddle_rom.sv    twiddle of one index from the quarter wave
// ============================================================================

module srs_twiddle_rom
  import srs_pkg::*;
(
  input  logic [BIN_W-1:0]       index,
  output logic signed [TW_W-1:0] cos_value,
  output logic signed [TW_W-1:0] minus_sin_value
);

  // 511 cos and 511 sin of 2 pi r / 128, rounded, for r from 0 to 31
  localparam logic [TW_W-2:0] COS_QUARTER [0:31] = '{
    9'd511, 9'd510, 9'd509, 9'd505, 9'd501, 9'd496, 9'd489, 9'd481,
    9'd472, 9'd462, 9'd451, 9'd438, 9'd425, 9'd410, 9'd395, 9'd379,
    9'd361, 9'd343, 9'd324, 9'd304, 9'd284, 9'd263, 9'd241, 9'd218,
    9'd196, 9'd172, 9'd148, 9'd124, 9'd100, 9'd75,  9'd50,  9'd25
  };

  localparam logic [TW_W-2:0] SIN_QUARTER [0:31] = '{
    9'd0,   9'd25,  9'd50,  9'd75,  9'd100, 9'd124, 9'd148, 9'd172,
    9'd196, 9'd218, 9'd241, 9'd263, 9'd284, 9'd304, 9'd324, 9'd343,
    9'd361, 9'd379, 9'd395, 9'd410, 9'd425, 9'd438, 9'd451, 9'd462,
    9'd472, 9'd481, 9'd489, 9'd496, 9'd501, 9'd505, 9'd509, 9'd510
  };

  // ==========================================================================
  // Quadrant symmetry
  // ==========================================================================

  logic [1:0]        quadrant;
  logic [4:0]        offset;
  logic [TW_W-2:0]   cos_entry;
  logic [TW_W-2:0]   sin_entry;
  logic [TW_W-2:0]   cos_size;
  logic [TW_W-2:0]   sin_size;
  logic              cos_negative;
  logic              sin_negative;

  assign quadrant     = index[6:5];
  assign offset       = index[4:0];
  assign cos_entry    = COS_QUARTER[offset];
  assign sin_entry    = SIN_QUARTER[offset];

  assign cos_size     = quadrant[0] ? sin_entry : cos_entry;
  assign sin_size     = quadrant[0] ? cos_entry : sin_entry;
  assign cos_negative = quadrant[1] ^ quadrant[0];
  assign sin_negative = quadrant[1];

  assign cos_value       = cos_negative ? -$signed({1'b0, cos_size}) : $signed({1'b0, cos_size});
  assign minus_sin_value = sin_negative ? $signed({1'b0, sin_size}) : -$signed({1'b0, sin_size});

endmodule
