// ============================================================================
// sav_window.sv
// Forwarding window of completed row sets and eviction buffer
// ============================================================================

module sav_window
  import sav_pkg::*;
#(
  parameter int WINDOW_DEPTH = 8
) (
  input  logic                                    clk,
  input  logic                                    rst_n,
  input  logic                                    scan_en,
  input  logic                                    slot_next,

  // Lookup for the coming slot edge
  input  logic [SET_W-1:0]                        lookup_set,
  output logic [WINDOW_DEPTH-1:0]                 lookup_window,
  output logic                                    lookup_evict,

  // Completed row set, inserted at r + 5
  input  logic                                    insert,
  input  logic [SET_W-1:0]                        insert_set,
  input  logic [SESS_ROW_W-1:0]                   insert_session,
  input  logic [PFX_ROW_W-1:0]                    insert_prefix,
  input  logic [POL_ROW_W-1:0]                    insert_policer,
  input  logic                                    insert_dirty_session,
  input  logic                                    insert_dirty_prefix,
  input  logic                                    insert_dirty_policer,

  // Window rows for forwarding
  output logic [WINDOW_DEPTH-1:0][SESS_ROW_W-1:0] window_session,
  output logic [WINDOW_DEPTH-1:0][PFX_ROW_W-1:0]  window_prefix,
  output logic [WINDOW_DEPTH-1:0][POL_ROW_W-1:0]  window_policer,

  // Eviction buffer
  output logic                                    evict_valid,
  output logic                                    evict_dirty_session,
  output logic                                    evict_dirty_prefix,
  output logic                                    evict_dirty_policer,
  output logic [SET_W-1:0]                        evict_set,
  output logic [SESS_ROW_W-1:0]                   evict_session,
  output logic [PFX_ROW_W-1:0]                    evict_prefix,
  output logic [POL_ROW_W-1:0]                    evict_policer
);

  typedef struct packed {
    logic [SET_W-1:0]      set;
    logic [SESS_ROW_W-1:0] session;
    logic [PFX_ROW_W-1:0]  prefix;
    logic [POL_ROW_W-1:0]  policer;
  } rows_t;

  typedef struct packed {
    logic session;
    logic prefix;
    logic policer;
  } dirty_t;

  rows_t                          insert_rows;
  dirty_t                         insert_dirty;

  logic [WINDOW_DEPTH-1:0]        valid_q;
  dirty_t [WINDOW_DEPTH-1:0]      dirty_q;
  rows_t  [WINDOW_DEPTH-1:0]      rows;
  logic   [WINDOW_DEPTH-1:0]      rows_clk;
  logic   [WINDOW_DEPTH-1:0]      head_q;

  logic   [WINDOW_DEPTH-1:0]      match;
  logic                           present;
  logic   [WINDOW_DEPTH-1:0]      write;
  logic                           evict;
  rows_t                          oldest_rows;
  dirty_t                         oldest_dirty;

  logic                           evict_valid_q;
  dirty_t                         evict_dirty_q;
  rows_t                          evict_rows_q;
  logic                           evict_clk;

  assign insert_rows.set        = insert_set;
  assign insert_rows.session    = insert_session;
  assign insert_rows.prefix     = insert_prefix;
  assign insert_rows.policer    = insert_policer;
  assign insert_dirty.session   = insert_dirty_session;
  assign insert_dirty.prefix    = insert_dirty_prefix;
  assign insert_dirty.policer   = insert_dirty_policer;

  // Lookup. A set is in the window at most once, and never in the window
  // and the eviction buffer together.
  for (genvar i = 0; i < WINDOW_DEPTH; i++) begin : g_lookup
    assign lookup_window[i] = valid_q[i] && (rows[i].set == lookup_set);
    assign match[i]         = valid_q[i] && (rows[i].set == insert_set);
  end

  assign lookup_evict = evict_valid_q && (evict_rows_q.set == lookup_set);

  // Insert in place, or at the head in place of the oldest entry
  assign present = |match;
  assign write   = {WINDOW_DEPTH{insert}} & (present ? match : head_q);
  assign evict   = insert && !present && |(valid_q & head_q);

  always_comb begin
    oldest_rows  = '0;
    oldest_dirty = '0;
    for (int i = 0; i < WINDOW_DEPTH; i++) begin
      if (head_q[i]) begin
        oldest_rows  = oldest_rows  | rows[i];
        oldest_dirty = oldest_dirty | dirty_q[i];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_q <= WINDOW_DEPTH'(1);
    end else if (insert && !present) begin
      head_q <= {head_q[WINDOW_DEPTH-2:0], head_q[WINDOW_DEPTH-1]};
    end
  end

  // Entries
  for (genvar i = 0; i < WINDOW_DEPTH; i++) begin : g_entry
    rows_t rows_q;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        valid_q[i] <= 1'b0;
        dirty_q[i] <= '0;
      end else if (write[i]) begin
        valid_q[i] <= 1'b1;
        dirty_q[i] <= match[i] ? (dirty_q[i] | insert_dirty) : insert_dirty;
      end
    end

    sav_clock_gate u_gate (
      .clk     (clk),
      .enable  (write[i]),
      .scan_en (scan_en),
      .gclk    (rows_clk[i])
    );

    always_ff @(posedge rows_clk[i]) begin
      rows_q <= insert_rows;
    end

    assign rows[i]           = rows_q;
    assign window_session[i] = rows_q.session;
    assign window_prefix[i]  = rows_q.prefix;
    assign window_policer[i] = rows_q.policer;
  end

  // Eviction buffer, written to the macros at the next edge between slot
  // edges and emptied there
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      evict_valid_q <= 1'b0;
      evict_dirty_q <= '0;
    end else if (!slot_next) begin
      evict_valid_q <= evict;
      if (evict) begin
        evict_dirty_q <= oldest_dirty;
      end
    end
  end

  sav_clock_gate u_evict_gate (
    .clk     (clk),
    .enable  (evict),
    .scan_en (scan_en),
    .gclk    (evict_clk)
  );

  always_ff @(posedge evict_clk) begin
    evict_rows_q <= oldest_rows;
  end

  assign evict_valid         = evict_valid_q;
  assign evict_dirty_session = evict_dirty_q.session;
  assign evict_dirty_prefix  = evict_dirty_q.prefix;
  assign evict_dirty_policer = evict_dirty_q.policer;
  assign evict_set           = evict_rows_q.set;
  assign evict_session       = evict_rows_q.session;
  assign evict_prefix        = evict_rows_q.prefix;
  assign evict_policer       = evict_rows_q.policer;

endmodule
