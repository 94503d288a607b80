// ============================================================================
// mhc_tb_probe.svh  White-box checks on the RTL's internal signals
// ============================================================================

  // ==========================================================================
  // Counter read answers
  // ==========================================================================

  // The read data and error flag cross as a qualified payload, written before the acknowledge rises and held
  // while it is high, so the core may answer at most once while the request is high
  int read_answers = 0;

  always @(posedge core_clk)
    if (!finished) begin
      if (!dut.u_apb.request_q)
        read_answers = 0;
      else if (dut.u_apb.answer && dut.u_apb.op_read_q) begin
        read_answers++;
        if (read_answers > 1)
          miss($sformatf("core answered one counter read request %0d times, rewriting its read data", read_answers));
      end
    end
