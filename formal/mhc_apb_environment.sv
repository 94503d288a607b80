// ============================================================================
// mhc_apb_environment.sv  Legal resets, APB bus and clock ratio
// ============================================================================

// Read with the Yosys Verilog frontend, which provides $global_clock. Ports of
// mhc_apb that are left open here are free inputs.
module mhc_apb_environment #(
  parameter RESET_EDGES    = 4,
  parameter OVERLAP_EDGES  = 0,
  parameter CORE_EDGES_MIN = 0,
  parameter CORE_EDGES_MAX = 0
) (
  input wire        apb_clk,
  input wire        apb_reset_n,
  input wire        psel,
  input wire        penable,
  input wire        pwrite,
  input wire [11:0] paddr,
  input wire [31:0] pwdata,
  input wire        core_clk,
  input wire        core_reset_n
);

  wire pready;

  mhc_apb u_apb (
    .apb_clk      (apb_clk),
    .apb_reset_n  (apb_reset_n),
    .psel         (psel),
    .penable      (penable),
    .pwrite       (pwrite),
    .paddr        (paddr),
    .pwdata       (pwdata),
    .pready       (pready),
    .core_clk     (core_clk),
    .core_reset_n (core_reset_n)
  );

  // --------------------------------------------------------------------------
  // Reset length
  // --------------------------------------------------------------------------
  // Each domain reset lasts at least RESET_EDGES edges of its clock
  reg [2:0] apb_reset_edges  = 3'd0;
  reg [2:0] core_reset_edges = 3'd0;

  always @(posedge apb_clk)
    if (apb_reset_n)
      apb_reset_edges <= 3'd0;
    else if (apb_reset_edges < RESET_EDGES)
      apb_reset_edges <= apb_reset_edges + 3'd1;

  always @(posedge core_clk)
    if (core_reset_n)
      core_reset_edges <= 3'd0;
    else if (core_reset_edges < RESET_EDGES)
      core_reset_edges <= core_reset_edges + 3'd1;

  always @* begin
    if (apb_reset_edges != 3'd0 && apb_reset_edges < RESET_EDGES)
      assume (!apb_reset_n);
    if (core_reset_edges != 3'd0 && core_reset_edges < RESET_EDGES)
      assume (!core_reset_n);
  end

  // --------------------------------------------------------------------------
  // Power-up overlap
  // --------------------------------------------------------------------------
  // Each power-up reset lasts OVERLAP_EDGES edges of its clock after the other
  // clock's first edge. At 3 every synchronizer holds values sampled from
  // reset flops, which lets a cover trace replay in a four-state simulation.
  reg       apb_clocked        = 1'b0;
  reg       core_clocked       = 1'b0;
  reg [1:0] apb_overlap_edges  = 2'd0;
  reg [1:0] core_overlap_edges = 2'd0;

  always @(posedge apb_clk) begin
    apb_clocked <= 1'b1;
    if (core_clocked && apb_overlap_edges != 2'd3)
      apb_overlap_edges <= apb_overlap_edges + 2'd1;
  end

  always @(posedge core_clk) begin
    core_clocked <= 1'b1;
    if (apb_clocked && core_overlap_edges != 2'd3)
      core_overlap_edges <= core_overlap_edges + 2'd1;
  end

  always @* begin
    if (apb_overlap_edges < OVERLAP_EDGES)
      assume (!apb_reset_n);
    if (core_overlap_edges < OVERLAP_EDGES)
      assume (!core_reset_n);
  end

  // --------------------------------------------------------------------------
  // APB transfers
  // --------------------------------------------------------------------------
  reg        bus_clocked = 1'b0;
  reg        select_last;
  reg        enable_last;
  reg        ready_last;
  reg        write_last;
  reg [11:0] address_last;
  reg [31:0] write_data_last;

  always @(posedge apb_clk) begin
    bus_clocked     <= 1'b1;
    select_last     <= psel;
    enable_last     <= penable;
    ready_last      <= pready;
    write_last      <= pwrite;
    address_last    <= paddr;
    write_data_last <= pwdata;
  end

  // A setup phase or a wait state was sampled at the last edge
  wire transfer_open = bus_clocked && select_last && !(enable_last && ready_last);

  always @* begin
    if (transfer_open) begin
      assume (psel && penable);
      assume (paddr == address_last && pwrite == write_last && pwdata == write_data_last);
    end else begin
      assume (!penable);
    end
  end

  // --------------------------------------------------------------------------
  // Clock ratio
  // --------------------------------------------------------------------------
  // The core edges in one APB period lie from CORE_EDGES_MIN to
  // CORE_EDGES_MAX, and 0 leaves a bound out. A core edge in the same solver
  // step as an APB edge counts for the period that ends there.
  reg       apb_toggle       = 1'b0;
  reg       core_toggle      = 1'b0;
  reg       apb_toggle_last  = 1'b0;
  reg       core_toggle_last = 1'b0;
  reg       apb_started      = 1'b0;
  reg [3:0] core_edges       = 4'd0;

  always @(posedge apb_clk)
    apb_toggle <= !apb_toggle;

  always @(posedge core_clk)
    core_toggle <= !core_toggle;

  wire       apb_edge     = apb_toggle != apb_toggle_last;
  wire       core_edge    = core_toggle != core_toggle_last;
  wire [4:0] period_edges = core_edges + core_edge;

  always @($global_clock) begin
    apb_toggle_last  <= apb_toggle;
    core_toggle_last <= core_toggle;
    if (apb_edge) begin
      apb_started <= 1'b1;
      core_edges  <= 4'd0;
    end else if (period_edges < 5'd15) begin
      core_edges  <= period_edges;
    end
  end

  always @* begin
    if (CORE_EDGES_MAX != 0)
      assume (period_edges <= CORE_EDGES_MAX);
    if (apb_edge && apb_started)
      assume (period_edges >= CORE_EDGES_MIN);
  end

endmodule
