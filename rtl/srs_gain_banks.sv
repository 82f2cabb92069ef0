// ============================================================================
// srs_gain_banks.sv    four gain banks and their access registers
// ============================================================================

module srs_gain_banks
  import srs_pkg::*;
(
  input  logic              clk,
  input  logic              rst,
  input  logic              scan_en,

  // reconstruction read, for the next cycle
  input  logic              recon_read,
  input  logic [3:0]        recon_word,
  input  logic [USER_W-1:0] recon_user,

  // merge read and write, for the next cycle
  input  logic [USER_W-1:0] merge_user,
  input  logic              merge_read,
  input  logic [3:0]        merge_read_word,
  input  logic              merge_write,
  input  logic [3:0]        merge_write_word,
  input  logic [63:0]       merge_write_data,

  // read data, in the cycle after the access
  output logic [3:0][63:0]  bank_data
);

  localparam int BANKS = 4;

  logic [63:0] write_data_q;

  always_ff @(posedge clk) begin
    write_data_q <= merge_write_data;
  end

  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    logic       recon_hit;
    logic       read_hit;
    logic       write_hit;
    logic       enable_q;
    logic       write_q;
    logic [7:0] address_q;

    assign recon_hit = recon_read  && recon_word[1:0]       == 2'(b);
    assign read_hit  = merge_read  && merge_read_word[1:0]  == 2'(b);
    assign write_hit = merge_write && merge_write_word[1:0] == 2'(b);

    // access registers
    always_ff @(posedge clk) begin
      if (rst) begin
        enable_q <= 1'b0;
        write_q  <= 1'b0;
      end else begin
        enable_q <= recon_hit || read_hit || write_hit;
        write_q  <= write_hit && !recon_hit && !read_hit;
      end
    end

    always_ff @(posedge clk) begin
      if (recon_hit) begin
        address_q <= {recon_user, recon_word[3:2]};
      end else if (read_hit) begin
        address_q <= {merge_user, merge_read_word[3:2]};
      end else begin
        address_q <= {merge_user, merge_write_word[3:2]};
      end
    end

    srs_gain_ram u_ram (
      .clk         (clk),
      .test_enable (scan_en),
      .enable      (enable_q),
      .write       (write_q),
      .address     (address_q),
      .write_data  (write_data_q),
      .read_data   (bank_data[b])
    );
  end

endmodule
