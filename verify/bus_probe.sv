// Data toggles of the cluster's wide buses in cycles with their valid low and high.
module bus_toggle_count #(
  parameter string NAME   = "",
  parameter int    INDEX  = 0,      // engine, column or lane of a bus that repeats
  parameter int    WIDTH  = 1,
  parameter int    LANES  = 1       // equal lanes, lane 0 in the low bits, each with its own valid
) (
  input logic             clk,
  input logic [LANES-1:0] valid,
  input logic [WIDTH-1:0] data
);

  localparam int LANE_BITS = WIDTH / LANES;

  longint           cycles [2];
  longint           toggles [2];
  longint           unknown [2];
  logic [WIDTH-1:0] lane_mask [LANES];
  logic [WIDTH-1:0] last;
  bit               started = 1'b0;

  initial begin
    for (int state = 0; state < 2; state++) begin
      cycles[state] = 0;
      toggles[state] = 0;
      unknown[state] = 0;
    end
    for (int lane = 0; lane < LANES; lane++)
      lane_mask[lane] = {{(WIDTH - LANE_BITS){1'b0}}, {LANE_BITS{1'b1}}} << (lane * LANE_BITS);
  end

  // The edge samples the values of the cycle that it ends. An X bit counts no toggle.
  always @(posedge clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      if (valid[lane] === 1'b0 || valid[lane] === 1'b1) begin
        cycles[valid[lane]]++;
        if ($isunknown(data & lane_mask[lane]))
          unknown[valid[lane]]++;
        if (started)
          toggles[valid[lane]] += $countones((data ^ last) & lane_mask[lane]);
      end
    end
    last = data;
    started = 1'b1;
  end

  final
    $display("BUS %s index %0d width %0d lanes %0d low %0d %0d %0d high %0d %0d %0d", NAME, INDEX, WIDTH, LANES,
             cycles[0], toggles[0], unknown[0], cycles[1], toggles[1], unknown[1]);

endmodule

// ENGINE BUSES
`define BUS_PROBE_ENGINE(k) \
  bus_toggle_count #(.NAME("engine input register"), .INDEX(k), .WIDTH(170)) u_input``k ( \
    dfa_cluster_tb.clk, dfa_cluster_tb.dut.u_engine``k.in_valid, \
    {dfa_cluster_tb.dut.u_engine``k.in_write, dfa_cluster_tb.dut.u_engine``k.in_first, \
     dfa_cluster_tb.dut.u_engine``k.in_context, dfa_cluster_tb.dut.u_engine``k.in_flow, \
     dfa_cluster_tb.dut.u_engine``k.in_offset, dfa_cluster_tb.dut.u_engine``k.in_last, \
     dfa_cluster_tb.dut.u_engine``k.in_data}); \
  bus_toggle_count #(.NAME("engine l0"), .INDEX(k), .WIDTH(28)) u_l0_``k ( \
    dfa_cluster_tb.clk, dfa_cluster_tb.dut.u_engine``k.u_loop.l0_valid, \
    {dfa_cluster_tb.dut.u_engine``k.u_loop.l0_context, dfa_cluster_tb.dut.u_engine``k.u_loop.l0_state, \
     dfa_cluster_tb.dut.u_engine``k.u_loop.l0_byte, dfa_cluster_tb.dut.u_engine``k.u_loop.l0_pass, \
     dfa_cluster_tb.dut.u_engine``k.u_loop.l0_last}); \
  bus_toggle_count #(.NAME("engine l1"), .INDEX(k), .WIDTH(28)) u_l1_``k ( \
    dfa_cluster_tb.clk, dfa_cluster_tb.dut.u_engine``k.u_loop.l1_valid, \
    {dfa_cluster_tb.dut.u_engine``k.u_loop.l1_context, dfa_cluster_tb.dut.u_engine``k.u_loop.l1_last, \
     dfa_cluster_tb.dut.u_engine``k.u_loop.l1_state, dfa_cluster_tb.dut.u_engine``k.u_loop.l1_byte, \
     dfa_cluster_tb.dut.u_engine``k.u_loop.l1_pass}); \
  bus_toggle_count #(.NAME("engine pointer read data"), .INDEX(k), .WIDTH(128)) u_pointer``k ( \
    dfa_cluster_tb.clk, dfa_cluster_tb.dut.u_engine``k.u_loop.l1_valid, \
    dfa_cluster_tb.dut.u_engine``k.pointer_read_data); \
  bus_toggle_count #(.NAME("engine l2"), .INDEX(k), .WIDTH(59)) u_l2_``k ( \
    dfa_cluster_tb.clk, dfa_cluster_tb.dut.u_engine``k.u_loop.l2_valid, \
    {dfa_cluster_tb.dut.u_engine``k.u_loop.l2_context, dfa_cluster_tb.dut.u_engine``k.u_loop.l2_last, \
     dfa_cluster_tb.dut.u_engine``k.u_loop.l2_state, dfa_cluster_tb.dut.u_engine``k.u_loop.l2_byte, \
     dfa_cluster_tb.dut.u_engine``k.u_loop.l2_pass, dfa_cluster_tb.dut.u_engine``k.u_loop.l2_default_state, \
     dfa_cluster_tb.dut.u_engine``k.u_loop.l2_default_accept, dfa_cluster_tb.dut.u_engine``k.u_loop.l2_length, \
     dfa_cluster_tb.dut.u_engine``k.u_loop.l2_offset, dfa_cluster_tb.dut.u_engine``k.u_loop.l2_start}); \
  bus_toggle_count #(.NAME("engine l3"), .INDEX(k), .WIDTH(48)) u_l3_``k ( \
    dfa_cluster_tb.clk, dfa_cluster_tb.dut.u_engine``k.u_loop.l3_valid, \
    {dfa_cluster_tb.dut.u_engine``k.u_loop.l3_context, dfa_cluster_tb.dut.u_engine``k.u_loop.l3_last, \
     dfa_cluster_tb.dut.u_engine``k.u_loop.l3_state, dfa_cluster_tb.dut.u_engine``k.u_loop.l3_byte, \
     dfa_cluster_tb.dut.u_engine``k.u_loop.l3_odd_first, dfa_cluster_tb.dut.u_engine``k.u_loop.l3_window, \
     dfa_cluster_tb.dut.u_engine``k.u_loop.l3_more, dfa_cluster_tb.dut.u_engine``k.u_loop.l3_default_state, \
     dfa_cluster_tb.dut.u_engine``k.u_loop.l3_default_accept}); \
  bus_toggle_count #(.NAME("engine range read data"), .INDEX(k), .WIDTH(256)) u_range``k ( \
    dfa_cluster_tb.clk, dfa_cluster_tb.dut.u_engine``k.u_loop.l3_valid, \
    {dfa_cluster_tb.dut.u_engine``k.even_read_data, dfa_cluster_tb.dut.u_engine``k.odd_read_data}); \
  bus_toggle_count #(.NAME("engine l4"), .INDEX(k), .WIDTH(275)) u_l4_``k ( \
    dfa_cluster_tb.clk, dfa_cluster_tb.dut.u_engine``k.u_loop.l4_valid, \
    {dfa_cluster_tb.dut.u_engine``k.u_loop.l4_context, dfa_cluster_tb.dut.u_engine``k.u_loop.l4_last, \
     dfa_cluster_tb.dut.u_engine``k.u_loop.l4_state, dfa_cluster_tb.dut.u_engine``k.u_loop.l4_byte, \
     dfa_cluster_tb.dut.u_engine``k.u_loop.l4_window, dfa_cluster_tb.dut.u_engine``k.u_loop.l4_more, \
     dfa_cluster_tb.dut.u_engine``k.u_loop.l4_default_state, dfa_cluster_tb.dut.u_engine``k.u_loop.l4_default_accept, \
     dfa_cluster_tb.dut.u_engine``k.u_loop.l4_upper, dfa_cluster_tb.dut.u_engine``k.u_loop.l4_target, \
     dfa_cluster_tb.dut.u_engine``k.u_loop.l4_accept}); \
  bus_toggle_count #(.NAME("engine l5"), .INDEX(k), .WIDTH(171)) u_l5_``k ( \
    dfa_cluster_tb.clk, dfa_cluster_tb.dut.u_engine``k.u_loop.l5_valid, \
    {dfa_cluster_tb.dut.u_engine``k.u_loop.l5_context, dfa_cluster_tb.dut.u_engine``k.u_loop.l5_last, \
     dfa_cluster_tb.dut.u_engine``k.u_loop.l5_state, dfa_cluster_tb.dut.u_engine``k.u_loop.l5_hit, \
     dfa_cluster_tb.dut.u_engine``k.u_loop.l5_more, dfa_cluster_tb.dut.u_engine``k.u_loop.l5_default_state, \
     dfa_cluster_tb.dut.u_engine``k.u_loop.l5_default_accept, dfa_cluster_tb.dut.u_engine``k.u_loop.l5_target, \
     dfa_cluster_tb.dut.u_engine``k.u_loop.l5_accept}); \
  bus_toggle_count #(.NAME("engine l6"), .INDEX(k), .WIDTH(53)) u_l6_``k ( \
    dfa_cluster_tb.clk, dfa_cluster_tb.dut.u_engine``k.u_loop.l6_valid, \
    {dfa_cluster_tb.dut.u_engine``k.u_loop.l6_context, dfa_cluster_tb.dut.u_engine``k.u_loop.l6_last, \
     dfa_cluster_tb.dut.u_engine``k.u_loop.l6_again, dfa_cluster_tb.dut.u_engine``k.u_loop.l6_state, \
     dfa_cluster_tb.dut.u_engine``k.u_loop.l6_accept, dfa_cluster_tb.dut.u_engine``k.u_loop.l6_flow, \
     dfa_cluster_tb.dut.u_engine``k.u_loop.l6_offset, dfa_cluster_tb.dut.u_engine``k.u_loop.l6_index}); \
  bus_toggle_count #(.NAME("engine queue write"), .INDEX(k), .WIDTH(56)) u_queue``k ( \
    dfa_cluster_tb.clk, dfa_cluster_tb.dut.u_engine``k.u_queue.write_valid, \
    dfa_cluster_tb.dut.u_engine``k.u_queue.write_data); \
  bus_toggle_count #(.NAME("engine table write l0"), .INDEX(k), .WIDTH(136)) u_table``k ( \
    dfa_cluster_tb.clk, \
    dfa_cluster_tb.dut.u_engine``k.u_table_write.l0_pointer || dfa_cluster_tb.dut.u_engine``k.u_table_write.l0_even \
      || dfa_cluster_tb.dut.u_engine``k.u_table_write.l0_odd, \
    {dfa_cluster_tb.dut.u_engine``k.u_table_write.l0_address, dfa_cluster_tb.dut.u_engine``k.u_table_write.l0_data});

// CHUNK BUS OF A COLUMN
// The tap's shared fields, against the valid of each engine and of either.
`define BUS_PROBE_COLUMN(j, north) \
  bus_toggle_count #(.NAME("tap chunk bus"), .INDEX(j), .WIDTH(170)) u_tap``j ( \
    dfa_cluster_tb.clk, dfa_cluster_tb.dut.chunk_valid[j] || dfa_cluster_tb.dut.chunk_valid[north], \
    {dfa_cluster_tb.dut.chunk_write[j], dfa_cluster_tb.dut.chunk_first[j], dfa_cluster_tb.dut.chunk_context[j], \
     dfa_cluster_tb.dut.chunk_flow[j], dfa_cluster_tb.dut.chunk_offset[j], dfa_cluster_tb.dut.chunk_last[j], \
     dfa_cluster_tb.dut.chunk_data[j]}); \
  bus_toggle_count #(.NAME("chunk bus into the engine"), .INDEX(j), .WIDTH(170)) u_chunk``j ( \
    dfa_cluster_tb.clk, dfa_cluster_tb.dut.chunk_valid[j], \
    {dfa_cluster_tb.dut.chunk_write[j], dfa_cluster_tb.dut.chunk_first[j], dfa_cluster_tb.dut.chunk_context[j], \
     dfa_cluster_tb.dut.chunk_flow[j], dfa_cluster_tb.dut.chunk_offset[j], dfa_cluster_tb.dut.chunk_last[j], \
     dfa_cluster_tb.dut.chunk_data[j]}); \
  bus_toggle_count #(.NAME("chunk bus into the engine"), .INDEX(north), .WIDTH(170)) u_chunk``north ( \
    dfa_cluster_tb.clk, dfa_cluster_tb.dut.chunk_valid[north], \
    {dfa_cluster_tb.dut.chunk_write[j], dfa_cluster_tb.dut.chunk_first[j], dfa_cluster_tb.dut.chunk_context[j], \
     dfa_cluster_tb.dut.chunk_flow[j], dfa_cluster_tb.dut.chunk_offset[j], dfa_cluster_tb.dut.chunk_last[j], \
     dfa_cluster_tb.dut.chunk_data[j]});

