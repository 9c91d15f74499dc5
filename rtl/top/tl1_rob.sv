// The reorder buffer keeps 128 entries in request order, with their texels in two register file
// macros and their pending lanes in flops. The coalescer allocates at the tail and the dispatch
// register fills in the entry one cycle later. Only configuration packets and end-of-tile quads
// need their kind, end-of-tile flag and tile at the head, so each entry keeps one flag for that
// and the fields go to a 16-place side queue, which the coalescer reserves when it takes such
// an entry. The head entry leaves once it is complete and the output buffer has room.
module tl1_rob
  import tl1_pkg::*;
(
  input  logic                         clk,
  input  logic                         reset,
  input  logic                         scan_en,
  input  logic                         alloc,
  output logic [ROB_INDEX_WIDTH-1:0]   alloc_index,
  output logic                         alloc_room,
  input  logic                         side_reserve,
  output logic                         side_room,
  input  logic                         entry_write,
  input  logic [ROB_INDEX_WIDTH-1:0]   entry_index,
  input  logic [1:0]                   entry_kind,
  input  logic                         entry_eot,
  input  logic [TILE_WIDTH-1:0]        entry_tile,
  input  logic                         write_valid,
  input  logic [ROB_INDEX_WIDTH-1:0]   write_index,
  input  logic [LANES-1:0]             write_lanes,
  input  logic [LANES*TEXEL_WIDTH-1:0] write_data,
  output logic [ROB_INDEX_WIDTH-1:0]   head_index,
  input  logic                         out_room,
  output logic                         leave,
  output logic [1:0]                   leave_kind,
  output logic                         leave_eot,
  output logic [TILE_WIDTH-1:0]        leave_tile,
  output logic [LANES*TEXEL_WIDTH-1:0] read_data
);

  localparam int POINTER_WIDTH = ROB_INDEX_WIDTH + 1;
  localparam int SIDE_DEPTH = ROB_SIDE_DEPTH;
  localparam int SIDE_INDEX_WIDTH = $clog2(SIDE_DEPTH);
  localparam int SIDE_WIDTH = 2 + 1 + TILE_WIDTH;

  logic [POINTER_WIDTH-1:0]                tail;
  logic [POINTER_WIDTH-1:0]                entry_tail;
  logic [POINTER_WIDTH-1:0]                head;
  logic [POINTER_WIDTH-1:0]                count;
  logic [POINTER_WIDTH-1:0]                count_next;
  logic [ROB_DEPTH-1:0][LANES-1:0]         pending;
  logic [ROB_DEPTH-1:0]                    side;
  logic [LANES-1:0]                        entry_pending;
  logic                                    entry_side;
  logic                                    head_present;
  logic                                    head_done;
  logic                                    head_side;
  logic                                    side_push;
  logic                                    side_pop;
  logic [SIDE_INDEX_WIDTH-1:0]             side_write_pointer;
  logic [SIDE_INDEX_WIDTH-1:0]             side_read_pointer;
  logic [SIDE_INDEX_WIDTH:0]               side_reserved;
  logic [SIDE_INDEX_WIDTH:0]               side_reserved_next;
  logic [SIDE_WIDTH-1:0]                   side_slot [SIDE_DEPTH];
  logic [1:0]                              side_kind;
  logic                                    side_eot;
  logic                                    read_enable;
  logic [LANES*TEXEL_WIDTH-1:0]            write_mask;

  // Pointers
  assign count_next = count + POINTER_WIDTH'(alloc) - POINTER_WIDTH'(leave);

  always_ff @(posedge clk) begin
    if (reset) begin
      tail <= '0;
      entry_tail <= '0;
      head <= '0;
      count <= '0;
      alloc_room <= 1'b1;
    end else begin
      tail <= tail + POINTER_WIDTH'(alloc);
      entry_tail <= entry_tail + POINTER_WIDTH'(entry_write);
      head <= head + POINTER_WIDTH'(leave);
      count <= count_next;
      alloc_room <= ~count_next[ROB_INDEX_WIDTH];
    end
  end

  assign alloc_index = tail[ROB_INDEX_WIDTH-1:0];
  assign head_index = head[ROB_INDEX_WIDTH-1:0];

  // Entries
  assign entry_pending = {LANES{entry_kind == ENTRY_QUAD}};
  assign entry_side = (entry_kind != ENTRY_QUAD) | entry_eot;

  for (genvar e = 0; e < ROB_DEPTH; e++) begin : g_entry
    logic             fill_in;
    logic             merge;
    logic [LANES-1:0] pending_q;
    logic             side_q;

    assign fill_in = entry_write & (entry_index == ROB_INDEX_WIDTH'(e));
    assign merge = write_valid & (write_index == ROB_INDEX_WIDTH'(e));

    always_ff @(posedge clk) begin
      if (reset) begin
        pending_q <= '0;
      end else if (fill_in) begin
        pending_q <= entry_pending;
      end else if (merge) begin
        pending_q <= pending_q & ~write_lanes;
      end
    end

    always_ff @(posedge clk) begin
      if (fill_in) begin
        side_q <= entry_side;
      end
    end

    assign pending[e] = pending_q;
    assign side[e] = side_q;
  end

  // Side queue reservations
  assign side_push = entry_write & entry_side;
  assign side_pop = leave & head_side;
  assign side_reserved_next = side_reserved + (SIDE_INDEX_WIDTH+1)'(side_reserve) - (SIDE_INDEX_WIDTH+1)'(side_pop);

  always_ff @(posedge clk) begin
    if (reset) begin
      side_reserved <= '0;
      side_room <= 1'b1;
      side_write_pointer <= '0;
      side_read_pointer <= '0;
    end else begin
      side_reserved <= side_reserved_next;
      side_room <= ~side_reserved_next[SIDE_INDEX_WIDTH];
      side_write_pointer <= side_write_pointer + SIDE_INDEX_WIDTH'(side_push);
      side_read_pointer <= side_read_pointer + SIDE_INDEX_WIDTH'(side_pop);
    end
  end

  // Side queue places
  for (genvar s = 0; s < SIDE_DEPTH; s++) begin : g_side
    logic                  slot_clk;
    logic [SIDE_WIDTH-1:0] slot_q;

    tl1_clock_gate u_gate (
      .clk       (clk),
      .enable    (side_push & (side_write_pointer == SIDE_INDEX_WIDTH'(s))),
      .scan_en   (scan_en),
      .gated_clk (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      slot_q <= {entry_kind, entry_eot, entry_tile};
    end

    assign side_slot[s] = slot_q;
  end

  assign {side_kind, side_eot, leave_tile} = side_slot[side_read_pointer];

`ifndef SYNTHESIS
  // Simulation only. Assertions are judged once a reset of two cycles or more has acted, since the
  // banks' gate-level runs start the top's flops, the reset pipeline's too, from random states.
  logic [1:0] reset_cycles = '0;
  wire reset_seen = reset_cycles == 2'd2;
  always_ff @(posedge clk) reset_cycles <= reset_seen ? 2'd2 : reset ? reset_cycles + 1'b1 : 2'd0;
  // A response must find its lanes pending, or it is a duplicate or a stray.
  always_ff @(posedge clk) begin
    if (reset_seen && !reset && write_valid) begin
      assert ((pending[write_index] & write_lanes) == write_lanes);
    end
  end

  // The side queue is written only into a reserved place and read only where it was written.
  logic [SIDE_INDEX_WIDTH:0] side_filled;
  always_ff @(posedge clk) begin
    if (reset) begin
      side_filled <= '0;
    end else begin
      side_filled <= side_filled + (SIDE_INDEX_WIDTH+1)'(side_push) - (SIDE_INDEX_WIDTH+1)'(side_pop);
    end
    if (reset_seen && !reset) begin
      assert (side_reserved <= (SIDE_INDEX_WIDTH+1)'(SIDE_DEPTH));
      assert (side_filled <= side_reserved);
      assert (!side_pop || side_filled != '0);
    end
  end
`endif

  // Head
  assign head_present = head != entry_tail;
  assign head_done = pending[head_index] == '0;
  assign head_side = side[head_index];
  assign leave = head_present & head_done & out_room;
  assign leave_kind = head_side ? side_kind : ENTRY_QUAD;
  assign leave_eot = head_side & side_eot;
  assign read_enable = leave & (leave_kind == ENTRY_QUAD);

  // Texel macros
  for (genvar i = 0; i < LANES; i++) begin : g_mask
    assign write_mask[TEXEL_WIDTH*i +: TEXEL_WIDTH] = {TEXEL_WIDTH{write_lanes[i]}};
  end

  tl1_rob_ram u_ram_low (
    .clk          (clk),
    .write_enable (write_valid & (|write_lanes[1:0])),
    .write_index  (write_index),
    .write_data   (write_data[0 +: 2*TEXEL_WIDTH]),
    .write_mask   (write_mask[0 +: 2*TEXEL_WIDTH]),
    .read_enable  (read_enable),
    .read_index   (head_index),
    .read_data    (read_data[0 +: 2*TEXEL_WIDTH])
  );

  tl1_rob_ram u_ram_high (
    .clk          (clk),
    .write_enable (write_valid & (|write_lanes[3:2])),
    .write_index  (write_index),
    .write_data   (write_data[2*TEXEL_WIDTH +: 2*TEXEL_WIDTH]),
    .write_mask   (write_mask[2*TEXEL_WIDTH +: 2*TEXEL_WIDTH]),
    .read_enable  (read_enable),
    .read_index   (head_index),
    .read_data    (read_data[2*TEXEL_WIDTH +: 2*TEXEL_WIDTH])
  );

endmodule
