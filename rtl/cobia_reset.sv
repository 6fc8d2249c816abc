module cobia_reset (
  input  logic       clk,
  input  logic       pclk,
  input  logic       rst_n,
  input  logic       presetn,
  output logic       core_rst_n,
  output logic [3:0] row_rst_n,
  output logic       part_rst_n,
  output logic       rst_n_pclk,
  output logic       presetn_pclk,
  output logic       presetn_clk
);

  logic rst_n_clk;
  logic core_stage;
  logic presetn_sync;

  // core reset into clk, then the pipeline
  cobia_sync2 u_core_clk (
    .clk(clk),
    .d  (rst_n),
    .q  (rst_n_clk)
  );

  // The last stage resets the partitions and the top's own clk registers alike, so that every
  // partition starts its frame on the same edge.
  always_ff @(posedge clk) begin
    core_stage <= rst_n_clk;
    core_rst_n <= core_stage;
  end

  // The last stage has a copy for each row of partitions, placed by its row's tenant table copy and
  // crossing registers, so that no reset path runs the die's height in one cycle. The copies are kept,
  // since synthesis would merge equal registers.
  for (genvar row = 0; row < 4; row++) begin : g_row
    (* keep *) always_ff @(posedge clk) begin
      row_rst_n[row] <= core_stage;
    end
  end

  // The partitions register their reset once more, so they take it from the stage before.
  assign part_rst_n = core_stage;

  // core reset into pclk
  cobia_sync2 u_core_pclk (
    .clk(pclk),
    .d  (rst_n),
    .q  (rst_n_pclk)
  );

  // apb reset into pclk
  cobia_sync2 u_apb_pclk (
    .clk(pclk),
    .d  (presetn),
    .q  (presetn_pclk)
  );

  // apb reset into clk
  // The clk domain takes the apb reset from the pclk synchronizer rather than from the pin, and one
  // register later than any other signal from pclk. It therefore sees the reset end only after the
  // request toggle and the echo that the last reset edge in pclk cleared, so a stale echo cannot end
  // hold.
  cobia_sync2 u_apb_clk (
    .clk(clk),
    .d  (presetn_pclk),
    .q  (presetn_sync)
  );

  always_ff @(posedge clk) begin
    presetn_clk <= presetn_sync;
  end

endmodule
