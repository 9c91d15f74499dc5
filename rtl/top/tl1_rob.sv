// The reorder buffer keeps 128 entries in request order, with their texels in two register file
// macros and their pending lanes, kind, end-of-tile flag and tile in flops. The coalescer
// allocates at the tail and the dispatch register fills in the entry one cycle later. An entry
// is complete when it has been filled in and no lane is pending, and the head entry leaves once
// complete and the output buffer has room, reading its texels from the macros as it goes.
module tl1_rob
  import tl1_pkg::*;
(
  input  logic                         clk,
  input  logic                         reset,
  input  logic                         scan_en,
  input  logic                         alloc,
  output logic [ROB_INDEX_WIDTH-1:0]   alloc_index,
  output logic                         alloc_room,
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

  logic [POINTER_WIDTH-1:0]                tail;
  logic [POINTER_WIDTH-1:0]                entry_tail;
  logic [POINTER_WIDTH-1:0]                head;
  logic [POINTER_WIDTH-1:0]                count;
  logic [POINTER_WIDTH-1:0]                count_next;
  logic [ROB_DEPTH-1:0][LANES-1:0]         pending;
  logic [ROB_DEPTH-1:0][1:0]               kind;
  logic [ROB_DEPTH-1:0]                    eot;
  logic [ROB_DEPTH-1:0][TILE_WIDTH-1:0]    tile;
  logic [LANES-1:0]                        entry_pending;
  logic                                    head_present;
  logic                                    head_done;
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

  for (genvar e = 0; e < ROB_DEPTH; e++) begin : g_entry
    logic                  fill_in;
    logic                  merge;
    logic                  entry_clk;
    logic [LANES-1:0]      pending_q;
    logic [1:0]            kind_q;
    logic                  eot_q;
    logic [TILE_WIDTH-1:0] tile_q;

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

    tl1_clock_gate u_gate (
      .clk       (clk),
      .enable    (fill_in),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      kind_q <= entry_kind;
      eot_q <= entry_eot;
      tile_q <= entry_tile;
    end

    assign pending[e] = pending_q;
    assign kind[e] = kind_q;
    assign eot[e] = eot_q;
    assign tile[e] = tile_q;
  end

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
`endif

  // Head
  assign head_present = head != entry_tail;
  assign head_done = pending[head_index] == '0;
  assign leave = head_present & head_done & out_room;
  assign leave_kind = kind[head_index];
  assign leave_eot = eot[head_index];
  assign leave_tile = tile[head_index];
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
