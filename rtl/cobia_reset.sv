module cobia_reset (
  input  logic       clk,
  input  logic       pclk,
  input  logic       rst_n,
  input  logic       presetn,
  output logic       core_rst_n,
  output logic [3:0] row_rst_n,
  output logic [3:0] row_part_rst_n,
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

  // The pipeline has a copy for the north strip and one for each row of partitions, placed by the
  // row's tenant table copy, crossing registers and partitions, so that only the synchronizer's output
  // runs the die's height, with a whole cycle. Every last stage resets its registers on the same edge,
  // and each partition registers the first stage of its row once more. The copies are kept, since
  // synthesis would merge equal registers.
  (* keep *) always_ff @(posedge clk) begin
    core_stage <= rst_n_clk;
  end

  (* keep *) always_ff @(posedge clk) begin
    core_rst_n <= core_stage;
  end

  for (genvar row = 0; row < 4; row++) begin : g_row
    logic row_stage;

    (* keep *) always_ff @(posedge clk) begin
      row_stage <= rst_n_clk;
    end

    (* keep *) always_ff @(posedge clk) begin
      row_rst_n[row] <= row_stage;
    end

    assign row_part_rst_n[row] = row_stage;
  end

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
