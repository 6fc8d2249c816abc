module cobia_extract #(
  parameter int EXTRACTORS = 4
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,

  // program read and step context, at S + 5k + 5
  input  logic                program_issue,
  input  logic [5:0]          program_addr,
  output logic [5:0]          program_next,
  input  logic                step_valid,
  input  logic                step_hit,
  input  logic                step_first,
  input  logic [6:0]          step_cursor,
  input  logic [2:0]          step_slot,
  input  logic [2:0]          step_vector,
  input  logic [31:0]         beat_mask,

  // status word
  input  logic                status_write,
  input  logic [2:0]          status_vector,
  input  logic [31:0]         status_word,

  // header writes
  input  logic                header_write,
  input  logic [5:0]          header_row,
  input  logic [255:0]        header_data,

  // table access
  input  logic                program_table_ce,
  input  logic                program_table_we,
  input  logic [5:0]          program_table_addr,
  input  logic [255:0]        program_table_wdata,
  output logic [255:0]        program_rdata,

  // vector registers
  output logic [4:0][511:0]   vector_data
);

  // eight bytes from start, modulo 32. The 16-byte stage goes first, which halves the muxes of a plain shift.
  function automatic logic [63:0] pick_window(input logic [255:0] data, input logic [4:0] start);
    logic [183:0] by16;
    logic [119:0] by8;
    logic [87:0]  by4;
    logic [71:0]  by2;
    by16 = start[4] ? {data[55:0], data[255:128]} : data[183:0];
    by8 = start[3] ? by16[183:64] : by16[119:0];
    by4 = start[2] ? by8[119:32] : by8[87:0];
    by2 = start[1] ? by4[87:16] : by4[71:0];
    return start[0] ? by2[71:8] : by2[63:0];
  endfunction

  // program memory
  logic         program_ce;
  logic [5:0]   program_row;
  logic [255:0] program_word;

  assign program_ce = program_issue | program_table_ce;
  assign program_row = program_table_ce ? program_table_addr : program_addr;

  cobia_ram_64x256 u_program (
    .clk  (clk),
    .ce   (program_ce),
    .we   (program_table_we),
    .addr (program_row),
    .wdata(program_table_wdata),
    .rdata(program_word)
  );

  assign program_rdata = program_word;
  assign program_next = program_word[21:16];

  // step context
  logic       step0_valid;
  logic       step0_hit;
  logic       step0_first;
  logic [6:0] step0_cursor;
  logic [2:0] step0_slot;
  logic [2:0] step0_vector;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      step0_valid <= 1'b0;
    end else begin
      step0_valid <= step_valid;
    end
    step0_hit <= step_hit;
    step0_first <= step_first;
    step0_cursor <= step_cursor;
    step0_slot <= step_slot;
    step0_vector <= step_vector;
  end

  // step B of word 0, held for its window read at S + 8
  logic       hold_load;
  logic       hold_clk;
  logic       hold_valid;
  logic       hold_due;
  logic [6:0] hold_offset;
  logic [2:0] hold_slot;
  logic [2:0] hold_vector;

  assign hold_load = step0_valid & step0_hit & step0_first;

  cobia_icg u_hold_gate (
    .clk    (clk),
    .enable (hold_load),
    .scan_en(scan_en),
    .gclk   (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    hold_offset <= program_word[14:8];
    hold_slot <= step0_slot;
    hold_vector <= step0_vector;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hold_valid <= 1'b0;
      hold_due <= 1'b0;
    end else begin
      hold_valid <= hold_load;
      hold_due <= hold_valid;
    end
  end

  // window address, from the program word (step A) or the held step B
  logic       use_a;
  logic       use_window;
  logic [7:0] base_sum;
  logic [6:0] base;
  logic [2:0] window_slot;
  logic [3:0] window_word;
  logic [5:0] window_row_0;
  logic [5:0] window_row_1;
  logic [5:0] window_row_2;
  logic [5:0] window_row_3;

  assign use_a = step0_valid & step0_hit;
  assign use_window = use_a | hold_due;
  assign base_sum = {1'b0, step0_cursor} + {1'b0, program_word[6:0]};
  assign base = use_a ? (base_sum[7] ? 7'd127 : base_sum[6:0]) : hold_offset;
  assign window_slot = use_a ? step0_slot : hold_slot;
  assign window_word = base[6:3];

  // regfile r is read at the first word from base / 8 on that it holds
  assign window_row_0 = {1'b0, window_slot, window_word[3:2] + {1'b0, window_word[1:0] > 2'd0}};
  assign window_row_1 = {1'b0, window_slot, window_word[3:2] + {1'b0, window_word[1:0] > 2'd1}};
  assign window_row_2 = {1'b0, window_slot, window_word[3:2] + {1'b0, window_word[1:0] > 2'd2}};
  assign window_row_3 = {1'b0, window_slot, window_word[3:2]};

  // extraction header copy
  logic [255:0] window_data;

  cobia_rf_64x64 u_extr_0 (
    .clk    (clk),
    .rd_en  (use_window),
    .rd_addr(window_row_0),
    .rd_data(window_data[63:0]),
    .wr_en  (header_write),
    .wr_addr(header_row),
    .wr_data(header_data[63:0])
  );

  cobia_rf_64x64 u_extr_1 (
    .clk    (clk),
    .rd_en  (use_window),
    .rd_addr(window_row_1),
    .rd_data(window_data[127:64]),
    .wr_en  (header_write),
    .wr_addr(header_row),
    .wr_data(header_data[127:64])
  );

  cobia_rf_64x64 u_extr_2 (
    .clk    (clk),
    .rd_en  (use_window),
    .rd_addr(window_row_2),
    .rd_data(window_data[191:128]),
    .wr_en  (header_write),
    .wr_addr(header_row),
    .wr_data(header_data[191:128])
  );

  cobia_rf_64x64 u_extr_3 (
    .clk    (clk),
    .rd_en  (use_window),
    .rd_addr(window_row_3),
    .rd_data(window_data[255:192]),
    .wr_en  (header_write),
    .wr_addr(header_row),
    .wr_data(header_data[255:192])
  );

  // step registers shared by the extractors
  logic       step1_load;
  logic       step1_clk;
  logic       step1_valid;
  logic       step1_first;
  logic [4:0] step1_vector;
  logic [2:0] step1_slot;
  logic [6:0] step1_base;
  logic [3:0] window_beats;
  logic       step2_clk;
  logic       step2_valid;
  logic       step2_first;
  logic [4:0] step2_vector;

  // the first step runs for every packet, so that its write clears the vector
  assign step1_load = use_window | (step0_valid & step0_first);

  cobia_icg u_step1_gate (
    .clk    (clk),
    .enable (step1_load),
    .scan_en(scan_en),
    .gclk   (step1_clk)
  );

  always_ff @(posedge step1_clk) begin
    step1_first <= step0_valid & step0_first;
    step1_slot <= window_slot;
    step1_base <= base;
    for (int v = 0; v < 5; v++) begin
      step1_vector[v] <= (use_a | ~hold_due) ? (step0_vector == 3'(v)) : (hold_vector == 3'(v));
    end
  end

  assign window_beats = beat_mask[4*step1_slot +: 4];

  cobia_icg u_step2_gate (
    .clk    (clk),
    .enable (step1_valid),
    .scan_en(scan_en),
    .gclk   (step2_clk)
  );

  always_ff @(posedge step2_clk) begin
    step2_first <= step1_first;
    step2_vector <= step1_vector;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      step1_valid <= 1'b0;
      step2_valid <= 1'b0;
    end else begin
      step1_valid <= step1_load;
      step2_valid <= step1_valid;
    end
  end

  // extractors, whose moves of one step merge by OR
  logic [EXTRACTORS:0][479:0] merged_data;
  logic [EXTRACTORS:0][59:0]  merged_write;

  assign merged_data[0] = '0;
  assign merged_write[0] = '0;

  for (genvar e = 0; e < EXTRACTORS; e++) begin : g_extractor
    logic [15:0]  hold_move;
    // bit 14 of a move is reserved
    /* verilator lint_off UNUSEDSIGNAL */
    logic [15:0]  move;
    /* verilator lint_on UNUSEDSIGNAL */
    logic [7:0]   position;
    logic [4:0]   source;
    logic [2:0]   length;
    logic [5:0]   dest;
    logic         enable;
    logic [63:0]  rotated;
    logic [63:0]  field;
    logic [7:0]   field_write;
    logic [63:0]  field_q;
    logic [7:0]   write_q;
    logic [5:0]   dest_q;

    always_ff @(posedge hold_clk) begin
      hold_move <= program_word[128 + 16*e +: 16];
    end

    assign move = use_a ? program_word[32 + 16*e +: 16] : (hold_due ? hold_move : 16'd0);

    // window read
    always_ff @(posedge step1_clk) begin
      source <= move[4:0];
      length <= move[7:5];
      dest <= move[13:8];
      enable <= move[15];
    end

    // field select
    assign position = {1'b0, step1_base} + {3'd0, source};
    assign rotated = pick_window(window_data, position[4:0]);

    always_comb begin
      for (int m = 0; m < 8; m++) begin
        logic [8:0] header_byte;
        logic [5:0] window_byte;
        logic [6:0] vector_byte;
        logic       keep;
        header_byte = {1'b0, position} + 9'(m);
        window_byte = {1'b0, source} + 6'(m);
        vector_byte = {1'b0, dest} + 7'(m);
        field_write[m] = enable & (3'(m) <= length) & (vector_byte < 7'd60);
        keep = field_write[m] & (header_byte < 9'd128) & (window_byte < 6'd25) & window_beats[header_byte[6:5]];
        field[8*m +: 8] = rotated[8*m +: 8] & {8{keep}};
      end
    end

    always_ff @(posedge step2_clk) begin
      field_q <= field;
      write_q <= field_write;
      dest_q <= dest;
    end

    // vector write
    assign merged_data[e+1] = merged_data[e] | ({416'd0, field_q} << {dest_q, 3'd0});
    assign merged_write[e+1] = merged_write[e] | ({52'd0, write_q} << dest_q);
  end

  // vector registers
  logic [479:0] step_data;
  logic [59:0]  step_write;

  assign step_data = merged_data[EXTRACTORS];
  assign step_write = merged_write[EXTRACTORS];

  // a byte is clocked when a move writes it or the first step clears it. Bytes that no move
  // writes are zero in the step data.
  for (genvar i = 0; i < 5; i++) begin : g_vector
    logic         status_enable;
    logic         status_clk;
    logic [479:0] data;
    logic [31:0]  status;

    for (genvar v = 0; v < 60; v++) begin : g_byte
      logic       byte_enable;
      logic       byte_clk;
      logic [7:0] value;

      assign byte_enable = step2_valid & step2_vector[i] & (step_write[v] | step2_first);

      cobia_icg u_byte_gate (
        .clk    (clk),
        .enable (byte_enable),
        .scan_en(scan_en),
        .gclk   (byte_clk)
      );

      always_ff @(posedge byte_clk) begin
        value <= step_data[8*v +: 8];
      end

      assign data[8*v +: 8] = value;
    end

    assign status_enable = status_write & (status_vector == 3'(i));

    cobia_icg u_status_gate (
      .clk    (clk),
      .enable (status_enable),
      .scan_en(scan_en),
      .gclk   (status_clk)
    );

    always_ff @(posedge status_clk) begin
      status <= status_word;
    end

    assign vector_data[i] = {status, data};
  end

endmodule
