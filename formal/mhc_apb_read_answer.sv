// ============================================================================
// mhc_apb_read_answer.sv  Counter read ends only after a core answer
// ============================================================================

module mhc_apb_read_answer (
  input  logic apb_clk,
  input  logic apb_reset_n,
  input  logic core_clk,
  input  logic start_read,
  input  logic read_answered,
  input  logic read_abort,
  input  logic answer,
  input  logic op_read_q
);

  logic answer_toggle = 1'b0;
  logic start_toggle  = 1'b0;
  logic foreign_end   = 1'b0;

  // Core answers to read requests
  always_ff @(posedge core_clk)
    if (answer && op_read_q)
      answer_toggle <= !answer_toggle;

  // A read ended by an acknowledge must have had a core read answer since it
  // started, so an acknowledge left over from an earlier request fails
  always_ff @(posedge apb_clk) begin
    if (apb_reset_n && start_read)
      start_toggle <= answer_toggle;
    foreign_end <= apb_reset_n && !read_abort && read_answered && answer_toggle == start_toggle;
  end

  always_comb
    assert (!foreign_end);

endmodule

bind mhc_apb mhc_apb_read_answer u_read_answer (
  .apb_clk       (apb_clk),
  .apb_reset_n   (apb_reset_n),
  .core_clk      (core_clk),
  .start_read    (start_read),
  .read_answered (read_answered),
  .read_abort    (read_abort),
  .answer        (answer),
  .op_read_q     (op_read_q)
);
