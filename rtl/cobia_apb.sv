module cobia_apb (
  input  logic        clk,
  input  logic        pclk,
  input  logic        scan_en,
  input  logic        core_rst_n,
  input  logic        presetn_clk,
  input  logic        rst_n_pclk,
  input  logic        presetn_pclk,

  input  logic        apb_psel,
  // A transfer is decoded in its first cycle with apb_psel, whether or not that is the setup cycle, so
  // that a transfer whose setup fell in the apb reset is still answered.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic        apb_penable,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        apb_pwrite,
  // bits 1:0 of the byte address are ignored
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [19:0] apb_paddr,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [31:0] apb_pwdata,
  input  logic [3:0]  apb_pstrb,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,

  output logic        table_issue,
  output logic [7:0]  table_select,
  output logic        table_write,
  output logic [13:0] table_address,
  output logic [31:0] table_wdata,
  input  logic [7:0]  table_ack,
  input  logic [31:0] table_rdata,

  output logic        tenant_write,
  output logic [4:0]  tenant_index,
  output logic [31:0] tenant_wdata,
  input  logic [31:0] tenant_rdata
);

  localparam logic [31:0] DESIGN_ID = 32'h434F_4231;

  logic        hold;
  logic        ack;
  logic        response_error;
  logic [31:0] response_data;

  logic        hold_phase;
  logic        hold_pclk;
  logic        hold_phase_pclk;
  logic        ack_pclk;
  logic        hold_seen;
  logic        hold_echo;
  logic        echo_phase;
  logic        core_ready;
  logic        access_ready;
  logic        request;
  logic        outstanding;
  logic        queued;
  logic        issued;

  logic [13:0] word;
  logic        bridge_space;
  logic        tenant_space;
  logic        broadcast_space;
  logic        partition_space;
  logic        core_access;
  logic        commit;
  logic        commit_valid;
  logic        full_strobe;
  logic        word_readable;
  logic        word_writable;
  logic        table_valid;
  logic        access_valid;
  logic [7:0]  select;
  logic [31:0] register_data;
  logic        setup;
  logic        start;

  logic        held_clock;
  logic        held_tenant;
  logic        held_write;
  logic [7:0]  held_select;
  logic [13:0] held_address;
  logic [31:0] held_wdata;

  // address decode
  assign word            = apb_paddr[15:2];
  assign bridge_space    = apb_paddr[19:3] == '0;
  assign tenant_space    = apb_paddr[19:7] == 13'h0020;
  assign broadcast_space = apb_paddr[19:16] == 4'h7;
  assign partition_space = apb_paddr[19];
  assign core_access     = tenant_space | broadcast_space | partition_space;
  assign commit          = word == 14'h2008;
  assign full_strobe     = apb_pstrb == 4'hF;
  assign commit_valid    = apb_pwdata[13:0] < 14'h0800
                         || (apb_pwdata[13:0] >= 14'h0C00 && apb_pwdata[13:0] < 14'h1200);

  // partition table map
  always_comb begin
    word_readable = 1'b0;
    word_writable = 1'b0;
    if (word < 14'h0800) begin
      word_readable = 1'b1;
    end else if (word < 14'h0900) begin
      word_readable = 1'b1;
      word_writable = 1'b1;
    end else if (word >= 14'h0C00 && word < 14'h1200) begin
      word_readable = 1'b1;
    end else if (word >= 14'h2000 && word < 14'h2008) begin
      word_readable = 1'b1;
      word_writable = 1'b1;
    end else if (commit) begin
      word_writable = 1'b1;
    end else if (word >= 14'h2010 && word < 14'h2015) begin
      word_readable = 1'b1;
    end
  end

  assign table_valid = apb_pwrite ? word_writable && full_strobe && (!commit || commit_valid) : word_readable;

  always_comb begin
    if (bridge_space) begin
      access_valid = !apb_pwrite;
    end else if (tenant_space) begin
      access_valid = !apb_pwrite || full_strobe;
    end else if (broadcast_space) begin
      access_valid = apb_pwrite && table_valid;
    end else if (partition_space) begin
      access_valid = table_valid;
    end else begin
      access_valid = 1'b0;
    end
  end

  assign select        = broadcast_space ? 8'hFF : 8'b1 << apb_paddr[18:16];
  assign register_data = apb_paddr[2] ? {31'b0, core_ready} : DESIGN_ID;

  // hold and acknowledge into pclk
  cobia_sync2 u_hold_pclk (
    .clk(pclk),
    .d  (hold),
    .q  (hold_pclk)
  );

  cobia_sync2 u_hold_phase_pclk (
    .clk(pclk),
    .d  (hold_phase),
    .q  (hold_phase_pclk)
  );

  cobia_sync2 u_ack_pclk (
    .clk(pclk),
    .d  (ack),
    .q  (ack_pclk)
  );

  // core-ready
  // After an apb reset core-ready waits for one whole hold cycle, so the clk half is known to have
  // absorbed the request toggle that the reset cleared. The echo tells the clk half that this side has
  // seen hold, and is cleared by the apb reset so that an echo from before the reset cannot end hold.
  // The phase of hold is taken only while hold is seen, so a returned phase that matches proves that
  // this side has seen the current hold and not an earlier one.
  always_ff @(posedge pclk) begin
    if (!presetn_pclk) begin
      hold_seen  <= 1'b0;
      hold_echo  <= 1'b0;
      echo_phase <= 1'b0;
      core_ready <= 1'b0;
    end else begin
      hold_seen  <= hold_seen | hold_pclk;
      hold_echo  <= hold_pclk;
      core_ready <= rst_n_pclk & hold_seen & !hold_pclk;
      if (hold_pclk) begin
        echo_phase <= hold_phase_pclk;
      end
    end
  end

  // A request never leaves on the edge at which hold arrives, so it reaches the clk half a pclk
  // period ahead of the echo and is absorbed there rather than run after the reset.
  assign access_ready = core_ready & !hold_pclk;
  assign outstanding  = request ^ ack_pclk;

  // transfer
  assign setup = apb_psel && !apb_pready && !queued && !issued;
  assign start = access_ready && !outstanding
              && ((setup && core_access && access_valid) || queued);

  always_ff @(posedge pclk) begin
    if (!presetn_pclk) begin
      queued      <= 1'b0;
      issued      <= 1'b0;
      request     <= 1'b0;
      apb_pready  <= 1'b0;
      apb_pslverr <= 1'b0;
      apb_prdata  <= '0;
    end else begin
      apb_pready  <= 1'b0;
      apb_pslverr <= 1'b0;
      apb_prdata  <= '0;
      if (start) begin
        request <= !request;
      end
      if (queued) begin
        if (!access_ready) begin
          queued      <= 1'b0;
          apb_pready  <= 1'b1;
          apb_pslverr <= 1'b1;
        end else if (!outstanding) begin
          queued <= 1'b0;
          issued <= 1'b1;
        end
      end else if (issued) begin
        if (!outstanding) begin
          issued      <= 1'b0;
          apb_pready  <= 1'b1;
          apb_pslverr <= response_error;
          apb_prdata  <= response_error || held_write ? '0 : response_data;
        end else if (!access_ready) begin
          issued      <= 1'b0;
          apb_pready  <= 1'b1;
          apb_pslverr <= 1'b1;
        end
      end else if (setup) begin
        if (core_access && access_valid && access_ready) begin
          queued <= outstanding;
          issued <= !outstanding;
        end else begin
          apb_pready  <= 1'b1;
          apb_pslverr <= core_access || !access_valid;
          apb_prdata  <= core_access || !access_valid ? '0 : register_data;
        end
      end
    end
  end

  // held request
  cobia_icg u_held_gate (
    .clk    (pclk),
    .enable (start),
    .scan_en(scan_en),
    .gclk   (held_clock)
  );

  always_ff @(posedge held_clock) begin
    held_tenant  <= tenant_space;
    held_write   <= apb_pwrite;
    held_select  <= select;
    held_address <= word;
    held_wdata   <= apb_pwdata;
  end

  // clk half

  logic        request_clk;
  logic        echo_clk;
  logic        echo_phase_clk;
  logic        table_busy;
  logic [7:0]  pending;
  logic [2:0]  tenant_step;
  logic        busy;
  logic        start_clk;
  logic        table_done;
  logic        tenant_done;
  logic        reply;
  logic        tenant_clock;
  logic        response_clock;

  // request and echo into clk
  cobia_sync2 u_request_clk (
    .clk(clk),
    .d  (request),
    .q  (request_clk)
  );

  cobia_sync2 u_echo_clk (
    .clk(clk),
    .d  (hold_echo),
    .q  (echo_clk)
  );

  cobia_sync2 u_echo_phase_clk (
    .clk(clk),
    .d  (echo_phase),
    .q  (echo_phase_clk)
  );

  // hold
  // The phase flips each time a core reset sets hold, so an echo still on its way back from the last
  // hold cannot end this one. Only the apb reset clears the phase, and it clears the echo as well.
  always_ff @(posedge clk) begin
    if (!presetn_clk) begin
      hold_phase <= 1'b0;
    end else if (!core_rst_n && !hold) begin
      hold_phase <= !hold_phase;
    end
  end

  always_ff @(posedge clk) begin
    if (!core_rst_n || !presetn_clk) begin
      hold <= 1'b1;
    end else if (echo_clk && echo_phase_clk == hold_phase && !busy) begin
      hold <= 1'b0;
    end
  end

  // access
  assign busy        = table_busy || tenant_step != 3'b000;
  assign start_clk   = !hold && !busy && request_clk != ack;
  assign table_issue = start_clk && !held_tenant;
  assign table_done  = table_busy && (pending & ~table_ack) == 8'h00;
  assign tenant_done = tenant_step[2];
  assign reply       = !hold && (table_done || tenant_done);

  assign table_select  = held_select;
  assign table_write   = held_write;
  assign table_address = held_address;
  assign table_wdata   = held_wdata;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      table_busy   <= 1'b0;
      pending      <= 8'h00;
      tenant_step  <= 3'b000;
      tenant_write <= 1'b0;
    end else begin
      tenant_write <= start_clk && held_tenant && held_write;
      tenant_step  <= {tenant_step[1:0], start_clk && held_tenant};
      if (table_issue) begin
        table_busy <= 1'b1;
        pending    <= held_select;
      end else begin
        pending <= pending & ~table_ack;
        if (table_done) begin
          table_busy <= 1'b0;
        end
      end
    end
  end

  cobia_icg u_tenant_gate (
    .clk    (clk),
    .enable (start_clk && held_tenant),
    .scan_en(scan_en),
    .gclk   (tenant_clock)
  );

  always_ff @(posedge tenant_clock) begin
    tenant_index <= held_address[4:0];
    tenant_wdata <= held_wdata;
  end

  // acknowledge
  // While hold is set the acknowledge follows the request, so every request is absorbed with an
  // error. The response changes only together with the acknowledge, never while pclk may sample it.
  always_ff @(posedge clk) begin
    if (hold) begin
      ack <= request_clk;
      if (request_clk != ack) begin
        response_error <= 1'b1;
      end
    end else if (reply) begin
      ack            <= request_clk;
      response_error <= 1'b0;
    end
  end

  cobia_icg u_response_gate (
    .clk    (clk),
    .enable (reply),
    .scan_en(scan_en),
    .gclk   (response_clock)
  );

  always_ff @(posedge response_clock) begin
    response_data <= tenant_done ? tenant_rdata : table_rdata;
  end

endmodule
