// Bank input arbiter. One slot starts per cycle, chosen in the order fill,
// drain, oldest waiting request, scrub, and is loaded into the slot register
// at edge 3. A request arriving with nothing older waiting takes the slot in
// the cycle it arrives. Lookups and drains start only with a response queue
// entry reserved, and freed PRQ entries are returned to the top as credits.
module tl1_bank_arbiter
  import tl1_pkg::*;
#(
  parameter int RESPONSE_DEPTH = 8
) (
  input  logic                       clk,
  input  logic                       reset,

  // Bank request port
  input  logic                       breq_valid,
  input  logic [1:0]                 breq_cmd,
  input  logic [ROB_INDEX_WIDTH-1:0] breq_rob,
  input  logic [LANES-1:0]           breq_lanes,
  input  logic [TAG_WIDTH-1:0]       breq_tag,
  input  logic [SET_WIDTH-1:0]       breq_set,
  input  logic [4*LANES-1:0]         breq_words,
  input  logic [1:0]                 breq_arg,
  output logic                       breq_credit,

  // PRQ
  input  logic [PRQ_INDEX_WIDTH-1:0] alloc_index,
  input  logic                       wait_empty,
  input  logic                       head_lookup,
  input  logic [PRQ_INDEX_WIDTH-1:0] head_index,
  input  logic [1:0]                 head_cmd,
  input  logic [ROB_INDEX_WIDTH-1:0] head_rob,
  input  logic [LANES-1:0]           head_lanes,
  input  logic [TAG_WIDTH-1:0]       head_tag,
  input  logic [SET_WIDTH-1:0]       head_set,
  input  logic [4*LANES-1:0]         head_words,
  input  logic [1:0]                 head_arg,
  input  logic                       drain_any,
  input  logic [PRQ_INDEX_WIDTH-1:0] drain_index,
  input  logic [ROB_INDEX_WIDTH-1:0] drain_rob,
  input  logic [LANES-1:0]           drain_lanes,
  input  logic [4*LANES-1:0]         drain_words,
  input  logic                       free_event,
  output logic                       arrival_slot,
  output logic                       head_take,
  output logic                       drain_take,

  // Fill
  input  logic                       fill_pending,
  input  logic [TAG_WIDTH-1:0]       fill_tag,
  input  logic [SET_WIDTH-1:0]       fill_set,
  input  logic [1:0]                 victim_way,

  // Scrubber
  input  logic                       scrub_enable,
  input  logic [SET_WIDTH-1:0]       scrub_set,
  output logic                       control_take,
  output logic                       control_enable,

  // Response accounting
  input  logic                       response_pop,
  input  logic                       check_miss,
  input  logic                       check_free,

  // Slot register
  output logic                       slot_lookup,
  output logic                       slot_command,
  output logic                       slot_inject,
  output logic                       slot_fill,
  output logic                       slot_drain,
  output logic                       slot_scrub,
  output logic [PRQ_INDEX_WIDTH-1:0] slot_index,
  output logic [TAG_WIDTH-1:0]       slot_tag,
  output logic [SET_WIDTH-1:0]       slot_set,
  output logic [1:0]                 slot_way,
  output logic [ROB_INDEX_WIDTH-1:0] slot_rob,
  output logic [LANES-1:0]           slot_lanes,
  output logic [4*LANES-1:0]         slot_words,
  output logic [WAYS-1:0]            slot_tag_enable,
  output logic                       slot_tag_write
);

  localparam int RESERVE_WIDTH = $clog2(RESPONSE_DEPTH + 1);
  localparam int OWED_WIDTH = PRQ_INDEX_WIDTH + 1;

  logic                       reserve_ok;
  logic [RESERVE_WIDTH-1:0]   reserved;
  logic                       reserve_take;
  logic                       drain_go;
  logic                       request_present;
  logic [1:0]                 request_cmd;
  logic                       request_lookup;
  logic                       request_inject;
  logic                       request_go;
  logic                       scrub_go;
  logic [ROB_INDEX_WIDTH-1:0] request_rob;
  logic [LANES-1:0]           request_lanes;
  logic [TAG_WIDTH-1:0]       request_tag;
  logic [SET_WIDTH-1:0]       request_set;
  logic [4*LANES-1:0]         request_words;
  logic [1:0]                 request_arg;
  logic                       tag_read_all;
  logic [1:0]                 write_way;
  logic [OWED_WIDTH-1:0]      owed;
  logic [RESERVE_WIDTH-1:0]   reserved_base;
  logic [OWED_WIDTH-1:0]      owed_base;

  // Slot choice
  assign reserve_ok = reserved < RESERVE_WIDTH'(RESPONSE_DEPTH);
  assign drain_go = ~fill_pending & drain_any & reserve_ok;

  assign request_present = wait_empty ? breq_valid : 1'b1;
  assign request_cmd = wait_empty ? breq_cmd : head_cmd;
  assign request_lookup = wait_empty ? (breq_cmd == BANK_LOOKUP) : head_lookup;
  assign request_inject = request_cmd == BANK_PARITY_INJECT;
  assign request_go = ~fill_pending & ~drain_go & request_present & (~request_lookup | reserve_ok);
  assign scrub_go = ~fill_pending & ~drain_go & ~request_go & scrub_enable;

  assign arrival_slot = request_go & wait_empty;
  assign head_take = request_go & ~wait_empty;
  assign drain_take = drain_go;
  assign control_take = request_go & (request_cmd == BANK_SCRUB_CONTROL);
  assign control_enable = request_arg[0];

  // Request payload
  assign request_rob = wait_empty ? breq_rob : head_rob;
  assign request_lanes = wait_empty ? breq_lanes : head_lanes;
  assign request_tag = wait_empty ? breq_tag : head_tag;
  assign request_set = wait_empty ? breq_set : head_set;
  assign request_words = wait_empty ? breq_words : head_words;
  assign request_arg = wait_empty ? breq_arg : head_arg;

  // Tag macro controls
  assign tag_read_all = (request_go & request_lookup) | scrub_go;
  assign write_way = fill_pending ? victim_way : request_arg;

  // Slot register
  always_ff @(posedge clk) begin
    if (reset) begin
      slot_lookup <= 1'b0;
      slot_command <= 1'b0;
      slot_inject <= 1'b0;
      slot_fill <= 1'b0;
      slot_drain <= 1'b0;
      slot_scrub <= 1'b0;
      slot_tag_enable <= '0;
      slot_tag_write <= 1'b0;
    end else begin
      slot_lookup <= request_go & request_lookup;
      slot_command <= request_go & ~request_lookup;
      slot_inject <= request_go & request_inject;
      slot_fill <= fill_pending;
      slot_drain <= drain_go;
      slot_scrub <= scrub_go;
      for (int w = 0; w < WAYS; w++) begin
        slot_tag_enable[w] <= tag_read_all | ((fill_pending | (request_go & request_inject)) & (write_way == 2'(w)));
      end
      slot_tag_write <= fill_pending | (request_go & request_inject);
    end
  end

  always_ff @(posedge clk) begin
    if (drain_go) begin
      slot_index <= drain_index;
    end else if (wait_empty) begin
      slot_index <= alloc_index;
    end else begin
      slot_index <= head_index;
    end
    slot_tag <= fill_pending ? fill_tag : request_tag;
    if (fill_pending) begin
      slot_set <= fill_set;
    end else if (scrub_go) begin
      slot_set <= scrub_set;
    end else begin
      slot_set <= request_set;
    end
    slot_way <= write_way;
    slot_rob <= drain_go ? drain_rob : request_rob;
    slot_lanes <= drain_go ? drain_lanes : request_lanes;
    slot_words <= drain_go ? drain_words : request_words;
  end

  // Response queue entries reserved by lookups and drains in flight. A lookup
  // gives its entry back one edge after its miss check.
  assign reserve_take = drain_go | (request_go & request_lookup);
  assign reserved_base = reserved - RESERVE_WIDTH'(check_miss) - RESERVE_WIDTH'(response_pop);

  always_ff @(posedge clk) begin
    if (reset) begin
      reserved <= '0;
    end else if (reserve_take) begin
      reserved <= reserved_base + 1'b1;
    end else begin
      reserved <= reserved_base;
    end
  end

  // Credits owed for freed PRQ entries, returned one per cycle
  assign owed_base = owed + OWED_WIDTH'(check_free) - OWED_WIDTH'(owed != '0);

  always_ff @(posedge clk) begin
    if (reset) begin
      owed <= '0;
      breq_credit <= 1'b0;
    end else begin
      if (free_event) begin
        owed <= owed_base + 1'b1;
      end else begin
        owed <= owed_base;
      end
      breq_credit <= owed != '0;
    end
  end

`ifndef SYNTHESIS
  // Simulation only. Assertions are judged once a reset of two cycles or more has acted, since a
  // gate-level run of the top starts its reset pipeline, and so this reset, from random states.
  logic [1:0] reset_cycles = '0;
  wire reset_seen = reset_cycles == 2'd2;
  always_ff @(posedge clk) reset_cycles <= reset_seen ? 2'd2 : reset ? reset_cycles + 1'b1 : 2'd0;

  always_ff @(posedge clk) begin
    if (reset_seen && !reset) begin
      reserve_bound: assert (reserved <= RESERVE_WIDTH'(RESPONSE_DEPTH));
    end
  end
`endif

endmodule
