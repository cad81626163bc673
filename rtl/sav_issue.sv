// ============================================================================
// sav_issue.sv
// Issue register and stage tracking of operations
// ============================================================================

module sav_issue
  import sav_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          scan_en,

  input  logic                          grant_check,
  input  logic                          grant_update,
  input  logic                          grant_refresh,

  input  logic [SET_W-1:0]              head_set,
  input  logic [SESS_ENTRY_W-1:0]       head_session,
  input  logic [PFX_ENTRY_W-1:0]        head_prefix,
  input  logic                          head_ipv6,
  input  logic [VRD_W-V_TAG_LO-1:0]     head_tag,
  input  logic [LEN_W-1:0]              head_length,

  input  logic [SET_W-1:0]              update_set,
  input  logic [1:0]                    update_op,
  input  logic                          update_way,
  input  logic [SESS_ENTRY_W-1:0]       update_session,
  input  logic [PFX_ENTRY_W-1:0]        update_prefix,
  input  logic [POL_ENTRY_W-1:0]        update_policer,

  input  logic [SET_W-1:0]              refresh_set,

  // Coming slot edge
  output logic                          issue,
  output logic [SET_W-1:0]              issue_set,

  // Stages S2 to S6, each valid in the cycle after its edge
  output logic [6:2]                    stage_valid,
  output logic                          check_s4,
  output logic                          check_s5,
  output logic                          update_s2,
  output logic                          update_s4,
  output logic                          update_s5,
  output logic                          refresh_s4,
  output logic [SET_W-1:0]              set_s3,
  output logic [SET_W-1:0]              set_s5,
  output logic [SET_W-1:0]              set_s6,

  // S2 fields, held from r to r + 2
  output logic [SESS_ENTRY_W-1:0]       session_s2,
  output logic [PFX_ENTRY_W-1:0]        prefix_s2,
  output logic                          ipv6_s2,
  output logic [1:0]                    op_s2,
  output logic                          way_s2,

  // S4 fields, held from r + 2 to r + 4
  output logic [POL_ENTRY_W-1:0]        policer_s4,
  output logic [1:0]                    op_s4,
  output logic                          way_s4,
  output logic [VRD_W-V_TAG_LO-1:0]     tag_s4,
  output logic [LEN_W-1:0]              length_s4
);

  localparam int TAG_W = VRD_W - V_TAG_LO;

  logic                    issue_clk;
  logic                    carry_clk;
  logic [6:2]              valid_q;
  logic [5:2]              check_q;
  logic [5:2]              update_q;
  logic [4:2]              refresh_q;
  logic [6:2][SET_W-1:0]   set_q;

  logic [SESS_ENTRY_W-1:0] session_s2_q;
  logic [PFX_ENTRY_W-1:0]  prefix_s2_q;
  logic [POL_ENTRY_W-1:0]  policer_s2_q;
  logic                    ipv6_s2_q;
  logic [TAG_W-1:0]        tag_s2_q;
  logic [LEN_W-1:0]        length_s2_q;
  logic [1:0]              op_s2_q;
  logic                    way_s2_q;

  logic [POL_ENTRY_W-1:0]  policer_s4_q;
  logic [1:0]              op_s4_q;
  logic                    way_s4_q;
  logic [TAG_W-1:0]        tag_s4_q;
  logic [LEN_W-1:0]        length_s4_q;

  assign issue     = grant_check || grant_update || grant_refresh;

  always_comb begin
    issue_set = refresh_set;
    if (grant_check) begin
      issue_set = head_set;
    end else if (grant_update) begin
      issue_set = update_set;
    end
  end

  // Kind and set of each stage
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_q   <= '0;
      check_q   <= '0;
      update_q  <= '0;
      refresh_q <= '0;
    end else begin
      valid_q   <= {valid_q[5:2], issue};
      check_q   <= {check_q[4:2], grant_check};
      update_q  <= {update_q[4:2], grant_update};
      refresh_q <= {refresh_q[3:2], grant_refresh};
    end
  end

  always_ff @(posedge clk) begin
    set_q <= {set_q[5:2], issue_set};
  end

  assign stage_valid = valid_q;
  assign check_s4    = check_q[4];
  assign check_s5    = check_q[5];
  assign update_s2   = update_q[2];
  assign update_s4   = update_q[4];
  assign update_s5   = update_q[5];
  assign refresh_s4  = refresh_q[4];
  assign set_s3      = set_q[3];
  assign set_s5      = set_q[5];
  assign set_s6      = set_q[6];

  // S2 fields
  sav_clock_gate u_issue_gate (
    .clk     (clk),
    .enable  (issue),
    .scan_en (scan_en),
    .gclk    (issue_clk)
  );

  always_ff @(posedge issue_clk) begin
    session_s2_q <= grant_check ? head_session : update_session;
    prefix_s2_q  <= grant_check ? head_prefix  : update_prefix;
    policer_s2_q <= update_policer;
    op_s2_q      <= update_op;
    way_s2_q     <= update_way;
    ipv6_s2_q    <= head_ipv6;
    tag_s2_q     <= head_tag;
    length_s2_q  <= head_length;
  end

  assign session_s2 = session_s2_q;
  assign prefix_s2  = prefix_s2_q;
  assign ipv6_s2    = ipv6_s2_q;
  assign op_s2      = op_s2_q;
  assign way_s2     = way_s2_q;

  // S4 fields for the policer and the verdict
  sav_clock_gate u_carry_gate (
    .clk     (clk),
    .enable  (valid_q[3]),
    .scan_en (scan_en),
    .gclk    (carry_clk)
  );

  always_ff @(posedge carry_clk) begin
    policer_s4_q <= policer_s2_q;
    op_s4_q      <= op_s2_q;
    way_s4_q     <= way_s2_q;
    tag_s4_q     <= tag_s2_q;
    length_s4_q  <= length_s2_q;
  end

  assign policer_s4 = policer_s4_q;
  assign op_s4      = op_s4_q;
  assign way_s4     = way_s4_q;
  assign tag_s4     = tag_s4_q;
  assign length_s4  = length_s4_q;

endmodule
