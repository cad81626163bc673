// ============================================================================
// sav_compare.sv
// Way compare and source address checks at S4
// ============================================================================

module sav_compare
  import sav_pkg::*;
(
  input  logic                    clk,

  input  logic                    valid_s3,
  input  logic [SESS_ENTRY_W-1:0] probe_session,
  input  logic [PFX_ENTRY_W-1:0]  probe_prefix,
  input  logic                    probe_ipv6,
  input  logic [SESS_ROW_W-1:0]   session_s3,
  input  logic [PFX_ROW_W-1:0]    prefix_s3,

  output logic                    hit_s4,
  output logic                    hit_way_s4,
  output logic [3:0]              reason_s4
);

  localparam int MAC_W  = S_KEY_LO - S_MAC_LO;
  localparam int IPV4_W = S_MAC_LO - S_IPV4_LO;
  localparam int LEN4_W = S_IPV4_LO - S_LEN4_LO;
  localparam int LEN6_W = S_LEN4_LO - S_LEN6_LO;

  logic [WAYS-1:0]        key_match;
  logic [WAYS-1:0]        mac_match;
  logic [WAYS-1:0]        ipv4_match;
  logic [WAYS-1:0]        ipv6_match;
  logic                   hit;
  logic                   hit_way;
  logic [3:0]             reason;

  logic                   hit_q;
  logic                   hit_way_q;
  logic [3:0]             reason_q;

  // Each way in parallel; the probe has the session entry layout
  for (genvar w = 0; w < WAYS; w++) begin : g_way
    logic [SESS_ENTRY_W-1:0] entry;
    logic [PFX_ENTRY_W-1:0]  prefix;
    logic [IPV4_W-1:0]       mask4;
    logic [PFX_ENTRY_W-1:0]  mask6;

    assign entry  = session_s3[w*SESS_ENTRY_W +: SESS_ENTRY_W];
    assign prefix = prefix_s3[w*PFX_ENTRY_W +: PFX_ENTRY_W];

    // Top len bits; lengths above the width shift everything out
    assign mask4  = ~({IPV4_W{1'b1}} >> entry[S_LEN4_LO +: LEN4_W]);
    assign mask6  = ~({PFX_ENTRY_W{1'b1}} >> entry[S_LEN6_LO +: LEN6_W]);

    assign key_match[w]  = entry[S_VALID]
                        && (entry[S_KEY_TYPE] == probe_session[S_KEY_TYPE])
                        && (entry[S_KEY_LO +: KEY_W] == probe_session[S_KEY_LO +: KEY_W]);
    assign mac_match[w]  = (entry[S_MAC_LO +: MAC_W] == probe_session[S_MAC_LO +: MAC_W]);
    assign ipv4_match[w] = entry[S_V4_OK]
                        && (((entry[S_IPV4_LO +: IPV4_W] ^ probe_session[S_IPV4_LO +: IPV4_W])
                             & mask4) == '0);
    assign ipv6_match[w] = entry[S_V6_OK]
                        && (((prefix ^ probe_prefix) & mask6) == '0);
  end

  // Way 0 wins when both ways hold the key
  assign hit     = |key_match;
  assign hit_way = !key_match[0] && key_match[1];

  always_comb begin
    reason = WHY_PASS;
    if (!hit) begin
      reason = WHY_NO_SESSION;
    end else if (!mac_match[hit_way]) begin
      reason = WHY_MAC;
    end else if (probe_ipv6 && !ipv6_match[hit_way]) begin
      reason = WHY_IPV6;
    end else if (!probe_ipv6 && !ipv4_match[hit_way]) begin
      reason = WHY_IPV4;
    end
  end

  // S4 register
  always_ff @(posedge clk) begin
    if (valid_s3) begin
      hit_q     <= hit;
      hit_way_q <= hit_way;
      reason_q  <= reason;
    end
  end

  assign hit_s4     = hit_q;
  assign hit_way_s4 = hit_way_q;
  assign reason_s4  = reason_q;

endmodule
