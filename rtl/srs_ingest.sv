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
  localparam int OFFSET_W  = DRAINED_W - 5;

  localparam logic signed [OFFSET_W:0] ONE_WINDOW = 1;

  logic [NUM_SLICES-1:0]                valid_q;
  logic [NUM_SLICES-1:0]                transfer_q;
  logic [NUM_SLICES-1:0][1:0]           window_q;
  logic [NUM_SLICES-1:0][1:0]           last_number;
  logic [NUM_SLICES-1:0][DRAINED_W-1:0] drained;
  logic [NUM_SLICES-1:0]                drain;
  logic [NUM_SLICES-1:0]                hold;
  logic [NUM_SLICES-1:0]                presented;
  logic                                 realign;
  logic signed [DRAINED_W:0]            beat_offset [NUM_SLICES];
  logic signed [OFFSET_W-1:0]           window_offset [NUM_SLICES];
  logic signed [OFFSET_W:0]             offset [NUM_SLICES];
  logic [1:0]                           residue [NUM_SLICES];
  logic signed [OFFSET_W:0]             latest;
  logic [NUM_SLICES-1:0]                behind;

  always_ff @(posedge clk) begin
    valid_q    <= bin_tvalid;
    transfer_q <= transfer;
    for (int k = 0; k < NUM_SLICES; k++) begin
      window_q[k] <= bin_tuser[k][TUSER_W-1 -: 2];
    end
  end

  // Beats taken by each stream from the edge that took the errored beats
  // on, counted a cycle late from the registered transfers. The count
  // saturates, which bounds the skew that it can show.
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

  // A beat registered without a transfer is still on the port.
  assign hold      = ~drain & {NUM_SLICES{!run}};
  assign presented = valid_q & ~transfer_q;
  assign realign   = (&hold) && (&presented);

  // Each stream's position against stream 0, in windows: the drained beats
  // rounded to whole windows, moved by one window where the window numbers
  // differ from that by one. A difference of two is left to the beats.
  always_comb begin
    for (int k = 0; k < NUM_SLICES; k++) begin
      beat_offset[k]   = $signed({1'b0, drained[k]}) - $signed({1'b0, drained[0]});
      window_offset[k] = OFFSET_W'((beat_offset[k] + 64) >>> 7);
      residue[k]       = window_q[k] - window_q[0] - 2'(window_offset[k]);
      offset[k]        = (OFFSET_W + 1)'(window_offset[k]);
      if (residue[k] == 2'd1) begin
        offset[k] = offset[k] + ONE_WINDOW;
      end else if (residue[k] == 2'd3) begin
        offset[k] = offset[k] - ONE_WINDOW;
      end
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
  // Stream states
  // --------------------------------------------------------------------------
  // A draining stream takes a beat, then keeps tready low for a cycle to
  // read the window number of its next beat. A new number ends the drain
  // before that beat, where the window's tlast was missing, so that no drain
  // carries a stream past the end of its own window.
  logic                  run_next;
  logic [NUM_SLICES-1:0] drain_next;
  logic [NUM_SLICES-1:0] look;
  logic [NUM_SLICES-1:0] look_next;
  logic [NUM_SLICES-1:0] number_known;
  logic [NUM_SLICES-1:0] window_end;

  always_ff @(posedge clk) begin
    for (int k = 0; k < NUM_SLICES; k++) begin
      if (transfer[k]) begin
        last_number[k] <= bin_tuser[k][TUSER_W-1 -: 2];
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

  always_comb begin
    for (int k = 0; k < NUM_SLICES; k++) begin
      window_end[k] = number_known[k] && (bin_tuser[k][TUSER_W-1 -: 2] != last_number[k]);
    end
  end

  always_comb begin
    run_next   = run;
    drain_next = drain;
    look_next  = look;
    for (int k = 0; k < NUM_SLICES; k++) begin
      if (drain[k] && look[k] && bin_tvalid[k]) begin
        drain_next[k] = !window_end[k];
        look_next[k]  = 1'b0;
      end else if (drain[k] && !look[k] && transfer[k]) begin
        drain_next[k] = !bin_tlast[k];
        look_next[k]  = !bin_tlast[k];
      end
    end
    if (beat_error) begin
      run_next   = 1'b0;
      drain_next = ~last_transfer;
      look_next  = ~last_transfer;
    end else if (realign) begin
      if (behind == '0) begin
        run_next = 1'b1;
      end else begin
        drain_next = behind;
        look_next  = '0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      run     <= 1'b1;
      drain   <= '0;
      look    <= '0;
      ready_q <= '1;
    end else begin
      run     <= run_next;
      drain   <= drain_next;
      look    <= look_next;
      ready_q <= {NUM_SLICES{run_next}} | (drain_next & ~look_next);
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
