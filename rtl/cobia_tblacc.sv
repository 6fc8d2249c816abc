module cobia_tblacc
  import cobia_pkg::*;
#(
  parameter int EXTRACTORS = 4
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // table bus
  input  logic         tbl_sel,
  input  logic         tbl_write,
  input  logic [13:0]  tbl_addr,
  input  logic [31:0]  tbl_wdata,
  output logic [31:0]  tbl_rdata,
  output logic         tbl_ack,

  // cycles ahead of each table's free phase
  input  logic         bitmap_slot,
  input  logic         entry_slot,
  input  logic         program_slot,

  // counter events
  input  logic         count_packet,
  input  logic         count_drop,
  input  logic         count_framing,
  input  logic         count_miss,

  // bitmaps and node descriptors
  output logic         bitmap_table_ce_lo,
  output logic         bitmap_table_ce_hi,
  output logic         bitmap_table_we,
  output logic [7:0]   bitmap_table_addr,
  output logic [255:0] bitmap_table_wdata,
  output logic         node_table_ce,
  output logic         node_table_we,
  output logic [7:0]   node_table_addr,
  output logic [31:0]  node_table_wdata,
  input  logic [255:0] bitmap_rdata,
  input  logic [31:0]  node_rdata,

  // transition entries
  output logic         entry_table_ce_lo,
  output logic         entry_table_ce_hi,
  output logic         entry_table_we,
  output logic [7:0]   entry_table_addr,
  output logic [63:0]  entry_table_wdata,
  input  logic [63:0]  entry_rdata_lo,
  input  logic [63:0]  entry_rdata_hi,

  // programs
  output logic         program_table_ce,
  output logic         program_table_we,
  output logic [5:0]   program_table_addr,
  output logic [255:0] program_table_wdata,
  input  logic [255:0] program_rdata
);

  // request, held until served
  logic        request_clk;
  logic        request_new;
  logic        request_write;
  logic [13:0] request_addr;
  logic [31:0] request_wdata;

  cobia_icg u_request_gate (
    .clk    (clk),
    .enable (tbl_sel),
    .scan_en(scan_en),
    .gclk   (request_clk)
  );

  always_ff @(posedge request_clk) begin
    request_write <= tbl_write;
    request_addr <= tbl_addr;
    request_wdata <= tbl_wdata;
  end

  // decode, where a commit names its table in the data
  logic        commit;
  logic        register_serve;
  logic [13:0] target;
  logic        target_bitmap;
  logic        target_node;
  logic        target_entry;
  logic        target_program;

  assign commit = request_write & (request_addr == COMMIT_ADDR);
  assign register_serve = request_new & request_addr[13] & ~commit;
  assign target = commit ? request_wdata[13:0] : request_addr;
  assign target_bitmap = target[13:11] == BITMAP_BASE[13:11];
  assign target_node = ~commit & (target[13:10] == NODE_BASE[13:10]);
  assign target_entry = target[13:10] == ENTRY_BASE[13:10];
  assign target_program = target[13:12] == PROGRAM_BASE[13:12];

  // table requests wait for the free phase with their decode registered
  logic        memory_load;
  logic        memory_clk;
  logic        memory_valid;
  logic        memory_serve;
  logic        memory_bitmap;
  logic        memory_node;
  logic        memory_entry;
  logic        memory_program;
  logic        memory_commit;
  logic        memory_write;
  logic [10:0] memory_target;

  assign memory_load = request_new & ~register_serve;

  cobia_icg u_memory_gate (
    .clk    (clk),
    .enable (memory_load),
    .scan_en(scan_en),
    .gclk   (memory_clk)
  );

  always_ff @(posedge memory_clk) begin
    memory_bitmap <= target_bitmap;
    memory_node <= target_node;
    memory_entry <= target_entry;
    memory_program <= target_program;
    memory_commit <= commit;
    memory_write <= request_write;
    memory_target <= target[10:0];
  end

  // a request that names no table ends at once without effect
  assign memory_serve = memory_valid & (((memory_bitmap | memory_node) & bitmap_slot)
                                        | (memory_entry & entry_slot)
                                        | (memory_program & program_slot)
                                        | ~(memory_bitmap | memory_node | memory_entry | memory_program));

  // staging register
  logic [255:0] stage;

  for (genvar w = 0; w < 8; w++) begin : g_stage
    logic        word_enable;
    logic        word_clk;
    logic [31:0] word;

    assign word_enable = register_serve & request_write & (request_addr == STAGE_BASE + 14'(w));

    cobia_icg u_word_gate (
      .clk    (clk),
      .enable (word_enable),
      .scan_en(scan_en),
      .gclk   (word_clk)
    );

    always_ff @(posedge word_clk) begin
      word <= request_wdata;
    end

    assign stage[32*w +: 32] = word;
  end

  // memory ports in the cycle ahead of the free phase. A direct write to a wide table has no effect.
  logic memory_access;

  assign memory_access = memory_serve & (memory_commit | ~memory_write);

  assign bitmap_table_ce_lo = memory_access & memory_bitmap & (memory_commit | ~memory_target[2]);
  assign bitmap_table_ce_hi = memory_access & memory_bitmap & (memory_commit | memory_target[2]);
  assign bitmap_table_we = memory_serve & memory_bitmap & memory_commit;
  assign bitmap_table_addr = memory_target[10:3];
  assign bitmap_table_wdata = stage;

  assign node_table_ce = memory_serve & memory_node;
  assign node_table_we = memory_serve & memory_node & memory_write;
  assign node_table_addr = memory_target[7:0];
  assign node_table_wdata = request_wdata;

  assign entry_table_ce_lo = memory_access & memory_entry & ~memory_target[9];
  assign entry_table_ce_hi = memory_access & memory_entry & memory_target[9];
  assign entry_table_we = memory_serve & memory_entry & memory_commit;
  assign entry_table_addr = memory_target[8:1];
  assign entry_table_wdata = stage[63:0];

  assign program_table_ce = memory_access & memory_program;
  assign program_table_we = memory_serve & memory_program & memory_commit;
  assign program_table_addr = memory_target[8:3];
  assign program_table_wdata = stage;

  // event counters
  logic [3:0]   count_event;
  logic [127:0] counter;

  // The miss comes from the top's match (hdr_hit) in the same cycle, with half the period left at the
  // pin, while a clock gate takes its enable under its own tree, about 190 ps ahead of the registers.
  // The miss is therefore registered and counted one cycle later.
  logic miss_event;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      miss_event <= 1'b0;
    end else begin
      miss_event <= count_miss;
    end
  end

  assign count_event = {miss_event, count_framing, count_drop, count_packet};

  for (genvar c = 0; c < 4; c++) begin : g_counter
    logic        counter_enable;
    logic        counter_clk;
    logic [31:0] value;

    assign counter_enable = count_event[c] | ~rst_n;

    cobia_icg u_counter_gate (
      .clk    (clk),
      .enable (counter_enable),
      .scan_en(scan_en),
      .gclk   (counter_clk)
    );

    always_ff @(posedge counter_clk) begin
      if (!rst_n) begin
        value <= '0;
      end else begin
        value <= value + 32'd1;
      end
    end

    assign counter[32*c +: 32] = value;
  end

  // read data
  logic        read_pending;
  logic [31:0] register_word;
  logic [31:0] memory_word;
  logic [63:0] entry_word;

  always_comb begin
    register_word = '0;
    if (request_addr[4]) begin
      case (request_addr[2:0])
        PART_ID_ADDR[2:0]: register_word = 32'(EXTRACTORS);
        PKT_COUNT_ADDR[2:0]: register_word = counter[31:0];
        DROP_COUNT_ADDR[2:0]: register_word = counter[63:32];
        FRAME_COUNT_ADDR[2:0]: register_word = counter[95:64];
        MISS_COUNT_ADDR[2:0]: register_word = counter[127:96];
        default: register_word = '0;
      endcase
    end else if (!request_addr[3]) begin
      register_word = stage[32*request_addr[2:0] +: 32];
    end
  end

  assign entry_word = memory_target[9] ? entry_rdata_hi : entry_rdata_lo;

  always_comb begin
    memory_word = '0;
    if (memory_bitmap) begin
      memory_word = bitmap_rdata[32*memory_target[2:0] +: 32];
    end else if (memory_node) begin
      memory_word = node_rdata;
    end else if (memory_entry) begin
      memory_word = memory_target[0] ? entry_word[63:32] : entry_word[31:0];
    end else if (memory_program) begin
      memory_word = program_rdata[32*memory_target[2:0] +: 32];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_new <= 1'b0;
      memory_valid <= 1'b0;
      read_pending <= 1'b0;
      tbl_ack <= 1'b0;
      tbl_rdata <= '0;
    end else begin
      request_new <= tbl_sel;
      memory_valid <= memory_load | (memory_valid & ~memory_serve);
      read_pending <= memory_access & ~memory_write;
      tbl_ack <= read_pending | register_serve | (memory_serve & memory_write);
      if (read_pending) begin
        tbl_rdata <= memory_word;
      end else if (register_serve && !request_write) begin
        tbl_rdata <= register_word;
      end else begin
        tbl_rdata <= '0;
      end
    end
  end

endmodule
