// ============================================================================
// sav_tb_pkg.sv
// Table semantics and formats for the testbench
// ============================================================================

package sav_tb_pkg;

  import sav_pkg::*;

  // --------------------------------------------------------------------------
  // Table entry of one way
  // --------------------------------------------------------------------------
  typedef struct packed {
    logic                 valid;
    logic                 key_type;
    logic [KEY_W-1:0]     key;
    logic [47:0]          mac;
    logic [31:0]          ipv4;
    logic [5:0]           len4;
    logic [6:0]           len6;
    logic                 v4ok;
    logic                 v6ok;
    logic [63:0]          prefix6;
    logic [PROFILE_W-1:0] profile;
    logic [TOKEN_W-1:0]   tc;
    logic [TOKEN_W-1:0]   tp;
    logic [STAMP_W-1:0]   stamp;
  } way_t;

  typedef struct packed {
    logic [RATE_W-1:0]  cir;
    logic [RATE_W-1:0]  pir;
    logic [TOKEN_W-1:0] cbs;
    logic [TOKEN_W-1:0] pbs;
  } profile_t;

  typedef logic [DESC_W-1:0] desc_t;
  typedef logic [UPD_W-1:0]  upd_t;
  typedef logic [VRD_W-1:0]  vrd_t;
  typedef logic [RING_W-1:0] frame_t;

  // --------------------------------------------------------------------------
  // Set index
  // --------------------------------------------------------------------------
  function automatic logic [8:0] rev9(logic [8:0] value);
    logic [8:0] result;
    for (int i = 0; i < 9; i++) begin
      result[i] = value[8-i];
    end
    return result;
  endfunction

  function automatic logic [7:0] rev8(logic [7:0] value);
    logic [7:0] result;
    for (int i = 0; i < 8; i++) begin
      result[i] = value[7-i];
    end
    return result;
  endfunction

  function automatic logic [SET_W-1:0] set_index(logic key_type, logic [KEY_W-1:0] key);
    logic [15:0] session;
    logic [7:0]  port;
    logic [11:0] svlan;
    logic [11:0] cvlan;
    session = key[15:0];
    port    = key[23:16];
    svlan   = key[23:12];
    cvlan   = key[11:0];
    if (key_type == 1'b0) begin
      return session[8:0] ^ {session[15:9], 2'b00} ^ {rev8(port), 1'b0};
    end
    return cvlan[8:0] ^ rev9(svlan[8:0]) ^ {svlan[11:9], cvlan[11:9], 3'b000};
  endfunction

  // --------------------------------------------------------------------------
  // Descriptor fields
  // --------------------------------------------------------------------------
  function automatic logic d_type(desc_t d);
    return d[D_KEY_TYPE];
  endfunction

  function automatic logic [KEY_W-1:0] d_key(desc_t d);
    if (d[D_KEY_TYPE] == 1'b0) begin
      return {d[D_PORT_LO +: 8], d[D_SESSION_LO +: 16]};
    end
    return {d[D_SVLAN_LO +: 12], d[D_CVLAN_LO +: 12]};
  endfunction

  function automatic logic [SET_W-1:0] d_set(desc_t d);
    return set_index(d_type(d), d_key(d));
  endfunction

  function automatic desc_t make_desc(logic key_type, logic [KEY_W-1:0] key, logic ipv6,
                                      logic [7:0] tag, logic [15:0] length,
                                      logic [47:0] mac, logic [127:0] source);
    desc_t d;
    d = '0;
    d[D_KEY_TYPE] = key_type;
    d[D_IPV6]     = ipv6;
    d[D_TAG_LO +: 8] = tag;
    if (key_type == 1'b0) begin
      d[D_PORT_LO +: 8]     = key[23:16];
      d[D_SESSION_LO +: 16] = key[15:0];
    end else begin
      d[D_SVLAN_LO +: 12] = key[23:12];
      d[D_CVLAN_LO +: 12] = key[11:0];
    end
    d[D_LEN_LO +: LEN_W] = length;
    d[D_MAC_LO +: 48]    = mac;
    d[D_SRC_LO +: 128]   = source;
    return d;
  endfunction

  // --------------------------------------------------------------------------
  // Update fields
  // --------------------------------------------------------------------------
  function automatic logic [1:0] u_op(upd_t u);
    return u[U_OP_LO +: 2];
  endfunction

  function automatic logic u_way(upd_t u);
    return u[U_WAY];
  endfunction

  function automatic logic [SET_W-1:0] u_set(upd_t u);
    return set_index(u[U_KEY_TYPE], u[U_KEY_LO +: KEY_W]);
  endfunction

  function automatic logic [PROFILE_W-1:0] u_profile(upd_t u);
    return u[U_PROFILE_LO +: PROFILE_W];
  endfunction

  function automatic upd_t make_update(logic [1:0] op, logic way, logic key_type,
                                       logic [KEY_W-1:0] key, logic [47:0] mac,
                                       logic [31:0] ipv4, logic [5:0] len4,
                                       logic [6:0] len6, logic v4ok, logic v6ok,
                                       logic [63:0] prefix6, logic [3:0] profile,
                                       logic [23:0] commit, logic [23:0] peak);
    upd_t u;
    u = '0;
    u[U_PEAK_LO +: TOKEN_W]     = peak;
    u[U_COMMIT_LO +: TOKEN_W]   = commit;
    u[U_PROFILE_LO +: PROFILE_W] = profile;
    u[U_PREFIX6_LO +: 64]       = prefix6;
    u[U_V6_OK]                  = v6ok;
    u[U_V4_OK]                  = v4ok;
    u[U_LEN6_LO +: 7]           = len6;
    u[U_LEN4_LO +: 6]           = len4;
    u[U_IPV4_LO +: 32]          = ipv4;
    u[U_MAC_LO +: 48]           = mac;
    u[U_KEY_LO +: KEY_W]        = key;
    u[U_KEY_TYPE]               = key_type;
    u[U_WAY]                    = way;
    u[U_OP_LO +: 2]             = op;
    return u;
  endfunction

  function automatic way_t setup_way(upd_t u, logic [STAMP_W-1:0] now);
    way_t w;
    w.valid    = 1'b1;
    w.key_type = u[U_KEY_TYPE];
    w.key      = u[U_KEY_LO +: KEY_W];
    w.mac      = u[U_MAC_LO +: 48];
    w.ipv4     = u[U_IPV4_LO +: 32];
    w.len4     = u[U_LEN4_LO +: 6];
    w.len6     = u[U_LEN6_LO +: 7];
    w.v4ok     = u[U_V4_OK];
    w.v6ok     = u[U_V6_OK];
    w.prefix6  = u[U_PREFIX6_LO +: 64];
    w.profile  = u[U_PROFILE_LO +: PROFILE_W];
    w.tc       = u[U_COMMIT_LO +: TOKEN_W];
    w.tp       = u[U_PEAK_LO +: TOKEN_W];
    w.stamp    = now;
    return w;
  endfunction

  // --------------------------------------------------------------------------
  // Check steps
  // --------------------------------------------------------------------------
  function automatic bit way_hits(way_t w, desc_t d);
    return w.valid && (w.key_type == d_type(d)) && (w.key == d_key(d));
  endfunction

  function automatic bit top_bits_equal(logic [63:0] a, logic [63:0] b, int width, int length);
    int shift;
    if (length <= 0) begin
      return 1'b1;
    end
    shift = width - length;
    return (a >> shift) == (b >> shift);
  endfunction

  // Reason of the validation steps 2 to 4; WHY_PASS when all hold
  function automatic logic [3:0] validate(way_t w, desc_t d);
    int length;
    if (w.mac != d[D_MAC_LO +: 48]) begin
      return WHY_MAC;
    end
    if (d[D_IPV6] == 1'b0) begin
      length = (w.len4 > 32) ? 32 : int'(w.len4);
      if (!w.v4ok || !top_bits_equal({32'd0, d[D_SRC_LO +: 32]}, {32'd0, w.ipv4}, 32, length)) begin
        return WHY_IPV4;
      end
    end else begin
      length = (w.len6 > 64) ? 64 : int'(w.len6);
      if (!w.v6ok || !top_bits_equal(d[D_SRC_LO + 64 +: 64], w.prefix6, 64, length)) begin
        return WHY_IPV6;
      end
    end
    return WHY_PASS;
  endfunction

  function automatic void refill(inout way_t w, input logic [STAMP_W-1:0] now, input profile_t p);
    longint elapsed;
    longint tc;
    longint tp;
    elapsed = longint'((now - w.stamp) & 12'hFFF);
    tc = longint'(w.tc) + longint'(p.cir) * elapsed;
    tp = longint'(w.tp) + longint'(p.pir) * elapsed;
    if (tc > longint'(p.cbs)) tc = longint'(p.cbs);
    if (tp > longint'(p.pbs)) tp = longint'(p.pbs);
    w.tc = tc[TOKEN_W-1:0];
    w.tp = tp[TOKEN_W-1:0];
  endfunction

  // Two-rate colour-blind bucket on the hit way, stamp always written
  function automatic logic [1:0] police(inout way_t w, input logic [STAMP_W-1:0] now,
                                        input profile_t p, input logic [LEN_W-1:0] length);
    longint cost;
    logic [1:0] colour;
    refill(w, now, p);
    cost = 16 * longint'(length);
    if (longint'(w.tp) < cost) begin
      colour = COL_RED;
    end else if (longint'(w.tc) < cost) begin
      colour = COL_YELLOW;
      w.tp = w.tp - cost[TOKEN_W-1:0];
    end else begin
      colour = COL_GREEN;
      w.tc = w.tc - cost[TOKEN_W-1:0];
      w.tp = w.tp - cost[TOKEN_W-1:0];
    end
    w.stamp = now;
    return colour;
  endfunction

  function automatic vrd_t make_verdict(logic [3:0] profile, logic way, logic [SET_W-1:0] set,
                                        logic [3:0] reason, logic [1:0] colour,
                                        logic [1:0] action, logic [7:0] tag);
    vrd_t v;
    v = '0;
    v[V_PROFILE_LO +: 4] = profile;
    v[V_WAY]             = way;
    v[V_SET_LO +: SET_W] = set;
    v[V_REASON_LO +: 4]  = reason;
    v[V_COLOUR_LO +: 2]  = colour;
    v[V_ACTION_LO +: 2]  = action;
    v[V_TAG_LO +: 8]     = tag;
    return v;
  endfunction

  function automatic int counter_of(vrd_t v);
    return int'(v[V_REASON_LO +: 4]);
  endfunction

  function automatic string verdict_text(vrd_t v);
    return $sformatf("tag %02h set %03h way %0d prof %0d reason %0d colour %0d action %0d",
                     v[V_TAG_LO +: 8], v[V_SET_LO +: SET_W], v[V_WAY], v[V_PROFILE_LO +: 4],
                     v[V_REASON_LO +: 4], v[V_COLOUR_LO +: 2], v[V_ACTION_LO +: 2]);
  endfunction

  // --------------------------------------------------------------------------
  // Ring frames
  // --------------------------------------------------------------------------
  function automatic frame_t make_frame(logic [2:0] node, logic response, logic write,
                                        logic [1:0] status, logic [8:0] address,
                                        logic [31:0] data);
    frame_t f;
    f = '0;
    f[F_DATA_LO +: 32]    = data;
    f[F_ADDR_LO +: 9]     = address;
    f[F_STATUS_LO +: 2]   = status;
    f[F_WRITE]            = write;
    f[F_RESPONSE]         = response;
    f[F_NODE_LO +: 3]     = node;
    return f;
  endfunction

  function automatic string frame_text(frame_t f);
    return $sformatf("node %0d resp %0d write %0d status %0d addr %03h data %08h",
                     f[F_NODE_LO +: 3], f[F_RESPONSE], f[F_WRITE], f[F_STATUS_LO +: 2],
                     f[F_ADDR_LO +: 9], f[F_DATA_LO +: 32]);
  endfunction

  // Register map: mapped, writable and the bits that a write keeps
  function automatic bit reg_mapped(logic [8:0] address);
    if (address <= A_TICK) return 1'b1;
    if (address >= A_COUNT && address < A_COUNT + COUNTERS) return 1'b1;
    if (address >= A_PROFILE && address < A_PROFILE + 4 * PROFILES) return 1'b1;
    return 1'b0;
  endfunction

  function automatic logic [31:0] reg_write_mask(logic [8:0] address);
    if (address == A_TICK) return 32'h0000_00FF;
    if (address >= A_PROFILE && address < A_PROFILE + 4 * PROFILES) begin
      return (address[1] == 1'b0) ? 32'h0000_FFFF : 32'h00FF_FFFF;
    end
    return 32'h0;
  endfunction

endpackage
