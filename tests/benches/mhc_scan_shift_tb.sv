// ============================================================================
// mhc_scan_shift_tb.sv  Shift patterns through the netlist's scan chains
// ============================================================================

module mhc_scan_shift_tb;
  timeunit 1ns;
  timeprecision 1ps;

  localparam real PERIOD      = 10.0;
  localparam real SAMPLE_LEAD = 0.5;
  localparam int  MAX_CYCLES  = 16384;

  // ==========================================================================
  // Shift mode inputs
  // ==========================================================================

  logic core_clk    = 1'b0;
  logic apb_pclk    = 1'b0;
  logic core_rst_n  = 1'b1;
  logic apb_presetn = 1'b1;
  logic scan_en     = 1'b1;
  logic [8:0] scan_in = '0;

  `include "mhc_idle_ports.svh"

  mhc dut (.*);

  // ==========================================================================
  // Shift
  // ==========================================================================

  logic [8:0] patterns [MAX_CYCLES];
  string      pattern_file;
  int         cycles;

  // Both clocks run in phase at the shift period. Bit t of each chain's
  // pattern is driven in cycle t and captured by the chain's first flop at
  // the rising edge that ends the cycle. scan_out is read just before that edge.
  initial begin
    if (!$value$plusargs("patterns=%s", pattern_file) || !$value$plusargs("cycles=%d", cycles)) begin
      $display("SHIFT ERROR +patterns=FILE and +cycles=N are needed");
      $finish;
    end
    if (cycles < 1 || cycles > MAX_CYCLES) begin
      $display("SHIFT ERROR %0d cycles, at most %0d", cycles, MAX_CYCLES);
      $finish;
    end
    $readmemb(pattern_file, patterns, 0, cycles - 1);

    for (int t = 0; t < cycles; t++) begin
      scan_in = patterns[t];
      #(PERIOD / 2.0 - SAMPLE_LEAD);
      $display("OUT %0d %b", t, scan_out);
      #(SAMPLE_LEAD);
      core_clk = 1'b1;
      apb_pclk = 1'b1;
      #(PERIOD / 2.0);
      core_clk = 1'b0;
      apb_pclk = 1'b0;
    end
    $display("DONE");
    $finish;
  end

endmodule
