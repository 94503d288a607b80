// ============================================================================
// mhc_tb_cells.sv  Functional models of the cells that the RTL instantiates
// ============================================================================

module DFFHQNx1_ASAP7_75t_R (
  input  logic D,
  input  logic CLK,
  output logic QN
);

  logic state;

  always_ff @(posedge CLK)
    state <= D;

  assign QN = !state;

endmodule

module ICGx1_ASAP7_75t_R (
  input  logic ENA,
  input  logic SE,
  input  logic CLK,
  output logic GCLK
);

  logic open_latch;

  // Enable latched while the clock is low
  always_latch
    if (!CLK)
      open_latch = ENA || SE;

  assign GCLK = CLK && open_latch;

endmodule
