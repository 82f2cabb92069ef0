// ============================================================================
// srs_gain_merge.sv    merge of candidates into the gain banks
// ============================================================================

module srs_gain_merge
  import srs_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst,

  // merge command
  input  logic                       mg_valid,
  input  logic [USER_W-1:0]          mg_user,
  input  logic                       mg_parity,
  input  logic [1:0]                 mg_smooth,
  input  logic [2*NUM_TAPS-1:0]      mg_op,
  input  logic [SLOT_W*NUM_TAPS-1:0] mg_cand,

  // candidate read port
  output logic                       busy,
  output logic                       cand_parity,
  output logic [SLOT_W-1:0]          cand_entry,
  output logic                       cand_half,
  input  logic [63:0]                cand_word,

  // gain banks
  output logic [USER_W-1:0]          user,
  output logic                       read,
  output logic [3:0]                 read_word,
  output logic                       write,
  output logic [3:0]                 write_word,
  output logic [63:0]                write_data,
  input  logic [3:0][63:0]           bank_data
);

  localparam int LANES     = 8;
  localparam int DIFF_W    = SAMPLE_W + 2;
  localparam int STAGES    = 6;
  localparam int LAST_STEP = 21;

  // --------------------------------------------------------------------------
  // Command registers
  // --------------------------------------------------------------------------
  logic [1:0]                 smooth_q;
  logic [2*NUM_TAPS-1:0]      op_q;
  logic [SLOT_W*NUM_TAPS-1:0] cand_map_q;

  always_ff @(posedge clk) begin
    if (mg_valid) begin
      user        <= mg_user;
      cand_parity <= mg_parity;
      smooth_q    <= mg_smooth;
      op_q        <= mg_op;
      cand_map_q  <= mg_cand;
    end
  end

  // --------------------------------------------------------------------------
  // Schedule
  // --------------------------------------------------------------------------
  // Step s is cycle T_M + s. Word w is read in step w + 1 and written in step
  // w + 7, so the last write request leaves in step 21.
  logic [4:0] step;
  logic       issue;
  logic [1:0] issue_op;

  always_ff @(posedge clk) begin
    if (rst) begin
      busy <= 1'b0;
      step <= '0;
    end else if (mg_valid) begin
      busy <= 1'b1;
      step <= '0;
    end else if (busy) begin
      busy <= step != 5'(LAST_STEP);
      step <= step + 1'b1;
    end
  end

  assign issue     = busy && !step[4];
  assign issue_op  = issue ? op_q[2*step[3:1] +: 2] : OP_KEEP;
  assign read      = issue_op == OP_SMOOTH;
  assign read_word = step[3:0];

  // word pipeline, stage k holds word w in step w + k + 1
  logic [STAGES-1:0][3:0] stage_word;
  logic [STAGES-1:0][1:0] stage_op;

  always_ff @(posedge clk) begin
    stage_word <= {stage_word[STAGES-2:0], step[3:0]};
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      stage_op <= '0;
    end else begin
      stage_op <= {stage_op[STAGES-2:0], issue_op};
    end
  end

  // --------------------------------------------------------------------------
  // Operands (steps w + 1 and w + 2)
  // --------------------------------------------------------------------------
  logic [63:0] gain_q;

  always_ff @(posedge clk) begin
    cand_entry <= cand_map_q[SLOT_W*stage_word[0][3:1] +: SLOT_W];
    cand_half  <= stage_word[0][0];
    gain_q     <= bank_data[stage_word[1][1:0]];
  end

  // --------------------------------------------------------------------------
  // Smoothing (steps w + 3 and w + 4)
  // --------------------------------------------------------------------------
  logic [2:0]                     rounding;
  logic [LANES-1:0][DIFF_W-1:0]   diff_q;
  logic [LANES-1:0][DIFF_W-1:0]   shifted;
  logic [63:0]                    base_q;
  logic [63:0]                    word_q;

  assign rounding = {smooth_q == 2'd3, smooth_q == 2'd2, smooth_q == 2'd1};

  always_ff @(posedge clk) begin
    for (int k = 0; k < LANES; k++) begin
      diff_q[k] <= DIFF_W'(signed'(cand_word[SAMPLE_W*k +: SAMPLE_W]))
                 - DIFF_W'(signed'(gain_q[SAMPLE_W*k +: SAMPLE_W]))
                 + DIFF_W'(rounding);
    end
  end

  always_ff @(posedge clk) begin
    case (stage_op[2])
      OP_SMOOTH: base_q <= gain_q;
      OP_LOAD:   base_q <= cand_word;
      default:   base_q <= '0;
    endcase
  end

  always_comb begin
    for (int k = 0; k < LANES; k++) begin
      shifted[k] = DIFF_W'(signed'(diff_q[k]) >>> smooth_q);
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < LANES; k++) begin
      if (stage_op[3] == OP_SMOOTH) begin
        word_q[SAMPLE_W*k +: SAMPLE_W] <= base_q[SAMPLE_W*k +: SAMPLE_W] + shifted[k][SAMPLE_W-1:0];
      end else begin
        word_q[SAMPLE_W*k +: SAMPLE_W] <= base_q[SAMPLE_W*k +: SAMPLE_W];
      end
    end
  end

  // --------------------------------------------------------------------------
  // Write request (step w + 6)
  // --------------------------------------------------------------------------
  // The word waits one step here for its write slot in step w + 7.
  always_ff @(posedge clk) begin
    write_data <= word_q;
  end

  assign write      = stage_op[STAGES-1] != OP_KEEP;
  assign write_word = stage_word[STAGES-1];

endmodule
