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
  logic [RECORDS-1:0][RECORDS-1:0] lane_word_equal;
  logic [RECORDS-1:0][RECORDS-1:0] same_word;
  logic [RECORDS-1:0] lane_first;
  logic [RECORDS-1:0] lane_has_inc;
  logic [RECORDS-1:0][FIELDS-1:0][3:0] lane_delta;
  logic [RECORDS-1:0][FIELDS-1:0][2:0] lane_up;
  logic [RECORDS-1:0][FIELDS-1:0][2:0] lane_down;
  logic [RECORDS-1:0] lane_hit;
  logic [RECORDS-1:0][4:0] lane_entry;
  logic [3:0] new_inc_records;
  logic [2:0] inc_lanes;
  logic [2:0] dec_lanes;

  // merge records, one per slot-table word
  logic [RECORDS-1:0] record_valid;
  logic [RECORDS-1:0][7:0] record_word;
  logic [RECORDS-1:0][FIELDS-1:0][3:0] record_delta;
  logic [3:0] inc_records;
  logic [RECORDS-1:0] record_hit_ahead;
  logic [RECORDS-1:0][4:0] record_hit_entry;
  logic [RECORDS-1:0][4:0] record_entry;

  // delta buffer
  logic [ENTRIES-1:0] entry_valid;
  logic [ENTRIES-1:0] entry_evicting;
  logic [ENTRIES-1:0][1:0] entry_age;
  logic [ENTRIES-1:0][7:0] entry_word;
  logic [ENTRIES-1:0][FIELDS-1:0][7:0] entry_delta;
  logic [5:0] occupancy;

  // merge into the buffer
  logic [RECORDS-1:0][ENTRIES-1:0] match;
  logic [RECORDS-1:0] record_allocated;
  logic [RECORDS-1:0] record_needs_entry;
  logic [RECORDS-1:0][2:0] record_rank;
  logic [RECORDS-1:0][ENTRIES-1:0] allocate;
  logic [ENTRIES-1:0][5:0] free_up;
  logic [ENTRIES-1:0][5:0] free_down;
  logic [ENTRIES-1:0][5:0] free_up_next;
  logic [ENTRIES-1:0][5:0] free_down_next;
  logic [5:0] free_total;
  logic [5:0] free_left;
  logic [5:0] taken_up;
  logic [5:0] taken_down;
  logic [TABLE_MACROS-1:0] entry_freed;
  logic [5:0] freed_count;
  logic [5:0] free_shift;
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
  logic [TABLE_MACROS-1:0] data_valid;
  logic [TABLE_MACROS-1:0][4:0] data_entry;
  logic [TABLE_MACROS-1:0][5:0] data_row;
  logic [TABLE_MACROS-1:0][63:0] word_data;
  logic [TABLE_MACROS-1:0][FIELDS-1:0][3:0] data_merge;
  logic [TABLE_MACROS-1:0] sum_valid;
  logic [TABLE_MACROS-1:0][4:0] sum_entry;
  logic [TABLE_MACROS-1:0][5:0] sum_row;
  logic [TABLE_MACROS-1:0][63:0] sum_data;
  logic [TABLE_MACROS-1:0] write_valid;
  logic [TABLE_MACROS-1:0][5:0] write_row;
  logic [TABLE_MACROS-1:0] pick_valid;
  logic [TABLE_MACROS-1:0][4:0] pick_entry;
  logic [TABLE_MACROS-1:0][ENTRIES-1:0] pick_candidate;
  logic [TABLE_MACROS-1:0][5:0] pick_row;
  logic [TABLE_MACROS-1:0][FIELDS-1:0][7:0] write_delta;
  logic prefetch_read_valid;
  logic [7:0] prefetch_read_word;
  logic prefetch_data_valid;
  logic [7:0] prefetch_data_word;
  logic prefetch_write_valid;
  logic [7:0] prefetch_write_word;
  logic prefetch_issue;
  logic [7:0] prefetch_target;
  logic prefetch_target_evicting;

  // macro pins
  logic [TABLE_MACROS-1:0] table_read_enable;
  logic [TABLE_MACROS-1:0][5:0] table_read_address;
  logic [TABLE_MACROS-1:0][63:0] table_read_data;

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
  logic [FIELDS-1:0][7:0] data_lookup;
  logic [FIELDS-1:0][3:0] data_record;
  logic [FIELDS-1:0][3:0] load_record;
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
  logic table_ready_q;
  logic [7:0] outstanding;
  logic [9:0] reserved;

  assign functional = table_ready_q & ~bist.select;

  // group the twelve lanes by word
  assign lane_valid = {dec_valid, inc_valid};
  assign lane_slot = {dec_slot, inc_slot};

  always_comb begin
    lane_word_equal = '0;
    for (int l = 0; l < RECORDS; l++) begin
      for (int j = l; j < RECORDS; j++)
        lane_word_equal[l][j] = lane_slot[j][9:2] == lane_slot[l][9:2];
    end
    for (int l = 0; l < RECORDS; l++) begin
      for (int j = 0; j < RECORDS; j++)
        same_word[l][j] = lane_valid[j] & (j < l ? lane_word_equal[j][l] : lane_word_equal[l][j]);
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
        lane_up[l][f] = '0;
        lane_down[l][f] = '0;
        for (int j = 0; j < 6; j++) begin
          lane_up[l][f] = lane_up[l][f] + 3'(same_word[l][j] && lane_slot[j][1:0] == 2'(f));
          lane_down[l][f] = lane_down[l][f] + 3'(same_word[l][j + 6] && lane_slot[j + 6][1:0] == 2'(f));
        end
        lane_delta[l][f] = 4'(lane_up[l][f]) - 4'(lane_down[l][f]);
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

  // find each record's entry a cycle ahead: the word has an entry at the merge
  // if it has one now that is not being written back, or if a record in the
  // merge stage holds the word now, in which case it gets that record's entry
  always_comb begin
    for (int l = 0; l < RECORDS; l++) begin
      lane_hit[l] = 1'b0;
      lane_entry[l] = '0;
      for (int e = 0; e < ENTRIES; e++) begin
        if (entry_valid[e] && !entry_written_back[e] && entry_word[e] == lane_slot[l][9:2]) begin
          lane_hit[l] = 1'b1;
          lane_entry[l] = lane_entry[l] | 5'(e);
        end
      end
      for (int r = 0; r < RECORDS; r++) begin
        if (record_valid[r] && record_word[r] == lane_slot[l][9:2]) begin
          lane_hit[l] = 1'b1;
          lane_entry[l] = lane_entry[l] | record_entry[r];
        end
      end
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
      record_hit_ahead[l] <= lane_hit[l];
      record_hit_entry[l] <= lane_entry[l];
    end
  end

  // the free entries keep an order from cycle to cycle; increment records take
  // entries from the bottom of it and decrement records from the top, so a
  // rank counts at most five records and no count over the buffer is needed
  always_comb begin
    for (int r = 0; r < RECORDS; r++)
      record_needs_entry[r] = record_valid[r] & ~record_hit_ahead[r];
    for (int r = 0; r < RECORDS; r++) begin
      record_rank[r] = '0;
      for (int j = (r < 6 ? 0 : 6); j < r; j++)
        record_rank[r] = record_rank[r] + 3'(record_needs_entry[j]);
    end
    for (int r = 0; r < RECORDS; r++) begin
      for (int e = 0; e < ENTRIES; e++) begin
        match[r][e] = record_valid[r] & record_hit_ahead[r] & (record_hit_entry[r] == 5'(e));
        allocate[r][e] = record_needs_entry[r] & ~entry_valid[e] &
                         ((r < 6 ? free_up[e] : free_down[e]) == {3'b000, record_rank[r]});
      end
      record_allocated[r] = |allocate[r];
      record_entry[r] = '0;
      for (int e = 0; e < ENTRIES; e++) begin
        if (match[r][e] || allocate[r][e])
          record_entry[r] = record_entry[r] | 5'(e);
      end
    end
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
        if (allocate[r][e]) begin
          entry_new[e] = 1'b1;
          new_word[e] = new_word[e] | record_word[r];
          new_delta[e] = new_delta[e] | record_delta[r];
        end
      end
    end
  end

  // next order: entries that stay free keep theirs, freed entries go after them
  always_comb begin
    taken_up = '0;
    taken_down = '0;
    for (int r = 0; r < 6; r++) begin
      taken_up = taken_up + 6'(record_needs_entry[r]);
      taken_down = taken_down + 6'(record_needs_entry[r + 6]);
    end
    for (int m = 0; m < TABLE_MACROS; m++) begin
      entry_freed[m] = sum_valid[m];
      for (int r = 0; r < RECORDS; r++) begin
        if (record_valid[r] && record_hit_ahead[r] && record_hit_entry[r] == sum_entry[m])
          entry_freed[m] = 1'b0;
      end
    end
    freed_count = 6'($countones(entry_freed));
    free_left = free_total - taken_up - taken_down;
    free_shift = freed_count - taken_down;
    for (int e = 0; e < ENTRIES; e++) begin
      free_up_next[e] = free_up[e] - taken_up;
      free_down_next[e] = free_down[e] + free_shift;
    end
    for (int m = 0; m < TABLE_MACROS; m++) begin
      if (entry_freed[m]) begin
        free_up_next[sum_entry[m]] = free_left;
        free_down_next[sum_entry[m]] = '0;
        for (int j = 0; j < TABLE_MACROS; j++) begin
          if (j < m)
            free_up_next[sum_entry[m]] = free_up_next[sum_entry[m]] + 6'(entry_freed[j]);
          if (j > m)
            free_down_next[sum_entry[m]] = free_down_next[sum_entry[m]] + 6'(entry_freed[j]);
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst || clearing) begin
      free_total <= 6'(ENTRIES);
      for (int e = 0; e < ENTRIES; e++) begin
        free_up[e] <= 6'(e);
        free_down[e] <= 6'(ENTRIES - 1 - e);
      end
    end else begin
      free_total <= free_left + freed_count;
      free_up <= free_up_next;
      free_down <= free_down_next;
    end
  end

  // eviction picks: an entry untouched for AGE_LIMIT cycles, lowest index first
  always_comb begin
    entry_picked = '0;
    for (int m = 0; m < TABLE_MACROS; m++) begin
      for (int e = 0; e < ENTRIES; e++)
        pick_candidate[m][e] = entry_valid[e] & ~entry_evicting[e] & (entry_word[e][1:0] == 2'(m)) &
                               (entry_age[e] == 2'(AGE_LIMIT));
      pick_valid[m] = |pick_candidate[m];
      pick_entry[m] = '0;
      pick_row[m] = '0;
      for (int e = 0; e < ENTRIES; e++) begin
        if (pick_candidate[m][e] && (e == 0 || !(|(pick_candidate[m] & ((32'd1 << e) - 32'd1))))) begin
          pick_entry[m] = pick_entry[m] | 5'(e);
          pick_row[m] = pick_row[m] | entry_word[e][7:2];
        end
      end
      // the prefetch owns the read port of its macro in its issue cycle, and an
      // eviction read keeps the next read off its macro, because the word
      // register holds its sum in the cycle that would capture that read
      if (!functional || read_valid[m] || (prefetch_issue && prefetch_target[1:0] == 2'(m)))
        pick_valid[m] = 1'b0;
      if (pick_valid[m])
        entry_picked[pick_entry[m]] = 1'b1;
    end
  end

  // the entry is released in the sum cycle, a cycle before the macro write; no
  // read of the word can reach the macro in the write cycle, because reads
  // issue a cycle ahead and the entry stays marked as evicting until then
  always_comb begin
    entry_written_back = '0;
    for (int m = 0; m < TABLE_MACROS; m++) begin
      if (sum_valid[m])
        entry_written_back[sum_entry[m]] = 1'b1;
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
    end else begin
      entry_valid <= entry_valid_next;
      entry_evicting <= (entry_evicting & ~entry_written_back) | entry_picked;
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
                     ~prefetch_data_valid & ~prefetch_write_valid & ~prefetch_target_evicting &
                     ~read_valid[prefetch_target[1:0]];
  end

  always_ff @(posedge clk) begin
    if (rst || clearing) begin
      prefetch_read_valid <= 1'b0;
      prefetch_data_valid <= 1'b0;
      prefetch_write_valid <= 1'b0;
    end else begin
      prefetch_read_valid <= prefetch_issue;
      prefetch_data_valid <= prefetch_read_valid;
      prefetch_write_valid <= prefetch_data_valid;
    end
  end

  always_ff @(posedge clk) begin
    prefetch_read_word <= prefetch_target;
    prefetch_data_word <= prefetch_read_word;
    prefetch_write_word <= prefetch_data_word;
  end

  // eviction stages
  always_ff @(posedge clk) begin
    if (rst || clearing) begin
      read_valid <= '0;
      data_valid <= '0;
      sum_valid <= '0;
    end else begin
      read_valid <= pick_valid;
      data_valid <= read_valid;
      sum_valid <= data_valid;
    end
  end

  always_ff @(posedge clk) begin
    for (int m = 0; m < TABLE_MACROS; m++) begin
      read_entry[m] <= pick_entry[m];
      read_row[m] <= pick_row[m];
      data_entry[m] <= read_entry[m];
      data_row[m] <= read_row[m];
      sum_entry[m] <= data_entry[m];
      sum_row[m] <= data_row[m];
    end
  end

  // write register, also loaded by the table clear, which counts its rows
  // in the write address
  always_ff @(posedge clk) begin
    if (rst || clear_start) begin
      write_valid <= '1;
      write_row <= '0;
    end else if (clearing) begin
      write_valid <= {TABLE_MACROS{write_row[0] != 6'd63}};
      for (int m = 0; m < TABLE_MACROS; m++)
        write_row[m] <= write_row[m] + 6'd1;
    end else begin
      write_valid <= sum_valid;
      write_row <= sum_row;
    end
  end

  // the delta is taken at the data stage with the records that merge into the
  // entry in that cycle, which is what the entry holds at the sum
  always_comb begin
    for (int m = 0; m < TABLE_MACROS; m++) begin
      data_merge[m] = '0;
      for (int r = 0; r < RECORDS; r++) begin
        if (record_valid[r] && record_hit_ahead[r] && record_hit_entry[r] == data_entry[m])
          data_merge[m] = data_merge[m] | record_delta[r];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int m = 0; m < TABLE_MACROS; m++) begin
      for (int f = 0; f < FIELDS; f++)
        write_delta[m][f] <= entry_delta[data_entry[m]][f] + {{4{data_merge[m][f][3]}}, data_merge[m][f]};
    end
  end

  always_comb begin
    for (int m = 0; m < TABLE_MACROS; m++) begin
      for (int f = 0; f < FIELDS; f++)
        sum_data[m][16*f +: 16] = word_data[m][16*f +: 16] + {{8{write_delta[m][f][7]}}, write_delta[m][f]};
    end
  end

  // word register: the read data, registered before the add for the macro
  // output margin, then the sum in place, which the write port takes
  // straight from the register
  always_ff @(posedge clk) begin
    for (int m = 0; m < TABLE_MACROS; m++) begin
      if (rst || clear_start || clearing)
        word_data[m] <= '0;
      else if (sum_valid[m])
        word_data[m] <= sum_data[m];
      else if (data_valid[m] || (prefetch_data_valid && prefetch_data_word[1:0] == 2'(m)))
        word_data[m] <= table_read_data[m];
    end
  end

  // macro read ports
  always_comb begin
    for (int m = 0; m < TABLE_MACROS; m++) begin
      table_read_enable[m] = read_valid[m] | (prefetch_read_valid & (prefetch_read_word[1:0] == 2'(m)));
      table_read_address[m] = read_valid[m] ? read_row[m] : prefetch_read_word[7:2];
    end
  end

  regfile_64x64 u_table0 (
    .clk           (clk),
    .rst           (rst),
    .test_mode     (test_mode),
    .read_enable   (table_read_enable[0]),
    .read_address  (table_read_address[0]),
    .read_data     (table_read_data[0]),
    .write_enable  (write_valid[0]),
    .write_address (write_row[0]),
    .write_data    (word_data[0]),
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
    .write_enable  (write_valid[1]),
    .write_address (write_row[1]),
    .write_data    (word_data[1]),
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
    .write_enable  (write_valid[2]),
    .write_address (write_row[2]),
    .write_data    (word_data[2]),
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
    .write_enable  (write_valid[3]),
    .write_address (write_row[3]),
    .write_data    (word_data[3]),
    .write_mask    ('1),
    .bist          (bist),
    .bist_fail     (bist_fail[3])
  );

  // nonzero words, updated with each eviction write
  always_ff @(posedge clk) begin
    for (int m = 0; m < TABLE_MACROS; m++) begin
      nonzero_old[m] <= |word_data[m];
      nonzero_new[m] <= |sum_data[m];
    end
  end

  always_ff @(posedge clk) begin
    if (rst || clearing) begin
      nonzero_update <= '0;
      nonzero_words <= '0;
    end else begin
      nonzero_update <= sum_valid;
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

  // the pending delta of a prefetched word is taken at the data stage, with the
  // records that merge in that cycle, as for an eviction
  always_comb begin
    data_lookup = '0;
    for (int e = 0; e < ENTRIES; e++) begin
      if (entry_valid[e] && entry_word[e] == prefetch_data_word)
        data_lookup = data_lookup | entry_delta[e];
    end
    data_record = '0;
    for (int r = 0; r < RECORDS; r++) begin
      if (record_valid[r] && record_word[r] == prefetch_data_word)
        data_record = data_record | record_delta[r];
    end
  end

  always_ff @(posedge clk) begin
    load_delta <= data_lookup;
    load_record <= data_record;
  end

  always_comb begin
    load_data = word_data[prefetch_write_word[1:0]];
    for (int f = 0; f < FIELDS; f++)
      load_count[f] = load_data[16*f +: 16] + {{8{load_delta[f][7]}}, load_delta[f]} +
                      {{12{load_record[f][3]}}, load_record[f]};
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
      table_ready_q <= 1'b0;
    end else if (clearing && write_row[0] == 6'd63) begin
      clearing <= 1'b0;
      table_ready_q <= 1'b1;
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

  assign occupancy = 6'(ENTRIES) - free_total;
  assign reserved = 10'(occupancy) + 10'(nonzero_words) + 10'(nonzero_pending) + 10'(inc_records) + 10'(inc_lanes);
  assign count_ready = table_ready_q & (reserved <= 10'(ENTRIES - RESERVE)) &
                       (outstanding + 8'(inc_lanes) <= 8'(REFERENCE_LIMIT - RESERVE));

  assign idle = table_ready_q & ~(|entry_valid) & ~(|record_valid) & ~(|read_valid) & ~(|data_valid) &
                ~(|sum_valid) & ~(|write_valid) & ~prefetch_read_valid & ~prefetch_data_valid & ~prefetch_write_valid &
                current_valid & next_valid &
                ~(|inc_valid) & ~(|dec_valid);

  // the reservation must keep a free entry for every record
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert ((record_needs_entry & ~record_allocated) == '0);
      assert ($countones(entry_new) == $countones(record_needs_entry));
      for (int r = 0; r < RECORDS; r++) begin
        for (int e = 0; e < ENTRIES; e++) begin
          if (match[r][e])
            assert (entry_valid[e] && entry_word[e] == record_word[r]);
          if (allocate[r][e])
            assert (!entry_valid[e]);
          if (record_needs_entry[r] && entry_valid[e])
            assert (entry_word[e] != record_word[r]);
        end
      end
      assert (check_seq == release_seq + 11'(release_valid_q));
    end
    // one word in each word register, no read of a word in its write cycle,
    // no entry in two evictions
    if (!rst && table_ready_q) begin
      for (int m = 0; m < TABLE_MACROS; m++) begin
        assert (!(sum_valid[m] && (data_valid[m] || (prefetch_data_valid && prefetch_data_word[1:0] == 2'(m)))));
        if (write_valid[m] && table_read_enable[m])
          assert (table_read_address[m] != write_row[m]);
        if (pick_valid[m]) begin
          assert (!(read_valid[m] && read_entry[m] == pick_entry[m]));
          assert (!(data_valid[m] && data_entry[m] == pick_entry[m]));
          assert (!(sum_valid[m] && sum_entry[m] == pick_entry[m]));
        end
      end
    end
    if (!rst && !clearing && table_ready_q)
      assert (6'($countones(~entry_valid)) == free_total);
  end

endmodule
