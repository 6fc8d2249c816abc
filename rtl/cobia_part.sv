module cobia_part #(
  parameter int EXTRACTORS = 4
) (
  input  logic         clk,
  input  logic         rst_n,

  // header beats and tenant match
  input  logic         hdr_valid,
  input  logic         hdr_sop,
  input  logic [255:0] hdr_data,
  input  logic         hdr_hit,
  input  logic [3:0]   hdr_tenant,
  input  logic [7:0]   hdr_root,

  // vector beats
  output logic         phv_valid,
  output logic         phv_sop,
  output logic [255:0] phv_data,

  // table bus
  input  logic         tbl_sel,
  input  logic         tbl_write,
  input  logic [13:0]  tbl_addr,
  input  logic [31:0]  tbl_wdata,
  output logic [31:0]  tbl_rdata,
  output logic         tbl_ack,

  // scan
  input  logic         scan_en,
  // scan_in reaches the chains only once the flow stitches them
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]   scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0]   scan_out
);

  // chains are stitched after placement
  assign scan_out = '0;

  // reset register
  // The top sends the reset one stage ahead of its own registers, so that the partition's whole reset
  // fan-out, clock gate enables among it, starts at this register and still sees the reset on the same
  // edge as the top.
  logic reset_n;

  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  logic [2:0]        start_slot;
  logic [2:0]        start_wait;
  logic              header_write;
  logic [5:0]        header_row;
  logic [255:0]      header_data;
  logic [31:0]       beat_mask;
  logic              packet_start;
  logic              packet_parity;
  logic [2:0]        packet_wait;
  logic              packet_hit;
  logic [3:0]        packet_tenant;
  logic [7:0]        packet_root;
  logic              count_packet;
  logic              count_drop;
  logic              count_framing;
  logic              count_miss;
  logic              bitmap_slot;
  logic              entry_slot;
  logic              program_slot;
  logic              lookup_issue;
  logic [7:0]        lookup_node;
  logic [6:0]        lookup_cursor;
  logic [2:0]        lookup_slot;
  logic [4:1]        lookup_active;
  logic [7:0]        entry_next;
  logic [6:0]        entry_advance;
  logic              entry_terminal;
  logic [5:0]        entry_program;
  logic              entry_exception;
  logic              program_issue;
  logic [5:0]        program_addr;
  logic [5:0]        program_next;
  logic              step_valid;
  logic              step_hit;
  logic              step_first;
  logic [6:0]        step_cursor;
  logic [2:0]        step_slot;
  logic [2:0]        step_vector;
  logic              status_write;
  logic [2:0]        status_vector;
  logic [31:0]       status_word;
  logic [2:0]        release_delay;
  logic [4:0][511:0] vector_data;
  logic              bitmap_table_ce_lo;
  logic              bitmap_table_ce_hi;
  logic              bitmap_table_we;
  logic [7:0]        bitmap_table_addr;
  logic [255:0]      bitmap_table_wdata;
  logic              node_table_ce;
  logic              node_table_we;
  logic [7:0]        node_table_addr;
  logic [31:0]       node_table_wdata;
  logic              entry_table_ce_lo;
  logic              entry_table_ce_hi;
  logic              entry_table_we;
  logic [7:0]        entry_table_addr;
  logic [63:0]       entry_table_wdata;
  logic              program_table_ce;
  logic              program_table_we;
  logic [5:0]        program_table_addr;
  logic [255:0]      program_table_wdata;
  logic [255:0]      bitmap_rdata;
  logic [31:0]       node_rdata;
  logic [63:0]       entry_rdata_lo;
  logic [63:0]       entry_rdata_hi;
  logic [255:0]      program_rdata;

  cobia_ingress u_ingress (
    .clk          (clk),
    .rst_n        (reset_n),
    .scan_en      (scan_en),
    .hdr_valid    (hdr_valid),
    .hdr_sop      (hdr_sop),
    .hdr_data     (hdr_data),
    .hdr_hit      (hdr_hit),
    .hdr_tenant   (hdr_tenant),
    .hdr_root     (hdr_root),
    .start_slot   (start_slot),
    .start_wait   (start_wait),
    .header_write (header_write),
    .header_row   (header_row),
    .header_data  (header_data),
    .beat_mask    (beat_mask),
    .packet_start (packet_start),
    .packet_parity(packet_parity),
    .packet_wait  (packet_wait),
    .packet_hit   (packet_hit),
    .packet_tenant(packet_tenant),
    .packet_root  (packet_root),
    .count_packet (count_packet),
    .count_drop   (count_drop),
    .count_framing(count_framing),
    .count_miss   (count_miss)
  );

  cobia_sched u_sched (
    .clk            (clk),
    .rst_n          (reset_n),
    .start_slot     (start_slot),
    .start_wait     (start_wait),
    .packet_start   (packet_start),
    .packet_parity  (packet_parity),
    .packet_wait    (packet_wait),
    .packet_hit     (packet_hit),
    .packet_tenant  (packet_tenant),
    .packet_root    (packet_root),
    .beat_mask      (beat_mask),
    .bitmap_slot    (bitmap_slot),
    .entry_slot     (entry_slot),
    .program_slot   (program_slot),
    .lookup_issue   (lookup_issue),
    .lookup_node    (lookup_node),
    .lookup_cursor  (lookup_cursor),
    .lookup_slot    (lookup_slot),
    .lookup_active  (lookup_active),
    .entry_next     (entry_next),
    .entry_advance  (entry_advance),
    .entry_terminal (entry_terminal),
    .entry_program  (entry_program),
    .entry_exception(entry_exception),
    .program_issue  (program_issue),
    .program_addr   (program_addr),
    .program_next   (program_next),
    .step_valid     (step_valid),
    .step_hit       (step_hit),
    .step_first     (step_first),
    .step_cursor    (step_cursor),
    .step_slot      (step_slot),
    .step_vector    (step_vector),
    .status_write   (status_write),
    .status_vector  (status_vector),
    .status_word    (status_word),
    .release_delay  (release_delay)
  );

  cobia_lookup u_lookup (
    .clk               (clk),
    .scan_en           (scan_en),
    .lookup_issue      (lookup_issue),
    .lookup_node       (lookup_node),
    .lookup_cursor     (lookup_cursor),
    .lookup_slot       (lookup_slot),
    .lookup_active     (lookup_active),
    .beat_mask         (beat_mask),
    .header_write      (header_write),
    .header_row        (header_row),
    .header_data       (header_data),
    .bitmap_table_ce_lo(bitmap_table_ce_lo),
    .bitmap_table_ce_hi(bitmap_table_ce_hi),
    .bitmap_table_we   (bitmap_table_we),
    .bitmap_table_addr (bitmap_table_addr),
    .bitmap_table_wdata(bitmap_table_wdata),
    .node_table_ce     (node_table_ce),
    .node_table_we     (node_table_we),
    .node_table_addr   (node_table_addr),
    .node_table_wdata  (node_table_wdata),
    .entry_table_ce_lo (entry_table_ce_lo),
    .entry_table_ce_hi (entry_table_ce_hi),
    .entry_table_we    (entry_table_we),
    .entry_table_addr  (entry_table_addr),
    .entry_table_wdata (entry_table_wdata),
    .bitmap_rdata      (bitmap_rdata),
    .node_rdata        (node_rdata),
    .entry_rdata_lo    (entry_rdata_lo),
    .entry_rdata_hi    (entry_rdata_hi),
    .entry_next        (entry_next),
    .entry_advance     (entry_advance),
    .entry_terminal    (entry_terminal),
    .entry_program     (entry_program),
    .entry_exception   (entry_exception)
  );

  cobia_extract #(
    .EXTRACTORS(EXTRACTORS)
  ) u_extract (
    .clk                (clk),
    .rst_n              (reset_n),
    .scan_en            (scan_en),
    .program_issue      (program_issue),
    .program_addr       (program_addr),
    .program_next       (program_next),
    .step_valid         (step_valid),
    .step_hit           (step_hit),
    .step_first         (step_first),
    .step_cursor        (step_cursor),
    .step_slot          (step_slot),
    .step_vector        (step_vector),
    .beat_mask          (beat_mask),
    .status_write       (status_write),
    .status_vector      (status_vector),
    .status_word        (status_word),
    .header_write       (header_write),
    .header_row         (header_row),
    .header_data        (header_data),
    .program_table_ce   (program_table_ce),
    .program_table_we   (program_table_we),
    .program_table_addr (program_table_addr),
    .program_table_wdata(program_table_wdata),
    .program_rdata      (program_rdata),
    .vector_data        (vector_data)
  );

  cobia_egress u_egress (
    .clk           (clk),
    .rst_n         (reset_n),
    .scan_en       (scan_en),
    .release_arm   (status_write),
    .release_vector(status_vector),
    .release_delay (release_delay),
    .vector_data   (vector_data),
    .phv_valid     (phv_valid),
    .phv_sop       (phv_sop),
    .phv_data      (phv_data)
  );

  cobia_tblacc #(
    .EXTRACTORS(EXTRACTORS)
  ) u_tblacc (
    .clk                (clk),
    .rst_n              (reset_n),
    .scan_en            (scan_en),
    .tbl_sel            (tbl_sel),
    .tbl_write          (tbl_write),
    .tbl_addr           (tbl_addr),
    .tbl_wdata          (tbl_wdata),
    .tbl_rdata          (tbl_rdata),
    .tbl_ack            (tbl_ack),
    .bitmap_slot        (bitmap_slot),
    .entry_slot         (entry_slot),
    .program_slot       (program_slot),
    .count_packet       (count_packet),
    .count_drop         (count_drop),
    .count_framing      (count_framing),
    .count_miss         (count_miss),
    .bitmap_table_ce_lo (bitmap_table_ce_lo),
    .bitmap_table_ce_hi (bitmap_table_ce_hi),
    .bitmap_table_we    (bitmap_table_we),
    .bitmap_table_addr  (bitmap_table_addr),
    .bitmap_table_wdata (bitmap_table_wdata),
    .node_table_ce      (node_table_ce),
    .node_table_we      (node_table_we),
    .node_table_addr    (node_table_addr),
    .node_table_wdata   (node_table_wdata),
    .bitmap_rdata       (bitmap_rdata),
    .node_rdata         (node_rdata),
    .entry_table_ce_lo  (entry_table_ce_lo),
    .entry_table_ce_hi  (entry_table_ce_hi),
    .entry_table_we     (entry_table_we),
    .entry_table_addr   (entry_table_addr),
    .entry_table_wdata  (entry_table_wdata),
    .entry_rdata_lo     (entry_rdata_lo),
    .entry_rdata_hi     (entry_rdata_hi),
    .program_table_ce   (program_table_ce),
    .program_table_we   (program_table_we),
    .program_table_addr (program_table_addr),
    .program_table_wdata(program_table_wdata),
    .program_rdata      (program_rdata)
  );

endmodule
