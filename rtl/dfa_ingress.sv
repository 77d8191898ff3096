// West port register and the cluster and engine decode of the chunk tag.
module dfa_ingress
  import dfa_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic [1:0]           cluster_id,
  input  logic                 west_valid,
  input  logic [DATA_BITS-1:0] west_data,
  input  logic [TAG_BITS-1:0]  west_tag,
  output logic                 spine_valid,
  output logic [DATA_BITS-1:0] spine_data,
  output logic [TAG_BITS-1:0]  spine_tag,
  output logic [ENGINES-1:0]   deliver        // chunk or table write for engine k
);

  logic own_cluster;

  // WEST REGISTER
  always_ff @(posedge clk) begin
    if (!rst_n)
      spine_valid <= 1'b0;
    else
      spine_valid <= west_valid;
  end

  always_ff @(posedge clk) begin
    spine_data <= west_data;
    spine_tag  <= west_tag;
  end

  // CLUSTER AND ENGINE DECODE
  assign own_cluster = spine_tag[TAG_CLUSTER_HI:TAG_CLUSTER_LO] == cluster_id;

  always_comb begin
    for (int engine = 0; engine < ENGINES; engine++) begin
      deliver[engine] = spine_valid && own_cluster && spine_tag[TAG_ENGINE_HI:TAG_ENGINE_LO] == 3'(engine);
    end
  end

endmodule
