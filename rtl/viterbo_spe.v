// Viterbo-SPE sequential-detect and stripe prefetch engine, top level.
module viterbo_spe #(
  parameter STREAM_ENTRIES = 12
) (
  input  wire        clk_core,
  input  wire        rst_n,
  input  wire        scan_en,
  input  wire        test_mode,
  input  wire [7:0]  scan_in,
  output wire [7:0]  scan_out,
  input  wire        hc_valid,
  output wire        hc_ready,
  input  wire [95:0] hc_data,
  output wire        hd_valid,
  input  wire        hd_ready,
  output wire [63:0] hd_data,
  output wire [1:0]  hd_kind,
  output wire        hd_last,
  output wire        mc_valid,
  input  wire        mc_ready,
  output wire [71:0] mc_data,
  input  wire        cp_valid,
  input  wire [15:0] cp_tag,
  input  wire [63:0] cp_data
);

  // RESET AND FLUSH
  wire rst_n_sync;
  wire flush;
  wire flush_req;

  spe_reset_sync u_reset_sync (
    .clk        (clk_core),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .rst_n_sync (rst_n_sync)
  );

  // Chains are stitched in layout, where these outputs are reconnected
  assign scan_out = 8'd0;

  // CONFIGURATION
  wire [3:0]  cfg_confirm;
  wire [15:0] cfg_age_interval;
  wire [7:0]  cfg_age_limit;
  wire [19:0] cfg_depth;
  wire [23:0] cfg_timeout;
  wire [3:0]  cfg_epoch;
  wire        issue_enable;

  // COMMAND FRONT END TO DETECTOR
  wire        rd_valid;
  wire [5:0]  rd_volume;
  wire [41:0] rd_lba;
  wire [15:0] rd_count;
  wire        volw_valid;
  wire [5:0]  volw_volume;

  // VOLUME TABLE PORT
  wire        vt_req;
  wire [5:0]  vt_volume;
  wire        vt_grant;
  wire        vt_rvalid;
  wire [63:0] vt_rdata;
  wire        vt_active;
  wire [3:0]  vt_gen;

  // GENERATION LOOKUP AND READ-BACK
  wire [5:0]  head_gen_volume;
  wire [3:0]  head_gen;
  wire        rb_valid;
  wire [63:0] rb_data;
  wire        rb_ready;

  // EVENTS
  wire ev_miss_dropped;
  wire ev_cp_dropped;
  wire ev_timeout;
  wire ev_vol_abort;
  wire ev_pf_dropped;

  // DETECTOR AND MAPPER
  wire        pf_valid;
  wire        pf_ready;
  wire [4:0]  pf_entry;
  wire [1:0]  pf_gen;
  wire [5:0]  pf_volume;
  wire [41:0] pf_lba;
  wire        wb_valid;
  wire [4:0]  wb_entry;
  wire [1:0]  wb_gen;
  wire [41:0] wb_end;

  // CHUNK DESCRIPTORS
  wire        cd_valid;
  wire        cd_ready;
  wire        cd_first;
  wire        cd_last;
  wire [5:0]  cd_volume;
  wire [41:0] cd_lba;
  wire [3:0]  cd_gen;
  wire [3:0]  cd_member;
  wire [39:0] cd_sector;
  wire [7:0]  cd_sectors;
  wire        cd_rebuild;
  wire [3:0]  cd_failed;
  wire [3:0]  cd_q;
  wire [3:0]  cd_nm1;
  wire        cd_raid6;

  // FREE LIST
  wire        fl_valid;
  wire [8:0]  fl_slot;
  wire        fl_pop;
  wire        push_a_valid;
  wire [8:0]  push_a_slot;
  wire        push_a_ready;
  wire        push_b_valid;
  wire [8:0]  push_b_slot;
  wire        push_b_ready;

  // ISSUER TO REORDER AND STAGING
  wire        alloc_valid;
  wire [8:0]  alloc_slot;
  wire        ro_wr_valid;
  wire [8:0]  ro_wr_pos;
  wire [31:0] ro_wr_data;
  wire [9:0]  pos_tail;
  wire        st_wr_valid;
  wire [7:0]  st_wr_id;
  wire [47:0] st_wr_data;
  wire        st_wr_ready;
  wire [8:0]  req_head;

  // REORDER AND STAGING
  wire [8:0]  head_slot;
  wire [1:0]  head_state;
  wire        rel_valid;
  wire [8:0]  rel_slot;
  wire        rel_data_valid;
  wire [63:0] rel_data;
  wire        idle_valid;
  wire [8:0]  idle_slot;
  wire        drop_valid;
  wire [8:0]  drop_slot;
  wire        drop_ready;

  // UNITS
  spe_cmd_front u_cmd_front (
    .clk              (clk_core),
    .rst_n            (rst_n_sync),
    .scan_en          (scan_en),
    .flush            (flush),
    .hc_valid         (hc_valid),
    .hc_ready         (hc_ready),
    .hc_data          (hc_data),
    .rd_valid         (rd_valid),
    .rd_volume        (rd_volume),
    .rd_lba           (rd_lba),
    .rd_count         (rd_count),
    .volw_valid       (volw_valid),
    .volw_volume      (volw_volume),
    .cfg_confirm      (cfg_confirm),
    .cfg_age_interval (cfg_age_interval),
    .cfg_age_limit    (cfg_age_limit),
    .cfg_depth        (cfg_depth),
    .cfg_timeout      (cfg_timeout),
    .cfg_epoch        (cfg_epoch),
    .issue_enable     (issue_enable),
    .vt_req           (vt_req),
    .vt_volume        (vt_volume),
    .vt_grant         (vt_grant),
    .vt_rvalid        (vt_rvalid),
    .vt_rdata         (vt_rdata),
    .vt_active        (vt_active),
    .vt_gen           (vt_gen),
    .head_gen_volume  (head_gen_volume),
    .head_gen         (head_gen),
    .flush_req        (flush_req),
    .rb_valid         (rb_valid),
    .rb_data          (rb_data),
    .rb_ready         (rb_ready),
    .ev_miss_dropped  (ev_miss_dropped),
    .ev_cp_dropped    (ev_cp_dropped),
    .ev_timeout       (ev_timeout),
    .ev_vol_abort     (ev_vol_abort),
    .ev_pf_dropped    (ev_pf_dropped)
  );

  spe_stream_detect #(
    .STREAM_ENTRIES (STREAM_ENTRIES)
  ) u_stream_detect (
    .clk              (clk_core),
    .rst_n            (rst_n_sync),
    .scan_en          (scan_en),
    .flush            (flush),
    .rd_valid         (rd_valid),
    .rd_volume        (rd_volume),
    .rd_lba           (rd_lba),
    .rd_count         (rd_count),
    .volw_valid       (volw_valid),
    .volw_volume      (volw_volume),
    .cfg_confirm      (cfg_confirm),
    .cfg_age_interval (cfg_age_interval),
    .cfg_age_limit    (cfg_age_limit),
    .cfg_depth        (cfg_depth),
    .pf_valid         (pf_valid),
    .pf_entry         (pf_entry),
    .pf_gen           (pf_gen),
    .pf_volume        (pf_volume),
    .pf_lba           (pf_lba),
    .pf_ready         (pf_ready),
    .wb_valid         (wb_valid),
    .wb_entry         (wb_entry),
    .wb_gen           (wb_gen),
    .wb_end           (wb_end),
    .ev_miss_dropped  (ev_miss_dropped)
  );

  spe_geom_map u_geom_map (
    .clk           (clk_core),
    .rst_n         (rst_n_sync),
    .scan_en       (scan_en),
    .flush         (flush),
    .pf_valid      (pf_valid),
    .pf_entry      (pf_entry),
    .pf_gen        (pf_gen),
    .pf_volume     (pf_volume),
    .pf_lba        (pf_lba),
    .pf_ready      (pf_ready),
    .wb_valid      (wb_valid),
    .wb_entry      (wb_entry),
    .wb_gen        (wb_gen),
    .wb_end        (wb_end),
    .vt_req        (vt_req),
    .vt_volume     (vt_volume),
    .vt_grant      (vt_grant),
    .vt_rvalid     (vt_rvalid),
    .vt_rdata      (vt_rdata),
    .vt_active     (vt_active),
    .vt_gen        (vt_gen),
    .cd_valid      (cd_valid),
    .cd_ready      (cd_ready),
    .cd_first      (cd_first),
    .cd_last       (cd_last),
    .cd_volume     (cd_volume),
    .cd_lba        (cd_lba),
    .cd_gen        (cd_gen),
    .cd_member     (cd_member),
    .cd_sector     (cd_sector),
    .cd_sectors    (cd_sectors),
    .cd_rebuild    (cd_rebuild),
    .cd_failed     (cd_failed),
    .cd_q          (cd_q),
    .cd_nm1        (cd_nm1),
    .cd_raid6      (cd_raid6),
    .ev_pf_dropped (ev_pf_dropped)
  );

  spe_prefetch_issue u_prefetch_issue (
    .clk          (clk_core),
    .rst_n        (rst_n_sync),
    .scan_en      (scan_en),
    .flush        (flush),
    .issue_enable (issue_enable),
    .cfg_epoch    (cfg_epoch),
    .cd_valid     (cd_valid),
    .cd_ready     (cd_ready),
    .cd_first     (cd_first),
    .cd_last      (cd_last),
    .cd_volume    (cd_volume),
    .cd_lba       (cd_lba),
    .cd_gen       (cd_gen),
    .cd_member    (cd_member),
    .cd_sector    (cd_sector),
    .cd_sectors   (cd_sectors),
    .cd_rebuild   (cd_rebuild),
    .cd_failed    (cd_failed),
    .cd_q         (cd_q),
    .cd_nm1       (cd_nm1),
    .cd_raid6     (cd_raid6),
    .fl_valid     (fl_valid),
    .fl_slot      (fl_slot),
    .fl_pop       (fl_pop),
    .alloc_valid  (alloc_valid),
    .alloc_slot   (alloc_slot),
    .ro_wr_valid  (ro_wr_valid),
    .ro_wr_pos    (ro_wr_pos),
    .ro_wr_data   (ro_wr_data),
    .pos_tail     (pos_tail),
    .st_wr_valid  (st_wr_valid),
    .st_wr_id     (st_wr_id),
    .st_wr_data   (st_wr_data),
    .st_wr_ready  (st_wr_ready),
    .req_head     (req_head),
    .mc_valid     (mc_valid),
    .mc_data      (mc_data),
    .mc_ready     (mc_ready)
  );

  spe_free_list u_free_list (
    .clk          (clk_core),
    .rst_n        (rst_n_sync),
    .scan_en      (scan_en),
    .flush        (flush),
    .fl_valid     (fl_valid),
    .fl_slot      (fl_slot),
    .fl_pop       (fl_pop),
    .push_a_valid (push_a_valid),
    .push_a_slot  (push_a_slot),
    .push_a_ready (push_a_ready),
    .push_b_valid (push_b_valid),
    .push_b_slot  (push_b_slot),
    .push_b_ready (push_b_ready)
  );

  spe_staging u_staging (
    .clk            (clk_core),
    .rst_n          (rst_n_sync),
    .scan_en        (scan_en),
    .flush          (flush),
    .cfg_epoch      (cfg_epoch),
    .cp_valid       (cp_valid),
    .cp_tag         (cp_tag),
    .cp_data        (cp_data),
    .alloc_valid    (alloc_valid),
    .alloc_slot     (alloc_slot),
    .head_slot      (head_slot),
    .head_state     (head_state),
    .rel_valid      (rel_valid),
    .rel_slot       (rel_slot),
    .rel_data_valid (rel_data_valid),
    .rel_data       (rel_data),
    .idle_valid     (idle_valid),
    .idle_slot      (idle_slot),
    .drop_valid     (drop_valid),
    .drop_slot      (drop_slot),
    .drop_ready     (drop_ready),
    .push_b_valid   (push_b_valid),
    .push_b_slot    (push_b_slot),
    .push_b_ready   (push_b_ready),
    .ev_cp_dropped  (ev_cp_dropped)
  );

  spe_reorder u_reorder (
    .clk             (clk_core),
    .rst_n           (rst_n_sync),
    .scan_en         (scan_en),
    .flush_req       (flush_req),
    .flush           (flush),
    .cfg_timeout     (cfg_timeout),
    .ro_wr_valid     (ro_wr_valid),
    .ro_wr_pos       (ro_wr_pos),
    .ro_wr_data      (ro_wr_data),
    .pos_tail        (pos_tail),
    .st_wr_valid     (st_wr_valid),
    .st_wr_id        (st_wr_id),
    .st_wr_data      (st_wr_data),
    .st_wr_ready     (st_wr_ready),
    .req_head        (req_head),
    .head_slot       (head_slot),
    .head_state      (head_state),
    .rel_valid       (rel_valid),
    .rel_slot        (rel_slot),
    .rel_data_valid  (rel_data_valid),
    .rel_data        (rel_data),
    .idle_valid      (idle_valid),
    .idle_slot       (idle_slot),
    .push_a_valid    (push_a_valid),
    .push_a_slot     (push_a_slot),
    .push_a_ready    (push_a_ready),
    .drop_valid      (drop_valid),
    .drop_slot       (drop_slot),
    .drop_ready      (drop_ready),
    .head_gen_volume (head_gen_volume),
    .head_gen        (head_gen),
    .rb_valid        (rb_valid),
    .rb_data         (rb_data),
    .rb_ready        (rb_ready),
    .hd_valid        (hd_valid),
    .hd_data         (hd_data),
    .hd_kind         (hd_kind),
    .hd_last         (hd_last),
    .hd_ready        (hd_ready),
    .ev_timeout      (ev_timeout),
    .ev_vol_abort    (ev_vol_abort)
  );

endmodule