// Credit lanes of a register stage: four lanes of {valid, engine, context}.
`define BUS_PROBE_LANES(instance, name, lanes) \
  bus_toggle_count #(.NAME(name), .WIDTH(28), .LANES(4)) instance ( \
    dfa_cluster_tb.clk, {lanes[31], lanes[23], lanes[15], lanes[7]}, \
    {lanes[30:24], lanes[22:16], lanes[14:8], lanes[6:0]});

module bus_probe;

  // PORTS AND SPINE
  bus_toggle_count #(.NAME("west port"), .WIDTH(176)) u_west (
    dfa_cluster_tb.clk, dfa_cluster_tb.west_valid, {dfa_cluster_tb.west_tag, dfa_cluster_tb.west_data});

  bus_toggle_count #(.NAME("spine, ingress register"), .WIDTH(176)) u_spine (
    dfa_cluster_tb.clk, dfa_cluster_tb.dut.spine_valid, {dfa_cluster_tb.dut.spine_tag, dfa_cluster_tb.dut.spine_data});

  bus_toggle_count #(.NAME("P1"), .WIDTH(176)) u_pass1 (
    dfa_cluster_tb.clk, dfa_cluster_tb.dut.pass1_valid, dfa_cluster_tb.dut.pass1_bus);

  bus_toggle_count #(.NAME("P2"), .WIDTH(176)) u_pass2 (
    dfa_cluster_tb.clk, dfa_cluster_tb.dut.pass2_valid, dfa_cluster_tb.dut.pass2_bus);

  bus_toggle_count #(.NAME("east port"), .WIDTH(176)) u_east (
    dfa_cluster_tb.clk, dfa_cluster_tb.east_valid, {dfa_cluster_tb.east_tag, dfa_cluster_tb.east_data});

  // COLUMN TAPS
  `BUS_PROBE_COLUMN(0, 4)
  `BUS_PROBE_COLUMN(1, 5)
  `BUS_PROBE_COLUMN(2, 6)
  `BUS_PROBE_COLUMN(3, 7)

  // MATCH CHAIN
  for (genvar engine = 0; engine < 8; engine++) begin : g_match
    bus_toggle_count #(.NAME("engine match port"), .INDEX(engine), .WIDTH(56)) u_count (
      dfa_cluster_tb.clk, dfa_cluster_tb.dut.engine_match_valid[engine], dfa_cluster_tb.dut.engine_match_data[engine]);
  end

  bus_toggle_count #(.NAME("M0 to M1"), .WIDTH(61)) u_stream1 (
    dfa_cluster_tb.clk, dfa_cluster_tb.dut.stream_valid[1], dfa_cluster_tb.dut.stream_data[1]);

  bus_toggle_count #(.NAME("M1 to M2"), .WIDTH(61)) u_stream2 (
    dfa_cluster_tb.clk, dfa_cluster_tb.dut.stream_valid[2], dfa_cluster_tb.dut.stream_data[2]);

  bus_toggle_count #(.NAME("M2 to M3"), .WIDTH(61)) u_stream3 (
    dfa_cluster_tb.clk, dfa_cluster_tb.dut.stream_valid[3], dfa_cluster_tb.dut.stream_data[3]);

  bus_toggle_count #(.NAME("match port"), .WIDTH(64)) u_match (
    dfa_cluster_tb.clk, dfa_cluster_tb.match_valid, dfa_cluster_tb.match_data);

  // CREDITS
  for (genvar engine = 0; engine < 8; engine++) begin : g_credit
    bus_toggle_count #(.NAME("engine credit port"), .INDEX(engine), .WIDTH(4)) u_count (
      dfa_cluster_tb.clk, dfa_cluster_tb.dut.engine_credit_valid[engine],
      dfa_cluster_tb.dut.engine_credit_context[engine]);
  end

  for (genvar column = 0; column < 4; column++) begin : g_lane
    bus_toggle_count #(.NAME("collector lane"), .INDEX(column), .WIDTH(7)) u_count (
      dfa_cluster_tb.clk, dfa_cluster_tb.dut.credit_lane[column][7], dfa_cluster_tb.dut.credit_lane[column][6:0]);
  end

  `BUS_PROBE_LANES(u_east_credit, "east credit port", dfa_cluster_tb.east_credit)
  `BUS_PROBE_LANES(u_forward_east, "credit forward east", dfa_cluster_tb.dut.forward_east)
  `BUS_PROBE_LANES(u_forward_middle, "credit forward middle", dfa_cluster_tb.dut.forward_middle)
  `BUS_PROBE_LANES(u_west_credit, "west credit port", dfa_cluster_tb.west_credit)

  // ENGINES
  `BUS_PROBE_ENGINE(0)
  `BUS_PROBE_ENGINE(1)
  `BUS_PROBE_ENGINE(2)
  `BUS_PROBE_ENGINE(3)
  `BUS_PROBE_ENGINE(4)
  `BUS_PROBE_ENGINE(5)
  `BUS_PROBE_ENGINE(6)
  `BUS_PROBE_ENGINE(7)

endmodule
