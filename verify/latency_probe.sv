// Edges at which each engine's context store and match output register load.
module latency_engine_watch #(parameter int ENGINE = 0) (
  input logic        clk,
  input int          edge_number,
  input logic [1:0]  cluster_id,
  input logic        west_valid,
  input logic [47:0] west_tag,
  input logic        fill,
  input logic        match_valid
);

  int   west_edge = -1;
  logic match_before = 1'b0;

  // Values read here are those that the edge samples.
  always @(posedge clk) begin
    if (west_valid && !west_tag[47] && west_tag[44:43] == cluster_id && west_tag[42:40] == ENGINE)
      west_edge = edge_number;
    if (fill && west_edge >= 0)
      $display("PROBE engine %0d: west to store %0d", ENGINE, edge_number - west_edge);
    if (match_valid && !match_before && west_edge >= 0)
      $display("PROBE engine %0d: west to match register %0d", ENGINE, edge_number - 1 - west_edge);
    match_before = match_valid;
  end

endmodule

`ifndef CLUSTER_BENCH
`define CLUSTER_BENCH dfa_cluster_tb
`endif

module latency_probe;

  int edge_number = 0;

  always @(posedge `CLUSTER_BENCH.clk)
    edge_number <= edge_number + 1;

  latency_engine_watch #(0) u_watch0 (`CLUSTER_BENCH.clk, edge_number, `CLUSTER_BENCH.cluster_id,
    `CLUSTER_BENCH.west_valid, `CLUSTER_BENCH.west_tag, `CLUSTER_BENCH.dut.u_engine0.fill,
    `CLUSTER_BENCH.dut.u_engine0.match_valid);
  latency_engine_watch #(1) u_watch1 (`CLUSTER_BENCH.clk, edge_number, `CLUSTER_BENCH.cluster_id,
    `CLUSTER_BENCH.west_valid, `CLUSTER_BENCH.west_tag, `CLUSTER_BENCH.dut.u_engine1.fill,
    `CLUSTER_BENCH.dut.u_engine1.match_valid);
  latency_engine_watch #(2) u_watch2 (`CLUSTER_BENCH.clk, edge_number, `CLUSTER_BENCH.cluster_id,
    `CLUSTER_BENCH.west_valid, `CLUSTER_BENCH.west_tag, `CLUSTER_BENCH.dut.u_engine2.fill,
    `CLUSTER_BENCH.dut.u_engine2.match_valid);
  latency_engine_watch #(3) u_watch3 (`CLUSTER_BENCH.clk, edge_number, `CLUSTER_BENCH.cluster_id,
    `CLUSTER_BENCH.west_valid, `CLUSTER_BENCH.west_tag, `CLUSTER_BENCH.dut.u_engine3.fill,
    `CLUSTER_BENCH.dut.u_engine3.match_valid);
  latency_engine_watch #(4) u_watch4 (`CLUSTER_BENCH.clk, edge_number, `CLUSTER_BENCH.cluster_id,
    `CLUSTER_BENCH.west_valid, `CLUSTER_BENCH.west_tag, `CLUSTER_BENCH.dut.u_engine4.fill,
    `CLUSTER_BENCH.dut.u_engine4.match_valid);
  latency_engine_watch #(5) u_watch5 (`CLUSTER_BENCH.clk, edge_number, `CLUSTER_BENCH.cluster_id,
    `CLUSTER_BENCH.west_valid, `CLUSTER_BENCH.west_tag, `CLUSTER_BENCH.dut.u_engine5.fill,
    `CLUSTER_BENCH.dut.u_engine5.match_valid);
  latency_engine_watch #(6) u_watch6 (`CLUSTER_BENCH.clk, edge_number, `CLUSTER_BENCH.cluster_id,
    `CLUSTER_BENCH.west_valid, `CLUSTER_BENCH.west_tag, `CLUSTER_BENCH.dut.u_engine6.fill,
    `CLUSTER_BENCH.dut.u_engine6.match_valid);
  latency_engine_watch #(7) u_watch7 (`CLUSTER_BENCH.clk, edge_number, `CLUSTER_BENCH.cluster_id,
    `CLUSTER_BENCH.west_valid, `CLUSTER_BENCH.west_tag, `CLUSTER_BENCH.dut.u_engine7.fill,
    `CLUSTER_BENCH.dut.u_engine7.match_valid);

endmodule

bind `CLUSTER_BENCH latency_probe u_latency_probe ();
