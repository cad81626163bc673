// ============================================================================
// sav_pipeline.sv
// Table pipeline from descriptor and update ports to verdict
// ============================================================================

module sav_pipeline
  import sav_pkg::*;
#(
  parameter int WINDOW_DEPTH = 8
) (
  input  logic                                  clk,
  input  logic                                  rst_n,
  input  logic                                  rst_n_async,
  input  logic                                  scan_en,
  input  logic                                  desc_valid,
  input  logic [DESC_W-1:0]                     desc_data,
  output logic                                  desc_credit,
  input  logic                                  upd_valid,
  input  logic [UPD_W-1:0]                      upd_data,
  output logic                                  upd_ready,
  output logic                                  vrd_valid,
  output logic [VRD_W-1:0]                      vrd_data,
  input  logic [7:0]                            tick,
  input  logic [PROFILES-1:0][PROFILE_BITS-1:0] profiles,
  input  logic                                  profile_write_any,
  input  logic [PROFILE_W-1:0]                  profile_write_index,
  input  logic [PROFILE_BITS-1:0]               profile_write_value,
  output logic                                  init_done,
  output logic                                  update_held,
  output logic [COUNTERS-1:0]                   count_event
);

  localparam int TAG_W = VRD_W - V_TAG_LO;

  // Sequencing
  logic                                    slot_next;
  logic                                    init_write;
  logic [ROW_W-1:0]                        init_row;
  logic                                    credit_start;
  logic                                    refresh_due;
  logic [STAMP_W-1:0]                      now;
  logic [STAMP_W-1:0]                      now_next;

  // Waiting operations
  logic                                    check_waiting;
  logic [SET_W-1:0]                        head_set;
  logic [SESS_ENTRY_W-1:0]                 head_session;
  logic [PFX_ENTRY_W-1:0]                  head_prefix;
  logic                                    head_ipv6;
  logic [TAG_W-1:0]                        head_tag;
  logic [LEN_W-1:0]                        head_length;
  logic                                    update_waiting;
  logic [SET_W-1:0]                        update_set;
  logic [1:0]                              update_op;
  logic                                    update_way;
  logic [SESS_ENTRY_W-1:0]                 update_session;
  logic [PFX_ENTRY_W-1:0]                  update_prefix;
  logic [POL_ENTRY_W-1:0]                  update_policer;

  // Issue and stage tracking
  logic                                    grant_check;
  logic                                    grant_update;
  logic                                    grant_refresh;
  logic [SET_W-1:0]                        refresh_set;
  logic                                    issue;
  logic [SET_W-1:0]                        issue_set;
  logic [6:2]                              stage_valid;
  logic                                    check_s4;
  logic                                    check_s5;
  logic                                    update_s2;
  logic                                    update_s4;
  logic                                    update_s5;
  logic                                    refresh_s4;
  logic [SET_W-1:0]                        set_s3;
  logic [SET_W-1:0]                        set_s5;
  logic [SET_W-1:0]                        set_s6;
  logic [SESS_ENTRY_W-1:0]                 session_s2;
  logic [PFX_ENTRY_W-1:0]                  prefix_s2;
  logic                                    ipv6_s2;
  logic [1:0]                              op_s2;
  logic                                    way_s2;
  logic [POL_ENTRY_W-1:0]                  policer_s4;
  logic [1:0]                              op_s4;
  logic                                    way_s4;
  logic [TAG_W-1:0]                        tag_s4;
  logic [LEN_W-1:0]                        length_s4;

  // Tables, window and eviction buffer
  logic [1:0][SESS_ROW_W-1:0]              session_read;
  logic [1:0][PFX_ROW_W-1:0]               prefix_read;
  logic [1:0][POL_ROW_W-1:0]               policer_read;
  logic [WINDOW_DEPTH-1:0]                 lookup_window;
  logic                                    lookup_evict;
  logic [WINDOW_DEPTH-1:0][SESS_ROW_W-1:0] window_session;
  logic [WINDOW_DEPTH-1:0][PFX_ROW_W-1:0]  window_prefix;
  logic [WINDOW_DEPTH-1:0][POL_ROW_W-1:0]  window_policer;
  logic                                    evict_valid;
  logic                                    evict_dirty_session;
  logic                                    evict_dirty_prefix;
  logic                                    evict_dirty_policer;
  logic [SET_W-1:0]                        evict_set;
  logic [SESS_ROW_W-1:0]                   evict_session;
  logic [PFX_ROW_W-1:0]                    evict_prefix;
  logic [POL_ROW_W-1:0]                    evict_policer;

  // Stage rows and results
  logic [SESS_ROW_W-1:0]                   session_s3;
  logic [PFX_ROW_W-1:0]                    prefix_s3;
  logic [POL_ROW_W-1:0]                    policer_s3;
  logic                                    same_s3;
  logic [WAYS-1:0][PROFILE_W-1:0]          profile_newest_s2;
  logic [WAYS-1:0][STAMP_W-1:0]            stamp_newest_s2;
  logic                                    same_s2;
  logic [SESS_ROW_W-1:0]                   session_s5;
  logic [PFX_ROW_W-1:0]                    prefix_s5;
  logic                                    hit_s4;
  logic                                    hit_way_s4;
  logic [3:0]                              reason_s4;
  logic [PROFILE_W-1:0]                    profile_s5;
  logic                                    hit_s5;
  logic                                    hit_way_s5;
  logic [3:0]                              reason_s5;
  logic [1:0]                              colour_s5;
  logic [POL_ROW_W-1:0]                    policer_s6;
  logic                                    dirty_binding_s6;
  logic                                    dirty_policer_s6;

  // --------------------------------------------------------------------------
  // Sequencing and time
  // --------------------------------------------------------------------------
  sav_init u_init (
    .clk          (clk),
    .rst_n        (rst_n),
    .slot_next    (slot_next),
    .init_write   (init_write),
    .init_row     (init_row),
    .init_done    (init_done),
    .credit_start (credit_start),
    .refresh_due  (refresh_due)
  );

  sav_time_base u_time_base (
    .clk      (clk),
    .rst_n    (rst_n),
    .running  (init_done),
    .tick     (tick),
    .now      (now),
    .now_next (now_next)
  );

  // --------------------------------------------------------------------------
  // Ports and arbitration
  // --------------------------------------------------------------------------
  sav_ingress u_ingress (
    .clk           (clk),
    .rst_n         (rst_n),
    .rst_n_async   (rst_n_async),
    .scan_en       (scan_en),
    .desc_valid    (desc_valid),
    .desc_data     (desc_data),
    .desc_credit   (desc_credit),
    .slot_next     (slot_next),
    .init_done     (init_done),
    .credit_start  (credit_start),
    .issue_check   (grant_check),
    .check_waiting (check_waiting),
    .head_set      (head_set),
    .head_session  (head_session),
    .head_prefix   (head_prefix),
    .head_ipv6     (head_ipv6),
    .head_tag      (head_tag),
    .head_length   (head_length)
  );

  sav_update_port u_update_port (
    .clk            (clk),
    .rst_n          (rst_n),
    .rst_n_async    (rst_n_async),
    .scan_en        (scan_en),
    .upd_valid      (upd_valid),
    .upd_data       (upd_data),
    .upd_ready      (upd_ready),
    .init_done      (init_done),
    .credit_start   (credit_start),
    .issue_update   (grant_update),
    .update_waiting (update_waiting),
    .update_held    (update_held),
    .update_set     (update_set),
    .update_op      (update_op),
    .update_way     (update_way),
    .update_session (update_session),
    .update_prefix  (update_prefix),
    .update_policer (update_policer)
  );

  sav_arbiter u_arbiter (
    .clk            (clk),
    .rst_n          (rst_n),
    .slot_next      (slot_next),
    .init_done      (init_done),
    .refresh_due    (refresh_due),
    .check_waiting  (check_waiting),
    .update_waiting (update_waiting),
    .grant_check    (grant_check),
    .grant_update   (grant_update),
    .grant_refresh  (grant_refresh),
    .refresh_set    (refresh_set)
  );

  sav_issue u_issue (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .grant_check    (grant_check),
    .grant_update   (grant_update),
    .grant_refresh  (grant_refresh),
    .head_set       (head_set),
    .head_session   (head_session),
    .head_prefix    (head_prefix),
    .head_ipv6      (head_ipv6),
    .head_tag       (head_tag),
    .head_length    (head_length),
    .update_set     (update_set),
    .update_op      (update_op),
    .update_way     (update_way),
    .update_session (update_session),
    .update_prefix  (update_prefix),
    .update_policer (update_policer),
    .refresh_set    (refresh_set),
    .issue          (issue),
    .issue_set      (issue_set),
    .stage_valid    (stage_valid),
    .check_s4       (check_s4),
    .check_s5       (check_s5),
    .update_s2      (update_s2),
    .update_s4      (update_s4),
    .update_s5      (update_s5),
    .refresh_s4     (refresh_s4),
    .set_s3         (set_s3),
    .set_s5         (set_s5),
    .set_s6         (set_s6),
    .session_s2     (session_s2),
    .prefix_s2      (prefix_s2),
    .ipv6_s2        (ipv6_s2),
    .op_s2          (op_s2),
    .way_s2         (way_s2),
    .policer_s4     (policer_s4),
    .op_s4          (op_s4),
    .way_s4         (way_s4),
    .tag_s4         (tag_s4),
    .length_s4      (length_s4)
  );

  // --------------------------------------------------------------------------
  // Tables, window and forwarding
  // --------------------------------------------------------------------------
  sav_table_port u_table_port (
    .clk                 (clk),
    .slot_next           (slot_next),
    .issue               (issue),
    .issue_set           (issue_set),
    .init_write          (init_write),
    .init_row            (init_row),
    .evict_valid         (evict_valid),
    .evict_dirty_session (evict_dirty_session),
    .evict_dirty_prefix  (evict_dirty_prefix),
    .evict_dirty_policer (evict_dirty_policer),
    .evict_set           (evict_set),
    .evict_session       (evict_session),
    .evict_prefix        (evict_prefix),
    .evict_policer       (evict_policer),
    .session_read        (session_read),
    .prefix_read         (prefix_read),
    .policer_read        (policer_read)
  );

  sav_window #(
    .WINDOW_DEPTH (WINDOW_DEPTH)
  ) u_window (
    .clk                  (clk),
    .rst_n                (rst_n),
    .scan_en              (scan_en),
    .slot_next            (slot_next),
    .lookup_set           (issue_set),
    .lookup_window        (lookup_window),
    .lookup_evict         (lookup_evict),
    .insert               (stage_valid[6]),
    .insert_set           (set_s6),
    .insert_session       (session_s5),
    .insert_prefix        (prefix_s5),
    .insert_policer       (policer_s6),
    .insert_dirty_session (dirty_binding_s6),
    .insert_dirty_prefix  (dirty_binding_s6),
    .insert_dirty_policer (dirty_policer_s6),
    .window_session       (window_session),
    .window_prefix        (window_prefix),
    .window_policer       (window_policer),
    .evict_valid          (evict_valid),
    .evict_dirty_session  (evict_dirty_session),
    .evict_dirty_prefix   (evict_dirty_prefix),
    .evict_dirty_policer  (evict_dirty_policer),
    .evict_set            (evict_set),
    .evict_session        (evict_session),
    .evict_prefix         (evict_prefix),
    .evict_policer        (evict_policer)
  );

  sav_forward #(
    .WINDOW_DEPTH (WINDOW_DEPTH)
  ) u_forward (
    .clk               (clk),
    .scan_en           (scan_en),
    .issue_set         (issue_set),
    .lookup_window     (lookup_window),
    .lookup_evict      (lookup_evict),
    .valid_s3          (stage_valid[3]),
    .set_s3            (set_s3),
    .valid_s5          (stage_valid[5]),
    .set_s5            (set_s5),
    .valid_s2          (stage_valid[2]),
    .update_s2         (update_s2),
    .op_s2             (op_s2),
    .way_s2            (way_s2),
    .session_s2        (session_s2),
    .prefix_s2         (prefix_s2),
    .valid_s4          (stage_valid[4]),
    .session_read      (session_read),
    .prefix_read       (prefix_read),
    .policer_read      (policer_read),
    .window_session    (window_session),
    .window_prefix     (window_prefix),
    .window_policer    (window_policer),
    .evict_session     (evict_session),
    .evict_prefix      (evict_prefix),
    .evict_policer     (evict_policer),
    .policer_s6        (policer_s6),
    .session_s3        (session_s3),
    .prefix_s3         (prefix_s3),
    .policer_s3        (policer_s3),
    .same_s3           (same_s3),
    .profile_newest_s2 (profile_newest_s2),
    .stamp_newest_s2   (stamp_newest_s2),
    .same_s2           (same_s2),
    .session_s5        (session_s5),
    .prefix_s5         (prefix_s5)
  );

  // --------------------------------------------------------------------------
  // Compare, policer and verdict
  // --------------------------------------------------------------------------
  sav_compare u_compare (
    .clk           (clk),
    .valid_s3      (stage_valid[3]),
    .probe_session (session_s2),
    .probe_prefix  (prefix_s2),
    .probe_ipv6    (ipv6_s2),
    .session_s3    (session_s3),
    .prefix_s3     (prefix_s3),
    .hit_s4        (hit_s4),
    .hit_way_s4    (hit_way_s4),
    .reason_s4     (reason_s4)
  );

  sav_policer u_policer (
    .clk                 (clk),
    .scan_en             (scan_en),
    .profiles            (profiles),
    .profile_write_any   (profile_write_any),
    .profile_write_index (profile_write_index),
    .profile_write_value (profile_write_value),
    .now                 (now),
    .now_next            (now_next),
    .valid_s2            (stage_valid[2]),
    .profile_newest_s2   (profile_newest_s2),
    .stamp_newest_s2     (stamp_newest_s2),
    .same_s2             (same_s2),
    .valid_s3            (stage_valid[3]),
    .policer_s3          (policer_s3),
    .same_s3             (same_s3),
    .valid_s4            (stage_valid[4]),
    .check_s4            (check_s4),
    .update_s4           (update_s4),
    .refresh_s4          (refresh_s4),
    .hit_s4              (hit_s4),
    .hit_way_s4          (hit_way_s4),
    .reason_s4           (reason_s4),
    .op_s4               (op_s4),
    .way_s4              (way_s4),
    .policer_s4          (policer_s4),
    .length_s4           (length_s4),
    .valid_s5            (stage_valid[5]),
    .profile_s5          (profile_s5),
    .hit_s5              (hit_s5),
    .hit_way_s5          (hit_way_s5),
    .reason_s5           (reason_s5),
    .colour_s5           (colour_s5),
    .policer_s6          (policer_s6),
    .dirty_binding_s6    (dirty_binding_s6),
    .dirty_policer_s6    (dirty_policer_s6)
  );

  sav_verdict u_verdict (
    .clk         (clk),
    .rst_n       (rst_n),
    .valid_s5    (stage_valid[5]),
    .check_s5    (check_s5),
    .update_s5   (update_s5),
    .set_s5      (set_s5),
    .profile_s5  (profile_s5),
    .hit_s5      (hit_s5),
    .hit_way_s5  (hit_way_s5),
    .reason_s5   (reason_s5),
    .colour_s5   (colour_s5),
    .tag_s4      (tag_s4),
    .vrd_valid   (vrd_valid),
    .vrd_data    (vrd_data),
    .count_event (count_event)
  );

endmodule
