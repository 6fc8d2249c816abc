module cobia_ingress (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // header beats and tenant match
  input  logic         hdr_valid,
  input  logic         hdr_sop,
  input  logic [255:0] hdr_data,
  input  logic         hdr_hit,
  input  logic [3:0]   hdr_tenant,
  input  logic [7:0]   hdr_root,

  // frame of a first beat in the input register
  input  logic [2:0]   start_slot,
  input  logic [2:0]   start_wait,

  // writes of both header copies
  output logic         header_write,
  output logic [5:0]   header_row,
  output logic [255:0] header_data,
  output logic [31:0]  beat_mask,

  // accepted packet, the cycle after its first beat
  output logic         packet_start,
  output logic         packet_parity,
  output logic [2:0]   packet_wait,
  output logic         packet_hit,
  output logic [3:0]   packet_tenant,
  output logic [7:0]   packet_root,

  // counter events
  output logic         count_packet,
  output logic         count_drop,
  output logic         count_framing,
  output logic         count_miss
);

  // input register
  logic         data_clk;
  logic         valid_q;
  logic         sop_q;
  logic [255:0] data_q;

  cobia_icg u_data_gate (
    .clk    (clk),
    .enable (hdr_valid),
    .scan_en(scan_en),
    .gclk   (data_clk)
  );

  always_ff @(posedge data_clk) begin
    data_q <= hdr_data;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_q <= 1'b0;
      sop_q <= 1'b0;
    end else begin
      valid_q <= hdr_valid;
      sop_q <= hdr_sop;
    end
  end

  // The top's match arrives in the second cycle after the first beat, the cycle in which the
  // scheduler takes it, so it is not registered here.
  assign packet_hit = hdr_hit;
  assign packet_tenant = hdr_tenant;
  assign packet_root = hdr_root;

  // framing and spacing
  logic [2:0] packet_slot;
  logic       in_packet;
  logic       discard;
  logic [1:0] beat_count;
  logic [2:0] guard;
  logic       take_first;
  logic       drop_first;
  logic       take_beat;
  logic       skip_beat;
  logic       stray_beat;
  logic       cut_packet;

  assign take_first = valid_q & sop_q & (guard == 3'd0);
  assign drop_first = valid_q & sop_q & (guard != 3'd0);
  assign take_beat = valid_q & ~sop_q & in_packet;
  assign skip_beat = valid_q & ~sop_q & ~in_packet & discard;
  assign stray_beat = valid_q & ~sop_q & ~in_packet & ~discard;
  assign cut_packet = in_packet & ~take_beat;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_packet <= 1'b0;
      discard <= 1'b0;
      beat_count <= '0;
      guard <= '0;
      packet_start <= 1'b0;
    end else begin
      packet_start <= take_first;
      if (take_first) begin
        guard <= 3'd6;
      end else if (guard != 3'd0) begin
        guard <= guard - 3'd1;
      end
      if (take_first) begin
        in_packet <= 1'b1;
        discard <= 1'b0;
        beat_count <= 2'd1;
      end else if (drop_first) begin
        in_packet <= 1'b0;
        discard <= 1'b1;
        beat_count <= 2'd1;
      end else if (take_beat || skip_beat) begin
        beat_count <= beat_count + 2'd1;
        if (beat_count == 2'd3) begin
          in_packet <= 1'b0;
          discard <= 1'b0;
        end
      end else begin
        in_packet <= 1'b0;
        discard <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (take_first) begin
      packet_slot <= start_slot;
      packet_wait <= start_wait;
    end
  end

  assign packet_parity = packet_slot[0];

  // header copies and written beats
  assign header_write = take_first | take_beat;
  assign header_row = take_first ? {1'b0, start_slot, 2'd0} : {1'b0, packet_slot, beat_count};
  assign header_data = data_q;

  always_ff @(posedge clk) begin
    for (int s = 0; s < 8; s++) begin
      if (take_first && start_slot == 3'(s)) begin
        beat_mask[4*s +: 4] <= 4'b0001;
      end else if (take_beat && packet_slot == 3'(s)) begin
        beat_mask[4*s +: 4] <= beat_mask[4*s +: 4] | (4'b0001 << beat_count);
      end
    end
  end

  // counter events
  assign count_packet = take_first;
  assign count_drop = drop_first;
  assign count_framing = stray_beat | cut_packet;
  assign count_miss = packet_start & ~packet_hit;

endmodule
