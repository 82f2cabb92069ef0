// ============================================================================
// srs_cand_store.sv    double-buffered candidate gain lists
// ============================================================================

module srs_cand_store
  import srs_pkg::*;
(
  input  logic              clk,
  input  logic              rst,

  // bin of edge t, in cycle t+10
  input  logic [127:0]      bin_late,

  // decision
  input  logic              dec_insert,
  input  logic [SLOT_W-1:0] dec_slot,
  input  logic              dec_parity,

  // merge read port
  input  logic              read_lock,
  input  logic              read_parity,
  input  logic [SLOT_W-1:0] read_entry,
  input  logic              read_half,
  output logic [63:0]       read_word
);

  localparam int SETS   = 2;
  localparam int PARTS  = 4;
  localparam int PART_W = 128 / PARTS;

  // --------------------------------------------------------------------------
  // Decision input register (t+8)
  // --------------------------------------------------------------------------
  logic              insert_q;
  logic [SLOT_W-1:0] slot_q;
  logic              parity_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      insert_q <= 1'b0;
    end else begin
      insert_q <= dec_insert;
    end
    slot_q   <= dec_slot;
    parity_q <= dec_parity;
  end

  // --------------------------------------------------------------------------
  // Entry enables (t+9 and t+10)
  // --------------------------------------------------------------------------
  // An entry at or below the slot is written; the slot's own entry takes the
  // new bin and the others take the entry above.
  logic [SETS-1:0][NUM_TAPS-1:0]            write_q;
  logic [NUM_TAPS-1:0]                      take_q;
  logic [SETS-1:0][NUM_TAPS-1:0][PARTS-1:0] write_fan_q;
  logic [SETS-1:0][NUM_TAPS-1:0][PARTS-1:0] take_fan_q;

  always_ff @(posedge clk) begin
    for (int e = 0; e < NUM_TAPS; e++) begin
      take_q[e] <= slot_q == SLOT_W'(e);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      write_q     <= '0;
      write_fan_q <= '0;
    end else begin
      for (int p = 0; p < SETS; p++) begin
        for (int e = 0; e < NUM_TAPS; e++) begin
          write_q[p][e] <= insert_q && parity_q == 1'(p) && slot_q <= SLOT_W'(e);
          write_fan_q[p][e] <= {PARTS{write_q[p][e]}};
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int p = 0; p < SETS; p++) begin
      for (int e = 0; e < NUM_TAPS; e++) begin
        take_fan_q[p][e] <= {PARTS{take_q[e]}};
      end
    end
  end

  // --------------------------------------------------------------------------
  // Candidate registers (t+11)
  // --------------------------------------------------------------------------
  logic [SETS-1:0][NUM_TAPS-1:0][127:0] cand_q;

  for (genvar p = 0; p < SETS; p++) begin : g_set
    for (genvar e = 0; e < NUM_TAPS; e++) begin : g_entry
      logic [127:0] above;

      if (e == 0) begin : g_head
        assign above = bin_late;
      end else begin : g_body
        assign above = cand_q[p][e-1];
      end

      for (genvar q = 0; q < PARTS; q++) begin : g_part
        always_ff @(posedge clk) begin
          if (write_fan_q[p][e][q]) begin
            if (take_fan_q[p][e][q]) begin
              cand_q[p][e][PART_W*q +: PART_W] <= bin_late[PART_W*q +: PART_W];
            end else begin
              cand_q[p][e][PART_W*q +: PART_W] <= above[PART_W*q +: PART_W];
            end
          end
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Merge read port
  // --------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    read_word <= cand_q[read_parity][read_entry][64*read_half +: 64];
  end

endmodule
