Release 1.3: unpoliced rate profiles, applied by make (flow/unpoliced_source.mk)
to a copy of rtl/, tb/, model/ and tests/ under build/unpoliced/src.

A check that passes steps 1 to 4 of the check (interface specification,
section 8.3) on a way whose profile rates, as its refill reads them, are
CIR = 0 and PIR = 0 is not policed: colour 3, forward, reason 0, counted in
CNT_FWD, and the policer entry keeps the refill alone. Every other rate
profile behaves as in release 1.2.

- rtl/sav_policer.sv: the S5 colour and deductions only for a policed way.
- model/sav_model.py, tb/sav_tb_pkg.sv: the same rule in the reference
  model and in the testbench's model.
- model/gen_cases.py: the mixed replay case gets one profile without rates.
  make regenerates tests/cases/replay_*.hex in the copy with it, so the
  generated cases are not in this patch.
- tests/test_model.py: tests of the rule. The checks of the existing tests
  run on profile 3 with rates now, since they meant a policed profile.
- tb/sav_tb.sv: the same twelve runs. The replay run reads its cases from
  +cases=FOLDER (tests/cases by default). Directed cases, each checked
  against the testbench's model:
    basic        a profile as the core reset left it and one with bursts
                 only: colour 3, forward, CNT_FWD, tokens capped and not
                 taken, shown by the colours once rates are written; then
                 a CIR of 0x8000 alone and a PIR of 0x8000 alone, policed
    adjacent     both ways of one set on an unpoliced and a policed profile
                 in adjacent slots, across a tick edge and before an update
                 of the other way; one rate of a profile written from 0 to
                 1,500 and back while checks of its subscriber issue in
                 every slot (the model keeps each state of the way that the
                 landing edge of the write and the verdicts allow)
    refresh      a subscriber red until both rates are written to 0 and red
                 again after; a refresh of a set with an unpoliced and a
                 policed way, shown by a burst and rate written after it
    core_reset   a subscriber of a profile loaded before the reset is not
                 policed after it
    replay       the mixed case's profile without rates
  The ring run's profiles have no rates, so its traffic is now unpoliced.
  Profiles 0 and 1 of the adjacent run had no rates, which no longer
  polices them, so each gets a rate of 1 on the bucket that the bucket edge
  cases do not test at its edge, and the edge cases are split between them.

diff --git a/model/gen_cases.py b/model/gen_cases.py
index 1ae2a1c..83d28a7 100644
--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -189,6 +189,11 @@ def case_mix(seed):
     rnd = random.Random(seed)
     used = 6
     profiles = random_profiles(rnd, used)
+
+    # One profile without rates, whose subscribers are not policed
+    profiles[used - 1].cir = 0
+    profiles[used - 1].pir = 0
+
     host = Host(rnd, used)
     harness = start_harness(profiles, 0)
 
diff --git a/model/sav_model.py b/model/sav_model.py
index 3061c87..a28ae82 100644
--- a/model/sav_model.py
+++ b/model/sav_model.py
@@ -277,9 +277,19 @@ def refill(way, now, profile):
     return tc, tp
 
 
+def policed(profile):
+    return profile.cir != 0 or profile.pir != 0
+
+
 def police(way, now, profile, length):
-    """Two-rate colour-blind bucket: returns colour, new tc, new tp."""
+    """Two-rate colour-blind bucket: returns colour, new tc, new tp.
+
+    A profile whose rates are both 0 is not policed: colour 3, and the
+    entry keeps the refill alone.
+    """
     tc, tp = refill(way, now, profile)
+    if not policed(profile):
+        return COL_NONE, tc, tp
     cost = 16 * length
     if tp < cost:
         return COL_RED, tc, tp
diff --git a/rtl/sav_policer.sv b/rtl/sav_policer.sv
index 4ecd0c7..04948da 100644
--- a/rtl/sav_policer.sv
+++ b/rtl/sav_policer.sv
@@ -88,6 +88,7 @@ module sav_policer
   logic    [WAYS-1:0]            commit_short;
   logic    [WAYS-1:0]            peak_short;
   logic    [POL_ROW_W-1:0]       row_s5;
+  logic    [WAYS-1:0]            policed;
   logic                          red;
   logic                          yellow;
   logic    [1:0]                 colour;
@@ -234,6 +235,14 @@ module sav_policer
     end
   end
 
+  // A way whose profile has CIR = 0 and PIR = 0, as its refill reads them,
+  // is not policed (release 1.3): a passing check keeps colour 3 and reason
+  // 0 and takes no tokens, and the refill alone is written back
+  for (genvar w = 0; w < WAYS; w++) begin : g_policed
+    assign policed[w] = (rates_s3_q[w][R_CIR_LO +: RATE_W] != '0)
+                     || (rates_s3_q[w][R_PIR_LO +: RATE_W] != '0);
+  end
+
   // Colour of the hit way
   assign red    = peak_short[hit_way_s4];
   assign yellow = commit_short[hit_way_s4];
@@ -241,7 +250,7 @@ module sav_policer
   always_comb begin
     colour = COL_NONE;
     reason = reason_s4;
-    if (pass) begin
+    if (pass && policed[hit_way_s4]) begin
       if (red) begin
         colour = COL_RED;
         reason = WHY_RED;
@@ -266,8 +275,8 @@ module sav_policer
     hit_way_s5_q       <= hit_way_s4;
     reason_s5_q        <= reason;
     colour_s5_q        <= colour;
-    deduct_commit_s5_q <= pass && !red && !yellow;
-    deduct_peak_s5_q   <= pass && !red;
+    deduct_commit_s5_q <= pass && policed[hit_way_s4] && !red && !yellow;
+    deduct_peak_s5_q   <= pass && policed[hit_way_s4] && !red;
     wrote_s5_q         <= refill_write | update_write;
     dirty_binding_s5_q <= write_entry;
   end
diff --git a/tb/sav_tb.sv b/tb/sav_tb.sv
index 5181c7f..5c982b8 100644
--- a/tb/sav_tb.sv
+++ b/tb/sav_tb.sv
@@ -198,6 +198,8 @@ module sav_tb;
     longint sample;
     longint issue;
     int     id;
+    bit     watched;
+    int     number;
   } expect_t;
 
   expect_t     vsched [longint];
@@ -210,6 +212,28 @@ module sav_tb;
 
   longint      last_use [PROFILES];
 
+  // Profile write that meets the operations of one way (see the model's
+  // section on it): the watched way, and each of its states with whether
+  // the crossing write has landed for it and its verdicts still owed
+  localparam int STATES_MAX = 64;
+  localparam int PENDING    = 8;
+
+  bit          watch_on;
+  int          watch_set;
+  int          watch_way;
+  int          watch_profile;
+  bit          watch_crossing;
+  profile_t    watch_new;
+  int          watch_checks;
+  int          watch_seen;
+  int          watch_uncertain;
+  int          watch_states_max;
+  int          watch_colours [4];
+  int          states;
+  way_t        state_way [STATES_MAX];
+  bit          state_landed [STATES_MAX];
+  vrd_t        state_verdict [STATES_MAX][PENDING];
+
   // Issue log
   typedef enum int {OP_CHECK, OP_UPDATE, OP_REFRESH} op_kind_t;
 
@@ -227,6 +251,7 @@ module sav_tb;
 
   // Statistics
   int          verdicts_seen;
+  int          unpoliced_seen;
   int          reason_seen [8];
   int          colour_seen [4];
   int          latency_max;
@@ -355,6 +380,8 @@ module sav_tb;
     owed            = owed - 1;
     exp_ready       = 1'b1;
     exp_vrd         = '{default: '0};
