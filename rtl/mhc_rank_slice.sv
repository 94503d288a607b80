// ============================================================================
// mhc_rank_slice.sv  One rank of the insertion engine with its bank
// ============================================================================

module mhc_rank_slice (
  input  logic         clk,
  input  logic         reset_n,
  input  logic         scan_en,

  // Bank schedule
  input  logic         read_load,
  input  logic [7:0]   read_slot,
  input  logic         rank_load,
  input  logic         rank_forward,
  input  logic [31:0]  query_distance,
  input  logic         write_load,
  input  logic [7:0]   write_slot,

  // Compare and select
  input  logic         above_count,
  input  logic [127:0] new_record,
  input  logic [127:0] lower_rank,
  input  logic         lower_farther,
  output logic         farther,

  // Rank for the shift and the culling distance
  output logic [127:0] rank,

  // Drain read
  input  logic         drain_load,
  output logic [127:0] drain_rank
);

  logic [127:0] rank_q;
  logic [127:0] rank_next;
  logic         distance_farther_q;
  logic [127:0] write_q;
  logic [127:0] selected;
  logic [127:0] read_data;
  (* keep *) logic [7:0] bank_address_q;
  logic         bank_enable_q;
  logic         bank_write_q;
  logic         bank_write;
  logic         keep_rank;
  logic         shift_rank;
  logic         take_new;
  logic         rank_clk;
  logic         write_clk;
  logic [127:0] drain_q;
  logic         drain_clk;

  // Compare and select, neighbouring slices form the thermometer code. The
  // selects are one-hot and written as AND-OR, which maps to one cell a bit.
  // The distance compare is made in stage Q on the value that rank_q takes,
  // so stage C starts from a registered compare bit.
  assign farther    = above_count || distance_farther_q;
  assign keep_rank  = !farther;
  assign shift_rank = farther && lower_farther;
  assign take_new   = farther && !lower_farther;
  assign selected   = ({128{keep_rank}} & rank_q) | ({128{shift_rank}} & lower_rank) |
                      ({128{take_new}} & new_record);

  // Only ranks that move are written back. A hit dropped at rank N moves only
  // ranks at or beyond N, which hold nothing, so the drop is not checked here.
  assign bank_write = write_load && farther;

  // Rank and result registers
  mhc_clock_gate u_write_gate (
    .clk       (clk),
    .enable    (write_load || !reset_n),
    .scan_en   (scan_en),
    .gated_clk (write_clk)
  );

  always_ff @(posedge write_clk) begin
    write_q <= selected;
  end

  mhc_clock_gate u_rank_gate (
    .clk       (clk),
    .enable    (rank_load || !reset_n),
    .scan_en   (scan_en),
    .gated_clk (rank_clk)
  );

  // The previous insertion of the same ray writes its banks after this read,
  // but its result is already in write_q, so it replaces the stale read
  assign rank_next = ({128{rank_forward}} & write_q) | ({128{!rank_forward}} & read_data);

  always_ff @(posedge rank_clk) begin
    rank_q             <= rank_next;
    distance_farther_q <= rank_next[31:0] > query_distance;
  end

  // A drain read may borrow the read of an insertion whose rank_q takes the
  // forward at the same edge, so the drain keeps its own copy of the bank data
  mhc_clock_gate u_drain_gate (
    .clk       (clk),
    .enable    (drain_load || !reset_n),
    .scan_en   (scan_en),
    .gated_clk (drain_clk)
  );

  always_ff @(posedge drain_clk) begin
    drain_q <= read_data;
  end

  // Bank controls
  // Every slice keeps its own address register beside its bank. They have the
  // same inputs in every rank, and synthesis would otherwise merge them into
  // one register that drives all banks along the row.
  always_ff @(posedge clk) begin
    if (read_load)
      bank_address_q <= read_slot;
    else if (write_load)
      bank_address_q <= write_slot;
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      bank_enable_q <= 1'b0;
      bank_write_q  <= 1'b0;
    end else begin
      bank_enable_q <= read_load || bank_write;
      bank_write_q  <= bank_write;
    end
  end

  mhc_ram_hit u_bank (
    .clk          (clk),
    .chip_enable  (bank_enable_q),
    .write_enable (bank_write_q),
    .address      (bank_address_q),
    .write_data   (write_q),
    .read_data    (read_data)
  );

  assign rank       = rank_q;
  assign drain_rank = drain_q;

endmodule
