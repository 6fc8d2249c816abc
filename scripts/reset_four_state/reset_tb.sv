`timescale 1ns/1ps

module reset_tb;

  localparam real CLK_PERIOD  = 0.941;
  localparam real PCLK_PERIOD = 10.0;

  int reset_cycles  = 16;
  int preset_cycles = 4;
  int run_cycles    = 2000;
  int check_after   = 0;

  // clocks
  logic clk  = 1'b0;
  logic pclk = 1'b0;

  always #(CLK_PERIOD / 2) clk = ~clk;

  // pclk starts a fraction of a period late, so no edge lines up with clk
  initial begin
    #3.3;
    forever #(PCLK_PERIOD / 2) pclk = ~pclk;
  end

  // inputs held at 0
  logic rst_n   = 1'b0;
  logic presetn = 1'b0;

  logic [7:0]   hdr_valid = '0;
  logic [7:0]   hdr_sop   = '0;
  logic [255:0] hdr_data  = '0;

  logic         apb_psel    = 1'b0;
  logic         apb_penable = 1'b0;
  logic         apb_pwrite  = 1'b0;
  logic [19:0]  apb_paddr   = '0;
  logic [31:0]  apb_pwdata  = '0;
  logic [3:0]   apb_pstrb   = '0;
  logic [2:0]   apb_pprot   = '0;
  logic         scan_en     = 1'b0;
  logic [16:0]  scan_in     = '0;

  wire [7:0]   phv_valid;
  wire [7:0]   phv_sop;
  wire [255:0] phv_data_0, phv_data_1, phv_data_2, phv_data_3;
  wire [255:0] phv_data_4, phv_data_5, phv_data_6, phv_data_7;
  wire [31:0]  apb_prdata;
  wire         apb_pready;
  wire         apb_pslverr;
  wire [16:0]  scan_out;

  cobia_prs dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .pclk       (pclk),
    .presetn    (presetn),
    .hdr_valid  (hdr_valid),
    .hdr_sop    (hdr_sop),
    .hdr_data_0 (hdr_data),
    .hdr_data_1 (hdr_data),
    .hdr_data_2 (hdr_data),
    .hdr_data_3 (hdr_data),
    .hdr_data_4 (hdr_data),
    .hdr_data_5 (hdr_data),
    .hdr_data_6 (hdr_data),
    .hdr_data_7 (hdr_data),
    .phv_valid  (phv_valid),
    .phv_sop    (phv_sop),
    .phv_data_0 (phv_data_0),
    .phv_data_1 (phv_data_1),
    .phv_data_2 (phv_data_2),
    .phv_data_3 (phv_data_3),
    .phv_data_4 (phv_data_4),
    .phv_data_5 (phv_data_5),
    .phv_data_6 (phv_data_6),
    .phv_data_7 (phv_data_7),
    .apb_psel   (apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite (apb_pwrite),
    .apb_paddr  (apb_paddr),
    .apb_pwdata (apb_pwdata),
    .apb_pstrb  (apb_pstrb),
    .apb_pprot  (apb_pprot),
    .apb_prdata (apb_prdata),
    .apb_pready (apb_pready),
    .apb_pslverr(apb_pslverr),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // cycles since each reset was released, cycle 0 ending at the first edge after it
  int clk_cycle  = 0;
  int pclk_cycle = 0;
  int failures   = 0;
  string unknown_names = "";
  logic start_known = 1'b0;
  logic clk_checking  = 1'b0;
  logic pclk_checking = 1'b0;

  // Icarus mishandles $isunknown on concatenations, so a reduction XOR stands in for it. Every
  // name is reported once, at its first unknown cycle, to keep the log short.
  logic [9:0] clk_reported  = '0;
  logic [2:0] pclk_reported = '0;

  task automatic report(input string name, input string domain, input int cycle, input logic [2047:0] value);
    $display("reset_x: %s is unknown in %s cycle %0d after release (%0.3f ns): %0h", name, domain, cycle, $realtime, value);
    failures++;
    unknown_names = {unknown_names, " ", name};
  endtask

  always @(negedge clk) if (clk_checking) begin
    if ((^phv_valid)  === 1'bx && !clk_reported[0]) begin report("phv_valid",  "clk", clk_cycle, phv_valid);  clk_reported[0] = 1'b1; end
    if ((^phv_sop)    === 1'bx && !clk_reported[1]) begin report("phv_sop",    "clk", clk_cycle, phv_sop);    clk_reported[1] = 1'b1; end
    if ((^phv_data_0) === 1'bx && !clk_reported[2]) begin report("phv_data_0", "clk", clk_cycle, phv_data_0); clk_reported[2] = 1'b1; end
    if ((^phv_data_1) === 1'bx && !clk_reported[3]) begin report("phv_data_1", "clk", clk_cycle, phv_data_1); clk_reported[3] = 1'b1; end
    if ((^phv_data_2) === 1'bx && !clk_reported[4]) begin report("phv_data_2", "clk", clk_cycle, phv_data_2); clk_reported[4] = 1'b1; end
    if ((^phv_data_3) === 1'bx && !clk_reported[5]) begin report("phv_data_3", "clk", clk_cycle, phv_data_3); clk_reported[5] = 1'b1; end
    if ((^phv_data_4) === 1'bx && !clk_reported[6]) begin report("phv_data_4", "clk", clk_cycle, phv_data_4); clk_reported[6] = 1'b1; end
    if ((^phv_data_5) === 1'bx && !clk_reported[7]) begin report("phv_data_5", "clk", clk_cycle, phv_data_5); clk_reported[7] = 1'b1; end
    if ((^phv_data_6) === 1'bx && !clk_reported[8]) begin report("phv_data_6", "clk", clk_cycle, phv_data_6); clk_reported[8] = 1'b1; end
    if ((^phv_data_7) === 1'bx && !clk_reported[9]) begin report("phv_data_7", "clk", clk_cycle, phv_data_7); clk_reported[9] = 1'b1; end
  end

  always @(negedge pclk) if (pclk_checking) begin
    if ((^apb_pready)  === 1'bx && !pclk_reported[0]) begin report("apb_pready",  "pclk", pclk_cycle, apb_pready);  pclk_reported[0] = 1'b1; end
    if ((^apb_pslverr) === 1'bx && !pclk_reported[1]) begin report("apb_pslverr", "pclk", pclk_cycle, apb_pslverr); pclk_reported[1] = 1'b1; end
    if ((^apb_prdata)  === 1'bx && !pclk_reported[2]) begin report("apb_prdata",  "pclk", pclk_cycle, apb_prdata);  pclk_reported[2] = 1'b1; end
  end

  // The check means nothing if the simulator starts registers at 0, so the run fails unless the
  // output registers are unknown before the first clock edge.
  initial begin
    #0.1;
    if ((^phv_valid) !== 1'bx || (^apb_pready) !== 1'bx) begin
      $display("reset_x: phv_valid %b and apb_pready %b are known before any clock edge", phv_valid, apb_pready);
      start_known = 1'b1;
    end
  end

  // core reset
  initial begin
    void'($value$plusargs("reset_cycles=%d", reset_cycles));
    void'($value$plusargs("preset_cycles=%d", preset_cycles));
    void'($value$plusargs("run_cycles=%d", run_cycles));
    void'($value$plusargs("check_after=%d", check_after));
    $display("reset_x: rst_n low for %0d clk cycles, presetn low for %0d pclk cycles, checks from cycle %0d after each release, %0d clk cycles in all",
             reset_cycles, preset_cycles, check_after, run_cycles);

    clk_cycle = -reset_cycles;
    repeat (reset_cycles) @(posedge clk);
    #0.1 rst_n = 1'b1;
    clk_cycle = 0;
    forever begin
      if (clk_cycle >= check_after)
        clk_checking = 1'b1;
      @(posedge clk);
      clk_cycle++;
    end
  end

  // apb reset
  initial begin
    pclk_cycle = -preset_cycles;
    repeat (preset_cycles) @(posedge pclk);
    #1 presetn = 1'b1;
    pclk_cycle = 0;
    forever begin
      if (pclk_cycle >= check_after)
        pclk_checking = 1'b1;
      @(posedge pclk);
      pclk_cycle++;
    end
  end

  // result
  initial begin
    #1;
    repeat (reset_cycles + run_cycles) @(posedge clk);
    @(negedge clk);
    if (start_known) begin
      $display("RESET_X FAIL: outputs known before any clock edge, so the run cannot show the reset");
    end else if (!clk_checking || !pclk_checking) begin
      $display("RESET_X FAIL: the run ended before the checks began");
    end else if (failures != 0) begin
      $display("RESET_X FAIL: unknown after reset:%s", unknown_names);
    end else begin
      $display("RESET_X PASS: phv_valid, phv_sop, phv_data_0..7, apb_pready, apb_pslverr and apb_prdata known for %0d clk and %0d pclk cycles after reset",
               clk_cycle, pclk_cycle);
    end
    $finish;
  end

endmodule
