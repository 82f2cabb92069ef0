// ============================================================================
// power_small.v    four-bit counter of kit cells, power self-test
// ============================================================================

module power_small (clk, en, count, parity);
 input clk;
 input en;
 output [3:0] count;
 output parity;

 wire clk_leaf;
 wire [3:0] state_n;
 wire [3:0] next;
 wire [3:1] carry;
 wire parity_low;
 wire parity_high;

 // clock buffer
 BUFx2_ASAP7_75t_R clock_buffer (.A(clk),
    .Y(clk_leaf));

 // state
 DFFHQNx1_ASAP7_75t_R state_0 (.CLK(clk_leaf),
    .D(next[0]),
    .QN(state_n[0]));
 DFFHQNx1_ASAP7_75t_R state_1 (.CLK(clk_leaf),
    .D(next[1]),
    .QN(state_n[1]));
 DFFHQNx1_ASAP7_75t_R state_2 (.CLK(clk_leaf),
    .D(next[2]),
    .QN(state_n[2]));
 DFFHQNx1_ASAP7_75t_R state_3 (.CLK(clk_leaf),
    .D(next[3]),
    .QN(state_n[3]));
 INVx1_ASAP7_75t_R count_0 (.A(state_n[0]),
    .Y(count[0]));
 INVx1_ASAP7_75t_R count_1 (.A(state_n[1]),
    .Y(count[1]));
 INVx1_ASAP7_75t_R count_2 (.A(state_n[2]),
    .Y(count[2]));
 INVx1_ASAP7_75t_R count_3 (.A(state_n[3]),
    .Y(count[3]));

 // increment
 XOR2xp5_ASAP7_75t_R sum_0 (.A(count[0]),
    .B(en),
    .Y(next[0]));
 AND2x2_ASAP7_75t_R carry_1 (.A(count[0]),
    .B(en),
    .Y(carry[1]));
 XOR2xp5_ASAP7_75t_R sum_1 (.A(count[1]),
    .B(carry[1]),
    .Y(next[1]));
 AND2x2_ASAP7_75t_R carry_2 (.A(count[1]),
    .B(carry[1]),
    .Y(carry[2]));
 XOR2xp5_ASAP7_75t_R sum_2 (.A(count[2]),
    .B(carry[2]),
    .Y(next[2]));
 AND2x2_ASAP7_75t_R carry_3 (.A(count[2]),
    .B(carry[2]),
    .Y(carry[3]));
 XOR2xp5_ASAP7_75t_R sum_3 (.A(count[3]),
    .B(carry[3]),
    .Y(next[3]));

 // parity
 XOR2xp5_ASAP7_75t_R parity_0 (.A(count[0]),
    .B(count[1]),
    .Y(parity_low));
 XOR2xp5_ASAP7_75t_R parity_1 (.A(count[2]),
    .B(count[3]),
    .Y(parity_high));
 XOR2xp5_ASAP7_75t_R parity_2 (.A(parity_low),
    .B(parity_high),
    .Y(parity));
endmodule
