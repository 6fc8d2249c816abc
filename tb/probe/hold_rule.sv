module cobia_hold_probe;

  int    pulses = 0;
  int    breaches = 0;
  int    missed = 0;
  string first_error = "";

  task automatic report(input string reason);
    string line;
    line = $sformatf("%s (time %0.3f ns)", reason, $realtime);
    $display("hold_rule: %s", line);
    if (breaches + missed == 0)
      first_error = line;
  endtask

  // hold must stay set until the pclk half has seen it
  // The pclk half has seen hold once one pclk edge has sampled it and the next has passed it through
  // the two-flop synchronizer. That half is out of reset at the second edge when presetn was high two
  // edges before it.
  bit       pending = 1'b0;
  bit       sampled = 1'b0;
  bit [1:0] presetn_history = 2'b00;
  realtime  set_time = 0.0;

  always @(cobia_tb.dut.u_apb.hold) begin
    if (cobia_tb.dut.u_apb.hold === 1'b1) begin
      pending = 1'b1;
      sampled = 1'b0;
      set_time = $realtime;
      pulses++;
    end else if (cobia_tb.dut.u_apb.hold === 1'b0 && pending) begin
      pending = 1'b0;
      if (sampled)
        report($sformatf("hold set at %0.3f ns cleared before the pclk half saw it: sampled, not yet through the synchronizer",
                         set_time));
      else
        report($sformatf("hold set at %0.3f ns cleared before the pclk half saw it: no pclk edge sampled it", set_time));
      breaches++;
    end
  end

  always @(posedge cobia_tb.pclk) begin
    if (pending && sampled && presetn_history[1])
      pending = 1'b0;
    if (pending && cobia_tb.dut.u_apb.hold === 1'b1)
      sampled = 1'b1;
    presetn_history = {presetn_history[0], cobia_tb.presetn};
  end

  // either reset must set hold
  // rst_n within 8 clk cycles, presetn within 3 pclk cycles and 8 clk cycles
  bit rst_n_previous = 1'b0;
  bit presetn_previous = 1'b0;
  int due = 0;

  always @(posedge cobia_tb.clk) begin
    if (rst_n_previous && !cobia_tb.rst_n && due < 9)
      due = 9;
    if (presetn_previous && !cobia_tb.presetn)
      due = 40;
    if (due > 0) begin
      if (cobia_tb.dut.u_apb.hold === 1'b1) begin
        due = 0;
      end else if (--due == 0) begin
        report("a reset did not set hold");
        missed++;
      end
    end
    rst_n_previous = cobia_tb.rst_n;
    presetn_previous = cobia_tb.presetn;
  end

  // verdict
  // A run that stopped early has not driven all its resets, so it decides nothing.
  final begin
    if (breaches + missed > 0)
      $display("HOLD_RULE FAIL: %0d of %0d hold pulses cleared early, %0d resets without hold, first: %s", breaches,
               pulses, missed, first_error);
    else if (!cobia_tb.completed || cobia_tb.errors != 0)
      $display("HOLD_RULE FAIL: the bench run did not pass, so its resets were not all checked");
    else if (pulses == 0)
      $display("HOLD_RULE FAIL: no hold pulse was seen");
    else
      $display("HOLD_RULE PASS: %0d hold pulses, each seen by the pclk half before it cleared", pulses);
  end

endmodule
