// ============================================================================
// scan_shift_sim.sv
// Shift-mode testbench that measures every scan chain
// ============================================================================

`timescale 1ns/1ps

module scan_shift_sim #(
  parameter int CHAINS    = 32,
  parameter int SEARCH    = 2000,
  parameter int WINDOW    = 256,
  parameter int PERIOD_NS = 10
);

  localparam int BITS = SEARCH + WINDOW;

  // ==========================================================================
  // Clocks
  // ==========================================================================

  logic free_clk  = 1'b0;
  logic core_run  = 1'b0;
  logic ring_run  = 1'b0;
  logic clk;
  logic ring_clk;

  // Both clocks share one phase. A run enable changes only while the free
  // clock is low, so a stopped clock gets no partial pulse.
  always #(PERIOD_NS / 2.0) free_clk = ~free_clk;

  assign clk      = free_clk & core_run;
  assign ring_clk = free_clk & ring_run;

  // ==========================================================================
  // Design in shift mode
  // ==========================================================================

  logic [CHAINS-1:0] scan_in  = '0;
  logic [CHAINS-1:0] scan_out;

  scan_shift_dut u_dut (
    .clk        (clk),
    .ring_clk   (ring_clk),
    .scan_en    (1'b1),
    .test_mode  (1'b1),
    .rst_n      (1'b1),
    .ring_rst_n (1'b1),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // ==========================================================================
  // One shift run
  // ==========================================================================

  bit [BITS-1:0] sent     [CHAINS];
  bit [BITS-1:0] received [CHAINS];
  int            length   [CHAINS];
  int            polarity [CHAINS];

  // Shifts BITS random bits through every chain. scan_out is sampled after
  // the new scan_in is driven and before the edge that takes it, so that a
  // chain of n flops shows the bit sent n edges earlier.
  task automatic shift_run(input bit run_core, input bit run_ring);
    @(negedge free_clk);
    core_run = run_core;
    ring_run = run_ring;
    for (int t = 0; t < BITS; t++) begin
      for (int c = 0; c < CHAINS; c++) begin
        sent[c][t] = 1'($urandom);
      end
      for (int c = 0; c < CHAINS; c++) begin
        scan_in[c] = sent[c][t];
      end
      #(PERIOD_NS / 4.0);
      for (int c = 0; c < CHAINS; c++) begin
        received[c][t] = scan_out[c];
      end
      @(negedge free_clk);
    end
    core_run = 1'b0;
    ring_run = 1'b0;
  endtask

  // The shortest delay at which the last WINDOW bits out equal the bits in,
  // each bit inverted or each bit kept. -1 where no delay up to SEARCH fits.
  task automatic measure();
    bit [WINDOW-1:0] difference;
    for (int c = 0; c < CHAINS; c++) begin
      length[c]   = -1;
      polarity[c] = 0;
      for (int delay = 0; delay <= SEARCH; delay++) begin
        difference = received[c][SEARCH +: WINDOW] ^ sent[c][SEARCH - delay +: WINDOW];
        if (difference == '0 || difference == '1) begin
          length[c]   = delay;
          polarity[c] = int'(difference[0]);
          break;
        end
      end
    end
  endtask

  // ==========================================================================
  // Runs: both clocks, then each clock alone
  // ==========================================================================

  string names [3] = '{"both", "clk", "ring_clk"};

  initial begin
    void'($urandom(32'd20250101));
    repeat (4) @(negedge free_clk);

    for (int run = 0; run < 3; run++) begin
      shift_run(run != 2, run != 1);
      measure();
      for (int c = 0; c < CHAINS; c++) begin
        $display("CHAIN %0d run %s length %0d inverted %0d", c, names[run], length[c], polarity[c]);
      end
    end

    $display("SHIFT DONE");
    $finish;
  end

endmodule
