module bank_arbiter
  import spray_pa_pkg::*;
#(
  parameter int NUM_BANKS = 8
) (
  input  logic clk,
  input  logic rst,
  input  logic hold,
  input  logic freeze,

  input  logic prep_valid,
  output logic prep_leave,
  output logic [3:0] read_grant,
  input  logic [1:0] prep_tri_valid,
  input  logic [1:0] prep_winding,
  input  logic [1:0][1:0] prep_provoking,
  input  logic prep_end_of_draw,
  input  logic [5:0][1:0] prep_lane_port,
  input  logic [5:0] prep_retire_valid,
  input  logic [5:0][9:0] prep_retire_slot,
  input  logic [3:0] prep_pending,
  input  logic [3:0][9:0] prep_miss_slot,
  input  logic [3:0][NUM_BANKS-1:0] prep_miss_bank,
  input  logic [3:0] prep_miss_written,

  input  logic write_valid,
  input  logic [9:0] write_slot,
  input  logic [NUM_BANKS-1:0] write_bank,
  output logic write_grant,
  output logic write_issue,
  output logic snoop_valid,
  output logic [9:0] snoop_slot,

  output logic [5:0] dec_valid,
  output logic [5:0][9:0] dec_slot,

  output logic [NUM_BANKS-1:0] cmd_valid,
  output logic [NUM_BANKS-1:0] cmd_write,
  output logic [NUM_BANKS-1:0][5:0] cmd_row,
  output logic [NUM_BANKS-1:0][1:0] cmd_macro,
  output logic [NUM_BANKS-1:0][1:0] cmd_port,

  output logic m1_valid,
  output logic [1:0] m1_tri_valid,
  output logic [1:0] m1_winding,
  output logic [1:0][1:0] m1_provoking,
  output logic m1_end_of_draw,
  output logic [5:0][1:0] m1_lane_port,
  output logic [3:0] m1_load,
  output logic idle
);

  logic active;
  logic leave;
  logic [3:0] request;
  logic [3:0][3:0] same_bank;
  logic [1:0] wait_count;
  logic write_urgent;
  logic write_held;
  logic [NUM_BANKS-1:0] row_read;
  logic [NUM_BANKS-1:0] bank_read;
  logic [NUM_BANKS-1:0][5:0] read_row;
  logic [NUM_BANKS-1:0][1:0] read_macro;
  logic [NUM_BANKS-1:0][1:0] read_port;
  logic [NUM_BANKS-1:0] bank_write;
  logic [NUM_BANKS-1:0] cmd_load;
  logic [NUM_BANKS-1:0] cmd_read;
  logic [5:0] write_row;
  logic [1:0] write_macro;

  assign active = ~freeze & ~hold;

  // read grants
  // one read a bank, the lower port first, and none on the bank of an urgent write
  assign write_urgent = write_valid & (wait_count == 2'd2);

  always_comb begin
    for (int p = 0; p < 4; p++) begin
      request[p] = prep_valid & prep_pending[p] & prep_miss_written[p] & active;
      for (int q = 0; q < 4; q++) begin
        same_bank[q][p] = |(prep_miss_bank[q] & prep_miss_bank[p]);
      end
    end
    for (int p = 0; p < 4; p++) begin
      read_grant[p] = request[p] & ~(write_urgent & |(write_bank & prep_miss_bank[p]));
      for (int q = 0; q < p; q++) begin
        if (request[q] && same_bank[q][p])
          read_grant[p] = 1'b0;
      end
    end
  end

  assign leave = prep_valid & active & ~|(prep_pending & ~read_grant);
  assign prep_leave = leave;

  assign dec_valid = prep_retire_valid & {6{leave}};
  assign dec_slot = prep_retire_slot;

  // command of each bank
  always_comb begin
    for (int b = 0; b < NUM_BANKS; b++) begin
      bank_read[b] = 1'b0;
      read_row[b] = '0;
      read_macro[b] = '0;
      read_port[b] = '0;
      for (int p = 0; p < 4; p++) begin
        if (read_grant[p] && prep_miss_bank[p][b]) begin
          bank_read[b] = 1'b1;
          read_row[b] = row_of(prep_miss_slot[p], NUM_BANKS);
          read_macro[b] = macro_of(prep_miss_slot[p], NUM_BANKS);
          read_port[b] = 2'(p);
        end
      end
    end
  end

  // write grant
  // while frozen, a write goes only to a bank that holds no read
  assign cmd_read = cmd_valid & ~cmd_write;
  assign write_held = freeze & |(cmd_valid & cmd_write & row_read);

  always_comb begin
    if (freeze)
      write_grant = write_valid & ~hold & ~write_held & ~|(write_bank & (row_read | cmd_read));
    else
      write_grant = write_valid & ~hold & ~|(write_bank & bank_read);
  end

  assign bank_write = write_bank & {NUM_BANKS{write_grant}};
  assign write_row = row_of(write_slot, NUM_BANKS);
  assign write_macro = macro_of(write_slot, NUM_BANKS);
  assign write_issue = |(cmd_valid & cmd_write & (~row_read | {NUM_BANKS{~freeze}}));

  always_ff @(posedge clk) begin
    if (rst || !write_valid || write_grant) begin
      wait_count <= '0;
    end else if (wait_count != 2'd2) begin
      wait_count <= wait_count + 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      snoop_valid <= 1'b0;
    end else begin
      snoop_valid <= write_grant;
    end
    snoop_slot <= write_slot;
  end

  // command registers
  // while frozen, a read is held, and so is a write queued behind a frozen read
  assign cmd_load = ~cmd_valid | ~(cmd_read | row_read) | {NUM_BANKS{~freeze}};

  always_ff @(posedge clk) begin
    if (rst) begin
      cmd_valid <= '0;
      row_read <= '0;
    end else begin
      for (int b = 0; b < NUM_BANKS; b++) begin
        if (cmd_load[b])
          cmd_valid[b] <= bank_read[b] | bank_write[b];
      end
      if (!freeze)
        row_read <= cmd_read;
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < NUM_BANKS; b++) begin
      if (cmd_load[b]) begin
        cmd_write[b] <= bank_write[b];
        cmd_row[b] <= bank_write[b] ? write_row : read_row[b];
        cmd_macro[b] <= bank_write[b] ? write_macro : read_macro[b];
        cmd_port[b] <= read_port[b];
      end
    end
  end

  // M1 control, moves with the commands
  always_ff @(posedge clk) begin
    if (rst) begin
      m1_valid <= 1'b0;
      m1_load <= '0;
    end else if (!freeze) begin
      m1_valid <= leave;
      m1_load <= read_grant;
    end
  end

  always_ff @(posedge clk) begin
    if (!freeze && leave) begin
      m1_tri_valid <= prep_tri_valid;
      m1_winding <= prep_winding;
      m1_provoking <= prep_provoking;
      m1_end_of_draw <= prep_end_of_draw;
      m1_lane_port <= prep_lane_port;
    end
  end

  assign idle = ~m1_valid & ~|cmd_valid;

  // checks
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!(write_grant && freeze && |(write_bank & row_read)))
        else $error("write granted to a bank with a frozen read");
      assert ($countones(cmd_valid & cmd_write & (~row_read | {NUM_BANKS{~freeze}})) <= 1)
        else $error("two writes on the write bus");
    end
  end

endmodule
