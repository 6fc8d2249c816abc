// simulation model of the kit macro fakeregfile_64x64, with the pins of its LEF and Liberty
// (the kit's Verilog model has other ports)
module fakeregfile_64x64 (
  input              rclk,
  input              ren_in,
  input       [5:0]  raddr_in,
  output reg  [63:0] rdata_out,
  input              wclk,
  input              wen_in,
  input       [5:0]  waddr_in,
  input       [63:0] wdata_in,
  input       [63:0] wmask_in
);

  reg [63:0] mem [0:63];

  // bits with wmask_in set are written
  always @(posedge wclk) begin
    if (wen_in)
      mem[waddr_in] <= (mem[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
  end

  // a read in the cycle of a write to the same row returns the old word
  always @(posedge rclk) begin
    if (ren_in)
      rdata_out <= mem[raddr_in];
    else
      rdata_out <= {64{1'bx}};
  end

endmodule
