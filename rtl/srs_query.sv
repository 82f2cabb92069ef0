// ============================================================================
// srs_query.sv    query queue, period phase and subband dispatch
// ============================================================================

module srs_query
  import srs_pkg::*;
#(
  parameter int DEPTH = 4
) (
  input  logic              clk,
  input  logic              rst,
  input  logic              port_open,

  // query stream
  input  logic [31:0]       qry_tdata,
  input  logic              qry_tvalid,
  output logic              qry_tready,

  // output buffer reservation
  input  logic              room,
  output logic              reserve,

  // subband command to the partitions
  output logic              sb_valid,
  output logic [USER_W-1:0] sb_user,
  output logic [BIN_W-1:0]  sb_index,

  // subband of the result in the slices' output registers
  output logic              gather_start,
  output logic [USER_W-1:0] gather_user,
  output logic [BIN_W-1:0]  gather_subband,
  output logic              gather_last
);

  localparam int                 QUERY_W      = USER_W + 3 * BIN_W;
  localparam int                 POINTER_W    = $clog2(DEPTH);
  localparam int                 COUNT_W      = $clog2(DEPTH + 1);
  localparam logic [PHASE_W-1:0] ISSUE_PHASE  = PHASE_W'(7);
  localparam logic [PHASE_W-1:0] RESULT_PHASE = PHASE_W'(4);

  // --------------------------------------------------------------------------
  // Port register
  // --------------------------------------------------------------------------
  // A query is taken into this register first and enters the queue in the
  // next cycle, so that the port drives no queue enables.
  logic               ready_q;
  logic               transfer;
  logic               held_valid;
  logic [QUERY_W-1:0] held_query;

  assign qry_tready = ready_q && port_open;
  assign transfer   = qry_tvalid && qry_tready;

  always_ff @(posedge clk) begin
    held_query <= qry_tdata[QUERY_W-1:0];
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      held_valid <= 1'b0;
    end else begin
      held_valid <= transfer;
    end
  end

  // --------------------------------------------------------------------------
  // Queue
  // --------------------------------------------------------------------------
  logic [DEPTH-1:0][QUERY_W-1:0] queue;
  logic [POINTER_W-1:0]          write_pointer;
  logic [POINTER_W-1:0]          read_pointer;
  logic [COUNT_W-1:0]            count;
  logic [COUNT_W-1:0]            count_next;
  logic                          pop;

  assign count_next = count + COUNT_W'(held_valid) - COUNT_W'(pop);

  always_ff @(posedge clk) begin
    if (held_valid) begin
      queue[write_pointer] <= held_query;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      count         <= '0;
      ready_q       <= 1'b1;
    end else begin
      write_pointer <= write_pointer + POINTER_W'(held_valid);
      read_pointer  <= read_pointer + POINTER_W'(pop);
      count         <= count_next;
      ready_q       <= (count_next + COUNT_W'(transfer)) < COUNT_W'(DEPTH);
    end
  end

  // --------------------------------------------------------------------------
  // Head query
  // --------------------------------------------------------------------------
  logic [QUERY_W-1:0] head;
  logic               primed;
  logic [USER_W-1:0]  user;
  logic [BIN_W-1:0]   subband;
  logic [BIN_W-1:0]   remaining;
  logic [BIN_W-1:0]   stride;

  assign head = queue[read_pointer];

  always_ff @(posedge clk) begin
    if (rst || pop) begin
      primed <= 1'b0;
    end else if (count != '0) begin
      primed <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!primed) begin
      user      <= head[0 +: USER_W];
      subband   <= head[USER_W +: BIN_W];
      remaining <= head[USER_W + BIN_W +: BIN_W];
      stride    <= head[USER_W + 2 * BIN_W +: BIN_W];
    end else if (reserve) begin
      subband   <= subband + stride;
      remaining <= remaining - 1'b1;
    end
  end

  // --------------------------------------------------------------------------
  // Period phase and dispatch
  // --------------------------------------------------------------------------
  logic [PHASE_W-1:0] phase;
  logic               sb_last;

  always_ff @(posedge clk) begin
    if (rst) begin
      phase <= '0;
    end else begin
      phase <= phase + 1'b1;
    end
  end

  assign reserve = (phase == ISSUE_PHASE) && primed && room;
  assign pop     = reserve && (remaining == '0);

  always_ff @(posedge clk) begin
    if (rst) begin
      sb_valid <= 1'b0;
    end else if (phase == ISSUE_PHASE) begin
      sb_valid <= reserve;
    end
  end

  always_ff @(posedge clk) begin
    if (reserve) begin
      sb_user  <= user;
      sb_index <= subband;
      sb_last  <= remaining == '0;
    end
  end

  // --------------------------------------------------------------------------
  // Subband of the previous period, for the gather
  // --------------------------------------------------------------------------
  logic gather_valid;

  always_ff @(posedge clk) begin
    if (rst) begin
      gather_valid <= 1'b0;
    end else if (phase == ISSUE_PHASE) begin
      gather_valid <= sb_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (phase == ISSUE_PHASE) begin
      gather_user    <= sb_user;
      gather_subband <= sb_index;
      gather_last    <= sb_last;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      gather_start <= 1'b0;
    end else begin
      gather_start <= gather_valid && (phase == RESULT_PHASE);
    end
  end

endmodule
