// Dequeue port, response merge, return buffer and read port.
// Every accepted dequeue gets a tag from the queue manager three cycles later, and
// its response (or none, for an empty queue) reaches the east end a fixed time
// after that, so responses are written to the return buffer in acceptance order.
// dq_ready is given only while a return buffer place is free for every dequeue
// accepted and not yet handed over on rd_, so rd_ready back-pressure loses nothing.
module pb_read_return
  import pb_pkg::*;
(
  input  logic                                clk,
  input  logic                                rst_n,
  input  logic                                rst_n_next,
  input  logic                                scan_en,

  // dequeue port
  input  logic                                dq_valid,
  output logic                                dq_ready,
  input  logic [QUEUE_BITS-1:0]               dq_queue,

  // accepted dequeue to the queue manager
  output logic                                dq_accept_valid,
  output logic [QUEUE_BITS-1:0]               dq_accept_queue,

  input  logic                                core_ready,
  input  logic                                degraded,

  // tag from the queue manager's access register
  input  logic                                tag_valid,
  input  logic                                tag_empty,
  input  logic [PART_BITS-1:0]                tag_part,
  input  logic [QUEUE_BITS-1:0]               tag_queue,
  input  logic                                tag_start,
  input  logic                                tag_end,
  input  logic [BYTES_BITS-1:0]               tag_bytes,

  // partition responses, 0 when not valid
  input  logic [PARTS-1:0]                    rsp_valid,
  input  logic [PARTS-1:0][CELL_BITS-1:0]     rsp_data,
  input  logic [PARTS-1:0]                    rsp_error,
  input  logic [PARTS-1:0]                    rsp_unchecked,

  // read port
  output logic                                rd_valid,
  input  logic                                rd_ready,
  output logic [CELL_BITS-1:0]                rd_data,
  output logic [QUEUE_BITS-1:0]               rd_queue,
  output logic                                rd_start,
  output logic                                rd_end,
  output logic [BYTES_BITS-1:0]               rd_bytes,
  output logic                                rd_empty,
  output logic                                rd_error,
  output logic                                rd_unchecked,

  output logic [PARTS-1:0]                    error_event
);

  // One register stage in the response merge at eight lanes, where the read latency has a spare
  // cycle. Below eight lanes the partition takes that cycle.
  localparam int MERGE_STAGES = (PART_LATENCY == 4) ? 1 : 0;

  // Dequeues in flight from acceptance to the rd_ handshake at full rate, plus one
  // for the registered dq_ready: 13 at any lane count.
  localparam int ENTRIES = PART_LATENCY + MERGE_STAGES + 8;

  // The rd_ output register is the last place, so the array holds one fewer.
  localparam int DEPTH = ENTRIES - 1;

  // pointers and counts, up to 15 places
  localparam int WIDTH = 4;

  // tag stages, from the access register to the return buffer write
  localparam int TAG_STAGES = PART_LATENCY + MERGE_STAGES + 1;

  // stage at which the tagged partition answers
  localparam int ANSWER_STAGE = PART_LATENCY;

  localparam int FIELD_BITS = QUEUE_BITS + BYTES_BITS + 5;
  localparam int ENTRY_BITS = CELL_BITS + FIELD_BITS;

  logic                        ready_q;
  logic                        accept;
  logic                        handover;
  logic [WIDTH-1:0]            credits_used;
  logic [WIDTH-1:0]            credits_next;

  logic [TAG_STAGES-1:0]       stage_valid;
  logic [TAG_STAGES-1:0]       stage_empty;
  logic [PART_BITS-1:0]        stage_part [TAG_STAGES];
  logic [QUEUE_BITS-1:0]       stage_queue [TAG_STAGES];
  logic [TAG_STAGES-1:0]       stage_start;
  logic [TAG_STAGES-1:0]       stage_end;
  logic [BYTES_BITS-1:0]       stage_bytes [TAG_STAGES];

  logic                        answer;
  logic                        answer_empty;
  logic [PART_BITS-1:0]        answer_part;
  logic                        write;
  logic                        write_empty;
  logic [CELL_BITS-1:0]        merged_data;
  logic                        merged_error;
  logic                        merged_unchecked;
  logic [FIELD_BITS-1:0]       merged_fields;
  logic [PARTS-1:0]            expected_valid;

  logic [WIDTH-1:0]            write_ptr;
  logic [WIDTH-1:0]            read_ptr;
  logic [WIDTH-1:0]            stored;
  logic [ENTRY_BITS-1:0]       entry [DEPTH];
  logic [ENTRY_BITS-1:0]       head;

  logic                        rd_valid_q;
  logic                        load;

  // dequeue input register
  assign dq_ready = ready_q;
  assign accept = dq_valid & dq_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dq_accept_valid <= 1'b0;
      dq_accept_queue <= '0;
    end else begin
      dq_accept_valid <= accept;
      if (accept) begin
        dq_accept_queue <= dq_queue;
      end
    end
  end

  // credits
  assign handover = rd_valid & rd_ready;
  assign credits_next = credits_used + WIDTH'(accept) - WIDTH'(handover);

  // dq_ready for the next edge assumes no handover at that edge, because rd_ready
  // is not known yet. While degraded, a dequeue taken now keeps dq_ready low for
  // one cycle.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credits_used <= '0;
      ready_q <= 1'b0;
    end else begin
      credits_used <= credits_next;
      ready_q <= core_ready & (credits_next < WIDTH'(ENTRIES)) & !(degraded & accept) & rst_n_next;
    end
  end

  // tag delay to meet the partition response
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid <= '0;
      stage_empty <= '0;
      stage_start <= '0;
      stage_end <= '0;
      for (int s = 0; s < TAG_STAGES; s++) begin
        stage_part[s] <= '0;
        stage_queue[s] <= '0;
        stage_bytes[s] <= '0;
      end
    end else begin
      stage_valid <= {stage_valid[TAG_STAGES-2:0], tag_valid};
      stage_empty <= {stage_empty[TAG_STAGES-2:0], tag_empty};
      stage_start <= {stage_start[TAG_STAGES-2:0], tag_start};
      stage_end <= {stage_end[TAG_STAGES-2:0], tag_end};
      stage_part[0] <= tag_part;
      stage_queue[0] <= tag_queue;
      stage_bytes[0] <= tag_bytes;
      for (int s = 1; s < TAG_STAGES; s++) begin
        stage_part[s] <= stage_part[s-1];
        stage_queue[s] <= stage_queue[s-1];
        stage_bytes[s] <= stage_bytes[s-1];
      end
    end
  end

  assign answer = stage_valid[ANSWER_STAGE];
  assign answer_empty = stage_empty[ANSWER_STAGE];
  assign answer_part = stage_part[ANSWER_STAGE];

  assign write = stage_valid[TAG_STAGES-1];
  assign write_empty = stage_empty[TAG_STAGES-1];

  // response merge
  // Idle partitions answer zero, so the buses are ORed, each link beside a partition's pins.
  if (MERGE_STAGES == 0) begin : g_merge_chain
    // one link at each of u_part1 to u_part3, one bus across each channel
    logic [PARTS-1:0][CELL_BITS-1:0] chain;

    assign chain[0] = rsp_data[0];

    for (genvar p = 1; p < PARTS; p++) begin : g_link
      pb_response_merge u_merge (
        .upstream   (chain[p-1]),
        .local_data (rsp_data[p]),
        .merged     (chain[p])
      );
    end

    assign merged_data = chain[PARTS-1];
    assign merged_error = |rsp_error;
    assign merged_unchecked = |rsp_unchecked;
  end else begin : g_merge_stage
    // Partitions 0 to 2 merge as a chain beside u_part1 and u_part2 and are registered beside u_part2, and
    // u_part3's bus is registered beside its own pins. The two registers are ORed on the way to the return
    // buffer, so one bus still crosses each channel.
    logic [PARTS-2:0][CELL_BITS-1:0] chain;
    logic [1:0][CELL_BITS-1:0]       group_data;
    logic [1:0]                      group_error;
    logic [1:0]                      group_unchecked;

    assign chain[0] = rsp_data[0];

    for (genvar p = 1; p < PARTS - 1; p++) begin : g_link
      pb_response_merge u_merge (
        .upstream   (chain[p-1]),
        .local_data (rsp_data[p]),
        .merged     (chain[p])
      );
    end

    for (genvar g = 0; g < 2; g++) begin : g_group
      localparam int FIRST = (g == 0) ? 0 : PARTS - 1;
      localparam int COUNT = (g == 0) ? PARTS - 1 : 1;
      localparam logic [PARTS-1:0] MEMBERS = PARTS'(((1 << COUNT) - 1) << FIRST);

      logic                 group_answer;
      logic                 group_gclk;
      logic [CELL_BITS-1:0] group_q;
      logic                 group_valid_q;
      logic                 group_error_q;
      logic                 group_unchecked_q;

      // The register loads in each cycle with a response and in the cycle after, as the partition's
      // response register does, so it holds zero when idle. The enable comes from the tags, not from the
      // partitions' rsp_valid: a gate is clocked about 130 ps ahead of its registers and needs its own
      // setup, which u_part0's valid, two pitches away, would not meet.
      assign group_answer = answer && !answer_empty && MEMBERS[answer_part];

      pb_clock_gate u_gate (
        .clk         (clk),
        .enable      (group_answer | group_valid_q),
        .test_enable (scan_en),
        .gclk        (group_gclk)
      );

      always_ff @(posedge group_gclk) begin
        group_q <= (g == 0) ? chain[PARTS-2] : rsp_data[PARTS-1];
      end

      // A reset sets group_valid_q, so that the register loads the partitions' zero after the reset. The
      // partitions leave reset one edge after the top and may answer in its last cycle.
      always_ff @(posedge clk) begin
        if (!rst_n) begin
          group_valid_q <= 1'b1;
          group_error_q <= 1'b0;
          group_unchecked_q <= 1'b0;
        end else begin
          group_valid_q <= group_answer;
          group_error_q <= |rsp_error[FIRST +: COUNT];
          group_unchecked_q <= |rsp_unchecked[FIRST +: COUNT];
        end
      end

      assign group_data[g] = group_q;
      assign group_error[g] = group_error_q;
      assign group_unchecked[g] = group_unchecked_q;
    end

    pb_response_merge u_merge (
      .upstream   (group_data[0]),
      .local_data (group_data[1]),
      .merged     (merged_data)
    );

    assign merged_error = |group_error;
    assign merged_unchecked = |group_unchecked;
  end

  // An empty response carries its queue and nothing else.
  assign merged_fields = {
    stage_queue[TAG_STAGES-1],
    stage_start[TAG_STAGES-1] & !write_empty,
    stage_end[TAG_STAGES-1] & !write_empty,
    stage_bytes[TAG_STAGES-1] & {BYTES_BITS{!write_empty}},
    write_empty,
    merged_error,
    merged_unchecked
  };

  // Exactly the tagged partition answers, in the cycle the tag reaches ANSWER_STAGE. A
  // partition leaves reset one edge after the top, so this holds only outside reset.
  assign expected_valid = (answer & !answer_empty) ? (PARTS'(1) << answer_part) : '0;

`ifndef SYNTHESIS
  // The checks start at the first reset, not in the power-up state.
  bit reset_seen;

  initial begin
    reset_seen = 1'b0;
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end else if (reset_seen) begin
      assert (rsp_valid == expected_valid);
      assert (!(write && (stored == WIDTH'(DEPTH))));
    end
  end
`endif

  // error events for the counters
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      error_event <= '0;
    end else begin
      error_event <= rsp_error & {PARTS{answer}};
    end
  end

  // return buffer
  assign load = (stored != '0) & (!rd_valid | rd_ready);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_ptr <= '0;
      read_ptr <= '0;
      stored <= '0;
    end else begin
      if (write) begin
        write_ptr <= (write_ptr == WIDTH'(DEPTH - 1)) ? '0 : write_ptr + 1'b1;
      end
      if (load) begin
        read_ptr <= (read_ptr == WIDTH'(DEPTH - 1)) ? '0 : read_ptr + 1'b1;
      end
      stored <= stored + WIDTH'(write) - WIDTH'(load);
    end
  end

  for (genvar e = 0; e < DEPTH; e++) begin : g_entry
    logic                  entry_gclk;
    logic [ENTRY_BITS-1:0] entry_q;

    pb_clock_gate u_gate (
      .clk         (clk),
      .enable      (write && (write_ptr == WIDTH'(e))),
      .test_enable (scan_en),
      .gclk        (entry_gclk)
    );

    always_ff @(posedge entry_gclk) begin
      entry_q <= {merged_fields, merged_data};
    end

    assign entry[e] = entry_q;
  end

  assign head = entry[read_ptr];

  // read port register
  // No clock gate here: its enable comes from rd_ready, and a gate is clocked ahead of its registers,
  // which cost the port 66 ps of setup after the tree.
  always_ff @(posedge clk) begin
    if (load) begin
      rd_data <= head[CELL_BITS-1:0];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rd_valid_q <= 1'b0;
      rd_queue <= '0;
      rd_start <= 1'b0;
      rd_end <= 1'b0;
      rd_bytes <= '0;
      rd_empty <= 1'b0;
      rd_error <= 1'b0;
      rd_unchecked <= 1'b0;
    end else begin
      if (!rst_n_next) begin
        rd_valid_q <= 1'b0;
      end else if (load) begin
        rd_valid_q <= 1'b1;
        {rd_queue, rd_start, rd_end, rd_bytes, rd_empty, rd_error, rd_unchecked} <= head[CELL_BITS +: FIELD_BITS];
      end else if (rd_ready) begin
        rd_valid_q <= 1'b0;
      end
    end
  end

  assign rd_valid = rd_valid_q;

endmodule
