// ============================================================================
// mhc_apb_read_error.sv  Counter read answered with the core error flag
// ============================================================================

module mhc_apb_read_error (
  input  logic apb_clk,
  input  logic apb_reset_n,
  input  logic core_clk,
  input  logic core_reset_n,
  input  logic read_answered,
  input  logic read_abort,
  input  logic read_error_q,
  input  logic answer,
  input  logic op_read_q,
  input  logic missed_q
);

  logic apb_clocked          = 1'b0;
  logic core_clocked         = 1'b0;
  logic error_answer         = 1'b0;
  logic error_written        = 1'b0;
  logic written_error_answer = 1'b0;

  // Power-up reset
  // Both domains start from their reset, and every later reset, clock edge
  // and bus input is free
  always_ff @(posedge apb_clk)
    apb_clocked <= 1'b1;

  always_ff @(posedge core_clk)
    core_clocked <= 1'b1;

  always_comb begin
    if (!apb_clocked)
      assume (!apb_reset_n);
    if (!core_clocked)
      assume (!core_reset_n);
  end

  // Error branch of the answer
  // Set after an APB edge at which the branch is taken
  always_ff @(posedge apb_clk)
    error_answer <= apb_reset_n && !read_abort && read_answered && read_error_q;

  // The error flag has no reset, so a second cover asks for a flag that a
  // read answer wrote after a core reset rather than its power-up value
  always_ff @(posedge core_clk)
    if (answer && op_read_q && missed_q)
      error_written <= 1'b1;

  always_ff @(posedge apb_clk)
    written_error_answer <= apb_reset_n && !read_abort && read_answered && read_error_q &&
                            error_written;

  always_comb begin
    cover (error_answer);
    cover (written_error_answer);
    assert (!error_answer);
  end

endmodule

bind mhc_apb mhc_apb_read_error u_read_error (
  .apb_clk       (apb_clk),
  .apb_reset_n   (apb_reset_n),
  .core_clk      (core_clk),
  .core_reset_n  (core_reset_n),
  .read_answered (read_answered),
  .read_abort    (read_abort),
  .read_error_q  (read_error_q),
  .answer        (answer),
  .op_read_q     (op_read_q),
  .missed_q      (missed_q)
);
