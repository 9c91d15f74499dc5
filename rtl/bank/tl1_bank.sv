// Bank partition: 16 KB of the texture L1 as 64 sets of 4 ways. A slot
// starts at edge 3, reads the tags at edge 4, checks them at edge 5, reads the
// data macros at edge 6 and leaves its texels in the response queue at edge 7.
// Misses wait in the PRQ, go to the L2 through the miss queue and are answered
// from the fill buffer after their fill has written the line.
module tl1_bank
  import tl1_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst_n,

  // Requests from the crossbar
  input  logic                         breq_valid,
  input  logic [1:0]                   breq_cmd,
  input  logic [ROB_INDEX_WIDTH-1:0]   breq_rob,
  input  logic [LANES-1:0]             breq_lanes,
  input  logic [TAG_WIDTH-1:0]         breq_tag,
  input  logic [SET_WIDTH-1:0]         breq_set,
  input  logic [4*LANES-1:0]           breq_words,
  input  logic [1:0]                   breq_arg,
  output logic                         breq_credit,
  output logic                         breq_ready,

  // Responses
  output logic                         bresp_valid,
  input  logic                         bresp_ready,
  output logic [ROB_INDEX_WIDTH-1:0]   bresp_rob,
  output logic [LANES-1:0]             bresp_lanes,
  output logic [LANES*TEXEL_WIDTH-1:0] bresp_data,

  // Misses
  output logic                         miss_valid,
  input  logic                         miss_ready,
  output logic [TAG_WIDTH-1:0]         miss_tag,
  output logic [SET_WIDTH-1:0]         miss_set,
  output logic [5:0]                   miss_id,

  // Fills
  input  logic                         fill_valid,
  output logic                         fill_ready,
  input  logic [5:0]                   fill_id,
  input  logic                         fill_beat,
  input  logic [BEAT_BITS-1:0]         fill_data,

  // Test
  input  logic                         scan_en,
  input  logic                         test_mode,
  input  logic [7:0]                   scan_in,
  output logic [7:0]                   scan_out
);

  localparam int RESPONSE_DEPTH = 8;

  logic                       reset_sync_n;
  logic                       reset;

  // Arbiter and PRQ
  logic [PRQ_INDEX_WIDTH-1:0] alloc_index;
  logic                       arrival_slot;
  logic                       head_take;
  logic                       wait_empty;
  logic                       head_lookup;
  logic [PRQ_INDEX_WIDTH-1:0] head_index;
  logic [1:0]                 head_cmd;
  logic [ROB_INDEX_WIDTH-1:0] head_rob;
  logic [LANES-1:0]           head_lanes;
  logic [TAG_WIDTH-1:0]       head_tag;
  logic [SET_WIDTH-1:0]       head_set;
  logic [4*LANES-1:0]         head_words;
  logic [1:0]                 head_arg;
  logic                       drain_take;
  logic                       drain_any;
  logic [PRQ_INDEX_WIDTH-1:0] drain_index;
  logic [ROB_INDEX_WIDTH-1:0] drain_rob;
  logic [LANES-1:0]           drain_lanes;
  logic [4*LANES-1:0]         drain_words;
  logic                       free_event;
  logic                       new_primary;
  logic [PRQ_INDEX_WIDTH-1:0] new_primary_index;

  // Slot register
  logic                       slot_lookup;
  logic                       slot_command;
  logic                       slot_inject;
  logic                       slot_fill;
  logic                       slot_drain;
  logic                       slot_scrub;
  logic [PRQ_INDEX_WIDTH-1:0] slot_index;
  logic [TAG_WIDTH-1:0]       slot_tag;
  logic [SET_WIDTH-1:0]       slot_set;
  logic [1:0]                 slot_way;
  logic [ROB_INDEX_WIDTH-1:0] slot_rob;
  logic [LANES-1:0]           slot_lanes;
  logic [4*LANES-1:0]         slot_words;
  logic [WAYS-1:0]            slot_tag_enable;
  logic                       slot_tag_write;
  logic [WAYS-1:0]            slot_valid;

  // Tag stage
  logic                       read_lookup;
  logic                       read_command;
  logic                       read_drain;
  logic [PRQ_INDEX_WIDTH-1:0] read_index;
  logic [TAG_WIDTH-1:0]       read_tag;
  logic [SET_WIDTH-1:0]       read_set;
  logic                       lookup_hit;
  logic [1:0]                 hit_way;
  logic [WAYS-1:0]            clear_ways;
  logic                       check_hit;
  logic                       check_miss;
  logic                       check_free;
  logic                       check_drain;
  logic [WAYS-1:0]            check_data_enable;
  logic                       check_data_write;
  logic [SET_WIDTH-1:0]       check_set;
  logic [1:0]                 check_way;
  logic [ROB_INDEX_WIDTH-1:0] check_rob;
  logic [LANES-1:0]           check_lanes;
  logic [4*LANES-1:0]         check_words;

  // Data stage and responses
  logic                         data_drain;
  logic                         response_push;
  logic [ROB_INDEX_WIDTH-1:0]   response_rob;
  logic [LANES-1:0]             response_lanes;
  logic [LANES*TEXEL_WIDTH-1:0] response_data;
  logic                         response_pop;

  // Fill buffer
  logic [5:0]                 fill_held_id;
  logic                       fill_accept;
  logic                       fill_pending;
  logic                       fill_draining;
  logic                       fill_ok;
  logic [TAG_WIDTH-1:0]       fill_entry_tag;
  logic [SET_WIDTH-1:0]       fill_entry_set;
  logic [TAG_WIDTH-1:0]       fill_tag;
  logic [SET_WIDTH-1:0]       fill_set;
  logic [LINE_BITS-1:0]       fill_line;
  logic                       primary_free;
  logic [1:0]                 victim_way;

  // Miss queue and scrubber
  logic [PRQ_INDEX_WIDTH-1:0] miss_head_index;
  logic [TAG_WIDTH-1:0]       miss_head_tag;
  logic [SET_WIDTH-1:0]       miss_head_set;
  logic                       miss_sent;
  logic                       scrub_enable;
  logic [SET_WIDTH-1:0]       scrub_set;
  logic                       control_take;
  logic                       control_enable;

  // Reset register and ready
  always_ff @(posedge clk) begin
    reset_sync_n <= rst_n;
    breq_ready <= rst_n;
  end

  assign reset = ~reset_sync_n;

  // Scan chains are stitched by the flow
  assign scan_out = '0;

  tl1_bank_arbiter #(
    .RESPONSE_DEPTH (RESPONSE_DEPTH)
  ) u_arbiter (
    .clk             (clk),
    .reset           (reset),
    .breq_valid      (breq_valid),
    .breq_cmd        (breq_cmd),
    .breq_rob        (breq_rob),
    .breq_lanes      (breq_lanes),
    .breq_tag        (breq_tag),
    .breq_set        (breq_set),
    .breq_words      (breq_words),
    .breq_arg        (breq_arg),
    .breq_credit     (breq_credit),
    .alloc_index     (alloc_index),
    .wait_empty      (wait_empty),
    .head_lookup     (head_lookup),
    .head_index      (head_index),
    .head_cmd        (head_cmd),
    .head_rob        (head_rob),
    .head_lanes      (head_lanes),
    .head_tag        (head_tag),
    .head_set        (head_set),
    .head_words      (head_words),
    .head_arg        (head_arg),
    .drain_any       (drain_any),
    .drain_index     (drain_index),
    .drain_rob       (drain_rob),
    .drain_lanes     (drain_lanes),
    .drain_words     (drain_words),
    .free_event      (free_event),
    .arrival_slot    (arrival_slot),
    .head_take       (head_take),
    .drain_take      (drain_take),
    .fill_pending    (fill_pending),
    .fill_tag        (fill_tag),
    .fill_set        (fill_set),
    .victim_way      (victim_way),
    .scrub_enable    (scrub_enable),
    .scrub_set       (scrub_set),
    .control_take    (control_take),
    .control_enable  (control_enable),
    .response_pop    (response_pop),
    .check_miss      (check_miss),
    .check_free      (check_free),
    .slot_lookup     (slot_lookup),
    .slot_command    (slot_command),
    .slot_inject     (slot_inject),
    .slot_fill       (slot_fill),
    .slot_drain      (slot_drain),
    .slot_scrub      (slot_scrub),
    .slot_index      (slot_index),
    .slot_tag        (slot_tag),
    .slot_set        (slot_set),
    .slot_way        (slot_way),
    .slot_rob        (slot_rob),
    .slot_lanes      (slot_lanes),
    .slot_words      (slot_words),
    .slot_tag_enable (slot_tag_enable),
    .slot_tag_write  (slot_tag_write)
  );

  tl1_bank_prq u_prq (
    .clk               (clk),
    .reset             (reset),
    .scan_en           (scan_en),
    .breq_valid        (breq_valid),
    .breq_cmd          (breq_cmd),
    .breq_rob          (breq_rob),
    .breq_lanes        (breq_lanes),
    .breq_tag          (breq_tag),
    .breq_set          (breq_set),
    .breq_words        (breq_words),
    .breq_arg          (breq_arg),
    .arrival_slot      (arrival_slot),
    .alloc_index       (alloc_index),
    .head_take         (head_take),
    .wait_empty        (wait_empty),
    .head_lookup       (head_lookup),
    .head_index        (head_index),
    .head_cmd          (head_cmd),
    .head_rob          (head_rob),
    .head_lanes        (head_lanes),
    .head_tag          (head_tag),
    .head_set          (head_set),
    .head_words        (head_words),
    .head_arg          (head_arg),
    .drain_take        (drain_take),
    .drain_any         (drain_any),
    .drain_index       (drain_index),
    .drain_rob         (drain_rob),
    .drain_lanes       (drain_lanes),
    .drain_words       (drain_words),
    .free_event        (free_event),
    .slot_lookup       (slot_lookup),
    .slot_drain        (slot_drain),
    .slot_tag          (slot_tag),
    .slot_set          (slot_set),
    .read_lookup       (read_lookup),
    .read_command      (read_command),
    .read_drain        (read_drain),
    .read_index        (read_index),
    .read_tag          (read_tag),
    .read_set          (read_set),
    .lookup_hit        (lookup_hit),
    .check_drain       (check_drain),
    .data_drain        (data_drain),
    .new_primary       (new_primary),
    .new_primary_index (new_primary_index),
    .fill_held_id      (fill_held_id),
    .fill_port_id      (fill_id),
    .fill_accept       (fill_accept),
    .fill_pending      (fill_pending),
    .fill_draining     (fill_draining),
    .fill_tag          (fill_tag),
    .fill_set          (fill_set),
    .fill_ok           (fill_ok),
    .fill_entry_tag    (fill_entry_tag),
    .fill_entry_set    (fill_entry_set),
    .primary_free      (primary_free),
    .miss_head_index   (miss_head_index),
    .miss_head_tag     (miss_head_tag),
    .miss_head_set     (miss_head_set),
    .miss_sent         (miss_sent),
    .miss_sent_index   (miss_id[PRQ_INDEX_WIDTH-1:0])
  );

  tl1_bank_valid_lru u_valid_lru (
    .clk        (clk),
    .reset      (reset),
    .victim_set (fill_set),
    .victim_way (victim_way),
    .slot_set   (slot_set),
    .slot_valid (slot_valid),
    .fill_write (slot_fill),
    .fill_set   (slot_set),
    .fill_way   (slot_way),
    .check_set  (read_set),
    .clear_ways (clear_ways),
    .hit        (lookup_hit),
    .hit_way    (hit_way)
  );

  tl1_bank_tag_stage u_tag_stage (
    .clk               (clk),
    .reset             (reset),
    .slot_lookup       (slot_lookup),
    .slot_command      (slot_command),
    .slot_inject       (slot_inject),
    .slot_fill         (slot_fill),
    .slot_drain        (slot_drain),
    .slot_scrub        (slot_scrub),
    .slot_index        (slot_index),
    .slot_tag          (slot_tag),
    .slot_set          (slot_set),
    .slot_way          (slot_way),
    .slot_rob          (slot_rob),
    .slot_lanes        (slot_lanes),
    .slot_words        (slot_words),
    .slot_tag_enable   (slot_tag_enable),
    .slot_tag_write    (slot_tag_write),
    .slot_valid        (slot_valid),
    .read_lookup       (read_lookup),
    .read_command      (read_command),
    .read_drain        (read_drain),
    .read_index        (read_index),
    .read_tag          (read_tag),
    .read_set          (read_set),
    .lookup_hit        (lookup_hit),
    .hit_way           (hit_way),
    .clear_ways        (clear_ways),
    .check_hit         (check_hit),
    .check_miss        (check_miss),
    .check_free        (check_free),
    .check_drain       (check_drain),
    .check_data_enable (check_data_enable),
    .check_data_write  (check_data_write),
    .check_set         (check_set),
    .check_way         (check_way),
    .check_rob         (check_rob),
    .check_lanes       (check_lanes),
    .check_words       (check_words)
  );

  tl1_bank_data_stage u_data_stage (
    .clk               (clk),
    .reset             (reset),
    .check_hit         (check_hit),
    .check_drain       (check_drain),
    .check_data_enable (check_data_enable),
    .check_data_write  (check_data_write),
    .check_set         (check_set),
    .check_way         (check_way),
    .check_rob         (check_rob),
    .check_lanes       (check_lanes),
    .check_words       (check_words),
    .fill_line         (fill_line),
    .data_drain        (data_drain),
    .response_push     (response_push),
    .response_rob      (response_rob),
    .response_lanes    (response_lanes),
    .response_data     (response_data)
  );

  tl1_bank_response_queue #(
    .DEPTH (RESPONSE_DEPTH)
  ) u_response_queue (
    .clk         (clk),
    .reset       (reset),
    .scan_en     (scan_en),
    .push        (response_push),
    .push_rob    (response_rob),
    .push_lanes  (response_lanes),
    .push_data   (response_data),
    .bresp_valid (bresp_valid),
    .bresp_ready (bresp_ready),
    .bresp_rob   (bresp_rob),
    .bresp_lanes (bresp_lanes),
    .bresp_data  (bresp_data),
    .pop         (response_pop)
  );

  tl1_bank_fill_buffer u_fill_buffer (
    .clk            (clk),
    .reset          (reset),
    .scan_en        (scan_en),
    .fill_valid     (fill_valid),
    .fill_ready     (fill_ready),
    .fill_id        (fill_id),
    .fill_beat      (fill_beat),
    .fill_data      (fill_data),
    .fill_ok        (fill_ok),
    .fill_entry_tag (fill_entry_tag),
    .fill_entry_set (fill_entry_set),
    .primary_free   (primary_free),
    .held_id        (fill_held_id),
    .fill_accept    (fill_accept),
    .fill_pending   (fill_pending),
    .fill_draining  (fill_draining),
    .fill_tag       (fill_tag),
    .fill_set       (fill_set),
    .fill_line      (fill_line)
  );

  tl1_bank_miss_queue u_miss_queue (
    .clk        (clk),
    .reset      (reset),
    .push       (new_primary),
    .push_index (new_primary_index),
    .head_index (miss_head_index),
    .head_tag   (miss_head_tag),
    .head_set   (miss_head_set),
    .miss_valid (miss_valid),
    .miss_ready (miss_ready),
    .miss_tag   (miss_tag),
    .miss_set   (miss_set),
    .miss_id    (miss_id),
    .sent       (miss_sent)
  );

  tl1_bank_scrubber u_scrubber (
    .clk            (clk),
    .reset          (reset),
    .slot_scrub     (slot_scrub),
    .slot_set       (slot_set),
    .control_take   (control_take),
    .control_enable (control_enable),
    .scrub_enable   (scrub_enable),
    .scrub_set      (scrub_set)
  );

endmodule
