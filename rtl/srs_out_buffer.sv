// ============================================================================
// srs_out_buffer.sv    channel beat buffer with subband reservation
// ============================================================================

module srs_out_buffer
  import srs_pkg::*;
(
  input  logic                               clk,
  input  logic                               rst,
  input  logic                               port_open,

  // reservation
  input  logic                               reserve,
  output logic                               room,

  // beats from the gather
  input  logic                               push,
  input  logic [2*OUT_W*SLICE_PORTS-1:0]     push_data,
  input  logic [EXP_W+USER_W+BIN_W-1:0]      push_user,
  input  logic                               push_last,

  // channel stream
  output logic [2*OUT_W*SLICE_PORTS-1:0]     m_tdata,
  output logic [EXP_W+USER_W+BIN_W-1:0]      m_tuser,
  output logic                               m_tlast,
  output logic                               m_tvalid,
  input  logic                               m_tready
);

  // The buffer holds three vectors, counting the output register. Results
  // leave the slices 20 cycles after their period, so three subbands hold
  // reservations at once when queries run back to back, and room for two
  // would halve the rate.
  localparam int BEATS    = 3 * NUM_SLICES;
  localparam int ENTRIES  = BEATS - 1;
  localparam int BEAT_W   = 2 * OUT_W * SLICE_PORTS + EXP_W + USER_W + BIN_W + 1;
  localparam int COUNT_W  = $clog2(ENTRIES + 1);
  localparam int CREDIT_W = $clog2(BEATS + 1);

  // --------------------------------------------------------------------------
  // Storage
  // --------------------------------------------------------------------------
  logic [ENTRIES-1:0][BEAT_W-1:0] entry;
  logic [ENTRIES-1:0]             write_select;
  logic [ENTRIES-1:0]             read_select;
  logic [COUNT_W-1:0]             count;
  logic                           out_valid;
  logic                           sent;
  logic                           load;
  logic                           pop;

  assign m_tvalid = out_valid && port_open;
  assign sent     = m_tvalid && m_tready;
  assign load     = !out_valid || sent;
  assign pop      = load && (count != '0);

  always_ff @(posedge clk) begin
    for (int i = 0; i < ENTRIES; i++) begin
      if (push && write_select[i]) begin
        entry[i] <= {push_last, push_user, push_data};
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      write_select <= ENTRIES'(1);
      read_select  <= ENTRIES'(1);
      count        <= '0;
    end else begin
      if (push) begin
        write_select <= {write_select[ENTRIES-2:0], write_select[ENTRIES-1]};
      end
      if (pop) begin
        read_select <= {read_select[ENTRIES-2:0], read_select[ENTRIES-1]};
      end
      case ({push, pop})
        2'b10:   count <= count + 1'b1;
        2'b01:   count <= count - 1'b1;
        default: count <= count;
      endcase
    end
  end

  // --------------------------------------------------------------------------
  // Output register
  // --------------------------------------------------------------------------
  logic [BEAT_W-1:0] head;

  always_comb begin
    head = '0;
    for (int i = 0; i < ENTRIES; i++) begin
      if (read_select[i]) begin
        head = head | entry[i];
      end
    end
  end

  // An empty buffer loads a stale head, which out_valid leaves unsent.
  always_ff @(posedge clk) begin
    if (load) begin
      {m_tuser, m_tdata} <= head[BEAT_W-2:0];
    end
  end

  // tlast is reset, so that no control output is unknown before the first beat
  always_ff @(posedge clk) begin
    if (rst) begin
      m_tlast <= 1'b0;
    end else if (pop) begin
      m_tlast <= head[BEAT_W-1];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid <= 1'b0;
    end else if (pop) begin
      out_valid <= 1'b1;
    end else if (sent) begin
      out_valid <= 1'b0;
    end
  end

  // --------------------------------------------------------------------------
  // Reservation
  // --------------------------------------------------------------------------
  logic [CREDIT_W-1:0] free;
  logic [CREDIT_W-1:0] free_kept;

  assign free_kept = reserve ? free - CREDIT_W'(NUM_SLICES) : free;

  always_ff @(posedge clk) begin
    if (rst) begin
      free <= CREDIT_W'(BEATS);
    end else if (sent) begin
      free <= free_kept + 1'b1;
    end else begin
      free <= free_kept;
    end
  end

  assign room = free >= CREDIT_W'(NUM_SLICES);

endmodule
