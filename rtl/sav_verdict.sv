// ============================================================================
// sav_verdict.sv
// Verdict output register and counter events
// ============================================================================

module sav_verdict
  import sav_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,

  input  logic                      valid_s5,
  input  logic                      check_s5,
  input  logic                      update_s5,
  input  logic [SET_W-1:0]          set_s5,
  input  logic [PROFILE_W-1:0]      profile_s5,
  input  logic                      hit_s5,
  input  logic                      hit_way_s5,
  input  logic [3:0]                reason_s5,
  input  logic [1:0]                colour_s5,
  input  logic [VRD_W-V_TAG_LO-1:0] tag_s4,

  output logic                      vrd_valid,
  output logic [VRD_W-1:0]          vrd_data,
  output logic [COUNTERS-1:0]       count_event
);

  localparam int TAG_W = VRD_W - V_TAG_LO;

  logic                 check;
  logic [1:0]           action;
  logic [VRD_W-1:0]     verdict;
  logic [COUNTERS-1:0]  event_next;

  logic                 valid_q;
  logic [VRD_W-1:0]     verdict_q;
  logic [COUNTERS-1:0]  event_q;

  assign check   = valid_s5 && check_s5;

  always_comb begin
    action = ACT_DROP;
    if (reason_s5 == WHY_PASS) begin
      action = (colour_s5 == COL_YELLOW) ? ACT_MARKED : ACT_FORWARD;
    end
  end

  // Way and profile read 0 on a miss
  always_comb begin
    verdict                              = '0;
    verdict[V_PROFILE_LO +: PROFILE_W]   = hit_s5 ? profile_s5 : '0;
    verdict[V_WAY]                       = hit_s5 && hit_way_s5;
    verdict[V_SET_LO +: SET_W]           = set_s5;
    verdict[V_REASON_LO +: 4]            = reason_s5;
    verdict[V_COLOUR_LO +: 2]            = colour_s5;
    verdict[V_ACTION_LO +: 2]            = action;
    verdict[V_TAG_LO +: TAG_W]           = tag_s4;
  end

  // Forwarded checks count at index 0, drops at their reason, updates last
  always_comb begin
    for (int i = C_FORWARD; i < C_UPDATE; i++) begin
      event_next[i] = check && (reason_s5 == 4'(i - C_FORWARD));
    end
    event_next[C_UPDATE] = valid_s5 && update_s5;
  end

  // Loaded at r + 4, sampled by forwarding at r + 5
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_q   <= 1'b0;
      verdict_q <= '0;
      event_q   <= '0;
    end else begin
      valid_q   <= check;
      event_q   <= event_next;
      if (check) begin
        verdict_q <= verdict;
      end
    end
  end

  assign vrd_valid   = valid_q;
  assign vrd_data    = verdict_q;
  assign count_event = event_q;

endmodule
