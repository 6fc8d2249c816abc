// simulation model of the kit macro fakeram7_64x256: the kit's own model ORs a write
// into the old word (and for some sizes is an empty stub), so a plain write is modelled here
module fakeram7_64x256 (
  output reg  [255:0] rd_out,
  input       [5:0] addr_in,
  input              we_in,
  input       [255:0] wd_in,
  input              clk,
  input              ce_in
);

  reg [255:0] mem [0:63];

  // read-before-write; the output is unknown after a cycle without ce_in, as on the kit's model
  always @(posedge clk) begin
    if (ce_in) begin
      if (we_in)
        mem[addr_in] <= wd_in;
      rd_out <= mem[addr_in];
    end else begin
      rd_out <= {256{1'bx}};
    end
  end

endmodule
