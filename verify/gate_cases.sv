// Cases at the bank and context clock gates of the engines, counted over a testbench run.
`ifndef CLUSTER_BENCH
`define CLUSTER_BENCH dfa_cluster_tb
`endif

module gate_cases;
  import dfa_pkg::*;

  localparam int CASES = 9;
  localparam string NAMES [CASES] = '{
    "bank: extent 12p", "bank: extent 12p+1", "bank: extent 12p+6", "bank: extent 12p+7",
    "bank: length 0, offset above 0",
    "context: fill and write-back", "context: last write-back and fill",
    "context: first chunk behind a chunk", "context: reset with both slots full"};

  int counts [CASES][2];

  // BANK BOUNDARY OF ONE LOOKUP
  // The entry and pass in L1. The second index of counts is the start word's parity.
  function automatic int boundary(logic [31:0] entry, logic [PASS_BITS-1:0] pass);
    int extent;
    int slots;
    extent = int'(entry[PTR_LENGTH_LO +: 8]) + int'(entry[PTR_OFFSET_LO +: 3]);
    slots = 12 * int'(pass);
    if ((entry[PTR_LENGTH_LO +: 8] == 8'd0) && (entry[PTR_OFFSET_LO +: 3] != 3'd0) && (pass == '0))
      return 4;
    if (extent == slots)
      return 0;
    if (extent == slots + 1)
      return 1;
    if (extent == slots + 6)
      return 2;
    if (extent == slots + 7)
      return 3;
    return -1;
  endfunction

  // ENGINES
  // The second index of a context case is the slot that the fill takes, or the head
  // slot at reset.
`define GATE_CASES_ENGINE(ENGINE) \
  always @(posedge `CLUSTER_BENCH.dut.clk) begin \
    int found; \
    if (ENGINE.u_loop.l1_valid === 1'b1) begin \
      found = boundary(ENGINE.u_loop.entry, ENGINE.u_loop.l1_pass); \
      if (found >= 0) \
        counts[found][ENGINE.u_loop.entry[PTR_START_LO]]++; \
    end \
  end \
  for (genvar c = 0; c < CONTEXTS; c++) begin \
    always @(posedge `CLUSTER_BENCH.dut.clk) begin \
      if ((ENGINE.u_store.g_context[c].fill_here === 1'b1) && \
          (ENGINE.u_store.g_context[c].writeback_here === 1'b1)) begin \
        counts[5][ENGINE.u_store.g_context[c].fill_slot]++; \
        if ((ENGINE.u_store.writeback_again === 1'b0) && (ENGINE.u_store.writeback_last === 1'b1)) \
          counts[6][ENGINE.u_store.g_context[c].fill_slot]++; \
      end \
      if ((ENGINE.u_store.g_context[c].fill_here === 1'b1) && (ENGINE.u_store.fill_first === 1'b1) && \
          (ENGINE.u_store.g_context[c].full != 2'b00)) \
        counts[7][ENGINE.u_store.g_context[c].fill_slot]++; \
      if ((ENGINE.reset === 1'b1) && (ENGINE.u_store.g_context[c].full === 2'b11)) \
        counts[8][ENGINE.u_store.g_context[c].head]++; \
    end \
  end

  `GATE_CASES_ENGINE(`CLUSTER_BENCH.dut.u_engine0)
  `GATE_CASES_ENGINE(`CLUSTER_BENCH.dut.u_engine1)
  `GATE_CASES_ENGINE(`CLUSTER_BENCH.dut.u_engine2)
  `GATE_CASES_ENGINE(`CLUSTER_BENCH.dut.u_engine3)
  `GATE_CASES_ENGINE(`CLUSTER_BENCH.dut.u_engine4)
  `GATE_CASES_ENGINE(`CLUSTER_BENCH.dut.u_engine5)
  `GATE_CASES_ENGINE(`CLUSTER_BENCH.dut.u_engine6)
  `GATE_CASES_ENGINE(`CLUSTER_BENCH.dut.u_engine7)

  final begin
    for (int c = 0; c < CASES; c++)
      $display("GATE CASE %-38s %6d %6d", NAMES[c], counts[c][0], counts[c][1]);
  end
endmodule
