module cobia_tenant_read_probe;

  // tenant read in two cycles
  // The read data register takes the read every cycle, and the bridge takes the read data at the edge
  // of its reply. That data was taken one edge before, so the index must have stood for three edges.
  int    reads = 0;
  int    breaches = 0;
  int    stable = 0;
  string first_error = "";

  logic [4:0] index_seen = 'x;

  always @(posedge cobia_tb.clk) begin
    if (cobia_tb.dut.u_apb.tenant_index !== index_seen)
      stable = 1;
    else if (stable < 1000)
      stable++;
    index_seen = cobia_tb.dut.u_apb.tenant_index;
    if (cobia_tb.dut.u_apb.reply === 1'b1 && cobia_tb.dut.u_apb.tenant_done === 1'b1) begin
      reads++;
      if (stable < 3) begin
        breaches++;
        if (first_error == "")
          first_error = $sformatf("tenant read data taken %0d edges after its index changed (time %0.3f ns)", stable,
                                  $realtime);
        $display("tenant_read: read data taken %0d edges after its index changed (time %0.3f ns)", stable, $realtime);
      end
    end
  end

  // verdict
  final begin
    if (breaches > 0)
      $display("TENANT_READ FAIL: %0d of %0d tenant accesses took the read data too early, first: %s", breaches, reads,
               first_error);
    else if (!cobia_tb.completed || cobia_tb.errors != 0)
      $display("TENANT_READ FAIL: the bench run did not pass, so its tenant accesses were not all checked");
    else if (reads == 0)
      $display("TENANT_READ FAIL: no tenant access was seen");
    else
      $display("TENANT_READ PASS: %0d tenant accesses, each taking its read data at least two cycles after its index",
               reads);
  end

endmodule
