// ============================================================================
// mhc_tb_apb.svh  APB master, register map and counter checks
// ============================================================================

  localparam logic [11:0] A_ID       = 12'h000;
  localparam logic [11:0] A_PARAM    = 12'h004;
  localparam logic [11:0] A_HITS_N   = 12'h010;
  localparam logic [11:0] A_ENABLE   = 12'h014;
  localparam logic [11:0] A_STATUS   = 12'h018;
  localparam logic [11:0] A_COUNTERS = 12'h100;

  localparam logic [31:0] ID_VALUE = 32'h4D48_4301;

  string counter_name [COUNTERS] = '{"CNT_LAUNCH", "CNT_LAUNCH_DISCARD", "CNT_HIT", "CNT_HIT_DISCARD",
                                     "CNT_HIT_BAD", "CNT_HIT_CULLED", "CNT_PUSH", "CNT_PUSH_OVERFLOW",
                                     "CNT_POP", "CNT_POP_EMPTY", "CNT_PRUNED", "CNT_STACK_DISCARD",
                                     "CNT_DRAIN"};

  // ==========================================================================
  // Master
  // ==========================================================================

  bit apb_trace = 1'b0;

  // Place the caller just after an APB edge
  task automatic apb_align();
    @(posedge apb_pclk);
    #(apb_skew);
  endtask

  // One access, started at once by a caller that stands just after an APB edge
  task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] wdata,
                            output logic [31:0] rdata, output bit error, output int waits);
    rdata = '0;
    error = 1'b0;
    waits = 0;
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = wdata;
    @(posedge apb_pclk);
    #(apb_skew);
    // A reset of the APB domain abandons the access
    if (!apb_presetn) begin
      apb_psel = 1'b0;
      return;
    end
    apb_penable = 1'b1;
    forever begin
      @(posedge apb_pclk);
      if (!apb_presetn)
        break;
      if (apb_pready)
        break;
      waits++;
      if (apb_trace && waits % 50 == 0)
        $display("TRACE apb %03h waiting %0d at cycle %0d", address, waits, cycle);
      if (waits > 400)
        fail($sformatf("APB access to %03h never completed", address));
    end
    rdata = apb_prdata;
    error = apb_pslverr;
    if (apb_trace)
      $display("TRACE apb %s %03h data %08h err %0d waits %0d at cycle %0d", write ? "write" : "read", address,
               write ? wdata : rdata, error, waits, cycle);
    #(apb_skew);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
  endtask

  task automatic apb_read(input logic [11:0] address, output logic [31:0] rdata, output bit error,
                          output int waits);
    apb_access(1'b0, address, 32'h0, rdata, error, waits);
  endtask

  task automatic apb_write(input logic [11:0] address, input logic [31:0] wdata, output bit error,
                           output int waits);
    logic [31:0] unused;
    apb_access(1'b1, address, wdata, unused, error, waits);
  endtask

  // ==========================================================================
  // Register checks
  // ==========================================================================

  function automatic bit is_apb_register(logic [11:0] address);
    return address == A_ID || address == A_PARAM || address == A_HITS_N || address == A_ENABLE
           || address == A_STATUS;
  endfunction

  task automatic reg_read_check(input logic [11:0] address, input logic [31:0] expected, input logic [31:0] mask,
                                input bit expect_error);
    logic [31:0] value;
    bit error;
    int waits;
    apb_read(address, value, error, waits);
    if (error != expect_error)
      fail($sformatf("APB read of %03h ended with pslverr %0d, expected %0d", address, error, expect_error));
    if (!error && ((value ^ expected) & mask) != 0)
      fail($sformatf("APB read of %03h gave %08h, expected %08h (mask %08h)", address, value, expected, mask));
    if (is_apb_register(address) && waits != 0)
      fail($sformatf("APB read of register %03h took %0d wait states, expected none", address, waits));
  endtask

  task automatic reg_write_check(input logic [11:0] address, input logic [31:0] value, input bit expect_error);
    bit error;
    int waits;
    apb_write(address, value, error, waits);
    if (error != expect_error)
      fail($sformatf("APB write of %08h to %03h ended with pslverr %0d, expected %0d", value, address, error,
                     expect_error));
    if (is_apb_register(address) && waits != 0)
      fail($sformatf("APB write of register %03h took %0d wait states, expected none", address, waits));
    if (!error && address == A_HITS_N)
      reg_n = int'(value[3:0]);
    if (!error && address == A_ENABLE)
      reg_enable = int'(value[2:0]);
  endtask

  // Wait until no configuration transfer is in progress
  task automatic wait_config(int limit = 60);
    logic [31:0] value;
    bit error;
    int waits;
    for (int i = 0; i < limit; i++) begin
      apb_read(A_STATUS, value, error, waits);
      if (error)
        fail("APB read of STATUS ended with pslverr");
      if (!value[1] && !value[0])
        return;
    end
    fail("configuration transfer never completed (STATUS bit 1 stays set)");
  endtask

  // Write the configuration with no ray active, and let the core take it
  task automatic set_config(int n, int enable);
    apb_align();
    reg_write_check(A_HITS_N, 32'(n), 1'b0);
    reg_write_check(A_ENABLE, 32'(enable), 1'b0);
    repeat (3) apb_align();
    wait_config();
    tick(4);
    if (active_rays() != 0)
      fail("bench: configuration written with rays active");
    core_n = n;
    pending_n = 0;
    core_collect = enable[0];
    core_cull = enable[1];
    core_prune = enable[2];
  endtask

  // ==========================================================================
  // Counters
  // ==========================================================================

  // Exact comparison, with no traffic in flight
  task automatic check_counters(string where);
    logic [31:0] value [COUNTERS];
    bit error;
    int waits;
    apb_align();
    for (int i = 0; i < COUNTERS; i++) begin
      apb_read(A_COUNTERS + 12'(4 * i), value[i], error, waits);
      if (error)
        fail($sformatf("%s: read of %s ended with pslverr", where, counter_name[i]));
      if (longint'(value[i]) < cnt_lo[i] || longint'(value[i]) > cnt_hi[i])
        fail($sformatf("%s: %s is %0d, expected %0d..%0d", where, counter_name[i], value[i], cnt_lo[i],
                       cnt_hi[i]));
    end
    if (longint'(value[C_HIT]) + longint'(value[C_HIT_CULLED]) != hits_resolved)
      fail($sformatf("%s: CNT_HIT + CNT_HIT_CULLED is %0d, expected %0d", where,
                     longint'(value[C_HIT]) + longint'(value[C_HIT_CULLED]), hits_resolved));
  endtask

  // One counter, read by a caller that stands just after an APB edge
  task automatic counter_read(int index, output logic [31:0] value);
    bit error;
    int waits;
    apb_read(A_COUNTERS + 12'(4 * index), value, error, waits);
    if (error)
      fail($sformatf("read of %s ended with pslverr", counter_name[index]));
  endtask

  // Bounds in mid-traffic: no less than the model held well before the read, no more than it holds after
  task automatic check_counters_live(string where);
    logic [31:0] value;
    bit error;
    int waits;
    for (int i = 0; i < COUNTERS; i++) begin
      int start = cycle;
      int resets = core_resets;
      longint floor_value = 0;
      longint ceiling;
      int best = -1;
      apb_align();
      apb_read(A_COUNTERS + 12'(4 * i), value, error, waits);
      if (error || resets != core_resets || !core_rst_n)
        continue;
      for (int k = 0; k < 64; k++)
        if (snap_cycle[k] >= 0 && snap_cycle[k] <= start - 160 && (best < 0 || snap_cycle[k] > snap_cycle[best]))
          best = k;
      if (best >= 0)
        floor_value = snap_lo[best][i];
      // Pops are counted here at the response, in the core perhaps earlier
      ceiling = cnt_hi[i];
      if (i == C_POP || i == C_POP_EMPTY || i == C_STACK_DISCARD)
        ceiling += longint'(pop_fifo.size());
      if (i == C_PRUNED)
        ceiling += longint'(DEPTH * pop_fifo.size());
      if (longint'(value) < floor_value || longint'(value) > ceiling)
        fail($sformatf("%s: %s read %0d in traffic, expected %0d..%0d", where, counter_name[i], value,
                       floor_value, ceiling));
    end
  endtask
