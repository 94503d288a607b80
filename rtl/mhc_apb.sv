// ============================================================================
// mhc_apb.sv  APB registers, event counters and configuration transfer
// ============================================================================

module mhc_apb #(
  parameter int RANKS = 8
) (
  // APB domain
  input  logic        apb_clk,
  input  logic        apb_reset_n,
  input  logic        psel,
  input  logic        penable,
  input  logic        pwrite,
  input  logic [11:0] paddr,
  input  logic [31:0] pwdata,
  output logic [31:0] prdata,
  output logic        pready,
  output logic        pslverr,

  // Core domain
  input  logic        core_clk,
  input  logic        core_reset_n,
  input  logic        core_busy,
  output logic [3:0]  hits_n,
  output logic        collect_enable,
  output logic        cull_enable,
  output logic        prune_enable,
  output logic        config_missing,
  output logic        n_pending,

  // Events, core domain
  input  logic        event_launch,
  input  logic        event_launch_discard,
  input  logic        event_hit,
  input  logic        event_hit_discard,
  input  logic [1:0]  event_hit_bad,
  input  logic        event_hit_culled,
  input  logic        event_push,
  input  logic        event_push_overflow,
  input  logic        event_pop,
  input  logic        event_pop_empty,
  input  logic [3:0]  event_pruned,
  input  logic [1:0]  event_stack_discard,
  input  logic        event_drain
);

  localparam logic [31:0] BLOCK_ID = 32'h4D48_4301;
  localparam logic [31:0] PARAM    = {16'd256, 8'd8, 8'(RANKS)};
  localparam int          COUNTERS = 13;

  // Word addresses
  localparam logic [9:0] ADDR_ID      = 10'h000;
  localparam logic [9:0] ADDR_PARAM   = 10'h001;
  localparam logic [9:0] ADDR_HITS_N  = 10'h004;
  localparam logic [9:0] ADDR_ENABLE  = 10'h005;
  localparam logic [9:0] ADDR_STATUS  = 10'h006;
  localparam logic [9:0] ADDR_COUNTER = 10'h040;

  localparam logic [1:0] CHANNEL_IDLE    = 2'd0;
  localparam logic [1:0] CHANNEL_REQUEST = 2'd1;
  localparam logic [1:0] CHANNEL_RELEASE = 2'd2;

  // ==========================================================================
  // APB domain
  // ==========================================================================
  logic [3:0]  hits_n_q;
  logic [2:0]  enable_q;
  logic        pready_q;
  logic        taken_q;
  logic        pslverr_q;
  logic [31:0] prdata_q;
  logic        read_waiting_q;
  logic        read_started_q;
  logic [3:0]  read_index_q;

  logic [1:0]  channel_q;
  logic        request_q;
  logic        flag_ack_q;
  logic        sending_config_q;
  logic        config_pending_q;

  // Request payload, held while the request is high
  logic        op_read_q;
  logic [3:0]  op_index_q;
  logic [3:0]  op_hits_n_q;
  logic [2:0]  op_enable_q;

  logic        ack_sync;
  logic        core_reset_seen;
  logic        config_missing_sync;

  logic [9:0]  word;
  logic        take_access;
  logic        complete;
  logic        counter_access;
  logic        start_config;
  logic        start_read;
  logic        read_answered;
  logic        read_abort;

  // Core-domain registers read across the crossing
  logic [31:0] read_data_q;
  logic        read_error_q;
  logic        ack_q;
  logic        reset_flag_q;
  logic        config_missing_q;

  mhc_sync u_ack_sync (
    .clk      (apb_clk),
    .data_in  (ack_q),
    .data_out (ack_sync)
  );

  mhc_sync u_reset_flag_sync (
    .clk      (apb_clk),
    .data_in  (reset_flag_q),
    .data_out (core_reset_seen)
  );

  mhc_sync u_config_missing_sync (
    .clk      (apb_clk),
    .data_in  (config_missing_q),
    .data_out (config_missing_sync)
  );

  // An access is taken on its take_access edge, or on a later edge of its access
  // phase when its take_access fell in the last cycles of an APB reset
  assign word           = paddr[11:2];
  assign take_access          = psel && !taken_q;
  assign complete       = psel && penable && pready_q;
  assign counter_access = word >= ADDR_COUNTER && word < ADDR_COUNTER + 10'(COUNTERS);

  // --------------------------------------------------------------------------
  // Register access
  // --------------------------------------------------------------------------
  assign read_answered = channel_q == CHANNEL_REQUEST && ack_sync && op_read_q &&
                         read_started_q && read_waiting_q;
  assign read_abort    = read_waiting_q && core_reset_seen;

  always_ff @(posedge apb_clk) begin
    if (!apb_reset_n) begin
      hits_n_q         <= 4'(RANKS);
      enable_q         <= 3'b111;
      pready_q         <= 1'b0;
      pslverr_q        <= 1'b0;
      prdata_q         <= 32'd0;
      read_waiting_q   <= 1'b0;
      read_index_q     <= 4'd0;
      config_pending_q <= 1'b1;
      taken_q          <= 1'b0;
      flag_ack_q       <= 1'b0;
    end else begin
      if (core_reset_seen)
        flag_ack_q <= !flag_ack_q;

      if (complete || !psel)
        taken_q <= 1'b0;
      else if (take_access)
        taken_q <= 1'b1;

      if (complete) begin
        pready_q  <= 1'b0;
        pslverr_q <= 1'b0;
      end

      if (start_config)
        config_pending_q <= 1'b0;
      else if (config_missing_sync && channel_q == CHANNEL_IDLE)
        config_pending_q <= 1'b1;

      if (take_access) begin
        pready_q  <= 1'b1;
        pslverr_q <= 1'b0;
        prdata_q  <= 32'd0;
        if (counter_access) begin
          if (pwrite) begin
            pslverr_q <= 1'b1;
          end else if (core_reset_seen) begin
            pslverr_q <= 1'b1;
          end else begin
            pready_q       <= 1'b0;
            read_waiting_q <= 1'b1;
            read_index_q   <= 4'(word - ADDR_COUNTER);
          end
        end else begin
          case (word)
            ADDR_ID: begin
              pslverr_q <= pwrite;
              prdata_q  <= pwrite ? 32'd0 : BLOCK_ID;
            end
            ADDR_PARAM: begin
              pslverr_q <= pwrite;
              prdata_q  <= pwrite ? 32'd0 : PARAM;
            end
            ADDR_HITS_N: begin
              if (!pwrite) begin
                prdata_q <= {28'd0, hits_n_q};
              end else if (pwdata[3:0] == 4'd0 || pwdata[3:0] > 4'(RANKS)) begin
                pslverr_q <= 1'b1;
              end else begin
                hits_n_q         <= pwdata[3:0];
                config_pending_q <= 1'b1;
              end
            end
            ADDR_ENABLE: begin
              if (!pwrite) begin
                prdata_q <= {29'd0, enable_q};
              end else begin
                enable_q         <= pwdata[2:0];
                config_pending_q <= 1'b1;
              end
            end
            ADDR_STATUS: begin
              pslverr_q <= pwrite;
              // The core's own request counts too, since it is taken only
              // once the channel is idle
              prdata_q  <= pwrite ? 32'd0 :
                           {30'd0, sending_config_q || config_pending_q || config_missing_sync, core_reset_seen};
            end
            default: begin
              pslverr_q <= 1'b1;
            end
          endcase
        end
      end

      // Counter reads end with the core's answer, or with an error once a
      // core reset is seen, even if an answer arrives on the same edge
      if (read_abort) begin
        pready_q       <= 1'b1;
        pslverr_q      <= 1'b1;
        prdata_q       <= 32'd0;
        read_waiting_q <= 1'b0;
      end else if (read_answered) begin
        pready_q       <= 1'b1;
        pslverr_q      <= read_error_q;
        prdata_q       <= read_error_q ? 32'd0 : read_data_q;
        read_waiting_q <= 1'b0;
      end
    end
  end

  assign prdata  = prdata_q;
  assign pready  = pready_q && apb_reset_n;
  assign pslverr = pslverr_q;

  // --------------------------------------------------------------------------
  // Four-phase request channel
  // --------------------------------------------------------------------------
  // After a reset the channel first waits for the acknowledge to fall. The
  // reset lasts at least four APB cycles, which is long enough for the core
  // to see the request drop, so a stale acknowledge cannot be taken for a new one.
  // Requests start only while no core reset is flagged, so that the core
  // never holds a configuration before this side knows it left reset. The
  // core never answers a read request that was high across its reset, so
  // such a request is dropped once the reset is seen.
  assign start_config = channel_q == CHANNEL_IDLE && config_pending_q && !core_reset_seen;
  assign start_read   = channel_q == CHANNEL_IDLE && !config_pending_q && read_waiting_q &&
                        !read_started_q && !core_reset_seen;

  always_ff @(posedge apb_clk) begin
    if (!apb_reset_n) begin
      channel_q        <= CHANNEL_RELEASE;
      request_q        <= 1'b0;
      sending_config_q <= 1'b0;
      read_started_q   <= 1'b0;
    end else begin
      if (read_answered || read_abort)
        read_started_q <= 1'b0;
      else if (start_read)
        read_started_q <= 1'b1;

      case (channel_q)
        CHANNEL_IDLE: begin
          if (start_config || start_read) begin
            request_q        <= 1'b1;
            sending_config_q <= start_config;
            channel_q        <= CHANNEL_REQUEST;
          end
        end
        CHANNEL_REQUEST: begin
          if (ack_sync || (core_reset_seen && op_read_q)) begin
            request_q <= 1'b0;
            channel_q <= CHANNEL_RELEASE;
          end
        end
        default: begin
          if (!ack_sync) begin
            sending_config_q <= 1'b0;
            channel_q        <= CHANNEL_IDLE;
          end
        end
      endcase
    end
  end

  always_ff @(posedge apb_clk) begin
    if (start_config || start_read) begin
      op_read_q   <= !start_config;
      op_index_q  <= read_index_q;
      op_hits_n_q <= hits_n_q;
      op_enable_q <= enable_q;
    end
  end

  // ==========================================================================
  // Core domain
  // ==========================================================================
  logic                       request_sync;
  logic                       answer;
  logic                       missed_q;
  logic                       request_low_seen_q;
  logic                       flag_ack_sync;
  logic                       flag_ack_seen_q;
  logic [1:0]                 flag_turns_q;
  logic [3:0]                 hits_n_active_q;
  logic [3:0]                 hits_n_next_q;
  logic                       n_pending_q;
  logic [2:0]                 enable_active_q;

  logic                       event_launch_q;
  logic                       event_launch_discard_q;
  logic                       event_hit_q;
  logic                       event_hit_discard_q;
  logic [1:0]                 event_hit_bad_q;
  logic                       event_hit_culled_q;
  logic                       event_push_q;
  logic                       event_push_overflow_q;
  logic                       event_pop_q;
  logic                       event_pop_empty_q;
  logic [3:0]                 event_pruned_q;
  logic [1:0]                 event_stack_discard_q;
  logic                       event_drain_q;
  logic [COUNTERS-1:0][31:0]  counter_q;
  logic [COUNTERS-1:0][3:0]   increment;

  mhc_sync u_request_sync (
    .clk      (core_clk),
    .data_in  (request_q),
    .data_out (request_sync)
  );

  mhc_sync u_flag_ack_sync (
    .clk      (core_clk),
    .data_in  (flag_ack_q),
    .data_out (flag_ack_sync)
  );

  // --------------------------------------------------------------------------
  // Core reset flag
  // --------------------------------------------------------------------------
  // Set in reset and cleared after the third turn of the APB side's
  // acknowledge after the reset. The APB side turns it only while it sees the
  // flag, so the flag is sampled there after the reset however short the
  // reset was. The last turn seen follows the acknowledge in reset too, so
  // that turns made before the reset ends are never counted.
  always_ff @(posedge core_clk) begin
    flag_ack_seen_q <= flag_ack_sync;
  end

  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      reset_flag_q <= 1'b1;
      flag_turns_q <= 2'd0;
    end else if (reset_flag_q && flag_ack_sync != flag_ack_seen_q) begin
      flag_turns_q <= flag_turns_q + 2'd1;
      if (flag_turns_q == 2'd2)
        reset_flag_q <= 1'b0;
    end
  end

  // --------------------------------------------------------------------------
  // Request answer
  // --------------------------------------------------------------------------
  // The acknowledge rises with the answer and falls with the request. A read
  // request that was high across a core reset may have been answered before
  // it, so it is never answered again and the payload stays as the APB side
  // may be taking it. A configuration request is answered after the reset,
  // since it writes no payload back. The first answer after a core reset
  // carries an error.
  assign answer = request_sync && !ack_q && core_reset_n && (request_low_seen_q || !op_read_q);

  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      ack_q              <= 1'b0;
      request_low_seen_q <= 1'b0;
      missed_q           <= 1'b1;
    end else if (!request_sync) begin
      ack_q              <= 1'b0;
      request_low_seen_q <= 1'b1;
    end else if (answer) begin
      ack_q    <= 1'b1;
      missed_q <= 1'b0;
    end
  end

  // Held for the APB side across a core reset, so never cleared
  always_ff @(posedge core_clk) begin
    if (answer && op_read_q) begin
      read_data_q  <= counter_q[op_index_q];
      read_error_q <= missed_q;
    end
  end

  // --------------------------------------------------------------------------
  // Core configuration
  // --------------------------------------------------------------------------
  // A new N waits until no ray is active or finished and no launch is in
  // flight, so every ray keeps the N it was launched with
  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      hits_n_active_q  <= 4'(RANKS);
      hits_n_next_q    <= 4'(RANKS);
      n_pending_q      <= 1'b0;
      enable_active_q  <= 3'b111;
      config_missing_q <= 1'b1;
    end else begin
      if (answer && !op_read_q) begin
        enable_active_q  <= op_enable_q;
        hits_n_next_q    <= op_hits_n_q;
        n_pending_q      <= op_hits_n_q != hits_n_active_q;
        config_missing_q <= 1'b0;
      end else if (n_pending_q && !core_busy) begin
        hits_n_active_q <= hits_n_next_q;
        n_pending_q     <= 1'b0;
      end
    end
  end

  assign hits_n         = hits_n_active_q;
  assign collect_enable = enable_active_q[0];
  assign cull_enable    = enable_active_q[1];
  assign prune_enable   = enable_active_q[2];
  assign config_missing = config_missing_q;
  assign n_pending      = n_pending_q;

  // --------------------------------------------------------------------------
  // Event counters
  // --------------------------------------------------------------------------
  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      event_launch_q         <= 1'b0;
      event_launch_discard_q <= 1'b0;
      event_hit_q            <= 1'b0;
      event_hit_discard_q    <= 1'b0;
      event_hit_bad_q        <= 2'd0;
      event_hit_culled_q     <= 1'b0;
      event_push_q           <= 1'b0;
      event_push_overflow_q  <= 1'b0;
      event_pop_q            <= 1'b0;
      event_pop_empty_q      <= 1'b0;
      event_pruned_q         <= 4'd0;
      event_stack_discard_q  <= 2'd0;
      event_drain_q          <= 1'b0;
    end else begin
      event_launch_q         <= event_launch;
      event_launch_discard_q <= event_launch_discard;
      event_hit_q            <= event_hit;
      event_hit_discard_q    <= event_hit_discard;
      event_hit_bad_q        <= event_hit_bad;
      event_hit_culled_q     <= event_hit_culled;
      event_push_q           <= event_push;
      event_push_overflow_q  <= event_push_overflow;
      event_pop_q            <= event_pop;
      event_pop_empty_q      <= event_pop_empty;
      event_pruned_q         <= event_pruned;
      event_stack_discard_q  <= event_stack_discard;
      event_drain_q          <= event_drain;
    end
  end

  assign increment[0]  = 4'(event_launch_q);
  assign increment[1]  = 4'(event_launch_discard_q);
  assign increment[2]  = 4'(event_hit_q);
  assign increment[3]  = 4'(event_hit_discard_q);
  assign increment[4]  = 4'(event_hit_bad_q);
  assign increment[5]  = 4'(event_hit_culled_q);
  assign increment[6]  = 4'(event_push_q);
  assign increment[7]  = 4'(event_push_overflow_q);
  assign increment[8]  = 4'(event_pop_q);
  assign increment[9]  = 4'(event_pop_empty_q);
  assign increment[10] = event_pruned_q;
  assign increment[11] = 4'(event_stack_discard_q);
  assign increment[12] = 4'(event_drain_q);

  for (genvar i = 0; i < COUNTERS; i++) begin : g_counter
    always_ff @(posedge core_clk) begin
      if (!core_reset_n)
        counter_q[i] <= 32'd0;
      else
        counter_q[i] <= counter_q[i] + 32'(increment[i]);
    end
  end

endmodule
