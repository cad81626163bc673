// ============================================================================
// sav_update_port.sv
// Update port, held update and its set index
// ============================================================================

module sav_update_port
  import sav_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    rst_n_async,
  input  logic                    scan_en,

  input  logic                    upd_valid,
  input  logic [UPD_W-1:0]        upd_data,
  output logic                    upd_ready,

  input  logic                    init_done,
  input  logic                    credit_start,
  input  logic                    issue_update,

  output logic                    update_waiting,
  output logic                    update_held,
  output logic [SET_W-1:0]        update_set,
  output logic [1:0]              update_op,
  output logic                    update_way,
  output logic [SESS_ENTRY_W-1:0] update_session,
  output logic [PFX_ENTRY_W-1:0]  update_prefix,
  output logic [POL_ENTRY_W-1:0]  update_policer
);

  localparam int OP_W   = UPD_W - U_OP_LO;
  localparam int LEN6_W = U_LEN4_LO - U_LEN6_LO;
  localparam int LEN4_W = U_IPV4_LO - U_LEN4_LO;
  localparam int IPV4_W = U_MAC_LO - U_IPV4_LO;
  localparam int MAC_W  = U_KEY_LO - U_MAC_LO;

  typedef struct packed {
    logic [OP_W-1:0]        op;
    logic                   way;
    logic                   key_type;
    logic [KEY_W-1:0]       key;
    logic [MAC_W-1:0]       mac;
    logic [IPV4_W-1:0]      ipv4;
    logic [LEN4_W-1:0]      length4;
    logic [LEN6_W-1:0]      length6;
    logic                   ipv4_allowed;
    logic                   ipv6_allowed;
    logic [PFX_ENTRY_W-1:0] prefix;
    logic [PROFILE_W-1:0]   profile;
    logic [TOKEN_W-1:0]     commit;
    logic [TOKEN_W-1:0]     peak;
  } update_t;

  logic             accept;
  logic             held_next;
  logic             ready_q;
  logic             held_q;
  logic             accept_q;
  logic             waiting_q;
  update_t          port_q;
  update_t          entry_in;
  logic [SET_W-1:0] set;
  logic             held_clk;
  update_t          held_fields_q;
  logic [SET_W-1:0] held_set_q;

  // Handshake. The gated ready is used inside too, so that no update is
  // taken in the cycle in which rst_n falls.
  assign accept    = upd_valid && ready_q && rst_n_async;
  assign held_next = accept || (held_q && !issue_update);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_q   <= 1'b0;
      held_q    <= 1'b0;
      accept_q  <= 1'b0;
      waiting_q <= 1'b0;
    end else begin
      ready_q   <= (init_done || credit_start) && !held_next;
      held_q    <= held_next;
      accept_q  <= accept;
      waiting_q <= accept_q || (waiting_q && !issue_update);
    end
  end

  assign upd_ready      = ready_q && rst_n_async;
  assign update_held    = held_q;
  assign update_waiting = waiting_q;

  // S0 port register
  always_ff @(posedge clk) begin
    port_q.op           <= upd_data[U_OP_LO +: OP_W];
    port_q.way          <= upd_data[U_WAY];
    port_q.key_type     <= upd_data[U_KEY_TYPE];
    port_q.key          <= upd_data[U_KEY_LO +: KEY_W];
    port_q.mac          <= upd_data[U_MAC_LO +: MAC_W];
    port_q.ipv4         <= upd_data[U_IPV4_LO +: IPV4_W];
    port_q.length4      <= upd_data[U_LEN4_LO +: LEN4_W];
    port_q.length6      <= upd_data[U_LEN6_LO +: LEN6_W];
    port_q.ipv4_allowed <= upd_data[U_V4_OK];
    port_q.ipv6_allowed <= upd_data[U_V6_OK];
    port_q.prefix       <= upd_data[U_PREFIX6_LO +: PFX_ENTRY_W];
    port_q.profile      <= upd_data[U_PROFILE_LO +: PROFILE_W];
    port_q.commit       <= upd_data[U_COMMIT_LO +: TOKEN_W];
    port_q.peak         <= upd_data[U_PEAK_LO +: TOKEN_W];
  end

  // S1 hash and held register. A teardown keeps only its op and way, so
  // that it writes zero entries.
  sav_hash u_hash (
    .key_type (port_q.key_type),
    .key      (port_q.key),
    .set      (set)
  );

  always_comb begin
    entry_in     = '0;
    entry_in.op  = port_q.op;
    entry_in.way = port_q.way;
    if (port_q.op == OP_SETUP) begin
      entry_in = port_q;
    end
  end

  sav_clock_gate u_held_gate (
    .clk     (clk),
    .enable  (accept_q),
    .scan_en (scan_en),
    .gclk    (held_clk)
  );

  always_ff @(posedge held_clk) begin
    held_fields_q <= entry_in;
    held_set_q    <= set;
  end

  // Entries in table layout
  assign update_set = held_set_q;
  assign update_op  = held_fields_q.op;
  assign update_way = held_fields_q.way;

  always_comb begin
    update_session                         = '0;
    update_session[S_VALID]                = (held_fields_q.op == OP_SETUP);
    update_session[S_KEY_TYPE]             = held_fields_q.key_type;
    update_session[S_KEY_LO +: KEY_W]      = held_fields_q.key;
    update_session[S_MAC_LO +: MAC_W]      = held_fields_q.mac;
    update_session[S_IPV4_LO +: IPV4_W]    = held_fields_q.ipv4;
    update_session[S_LEN4_LO +: LEN4_W]    = held_fields_q.length4;
    update_session[S_LEN6_LO +: LEN6_W]    = held_fields_q.length6;
    update_session[S_V4_OK]                = held_fields_q.ipv4_allowed;
    update_session[S_V6_OK]                = held_fields_q.ipv6_allowed;
  end

  assign update_prefix = held_fields_q.prefix;

  // The stamp is filled in at S5
  always_comb begin
    update_policer                          = '0;
    update_policer[P_PROFILE_LO +: PROFILE_W] = held_fields_q.profile;
    update_policer[P_COMMIT_LO +: TOKEN_W]  = held_fields_q.commit;
    update_policer[P_PEAK_LO +: TOKEN_W]    = held_fields_q.peak;
  end

endmodule
