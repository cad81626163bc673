// ============================================================================
// sav_regs.sv
// Core registers, drop counters and rate profiles
// ============================================================================

module sav_regs
  import sav_pkg::*;
(
  input  logic                                  clk,
  input  logic                                  rst_n,
  input  logic                                  scan_en,

  input  logic                                  access,
  input  logic                                  write,
  input  logic [REG_ADDR_W-1:0]                 addr,
  input  logic [REG_DATA_W-1:0]                 wdata,
  output logic [REG_DATA_W-1:0]                 rdata,
  output logic [1:0]                            status,

  input  logic                                  init_done,
  input  logic                                  update_held,
  input  logic [COUNTERS-1:0]                   count_event,
  output logic [7:0]                            tick,
  output logic [PROFILES-1:0][PROFILE_BITS-1:0] profiles,
  output logic                                  profile_write_any,
  output logic [PROFILE_W-1:0]                  profile_write_index,
  output logic [PROFILE_BITS-1:0]               profile_write_value
);

  localparam int         FIELD_W         = 2;
  localparam int         PROFILE_INDEX_W = REG_ADDR_W - FIELD_W;

  localparam logic [1:0] FIELD_CIR       = 2'd0;
  localparam logic [1:0] FIELD_PIR       = 2'd1;
  localparam logic [1:0] FIELD_CBS       = 2'd2;
  localparam logic [1:0] FIELD_PBS       = 2'd3;

  logic [7:0]                       tick_q;
  logic [COUNTERS-1:0][COUNT_W-1:0] count_q;

  logic                             hit_id;
  logic                             hit_status;
  logic                             hit_tick;
  logic                             hit_count;
  logic                             hit_profile;
  logic [PROFILE_INDEX_W-1:0]       profile_index;
  logic [FIELD_W-1:0]               field;
  logic [COUNTERS-1:0]              count_select;
  logic [PROFILES-1:0]              profile_write;
  logic [PROFILES-1:0]              profile_enable;
  logic [PROFILES-1:0]              profile_clk;
  logic [PROFILE_BITS-1:0]          profile_read;
  logic [PROFILE_BITS-1:0]          profile_merged;

  // Address decode
  assign profile_index = addr[REG_ADDR_W-1:FIELD_W];
  assign field         = addr[FIELD_W-1:0];

  for (genvar i = 0; i < COUNTERS; i++) begin : g_count_select
    assign count_select[i] = (addr == A_COUNT + REG_ADDR_W'(i));
  end

  assign hit_id      = (addr == A_ID);
  assign hit_status  = (addr == A_STATUS);
  assign hit_tick    = (addr == A_TICK);
  assign hit_count   = |count_select;

  // Profiles fill 0x100 to 0x13F, so the bits above the profile number match
  assign hit_profile = (profile_index[PROFILE_INDEX_W-1:PROFILE_W]
                        == A_PROFILE[REG_ADDR_W-1:FIELD_W+PROFILE_W]);

  // Tick
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tick_q <= '0;
    end else if (access && write && hit_tick) begin
      tick_q <= wdata[7:0];
    end
  end

  assign tick = tick_q;

  // Counters
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count_q <= '0;
    end else begin
      for (int i = 0; i < COUNTERS; i++) begin
        if (count_event[i]) begin
          count_q[i] <= count_q[i] + 1'b1;
        end
      end
    end
  end

  // Rate profiles, one clock gate each. The gate also opens during reset, so
  // that the core reset clears the gated registers.
  for (genvar p = 0; p < PROFILES; p++) begin : g_profile
    logic [PROFILE_BITS-1:0] profile_q;

    assign profile_write[p]  = access && write && hit_profile
                             && (profile_index[PROFILE_W-1:0] == PROFILE_W'(p));
    assign profile_enable[p] = profile_write[p] || !rst_n;

    sav_clock_gate u_gate (
      .clk     (clk),
      .enable  (profile_enable[p]),
      .scan_en (scan_en),
      .gclk    (profile_clk[p])
    );

    always_ff @(posedge profile_clk[p]) begin
      if (!rst_n) begin
        profile_q <= '0;
      end else if (profile_write[p]) begin
        case (field)
          FIELD_CIR: profile_q[R_CIR_LO +: RATE_W]  <= wdata[RATE_W-1:0];
          FIELD_PIR: profile_q[R_PIR_LO +: RATE_W]  <= wdata[RATE_W-1:0];
          FIELD_CBS: profile_q[R_CBS_LO +: TOKEN_W] <= wdata[TOKEN_W-1:0];
          FIELD_PBS: profile_q[R_PBS_LO +: TOKEN_W] <= wdata[TOKEN_W-1:0];
        endcase
      end
    end

    assign profiles[p] = profile_q;
  end

  // Profile written at the next edge, for lookups made one cycle early
  assign profile_read = profiles[profile_index[PROFILE_W-1:0]];

  always_comb begin
    profile_merged = profile_read;
    case (field)
      FIELD_CIR: profile_merged[R_CIR_LO +: RATE_W]  = wdata[RATE_W-1:0];
      FIELD_PIR: profile_merged[R_PIR_LO +: RATE_W]  = wdata[RATE_W-1:0];
      FIELD_CBS: profile_merged[R_CBS_LO +: TOKEN_W] = wdata[TOKEN_W-1:0];
      FIELD_PBS: profile_merged[R_PBS_LO +: TOKEN_W] = wdata[TOKEN_W-1:0];
    endcase
  end

  assign profile_write_any   = |profile_write;
  assign profile_write_index = profile_index[PROFILE_W-1:0];
  assign profile_write_value = profile_merged;

  // Read data

  always_comb begin
    rdata = '0;
    if (hit_id) begin
      rdata = ID_VALUE;
    end
    if (hit_status) begin
      rdata[0] = init_done;
      rdata[1] = update_held;
    end
    if (hit_tick) begin
      rdata[7:0] = tick_q;
    end
    for (int i = 0; i < COUNTERS; i++) begin
      if (count_select[i]) begin
        rdata = count_q[i];
      end
    end
    if (hit_profile) begin
      case (field)
        FIELD_CIR: rdata[RATE_W-1:0]  = profile_read[R_CIR_LO +: RATE_W];
        FIELD_PIR: rdata[RATE_W-1:0]  = profile_read[R_PIR_LO +: RATE_W];
        FIELD_CBS: rdata[TOKEN_W-1:0] = profile_read[R_CBS_LO +: TOKEN_W];
        FIELD_PBS: rdata[TOKEN_W-1:0] = profile_read[R_PBS_LO +: TOKEN_W];
      endcase
    end
  end

  // Access status
  assign status = (hit_id || hit_status || hit_tick || hit_count || hit_profile) ? ST_OK : ST_ERROR;

endmodule
