module reg_file (
  input  logic clk,
  input  logic rst,

  input  logic req,
  input  logic write,
  input  logic [7:0] addr,
  input  logic [31:0] wdata,
  output logic [31:0] rdata,

  output logic [9:0] window,
  output logic provoke_last,

  input  logic err_vw_unallocated,
  input  logic err_vw_rewrite,
  input  logic err_range,
  input  logic err_topology_change,
  input  logic err_bad_topology,
  input  logic err_bad_count,

  input  logic [10:0] slots_allocated,
  input  logic [10:0] slots_open,
  input  logic [3:0] queue_occupancy,
  input  logic [2:0] buffer_occupancy,
  input  logic [1:0] triangles_sent,
  input  logic table_ready,
  input  logic block_idle,

  output logic bist_start,
  input  logic bist_running,
  input  logic bist_select,
  input  logic bist_done,
  input  logic bist_pass,
  input  logic [19:0] bist_fail
);

  localparam logic [7:0] ADDR_CONVENTION = 8'h00;
  localparam logic [7:0] ADDR_STATUS = 8'h01;
  localparam logic [7:0] ADDR_ERROR = 8'h02;
  localparam logic [7:0] ADDR_SLOTS = 8'h03;
  localparam logic [7:0] ADDR_QUEUES = 8'h04;
  localparam logic [7:0] ADDR_TRIANGLES = 8'h05;
  localparam logic [7:0] ADDR_BIST_CONTROL = 8'h08;
  localparam logic [7:0] ADDR_BIST_STATUS = 8'h09;
  localparam logic [7:0] ADDR_BIST_FAIL = 8'h0A;

  localparam logic [9:0] WINDOW_RESET = 10'd512;
  localparam logic [9:0] WINDOW_MIN = 10'd16;
  localparam logic [9:0] WINDOW_MAX = 10'd960;

  logic write_convention;
  logic write_error;
  logic write_triangles;
  logic write_bist;
  logic window_legal;
  logic start_request;
  logic start_allowed;
  logic bist_aborted;
  logic convention_refused;
  logic bist_refused;

  logic [7:0] error_q;
  logic [7:0] error_set;
  logic [31:0] triangles_q;
  logic refused_q;
  logic running_q;
  logic selected_q;

  // write decode
  assign write_convention = req & write & (addr == ADDR_CONVENTION);
  assign write_error = req & write & (addr == ADDR_ERROR);
  assign write_triangles = req & write & (addr == ADDR_TRIANGLES);
  assign write_bist = req & write & (addr == ADDR_BIST_CONTROL);

  // conventions
  assign window_legal = (wdata[9:0] >= WINDOW_MIN) && (wdata[9:0] <= WINDOW_MAX);
  assign convention_refused = write_convention & ~window_legal;

  always_ff @(posedge clk) begin
    if (rst) begin
      window <= WINDOW_RESET;
      provoke_last <= 1'b0;
    end else if (write_convention && window_legal) begin
      window <= wdata[9:0];
      provoke_last <= wdata[16];
    end
  end

  // memory test start
  assign start_request = write_bist & wdata[0];
  assign start_allowed = block_idle & table_ready & ~bist_running;
  assign bist_start = start_request & start_allowed;

  // a run that ends without ever raising the select was abandoned before any macro access
  assign bist_aborted = running_q & ~bist_running & ~selected_q;
  assign bist_refused = (start_request & ~start_allowed) | bist_aborted;

  always_ff @(posedge clk) begin
    if (rst) begin
      running_q <= 1'b0;
      selected_q <= 1'b0;
      refused_q <= 1'b0;
    end else begin
      running_q <= bist_running;
      if (bist_start)
        selected_q <= 1'b0;
      else if (bist_select)
        selected_q <= 1'b1;
      if (bist_start)
        refused_q <= 1'b0;
      else if (bist_refused)
        refused_q <= 1'b1;
    end
  end

  // sticky errors
  assign error_set = {convention_refused, bist_refused, err_bad_count, err_bad_topology,
                      err_topology_change, err_range, err_vw_rewrite, err_vw_unallocated};

  always_ff @(posedge clk) begin
    if (rst)
      error_q <= '0;
    else if (write_error)
      error_q <= (error_q & ~wdata[7:0]) | error_set;
    else
      error_q <= error_q | error_set;
  end

  // triangle counter
  always_ff @(posedge clk) begin
    if (rst)
      triangles_q <= '0;
    else if (write_triangles)
      triangles_q <= wdata;
    else
      triangles_q <= triangles_q + 32'(triangles_sent);
  end

  // read data
  always_comb begin
    rdata = '0;
    case (addr)
      ADDR_CONVENTION: begin
        rdata[9:0] = window;
        rdata[16] = provoke_last;
      end
      ADDR_STATUS: rdata[2:0] = {block_idle, bist_running, table_ready};
      ADDR_ERROR: rdata[7:0] = error_q;
      ADDR_SLOTS: begin
        rdata[10:0] = slots_allocated;
        rdata[26:16] = slots_open;
      end
      ADDR_QUEUES: begin
        rdata[3:0] = queue_occupancy;
        rdata[10:8] = buffer_occupancy;
      end
      ADDR_TRIANGLES: rdata = triangles_q;
      ADDR_BIST_CONTROL: rdata[0] = bist_running;
      ADDR_BIST_STATUS: rdata[2:0] = {refused_q, bist_pass, bist_done};
      ADDR_BIST_FAIL: rdata[19:0] = bist_fail;
      default: rdata = '0;
    endcase
  end

endmodule
