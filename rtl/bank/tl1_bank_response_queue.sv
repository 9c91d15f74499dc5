// Response queue. The head register drives the bresp outputs, and the other
// entries are a circular store behind it. A response pushed into an empty
// queue, or into one whose only entry leaves on the same edge, goes straight
// into the head, so a hit stream leaves one response per cycle.
module tl1_bank_response_queue
  import tl1_pkg::*;
#(
  parameter int DEPTH = 8
) (
  input  logic                         clk,
  input  logic                         reset,
  input  logic                         scan_en,

  // Push at edge 7
  input  logic                         push,
  input  logic [ROB_INDEX_WIDTH-1:0]   push_rob,
  input  logic [LANES-1:0]             push_lanes,
  input  logic [LANES*TEXEL_WIDTH-1:0] push_data,

  // Response port
  output logic                         bresp_valid,
  input  logic                         bresp_ready,
  output logic [ROB_INDEX_WIDTH-1:0]   bresp_rob,
  output logic [LANES-1:0]             bresp_lanes,
  output logic [LANES*TEXEL_WIDTH-1:0] bresp_data,
  output logic                         pop
);

  localparam int STORE_DEPTH = DEPTH - 1;
  localparam int POINTER_WIDTH = $clog2(STORE_DEPTH);
  localparam int COUNT_WIDTH = $clog2(STORE_DEPTH + 1);
  localparam int ENTRY_BITS = ROB_INDEX_WIDTH + LANES + LANES * TEXEL_WIDTH;

  logic [ENTRY_BITS-1:0]    store_entry [STORE_DEPTH];
  logic [POINTER_WIDTH-1:0] store_write;
  logic [POINTER_WIDTH-1:0] store_read;
  logic [COUNT_WIDTH-1:0]   store_count;
  logic                     store_empty;
  logic                     store_push;
  logic                     head_from_push;
  logic                     head_from_store;
  logic                     head_load;
  logic                     head_clk;
  logic [ENTRY_BITS-1:0]    push_entry;
  logic [ENTRY_BITS-1:0]    head_next;

  function automatic logic [POINTER_WIDTH-1:0] next_pointer(input logic [POINTER_WIDTH-1:0] pointer);
    if (pointer == POINTER_WIDTH'(STORE_DEPTH - 1)) begin
      return '0;
    end
    return pointer + 1'b1;
  endfunction

  assign pop = bresp_valid & bresp_ready;
  assign store_empty = store_count == '0;
  assign head_from_push = push & (~bresp_valid | (pop & store_empty));
  assign head_from_store = pop & ~store_empty;
  assign head_load = head_from_push | head_from_store;
  assign store_push = push & ~head_from_push;
  assign push_entry = {push_rob, push_lanes, push_data};
  assign head_next = head_from_store ? store_entry[store_read] : push_entry;

  // Store entries
  for (genvar i = 0; i < STORE_DEPTH; i++) begin : g_store
    logic                  entry_clk;
    logic [ENTRY_BITS-1:0] entry;

    tl1_clock_gate u_gate (
      .clk       (clk),
      .enable    (store_push & (store_write == POINTER_WIDTH'(i))),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry <= push_entry;
    end

    assign store_entry[i] = entry;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      store_write <= '0;
      store_read <= '0;
      store_count <= '0;
    end else begin
      if (store_push) begin
        store_write <= next_pointer(store_write);
      end
      if (head_from_store) begin
        store_read <= next_pointer(store_read);
      end
      store_count <= store_count + COUNT_WIDTH'(store_push) - COUNT_WIDTH'(head_from_store);
    end
  end

  // Head register
  tl1_clock_gate u_head_gate (
    .clk       (clk),
    .enable    (head_load),
    .scan_en   (scan_en),
    .gated_clk (head_clk)
  );

  always_ff @(posedge head_clk) begin
    {bresp_rob, bresp_lanes, bresp_data} <= head_next;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      bresp_valid <= 1'b0;
    end else begin
      bresp_valid <= head_load | (bresp_valid & ~bresp_ready);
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
      store_no_overflow: assert (!store_push || store_count < COUNT_WIDTH'(STORE_DEPTH) || head_from_store);
    end
  end
`endif

endmodule
