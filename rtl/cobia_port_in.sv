module cobia_port_in (
  input  logic              clk,
  input  logic              rst_n,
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

  // tenant table
  logic [TENANTS-1:0][11:0] key_vlan;
  logic [TENANTS-1:0][11:0] key_mask;
  logic [TENANTS-1:0][1:0]  key_mode;
  logic [TENANTS-1:0][7:0]  act_ports;
  logic [TENANTS-1:0][7:0]  act_root;
  logic [TENANTS-1:0]       act_valid;

  // input registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      part_valid <= 8'h00;
      part_sop   <= 8'h00;
    end else begin
      part_valid <= hdr_valid;
      part_sop   <= hdr_sop;
    end
  end

  always_ff @(posedge clk) begin
    part_data <= hdr_data;
  end

  // The match reads its own copy of the tag bytes (12 to 15), taken only from first beats, so that
  // it can sit by the tenant table in the west strip while the crossing register sits by the
  // partition. The enable also keeps synthesis from merging the copy into part_data.
  logic [7:0][31:0] match_bytes;

  for (genvar port = 0; port < 8; port++) begin : g_match_bytes
    always_ff @(posedge clk) begin
      if (hdr_valid[port] && hdr_sop[port]) begin
        match_bytes[port] <= hdr_data[port][127:96];
      end
    end
  end

  // tenant table writes
  // Each register has its own clock gate, opened by a write to it or by the core reset.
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
      .enable (!rst_n || (tenant_write && tenant_index == 5'(2 * entry))),
      .scan_en(scan_en),
      .gclk   (key_clock)
    );

    cobia_icg u_act_gate (
      .clk    (clk),
      .enable (!rst_n || (tenant_write && tenant_index == 5'(2 * entry + 1))),
      .scan_en(scan_en),
      .gclk   (act_clock)
    );

    always_ff @(posedge key_clock) begin
      if (!rst_n) begin
        vlan <= 12'h000;
        mask <= 12'h000;
        mode <= 2'b00;
      end else begin
        vlan <= tenant_wdata[11:0];
        mask <= tenant_wdata[23:12];
        mode <= tenant_wdata[25:24];
      end
    end

    always_ff @(posedge act_clock) begin
      if (!rst_n) begin
        ports <= 8'h00;
        root  <= 8'h00;
        valid <= 1'b0;
      end else begin
        ports <= tenant_wdata[7:0];
        root  <= tenant_wdata[15:8];
        valid <= tenant_wdata[31];
      end
    end

    assign key_vlan[entry]  = vlan;
    assign key_mask[entry]  = mask;
    assign key_mode[entry]  = mode;
    assign act_ports[entry] = ports;
    assign act_root[entry]  = root;
    assign act_valid[entry] = valid;
  end

  // tenant table reads
  always_ff @(posedge clk) begin
    if (tenant_index[0]) begin
      tenant_rdata <= {act_valid[tenant_index[4:1]], 15'h0000, act_root[tenant_index[4:1]], act_ports[tenant_index[4:1]]};
    end else begin
      tenant_rdata <= {6'h00, key_mode[tenant_index[4:1]], key_mask[tenant_index[4:1]], key_vlan[tenant_index[4:1]]};
    end
  end

  // tenant match
  // The match takes two cycles: the VLAN compare against every key, then the mode, port mask,
  // priority and root. The partition samples the result in the second cycle after the first beat.
  for (genvar port = 0; port < 8; port++) begin : g_port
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
      assign vlan_equal[entry] = ((vlan ^ key_vlan[entry]) & key_mask[entry]) == 12'h000;
    end

    always_ff @(posedge clk) begin
      vlan_tagged_q <= vlan_tagged;
      vlan_equal_q <= vlan_equal;
    end

    // mode, port mask and priority
    for (genvar entry = 0; entry < TENANTS; entry++) begin : g_entry
      logic mode_match;

      assign mode_match = key_mode[entry] == 2'd0
                       || (key_mode[entry] == 2'd1 && vlan_tagged_q && vlan_equal_q[entry])
                       || (key_mode[entry] == 2'd2 && !vlan_tagged_q);

      assign entry_match[entry] = mode_match && act_valid[entry] && act_ports[entry][port];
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
          root   = act_root[entry];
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
