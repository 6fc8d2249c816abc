module cobia_egress (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,

  // release time, armed with the status word
  input  logic              release_arm,
  input  logic [2:0]        release_vector,
  input  logic [2:0]        release_delay,
  input  logic [4:0][511:0] vector_data,

  // vector beats
  output logic              phv_valid,
  output logic              phv_sop,
  output logic [255:0]      phv_data
);

  // release counters, one per vector register
  logic [4:0] first_beat;
  logic [4:0] second_beat;

  for (genvar i = 0; i < 5; i++) begin : g_release
    logic       arm;
    logic       busy;
    logic [2:0] count;

    assign arm = release_arm & (release_vector == 3'(i));

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        busy <= 1'b0;
        first_beat[i] <= 1'b0;
      end else begin
        if (arm) begin
          busy <= 1'b1;
        end else if (count == 3'd0) begin
          busy <= 1'b0;
        end
        first_beat[i] <= busy & (count == 3'd0);
      end
    end

    always_ff @(posedge clk) begin
      if (arm) begin
        count <= release_delay;
      end else if (busy) begin
        count <= count - 3'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      second_beat <= '0;
    end else begin
      second_beat <= first_beat;
    end
  end

  // output register
  logic         data_enable;
  logic         data_clk;
  logic [255:0] beat;

  logic [2559:0] vectors;

  assign vectors = vector_data;

  always_comb begin
    beat = '0;
    for (int i = 0; i < 5; i++) begin
      beat = beat | (vectors[512*i +: 256] & {256{first_beat[i]}}) | (vectors[512*i+256 +: 256] & {256{second_beat[i]}});
    end
  end

  // the bank also loads in reset and after the last beat, so that it is zero between vectors
  assign data_enable = (|first_beat) | (|second_beat) | phv_valid | ~rst_n;

  cobia_icg u_data_gate (
    .clk    (clk),
    .enable (data_enable),
    .scan_en(scan_en),
    .gclk   (data_clk)
  );

  always_ff @(posedge data_clk) begin
    if (!rst_n) begin
      phv_data <= '0;
    end else begin
      phv_data <= beat;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phv_valid <= 1'b0;
      phv_sop <= 1'b0;
    end else begin
      phv_valid <= (|first_beat) | (|second_beat);
      phv_sop <= |first_beat;
    end
  end

endmodule
