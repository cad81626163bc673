// ============================================================================
// sav_tb.sv
// Self-checking top-level testbench of Benitoite-SAV
// ============================================================================

module sav_tb;

  import sav_pkg::*;
  import sav_tb_pkg::*;

  // ==========================================================================
  // Constants
  // ==========================================================================
  localparam int     LATENCY_MAX   = 12;
  localparam int     ISSUE_DELAY   = 2;
  localparam int     VERDICT_DELAY = 4;
  localparam int     COUNT_DELAY   = 5;
  localparam real    RING_NS       = 10.0;
  localparam int     ANSWER_LIMIT  = 40;
  localparam int     INIT_MIN      = 512;
  localparam int     INIT_MAX      = 540;
  localparam int     CASE_WORDS    = 16384;
  localparam int     PRINT_LIMIT   = 40;
  localparam int     SETS          = 1 << SET_W;

  // ==========================================================================
  // Clocks and run options
  // ==========================================================================
  logic clk      = 1'b0;
  logic ring_clk = 1'b0;

  real   period_ns;
  real   clk_high_ns;
  real   core_reset_ns;
  real   ring_reset_ns;
  string test_name;
  int    seed;

  initial begin
    string text;
    if ($value$plusargs("period_ns=%s", text)) begin
      period_ns = text.atoreal();
    end else begin
      period_ns = 1.111;
    end
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "basic";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    clk_high_ns   = $floor(period_ns * 500.0) / 1000.0;
    core_reset_ns = 4.0 * RING_NS + 8.0 * period_ns;
    ring_reset_ns = 4.0 * RING_NS;
  end

  // Clock edges are offset so that ring and core edges rarely meet
  initial begin
    #0.3;
    forever begin
      clk = 1'b1;
      #(clk_high_ns);
      clk = 1'b0;
      #(period_ns - clk_high_ns);
    end
  end

  initial begin
    #3.7;
    forever begin
      ring_clk = 1'b1;
      #(RING_NS / 2.0);
      ring_clk = 1'b0;
      #(RING_NS / 2.0);
    end
  end

  // ==========================================================================
  // Device under test
  // ==========================================================================
  logic                rst_n      = 1'b0;
  logic                ring_rst_n = 1'b0;
  logic                desc_valid = 1'b0;
  logic [DESC_W-1:0]   desc_data  = '0;
  logic                desc_credit;
  logic [PT_W-1:0]     pt_in      = '0;
  logic                vrd_valid;
  logic [VRD_W-1:0]    vrd_data;
  logic [PT_W-1:0]     pt_out;
  logic                upd_valid  = 1'b0;
  logic [UPD_W-1:0]    upd_data   = '0;
  logic                upd_ready;
  logic                ring_in_valid = 1'b0;
  logic [RING_W-1:0]   ring_in_data  = '0;
  logic                ring_out_valid;
  logic [RING_W-1:0]   ring_out_data;
  logic [NODE_W-1:0]   ring_node_id  = 3'd5;
  logic [SCAN_W-1:0]   scan_out;

  sav dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .desc_valid     (desc_valid),
    .desc_data      (desc_data),
    .desc_credit    (desc_credit),
    .pt_in          (pt_in),
    .vrd_valid      (vrd_valid),
    .vrd_data       (vrd_data),
    .pt_out         (pt_out),
    .upd_valid      (upd_valid),
    .upd_data       (upd_data),
    .upd_ready      (upd_ready),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .ring_node_id   (ring_node_id),
    .scan_en        (1'b0),
    .test_mode      (1'b0),
    .scan_in        ('0),
    .scan_out       (scan_out)
  );

  // ==========================================================================
  // Failures and random numbers
  // ==========================================================================
  int errors = 0;

  function automatic void fail(string text);
    errors++;
    if (errors <= PRINT_LIMIT) begin
      $display("[%0t ps] ERROR: %s", $time, text);
    end
  endfunction

  // xorshift64, so that runs do not depend on the simulator's seeding
  longint unsigned random_state = 64'h9E37_79B9_7F4A_7C15;

  function automatic logic [31:0] rnd();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 7);
    random_state = random_state ^ (random_state << 17);
    return random_state[47:16];
  endfunction

  function automatic int rnd_range(int low, int high);
    return low + int'(rnd() % (high - low + 1));
  endfunction

  function automatic logic [63:0] rnd64();
    return {rnd(), rnd()};
  endfunction

  // ==========================================================================
  // Reference model state (core clock)
  // ==========================================================================
  typedef enum int {C_POWER, C_FALLING, C_WAIT, C_RUN} core_state_t;

  core_state_t core_state = C_POWER;
  longint      edge_no    = 0;
  longint      c_edge     = 0;
  longint      fall_edge  = 0;
  longint      rise_edge  = 0;
  int          core_epoch = 0;
  int          init_cycles_seen = 0;

  way_t        tbl [SETS][WAYS];
  profile_t    prof [PROFILES];
  logic [7:0]  tick_reg;
  logic [7:0]  tick_after_reset;
  int          tick_count;
  logic [STAMP_W-1:0] time_base;
  bit          time_known;

  typedef struct {
    longint sample;
    desc_t  d;
    int     id;
  } queued_t;

  queued_t     queue_m [$];
  bit          held_valid;
  longint      held_edge;
  upd_t        held_upd;
  int          held_id;
  bit          refresh_valid;
  longint      refresh_edge;
  int          refresh_set;
  int          streak;
  bit          last_was_update;
  int          owed;

  typedef struct {
    bit     valid;
    vrd_t   v;
    longint sample;
    longint issue;
    int     id;
  } expect_t;

  expect_t     vsched [longint];
  int          count_sched [longint];
  logic [31:0] counters [COUNTERS];

  bit          exp_credit;
  bit          exp_ready;
  expect_t     exp_vrd;

  longint      last_use [PROFILES];

  // Issue log
  typedef enum int {OP_CHECK, OP_UPDATE, OP_REFRESH} op_kind_t;

  typedef struct {
    longint   issue;
    op_kind_t kind;
    int       id;
    int       set;
  } issue_t;

  issue_t      issues [$];
  longint      issue_of [int];
  longint      accept_of [int];
  longint      sample_of [int];

  // Statistics
  int          verdicts_seen;
  int          reason_seen [8];
  int          colour_seen [4];
  int          latency_max;
  int          latency_hist [32];
  longint      checks_issued;
  longint      updates_issued;
  longint      refreshes_issued;
  int          segment_latency_max;
  bit          cover_pass_type [2];
  bit          cover_pass4 [3];
  bit          cover_pass6 [3];

  // ==========================================================================
  // Stimulus state (core clock)
  // ==========================================================================
  typedef struct {
    desc_t d;
    int    id;
  } desc_item_t;

  typedef struct {
    longint cycle;
    desc_t  d;
    int     id;
  } desc_timed_t;

  typedef struct {
    upd_t u;
    int   id;
  } upd_item_t;

  typedef struct {
    longint cycle;
    upd_t   u;
    int     id;
  } upd_timed_t;

  desc_item_t  desc_q [$];
  desc_timed_t desc_sched [$];
  upd_item_t   upd_q [$];
  upd_timed_t  upd_sched [$];
  longint      arrivals [$];
  int          turnaround = 0;
  bit          sender_on  = 1'b1;
  bit          hoard      = 1'b0;
  int          hoard_phase;
  int          burst_left;
  int          burst_ids [$];
  bit          reserve_one     = 1'b0;
  bit          reserve_release = 1'b0;
  longint      credits_received;
  longint      credits_spent;
  int          next_id = 1;

  // Descriptor generator used when the queue is empty
  bit          auto_desc  = 1'b0;
  int          auto_fault_pct;
  int          frozen_profile = -1;

  // Sample edges of descriptors that still owe a verdict
  longint      owed_samples [$];

  // Inputs of the current cycle, for the model at the next edge
  bit          in_desc_valid;
  desc_t       in_desc;
  int          in_desc_id;
  bit          in_upd_valid;
  upd_t        in_upd;
  int          in_upd_id;

  logic [PT_W-1:0] pt_history [8];
  int              pt_compared;
  int              pt_matched [1:4];

  // ==========================================================================
  // Model: one core clock edge
  // ==========================================================================
  function automatic int tick_length();
    return TICK_UNIT * (int'(tick_reg) + 1);
  endfunction

  function automatic logic [STAMP_W-1:0] next_time();
    if (tick_count + 1 >= tick_length()) begin
      return time_base + 1'b1;
    end
    return time_base;
  endfunction

  function automatic bit is_slot(longint e);
    return ((e - c_edge) % 2) == 0;
  endfunction

  function automatic longint next_slot(longint e);
    return is_slot(e) ? e : e + 1;
  endfunction

  function automatic void model_start(longint e);
    c_edge = e;
    for (int s = 0; s < SETS; s++) begin
      for (int w = 0; w < WAYS; w++) begin
        tbl[s][w] = '0;
      end
    end
    for (int p = 0; p < PROFILES; p++) begin
      prof[p]     = '0;
      last_use[p] = -1000;
    end
    tick_reg        = tick_after_reset;
    tick_after_reset = 8'd0;
    tick_count      = 0;
    time_base       = '0;
    time_known      = 1'b1;
    queue_m.delete();
    held_valid      = 1'b0;
    refresh_valid   = 1'b0;
    refresh_set     = 0;
    streak          = 0;
    last_was_update = 1'b0;
    owed            = CREDITS;
    vsched.delete();
    count_sched.delete();
    for (int i = 0; i < COUNTERS; i++) begin
      counters[i] = '0;
    end
    exp_credit      = 1'b1;
    owed            = owed - 1;
    exp_ready       = 1'b1;
    exp_vrd         = '{default: '0};
  endfunction

  function automatic void use_profile(logic [3:0] p, longint e);
    last_use[p] = e;
    if (!time_known && (prof[p].cir != 0 || prof[p].pir != 0)) begin
      fail($sformatf("bench: profile %0d with a rate used while the time base is unknown", p));
    end
  endfunction

  function automatic void do_check(longint e, queued_t entry, logic [STAMP_W-1:0] now);
    desc_t          d;
    logic [8:0]     s;
    int             hit;
    way_t           w;
    logic [3:0]     reason;
    logic [1:0]     colour;
    vrd_t           v;
    int             latency;
    d   = entry.d;
    s   = d_set(d);
    hit = -1;
    if (way_hits(tbl[s][0], d)) begin
      hit = 0;
    end else if (way_hits(tbl[s][1], d)) begin
      hit = 1;
    end
    if (hit < 0) begin
      v = make_verdict(4'd0, 1'b0, s, WHY_NO_SESSION, COL_NONE, ACT_DROP, d[D_TAG_LO +: 8]);
    end else begin
      w      = tbl[s][hit];
      reason = validate(w, d);
      cover_check(d, w, reason);
      if (reason != WHY_PASS) begin
        v = make_verdict(w.profile, hit[0], s, reason, COL_NONE, ACT_DROP, d[D_TAG_LO +: 8]);
      end else begin
        use_profile(w.profile, e);
        colour = police(w, now, prof[w.profile], d[D_LEN_LO +: LEN_W]);
        tbl[s][hit] = w;
        case (colour)
          COL_RED:    v = make_verdict(w.profile, hit[0], s, WHY_RED, colour, ACT_DROP, d[D_TAG_LO +: 8]);
          COL_YELLOW: v = make_verdict(w.profile, hit[0], s, WHY_PASS, colour, ACT_MARKED, d[D_TAG_LO +: 8]);
          default:    v = make_verdict(w.profile, hit[0], s, WHY_PASS, colour, ACT_FORWARD, d[D_TAG_LO +: 8]);
        endcase
      end
    end
    vsched[e + VERDICT_DELAY] = '{valid: 1'b1, v: v, sample: entry.sample, issue: e, id: entry.id};
    count_sched[e + COUNT_DELAY] = counter_of(v);
    owed++;
    latency = int'(e + VERDICT_DELAY + 1 - entry.sample);
    if (latency > segment_latency_max) segment_latency_max = latency;
    if (latency > LATENCY_MAX) begin
      fail($sformatf("model: latency %0d for descriptor %0d sampled at %0d", latency, entry.id, entry.sample));
    end
    issues.push_back('{issue: e, kind: OP_CHECK, id: entry.id, set: int'(s)});
    issue_of[entry.id] = e;
    checks_issued++;
  endfunction

  function automatic void do_update(longint e, logic [STAMP_W-1:0] now);
    logic [8:0] s;
    logic       w;
    s = u_set(held_upd);
    w = u_way(held_upd);
    if (u_op(held_upd) == OP_SETUP) begin
      tbl[s][w] = setup_way(held_upd, now);
      use_profile(u_profile(held_upd), e);
    end else if (u_op(held_upd) == OP_TEARDOWN) begin
      tbl[s][w] = '0;
    end
    count_sched[e + COUNT_DELAY] = C_UPDATE;
    issues.push_back('{issue: e, kind: OP_UPDATE, id: held_id, set: int'(s)});
    issue_of[held_id] = e;
    held_valid = 1'b0;
    updates_issued++;
  endfunction

  function automatic void do_refresh(longint e, logic [STAMP_W-1:0] now);
    way_t w;
    for (int i = 0; i < WAYS; i++) begin
      w = tbl[refresh_set][i];
      if (w.valid) begin
        use_profile(w.profile, e);
      end
      refill(w, now, prof[w.profile]);
      w.stamp = now;
      tbl[refresh_set][i] = w;
    end
    issues.push_back('{issue: e, kind: OP_REFRESH, id: 0, set: refresh_set});
    refresh_set   = (refresh_set + 1) % SETS;
    refresh_valid = 1'b0;
    refreshes_issued++;
  endfunction

  function automatic void arbitrate(longint e);
    bit check;
    bit update;
    bit refresh;
    bit noncheck;
    logic [STAMP_W-1:0] now;
    check    = (queue_m.size() > 0) && (queue_m[0].sample <= e - ISSUE_DELAY);
    update   = held_valid && (held_edge <= e - ISSUE_DELAY);
    refresh  = refresh_valid && (refresh_edge <= e - ISSUE_DELAY);
    noncheck = update || refresh;
    now      = next_time();
    if (check && (!noncheck || streak < RESERVED_EVERY - 1)) begin
      streak = noncheck ? streak + 1 : 0;
      do_check(e, queue_m.pop_front(), now);
    end else if (noncheck) begin
      streak = 0;
      if (update && (!refresh || !last_was_update)) begin
        last_was_update = 1'b1;
        do_update(e, now);
      end else begin
        last_was_update = 1'b0;
        do_refresh(e, now);
      end
    end
  endfunction

  // Edges are counted from the start; the model runs from edge c
  function automatic void model_run_edge(longint e);
    longint rel;
    rel = e - c_edge;
    tick_count++;
    if (tick_count >= tick_length()) begin
      tick_count = 0;
      time_base  = time_base + 1'b1;
    end

    if (in_desc_valid) begin
      queue_m.push_back('{sample: e, d: in_desc, id: in_desc_id});
      sample_of[in_desc_id] = e;
      if (queue_m.size() > QUEUE_DEPTH) begin
        fail($sformatf("queue overflow: %0d descriptors wait at edge %0d", queue_m.size(), e));
      end
    end
    if (in_upd_valid && exp_ready) begin
      held_valid = 1'b1;
      held_edge  = e;
      held_upd   = in_upd;
      held_id    = in_upd_id;
      accept_of[in_upd_id] = e;
    end

    if (rel % REFRESH_EVERY == 0 && !refresh_valid) begin
      refresh_valid = 1'b1;
      refresh_edge  = e;
    end

    if (rel % 2 == 0) begin
      arbitrate(e);
    end

    if (count_sched.exists(e)) begin
      counters[count_sched[e]] = counters[count_sched[e]] + 1;
      count_sched.delete(e);
    end

    exp_credit = 1'b0;
    if (rel % 2 == 0 && owed > 0) begin
      exp_credit = 1'b1;
      owed--;
    end
    exp_vrd = '{default: '0};
    if (vsched.exists(e)) begin
      exp_vrd = vsched[e];
      vsched.delete(e);
    end
    exp_ready = !held_valid;
  endfunction

  // ==========================================================================
  // Core clock: model at each rising edge
  // ==========================================================================
  int   ring_acc_active;
  bit   acc_seen_held0;
  bit   acc_seen_held1;

  always @(posedge clk) begin
    edge_no++;

    // No transfer may complete while rst_n is low
    if (!rst_n && upd_valid && upd_ready) begin
      fail($sformatf("update accepted at edge %0d while rst_n is low", edge_no));
    end
    if (!rst_n && desc_credit) begin
      fail($sformatf("desc_credit high at edge %0d while rst_n is low", edge_no));
    end

    // Update handshake at this edge, as seen at the port
    if (upd_valid && upd_ready && upd_q.size() > 0) begin
      void'(upd_q.pop_front());
      if (rst_n && core_state == C_RUN && first_accept_after_c < 0) begin
        first_accept_after_c = edge_no;
      end
    end

    case (core_state)
      C_POWER: begin
        if (rst_n) begin
          core_state = C_WAIT;
          rise_edge  = edge_no;
        end
      end
      C_RUN: begin
        if (!rst_n) begin
          core_state = C_FALLING;
          fall_edge  = edge_no;
          core_epoch++;
          reset_drop_owed();
        end else begin
          model_run_edge(edge_no);
        end
      end
      C_FALLING: begin
        if (rst_n) begin
          core_state = C_WAIT;
          rise_edge  = edge_no;
        end
      end
      C_WAIT: begin
        if (!rst_n) begin
          core_state = C_FALLING;
          fall_edge  = edge_no;
          core_epoch++;
        end
      end
      default: ;
    endcase

    if (core_state != C_RUN) begin
      exp_credit = 1'b0;
      exp_ready  = 1'b0;
      exp_vrd    = '{default: '0};
      if (core_state == C_FALLING && edge_no < fall_edge + 2 && vsched.exists(edge_no)) begin
        exp_vrd = vsched[edge_no];
      end
    end

    if (ring_acc_active != 0 && core_state == C_RUN) begin
      if (held_valid) acc_seen_held1 = 1'b1;
      else            acc_seen_held0 = 1'b1;
    end
  end

  // Descriptors dropped by a core reset owe no verdict; the ones whose
  // verdict loads at the first two edges after the fall still do
  function automatic void reset_drop_owed();
    int keep;
    keep = 0;
    if (vsched.exists(fall_edge))     keep++;
    if (vsched.exists(fall_edge + 1)) keep++;
    while (owed_samples.size() > keep) begin
      void'(owed_samples.pop_back());
    end
    arrivals.delete();
    desc_sched.delete();
    burst_left = 0;
  endfunction

  always @(negedge rst_n) begin
    arrivals.delete();
    #0.001;
    if (desc_credit !== 1'b0 || upd_ready !== 1'b0) begin
      fail("desc_credit or upd_ready not 0 at once after rst_n falls");
    end
  end

  // ==========================================================================
  // Core clock: outputs of the cycle, then inputs of the cycle
  // ==========================================================================
  longint first_sample_after_c;
  longint first_accept_after_c;
  longint c_history [$];

  always @(negedge clk) begin
    longint k;
    bit     want_credit;
    bit     want_ready;
    int     latency;
    k = edge_no;

    // Edge c: the first credit after a core reset
    if (core_state == C_WAIT && rst_n && desc_credit === 1'b1) begin
      if (k - rise_edge < INIT_MIN || k - rise_edge > INIT_MAX) begin
        fail($sformatf("first credit %0d edges after rst_n rose, expected %0d to %0d",
                       k - rise_edge, INIT_MIN, INIT_MAX));
      end
      init_cycles_seen = int'(k - rise_edge);
      core_state = C_RUN;
      model_start(k);
      c_history.push_back(k);
      first_sample_after_c = -1;
      first_accept_after_c = -1;
    end

    // Outputs against the model
    if (core_state != C_POWER) begin
      want_credit = rst_n ? exp_credit : 1'b0;
      want_ready  = rst_n ? exp_ready  : 1'b0;
      if (desc_credit !== want_credit) begin
        fail($sformatf("cycle %0d (c+%0d): desc_credit %b, expected %b",
                       k, k - c_edge, desc_credit, want_credit));
      end
      if (upd_ready !== want_ready) begin
        fail($sformatf("cycle %0d (c+%0d): upd_ready %b, expected %b",
                       k, k - c_edge, upd_ready, want_ready));
      end
      if (vrd_valid !== exp_vrd.valid) begin
        fail($sformatf("cycle %0d (c+%0d): vrd_valid %b, expected %b%s",
                       k, k - c_edge, vrd_valid, exp_vrd.valid,
                       exp_vrd.valid ? $sformatf(" (descriptor %0d sampled at %0d, issued at %0d)",
                                                 exp_vrd.id, exp_vrd.sample, exp_vrd.issue) : ""));
      end else if (vrd_valid && vrd_data !== exp_vrd.v) begin
        fail($sformatf("cycle %0d: verdict of descriptor %0d is %s, expected %s",
                       k, exp_vrd.id, verdict_text(vrd_data), verdict_text(exp_vrd.v)));
      end
    end

    // Latency at the port, whatever the model says
    if (vrd_valid === 1'b1 && core_state != C_POWER) begin
      verdicts_seen++;
      reason_seen[vrd_data[V_REASON_LO +: 3]]++;
      colour_seen[vrd_data[V_COLOUR_LO +: 2]]++;
      if (owed_samples.size() == 0) begin
        fail($sformatf("cycle %0d: verdict with no descriptor waiting", k));
      end else begin
        latency = int'(k + 1 - owed_samples.pop_front());
        if (latency > LATENCY_MAX) begin
          fail($sformatf("cycle %0d: verdict %0d cycles after its descriptor", k, latency));
        end
        if (latency > latency_max) latency_max = latency;
        if (latency < 32) latency_hist[latency]++;
      end
    end

    // Pass-through: two stages, in every cycle
    if (k >= 3 && pt_out !== pt_history[(k - 2) % 8]) begin
      fail($sformatf("cycle %0d: pt_out differs from pt_in of cycle %0d", k, k - 2));
    end

    // Delays at which pt_out matches, for the latency figure
    if (k >= 5) begin
      pt_compared++;
      for (int d = 1; d <= 4; d++) begin
        if (pt_out === pt_history[(k - d) % 8]) pt_matched[d]++;
      end
    end

    // Credits that the sender receives
    if (desc_credit === 1'b1 && rst_n) begin
      arrivals.push_back(k);
      credits_received++;
    end

    drive_core(k);
  end

  function automatic desc_t random_desc_noise();
    desc_t d;
    for (int i = 0; i < DESC_W / 32; i++) begin
      d[i*32 +: 32] = rnd();
    end
    return d;
  endfunction

  function automatic upd_t random_upd_noise();
    upd_t u;
    for (int i = 0; i < UPD_W / 32; i++) begin
      u[i*32 +: 32] = rnd();
    end
    return u;
  endfunction

  function automatic void send_desc(longint k, desc_t d, int id);
    desc_valid = 1'b1;
    desc_data  = d;
    in_desc_valid = 1'b1;
    in_desc    = d;
    in_desc_id = id;
    void'(arrivals.pop_front());
    credits_spent++;
    if (credits_spent > credits_received) begin
      fail("bench: sender spent a credit it did not hold");
    end
    owed_samples.push_back(k + 1);
    if (first_sample_after_c < 0) first_sample_after_c = k + 1;
  endfunction

  function automatic bit next_desc(output desc_t d, output int id);
    if (desc_q.size() > 0) begin
      d  = desc_q[0].d;
      id = desc_q[0].id;
      void'(desc_q.pop_front());
      return 1'b1;
    end
    if (auto_desc) begin
      d  = auto_descriptor();
      id = next_id++;
      return 1'b1;
    end
    return 1'b0;
  endfunction

  function automatic bit source_has_desc();
    return desc_q.size() > 0 || auto_desc;
  endfunction

  function automatic void drive_core(longint k);
    logic [PT_W-1:0] pt;
    desc_t d;
    int    id;
    bit    aged;
    bit    reserve_aged;

    // Descriptor
    in_desc_valid = 1'b0;
    desc_valid    = 1'b0;
    desc_data     = random_desc_noise();
    if (rst_n && core_state == C_RUN) begin
      aged = arrivals.size() > 0 && arrivals[0] + turnaround <= k;
      // With one credit held back, the credit that the sender answers is
      // the one after it, so the turnaround counts from that one
      reserve_aged = arrivals.size() >= 2 && arrivals[1] + turnaround <= k;
      if (desc_sched.size() > 0 && desc_sched[0].cycle <= k) begin
        if (desc_sched[0].cycle < k) begin
          fail($sformatf("bench: descriptor %0d planned for cycle %0d missed it", desc_sched[0].id, desc_sched[0].cycle));
        end
        if (arrivals.size() == 0) begin
          fail($sformatf("bench: no credit for the descriptor planned in cycle %0d", k));
          void'(desc_sched.pop_front());
        end else begin
          send_desc(k, desc_sched[0].d, desc_sched[0].id);
          void'(desc_sched.pop_front());
        end
      end else if (burst_left > 0) begin
        if (aged && next_desc(d, id)) begin
          send_desc(k, d, id);
          burst_ids.push_back(id);
        end
        burst_left--;
      end else if (reserve_release) begin
        if (reserve_aged && ((k + 1 - c_edge) % 2) == hoard_phase && next_desc(d, id)) begin
          send_desc(k, d, id);
          burst_ids.delete();
          burst_ids.push_back(id);
          burst_left      = CREDITS - 1;
          reserve_release = 1'b0;
        end else if (reserve_aged && next_desc(d, id)) begin
          send_desc(k, d, id);
        end
      end else if (hoard) begin
        if (arrivals.size() == CREDITS && arrivals[CREDITS-1] + turnaround <= k
            && ((k + 1 - c_edge) % 2) == hoard_phase && next_desc(d, id)) begin
          send_desc(k, d, id);
          burst_ids.delete();
          burst_ids.push_back(id);
          burst_left = CREDITS - 1;
          hoard      = 1'b0;
        end
      end else if (sender_on && (reserve_one ? reserve_aged : aged) && next_desc(d, id)) begin
        send_desc(k, d, id);
      end
    end

    // Update offer, held until the handshake
    if (auto_update && rst_n && core_state == C_RUN && upd_q.size() == 0 && upd_sched.size() == 0
        && rnd_range(0, 99) < auto_update_pct) begin
      queue_update(random_update());
    end
    while (upd_sched.size() > 0 && upd_sched[0].cycle <= k) begin
      upd_q.push_back('{u: upd_sched[0].u, id: upd_sched[0].id});
      void'(upd_sched.pop_front());
    end
    in_upd_valid = 1'b0;
    if (upd_q.size() > 0) begin
      upd_valid    = 1'b1;
      upd_data     = upd_q[0].u;
      in_upd_valid = 1'b1;
      in_upd       = upd_q[0].u;
      in_upd_id    = upd_q[0].id;
    end else begin
      upd_valid = 1'b0;
      upd_data  = random_upd_noise();
    end

    // Pass-through bus
    for (int i = 0; i < PT_W / 32; i++) begin
      pt[i*32 +: 32] = rnd();
    end
    pt_in = pt;
    pt_history[k % 8] = pt;
  endfunction

  // ==========================================================================
  // Ring node model (ring clock)
  // ==========================================================================
  typedef enum int {R_RESET, R_RUN} ring_state_t;
  typedef enum int {X_EMPTY, X_FRAME, X_MAYBE} ring_expect_t;

  ring_state_t  ring_state = R_RESET;
  longint       redge_no   = 0;
  int           ring_after_rise;
  ring_expect_t rexp_kind  = X_EMPTY;
  frame_t       rexp_frame;
  int           rexp_id;

  bit           acc_valid;
  frame_t       acc_frame;
  int           acc_id;
  longint       acc_take_edge;
  longint       acc_take_redge;
  bit           acc_core_low;
  bit           acc_early;
  int           acc_epoch;
  int           acc_wait;
  logic [31:0]  acc_count_low [COUNTERS];
  logic [STAMP_W-1:0] acc_time;
  int           acc_durations [$];

  // Frame driven in this ring cycle
  bit           rin_valid;
  frame_t       rin_frame;
  int           rin_id;

  // Ring master
  typedef struct {
    bit          write;
    logic [8:0]  address;
    logic [31:0] data;
  } ring_request_t;

  ring_request_t rq [int];
  int            rq_pending [$];
  bit            rq_done [int];
  bit            rq_lost [int];
  bit            rq_taken [int];
  logic [1:0]    rq_status [int];
  logic [31:0]   rq_rdata [int];
  int            ring_spacing   = 1;
  int            ring_gap_left  = 0;
  int            ring_run_length = 0;
  int            ring_noise_pct = 0;
  int            ring_block_pct = 0;
  bit            ring_hold      = 1'b0;
  int            ring_first_id  = 0;
  int            ring_busy_seen;
  int            ring_error_seen;
  int            ring_answers;
  int            ring_frames_passed;
  int            uncertain_profile_word = -1;
  logic [31:0]   uncertain_value;

  function automatic void ring_take(longint t);
    acc_valid      = 1'b1;
    acc_frame      = rin_frame;
    acc_id         = rin_id;
    acc_take_edge  = edge_no;
    acc_take_redge = t;
    acc_core_low   = !rst_n;
    acc_epoch      = core_epoch;
    acc_early      = (core_state != C_RUN);
    acc_wait       = 0;
    acc_time       = time_base;
    for (int i = 0; i < COUNTERS; i++) begin
      acc_count_low[i] = counters[i];
    end
    acc_seen_held0  = 1'b0;
    acc_seen_held1  = 1'b0;
    ring_acc_active = 1;
    if (rin_id != 0) rq_taken[rin_id] = 1'b1;
  endfunction

  function automatic void ring_node_edge(longint t);
    frame_t f;
    if (rin_valid) begin
      if (!rin_frame[F_RESPONSE] && rin_frame[F_NODE_LO +: 3] == ring_node_id) begin
        if (!acc_valid) begin
          rexp_kind = X_EMPTY;
          ring_take(t);
        end else begin
          f = rin_frame;
          f[F_RESPONSE]       = 1'b1;
          f[F_STATUS_LO +: 2] = ST_BUSY;
          rexp_kind  = X_FRAME;
          rexp_frame = f;
          rexp_id    = rin_id;
        end
      end else begin
        rexp_kind  = X_FRAME;
        rexp_frame = rin_frame;
        rexp_id    = 0;
      end
    end else begin
      rexp_kind = acc_valid ? X_MAYBE : X_EMPTY;
    end
  endfunction

  function automatic void ring_lose(int id);
    if (id != 0) rq_lost[id] = 1'b1;
  endfunction

  always @(posedge ring_clk) begin
    redge_no++;
    if (!ring_rst_n) begin
      if (acc_valid) ring_lose(acc_id);
      if (rin_valid) ring_lose(rin_id);
      if (rexp_kind == X_FRAME) ring_lose(rexp_id);
      ring_state      = R_RESET;
      acc_valid       = 1'b0;
      ring_acc_active = 0;
      ring_after_rise = 0;
      rexp_kind       = X_EMPTY;
    end else if (ring_state == R_RESET) begin
      ring_after_rise++;
      if (ring_after_rise < 5) begin
        if (rin_valid) ring_lose(rin_id);
        rexp_kind = X_EMPTY;
      end else begin
        ring_state = R_RUN;
        ring_node_edge(redge_no);
      end
    end else begin
      ring_node_edge(redge_no);
    end
  end

  always @(negedge ring_rst_n) begin
    #0.001;
    if (ring_out_valid !== 1'b0) begin
      fail("ring_out_valid not 0 at once after ring_rst_n falls");
    end
  end

  // --------------------------------------------------------------------------
  // Answers
  // --------------------------------------------------------------------------
  function automatic logic [31:0] profile_word(int index);
    int p;
    p = index / 4;
    case (index % 4)
      0:       return {16'd0, prof[p].cir};
      1:       return {16'd0, prof[p].pir};
      2:       return {8'd0, prof[p].cbs};
      default: return {8'd0, prof[p].pbs};
    endcase
  endfunction

  function automatic void set_profile_word(int index, logic [31:0] value);
    int p;
    p = index / 4;
    case (index % 4)
      0:       prof[p].cir = value[15:0];
      1:       prof[p].pir = value[15:0];
      2:       prof[p].cbs = value[23:0];
      default: prof[p].pbs = value[23:0];
    endcase
  endfunction

  function automatic void check_read(logic [8:0] address, logic [31:0] value);
    int index;
    if (address == A_ID) begin
      if (value !== ID_VALUE) fail($sformatf("ID reads %08h", value));
    end else if (address == A_STATUS) begin
      if (value[31:2] !== '0 || value[0] !== 1'b1
          || (value[1] && !acc_seen_held1) || (!value[1] && !acc_seen_held0)) begin
        fail($sformatf("STATUS reads %08h (update held seen: 0 %0d, 1 %0d)", value, acc_seen_held0, acc_seen_held1));
      end
    end else if (address == A_TICK) begin
      if (value !== {24'd0, tick_reg}) fail($sformatf("TICK reads %08h, expected %02h", value, tick_reg));
    end else if (address >= A_COUNT && address < A_COUNT + COUNTERS) begin
      index = int'(address - A_COUNT);
      if (value < acc_count_low[index] || value > counters[index]) begin
        fail($sformatf("counter %0d reads %0d, expected %0d to %0d", index, value,
                       acc_count_low[index], counters[index]));
      end
    end else begin
      index = int'(address - A_PROFILE);
      if (index == uncertain_profile_word) begin
        if (value === profile_word(index) || value === (uncertain_value & reg_write_mask(address))) begin
          set_profile_word(index, value);
        end
        uncertain_profile_word = -1;
      end
      if (value !== profile_word(index)) begin
        fail($sformatf("profile word %03h reads %08h, expected %08h", address, value, profile_word(index)));
      end
    end
  endfunction

  function automatic void apply_write(logic [8:0] address, logic [31:0] value);
    int index;
    int length;
    if (address == A_TICK) begin
      length = TICK_UNIT * (int'(value[7:0]) + 1);
      if (time_base != acc_time || tick_count >= length) begin
        if (time_known) begin
          $display("[%0t ps] note: TICK write at an unknown phase of the time base", $time);
        end
        time_known = 1'b0;
      end
      tick_reg = value[7:0];
    end else if (address >= A_PROFILE && address < A_PROFILE + 4 * PROFILES) begin
      index = int'(address - A_PROFILE);
      if (last_use[index / 4] + 1 >= acc_take_edge) begin
        fail($sformatf("bench: profile %0d was used while its write was crossing", index / 4));
      end
      set_profile_word(index, value);
    end
  endfunction

  function automatic void ring_answer(frame_t f);
    logic [1:0]  status;
    bit          may_error;
    bit          may_done;
    bit          write;
    logic [8:0]  address;
    status  = f[F_STATUS_LO +: 2];
    write   = acc_frame[F_WRITE];
    address = acc_frame[F_ADDR_LO +: 9];
    ring_answers++;
    acc_durations.push_back(int'(redge_no - acc_take_redge));
    if (f[F_RESPONSE] !== 1'b1 || f[F_NODE_LO +: 3] !== acc_frame[F_NODE_LO +: 3]
        || f[F_WRITE] !== write || f[F_ADDR_LO +: 9] !== address) begin
      fail($sformatf("answer %s does not match request %s", frame_text(f), frame_text(acc_frame)));
    end
    if (write && f[F_DATA_LO +: 32] !== acc_frame[F_DATA_LO +: 32]) begin
      fail($sformatf("write answer data %08h, request data %08h", f[F_DATA_LO +: 32], acc_frame[F_DATA_LO +: 32]));
    end

    // Expected status
    if (acc_core_low) begin
      may_error = 1'b1;
      may_done  = 1'b0;
    end else if (acc_epoch != core_epoch || acc_early || core_state != C_RUN) begin
      may_error = 1'b1;
      may_done  = 1'b1;
    end else begin
      may_error = !reg_mapped(address);
      may_done  = reg_mapped(address);
    end
    if (status == ST_ERROR) ring_error_seen++;
    if (!((status == ST_ERROR && may_error) || (status == ST_OK && may_done))) begin
      fail($sformatf("answer status %0d to %s (core reset at take %0d, during access %0d)", status,
                     frame_text(acc_frame), acc_core_low, acc_epoch != core_epoch));
    end

    // Data and effects of a completed access
    if (status == ST_OK && reg_mapped(address)) begin
      if (acc_epoch == core_epoch && !acc_early && core_state == C_RUN) begin
        if (write) apply_write(address, acc_frame[F_DATA_LO +: 32]);
        else       check_read(address, f[F_DATA_LO +: 32]);
      end else if (!write && address == A_ID && f[F_DATA_LO +: 32] !== ID_VALUE) begin
        fail($sformatf("ID reads %08h", f[F_DATA_LO +: 32]));
      end else if (write && address == A_TICK && core_state != C_RUN && acc_epoch == core_epoch) begin
        tick_after_reset = acc_frame[F_DATA_LO + 7 -: 8];
      end
    end
    if (acc_id != 0) begin
      rq_done[acc_id]   = 1'b1;
      rq_status[acc_id] = status;
      rq_rdata[acc_id]  = f[F_DATA_LO +: 32];
    end
    acc_valid       = 1'b0;
    ring_acc_active = 0;
  endfunction

  // --------------------------------------------------------------------------
  // Ring outputs, then the master's frame for the cycle
  // --------------------------------------------------------------------------
  always @(negedge ring_clk) begin
    if (!ring_rst_n || ring_state == R_RESET) begin
      if (ring_out_valid !== 1'b0) begin
        fail($sformatf("ring edge %0d: ring_out_valid high while the node is in reset", redge_no));
      end
    end else begin
      case (rexp_kind)
        X_EMPTY: begin
          if (ring_out_valid !== 1'b0) begin
            fail($sformatf("ring edge %0d: frame %s where the slot must be empty", redge_no, frame_text(ring_out_data)));
          end
        end
        X_FRAME: begin
          if (ring_out_valid !== 1'b1 || ring_out_data !== rexp_frame) begin
            fail($sformatf("ring edge %0d: out %0d %s, expected %s", redge_no, ring_out_valid,
                           frame_text(ring_out_data), frame_text(rexp_frame)));
            ring_lose(rexp_id);
          end else if (rexp_id != 0) begin
            ring_busy_seen++;
            rq_pending.push_back(rexp_id);
          end else begin
            ring_frames_passed++;
          end
        end
        default: begin
          if (ring_out_valid === 1'b1) begin
            ring_answer(ring_out_data);
          end else begin
            acc_wait++;
            if (acc_wait > ANSWER_LIMIT) begin
              fail($sformatf("no answer to %s within %0d empty slots", frame_text(acc_frame), ANSWER_LIMIT));
              ring_lose(acc_id);
              acc_valid       = 1'b0;
              ring_acc_active = 0;
            end
          end
        end
      endcase
    end
    drive_ring();
  end

  function automatic frame_t noise_frame();
    logic [2:0] node;
    if (rnd() % 2 == 0) begin
      node = ring_node_id + 3'(rnd_range(1, 7));
      return make_frame(node, 1'b0, rnd() % 2 == 0, 2'd0, 9'(rnd()), rnd());
    end
    return make_frame(3'(rnd()), 1'b1, rnd() % 2 == 0, 2'(rnd() % 3), 9'(rnd()), rnd());
  endfunction

  // The master sends at most four frames in a row, so that answers find an
  // empty slot
  function automatic void send_request(int id);
    rin_valid = 1'b1;
    rin_id    = id;
    rin_frame = make_frame(ring_node_id, 1'b0, rq[id].write, 2'd0, rq[id].address,
                           rq[id].write ? rq[id].data : rnd());
    ring_run_length++;
    ring_gap_left = ring_spacing;
    if (ring_run_length >= 4) begin
      ring_gap_left   = (ring_spacing > 0) ? ring_spacing : 1;
      ring_run_length = 0;
    end
  endfunction

  function automatic void drive_ring();
    rin_valid = 1'b0;
    rin_id    = 0;
    rin_frame = make_frame(3'(rnd()), rnd() % 2 == 0, rnd() % 2 == 0, 2'(rnd()), 9'(rnd()), rnd());
    if (ring_rst_n) begin
      if (ring_state == R_RESET && ring_after_rise != 4) begin
        // The node drops these frames, so the master sends none
      end else if (ring_state == R_RESET && ring_first_id != 0) begin
        send_request(ring_first_id);
        ring_first_id = 0;
      end else if (ring_gap_left > 0) begin
        ring_gap_left--;
        ring_run_length = 0;
        if (rnd() % 100 < ring_noise_pct) begin
          rin_valid = 1'b1;
          rin_frame = noise_frame();
        end
      end else if (!ring_hold && rq_pending.size() > 0) begin
        send_request(rq_pending.pop_front());
      end else if (rnd() % 100 < ring_noise_pct || (acc_valid && rnd() % 100 < ring_block_pct)) begin
        rin_valid = 1'b1;
        rin_frame = noise_frame();
      end
    end
    ring_in_valid = rin_valid;
    ring_in_data  = rin_frame;
  endfunction

  // --------------------------------------------------------------------------
  // Ring requests from the tests
  // --------------------------------------------------------------------------
  int ring_next_id = 1;

  function automatic int ring_post(bit write, logic [8:0] address, logic [31:0] data);
    int id;
    id = ring_next_id++;
    rq[id]        = '{write: write, address: address, data: data};
    rq_done[id]   = 1'b0;
    rq_lost[id]   = 1'b0;
    rq_taken[id]  = 1'b0;
    rq_pending.push_back(id);
    return id;
  endfunction

  function automatic bit ring_finished(int id);
    return rq_done[id] || rq_lost[id];
  endfunction

  task automatic ring_wait(int id);
    int limit;
    limit = 0;
    while (!ring_finished(id)) begin
      @(negedge ring_clk);
      limit++;
      if (limit > 2000) begin
        fail($sformatf("bench: ring request %0d never finished", id));
        rq_lost[id] = 1'b1;
      end
    end
  endtask

  task automatic ring_access(bit write, logic [8:0] address, logic [31:0] data,
                             output logic [1:0] status, output logic [31:0] value);
    int id;
    id = ring_post(write, address, data);
    ring_wait(id);
    if (rq_lost[id]) begin
      fail($sformatf("ring access to %03h lost", address));
      status = 2'd3;
      value  = '0;
    end else begin
      status = rq_status[id];
      value  = rq_rdata[id];
    end
  endtask

  task automatic ring_write(logic [8:0] address, logic [31:0] data);
    logic [1:0]  status;
    logic [31:0] value;
    ring_access(1'b1, address, data, status, value);
    if (status != ST_OK) fail($sformatf("write to %03h answered %0d", address, status));
  endtask

  task automatic ring_read(logic [8:0] address, output logic [31:0] value);
    logic [1:0] status;
    ring_access(1'b0, address, 32'd0, status, value);
    if (status != ST_OK) fail($sformatf("read of %03h answered %0d", address, status));
  endtask

  // ==========================================================================
  // Host image of the table and its subscribers
  // ==========================================================================
  typedef struct {
    bit   valid;
    upd_t u;
  } host_entry_t;

  host_entry_t host [SETS][WAYS];
  int          host_list [$];
  bit          auto_update = 1'b0;
  int          auto_update_pct = 100;

  function automatic void host_clear();
    for (int s = 0; s < SETS; s++) begin
      for (int w = 0; w < WAYS; w++) begin
        host[s][w].valid = 1'b0;
      end
    end
    host_list.delete();
  endfunction

  function automatic void host_remove(int slot);
    foreach (host_list[i]) begin
      if (host_list[i] == slot) begin
        host_list.delete(i);
        return;
      end
    end
  endfunction

  function automatic void host_apply(upd_t u);
    int s;
    int w;
    s = int'(u_set(u));
    w = int'(u_way(u));
    if (u_op(u) == OP_SETUP) begin
      if (!host[s][w].valid) host_list.push_back(s * 2 + w);
      host[s][w].valid = 1'b1;
      host[s][w].u     = u;
    end else if (u_op(u) == OP_TEARDOWN) begin
      if (host[s][w].valid) host_remove(s * 2 + w);
      host[s][w].valid = 1'b0;
    end
  endfunction

  function automatic logic [KEY_W-1:0] key_for_set(logic key_type, int s);
    logic [15:0] session;
    logic [7:0]  port;
    logic [11:0] svlan;
    logic [11:0] cvlan;
    logic [8:0]  target;
    target = 9'(s);
    if (key_type == 1'b0) begin
      port          = 8'(rnd());
      session[15:9] = 7'(rnd());
      session[8:0]  = target ^ {session[15:9], 2'b00} ^ {rev8(port), 1'b0};
      return {port, session};
    end
    svlan       = 12'(rnd());
    cvlan[11:9] = 3'(rnd());
    cvlan[8:0]  = target ^ rev9(svlan[8:0]) ^ {svlan[11:9], cvlan[11:9], 3'b000};
    return {svlan, cvlan};
  endfunction

  function automatic bit key_taken(logic key_type, logic [KEY_W-1:0] key);
    int s;
    s = int'(set_index(key_type, key));
    for (int w = 0; w < WAYS; w++) begin
      if (host[s][w].valid && host[s][w].u[U_KEY_TYPE] == key_type
          && host[s][w].u[U_KEY_LO +: KEY_W] == key) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // Prefix length classes: 0, partial, full, above full
  function automatic logic [5:0] pick_len4(int cls);
    case (cls % 4)
      0:       return 6'd0;
      1:       return 6'(rnd_range(1, 31));
      2:       return 6'd32;
      default: return 6'(rnd_range(33, 63));
    endcase
  endfunction

  function automatic logic [6:0] pick_len6(int cls);
    case (cls % 4)
      0:       return 7'd0;
      1:       return 7'(rnd_range(1, 63));
      2:       return 7'd64;
      default: return 7'(rnd_range(65, 127));
    endcase
  endfunction

  function automatic upd_t setup_for(int s, int w, int profile, logic key_type,
                                     logic [23:0] commit, logic [23:0] peak, int cls);
    logic [KEY_W-1:0] key;
    if (s < 0) s = rnd_range(0, SETS - 1);
    if (w < 0) w = !host[s][0].valid ? 0 : (!host[s][1].valid ? 1 : rnd_range(0, 1));
    do begin
      key = key_for_set(key_type, s);
    end while (key_taken(key_type, key));
    return make_update(OP_SETUP, w[0], key_type, key, {rnd()[15:0], rnd()}, rnd(),
                       pick_len4(cls), pick_len6(cls + 1), rnd() % 10 != 0, rnd() % 10 != 0,
                       rnd64(), 4'(profile), commit, peak);
  endfunction

  function automatic upd_t random_setup(int profile_count);
    int profile;
    do begin
      profile = rnd_range(0, profile_count - 1);
    end while (profile == frozen_profile);
    return setup_for(-1, -1, profile, rnd() % 2 == 0, 24'(rnd_range(0, 60000)),
                     24'(rnd_range(0, 120000)), rnd_range(0, 3));
  endfunction

  function automatic upd_t teardown_of(upd_t u);
    return make_update(OP_TEARDOWN, u_way(u), u[U_KEY_TYPE], u[U_KEY_LO +: KEY_W], '0, '0,
                       '0, '0, 1'b0, 1'b0, '0, '0, '0, '0);
  endfunction

  int profiles_in_use = 8;

  function automatic upd_t random_update();
    int roll;
    int slot;
    roll = rnd_range(0, 99);
    if (roll < 20 && host_list.size() > 0) begin
      slot = host_list[rnd_range(0, host_list.size() - 1)];
      return teardown_of(host[slot / 2][slot % 2].u);
    end
    if (roll < 35) begin
      return make_update(rnd() % 2 == 0 ? 2'd0 : 2'd3, rnd() % 2 == 0, rnd() % 2 == 0, 24'(rnd()),
                         '0, '0, '0, '0, 1'b0, 1'b0, '0, '0, '0, '0);
    end
    return random_setup(profiles_in_use);
  endfunction

  function automatic void queue_update(upd_t u);
    host_apply(u);
    upd_q.push_back('{u: u, id: next_id++});
  endfunction

  // Descriptor for a subscriber: fault 0 good, 1 MAC, 2 source, 3 key type
  function automatic desc_t desc_for(upd_t u, int fault);
    logic        ipv6;
    logic [31:0] source4;
    logic [63:0] high;
    int          keep;
    logic [127:0] source;
    logic [15:0] length;
    desc_t       d;
    int          bit_index;
    ipv6 = rnd() % 2;
    keep = (u[U_LEN4_LO +: 6] > 32) ? 32 : int'(u[U_LEN4_LO +: 6]);
    source4 = u[U_IPV4_LO +: 32];
    if (keep < 32) source4 = source4 ^ (rnd() & (32'hFFFF_FFFF >> keep));
    keep = (u[U_LEN6_LO +: 7] > 64) ? 64 : int'(u[U_LEN6_LO +: 7]);
    high = u[U_PREFIX6_LO +: 64];
    if (keep < 64) high = high ^ (rnd64() & (64'hFFFF_FFFF_FFFF_FFFF >> keep));
    source = ipv6 ? {high, rnd64()} : {rnd64(), rnd(), source4};
    case (rnd_range(0, 7))
      0:       length = 16'd0;
      1:       length = 16'd40;
      2:       length = 16'd64;
      3:       length = 16'd200;
      4:       length = 16'd576;
      5:       length = 16'd1000;
      6:       length = 16'd1500;
      default: length = 16'(rnd_range(1, 9000));
    endcase
    d = make_desc(u[U_KEY_TYPE], u[U_KEY_LO +: KEY_W], ipv6, 8'(rnd()), length,
                  u[U_MAC_LO +: 48], source);
    case (fault)
      1: begin
        bit_index = D_MAC_LO + rnd_range(0, 47);
        d[bit_index] = !d[bit_index];
      end
      2: begin
        if (ipv6) begin
          keep = (u[U_LEN6_LO +: 7] > 64) ? 64 : int'(u[U_LEN6_LO +: 7]);
          bit_index = D_SRC_LO + 127 - rnd_range(0, keep - 1);
        end else begin
          keep = (u[U_LEN4_LO +: 6] > 32) ? 32 : int'(u[U_LEN4_LO +: 6]);
          bit_index = D_SRC_LO + 31 - rnd_range(0, keep - 1);
        end
        if (keep > 0) d[bit_index] = !d[bit_index];
      end
      3: d[D_KEY_TYPE] ^= 1'b1;
      default: ;
    endcase
    return d;
  endfunction

  function automatic desc_t stranger_desc();
    logic             key_type;
    logic [KEY_W-1:0] key;
    do begin
      key_type = rnd() % 2;
      key      = 24'(rnd());
    end while (key_taken(key_type, key));
    return make_desc(key_type, key, rnd() % 2, 8'(rnd()), 16'(rnd_range(0, 1500)),
                     {rnd()[15:0], rnd()}, {rnd64(), rnd64()});
  endfunction

  function automatic bit pick_subscriber(output upd_t u);
    int slot;
    for (int tries = 0; tries < 8; tries++) begin
      if (host_list.size() == 0) return 1'b0;
      slot = host_list[rnd_range(0, host_list.size() - 1)];
      u    = host[slot / 2][slot % 2].u;
      if (int'(u_profile(u)) != frozen_profile) return 1'b1;
    end
    return 1'b0;
  endfunction

  function automatic desc_t auto_descriptor();
    upd_t u;
    int   roll;
    roll = rnd_range(0, 99);
    if (roll < auto_fault_pct / 4 || !pick_subscriber(u)) begin
      return stranger_desc();
    end
    if (roll < auto_fault_pct) begin
      return desc_for(u, rnd_range(1, 3));
    end
    return desc_for(u, 0);
  endfunction

  // ==========================================================================
  // Test steps
  // ==========================================================================
  task automatic run_cycles(int n);
    repeat (n) @(negedge clk);
  endtask

  function automatic bit quiet();
    return desc_q.size() == 0 && desc_sched.size() == 0 && upd_q.size() == 0
        && upd_sched.size() == 0 && queue_m.size() == 0 && !held_valid
        && vsched.size() == 0 && count_sched.size() == 0 && burst_left == 0
        && !hoard && !auto_desc && arrivals.size() == CREDITS && core_state == C_RUN;
  endfunction

  task automatic wait_quiet(int limit = 20000);
    int waited;
    auto_desc   = 1'b0;
    auto_update = 1'b0;
    waited = 0;
    while (!quiet()) begin
      @(negedge clk);
      waited++;
      if (waited > limit) begin
        fail($sformatf("bench: block not idle after %0d cycles (queue %0d, held %0d, verdicts %0d, credits %0d)",
                       limit, queue_m.size(), held_valid, vsched.size(), arrivals.size()));
        return;
      end
    end
  endtask

  task automatic wait_core_run(int limit = 4000);
    int waited;
    waited = 0;
    while (core_state != C_RUN) begin
      @(negedge clk);
      waited++;
      if (waited > limit) begin
        fail("no first credit after the core reset");
        return;
      end
    end
  endtask

  task automatic wait_ring_run();
    while (ring_state != R_RUN) @(negedge ring_clk);
  endtask

  task automatic bring_up(int tick = -1);
    int          id;
    rst_n      = 1'b0;
    ring_rst_n = 1'b0;
    #(60.0);
    ring_rst_n = 1'b1;
    #(10.3);
    rst_n = 1'b1;
    wait_ring_run();
    if (tick >= 0) begin
      id = ring_post(1'b1, A_TICK, 32'(tick));
      ring_wait(id);
      if (!rq_done[id] || rq_status[id] != ST_OK || core_state == C_RUN) begin
        fail("TICK written during initialization was not completed before the first credit");
      end
    end
    wait_core_run();
    if (tick >= 0 && tick_reg != 8'(tick)) begin
      fail("bench: TICK value from initialization not in the model");
    end
  endtask

  task automatic load_profiles(int first, int count, int style);
    profile_t p;
    for (int i = first; i < first + count; i++) begin
      case (style)
        1: p = '{cir: 16'd0, pir: 16'd0, cbs: 24'(rnd_range(50000, 200000)), pbs: 24'(rnd_range(200000, 400000))};
        2: p = '{cir: 16'(rnd_range(2, 20)), pir: 16'(rnd_range(20, 40)), cbs: 24'(rnd_range(20000, 60000)),
                 pbs: 24'(rnd_range(60000, 120000))};
        default: begin
          if (i % 2 == 0) begin
            p.cir = 16'(rnd_range(500, 6000));
            p.pir = p.cir + 16'(rnd_range(0, 6000));
            p.cbs = 24'(rnd_range(8000, 60000));
            p.pbs = p.cbs + 24'(rnd_range(0, 60000));
          end else begin
            p.cir = 16'(rnd_range(0, 400));
            p.pir = p.cir + 16'(rnd_range(0, 1200));
            p.cbs = 24'(rnd_range(2000, 12000));
            p.pbs = p.cbs + 24'(rnd_range(0, 20000));
          end
        end
      endcase
      load_profile(i, p);
    end
  endtask

  task automatic load_profile(int index, profile_t p);
    ring_write(A_PROFILE + 9'(4 * index),     {16'd0, p.cir});
    ring_write(A_PROFILE + 9'(4 * index + 1), {16'd0, p.pir});
    ring_write(A_PROFILE + 9'(4 * index + 2), {8'd0, p.cbs});
    ring_write(A_PROFILE + 9'(4 * index + 3), {8'd0, p.pbs});
  endtask

  task automatic install(int count, int profile_count);
    for (int i = 0; i < count; i++) begin
      queue_update(random_setup(profile_count));
    end
    wait_quiet();
  endtask

  task automatic read_counters();
    logic [31:0] value;
    for (int i = 0; i < COUNTERS; i++) begin
      ring_read(A_COUNT + 9'(i), value);
    end
  endtask

  function automatic void expect_issue(int id, longint planned, string what);
    if (!issue_of.exists(id)) begin
      fail($sformatf("placement: %s (operation %0d) never issued, planned at c+%0d", what, id, planned - c_edge));
    end else if (issue_of[id] != planned) begin
      fail($sformatf("placement: %s (operation %0d) issued at c+%0d, planned at c+%0d", what, id,
                     issue_of[id] - c_edge, planned - c_edge));
    end
  endfunction

  function automatic void expect_refresh(longint planned, int s);
    foreach (issues[i]) begin
      if (issues[i].kind == OP_REFRESH && issues[i].issue == planned) begin
        if (issues[i].set != s) fail($sformatf("placement: refresh at c+%0d took set %0d, planned %0d",
                                               planned - c_edge, issues[i].set, s));
        return;
      end
    end
    fail($sformatf("placement: no refresh at c+%0d", planned - c_edge));
  endfunction

  function automatic int plan_desc(longint cycle, desc_t d);
    int id;
    id = next_id++;
    desc_sched.push_back('{cycle: cycle, d: d, id: id});
    return id;
  endfunction

  function automatic int plan_update(longint cycle, upd_t u);
    int id;
    id = next_id++;
    host_apply(u);
    upd_sched.push_back('{cycle: cycle, u: u, id: id});
    return id;
  endfunction

  function automatic void sort_desc_sched();
    desc_sched.sort(x) with (x.cycle);
  endfunction

  // A base edge c + 32m far enough ahead, after a quiet stretch
  task automatic refresh_window(output longint base);
    wait_quiet();
    run_cycles(36);
    base = c_edge + ((edge_no - c_edge + 40 + 31) / 32) * 32;
  endtask

  function automatic void cover_check(desc_t d, way_t w, logic [3:0] reason);
    int length;
    if (reason == WHY_PASS || reason == WHY_RED) begin
      cover_pass_type[d[D_KEY_TYPE]] = 1'b1;
      if (d[D_IPV6]) begin
        length = int'(w.len6);
        cover_pass6[length == 0 ? 0 : (length < 64 ? 1 : 2)] = 1'b1;
      end else begin
        length = int'(w.len4);
        cover_pass4[length == 0 ? 0 : (length < 32 ? 1 : 2)] = 1'b1;
      end
    end
  endfunction

  // ==========================================================================
  // Run 1: ordinary checks of every verdict class
  // ==========================================================================
  task automatic test_basic();
    upd_t        u;
    int          roll;
    logic [31:0] value;
    bring_up();
    load_profiles(0, 8, 0);
    for (int i = 0; i < 32; i++) begin
      ring_read(A_PROFILE + 9'(i), value);
    end
    for (int i = 0; i < 64; i++) begin
      queue_update(setup_for(-1, -1, i % 8, (i / 4) % 2, 24'(rnd_range(0, 40000)),
                             24'(rnd_range(0, 80000)), i));
    end
    wait_quiet();

    for (int segment = 0; segment < 14; segment++) begin
      turnaround = rnd_range(0, 7);
      for (int j = 0; j < 40; j++) begin
        roll = rnd_range(0, 99);
        if (!pick_subscriber(u) || roll < 6) begin
          desc_q.push_back('{d: stranger_desc(), id: next_id++});
        end else if (roll < 14) begin
          desc_q.push_back('{d: desc_for(u, 1), id: next_id++});
        end else if (roll < 24) begin
          desc_q.push_back('{d: desc_for(u, 2), id: next_id++});
        end else if (roll < 30) begin
          desc_q.push_back('{d: desc_for(u, 3), id: next_id++});
        end else if (roll < 42) begin
          repeat (5) desc_q.push_back('{d: desc_for(u, 0), id: next_id++});
        end else begin
          desc_q.push_back('{d: desc_for(u, 0), id: next_id++});
        end
      end
      repeat (2) queue_update(random_update());
      while (desc_q.size() > 0) @(negedge clk);
      run_cycles(rnd_range(0, 200));
    end

    // Teardowns then checks of the removed subscribers
    for (int i = 0; i < 6 && host_list.size() > 0; i++) begin
      void'(pick_subscriber(u));
      queue_update(teardown_of(u));
      desc_q.push_back('{d: desc_for(u, 0), id: next_id++});
    end
    wait_quiet();
    read_counters();
    ring_read(A_ID, value);
    ring_read(A_STATUS, value);

    for (int r = 0; r <= 5; r++) begin
      if (reason_seen[r] == 0) fail($sformatf("coverage: no verdict with reason %0d", r));
    end
    for (int c = 0; c <= 3; c++) begin
      if (colour_seen[c] == 0) fail($sformatf("coverage: no verdict with colour %0d", c));
    end
    for (int i = 0; i < 3; i++) begin
      if (!cover_pass4[i] || !cover_pass6[i]) fail($sformatf("coverage: prefix length class %0d not passed", i));
    end
    if (!cover_pass_type[0] || !cover_pass_type[1]) fail("coverage: a key type never passed");
  endtask

  // ==========================================================================
  // Run 2: same set in adjacent slots
  // ==========================================================================
  // Profiles: 0 and 1 without refill, 2 fast and large, 3 slow and small
  task automatic adjacent_profiles();
    load_profile(0, '{cir: 16'd0,     pir: 16'd0,     cbs: 24'd100000, pbs: 24'd200000});
    load_profile(1, '{cir: 16'd0,     pir: 16'd0,     cbs: 24'd90000,  pbs: 24'd150000});
    load_profile(2, '{cir: 16'd20000, pir: 16'd40000, cbs: 24'd200000, pbs: 24'd400000});
    load_profile(3, '{cir: 16'd1000,  pir: 16'd2000,  cbs: 24'd5000,   pbs: 24'd9000});
    load_profile(4, '{cir: 16'd0,     pir: 16'd1100,  cbs: 24'd100000, pbs: 24'd20000});
  endtask

  // Setup whose checks always reach the policer
  function automatic upd_t policed_setup(int s, int w, int profile, logic key_type,
                                         logic [23:0] commit, logic [23:0] peak, int cls);
    upd_t u;
    u = setup_for(s, w, profile, key_type, commit, peak, cls);
    u[U_V4_OK] = 1'b1;
    u[U_V6_OK] = 1'b1;
    return u;
  endfunction

  // Tokens one short of, and equal to, the cost of a 200-byte check (3,200)
  // on each way, with no refill
  task automatic bucket_edges(logic key_type);
    int   tokens [4][2] = '{'{3199, 4200}, '{3200, 3200}, '{8200, 3199}, '{0, 3200}};
    upd_t u;
    for (int w = 0; w < WAYS; w++) begin
      foreach (tokens[i]) begin
        u = policed_setup(rnd_range(0, SETS - 1), w, 0, key_type, 24'(tokens[i][0]),
                          24'(tokens[i][1]), i);
        queue_update(u);
        wait_quiet();
        run_cycles(rnd_range(0, 40));
        desc_q.push_back('{d: probe(u, 200), id: next_id++});
        wait_quiet();
      end
    end
  endtask

  // Two subscribers of one set whose bucket shows a lost deduction
  task automatic adjacent_pair(logic key_type, int profile, output int s, output upd_t a, output upd_t b);
    s = rnd_range(0, SETS - 1);
    for (int w = 0; w < WAYS; w++) begin
      if (host[s][w].valid) queue_update(teardown_of(host[s][w].u));
    end
    a = setup_for(s, 0, profile, key_type, 24'd4800, 24'd16000, rnd_range(0, 3));
    queue_update(a);
    b = setup_for(s, 1, profile, key_type, 24'd4800, 24'd16000, rnd_range(0, 3));
    queue_update(b);
  endtask

  function automatic desc_t probe(upd_t u, int length);
    desc_t d;
    d = desc_for(u, 0);
    d[D_LEN_LO +: LEN_W] = 16'(length);
    return d;
  endfunction

  task automatic follow_up(upd_t u0, upd_t u1);
    wait_quiet();
    desc_q.push_back('{d: probe(u0, 200), id: next_id++});
    desc_q.push_back('{d: probe(u1, 200), id: next_id++});
    desc_q.push_back('{d: probe(u0, 200), id: next_id++});
    wait_quiet();
  endtask

  upd_t u_filler;

  // Set that the refresh raised at a future edge c + 32m takes, while idle
  function automatic int refresh_set_at(longint raise_edge);
    int raises;
    raises = int'((raise_edge - c_edge) / 32 - (edge_no - c_edge) / 32);
    return (refresh_set + (refresh_valid ? 1 : 0) + raises - 1) % SETS;
  endfunction

  task automatic test_adjacent();
    longint base;
    longint slot;
    int     s;
    int     p;
    upd_t   a;
    upd_t   b;
    upd_t   c2;
    upd_t   c3;
    int     id0;
    int     id1;
    int     id2;
    int     ids [16];
    logic   key_type;
    bring_up();
    adjacent_profiles();
    install(40, 2);
    bucket_edges(1'b0);
    bucket_edges(1'b1);

    for (int rep = 0; rep < 4; rep++) begin
      key_type = rep % 2;

      // Check, then update of the same way (new subscriber, other profile)
      adjacent_pair(key_type, 0, s, a, b);
      refresh_window(base);
      slot = base + 8;
      c2  = setup_for(s, 0, 1, key_type, 24'd20000, 24'd30000, rep);
      id0 = plan_desc(slot - 3, probe(a, 200));
      id1 = plan_update(slot - 2, c2);
      wait_quiet();
      expect_issue(id0, slot, "check before update of its way");
      expect_issue(id1, slot + 2, "update after check of its way");
      follow_up(c2, b);

      // Check, then update of the other way
      adjacent_pair(key_type, 0, s, a, b);
      refresh_window(base);
      slot = base + 10;
      c2  = setup_for(s, 1, 1, key_type, 24'd20000, 24'd30000, rep + 1);
      id0 = plan_desc(slot - 3, probe(a, 200));
      id1 = plan_update(slot - 2, c2);
      wait_quiet();
      expect_issue(id0, slot, "check before update of the other way");
      expect_issue(id1, slot + 2, "update of the other way after check");
      follow_up(a, c2);

      // Update, then check of the new entry
      adjacent_pair(key_type, 0, s, a, b);
      refresh_window(base);
      slot = base + 12;
      c2  = setup_for(s, 0, 1, key_type, 24'd20000, 24'd30000, rep + 2);
      id0 = plan_update(slot - 3, c2);
      id1 = plan_desc(slot - 2, probe(c2, 200));
      wait_quiet();
      expect_issue(id0, slot, "update before check of the new entry");
      expect_issue(id1, slot + 2, "check of the new entry after update");
      follow_up(c2, b);

      // Update, then check of the other way
      adjacent_pair(key_type, 0, s, a, b);
      refresh_window(base);
      slot = base + 8;
      c2  = setup_for(s, 1, 1, key_type, 24'd20000, 24'd30000, rep + 3);
      id0 = plan_update(slot - 3, c2);
      id1 = plan_desc(slot - 1, probe(a, 200));
      wait_quiet();
      expect_issue(id0, slot, "update before check of the other way");
      expect_issue(id1, slot + 2, "check of the other way after update");
      follow_up(a, c2);

      // Two checks of one subscriber
      adjacent_pair(key_type, 0, s, a, b);
      refresh_window(base);
      slot = base + 14;
      id0 = plan_desc(slot - 3, probe(a, 200));
      id1 = plan_desc(slot - 2, probe(a, 200));
      wait_quiet();
      expect_issue(id0, slot, "first of two checks");
      expect_issue(id1, slot + 2, "second of two checks");
      follow_up(a, b);

      // Three checks on alternating ways
      adjacent_pair(key_type, 0, s, a, b);
      refresh_window(base);
      slot = base + 8;
      id0 = plan_desc(slot - 3, probe(a, 200));
      id1 = plan_desc(slot - 2, probe(b, 200));
      id2 = plan_desc(slot - 1, probe(a, 200));
      wait_quiet();
      expect_issue(id0, slot, "first of three checks");
      expect_issue(id1, slot + 2, "second of three checks");
      expect_issue(id2, slot + 4, "third of three checks");
      follow_up(a, b);

      // Two updates of one set as close as the port allows, with a check between
      adjacent_pair(key_type, 0, s, a, b);
      refresh_window(base);
      slot = base + 8;
      c2  = setup_for(s, 0, 1, key_type, 24'd20000, 24'd30000, rep);
      c3  = setup_for(s, rep % 2, 0, key_type, 24'd7000, 24'd9000, rep + 1);
      id0 = plan_update(slot - 3, c2);
      id1 = plan_update(slot - 2, c3);
      id2 = plan_desc(slot - 1, probe(b, 200));
      wait_quiet();
      expect_issue(id0, slot, "first of two updates");
      expect_issue(id2, slot + 2, "check between two updates");
      expect_issue(id1, slot + 4, "second of two updates");
      follow_up(host[s][0].u, host[s][1].u);

      // Check, then teardown of its own way and of the other way
      adjacent_pair(key_type, 0, s, a, b);
      refresh_window(base);
      slot = base + 8;
      id0 = plan_desc(slot - 3, probe(b, 200));
      id1 = plan_update(slot - 2, teardown_of(rep % 2 == 0 ? b : a));
      wait_quiet();
      expect_issue(id0, slot, "check before teardown");
      expect_issue(id1, slot + 2, "teardown after check");
      follow_up(a, b);

      // Setup of a new subscriber with another profile, then its check,
      // with a tick edge between: refill and cap must use the new profile
      for (int variant = 0; variant < 2; variant++) begin
        s = rnd_range(0, SETS - 1);
        a = setup_for(s, 0, 2, key_type, 24'd4000, 24'd8000, 2);
        queue_update(a);
        refresh_window(base);
        slot = base + 30;
        if (variant == 0) begin
          c2 = setup_for(s, 0, 3, key_type, 24'd50000, 24'd50000, 2);
          id1 = plan_desc(slot - 2, probe(c2, 400));
        end else begin
          c2 = setup_for(s, 0, 3, key_type, 24'd0, 24'd0, 2);
          id1 = plan_desc(slot - 2, probe(c2, 100));
        end
        id0 = plan_update(slot - 3, c2);
        wait_quiet();
        expect_issue(id0, slot, "setup before a tick edge");
        expect_issue(id1, slot + 2, "check after a tick edge");
      end

      // Two checks of one subscriber across a tick edge. The second takes
      // one tick of peak rate (1,100, bit 10 set) through the bypass, and
      // its cost lies 12 tokens under the refilled peak bucket.
      s = rnd_range(0, SETS - 1);
      a = policed_setup(s, rep % 2, 4, key_type, 24'd0, 24'd20000, rep);
      queue_update(a);
      refresh_window(base);
      slot = base + 30;
      id0 = plan_desc(slot - 3, probe(a, 100));
      id1 = plan_desc(slot - 2, probe(a, 1218));
      wait_quiet();
      expect_issue(id0, slot, "first of two checks across a tick edge");
      expect_issue(id1, slot + 2, "second of two checks across a tick edge");
      if (tbl[s][rep % 2].tp != 24'd12) begin
        fail($sformatf("bench: peak bucket %0d after two checks across a tick edge, planned 12",
                       tbl[s][rep % 2].tp));
      end

      // Check, refresh and check of one set, with the slots free
      refresh_window(base);
      s = refresh_set_at(base + 32);
      a = setup_for(s, 0, 2, key_type, 24'd30000, 24'd30000, 2);
      id0 = plan_update(base + 4, a);
      id1 = plan_desc(base + 29, probe(a, 1000));
      id2 = plan_desc(base + 32, probe(a, 1000));
      wait_quiet();
      expect_issue(id0, base + 8, "setup before check, refresh, check");
      expect_issue(id1, base + 32, "check before refresh");
      expect_refresh(base + 34, s);
      expect_issue(id2, base + 36, "check after refresh");

      // Check, refresh in the reserved slot, check: fifteen checks in a row
      refresh_window(base);
      s = refresh_set_at(base);
      a = setup_for(s, 0, 2, key_type, 24'd30000, 24'd30000, 2);
      queue_update(a);
      run_cycles(12);
      for (int i = 0; i < 16; i++) begin
        if (i == 14 || i == 15) begin
          ids[i] = plan_desc(i < 3 ? base - 1 + i : base + 2 + 2 * (i - 3), probe(a, 1000));
        end else begin
          void'(pick_subscriber(u_filler));
          ids[i] = plan_desc(i < 3 ? base - 1 + i : base + 2 + 2 * (i - 3), probe(u_filler, 64));
        end
      end
      wait_quiet();
      expect_issue(ids[0], base + 2, "first of fifteen checks");
      expect_issue(ids[14], base + 30, "fifteenth check");
      expect_refresh(base + 32, s);
      expect_issue(ids[15], base + 34, "check after the reserved refresh");
    end
  endtask

  // ==========================================================================
  // Run 3: window hits, in-place updates and evictions
  // ==========================================================================
  task automatic test_window();
    upd_t subs [$];
    upd_t u;
    int   sizes [12] = '{6, 7, 8, 9, 10, 11, 12, 13, 16, 20, 24, 40};
    int   recent [$];
    bring_up();
    load_profiles(0, 8, 0);
    for (int i = 0; i < 96; i++) begin
      u = random_setup(8);
      queue_update(u);
      subs.push_back(u);
    end
    wait_quiet();

    // Repeated checks of a few subscribers
    turnaround = 0;
    for (int i = 0; i < 300; i++) begin
      desc_q.push_back('{d: desc_for(subs[rnd_range(0, 2)], 0), id: next_id++});
    end
    wait_quiet();

    // Sweeps over more sets than any window depth, revisited
    foreach (sizes[n]) begin
      turnaround = rnd_range(0, 3);
      for (int round = 0; round < 4; round++) begin
        for (int i = 0; i < sizes[n]; i++) begin
          desc_q.push_back('{d: desc_for(subs[(n * 7 + i) % subs.size()], 0), id: next_id++});
        end
      end
      while (desc_q.size() > 0) @(negedge clk);
    end
    wait_quiet();

    // Updates of sets that are in the window and of evicted sets
    auto_fault_pct = 10;
    for (int round = 0; round < 60; round++) begin
      recent.delete();
      for (int i = 0; i < 5; i++) begin
        u = subs[rnd_range(0, subs.size() - 1)];
        if (host[u_set(u)][u_way(u)].valid) begin
          desc_q.push_back('{d: desc_for(u, 0), id: next_id++});
          recent.push_back(int'(u_set(u)));
        end
      end
      if (recent.size() > 0) begin
        case (rnd_range(0, 3))
          0: begin
            u = setup_for(recent[rnd_range(0, recent.size() - 1)], rnd_range(0, 1), rnd_range(0, 7),
                          rnd() % 2, 24'(rnd_range(0, 40000)), 24'(rnd_range(0, 80000)), 1);
            queue_update(u);
            subs.push_back(u);
          end
          1: begin
            u = host[recent[0]][rnd_range(0, 1)].u;
            if (host[recent[0]][u_way(u)].valid) queue_update(teardown_of(u));
          end
          2: begin
            u = setup_for(rnd_range(0, SETS - 1), rnd_range(0, 1), rnd_range(0, 7), rnd() % 2,
                          24'(rnd_range(0, 40000)), 24'(rnd_range(0, 80000)), 2);
            queue_update(u);
            subs.push_back(u);
          end
          default: ;
        endcase
        desc_q.push_back('{d: desc_for(subs[rnd_range(0, subs.size() - 1)], 0), id: next_id++});
      end
      while (desc_q.size() > 0) @(negedge clk);
    end

    // Both ways of a few sets, mixed with others
    auto_desc   = 1'b1;
    auto_update = 1'b1;
    auto_update_pct = 5;
    run_cycles(3000);
    wait_quiet();
    read_counters();
  endtask

  // ==========================================================================
  // Run 4: refresh across time-stamp wraps at the shortest tick
  // ==========================================================================
  task automatic drain(upd_t u, int count);
    for (int i = 0; i < count; i++) begin
      desc_q.push_back('{d: probe(u, 1500), id: next_id++});
    end
  endtask

  task automatic burst_probe(upd_t u);
    for (int i = 0; i < 8; i++) begin
      desc_q.push_back('{d: probe(u, 700), id: next_id++});
    end
  endtask

  task automatic idle_until(longint target);
    upd_t u;
    while (edge_no < target) begin
      run_cycles(rnd_range(200, 600));
      if (pick_subscriber(u) && int'(u_profile(u)) >= 4) begin
        desc_q.push_back('{d: desc_for(u, 0), id: next_id++});
      end
    end
  endtask

  // Time that an operation issued at a later slot edge r uses, T(r + 1)
  function automatic logic [STAMP_W-1:0] time_at_issue(longint r);
    return time_base + STAMP_W'((longint'(tick_count) + r + 1 - edge_no) / tick_length());
  endfunction

  // A set that the walk has just refreshed keeps the tokens of the old rate
  // and its new stamp, so a rate change right after the refresh shows the
  // refresh at the port. The set is even with bit 4 clear and at least 12
  // sets ahead of the walk, with a free way.
  task automatic refresh_order();
    logic [SET_W-1:0]   s;
    int                 w;
    int                 waited;
    upd_t               u;
    longint             r;
    int                 id;
    logic [STAMP_W-1:0] now;
    way_t               entry;
    int                 length;
    wait_quiet();
    load_profile(6, '{cir: 16'd0, pir: 16'd0, cbs: 24'd1000000, pbs: 24'd1000000});
    wait_quiet();
    s = SET_W'((refresh_set + 12) % SETS);
    while (s[0] || s[4] || (host[s][0].valid && host[s][1].valid)) s = s + 1'b1;
    w = host[s][0].valid ? 1 : 0;
    u = policed_setup(int'(s), w, 6, rnd() % 2, 24'd0, 24'd1000000, 2);
    queue_update(u);
    wait_quiet();

    waited = 0;
    while (refresh_set != (int'(s) + 1) % SETS && waited < 4000) begin
      @(negedge clk);
      waited++;
    end
    if (waited >= 4000) fail($sformatf("bench: set %0d not refreshed within 4000 cycles", s));
    run_cycles(4);
    ring_write(A_PROFILE + 9'(4 * 6), 32'd1000);

    // Cost 1 to 16 tokens above the committed bucket at the planned slot
    r      = next_slot(edge_no + 8);
    now    = time_at_issue(r);
    entry  = tbl[s][w];
    refill(entry, now, prof[6]);
    length = int'(entry.tc) / 16 + 1;
    id = plan_desc(r - 3, probe(u, length));
    wait_quiet();
    expect_issue(id, r, "check after a rate change behind the refresh");
    if (tbl[s][w].stamp != now || tbl[s][w].tc != entry.tc) begin
      fail("bench: check after the rate change did not use the planned time");
    end
    queue_update(teardown_of(u));
    wait_quiet();
  endtask

  // A peak refill product of 2^24 or more must fill the bucket to its burst.
  // Two subscribers with empty peak buckets are set up just behind the walk
  // and checked about 260 ticks later, before the walk returns. There the
  // product's low 24 bits alone stay below the cost of a 65,535-byte check,
  // so only the cap keeps the first check from red. The second subscriber
  // starts near its burst, and its second and third checks follow in
  // adjacent slots, where the refill is at most one tick of rate.
  task automatic peak_products(int way);
    localparam int      LENGTH = 65535;
    logic [SET_W-1:0]   s;
    int                 w [2];
    upd_t               u [2];
    longint             r [2];
    int                 id [2][3];
    logic [1:0]         colour [2][3];
    logic [STAMP_W-1:0] now;
    way_t               entry;
    logic [STAMP_W-1:0] age;
    int                 elapsed;
    int                 waited;
    wait_quiet();
    load_profile(7, '{cir: 16'd0, pir: 16'hFFFF, cbs: 24'd100000, pbs: 24'd2500000});
    wait_quiet();

    // Two sets just behind the walk, each with the way free
    s = SET_W'((refresh_set + 12) % SETS);
    while (s == SET_W'(SETS - 1) || host[s][way].valid || host[s + 1'b1][way].valid) begin
      s = s + 1'b1;
    end
    waited = 0;
    while (refresh_set != (int'(s) + 2) % SETS && waited < 4000) begin
      @(negedge clk);
      waited++;
    end
    if (waited >= 4000) fail($sformatf("bench: sets %0d and %0d not refreshed within 4000 cycles", s, s + 1'b1));
    for (int i = 0; i < 2; i++) begin
      w[i] = way;
      u[i] = policed_setup(int'(s) + i, w[i], 7, rnd() % 2, 24'd0, (i == 0) ? 24'd0 : 24'd2400000, 2);
      queue_update(u[i]);
    end
    wait_quiet();

    // Three checks in adjacent slots per subscriber, about 260 ticks on
    for (int i = 0; i < 2; i++) begin
      r[i]  = next_slot(edge_no + 8 + 16 * i);
      entry = tbl[int'(s) + i][w[i]];
      age   = time_at_issue(r[i]) - entry.stamp;
      while (age < 260) begin
        r[i] += 2;
        age   = time_at_issue(r[i]) - entry.stamp;
      end
      if (i == 1 && r[1] < r[0] + 16) r[1] = r[0] + 16;
      age     = time_at_issue(r[i]) - entry.stamp;
      elapsed = int'(age);
      if (elapsed < 257 || elapsed > 272) begin
        fail($sformatf("bench: peak check planned %0d ticks after its setup, outside 257 to 272", elapsed));
      end
      for (int j = 0; j < 3; j++) begin
        now          = time_at_issue(r[i] + 2 * j);
        colour[i][j] = police(entry, now, prof[7], 16'(LENGTH));
        id[i][j]     = plan_desc(r[i] + 2 * j - 3, probe(u[i], LENGTH));
      end
    end
    if (colour[0][0] == COL_RED || colour[1][1] == COL_RED || colour[1][2] != COL_RED) begin
      fail("bench: peak checks do not turn on the cap");
    end
    sort_desc_sched();
    wait_quiet();
    for (int i = 0; i < 2; i++) begin
      for (int j = 0; j < 3; j++) begin
        expect_issue(id[i][j], r[i] + 2 * j, "peak check in adjacent slots");
      end
      queue_update(teardown_of(u[i]));
    end
    wait_quiet();
  endtask

  task automatic test_refresh();
    localparam longint WRAP = 4096 * 32;
    upd_t   slow [4];
    upd_t   fast;
    longint start;
    bring_up();
    load_profile(0, '{cir: 16'd16, pir: 16'd32, cbs: 24'd40000, pbs: 24'd80000});
    load_profile(1, '{cir: 16'd4,  pir: 16'd8,  cbs: 24'd30000, pbs: 24'd60000});
    // Rates so high that rate x elapsed passes 2^24 between refreshes
    load_profile(2, '{cir: 16'hFFFF, pir: 16'hFFFF, cbs: 24'd16000000, pbs: 24'hFFFFFF});
    load_profiles(4, 2, 0);
    for (int i = 0; i < 4; i++) begin
      slow[i] = setup_for(-1, -1, i % 2, i / 2, 24'd40000, 24'd80000, 2);
      queue_update(slow[i]);
    end
    fast = setup_for(-1, -1, 2, 1'b0, 24'd0, 24'd0, 2);
    queue_update(fast);
    for (int i = 0; i < 16; i++) queue_update(setup_for(-1, -1, 4 + i % 2, i % 2, 24'd20000, 24'd40000, i));
    wait_quiet();

    // Drain the slow subscribers to red
    turnaround = 0;
    for (int i = 0; i < 4; i++) drain(slow[i], 12);
    wait_quiet();
    start = edge_no;

    // Half a wrap, one wrap and two wraps of idle time
    idle_until(start + WRAP / 2 + 37 * 32);
    burst_probe(slow[3]);
    idle_until(start + WRAP + 500 * 32);
    burst_probe(slow[0]);
    burst_probe(slow[1]);
    for (int i = 0; i < 4; i++) desc_q.push_back('{d: probe(fast, 60000), id: next_id++});
    wait_quiet();
    drain(slow[0], 12);
    idle_until(start + 2 * WRAP + 300 * 32);
    burst_probe(slow[2]);
    burst_probe(slow[3]);
    burst_probe(slow[0]);
    burst_probe(slow[1]);
    wait_quiet();
    if (colour_seen[COL_GREEN] == 0 || colour_seen[COL_YELLOW] == 0 || colour_seen[COL_RED] == 0) begin
      fail("coverage: refresh run did not see every colour");
    end
    refresh_order();
    peak_products(1);
    peak_products(0);
    read_counters();
  endtask

  // ==========================================================================
  // Run 5: ring node and registers
  // ==========================================================================
  task automatic test_ring();
    logic [31:0] value;
    logic [1:0]  status;
    int          ids [$];
    logic [8:0]  unmapped [8] = '{9'h003, 9'h00F, 9'h017, 9'h0FF, 9'h140, 9'h1FF, 9'h0A0, 9'h01F};
    bring_up();
    load_profiles(0, 4, 1);
    profiles_in_use = 4;
    install(32, 4);
    auto_desc      = 1'b1;
    auto_fault_pct = 20;
    turnaround     = 2;

    ring_read(A_ID, value);
    ring_read(A_STATUS, value);
    ring_read(A_TICK, value);
    ring_write(A_TICK, 32'hFFFF_FFFF);
    ring_read(A_TICK, value);
    ring_write(A_TICK, 32'h0000_0003);
    ring_read(A_TICK, value);

    // A read request's data field is free, and the master fills it with
    // random values. TICK must keep its value through such reads.
    for (int i = 0; i < 4; i++) begin
      ring_read(A_TICK, value);
    end

    // Profiles that no subscriber uses: every word, masks included
    for (int p = 8; p < PROFILES; p++) begin
      for (int w = 0; w < 4; w++) begin
        ring_write(A_PROFILE + 9'(4 * p + w), rnd());
      end
    end
    for (int p = 8; p < PROFILES; p++) begin
      for (int w = 0; w < 4; w++) begin
        ring_read(A_PROFILE + 9'(4 * p + w), value);
      end
    end

    // Back-to-back frames to this node: busy answers and retries
    ring_spacing = 0;
    for (int round = 0; round < 12; round++) begin
      ids.delete();
      for (int i = 0; i < rnd_range(2, 5); i++) begin
        case (rnd_range(0, 3))
          0: ids.push_back(ring_post(1'b1, A_PROFILE + 9'(rnd_range(32, 63)), rnd()));
          1: ids.push_back(ring_post(1'b0, A_PROFILE + 9'(rnd_range(0, 63)), rnd()));
          2: ids.push_back(ring_post(1'b0, A_COUNT + 9'(rnd_range(0, COUNTERS - 1)), rnd()));
          default: ids.push_back(ring_post(1'b0, A_ID, rnd()));
        endcase
      end
      foreach (ids[i]) ring_wait(ids[i]);
    end
    if (ring_busy_seen == 0) fail("coverage: no busy answer");

    // Frames for other nodes and responses pass; answers wait for empty slots
    ring_noise_pct = 45;
    ring_block_pct = 85;
    for (int round = 0; round < 30; round++) begin
      ids.delete();
      for (int i = 0; i < rnd_range(1, 3); i++) begin
        ids.push_back(ring_post(rnd() % 2 == 0, A_PROFILE + 9'(rnd_range(32, 63)), rnd()));
        ids.push_back(ring_post(1'b0, A_COUNT + 9'(rnd_range(0, COUNTERS - 1)), rnd()));
      end
      foreach (ids[i]) ring_wait(ids[i]);
    end
    ring_noise_pct = 0;
    ring_block_pct = 0;
    ring_spacing   = 1;
    if (ring_frames_passed == 0) fail("coverage: no frame passed through");

    // Unmapped addresses and read-only registers
    foreach (unmapped[i]) begin
      ring_access(1'b0, unmapped[i], rnd(), status, value);
      if (status != ST_ERROR) fail($sformatf("read of unmapped %03h answered %0d", unmapped[i], status));
      ring_access(1'b1, unmapped[i], rnd(), status, value);
      if (status != ST_ERROR) fail($sformatf("write to unmapped %03h answered %0d", unmapped[i], status));
    end
    ring_write(A_ID, rnd());
    ring_write(A_STATUS, rnd());
    for (int i = 0; i < COUNTERS; i++) ring_write(A_COUNT + 9'(i), rnd());
    ring_read(A_ID, value);
    ring_read(A_STATUS, value);
    read_counters();

    // Update counter past 1,024
    auto_desc = 1'b0;
    for (int i = 0; i < 1100; i++) begin
      queue_update(i % 8 == 0 ? random_update() : noop_update());
    end
    wait_quiet();
    auto_desc = 1'b1;
    run_cycles(400);

    // Profiles 4 and 5 share their low address bits with the counters,
    // which are not 0 here
    for (int i = 16; i < 24; i++) begin
      ring_write(A_PROFILE + 9'(i), rnd() | 32'h0080_8080);
    end
    for (int i = 16; i < 24; i++) begin
      ring_read(A_PROFILE + 9'(i), value);
    end
    read_counters();

    // Counters at rest
    wait_quiet();
    read_counters();
    if (counters[C_UPDATE] <= 32'd1024) fail("coverage: update counter did not pass 1,024");
  endtask

  // ==========================================================================
  // Resets
  // ==========================================================================
  task automatic pulse_core_reset(real length_ns);
    rst_n = 1'b0;
    #(length_ns);
    rst_n = 1'b1;
  endtask

  task automatic pulse_ring_reset(real length_ns);
    ring_rst_n = 1'b0;
    #(length_ns);
    ring_rst_n = 1'b1;
  endtask

  // Moves to a random instant inside cycle k
  task automatic inside_cycle(longint k);
    while (edge_no < k) @(negedge clk);
    if (rnd() % 2 == 0) begin
      #(period_ns * 0.5 * (0.1 + 0.8 * real'(rnd_range(0, 100)) / 100.0));
    end else begin
      @(posedge clk);
      #(period_ns * 0.5 * (0.1 + 0.8 * real'(rnd_range(0, 100)) / 100.0));
    end
  endtask

  // After a core reset the table is empty: the host starts again from the
  // updates that it still offers
  function automatic void host_after_core_reset();
    host_clear();
    upd_sched.delete();
    foreach (upd_q[i]) host_apply(upd_q[i].u);
  endfunction

  // Offers a descriptor and an update from before c, then checks that both
  // are taken at the first edge that can take them
  task automatic first_after_core_reset();
    wait_core_run();
    run_cycles(16);
    if (first_sample_after_c != c_edge + 1) begin
      fail($sformatf("first descriptor after the core reset sampled at c+%0d, expected c+1",
                     first_sample_after_c - c_edge));
    end
    if (first_accept_after_c != c_edge + 1) begin
      fail($sformatf("first update after the core reset accepted at c+%0d, expected c+1",
                     first_accept_after_c - c_edge));
    end
  endtask

  function automatic upd_t noop_update();
    return make_update(2'd0, 1'b0, 1'b0, 24'(rnd()), '0, '0, '0, '0, 1'b0, 1'b0, '0, '0, '0, '0);
  endfunction

  // Stops the traffic that uses profiles, then prepares the first transfers
  // that must be taken right after c
  task automatic prepare_first_transfers(bit keep_updates);
    auto_desc   = 1'b0;
    auto_update = 1'b0;
    turnaround  = 0;
    desc_q.delete();
    repeat (3) desc_q.push_back('{d: stranger_desc(), id: next_id++});
    if (!keep_updates) upd_q.delete();
    if (upd_q.size() == 0) upd_q.push_back('{u: noop_update(), id: next_id++});
  endtask

  task automatic restart_traffic(int profiles);
    wait_quiet();
    load_profiles(0, profiles, 0);
    install(48, profiles);
    auto_desc      = 1'b1;
    auto_update    = 1'b1;
    auto_update_pct = 20;
    auto_fault_pct = 10;
  endtask

  task automatic random_ring_reads(int count);
    for (int i = 0; i < count; i++) begin
      case (rnd_range(0, 3))
        0:       void'(ring_post(1'b0, A_COUNT + 9'(rnd_range(0, COUNTERS - 1)), rnd()));
        1:       void'(ring_post(1'b0, A_STATUS, rnd()));
        2:       void'(ring_post(1'b0, A_PROFILE + 9'(rnd_range(0, 63)), rnd()));
        default: void'(ring_post(1'b0, A_ID, rnd()));
      endcase
    end
  endtask

  task automatic wait_ring_idle();
    while (rq_pending.size() > 0 || acc_valid || ring_first_id != 0) @(negedge ring_clk);
  endtask

  // ==========================================================================
  // Run 6: core reset alone
  // ==========================================================================
  task automatic test_core_reset();
    longint x;
    int     errors_before;
    upd_t   u1;
    upd_t   u2;
    bring_up();
    restart_traffic(8);

    // Mid-traffic resets at the minimum length from a random state
    for (int round = 0; round < 5; round++) begin
      turnaround = rnd_range(0, 5);
      random_ring_reads(rnd_range(1, 4));
      run_cycles(rnd_range(200, 700));
      errors_before = ring_error_seen;
      wait_ring_idle();
      void'(ring_post(1'b0, A_COUNT, rnd()));
      inside_cycle(edge_no + rnd_range(1, 20));
      fork
        pulse_core_reset(core_reset_ns);
        begin
          #(3.0);
          random_ring_reads(3);
        end
      join
      prepare_first_transfers(1'b0);
      host_after_core_reset();
      first_after_core_reset();
      wait_ring_idle();
      if (ring_error_seen == errors_before) fail("no ring access answered with error during the core reset");
      restart_traffic(8);
    end

    // rst_n falling in each cycle of an update transfer
    for (int k = 0; k < 12; k++) begin
      auto_update = 1'b0;
      while (upd_q.size() > 0 || upd_sched.size() > 0 || held_valid) @(negedge clk);
      x  = edge_no + 4;
      u1 = setup_for(-1, -1, 15, rnd() % 2, 24'd1000, 24'd2000, 1);
      u2 = setup_for(-1, -1, 15, rnd() % 2, 24'd1000, 24'd2000, 2);
      void'(plan_update(x, u1));
      void'(plan_update(x, u2));
      inside_cycle(x + k);
      pulse_core_reset(core_reset_ns);
      prepare_first_transfers(1'b1);
      host_after_core_reset();
      first_after_core_reset();
      restart_traffic(4);
    end
    wait_quiet();
    read_counters();
  endtask

  // ==========================================================================
  // Run 7: ring reset alone
  // ==========================================================================
  task automatic test_ring_reset();
    int          id;
    int          duration;
    logic [31:0] value;
    bring_up();
    restart_traffic(8);
    ring_read(A_ID, value);
    ring_read(A_PROFILE + 9'd60, value);
    duration = acc_durations[$];
    for (int k = 0; k <= duration + 1; k++) begin
      turnaround = rnd_range(0, 5);
      wait_ring_idle();
      uncertain_value = rnd();
      id = ring_post(1'b1, A_PROFILE + 9'd60, uncertain_value);
      while (!rq_taken[id] && !ring_finished(id)) @(negedge ring_clk);
      repeat (k) @(negedge ring_clk);
      #(1.0 + 8.0 * real'(rnd_range(0, 100)) / 100.0);
      ring_first_id = ring_post_first(1'b0, A_ID);
      pulse_ring_reset(ring_reset_ns);
      ring_wait(ring_first_id_last);
      if (!rq_done[ring_first_id_last] || rq_status[ring_first_id_last] != ST_OK) begin
        fail("frame in the first cycle after the ring reset not answered done");
      end
      uncertain_profile_word = 60;
      ring_read(A_PROFILE + 9'd60, value);
      run_cycles(rnd_range(20, 200));
    end
    wait_quiet();
    read_counters();
  endtask

  int ring_first_id_last;

  function automatic int ring_post_first(bit write, logic [8:0] address);
    int id;
    id = ring_next_id++;
    rq[id]       = '{write: write, address: address, data: rnd()};
    rq_done[id]  = 1'b0;
    rq_lost[id]  = 1'b0;
    rq_taken[id] = 1'b0;
    ring_first_id_last = id;
    return id;
  endfunction

  // ==========================================================================
  // Run 8: both resets, together and overlapping
  // ==========================================================================
  task automatic test_both_resets();
    int id;
    bring_up();
    restart_traffic(8);
    for (int variant = 0; variant < 6; variant++) begin
      turnaround = rnd_range(0, 5);
      run_cycles(rnd_range(200, 600));
      wait_ring_idle();
      id = ring_post(1'b0, A_COUNT + 9'(rnd_range(0, COUNTERS - 1)), rnd());
      while (!rq_taken[id] && !ring_finished(id)) @(negedge ring_clk);
      inside_cycle(edge_no + rnd_range(0, 3));
      ring_first_id = ring_post_first(1'b0, A_ID);
      case (variant % 6)
        0: fork
             pulse_core_reset(core_reset_ns);
             pulse_ring_reset(ring_reset_ns);
           join
        1: fork
             pulse_core_reset(core_reset_ns);
             begin #(13.0); pulse_ring_reset(ring_reset_ns); end
           join
        2: fork
             pulse_ring_reset(ring_reset_ns);
             begin #(17.0); pulse_core_reset(core_reset_ns); end
           join
        3: fork
             pulse_core_reset(core_reset_ns + 25.0);
             begin #(6.0); pulse_ring_reset(ring_reset_ns); end
           join
        4: fork
             pulse_ring_reset(ring_reset_ns + 25.0);
             begin #(7.0); pulse_core_reset(core_reset_ns); end
           join
        default: fork
             pulse_core_reset(core_reset_ns);
             begin #(core_reset_ns - 3.0); pulse_ring_reset(ring_reset_ns); end
           join
      endcase
      prepare_first_transfers(1'b0);
      host_after_core_reset();
      ring_wait(ring_first_id_last);
      if (!rq_done[ring_first_id_last]) fail("frame in the first cycle after the ring reset not answered");
      first_after_core_reset();
      restart_traffic(8);
    end
    wait_quiet();
    read_counters();
  endtask

  // ==========================================================================
  // Run 9: credit bursts with updates waiting
  // ==========================================================================
  task automatic test_bursts();
    int     slots_in_bursts;
    int     slot_in_burst;
    int     broken;
    longint first;
    longint last;
    int     count;
    longint w0;
    real    mpps;
    bring_up();
    load_profiles(0, 8, 0);
    install(48, 8);
    auto_desc       = 1'b1;
    auto_fault_pct  = 5;
    auto_update     = 1'b1;
    auto_update_pct = 100;

    for (int t = 0; t <= 5; t++) begin
      for (int phase = 0; phase < 2; phase++) begin
        turnaround          = t;
        segment_latency_max = 0;
        slots_in_bursts              = 0;
        for (int b = 0; b < 16; b++) begin
          run_cycles(rnd_range(6, 48));
          hoard_phase = phase;
          hoard       = 1'b1;
          while (hoard || burst_left > 0) @(negedge clk);
          run_cycles(24);
          if (burst_ids.size() != CREDITS) begin
            fail($sformatf("bench: burst of %0d descriptors", burst_ids.size()));
          end else if ((sample_of[burst_ids[0]] - c_edge) % 2 != phase
                       || sample_of[burst_ids[2]] != sample_of[burst_ids[0]] + 2) begin
            fail("bench: burst not on consecutive edges of the planned phase");
          end else begin
            first = issue_of[burst_ids[0]];
            last  = issue_of[burst_ids[2]];
            slot_in_burst = 0;
            foreach (issues[i]) begin
              if (issues[i].kind != OP_CHECK && issues[i].issue > first && issues[i].issue < last) slot_in_burst = 1;
            end
            slots_in_bursts += slot_in_burst;
          end
        end
        $display("bursts: turnaround %0d, first sample %s slot edge, after a pause: longest latency %0d, %0d of 16 bursts with a non-check slot inside",
                 t, phase == 0 ? "on a" : "after a", segment_latency_max, slots_in_bursts);
        issues.delete();

        // One credit held back from a stream that keeps the queue busy, so
        // that the burst can meet the reserved slot
        if (t <= 1 && phase != t) begin
          segment_latency_max = 0;
          slots_in_bursts     = 0;
          broken              = 0;
          reserve_one         = 1'b1;
          for (int b = 0; b < 32; b++) begin
            run_cycles(rnd_range(6, 48));
            hoard_phase     = phase;
            reserve_release = 1'b1;
            while (reserve_release || burst_left > 0) @(negedge clk);
            run_cycles(24);
            if (burst_ids.size() == CREDITS && sample_of[burst_ids[2]] == sample_of[burst_ids[0]] + 2
                && (sample_of[burst_ids[0]] - c_edge) % 2 == phase) begin
              first = issue_of[burst_ids[0]];
              last  = issue_of[burst_ids[2]];
              foreach (issues[i]) begin
                if (issues[i].kind != OP_CHECK && issues[i].issue > first && issues[i].issue < last) slots_in_bursts++;
              end
            end else begin
              broken++;
            end
          end
          reserve_one = 1'b0;
          $display("bursts: turnaround %0d, first sample %s slot edge, within a stream: longest latency %0d, %0d of 32 bursts with a non-check slot inside, %0d split by a slot without a credit",
                   t, phase == 0 ? "on a" : "after a", segment_latency_max, slots_in_bursts, broken);
          if (slots_in_bursts == 0) fail("coverage: no burst met the reserved slot");
          issues.delete();
        end
      end
    end

    // Line rate with turnaround 5 and updates waiting
    turnaround = 5;
    run_cycles(200);
    w0 = edge_no;
    count = 0;
    while (edge_no < w0 + 1024) begin
      @(negedge clk);
      if (vrd_valid === 1'b1) count++;
    end
    mpps = real'(count) * 900.0 / 1024.0;
    $display("line rate: turnaround 5 carries %0.1f Mpps at 900 MHz (%0d checks in 1024 cycles)", mpps, count);
    if (mpps < 297.6) fail($sformatf("turnaround 5 carries %0.1f Mpps, below 297.6", mpps));
    wait_quiet();
    if (latency_max != LATENCY_MAX) begin
      fail($sformatf("coverage: longest latency %0d, the 12-cycle worst case was not reached", latency_max));
    end
  endtask

  // ==========================================================================
  // Run 10: saturated workload
  // ==========================================================================
  // Verdict spacing at the port while checks and updates both wait. A
  // non-check slot shows as verdicts 4 cycles apart, so every run of
  // verdicts 2 cycles apart between two such gaps must be 15 long.
  bit     spacing_watch = 1'b0;
  bit     spacing_first_whole;
  longint spacing_last;
  int     spacing_length;
  int     spacing_runs;
  int     spacing_limit;

  task automatic spacing_start(bit first_whole, int limit);
    spacing_first_whole = first_whole;
    spacing_last        = -1;
    spacing_length      = 0;
    spacing_runs        = 0;
    spacing_limit       = limit;
    spacing_watch       = 1'b1;
  endtask

  always @(negedge clk) begin
    if (spacing_watch && core_state == C_RUN && vrd_valid === 1'b1) begin
      if (spacing_last < 0 || edge_no - spacing_last == 2) begin
        spacing_length++;
      end else if (edge_no - spacing_last == 4) begin
        if (spacing_runs > 0 || spacing_first_whole) begin
          if (spacing_length != RESERVED_EVERY - 1) begin
            fail($sformatf("cycle %0d (c+%0d): %0d checks between non-check slots, expected %0d",
                           edge_no, edge_no - c_edge, spacing_length, RESERVED_EVERY - 1));
          end
        end
        spacing_runs++;
        spacing_length = 1;
        if (spacing_limit > 0 && spacing_runs >= spacing_limit) spacing_watch = 1'b0;
      end else begin
        fail($sformatf("cycle %0d (c+%0d): verdicts %0d cycles apart while checks and updates wait",
                       edge_no, edge_no - c_edge, edge_no - spacing_last));
      end
      spacing_last = edge_no;
    end
  end

  task automatic test_workload();
    localparam int WINDOW = 64 * 32;
    longint w0;
    int     checks;
    int     updates;
    int     refreshes;
    int     waited;
    real    mpps;

    // Checks saturate from the first slot after reset while updates wait,
    // so the first run of checks is already counted from reset
    turnaround = 0;
    auto_desc  = 1'b1;
    repeat (8) queue_update(noop_update());
    spacing_start(1'b1, 6);
    bring_up();
    waited = 0;
    while (spacing_watch && waited < 1000) begin
      @(negedge clk);
      waited++;
    end
    if (spacing_watch) fail($sformatf("only %0d non-check slots in the first 1000 cycles after reset", spacing_runs));
    spacing_watch = 1'b0;
    wait_quiet();

    load_profiles(0, 4, 0);
    profiles_in_use = 4;
    install(64, 4);
    turnaround      = 0;
    auto_desc       = 1'b1;
    auto_fault_pct  = 5;
    auto_update     = 1'b1;
    auto_update_pct = 100;
    run_cycles(600);

    w0 = edge_no;
    checks = 0;
    spacing_start(1'b0, 0);
    while (edge_no < w0 + WINDOW) begin
      @(negedge clk);
      if (vrd_valid === 1'b1) checks++;
    end
    spacing_watch = 1'b0;
    if (spacing_runs < WINDOW / 32 - 1) begin
      fail($sformatf("%0d non-check slots seen at the port in %0d cycles", spacing_runs, WINDOW));
    end
    updates   = 0;
    refreshes = 0;
    foreach (issues[i]) begin
      if (issues[i].issue >= w0 - VERDICT_DELAY && issues[i].issue < w0 - VERDICT_DELAY + WINDOW) begin
        if (issues[i].kind == OP_UPDATE)  updates++;
        if (issues[i].kind == OP_REFRESH) refreshes++;
      end
    end
    mpps = real'(checks) * 1000.0 / (real'(WINDOW) * period_ns);
    $display("FIGURE check_mpps %0.1f", mpps);
    $display("FIGURE update_mops %0.2f", real'(updates) * 1000.0 / (real'(WINDOW) * period_ns));
    $display("workload: %0d checks, %0d updates and %0d refreshes in %0d cycles (%0d slots)",
             checks, updates, refreshes, WINDOW, WINDOW / 2);
    if (checks != WINDOW * 15 / 32) fail($sformatf("%0d checks in %0d cycles, expected %0d", checks, WINDOW, WINDOW * 15 / 32));
    if (updates + refreshes != WINDOW / 32) begin
      fail($sformatf("%0d update and refresh slots in %0d cycles, expected one in 16 slots", updates + refreshes, WINDOW));
    end
    if (updates == 0) fail("no update completed under saturation");
    wait_quiet();
    $display("FIGURE cycles %0d", edge_no);
  endtask

  // ==========================================================================
  // Run 11: replay of the reference model's cases
  // ==========================================================================
  logic [383:0] case_mem [CASE_WORDS];

  typedef struct {
    longint cycle;
    vrd_t   v;
  } timed_verdict_t;

  task automatic replay_case(string path);
    timed_verdict_t expected [$];
    longint         accept_expected [int];
    logic [31:0]    count_expected [COUNTERS];
    logic [7:0]     kind;
    longint         cycle;
    logic [319:0]   payload;
    longint         end_cycle;
    longint         start_cycle;
    int             upd_id;
    int             id;
    logic [31:0]    value;

    for (int i = 0; i < CASE_WORDS; i++) case_mem[i] = '0;
    $readmemh(path, case_mem);
    if (case_mem[0][383:376] == 8'h00) begin
      fail($sformatf("cannot read %s", path));
      return;
    end
    end_cycle = -1;
    upd_id = 0;
    for (int i = 0; i < CASE_WORDS && end_cycle < 0; i++) begin
      kind    = case_mem[i][383:376];
      cycle   = longint'(case_mem[i][375:344]);
      payload = case_mem[i][319:0];
      case (kind)
        8'h01: ring_write(payload[40:32], payload[31:0]);
        8'h02: begin
          start_cycle = c_edge + cycle;
          if (edge_no + 8 >= start_cycle) fail($sformatf("bench: %s starts before its profiles are loaded", path));
        end
        8'h10: begin
          desc_sched.push_back('{cycle: c_edge + cycle, d: payload[DESC_W-1:0], id: next_id++});
        end
        8'h11: begin
          upd_id = next_id++;
          upd_sched.push_back('{cycle: c_edge + cycle, u: payload[UPD_W-1:0], id: upd_id});
        end
        8'h12: accept_expected[upd_id] = c_edge + cycle;
        8'h20: expected.push_back('{cycle: c_edge + cycle, v: payload[VRD_W-1:0]});
        8'h30: count_expected[payload[40:32]] = payload[31:0];
        8'hFF: end_cycle = c_edge + cycle;
        default: begin
          fail($sformatf("%s: record %0d of kind %02h", path, i, kind));
          end_cycle = edge_no;
        end
      endcase
    end

    while (edge_no < end_cycle) begin
      @(negedge clk);
      if (expected.size() > 0 && expected[0].cycle == edge_no) begin
        if (vrd_valid !== 1'b1 || vrd_data !== expected[0].v) begin
          fail($sformatf("%s cycle c+%0d: verdict %0d %s, the model's case expects %s", path, edge_no - c_edge,
                         vrd_valid, verdict_text(vrd_data), verdict_text(expected[0].v)));
        end
        void'(expected.pop_front());
      end else if (vrd_valid === 1'b1 && edge_no >= start_cycle) begin
        fail($sformatf("%s cycle c+%0d: verdict the model's case does not expect", path, edge_no - c_edge));
      end
    end
    if (expected.size() != 0) fail($sformatf("%s: %0d verdicts never came", path, expected.size()));
    foreach (accept_expected[i]) begin
      if (!accept_of.exists(i) || accept_of[i] != accept_expected[i]) begin
        fail($sformatf("%s: update %0d accepted at c+%0d, the case expects c+%0d", path, i,
                       accept_of.exists(i) ? accept_of[i] - c_edge : -1, accept_expected[i] - c_edge));
      end
    end
    wait_quiet();
    for (int i = 0; i < COUNTERS; i++) begin
      ring_read(A_COUNT + 9'(i), value);
      if (value !== count_expected[i]) begin
        fail($sformatf("%s: counter %0d reads %0d, the case expects %0d", path, i, value, count_expected[i]));
      end
    end
  endtask

  task automatic test_replay();
    string files [3] = '{"tests/cases/replay_mix.hex", "tests/cases/replay_adjacent.hex", "tests/cases/replay_burst.hex"};
    bring_up();
    foreach (files[i]) begin
      if (i > 0) begin
        inside_cycle(edge_no + 2);
        pulse_core_reset(core_reset_ns);
        host_clear();
        wait_core_run();
      end
      $display("replay: %s from c = %0d", files[i], c_edge);
      replay_case(files[i]);
    end
  endtask

  // ==========================================================================
  // Run 12: constrained random mix
  // ==========================================================================
  task automatic write_profile_in_use();
    int p;
    int word;
    int id;
    bit clear;
    p = rnd_range(0, 7);
    frozen_profile = p;
    run_cycles(24);
    for (int tries = 0; tries < 40; tries++) begin
      clear = !(held_valid && u_profile(held_upd) == 4'(p));
      foreach (upd_q[i]) begin
        if (u_op(upd_q[i].u) == OP_SETUP && u_profile(upd_q[i].u) == 4'(p)) clear = 1'b0;
      end
      for (int s = 0; s < 6; s++) begin
        for (int w = 0; w < WAYS; w++) begin
          if (tbl[(refresh_set + s) % SETS][w].valid && tbl[(refresh_set + s) % SETS][w].profile == 4'(p)) clear = 1'b0;
        end
      end
      foreach (queue_m[i]) begin
        for (int w = 0; w < WAYS; w++) begin
          if (way_hits(tbl[d_set(queue_m[i].d)][w], queue_m[i].d) && tbl[d_set(queue_m[i].d)][w].profile == 4'(p)) clear = 1'b0;
        end
      end
      if (clear && rq_pending.size() == 0 && !acc_valid) begin
        word = rnd_range(0, 3);
        id = ring_post(1'b1, A_PROFILE + 9'(4 * p + word), word < 2 ? rnd_range(0, 6000) : rnd_range(2000, 90000));
        ring_wait(id);
        break;
      end
      run_cycles(16);
    end
    frozen_profile = -1;
  endtask

  task automatic change_tick();
    int noise;
    int id;
    noise = ring_noise_pct;
    ring_noise_pct = 0;
    wait_ring_idle();
    while (tick_count >= 3) @(negedge clk);
    id = ring_post(1'b1, A_TICK, 32'(rnd_range(2, 6)));
    ring_wait(id);
    if (!time_known) fail("bench: TICK change not placed slots_in_bursts one tick");
    ring_noise_pct = noise;
  endtask

  // Any address; a write to a profile that subscribers use becomes a read,
  // because the bench cannot tell which operations it would meet
  task automatic random_address_access();
    logic [8:0] address;
    bit         write;
    address = 9'(rnd());
    write   = rnd() % 2 == 0;
    if (address >= A_PROFILE && address < A_PROFILE + 4 * profiles_in_use) write = 1'b0;
    void'(ring_post(write, address, rnd()));
  endtask

  task automatic test_random();
    longint start;
    bring_up(rnd_range(2, 6));
    load_profiles(0, 8, 0);
    install(96, 8);
    auto_desc       = 1'b1;
    auto_fault_pct  = 12;
    auto_update     = 1'b1;
    auto_update_pct = 8;
    ring_noise_pct  = 10;
    start = edge_no;
    while (edge_no < start + 16000) begin
      case (rnd_range(0, 9))
        0: turnaround = rnd_range(0, 7);
        1: begin
          hoard_phase = rnd_range(0, 1);
          hoard = 1'b1;
        end
        2: random_ring_reads(rnd_range(1, 4));
        3: void'(ring_post(rnd() % 2 == 0, A_PROFILE + 9'(rnd_range(48, 63)), rnd()));
        4: write_profile_in_use();
        5: change_tick();
        6: repeat (4) queue_update(random_update());
        7: begin
          auto_desc = 1'b0;
          run_cycles(rnd_range(50, 300));
          auto_desc = 1'b1;
        end
        8: random_address_access();
        default: ;
      endcase
      run_cycles(rnd_range(50, 300));
    end
    wait_ring_idle();
    wait_quiet();
    read_counters();
  endtask

  // ==========================================================================
  // Main
  // ==========================================================================
  function automatic real watchdog_us();
    case (test_name)
      "refresh":     return 600.0;
      "core_reset":  return 200.0;
      "both_resets": return 120.0;
      "random":      return 120.0;
      default:       return 80.0;
    endcase
  endfunction

  task automatic finish_run();
    int pt_delay;
    wait_ring_idle();
    run_cycles(20);
    if (owed_samples.size() != 0) fail($sformatf("%0d descriptors never got a verdict", owed_samples.size()));
    $display("summary: test %s, %0d core cycles, %0d verdicts (reasons %0d %0d %0d %0d %0d %0d), longest latency %0d, %0d ring answers, %0d busy, %0d errors",
             test_name, edge_no, verdicts_seen, reason_seen[0], reason_seen[1], reason_seen[2], reason_seen[3],
             reason_seen[4], reason_seen[5], latency_max, ring_answers, ring_busy_seen, ring_error_seen);
    $display("summary: %0d checks, %0d updates, %0d refreshes issued; first credit %0d cycles after rst_n rose",
             checks_issued, updates_issued, refreshes_issued, init_cycles_seen);

    // Latency figures: the longest verdict latency, and the one delay at
    // which pt_out matched pt_in in every compared cycle (-1 if none or several)
    pt_delay = -1;
    for (int d = 1; d <= 4; d++) begin
      if (pt_compared > 0 && pt_matched[d] == pt_compared) begin
        pt_delay = (pt_delay == -1) ? d : -2;
      end
    end
    if (verdicts_seen > 0) $display("FIGURE verdict_latency %0d", latency_max);
    $display("FIGURE passthru_latency %0d", pt_delay);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d checks failed", errors);
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  // Gate-level runs fill variables without an initial value at random
  function automatic void bench_clear();
    tick_reg = '0;
    tick_after_reset = '0;
    tick_count = 0;
    time_base = '0;
    time_known = 1'b1;
    held_valid = 1'b0;
    refresh_valid = 1'b0;
    refresh_set = 0;
    streak = 0;
    last_was_update = 1'b0;
    owed = 0;
    exp_credit = 1'b0;
    exp_ready = 1'b0;
    exp_vrd = '{default: '0};
    verdicts_seen = 0;
    latency_max = 0;
    checks_issued = 0;
    updates_issued = 0;
    refreshes_issued = 0;
    segment_latency_max = 0;
    hoard_phase = 0;
    burst_left = 0;
    credits_received = 0;
    credits_spent = 0;
    auto_fault_pct = 0;
    in_desc_valid = 1'b0;
    in_upd_valid = 1'b0;
    ring_acc_active = 0;
    acc_seen_held0 = 1'b0;
    acc_seen_held1 = 1'b0;
    first_sample_after_c = -1;
    first_accept_after_c = -1;
    spacing_watch = 1'b0;
    ring_after_rise = 0;
    rexp_id = 0;
    acc_valid = 1'b0;
    acc_id = 0;
    acc_wait = 0;
    rin_valid = 1'b0;
    rin_id = 0;
    ring_busy_seen = 0;
    ring_error_seen = 0;
    ring_answers = 0;
    ring_frames_passed = 0;
    ring_first_id_last = 0;
    foreach (reason_seen[i])  reason_seen[i] = 0;
    foreach (colour_seen[i])  colour_seen[i] = 0;
    foreach (latency_hist[i]) latency_hist[i] = 0;
    foreach (cover_pass_type[i]) cover_pass_type[i] = 1'b0;
    foreach (cover_pass4[i]) cover_pass4[i] = 1'b0;
    foreach (cover_pass6[i]) cover_pass6[i] = 1'b0;
    foreach (counters[i]) counters[i] = '0;
    foreach (last_use[i]) last_use[i] = -1000;
    foreach (pt_history[i]) pt_history[i] = '0;
    pt_compared = 0;
    foreach (pt_matched[i]) pt_matched[i] = 0;
  endfunction

  initial begin
    #0.01;
    bench_clear();
    random_state = random_state ^ (64'(seed) * 64'hD6E8_FEB8_6659_FD93);
    repeat (8) void'(rnd());
    host_clear();
    $display("test %s, seed %0d, clk period %0.3f ns", test_name, seed, period_ns);
    case (test_name)
      "basic":       test_basic();
      "adjacent":    test_adjacent();
      "window":      test_window();
      "refresh":     test_refresh();
      "ring":        test_ring();
      "core_reset":  test_core_reset();
      "ring_reset":  test_ring_reset();
      "both_resets": test_both_resets();
      "bursts":      test_bursts();
      "workload":    test_workload();
      "replay":      test_replay();
      "random":      test_random();
      default:       fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

  initial begin
    #1.0;
    #(watchdog_us() * 1000.0);
    fail($sformatf("watchdog: test %s still running after %0.0f us", test_name, watchdog_us()));
    $display("BENCH FAIL");
    $finish;
  end

endmodule