+    watch_on        = 1'b0;
+    watch_crossing  = 1'b0;
   endfunction
 
   function automatic void use_profile(logic [3:0] p, longint e);
@@ -364,6 +391,14 @@ module sav_tb;
     end
   endfunction
 
+  function automatic vrd_t policer_verdict(way_t w, int hit, logic [8:0] s, logic [1:0] colour, logic [7:0] tag);
+    case (colour)
+      COL_RED:    return make_verdict(w.profile, hit[0], s, WHY_RED, colour, ACT_DROP, tag);
+      COL_YELLOW: return make_verdict(w.profile, hit[0], s, WHY_PASS, colour, ACT_MARKED, tag);
+      default:    return make_verdict(w.profile, hit[0], s, WHY_PASS, colour, ACT_FORWARD, tag);
+    endcase
+  endfunction
+
   function automatic void do_check(longint e, queued_t entry, logic [STAMP_W-1:0] now);
     desc_t          d;
     logic [8:0]     s;
@@ -373,9 +408,13 @@ module sav_tb;
     logic [1:0]     colour;
     vrd_t           v;
     int             latency;
-    d   = entry.d;
-    s   = d_set(d);
-    hit = -1;
+    bit             watched;
+    int             number;
+    d       = entry.d;
+    s       = d_set(d);
+    hit     = -1;
+    watched = 1'b0;
+    number  = 0;
     if (way_hits(tbl[s][0], d)) begin
       hit = 0;
     end else if (way_hits(tbl[s][1], d)) begin
@@ -389,18 +428,18 @@ module sav_tb;
       cover_check(d, w, reason);
       if (reason != WHY_PASS) begin
         v = make_verdict(w.profile, hit[0], s, reason, COL_NONE, ACT_DROP, d[D_TAG_LO +: 8]);
+      end else if (watching(int'(s), hit)) begin
+        v       = watch_check(d, now, number);
+        watched = 1'b1;
       end else begin
         use_profile(w.profile, e);
         colour = police(w, now, prof[w.profile], d[D_LEN_LO +: LEN_W]);
         tbl[s][hit] = w;
-        case (colour)
-          COL_RED:    v = make_verdict(w.profile, hit[0], s, WHY_RED, colour, ACT_DROP, d[D_TAG_LO +: 8]);
-          COL_YELLOW: v = make_verdict(w.profile, hit[0], s, WHY_PASS, colour, ACT_MARKED, d[D_TAG_LO +: 8]);
-          default:    v = make_verdict(w.profile, hit[0], s, WHY_PASS, colour, ACT_FORWARD, d[D_TAG_LO +: 8]);
-        endcase
+        v = policer_verdict(w, hit, s, colour, d[D_TAG_LO +: 8]);
       end
     end
-    vsched[e + VERDICT_DELAY] = '{valid: 1'b1, v: v, sample: entry.sample, issue: e, id: entry.id};
+    vsched[e + VERDICT_DELAY] = '{valid: 1'b1, v: v, sample: entry.sample, issue: e, id: entry.id,
+                                  watched: watched, number: number};
     count_sched[e + COUNT_DELAY] = counter_of(v);
     owed++;
     latency = int'(e + VERDICT_DELAY + 1 - entry.sample);
@@ -424,6 +463,9 @@ module sav_tb;
     end else if (u_op(held_upd) == OP_TEARDOWN) begin
       tbl[s][w] = '0;
     end
+    if (watching(int'(s), int'(w)) && u_op(held_upd) inside {OP_SETUP, OP_TEARDOWN}) begin
+      watch_replace(tbl[s][w]);
+    end
     count_sched[e + COUNT_DELAY] = C_UPDATE;
     issues.push_back('{issue: e, kind: OP_UPDATE, id: held_id, set: int'(s)});
     issue_of[held_id] = e;
@@ -434,6 +476,10 @@ module sav_tb;
   function automatic void do_refresh(longint e, logic [STAMP_W-1:0] now);
     way_t w;
     for (int i = 0; i < WAYS; i++) begin
+      if (watching(refresh_set, i)) begin
+        watch_refresh(now);
+        continue;
+      end
       w = tbl[refresh_set][i];
       if (w.valid) begin
         use_profile(w.profile, e);
@@ -474,6 +520,194 @@ module sav_tb;
     end
   endfunction
 
