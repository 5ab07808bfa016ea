// Anchor queue, repeat test, context allocation and bank queue writes.
module lmf_admit
  import lmf_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic [5:0] config_bank_shift,

  // ANCHORS FROM THE HASH LANES
  input  logic [1:0] anchor_valid,
  input  logic [1:0][1:0] anchor_scale,
  input  logic [1:0][POS_W-1:0] anchor_position,
  input  logic [1:0][CHECK_W-1:0] anchor_check,
  input  logic [1:0][INDEX_W-1:0] anchor_index,
  input  logic [1:0][LINE_W-1:0] anchor_line,
  input  logic [1:0][POS_W:0] anchor_limit,
  input  logic [JOB_W-1:0] anchor_job,
  input  logic anchor_job_last,
  input  logic [4:0] anchor_overflow,

  // BANK QUEUES
  output logic bankq_write_valid,
  output logic [BANK_W-1:0] bankq_write_bank,
  output logic [45:0] bankq_write_entry,
  input  logic [BANKS-1:0] bankq_full,

  // CONTEXTS
  input  logic ctx_read_valid,
  input  logic [CTX_W-1:0] ctx_read_id,
  output logic ctx_read_ready,
  output logic ctx_data_valid,
  output logic [63:0] ctx_data_word,
  output logic [1:0] ctx_data_scale,
  output logic [JOB_W-1:0] ctx_data_job,
  input  logic ctx_free_valid,
  input  logic [CTX_W-1:0] ctx_free_id,

  // JOBS
  output logic ctx_alloc_valid,
  output logic [JOB_W-1:0] ctx_alloc_job,
  output logic job_closed_valid,
  output logic [JOB_W-1:0] job_closed_tag,

  // EVENTS
  output logic [4:0] event_anchors0,
  output logic [4:0] event_anchors1,
  output logic [4:0] event_anchors2,
  output logic [4:0] event_anchor_overflow,
  output logic [4:0] event_repeat,
  output logic [4:0] event_ctx_full,
  output logic [4:0] event_bankq_full
);

  typedef struct packed {
    logic [1:0] scale;
    logic [POS_W-1:0] position;
    logic [CHECK_W-1:0] check;
    logic [INDEX_W-1:0] index;
    logic [LINE_W-1:0] line;
    logic [POS_W:0] limit;               // first position past the repeat window
    logic [JOB_W-1:0] job;
    logic [BANK_W-1:0] bank;
  } anchor_t;

  localparam int SEQ_W = 6;
  localparam int CLOSE_DEPTH = JOB_TAGS;

  // INCOMING PAIR
  // The bank is byte address bits shift + 4 to shift, taken as the anchors
  // arrive so that the bank queue state is looked up by a one-hot bank. The
  // padding keeps the select inside the vector for any register value.
  anchor_t [1:0] incoming;
  logic [1:0] incoming_count;
  logic [1:0][71:0] padded_address;

  always_comb begin
    for (int a = 0; a < 2; a++) begin
      padded_address[a] = {32'd0, anchor_line[a], 6'd0};
      incoming[a].scale = anchor_scale[a];
      incoming[a].position = anchor_position[a];
      incoming[a].check = anchor_check[a];
      incoming[a].index = anchor_index[a];
      incoming[a].line = anchor_line[a];
      incoming[a].limit = anchor_limit[a];
      incoming[a].job = anchor_job;
      incoming[a].bank = padded_address[a][{1'b0, config_bank_shift} +: BANK_W];
    end
  end

  // The hash lanes fill the first slot before the second.
  assign incoming_count = {1'b0, anchor_valid[0]} + {1'b0, anchor_valid[1]};

  // ANCHOR QUEUE
  // The head leaves every cycle, and an empty queue passes the first new
  // anchor straight on. Entries shift towards the head, so it is a register.
  // Each entry's source is chosen by registers decoded from the next count,
  // and entries past the count hold whatever they were last given.
  anchor_t [ANCHORQ_DEPTH-1:0] queue;
  logic [3:0] queue_count;
  logic [3:0] queue_count_next;
  logic queue_filled;                    // queue_count is not zero
  logic [ANCHORQ_DEPTH-1:0] take_next;   // entry i + 1 moves to entry i
  logic [ANCHORQ_DEPTH-1:0] take_first;  // entry i takes the first new anchor
  logic queue_drop;
  anchor_t pick;
  logic pick_valid;

  assign pick_valid = queue_filled || anchor_valid[0];
  assign pick = queue_filled ? queue[0] : incoming[0];
  assign queue_drop = queue_count == 4'(ANCHORQ_DEPTH) && incoming_count == 2'd2;

  always_comb begin
    if (queue_filled)
      queue_count_next = queue_count - 4'd1 + 4'(incoming_count) - 4'(queue_drop);
    else if (incoming_count != 2'd0)
      queue_count_next = 4'(incoming_count) - 4'd1;
    else
      queue_count_next = 4'd0;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_count <= '0;
      queue_filled <= 1'b0;
      take_next <= '0;
      take_first <= '0;
    end
    else begin
      queue_count <= queue_count_next;
      queue_filled <= queue_count_next != 4'd0;
      for (int i = 0; i < ANCHORQ_DEPTH; i++) begin
        take_next[i] <= 4'(i + 1) < queue_count_next;
        take_first[i] <= 4'(i + 1) == queue_count_next;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < ANCHORQ_DEPTH; i++) begin
      if (take_next[i] && i + 1 < ANCHORQ_DEPTH)
        queue[i] <= queue[(i + 1) % ANCHORQ_DEPTH];
      else if (take_first[i])
        queue[i] <= incoming[0];
      else
        queue[i] <= incoming[1];
    end
  end

  // ADMISSION STAGE REGISTERS
  logic admit_valid;
  anchor_t admit;
  logic admit_repeat;
  logic [BANKS-1:0] admit_bank_hot;
  logic admit_full;                      // bank queue of the anchor is full
  logic admit_write;                     // context memory written this cycle
  logic admitted;

  // LAST ADMITTED PER SCALE
  // An admitted anchor waits a cycle in the recent registers before it is
  // filed under its scale, which keeps the admission decision off the
  // enables of the per-scale registers.
  logic [SCALES-1:0] last_valid;
  logic [SCALES-1:0][CHECK_W+INDEX_W-1:0] last_key;
  logic [SCALES-1:0][POS_W:0] last_limit;
  logic recent_valid;
  logic [1:0] recent_scale;
  logic [CHECK_W+INDEX_W-1:0] recent_key;
  logic [POS_W:0] recent_limit;

  // REPEAT TEST
  // The anchor in the admission register becomes the last admitted one at
  // the same edge, so each option is tested against it, against the recent
  // one and against the filed one, and the newest of the same scale wins.
  // Both options, the queue head and the first new anchor, are tested
  // before the pick to keep the pick select off the compare paths.
  // Magnitude compare as a tree of (less, equal) pairs, not a ripple.
  function automatic logic position_less(input logic [POS_W:0] a, input logic [POS_W:0] b);
    logic [63:0] less;
    logic [63:0] equal;
    less = '0;
    equal = '1;
    for (int i = 0; i <= POS_W; i++) begin
      less[i] = !a[i] && b[i];
      equal[i] = a[i] == b[i];
    end
    for (int span = 1; span < 64; span = 2 * span) begin
      for (int i = 0; i + span < 64; i = i + 2 * span) begin
        less[i] = less[i + span] || (equal[i + span] && less[i]);
        equal[i] = equal[i + span] && equal[i];
      end
    end
    return less[0];
  endfunction

  anchor_t [1:0] option;                 // queue head, first new anchor
  logic [1:0] older_repeat;              // against the recent or filed anchor
  logic [1:0] if_admitted;               // as if the admission register is admitted
  logic pick_repeat;

  assign option[0] = queue[0];
  assign option[1] = incoming[0];

  // The filed anchor is chosen by the option's scale before one compare,
  // which keeps the fanout of the new anchor's fields small.
  always_comb begin
    for (int o = 0; o < 2; o++) begin
      logic [CHECK_W+INDEX_W-1:0] key;
      logic [POS_W:0] position;
      logic filed_valid;
      logic [CHECK_W+INDEX_W-1:0] filed_key;
      logic [POS_W:0] filed_limit;
      logic last_hit;
      logic recent_hit;
      logic admit_hit;
      key = {option[o].check, option[o].index};
      position = {1'b0, option[o].position};
      case (option[o].scale)
        2'd1: begin
          filed_valid = last_valid[1];
          filed_key = last_key[1];
          filed_limit = last_limit[1];
        end
        2'd2: begin
          filed_valid = last_valid[2];
          filed_key = last_key[2];
          filed_limit = last_limit[2];
        end
        default: begin
          filed_valid = last_valid[0];
          filed_key = last_key[0];
          filed_limit = last_limit[0];
        end
      endcase
      last_hit = filed_valid && key == filed_key && position_less(position, filed_limit);
      recent_hit = key == recent_key && position_less(position, recent_limit);
      admit_hit = key == {admit.check, admit.index} && position_less(position, admit.limit);
      if (recent_valid && option[o].scale == recent_scale)
        older_repeat[o] = recent_hit;
      else
        older_repeat[o] = last_hit;
      if (option[o].scale == admit.scale)
        if_admitted[o] = admit_hit;
      else
        if_admitted[o] = older_repeat[o];
    end
  end

  // The bank queue state arrives late, so the admission decision only picks
  // between the two precomputed answers.
  logic repeat_when_admitted;
  logic repeat_when_held;

  assign repeat_when_admitted = queue_filled ? if_admitted[0] : if_admitted[1];
  assign repeat_when_held = queue_filled ? older_repeat[0] : older_repeat[1];
  assign pick_repeat = admitted ? repeat_when_admitted : repeat_when_held;

  // ADMISSION REGISTER
  always_ff @(posedge clk) begin
    if (!rst_n)
      admit_valid <= 1'b0;
    else
      admit_valid <= pick_valid;
  end

  always_ff @(posedge clk) begin
    if (pick_valid) begin
      admit <= pick;
      admit_repeat <= pick_repeat;
      for (int b = 0; b < BANKS; b++)
        admit_bank_hot[b] <= pick.bank == BANK_W'(b);
    end
  end

  // FREE CONTEXTS
  // Free contexts wait in two ready registers, so allocation is only wiring.
  // A candidate register between them and the free map takes the lowest
  // free context, and moves on whenever fewer than two wait. No condition
  // here depends on the bank queue state.
  logic [CTX_N-1:0] free_map;
  logic [15:0] group_any;
  logic [15:0] group_below;              // a lower group has a free context
  logic [CTX_N-1:0] free_below;          // a lower context is free
  logic [3:0] first_group;
  logic [15:0][3:0] first_bit;           // lowest free context of each group
  logic [CTX_N-1:0] freed;
  logic candidate_valid;
  logic [3:0] candidate_group;
  logic [15:0][3:0] candidate_bit;
  logic [CTX_W-1:0] candidate_ctx;
  logic candidate_move;
  logic candidate_open;
  logic candidate_load;
  logic [1:0] ready_count;
  logic [1:0][CTX_W-1:0] ready_ctx;
  logic ready_valid;
  logic take;

  always_comb begin
    for (int g = 0; g < 16; g++)
      group_any[g] = |free_map[16 * g +: 16];
    for (int g = 0; g < 16; g++)
      group_below[g] = |(group_any & 16'((32'd1 << g) - 1));
    for (int c = 0; c < CTX_N; c++)
      free_below[c] = group_below[c / 16] || |(free_map[16 * (c / 16) +: 16] & 16'((32'd1 << (c % 16)) - 1));
    // The group and the index within each group are kept apart in the
    // candidate and joined on the way to the ready registers.
    first_group = '0;
    for (int g = 0; g < 16; g++) begin
      first_bit[g] = '0;
      for (int b = 0; b < 16; b++) begin
        if (free_map[16 * g + b] && !(|(free_map[16 * g +: 16] & 16'((32'd1 << b) - 1))))
          first_bit[g] = first_bit[g] | 4'(b);
      end
      if (group_any[g] && !group_below[g])
        first_group = first_group | 4'(g);
    end
    for (int c = 0; c < CTX_N; c++)
      freed[c] = ctx_free_valid && ctx_free_id == CTX_W'(c);
  end

  assign candidate_move = candidate_valid && ready_count != 2'd2;
  assign candidate_open = !candidate_valid || candidate_move;
  assign candidate_load = candidate_open && |group_any;
  assign ready_valid = ready_count != 2'd0;
  assign admit_write = admit_valid && !admit_repeat && ready_valid;
  assign admit_full = |(admit_bank_hot & bankq_full);
  assign admitted = admit_write && !admit_full;
  assign take = admitted;

  // The first free context leaves the map whenever the candidate is open.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      free_map <= '1;
      candidate_valid <= 1'b0;
      ready_count <= '0;
    end
    else begin
      free_map <= (free_map & (free_below | {CTX_N{!candidate_open}})) | freed;
      if (candidate_load)
        candidate_valid <= 1'b1;
      else if (candidate_move)
        candidate_valid <= 1'b0;
      ready_count <= ready_count + 2'(candidate_move) - 2'(take);
    end
  end

  assign candidate_ctx = {candidate_group, candidate_bit[candidate_group]};

  // The candidate goes behind the contexts that stay.
  always_ff @(posedge clk) begin
    if (candidate_open) begin
      candidate_group <= first_group;
      candidate_bit <= first_bit;
    end
    if (take)
      ready_ctx[0] <= (ready_count == 2'd2) ? ready_ctx[1] : candidate_ctx;
    else if (ready_count == 2'd0)
      ready_ctx[0] <= candidate_ctx;
    if (ready_count == 2'd1 && !take)
      ready_ctx[1] <= candidate_ctx;
  end

  // BANK QUEUE WRITE
  assign bankq_write_valid = admitted;
  assign bankq_write_bank = admit.bank;
  assign bankq_write_entry = {admit.line, ready_ctx[0], admit.scale, 2'b00};

  // CONTEXT MEMORY
  // Admission writes the ready context even when its bank queue is full,
  // which is harmless because that context stays free. This keeps the bank
  // queue state off the memory pins and the 256 context flags.
  logic [1:0] ctx_scale [CTX_N];
  logic [JOB_W-1:0] ctx_job [CTX_N];
  logic read_take;

  assign ctx_read_ready = !admit_write;
  assign read_take = ctx_read_valid && !admit_write;

  lmf_mem_sp256x64 u_context (
    .clk(clk),
    .scan_en(scan_en),
    .enable(admit_write || ctx_read_valid),
    .write_enable(admit_write),
    .addr(admit_write ? ready_ctx[0] : ctx_read_id),
    .write_data({admit.position[15:0], admit.check, admit.index}),
    .read_data(ctx_data_word)
  );

  always_ff @(posedge clk) begin
    if (admit_write) begin
      ctx_scale[ready_ctx[0]] <= admit.scale;
      ctx_job[ready_ctx[0]] <= admit.job;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      ctx_data_valid <= 1'b0;
    else
      ctx_data_valid <= read_take;
  end

  always_ff @(posedge clk) begin
    if (read_take) begin
      ctx_data_scale <= ctx_scale[ctx_read_id];
      ctx_data_job <= ctx_job[ctx_read_id];
    end
  end

  // LAST ADMITTED UPDATE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      recent_valid <= 1'b0;
      last_valid <= '0;
    end
    else begin
      recent_valid <= admitted;
      if (recent_valid)
        last_valid[recent_scale] <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    recent_scale <= admit.scale;
    recent_key <= {admit.check, admit.index};
    recent_limit <= admit.limit;
    if (recent_valid) begin
      last_key[recent_scale] <= recent_key;
      last_limit[recent_scale] <= recent_limit;
    end
  end

  // JOB CLOSE
  // Each job end is queued with the count of anchors queued up to it, a
  // cycle late so that the count already holds it. It is reported once
  // admission has decided that many anchors, one cycle after the compare,
  // and the next end is compared only after that. The compare is modular,
  // because ends that share a count leave one every two cycles. The queue
  // shifts towards its head, so the compare starts at a register.
  logic [SEQ_W-1:0] queued_seq;
  logic [SEQ_W-1:0] decided_seq;
  logic [CLOSE_DEPTH-1:0][SEQ_W-1:0] close_seq;
  logic [4:0] close_count;
  logic [4:0] close_slot;                // where a new end goes
  logic [SEQ_W-1:0] close_distance;
  logic close_push;
  logic close_due;

  assign close_distance = decided_seq - close_seq[0];
  assign close_due = close_count != 5'd0 && !close_distance[SEQ_W-1] && !job_closed_valid;
  assign close_slot = close_count - 5'(job_closed_valid);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      close_push <= 1'b0;
      queued_seq <= '0;
      decided_seq <= '0;
      close_count <= '0;
      job_closed_valid <= 1'b0;
      job_closed_tag <= '0;
    end
    else begin
      close_push <= anchor_job_last;
      queued_seq <= queued_seq + SEQ_W'(incoming_count) - SEQ_W'(queue_drop);
      decided_seq <= decided_seq + SEQ_W'(admit_valid);
      close_count <= close_count + 5'(close_push) - 5'(job_closed_valid);
      job_closed_valid <= close_due;
      if (job_closed_valid)
        job_closed_tag <= job_closed_tag + 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < CLOSE_DEPTH; i++) begin
      if (close_push && close_slot == 5'(i))
        close_seq[i] <= queued_seq;
      else if (job_closed_valid && i + 1 < CLOSE_DEPTH)
        close_seq[i] <= close_seq[(i + 1) % CLOSE_DEPTH];
    end
  end

  // JOB AND EVENT OUTPUTS
  logic [SCALES-1:0] admitted_scale;
  logic repeat_event;
  logic ctx_full_event;
  logic bankq_full_event;
  logic [4:0] overflow_event;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ctx_alloc_valid <= 1'b0;
      admitted_scale <= '0;
      repeat_event <= 1'b0;
      ctx_full_event <= 1'b0;
      bankq_full_event <= 1'b0;
      overflow_event <= '0;
    end
    else begin
      ctx_alloc_valid <= admitted;
      for (int s = 0; s < SCALES; s++)
        admitted_scale[s] <= admitted && admit.scale == 2'(s);
      repeat_event <= admit_valid && admit_repeat;
      ctx_full_event <= admit_valid && !admit_repeat && !ready_valid;
      bankq_full_event <= admit_write && admit_full;
      overflow_event <= anchor_overflow + 5'(queue_drop);
    end
  end

  always_ff @(posedge clk) begin
    if (admitted)
      ctx_alloc_job <= admit.job;
  end

  assign event_anchors0 = {4'd0, admitted_scale[0]};
  assign event_anchors1 = {4'd0, admitted_scale[1]};
  assign event_anchors2 = {4'd0, admitted_scale[2]};
  assign event_repeat = {4'd0, repeat_event};
  assign event_ctx_full = {4'd0, ctx_full_event};
  assign event_bankq_full = {4'd0, bankq_full_event};
  assign event_anchor_overflow = overflow_event;

endmodule
