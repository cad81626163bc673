// ============================================================================
// sav_ingress.sv
// Descriptor port, key hash, input queue and credits
// ============================================================================

module sav_ingress
  import sav_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          rst_n_async,
  input  logic                          scan_en,

  input  logic                          desc_valid,
  input  logic [DESC_W-1:0]             desc_data,
  output logic                          desc_credit,

  input  logic                          slot_next,
  input  logic                          init_done,
  input  logic                          credit_start,
  input  logic                          issue_check,

  output logic                          check_waiting,
  output logic [SET_W-1:0]              head_set,
  output logic [SESS_ENTRY_W-1:0]       head_session,
  output logic [PFX_ENTRY_W-1:0]        head_prefix,
  output logic                          head_ipv6,
  output logic [VRD_W-V_TAG_LO-1:0]     head_tag,
  output logic [LEN_W-1:0]              head_length
);

  localparam int TAG_W     = D_PORT_LO - D_TAG_LO;
  localparam int PORT_W    = D_CVLAN_LO - D_PORT_LO;
  localparam int VLAN_W    = D_SVLAN_LO - D_CVLAN_LO;
  localparam int SESSION_W = D_LEN_LO - D_SESSION_LO;
  localparam int MAC_W     = D_SRC_LO - D_MAC_LO;
  localparam int IPV4_W    = S_MAC_LO - S_IPV4_LO;
  localparam int IPV6_LO   = DESC_W - PFX_ENTRY_W;

  typedef struct packed {
    logic                   key_type;
    logic                   ipv6;
    logic [TAG_W-1:0]       tag;
    logic [PORT_W-1:0]      port;
    logic [VLAN_W-1:0]      cvlan;
    logic [VLAN_W-1:0]      svlan;
    logic [SESSION_W-1:0]   session;
    logic [LEN_W-1:0]       length;
    logic [MAC_W-1:0]       mac;
    logic [IPV4_W-1:0]      source4;
    logic [PFX_ENTRY_W-1:0] source6;
  } port_t;

  typedef struct packed {
    logic [SET_W-1:0]       set;
    logic                   key_type;
    logic [KEY_W-1:0]       key;
    logic                   ipv6;
    logic [TAG_W-1:0]       tag;
    logic [LEN_W-1:0]       length;
    logic [MAC_W-1:0]       mac;
    logic [IPV4_W-1:0]      source4;
    logic [PFX_ENTRY_W-1:0] source6;
  } entry_t;

  logic                                   valid_q;
  port_t                                  port_q;

  logic [KEY_W-1:0]                       key;
  logic [SET_W-1:0]                       set;
  entry_t                                 entry_in;

  logic [QUEUE_DEPTH-1:0]                 write_pointer_q;
  logic [QUEUE_DEPTH-1:0]                 read_pointer_q;
  logic [QUEUE_DEPTH-1:0]                 occupied_q;
  logic [QUEUE_DEPTH-1:0]                 entry_load;
  logic [QUEUE_DEPTH-1:0]                 entry_clk;
  entry_t [QUEUE_DEPTH-1:0]               entry;
  entry_t                                 head;

  logic [1:0]                             owed_q;
  logic [1:0]                             credit_total;
  logic                                   credit_q;

  // S0 port register. Descriptors are ignored from the fall of rst_n until
  // cycle c.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_q <= 1'b0;
    end else begin
      valid_q <= desc_valid && rst_n_async && init_done;
    end
  end

  always_ff @(posedge clk) begin
    port_q.key_type <= desc_data[D_KEY_TYPE];
    port_q.ipv6     <= desc_data[D_IPV6];
    port_q.tag      <= desc_data[D_TAG_LO +: TAG_W];
    port_q.port     <= desc_data[D_PORT_LO +: PORT_W];
    port_q.cvlan    <= desc_data[D_CVLAN_LO +: VLAN_W];
    port_q.svlan    <= desc_data[D_SVLAN_LO +: VLAN_W];
    port_q.session  <= desc_data[D_SESSION_LO +: SESSION_W];
    port_q.length   <= desc_data[D_LEN_LO +: LEN_W];
    port_q.mac      <= desc_data[D_MAC_LO +: MAC_W];
    port_q.source4  <= desc_data[D_SRC_LO +: IPV4_W];
    port_q.source6  <= desc_data[IPV6_LO +: PFX_ENTRY_W];
  end

  // S1 key selection and hash
  assign key = port_q.key_type ? {port_q.svlan, port_q.cvlan}
                               : {port_q.port, port_q.session};

  sav_hash u_hash (
    .key_type (port_q.key_type),
    .key      (key),
    .set      (set)
  );

  assign entry_in.set      = set;
  assign entry_in.key_type = port_q.key_type;
  assign entry_in.key      = key;
  assign entry_in.ipv6     = port_q.ipv6;
  assign entry_in.tag      = port_q.tag;
  assign entry_in.length   = port_q.length;
  assign entry_in.mac      = port_q.mac;
  assign entry_in.source4  = port_q.source4;
  assign entry_in.source6  = port_q.source6;

  // Queue pointers, one-hot
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer_q <= QUEUE_DEPTH'(1);
      read_pointer_q  <= QUEUE_DEPTH'(1);
      occupied_q      <= '0;
    end else begin
      if (valid_q) begin
        write_pointer_q <= {write_pointer_q[QUEUE_DEPTH-2:0], write_pointer_q[QUEUE_DEPTH-1]};
      end
      if (issue_check) begin
        read_pointer_q  <= {read_pointer_q[QUEUE_DEPTH-2:0], read_pointer_q[QUEUE_DEPTH-1]};
      end
      occupied_q <= (occupied_q & ~(read_pointer_q & {QUEUE_DEPTH{issue_check}}))
                  | entry_load;
    end
  end

  assign entry_load = write_pointer_q & {QUEUE_DEPTH{valid_q}};

  // Queue entries
  for (genvar i = 0; i < QUEUE_DEPTH; i++) begin : g_entry
    entry_t entry_q;

    sav_clock_gate u_gate (
      .clk     (clk),
      .enable  (entry_load[i]),
      .scan_en (scan_en),
      .gclk    (entry_clk[i])
    );

    always_ff @(posedge entry_clk[i]) begin
      entry_q <= entry_in;
    end

    assign entry[i] = entry_q;
  end

  // Head select
  always_comb begin
    head = '0;
    for (int i = 0; i < QUEUE_DEPTH; i++) begin
      if (read_pointer_q[i]) begin
        head = head | entry[i];
      end
    end
  end

  assign check_waiting = |(occupied_q & read_pointer_q);
  assign head_set      = head.set;
  assign head_ipv6     = head.ipv6;
  assign head_tag      = head.tag;
  assign head_length   = head.length;
  assign head_prefix   = head.source6;

  // The probe takes the session entry layout so that the compare lines up
  always_comb begin
    head_session                             = '0;
    head_session[S_KEY_TYPE]                 = head.key_type;
    head_session[S_KEY_LO +: KEY_W]          = head.key;
    head_session[S_MAC_LO +: MAC_W]          = head.mac;
    head_session[S_IPV4_LO +: IPV4_W]        = head.source4;
  end

  // Credits: three at c, c + 2 and c + 4, then one for each issued check.
  // A credit that meets another at one slot edge is held for the next.
  assign credit_total = owed_q
                      + 2'(issue_check)
                      + (credit_start ? 2'(CREDITS) : 2'd0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_q <= 1'b0;
      owed_q   <= '0;
    end else if (slot_next) begin
      credit_q <= (credit_total != '0);
      owed_q   <= credit_total - 2'(credit_total != '0);
    end else begin
      credit_q <= 1'b0;
    end
  end

  assign desc_credit = credit_q && rst_n_async;

endmodule
