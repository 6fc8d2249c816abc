module cobia_port_out (
  input  logic              clk,
  input  logic [3:0]        row_rst_n,

  input  logic [7:0]        part_valid,
  input  logic [7:0]        part_sop,
  input  logic [7:0][255:0] part_data,

  output logic [7:0]        phv_valid,
  output logic [7:0]        phv_sop,
  output logic [7:0][255:0] phv_data
);

  // output registers
  for (genvar port = 0; port < 8; port++) begin : g_output
    always_ff @(posedge clk) begin
      if (!row_rst_n[port / 2]) begin
        phv_valid[port] <= 1'b0;
        phv_sop[port]   <= 1'b0;
      end else begin
        phv_valid[port] <= part_valid[port];
        phv_sop[port]   <= part_sop[port];
      end
    end
  end

  always_ff @(posedge clk) begin
    phv_data <= part_data;
  end

endmodule
