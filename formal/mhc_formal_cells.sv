// ============================================================================
// mhc_formal_cells.sv  Flop cell model for formal checks
// ============================================================================

// No reset and no initial value, so the solver picks the power-up state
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
