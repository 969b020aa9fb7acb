module vw_ingress
  import spray_pa_pkg::*;
#(
  parameter int NUM_BANKS = 8
) (
  input  logic clk,
  input  logic rst,
  input  logic scan_en,
  input  logic hold,

  input  logic vw_valid,
  output logic vw_ready,
  input  logic [9:0] vw_slot,
  input  logic [255:0] vw_data,

  input  logic [10:0] alloc_seq,
  input  logic [10:0] release_seq,
  input  logic release_valid,
  input  logic [9:0] release_slot,
  input  logic [SLOTS-1:0] written,

  output logic write_valid,
  output logic [9:0] write_slot,
  output logic [NUM_BANKS-1:0] write_bank,
  input  logic write_grant,
  input  logic write_issue,
  output logic [255:0] write_data,

  output logic err_unallocated,
  output logic err_rewrite,
  output logic [2:0] occupancy,
  output logic empty
);

  logic [3:0][9:0] entry_slot;
  logic [3:0][255:0] entry_data;
  logic [3:0][NUM_BANKS-1:0] entry_bank;
  logic [3:0] entry_live;
  logic [3:0] entry_checked;
  logic [3:0] entry_bad;
  logic [1:0] head;
  logic [1:0] tail;
  logic [2:0] count;
  logic outstanding;
  logic ready_q;

  logic accept;
  logic pop;
  logic pop_bad;
  logic [1:0] candidate;
  logic [2:0] count_after_pop;
  logic outstanding_next;
  logic check_offered;
  logic [NUM_BANKS-1:0] check_bank;

  // snapshot of the pointers at acceptance, for the check one cycle later
  logic check_valid;
  logic [1:0] check_index;
  logic [10:0] check_alloc_seq;
  logic [10:0] check_release_seq;
  logic check_released;
  logic [9:0] check_slot;
  logic [9:0] check_offset;
  logic [10:0] check_allocated;
  logic check_in_range;
  logic check_duplicate;
  logic check_rewrite;
  logic check_error;

  assign vw_ready = ready_q & ~hold;
  assign accept = vw_valid & vw_ready;

  // acceptance
  for (genvar e = 0; e < 4; e++) begin : g_entry
    logic entry_clk;
    logic [9:0] slot_q;
    logic [255:0] data_q;

    clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (accept && tail == 2'(e)),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      slot_q <= vw_slot;
      data_q <= vw_data;
    end

    assign entry_slot[e] = slot_q;
    assign entry_data[e] = data_q;
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      check_index <= tail;
      check_alloc_seq <= alloc_seq;
      check_release_seq <= release_seq;
      check_released <= release_valid & (release_slot == vw_slot);
    end
  end

  // check in the cycle after acceptance
  assign check_slot = entry_slot[check_index];
  assign check_offset = check_slot - check_release_seq[9:0];
  assign check_allocated = check_alloc_seq - check_release_seq;
  assign check_in_range = {1'b0, check_offset} < check_allocated;

  always_comb begin
    check_duplicate = 1'b0;
    for (int e = 0; e < 4; e++) begin
      if (2'(e) != check_index && entry_live[e] && !entry_bad[e] && entry_slot[e] == check_slot)
        check_duplicate = 1'b1;
    end
  end

  assign check_rewrite = written[check_slot] | check_released | check_duplicate;
  assign check_error = ~check_in_range | check_rewrite;

  always_ff @(posedge clk) begin
    if (rst) begin
      check_valid <= 1'b0;
      err_unallocated <= 1'b0;
      err_rewrite <= 1'b0;
    end else begin
      check_valid <= accept;
      err_unallocated <= check_valid & ~check_in_range;
      err_rewrite <= check_valid & check_in_range & check_rewrite;
    end
  end

  always_ff @(posedge clk) begin
    if (check_valid) begin
      entry_bad[check_index] <= check_error;
      entry_bank[check_index] <= check_bank;
    end
  end

  // the oldest entry is the write on the bus, the next one is offered to the arbiter
  assign write_data = entry_data[head];

  assign pop_bad = ~outstanding & entry_live[head] & entry_checked[head] & entry_bad[head];
  assign pop = write_issue | pop_bad;
  assign count_after_pop = count - 3'(pop);
  assign outstanding_next = (outstanding & ~write_issue) | write_grant;
  assign candidate = head + 2'(pop) + 2'(outstanding_next);

  // the offer is registered to keep the pointer arithmetic out of the grant, and an entry
  // checked in this cycle is offered from the check result
  assign check_offered = check_valid & (check_index == candidate);
  assign check_bank = NUM_BANKS'(1) << bank_of(check_slot, NUM_BANKS);

  always_ff @(posedge clk) begin
    if (rst) begin
      write_valid <= 1'b0;
    end else if (check_offered) begin
      write_valid <= ~check_error;
    end else begin
      write_valid <= entry_live[candidate] & entry_checked[candidate] & ~entry_bad[candidate];
    end
    write_slot <= entry_slot[candidate];
    write_bank <= check_offered ? check_bank : entry_bank[candidate];
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      entry_live <= '0;
      entry_checked <= '0;
      head <= '0;
      tail <= '0;
      count <= '0;
      outstanding <= 1'b0;
      ready_q <= 1'b0;
    end else begin
      if (accept) begin
        entry_live[tail] <= 1'b1;
        entry_checked[tail] <= 1'b0;
        tail <= tail + 2'd1;
      end
      if (check_valid) begin
        entry_checked[check_index] <= 1'b1;
      end
      if (pop) begin
        entry_live[head] <= 1'b0;
        head <= head + 2'd1;
      end
      count <= count_after_pop + 3'(accept);
      outstanding <= outstanding_next;
      ready_q <= count_after_pop <= 3'd2;
    end
  end

  assign occupancy = count;
  assign empty = count == 3'd0;

  // checks
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!(accept && count == 3'd4))
        else $error("write buffer overflow");
      assert (!(write_issue && !outstanding))
        else $error("write issued that was never granted");
    end
  end

endmodule