+  // ==========================================================================
+  // Model: a profile write that meets the operations of one way
+  // ==========================================================================
+  // A profile write lands at one core edge during its ring access, and each
+  // operation uses the rates present one cycle after its slot edge. While a
+  // write to the watched profile crosses, every check and refresh of the
+  // watched way may take the old or the new rates, but once one has taken
+  // the new rates all later ones do. The model keeps each state of the way
+  // that this order and the verdicts seen so far allow. No other way may use
+  // the watched profile while its write crosses.
+  function automatic bit watching(int s, int w);
+    return watch_on && s == watch_set && w == watch_way;
+  endfunction
+
+  function automatic profile_t watch_rates(int i);
+    return (watch_crossing && state_landed[i]) ? watch_new : prof[watch_profile];
+  endfunction
+
+  function automatic void watch_start(int s, int w, int p);
+    watch_on         = 1'b1;
+    watch_set        = s;
+    watch_way        = w;
+    watch_profile    = p;
+    watch_crossing   = 1'b0;
+    watch_checks     = 0;
+    watch_seen       = 0;
+    watch_uncertain  = 0;
+    watch_states_max = 1;
+    foreach (watch_colours[i]) watch_colours[i] = 0;
+    states           = 1;
+    state_way[0]     = tbl[s][w];
+    state_landed[0]  = 1'b1;
+  endfunction
+
+  function automatic void watch_stop();
+    if (watch_crossing) fail("bench: the write of the watched profile was never answered");
+    if (states != 1) fail($sformatf("bench: %0d states of the watched way remain after its verdicts", states));
+    tbl[watch_set][watch_way] = state_way[0];
+    watch_on = 1'b0;
+    $display("watch: set %0d way %0d profile %0d, %0d checks (%0d while a write crossed), at most %0d states, colours %0d %0d %0d %0d",
+             watch_set, watch_way, watch_profile, watch_checks, watch_uncertain, watch_states_max,
+             watch_colours[0], watch_colours[1], watch_colours[2], watch_colours[3]);
+  endfunction
+
+  function automatic void copy_state(int from, int to);
+    state_way[to]    = state_way[from];
+    state_landed[to] = state_landed[from];
+    for (int j = 0; j < PENDING; j++) state_verdict[to][j] = state_verdict[from][j];
+  endfunction
+
+  function automatic bit same_state(int a, int b);
+    if (state_way[a] != state_way[b] || state_landed[a] != state_landed[b]) return 1'b0;
+    for (int n = watch_seen; n < watch_checks; n++) begin
+      if (state_verdict[a][n % PENDING] != state_verdict[b][n % PENDING]) return 1'b0;
+    end
+    return 1'b1;
+  endfunction
+
+  function automatic void merge_states();
+    int kept;
+    kept = 0;
+    for (int i = 0; i < states; i++) begin
+      bit known;
+      known = 1'b0;
+      for (int j = 0; j < kept; j++) begin
+        if (same_state(i, j)) known = 1'b1;
+      end
+      if (!known) begin
+        if (kept != i) copy_state(i, kept);
+        kept++;
+      end
+    end
+    states = kept;
+    tbl[watch_set][watch_way] = state_way[0];
+  endfunction
+
+  // Before an operation of the way during a crossing: each state for which
+  // the write has not landed may also see it land now
+  function automatic void fork_states();
+    int count;
+    if (!watch_crossing) return;
+    count = states;
+    for (int i = 0; i < count; i++) begin
+      if (!state_landed[i]) begin
+        if (states >= STATES_MAX) begin
+          fail($sformatf("bench: more than %0d states of the watched way", STATES_MAX));
+          return;
+        end
+        copy_state(i, states);
+        state_landed[states] = 1'b1;
+        states++;
+      end
+    end
+    watch_uncertain++;
+    if (states > watch_states_max) watch_states_max = states;
+  endfunction
+
+  function automatic vrd_t watch_check(desc_t d, logic [STAMP_W-1:0] now, output int number);
+    way_t       w;
+    logic [1:0] colour;
+    profile_t   p;
+    number = watch_checks++;
+    fork_states();
+    for (int i = 0; i < states; i++) begin
+      w = state_way[i];
+      p = watch_rates(i);
+      if (!time_known && policed(p)) begin
+        fail($sformatf("bench: profile %0d with a rate used while the time base is unknown", watch_profile));
+      end
+      colour = police(w, now, p, d[D_LEN_LO +: LEN_W]);
+      state_way[i] = w;
+      state_verdict[i][number % PENDING] = policer_verdict(w, watch_way, d_set(d), colour, d[D_TAG_LO +: 8]);
+    end
+    merge_states();
+    return state_verdict[0][number % PENDING];
+  endfunction
+
+  function automatic void watch_refresh(logic [STAMP_W-1:0] now);
+    way_t     w;
+    profile_t p;
+    fork_states();
+    for (int i = 0; i < states; i++) begin
+      w = state_way[i];
+      p = watch_rates(i);
+      if (w.valid && !time_known && policed(p)) begin
+        fail($sformatf("bench: profile %0d with a rate used while the time base is unknown", watch_profile));
+      end
+      refill(w, now, p);
+      w.stamp = now;
+      state_way[i] = w;
+    end
+    merge_states();
+  endfunction
+
+  function automatic void watch_replace(way_t w);
+    for (int i = 0; i < states; i++) state_way[i] = w;
+    merge_states();
+  endfunction
+
+  // A verdict of the watched way at the port keeps the states that give it
+  function automatic void watch_verdict(expect_t x, vrd_t seen, longint k);
+    int    kept;
+    string text;
+    kept = 0;
+    text = "";
+    for (int i = 0; i < states; i++) begin
+      text = {text, (i == 0) ? "" : " or ", verdict_text(state_verdict[i][x.number % PENDING])};
+      if (state_verdict[i][x.number % PENDING] === seen) begin
+        if (kept != i) copy_state(i, kept);
+        kept++;
+      end
+    end
+    if (kept == 0) begin
+      fail($sformatf("cycle %0d: verdict of descriptor %0d is %s, expected %s", k, x.id, verdict_text(seen), text));
+    end else begin
+      states = kept;
+      count_sched[x.issue + COUNT_DELAY] = counter_of(seen);
+      watch_colours[seen[V_COLOUR_LO +: 2]]++;
+    end
+    watch_seen = x.number + 1;
+    merge_states();
+  endfunction
+
+  // A write to the watched profile is taken by the ring node
+  function automatic void watch_cross_start(int word, logic [31:0] value);
+    watch_new      = profile_written(prof[watch_profile], word, value);
+    watch_crossing = 1'b1;
+    for (int i = 0; i < states; i++) state_landed[i] = 1'b0;
+  endfunction
+
+  // Its answer: every later operation takes the new rates, and a state in
+  // which the write has not landed yet is one where it landed after the
+  // last operation. A write that was not carried out leaves the old rates.
+  function automatic void watch_cross_end(bit applied);
+    int kept;
+    kept = 0;
+    for (int i = 0; i < states; i++) begin
+      if (applied || !state_landed[i]) begin
+        if (kept != i) copy_state(i, kept);
+        kept++;
+      end
+    end
+    states         = kept;
+    watch_crossing = 1'b0;
+    for (int i = 0; i < states; i++) state_landed[i] = 1'b1;
+    merge_states();
+  endfunction
+
   // Edges are counted from the start; the model runs from edge c
   function automatic void model_run_edge(longint e);
     longint rel;
