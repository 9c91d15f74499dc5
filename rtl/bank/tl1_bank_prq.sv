// Pending-request queue of the bank with its miss tracking.
// Every request is written into the lowest free entry as it arrives and waits
// there in arrival order until it gets a slot. A lookup that misses keeps its
// entry and either becomes the primary of its line or waits on the primary's
// ID. After a fill's slot the waiting entries are drained lowest index first,
// and the primary entry, which names the ID and owns the fill buffer, is freed
// last.
module tl1_bank_prq
  import tl1_pkg::*;
(
  input  logic                       clk,
  input  logic                       reset,
  input  logic                       scan_en,

  // Arrivals
  input  logic                       breq_valid,
  input  logic [1:0]                 breq_cmd,
  input  logic [ROB_INDEX_WIDTH-1:0] breq_rob,
  input  logic [LANES-1:0]           breq_lanes,
  input  logic [TAG_WIDTH-1:0]       breq_tag,
  input  logic [SET_WIDTH-1:0]       breq_set,
  input  logic [4*LANES-1:0]         breq_words,
  input  logic [1:0]                 breq_arg,
  input  logic                       arrival_slot,
  output logic [PRQ_INDEX_WIDTH-1:0] alloc_index,

  // Oldest waiting request
  input  logic                       head_take,
  output logic                       wait_empty,
  output logic                       head_lookup,
  output logic [PRQ_INDEX_WIDTH-1:0] head_index,
  output logic [1:0]                 head_cmd,
  output logic [ROB_INDEX_WIDTH-1:0] head_rob,
  output logic [LANES-1:0]           head_lanes,
  output logic [TAG_WIDTH-1:0]       head_tag,
  output logic [SET_WIDTH-1:0]       head_set,
  output logic [4*LANES-1:0]         head_words,
  output logic [1:0]                 head_arg,

  // Drain
  input  logic                       drain_take,
  output logic                       drain_any,
  output logic [PRQ_INDEX_WIDTH-1:0] drain_index,
  output logic [ROB_INDEX_WIDTH-1:0] drain_rob,
  output logic [LANES-1:0]           drain_lanes,
  output logic [4*LANES-1:0]         drain_words,
  output logic                       free_event,

  // Slot register
  input  logic                       slot_lookup,
  input  logic                       slot_drain,
  input  logic [TAG_WIDTH-1:0]       slot_tag,
  input  logic [SET_WIDTH-1:0]       slot_set,

  // Tag read register and the miss check at edge 5
  input  logic                       read_lookup,
  input  logic                       read_command,
  input  logic                       read_drain,
  input  logic [PRQ_INDEX_WIDTH-1:0] read_index,
  input  logic [TAG_WIDTH-1:0]       read_tag,
  input  logic [SET_WIDTH-1:0]       read_set,
  input  logic                       lookup_hit,
  input  logic                       check_drain,
  input  logic                       data_drain,
  output logic                       new_primary,
  output logic [PRQ_INDEX_WIDTH-1:0] new_primary_index,

  // Fill buffer
  input  logic [5:0]                 fill_held_id,
  input  logic [5:0]                 fill_port_id,
  input  logic                       fill_accept,
  input  logic                       fill_pending,
  input  logic                       fill_draining,
  input  logic [TAG_WIDTH-1:0]       fill_tag,
  input  logic [SET_WIDTH-1:0]       fill_set,
  output logic                       fill_ok,
  output logic [TAG_WIDTH-1:0]       fill_entry_tag,
  output logic [SET_WIDTH-1:0]       fill_entry_set,
  output logic                       primary_free,

  // Miss queue
  input  logic [PRQ_INDEX_WIDTH-1:0] miss_head_index,
  output logic [TAG_WIDTH-1:0]       miss_head_tag,
  output logic [SET_WIDTH-1:0]       miss_head_set,
  input  logic                       miss_sent,
  input  logic [PRQ_INDEX_WIDTH-1:0] miss_sent_index
);

  localparam int COUNT_WIDTH = PRQ_INDEX_WIDTH + 1;

  // Entry state
  logic [PRQ_DEPTH-1:0]       entry_busy;
  logic [PRQ_DEPTH-1:0]       entry_wait;
  logic [PRQ_DEPTH-1:0]       entry_primary;
  logic [PRQ_DEPTH-1:0]       entry_sent;
  logic [PRQ_DEPTH-1:0]       entry_filled;
  logic [PRQ_INDEX_WIDTH-1:0] entry_wait_id [PRQ_DEPTH];

  logic [PRQ_DEPTH-1:0]       busy_next;
  logic [PRQ_DEPTH-1:0]       wait_next;
  logic [PRQ_DEPTH-1:0]       primary_next;
  logic [PRQ_DEPTH-1:0]       sent_next;
  logic [PRQ_DEPTH-1:0]       filled_next;
  logic [PRQ_DEPTH-1:0]       entry_drain;
  logic [PRQ_DEPTH-1:0]       drain_next;
  logic [PRQ_DEPTH-1:0]       wait_on_fill;
  logic                       miss_on_fill;
  logic                       draining_next;

  // Entry payload
  logic [1:0]                 entry_cmd [PRQ_DEPTH];
  logic [ROB_INDEX_WIDTH-1:0] entry_rob [PRQ_DEPTH];
  logic [LANES-1:0]           entry_lanes [PRQ_DEPTH];
  logic [TAG_WIDTH-1:0]       entry_tag [PRQ_DEPTH];
  logic [SET_WIDTH-1:0]       entry_set [PRQ_DEPTH];
  logic [4*LANES-1:0]         entry_words [PRQ_DEPTH];
  logic [1:0]                 entry_arg [PRQ_DEPTH];

  // Arrival order
  logic [PRQ_INDEX_WIDTH-1:0] order_index [PRQ_DEPTH];
  logic                       order_lookup [PRQ_DEPTH];
  logic [PRQ_INDEX_WIDTH-1:0] order_write;
  logic [PRQ_INDEX_WIDTH-1:0] order_read;
  logic [PRQ_INDEX_WIDTH-1:0] order_second;
  logic [COUNT_WIDTH-1:0]     order_count;
  logic                       order_push;
  logic                       push_lookup;
  logic                       head_from_push;
  logic [PRQ_DEPTH-1:0]       second_onehot;

  // One-hot selects
  logic [PRQ_DEPTH-1:0]       alloc_onehot;
  logic [PRQ_DEPTH-1:0]       arrival_onehot;
  logic [PRQ_DEPTH-1:0]       head_onehot;
  logic [PRQ_DEPTH-1:0]       drain_onehot;
  logic [PRQ_DEPTH-1:0]       fill_onehot;
  logic [PRQ_DEPTH-1:0]       read_onehot;
  logic [PRQ_DEPTH-1:0]       held_onehot;
  logic [PRQ_DEPTH-1:0]       port_onehot;
  logic [PRQ_DEPTH-1:0]       miss_head_onehot;
  logic [PRQ_DEPTH-1:0]       miss_sent_onehot;

  // Miss check
  logic [PRQ_DEPTH-1:0]       cam_match;
  logic                       cam_any;
  logic [PRQ_INDEX_WIDTH-1:0] cam_id;
  logic                       read_cam_any;
  logic [PRQ_INDEX_WIDTH-1:0] read_cam_id;
  logic                       read_same_previous;
  logic                       forward;
  logic                       match_any;
  logic [PRQ_INDEX_WIDTH-1:0] match_id;
  logic                       lookup_miss;
  logic                       read_frees;

  // Primary release
  logic [PRQ_INDEX_WIDTH-1:0] fill_index;
  logic                       drain_is_primary;
  logic                       drain_in_pipeline;
  logic                       same_line_slot;
  logic                       same_line_read;

  function automatic logic [PRQ_INDEX_WIDTH-1:0] next_pointer(input logic [PRQ_INDEX_WIDTH-1:0] pointer);
    if (pointer == PRQ_INDEX_WIDTH'(PRQ_DEPTH - 1)) begin
      return '0;
    end
    return pointer + 1'b1;
  endfunction

  // Lowest free entry
  always_comb begin
    alloc_index = '0;
    for (int i = PRQ_DEPTH - 1; i >= 0; i--) begin
      if (!entry_busy[i]) begin
        alloc_index = PRQ_INDEX_WIDTH'(i);
      end
    end
  end

  assign fill_index = fill_held_id[PRQ_INDEX_WIDTH-1:0];

  for (genvar i = 0; i < PRQ_DEPTH; i++) begin : g_select
    assign alloc_onehot[i] = alloc_index == PRQ_INDEX_WIDTH'(i);
    assign arrival_onehot[i] = breq_valid & alloc_onehot[i];
    assign second_onehot[i] = order_index[order_second] == PRQ_INDEX_WIDTH'(i);
    assign fill_onehot[i] = fill_index == PRQ_INDEX_WIDTH'(i);
    assign read_onehot[i] = read_index == PRQ_INDEX_WIDTH'(i);
    assign held_onehot[i] = fill_held_id == 6'(i);
    assign port_onehot[i] = fill_port_id == 6'(i);
    assign miss_head_onehot[i] = miss_head_index == PRQ_INDEX_WIDTH'(i);
    assign miss_sent_onehot[i] = miss_sent & (miss_sent_index == PRQ_INDEX_WIDTH'(i));
  end

  // Payload entries
  for (genvar i = 0; i < PRQ_DEPTH; i++) begin : g_entry
    logic                       entry_clk;
    logic [1:0]                 cmd;
    logic [ROB_INDEX_WIDTH-1:0] rob;
    logic [LANES-1:0]           lanes;
    logic [TAG_WIDTH-1:0]       tag;
    logic [SET_WIDTH-1:0]       set;
    logic [4*LANES-1:0]         words;
    logic [1:0]                 arg;

    tl1_clock_gate u_gate (
      .clk       (clk),
      .enable    (arrival_onehot[i]),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      cmd <= breq_cmd;
      rob <= breq_rob;
      lanes <= breq_lanes;
      tag <= breq_tag;
      set <= breq_set;
      words <= breq_words;
      arg <= breq_arg;
    end

    assign entry_cmd[i] = cmd;
    assign entry_rob[i] = rob;
    assign entry_lanes[i] = lanes;
    assign entry_tag[i] = tag;
    assign entry_set[i] = set;
    assign entry_words[i] = words;
    assign entry_arg[i] = arg;
  end

  // Arrival order of waiting requests. The head entry is also kept in
  // registers, so that the slot choice does not wait for a read of the order
  // memory.
  assign order_push = breq_valid & ~arrival_slot;
  assign push_lookup = breq_cmd == BANK_LOOKUP;
  assign order_second = next_pointer(order_read);
  assign head_from_push = wait_empty | (head_take & (order_count == COUNT_WIDTH'(1)));

  always_ff @(posedge clk) begin
    if (order_push) begin
      order_index[order_write] <= alloc_index;
      order_lookup[order_write] <= push_lookup;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      order_write <= '0;
      order_read <= '0;
      order_count <= '0;
      wait_empty <= 1'b1;
    end else begin
      if (order_push) begin
        order_write <= next_pointer(order_write);
      end
      if (head_take) begin
        order_read <= order_second;
      end
      if (order_push && !head_take) begin
        order_count <= order_count + 1'b1;
        wait_empty <= 1'b0;
      end else if (!order_push && head_take) begin
        order_count <= order_count - 1'b1;
        wait_empty <= order_count == COUNT_WIDTH'(1);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      head_lookup <= 1'b0;
      head_onehot <= '0;
      head_index <= '0;
    end else if (head_from_push) begin
      head_lookup <= push_lookup;
      head_onehot <= alloc_onehot;
      head_index <= alloc_index;
    end else if (head_take) begin
      head_lookup <= order_lookup[order_second];
      head_onehot <= second_onehot;
      head_index <= order_index[order_second];
    end
  end

  // Head payload
  always_comb begin
    head_cmd = '0;
    head_rob = '0;
    head_lanes = '0;
    head_tag = '0;
    head_set = '0;
    head_words = '0;
    head_arg = '0;
    for (int i = 0; i < PRQ_DEPTH; i++) begin
      head_cmd = head_cmd | ({2{head_onehot[i]}} & entry_cmd[i]);
      head_rob = head_rob | ({ROB_INDEX_WIDTH{head_onehot[i]}} & entry_rob[i]);
      head_lanes = head_lanes | ({LANES{head_onehot[i]}} & entry_lanes[i]);
      head_tag = head_tag | ({TAG_WIDTH{head_onehot[i]}} & entry_tag[i]);
      head_set = head_set | ({SET_WIDTH{head_onehot[i]}} & entry_set[i]);
      head_words = head_words | ({4*LANES{head_onehot[i]}} & entry_words[i]);
      head_arg = head_arg | ({2{head_onehot[i]}} & entry_arg[i]);
    end
  end

  // Drain choice, lowest index first. The entries waiting on the fill being
  // drained are flagged in registers, which keeps the ID compare out of the
  // slot choice.
  for (genvar i = 0; i < PRQ_DEPTH; i++) begin : g_wait_on_fill
    assign wait_on_fill[i] = entry_wait_id[i] == fill_index;
  end

  assign drain_any = |entry_drain;

  always_comb begin
    logic seen;
    seen = 1'b0;
    drain_index = '0;
    for (int i = 0; i < PRQ_DEPTH; i++) begin
      drain_onehot[i] = entry_drain[i] & ~seen;
      seen = seen | entry_drain[i];
      if (drain_onehot[i]) begin
        drain_index = PRQ_INDEX_WIDTH'(i);
      end
    end
  end

  // Drain payload
  always_comb begin
    drain_rob = '0;
    drain_lanes = '0;
    drain_words = '0;
    for (int i = 0; i < PRQ_DEPTH; i++) begin
      drain_rob = drain_rob | ({ROB_INDEX_WIDTH{drain_onehot[i]}} & entry_rob[i]);
      drain_lanes = drain_lanes | ({LANES{drain_onehot[i]}} & entry_lanes[i]);
      drain_words = drain_words | ({4*LANES{drain_onehot[i]}} & entry_words[i]);
    end
  end

  // Line compare against outstanding primaries
  for (genvar i = 0; i < PRQ_DEPTH; i++) begin : g_cam
    assign cam_match[i] = entry_primary[i] & (entry_tag[i] == slot_tag) & (entry_set[i] == slot_set);
  end

  assign cam_any = |cam_match;

  always_comb begin
    cam_id = '0;
    for (int i = 0; i < PRQ_DEPTH; i++) begin
      if (cam_match[i]) begin
        cam_id = cam_id | PRQ_INDEX_WIDTH'(i);
      end
    end
  end

  always_ff @(posedge clk) begin
    read_cam_any <= cam_any;
    read_cam_id <= cam_id;
    read_same_previous <= (slot_tag == read_tag) && (slot_set == read_set);
  end

  // Miss check. A lookup right behind one that becomes a primary of the same
  // line on this edge did not see it in its compare, so it is forwarded.
  assign forward = read_same_previous & new_primary;
  assign match_any = read_cam_any | forward;
  assign match_id = forward ? new_primary_index : read_cam_id;
  assign lookup_miss = read_lookup & ~lookup_hit;
  assign read_frees = read_command | lookup_hit;

  always_ff @(posedge clk) begin
    if (reset) begin
      new_primary <= 1'b0;
    end else begin
      new_primary <= lookup_miss & ~match_any;
    end
  end

  always_ff @(posedge clk) begin
    new_primary_index <= read_index;
  end

  // Primary release. A lookup of the same line between its tag read and its
  // miss check may still become a waiter, so it holds the primary, and with
  // it the ID and the fill buffer.
  assign drain_is_primary = |(drain_onehot & fill_onehot);
  assign drain_in_pipeline = slot_drain | read_drain | check_drain | data_drain;
  assign same_line_slot = slot_lookup & (slot_tag == fill_tag) & (slot_set == fill_set);
  assign same_line_read = read_lookup & read_cam_any & (read_cam_id == fill_index);
  assign primary_free = fill_draining & ~drain_any & ~drain_in_pipeline & ~same_line_slot & ~same_line_read;
  assign free_event = (drain_take & ~drain_is_primary) | primary_free;
  assign draining_next = fill_pending | (fill_draining & ~primary_free);
  assign miss_on_fill = match_any & (match_id == fill_index);

  // Fill check and the fill's line
  // A fill is judged by the ID of its beat 0, against the state before that edge. A stray beat 0
  // taken before its ID is sent must stay stray even if the ID goes out before beat 1.
  assign fill_ok = |(port_onehot & entry_primary & entry_sent & ~entry_filled);

  always_comb begin
    fill_entry_tag = '0;
    fill_entry_set = '0;
    for (int i = 0; i < PRQ_DEPTH; i++) begin
      fill_entry_tag = fill_entry_tag | ({TAG_WIDTH{held_onehot[i]}} & entry_tag[i]);
      fill_entry_set = fill_entry_set | ({SET_WIDTH{held_onehot[i]}} & entry_set[i]);
    end
  end

  // Line of the miss queue head
  always_comb begin
    miss_head_tag = '0;
    miss_head_set = '0;
    for (int i = 0; i < PRQ_DEPTH; i++) begin
      miss_head_tag = miss_head_tag | ({TAG_WIDTH{miss_head_onehot[i]}} & entry_tag[i]);
      miss_head_set = miss_head_set | ({SET_WIDTH{miss_head_onehot[i]}} & entry_set[i]);
    end
  end

  // Entry state updates
  always_comb begin
    busy_next = entry_busy;
    wait_next = entry_wait;
    primary_next = entry_primary;
    sent_next = entry_sent;
    filled_next = entry_filled;
    for (int i = 0; i < PRQ_DEPTH; i++) begin
      if (arrival_onehot[i]) begin
        busy_next[i] = 1'b1;
      end
      if (read_onehot[i] && read_frees) begin
        busy_next[i] = 1'b0;
      end
      if (read_onehot[i] && lookup_miss) begin
        wait_next[i] = 1'b1;
        primary_next[i] = ~match_any;
      end
      if (drain_take && drain_onehot[i]) begin
        wait_next[i] = 1'b0;
        if (!fill_onehot[i]) begin
          busy_next[i] = 1'b0;
        end
      end
      if (miss_sent_onehot[i]) begin
        sent_next[i] = 1'b1;
      end
      if (fill_accept && held_onehot[i]) begin
        filled_next[i] = 1'b1;
      end
      if (primary_free && fill_onehot[i]) begin
        busy_next[i] = 1'b0;
        primary_next[i] = 1'b0;
        sent_next[i] = 1'b0;
        filled_next[i] = 1'b0;
      end
    end
  end

  always_comb begin
    for (int i = 0; i < PRQ_DEPTH; i++) begin
      if (read_onehot[i] && lookup_miss) begin
        drain_next[i] = draining_next & miss_on_fill;
      end else begin
        drain_next[i] = draining_next & wait_next[i] & wait_on_fill[i];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      entry_busy <= '0;
      entry_wait <= '0;
      entry_primary <= '0;
      entry_sent <= '0;
      entry_filled <= '0;
      entry_drain <= '0;
    end else begin
      entry_busy <= busy_next;
      entry_wait <= wait_next;
      entry_primary <= primary_next;
      entry_sent <= sent_next;
      entry_filled <= filled_next;
      entry_drain <= drain_next;
    end
  end

  // A primary waits on its own ID
  for (genvar i = 0; i < PRQ_DEPTH; i++) begin : g_wait_id
    always_ff @(posedge clk) begin
      if (read_onehot[i] && lookup_miss) begin
        entry_wait_id[i] <= match_any ? match_id : PRQ_INDEX_WIDTH'(i);
      end
    end
  end

`ifndef SYNTHESIS
  // Simulation only. Assertions are judged once a reset of two cycles or more has acted, since a
  // gate-level run of the top starts its reset pipeline, and so this reset, from random states.
  logic [1:0] reset_cycles = '0;
  wire reset_seen = reset_cycles == 2'd2;
  always_ff @(posedge clk) reset_cycles <= reset_seen ? 2'd2 : reset ? reset_cycles + 1'b1 : 2'd0;

  // Ordering hazards
  always_ff @(posedge clk) begin
    if (reset_seen && !reset) begin
      arrival_has_entry: assert (!breq_valid || !entry_busy[alloc_index]);
      drain_has_primary: assert (!drain_take || entry_primary[fill_index]);
      drain_only_waiter: assert (!drain_take || (entry_busy[drain_index] && entry_wait[drain_index]));
      waiter_has_primary: assert (!(lookup_miss && match_any) || entry_primary[match_id]);
      free_only_primary: assert (!primary_free || (entry_primary[fill_index] && !entry_wait[fill_index]));
      fill_needs_sent: assert (!fill_accept || (entry_sent[fill_index] && !entry_filled[fill_index]));
      one_primary_per_line: assert ((cam_match & (cam_match - 1'b1)) == '0);
      empty_matches_count: assert (wait_empty == (order_count == '0));
      drain_flags_match: assert (entry_drain == ({PRQ_DEPTH{fill_draining}} & entry_wait & wait_on_fill));
    end
  end
`endif

endmodule
