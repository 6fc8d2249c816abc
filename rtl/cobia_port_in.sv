module cobia_port_in (
  input  logic              clk,
  input  logic [3:0]        row_rst_n,
  input  logic              scan_en,

  input  logic [7:0]        hdr_valid,
  input  logic [7:0]        hdr_sop,
  input  logic [7:0][255:0] hdr_data,

  output logic [7:0]        part_valid,
  output logic [7:0]        part_sop,
  output logic [7:0][255:0] part_data,
  output logic [7:0]        part_hit,
  output logic [7:0][3:0]   part_tenant,
  output logic [7:0][7:0]   part_root,

  input  logic              tenant_write,
  input  logic [4:0]        tenant_index,
  // bits 30:26 are reserved in both tenant registers
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0]       tenant_wdata,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [31:0]       tenant_rdata
);

  localparam int TENANTS = 16;
  localparam int ROWS = 4;

  // tenant table, one copy for each row of partitions
  logic [ROWS-1:0][TENANTS-1:0][11:0] key_vlan;
  logic [ROWS-1:0][TENANTS-1:0][11:0] key_mask;
  logic [ROWS-1:0][TENANTS-1:0][1:0]  key_mode;
  logic [ROWS-1:0][TENANTS-1:0][7:0]  act_ports;
  logic [ROWS-1:0][TENANTS-1:0][7:0]  act_root;
  logic [ROWS-1:0][TENANTS-1:0]       act_valid;

  // input registers
  for (genvar port = 0; port < 8; port++) begin : g_input
    always_ff @(posedge clk) begin
      if (!row_rst_n[port / 2]) begin
        part_valid[port] <= 1'b0;
        part_sop[port]   <= 1'b0;
      end else begin
        part_valid[port] <= hdr_valid[port];
        part_sop[port]   <= hdr_sop[port];
      end
    end
  end

  // kept apart from the match's tag byte copies
  (* keep *) always_ff @(posedge clk) begin
    part_data <= hdr_data;
  end

  // The match reads its own copy of the tag bytes (12 to 15), so that it can sit by the row's tenant
  // table copy in the west strip while the crossing register sits by the partition. The copy takes every
  // beat, since the compare registers hold the first beat's result in the cycle the partition samples
  // it, and an enable from hdr_valid and hdr_sop put those ports' hold repair ahead of all 32 copy
  // registers. Both are kept, since synthesis would merge the copy with part_data.
  logic [7:0][31:0] match_bytes;

  for (genvar port = 0; port < 8; port++) begin : g_match_bytes
    (* keep *) always_ff @(posedge clk) begin
      match_bytes[port] <= hdr_data[port][127:96];
    end
  end

  // tenant write bus
  // The write runs down the west strip with one register stage a row. Each row delays the write strobe
  // by the stages still to come below it, so that all four copies are written on the same edge, four
  // cycles after the bridge's strobe. Index and data are taken from the row's own stage: the bridge
  // holds them from one tenant access to the next, which starts no sooner than a whole APB transfer
  // later.
  logic [ROWS-1:0]       stage_write;
  logic [ROWS-1:0][4:0]  stage_index;
  logic [ROWS-1:0][31:0] stage_wdata;

  for (genvar row = 0; row < ROWS; row++) begin : g_stage
    always_ff @(posedge clk) begin
      if (!row_rst_n[row]) begin
        stage_write[row] <= 1'b0;
      end else if (row == 0) begin
        stage_write[row] <= tenant_write;
      end else begin
        stage_write[row] <= stage_write[row-1];
      end
    end
  end

  always_ff @(posedge clk) begin
    stage_index <= {stage_index[ROWS-2:0], tenant_index};
    stage_wdata <= {stage_wdata[ROWS-2:0], tenant_wdata};
  end

  // tenant table writes
  // Every port's match reads every entry, so each row of partitions has its own copy beside its two
  // ports. Each register has its own clock gate, opened by a write to it or by the core reset.
  for (genvar row = 0; row < ROWS; row++) begin : g_row
    logic [ROWS-1-row:0] write_delay;
    logic                row_write;

    if (row == ROWS - 1) begin : g_last
      assign write_delay = stage_write[row];
    end else begin : g_delay
      always_ff @(posedge clk) begin
        if (!row_rst_n[row]) begin
          write_delay[ROWS-1-row:1] <= '0;
        end else begin
          write_delay[ROWS-1-row:1] <= write_delay[ROWS-2-row:0];
        end
      end

      assign write_delay[0] = stage_write[row];
    end

    assign row_write = write_delay[ROWS-1-row];

    for (genvar entry = 0; entry < TENANTS; entry++) begin : g_entry
      logic        key_clock;
      logic        act_clock;
      logic [11:0] vlan;
      logic [11:0] mask;
      logic [1:0]  mode;
      logic [7:0]  ports;
      logic [7:0]  root;
      logic        valid;

      cobia_icg u_key_gate (
        .clk    (clk),
        .enable (!row_rst_n[row] || (row_write && stage_index[row] == 5'(2 * entry))),
        .scan_en(scan_en),
        .gclk   (key_clock)
      );

      cobia_icg u_act_gate (
        .clk    (clk),
        .enable (!row_rst_n[row] || (row_write && stage_index[row] == 5'(2 * entry + 1))),
        .scan_en(scan_en),
        .gclk   (act_clock)
      );

      always_ff @(posedge key_clock) begin
        if (!row_rst_n[row]) begin
          vlan <= 12'h000;
          mask <= 12'h000;
          mode <= 2'b00;
        end else begin
          vlan <= stage_wdata[row][11:0];
          mask <= stage_wdata[row][23:12];
          mode <= stage_wdata[row][25:24];
        end
      end

      always_ff @(posedge act_clock) begin
        if (!row_rst_n[row]) begin
          ports <= 8'h00;
          root  <= 8'h00;
          valid <= 1'b0;
        end else begin
          ports <= stage_wdata[row][7:0];
          root  <= stage_wdata[row][15:8];
          valid <= stage_wdata[row][31];
        end
      end

      assign key_vlan[row][entry]  = vlan;
      assign key_mask[row][entry]  = mask;
      assign key_mode[row][entry]  = mode;
      assign act_ports[row][entry] = ports;
      assign act_root[row][entry]  = root;
      assign act_valid[row][entry] = valid;
    end
  end

  // tenant table reads, from the first row's copy
  // The read has two cycles (constraints, tenant read), since the bridge holds the index through the
  // access and takes the read data three cycles after it sets the index.
  always_ff @(posedge clk) begin
    if (tenant_index[0]) begin
      tenant_rdata <= {act_valid[0][tenant_index[4:1]], 15'h0000, act_root[0][tenant_index[4:1]], act_ports[0][tenant_index[4:1]]};
    end else begin
      tenant_rdata <= {6'h00, key_mode[0][tenant_index[4:1]], key_mask[0][tenant_index[4:1]], key_vlan[0][tenant_index[4:1]]};
    end
  end

  // tenant match
  // The match takes two cycles: the VLAN compare against every key, then the mode, port mask,
  // priority and root. The partition samples the result in the second cycle after the first beat.
  for (genvar port = 0; port < 8; port++) begin : g_port
    localparam int ROW = port / 2;

    logic [15:0]        ethertype;
    logic               vlan_tagged;
    logic [11:0]        vlan;
    logic [TENANTS-1:0] vlan_equal;
    logic               vlan_tagged_q;
    logic [TENANTS-1:0] vlan_equal_q;
    logic [TENANTS-1:0] entry_match;
    logic               hit;
    logic [3:0]         tenant;
    logic [7:0]         root;

    assign ethertype = {match_bytes[port][7:0], match_bytes[port][15:8]};
    assign vlan_tagged = ethertype == 16'h8100 || ethertype == 16'h88A8;
    assign vlan      = {match_bytes[port][19:16], match_bytes[port][31:24]};

    // vlan compare
    for (genvar entry = 0; entry < TENANTS; entry++) begin : g_compare
      assign vlan_equal[entry] = ((vlan ^ key_vlan[ROW][entry]) & key_mask[ROW][entry]) == 12'h000;
    end

    always_ff @(posedge clk) begin
      vlan_tagged_q <= vlan_tagged;
      vlan_equal_q <= vlan_equal;
    end

    // mode, port mask and priority
    for (genvar entry = 0; entry < TENANTS; entry++) begin : g_entry
      logic mode_match;

      assign mode_match = key_mode[ROW][entry] == 2'd0
                       || (key_mode[ROW][entry] == 2'd1 && vlan_tagged_q && vlan_equal_q[entry])
                       || (key_mode[ROW][entry] == 2'd2 && !vlan_tagged_q);

      assign entry_match[entry] = mode_match && act_valid[ROW][entry] && act_ports[ROW][entry][port];
    end

    // lowest matching entry
    always_comb begin
      hit    = 1'b0;
      tenant = 4'h0;
      root   = 8'h00;
      for (int entry = TENANTS - 1; entry >= 0; entry--) begin
        if (entry_match[entry]) begin
          hit    = 1'b1;
          tenant = 4'(entry);
          root   = act_root[ROW][entry];
        end
      end
    end

    always_ff @(posedge clk) begin
      part_hit[port]    <= hit;
      part_tenant[port] <= tenant;
      part_root[port]   <= root;
    end
  end

endmodule