@@ -668,6 +902,8 @@ module sav_tb;
                        k, k - c_edge, vrd_valid, exp_vrd.valid,
                        exp_vrd.valid ? $sformatf(" (descriptor %0d sampled at %0d, issued at %0d)",
                                                  exp_vrd.id, exp_vrd.sample, exp_vrd.issue) : ""));
+      end else if (vrd_valid && exp_vrd.watched) begin
+        watch_verdict(exp_vrd, vrd_data, k);
       end else if (vrd_valid && vrd_data !== exp_vrd.v) begin
         fail($sformatf("cycle %0d: verdict of descriptor %0d is %s, expected %s",
                        k, exp_vrd.id, verdict_text(vrd_data), verdict_text(exp_vrd.v)));
@@ -677,6 +913,7 @@ module sav_tb;
     // Latency at the port, whatever the model says
     if (vrd_valid === 1'b1 && core_state != C_POWER) begin
       verdicts_seen++;
+      if (vrd_data[V_REASON_LO +: 4] == WHY_PASS && vrd_data[V_COLOUR_LO +: 2] == COL_NONE) unpoliced_seen++;
       reason_seen[vrd_data[V_REASON_LO +: 3]]++;
       colour_seen[vrd_data[V_COLOUR_LO +: 2]]++;
       if (owed_samples.size() == 0) begin
@@ -869,6 +1106,7 @@ module sav_tb;
   longint       acc_take_redge;
   bit           acc_core_low;
   bit           acc_early;
+  bit           acc_watched;
   int           acc_epoch;
   int           acc_wait;
   logic [31:0]  acc_count_low [COUNTERS];
@@ -926,6 +1164,14 @@ module sav_tb;
     acc_seen_held1  = 1'b0;
     ring_acc_active = 1;
     if (rin_id != 0) rq_taken[rin_id] = 1'b1;
+
+    // A write to the watched profile starts to cross
+    acc_watched = watch_on && rin_frame[F_WRITE] && !acc_core_low && !acc_early
+               && rin_frame[F_ADDR_LO +: 9] >= A_PROFILE + 9'(4 * watch_profile)
+               && rin_frame[F_ADDR_LO +: 9] <  A_PROFILE + 9'(4 * watch_profile + 4);
+    if (acc_watched) begin
+      watch_cross_start(int'(rin_frame[F_ADDR_LO +: 2]), rin_frame[F_DATA_LO +: 32]);
+    end
   endfunction
 
   function automatic void ring_node_edge(longint t);
@@ -1003,15 +1249,18 @@ module sav_tb;
     endcase
   endfunction
 
-  function automatic void set_profile_word(int index, logic [31:0] value);
-    int p;
-    p = index / 4;
-    case (index % 4)
-      0:       prof[p].cir = value[15:0];
-      1:       prof[p].pir = value[15:0];
-      2:       prof[p].cbs = value[23:0];
-      default: prof[p].pbs = value[23:0];
+  function automatic profile_t profile_written(profile_t p, int word, logic [31:0] value);
+    case (word)
+      0:       p.cir = value[15:0];
+      1:       p.pir = value[15:0];
+      2:       p.cbs = value[23:0];
+      default: p.pbs = value[23:0];
     endcase
+    return p;
+  endfunction
+
+  function automatic void set_profile_word(int index, logic [31:0] value);
+    prof[index / 4] = profile_written(prof[index / 4], index % 4, value);
   endfunction
 
   function automatic void check_read(logic [8:0] address, logic [31:0] value);
@@ -1070,6 +1319,7 @@ module sav_tb;
     logic [1:0]  status;
     bit          may_error;
     bit          may_done;
+    bit          applied;
     bit          write;
     logic [8:0]  address;
     status  = f[F_STATUS_LO +: 2];
@@ -1103,8 +1353,10 @@ module sav_tb;
     end
 
     // Data and effects of a completed access
+    applied = 1'b0;
     if (status == ST_OK && reg_mapped(address)) begin
       if (acc_epoch == core_epoch && !acc_early && core_state == C_RUN) begin
+        applied = write;
         if (write) apply_write(address, acc_frame[F_DATA_LO +: 32]);
         else       check_read(address, f[F_DATA_LO +: 32]);
       end else if (!write && address == A_ID && f[F_DATA_LO +: 32] !== ID_VALUE) begin
@@ -1118,6 +1370,10 @@ module sav_tb;
       rq_status[acc_id] = status;
       rq_rdata[acc_id]  = f[F_DATA_LO +: 32];
     end
+    if (acc_watched) begin
+      watch_cross_end(applied);
+      acc_watched = 1'b0;
+    end
     acc_valid       = 1'b0;
     ring_acc_active = 0;
   endfunction
@@ -1726,6 +1982,7 @@ module sav_tb;
       while (desc_q.size() > 0) @(negedge clk);
       run_cycles(rnd_range(0, 200));
     end
+    unpoliced_checks();
 
     // Teardowns then checks of the removed subscribers
     for (int i = 0; i < 6 && host_list.size() > 0; i++) begin
@@ -1750,16 +2007,83 @@ module sav_tb;
     if (!cover_pass_type[0] || !cover_pass_type[1]) fail("coverage: a key type never passed");
   endtask
 
+  // A set that the refresh walk reaches only after 48 sets or more, with a
+  // free way, so that a profile of its subscriber can be written while no
+  // operation uses it
+  function automatic void far_set(output int s, output int w);
+    s = (refresh_set + 48 + rnd_range(0, 160)) % SETS;
+    while (host[s][0].valid && host[s][1].valid) s = (s + 1) % SETS;
+    w = host[s][0].valid ? 1 : 0;
+  endfunction
+
+  // Subscribers of profiles without rates: profile 8 as the core reset left
+  // it and profile 9 with bursts. Their checks forward with colour 3 and
+  // count in CNT_FWD. The tokens that they leave, capped at the bursts and
+  // never taken, show in the colours once rates are written.
+  task automatic unpoliced_checks();
+    int          s [2];
+    int          w [2];
+    upd_t        u [2];
+    logic [31:0] value;
+    int          seen;
+    wait_quiet();
+    load_profile(9, '{cir: 16'd0, pir: 16'd0, cbs: 24'd20000, pbs: 24'd30000});
+    for (int i = 0; i < 2; i++) begin
+      far_set(s[i], w[i]);
+      u[i] = policed_setup(s[i], w[i], 8 + i, 1'(i), 24'd50000, 24'd25000, i + 1);
+      queue_update(u[i]);
+    end
+    wait_quiet();
+    seen = unpoliced_seen;
+    ring_read(A_COUNT + 9'(C_FORWARD), value);
+    // Lengths that a policed bucket would pass, and lengths over it
+    for (int j = 0; j < 6; j++) begin
+      for (int i = 0; i < 2; i++) begin
+        desc_q.push_back('{d: probe(u[i], (j % 2 == 0) ? rnd_range(1, 400) : rnd_range(1000, 9000)), id: next_id++});
+      end
+    end
+    wait_quiet();
+    ring_read(A_COUNT + 9'(C_FORWARD), value);
+    if (unpoliced_seen == seen) fail("coverage: no unpoliced verdict");
+
+    // Profile 9 gets a peak rate, and profile 8 bursts and a committed rate
+    ring_write(A_PROFILE + 9'(4 * 9 + 1), 32'd1);
+    load_profile(8, '{cir: 16'd3, pir: 16'd0, cbs: 24'd20000, pbs: 24'd30000});
+    desc_q.push_back('{d: probe(u[1], 1250), id: next_id++});
+    desc_q.push_back('{d: probe(u[1], 300), id: next_id++});
+    desc_q.push_back('{d: probe(u[0], 0), id: next_id++});
+    desc_q.push_back('{d: probe(u[0], 1), id: next_id++});
+    wait_quiet();
+
+    // Rates whose only bit is the top one, CIR = 0x8000 on profile 8 and
+    // PIR = 0x8000 on profile 9: both profiles are policed, so no verdict
+    // of theirs is unpoliced
+    load_profile(8, '{cir: 16'h8000, pir: 16'd0, cbs: 24'd20000, pbs: 24'd30000});
+    load_profile(9, '{cir: 16'd0, pir: 16'h8000, cbs: 24'd20000, pbs: 24'd30000});
+    seen = unpoliced_seen;
+    for (int i = 0; i < 2; i++) begin
+      desc_q.push_back('{d: probe(u[i], 300), id: next_id++});
+      desc_q.push_back('{d: probe(u[i], 9000), id: next_id++});
+    end
+    wait_quiet();
+    if (unpoliced_seen != seen) fail("a profile whose only rate bit is bit 15 was not policed");
+    for (int i = 0; i < 2; i++) queue_update(teardown_of(u[i]));
+    wait_quiet();
+  endtask
+
   // ==========================================================================
   // Run 2: same set in adjacent slots
   // ==========================================================================
-  // Profiles: 0 and 1 without refill, 2 fast and large, 3 slow and small
+  // Profiles: 0 without committed refill and 1 without peak refill (a
+  // profile with neither rate is not policed), 2 fast and large, 3 slow and
+  // small, 6 without rates
   task automatic adjacent_profiles();
-    load_profile(0, '{cir: 16'd0,     pir: 16'd0,     cbs: 24'd100000, pbs: 24'd200000});
-    load_profile(1, '{cir: 16'd0,     pir: 16'd0,     cbs: 24'd90000,  pbs: 24'd150000});
+    load_profile(0, '{cir: 16'd0,     pir: 16'd1,     cbs: 24'd100000, pbs: 24'd200000});
+    load_profile(1, '{cir: 16'd1,     pir: 16'd0,     cbs: 24'd90000,  pbs: 24'd150000});
     load_profile(2, '{cir: 16'd20000, pir: 16'd40000, cbs: 24'd200000, pbs: 24'd400000});
     load_profile(3, '{cir: 16'd1000,  pir: 16'd2000,  cbs: 24'd5000,   pbs: 24'd9000});
     load_profile(4, '{cir: 16'd0,     pir: 16'd1100,  cbs: 24'd100000, pbs: 24'd20000});
+    load_profile(6, '{cir: 16'd0,     pir: 16'd0,     cbs: 24'd20000,  pbs: 24'd30000});
   endtask
 
   // Setup whose checks always reach the policer
@@ -1773,13 +2097,14 @@ module sav_tb;
   endfunction
 
   // Tokens one short of, and equal to, the cost of a 200-byte check (3,200)
-  // on each way, with no refill
+  // on each way. The bucket at the edge has no refill: profile 0 for the
+  // committed bucket and profile 1 for the peak bucket.
   task automatic bucket_edges(logic key_type);
-    int   tokens [4][2] = '{'{3199, 4200}, '{3200, 3200}, '{8200, 3199}, '{0, 3200}};
+    int   tokens [5][3] = '{'{3199, 4200, 0}, '{3200, 3200, 0}, '{3200, 3200, 1}, '{8200, 3199, 1}, '{0, 3200, 1}};
     upd_t u;
     for (int w = 0; w < WAYS; w++) begin
       foreach (tokens[i]) begin
-        u = policed_setup(rnd_range(0, SETS - 1), w, 0, key_type, 24'(tokens[i][0]),
+        u = policed_setup(rnd_range(0, SETS - 1), w, tokens[i][2], key_type, 24'(tokens[i][0]),
                           24'(tokens[i][1]), i);
         queue_update(u);
         wait_quiet();
@@ -2019,6 +2344,96 @@ module sav_tb;
       expect_refresh(base + 32, s);
       expect_issue(ids[15], base + 34, "check after the reserved refresh");
     end
+
+    // Unpoliced profiles
+    mixed_ways(1'b0, 0);
+    mixed_ways(1'b1, 1);
+    rates_in_flight(1'b0, 0);
+    rates_in_flight(1'b1, 1);
+  endtask
+
+  // Both ways of one set, one on profile 6 without rates and one policed,
+  // in adjacent slots: each way keeps its own row through the bypass
+  task automatic mixed_ways(logic key_type, int free_way);
+    longint base;
+    longint slot;
+    int     s;
+    upd_t   a;
+    upd_t   b;
+    upd_t   c2;
+    int     id0;
+    int     id1;
+    int     id2;
+    s = rnd_range(0, SETS - 1);
+    for (int w = 0; w < WAYS; w++) begin
+      if (host[s][w].valid) queue_update(teardown_of(host[s][w].u));
+    end
+    a = policed_setup(s, free_way, 6, key_type, 24'd40000, 24'd25000, rnd_range(0, 3));
+    b = policed_setup(s, 1 - free_way, 0, key_type, 24'd4800, 24'd16000, rnd_range(0, 3));
+    queue_update(a);
+    queue_update(b);
+
+    // Alternating ways across a tick edge
+    refresh_window(base);
+    slot = base + 28;
+    id0 = plan_desc(slot - 3, probe(a, 200));
+    id1 = plan_desc(slot - 2, probe(b, 200));
+    id2 = plan_desc(slot - 1, probe(a, 200));
+    wait_quiet();
+    expect_issue(id0, slot, "unpoliced check before a policed one");
+    expect_issue(id1, slot + 2, "policed check between unpoliced ones");
+    expect_issue(id2, slot + 4, "unpoliced check after a policed one across a tick edge");
+
+    // Both ways in every slot
+    for (int i = 0; i < 12; i++) begin
+      desc_q.push_back('{d: probe(i % 2 == 0 ? b : a, 200), id: next_id++});
+    end
+    wait_quiet();
+
+    // Check of the unpoliced way, then a policed setup of the other way
+    refresh_window(base);
+    slot = base + 8;
+    c2  = policed_setup(s, 1 - free_way, 0, key_type, 24'd4800, 24'd16000, rnd_range(0, 3));
+    id0 = plan_desc(slot - 3, probe(a, 200));
+    id1 = plan_update(slot - 2, c2);
+    wait_quiet();
+    expect_issue(id0, slot, "unpoliced check before update of the other way");
+    expect_issue(id1, slot + 2, "update of the other way after an unpoliced check");
+    follow_up(a, c2);
+  endtask
+
+  // Profile 5 has no rates. One rate of it is written to 1,500 and back to 0
+  // while checks of its one subscriber issue in every slot, so that checks
+  // meet both writes as they cross.
+  task automatic rates_in_flight(logic key_type, int word);
+    int   s;
+    int   w;
+    upd_t u;
+    wait_quiet();
+    load_profile(5, '{cir: 16'd0, pir: 16'd0, cbs: 24'd30000, pbs: 24'd50000});
+    far_set(s, w);
+    u = policed_setup(s, w, 5, key_type, 24'd30000, 24'd50000, rnd_range(0, 3));
+    queue_update(u);
+    wait_quiet();
+
+    watch_start(s, w, 5);
+    turnaround = 0;
+    for (int i = 0; i < 300; i++) begin
+      desc_q.push_back('{d: probe(u, rnd_range(0, 150)), id: next_id++});
+    end
+    run_cycles(rnd_range(10, 40));
+    ring_write(A_PROFILE + 9'(4 * 5 + word), 32'd1500);
+    run_cycles(rnd_range(20, 80));
+    ring_write(A_PROFILE + 9'(4 * 5 + word), 32'd0);
+    if (desc_q.size() == 0) fail("bench: checks ran out before the second rate write was answered");
+    wait_quiet();
+    watch_stop();
+    if (watch_uncertain == 0) fail("coverage: no check while a rate write crossed");
+    if (watch_colours[COL_NONE] == 0 || watch_colours[COL_GREEN] + watch_colours[COL_YELLOW] == 0) begin
+      fail("coverage: the watched subscriber was not both unpoliced and policed");
+    end
+    queue_update(teardown_of(u));
+    wait_quiet();
   endtask
 
   // ==========================================================================
@@ -2305,9 +2720,94 @@ module sav_tb;
     refresh_order();
     peak_products(1);
     peak_products(0);
+    red_until_unpoliced();
+    refresh_unpoliced();
     read_counters();
   endtask
 
+  // A subscriber that is red until both rates of its profile are written to
+  // 0, then forwarded with colour 3, and red again once a rate is back
+  task automatic red_until_unpoliced();
+    int   s;
+    int   w;
+    upd_t u;
+    int   seen;
+    wait_quiet();
+    load_profile(3, '{cir: 16'd2, pir: 16'd3, cbs: 24'd6000, pbs: 24'd9000});
+    far_set(s, w);
+    u = policed_setup(s, w, 3, rnd() % 2, 24'd0, 24'd0, 2);
+    queue_update(u);
+    wait_quiet();
+    seen = unpoliced_seen;
+    for (int step = 0; step < 4; step++) begin
+      case (step)
+        1:       ring_write(A_PROFILE + 9'(4 * 3), 32'd0);
+        2:       ring_write(A_PROFILE + 9'(4 * 3 + 1), 32'd0);
+        3:       ring_write(A_PROFILE + 9'(4 * 3 + 1), 32'd3);
+        default: ;
+      endcase
+      repeat (4) desc_q.push_back('{d: probe(u, rnd_range(600, 1500)), id: next_id++});
+      wait_quiet();
+    end
+    if (unpoliced_seen == seen) fail("coverage: no unpoliced verdict after the rates were written to 0");
+    queue_update(teardown_of(u));
+    wait_quiet();
+  endtask
+
+  // A refresh of a set with one way on profile 8 without rates and the
+  // other on policed profile 9. The unpoliced way starts above its bursts,
+  // and the refresh caps it with the refill alone and restamps it. A larger
+  // burst and a committed rate written right after the refresh show both at
+  // the port: the check costs 1 to 16 tokens more than the bucket holds.
+  task automatic refresh_unpoliced();
+    int                 s;
+    int                 waited;
+    logic               key_type;
+    upd_t               a;
+    upd_t               b;
+    longint             r;
+    int                 id;
+    logic [STAMP_W-1:0] now;
+    way_t               entry;
+    wait_quiet();
+    load_profile(8, '{cir: 16'd0,  pir: 16'd0,  cbs: 24'd20000, pbs: 24'd30000});
+    load_profile(9, '{cir: 16'd40, pir: 16'd80, cbs: 24'd30000, pbs: 24'd60000});
+    wait_quiet();
+    s        = (refresh_set + 12) % SETS;
+    key_type = rnd() % 2;
+    for (int w = 0; w < WAYS; w++) begin
+      if (host[s][w].valid) queue_update(teardown_of(host[s][w].u));
+    end
+    a = policed_setup(s, 0, 8, key_type, 24'd60000, 24'd70000, 2);
+    b = policed_setup(s, 1, 9, key_type, 24'd1000, 24'd2000, 2);
+    queue_update(a);
+    queue_update(b);
+    wait_quiet();
+
+    waited = 0;
+    while (refresh_set != (s + 1) % SETS && waited < 4000) begin
+      @(negedge clk);
+      waited++;
+    end
+    if (waited >= 4000) fail($sformatf("bench: set %0d not refreshed within 4000 cycles", s));
+    run_cycles(4);
+    ring_write(A_PROFILE + 9'(4 * 8 + 2), 32'd100000);
+    ring_write(A_PROFILE + 9'(4 * 8), 32'd200);
+
+    r     = next_slot(edge_no + 8);
+    now   = time_at_issue(r);
+    entry = tbl[s][0];
+    refill(entry, now, prof[8]);
+    id = plan_desc(r - 3, probe(a, int'(entry.tc) / 16 + 1));
+    wait_quiet();
+    expect_issue(id, r, "check after a rate change behind the refresh of an unpoliced way");
+    desc_q.push_back('{d: probe(b, 100), id: next_id++});
+    wait_quiet();
+    queue_update(teardown_of(a));
+    queue_update(teardown_of(b));
+    wait_quiet();
+  endtask
+
   // ==========================================================================
   // Run 5: ring node and registers
   // ==========================================================================
@@ -2543,6 +3043,7 @@ module sav_tb;
       first_after_core_reset();
       wait_ring_idle();
       if (ring_error_seen == errors_before) fail("no ring access answered with error during the core reset");
+      if (round == 0) profiles_after_core_reset();
       restart_traffic(8);
     end
 
@@ -2566,6 +3067,26 @@ module sav_tb;
     read_counters();
   endtask
 
+  // Right after a core reset every profile is 0, so a subscriber of a
+  // profile that was loaded before the reset is not policed until the host
+  // writes its rates again
+  task automatic profiles_after_core_reset();
+    upd_t        u;
+    logic [31:0] value;
+    int          seen;
+    wait_quiet();
+    for (int i = 0; i < 4; i++) ring_read(A_PROFILE + 9'(i), value);
+    u = policed_setup(-1, -1, 0, rnd() % 2, 24'd0, 24'd0, 2);
+    queue_update(u);
+    wait_quiet();
+    seen = unpoliced_seen;
+    repeat (3) desc_q.push_back('{d: probe(u, 1500), id: next_id++});
+    wait_quiet();
+    if (unpoliced_seen == seen) fail("coverage: no unpoliced verdict after the core reset");
+    queue_update(teardown_of(u));
+    wait_quiet();
+  endtask
+
   // ==========================================================================
   // Run 7: ring reset alone
   // ==========================================================================
@@ -2966,7 +3487,11 @@ module sav_tb;
   endtask
 
   task automatic test_replay();
-    string files [3] = '{"tests/cases/replay_mix.hex", "tests/cases/replay_adjacent.hex", "tests/cases/replay_burst.hex"};
+    string files [3] = '{"replay_mix.hex", "replay_adjacent.hex", "replay_burst.hex"};
+    string folder;
+    if (!$value$plusargs("cases=%s", folder)) begin
+      folder = "tests/cases";
+    end
     bring_up();
     foreach (files[i]) begin
       if (i > 0) begin
@@ -2975,8 +3500,8 @@ module sav_tb;
         host_clear();
         wait_core_run();
       end
-      $display("replay: %s from c = %0d", files[i], c_edge);
-      replay_case(files[i]);
+      $display("replay: %s/%s from c = %0d", folder, files[i], c_edge);
+      replay_case({folder, "/", files[i]});
     end
   endtask
 
@@ -3169,6 +3694,11 @@ module sav_tb;
     ring_answers = 0;
     ring_frames_passed = 0;
     ring_first_id_last = 0;
+    unpoliced_seen = 0;
+    acc_watched = 1'b0;
+    watch_on = 1'b0;
+    watch_crossing = 1'b0;
+    states = 0;
     foreach (reason_seen[i])  reason_seen[i] = 0;
     foreach (colour_seen[i])  colour_seen[i] = 0;
     foreach (latency_hist[i]) latency_hist[i] = 0;
diff --git a/tb/sav_tb_pkg.sv b/tb/sav_tb_pkg.sv
index ed01a16..ef3ee2e 100644
--- a/tb/sav_tb_pkg.sv
+++ b/tb/sav_tb_pkg.sv
@@ -224,14 +224,22 @@ package sav_tb_pkg;
     w.tp = tp[TOKEN_W-1:0];
   endfunction
 
-  // Two-rate colour-blind bucket on the hit way, stamp always written
+  function automatic bit policed(profile_t p);
+    return (p.cir != '0) || (p.pir != '0);
+  endfunction
+
+  // Two-rate colour-blind bucket on the hit way, stamp always written. A
+  // profile whose rates are both 0 is not policed: colour 3 and the refill
+  // alone.
   function automatic logic [1:0] police(inout way_t w, input logic [STAMP_W-1:0] now,
                                         input profile_t p, input logic [LEN_W-1:0] length);
     longint cost;
     logic [1:0] colour;
     refill(w, now, p);
     cost = 16 * longint'(length);
-    if (longint'(w.tp) < cost) begin
+    if (!policed(p)) begin
+      colour = COL_NONE;
+    end else if (longint'(w.tp) < cost) begin
       colour = COL_RED;
     end else if (longint'(w.tc) < cost) begin
       colour = COL_YELLOW;
diff --git a/tests/test_model.py b/tests/test_model.py
index 27eec7e..d55becf 100644
--- a/tests/test_model.py
+++ b/tests/test_model.py
@@ -131,6 +131,36 @@ def test_police_hand_worked(case):
                                                    tp_after)
 
 
+# Profiles with both rates 0: stamp, tc, tp, now, length: tc, tp after
+UNPOLICED = [
+    # tokens under the bursts stay, whatever the length
+    (10, 1000, 3000, 14, 9000, 1000, 3000),
+    # tokens over the bursts are capped, as by a refill
+    (10, 7000, 12000, 14, 0, 5000, 9000),
+    # stamp wrap: no rate, so nothing is added
+    (4090, 5000, 9000, 5, 65535, 5000, 9000),
+]
+
+
+@pytest.mark.parametrize("case", UNPOLICED)
+def test_police_unpoliced(case):
+    stamp, tc, tp, now, length, tc_after, tp_after = case
+    profile = m.Profile(cir=0, pir=0, cbs=5000, pbs=9000)
+    way = m.Way(valid=1, tc=tc, tp=tp, stamp=stamp)
+    assert m.police(way, now, profile, length) == (m.COL_NONE, tc_after,
+                                                   tp_after)
+
+
+@pytest.mark.parametrize("cir,pir", [(0, 1), (1, 0)])
+def test_police_one_rate_is_policed(cir, pir):
+    # B = 1,600 against tokens of 1,599: red or yellow as before
+    profile = m.Profile(cir=cir, pir=pir, cbs=5000, pbs=9000)
+    short_peak = m.Way(valid=1, tc=4000, tp=1599, stamp=3)
+    short_commit = m.Way(valid=1, tc=1599, tp=4000, stamp=3)
+    assert m.police(short_peak, 3, profile, 100)[0] == m.COL_RED
+    assert m.police(short_commit, 3, profile, 100)[0] == m.COL_YELLOW
+
+
 def test_refill_wraps_after_4096_ticks():
     way = m.Way(valid=1, tc=0, tp=0, stamp=100)
     big = m.Profile(cir=1, pir=1, cbs=1 << 23, pbs=1 << 23)
@@ -154,7 +184,7 @@ def installed(**fields):
         setattr(upd, name, value)
     table.update(upd, 0)
     profiles = [m.Profile() for _ in range(m.PROFILES)]
-    profiles[3] = m.Profile(cir=0, pir=0, cbs=10000, pbs=20000)
+    profiles[3] = m.Profile(cir=10, pir=20, cbs=10000, pbs=20000)
     return table, profiles, upd
 
 
@@ -251,6 +281,91 @@ def test_colours_drain_in_order():
     ]
 
 
+def test_unpoliced_check_forwards_and_takes_no_tokens():
+    table, profiles, upd = installed(commit=25000, peak=15000)
+    profiles[3] = m.Profile(cir=0, pir=0, cbs=10000, pbs=20000)
+    for now in (0, 7, 4095):
+        verdict = table.check(probe(upd, length=9000), now, profiles)
+        assert verdict == m.Verdict(profile=3, way=1, set=upd.set,
+                                    reason=m.WHY_PASS, colour=m.COL_NONE,
+                                    action=m.ACT_FORWARD, tag=0x5C)
+        assert m.counter_of(verdict) == m.C_FORWARD
+        entry = table.ways[upd.set][1]
+        assert (entry.tc, entry.tp, entry.stamp) == (10000, 15000, now)
+
+
+def test_unpoliced_drops_are_unchanged():
+    table, profiles, upd = installed()
+    profiles[3] = m.Profile()
+    verdict = table.check(probe(upd, mac=upd.mac ^ 4), 0, profiles)
+    assert (verdict.reason, verdict.colour, verdict.action) == \
+        (m.WHY_MAC, m.COL_NONE, m.ACT_DROP)
+    entry = table.ways[upd.set][1]
+    assert (entry.tc, entry.tp) == (10000, 20000)
+
+
+def test_red_until_rates_are_zero():
+    table, profiles, upd = installed(commit=0, peak=0)
+    profiles[3] = m.Profile(cir=1, pir=2, cbs=10000, pbs=20000)
+    seen = []
+    for now, rates in ((1, (1, 2)), (2, (0, 2)), (3, (0, 0)), (4, (1, 0))):
+        profiles[3].cir, profiles[3].pir = rates
+        verdict = table.check(probe(upd, length=1000), now, profiles)
+        seen.append((verdict.colour, verdict.reason, verdict.action))
+    assert seen == [
+        (m.COL_RED, m.WHY_RED, m.ACT_DROP),
+        (m.COL_RED, m.WHY_RED, m.ACT_DROP),
+        (m.COL_NONE, m.WHY_PASS, m.ACT_FORWARD),
+        (m.COL_RED, m.WHY_RED, m.ACT_DROP),
+    ]
+    entry = table.ways[upd.set][1]
+    assert (entry.tc, entry.tp, entry.stamp) == (1 + 1, 2 + 2, 4)
+
+
+def test_ways_of_one_set_on_both_kinds_of_profile():
+    table, profiles, upd = installed()
+    profiles[5] = m.Profile(cir=0, pir=0, cbs=10000, pbs=20000)
+    key = m.vlan_key(0x123 ^ 0x001, 0x456 ^ 0x100)
+    assert m.set_index(1, key) == upd.set
+    other = m.Update(**{**upd.__dict__, "way": 0, "key": key, "profile": 5})
+    table.update(other, 0)
+    colours = []
+    for _ in range(4):
+        colours.append(table.check(probe(upd, length=400), 0,
+                                   profiles).colour)
+        colours.append(table.check(probe(other, length=400), 0,
+                                   profiles).colour)
+    assert colours == [m.COL_GREEN, m.COL_NONE, m.COL_YELLOW, m.COL_NONE,
+                       m.COL_YELLOW, m.COL_NONE, m.COL_RED, m.COL_NONE]
+    assert (table.ways[upd.set][0].tc, table.ways[upd.set][0].tp) == \
+        (10000, 20000)
+
+
+def test_refresh_of_unpoliced_set():
+    table, profiles, upd = installed(commit=30000, peak=15000)
+    profiles[3] = m.Profile(cir=0, pir=0, cbs=10000, pbs=20000)
+    table.refresh(upd.set, 99, profiles)
+    entry = table.ways[upd.set][1]
+    assert (entry.tc, entry.tp, entry.stamp) == (10000, 15000, 99)
+    assert table.ways[upd.set][0].stamp == 99
+
+
+def test_profiles_after_reset_are_unpoliced():
+    harness = m.Harness(turnaround=0)
+    key = m.vlan_key(7, 9)
+    harness.updates.append(m.Update(op=m.OP_SETUP, way=1, key_type=1,
+                                    key=key, mac=5, len4=0, profile=12,
+                                    commit=100, peak=100))
+    harness.run(6)
+    harness.descs.append(m.descriptor_for(1, key, mac=5, length=1500))
+    harness.drain()
+    verdicts = [item for _, kind, item in harness.records
+                if kind == "verdict"]
+    assert [(v.colour, v.reason, v.action) for v in verdicts] == \
+        [(m.COL_NONE, m.WHY_PASS, m.ACT_FORWARD)]
+    assert harness.block.counters[m.C_FORWARD] == 1
+
+
 def test_both_ways_hit_uses_way_zero():
     table, profiles, upd = installed()
     twin = m.Update(**{**upd.__dict__, "way": 0, "profile": 5})
