module pair_prep
  import spray_pa_pkg::*;
#(
  parameter int NUM_BANKS = 8
) (
  input  logic clk,
  input  logic rst,

  input  logic walker_valid,
  output logic walker_ready,
  input  pair_t walker_pair,

  input  logic release_valid,
  input  logic [9:0] release_slot,
  input  logic [SLOTS-1:0] written,
  input  logic snoop_valid,
  input  logic [9:0] snoop_slot,
  input  logic write_grant,
  input  logic [9:0] write_slot,

  output logic prep_valid,
  input  logic prep_leave,
  input  logic [3:0] read_grant,
  output logic [1:0] prep_tri_valid,
  output logic [1:0] prep_winding,
  output logic [1:0][1:0] prep_provoking,
  output logic prep_end_of_draw,
  output logic [5:0][1:0] prep_lane_port,
  output logic [5:0] prep_retire_valid,
  output logic [5:0][9:0] prep_retire_slot,
  output logic [3:0] prep_pending,
  output logic [3:0][9:0] prep_miss_slot,
  output logic [3:0][NUM_BANKS-1:0] prep_miss_bank,
  output logic [3:0] prep_miss_written,
  output logic idle
);

  logic [3:0][9:0] tag_slot;
  logic [3:0] tag_valid;
  logic pinned_valid;
  logic [1:0] pinned_port;

  logic load;
  logic [5:0] lane_valid;
  logic [5:0] lane_used;
  logic [5:0][3:0] hit;
  logic [5:0] lane_hit;
  logic [5:0][5:0] same_slot;
  logic [5:0] first_miss;
  logic [5:0] lane_miss;
  logic [5:0][2:0] first_lane;
  logic [5:0][1:0] hit_port;
  logic [3:0] taken;
  logic [3:0] free;
  logic [3:0][3:0] free_rank;
  logic [3:0][3:0] free_order;
  logic [5:0][3:0] miss_rank;
  logic [5:0][3:0] victim;
  logic [5:0][1:0] victim_port;
  logic [5:0][3:0] first_victim;
  logic [5:0] lane_written;
  logic [5:0][NUM_BANKS-1:0] lane_bank;
  logic pin_now;
  logic [3:0] pin_onehot;
  logic [1:0] pin_port;
  logic [3:0] miss_valid;
  logic [3:0][9:0] miss_slot;
  logic [3:0][NUM_BANKS-1:0] miss_bank;
  logic [3:0] miss_written;
  logic [3:0] grant_hit;
  logic [5:0] held_pinned;
  logic [5:0] held_miss;
  logic [5:0][2:0] held_first;
  logic [5:0][1:0] held_hit_port;
  logic [5:0][1:0] held_victim_port;
  logic [5:0][1:0] first_victim_port;

  assign load = walker_valid & walker_ready;
  assign walker_ready = ~prep_valid | prep_leave;

  // hits, first misses and the free port registers
  always_comb begin
    for (int l = 0; l < 6; l++) begin
      lane_valid[l] = walker_pair.tri_valid[l / 3];
      lane_used[l] = lane_valid[l] & ~walker_pair.pinned[l];
      for (int p = 0; p < 4; p++) begin
        hit[l][p] = tag_valid[p] & (tag_slot[p] == walker_pair.slot[l]);
      end
      lane_hit[l] = |hit[l];
      for (int k = 0; k < 6; k++) begin
        same_slot[l][k] = walker_pair.slot[l] == walker_pair.slot[k];
      end
    end
    for (int l = 0; l < 6; l++) begin
      lane_miss[l] = lane_used[l] & ~lane_hit[l];
      hit_port[l] = {hit[l][3] | hit[l][2], hit[l][3] | hit[l][1]};
      first_miss[l] = lane_miss[l];
      first_lane[l] = 3'(l);
      for (int k = l - 1; k >= 0; k--) begin
        if (lane_used[k] && same_slot[l][k]) begin
          first_miss[l] = 1'b0;
          first_lane[l] = 3'(k);
        end
      end
    end
    for (int p = 0; p < 4; p++) begin
      taken[p] = pinned_valid & (pinned_port == 2'(p));
      for (int l = 0; l < 6; l++) begin
        taken[p] = taken[p] | (lane_used[l] & hit[l][p]);
      end
    end
    free = ~taken;
  end

  // victim choice
  // the n-th new slot goes to the n-th free register, and one-hot ranks make that a select
  // rather than an adder and a compare
  always_comb begin
    for (int p = 0; p < 4; p++) begin
      free_rank[p] = 4'b0001;
      for (int q = 0; q < p; q++) begin
        if (free[q])
          free_rank[p] = free_rank[p] << 1;
      end
      for (int r = 0; r < 4; r++) begin
        free_order[r][p] = free[p] & free_rank[p][r];
      end
    end
    for (int l = 0; l < 6; l++) begin
      miss_rank[l] = 4'b0001;
      for (int k = 0; k < l; k++) begin
        if (first_miss[k])
          miss_rank[l] = miss_rank[l] << 1;
      end
    end
    for (int l = 0; l < 6; l++) begin
      victim[l] = '0;
      for (int r = 0; r < 4; r++) begin
        if (miss_rank[l][r])
          victim[l] = free_order[r];
      end
      victim[l] = victim[l] & {4{first_miss[l]}};
      victim_port[l] = {victim[l][3] | victim[l][2], victim[l][3] | victim[l][1]};
    end
  end

  // pinned register
  // A lane's first lane is never a later one, so the victim is chosen among lanes 0 to l.
  always_comb begin
    pin_onehot = '0;
    for (int l = 0; l < 6; l++) begin
      first_victim[l] = victim[0];
      for (int k = 1; k <= l; k++) begin
        if (first_lane[l] == 3'(k))
          first_victim[l] = victim[k];
      end
      if (walker_pair.pin[l] && lane_used[l])
        pin_onehot = pin_onehot | hit[l] | first_victim[l];
    end
    pin_now = |pin_onehot;
    pin_port = {pin_onehot[3] | pin_onehot[2], pin_onehot[3] | pin_onehot[1]};
  end

  // scoreboard, bank and slot of each read
  always_comb begin
    for (int l = 0; l < 6; l++) begin
      lane_written[l] = written[walker_pair.slot[l]] | (snoop_valid & (snoop_slot == walker_pair.slot[l]))
                        | (write_grant & (write_slot == walker_pair.slot[l]));
      lane_bank[l] = NUM_BANKS'(1) << bank_of(walker_pair.slot[l], NUM_BANKS);
    end
    for (int p = 0; p < 4; p++) begin
      miss_valid[p] = 1'b0;
      miss_slot[p] = '0;
      miss_bank[p] = '0;
      miss_written[p] = 1'b0;
      for (int l = 0; l < 6; l++) begin
        miss_valid[p] = miss_valid[p] | victim[l][p];
        miss_slot[p] = miss_slot[p] | (walker_pair.slot[l] & {10{victim[l][p]}});
        miss_bank[p] = miss_bank[p] | (lane_bank[l] & {NUM_BANKS{victim[l][p]}});
        miss_written[p] = miss_written[p] | (lane_written[l] & victim[l][p]);
      end
    end
  end

  // tags, pinned register and release invalidation
  always_ff @(posedge clk) begin
    if (rst) begin
      tag_valid <= '0;
      pinned_valid <= 1'b0;
    end else begin
      for (int p = 0; p < 4; p++) begin
        if (load && miss_valid[p])
          tag_valid[p] <= 1'b1;
        else if (release_valid && tag_slot[p] == release_slot)
          tag_valid[p] <= 1'b0;
      end
      if (load && pin_now)
        pinned_valid <= ~walker_pair.unpin;
      else if (load && walker_pair.unpin)
        pinned_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    for (int p = 0; p < 4; p++) begin
      if (load && miss_valid[p])
        tag_slot[p] <= miss_slot[p];
    end
    if (load && pin_now)
      pinned_port <= pin_port;
  end

  // P register
  always_ff @(posedge clk) begin
    if (rst) begin
      prep_valid <= 1'b0;
    end else if (load) begin
      prep_valid <= 1'b1;
    end else if (prep_leave) begin
      prep_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      prep_tri_valid <= walker_pair.tri_valid;
      prep_winding <= walker_pair.winding;
      prep_provoking <= walker_pair.provoking;
      prep_end_of_draw <= walker_pair.end_of_draw;
      held_pinned <= walker_pair.pinned & lane_valid;
      held_miss <= lane_miss;
      held_first <= first_lane;
      held_hit_port <= hit_port;
      held_victim_port <= victim_port;
      prep_retire_valid <= walker_pair.retire_valid;
      prep_retire_slot <= walker_pair.retire_slot;
      prep_pending <= miss_valid;
      prep_miss_slot <= miss_slot;
      prep_miss_bank <= miss_bank;
      prep_miss_written <= miss_written;
    end else begin
      prep_pending <= prep_pending & ~read_grant;
      prep_miss_written <= prep_miss_written | grant_hit;
    end
  end

  // a write granted after the lookup sets the flag from the grant itself
  always_comb begin
    for (int p = 0; p < 4; p++) begin
      grant_hit[p] = write_grant & (write_slot == prep_miss_slot[p]);
    end
  end

  // port register of each lane, formed as the pair leaves
  // the pinned index is the one this pair left behind, because no later pair has entered P
  // A lane's first lane is never a later one, so the victim is chosen among lanes 0 to l.
  always_comb begin
    for (int l = 0; l < 6; l++) begin
      first_victim_port[l] = held_victim_port[0];
      for (int k = 1; k <= l; k++) begin
        if (held_first[l] == 3'(k))
          first_victim_port[l] = held_victim_port[k];
      end
      if (held_pinned[l])
        prep_lane_port[l] = pinned_port;
      else if (held_miss[l])
        prep_lane_port[l] = first_victim_port[l];
      else
        prep_lane_port[l] = held_hit_port[l];
    end
  end
  assign idle = ~prep_valid;

  // checks
  always_ff @(posedge clk) begin
    if (!rst && load) begin
      assert ($countones(first_miss) <= $countones(free))
        else $error("pair needs more port registers than are free");
      assert ((walker_pair.pinned & lane_valid) == '0 || pinned_valid || pin_now)
        else $error("pinned lane without a pinned port register");
    end
  end

endmodule
