module reg_bridge (
  input  logic reg_clk,
  input  logic reg_rst,
  input  logic core_clk,
  input  logic core_rst,

  input  logic rp_req,
  output logic rp_ack,
  input  logic rp_write,
  input  logic [7:0] rp_addr,
  input  logic [31:0] rp_wdata,
  output logic [31:0] rp_rdata,

  output logic core_req,
  output logic core_write,
  output logic [7:0] core_addr,
  output logic [31:0] core_wdata,
  input  logic [31:0] core_rdata
);

  // register side
  logic request_q;
  logic ack_q;
  logic write_q;
  logic [7:0] addr_q;
  logic [31:0] wdata_q;
  logic [31:0] rdata_q;
  logic core_done;
  logic start;
  logic finish;

  // core side
  logic request_seen;
  logic core_ack_q;
  logic [31:0] core_rdata_q;

  // a new request waits until the core has dropped its acknowledge of the last one
  assign start = rp_req & ~request_q & ~ack_q & ~core_done;
  assign finish = request_q & core_done;

  always_ff @(posedge reg_clk) begin
    if (reg_rst) begin
      request_q <= 1'b0;
      ack_q <= 1'b0;
    end else if (start) begin
      request_q <= 1'b1;
    end else if (finish) begin
      request_q <= 1'b0;
      ack_q <= 1'b1;
    end else if (ack_q && !rp_req && !core_done) begin
      ack_q <= 1'b0;
    end
  end

  // request fields, held while the core may sample them
  always_ff @(posedge reg_clk) begin
    if (start && !reg_rst) begin
      write_q <= rp_write;
      addr_q <= rp_addr;
      wdata_q <= rp_wdata;
    end
  end

  always_ff @(posedge reg_clk) begin
    if (reg_rst)
      rdata_q <= '0;
    else if (finish)
      rdata_q <= core_rdata_q;
  end

  sync_2ff u_done_sync (
    .clk      (reg_clk),
    .data_in  (core_ack_q),
    .data_out (core_done)
  );

  assign rp_ack = ack_q;
  assign rp_rdata = rdata_q;

  // core side
  sync_2ff u_request_sync (
    .clk      (core_clk),
    .data_in  (request_q),
    .data_out (request_seen)
  );

  assign core_req = request_seen & ~core_ack_q & ~core_rst;

  always_ff @(posedge core_clk) begin
    if (core_rst)
      core_ack_q <= 1'b0;
    else
      core_ack_q <= request_seen;
  end

  always_ff @(posedge core_clk) begin
    if (core_req)
      core_rdata_q <= core_rdata;
  end

  assign core_write = write_q;
  assign core_addr = addr_q;
  assign core_wdata = wdata_q;

endmodule
