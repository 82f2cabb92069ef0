// ============================================================================
// srs_merge_engine.sv    window candidates merged into the tracked list
// ============================================================================

module srs_merge_engine
  import srs_pkg::*;
(
  input  logic                             clk,
  input  logic                             rst,
  input  logic [PHASE_W-1:0]               phase,

  // final list of a complete window
  input  logic                             window_end,
  input  logic [USER_W-1:0]                window_user,
  input  logic                             window_parity,
  input  logic [NUM_TAPS-1:0]              final_valid,
  input  logic [NUM_TAPS-1:0][BIN_W-1:0]   final_index,
  input  logic [NUM_TAPS-1:0][BP_W-1:0]    final_power,

  // settings
  input  logic                             merge_enable,
  input  logic [1:0]                       smooth,
  input  logic [AGE_W-1:0]                 max_age,
  input  logic [NUM_USERS-1:0]             user_valid,

  // list memory
  output logic                             list_read,
  output logic                             list_write,
  output logic [USER_W-1:0]                list_user,
  output logic [NUM_TAPS*TAP_BITS-1:0]     list_word,
  input  logic [NUM_TAPS*TAP_BITS-1:0]     list_data,

  // merge command
  output logic                             mg_valid,
  output logic [USER_W-1:0]                mg_user,
  output logic                             mg_parity,
  output logic [1:0]                       mg_smooth,
  output logic [2*NUM_TAPS-1:0]            mg_op,
  output logic [SLOT_W*NUM_TAPS-1:0]       mg_cand
);

  // The list is read in phase 9 of the period before T_M, and the stages
  // below are loaded in phases 10 to 14, so mg_* leave at T_M-1.
  localparam logic [PHASE_W-1:0] PHASE_READ    = 4'd9;
  localparam logic [PHASE_W-1:0] PHASE_CAPTURE = 4'd10;
  localparam logic [PHASE_W-1:0] PHASE_ISSUE   = 4'd14;
  localparam logic [PHASE_W-1:0] PHASE_WRITE   = 4'd8;

  // T_M is at least 16 edges after bin 127 was taken, so the read may not
  // come earlier than 3 cycles after the merge register is loaded.
  localparam logic [4:0]         READ_WAIT     = 5'd3;
  localparam logic [4:0]         READ_LATEST   = 5'd18;

  // tracked tap fields
  localparam int                 VALID_BIT     = 31;
  localparam int                 AGE_LSB       = 28;
  localparam int                 DELAY_LSB     = 21;

  // ==========================================================================
  // Merge register
  // ==========================================================================

  logic [USER_W-1:0]              merge_user;
  logic                           merge_parity;
  logic [NUM_TAPS-1:0]            cand_valid;
  logic [NUM_TAPS-1:0][BIN_W-1:0] cand_delay;
  logic [NUM_TAPS-1:0][BP_W-1:0]  cand_power;

  always_ff @(posedge clk) begin
    if (window_end) begin
      merge_user   <= window_user;
      merge_parity <= window_parity;
      cand_valid   <= final_valid;
      cand_delay   <= final_index;
      cand_power   <= final_power;
    end
  end

  // ==========================================================================
  // Schedule
  // ==========================================================================

  logic       pending;
  logic [4:0] window_age;
  logic       busy;
  logic       write_pending;
  logic       read_now;
  logic       capture_now;
  logic       issue_now;
  logic       write_now;

  assign read_now    = pending & (window_age >= READ_WAIT) & (phase == PHASE_READ);
  assign capture_now = busy & (phase == PHASE_CAPTURE);
  assign issue_now   = busy & (phase == PHASE_ISSUE);
  assign write_now   = write_pending & (phase == PHASE_WRITE);

  always_ff @(posedge clk) begin
    if (rst) begin
      pending       <= 1'b0;
      window_age    <= '0;
      busy          <= 1'b0;
      write_pending <= 1'b0;
    end else begin
      if (window_end) begin
        pending    <= merge_enable;
        window_age <= '0;
      end else begin
        if (read_now) begin
          pending <= 1'b0;
        end
        if (window_age != '1) begin
          window_age <= window_age + 5'd1;
        end
      end

      if (read_now) begin
        busy <= 1'b1;
      end else if (issue_now) begin
        busy <= 1'b0;
      end

      if (issue_now) begin
        write_pending <= 1'b1;
      end else if (write_now) begin
        write_pending <= 1'b0;
      end
    end
  end

  assign list_read  = read_now;
  assign list_write = write_now;
  assign list_user  = merge_user;

  // ==========================================================================
  // Tracked list capture
  // ==========================================================================

  logic [NUM_TAPS-1:0]            tap_valid;
  logic [NUM_TAPS-1:0][AGE_W-1:0] tap_age;
  logic [NUM_TAPS-1:0][BIN_W-1:0] tap_delay;
  logic [NUM_TAPS-1:0][BP_W-1:0]  tap_power;
  logic [1:0]                     smooth_used;
  logic [AGE_W-1:0]               max_age_used;

  always_ff @(posedge clk) begin
    if (capture_now) begin
      for (int i = 0; i < NUM_TAPS; i++) begin
        tap_valid[i] <= list_data[TAP_BITS*i + VALID_BIT] & user_valid[merge_user];
        tap_age[i]   <= list_data[TAP_BITS*i + AGE_LSB +: AGE_W];
        tap_delay[i] <= list_data[TAP_BITS*i + DELAY_LSB +: BIN_W];
        tap_power[i] <= list_data[TAP_BITS*i +: BP_W];
      end
      smooth_used  <= smooth;
      max_age_used <= max_age;
    end
  end

  // ==========================================================================
  // Stage A: delay match
  // ==========================================================================

  // The stages below load every cycle. Their inputs hold from the capture
  // to the next merge, so their results hold too, up to the list write.
  logic [NUM_TAPS-1:0][NUM_TAPS-1:0] match;

  always_ff @(posedge clk) begin
    for (int i = 0; i < NUM_TAPS; i++) begin
      for (int c = 0; c < NUM_TAPS; c++) begin
        match[i][c] <= tap_valid[i] & cand_valid[c] & (tap_delay[i] == cand_delay[c]);
      end
    end
  end

  // ==========================================================================
  // Stage B: aging, free-slot ranks and power difference
  // ==========================================================================

  logic [NUM_TAPS-1:0]              row_hit;
  logic [NUM_TAPS-1:0]              column_hit;
  logic [NUM_TAPS-1:0][AGE_W:0]     age_next;
  logic [NUM_TAPS-1:0]              young;
  logic [NUM_TAPS-1:0]              free;
  logic [NUM_TAPS-1:0]              spare;
  logic [SLOT_W-1:0]                free_count;
  logic [SLOT_W-1:0]                spare_count;
  logic [NUM_TAPS-1:0][SLOT_W-1:0]  free_order;
  logic [NUM_TAPS-1:0][SLOT_W-1:0]  spare_order;
  logic [NUM_TAPS-1:0][BP_W-1:0]    matched_power;
  logic [NUM_TAPS-1:0][SLOT_W-1:0]  matched_index;
  logic signed [BP_W+1:0]           round_term;

  always_comb begin
    column_hit = '0;
    for (int i = 0; i < NUM_TAPS; i++) begin
      row_hit[i]       = |match[i];
      column_hit       = column_hit | match[i];
      age_next[i]      = {1'b0, tap_age[i]} + 4'd1;
      young[i]         = tap_valid[i] & (age_next[i] <= {1'b0, max_age_used});
      free[i]          = ~row_hit[i] & ~young[i];
      matched_power[i] = '0;
      matched_index[i] = '0;
      for (int c = 0; c < NUM_TAPS; c++) begin
        if (match[i][c]) begin
          matched_power[i] = matched_power[i] | cand_power[c];
          matched_index[i] = matched_index[i] | SLOT_W'(c);
        end
      end
    end
    spare = cand_valid & ~column_hit;

    free_count  = '0;
    spare_count = '0;
    for (int i = 0; i < NUM_TAPS; i++) begin
      free_order[i]  = free_count;
      spare_order[i] = spare_count;
      free_count     = free_count + SLOT_W'(free[i]);
      spare_count    = spare_count + SLOT_W'(spare[i]);
    end

    case (smooth_used)
      2'd0:    round_term = 23'sd0;
      2'd1:    round_term = 23'sd1;
      2'd2:    round_term = 23'sd2;
      default: round_term = 23'sd4;
    endcase
  end

  logic [NUM_TAPS-1:0]              tap_matched;
  logic [NUM_TAPS-1:0]              tap_kept;
  logic [NUM_TAPS-1:0]              slot_free;
  logic [NUM_TAPS-1:0]              cand_spare;
  logic [NUM_TAPS-1:0][SLOT_W-1:0]  free_rank;
  logic [NUM_TAPS-1:0][SLOT_W-1:0]  spare_rank;
  logic [NUM_TAPS-1:0][SLOT_W-1:0]  match_cand;
  logic [NUM_TAPS-1:0][BP_W+1:0]    power_step;

  always_ff @(posedge clk) begin
    for (int i = 0; i < NUM_TAPS; i++) begin
      power_step[i] <= $signed({2'b00, matched_power[i]}) - $signed({2'b00, tap_power[i]}) + round_term;
    end
    tap_matched <= row_hit;
    tap_kept    <= ~row_hit & young;
    slot_free   <= free;
    cand_spare  <= spare;
    free_rank   <= free_order;
    spare_rank  <= spare_order;
    match_cand  <= matched_index;
  end

  // ==========================================================================
  // Stage C: free-slot allocation and smoothing
  // ==========================================================================

  logic [NUM_TAPS-1:0][NUM_TAPS-1:0] assign_cand;
  logic [NUM_TAPS-1:0][SLOT_W-1:0]   assign_index;
  logic [NUM_TAPS-1:0][BP_W-1:0]     smoothed;

  // k-th spare candidate, strongest first, to the k-th free slot
  always_comb begin
    for (int i = 0; i < NUM_TAPS; i++) begin
      assign_index[i] = '0;
      for (int c = 0; c < NUM_TAPS; c++) begin
        assign_cand[i][c] = slot_free[i] & cand_spare[c] & (free_rank[i] == spare_rank[c]);
        if (assign_cand[i][c]) begin
          assign_index[i] = assign_index[i] | SLOT_W'(c);
        end
      end
      smoothed[i] = tap_power[i] + BP_W'($signed(power_step[i]) >>> smooth_used);
    end
  end

  logic [NUM_TAPS-1:0]             slot_load;
  logic [NUM_TAPS-1:0][SLOT_W-1:0] load_cand;
  logic [NUM_TAPS-1:0][BP_W-1:0]   smoothed_power;

  always_ff @(posedge clk) begin
    for (int i = 0; i < NUM_TAPS; i++) begin
      slot_load[i] <= |assign_cand[i];
    end
    load_cand      <= assign_index;
    smoothed_power <= smoothed;
  end

  // ==========================================================================
  // Operations and new list word
  // ==========================================================================

  logic [NUM_TAPS-1:0][1:0]        slot_op;
  logic [NUM_TAPS-1:0][SLOT_W-1:0] slot_cand;

  always_comb begin
    for (int i = 0; i < NUM_TAPS; i++) begin
      if (tap_matched[i]) begin
        slot_op[i]                        = OP_SMOOTH;
        slot_cand[i]                      = match_cand[i];
        list_word[TAP_BITS*i +: TAP_BITS] = {1'b1, {AGE_W{1'b0}}, tap_delay[i], smoothed_power[i]};
      end else if (tap_kept[i]) begin
        slot_op[i]                        = OP_KEEP;
        slot_cand[i]                      = '0;
        list_word[TAP_BITS*i +: TAP_BITS] = {1'b1, tap_age[i] + 3'd1, tap_delay[i], tap_power[i]};
      end else if (slot_load[i]) begin
        slot_op[i]                        = OP_LOAD;
        slot_cand[i]                      = load_cand[i];
        list_word[TAP_BITS*i +: TAP_BITS] = {1'b1, {AGE_W{1'b0}}, cand_delay[load_cand[i]],
                                             cand_power[load_cand[i]]};
      end else begin
        slot_op[i]                        = OP_CLEAR;
        slot_cand[i]                      = '0;
        list_word[TAP_BITS*i +: TAP_BITS] = '0;
      end
    end
  end

  // ==========================================================================
  // Merge command
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (rst) begin
      mg_valid  <= 1'b0;
      mg_user   <= '0;
      mg_parity <= 1'b0;
      mg_smooth <= '0;
      mg_op     <= '0;
      mg_cand   <= '0;
    end else begin
      mg_valid <= issue_now;
      if (issue_now) begin
        mg_user   <= merge_user;
        mg_parity <= merge_parity;
        mg_smooth <= smooth_used;
        mg_op     <= slot_op;
        mg_cand   <= slot_cand;
      end
    end
  end

endmodule
