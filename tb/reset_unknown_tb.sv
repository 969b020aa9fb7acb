module reset_unknown_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam real CORE_PERIOD = 0.8889;
  localparam real REG_PERIOD = 5.0;
  localparam int CORE_RESET_CYCLES = 36;
  localparam int REG_RESET_CYCLES = 5;
  localparam int CHECKED_CYCLES = 200;

  // ports
  logic core_clk;
  logic core_rst_n;
  logic vw_valid;
  logic vw_ready;
  logic [9:0] vw_slot;
  logic [255:0] vw_data;
  logic rs_valid;
  logic rs_ready;
  logic [59:0] rs_slot;
  logic [2:0] rs_count;
  logic [5:0] rs_restart;
  logic [2:0] rs_topology;
  logic rs_end_of_draw;
  logic sa_valid;
  logic sa_ready;
  logic [9:0] sa_slot;
  logic pp_valid;
  logic pp_ready;
  logic [1:0] pp_tri_valid;
  logic [1535:0] pp_vertex;
  logic [1:0] pp_winding;
  logic [3:0] pp_provoking;
  logic pp_end_of_draw;
  logic reg_clk;
  logic reg_rst_n;
  logic rp_req;
  logic rp_ack;
  logic rp_write;
  logic [7:0] rp_addr;
  logic [31:0] rp_wdata;
  logic [31:0] rp_rdata;
  logic scan_en;
  logic test_mode;
  logic [11:0] scan_in;
  logic [11:0] scan_out;

  spray_pa dut (
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .vw_valid       (vw_valid),
    .vw_ready       (vw_ready),
    .vw_slot        (vw_slot),
    .vw_data        (vw_data),
    .rs_valid       (rs_valid),
    .rs_ready       (rs_ready),
    .rs_slot        (rs_slot),
    .rs_count       (rs_count),
    .rs_restart     (rs_restart),
    .rs_topology    (rs_topology),
    .rs_end_of_draw (rs_end_of_draw),
    .sa_valid       (sa_valid),
    .sa_ready       (sa_ready),
    .sa_slot        (sa_slot),
    .pp_valid       (pp_valid),
    .pp_ready       (pp_ready),
    .pp_tri_valid   (pp_tri_valid),
    .pp_vertex      (pp_vertex),
    .pp_winding     (pp_winding),
    .pp_provoking   (pp_provoking),
    .pp_end_of_draw (pp_end_of_draw),
    .reg_clk        (reg_clk),
    .reg_rst_n      (reg_rst_n),
    .rp_req         (rp_req),
    .rp_ack         (rp_ack),
    .rp_write       (rp_write),
    .rp_addr        (rp_addr),
    .rp_wdata       (rp_wdata),
    .rp_rdata       (rp_rdata),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // clocks
  initial begin
    core_clk = 1'b0;
    forever #(CORE_PERIOD / 2) core_clk = ~core_clk;
  end

  initial begin
    reg_clk = 1'b0;
    forever #(REG_PERIOD / 2) reg_clk = ~reg_clk;
  end

  // inputs idle from power up
  initial begin
    core_rst_n = 1'b0;
    reg_rst_n = 1'b0;
    vw_valid = 1'b0;
    vw_slot = '0;
    vw_data = '0;
    rs_valid = 1'b0;
    rs_slot = '0;
    rs_count = '0;
    rs_restart = '0;
    rs_topology = '0;
    rs_end_of_draw = 1'b0;
    sa_ready = 1'b0;
    pp_ready = 1'b0;
    rp_req = 1'b0;
    rp_write = 1'b0;
    rp_addr = '0;
    rp_wdata = '0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;
  end

  // both resets at their minimum lengths, released after a rising edge
  initial begin
    repeat (REG_RESET_CYCLES) @(posedge reg_clk);
    #(REG_PERIOD / 4) reg_rst_n = 1'b1;
  end

  initial begin
    repeat (CORE_RESET_CYCLES) @(posedge core_clk);
    #(CORE_PERIOD / 4) core_rst_n = 1'b1;
  end

  // checked outputs
  // The handshake outputs are checked in every cycle. Data outputs are
  // checked only while their valid is high, and scan_out carries chain data
  // that has no meaning outside shift, so it is not checked.
  int unknown_samples;
  string first_unknown;
  bit checking;

  task automatic note_unknown(string name, int cycle);
    if (unknown_samples == 0) begin
      first_unknown = $sformatf("%s at cycle %0d", name, cycle);
    end
    unknown_samples++;
    if (unknown_samples <= 20) begin
      $display("unknown %s at cycle %0d (%.1f ns)", name, cycle, $realtime);
    end
  endtask

  int core_cycle;
  int open_cycle;
  always @(negedge core_clk) begin
    if (checking) begin
      core_cycle++;
      if (open_cycle == 0 && sa_valid === 1'b1) open_cycle = core_cycle;
      if ($isunknown(vw_ready)) note_unknown("vw_ready", core_cycle);
      if ($isunknown(rs_ready)) note_unknown("rs_ready", core_cycle);
      if ($isunknown(sa_valid)) note_unknown("sa_valid", core_cycle);
      if ($isunknown(pp_valid)) note_unknown("pp_valid", core_cycle);
      if (sa_valid === 1'b1 && $isunknown(sa_slot)) note_unknown("sa_slot", core_cycle);
      if (pp_valid === 1'b1) begin
        if ($isunknown(pp_tri_valid)) note_unknown("pp_tri_valid", core_cycle);
        if ($isunknown(pp_end_of_draw)) note_unknown("pp_end_of_draw", core_cycle);
        for (int triangle = 0; triangle < 2; triangle++) begin
          if (pp_tri_valid[triangle] === 1'b1) begin
            if ($isunknown(pp_vertex[triangle * 768 +: 768])) note_unknown("pp_vertex", core_cycle);
            if ($isunknown(pp_winding[triangle])) note_unknown("pp_winding", core_cycle);
            if ($isunknown(pp_provoking[triangle * 2 +: 2])) note_unknown("pp_provoking", core_cycle);
          end
        end
      end
    end
  end

  int reg_cycle;
  always @(negedge reg_clk) begin
    if (checking) begin
      reg_cycle++;
      if ($isunknown(rp_ack)) note_unknown("rp_ack", reg_cycle);
      if (rp_ack === 1'b1 && $isunknown(rp_rdata)) note_unknown("rp_rdata", reg_cycle);
    end
  end

  // window from the release of the later reset
  string figure;
  initial begin
    if (!$value$plusargs("figure=%s", figure)) figure = "reset_unknown";
    checking = 1'b0;
    unknown_samples = 0;
    core_cycle = 0;
    open_cycle = 0;
    reg_cycle = 0;
    wait (core_rst_n === 1'b1 && reg_rst_n === 1'b1);
    @(posedge core_clk);
    checking = 1'b1;
    wait (core_cycle == CHECKED_CYCLES);
    checking = 1'b0;
    if (unknown_samples != 0) begin
      $display("%s %0d unknown samples in %0d core_clk cycles after reset, first %s", figure, unknown_samples, CHECKED_CYCLES, first_unknown);
      $error("control outputs unknown after reset");
    end else begin
      $display("%s 0 unknown samples in %0d core_clk and %0d reg_clk cycles after reset, sa_valid high from cycle %0d", figure, CHECKED_CYCLES, reg_cycle, open_cycle);
    end
    $finish;
  end

endmodule
