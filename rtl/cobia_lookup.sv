module cobia_lookup (
  input  logic         clk,
  input  logic         scan_en,

  // loop issue and stage occupancy
  input  logic         lookup_issue,
  input  logic [7:0]   lookup_node,
  input  logic [6:0]   lookup_cursor,
  input  logic [2:0]   lookup_slot,
  input  logic [4:1]   lookup_active,
  input  logic [31:0]  beat_mask,

  // header writes
  input  logic         header_write,
  input  logic [5:0]   header_row,
  input  logic [255:0] header_data,

  // table access
  input  logic         bitmap_table_ce_lo,
  input  logic         bitmap_table_ce_hi,
  input  logic         bitmap_table_we,
  input  logic [7:0]   bitmap_table_addr,
  input  logic [255:0] bitmap_table_wdata,
  input  logic         node_table_ce,
  input  logic         node_table_we,
  input  logic [7:0]   node_table_addr,
  input  logic [31:0]  node_table_wdata,
  input  logic         entry_table_ce_lo,
  input  logic         entry_table_ce_hi,
  input  logic         entry_table_we,
  input  logic [7:0]   entry_table_addr,
  input  logic [63:0]  entry_table_wdata,
  output logic [255:0] bitmap_rdata,
  output logic [31:0]  node_rdata,
  output logic [63:0]  entry_rdata_lo,
  output logic [63:0]  entry_rdata_hi,

  // entry of the lookup in stage 5
  output logic [7:0]   entry_next,
  output logic [6:0]   entry_advance,
  output logic         entry_terminal,
  output logic [5:0]   entry_program,
  output logic         entry_exception
);

  // adder tree
  function automatic logic [4:0] count16(input logic [15:0] bits);
    logic [15:0] pairs;
    logic [11:0] quads;
    logic [7:0]  octets;
    for (int i = 0; i < 8; i++) begin
      pairs[2*i +: 2] = {1'b0, bits[2*i]} + {1'b0, bits[2*i+1]};
    end
    for (int i = 0; i < 4; i++) begin
      quads[3*i +: 3] = {1'b0, pairs[4*i +: 2]} + {1'b0, pairs[4*i+2 +: 2]};
    end
    for (int i = 0; i < 2; i++) begin
      octets[4*i +: 4] = {1'b0, quads[6*i +: 3]} + {1'b0, quads[6*i+3 +: 3]};
    end
    return {1'b0, octets[3:0]} + {1'b0, octets[7:4]};
  endfunction

  // bitmaps and node descriptors
  logic         bitmap_table_ce;
  logic         bitmap_ce_lo;
  logic         bitmap_ce_hi;
  logic         node_ce;
  logic [7:0]   bitmap_addr;
  logic [7:0]   node_addr;
  logic [255:0] bitmap;

  assign bitmap_table_ce = bitmap_table_ce_lo | bitmap_table_ce_hi;
  assign bitmap_ce_lo = lookup_issue | bitmap_table_ce_lo;
  assign bitmap_ce_hi = lookup_issue | bitmap_table_ce_hi;
  assign node_ce = lookup_issue | node_table_ce;
  assign bitmap_addr = bitmap_table_ce ? bitmap_table_addr : lookup_node;
  assign node_addr = node_table_ce ? node_table_addr : lookup_node;

  cobia_ram_256x128 u_bitmap_lo (
    .clk  (clk),
    .ce   (bitmap_ce_lo),
    .we   (bitmap_table_we),
    .addr (bitmap_addr),
    .wdata(bitmap_table_wdata[127:0]),
    .rdata(bitmap[127:0])
  );

  cobia_ram_256x128 u_bitmap_hi (
    .clk  (clk),
    .ce   (bitmap_ce_hi),
    .we   (bitmap_table_we),
    .addr (bitmap_addr),
    .wdata(bitmap_table_wdata[255:128]),
    .rdata(bitmap[255:128])
  );

  cobia_ram_256x32 u_node (
    .clk  (clk),
    .ce   (node_ce),
    .we   (node_table_we),
    .addr (node_addr),
    .wdata(node_table_wdata),
    .rdata(node_rdata)
  );

  assign bitmap_rdata = bitmap;

  // cycle 1: lookahead address and chunk counts
  logic [6:0]       node_offset;
  logic [2:0]       field_offset;
  logic [2:0]       field_width;
  logic [8:0]       child_base;
  logic [7:0]       look_sum;
  logic [6:0]       look_position;
  logic [1:0]       look_next_beat;
  logic [3:0]       look_word;
  logic [5:0]       look_row_0;
  logic [5:0]       look_row_1;
  logic [5:0]       look_row_2;
  logic [5:0]       look_row_3;
  logic [3:0]       slot_beats;
  logic [79:0]      chunk_count;
  logic [143:0]     pair_sum;

  assign node_offset = node_rdata[6:0];
  assign field_offset = node_rdata[9:7];
  assign field_width = node_rdata[12:10];
  assign child_base = node_rdata[21:13];

  assign look_sum = {1'b0, lookup_cursor} + {1'b0, node_offset};
  assign look_position = look_sum[7] ? 7'd127 : look_sum[6:0];
  assign look_next_beat = look_position[6:5] + {1'b0, &look_position[4:0]};
  assign look_word = look_position[6:3];
  assign slot_beats = beat_mask[4*lookup_slot +: 4];

  // regfile r is read at the first word from q / 8 on that it holds
  assign look_row_0 = {1'b0, lookup_slot, look_word[3:2] + {1'b0, look_word[1:0] > 2'd0}};
  assign look_row_1 = {1'b0, lookup_slot, look_word[3:2] + {1'b0, look_word[1:0] > 2'd1}};
  assign look_row_2 = {1'b0, lookup_slot, look_word[3:2] + {1'b0, look_word[1:0] > 2'd2}};
  assign look_row_3 = {1'b0, lookup_slot, look_word[3:2]};

  for (genvar j = 0; j < 16; j++) begin : g_chunk
    assign chunk_count[5*j +: 5] = count16(bitmap[16*j +: 16]);
  end

  // one-hot selects of the byte pair and of the field, zero for a byte that reads as zero
  logic [31:0] byte_select;
  logic [31:0] first_select;
  logic [31:0] second_select;
  logic [3:0]  field_shift;

  assign byte_select = 32'd1 << look_position[4:0];
  assign first_select = byte_select & {32{slot_beats[look_position[6:5]]}};
  assign second_select = {byte_select[30:0], byte_select[31]} & {32{slot_beats[look_next_beat] & ~(&look_position)}};
  assign field_shift = 4'd15 - {1'b0, field_offset} - {1'b0, field_width};

  // first level of the prefix tree over the child base and the counts of chunks 0 to 14
  assign pair_sum[8:0] = child_base;
  assign pair_sum[17:9] = child_base + {4'd0, chunk_count[4:0]};

  for (genvar j = 2; j < 16; j++) begin : g_pair
    if (j % 2 == 0) begin : g_even
      assign pair_sum[9*j +: 9] = {4'd0, chunk_count[5*(j-1) +: 5]};
    end else begin : g_odd
      assign pair_sum[9*j +: 9] = {4'd0, chunk_count[5*(j-2) +: 5]} + {4'd0, chunk_count[5*(j-1) +: 5]};
    end
  end

  logic             stage2_clk;
  logic [255:0]     bitmap_q;
  logic [143:0]     pair_sum_q;
  logic [4:0]       last_count_q;
  logic [15:0]      field_shift_q;
  logic [7:0]       field_mask_q;
  logic [31:0]      first_select_q;
  logic [31:0]      second_select_q;

  cobia_icg u_stage2_gate (
    .clk    (clk),
    .enable (lookup_active[1]),
    .scan_en(scan_en),
    .gclk   (stage2_clk)
  );

  always_ff @(posedge stage2_clk) begin
    bitmap_q <= bitmap;
    pair_sum_q <= pair_sum;
    last_count_q <= chunk_count[79:75];
    field_shift_q <= 16'd1 << field_shift;
    field_mask_q <= 8'hFF >> (3'd7 - field_width);
    first_select_q <= first_select;
    second_select_q <= second_select;
  end

  // lookahead header copy
  logic [255:0] look_data;

  cobia_rf_64x64 u_look_0 (
    .clk    (clk),
    .rd_en  (lookup_active[1]),
    .rd_addr(look_row_0),
    .rd_data(look_data[63:0]),
    .wr_en  (header_write),
    .wr_addr(header_row),
    .wr_data(header_data[63:0])
  );

  cobia_rf_64x64 u_look_1 (
    .clk    (clk),
    .rd_en  (lookup_active[1]),
    .rd_addr(look_row_1),
    .rd_data(look_data[127:64]),
    .wr_en  (header_write),
    .wr_addr(header_row),
    .wr_data(header_data[127:64])
  );

  cobia_rf_64x64 u_look_2 (
    .clk    (clk),
    .rd_en  (lookup_active[1]),
    .rd_addr(look_row_2),
    .rd_data(look_data[191:128]),
    .wr_en  (header_write),
    .wr_addr(header_row),
    .wr_data(header_data[191:128])
  );

  cobia_rf_64x64 u_look_3 (
    .clk    (clk),
    .rd_en  (lookup_active[1]),
    .rd_addr(look_row_3),
    .rd_data(look_data[255:192]),
    .wr_en  (header_write),
    .wr_addr(header_row),
    .wr_data(header_data[255:192])
  );

  // cycle 2: index, prefix counts and chunk select
  logic [7:0]       first_value;
  logic [7:0]       second_value;
  logic [15:0]      pair;
  logic [7:0]       field;
  logic [7:0]       index;
  logic [3:0][143:0] partial;
  logic [143:0]      prefix;
  logic [8:0]        total;

  // and-or selects, so that no select line fans out wide on the index path
  always_comb begin
    first_value = '0;
    second_value = '0;
    for (int j = 0; j < 32; j++) begin
      first_value = first_value | (look_data[8*j +: 8] & {8{first_select_q[j]}});
      second_value = second_value | (look_data[8*j +: 8] & {8{second_select_q[j]}});
    end
  end

  assign pair = {first_value, second_value};

  always_comb begin
    field = '0;
    for (int shift = 1; shift < 16; shift++) begin
      field = field | (8'(pair >> shift) & {8{field_shift_q[shift]}});
    end
  end

  assign index = field & field_mask_q;

  // remaining levels of the sklansky prefix tree. Prefix j is the child base plus the counts of
  // chunks 0 to j - 1.
  assign partial[0] = pair_sum_q;

  for (genvar level = 1; level < 4; level++) begin : g_level
    for (genvar j = 0; j < 16; j++) begin : g_prefix
      localparam int SOURCE = ((j >> (level + 1)) << (level + 1)) + (1 << level) - 1;

      if (((j >> level) & 1) == 1) begin : g_add
        assign partial[level][9*j +: 9] = partial[level-1][9*j +: 9] + partial[level-1][9*SOURCE +: 9];
      end else begin : g_pass
        assign partial[level][9*j +: 9] = partial[level-1][9*j +: 9];
      end
    end
  end

  assign prefix = partial[3];
  assign total = partial[3][143:135] + {4'd0, last_count_q};

  logic        stage3_clk;
  logic [15:0] chunk_q;
  logic [8:0]  prefix_q;
  logic [8:0]  total_q;
  logic [3:0]  index_low_q;

  cobia_icg u_stage3_gate (
    .clk    (clk),
    .enable (lookup_active[2]),
    .scan_en(scan_en),
    .gclk   (stage3_clk)
  );

  always_ff @(posedge stage3_clk) begin
    chunk_q <= bitmap_q[16*index[7:4] +: 16];
    prefix_q <= prefix[9*index[7:4] +: 9];
    total_q <= total;
    index_low_q <= index[3:0];
  end

  // cycle 3: masked count, add and hit choice
  logic [15:0] below;
  logic [4:0]  below_count;
  logic [8:0]  child;
  logic [8:0]  entry_addr;
  logic        entry_table_ce;
  logic        trans_ce_lo;
  logic        trans_ce_hi;
  logic [7:0]  trans_addr;

  assign below = chunk_q & ~(16'hFFFF << index_low_q);
  assign below_count = count16(below);
  assign child = prefix_q + {4'd0, below_count};
  assign entry_addr = chunk_q[index_low_q] ? child : total_q;
  assign entry_table_ce = entry_table_ce_lo | entry_table_ce_hi;
  assign trans_addr = entry_table_ce ? entry_table_addr : entry_addr[7:0];
  assign trans_ce_lo = lookup_active[3] | entry_table_ce_lo;
  assign trans_ce_hi = lookup_active[3] | entry_table_ce_hi;

  cobia_ram_256x64 u_trans_lo (
    .clk  (clk),
    .ce   (trans_ce_lo),
    .we   (entry_table_we),
    .addr (trans_addr),
    .wdata(entry_table_wdata),
    .rdata(entry_rdata_lo)
  );

  cobia_ram_256x64 u_trans_hi (
    .clk  (clk),
    .ce   (trans_ce_hi),
    .we   (entry_table_we),
    .addr (trans_addr),
    .wdata(entry_table_wdata),
    .rdata(entry_rdata_hi)
  );

  // both halves are read, so the address carry stays off the chip enables
  logic entry_high_q;

  always_ff @(posedge clk) begin
    entry_high_q <= entry_addr[8];
  end

  // cycle 4: entry register
  // bits 63:23 of an entry are reserved
  /* verilator lint_off UNUSEDSIGNAL */
  logic [63:0] entry_word;
  /* verilator lint_on UNUSEDSIGNAL */
  logic        entry_clk;

  assign entry_word = entry_high_q ? entry_rdata_hi : entry_rdata_lo;

  cobia_icg u_entry_gate (
    .clk    (clk),
    .enable (lookup_active[4]),
    .scan_en(scan_en),
    .gclk   (entry_clk)
  );

  always_ff @(posedge entry_clk) begin
    entry_next <= entry_word[7:0];
    entry_advance <= entry_word[14:8];
    entry_terminal <= entry_word[15];
    entry_program <= entry_word[21:16];
    entry_exception <= entry_word[22];
  end

endmodule
