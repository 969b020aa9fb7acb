module spray_pa
  import spray_pa_pkg::*;
#(
  parameter int NUM_BANKS = 8
) (
  input  logic core_clk,
  input  logic core_rst_n,

  input  logic vw_valid,
  output logic vw_ready,
  input  logic [9:0] vw_slot,
  input  logic [255:0] vw_data,

  input  logic rs_valid,
  output logic rs_ready,
  input  logic [59:0] rs_slot,
  input  logic [2:0] rs_count,
  input  logic [5:0] rs_restart,
  input  logic [2:0] rs_topology,
  input  logic rs_end_of_draw,

  output logic sa_valid,
  input  logic sa_ready,
  output logic [9:0] sa_slot,

  output logic pp_valid,
  input  logic pp_ready,
  output logic [1:0] pp_tri_valid,
  output logic [1535:0] pp_vertex,
  output logic [1:0] pp_winding,
  output logic [3:0] pp_provoking,
  output logic pp_end_of_draw,

  input  logic reg_clk,
  input  logic reg_rst_n,
  input  logic rp_req,
  output logic rp_ack,
  input  logic rp_write,
  input  logic [7:0] rp_addr,
  input  logic [31:0] rp_wdata,
  output logic [31:0] rp_rdata,

  input  logic scan_en,
  input  logic test_mode,
  input  logic [11:0] scan_in,
  output logic [11:0] scan_out
);

  localparam int MACROS_PER_BANK = VERTEX_MACROS / NUM_BANKS;

  logic clk;
  logic rst;
  logic rst_next;
  logic reg_rst;
  logic hold;

  // slot pointers
  logic [10:0] alloc_seq;
  logic [10:0] release_seq;
  logic [10:0] close_seq;
  logic [10:0] slots_allocated;
  logic [10:0] slots_open;
  logic slots_idle;

  // reference counts
  logic [5:0] inc_valid;
  logic [5:0][9:0] inc_slot;
  logic [5:0] dec_valid;
  logic [5:0][9:0] dec_slot;
  logic count_ready;
  logic release_valid;
  logic [9:0] release_slot;
  logic table_ready;
  logic table_clear_start;
  logic count_idle;
  logic [SLOTS-1:0] written;

  // front end
  logic r0_valid;
  beat_t r0_beat;
  logic [1:0] r0_bound;
  logic queue_valid;
  logic queue_ready;
  beat_t queue_beat;
  logic [1:0] queue_bound;
  logic [3:0] queue_occupancy;
  logic queue_empty;
  logic [2:0] owed_credit;
  logic walker_valid;
  logic walker_ready;
  pair_t walker_pair;
  logic ingress_idle;
  logic walker_idle;

  // datapath status
  logic [2:0] buffer_occupancy;
  logic [1:0] triangles_sent;
  logic datapath_idle;

  // conventions and errors
  logic [9:0] conv_window;
  logic conv_provoke_last;
  logic err_range;
  logic err_topology_change;
  logic err_bad_topology;
  logic err_bad_count;
  logic err_vw_unallocated;
  logic err_vw_rewrite;

  // register access in the core domain
  logic reg_req;
  logic reg_write;
  logic [7:0] reg_addr;
  logic [31:0] reg_wdata;
  logic [31:0] reg_rdata;

  // memory test
  bist_bus_t bist;
  logic bist_start;
  logic bist_running;
  logic bist_done;
  logic bist_pass;
  logic [VERTEX_MACROS-1:0] bist_fail_vertex;
  logic [TABLE_MACROS-1:0] bist_fail_table;
  logic block_idle;

  assign clk = core_clk;

  // clocks and resets
  reset_sync u_core_reset (
    .clk        (core_clk),
    .reset_n    (core_rst_n),
    .reset      (rst),
    .reset_next (rst_next)
  );

  reset_sync u_reg_reset (
    .clk        (reg_clk),
    .reset_n    (reg_rst_n),
    .reset      (reg_rst),
    .reset_next ()
  );

  // hold is a flop so that the ready and valid ports are one gate from a
  // register; it rises from the reset stage before rst, so no port is open in
  // the first cycle of reset
  always_ff @(posedge clk) begin
    hold <= rst_next | ~table_ready | bist_running;
  end
  assign block_idle = slots_idle & ingress_idle & queue_empty & walker_idle & datapath_idle;

  // front end
  ref_ingress u_ref_ingress (
    .clk                 (clk),
    .rst                 (rst),
    .hold                (hold),
    .rs_valid            (rs_valid),
    .rs_ready            (rs_ready),
    .rs_slot             (rs_slot),
    .rs_count            (rs_count),
    .rs_restart          (rs_restart),
    .rs_topology         (rs_topology),
    .rs_end_of_draw      (rs_end_of_draw),
    .window              (conv_window),
    .provoke_last        (conv_provoke_last),
    .alloc_seq           (alloc_seq),
    .release_seq         (release_seq),
    .count_ready         (count_ready),
    .owed_credit         (owed_credit),
    .beat_valid          (r0_valid),
    .beat                (r0_beat),
    .beat_bound          (r0_bound),
    .inc_valid           (inc_valid),
    .inc_slot            (inc_slot),
    .close_seq           (close_seq),
    .err_range           (err_range),
    .err_topology_change (err_topology_change),
    .err_bad_topology    (err_bad_topology),
    .err_bad_count       (err_bad_count),
    .idle                (ingress_idle)
  );

  ref_queue u_ref_queue (
    .clk        (clk),
    .rst        (rst),
    .scan_en    (scan_en),
    .in_valid   (r0_valid),
    .in_beat    (r0_beat),
    .in_bound   (r0_bound),
    .out_valid  (queue_valid),
    .out_ready  (queue_ready),
    .out_beat   (queue_beat),
    .out_bound  (queue_bound),
    .occupancy  (queue_occupancy),
    .empty      (queue_empty)
  );

  topo_walker u_topo_walker (
    .clk         (clk),
    .rst         (rst),
    .beat_valid  (queue_valid),
    .beat_ready  (queue_ready),
    .beat        (queue_beat),
    .beat_bound  (queue_bound),
    .owed_credit (owed_credit),
    .pair_valid  (walker_valid),
    .pair_ready  (walker_ready),
    .pair        (walker_pair),
    .idle        (walker_idle)
  );

  // datapath
  logic prep_valid;
  logic prep_leave;
  logic [3:0] read_grant;
  logic [1:0] prep_tri_valid;
  logic [1:0] prep_winding;
  logic [1:0][1:0] prep_provoking;
  logic prep_end_of_draw;
  logic [5:0][1:0] prep_lane_port;
  logic [5:0] prep_retire_valid;
  logic [5:0][9:0] prep_retire_slot;
  logic [3:0] prep_pending;
  logic [3:0][9:0] prep_miss_slot;
  logic [3:0][NUM_BANKS-1:0] prep_miss_bank;
  logic [3:0] prep_miss_written;
  logic prep_idle;

  logic write_valid;
  logic [9:0] write_slot;
  logic [NUM_BANKS-1:0] write_bank;
  logic write_grant;
  logic write_issue;
  logic [255:0] write_data;
  logic snoop_valid;
  logic [9:0] snoop_slot;
  logic write_buffer_empty;

  logic [NUM_BANKS-1:0] cmd_valid;
  logic [NUM_BANKS-1:0] cmd_write;
  logic [NUM_BANKS-1:0][5:0] cmd_row;
  logic [NUM_BANKS-1:0][1:0] cmd_macro;
  logic [NUM_BANKS-1:0][1:0] cmd_port;
  logic m1_valid;
  logic [1:0] m1_tri_valid;
  logic [1:0] m1_winding;
  logic [1:0][1:0] m1_provoking;
  logic m1_end_of_draw;
  logic [5:0][1:0] m1_lane_port;
  logic [3:0] m1_load;
  logic arbiter_idle;

  logic freeze;
  logic [NUM_BANKS-1:0][3:0][255:0] bank_port_data;
  logic [3:0] port_load;
  logic skid_load;
  logic use_skid;
  logic [5:0][1:0] lane_port;
  logic [5:0][255:0] lane_data;
  logic output_idle;

  written_board u_written_board (
    .clk         (clk),
    .rst         (rst),
    .set_valid   (snoop_valid),
    .set_slot    (snoop_slot),
    .clear_valid (release_valid),
    .clear_slot  (release_slot),
    .written     (written)
  );

  vw_ingress #(
    .NUM_BANKS (NUM_BANKS)
  ) u_vw_ingress (
    .clk             (clk),
    .rst             (rst),
    .scan_en         (scan_en),
    .hold            (hold),
    .vw_valid        (vw_valid),
    .vw_ready        (vw_ready),
    .vw_slot         (vw_slot),
    .vw_data         (vw_data),
    .alloc_seq       (alloc_seq),
    .release_seq     (release_seq),
    .release_valid   (release_valid),
    .release_slot    (release_slot),
    .written         (written),
    .write_valid     (write_valid),
    .write_slot      (write_slot),
    .write_bank      (write_bank),
    .write_grant     (write_grant),
    .write_issue     (write_issue),
    .write_data      (write_data),
    .err_unallocated (err_vw_unallocated),
    .err_rewrite     (err_vw_rewrite),
    .occupancy       (buffer_occupancy),
    .empty           (write_buffer_empty)
  );

  pair_prep #(
    .NUM_BANKS (NUM_BANKS)
  ) u_pair_prep (
    .clk               (clk),
    .rst               (rst),
    .walker_valid      (walker_valid),
    .walker_ready      (walker_ready),
    .walker_pair       (walker_pair),
    .release_valid     (release_valid),
    .release_slot      (release_slot),
    .written           (written),
    .snoop_valid       (snoop_valid),
    .snoop_slot        (snoop_slot),
    .write_grant       (write_grant),
    .write_slot        (write_slot),
    .prep_valid        (prep_valid),
    .prep_leave        (prep_leave),
    .read_grant        (read_grant),
    .prep_tri_valid    (prep_tri_valid),
    .prep_winding      (prep_winding),
    .prep_provoking    (prep_provoking),
    .prep_end_of_draw  (prep_end_of_draw),
    .prep_lane_port    (prep_lane_port),
    .prep_retire_valid (prep_retire_valid),
    .prep_retire_slot  (prep_retire_slot),
    .prep_pending      (prep_pending),
    .prep_miss_slot    (prep_miss_slot),
    .prep_miss_bank    (prep_miss_bank),
    .prep_miss_written (prep_miss_written),
    .idle              (prep_idle)
  );

  bank_arbiter #(
    .NUM_BANKS (NUM_BANKS)
  ) u_bank_arbiter (
    .clk               (clk),
    .rst               (rst),
    .hold              (hold),
    .freeze            (freeze),
    .prep_valid        (prep_valid),
    .prep_leave        (prep_leave),
    .read_grant        (read_grant),
    .prep_tri_valid    (prep_tri_valid),
    .prep_winding      (prep_winding),
    .prep_provoking    (prep_provoking),
    .prep_end_of_draw  (prep_end_of_draw),
    .prep_lane_port    (prep_lane_port),
    .prep_retire_valid (prep_retire_valid),
    .prep_retire_slot  (prep_retire_slot),
    .prep_pending      (prep_pending),
    .prep_miss_slot    (prep_miss_slot),
    .prep_miss_bank    (prep_miss_bank),
    .prep_miss_written (prep_miss_written),
    .write_valid       (write_valid),
    .write_slot        (write_slot),
    .write_bank        (write_bank),
    .write_grant       (write_grant),
    .write_issue       (write_issue),
    .snoop_valid       (snoop_valid),
    .snoop_slot        (snoop_slot),
    .dec_valid         (dec_valid),
    .dec_slot          (dec_slot),
    .cmd_valid         (cmd_valid),
    .cmd_write         (cmd_write),
    .cmd_row           (cmd_row),
    .cmd_macro         (cmd_macro),
    .cmd_port          (cmd_port),
    .m1_valid          (m1_valid),
    .m1_tri_valid      (m1_tri_valid),
    .m1_winding        (m1_winding),
    .m1_provoking      (m1_provoking),
    .m1_end_of_draw    (m1_end_of_draw),
    .m1_lane_port      (m1_lane_port),
    .m1_load           (m1_load),
    .idle              (arbiter_idle)
  );

  // read data merges along each half's row of banks, outwards in, so that
  // one bus from each half reaches the port registers in the centre
  for (genvar b = 0; b < NUM_BANKS; b++) begin : g_bank
    logic [3:0][255:0] chain_data;

    if (b == 0 || b == NUM_BANKS - 1) begin : g_end
      assign chain_data = '0;
    end else if (b < NUM_BANKS / 2) begin : g_west
      assign chain_data = bank_port_data[b-1];
    end else begin : g_east
      assign chain_data = bank_port_data[b+1];
    end

    vertex_bank #(
      .NUM_BANKS (NUM_BANKS)
    ) u_bank (
      .clk        (clk),
      .rst        (rst),
      .test_mode  (test_mode),
      .bist       (bist),
      .freeze     (freeze),
      .cmd_valid  (cmd_valid[b]),
      .cmd_write  (cmd_write[b]),
      .cmd_row    (cmd_row[b]),
      .cmd_macro  (cmd_macro[b]),
      .cmd_port   (cmd_port[b]),
      .write_data (write_data),
      .chain_data (chain_data),
      .port_data  (bank_port_data[b]),
      .bist_fail  (bist_fail_vertex[MACROS_PER_BANK*b +: MACROS_PER_BANK])
    );
  end

  read_xbar u_read_xbar (
    .clk            (clk),
    .scan_en        (scan_en),
    .half_data      ({bank_port_data[NUM_BANKS/2], bank_port_data[NUM_BANKS/2-1]}),
    .port_load      (port_load),
    .skid_load      (skid_load),
    .use_skid       (use_skid),
    .lane_port      (lane_port),
    .lane_data      (lane_data)
  );

  prim_out u_prim_out (
    .clk            (clk),
    .rst            (rst),
    .hold           (hold),
    .scan_en        (scan_en),
    .m1_valid       (m1_valid),
    .m1_tri_valid   (m1_tri_valid),
    .m1_winding     (m1_winding),
    .m1_provoking   (m1_provoking),
    .m1_end_of_draw (m1_end_of_draw),
    .m1_lane_port   (m1_lane_port),
    .m1_load        (m1_load),
    .freeze         (freeze),
    .port_load      (port_load),
    .skid_load      (skid_load),
    .use_skid       (use_skid),
    .lane_port      (lane_port),
    .lane_data      (lane_data),
    .pp_valid       (pp_valid),
    .pp_ready       (pp_ready),
    .pp_tri_valid   (pp_tri_valid),
    .pp_vertex      (pp_vertex),
    .pp_winding     (pp_winding),
    .pp_provoking   (pp_provoking),
    .pp_end_of_draw (pp_end_of_draw),
    .triangles_sent (triangles_sent),
    .idle           (output_idle)
  );

  assign datapath_idle = prep_idle & arbiter_idle & output_idle & write_buffer_empty;

  // slot management
  slot_alloc u_slot_alloc (
    .clk             (clk),
    .rst             (rst),
    .hold            (hold),
    .sa_valid        (sa_valid),
    .sa_ready        (sa_ready),
    .sa_slot         (sa_slot),
    .release_valid   (release_valid),
    .close_seq       (close_seq),
    .count_idle      (count_idle),
    .alloc_seq       (alloc_seq),
    .release_seq     (release_seq),
    .slots_allocated (slots_allocated),
    .slots_open      (slots_open),
    .idle            (slots_idle)
  );

  count_unit u_count_unit (
    .clk           (clk),
    .rst           (rst),
    .test_mode     (test_mode),
    .inc_valid     (inc_valid),
    .inc_slot      (inc_slot),
    .dec_valid     (dec_valid),
    .dec_slot      (dec_slot),
    .count_ready   (count_ready),
    .release_seq   (release_seq),
    .close_seq     (close_seq),
    .written       (written),
    .release_valid (release_valid),
    .release_slot  (release_slot),
    .idle          (count_idle),
    .clear_start   (table_clear_start),
    .table_ready   (table_ready),
    .bist          (bist),
    .bist_fail     (bist_fail_table)
  );

  // registers and memory test
  reg_bridge u_reg_bridge (
    .reg_clk    (reg_clk),
    .reg_rst    (reg_rst),
    .core_clk   (core_clk),
    .core_rst   (rst),
    .rp_req     (rp_req),
    .rp_ack     (rp_ack),
    .rp_write   (rp_write),
    .rp_addr    (rp_addr),
    .rp_wdata   (rp_wdata),
    .rp_rdata   (rp_rdata),
    .core_req   (reg_req),
    .core_write (reg_write),
    .core_addr  (reg_addr),
    .core_wdata (reg_wdata),
    .core_rdata (reg_rdata)
  );

  reg_file u_reg_file (
    .clk                 (clk),
    .rst                 (rst),
    .req                 (reg_req),
    .write               (reg_write),
    .addr                (reg_addr),
    .wdata               (reg_wdata),
    .rdata               (reg_rdata),
    .window              (conv_window),
    .provoke_last        (conv_provoke_last),
    .err_vw_unallocated  (err_vw_unallocated),
    .err_vw_rewrite      (err_vw_rewrite),
    .err_range           (err_range),
    .err_topology_change (err_topology_change),
    .err_bad_topology    (err_bad_topology),
    .err_bad_count       (err_bad_count),
    .slots_allocated     (slots_allocated),
    .slots_open          (slots_open),
    .queue_occupancy     (queue_occupancy),
    .buffer_occupancy    (buffer_occupancy),
    .triangles_sent      (triangles_sent),
    .table_ready         (table_ready),
    .block_idle          (block_idle),
    .bist_start          (bist_start),
    .bist_running        (bist_running),
    .bist_select         (bist.select),
    .bist_done           (bist_done),
    .bist_pass           (bist_pass),
    .bist_fail           ({bist_fail_table, bist_fail_vertex})
  );

  mbist_ctrl u_mbist_ctrl (
    .clk         (clk),
    .rst         (rst),
    .start       (bist_start),
    .idle        (block_idle),
    .bist        (bist),
    .fail_vertex (bist_fail_vertex),
    .fail_table  (bist_fail_table),
    .running     (bist_running),
    .done        (bist_done),
    .pass        (bist_pass),
    .clear_start (table_clear_start)
  );

  // scan outputs are driven by chain stitching in the layout
  assign scan_out = '0;

endmodule
