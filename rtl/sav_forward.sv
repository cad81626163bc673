// ============================================================================
// sav_forward.sv
// Newest copy of each row at S3 and update entry merge
// ============================================================================

module sav_forward
  import sav_pkg::*;
#(
  parameter int WINDOW_DEPTH = 8
) (
  input  logic                                    clk,
  input  logic                                    scan_en,

  // Lookup in the cycle before the slot edge
  input  logic [SET_W-1:0]                        issue_set,
  input  logic [WINDOW_DEPTH-1:0]                 lookup_window,
  input  logic                                    lookup_evict,
  input  logic                                    valid_s3,
  input  logic [SET_W-1:0]                        set_s3,
  input  logic                                    valid_s5,
  input  logic [SET_W-1:0]                        set_s5,

  // Operation in its S3 cycle
  input  logic                                    valid_s2,
  input  logic                                    update_s2,
  input  logic [1:0]                              op_s2,
  input  logic                                    way_s2,
  input  logic [SESS_ENTRY_W-1:0]                 session_s2,
  input  logic [PFX_ENTRY_W-1:0]                  prefix_s2,
  input  logic                                    valid_s4,

  // Row sources
  input  logic [1:0][SESS_ROW_W-1:0]              session_read,
  input  logic [1:0][PFX_ROW_W-1:0]               prefix_read,
  input  logic [1:0][POL_ROW_W-1:0]               policer_read,
  input  logic [WINDOW_DEPTH-1:0][SESS_ROW_W-1:0] window_session,
  input  logic [WINDOW_DEPTH-1:0][PFX_ROW_W-1:0]  window_prefix,
  input  logic [WINDOW_DEPTH-1:0][POL_ROW_W-1:0]  window_policer,
  input  logic [SESS_ROW_W-1:0]                   evict_session,
  input  logic [PFX_ROW_W-1:0]                    evict_prefix,
  input  logic [POL_ROW_W-1:0]                    evict_policer,
  input  logic [POL_ROW_W-1:0]                    policer_s6,

  // S3 register, held from r + 1 to r + 3
  output logic [SESS_ROW_W-1:0]                   session_s3,
  output logic [PFX_ROW_W-1:0]                    prefix_s3,
  output logic [POL_ROW_W-1:0]                    policer_s3,
  output logic                                    same_s3,

  // Policer fields and flag before the S3 register, for the early lookup
  output logic [WAYS-1:0][PROFILE_W-1:0]          profile_newest_s2,
  output logic [WAYS-1:0][STAMP_W-1:0]            stamp_newest_s2,
  output logic                                    same_s2,

  // Session and prefix rows again from r + 3 to r + 5
  output logic [SESS_ROW_W-1:0]                   session_s5,
  output logic [PFX_ROW_W-1:0]                    prefix_s5
);

  logic                          hit_previous;
  logic                          hit_prior;
  logic                          hit_stored;

  logic                          binding_previous_q;
  logic                          binding_prior_q;
  logic [WINDOW_DEPTH-1:0]       binding_window_q;
  logic                          binding_evict_q;
  logic [1:0]                    binding_macro_q;
  logic                          policer_prior_q;
  logic [WINDOW_DEPTH-1:0]       policer_window_q;
  logic                          policer_evict_q;
  logic [1:0]                    policer_macro_q;

  logic [SESS_ROW_W-1:0]         session_newest;
  logic [PFX_ROW_W-1:0]          prefix_newest;
  logic [POL_ROW_W-1:0]          policer_newest;
  logic                          merge;
  logic [SESS_ROW_W-1:0]         session_merged;
  logic [PFX_ROW_W-1:0]          prefix_merged;

  logic                          s3_clk;
  logic                          s5_clk;
  logic [SESS_ROW_W-1:0]         session_s3_q;
  logic [PFX_ROW_W-1:0]          prefix_s3_q;
  logic [POL_ROW_W-1:0]          policer_s3_q;
  logic                          same_s3_q;
  logic [SESS_ROW_W-1:0]         session_s5_q;
  logic [PFX_ROW_W-1:0]          prefix_s5_q;

  // Lookup against the operations issued at r - 2 and r - 4, the window and
  // the eviction buffer, registered at r as one-hot selects. They are used
  // only in the cycle after a slot edge with an issue.
  assign hit_previous = valid_s3 && (set_s3 == issue_set);
  assign hit_prior    = valid_s5 && (set_s5 == issue_set);
  assign hit_stored   = |lookup_window || lookup_evict;

  always_ff @(posedge clk) begin
    binding_previous_q <= hit_previous;
    binding_prior_q    <= !hit_previous && hit_prior;
    binding_window_q   <= (hit_previous || hit_prior) ? '0 : lookup_window;
    binding_evict_q    <= !hit_previous && !hit_prior && lookup_evict;
    binding_macro_q[0] <= !hit_previous && !hit_prior && !hit_stored && !issue_set[ROW_W];
    binding_macro_q[1] <= !hit_previous && !hit_prior && !hit_stored &&  issue_set[ROW_W];

    // The policer row of r - 2 is not complete yet, the S5 bypass adds it
    policer_prior_q    <= hit_prior;
    policer_window_q   <= hit_prior ? '0 : lookup_window;
    policer_evict_q    <= !hit_prior && lookup_evict;
    policer_macro_q[0] <= !hit_prior && !hit_stored && !issue_set[ROW_W];
    policer_macro_q[1] <= !hit_prior && !hit_stored &&  issue_set[ROW_W];
  end

  // S3 select, AND-OR so that the macro data pass few gate levels
  always_comb begin
    session_newest = ({SESS_ROW_W{binding_previous_q}} & session_s3_q)
                   | ({SESS_ROW_W{binding_prior_q}}    & session_s5_q)
                   | ({SESS_ROW_W{binding_evict_q}}    & evict_session)
                   | ({SESS_ROW_W{binding_macro_q[0]}} & session_read[0])
                   | ({SESS_ROW_W{binding_macro_q[1]}} & session_read[1]);
    prefix_newest  = ({PFX_ROW_W{binding_previous_q}}  & prefix_s3_q)
                   | ({PFX_ROW_W{binding_prior_q}}     & prefix_s5_q)
                   | ({PFX_ROW_W{binding_evict_q}}     & evict_prefix)
                   | ({PFX_ROW_W{binding_macro_q[0]}}  & prefix_read[0])
                   | ({PFX_ROW_W{binding_macro_q[1]}}  & prefix_read[1]);
    policer_newest = ({POL_ROW_W{policer_prior_q}}     & policer_s6)
                   | ({POL_ROW_W{policer_evict_q}}     & evict_policer)
                   | ({POL_ROW_W{policer_macro_q[0]}}  & policer_read[0])
                   | ({POL_ROW_W{policer_macro_q[1]}}  & policer_read[1]);
    for (int i = 0; i < WINDOW_DEPTH; i++) begin
      session_newest = session_newest | ({SESS_ROW_W{binding_window_q[i]}} & window_session[i]);
      prefix_newest  = prefix_newest  | ({PFX_ROW_W{binding_window_q[i]}}  & window_prefix[i]);
      policer_newest = policer_newest | ({POL_ROW_W{policer_window_q[i]}}  & window_policer[i]);
    end
  end

  // Session and prefix merge of a setup or teardown
  assign merge = update_s2 && ((op_s2 == OP_SETUP) || (op_s2 == OP_TEARDOWN));

  // Each way is written through a constant slice. A slice indexed by way_s2
  // reaches the Yosys netlist as a part-select with a negative offset, and
  // the netlist simulation in Verilator then loses the way 1 entry.
  always_comb begin
    session_merged = session_newest;
    prefix_merged  = prefix_newest;
    for (int w = 0; w < WAYS; w++) begin
      if (merge && (way_s2 == 1'(w))) begin
        session_merged[w*SESS_ENTRY_W +: SESS_ENTRY_W] = session_s2;
        prefix_merged[w*PFX_ENTRY_W +: PFX_ENTRY_W]    = prefix_s2;
      end
    end
  end

  // S3 register
  sav_clock_gate u_s3_gate (
    .clk     (clk),
    .enable  (valid_s2),
    .scan_en (scan_en),
    .gclk    (s3_clk)
  );

  always_ff @(posedge s3_clk) begin
    session_s3_q <= session_merged;
    prefix_s3_q  <= prefix_merged;
    policer_s3_q <= policer_newest;
    same_s3_q    <= binding_previous_q;
  end

  // Second copy for the window insert and later forwarding
  sav_clock_gate u_s5_gate (
    .clk     (clk),
    .enable  (valid_s4),
    .scan_en (scan_en),
    .gclk    (s5_clk)
  );

  always_ff @(posedge s5_clk) begin
    session_s5_q <= session_s3_q;
    prefix_s5_q  <= prefix_s3_q;
  end

  assign session_s3 = session_s3_q;
  assign prefix_s3  = prefix_s3_q;
  assign policer_s3 = policer_s3_q;
  assign same_s3    = same_s3_q;

  for (genvar w = 0; w < WAYS; w++) begin : g_newest
    assign profile_newest_s2[w] = policer_newest[w*POL_ENTRY_W + P_PROFILE_LO +: PROFILE_W];
    assign stamp_newest_s2[w]   = policer_newest[w*POL_ENTRY_W + P_STAMP_LO +: STAMP_W];
  end

  assign same_s2 = binding_previous_q;
  assign session_s5 = session_s5_q;
  assign prefix_s5  = prefix_s5_q;

endmodule
