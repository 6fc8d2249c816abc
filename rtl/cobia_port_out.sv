module cobia_port_out (
  input  logic              clk,
  input  logic              rst_n,

  input  logic [7:0]        part_valid,
  input  logic [7:0]        part_sop,
  input  logic [7:0][255:0] part_data,

  output logic [7:0]        phv_valid,
  output logic [7:0]        phv_sop,
  output logic [7:0][255:0] phv_data
);

  // output registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phv_valid <= 8'h00;
      phv_sop   <= 8'h00;
    end else begin
      phv_valid <= part_valid;
      phv_sop   <= part_sop;
    end
  end

  always_ff @(posedge clk) begin
    phv_data <= part_data;
  end

endmodule
