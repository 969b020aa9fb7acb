// ECO patch self-test, the new netlist: the register hit_q stores the decode
// addr == 16'h5a5a, which is 1 in none or few of the script's random words,
// so that the script proves hit_q's input against the layout's instead of
// resting on simulation.
module spray_pa(clk, addr, hit);
  input clk;
  input [15:0] addr;
  output hit;
  wire n0, n2, n5, n7, n8, n10, n13, n15;
  wire ones_a, ones_b, zeros_a, zeros_b, decode, hit_n;
  INVx1_ASAP7_75t_R u_n0 (.A(addr[0]), .Y(n0));
  INVx1_ASAP7_75t_R u_n2 (.A(addr[2]), .Y(n2));
  INVx1_ASAP7_75t_R u_n5 (.A(addr[5]), .Y(n5));
  INVx1_ASAP7_75t_R u_n7 (.A(addr[7]), .Y(n7));
  INVx1_ASAP7_75t_R u_n8 (.A(addr[8]), .Y(n8));
  INVx1_ASAP7_75t_R u_n10 (.A(addr[10]), .Y(n10));
  INVx1_ASAP7_75t_R u_n13 (.A(addr[13]), .Y(n13));
  INVx1_ASAP7_75t_R u_n15 (.A(addr[15]), .Y(n15));
  AND4x1_ASAP7_75t_R u_ones_a (.A(addr[1]), .B(addr[3]), .C(addr[4]), .D(addr[6]), .Y(ones_a));
  AND4x1_ASAP7_75t_R u_ones_b (.A(addr[9]), .B(addr[11]), .C(addr[12]), .D(addr[14]), .Y(ones_b));
  AND4x1_ASAP7_75t_R u_zeros_a (.A(n0), .B(n2), .C(n5), .D(n7), .Y(zeros_a));
  AND4x1_ASAP7_75t_R u_zeros_b (.A(n8), .B(n10), .C(n13), .D(n15), .Y(zeros_b));
  AND4x1_ASAP7_75t_R u_decode (.A(ones_a), .B(ones_b), .C(zeros_a), .D(zeros_b), .Y(decode));
  DFFHQNx1_ASAP7_75t_R \hit_q$_DFF_P_ (.CLK(clk), .D(decode), .QN(hit_n));
  INVx1_ASAP7_75t_R u_hit (.A(hit_n), .Y(hit));
endmodule
