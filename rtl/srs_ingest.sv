// ============================================================================
// srs_ingest.sv    bin stream lockstep, window checks and bin tag
// ============================================================================

module srs_ingest
  import srs_pkg::*;
(
  input  logic                               clk,
  input  logic                               rst,
  input  logic                               port_open,

  // bin stream handshake
  input  logic [NUM_SLICES-1:0]              bin_tvalid,
  input  logic [NUM_SLICES-1:0][USER_W+1:0]  bin_tuser,
  input  logic [NUM_SLICES-1:0]              bin_tlast,
  output logic [NUM_SLICES-1:0]              bin_tready,

  // bin tag to the tracker
  output logic                               tag_valid,
  output logic                               tag_first,
  output logic                               tag_last,
  output logic [BIN_W-1:0]                   tag_index,
  output logic [USER_W-1:0]                  tag_user,

  // window events
  output logic                               window_done,
  output logic                               window_error
);

  localparam int               TUSER_W  = USER_W + 2;
  localparam logic [BIN_W-1:0] LAST_BIN = BIN_W'(NUM_BINS - 1);

  // --------------------------------------------------------------------------
  // Port handshake
  // --------------------------------------------------------------------------
  logic [NUM_SLICES-1:0] ready_q;
  logic [NUM_SLICES-1:0] transfer;
  logic [NUM_SLICES-1:0] last_transfer;

  assign bin_tready    = ready_q & {NUM_SLICES{port_open}};
  assign transfer      = bin_tvalid & bin_tready;
  assign last_transfer = transfer & bin_tlast;

  // --------------------------------------------------------------------------
  // Window checks, before edge t
  // --------------------------------------------------------------------------
  logic               run;
  logic [BIN_W-1:0]   bin_index;
  logic [TUSER_W-1:0] window_user;
  logic               user_mismatch;
  logic               last_mismatch;
  logic               index_mismatch;
  logic               window_mismatch;
  logic               beat_error;
  logic               beat_taken;

  always_comb begin
    user_mismatch = 1'b0;
    last_mismatch = 1'b0;
    for (int k = 1; k < NUM_SLICES; k++) begin
      user_mismatch = user_mismatch || (bin_tuser[k] != bin_tuser[0]);
      last_mismatch = last_mismatch || (bin_tlast[k] != bin_tlast[0]);
    end
  end

  assign index_mismatch  = bin_tlast[0] != (bin_index == LAST_BIN);
  assign window_mismatch = (bin_index != '0) && (bin_tuser[0] != window_user);

  assign beat_error = run && (|transfer) &&
                      (!(&transfer) || user_mismatch || last_mismatch ||
                       index_mismatch || window_mismatch);
  assign beat_taken = run && (&transfer) && !beat_error;

  // --------------------------------------------------------------------------
  // Check result, edge t
  // --------------------------------------------------------------------------
  logic               check_valid;
  logic               check_error;
  logic [BIN_W-1:0]   check_index;
  logic [TUSER_W-1:0] check_user;
  logic [TUSER_W-1:0] window_user_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      check_valid <= 1'b0;
      check_error <= 1'b0;
      check_index <= '0;
    end else begin
      check_valid <= beat_taken;
      check_error <= beat_error;
      check_index <= bin_index;
    end
  end

  always_ff @(posedge clk) begin
    check_user    <= bin_tuser[0];
    window_user_q <= window_user;
  end

  // Position and window user of the next beat come from the last check
  // result, so that the ports drive only the two check bits at the edge.
  always_comb begin
    if (check_error) begin
      bin_index = '0;
    end else if (check_valid) begin
      bin_index = check_index + 1'b1;
    end else begin
      bin_index = check_index;
    end
    if (check_valid && (check_index == '0)) begin
      window_user = check_user;
    end else begin
      window_user = window_user_q;
    end
  end

  // --------------------------------------------------------------------------
  // Stream framing
  // --------------------------------------------------------------------------
  // Out of RUN each stream learns its position, the window number and bin of
  // the beat that it presents next, from the beats that it takes. A window
  // number counts once three beats in a row carry it, so one or two wrong
  // numbers neither set it nor end it.
  localparam int POSITION_W = BIN_W + 2;

  logic [NUM_SLICES-1:0][1:0]            number;
  logic [NUM_SLICES-1:0][1:0]            last_number;
  logic [NUM_SLICES-1:0][1:0]            run_length;
  logic [NUM_SLICES-1:0][5:0]            tlast_history;
  logic [NUM_SLICES-1:0][2:0]            since_current;
  logic [NUM_SLICES-1:0][1:0]            current_number;
  logic [NUM_SLICES-1:0]                 current_known;
  logic [NUM_SLICES-1:0][POSITION_W-1:0] position;
  logic [NUM_SLICES-1:0]                 position_known;
  logic [NUM_SLICES-1:0]                 tlast_start;
  logic                                  tlast_starts_off;

  logic [NUM_SLICES-1:0][1:0]            run_length_next;
  logic [NUM_SLICES-1:0][5:0]            tlast_history_next;
  logic [NUM_SLICES-1:0][2:0]            since_current_next;
  logic [NUM_SLICES-1:0][2:0]            window_bin;
  logic [NUM_SLICES-1:0]                 confirmed;
  logic [NUM_SLICES-1:0]                 window_start;

  always_comb begin
    for (int k = 0; k < NUM_SLICES; k++) begin
      number[k] = bin_tuser[k][TUSER_W-1 -: 2];

      if ((run_length[k] != 2'd0) && (number[k] == last_number[k])) begin
        run_length_next[k] = (run_length[k] == 2'd3) ? 2'd3 : run_length[k] + 2'd1;
      end else begin
        run_length_next[k] = 2'd1;
      end

      tlast_history_next[k] = {tlast_history[k][4:0], bin_tlast[k]};

      if (number[k] == current_number[k]) begin
        since_current_next[k] = 3'd0;
      end else if (since_current[k] == 3'd7) begin
        since_current_next[k] = 3'd7;
      end else begin
        since_current_next[k] = since_current[k] + 3'd1;
      end

      // Three beats of a new number: the window began after the nearest
      // tlast three to five beats back, but not before the last beat of the
      // old number, or else on the first of the three.
      confirmed[k] = current_known[k] && (run_length[k] == 2'd2) &&
                     (run_length_next[k] == 2'd3) && (number[k] != current_number[k]);
      if (tlast_history_next[k][3]) begin
        window_bin[k] = 3'd3;
      end else if (tlast_history_next[k][4] && (since_current_next[k] >= 3'd4)) begin
        window_bin[k] = 3'd4;
      end else if (tlast_history_next[k][5] && (since_current_next[k] >= 3'd5)) begin
        window_bin[k] = 3'd5;
      end else begin
        window_bin[k] = 3'd3;
      end

      // tlast on the last beat taken and the next number on the port
      window_start[k] = !position_known[k] && !tlast_starts_off && current_known[k] &&
                        tlast_history[k][0] &&
                        (number[k] == current_number[k] + 2'd1);
    end
  end

  // --------------------------------------------------------------------------
  // Recovery cycles
  // --------------------------------------------------------------------------
  // Until every position is known all four streams take a beat together,
  // one every second cycle, so they keep their distance. The target is then
  // the bin 0 at or after the stream furthest ahead, and the others drain
  // to it. A clk reset clears the positions, but not the distance.
  logic [NUM_SLICES-1:0]                 take_q;
  logic                                  compare_q;
  logic                                  align_q;
  logic [1:0]                            lead_q;
  logic                                  target_known;
  logic [POSITION_W-1:0]                 target;
  logic                                  look;
  logic                                  all_known;
  logic                                  all_start;
  logic [NUM_SLICES-1:0]                 at_target;
  logic signed [POSITION_W-1:0]          ahead [NUM_SLICES];
  logic [NUM_SLICES-1:0][NUM_SLICES-1:0] beyond;
  logic [1:0]                            lead;
  logic [POSITION_W-1:0]                 lead_position;
  logic [POSITION_W-1:0]                 target_next;
  logic [NUM_SLICES-1:0]                 align_take;

  assign look      = !run && (take_q == '0) && !compare_q && !align_q;
  assign all_known = &(position_known | window_start);

  always_comb begin
    all_start = (position[0][BIN_W-1:0] == '0);
    for (int k = 1; k < NUM_SLICES; k++) begin
      all_start = all_start && (position[k] == position[0]);
    end
    for (int k = 0; k < NUM_SLICES; k++) begin
      at_target[k] = position[k] == target;
    end
  end

  // Each position against stream 0, read within half of the 512-beat span
  // of the window numbers. The lead is the stream furthest ahead, the lower
  // number on a tie, and all comparisons run side by side.
  always_comb begin
    for (int k = 0; k < NUM_SLICES; k++) begin
      ahead[k] = $signed(position[k] - position[0]);
    end
    for (int j = 0; j < NUM_SLICES; j++) begin
      for (int k = 0; k < NUM_SLICES; k++) begin
        beyond[j][k] = ahead[j] > ahead[k];
      end
    end
    if (beyond[3][0] && beyond[3][1] && beyond[3][2]) begin
      lead = 2'd3;
    end else if (beyond[2][0] && beyond[2][1] && !beyond[3][2]) begin
      lead = 2'd2;
    end else if (beyond[1][0] && !beyond[2][1] && !beyond[3][1]) begin
      lead = 2'd1;
    end else begin
      lead = 2'd0;
    end
  end

  always_comb begin
    lead_position = position[lead_q];
    if (lead_position[BIN_W-1:0] == '0) begin
      target_next = lead_position;
    end else begin
      target_next = {lead_position[POSITION_W-1 -: 2] + 2'd1, {BIN_W{1'b0}}};
    end
    for (int k = 0; k < NUM_SLICES; k++) begin
      align_take[k] = position[k] != target_next;
    end
  end

  // --------------------------------------------------------------------------
  // Stream states
  // --------------------------------------------------------------------------
  logic                  run_next;
  logic [NUM_SLICES-1:0] take_next;
  logic                  compare_next;
  logic                  align_next;

  always_comb begin
    run_next     = run;
    take_next    = '0;
    compare_next = 1'b0;
    align_next   = 1'b0;

    if (beat_error) begin
      run_next = 1'b0;
    end else if (compare_q) begin
      if (all_start) begin
        run_next = 1'b1;
      end else if (!(|(position_known & tlast_start))) begin
        align_next = 1'b1;
      end
    end else if (align_q) begin
      take_next = align_take;
    end else if (look && !target_known) begin
      if (&bin_tvalid) begin
        if (all_known) begin
          compare_next = 1'b1;
        end else begin
          take_next = '1;
        end
      end
    end else if (look) begin
      if ((&at_target) && (&bin_tvalid)) begin
        run_next = 1'b1;
      end else if (!(&at_target) && (&(bin_tvalid | at_target))) begin
        take_next = ~at_target;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      run          <= 1'b1;
      take_q       <= '0;
      compare_q    <= 1'b0;
      align_q      <= 1'b0;
      target_known <= 1'b0;
      ready_q      <= '1;
    end else begin
      run          <= run_next;
      take_q       <= take_next;
      compare_q    <= compare_next;
      align_q      <= align_next;
      ready_q      <= {NUM_SLICES{run_next}} | take_next;
      if (run) begin
        target_known <= 1'b0;
      end else if (align_q) begin
        target_known <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (compare_q) begin
      lead_q <= lead;
    end
    if (align_q) begin
      target <= target_next;
    end
  end

  // Framing registers. They are cleared in RUN, and the history starts in
  // the cycle after the error edge from that edge's registered transfers,
  // to keep the error check off their inputs.
  logic [NUM_SLICES-1:0] transfer_q;
  logic [NUM_SLICES-1:0] tlast_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      transfer_q <= '0;
    end else begin
      transfer_q <= transfer;
    end
  end

  always_ff @(posedge clk) begin
    tlast_q <= bin_tlast;
  end

  // A position found at a tlast rests on one beat's number until three beats
  // of the new number give it again. Unconfirmed, it stands only if all four
  // positions agree at bin 0; otherwise the compare drops it, and the
  // streams find their positions from three beats.
  logic drop;

  assign drop = compare_q && !all_start && (|(position_known & tlast_start));

  always_ff @(posedge clk) begin
    if (rst) begin
      tlast_starts_off <= 1'b0;
    end else if (run) begin
      tlast_starts_off <= 1'b0;
    end else if (drop) begin
      tlast_starts_off <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      run_length     <= '0;
      tlast_history  <= '0;
      current_known  <= '0;
      position_known <= '0;
      tlast_start    <= '0;
    end else begin
      for (int k = 0; k < NUM_SLICES; k++) begin
        if (run || (drop && tlast_start[k])) begin
          position_known[k] <= 1'b0;
          tlast_start[k]    <= 1'b0;
        end
        if (run) begin
          current_known[k] <= 1'b0;
        end else if (check_error) begin
          run_length[k]    <= transfer_q[k] ? 2'd1 : 2'd0;
          tlast_history[k] <= {5'd0, transfer_q[k] && tlast_q[k]};
        end else if (transfer[k]) begin
          run_length[k]    <= run_length_next[k];
          tlast_history[k] <= tlast_history_next[k];
          if (!current_known[k] && (run_length_next[k] == 2'd3)) begin
            current_known[k] <= 1'b1;
          end
          if (confirmed[k] && (!position_known[k] || tlast_start[k])) begin
            position_known[k] <= 1'b1;
            tlast_start[k]    <= 1'b0;
          end
        // A beat stays on its port until taken, so it is read once its own
        // stream presents it, which keeps the other ports off this enable.
        end else if (look && !target_known && bin_tvalid[k] && window_start[k]) begin
          position_known[k] <= 1'b1;
          tlast_start[k]    <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < NUM_SLICES; k++) begin
      if (transfer[k]) begin
        last_number[k] <= number[k];
      end
      if (!run && transfer[k]) begin
        if (!current_known[k] && (run_length_next[k] == 2'd3)) begin
          current_number[k] <= number[k];
          since_current[k]  <= 3'd0;
        end else begin
          since_current[k] <= since_current_next[k];
        end
        if (confirmed[k] && (!position_known[k] || tlast_start[k])) begin
          position[k] <= {number[k], BIN_W'(window_bin[k])};
        end else if (position_known[k]) begin
          position[k] <= position[k] + 1'b1;
        end
      end else if (look && !target_known && bin_tvalid[k] && window_start[k]) begin
        position[k] <= {number[k], {BIN_W{1'b0}}};
      end
    end
  end

  // --------------------------------------------------------------------------
  // Bin tag, edges t+1 to t+3
  // --------------------------------------------------------------------------
  logic              stage_valid;
  logic              stage_first;
  logic              stage_last;
  logic [BIN_W-1:0]  stage_index;
  logic [USER_W-1:0] stage_user;
  logic              late_valid;
  logic              late_first;
  logic              late_last;
  logic [BIN_W-1:0]  late_index;
  logic [USER_W-1:0] late_user;

  assign window_error = check_error;

  always_ff @(posedge clk) begin
    if (rst) begin
      stage_valid <= 1'b0;
      late_valid  <= 1'b0;
      tag_valid   <= 1'b0;
      window_done <= 1'b0;
    end else begin
      stage_valid <= check_valid;
      late_valid  <= stage_valid;
      tag_valid   <= late_valid;
      window_done <= check_valid && (check_index == LAST_BIN);
    end
  end

  always_ff @(posedge clk) begin
    stage_first <= check_index == '0;
    stage_last  <= check_index == LAST_BIN;
    stage_index <= check_index;
    stage_user  <= check_user[USER_W-1:0];
    late_first  <= stage_first;
    late_last   <= stage_last;
    late_index  <= stage_index;
    late_user   <= stage_user;
    tag_first   <= late_first;
    tag_last    <= late_last;
    tag_index   <= late_index;
    tag_user    <= late_user;
  end

endmodule
