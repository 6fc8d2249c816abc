module cobia_sched
  import cobia_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  // frame of a first beat in the ingress register
  output logic [2:0]  start_slot,
  output logic [2:0]  start_wait,

  // accepted packet, the cycle after its first beat
  input  logic        packet_start,
  input  logic        packet_parity,
  input  logic [2:0]  packet_wait,
  input  logic        packet_hit,
  input  logic [3:0]  packet_tenant,
  input  logic [7:0]  packet_root,
  input  logic [31:0] beat_mask,

  // cycles ahead of each table's free phase
  output logic        bitmap_slot,
  output logic        entry_slot,
  output logic        program_slot,

  // transition loop
  output logic        lookup_issue,
  output logic [7:0]  lookup_node,
  output logic [6:0]  lookup_cursor,
  output logic [2:0]  lookup_slot,
  output logic [4:1]  lookup_active,
  input  logic [7:0]  entry_next,
  input  logic [6:0]  entry_advance,
  input  logic        entry_terminal,
  input  logic [5:0]  entry_program,
  input  logic        entry_exception,

  // program reads and extraction steps
  output logic        program_issue,
  output logic [5:0]  program_addr,
  input  logic [5:0]  program_next,
  output logic        step_valid,
  output logic        step_hit,
  output logic        step_first,
  output logic [6:0]  step_cursor,
  output logic [2:0]  step_slot,
  output logic [2:0]  step_vector,

  // status word and release
  output logic        status_write,
  output logic [2:0]  status_vector,
  output logic [31:0] status_word,
  output logic [2:0]  release_delay
);

  // frame counter
  logic [2:0] phase;
  logic [2:0] slot_count;
  logic [2:0] vector_count;
  logic       frame_end;
  logic       start_late;

  assign frame_end = phase == 3'(FRAME_CYCLES - 1);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase <= '0;
      slot_count <= '0;
      vector_count <= '0;
    end else if (frame_end) begin
      phase <= '0;
      slot_count <= slot_count + 3'd1;
      vector_count <= (vector_count == 3'd4) ? 3'd0 : vector_count + 3'd1;
    end else begin
      phase <= phase + 3'd1;
    end
  end

  // a first beat in the ingress register now starts its walk 4 to 10 cycles later
  assign start_late = phase > 3'd3;
  assign start_slot = slot_count + (start_late ? 3'd2 : 3'd1);
  assign start_wait = start_late ? 3'd6 - (phase - 3'd4) : 3'd3 - phase;

  assign bitmap_slot = phase == 3'((BITMAP_PHASE + FRAME_CYCLES - 1) % FRAME_CYCLES);
  assign entry_slot = phase == 3'((ENTRY_PHASE + FRAME_CYCLES - 1) % FRAME_CYCLES);
  assign program_slot = phase == 3'((PROGRAM_PHASE + FRAME_CYCLES - 1) % FRAME_CYCLES);

  // pending packets, one for each parity of the start frame, and the one for the next frame
  logic [1:0]  pending_valid;
  logic [1:0]  pending_hit;
  logic [7:0]  pending_tenant;
  logic [15:0] pending_root;
  logic [5:0]  pending_wait;
  logic        pending_index;
  logic        start;
  logic        next_hit;
  logic [3:0]  next_tenant;
  logic [7:0]  next_root;
  logic [2:0]  next_wait;

  assign pending_index = ~slot_count[0];
  assign start = frame_end & pending_valid[pending_index];
  assign next_hit = pending_hit[pending_index];
  assign next_tenant = pending_tenant[4*pending_index +: 4];
  assign next_root = pending_root[8*pending_index +: 8];
  assign next_wait = pending_wait[3*pending_index +: 3];

  for (genvar i = 0; i < 2; i++) begin : g_pending
    logic load;

    assign load = packet_start & (packet_parity == 1'(i));

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        pending_valid[i] <= 1'b0;
      end else if (load) begin
        pending_valid[i] <= 1'b1;
      end else if (start && pending_index == 1'(i)) begin
        pending_valid[i] <= 1'b0;
      end
    end

    always_ff @(posedge clk) begin
      if (load) begin
        pending_hit[i] <= packet_hit;
        pending_tenant[4*i +: 4] <= packet_tenant;
        pending_root[8*i +: 8] <= packet_root;
        pending_wait[3*i +: 3] <= packet_wait;
      end
    end
  end

  // packet tokens, one per loop stage
  logic [5:1]      token_valid;
  logic [5:1][2:0] token_round;
  logic [5:1]      token_walking;
  logic [5:1]      token_hit;
  logic [5:1][2:0] token_slot;
  logic [5:1][2:0] token_vector;
  logic [5:1][6:0] token_cursor;
  logic [5:1][2:0] token_wait;
  logic [5:1][3:0] token_tenant;
  logic [5:1][2:0] token_lookups;
  logic [5:1][7:0] token_final;
  logic [5:1]      token_saturated;
  logic [5:1]      token_exception;
  logic [5:2][5:0] token_program;

  // stage 5: the entry returns to the token
  logic       walked;
  logic [7:0] cursor_sum;
  logic       continue_walk;
  logic       program_read;

  assign walked = token_valid[5] & token_walking[5];
  assign cursor_sum = {1'b0, token_cursor[5]} + {1'b0, entry_advance};
  assign continue_walk = walked & ~entry_terminal;
  assign program_read = token_valid[1] & token_hit[1] & (token_round[1] != 3'd0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      token_valid <= '0;
    end else begin
      token_valid[1] <= start | token_valid[5];
      token_valid[2] <= token_valid[1] & (token_round[1] != 3'd6);
      token_valid[5:3] <= token_valid[4:2];
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      token_round[1] <= '0;
      token_walking[1] <= next_hit;
      token_hit[1] <= next_hit;
      token_slot[1] <= slot_count + 3'd1;
      token_vector[1] <= (vector_count == 3'd4) ? 3'd0 : vector_count + 3'd1;
      token_cursor[1] <= '0;
      token_wait[1] <= next_wait;
      token_tenant[1] <= next_tenant & {4{next_hit}};
      token_lookups[1] <= '0;
      token_final[1] <= '0;
      token_saturated[1] <= 1'b0;
      token_exception[1] <= 1'b0;
    end else begin
      token_round[1] <= token_round[5] + 3'd1;
      token_walking[1] <= continue_walk;
      token_hit[1] <= token_hit[5];
      token_slot[1] <= token_slot[5];
      token_vector[1] <= token_vector[5];
      token_cursor[1] <= walked ? (cursor_sum[7] ? 7'd127 : cursor_sum[6:0]) : token_cursor[5];
      token_wait[1] <= token_wait[5];
      token_tenant[1] <= token_tenant[5];
      token_lookups[1] <= token_lookups[5] + {2'd0, walked};
      token_final[1] <= walked ? entry_next : token_final[5];
      token_saturated[1] <= token_saturated[5] | (walked & cursor_sum[7]);
      token_exception[1] <= token_exception[5] | (walked & entry_exception);
    end
    token_program[2] <= program_next & {6{program_read}};
    token_program[5:3] <= token_program[4:2];
    token_round[5:2] <= token_round[4:1];
    token_walking[5:2] <= token_walking[4:1];
    token_hit[5:2] <= token_hit[4:1];
    token_slot[5:2] <= token_slot[4:1];
    token_vector[5:2] <= token_vector[4:1];
    token_cursor[5:2] <= token_cursor[4:1];
    token_wait[5:2] <= token_wait[4:1];
    token_tenant[5:2] <= token_tenant[4:1];
    token_lookups[5:2] <= token_lookups[4:1];
    token_final[5:2] <= token_final[4:1];
    token_saturated[5:2] <= token_saturated[4:1];
    token_exception[5:2] <= token_exception[4:1];
  end

  // loop issue, at S + 5k
  assign lookup_issue = start ? next_hit : continue_walk & (token_round[5] != 3'd5);
  assign lookup_node = start ? next_root : entry_next;
  assign lookup_cursor = token_cursor[1];
  assign lookup_slot = token_slot[1];
  assign lookup_active[1] = token_valid[1] & token_walking[1] & (token_round[1] != 3'd6);
  assign lookup_active[4:2] = token_valid[4:2] & token_walking[4:2];

  // program read of word k and its step context, at S + 5k + 5
  assign program_issue = token_valid[5] & token_hit[5];
  assign program_addr = walked ? entry_program : token_program[5];
  assign step_valid = token_valid[5];
  assign step_hit = token_hit[5];
  assign step_first = token_round[5] == 3'd0;
  assign step_cursor = token_cursor[5];
  assign step_slot = token_slot[5];
  assign step_vector = token_vector[5];

  // status word in the seventh round, when walking means six lookups without a terminal entry
  logic framing;

  assign framing = ~beat_mask[4*token_slot[1] + 3];
  assign status_write = token_valid[1] & (token_round[1] == 3'd6);
  assign status_vector = token_vector[1];
  assign status_word = {11'd0, token_exception[1], token_saturated[1], token_walking[1], ~token_hit[1], framing,
                        1'b0, token_lookups[1], token_tenant[1], token_final[1]};
  assign release_delay = 3'd7 - token_wait[1];

endmodule
