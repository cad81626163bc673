// ============================================================================
// reset_xcheck.sv
// Four-state check of the control outputs after each reset
// ============================================================================

`timescale 1ns/1ps

module reset_xcheck;

  import sav_pkg::*;

  localparam real CORE_PERIOD = 1.111;
  localparam real RING_PERIOD = 10.0;
  localparam int  NODE        = 5;

  // Reset low time: above 8 clk cycles and 4 ring_clk cycles
  localparam real RESET_NS    = 50.0;

  // Core run after a core reset: 516 edges of initialization, then traffic
  localparam int  CORE_CYCLES = 800;
  localparam int  RING_CYCLES = 24;

  // ==========================================================================
  // Clocks and ports
  // ==========================================================================

  logic clk      = 1'b0;
  logic ring_clk = 1'b0;

  always #(CORE_PERIOD / 2.0) clk      = ~clk;
  always #(RING_PERIOD / 2.0) ring_clk = ~ring_clk;

  logic                rst_n          = 1'b1;
  logic                ring_rst_n     = 1'b1;
  logic                desc_valid     = 1'b0;
  logic [DESC_W-1:0]   desc_data      = '0;
  logic                desc_credit;
  logic [PT_W-1:0]     pt_in          = '0;
  logic                vrd_valid;
  logic [VRD_W-1:0]    vrd_data;
  logic [PT_W-1:0]     pt_out;
  logic                upd_valid      = 1'b0;
  logic [UPD_W-1:0]    upd_data       = '0;
  logic                upd_ready;
  logic                ring_in_valid  = 1'b0;
  logic [RING_W-1:0]   ring_in_data   = '0;
  logic                ring_out_valid;
  logic [RING_W-1:0]   ring_out_data;
  logic [NODE_W-1:0]   ring_node_id   = NODE_W'(NODE);
  logic [SCAN_W-1:0]   scan_in        = '0;
  logic [SCAN_W-1:0]   scan_out;

  sav dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .desc_valid     (desc_valid),
    .desc_data      (desc_data),
    .desc_credit    (desc_credit),
    .pt_in          (pt_in),
    .vrd_valid      (vrd_valid),
    .vrd_data       (vrd_data),
    .pt_out         (pt_out),
    .upd_valid      (upd_valid),
    .upd_data       (upd_data),
    .upd_ready      (upd_ready),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .ring_node_id   (ring_node_id),
    .scan_en        (1'b0),
    .test_mode      (1'b0),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // ==========================================================================
  // Checks
  // ==========================================================================

  // A domain is checked from its fourth edge after its reset input falls,
  // once the reset has reached every register, until the end of the run
  bit    check_core   = 1'b0;
  bit    check_ring   = 1'b0;
  int    unknowns     = 0;
  string phase        = "start";
  string last_unknown = "";

  task automatic report_unknown(input string name);
    unknowns++;
    last_unknown = $sformatf("%s at %0.3f ns, phase %s", name, $realtime, phase);
    if (unknowns <= 10) begin
      $display("XCHECK UNKNOWN %s", last_unknown);
    end
  endtask

  // A chain's last flop can take data from the other clock through the
  // register crossing, so scan_out is known only once both domains have
  // been reset. It is checked from then on, at the edges of both clocks.
  always @(negedge clk) begin
    if (check_core) begin
      if ($isunknown(desc_credit)) report_unknown("desc_credit");
      if ($isunknown(upd_ready))   report_unknown("upd_ready");
      if ($isunknown(vrd_valid))   report_unknown("vrd_valid");
    end
    if (check_core && check_ring) begin
      if ($isunknown(scan_out))    report_unknown($sformatf("scan_out %b", scan_out));
    end
  end

  always @(negedge ring_clk) begin
    if (check_ring) begin
      if ($isunknown(ring_out_valid)) report_unknown("ring_out_valid");
    end
    if (check_core && check_ring) begin
      if ($isunknown(scan_out))       report_unknown($sformatf("scan_out %b", scan_out));
    end
  end

  // Activity, so that outputs that never move do not pass unseen
  int credit_count  = 0;
  int verdict_count = 0;
  int update_count  = 0;
  int answer_count  = 0;

  always @(posedge clk) begin
    if (desc_credit === 1'b1)              credit_count++;
    if (vrd_valid === 1'b1)                verdict_count++;
    if (upd_valid && upd_ready === 1'b1)   update_count++;
  end

  always @(posedge ring_clk) begin
    if (ring_out_valid === 1'b1 && ring_out_data[F_RESPONSE] === 1'b1) answer_count++;
  end

  // ==========================================================================
  // Traffic
  // ==========================================================================

  // Credit-respecting descriptor sender with random keys, cleared by rst_n
  int credits = 0;
  bit sending = 1'b0;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      credits    <= 0;
      desc_valid <= 1'b0;
    end else begin
      pt_in <= {17{$urandom}};
      if (sending && credits + (desc_credit === 1'b1) > 0 && ($urandom % 3 == 0)) begin
        desc_valid <= 1'b1;
        desc_data  <= {8{$urandom}};
        credits    <= credits + (desc_credit === 1'b1) - 1;
      end else begin
        desc_valid <= 1'b0;
        credits    <= credits + (desc_credit === 1'b1);
      end
    end
  end

  // One setup of a random key, driven between edges and held until the
  // block takes it
  task automatic send_update();
    @(negedge clk);
    upd_data                      = {10{$urandom}};
    upd_data[U_OP_LO +: 2]        = OP_SETUP;
    upd_data[U_PEAK_LO - 1 : 0]   = '0;
    upd_valid                     = 1'b1;
    for (int wait_cycles = 0; wait_cycles < CORE_CYCLES; wait_cycles++) begin
      @(posedge clk);
      if (upd_ready === 1'b1 || rst_n !== 1'b1) break;
    end
    #0.1;
    upd_valid                     = 1'b0;
  endtask

  // One read of the ID register through this node
  task automatic send_ring_read();
    @(negedge ring_clk);
    ring_in_data                  = '0;
    ring_in_data[F_NODE_LO +: 3]  = NODE_W'(NODE);
    ring_in_data[F_ADDR_LO +: 9]  = A_ID;
    ring_in_valid                 = 1'b1;
    @(negedge ring_clk);
    ring_in_valid                 = 1'b0;
  endtask

  // ==========================================================================
  // Resets
  // ==========================================================================

  // A reset edge on a clock edge races the sender and the block's flops,
  // and the order differs between RTL and netlist. Each reset therefore
  // starts 333 ps after a clk edge. Clock edges fall on even picoseconds
  // and every reset edge then on odd ones, so none meets a clock edge.
  task automatic clear_of_edges();
    @(posedge clk);
    #(CORE_PERIOD * 0.3);
  endtask

  task automatic core_reset(input bit with_ring);
    clear_of_edges();
    sending = 1'b0;
    rst_n   = 1'b0;
    if (with_ring) ring_rst_n = 1'b0;
    #(RESET_NS);
    rst_n = 1'b1;
    if (with_ring) begin
      #(CORE_PERIOD * 3.3);
      ring_rst_n = 1'b1;
    end
  endtask

  task automatic ring_reset();
    clear_of_edges();
    ring_rst_n = 1'b0;
    #(RESET_NS);
    ring_rst_n = 1'b1;
  endtask

  // Arms a domain's check at its fourth edge after its reset falls. These
  // tasks are static, as Icarus does not wake the forked wait for the reset
  // edge inside an automatic task.
  task arm_core();
    fork
      begin
        @(negedge rst_n);
        repeat (4) @(posedge clk);
        check_core = 1'b1;
      end
    join_none
  endtask

  task arm_ring();
    fork
      begin
        @(negedge ring_rst_n);
        repeat (4) @(posedge ring_clk);
        check_ring = 1'b1;
      end
    join_none
  endtask

  task automatic run_core();
    sending = 1'b1;
    repeat (CORE_CYCLES / 2) @(posedge clk);
    send_update();
    repeat (CORE_CYCLES / 2) @(posedge clk);
  endtask

  task automatic run_ring();
    repeat (RING_CYCLES / 2) @(posedge ring_clk);
    send_ring_read();
    repeat (RING_CYCLES / 2) @(posedge ring_clk);
  endtask

  // ==========================================================================
  // Sequences, each from an all-X start
  // ==========================================================================

  // both: both resets, then each alone and both again in mid-traffic.
  // core, ring: one reset alone, with the other domain never reset, so only
  // the reset domain's outputs are checked.
  string sequence_name;
  int    seed = 7;

  // Watchdog
  initial begin
    #(CORE_PERIOD * CORE_CYCLES * 8);
    $display("XCHECK FAIL watchdog at %0.3f ns, phase %s", $realtime, phase);
    $finish;
  end

  initial begin
    if (!$value$plusargs("sequence=%s", sequence_name)) sequence_name = "both";
    void'($urandom(seed));
    #(CORE_PERIOD * 0.25);

    if (sequence_name == "both") begin
      phase = "both from X";
      arm_core();
      arm_ring();
      core_reset(1'b1);
      fork
        run_core();
        run_ring();
      join

      phase = "core alone";
      fork
        run_ring();
        begin
          core_reset(1'b0);
          run_core();
        end
      join

      phase = "ring alone";
      fork
        begin
          sending = 1'b1;
          repeat (CORE_CYCLES / 4) @(posedge clk);
        end
        begin
          ring_reset();
          run_ring();
        end
      join

      phase = "both in traffic";
      sending = 1'b1;
      repeat (50) @(posedge clk);
      core_reset(1'b1);
      fork
        run_core();
        run_ring();
      join
    end else if (sequence_name == "core") begin
      phase = "core from X";
      arm_core();
      core_reset(1'b0);
      run_core();
    end else if (sequence_name == "ring") begin
      phase = "ring from X";
      arm_ring();
      ring_reset();
      run_ring();
    end else begin
      $display("XCHECK FAIL unknown sequence %s", sequence_name);
      $finish;
    end

    repeat (4) @(posedge clk);
    $display("XCHECK SEQUENCE %s: %0d credits, %0d verdicts, %0d updates taken, %0d ring answers, %0d unknown",
             sequence_name, credit_count, verdict_count, update_count, answer_count, unknowns);

    if (sequence_name == "both" && (credit_count == 0 || verdict_count == 0 || update_count == 0 || answer_count == 0)) begin
      $display("XCHECK FAIL the block did not run after reset");
    end else if (unknowns == 0) begin
      $display("XCHECK PASS");
    end else begin
      $display("XCHECK UNKNOWN last: %s", last_unknown);
      $display("XCHECK FAIL");
    end
    $finish;
  end

endmodule
