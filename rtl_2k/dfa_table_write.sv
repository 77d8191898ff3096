// Table write bubble: pointer halves staged and written at L1, range write at L3.
module dfa_table_write
  import dfa_pkg::*;
(
  input  logic                 clk,
  input  logic                 reset,
  input  logic                 scan_en,

  input  logic                 write_valid,     // issues the bubble into L0
  input  logic [1:0]           write_table,
  input  logic                 write_high,      // pointer word half, paired by the engine
  input  logic [7:0]           write_address,
  input  logic [DATA_BITS-1:0] write_data,

  output logic                    pointer_write,
  output logic [7:0]              pointer_address,
  output logic [POINTER_WORD_BITS-1:0] pointer_data,
  output logic                 even_write,
  output logic                 odd_write,
  output logic [7:0]           range_address,
  output logic [DATA_BITS-1:0] range_data
);

  // L0 BUBBLE
  logic                 l0_low;
  logic                 l0_pointer;
  logic                 l0_even;
  logic                 l0_odd;
  logic [7:0]           l0_address;
  logic [DATA_BITS-1:0] l0_data;
  logic                 l0_clk;

  always_ff @(posedge clk) begin
    if (reset) begin
      l0_low <= 1'b0;
      l0_pointer <= 1'b0;
      l0_even <= 1'b0;
      l0_odd <= 1'b0;
    end else begin
      l0_low <= write_valid && (write_table == TABLE_POINTER) && !write_high;
      l0_pointer <= write_valid && (write_table == TABLE_POINTER) && write_high;
      l0_even <= write_valid && (write_table == TABLE_EVEN);
      l0_odd <= write_valid && (write_table == TABLE_ODD);
    end
  end

  clock_gate u_gate_l0 (
    .clk         (clk),
    .enable      (write_valid || reset),
    .test_enable (scan_en),
    .gated_clk   (l0_clk)
  );

  always_ff @(posedge l0_clk) begin
    l0_address <= write_address;
    l0_data <= write_data;
  end

  // POINTER STAGING
  // The SRAM has no write mask, so a low half waits here and is written with its
  // high half in one cycle. The engine drops a high half that has no low half of
  // its word staged, so the staged half always belongs to the word written.
  logic [DATA_BITS-1:0] staged_low;
  logic                 staged_clk;

  clock_gate u_gate_staged (
    .clk         (clk),
    .enable      (l0_low || reset),
    .test_enable (scan_en),
    .gated_clk   (staged_clk)
  );

  always_ff @(posedge staged_clk) begin
    staged_low <= l0_data;
  end

  assign pointer_write = l0_pointer;
  assign pointer_address = l0_address;
  assign pointer_data = {l0_data, staged_low};

  // L1 AND L2 RANGE DATA
  // The range word is held for two more stages because a write can follow
  // in every cycle.
  logic                 l1_even;
  logic                 l1_odd;
  logic [7:0]           l1_address;
  logic [DATA_BITS-1:0] l1_data;
  logic                 l1_clk;
  logic                 l2_even;
  logic                 l2_odd;
  logic [7:0]           l2_address;
  logic [DATA_BITS-1:0] l2_data;
  logic                 l2_clk;

  always_ff @(posedge clk) begin
    if (reset) begin
      l1_even <= 1'b0;
      l1_odd <= 1'b0;
      l2_even <= 1'b0;
      l2_odd <= 1'b0;
    end else begin
      l1_even <= l0_even;
      l1_odd <= l0_odd;
      l2_even <= l1_even;
      l2_odd <= l1_odd;
    end
  end

  clock_gate u_gate_l1 (
    .clk         (clk),
    .enable      (l0_even || l0_odd || reset),
    .test_enable (scan_en),
    .gated_clk   (l1_clk)
  );

  always_ff @(posedge l1_clk) begin
    l1_address <= l0_address;
    l1_data <= l0_data;
  end

  clock_gate u_gate_l2 (
    .clk         (clk),
    .enable      (l1_even || l1_odd || reset),
    .test_enable (scan_en),
    .gated_clk   (l2_clk)
  );

  always_ff @(posedge l2_clk) begin
    l2_address <= l1_address;
    l2_data <= l1_data;
  end

  assign even_write = l2_even;
  assign odd_write = l2_odd;
  assign range_address = l2_address;
  assign range_data = l2_data;

endmodule
