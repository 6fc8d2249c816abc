module cobia_prs (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         pclk,
  input  logic         presetn,

  input  logic [7:0]   hdr_valid,
  input  logic [7:0]   hdr_sop,
  input  logic [255:0] hdr_data_0,
  input  logic [255:0] hdr_data_1,
  input  logic [255:0] hdr_data_2,
  input  logic [255:0] hdr_data_3,
  input  logic [255:0] hdr_data_4,
  input  logic [255:0] hdr_data_5,
  input  logic [255:0] hdr_data_6,
  input  logic [255:0] hdr_data_7,

  output logic [7:0]   phv_valid,
  output logic [7:0]   phv_sop,
  output logic [255:0] phv_data_0,
  output logic [255:0] phv_data_1,
  output logic [255:0] phv_data_2,
  output logic [255:0] phv_data_3,
  output logic [255:0] phv_data_4,
  output logic [255:0] phv_data_5,
  output logic [255:0] phv_data_6,
  output logic [255:0] phv_data_7,

  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [19:0]  apb_paddr,
  input  logic [31:0]  apb_pwdata,
  input  logic [3:0]   apb_pstrb,
  // apb_pprot is ignored
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [2:0]   apb_pprot,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr,

  input  logic         scan_en,
  // chain 16 and the top's own segments are stitched after placement
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [16:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [16:0]  scan_out
);

  logic             core_rst_n;
  logic [3:0]       row_rst_n;
  logic [3:0]       row_part_rst_n;
  logic             rst_n_pclk;
  logic             presetn_pclk;
  logic             presetn_clk;

  logic [7:0][255:0] hdr_data;
  logic [7:0]        part_valid;
  logic [7:0]        part_sop;
  logic [7:0][255:0] part_data;
  logic [7:0]        part_hit;
  logic [7:0][3:0]   part_tenant;
  logic [7:0][7:0]   part_root;

  logic [7:0]        part_phv_valid;
  logic [7:0]        part_phv_sop;
  logic [7:0][255:0] part_phv_data;
  logic [7:0][255:0] phv_data;

  logic              table_issue;
  logic [7:0]        table_select;
  logic              table_write;
  logic [13:0]       table_address;
  logic [31:0]       table_wdata;
  logic [7:0]        table_ack;
  logic [31:0]       table_rdata;

  logic              tenant_write;
  logic [4:0]        tenant_index;
  logic [31:0]       tenant_wdata;
  logic [31:0]       tenant_rdata;

  logic [7:0]        tbl_sel;
  logic [3:0]        tbl_write;
  logic [3:0][13:0]  tbl_addr;
  logic [3:0][31:0]  tbl_wdata;
  logic [7:0][31:0]  tbl_rdata;
  logic [7:0]        tbl_ack;

  logic [7:0][7:0]   part_scan_out;

  // resets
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

  // west ports
  assign hdr_data[0] = hdr_data_0;
  assign hdr_data[1] = hdr_data_1;
  assign hdr_data[2] = hdr_data_2;
  assign hdr_data[3] = hdr_data_3;
  assign hdr_data[4] = hdr_data_4;
  assign hdr_data[5] = hdr_data_5;
  assign hdr_data[6] = hdr_data_6;
  assign hdr_data[7] = hdr_data_7;

  cobia_port_in u_port_in (
    .clk         (clk),
    .row_rst_n   (row_rst_n),
    .scan_en     (scan_en),
    .hdr_valid   (hdr_valid),
    .hdr_sop     (hdr_sop),
    .hdr_data    (hdr_data),
    .part_valid  (part_valid),
    .part_sop    (part_sop),
    .part_data   (part_data),
    .part_hit    (part_hit),
    .part_tenant (part_tenant),
    .part_root   (part_root),
    .tenant_write(tenant_write),
    .tenant_index(tenant_index),
    .tenant_wdata(tenant_wdata),
    .tenant_rdata(tenant_rdata)
  );

  // apb bridge
  cobia_apb u_apb (
    .clk          (clk),
    .pclk         (pclk),
    .scan_en      (scan_en),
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
    .table_issue  (table_issue),
    .table_select (table_select),
    .table_write  (table_write),
    .table_address(table_address),
    .table_wdata  (table_wdata),
    .table_ack    (table_ack),
    .table_rdata  (table_rdata),
    .tenant_write (tenant_write),
    .tenant_index (tenant_index),
    .tenant_wdata (tenant_wdata),
    .tenant_rdata (tenant_rdata)
  );

  // table bus
  cobia_tblbus u_tblbus (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .row_rst_n    (row_rst_n),
    .scan_en      (scan_en),
    .table_issue  (table_issue),
    .table_select (table_select),
    .table_write  (table_write),
    .table_address(table_address),
    .table_wdata  (table_wdata),
    .table_ack    (table_ack),
    .table_rdata  (table_rdata),
    .tbl_sel      (tbl_sel),
    .tbl_write    (tbl_write),
    .tbl_addr     (tbl_addr),
    .tbl_wdata    (tbl_wdata),
    .tbl_rdata    (tbl_rdata),
    .tbl_ack      (tbl_ack)
  );

  // partitions
  cobia_part u_part0 (
    .clk       (clk),
    .rst_n     (row_part_rst_n[0]),
    .hdr_valid (part_valid[0]),
    .hdr_sop   (part_sop[0]),
    .hdr_data  (part_data[0]),
    .hdr_hit   (part_hit[0]),
    .hdr_tenant(part_tenant[0]),
    .hdr_root  (part_root[0]),
    .phv_valid (part_phv_valid[0]),
    .phv_sop   (part_phv_sop[0]),
    .phv_data  (part_phv_data[0]),
    .tbl_sel   (tbl_sel[0]),
    .tbl_write (tbl_write[0]),
    .tbl_addr  (tbl_addr[0]),
    .tbl_wdata (tbl_wdata[0]),
    .tbl_rdata (tbl_rdata[0]),
    .tbl_ack   (tbl_ack[0]),
    .scan_en   (scan_en),
    .scan_in   (scan_in[7:0]),
    .scan_out  (part_scan_out[0])
  );

  cobia_part u_part1 (
    .clk       (clk),
    .rst_n     (row_part_rst_n[0]),
    .hdr_valid (part_valid[1]),
    .hdr_sop   (part_sop[1]),
    .hdr_data  (part_data[1]),
    .hdr_hit   (part_hit[1]),
    .hdr_tenant(part_tenant[1]),
    .hdr_root  (part_root[1]),
    .phv_valid (part_phv_valid[1]),
    .phv_sop   (part_phv_sop[1]),
    .phv_data  (part_phv_data[1]),
    .tbl_sel   (tbl_sel[1]),
    .tbl_write (tbl_write[0]),
    .tbl_addr  (tbl_addr[0]),
    .tbl_wdata (tbl_wdata[0]),
    .tbl_rdata (tbl_rdata[1]),
    .tbl_ack   (tbl_ack[1]),
    .scan_en   (scan_en),
    .scan_in   (scan_in[15:8]),
    .scan_out  (part_scan_out[1])
  );

  cobia_part u_part2 (
    .clk       (clk),
    .rst_n     (row_part_rst_n[1]),
    .hdr_valid (part_valid[2]),
    .hdr_sop   (part_sop[2]),
    .hdr_data  (part_data[2]),
    .hdr_hit   (part_hit[2]),
    .hdr_tenant(part_tenant[2]),
    .hdr_root  (part_root[2]),
    .phv_valid (part_phv_valid[2]),
    .phv_sop   (part_phv_sop[2]),
    .phv_data  (part_phv_data[2]),
    .tbl_sel   (tbl_sel[2]),
    .tbl_write (tbl_write[1]),
    .tbl_addr  (tbl_addr[1]),
    .tbl_wdata (tbl_wdata[1]),
    .tbl_rdata (tbl_rdata[2]),
    .tbl_ack   (tbl_ack[2]),
    .scan_en   (scan_en),
    .scan_in   (part_scan_out[0]),
    .scan_out  (part_scan_out[2])
  );

  cobia_part u_part3 (
    .clk       (clk),
    .rst_n     (row_part_rst_n[1]),
    .hdr_valid (part_valid[3]),
    .hdr_sop   (part_sop[3]),
    .hdr_data  (part_data[3]),
    .hdr_hit   (part_hit[3]),
    .hdr_tenant(part_tenant[3]),
    .hdr_root  (part_root[3]),
    .phv_valid (part_phv_valid[3]),
    .phv_sop   (part_phv_sop[3]),
    .phv_data  (part_phv_data[3]),
    .tbl_sel   (tbl_sel[3]),
    .tbl_write (tbl_write[1]),
    .tbl_addr  (tbl_addr[1]),
    .tbl_wdata (tbl_wdata[1]),
    .tbl_rdata (tbl_rdata[3]),
    .tbl_ack   (tbl_ack[3]),
    .scan_en   (scan_en),
    .scan_in   (part_scan_out[1]),
    .scan_out  (part_scan_out[3])
  );

  cobia_part u_part4 (
    .clk       (clk),
    .rst_n     (row_part_rst_n[2]),
    .hdr_valid (part_valid[4]),
    .hdr_sop   (part_sop[4]),
    .hdr_data  (part_data[4]),
    .hdr_hit   (part_hit[4]),
    .hdr_tenant(part_tenant[4]),
    .hdr_root  (part_root[4]),
    .phv_valid (part_phv_valid[4]),
    .phv_sop   (part_phv_sop[4]),
    .phv_data  (part_phv_data[4]),
    .tbl_sel   (tbl_sel[4]),
    .tbl_write (tbl_write[2]),
    .tbl_addr  (tbl_addr[2]),
    .tbl_wdata (tbl_wdata[2]),
    .tbl_rdata (tbl_rdata[4]),
    .tbl_ack   (tbl_ack[4]),
    .scan_en   (scan_en),
    .scan_in   (part_scan_out[2]),
    .scan_out  (part_scan_out[4])
  );

  cobia_part u_part5 (
    .clk       (clk),
    .rst_n     (row_part_rst_n[2]),
    .hdr_valid (part_valid[5]),
    .hdr_sop   (part_sop[5]),
    .hdr_data  (part_data[5]),
    .hdr_hit   (part_hit[5]),
    .hdr_tenant(part_tenant[5]),
    .hdr_root  (part_root[5]),
    .phv_valid (part_phv_valid[5]),
    .phv_sop   (part_phv_sop[5]),
    .phv_data  (part_phv_data[5]),
    .tbl_sel   (tbl_sel[5]),
    .tbl_write (tbl_write[2]),
    .tbl_addr  (tbl_addr[2]),
    .tbl_wdata (tbl_wdata[2]),
    .tbl_rdata (tbl_rdata[5]),
    .tbl_ack   (tbl_ack[5]),
    .scan_en   (scan_en),
    .scan_in   (part_scan_out[3]),
    .scan_out  (part_scan_out[5])
  );

  cobia_part u_part6 (
    .clk       (clk),
    .rst_n     (row_part_rst_n[3]),
    .hdr_valid (part_valid[6]),
    .hdr_sop   (part_sop[6]),
    .hdr_data  (part_data[6]),
    .hdr_hit   (part_hit[6]),
    .hdr_tenant(part_tenant[6]),
    .hdr_root  (part_root[6]),
    .phv_valid (part_phv_valid[6]),
    .phv_sop   (part_phv_sop[6]),
    .phv_data  (part_phv_data[6]),
    .tbl_sel   (tbl_sel[6]),
    .tbl_write (tbl_write[3]),
    .tbl_addr  (tbl_addr[3]),
    .tbl_wdata (tbl_wdata[3]),
    .tbl_rdata (tbl_rdata[6]),
    .tbl_ack   (tbl_ack[6]),
    .scan_en   (scan_en),
    .scan_in   (part_scan_out[4]),
    .scan_out  (part_scan_out[6])
  );

  cobia_part u_part7 (
    .clk       (clk),
    .rst_n     (row_part_rst_n[3]),
    .hdr_valid (part_valid[7]),
    .hdr_sop   (part_sop[7]),
    .hdr_data  (part_data[7]),
    .hdr_hit   (part_hit[7]),
    .hdr_tenant(part_tenant[7]),
    .hdr_root  (part_root[7]),
    .phv_valid (part_phv_valid[7]),
    .phv_sop   (part_phv_sop[7]),
    .phv_data  (part_phv_data[7]),
    .tbl_sel   (tbl_sel[7]),
    .tbl_write (tbl_write[3]),
    .tbl_addr  (tbl_addr[3]),
    .tbl_wdata (tbl_wdata[3]),
    .tbl_rdata (tbl_rdata[7]),
    .tbl_ack   (tbl_ack[7]),
    .scan_en   (scan_en),
    .scan_in   (part_scan_out[5]),
    .scan_out  (part_scan_out[7])
  );

  // east ports
  cobia_port_out u_port_out (
    .clk       (clk),
    .row_rst_n (row_rst_n),
    .part_valid(part_phv_valid),
    .part_sop  (part_phv_sop),
    .part_data (part_phv_data),
    .phv_valid (phv_valid),
    .phv_sop   (phv_sop),
    .phv_data  (phv_data)
  );

  assign phv_data_0 = phv_data[0];
  assign phv_data_1 = phv_data[1];
  assign phv_data_2 = phv_data[2];
  assign phv_data_3 = phv_data[3];
  assign phv_data_4 = phv_data[4];
  assign phv_data_5 = phv_data[5];
  assign phv_data_6 = phv_data[6];
  assign phv_data_7 = phv_data[7];

  // scan chains
  assign scan_out[7:0]  = part_scan_out[6];
  assign scan_out[15:8] = part_scan_out[7];
  assign scan_out[16]   = 1'b0;

endmodule
