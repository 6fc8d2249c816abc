module cobia_tb;

  localparam int PORTS = 8;
  localparam int ERROR_LIMIT = 10;
  localparam int READY_TIMEOUT = 200;
  localparam int LATENCY = 48;
  localparam logic [19:0] ID_ADDRESS = 20'h00000;
  localparam logic [19:0] STATUS_ADDRESS = 20'h00004;
  localparam logic [31:0] DESIGN_ID = 32'h434f4231;

  typedef struct {
    int           cycle;
    logic [255:0] beat0;
    logic [255:0] beat1;
  } vector_t;

  // clocks and resets
  real  period_ns = 0.941;
  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic rst_n = 1'b0;
  logic presetn = 1'b0;

  // west and east streams
  logic [PORTS-1:0] hdr_valid = '0;
  logic [PORTS-1:0] hdr_sop = '0;
  logic [255:0]     hdr_data [PORTS] = '{default: '0};
  logic [PORTS-1:0] phv_valid;
  logic [PORTS-1:0] phv_sop;
  logic [255:0]     phv_data [PORTS];

  // apb
  logic        apb_psel = 1'b0;
  logic        apb_penable = 1'b0;
  logic        apb_pwrite = 1'b0;
  logic [19:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;
  logic [3:0]  apb_pstrb = '0;
  logic [2:0]  apb_pprot = '0;
  logic [31:0] apb_prdata;
  logic        apb_pready;
  logic        apb_pslverr;

  // scan, held in mode func
  logic        scan_en = 1'b0;
  logic [16:0] scan_in = '0;
  logic [16:0] scan_out;

  cobia_prs dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .pclk       (pclk),
    .presetn    (presetn),
    .hdr_valid  (hdr_valid),
    .hdr_sop    (hdr_sop),
    .hdr_data_0 (hdr_data[0]),
    .hdr_data_1 (hdr_data[1]),
    .hdr_data_2 (hdr_data[2]),
    .hdr_data_3 (hdr_data[3]),
    .hdr_data_4 (hdr_data[4]),
    .hdr_data_5 (hdr_data[5]),
    .hdr_data_6 (hdr_data[6]),
    .hdr_data_7 (hdr_data[7]),
    .phv_valid  (phv_valid),
    .phv_sop    (phv_sop),
    .phv_data_0 (phv_data[0]),
    .phv_data_1 (phv_data[1]),
    .phv_data_2 (phv_data[2]),
    .phv_data_3 (phv_data[3]),
    .phv_data_4 (phv_data[4]),
    .phv_data_5 (phv_data[5]),
    .phv_data_6 (phv_data[6]),
    .phv_data_7 (phv_data[7]),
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

  // run state
  string test_name = "workload";
  bit    verbose = 1'b0;
  bit    directed = 1'b0;
  bit    workload = 1'b0;
  int    errors = 0;
  string first_error = "";
  bit    go = 1'b0;
  bit    counting = 1'b0;
  int    cycle = 0;
  int    end_cycle = 0;
  bit    apb_done = 1'b0;
  bit    beats_done = 1'b0;
  bit    loaded = 1'b0;
  bit    finishing = 1'b0;
  bit    completed = 1'b0;
  bit    east_monitor = 1'b0;
  bit    apb_monitor = 1'b0;
  int    presetn_low_edges = 0;

  // case: apb commands
  byte         command_kind [$];
  logic [19:0] command_address [$];
  logic [31:0] command_data [$];
  logic [31:0] command_mask [$];
  logic [3:0]  command_strobe [$];
  bit          command_error [$];
  int          command_count [$];
  bit          case_has_go = 1'b0;

  // case: beats and core resets
  byte          beat_kind [$];
  int           beat_port [$];
  int           beat_cycle [$];
  bit           beat_sop [$];
  logic [255:0] beat_data [$];
  int           beat_count [$];

  // case: vectors
  vector_t vectors [PORTS][$];
  int      next_vector [PORTS] = '{default: 0};

  // workload figures
  int first_beats [PORTS][$];
  int last_accepted [PORTS] = '{default: -1000};
  int delivered [PORTS] = '{default: 0};
  int first_delivery [PORTS] = '{default: 0};
  int last_delivery [PORTS] = '{default: 0};
  int latency_min = 1 << 30;
  int latency_max = -1;

  // reset_handshake tallies
  int core_absorbed = 0;
  int core_errored = 0;
  int core_completed = 0;
  int apb_aborted = 0;
  int apb_completed = 0;
  int pair_count = 0;
  int traffic_completed = 0;
  int traffic_errored = 0;
  int traffic_cut = 0;
  function automatic string hex(input logic [255:0] value);
    return $sformatf("%064h", value);
  endfunction

  task automatic finish_run();
    int p;
    if (finishing)
      return;
    finishing = 1'b1;
    if (counting && errors == 0) begin
      for (p = 0; p < PORTS; p++) begin
        if (next_vector[p] < vectors[p].size())
          fail($sformatf("port %0d: vector at cycle %0d never checked", p, vectors[p][next_vector[p]].cycle));
      end
    end
    if (workload && completed)
      report_figures();
    if (directed)
      $display("reset_handshake: core reset during a write: %0d absorbed, %0d ended with pslverr, %0d completed; apb reset during a write: %0d aborted, %0d completed",
               core_absorbed, core_errored, core_completed, apb_aborted, apb_completed);
    if (directed)
      $display("reset_handshake: %0d reset pairs; table writes during them: %0d completed, %0d ended with pslverr, %0d cut",
               pair_count, traffic_completed, traffic_errored, traffic_cut);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors, first: %s", errors, first_error);
    $finish;
  endtask

  task automatic fail(input string reason);
    string line;
    line = $sformatf("%s (time %0.3f ns, cycle %0d)", reason, $realtime, counting ? cycle : -1);
    $display("error: %s", line);
    if (errors == 0)
      first_error = line;
    errors++;
    if (errors >= ERROR_LIMIT && !finishing)
      finish_run();
  endtask

  task automatic report_figures();
    int   p;
    real  rate;
    real  lowest = 1.0e9;
    for (p = 0; p < PORTS; p++) begin
      if (delivered[p] < 2 || last_delivery[p] == first_delivery[p]) begin
        fail($sformatf("workload: port %0d delivered %0d vectors, too few for a rate", p, delivered[p]));
        return;
      end
      rate = (delivered[p] - 1) * 1000.0 / ((last_delivery[p] - first_delivery[p]) * period_ns);
      if (rate < lowest)
        lowest = rate;
    end
    if (latency_max < 0) begin
      fail("workload: no latency measured");
      return;
    end
    $display("FIGURE port_mpps_min %0.2f", lowest);
    $display("FIGURE latency_max_cycles %0d", latency_max);
    $display("FIGURE latency_min_cycles %0d", latency_min);
  endtask

  // case files

  task automatic load_apb(input string path);
    int          file;
    int          count;
    string       word;
    logic [19:0] address;
    logic [31:0] data;
    logic [31:0] mask;
    logic [3:0]  strobe;
    int          error;
    int          number;
    file = $fopen(path, "r");
    if (file == 0) begin
      fail({"cannot open ", path});
      return;
    end
    forever begin
      count = $fscanf(file, "%s", word);
      if (count != 1)
        break;
      address = '0;
      data = '0;
      mask = '0;
      strobe = '0;
      error = 0;
      number = 0;
      case (word)
        "W": count = $fscanf(file, "%h %h %h %d", address, data, strobe, error) - 3;
        "R": count = $fscanf(file, "%h %h %h %d", address, data, mask, error) - 3;
        "G": begin
          count = 1;
          case_has_go = 1'b1;
        end
        "A", "I", "P": count = $fscanf(file, "%d", number);
        default: count = 0;
      endcase
      if (count != 1 || error > 1 || number < 0) begin
        fail($sformatf("%s: command %0d (%s) is not understood", path, command_kind.size() + 1, word));
        break;
      end
      command_kind.push_back(byte'(word.getc(0)));
      command_address.push_back(address);
      command_data.push_back(data);
      command_mask.push_back(mask);
      command_strobe.push_back(strobe);
      command_error.push_back(error[0]);
      command_count.push_back(number);
      if (word == "A" && number > end_cycle)
        end_cycle = number;
    end
    $fclose(file);
  endtask

  task automatic load_beats(input string path);
    int           file;
    int           count;
    string        word;
    int           port;
    int           start;
    int           sop;
    int           number;
    int           previous = 0;
    logic [255:0] data;
    file = $fopen(path, "r");
    if (file == 0) begin
      fail({"cannot open ", path});
      return;
    end
    forever begin
      count = $fscanf(file, "%s", word);
      if (count != 1)
        break;
      port = 0;
      sop = 0;
      number = 0;
      data = '0;
      case (word)
        "B": count = $fscanf(file, "%d %d %d %h", port, start, sop, data) - 3;
        "X": count = $fscanf(file, "%d %d", start, number) - 1;
        default: count = 0;
      endcase
      if (count != 1 || port < 0 || port >= PORTS || sop > 1 || start < previous || number < 0) begin
        fail($sformatf("%s: line %0d (%s) is not understood or out of order", path, beat_kind.size() + 1, word));
        break;
      end
      previous = start;
      beat_kind.push_back(byte'(word.getc(0)));
      beat_port.push_back(port);
      beat_cycle.push_back(start);
      beat_sop.push_back(sop[0]);
      beat_data.push_back(data);
      beat_count.push_back(number);
      if (word == "B" && start + 60 > end_cycle)
        end_cycle = start + 60;
      if (word == "X" && start + number + 10 > end_cycle)
        end_cycle = start + number + 10;
    end
    $fclose(file);
  endtask

  task automatic load_expect(input string path);
    int           file;
    int           count;
    string        word;
    int           port;
    int           start;
    int           line = 0;
    logic [255:0] beat0;
    logic [255:0] beat1;
    vector_t      vector;
    file = $fopen(path, "r");
    if (file == 0) begin
      fail({"cannot open ", path});
      return;
    end
    forever begin
      count = $fscanf(file, "%s", word);
      if (count != 1)
        break;
      line++;
      port = 0;
      case (word)
        "V": count = $fscanf(file, "%d %d %h %h", port, start, beat0, beat1) - 3;
        "N": count = $fscanf(file, "%d %d", port, start) - 1;
        default: count = 0;
      endcase
      if (count != 1 || port < 0 || port >= PORTS) begin
        fail($sformatf("%s: line %0d (%s) is not understood", path, line, word));
        break;
      end
      // N lines add nothing: every beat that no V line expects fails anyway
      if (word == "V") begin
        if (vectors[port].size() > 0 && start < vectors[port][$].cycle + 2) begin
          fail($sformatf("%s: line %0d overlaps the previous vector of port %0d", path, line, port));
          break;
        end
        vector.cycle = start;
        vector.beat0 = beat0;
        vector.beat1 = beat1;
        vectors[port].push_back(vector);
        if (start + 10 > end_cycle)
          end_cycle = start + 10;
      end
    end
    $fclose(file);
  endtask

  // apb requester

  // access cycles of the last transfer, pready included
  int response_cycles = 0;

  // every input changes at a falling edge, so that no simulator orders a bench assignment against the
  // design's flops; pready is taken at the rising edge that ends the access
  // status: 0 completed, 1 cut by presetn after the setup, 2 not started because presetn was low
  task automatic apb_transfer(input bit write, input logic [19:0] address, input logic [31:0] data,
                              input logic [3:0] strobe, output bit error, output logic [31:0] read_data,
                              output int status, input bit now = 1'b0);
    int waited = 0;
    error = 1'b0;
    read_data = '0;
    status = 0;
    if (!now)
      @(negedge pclk);
    if (!presetn) begin
      status = 2;
      return;
    end

    // setup
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = write ? data : 32'h0;
    apb_pstrb = write ? strobe : 4'h0;
    @(posedge pclk or negedge presetn);
    if (presetn)
      @(negedge pclk or negedge presetn);

    // access
    if (presetn)
      apb_penable = 1'b1;
    forever begin
      if (!presetn) begin
        apb_idle();
        status = 1;
        return;
      end
      @(posedge pclk or negedge presetn);
      if (!presetn)
        continue;
      if ($isunknown(apb_pready)) begin
        fail($sformatf("apb: pready is unknown at 0x%05h", address));
      end else if (apb_pready) begin
        break;
      end
      waited++;
      if (waited > READY_TIMEOUT) begin
        fail($sformatf("apb: no pready within %0d pclk cycles at 0x%05h", READY_TIMEOUT, address));
        break;
      end
    end

    // the transfer ends at this edge
    response_cycles = waited + 1;
    error = apb_pslverr;
    read_data = apb_prdata;
    if (verbose)
      $display("%0.3f ns: apb %s 0x%05h data 0x%08h pslverr %0b", $realtime, write ? "write" : "read", address,
               write ? data : read_data, error);
    @(negedge pclk);
    apb_idle();
  endtask

  // every access goes through this driver, so the transfer and its checks exist once in the built
  // bench; the callers only post a request and wait for it
  bit          request = 1'b0;
  bit          request_write = 1'b0;
  logic [19:0] request_address = '0;
  logic [31:0] request_data = '0;
  logic [31:0] request_mask = '0;
  logic [3:0]  request_strobe = '0;
  bit          request_error = 1'b0;
  bit          request_check = 1'b1;
  bit          request_now = 1'b0;
  string       request_label = "";
  bit          response_error = 1'b0;
  logic [31:0] response_data = '0;
  int          response_status = 0;

  initial begin : apb_driver
    forever begin
      wait (request);
      apb_transfer(request_write, request_address, request_data, request_strobe, response_error, response_data,
                   response_status, request_now);
      if (response_status != 0 && request_check)
        fail($sformatf("%s: 0x%05h cut by presetn", request_label, request_address));
      else if (response_error !== request_error && request_check)
        fail($sformatf("%s: %s 0x%05h ended with pslverr %0b, expected %0b", request_label,
                       request_write ? $sformatf("write 0x%08h to", request_data) : "read", request_address,
                       response_error, request_error));
      else if (!request_write && !response_error && ((response_data ^ request_data) & request_mask) !== 32'h0)
        fail($sformatf("%s: read 0x%05h = 0x%08h, expected 0x%08h under mask 0x%08h", request_label, request_address,
                       response_data, request_data, request_mask));
      request = 1'b0;
    end
  end

  task automatic apb_request(input bit write, input logic [19:0] address, input logic [31:0] data,
                             input logic [31:0] mask, input logic [3:0] strobe, input bit error, input bit check,
                             input string label, input bit now);
    request_write = write;
    request_address = address;
    request_data = data;
    request_mask = mask;
    request_strobe = strobe;
    request_error = error;
    request_check = check;
    request_label = label;
    request_now = now;
    request = 1'b1;
    wait (!request);
  endtask

  task automatic apb_idle();
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_paddr = '0;
    apb_pwdata = '0;
    apb_pstrb = '0;
  endtask

  task automatic expect_write(input logic [19:0] address, input logic [31:0] data, input logic [3:0] strobe,
                              input bit error_expected, input string label, input bit now = 1'b0);
    apb_request(1'b1, address, data, 32'h0, strobe, error_expected, 1'b1, label, now);
  endtask

  task automatic expect_read(input logic [19:0] address, input logic [31:0] data, input logic [31:0] mask,
                             input bit error_expected, input string label, input bit now = 1'b0);
    apb_request(1'b0, address, data, mask, 4'h0, error_expected, 1'b1, label, now);
  endtask

  task automatic read_value(input logic [19:0] address, output logic [31:0] value, input string label);
    apb_request(1'b0, address, 32'h0, 32'h0, 4'h0, 1'b0, 1'b1, label, 1'b0);
    value = response_data;
  endtask

  // a write that a reset may cut or end with pslverr, judged by its caller
  task automatic unchecked_write(input logic [19:0] address, input logic [31:0] data, output bit error,
                                 output int status, input bit now = 1'b0);
    apb_request(1'b1, address, data, 32'h0, 4'hf, 1'b0, 1'b0, "", now);
    error = response_error;
    status = response_status;
  endtask

  task automatic unchecked_read(input logic [19:0] address, output bit error, output int status,
                                output logic [31:0] data);
    apb_request(1'b0, address, 32'h0, 32'h0, 4'h0, 1'b0, 1'b0, "", 1'b0);
    error = response_error;
    status = response_status;
    data = response_data;
  endtask

  // case run: apb process

  task automatic run_commands();
    int    index;
    string label;
    bit    immediate = 1'b0;
    for (index = 0; index < command_kind.size(); index++) begin
      label = $sformatf("apb command %0d", index + 1);
      case (command_kind[index])
        "W": expect_write(command_address[index], command_data[index], command_strobe[index], command_error[index], label, immediate);
        "R": expect_read(command_address[index], command_data[index], command_mask[index], command_error[index], label, immediate);
        "G": begin
          @(posedge pclk);
          go = 1'b1;
        end
        "A": begin
          while (!(counting && cycle >= command_count[index]))
            @(posedge pclk);
        end
        "I": repeat (command_count[index]) @(posedge pclk);
        "P": begin
          @(negedge pclk);
          presetn = 1'b0;
          repeat (command_count[index]) @(negedge pclk);
          presetn = 1'b1;
        end
        default: fail(label);
      endcase

      // a transfer right after P starts its setup as presetn rises
      immediate = command_kind[index] == "P";
    end
  endtask

  // case run: clk process

  task automatic run_beats();
    int               index = 0;
    int               reset_end = -1;
    int               p;
    logic [PORTS-1:0] valid = '0;
    logic [PORTS-1:0] sop;
    logic [255:0]     data [PORTS];
    if (!case_has_go) begin
      for (p = 0; p < PORTS; p++) begin
        if (vectors[p].size() > 0)
          valid[p] = 1'b1;
      end
      if (beat_kind.size() > 0 || valid != '0)
        fail("case has beats or vectors but no G command");
      wait (apb_done);
      return;
    end
    do
      @(posedge clk);
    while (!go);
    counting = 1'b1;
    cycle = 0;
    forever begin
      @(negedge clk);
      valid = '0;
      sop = '0;
      for (p = 0; p < PORTS; p++)
        data[p] = '0;
      if (cycle == reset_end)
        rst_n = 1'b1;
      while (index < beat_kind.size() && beat_cycle[index] == cycle) begin
        if (beat_kind[index] == "X") begin
          rst_n = 1'b0;
          reset_end = cycle + beat_count[index];
          for (p = 0; p < PORTS; p++)
            last_accepted[p] = -1000;
        end else begin
          p = beat_port[index];
          if (valid[p])
            fail($sformatf("case: two beats on port %0d in cycle %0d", p, cycle));
          valid[p] = 1'b1;
          sop[p] = beat_sop[index];
          data[p] = beat_data[index];
          // accepted first beats, for the latency figure
          if (beat_sop[index] && cycle - last_accepted[p] >= 7) begin
            last_accepted[p] = cycle;
            first_beats[p].push_back(cycle);
          end
        end
        index++;
      end
      hdr_valid = valid;
      hdr_sop = sop;
      for (p = 0; p < PORTS; p++)
        hdr_data[p] = data[p];
      if (apb_done && cycle >= end_cycle)
        break;
      @(posedge clk);
      cycle++;
    end
  endtask

  // east checks, at the middle of each cycle

  task automatic check_east();
    int      p;
    int      state;
    int      latency;
    vector_t vector;
    if ($isunknown(phv_valid) || $isunknown(phv_sop))
      fail($sformatf("phv_valid 0b%08b or phv_sop 0b%08b unknown", phv_valid, phv_sop));
    for (p = 0; p < PORTS; p++) begin
      state = 0;
      if (counting && next_vector[p] < vectors[p].size()) begin
        vector = vectors[p][next_vector[p]];
        if (vector.cycle == cycle)
          state = 1;
        else if (vector.cycle == cycle - 1)
          state = 2;
      end
      case (state)
        0: begin
          if (phv_valid[p] !== 1'b0)
            fail($sformatf("port %0d: unexpected vector beat, sop %0b, data %s", p, phv_sop[p], hex(phv_data[p])));
          else if (phv_sop[p] !== 1'b0 || phv_data[p] !== '0)
            fail($sformatf("port %0d: phv_sop %0b or phv_data %s not 0 between vectors", p, phv_sop[p], hex(phv_data[p])));
        end
        1: begin
          if (phv_valid[p] !== 1'b1 || phv_sop[p] !== 1'b1)
            fail($sformatf("port %0d: vector beat 0 missing (valid %0b sop %0b)", p, phv_valid[p], phv_sop[p]));
          else if (phv_data[p] !== vector.beat0)
            fail($sformatf("port %0d: vector beat 0 is %s, expected %s", p, hex(phv_data[p]), hex(vector.beat0)));
          if (phv_valid[p] === 1'b1 && phv_sop[p] === 1'b1) begin
            if (delivered[p] == 0)
              first_delivery[p] = cycle;
            last_delivery[p] = cycle;
            delivered[p]++;
          end
        end
        default: begin
          if (phv_valid[p] !== 1'b1 || phv_sop[p] !== 1'b0)
            fail($sformatf("port %0d: vector beat 1 missing (valid %0b sop %0b)", p, phv_valid[p], phv_sop[p]));
          else if (phv_data[p] !== vector.beat1)
            fail($sformatf("port %0d: vector beat 1 is %s, expected %s", p, hex(phv_data[p]), hex(vector.beat1)));
          next_vector[p]++;
          if (workload && first_beats[p].size() == 0) begin
            fail($sformatf("workload: port %0d vector with no first beat before it", p));
          end else if (workload) begin
            latency = cycle - first_beats[p].pop_front();
            if (phv_valid[p] === 1'b1 && phv_sop[p] === 1'b0) begin
              if (latency < latency_min)
                latency_min = latency;
              if (latency > latency_max)
                latency_max = latency;
              if (latency != LATENCY)
                fail($sformatf("workload: port %0d packet latency %0d cycles, not %0d", p, latency, LATENCY));
            end
          end
        end
      endcase
    end
  endtask

  always @(negedge clk) begin
    if (east_monitor)
      check_east();
  end

  // apb outputs: never unknown, and 0 once presetn has been low for three pclk edges
  always @(posedge pclk) begin
    if (presetn)
      presetn_low_edges <= 0;
    else
      presetn_low_edges <= presetn_low_edges + 1;
  end

  always @(negedge pclk) begin
    if (apb_monitor) begin
      if ($isunknown(apb_pready) || $isunknown(apb_pslverr))
        fail($sformatf("apb_pready %0b or apb_pslverr %0b unknown", apb_pready, apb_pslverr));
      else if (!presetn && presetn_low_edges >= 3 && (apb_pready || apb_pslverr || apb_prdata !== 32'h0))
        fail($sformatf("apb outputs not 0 during presetn: pready %0b pslverr %0b prdata 0x%08h", apb_pready, apb_pslverr, apb_prdata));
    end
  end

  // directed run: resets of one domain against the apb crossing

  realtime reset_edge_time = 0.0;

  always @(posedge rst_n or negedge rst_n or posedge presetn or negedge presetn)
    reset_edge_time = $realtime;

  function automatic logic [19:0] stage_address(input int partition, input int word);
    return 20'h80000 + 20'(partition) * 20'h10000 + 20'h08000 + 20'(word) * 20'h4;
  endfunction

  function automatic logic [19:0] node_address(input int partition, input int node);
    return 20'h80000 + 20'(partition) * 20'h10000 + 20'h02000 + 20'(node) * 20'h4;
  endfunction

  function automatic logic [19:0] tenant_key_address(input int entry);
    return 20'h01000 + 20'(entry) * 20'h8;
  endfunction

  // unique for each scenario and step, and within the bits of TENANT_KEY
  function automatic logic [31:0] pattern(input int scenario, input int step);
    return {6'h0, 2'(step), 8'(scenario), 16'(16'h5a00 + scenario * 7 + step * 4099)};
  endfunction

  // polls start 50 ns after the last reset edge, once a core-ready that fell has certainly fallen
  task automatic wait_core_ready(input string label);
    logic [31:0] value;
    int          polls;
    while ($realtime < reset_edge_time + 50.0)
      @(posedge pclk);
    for (polls = 0; polls < 64; polls++) begin
      read_value(STATUS_ADDRESS, value, label);
      if (value[0])
        return;
    end
    fail($sformatf("%s: core-ready did not rise within 64 STATUS reads", label));
  endtask

  // first access after a reset, with its setup driven as the reset rises: a table write, a table
  // read, a tenant read, ID or STATUS; STATUS must read 0 only where the bridge has certainly seen
  // core-ready low, since a short core reset can end before that
  task automatic first_access(input int kind, input logic [19:0] target, input int scenario, input bit status_cleared,
                              input string label);
    case (kind % 5)
      0: expect_write(target, pattern(scenario, 0), 4'hf, 1'b1, {label, ", table write in the first cycle"}, 1'b1);
      1: expect_read(target, 32'h0, 32'h0, 1'b1, {label, ", table read in the first cycle"}, 1'b1);
      2: expect_read(tenant_key_address(scenario % 16), 32'h0, 32'h0, 1'b1, {label, ", tenant read in the first cycle"}, 1'b1);
      3: expect_read(ID_ADDRESS, DESIGN_ID, 32'hffffffff, 1'b0, {label, ", ID in the first cycle"}, 1'b1);
      default: expect_read(STATUS_ADDRESS, 32'h0, {31'h0, status_cleared}, 1'b0, {label, ", STATUS in the first cycle"}, 1'b1);
    endcase
  endtask

  // a write done exactly once after the reset, read back twice
  task automatic write_once(input logic [19:0] target, input logic [31:0] value, input string label);
    expect_write(target, value, 4'hf, 1'b0, {label, ", write after the reset"});
    expect_read(target, value, 32'hffffffff, 1'b0, {label, ", read after the reset"});
    repeat (4) @(posedge pclk);
    expect_read(target, value, 32'hffffffff, 1'b0, {label, ", second read after the reset"});
  endtask

  // a write ahead of the reset; odd scenarios add a read, so the toggles meet the reset in both states
  task automatic write_before(input logic [19:0] target, input int scenario, input string label);
    expect_write(target, pattern(scenario, 1), 4'hf, 1'b0, {label, ", write before the reset"});
    if (scenario % 2)
      expect_read(target, pattern(scenario, 1), 32'hffffffff, 1'b0, {label, ", read before the reset"});
  endtask

  task automatic idle_core_reset(input int scenario);
    string       label = $sformatf("core reset while idle, scenario %0d", scenario);
    logic [19:0] target = stage_address(scenario % PORTS, (scenario * 3) % 8);
    logic [19:0] tenant = tenant_key_address(scenario % 16);
    expect_write(tenant, pattern(scenario, 2), 4'hf, 1'b0, {label, ", tenant write"});
    write_before(target, scenario, label);

    // five clk cycles between two pclk edges
    @(posedge pclk);
    @(negedge clk);
    rst_n = 1'b0;
    repeat (5) @(negedge clk);
    rst_n = 1'b1;

    first_access(scenario, target, scenario, 1'b0, label);
    wait_core_ready(label);
    expect_read(target, pattern(scenario, 1), 32'hffffffff, 1'b0, {label, ", staging word kept"});
    expect_read(tenant, 32'h0, 32'hffffffff, 1'b0, {label, ", tenant key cleared"});
    write_once(target, pattern(scenario, 3), label);
  endtask

  task automatic idle_apb_reset(input int scenario);
    string       label = $sformatf("apb reset while idle, scenario %0d", scenario);
    logic [19:0] target = stage_address(scenario % PORTS, (scenario * 5) % 8);
    write_before(target, scenario, label);

    // two pclk cycles, edges between pclk edges
    @(posedge pclk);
    repeat (2) @(negedge clk);
    presetn = 1'b0;
    #20.0;
    presetn = 1'b1;

    first_access(scenario, target, scenario, 1'b1, label);
    wait_core_ready(label);
    expect_read(target, pattern(scenario, 1), 32'hffffffff, 1'b0, {label, ", staging word kept"});
    write_once(target, pattern(scenario, 3), label);
  endtask

  // an access wholly inside a long core reset
  task automatic long_core_reset(input int scenario);
    string       label = $sformatf("long core reset, scenario %0d", scenario);
    logic [19:0] target = stage_address(scenario % PORTS, 7);
    write_before(target, scenario, label);
    @(posedge pclk);
    @(negedge clk);
    rst_n = 1'b0;
    repeat (4) @(posedge pclk);
    expect_read(STATUS_ADDRESS, 32'h0, 32'h1, 1'b0, {label, ", STATUS during the reset"});
    expect_read(ID_ADDRESS, DESIGN_ID, 32'hffffffff, 1'b0, {label, ", ID during the reset"});
    expect_write(target, pattern(scenario, 0), 4'hf, 1'b1, {label, ", table write during the reset"});
    expect_read(target, 32'h0, 32'h0, 1'b1, {label, ", table read during the reset"});
    expect_read(tenant_key_address(0), 32'h0, 32'h0, 1'b1, {label, ", tenant read during the reset"});
    @(negedge clk);
    rst_n = 1'b1;
    first_access(scenario, target, scenario, 1'b1, label);
    wait_core_ready(label);
    expect_read(target, pattern(scenario, 1), 32'hffffffff, 1'b0, {label, ", staging word kept"});
    write_once(target, pattern(scenario, 3), label);
  endtask

  // a core reset that falls delay clk cycles after the pclk edge ahead of a write's setup
  task automatic core_reset_sweep(input int scenario, input int delay, input int width);
    string       label = $sformatf("core reset %0d clk cycles into a write, scenario %0d", delay, scenario);
    logic [19:0] target = stage_address(scenario % PORTS, scenario % 8);
    logic [31:0] old_value = pattern(scenario, 1);
    logic [31:0] new_value = pattern(scenario, 2);
    logic [31:0] value;
    bit          error;
    int          status;
    realtime     edge_time;
    realtime     fall_time;
    bit          absorbed;
    write_before(target, scenario, label);

    @(posedge pclk);
    edge_time = $realtime;
    fork
      unchecked_write(target, new_value, error, status);
      begin
        repeat (delay) @(negedge clk);
        fall_time = $realtime;
        if (verbose)
          $display("%0.3f ns: rst_n falls", $realtime);
        rst_n = 1'b0;
        repeat (width) @(negedge clk);
        rst_n = 1'b1;
      end
    join

    // the setup is sampled at the pclk edge after edge_time; a core reset that has acted by then absorbs the write
    absorbed = fall_time + 5 * period_ns <= edge_time + 10.0;
    wait_core_ready(label);
    read_value(target, value, label);
    if (absorbed) begin
      core_absorbed++;
      if (!error || value !== old_value)
        fail($sformatf("%s: write during the reset ended with pslverr %0b and left 0x%08h, expected pslverr 1 and 0x%08h", label, error, value, old_value));
    end else if (!error) begin
      core_completed++;
      if (value !== new_value)
        fail($sformatf("%s: write ended without pslverr but left 0x%08h, expected 0x%08h", label, value, new_value));
    end else begin
      core_errored++;
      if (value !== old_value && value !== new_value)
        fail($sformatf("%s: write ended with pslverr and left 0x%08h, expected 0x%08h or 0x%08h", label, value, old_value, new_value));
    end
    write_once(target, pattern(scenario, 3), label);
  endtask

  // an apb reset that falls delay clk cycles after the pclk edge ahead of a write's setup
  task automatic apb_reset_sweep(input int scenario, input int delay, input int pclk_cycles);
    string       label = $sformatf("apb reset %0d clk cycles into a write, scenario %0d", delay, scenario);
    logic [19:0] target = scenario % 2 ? tenant_key_address(scenario % 16) : stage_address(scenario % PORTS, (scenario + 3) % 8);
    logic [31:0] old_value = pattern(scenario, 1);
    logic [31:0] new_value = pattern(scenario, 2);
    logic [31:0] value;
    bit          error;
    int          status;
    write_before(target, scenario, label);

    @(posedge pclk);
    fork
      unchecked_write(target, new_value, error, status);
      begin
        repeat (delay) @(negedge clk);
        presetn = 1'b0;
        #(pclk_cycles * 10.0);
        presetn = 1'b1;
      end
    join

    first_access(scenario, target, scenario, 1'b1, label);
    wait_core_ready(label);
    read_value(target, value, label);
    if (status == 0) begin
      apb_completed++;
      if (error || value !== new_value)
        fail($sformatf("%s: write before the reset ended with pslverr %0b and left 0x%08h, expected 0 and 0x%08h", label, error, value, new_value));
    end else begin
      apb_aborted++;
      if (status == 2 && value !== old_value)
        fail($sformatf("%s: write never started but 0x%08h was left, expected 0x%08h", label, value, old_value));
      else if (value !== old_value && value !== new_value)
        fail($sformatf("%s: cut write left 0x%08h, expected 0x%08h or 0x%08h", label, value, old_value, new_value));
    end
    write_once(target, pattern(scenario, 3), label);
  endtask

  // a write that ended without pslverr took effect; one that ended with it may have or not
  task automatic check_outcome(input logic [19:0] target, input logic [31:0] old_value, input logic [31:0] new_value,
                               input bit error, input string label);
    logic [31:0] value;
    read_value(target, value, label);
    if (!error && value !== new_value)
      fail($sformatf("%s: write to 0x%05h ended without pslverr but left 0x%08h, expected 0x%08h", label, target, value, new_value));
    else if (error && value !== old_value && value !== new_value)
      fail($sformatf("%s: write to 0x%05h ended with pslverr and left 0x%08h, expected 0x%08h or 0x%08h", label, target,
                     value, old_value, new_value));
  endtask

  // The short second reset falls while core-ready comes back from the first, so the node write can
  // end with pslverr before its acknowledge is in, and the staging write after it must wait for that
  // acknowledge. A third reset 55 or 58 cycles after the first rises can meet the wait, and a later
  // one meets the staging write in flight. ID, read right after, must still answer in the first access
  // cycle.
  task automatic repeated_core_reset(input int scenario, input int first_delay, input int second_delay);
    string       label = $sformatf("core resets %0d and %0d clk cycles apart, scenario %0d", first_delay, second_delay,
                                   scenario);
    logic [19:0] node = node_address(PORTS - 1 - scenario % 2, scenario % 256);
    logic [19:0] stage = stage_address(scenario % PORTS, scenario % 8);
    bit          node_error;
    bit          stage_error;
    int          status;
    expect_write(node, pattern(scenario, 1), 4'hf, 1'b0, {label, ", node write before the resets"});
    expect_write(stage, pattern(scenario, 1), 4'hf, 1'b0, {label, ", staging write before the resets"});

    // long reset, released just after a pclk edge
    @(posedge pclk);
    @(negedge clk);
    rst_n = 1'b0;
    repeat (5) @(posedge pclk);
    @(negedge clk);
    rst_n = 1'b1;

    fork
      begin
        repeat (3) @(posedge pclk);
        unchecked_write(node, pattern(scenario, 2), node_error, status);
        unchecked_write(stage, pattern(scenario, 2), stage_error, status, 1'b1);
        expect_read(ID_ADDRESS, DESIGN_ID, 32'hffffffff, 1'b0, {label, ", ID after the writes"}, 1'b1);
        if (response_cycles != 1)
          fail($sformatf("%s: ID after the writes answered in access cycle %0d, not 1", label, response_cycles));
      end
      begin
        repeat (first_delay) @(negedge clk);
        rst_n = 1'b0;
        repeat (5) @(negedge clk);
        rst_n = 1'b1;
        repeat (second_delay - 5) @(negedge clk);
        rst_n = 1'b0;
        repeat (16) @(negedge clk);
        rst_n = 1'b1;
      end
    join

    wait_core_ready(label);
    check_outcome(node, pattern(scenario, 1), pattern(scenario, 2), node_error, label);
    check_outcome(stage, pattern(scenario, 1), pattern(scenario, 2), stage_error, label);
    write_once(node, pattern(scenario, 3), label);
  endtask

  // reset pairs, with table traffic running through them
  localparam int LIVE_TIMEOUT = 150;

  bit          traffic_on = 1'b0;
  bit          traffic_busy = 1'b0;
  bit          traffic_live = 1'b0;
  realtime     traffic_since = 0.0;
  int          traffic_scenario = 0;
  logic [19:0] traffic_target = '0;
  logic [31:0] traffic_values [$];
  realtime     presetn_rise_time = 0.0;

  always @(posedge presetn)
    presetn_rise_time = $realtime;

  function automatic bit traffic_possible(input logic [31:0] value);
    foreach (traffic_values[index])
      if (traffic_values[index] === value)
        return 1'b1;
    return 1'b0;
  endfunction

  // A write that ends with pslverr or is cut may or may not have taken effect, so the staging word can
  // hold any value written since the last one that completed or was read back.
  initial begin : pair_traffic
    bit          error;
    int          status;
    logic [31:0] data;
    logic [31:0] value;
    realtime     start;
    int          step = 0;
    forever begin
      wait (traffic_on);
      traffic_busy = 1'b1;
      start = $realtime;
      case (step % 3)
        0: begin
          value = {4'hc, 12'(traffic_scenario), 16'(step)};
          unchecked_write(traffic_target, value, error, status);
          if (status == 0 && !error) begin
            traffic_completed++;
            traffic_values.delete();
            traffic_values.push_back(value);
            if (start >= traffic_since)
              traffic_live = 1'b1;
          end else if (status != 2) begin
            if (status == 0)
              traffic_errored++;
            else
              traffic_cut++;
            traffic_values.push_back(value);
          end
        end
        1: begin
          unchecked_read(traffic_target, error, status, data);
          if (status == 0 && !error) begin
            if (!traffic_possible(data))
              fail($sformatf("reset pair %0d: staging read 0x%05h = 0x%08h, which no write left there", traffic_scenario,
                             traffic_target, data));
            traffic_values.delete();
            traffic_values.push_back(data);
          end
        end
        // the bridge's own reset still holds pready for two pclk cycles after presetn rises
        default: begin
          unchecked_read(STATUS_ADDRESS, error, status, data);
          if (status == 0 && (error || data[31:1] !== 31'h0))
            fail($sformatf("reset pair %0d: STATUS = 0x%08h with pslverr %0b", traffic_scenario, data, error));
          else if (status == 0 && response_cycles != 1 && start > presetn_rise_time + 30.0)
            fail($sformatf("reset pair %0d: STATUS answered in access cycle %0d", traffic_scenario, response_cycles));
        end
      endcase
      step++;
      traffic_busy = 1'b0;
    end
  end

  // rst_n for 4 clk cycles, its minimum, or presetn for 22, just over its minimum of 2 pclk cycles
  task automatic reset_pulse(input bit apb);
    if (apb) begin
      presetn = 1'b0;
      repeat (22) @(negedge clk);
      presetn = 1'b1;
    end else begin
      rst_n = 1'b0;
      repeat (4) @(negedge clk);
      rst_n = 1'b1;
    end
  endtask

  // the first reset falls phase clk cycles after a pclk edge, the second delay cycles after the first
  // rises, counted in clk cycles for rst_n and in pclk cycles for presetn, which then waits for a
  // falling clk edge
  task automatic reset_pair(input int scenario, input bit first_apb, input bit second_apb, input int delay,
                            input int phase);
    string first = first_apb ? "presetn" : "rst_n";
    string second = second_apb ? "presetn" : "rst_n";
    string unit = second_apb ? "pclk" : "clk";
    string label = $sformatf("reset pair %0d: %s, then %s %0d %s cycles later, phase %0d", scenario, first, second,
                             delay, unit, phase);
    int    waited;
    if (verbose)
      $display("%0.3f ns: %s", $realtime, label);
    traffic_scenario = scenario;
    @(posedge pclk);
    repeat (phase) @(negedge clk);
    reset_pulse(first_apb);
    if (second_apb) begin
      #(delay * 10.0);
      @(negedge clk);
    end else begin
      repeat (delay) @(negedge clk);
    end
    reset_pulse(second_apb);

    traffic_since = $realtime;
    traffic_live = 1'b0;
    for (waited = 0; !traffic_live && waited < LIVE_TIMEOUT; waited++)
      @(posedge pclk);
    if (!traffic_live)
      fail($sformatf("%s: no staging write completed within %0d pclk cycles after the second reset", label,
                     LIVE_TIMEOUT));
    pair_count++;
  endtask

  // the parts run as processes of their own, one after the other, because a simulator that inlines
  // tasks would otherwise build one very long process
  int directed_part = 0;

  initial begin : directed_idle_core
    int scenario;
    wait (directed_part == 1);
    wait_core_ready("start-up");
    expect_read(ID_ADDRESS, DESIGN_ID, 32'hffffffff, 1'b0, "start-up ID");
    expect_write(stage_address(0, 0), 32'h1234abcd, 4'hf, 1'b0, "start-up");
    expect_write(stage_address(0, 0), 32'h5555aaaa, 4'h3, 1'b1, "partial strobes");
    expect_read(stage_address(0, 0), 32'h1234abcd, 32'hffffffff, 1'b0, "partial strobes, no effect");
    for (scenario = 0; scenario < 5; scenario++)
      idle_core_reset(scenario);
    directed_part = 2;
  end

  initial begin : directed_idle_apb
    int scenario;
    wait (directed_part == 2);
    for (scenario = 5; scenario < 10; scenario++)
      idle_apb_reset(scenario);
    long_core_reset(10);
    directed_part = 3;
  end

  initial begin : directed_core_sweep
    int delay;
    wait (directed_part == 3);
    for (delay = 1; delay <= 52; delay++)
      core_reset_sweep(10 + delay, delay, delay % 16 == 9 ? 40 : 5);
    directed_part = 4;
  end

  initial begin : directed_apb_sweep
    int delay;
    wait (directed_part == 4);
    for (delay = 1; delay <= 57; delay += 4)
      apb_reset_sweep(63 + delay, delay, delay % 16 == 9 ? 5 : 2);
    directed_part = 5;
  end

  // the third reset falls 55 to 67 clk cycles after the first rises
  initial begin : directed_repeated_core
    int first_delay;
    int total;
    int scenario = 130;
    wait (directed_part == 5);
    for (first_delay = 18; first_delay <= 24; first_delay++) begin
      for (total = 55; total <= 67; total += 3) begin
        repeated_core_reset(scenario, first_delay, total - first_delay);
        scenario++;
      end
    end
    directed_part = 6;
  end

  initial begin : directed_reset_pairs
    int kind;
    int delay;
    int scenario = 200;
    wait (directed_part == 6);
    traffic_target = stage_address(3, 5);
    wait_core_ready("reset pairs");
    expect_write(traffic_target, 32'hc0000000, 4'hf, 1'b0, "reset pairs, first staging write");
    traffic_values.push_back(32'hc0000000);
    traffic_on = 1'b1;

    // a core reset after either reset, across the time in which the first hold clears and its echo
    // returns to 0; the first reset falls 1, 4 or 7 clk cycles after a pclk edge, in turn
    for (delay = 12; delay <= 57; delay += 3) begin
      reset_pair(scenario, 1'b0, 1'b0, delay, 1 + scenario % 3 * 3);
      scenario++;
    end
    for (delay = 16; delay <= 61; delay += 5) begin
      reset_pair(scenario, 1'b1, 1'b0, delay, 1 + scenario % 3 * 3);
      scenario++;
    end

    // an apb reset after either reset
    for (kind = 0; kind < 2; kind++) begin
      for (delay = 0; delay <= 1; delay++) begin
        reset_pair(scenario, kind[0], 1'b1, delay, 1 + scenario % 3 * 3);
        scenario++;
      end
    end
    traffic_on = 1'b0;
    wait (!traffic_busy);
    directed_part = 7;
  end

  // clocks

  initial begin : core_clock
    int  period_ps;
    real high_ns;
    real low_ns;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.941;
    period_ps = int'(period_ns * 1000.0);
    high_ns = (period_ps / 2) / 1000.0;
    low_ns = (period_ps - period_ps / 2) / 1000.0;
    forever begin
      #(low_ns) clk = 1'b1;
      #(high_ns) clk = 1'b0;
    end
  end

  // pclk phase is not a multiple of the clk period, and the periods drift against each other
  initial begin : apb_clock
    #3.3;
    forever begin
      pclk = 1'b1;
      #5.0;
      pclk = 1'b0;
      #5.0;
    end
  end

  // watchdog
  real watchdog_ns = 0.0;

  initial begin : watchdog
    wait (watchdog_ns > 0.0);
    #(watchdog_ns);
    fail($sformatf("watchdog: no verdict after %0.0f ns", watchdog_ns));
    finish_run();
  end

  // main
  initial begin : main
    int  index;
    real apb_ns = 0.0;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.941;
    verbose = $test$plusargs("verbose");
    directed = test_name == "reset_handshake";
    workload = test_name == "workload";
    if (!directed) begin
      load_apb({"tests/cases/", test_name, ".apb"});
      load_beats({"tests/cases/", test_name, ".beats"});
      load_expect({"tests/cases/", test_name, ".expect"});
      for (index = 0; index < command_kind.size(); index++)
        apb_ns += command_kind[index] inside {"W", "R"} ? 200.0 : 10.0 * (command_count[index] + 2);
      watchdog_ns = 5000.0 + apb_ns + (end_cycle + 500) * 2.0 * period_ns;
    end else begin
      watchdog_ns = 300000.0;
    end
    loaded = 1'b1;
    if (errors > 0)
      finish_run();
  end

  // core side: reset, then beats and core resets of the case
  initial begin : core_process
    wait (loaded);
    repeat (20) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    east_monitor = 1'b1;
    if (!directed)
      run_beats();
    beats_done = 1'b1;
  end

  // apb side: reset, then the commands of the case or the directed run
  initial begin : apb_process
    wait (loaded);
    repeat (3) @(posedge pclk);
    @(negedge pclk);
    presetn = 1'b1;
    wait (rst_n);
    @(posedge pclk);
    apb_monitor = 1'b1;
    if (directed) begin
      directed_part = 1;
      wait (directed_part == 7);
    end else begin
      run_commands();
    end
    apb_done = 1'b1;
  end

  initial begin : verdict
    wait (apb_done && beats_done);
    completed = 1'b1;
    finish_run();
  end

endmodule
