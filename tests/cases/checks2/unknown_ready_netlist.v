// a gate-level spray_pa whose rs_ready comes from a flop without reset, so it
// stays unknown after reset; every other output is tied low
module spray_pa(core_clk, core_rst_n, vw_valid, vw_ready, vw_slot, vw_data, rs_valid, rs_ready,
    rs_slot, rs_count, rs_restart, rs_topology, rs_end_of_draw, sa_valid, sa_ready, sa_slot,
    pp_valid, pp_ready, pp_tri_valid, pp_vertex, pp_winding, pp_provoking, pp_end_of_draw, reg_clk,
    reg_rst_n, rp_req, rp_ack, rp_write, rp_addr, rp_wdata, rp_rdata, scan_en,
    test_mode, scan_in, scan_out);
  input core_clk;
  input core_rst_n;
  input vw_valid;
  output vw_ready;
  input [9:0] vw_slot;
  input [255:0] vw_data;
  input rs_valid;
  output rs_ready;
  input [59:0] rs_slot;
  input [2:0] rs_count;
  input [5:0] rs_restart;
  input [2:0] rs_topology;
  input rs_end_of_draw;
  output sa_valid;
  input sa_ready;
  output [9:0] sa_slot;
  output pp_valid;
  input pp_ready;
  output [1:0] pp_tri_valid;
  output [1535:0] pp_vertex;
  output [1:0] pp_winding;
  output [3:0] pp_provoking;
  output pp_end_of_draw;
  input reg_clk;
  input reg_rst_n;
  input rp_req;
  output rp_ack;
  input rp_write;
  input [7:0] rp_addr;
  input [31:0] rp_wdata;
  output [31:0] rp_rdata;
  input scan_en;
  input test_mode;
  input [11:0] scan_in;
  output [11:0] scan_out;
  wire zero;
  wire ready_n;

  TIELOx1_ASAP7_75t_L tie_low (.L(zero));
  DFFHQNx1_ASAP7_75t_L ready_q (.CLK(core_clk), .D(ready_n), .QN(ready_n));

  assign rs_ready = ready_n;
  assign vw_ready = zero;
  assign sa_valid = zero;
  assign sa_slot = {10{zero}};
  assign pp_valid = zero;
  assign pp_tri_valid = {2{zero}};
  assign pp_vertex = {1536{zero}};
  assign pp_winding = {2{zero}};
  assign pp_provoking = {4{zero}};
  assign pp_end_of_draw = zero;
  assign rp_ack = zero;
  assign rp_rdata = {32{zero}};
  assign scan_out = {12{zero}};
endmodule
