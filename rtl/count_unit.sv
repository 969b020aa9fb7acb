module count_unit
  import spray_pa_pkg::*;
(
  input  logic clk,
  input  logic rst,
  input  logic test_mode,

  input  logic [5:0] inc_valid,
  input  logic [5:0][9:0] inc_slot,
  input  logic [5:0] dec_valid,
  input  logic [5:0][9:0] dec_slot,
  output logic count_ready,

  input  logic [10:0] release_seq,
  input  logic [10:0] close_seq,
  input  logic [SLOTS-1:0] written,
  output logic release_valid,
  output logic [9:0] release_slot,
  output logic idle,

  input  logic clear_start,
  output logic table_ready,

  input  bist_bus_t bist,
  output logic [TABLE_MACROS-1:0] bist_fail
);

  localparam int ENTRIES = 32;
  localparam int RECORDS = 12;
  localparam int FIELDS = 4;
  // increments of the two beats that ref_ingress can still accept after count_ready falls
  localparam int RESERVE = 12;
  // bounds every count, so an 8-bit signed delta per slot cannot wrap
  localparam int REFERENCE_LIMIT = 120;
  localparam int AGE_LIMIT = 3;
  localparam int CLOSE_DELAY = 3;

  // lanes at the input
  logic [RECORDS-1:0] lane_valid;
  logic [RECORDS-1:0][9:0] lane_slot;
  logic [RECORDS-1:0][RECORDS-1:0] same_word;
  logic [RECORDS-1:0] lane_first;
  logic [RECORDS-1:0] lane_has_inc;
  logic [RECORDS-1:0][FIELDS-1:0][3:0] lane_delta;
  logic [3:0] new_inc_records;
  logic [2:0] inc_lanes;
  logic [2:0] dec_lanes;

  // merge records, one per slot-table word
  logic [RECORDS-1:0] record_valid;
  logic [RECORDS-1:0][7:0] record_word;
  logic [RECORDS-1:0][FIELDS-1:0][3:0] record_delta;
  logic [3:0] inc_records;

  // delta buffer
  logic [ENTRIES-1:0] entry_valid;
  logic [ENTRIES-1:0] entry_evicting;
  logic [ENTRIES-1:0][1:0] entry_age;
  logic [ENTRIES-1:0][7:0] entry_word;
  logic [ENTRIES-1:0][FIELDS-1:0][7:0] entry_delta;
  logic [5:0] occupancy;

  // merge into the buffer
  logic [RECORDS-1:0][ENTRIES-1:0] match;
  logic [RECORDS-1:0] record_hit;
  logic [RECORDS-1:0] record_needs_entry;
  logic [RECORDS-1:0][3:0] record_rank;
  logic [ENTRIES-1:0][5:0] free_rank;
  logic [5:0] free_count;
  logic [4:0] needed_count;
  logic [ENTRIES-1:0] entry_hit;
  logic [ENTRIES-1:0] entry_new;
  logic [ENTRIES-1:0][7:0] new_word;
  logic [ENTRIES-1:0][FIELDS-1:0][3:0] new_delta;
  logic [ENTRIES-1:0][FIELDS-1:0][3:0] hit_delta;
  logic [ENTRIES-1:0] entry_written_back;
  logic [ENTRIES-1:0] entry_picked;
  logic [ENTRIES-1:0] entry_valid_next;

  // eviction and prefetch pipeline, per macro
  logic functional;
  logic [TABLE_MACROS-1:0] read_valid;
  logic [TABLE_MACROS-1:0][4:0] read_entry;
  logic [TABLE_MACROS-1:0][5:0] read_row;
  logic [TABLE_MACROS-1:0] write_valid;
  logic [TABLE_MACROS-1:0][4:0] write_entry;
  logic [TABLE_MACROS-1:0][5:0] write_row;
  logic [TABLE_MACROS-1:0] pick_valid;
  logic [TABLE_MACROS-1:0][4:0] pick_entry;
  logic [TABLE_MACROS-1:0][FIELDS-1:0][7:0] write_delta;
  logic prefetch_read_valid;
  logic [7:0] prefetch_read_word;
  logic prefetch_write_valid;
  logic [7:0] prefetch_write_word;
  logic prefetch_issue;
  logic [7:0] prefetch_target;
  logic prefetch_target_evicting;

  // macro pins
  logic [TABLE_MACROS-1:0] table_read_enable;
  logic [TABLE_MACROS-1:0][5:0] table_read_address;
  logic [TABLE_MACROS-1:0][63:0] table_read_data;
  logic [TABLE_MACROS-1:0] table_write_enable;
  logic [TABLE_MACROS-1:0][5:0] table_write_address;
  logic [TABLE_MACROS-1:0][63:0] table_write_data;

  // words in the macros that hold a nonzero count
  logic [TABLE_MACROS-1:0] nonzero_update;
  logic [TABLE_MACROS-1:0] nonzero_old;
  logic [TABLE_MACROS-1:0] nonzero_new;
  logic [8:0] nonzero_words;
  logic [2:0] nonzero_pending;

  // absolute counts of the release word and the word after it
  logic [7:0] word_current;
  logic [7:0] word_next;
  logic current_valid;
  logic [FIELDS-1:0][15:0] current_count;
  logic [FIELDS-1:0][3:0] current_add;
  logic next_valid;
  logic [FIELDS-1:0][15:0] next_count;
  logic [FIELDS-1:0][3:0] next_add;
  logic [FIELDS-1:0][3:0] record_current;
  logic [FIELDS-1:0][3:0] record_next;
  logic [FIELDS-1:0][7:0] load_delta;
  logic [FIELDS-1:0][15:0] load_count;
  logic [63:0] load_data;

  // release check
  logic [10:0] check_seq;
  logic [CLOSE_DELAY-1:0][10:0] close_delay;
  logic written_now;
  logic written_ahead;
  logic written_ok;
  logic release_now;
  logic crossing;
  logic release_valid_q;
  logic [9:0] release_slot_q;

  // table clear and reservation
  logic clearing;
  logic [5:0] clear_row;
  logic table_ready_q;
  logic [7:0] outstanding;
  logic [9:0] reserved;

  assign functional = table_ready_q & ~bist.select;

  // group the twelve lanes by word
  assign lane_valid = {dec_valid, inc_valid};
  assign lane_slot = {dec_slot, inc_slot};

  always_comb begin
    for (int l = 0; l < RECORDS; l++) begin
      for (int j = 0; j < RECORDS; j++)
        same_word[l][j] = lane_valid[j] & (lane_slot[j][9:2] == lane_slot[l][9:2]);
    end
  end

  always_comb begin
    for (int l = 0; l < RECORDS; l++) begin
      lane_first[l] = lane_valid[l];
      for (int j = 0; j < l; j++) begin
        if (same_word[l][j])
          lane_first[l] = 1'b0;
      end
      lane_has_inc[l] = |same_word[l][5:0];
      for (int f = 0; f < FIELDS; f++) begin
        lane_delta[l][f] = '0;
        for (int j = 0; j < RECORDS; j++) begin
          if (same_word[l][j] && lane_slot[j][1:0] == 2'(f)) begin
            if (j < 6)
              lane_delta[l][f] = lane_delta[l][f] + 4'd1;
            else
              lane_delta[l][f] = lane_delta[l][f] - 4'd1;
          end
        end
      end
    end
  end

  always_comb begin
    new_inc_records = '0;
    for (int l = 0; l < RECORDS; l++)
      new_inc_records = new_inc_records + 4'(lane_first[l] & lane_has_inc[l]);
  end

  always_comb begin
    inc_lanes = '0;
    dec_lanes = '0;
    for (int l = 0; l < 6; l++) begin
      inc_lanes = inc_lanes + 3'(inc_valid[l]);
      dec_lanes = dec_lanes + 3'(dec_valid[l]);
    end
  end

  always_ff @(posedge clk) begin
    if (rst || clearing) begin
      record_valid <= '0;
      inc_records <= '0;
    end else begin
      record_valid <= lane_first;
      inc_records <= new_inc_records;
    end
  end

  always_ff @(posedge clk) begin
    for (int l = 0; l < RECORDS; l++) begin
      record_word[l] <= lane_slot[l][9:2];
      record_delta[l] <= lane_delta[l];
    end
  end

  // match records against the buffer
  always_comb begin
    for (int r = 0; r < RECORDS; r++) begin
      for (int e = 0; e < ENTRIES; e++)
        match[r][e] = record_valid[r] & entry_valid[e] & (entry_word[e] == record_word[r]);
      record_hit[r] = |match[r];
      record_needs_entry[r] = record_valid[r] & ~record_hit[r];
    end
  end

  // each record without an entry takes the free entry of its rank
  always_comb begin
    for (int r = 0; r < RECORDS; r++) begin
      record_rank[r] = '0;
      for (int j = 0; j < r; j++)
        record_rank[r] = record_rank[r] + 4'(record_needs_entry[j]);
    end
    free_count = '0;
    for (int e = 0; e < ENTRIES; e++) begin
      free_rank[e] = free_count;
      free_count = free_count + 6'(!entry_valid[e]);
    end
    needed_count = '0;
    for (int r = 0; r < RECORDS; r++)
      needed_count = needed_count + 5'(record_needs_entry[r]);
  end

  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      entry_hit[e] = 1'b0;
      entry_new[e] = 1'b0;
      new_word[e] = '0;
      new_delta[e] = '0;
      hit_delta[e] = '0;
      for (int r = 0; r < RECORDS; r++) begin
        if (match[r][e]) begin
          entry_hit[e] = 1'b1;
          hit_delta[e] = hit_delta[e] | record_delta[r];
        end
        if (record_needs_entry[r] && !entry_valid[e] && free_rank[e] == {2'b00, record_rank[r]}) begin
          entry_new[e] = 1'b1;
          new_word[e] = new_word[e] | record_word[r];
          new_delta[e] = new_delta[e] | record_delta[r];
        end
      end
    end
  end

  // eviction picks: an entry untouched for AGE_LIMIT cycles, lowest index first
  always_comb begin
    entry_picked = '0;
    for (int m = 0; m < TABLE_MACROS; m++) begin
      pick_valid[m] = 1'b0;
      pick_entry[m] = '0;
      for (int e = ENTRIES - 1; e >= 0; e--) begin
        if (entry_valid[e] && !entry_evicting[e] && entry_word[e][1:0] == 2'(m) &&
            entry_age[e] == 2'(AGE_LIMIT)) begin
          pick_valid[m] = 1'b1;
          pick_entry[m] = 5'(e);
        end
      end
      // the prefetch owns the read port of its macro in its issue cycle
      if (!functional || (prefetch_issue && prefetch_target[1:0] == 2'(m)))
        pick_valid[m] = 1'b0;
      if (pick_valid[m])
        entry_picked[pick_entry[m]] = 1'b1;
    end
  end

  always_comb begin
    entry_written_back = '0;
    for (int m = 0; m < TABLE_MACROS; m++) begin
      if (write_valid[m])
        entry_written_back[write_entry[m]] = 1'b1;
    end
  end

  // buffer update
  always_comb begin
    for (int e = 0; e < ENTRIES; e++)
      entry_valid_next[e] = entry_new[e] | (entry_valid[e] & ~(entry_written_back[e] & ~entry_hit[e]));
  end

  always_ff @(posedge clk) begin
    if (rst || clearing) begin
      entry_valid <= '0;
      entry_evicting <= '0;
      occupancy <= '0;
    end else begin
      entry_valid <= entry_valid_next;
      entry_evicting <= (entry_evicting & ~entry_written_back) | entry_picked;
      occupancy <= 6'($countones(entry_valid_next));
    end
  end

  always_ff @(posedge clk) begin
    for (int e = 0; e < ENTRIES; e++) begin
      if (entry_hit[e] || entry_new[e])
        entry_age[e] <= '0;
      else if (entry_age[e] != 2'(AGE_LIMIT))
        entry_age[e] <= entry_age[e] + 2'd1;
      if (entry_new[e])
        entry_word[e] <= new_word[e];
      for (int f = 0; f < FIELDS; f++) begin
        if (entry_new[e])
          entry_delta[e][f] <= {{4{new_delta[e][f][3]}}, new_delta[e][f]};
        else if (entry_written_back[e])
          entry_delta[e][f] <= {{4{hit_delta[e][f][3]}}, hit_delta[e][f]};
        else
          entry_delta[e][f] <= entry_delta[e][f] + {{4{hit_delta[e][f][3]}}, hit_delta[e][f]};
      end
    end
  end

  // prefetch of the release words
  assign word_current = check_seq[9:2];
  assign word_next = word_current + 8'd1;

  always_comb begin
    prefetch_target = current_valid ? word_next : word_current;
    prefetch_target_evicting = 1'b0;
    for (int e = 0; e < ENTRIES; e++) begin
      if (entry_valid[e] && entry_evicting[e] && entry_word[e] == prefetch_target)
        prefetch_target_evicting = 1'b1;
    end
    prefetch_issue = functional & ~(current_valid & next_valid) & ~prefetch_read_valid &
                     ~prefetch_write_valid & ~prefetch_target_evicting;
  end

  always_ff @(posedge clk) begin
    if (rst || clearing) begin
      prefetch_read_valid <= 1'b0;
      prefetch_write_valid <= 1'b0;
    end else begin
      prefetch_read_valid <= prefetch_issue;
      prefetch_write_valid <= prefetch_read_valid;
    end
  end

  always_ff @(posedge clk) begin
    prefetch_read_word <= prefetch_target;
    prefetch_write_word <= prefetch_read_word;
  end

  // eviction stages
  always_ff @(posedge clk) begin
    if (rst || clearing) begin
      read_valid <= '0;
      write_valid <= '0;
    end else begin
      read_valid <= pick_valid;
      write_valid <= read_valid;
    end
  end

  always_ff @(posedge clk) begin
    for (int m = 0; m < TABLE_MACROS; m++) begin
      read_entry[m] <= pick_entry[m];
      read_row[m] <= entry_word[pick_entry[m]][7:2];
      write_entry[m] <= read_entry[m];
      write_row[m] <= read_row[m];
    end
  end

  // macro ports
  always_comb begin
    for (int m = 0; m < TABLE_MACROS; m++) begin
      write_delta[m] = entry_delta[write_entry[m]];
      table_read_enable[m] = read_valid[m] | (prefetch_read_valid & (prefetch_read_word[1:0] == 2'(m)));
      table_read_address[m] = read_valid[m] ? read_row[m] : prefetch_read_word[7:2];
      table_write_enable[m] = write_valid[m] | clearing;
      table_write_address[m] = clearing ? clear_row : write_row[m];
      for (int f = 0; f < FIELDS; f++)
        table_write_data[m][16*f +: 16] = clearing ? 16'd0 :
          table_read_data[m][16*f +: 16] + {{8{write_delta[m][f][7]}}, write_delta[m][f]};
    end
  end

  regfile_64x64 u_table0 (
    .clk           (clk),
    .rst           (rst),
    .test_mode     (test_mode),
    .read_enable   (table_read_enable[0]),
    .read_address  (table_read_address[0]),
    .read_data     (table_read_data[0]),
    .write_enable  (table_write_enable[0]),
    .write_address (table_write_address[0]),
    .write_data    (table_write_data[0]),
    .write_mask    ('1),
    .bist          (bist),
    .bist_fail     (bist_fail[0])
  );

  regfile_64x64 u_table1 (
    .clk           (clk),
    .rst           (rst),
    .test_mode     (test_mode),
    .read_enable   (table_read_enable[1]),
    .read_address  (table_read_address[1]),
    .read_data     (table_read_data[1]),
    .write_enable  (table_write_enable[1]),
    .write_address (table_write_address[1]),
    .write_data    (table_write_data[1]),
    .write_mask    ('1),
    .bist          (bist),
    .bist_fail     (bist_fail[1])
  );

  regfile_64x64 u_table2 (
    .clk           (clk),
    .rst           (rst),
    .test_mode     (test_mode),
    .read_enable   (table_read_enable[2]),
    .read_address  (table_read_address[2]),
    .read_data     (table_read_data[2]),
    .write_enable  (table_write_enable[2]),
    .write_address (table_write_address[2]),
    .write_data    (table_write_data[2]),
    .write_mask    ('1),
    .bist          (bist),
    .bist_fail     (bist_fail[2])
  );

  regfile_64x64 u_table3 (
    .clk           (clk),
    .rst           (rst),
    .test_mode     (test_mode),
    .read_enable   (table_read_enable[3]),
    .read_address  (table_read_address[3]),
    .read_data     (table_read_data[3]),
    .write_enable  (table_write_enable[3]),
    .write_address (table_write_address[3]),
    .write_data    (table_write_data[3]),
    .write_mask    ('1),
    .bist          (bist),
    .bist_fail     (bist_fail[3])
  );

  // nonzero words, updated one cycle after each eviction write
  always_ff @(posedge clk) begin
    for (int m = 0; m < TABLE_MACROS; m++) begin
      nonzero_old[m] <= |table_read_data[m];
      nonzero_new[m] <= |table_write_data[m];
    end
  end

  always_ff @(posedge clk) begin
    if (rst || clearing) begin
      nonzero_update <= '0;
      nonzero_words <= '0;
    end else begin
      nonzero_update <= write_valid;
      nonzero_words <= nonzero_words
                       + 9'($countones(nonzero_update & nonzero_new & ~nonzero_old))
                       - 9'($countones(nonzero_update & nonzero_old & ~nonzero_new));
    end
  end

  assign nonzero_pending = 3'($countones(nonzero_update));

  // absolute copies of the release words
  always_comb begin
    record_current = '0;
    record_next = '0;
    for (int r = 0; r < RECORDS; r++) begin
      if (record_valid[r] && record_word[r] == word_current)
        record_current = record_current | record_delta[r];
      if (record_valid[r] && record_word[r] == word_next)
        record_next = record_next | record_delta[r];
    end
  end

  always_comb begin
    load_delta = '0;
    for (int e = 0; e < ENTRIES; e++) begin
      if (entry_valid[e] && entry_word[e] == prefetch_write_word)
        load_delta = load_delta | entry_delta[e];
    end
    load_data = table_read_data[prefetch_write_word[1:0]];
    for (int f = 0; f < FIELDS; f++)
      load_count[f] = load_data[16*f +: 16] + {{8{load_delta[f][7]}}, load_delta[f]};
  end

  always_ff @(posedge clk) begin
    if (rst || clearing) begin
      current_valid <= 1'b0;
      next_valid <= 1'b0;
    end else if (crossing) begin
      current_valid <= next_valid | (prefetch_write_valid & (prefetch_write_word == word_next));
      next_valid <= 1'b0;
    end else begin
      if (!current_valid && prefetch_write_valid && prefetch_write_word == word_current)
        current_valid <= 1'b1;
      if (!next_valid && prefetch_write_valid && prefetch_write_word == word_next)
        next_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    for (int f = 0; f < FIELDS; f++) begin
      if (crossing) begin
        if (next_valid)
          current_count[f] <= next_count[f] + {{12{next_add[f][3]}}, next_add[f]};
        else
          current_count[f] <= load_count[f];
        current_add[f] <= record_next[f];
      end else begin
        if (current_valid)
          current_count[f] <= current_count[f] + {{12{current_add[f][3]}}, current_add[f]};
        else
          current_count[f] <= load_count[f];
        if (next_valid)
          next_count[f] <= next_count[f] + {{12{next_add[f][3]}}, next_add[f]};
        else
          next_count[f] <= load_count[f];
        current_add[f] <= record_current[f];
        next_add[f] <= record_next[f];
      end
    end
  end

  // release check of the slot at check_seq
  assign written_ok = release_valid_q ? written_ahead : written_now;
  assign release_now = current_valid & (current_count[check_seq[1:0]] == 16'd0) & written_ok &
                       (check_seq != close_delay[CLOSE_DELAY-1]) & functional;
  assign crossing = release_now & (check_seq[1:0] == 2'd3);

  always_ff @(posedge clk) begin
    if (rst) begin
      check_seq <= '0;
      release_valid_q <= 1'b0;
      close_delay <= '0;
      written_now <= 1'b0;
      written_ahead <= 1'b0;
    end else begin
      check_seq <= check_seq + 11'(release_now);
      release_valid_q <= release_now;
      close_delay <= {close_delay[CLOSE_DELAY-2:0], close_seq};
      written_now <= written[check_seq[9:0]];
      written_ahead <= written[check_seq[9:0] + 10'd1];
    end
  end

  always_ff @(posedge clk) begin
    release_slot_q <= check_seq[9:0];
  end

  assign release_valid = release_valid_q;
  assign release_slot = release_slot_q;

  // table clear after reset and after the memory test
  always_ff @(posedge clk) begin
    if (rst || clear_start) begin
      clearing <= 1'b1;
      clear_row <= '0;
      table_ready_q <= 1'b0;
    end else if (clearing) begin
      clear_row <= clear_row + 6'd1;
      if (clear_row == 6'd63) begin
        clearing <= 1'b0;
        table_ready_q <= 1'b1;
      end
    end
  end

  assign table_ready = table_ready_q;

  // reservation for beats that may still be accepted
  always_ff @(posedge clk) begin
    if (rst)
      outstanding <= '0;
    else
      outstanding <= outstanding + 8'(inc_lanes) - 8'(dec_lanes);
  end

  assign reserved = 10'(occupancy) + 10'(nonzero_words) + 10'(nonzero_pending) + 10'(inc_records) + 10'(inc_lanes);
  assign count_ready = table_ready_q & (reserved <= 10'(ENTRIES - RESERVE)) &
                       (outstanding + 8'(inc_lanes) <= 8'(REFERENCE_LIMIT - RESERVE));

  assign idle = table_ready_q & ~(|entry_valid) & ~(|record_valid) & ~(|read_valid) & ~(|write_valid) &
                ~prefetch_read_valid & ~prefetch_write_valid & current_valid & next_valid &
                ~(|inc_valid) & ~(|dec_valid);

  // the reservation must keep a free entry for every record
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (6'(needed_count) <= free_count);
      assert (check_seq == release_seq + 11'(release_valid_q));
    end
  end

endmodule
