// Scan shift of the cluster for power: every chain shifts a random pattern at 100 MHz.
`timescale 1ns/1ps
module power_shift_tb #(
  parameter int LOAD_EDGES = 8000,        // at least the longest chain, so that every flop holds the pattern
  parameter int WINDOW_EDGES = 256,
  parameter int SEED = 1
);
  import dfa_pkg::*;

  localparam real PERIOD_NS = 10.0;

  logic clk = 1'b0;
  logic [CLUSTER_SCAN_CHAINS-1:0] scan_in = '0;
  wire  [CLUSTER_SCAN_CHAINS-1:0] scan_out;

  always #(PERIOD_NS / 2.0) clk = ~clk;

  // Functional inputs rest at 0 and rst_n stays high, as in the scan check.
  dfa_cluster dut (
    .clk         (clk),
    .rst_n       (1'b1),
    .cluster_id  (2'd0),
    .west_valid  (1'b0),
    .west_data   ('0),
    .west_tag    ('0),
    .west_credit (),
    .east_valid  (),
    .east_data   (),
    .east_tag    (),
    .east_credit ('0),
    .match_valid (),
    .match_ready (1'b0),
    .match_data  (),
    .scan_en     (1'b1),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // PATTERN
  // A new random bit on every chain after each rising edge.
  int unsigned random_state = SEED;
  always @(negedge clk) begin
    random_state = random_state * 1664525 + 1013904223;
    scan_in <= random_state[31 -: CLUSTER_SCAN_CHAINS];
  end

  // LOAD AND WINDOW
  int unknown_edges = 0;
  bit in_window = 1'b0;

  always @(posedge clk)
    if (in_window && $isunknown(scan_out))
      unknown_edges++;

  initial begin
    string vcd;
    real window_begin;

    if (!$value$plusargs("vcd=%s", vcd))
      vcd = "power_shift.vcd";
    repeat (LOAD_EDGES - 4) @(posedge clk);
    $dumpfile(vcd);
    $dumpvars(1, dut);
    $dumpvars(1, dut.u_engine0);
    $dumpvars(1, dut.u_engine1);
    $dumpvars(1, dut.u_engine2);
    $dumpvars(1, dut.u_engine3);
    $dumpvars(1, dut.u_engine4);
    $dumpvars(1, dut.u_engine5);
    $dumpvars(1, dut.u_engine6);
    $dumpvars(1, dut.u_engine7);
    repeat (4) @(posedge clk);
    @(negedge clk);
    #(PERIOD_NS / 4.0);
    window_begin = $realtime;
    in_window = 1'b1;
    repeat (WINDOW_EDGES) @(posedge clk);
    @(negedge clk);
    #(PERIOD_NS / 4.0);
    in_window = 1'b0;
    $display("POWER WINDOW %.4f %.4f ns, period %.4f ns, %0d cycles after %0d load edges", window_begin, $realtime,
             PERIOD_NS, WINDOW_EDGES, LOAD_EDGES);
    $dumpflush;
    if (unknown_edges == 0) begin
      $display("POWER SHIFT PASS");
    end else begin
      $display("POWER SHIFT FAIL scan_out unknown at %0d edges of the window", unknown_edges);
      $error("POWER SHIFT FAIL");
    end
    $finish;
  end
endmodule
