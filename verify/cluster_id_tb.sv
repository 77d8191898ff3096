// Directed test of cluster_id changed inside a reset and used from the first accepting edge.
`timescale 1ns/1ps
module cluster_id_tb;
  import dfa_pkg::*;

  localparam logic [1:0] OLD_ID = 2'd1;
  localparam logic [1:0] NEW_ID = 2'd2;
  localparam int NEW_ENGINE = 5;
  localparam int OLD_ENGINE = 6;
  localparam int LOW_EDGES = 6;

  logic                           clk = 1'b0;
  logic                           rst_n = 1'b0;
  logic [1:0]                     cluster_id = OLD_ID;
  logic                           west_valid = 1'b0;
  logic [DATA_BITS-1:0]           west_data = '0;
  logic [TAG_BITS-1:0]            west_tag = '0;
  logic [CREDIT_BITS-1:0]         west_credit;
  logic                           east_valid;
  logic [DATA_BITS-1:0]           east_data;
  logic [TAG_BITS-1:0]            east_tag;
  logic [CREDIT_BITS-1:0]         east_credit = '0;
  logic                           match_valid;
  logic [RECORD_BITS-1:0]         match_data;
  logic [CLUSTER_SCAN_CHAINS-1:0] scan_out;

  always #0.5 clk = ~clk;

  dfa_cluster dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .cluster_id  (cluster_id),
    .west_valid  (west_valid),
    .west_data   (west_data),
    .west_tag    (west_tag),
    .west_credit (west_credit),
    .east_valid  (east_valid),
    .east_data   (east_data),
    .east_tag    (east_tag),
    .east_credit (east_credit),
    .match_valid (match_valid),
    .match_ready (1'b1),
    .match_data  (match_data),
    .scan_en     (1'b0),
    .scan_in     ('0),
    .scan_out    (scan_out)
  );

  function automatic logic [TAG_BITS-1:0] chunk_tag(logic [1:0] cluster, int engine);
    logic [TAG_BITS-1:0] tag = '0;
    tag[TAG_FIRST] = 1'b1;
    tag[TAG_CLUSTER_HI:TAG_CLUSTER_LO] = cluster;
    tag[TAG_ENGINE_HI:TAG_ENGINE_LO] = 3'(engine);
    tag[TAG_CONTEXT_HI:TAG_CONTEXT_LO] = 4'd3;
    tag[TAG_LASTBYTE_HI:TAG_LASTBYTE_LO] = 4'd15;
    return tag;
  endfunction

  function automatic logic [LANE_BITS-1:0] east_lane(int lane);
    return {1'b1, 3'(lane), 4'(lane + 4)};
  endfunction

  // DELIVERIES
  // Each engine's chunk valid from the column taps, counted from the first edge out of reset.
  int delivered [ENGINES];
  int edge_count = 0;
  int failures = 0;
  bit out_of_reset = 1'b0;

  always @(posedge clk) begin
    if (out_of_reset) begin
      edge_count++;
      for (int engine = 0; engine < ENGINES; engine++)
        if (dut.chunk_valid[engine] === 1'b1) delivered[engine]++;
    end
  end

  initial begin
    foreach (delivered[engine]) delivered[engine] = 0;

    // RESET
    // cluster_id moves from 1 to 2 at the fourth low edge, inside the reset.
    for (int low = 1; low <= LOW_EDGES; low++) begin
      @(negedge clk);
      if (low == 4) cluster_id = NEW_ID;
    end
    rst_n = 1'b1;
    @(posedge clk);
    out_of_reset = 1'b1;

    // FIRST ACCEPTING EDGE
    // The second edge at which rst_n is sampled high takes a chunk for the new
    // position and all four east credit lanes; the next takes a chunk for the old one.
    @(negedge clk);
    west_valid = 1'b1;
    west_tag = chunk_tag(NEW_ID, NEW_ENGINE);
    west_data = {DATA_BITS/8{8'h61}};
    for (int lane = 0; lane < 4; lane++)
      east_credit[LANE_BITS*lane +: LANE_BITS] = east_lane(lane);
    @(negedge clk);
    west_tag = chunk_tag(OLD_ID, OLD_ENGINE);
    east_credit = '0;
    @(negedge clk);
    west_valid = 1'b0;
    west_tag = '0;

    // CREDIT LANES
    // The east lanes taken at the first accepting edge leave on west_credit two edges
    // later, all but the own lane of the new position, which carries no credit yet.
    @(negedge clk);
    for (int lane = 0; lane < 4; lane++) begin
      logic [LANE_BITS-1:0] seen = west_credit[LANE_BITS*lane +: LANE_BITS];
      if (lane == NEW_ID) begin
        if (seen[LANE_BITS-1] !== 1'b0) begin
          $display("CLUSTER_ID FAIL own lane %0d carries %h after the east lanes", lane, seen);
          failures++;
        end
      end else if (seen !== east_lane(lane)) begin
        $display("CLUSTER_ID FAIL lane %0d carries %h, not the east lane %h", lane, seen, east_lane(lane));
        failures++;
      end
    end

    repeat (8) @(negedge clk);
    if (delivered[NEW_ENGINE] != 1) begin
      $display("CLUSTER_ID FAIL engine %0d took %0d chunks for cluster %0d, not 1", NEW_ENGINE,
               delivered[NEW_ENGINE], NEW_ID);
      failures++;
    end
    for (int engine = 0; engine < ENGINES; engine++)
      if (engine != NEW_ENGINE && delivered[engine] != 0) begin
        $display("CLUSTER_ID FAIL engine %0d took %0d chunks", engine, delivered[engine]);
        failures++;
      end
    if (failures == 0)
      $display("CLUSTER_ID PASS chunk for cluster %0d delivered at the first accepting edge, lanes routed by it", NEW_ID);
    $finish;
  end
endmodule
