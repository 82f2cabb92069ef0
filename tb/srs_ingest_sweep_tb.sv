// ============================================================================
// srs_ingest_sweep_tb.sv    random fault and reset sweep of the ingest
// ============================================================================

module srs_ingest_sweep_tb;
  import srs_pkg::*;

  localparam int STREAMS       = NUM_SLICES;
  localparam int WINDOWS       = 30;
  localparam int FAULT_WINDOW  = 3;
  localparam int FAULT_WINDOWS = 3;
  localparam int RESET_CYCLES  = 8;
  localparam int EVENT_FIRST   = 300;
  localparam int EVENT_SPAN    = 2500;
  localparam int CYCLE_LIMIT   = 9000;
  localparam int REALIGN_LIMIT = 6;
  localparam int BEAT_LIMIT    = 63;

  typedef struct {
    int window;
    int bin;
    int number;
    int user;
    bit last;
  } beat_t;

  // --------------------------------------------------------------------------
  // Ingest
  // --------------------------------------------------------------------------
  logic                                clk = 1'b0;
  logic                                rst = 1'b1;
  logic [STREAMS-1:0]                  tvalid;
  logic [STREAMS-1:0][USER_W+1:0]      tuser;
  logic [STREAMS-1:0]                  tlast;
  logic [STREAMS-1:0]                  tready;
  logic                                tag_valid;
  logic                                tag_first;
  logic                                tag_last;
  logic [BIN_W-1:0]                    tag_index;
  logic [USER_W-1:0]                   tag_user;
  logic                                window_done;
  logic                                window_error;

  srs_ingest dut (
    .clk          (clk),
    .rst          (rst),
    .port_open    (!rst),
    .bin_tvalid   (tvalid),
    .bin_tuser    (tuser),
    .bin_tlast    (tlast),
    .bin_tready   (tready),
    .tag_valid    (tag_valid),
    .tag_first    (tag_first),
    .tag_last     (tag_last),
    .tag_index    (tag_index),
    .tag_user     (tag_user),
    .window_done  (window_done),
    .window_error (window_error)
  );

  always #0.5 clk = ~clk;

  // --------------------------------------------------------------------------
  // Sources
  // --------------------------------------------------------------------------
  beat_t beats [STREAMS][$];
  beat_t head [STREAMS];
  bit    presenting [STREAMS];
  int    pause_from [STREAMS][$];
  int    pause_to [STREAMS][$];
  int    stall_window [STREAMS];
  int    stall_length [STREAMS];
  int    stall_until [STREAMS];
  int    gap_until [STREAMS];
  int    window_gap;
  int    reset_at [$];
  int    cycle;
  int    scenario;
  string faults;

  function automatic void send_windows(int s);
    beat_t b;
    beats[s].delete();
    for (int w = 0; w < WINDOWS; w++) begin
      for (int i = 0; i < NUM_BINS; i++) begin
        b.window = w;
        b.bin    = i;
        b.number = w % 4;
        b.user   = 5;
        b.last   = i == NUM_BINS - 1;
        beats[s].push_back(b);
      end
    end
  endfunction

  function automatic int find(int s, int w, int i);
    foreach (beats[s][j]) begin
      if (beats[s][j].window == w && beats[s][j].bin == i) return j;
    end
    return -1;
  endfunction

  // A fault on a beat that an earlier fault removed is left out.
  function automatic void leave_out_window(int s, int w);
    int j;
    j = find(s, w, 0);
    if (j < 0) return;
    for (int i = 0; i < NUM_BINS; i++) beats[s].delete(j);
    faults = {faults, $sformatf(" leave_out(s%0d w%0d)", s, w)};
  endfunction

  function automatic void repeat_window(int s, int w);
    int    j;
    beat_t copy [$];
    j = find(s, w, 0);
    if (j < 0) return;
    for (int i = 0; i < NUM_BINS; i++) copy.push_back(beats[s][j + i]);
    for (int i = NUM_BINS - 1; i >= 0; i--) beats[s].insert(j + NUM_BINS, copy[i]);
    faults = {faults, $sformatf(" repeat_window(s%0d w%0d)", s, w)};
  endfunction

  function automatic void lose_beats(int s, int w, int i, int count);
    int j;
    j = find(s, w, i);
    if (j < 0) return;
    for (int k = 0; k < count; k++) beats[s].delete(j);
    faults = {faults, $sformatf(" lose(s%0d w%0d b%0d x%0d)", s, w, i, count)};
  endfunction

  function automatic void repeat_beat(int s, int w, int i, int count);
    int    j;
    beat_t copy;
    j = find(s, w, i);
    if (j < 0) return;
    copy      = beats[s][j];
    copy.last = 1'b0;
    for (int k = 0; k < count; k++) beats[s].insert(j + 1, copy);
    faults = {faults, $sformatf(" repeat(s%0d w%0d b%0d x%0d)", s, w, i, count)};
  endfunction

  function automatic void wrong_number(int s, int w, int i, int number, int count);
    int j;
    j = find(s, w, i);
    if (j < 0 || j + count > beats[s].size()) return;
    for (int k = 0; k < count; k++) beats[s][j + k].number = number;
    faults = {faults, $sformatf(" number(s%0d w%0d b%0d n%0d x%0d)", s, w, i, number, count)};
  endfunction

  function automatic void drop_tlast(int s, int w);
    int j;
    j = find(s, w, NUM_BINS - 1);
    if (j < 0) return;
    beats[s][j].last = 1'b0;
    faults = {faults, $sformatf(" no_tlast(s%0d w%0d)", s, w)};
  endfunction

  function automatic void move_tlast(int s, int w, int i);
    int j;
    int k;
    j = find(s, w, i);
    k = find(s, w, NUM_BINS - 1);
    if (j < 0 || k < 0) return;
    beats[s][k].last = 1'b0;
    beats[s][j].last = 1'b1;
    faults = {faults, $sformatf(" early_tlast(s%0d w%0d b%0d)", s, w, i)};
  endfunction

  function automatic void add_tlast(int s, int w, int i);
    int j;
    j = find(s, w, i);
    if (j < 0) return;
    beats[s][j].last = 1'b1;
    faults = {faults, $sformatf(" extra_tlast(s%0d w%0d b%0d)", s, w, i)};
  endfunction

  function automatic void wrong_user(int s, int w, int i);
    int j;
    j = find(s, w, i);
    if (j < 0) return;
    beats[s][j].user = 9;
    faults = {faults, $sformatf(" user(s%0d w%0d b%0d)", s, w, i)};
  endfunction

  // A source presents its next beat when it is neither paused nor stalled,
  // and keeps it until it is taken.
  always @(negedge clk) begin
    for (int s = 0; s < STREAMS; s++) begin
      bit paused;
      paused = cycle < stall_until[s] || cycle < gap_until[s];
      foreach (pause_from[s][k]) begin
        if (cycle >= pause_from[s][k] && cycle < pause_to[s][k]) paused = 1'b1;
      end
      if (!presenting[s] && beats[s].size() > 0) begin
        if (stall_length[s] > 0 && beats[s][0].window == stall_window[s] &&
            beats[s][0].bin == NUM_BINS - 1) begin
          stall_until[s]  = cycle + stall_length[s];
          stall_length[s] = 0;
          paused          = 1'b1;
        end
        if (!paused) begin
          head[s]       = beats[s].pop_front();
          presenting[s] = 1'b1;
        end
      end
      tvalid[s] = presenting[s];
      tuser[s]  = {2'(head[s].number), USER_W'(head[s].user)};
      tlast[s]  = head[s].last;
    end
  end

  // --------------------------------------------------------------------------
  // Windows taken
  // --------------------------------------------------------------------------
  beat_t taken [STREAMS][$];
  bit    complete [WINDOWS];
  int    mixed;
  int    out_of_order;
  int    event_window;
  int    failures;
  int    worst;

  always @(posedge clk) begin
    bit ok;
    bit whole;
    cycle <= cycle + 1;
    if (!rst && dut.beat_taken) begin
      for (int s = 0; s < STREAMS; s++) taken[s].push_back(head[s]);
      if (dut.bin_index == NUM_BINS - 1) begin
        // A source that repeats beats and then sends tlast early can give a
        // window that looks whole; its beats are out of order but all of one
        // source window, so it is counted apart and not as a failure.
        ok    = 1'b1;
        whole = 1'b1;
        for (int s = 0; s < STREAMS; s++) begin
          if (taken[s].size() != NUM_BINS) whole = 1'b0;
          foreach (taken[s][i]) begin
            if (taken[s][i].window != taken[0][0].window) ok = 1'b0;
            if (taken[s][i].bin != i) whole = 1'b0;
          end
        end
        if (ok && !whole) begin
          out_of_order++;
        end else if (ok) begin
          complete[taken[0][0].window] = 1'b1;
        end else begin
          mixed++;
          $display("MIXED case %0d cycle %0d, windows %0d %0d %0d %0d:%s", scenario, cycle,
                   taken[0][0].window, taken[1][0].window, taken[2][0].window,
                   taken[3][0].window, faults);
        end
        for (int s = 0; s < STREAMS; s++) taken[s].delete();
      end
    end
    if (rst || dut.beat_error) begin
      for (int s = 0; s < STREAMS; s++) taken[s].delete();
    end
    for (int s = 0; s < STREAMS; s++) begin
      if (tvalid[s] && tready[s]) begin
        presenting[s] <= 1'b0;
        if (head[s].bin == NUM_BINS - 1) gap_until[s] <= cycle + 1 + window_gap;
      end
    end
  end

  // clk resets, and the latest window presented when a reset, a pause or a
  // stall ends
  always @(posedge clk) begin
    bit ended;
    ended = 1'b0;
    foreach (reset_at[k]) begin
      if (cycle == reset_at[k]) rst <= 1'b1;
      if (cycle == reset_at[k] + RESET_CYCLES) begin
        rst   <= 1'b0;
        ended  = 1'b1;
      end
    end
    for (int s = 0; s < STREAMS; s++) begin
      foreach (pause_to[s][k]) if (cycle == pause_to[s][k]) ended = 1'b1;
      if (cycle == stall_until[s]) ended = 1'b1;
    end
    if (ended) begin
      for (int s = 0; s < STREAMS; s++) begin
        if (presenting[s] && head[s].window > event_window) event_window = head[s].window;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Cases
  // --------------------------------------------------------------------------
  // Up to three faults in windows 3 to 5, within the limits of the
  // specification: one stream a window ahead or behind, and at most 63 beats
  // lost or repeated by each source.
  task automatic add_faults();
    int lost [STREAMS];
    bit window_used;
    int s;
    int w;
    int i;
    int count;
    for (int k = 0; k < STREAMS; k++) lost[k] = 0;
    window_used = 1'b0;
    repeat ($urandom_range(1, 3)) begin
      s = $urandom_range(0, STREAMS - 1);
      w = FAULT_WINDOW + $urandom_range(0, FAULT_WINDOWS - 1);
      i = $urandom_range(0, NUM_BINS - 2);
      case ($urandom_range(0, 11))
        0: if (!window_used) begin
          leave_out_window(s, w);
          window_used = 1'b1;
        end
        1: if (!window_used) begin
          repeat_window(s, w);
          window_used = 1'b1;
        end
        2: if (lost[s] < BEAT_LIMIT) begin
          count = $urandom_range(1, BEAT_LIMIT - lost[s]);
          if (i + count < NUM_BINS) begin
            lose_beats(s, w, i, count);
            lost[s] += count;
          end
        end
        3: if (lost[s] < BEAT_LIMIT) begin
          count = $urandom_range(1, BEAT_LIMIT - lost[s]);
          repeat_beat(s, w, i, count);
          lost[s] += count;
        end
        4: wrong_number(s, w, i, (w + $urandom_range(1, 3)) % 4, 1);
        5: wrong_number(s, w, i, (w + $urandom_range(1, 3)) % 4, 2);
        6: wrong_number(s, w, 0, (w + $urandom_range(1, 3)) % 4, 1);
        7: begin
          drop_tlast(s, w);
          if ($urandom_range(0, 1)) drop_tlast(s, w + 1);
        end
        8: move_tlast(s, w, i);
        9: wrong_user(s, w, i);
        10: add_tlast(s, w, i);
        default: begin
          move_tlast(s, w, i);
          wrong_number(s, w, i + 1, (w + 1) % 4, 1);
        end
      endcase
    end
  endtask

  task automatic run_case(int seed);
    int s;
    int start;
    int first;
    void'($urandom(seed));
    faults = "";
    for (int k = 0; k < STREAMS; k++) begin
      send_windows(k);
      pause_from[k].delete();
      pause_to[k].delete();
      stall_length[k] = 0;
      stall_until[k]  = 0;
      gap_until[k]    = 0;
      presenting[k]   = 1'b0;
      taken[k].delete();
    end
    reset_at.delete();
    foreach (complete[k]) complete[k] = 1'b0;
    event_window = 0;
    mixed        = 0;

    // The sources pause alike after each window in one case of three, which
    // is a bubble in RUN and a pause at a different time on each stream out
    // of it.
    window_gap = 0;
    if ($urandom_range(0, 2) == 0) begin
      window_gap = $urandom_range(1, 3);
      faults = {faults, $sformatf(" gap(%0d)", window_gap)};
    end
    add_faults();
    repeat ($urandom_range(0, 2)) begin
      s     = $urandom_range(0, STREAMS - 1);
      start = EVENT_FIRST + $urandom_range(0, EVENT_SPAN);
      pause_from[s].push_back(start);
      pause_to[s].push_back(start + $urandom_range(1, 200));
      faults = {faults, $sformatf(" pause(s%0d @%0d)", s, start)};
    end
    if ($urandom_range(0, 3) == 0) begin
      s               = $urandom_range(0, STREAMS - 1);
      stall_window[s] = FAULT_WINDOW + $urandom_range(0, FAULT_WINDOWS);
      stall_length[s] = $urandom_range(1, 150);
      faults = {faults, $sformatf(" stall(s%0d w%0d x%0d)", s, stall_window[s], stall_length[s])};
    end
    repeat ($urandom_range(0, 3)) begin
      start = EVENT_FIRST + $urandom_range(0, EVENT_SPAN);
      reset_at.push_back(start);
      faults = {faults, $sformatf(" reset(@%0d)", start)};
    end

    cycle = 0;
    rst   = 1'b1;
    repeat (10) @(posedge clk);
    rst <= 1'b0;
    while (cycle < CYCLE_LIMIT && beats[0].size() + beats[1].size() + beats[2].size() + beats[3].size() > 0) begin
      @(posedge clk);
    end
    repeat (20) @(posedge clk);

    // Windows before the faults are taken, and every window from the first
    // one taken after the last event on, within a few windows of it.
    for (int k = 0; k < FAULT_WINDOW - 1; k++) begin
      if (!complete[k]) begin
        $display("LOST case %0d window %0d before the faults:%s", scenario, k, faults);
        failures++;
      end
    end
    if (event_window < FAULT_WINDOW + FAULT_WINDOWS) event_window = FAULT_WINDOW + FAULT_WINDOWS;
    first = event_window + 1;
    while (first < WINDOWS && !complete[first]) first++;
    if (first - event_window > worst) worst = first - event_window;
    if (first - event_window > REALIGN_LIMIT) begin
      $display("NOREALIGN case %0d nothing taken within %0d windows after window %0d:%s", scenario,
               REALIGN_LIMIT, event_window, faults);
      failures++;
    end
    for (int k = first; k < WINDOWS - 2; k++) begin
      if (!complete[k]) begin
        $display("NOREALIGN case %0d window %0d lost after window %0d was taken:%s", scenario, k,
                 first, faults);
        failures++;
        break;
      end
    end
    if (mixed != 0) failures++;
  endtask

  initial begin
    int first;
    int count;
    if (!$value$plusargs("first=%d", first)) first = 1;
    if (!$value$plusargs("count=%d", count)) count = 1000;
    failures     = 0;
    worst        = 0;
    out_of_order = 0;
    for (scenario = first; scenario < first + count; scenario++) run_case(scenario);
    $display("SWEEP cases %0d to %0d: %0d failed", first, first + count - 1, failures);
    $display("SWEEP first window taken at most %0d windows after the last event", worst);
    $display("SWEEP %0d windows taken whole from out-of-order beats of one source window", out_of_order);
    if (failures == 0) $display("SWEEP PASS");
    $finish;
  end

endmodule
