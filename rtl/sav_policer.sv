// ============================================================================
// sav_policer.sv
// Two-rate token buckets from S4 to S6 with bypass
// ============================================================================

module sav_policer
  import sav_pkg::*;
(
  input  logic                                  clk,
  input  logic                                  scan_en,

  input  logic [PROFILES-1:0][PROFILE_BITS-1:0] profiles,
  input  logic                                  profile_write_any,
  input  logic [PROFILE_W-1:0]                  profile_write_index,
  input  logic [PROFILE_BITS-1:0]               profile_write_value,
  input  logic [STAMP_W-1:0]                    now,
  input  logic [STAMP_W-1:0]                    now_next,

  // S3: forwarded row before its register
  input  logic                                  valid_s2,
  input  logic [WAYS-1:0][PROFILE_W-1:0]        profile_newest_s2,
  input  logic [WAYS-1:0][STAMP_W-1:0]          stamp_newest_s2,
  input  logic                                  same_s2,

  // S4: forwarded row, same set as the operation issued two edges before
  input  logic                                  valid_s3,
  input  logic [POL_ROW_W-1:0]                  policer_s3,
  input  logic                                  same_s3,

  // S5: operation and compare result
  input  logic                                  valid_s4,
  input  logic                                  check_s4,
  input  logic                                  update_s4,
  input  logic                                  refresh_s4,
  input  logic                                  hit_s4,
  input  logic                                  hit_way_s4,
  input  logic [3:0]                            reason_s4,
  input  logic [1:0]                            op_s4,
  input  logic                                  way_s4,
  input  logic [POL_ENTRY_W-1:0]                policer_s4,
  input  logic [LEN_W-1:0]                      length_s4,

  // S6
  input  logic                                  valid_s5,

  // S5 register, held from r + 3 to r + 5
  output logic [PROFILE_W-1:0]                  profile_s5,
  output logic                                  hit_s5,
  output logic                                  hit_way_s5,
  output logic [3:0]                            reason_s5,
  output logic [1:0]                            colour_s5,

  // S6 register, held from r + 4 to r + 6
  output logic [POL_ROW_W-1:0]                  policer_s6,
  output logic                                  dirty_binding_s6,
  output logic                                  dirty_policer_s6
);

  typedef struct packed {
    logic [TOKEN_W-1:0] commit_refill;
    logic [TOKEN_W-1:0] peak_refill;
    logic               commit_over;
    logic               peak_over;
  } refill_t;

  logic    [WAYS-1:0][PROFILE_W-1:0]    profile;
  logic    [WAYS-1:0][PROFILE_BITS-1:0] rates;
  logic    [WAYS-1:0][STAMP_W-1:0]      elapsed;
  logic                                 s3_clk;
  logic    [WAYS-1:0][PROFILE_BITS-1:0] rates_s3_q;
  logic    [WAYS-1:0][STAMP_W-1:0]      elapsed_s3_q;

  refill_t [WAYS-1:0]            refill;
  refill_t [WAYS-1:0]            refill_s4_q;
  logic    [STAMP_W-1:0]         now_s4_q;
  logic                          tick_passed_s4_q;
  logic                          s4_clk;

  logic    [TOKEN_W-1:0]         bytes;
  logic                          pass;
  logic                          write_entry;
  logic    [POL_ENTRY_W-1:0]     update_entry;
  logic    [WAYS-1:0]            bypass;
  logic    [WAYS-1:0]            refill_write;
  logic    [WAYS-1:0]            update_write;
  logic    [WAYS-1:0][POL_ENTRY_W-1:0] base_entry;
  logic    [WAYS-1:0][POL_ENTRY_W-1:0] refilled_entry;
  logic    [WAYS-1:0]            commit_short;
  logic    [WAYS-1:0]            peak_short;
  logic    [POL_ROW_W-1:0]       row_s5;
  logic                          red;
  logic                          yellow;
  logic    [1:0]                 colour;
  logic    [3:0]                 reason;

  logic                          s5_clk;
  logic    [POL_ROW_W-1:0]       row_s5_q;
  logic                          hit_s5_q;
  logic                          hit_way_s5_q;
  logic    [3:0]                 reason_s5_q;
  logic    [1:0]                 colour_s5_q;
  logic                          deduct_commit_s5_q;
  logic                          deduct_peak_s5_q;
  logic    [WAYS-1:0]            wrote_s5_q;
  logic                          dirty_binding_s5_q;

  logic    [POL_ROW_W-1:0]       row_s6;
  logic                          s6_clk;
  logic    [POL_ROW_W-1:0]       row_s6_q;
  logic    [WAYS-1:0]            wrote_s6_q;
  logic                          dirty_binding_s6_q;
  logic                          dirty_policer_s6_q;

  // --------------------------------------------------------------------------
  // S3 rate lookup and elapsed time
  // --------------------------------------------------------------------------

  // Profile of each way after every earlier operation. When the set matches
  // the operation issued two edges before, that operation's S5 row is formed
  // in this cycle with its bypass and update merge, so its profile numbers
  // are taken from it.
  for (genvar w = 0; w < WAYS; w++) begin : g_lookup
    assign profile[w] = same_s2 ? row_s5[w*POL_ENTRY_W + P_PROFILE_LO +: PROFILE_W]
                                : profile_newest_s2[w];

    // The rates are those present one cycle after the slot edge, so a
    // profile write that lands at the next edge is taken here
    assign rates[w]   = (profile_write_any && (profile_write_index == profile[w]))
                      ? profile_write_value
                      : profiles[profile[w]];

    // Elapsed ticks at the next edge, modulo the stamp width
    assign elapsed[w] = now_next - stamp_newest_s2[w];
  end

  sav_clock_gate u_s3_gate (
    .clk     (clk),
    .enable  (valid_s2),
    .scan_en (scan_en),
    .gclk    (s3_clk)
  );

  // Held from r + 1 to r + 3, through S4 and S5
  always_ff @(posedge s3_clk) begin
    rates_s3_q   <= rates;
    elapsed_s3_q <= elapsed;
  end

  // --------------------------------------------------------------------------
  // S4 refill products
  // --------------------------------------------------------------------------

  for (genvar w = 0; w < WAYS; w++) begin : g_refill
    sav_refill u_refill (
      .commit_rate   (rates_s3_q[w][R_CIR_LO +: RATE_W]),
      .peak_rate     (rates_s3_q[w][R_PIR_LO +: RATE_W]),
      .elapsed       (elapsed_s3_q[w]),
      .commit_refill (refill[w].commit_refill),
      .peak_refill   (refill[w].peak_refill),
      .commit_over   (refill[w].commit_over),
      .peak_over     (refill[w].peak_over)
    );
  end

  sav_clock_gate u_s4_gate (
    .clk     (clk),
    .enable  (valid_s3),
    .scan_en (scan_en),
    .gclk    (s4_clk)
  );

  // The S4 register still holds the operation issued two edges before, whose
  // stamp is its time
  always_ff @(posedge s4_clk) begin
    refill_s4_q      <= refill;
    now_s4_q         <= now;
    tick_passed_s4_q <= (now != now_s4_q);
  end

  // --------------------------------------------------------------------------
  // S5 bypass, refill, cap, colour and update merge
  // --------------------------------------------------------------------------

  // Tokens count sixteenths of a byte
  assign bytes        = TOKEN_W'({length_s4, 4'b0000});

  assign pass         = check_s4 && (reason_s4 == WHY_PASS);
  assign write_entry  = update_s4 && ((op_s4 == OP_SETUP) || (op_s4 == OP_TEARDOWN));

  // A teardown entry arrives as zeros and keeps a zero stamp
  always_comb begin
    update_entry = policer_s4;
    if (op_s4 == OP_SETUP) begin
      update_entry[P_STAMP_LO +: STAMP_W] = now_s4_q;
    end
  end

  for (genvar w = 0; w < WAYS; w++) begin : g_bucket
    // Only the ways that the operation issued two edges before wrote
    assign bypass[w]       = same_s3 && wrote_s6_q[w];
    assign refill_write[w] = refresh_s4 || (pass && (hit_way_s4 == w));
    assign update_write[w] = write_entry && (way_s4 == w);

    sav_bucket u_bucket (
      .bypass         (bypass[w]),
      .tick_passed    (tick_passed_s4_q),
      .own_entry      (policer_s3[w*POL_ENTRY_W +: POL_ENTRY_W]),
      .prior_entry    (row_s6_q[w*POL_ENTRY_W +: POL_ENTRY_W]),
      .commit_refill  (refill_s4_q[w].commit_refill),
      .peak_refill    (refill_s4_q[w].peak_refill),
      .commit_over    (refill_s4_q[w].commit_over),
      .peak_over      (refill_s4_q[w].peak_over),
      .commit_rate    (rates_s3_q[w][R_CIR_LO +: RATE_W]),
      .peak_rate      (rates_s3_q[w][R_PIR_LO +: RATE_W]),
      .commit_burst   (rates_s3_q[w][R_CBS_LO +: TOKEN_W]),
      .peak_burst     (rates_s3_q[w][R_PBS_LO +: TOKEN_W]),
      .bytes          (bytes),
      .now            (now_s4_q),
      .base_entry     (base_entry[w]),
      .refilled_entry (refilled_entry[w]),
      .commit_short   (commit_short[w]),
      .peak_short     (peak_short[w])
    );

    // The update's entry goes in after the bypass, so that the other way
    // keeps a deduction of the operation before
    always_comb begin
      row_s5[w*POL_ENTRY_W +: POL_ENTRY_W] = base_entry[w];
      if (update_write[w]) begin
        row_s5[w*POL_ENTRY_W +: POL_ENTRY_W] = update_entry;
      end else if (refill_write[w]) begin
        row_s5[w*POL_ENTRY_W +: POL_ENTRY_W] = refilled_entry[w];
      end
    end
  end

  // Colour of the hit way
  assign red    = peak_short[hit_way_s4];
  assign yellow = commit_short[hit_way_s4];

  always_comb begin
    colour = COL_NONE;
    reason = reason_s4;
    if (pass) begin
      if (red) begin
        colour = COL_RED;
        reason = WHY_RED;
      end else if (yellow) begin
        colour = COL_YELLOW;
      end else begin
        colour = COL_GREEN;
      end
    end
  end

  sav_clock_gate u_s5_gate (
    .clk     (clk),
    .enable  (valid_s4),
    .scan_en (scan_en),
    .gclk    (s5_clk)
  );

  always_ff @(posedge s5_clk) begin
    row_s5_q           <= row_s5;
    hit_s5_q           <= hit_s4;
    hit_way_s5_q       <= hit_way_s4;
    reason_s5_q        <= reason;
    colour_s5_q        <= colour;
    deduct_commit_s5_q <= pass && !red && !yellow;
    deduct_peak_s5_q   <= pass && !red;
    wrote_s5_q         <= refill_write | update_write;
    dirty_binding_s5_q <= write_entry;
  end

  assign profile_s5 = row_s5_q[hit_way_s5_q*POL_ENTRY_W + P_PROFILE_LO +: PROFILE_W];
  assign hit_s5     = hit_s5_q;
  assign hit_way_s5 = hit_way_s5_q;
  assign reason_s5  = reason_s5_q;
  assign colour_s5  = colour_s5_q;

  // --------------------------------------------------------------------------
  // S6 deduct
  // --------------------------------------------------------------------------

  // The capped tokens are at least the packet's bytes wherever they are taken
  always_comb begin
    row_s6 = row_s5_q;
    for (int w = 0; w < WAYS; w++) begin
      if (hit_way_s5_q == 1'(w)) begin
        if (deduct_commit_s5_q) begin
          row_s6[w*POL_ENTRY_W + P_COMMIT_LO +: TOKEN_W] =
            row_s5_q[w*POL_ENTRY_W + P_COMMIT_LO +: TOKEN_W] - bytes;
        end
        if (deduct_peak_s5_q) begin
          row_s6[w*POL_ENTRY_W + P_PEAK_LO +: TOKEN_W] =
            row_s5_q[w*POL_ENTRY_W + P_PEAK_LO +: TOKEN_W] - bytes;
        end
      end
    end
  end

  sav_clock_gate u_s6_gate (
    .clk     (clk),
    .enable  (valid_s5),
    .scan_en (scan_en),
    .gclk    (s6_clk)
  );

  always_ff @(posedge s6_clk) begin
    row_s6_q           <= row_s6;
    wrote_s6_q         <= wrote_s5_q;
    dirty_binding_s6_q <= dirty_binding_s5_q;
    dirty_policer_s6_q <= |wrote_s5_q;
  end

  assign policer_s6       = row_s6_q;
  assign dirty_binding_s6 = dirty_binding_s6_q;
  assign dirty_policer_s6 = dirty_policer_s6_q;

endmodule
