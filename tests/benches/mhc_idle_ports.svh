// ============================================================================
// mhc_idle_ports.svh  Idle functional inputs and every output of mhc
// ============================================================================
//
// Included by the four-state and scan shift benches, which drive the clocks,
// resets and scan ports themselves and hold every other input idle.

  logic         launch_valid   = 1'b0;
  logic [7:0]   launch_slot    = '0;
  logic [31:0]  launch_tmax    = '0;
  logic [31:0]  launch_root    = '0;
  logic         hit0_valid     = 1'b0;
  logic [7:0]   hit0_slot      = '0;
  logic [127:0] hit0_record    = '0;
  logic         hit1_valid     = 1'b0;
  logic [7:0]   hit1_slot      = '0;
  logic [127:0] hit1_record    = '0;
  logic         push_valid     = 1'b0;
  logic [7:0]   push_slot      = '0;
  logic         push_double    = 1'b0;
  logic [63:0]  push_entry0    = '0;
  logic [63:0]  push_entry1    = '0;
  logic         pop_req_valid  = 1'b0;
  logic [7:0]   pop_req_slot   = '0;
  logic         pop_ready      = 1'b0;
  logic         drain_ready    = 1'b0;
  logic         apb_psel       = 1'b0;
  logic         apb_penable    = 1'b0;
  logic         apb_pwrite     = 1'b0;
  logic [11:0]  apb_paddr      = '0;
  logic [31:0]  apb_pwdata     = '0;

  // ==========================================================================
  // Outputs
  // ==========================================================================

  wire  [8:0]   scan_out;
  wire          launch_ready;
  wire          hit0_ready;
  wire          hit1_ready;
  wire          push_ready;
  wire          pop_req_ready;
  wire          pop_valid;
  wire  [7:0]   pop_slot;
  wire  [31:0]  pop_node;
  wire  [31:0]  pop_tcull;
  wire          pop_empty;
  wire          drain_valid;
  wire  [7:0]   drain_slot;
  wire  [2:0]   drain_beat;
  wire          drain_last;
  wire  [3:0]   drain_count;
  wire          drain_overflow;
  wire  [255:0] drain_data;
  wire  [31:0]  apb_prdata;
  wire          apb_pready;
  wire          apb_pslverr;
