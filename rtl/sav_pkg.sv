// ============================================================================
// sav_pkg.sv
// Sizes, field positions and codes of Benitoite-SAV
// ============================================================================

package sav_pkg;

  // --------------------------------------------------------------------------
  // Sizes
  // --------------------------------------------------------------------------
  localparam int DESC_W          = 256;
  localparam int UPD_W           = 320;
  localparam int VRD_W           = 32;
  localparam int PT_W            = 544;
  localparam int RING_W          = 48;
  localparam int NODE_W          = 3;
  localparam int SCAN_W          = 32;

  localparam int SET_W           = 9;
  localparam int ROW_W           = 8;
  localparam int WAYS            = 2;
  localparam int KEY_W           = 24;

  localparam int SESS_ENTRY_W    = 128;
  localparam int PFX_ENTRY_W     = 64;
  localparam int POL_ENTRY_W     = 64;
  localparam int SESS_ROW_W      = WAYS * SESS_ENTRY_W;
  localparam int PFX_ROW_W       = WAYS * PFX_ENTRY_W;
  localparam int POL_ROW_W       = WAYS * POL_ENTRY_W;

  localparam int CREDITS         = 3;
  localparam int QUEUE_DEPTH     = 3;
  localparam int RESERVED_EVERY  = 16;
  localparam int REFRESH_EVERY   = 32;
  localparam int TICK_UNIT       = 32;
  localparam int STAMP_W         = 12;
  localparam int TOKEN_W         = 24;
  localparam int RATE_W          = 16;
  localparam int LEN_W           = 16;
  localparam int PROFILES        = 16;
  localparam int PROFILE_W       = 4;
  localparam int PROFILE_BITS    = 2 * RATE_W + 2 * TOKEN_W;
  localparam int COUNTERS        = 7;
  localparam int COUNT_W         = 32;

  localparam int TICK_W          = 8;
  localparam int REG_ADDR_W      = 9;
  localparam int REG_DATA_W      = 32;

  // --------------------------------------------------------------------------
  // Descriptor fields (desc_data)
  // --------------------------------------------------------------------------
  localparam int D_KEY_TYPE      = 0;
  localparam int D_IPV6          = 1;
  localparam int D_TAG_LO        = 8;
  localparam int D_PORT_LO       = 16;
  localparam int D_CVLAN_LO      = 24;
  localparam int D_SVLAN_LO      = 36;
  localparam int D_SESSION_LO    = 48;
  localparam int D_LEN_LO        = 64;
  localparam int D_MAC_LO        = 80;
  localparam int D_SRC_LO        = 128;

  // --------------------------------------------------------------------------
  // Update fields (upd_data)
  // --------------------------------------------------------------------------
  localparam int U_PEAK_LO       = 81;
  localparam int U_COMMIT_LO     = 105;
  localparam int U_PROFILE_LO    = 129;
  localparam int U_PREFIX6_LO    = 133;
  localparam int U_V6_OK         = 197;
  localparam int U_V4_OK         = 198;
  localparam int U_LEN6_LO       = 199;
  localparam int U_LEN4_LO       = 206;
  localparam int U_IPV4_LO       = 212;
  localparam int U_MAC_LO        = 244;
  localparam int U_KEY_LO        = 292;
  localparam int U_KEY_TYPE      = 316;
  localparam int U_WAY           = 317;
  localparam int U_OP_LO         = 318;

  localparam logic [1:0] OP_SETUP    = 2'd1;
  localparam logic [1:0] OP_TEARDOWN = 2'd2;

  // --------------------------------------------------------------------------
  // Session entry fields (one way, 128 bits)
  // --------------------------------------------------------------------------
  localparam int S_V6_OK         = 7;
  localparam int S_V4_OK         = 8;
  localparam int S_LEN6_LO       = 9;
  localparam int S_LEN4_LO       = 16;
  localparam int S_IPV4_LO       = 22;
  localparam int S_MAC_LO        = 54;
  localparam int S_KEY_LO        = 102;
  localparam int S_KEY_TYPE      = 126;
  localparam int S_VALID         = 127;

  // --------------------------------------------------------------------------
  // Policer entry fields (one way, 64 bits)
  // --------------------------------------------------------------------------
  localparam int P_STAMP_LO      = 0;
  localparam int P_PEAK_LO       = 12;
  localparam int P_COMMIT_LO     = 36;
  localparam int P_PROFILE_LO    = 60;

  // --------------------------------------------------------------------------
  // Rate profile fields (80 bits each)
  // --------------------------------------------------------------------------
  localparam int R_CIR_LO        = 0;
  localparam int R_PIR_LO        = 16;
  localparam int R_CBS_LO        = 32;
  localparam int R_PBS_LO        = 56;

  // --------------------------------------------------------------------------
  // Verdict fields (vrd_data)
  // --------------------------------------------------------------------------
  localparam int V_PROFILE_LO    = 2;
  localparam int V_WAY           = 6;
  localparam int V_SET_LO        = 7;
  localparam int V_REASON_LO     = 16;
  localparam int V_COLOUR_LO     = 20;
  localparam int V_ACTION_LO     = 22;
  localparam int V_TAG_LO        = 24;

  localparam logic [1:0] ACT_FORWARD = 2'd0;
  localparam logic [1:0] ACT_MARKED  = 2'd1;
  localparam logic [1:0] ACT_DROP    = 2'd2;

  localparam logic [1:0] COL_GREEN   = 2'd0;
  localparam logic [1:0] COL_YELLOW  = 2'd1;
  localparam logic [1:0] COL_RED     = 2'd2;
  localparam logic [1:0] COL_NONE    = 2'd3;

  localparam logic [3:0] WHY_PASS       = 4'd0;
  localparam logic [3:0] WHY_NO_SESSION = 4'd1;
  localparam logic [3:0] WHY_MAC        = 4'd2;
  localparam logic [3:0] WHY_IPV4       = 4'd3;
  localparam logic [3:0] WHY_IPV6       = 4'd4;
  localparam logic [3:0] WHY_RED        = 4'd5;

  // --------------------------------------------------------------------------
  // Ring frame fields (48 bits)
  // --------------------------------------------------------------------------
  localparam int F_DATA_LO       = 0;
  localparam int F_ADDR_LO       = 32;
  localparam int F_STATUS_LO     = 41;
  localparam int F_WRITE         = 43;
  localparam int F_RESPONSE      = 44;
  localparam int F_NODE_LO       = 45;

  localparam logic [1:0] ST_OK       = 2'd0;
  localparam logic [1:0] ST_BUSY     = 2'd1;
  localparam logic [1:0] ST_ERROR    = 2'd2;

  // --------------------------------------------------------------------------
  // Register map (word addresses)
  // --------------------------------------------------------------------------
  localparam logic [8:0] A_ID        = 9'h000;
  localparam logic [8:0] A_STATUS    = 9'h001;
  localparam logic [8:0] A_TICK      = 9'h002;
  localparam logic [8:0] A_COUNT     = 9'h010;
  localparam logic [8:0] A_PROFILE   = 9'h100;

  localparam logic [31:0] ID_VALUE   = 32'h5341_5601;

  // Counter order: forwarded, then the drop reasons 1 to 5, then updates
  localparam int C_FORWARD       = 0;
  localparam int C_UPDATE        = 6;

endpackage
