module cobia_apb_queued #(
  parameter int RATIO_MIN = 10,
  parameter int RATIO_MAX = 11,
  parameter int CORE_RESET_CYCLES = 4,
  parameter int APB_RESET_CYCLES = 2
) (
  input  logic        step,
  input  logic        clk,
  input  logic        pclk,
  input  logic        rst_n,
  input  logic        presetn,
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [19:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  input  logic [3:0]  apb_pstrb,
  input  logic [7:0]  table_ack,
  input  logic [31:0] table_rdata,
  input  logic [31:0] tenant_rdata
);

  logic        core_rst_n;
  logic [3:0]  row_rst_n;
  logic [3:0]  row_part_rst_n;
  logic        rst_n_pclk;
  logic        presetn_pclk;
  logic        presetn_clk;
  logic [31:0] apb_prdata;
  logic        apb_pready;
  logic        apb_pslverr;

  cobia_reset u_reset (
    .clk         (clk),
    .pclk        (pclk),
    .rst_n       (rst_n),
    .presetn     (presetn),
    .core_rst_n  (core_rst_n),
    .row_rst_n   (row_rst_n),
    .row_part_rst_n(row_part_rst_n),
    .rst_n_pclk  (rst_n_pclk),
    .presetn_pclk(presetn_pclk),
    .presetn_clk (presetn_clk)
  );

  cobia_apb u_apb (
    .clk          (clk),
    .pclk         (pclk),
    .scan_en      (1'b0),
    .core_rst_n   (core_rst_n),
    .presetn_clk  (presetn_clk),
    .rst_n_pclk   (rst_n_pclk),
    .presetn_pclk (presetn_pclk),
    .apb_psel     (apb_psel),
    .apb_penable  (apb_penable),
    .apb_pwrite   (apb_pwrite),
    .apb_paddr    (apb_paddr),
    .apb_pwdata   (apb_pwdata),
    .apb_pstrb    (apb_pstrb),
    .apb_prdata   (apb_prdata),
    .apb_pready   (apb_pready),
    .apb_pslverr  (apb_pslverr),
    .table_issue  (),
    .table_select (),
    .table_write  (),
    .table_address(),
    .table_wdata  (),
    .table_ack    (table_ack),
    .table_rdata  (table_rdata),
    .tenant_write (),
    .tenant_index (),
    .tenant_wdata (),
    .tenant_rdata (tenant_rdata)
  );

  // previous step
  // The proof script moves every register clocked by step onto the solver's own step, so these hold
  // the value of the step before. Both clocks start high, as the edge detectors that the script gives
  // the design's registers do, so that no edge is counted at the first step.
  logic        clk_last = 1'b1;
  logic        pclk_last = 1'b1;
  logic        rst_n_last;
  logic        presetn_last;
  logic        psel_last;
  logic        penable_last;
  logic        pready_last;
  logic [56:0] controls_last;
  logic [3:0]  clk_count;
  logic [2:0]  core_low_count;
  logic [1:0]  apb_low_count;
  (* keep *) logic short_core_reset = 1'b0;
  logic        first = 1'b1;

  logic        clk_rise;
  logic        pclk_rise;
  logic [3:0]  clk_edges;
  logic [56:0] controls;
  logic [2:0]  core_low_now;
  logic [1:0]  apb_low_now;

  assign clk_rise  = clk && !clk_last;
  assign pclk_rise = pclk && !pclk_last;
  assign clk_edges = pclk_rise ? 4'd0 : clk_count + {3'd0, clk_rise};
  assign controls  = {apb_pwrite, apb_paddr, apb_pwdata, apb_pstrb};

  always_comb begin
    core_low_now = 3'd0;
    if (!rst_n_last) begin
      core_low_now = core_low_count + {2'd0, clk_rise && core_low_count < 3'(CORE_RESET_CYCLES)};
    end
    apb_low_now = 2'd0;
    if (!presetn_last) begin
      apb_low_now = apb_low_count + {1'b0, pclk_rise && apb_low_count < 2'(APB_RESET_CYCLES)};
    end
  end

  always_ff @(posedge step) begin
    clk_last       <= clk;
    pclk_last      <= pclk;
    rst_n_last     <= rst_n;
    presetn_last   <= presetn;
    psel_last      <= apb_psel;
    penable_last   <= apb_penable;
    pready_last    <= apb_pready;
    controls_last  <= controls;
    clk_count      <= clk_edges;
    core_low_count <= core_low_now;
    apb_low_count  <= apb_low_now;
    first          <= 1'b0;
    if (rst_n && !rst_n_last && core_low_now < 3'(CORE_RESET_CYCLES)) begin
      short_core_reset <= 1'b1;
    end
  end

  // clocks
  // Every step moves exactly one clock, so one of two edges always comes first. Every pclk period
  // holds 10 or 11 rising edges of clk, which covers any two periods whose ratio lies between 10 and 11.
  always_comb begin
    assume ((clk != clk_last) != (pclk != pclk_last));
    assume (clk_count <= 4'(RATIO_MAX));
    if (clk_rise) begin
      assume (clk_count < 4'(RATIO_MAX));
    end
    if (pclk_rise) begin
      assume (clk_count >= 4'(RATIO_MIN));
    end
  end

  // reset widths
  // A pulse is counted in the rising edges of its own clock that sample it low.
  always_comb begin
    if (presetn && !presetn_last) begin
      assume (apb_low_now >= 2'(APB_RESET_CYCLES));
    end
`ifndef SHORT_CORE_RESET
    if (rst_n && !rst_n_last) begin
      assume (core_low_now >= 3'(CORE_RESET_CYCLES));
    end
`endif
  end

  // apb requester
  // The requester keeps the APB4 order from pclk and is idle while presetn is low, which ends any
  // transfer at once. Out of reset it may start at the next pclk edge, while the bridge's own reset
  // synchronizer still holds the bridge in reset.
  always_comb begin
    if (!presetn) begin
      assume (!apb_psel && !apb_penable);
    end else if (!pclk_rise) begin
      assume (apb_psel == psel_last);
      assume (apb_penable == penable_last);
      assume (controls == controls_last);
    end else begin
      if (apb_penable) begin
        assume (apb_psel);
      end
      if (psel_last && !(penable_last && pready_last)) begin
        assume (apb_psel && apb_penable);
        assume (controls == controls_last);
      end else begin
        assume (!apb_penable);
      end
    end
  end

  // hold epochs
  // An epoch starts at the clk edge where hold rises or its phase changes. Each flag tells whether the
  // value held in that stage of the echo path was sampled from hold within the current epoch.
  logic hold_last;
  logic phase_last;
  logic presetn_clk_last;
  logic echo_last;
  logic echo_phase_last;
  logic request_last;
  logic presetn_pclk_last;
  logic echo_before;
  logic echo_phase_before;
  logic request_before;
  logic presetn_pclk_before;
  logic hold_meta_current_last;
  logic hold_pclk_current_last;
  logic echo_current_last;
  logic echo_meta_current_last;
  logic echo_clk_current_last;
  logic apb_epoch_last;

  logic epoch;
  logic hold_meta_current;
  logic hold_pclk_current;
  logic echo_current;
  logic echo_meta_current;
  logic echo_clk_current;
  logic apb_epoch;
  logic echo_before_now;
  logic echo_phase_before_now;
  logic request_before_now;
  logic presetn_pclk_before_now;

  assign epoch     = clk_rise && ((u_apb.hold && !hold_last) || u_apb.hold_phase != phase_last);
  assign apb_epoch = epoch ? !presetn_clk_last : apb_epoch_last;

  always_comb begin
    hold_meta_current = hold_meta_current_last;
    hold_pclk_current = hold_pclk_current_last;
    echo_current      = echo_current_last;
    echo_meta_current = echo_meta_current_last;
    echo_clk_current  = echo_clk_current_last;
    if (pclk_rise) begin
      hold_meta_current = 1'b1;
      hold_pclk_current = hold_meta_current_last;
      echo_current      = hold_pclk_current_last;
    end
    if (clk_rise) begin
      echo_meta_current = echo_current_last;
      echo_clk_current  = echo_meta_current_last;
    end
    if (epoch) begin
      hold_meta_current = 1'b0;
      hold_pclk_current = 1'b0;
      echo_current      = 1'b0;
      echo_meta_current = 1'b0;
      echo_clk_current  = 1'b0;
    end
  end

  // pclk values before the last pclk edge
  assign echo_before_now         = pclk_rise ? echo_last : echo_before;
  assign echo_phase_before_now   = pclk_rise ? echo_phase_last : echo_phase_before;
  assign request_before_now      = pclk_rise ? request_last : request_before;
  assign presetn_pclk_before_now = pclk_rise ? presetn_pclk_last : presetn_pclk_before;

  always_ff @(posedge step) begin
    hold_last              <= u_apb.hold;
    phase_last             <= u_apb.hold_phase;
    presetn_clk_last       <= presetn_clk;
    echo_last              <= u_apb.hold_echo;
    echo_phase_last        <= u_apb.echo_phase;
    request_last           <= u_apb.request;
    presetn_pclk_last      <= presetn_pclk;
    echo_before            <= echo_before_now;
    echo_phase_before      <= echo_phase_before_now;
    request_before         <= request_before_now;
    presetn_pclk_before    <= presetn_pclk_before_now;
    hold_meta_current_last <= hold_meta_current;
    hold_pclk_current_last <= hold_pclk_current;
    echo_current_last      <= echo_current;
    echo_meta_current_last <= echo_meta_current;
    echo_clk_current_last  <= echo_clk_current;
    apb_epoch_last         <= apb_epoch;
  end

  // start after both resets
  // The first step is the state that both resets leave once they have been held long enough to reach
  // every register, as at power-up. Later pulses need only their minimum widths.
  always_comb begin
    if (first) begin
      assume (!rst_n && !presetn && !rst_n_last && !presetn_last);
      assume (core_low_count == 3'(CORE_RESET_CYCLES) && apb_low_count == 2'(APB_RESET_CYCLES));
      assume (clk_count <= 4'(RATIO_MAX) && !psel_last && !penable_last);
      assume (!u_reset.u_core_clk.meta && !u_reset.u_core_clk.q && !u_reset.core_stage && !core_rst_n);
      assume (!u_reset.u_core_pclk.meta && !u_reset.u_core_pclk.q);
      assume (!u_reset.u_apb_pclk.meta && !u_reset.u_apb_pclk.q);
      assume (!u_reset.u_apb_clk.meta && !u_reset.u_apb_clk.q && !presetn_clk);
      assume (u_apb.hold && !u_apb.hold_phase && !u_apb.ack && !u_apb.table_busy);
      assume (u_apb.pending == 8'h00 && u_apb.tenant_step == 3'b000);
      assume (!u_apb.u_request_clk.meta && !u_apb.request_clk);
      assume (!u_apb.u_echo_clk.meta && !u_apb.echo_clk);
      assume (!u_apb.u_echo_phase_clk.meta && !u_apb.echo_phase_clk);
      assume (!u_apb.queued && !u_apb.issued && !u_apb.request && !u_apb.apb_pready);
      assume (!u_apb.hold_seen && !u_apb.hold_echo && !u_apb.echo_phase && !u_apb.core_ready);
      assume (u_apb.u_hold_pclk.meta && u_apb.hold_pclk);
      assume (!u_apb.u_hold_phase_pclk.meta && !u_apb.hold_phase_pclk);
      assume (!u_apb.u_ack_pclk.meta && !u_apb.ack_pclk);
      assume (hold_last && !phase_last && !presetn_clk_last);
      assume (!echo_last && !echo_phase_last && !request_last && !presetn_pclk_last);
      assume (!echo_before && !echo_phase_before && !request_before && !presetn_pclk_before);
      assume (hold_meta_current_last && hold_pclk_current_last && echo_current_last);
      assume (echo_meta_current_last && echo_clk_current_last && apb_epoch_last);
    end
  end

  // queued never set
  always_comb begin
    queued_never_set: assert (!u_apb.queued);
  end

`ifndef SHORT_CORE_RESET
  logic [5:0] chain;
  logic [4:0] chain_steps;
  logic       chain_equal;
  logic       chain_monotone;

  // request and acknowledge toggles in order around the loop
  assign chain          = {u_apb.request, u_apb.u_request_clk.meta, u_apb.request_clk,
                           u_apb.ack, u_apb.u_ack_pclk.meta, u_apb.ack_pclk};
  assign chain_steps    = chain[5:1] ^ chain[4:0];
  assign chain_equal    = chain == 6'b000000 || chain == 6'b111111;
  assign chain_monotone = (chain_steps & (chain_steps - 5'd1)) == 5'd0;

  // pclk values through the clk synchronizers
  always_comb begin
    if (clk_edges == 4'd0) begin
      echo_clk_before: assert (u_apb.u_echo_clk.meta == echo_before_now && u_apb.echo_clk == echo_before_now);
      echo_phase_clk_before: assert (u_apb.u_echo_phase_clk.meta == echo_phase_before_now
                                     && u_apb.echo_phase_clk == echo_phase_before_now);
      request_clk_before: assert (u_apb.u_request_clk.meta == request_before_now
                                  && u_apb.request_clk == request_before_now);
      presetn_clk_before: assert (u_reset.u_apb_clk.meta == presetn_pclk_before_now
                                  && u_reset.u_apb_clk.q == presetn_pclk_before_now
                                  && presetn_clk == presetn_pclk_before_now);
    end
    if (clk_edges == 4'd1) begin
      echo_clk_first: assert (u_apb.u_echo_clk.meta == u_apb.hold_echo && u_apb.echo_clk == echo_before_now);
      echo_phase_clk_first: assert (u_apb.u_echo_phase_clk.meta == u_apb.echo_phase
                                    && u_apb.echo_phase_clk == echo_phase_before_now);
      request_clk_first: assert (u_apb.u_request_clk.meta == u_apb.request
                                 && u_apb.request_clk == request_before_now);
      presetn_clk_first: assert (u_reset.u_apb_clk.meta == presetn_pclk
                                 && u_reset.u_apb_clk.q == presetn_pclk_before_now
                                 && presetn_clk == presetn_pclk_before_now);
    end
    if (clk_edges == 4'd2) begin
      presetn_clk_second: assert (u_reset.u_apb_clk.meta == presetn_pclk && u_reset.u_apb_clk.q == presetn_pclk
                                  && presetn_clk == presetn_pclk_before_now);
    end
    if (clk_edges >= 4'd2) begin
      echo_clk_settled: assert (u_apb.u_echo_clk.meta == u_apb.hold_echo && u_apb.echo_clk == u_apb.hold_echo);
      echo_phase_clk_settled: assert (u_apb.u_echo_phase_clk.meta == u_apb.echo_phase
                                      && u_apb.echo_phase_clk == u_apb.echo_phase);
      request_clk_settled: assert (u_apb.u_request_clk.meta == u_apb.request
                                   && u_apb.request_clk == u_apb.request);
    end
    if (clk_edges >= 4'd3) begin
      presetn_clk_settled: assert (u_reset.u_apb_clk.meta == presetn_pclk && u_reset.u_apb_clk.q == presetn_pclk
                                   && presetn_clk == presetn_pclk);
    end
  end

  // echo path against the phase of hold
  always_comb begin
    epoch_order: assert ((!echo_clk_current || echo_meta_current)
                         && (!echo_meta_current || echo_current)
                         && (!echo_current || hold_pclk_current)
                         && (!hold_pclk_current || hold_meta_current));
    current_meta_phase: assert (!(u_apb.u_hold_pclk.meta && hold_meta_current)
                                || u_apb.u_hold_phase_pclk.meta == u_apb.hold_phase);
    current_pclk_phase: assert (!(u_apb.hold_pclk && hold_pclk_current)
                                || u_apb.hold_phase_pclk == u_apb.hold_phase);
    current_echo_phase: assert (!(u_apb.hold_echo && echo_current) || u_apb.echo_phase == u_apb.hold_phase);
    current_echo_meta_phase: assert (!(u_apb.u_echo_clk.meta && echo_meta_current)
                                     || u_apb.u_echo_phase_clk.meta == u_apb.hold_phase);
    current_echo_clk_phase: assert (!(u_apb.echo_clk && echo_clk_current)
                                    || u_apb.echo_phase_clk == u_apb.hold_phase);
    if (!u_apb.hold) begin
      idle_meta_phase: assert (!u_apb.u_hold_pclk.meta || u_apb.u_hold_phase_pclk.meta == u_apb.hold_phase);
      idle_pclk_phase: assert (!u_apb.hold_pclk || u_apb.hold_phase_pclk == u_apb.hold_phase);
      idle_echo_phase: assert (!u_apb.hold_echo || u_apb.echo_phase == u_apb.hold_phase);
      idle_echo_meta_phase: assert (!u_apb.u_echo_clk.meta || u_apb.u_echo_phase_clk.meta == u_apb.hold_phase);
      idle_echo_clk_phase: assert (!u_apb.echo_clk || u_apb.echo_phase_clk == u_apb.hold_phase);
    end
    if (apb_epoch && presetn_clk) begin
      apb_epoch_flushed: assert (!(u_apb.u_hold_pclk.meta && !hold_meta_current)
                                 && !(u_apb.hold_pclk && !hold_pclk_current)
                                 && !(u_apb.hold_echo && !echo_current)
                                 && !(u_apb.u_echo_clk.meta && !echo_meta_current)
                                 && !(u_apb.echo_clk && !echo_clk_current));
    end
    if (!apb_epoch) begin
      stale_meta_phase: assert (!(u_apb.u_hold_pclk.meta && !hold_meta_current)
                                || u_apb.u_hold_phase_pclk.meta != u_apb.hold_phase);
      stale_pclk_phase: assert (!(u_apb.hold_pclk && !hold_pclk_current)
                                || u_apb.hold_phase_pclk != u_apb.hold_phase);
      stale_echo_phase: assert (!(u_apb.hold_echo && !echo_current) || u_apb.echo_phase != u_apb.hold_phase);
      stale_echo_meta_phase: assert (!(u_apb.u_echo_clk.meta && !echo_meta_current)
                                     || u_apb.u_echo_phase_clk.meta != u_apb.hold_phase);
      stale_echo_clk_phase: assert (!(u_apb.echo_clk && !echo_clk_current)
                                    || u_apb.echo_phase_clk != u_apb.hold_phase);
    end
  end

  // toggles against core-ready
  always_comb begin
    if (presetn_pclk && u_apb.core_ready && !u_apb.hold_pclk && !u_apb.issued) begin
      ready_toggles_equal: assert (chain_equal);
    end
    if (presetn_pclk && u_apb.issued) begin
      issued_toggles_in_order: assert (chain_monotone);
    end
    if (presetn_pclk && rst_n_pclk && u_apb.hold_seen && !u_apb.hold_pclk && !u_apb.core_ready) begin
      rising_toggles_equal: assert (chain[5:1] == 5'b00000 || chain[5:1] == 5'b11111);
    end
  end
`endif

endmodule
