// Net dump of the cluster testbench's netlists for power, run as a second top.
`timescale 1ns/1ps

`ifndef CLUSTER_BENCH
`define CLUSTER_BENCH dfa_cluster_tb
`endif

module power_dump;

  // Only the nets of the top and of each engine are dumped, one level each, because the
  // cell models' own internal wires would make the dump about twelve times larger.
  initial begin
    string vcd;
    if (!$value$plusargs("vcd=%s", vcd))
      vcd = "power_workload.vcd";
    $dumpfile(vcd);
    $dumpvars(1, `CLUSTER_BENCH.dut);
    $dumpvars(1, `CLUSTER_BENCH.dut.u_engine0);
    $dumpvars(1, `CLUSTER_BENCH.dut.u_engine1);
    $dumpvars(1, `CLUSTER_BENCH.dut.u_engine2);
    $dumpvars(1, `CLUSTER_BENCH.dut.u_engine3);
    $dumpvars(1, `CLUSTER_BENCH.dut.u_engine4);
    $dumpvars(1, `CLUSTER_BENCH.dut.u_engine5);
    $dumpvars(1, `CLUSTER_BENCH.dut.u_engine6);
    $dumpvars(1, `CLUSTER_BENCH.dut.u_engine7);
  end

  final
    $display("POWER WINDOW 0.0000 %.4f ns, period %.4f ns, the whole run", $realtime, `CLUSTER_BENCH.period_ns);

endmodule
