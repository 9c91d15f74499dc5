// Tag stage. The four tag macros, one per way, are read or written at edge 4
// from the slot register. Between edges 4 and 5 each way's entry is compared
// with the lookup's tag and checked for parity, and the result decides the
// hit, the valid flops to clear and the data macro access at edge 6. This
// path is fixed to one cycle, so the miss check in the PRQ uses only the hit
// from here and compare results it registered a cycle earlier.
module tl1_bank_tag_stage
  import tl1_pkg::*;
(
  input  logic                       clk,
  input  logic                       reset,

  // Slot register
  input  logic                       slot_lookup,
  input  logic                       slot_command,
  input  logic                       slot_inject,
  input  logic                       slot_fill,
  input  logic                       slot_drain,
  input  logic                       slot_scrub,
  input  logic [PRQ_INDEX_WIDTH-1:0] slot_index,
  input  logic [TAG_WIDTH-1:0]       slot_tag,
  input  logic [SET_WIDTH-1:0]       slot_set,
  input  logic [1:0]                 slot_way,
  input  logic [ROB_INDEX_WIDTH-1:0] slot_rob,
  input  logic [LANES-1:0]           slot_lanes,
  input  logic [4*LANES-1:0]         slot_words,
  input  logic [WAYS-1:0]            slot_tag_enable,
  input  logic                       slot_tag_write,
  input  logic [WAYS-1:0]            slot_valid,

  // Tag read register
  output logic                       read_lookup,
  output logic                       read_command,
  output logic                       read_drain,
  output logic [PRQ_INDEX_WIDTH-1:0] read_index,
  output logic [TAG_WIDTH-1:0]       read_tag,
  output logic [SET_WIDTH-1:0]       read_set,

  // Compare result
  output logic                       lookup_hit,
  output logic [1:0]                 hit_way,
  output logic [WAYS-1:0]            clear_ways,

  // Check register
  output logic                       check_hit,
  output logic                       check_miss,
  output logic                       check_free,
  output logic                       check_drain,
  output logic [WAYS-1:0]            check_data_enable,
  output logic                       check_data_write,
  output logic [SET_WIDTH-1:0]       check_set,
  output logic [1:0]                 check_way,
  output logic [ROB_INDEX_WIDTH-1:0] check_rob,
  output logic [LANES-1:0]           check_lanes,
  output logic [4*LANES-1:0]         check_words
);

  logic                       slot_parity;
  logic [27:0]                write_entry;
  logic [27:0]                hit_entry;
  logic [27:0]                way_entry [WAYS];
  logic [WAYS-1:0]            way_hit;
  logic [WAYS-1:0]            parity_good;
  logic [WAYS-1:0]            chunk_used;

  logic                       read_fill;
  logic                       read_scrub;
  logic [1:0]                 read_way;
  logic [ROB_INDEX_WIDTH-1:0] read_rob;
  logic [LANES-1:0]           read_lanes;
  logic [4*LANES-1:0]         read_words;
  logic [WAYS-1:0]            read_valid;
  logic                       read_parity;

  // Entry written by a fill, or with wrong parity by an injection
  assign slot_parity = ~(^slot_tag);
  assign write_entry[25:0] = slot_tag;
  assign write_entry[26] = 1'b1;
  assign write_entry[27] = slot_parity ^ slot_inject;

  // Tag macros
  for (genvar w = 0; w < WAYS; w++) begin : g_way
    tl1_tag_ram u_tag_ram (
      .clk        (clk),
      .enable     (slot_tag_enable[w]),
      .write      (slot_tag_write),
      .address    (slot_set),
      .write_data (write_entry),
      .read_data  (way_entry[w])
    );
  end

  // Tag read register
  always_ff @(posedge clk) begin
    if (reset) begin
      read_lookup <= 1'b0;
      read_command <= 1'b0;
      read_fill <= 1'b0;
      read_drain <= 1'b0;
      read_scrub <= 1'b0;
    end else begin
      read_lookup <= slot_lookup;
      read_command <= slot_command;
      read_fill <= slot_fill;
      read_drain <= slot_drain;
      read_scrub <= slot_scrub;
    end
  end

  // Valid flops are sampled with the set at edge 4. A valid flop can change
  // on the next edge only by a clear from the slot ahead, which found the
  // same bad entry that this slot reads, so the copy gives the same hit.
  always_ff @(posedge clk) begin
    read_index <= slot_index;
    read_tag <= slot_tag;
    read_set <= slot_set;
    read_way <= slot_way;
    read_rob <= slot_rob;
    read_lanes <= slot_lanes;
    read_words <= slot_words;
    read_valid <= slot_valid;
    read_parity <= slot_parity;
  end

  // Compare and parity. An entry with the lookup's tag and the valid bit set
  // has good parity exactly when its parity bit is the one a fill writes for
  // that tag, so the hit compares against that entry and leaves the slower
  // parity tree to the valid flop clear.
  assign hit_entry = {read_parity, 1'b1, read_tag};

  for (genvar w = 0; w < WAYS; w++) begin : g_compare
    assign parity_good[w] = ~(^way_entry[w]);
    assign way_hit[w] = read_valid[w] & (way_entry[w] == hit_entry);
    assign clear_ways[w] = (read_lookup | read_scrub) & read_valid[w] & ~parity_good[w];
  end

  assign lookup_hit = read_lookup & (|way_hit);
  assign hit_way[1] = way_hit[2] | way_hit[3];
  assign hit_way[0] = way_hit[1] | way_hit[3];

  // Data chunks that some lane reads
  always_comb begin
    chunk_used = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      if (read_lanes[lane]) begin
        chunk_used[read_words[4*lane+2 +: 2]] = 1'b1;
      end
    end
  end

  // Check register
  always_ff @(posedge clk) begin
    if (reset) begin
      check_hit <= 1'b0;
      check_miss <= 1'b0;
      check_free <= 1'b0;
      check_drain <= 1'b0;
      check_data_enable <= '0;
      check_data_write <= 1'b0;
    end else begin
      check_hit <= lookup_hit;
      check_miss <= read_lookup & ~(|way_hit);
      check_free <= read_command | lookup_hit;
      check_drain <= read_drain;
      check_data_enable <= {WAYS{read_fill}} | ({WAYS{lookup_hit}} & chunk_used);
      check_data_write <= read_fill;
    end
  end

  always_ff @(posedge clk) begin
    check_set <= read_set;
    check_way <= read_fill ? read_way : hit_way;
    check_rob <= read_rob;
    check_lanes <= read_lanes;
    check_words <= read_words;
  end

`ifndef SYNTHESIS
  // Simulation only. Assertions are judged once a reset of two cycles or more has acted, since a
  // gate-level run of the top starts its reset pipeline, and so this reset, from random states.
  logic [1:0] reset_cycles = '0;
  wire reset_seen = reset_cycles == 2'd2;
  always_ff @(posedge clk) reset_cycles <= reset_seen ? 2'd2 : reset ? reset_cycles + 1'b1 : 2'd0;

  always_ff @(posedge clk) begin
    if (reset_seen && !reset) begin
      hit_one_way: assert (!read_lookup || (way_hit & (way_hit - 1'b1)) == '0);
    end
  end
`endif

endmodule
