// ECO patch self-test, the layout's netlist with a difference that only the
// proof can find: the decode of layout.v, addr == 16'h5a5a, or-ed with a
// second decode, addr == 16'ha5a5. The second decode is 1 in none of the
// script's random words, so simulation sees hit_q's input equal to new.v's;
// the proof must find the word 16'ha5a5 and the patch must copy hit_q's cone.
module spray_pa(clk, addr, hit);
  input clk;
  input [15:0] addr;
  output hit;
  wire z02, z57, z810, z1315, ones_a, ones_b, zeros_a, zeros_b, decode, hit_n;
  wire odd_a, odd_b, even_a, even_b, other, either;
  AND4x1_ASAP7_75t_R g_ones_a (.A(addr[1]), .B(addr[3]), .C(addr[4]), .D(addr[6]), .Y(ones_a));
  AND4x1_ASAP7_75t_R g_ones_b (.A(addr[9]), .B(addr[11]), .C(addr[12]), .D(addr[14]), .Y(ones_b));
  NOR2x1_ASAP7_75t_R g_z02 (.A(addr[0]), .B(addr[2]), .Y(z02));
  NOR2x1_ASAP7_75t_R g_z57 (.A(addr[5]), .B(addr[7]), .Y(z57));
  NOR2x1_ASAP7_75t_R g_z810 (.A(addr[8]), .B(addr[10]), .Y(z810));
  NOR2x1_ASAP7_75t_R g_z1315 (.A(addr[13]), .B(addr[15]), .Y(z1315));
  AND2x2_ASAP7_75t_R g_zeros_a (.A(z02), .B(z57), .Y(zeros_a));
  AND2x2_ASAP7_75t_R g_zeros_b (.A(z810), .B(z1315), .Y(zeros_b));
  AND4x1_ASAP7_75t_R g_decode (.A(ones_a), .B(ones_b), .C(zeros_a), .D(zeros_b), .Y(decode));
  AND4x1_ASAP7_75t_R g_odd_a (.A(addr[0]), .B(addr[2]), .C(addr[5]), .D(addr[7]), .Y(odd_a));
  AND4x1_ASAP7_75t_R g_odd_b (.A(addr[8]), .B(addr[10]), .C(addr[13]), .D(addr[15]), .Y(odd_b));
  NOR4xp25_ASAP7_75t_R g_even_a (.A(addr[1]), .B(addr[3]), .C(addr[4]), .D(addr[6]), .Y(even_a));
  NOR4xp25_ASAP7_75t_R g_even_b (.A(addr[9]), .B(addr[11]), .C(addr[12]), .D(addr[14]), .Y(even_b));
  AND4x1_ASAP7_75t_R g_other (.A(odd_a), .B(odd_b), .C(even_a), .D(even_b), .Y(other));
  OR2x2_ASAP7_75t_R g_either (.A(decode), .B(other), .Y(either));
  DFFHQNx1_ASAP7_75t_R \hit_q$_DFF_P_ (.CLK(clk), .D(either), .QN(hit_n));
  INVx1_ASAP7_75t_R g_hit (.A(hit_n), .Y(hit));
endmodule
