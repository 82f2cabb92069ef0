// ============================================================================
// srs_list_update.sv    strongest-bin list and insertion decision
// ============================================================================

module srs_list_update
  import srs_pkg::*;
(
  input  logic                             clk,
  input  logic                             rst,

  // bin from the input registers
  input  logic [PP_W-1:0]                  pp0,
  input  logic [PP_W-1:0]                  pp1,
  input  logic [PP_W-1:0]                  pp2,
  input  logic [PP_W-1:0]                  pp3,
  input  logic                             bin_valid,
  input  logic                             bin_first,
  input  logic                             bin_last,
  input  logic [BIN_W-1:0]                 bin_index,
  input  logic [USER_W-1:0]                bin_user,
  input  logic [BP_W-1:0]                  noise_floor,

  // decision
  output logic                             dec_insert,
  output logic [SLOT_W-1:0]                dec_slot,
  output logic                             dec_parity,

  // final list of a complete window
  output logic                             window_end,
  output logic [USER_W-1:0]                window_user,
  output logic                             window_parity,
  output logic [NUM_TAPS-1:0]              final_valid,
  output logic [NUM_TAPS-1:0][BIN_W-1:0]   final_index,
  output logic [NUM_TAPS-1:0][BP_W-1:0]    final_power
);

  // ==========================================================================
  // Bin power and noise-floor flag
  // ==========================================================================

  logic [BP_W-1:0]   power_sum;
  logic [BP_W+1:0]   floor_margin;
  logic [BP_W-1:0]   bin_power;
  logic              bin_qualifies;
  logic              list_restart;
  logic              bin_closes;
  logic [BIN_W-1:0]  new_index;
  logic [USER_W-1:0] new_user;

  assign power_sum = BP_W'(pp0) + BP_W'(pp1) + BP_W'(pp2) + BP_W'(pp3);

  // The carry of sum + ~floor is sum > floor, without a compare after the sum.
  assign floor_margin = (BP_W+2)'(pp0) + (BP_W+2)'(pp1) + (BP_W+2)'(pp2) + (BP_W+2)'(pp3)
                      + {1'b0, ~{1'b0, noise_floor}};

  always_ff @(posedge clk) begin
    if (rst) begin
      bin_qualifies <= 1'b0;
      list_restart  <= 1'b0;
      bin_closes    <= 1'b0;
    end else begin
      bin_qualifies <= bin_valid & floor_margin[BP_W+1];
      list_restart  <= bin_valid & bin_first;
      bin_closes    <= bin_valid & bin_last;
    end
  end

  always_ff @(posedge clk) begin
    bin_power <= power_sum;
    new_index <= bin_index;
    new_user  <= bin_user;
  end

  // ==========================================================================
  // List compare
  // ==========================================================================

  logic [NUM_TAPS-1:0]            list_valid;
  logic [NUM_TAPS-1:0][BIN_W-1:0] list_index;
  logic [NUM_TAPS-1:0][BP_W-1:0]  list_power;

  logic [NUM_TAPS-1:0]            entry_live;
  logic [NUM_TAPS-1:0]            stronger;
  logic [NUM_TAPS-1:0]            insert_point;
  logic [NUM_TAPS-1:0]            take_new;
  logic [NUM_TAPS-1:0]            take_above;

  // The list is sorted, so stronger is a thermometer code that rises at the
  // insertion slot.
  always_comb begin
    for (int i = 0; i < NUM_TAPS; i++) begin
      entry_live[i] = list_valid[i] & ~list_restart;
      stronger[i]   = ~entry_live[i] | (bin_power > list_power[i]);
    end

    insert_point[0] = stronger[0];
    take_above[0]   = 1'b0;
    for (int i = 1; i < NUM_TAPS; i++) begin
      insert_point[i] = stronger[i] & ~stronger[i-1];
      take_above[i]   = bin_qualifies & stronger[i-1];
    end
    take_new = {NUM_TAPS{bin_qualifies}} & insert_point;
  end

  // ==========================================================================
  // List shift
  // ==========================================================================

  logic [NUM_TAPS-1:0]            next_valid;
  logic [NUM_TAPS-1:0][BIN_W-1:0] next_index;
  logic [NUM_TAPS-1:0][BP_W-1:0]  next_power;

  always_comb begin
    for (int i = 0; i < NUM_TAPS; i++) begin
      next_valid[i] = entry_live[i];
      next_index[i] = list_index[i];
      next_power[i] = list_power[i];
      if (take_new[i]) begin
        next_valid[i] = 1'b1;
        next_index[i] = new_index;
        next_power[i] = bin_power;
      end
    end
    for (int i = 1; i < NUM_TAPS; i++) begin
      if (take_above[i]) begin
        next_valid[i] = entry_live[i-1];
        next_index[i] = list_index[i-1];
        next_power[i] = list_power[i-1];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      list_valid <= '0;
    end else begin
      list_valid <= next_valid;
    end
  end

  always_ff @(posedge clk) begin
    list_index <= next_index;
    list_power <= next_power;
  end

  // ==========================================================================
  // Decision and parity
  // ==========================================================================

  logic [SLOT_W-1:0] insert_slot;
  logic              parity;

  always_comb begin
    insert_slot = '0;
    for (int i = 0; i < NUM_TAPS; i++) begin
      if (insert_point[i]) begin
        insert_slot = insert_slot | SLOT_W'(i);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      dec_insert <= 1'b0;
      dec_slot   <= '0;
      dec_parity <= 1'b0;
      parity     <= 1'b0;
    end else begin
      dec_insert <= bin_qualifies & stronger[NUM_TAPS-1];
      dec_slot   <= insert_slot;
      dec_parity <= parity;
      if (bin_closes) begin
        parity <= ~parity;
      end
    end
  end

  // ==========================================================================
  // Final list
  // ==========================================================================

  assign window_end    = bin_closes;
  assign window_user   = new_user;
  assign window_parity = parity;
  assign final_valid   = next_valid;
  assign final_index   = next_index;
  assign final_power   = next_power;

endmodule
