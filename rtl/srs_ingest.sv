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
  // Realignment by drained beats and window number
  // --------------------------------------------------------------------------
  localparam int DRAINED_W = 10;

  localparam logic signed [DRAINED_W:0] HALF_WINDOW = 64;

  logic [NUM_SLICES-1:0]                valid_q;
  logic [NUM_SLICES-1:0]                transfer_q;
  logic [NUM_SLICES-1:0][1:0]           window_q;
  logic [NUM_SLICES-1:0][DRAINED_W-1:0] drained;
  logic [NUM_SLICES-1:0]                drain;
  logic [NUM_SLICES-1:0]                hold;
  logic [NUM_SLICES-1:0]                presented;
  logic                                 realign;
  logic signed [DRAINED_W:0]            beat_offset [NUM_SLICES];
  logic [1:0]                           residue [NUM_SLICES];
  logic signed [2:0]                    offset [NUM_SLICES];
  logic signed [2:0]                    latest;
  logic [NUM_SLICES-1:0]                behind;

  always_ff @(posedge clk) begin
    valid_q    <= bin_tvalid;
    transfer_q <= transfer;
    for (int k = 0; k < NUM_SLICES; k++) begin
      window_q[k] <= bin_tuser[k][TUSER_W-1 -: 2];
    end
  end

  // Beats taken by each stream from the edge that took the errored beats
  // on, counted a cycle late from the registered transfers
  always_ff @(posedge clk) begin
    if (rst) begin
      drained <= '0;
    end else begin
      for (int k = 0; k < NUM_SLICES; k++) begin
        if (check_error) begin
          drained[k] <= DRAINED_W'(transfer_q[k]);
        end else if (!run && transfer_q[k] && !(&drained[k])) begin
          drained[k] <= drained[k] + 1'b1;
        end
      end
    end
  end

  assign hold      = ~drain & {NUM_SLICES{!run}};
  assign presented = valid_q & ~transfer_q;
  assign realign   = (&hold) && (&presented);

  // Each stream's position against stream 0, in windows, from the window
  // numbers. Numbers two apart are read as two windows ahead or behind when
  // the drained beats differ by half a window or more that way, and as equal
  // otherwise.
  always_comb begin
    for (int k = 0; k < NUM_SLICES; k++) begin
      beat_offset[k] = $signed({1'b0, drained[k]}) - $signed({1'b0, drained[0]});
      residue[k]     = window_q[k] - window_q[0];
      case (residue[k])
        2'd1:    offset[k] = 3'sd1;
        2'd3:    offset[k] = -3'sd1;
        2'd2:    offset[k] = (beat_offset[k] >= HALF_WINDOW)  ? 3'sd2 :
                             (beat_offset[k] <= -HALF_WINDOW) ? -3'sd2 : 3'sd0;
        default: offset[k] = 3'sd0;
      endcase
    end
    latest = offset[0];
    for (int k = 1; k < NUM_SLICES; k++) begin
      if (offset[k] > latest) begin
        latest = offset[k];
      end
    end
    for (int k = 0; k < NUM_SLICES; k++) begin
      behind[k] = offset[k] != latest;
    end
  end

  // --------------------------------------------------------------------------
  // Window end of a draining stream
  // --------------------------------------------------------------------------
  // The draining streams move together: every tready stays low in a look
  // cycle until each draining stream presents a beat, and the streams that
  // go on then take one beat each in the next cycle. A paused source
  // therefore holds back every drain, and a clk reset finds each stream in
  // its window or at its end.
  //
  // A drain ends before a beat of another window number that follows a beat
  // with tlast, or after a beat of another number when the next beat
  // carries that number too. One beat of a wrong number inside the window
  // therefore never ends it, and a tlast inside the window is drained
  // through.
  logic [NUM_SLICES-1:0][1:0] number;
  logic [NUM_SLICES-1:0][1:0] last_number;
  logic [NUM_SLICES-1:0][1:0] drain_number;
  logic [NUM_SLICES-1:0]      last_tlast;
  logic [NUM_SLICES-1:0]      number_known;
  logic [NUM_SLICES-1:0]      first;
  logic [NUM_SLICES-1:0]      changed;
  logic [NUM_SLICES-1:0]      one_in;
  logic [NUM_SLICES-1:0]      confirmed;
  logic [NUM_SLICES-1:0]      window_end;
  logic [NUM_SLICES-1:0]      take_q;
  logic [1:0]                 run_number;
  logic                       look;
  logic                       decide;

  always_comb begin
    for (int k = 0; k < NUM_SLICES; k++) begin
      number[k]     = bin_tuser[k][TUSER_W-1 -: 2];
      confirmed[k]  = changed[k] && (number[k] == last_number[k]);
      window_end[k] = !first[k] &&
                      (confirmed[k] || (last_tlast[k] && (number[k] != drain_number[k])));
    end
  end

  assign run_number = window_user[TUSER_W-1 -: 2];
  assign look       = !run && (take_q == '0);
  assign decide     = look && (|drain) && (&(bin_tvalid | ~drain));

  always_ff @(posedge clk) begin
    for (int k = 0; k < NUM_SLICES; k++) begin
      if (transfer[k]) begin
        last_number[k] <= number[k];
        last_tlast[k]  <= bin_tlast[k];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      number_known <= '0;
    end else begin
      number_known <= number_known | transfer;
    end
  end

  // --------------------------------------------------------------------------
  // Stream states
  // --------------------------------------------------------------------------
  logic                  run_next;
  logic [NUM_SLICES-1:0] drain_next;
  logic [NUM_SLICES-1:0] take_next;
  logic [NUM_SLICES-1:0] first_next;
  logic [NUM_SLICES-1:0] changed_next;
  logic [NUM_SLICES-1:0] one_in_next;
  logic [NUM_SLICES-1:0][1:0] drain_number_next;

  always_comb begin
    run_next          = run;
    drain_next        = drain;
    take_next         = '0;
    first_next        = first;
    changed_next      = changed;
    one_in_next       = one_in;
    drain_number_next = drain_number;

    // beats taken in a drain
    for (int k = 0; k < NUM_SLICES; k++) begin
      if (!run && transfer[k]) begin
        if (first[k]) begin
          drain_number_next[k] = number[k];
          changed_next[k]      = 1'b0;
        end else begin
          changed_next[k] = (number[k] != drain_number[k]) && !last_tlast[k];
        end
        first_next[k] = 1'b0;
      end
    end

    // look
    if (decide) begin
      for (int k = 0; k < NUM_SLICES; k++) begin
        if (drain[k]) begin
          if (window_end[k]) begin
            drain_next[k]  = 1'b0;
            one_in_next[k] = confirmed[k];
          end else begin
            take_next[k] = 1'b1;
          end
          if (changed[k] && !confirmed[k]) begin
            changed_next[k] = 1'b0;
          end
        end
      end
    end

    if (beat_error) begin
      run_next    = 1'b0;
      drain_next  = '1;
      take_next   = '0;
      one_in_next = '0;
      for (int k = 0; k < NUM_SLICES; k++) begin
        first_next[k] = !transfer[k] && !number_known[k];
        if (bin_index == '0) begin
          drain_number_next[k] = transfer[k] ? number[k] : last_number[k];
          changed_next[k]      = 1'b0;
        end else begin
          drain_number_next[k] = run_number;
          changed_next[k]      = transfer[k] && (number[k] != run_number);
        end
      end
    end else if (realign) begin
      if (behind != '0) begin
        drain_next = behind;
      end else if (one_in != '0) begin
        drain_next = '1;
      end else begin
        run_next = 1'b1;
      end
      if (!run_next) begin
        take_next   = drain_next;
        first_next  = drain_next;
        one_in_next = one_in & ~drain_next;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      run     <= 1'b1;
      drain   <= '0;
      take_q  <= '0;
      first   <= '0;
      changed <= '0;
      one_in  <= '0;
      ready_q <= '1;
    end else begin
      run     <= run_next;
      drain   <= drain_next;
      take_q  <= take_next;
      first   <= first_next;
      changed <= changed_next;
      one_in  <= one_in_next;
      ready_q <= {NUM_SLICES{run_next}} | take_next;
    end
  end

  always_ff @(posedge clk) begin
    drain_number <= drain_number_next;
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
