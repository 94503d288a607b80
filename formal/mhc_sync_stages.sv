// ============================================================================
// mhc_sync_stages.sv  Synchronizer of adjustable depth for mutant checks
// ============================================================================

module mhc_sync_stages #(
  parameter int STAGES = 3
) (
  input  logic clk,
  input  logic data_in,
  output logic data_out
);

  logic [STAGES:0]   stage;
  logic [STAGES-1:0] stage_n;

  assign stage[0] = data_in;

  for (genvar i = 0; i < STAGES; i++) begin : g_stage
    DFFHQNx1_ASAP7_75t_R u_flop (
      .D   (stage[i]),
      .CLK (clk),
      .QN  (stage_n[i])
    );

    assign stage[i+1] = !stage_n[i];
  end

  assign data_out = stage[STAGES];

endmodule
