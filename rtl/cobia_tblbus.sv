module cobia_tblbus (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [3:0]       row_rst_n,
  input  logic             scan_en,

  input  logic             table_issue,
  input  logic [7:0]       table_select,
  input  logic             table_write,
  input  logic [13:0]      table_address,
  input  logic [31:0]      table_wdata,
  output logic [7:0]       table_ack,
  output logic [31:0]      table_rdata,

  output logic [7:0]       tbl_sel,
  output logic [3:0]       tbl_write,
  output logic [3:0][13:0] tbl_addr,
  output logic [3:0][31:0] tbl_wdata,
  input  logic [7:0][31:0] tbl_rdata,
  input  logic [7:0]       tbl_ack
);

  logic        root_clock;
  logic [7:0]  root_select;
  logic        root_write;
  logic [13:0] root_address;
  logic [31:0] root_wdata;

  logic [7:0]       row_ack;
  logic [3:0][31:0] row_rdata;
  logic [31:0]      rdata_any;

  // root
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      root_select <= 8'h00;
    end else begin
      root_select <= table_issue ? table_select : 8'h00;
    end
  end

  cobia_icg u_root_gate (
    .clk    (clk),
    .enable (table_issue),
    .scan_en(scan_en),
    .gclk   (root_clock)
  );

  always_ff @(posedge root_clock) begin
    root_write   <= table_write;
    root_address <= table_address;
    root_wdata   <= table_wdata;
  end

  // rows
  for (genvar row = 0; row < 4; row++) begin : g_row
    logic        row_clock;
    logic        row_write;
    logic [13:0] row_address;
    logic [31:0] row_wdata;

    cobia_icg u_row_gate (
      .clk    (clk),
      .enable (root_select[2*row+1:2*row] != 2'b00),
      .scan_en(scan_en),
      .gclk   (row_clock)
    );

    always_ff @(posedge row_clock) begin
      row_write   <= root_write;
      row_address <= root_address;
      row_wdata   <= root_wdata;
    end

    assign tbl_write[row] = row_write;
    assign tbl_addr[row]  = row_address;
    assign tbl_wdata[row] = row_wdata;

    always_ff @(posedge clk) begin
      row_rdata[row] <= tbl_rdata[2*row] | tbl_rdata[2*row+1];
    end

    always_ff @(posedge clk) begin
      if (!row_rst_n[row]) begin
        tbl_sel[2*row+1:2*row] <= 2'b00;
        row_ack[2*row+1:2*row] <= 2'b00;
      end else begin
        tbl_sel[2*row+1:2*row] <= root_select[2*row+1:2*row];
        row_ack[2*row+1:2*row] <= tbl_ack[2*row+1:2*row];
      end
    end
  end

  // return
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      table_ack <= 8'h00;
    end else begin
      table_ack <= row_ack;
    end
  end

  assign rdata_any = row_rdata[0] | row_rdata[1] | row_rdata[2] | row_rdata[3];

  always_ff @(posedge clk) begin
    table_rdata <= rdata_any;
  end

endmodule
