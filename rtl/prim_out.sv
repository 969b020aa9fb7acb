module prim_out (
  input  logic clk,
  input  logic rst,
  input  logic hold,
  input  logic scan_en,

  input  logic m1_valid,
  input  logic [1:0] m1_tri_valid,
  input  logic [1:0] m1_winding,
  input  logic [1:0][1:0] m1_provoking,
  input  logic m1_end_of_draw,
  input  logic [5:0][1:0] m1_lane_port,
  input  logic [3:0] m1_load,

  output logic freeze,
  output logic [3:0] port_load,
  output logic skid_load,
  output logic use_skid,
  output logic [5:0][1:0] lane_port,
  input  logic [5:0][255:0] lane_data,

  output logic pp_valid,
  input  logic pp_ready,
  output logic [1:0] pp_tri_valid,
  output logic [1535:0] pp_vertex,
  output logic [1:0] pp_winding,
  output logic [3:0] pp_provoking,
  output logic pp_end_of_draw,

  output logic [1:0] triangles_sent,
  output logic idle
);

  typedef struct packed {
    logic [1:0] tri_valid;
    logic [1:0] winding;
    logic [1:0][1:0] provoking;
    logic end_of_draw;
    logic [5:0][1:0] lane_port;
  } control_t;

  control_t m1_control;
  control_t m2_control;
  control_t x_control;
  control_t skid_control;
  control_t selected;
  logic m2_valid;
  logic [3:0] m2_load;
  logic x_valid;
  logic skid_valid;
  logic output_load;
  logic output_valid;
  logic skid_clk;
  logic vertex_clk;

  assign m1_control.tri_valid = m1_tri_valid;
  assign m1_control.winding = m1_winding;
  assign m1_control.provoking = m1_provoking;
  assign m1_control.end_of_draw = m1_end_of_draw;
  assign m1_control.lane_port = m1_lane_port;

  // the skid takes the pair that left X while the output register stalled, and its valid
  // flop is the registered stall that freezes A, M and X
  assign freeze = skid_valid;
  assign output_load = ~output_valid | (pp_ready & ~hold);

  // M2 and X control; a pair that only carries retires never reaches the port
  always_ff @(posedge clk) begin
    if (rst) begin
      m2_valid <= 1'b0;
      m2_load <= '0;
      x_valid <= 1'b0;
    end else if (!freeze) begin
      m2_valid <= m1_valid & (|m1_tri_valid | m1_end_of_draw);
      m2_load <= m1_load;
      x_valid <= m2_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (!freeze) begin
      m2_control <= m1_control;
      x_control <= m2_control;
    end
  end

  assign port_load = m2_load & {4{~freeze}};

  // skid entry
  assign skid_load = ~skid_valid & x_valid & output_valid;

  always_ff @(posedge clk) begin
    if (rst) begin
      skid_valid <= 1'b0;
    end else if (skid_valid) begin
      skid_valid <= ~output_load;
    end else begin
      skid_valid <= x_valid & ~output_load;
    end
  end

  clock_gate u_skid_gate (
    .clk         (clk),
    .enable      (skid_load),
    .test_enable (scan_en),
    .gated_clk   (skid_clk)
  );

  always_ff @(posedge skid_clk) begin
    skid_control <= x_control;
  end

  assign use_skid = skid_valid;
  assign selected = skid_valid ? skid_control : x_control;
  assign lane_port = selected.lane_port;

  // output register; hold closes the port from the first cycle of reset, and
  // the register keeps its pair while the port is closed
  assign pp_valid = output_valid & ~hold;

  always_ff @(posedge clk) begin
    if (rst) begin
      output_valid <= 1'b0;
      pp_tri_valid <= '0;
      pp_winding <= '0;
      pp_provoking <= '0;
      pp_end_of_draw <= 1'b0;
    end else if (output_load) begin
      output_valid <= skid_valid | x_valid;
      pp_tri_valid <= selected.tri_valid;
      pp_winding <= selected.winding;
      pp_provoking <= selected.provoking;
      pp_end_of_draw <= selected.end_of_draw;
    end
  end

  clock_gate u_vertex_gate (
    .clk         (clk),
    .enable      (output_load),
    .test_enable (scan_en),
    .gated_clk   (vertex_clk)
  );

  always_ff @(posedge vertex_clk) begin
    pp_vertex <= lane_data;
  end

  // triangles sent, counted one cycle after the transfer
  always_ff @(posedge clk) begin
    if (rst) begin
      triangles_sent <= 2'd0;
    end else if (pp_valid && pp_ready) begin
      triangles_sent <= 2'(pp_tri_valid[0]) + 2'(pp_tri_valid[1]);
    end else begin
      triangles_sent <= 2'd0;
    end
  end

  assign idle = ~m2_valid & ~x_valid & ~skid_valid & ~output_valid;

endmodule
