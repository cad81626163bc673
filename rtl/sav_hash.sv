// ============================================================================
// sav_hash.sv
// Linear fold of a key to its set index
// ============================================================================

module sav_hash
  import sav_pkg::*;
(
  input  logic             key_type,
  input  logic [KEY_W-1:0] key,
  output logic [SET_W-1:0] set
);

  localparam int PORT_W    = D_CVLAN_LO - D_PORT_LO;
  localparam int SESSION_W = D_LEN_LO - D_SESSION_LO;
  localparam int VLAN_W    = D_SVLAN_LO - D_CVLAN_LO;
  localparam int HIGH_W    = VLAN_W - SET_W;

  logic [PORT_W-1:0]    port;
  logic [SESSION_W-1:0] session;
  logic [VLAN_W-1:0]    svlan;
  logic [VLAN_W-1:0]    cvlan;
  logic [PORT_W-1:0]    port_reversed;
  logic [SET_W-1:0]     svlan_reversed;
  logic [SET_W-1:0]     session_fold;
  logic [SET_W-1:0]     vlan_fold;

  // Key fields
  assign port    = key[SESSION_W +: PORT_W];
  assign session = key[0 +: SESSION_W];
  assign svlan   = key[VLAN_W +: VLAN_W];
  assign cvlan   = key[0 +: VLAN_W];

  for (genvar i = 0; i < PORT_W; i++) begin : g_port_reverse
    assign port_reversed[i] = port[PORT_W-1-i];
  end

  for (genvar i = 0; i < SET_W; i++) begin : g_svlan_reverse
    assign svlan_reversed[i] = svlan[SET_W-1-i];
  end

  // Folds of the interface definition, low field bits at opposite ends
  assign session_fold = session[SET_W-1:0]
                      ^ {session[SESSION_W-1:SET_W], 2'b00}
                      ^ {port_reversed, 1'b0};

  assign vlan_fold    = cvlan[SET_W-1:0]
                      ^ svlan_reversed
                      ^ {svlan[VLAN_W-1:SET_W], cvlan[VLAN_W-1:SET_W], {(SET_W-2*HIGH_W){1'b0}}};

  assign set = key_type ? vlan_fold : session_fold;

endmodule
