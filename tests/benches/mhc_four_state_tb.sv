// ============================================================================
// mhc_four_state_tb.sv  Unknown control outputs through reset
// ============================================================================

module mhc_four_state_tb;
  timeunit 1ns;
  timeprecision 1ps;

  parameter int RANKS = 8;

  localparam real CORE_PERIOD  = 1.0667;
  localparam real APB_PERIOD   = 10.0;
  localparam real APB_PHASE    = 3.371;
  localparam real SAMPLE_LEAD  = 0.005;
  localparam int  RESET_CYCLES = 8;
  localparam int  AFTER_CYCLES = 8;
  localparam int  FIRST_JUDGED = 4;
  localparam int  CORE_COUNT   = 9;
  localparam int  APB_COUNT    = 2;

  // ==========================================================================
  // Clocks, resets and idle inputs
  // ==========================================================================

  logic core_clk    = 1'b0;
  logic apb_pclk    = 1'b0;
  logic core_rst_n  = 1'b0;
  logic apb_presetn = 1'b0;

  logic         scan_en        = 1'b0;
  logic [8:0]   scan_in        = '0;
  `include "mhc_idle_ports.svh"

  mhc #(.RANKS(RANKS)) dut (.*);

  // ==========================================================================
  // Control outputs by domain
  // ==========================================================================

  string core_names [CORE_COUNT] = '{"launch_ready", "hit0_ready", "hit1_ready", "push_ready",
                                      "pop_req_ready", "pop_valid", "pop_empty", "drain_valid",
                                      "drain_last"};
  string apb_names  [APB_COUNT]  = '{"apb_pready", "apb_pslverr"};

  wire [CORE_COUNT-1:0] core_controls = {drain_last, drain_valid, pop_empty, pop_valid,
                                         pop_req_ready, push_ready, hit1_ready, hit0_ready,
                                         launch_ready};
  wire [APB_COUNT-1:0]  apb_controls  = {apb_pslverr, apb_pready};

  int   core_edges;
  int   apb_edges;
  int   core_release_edge;
  int   apb_release_edge;
  int   core_bad_edge  [CORE_COUNT];
  int   core_bad_count [CORE_COUNT];
  logic core_bad_value [CORE_COUNT];
  int   apb_bad_edge   [APB_COUNT];
  int   apb_bad_count  [APB_COUNT];
  logic apb_bad_value  [APB_COUNT];

  initial begin
    foreach (core_bad_edge[i]) core_bad_edge[i] = 0;
    foreach (core_bad_count[i]) core_bad_count[i] = 0;
    foreach (apb_bad_edge[i]) apb_bad_edge[i] = 0;
    foreach (apb_bad_count[i]) apb_bad_count[i] = 0;
  end

  // Outputs are read just before each rising edge, so the values are those
  // that the edge would capture. Edge n is the n-th rising edge since power-up.
  task automatic sample_core(int edge_number);
    for (int i = 0; i < CORE_COUNT; i++) begin
      if (edge_number >= FIRST_JUDGED && core_controls[i] !== 1'b0 && core_controls[i] !== 1'b1) begin
        if (core_bad_count[i] == 0) begin
          core_bad_edge[i]  = edge_number;
          core_bad_value[i] = core_controls[i];
        end
        core_bad_count[i]++;
      end
    end
  endtask

  task automatic sample_apb(int edge_number);
    for (int i = 0; i < APB_COUNT; i++) begin
      if (edge_number >= FIRST_JUDGED && apb_controls[i] !== 1'b0 && apb_controls[i] !== 1'b1) begin
        if (apb_bad_count[i] == 0) begin
          apb_bad_edge[i]  = edge_number;
          apb_bad_value[i] = apb_controls[i];
        end
        apb_bad_count[i]++;
      end
    end
  endtask

  initial begin : core_clock
    forever begin
      #(CORE_PERIOD / 2.0 - SAMPLE_LEAD);
      sample_core(core_edges + 1);
      #(SAMPLE_LEAD) core_clk = 1'b1;
      core_edges++;
      #(CORE_PERIOD / 2.0) core_clk = 1'b0;
    end
  end

  initial begin : apb_clock
    #(APB_PHASE - SAMPLE_LEAD);
    forever begin
      sample_apb(apb_edges + 1);
      #(SAMPLE_LEAD) apb_pclk = 1'b1;
      apb_edges++;
      #(APB_PERIOD / 2.0) apb_pclk = 1'b0;
      #(APB_PERIOD / 2.0 - SAMPLE_LEAD);
    end
  end

  // ==========================================================================
  // Sequence
  // ==========================================================================

  function automatic string phase(int edge_number, int release_edge);
    return edge_number > release_edge ? "after release" : "in reset";
  endfunction

  // Both pins are released together on a falling core edge a quarter APB
  // period after an APB edge, so neither release lands near a rising edge.
  initial begin : sequence_main
    repeat (RESET_CYCLES) @(posedge apb_pclk);
    #(APB_PERIOD / 4.0);
    @(negedge core_clk);
    core_rst_n        = 1'b1;
    apb_presetn       = 1'b1;
    core_release_edge = core_edges;
    apb_release_edge  = apb_edges;

    repeat (AFTER_CYCLES) @(posedge apb_pclk);
    #(APB_PERIOD / 2.0);

    $display("EDGES core_clk %0d release %0d apb_pclk %0d release %0d",
             core_edges, core_release_edge, apb_edges, apb_release_edge);
    for (int i = 0; i < CORE_COUNT; i++) begin
      if (core_bad_edge[i] == 0)
        $display("OUTPUT %s core_clk clean", core_names[i]);
      else
        $display("OUTPUT %s core_clk %b from edge %0d %s, unknown at %0d edges", core_names[i],
                 core_bad_value[i], core_bad_edge[i], phase(core_bad_edge[i], core_release_edge),
                 core_bad_count[i]);
    end
    for (int i = 0; i < APB_COUNT; i++) begin
      if (apb_bad_edge[i] == 0)
        $display("OUTPUT %s apb_pclk clean", apb_names[i]);
      else
        $display("OUTPUT %s apb_pclk %b from edge %0d %s, unknown at %0d edges", apb_names[i],
                 apb_bad_value[i], apb_bad_edge[i], phase(apb_bad_edge[i], apb_release_edge),
                 apb_bad_count[i]);
    end
    $display("DONE");
    $finish;
  end

endmodule
