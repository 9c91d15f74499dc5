// Valid flops and tree pseudo-LRU of the bank, one entry per set.
// A fill sets its way's valid flop and points the LRU bits away from it at
// its edge 4. Lookups and scrubs clear the valid flop of a way with bad parity
// at their edge 5, and lookup hits point the LRU bits away at edge 5. When a
// fill and a lookup update one set on the same edge, the fill is applied last.
module tl1_bank_valid_lru
  import tl1_pkg::*;
(
  input  logic                 clk,
  input  logic                 reset,

  // Victim of the pending fill
  input  logic [SET_WIDTH-1:0] victim_set,
  output logic [1:0]           victim_way,

  // Valid flops of the set in the slot
  input  logic [SET_WIDTH-1:0] slot_set,
  output logic [WAYS-1:0]      slot_valid,

  // Fill at its edge 4
  input  logic                 fill_write,
  input  logic [SET_WIDTH-1:0] fill_set,
  input  logic [1:0]           fill_way,

  // Lookup or scrub at its edge 5
  input  logic [SET_WIDTH-1:0] check_set,
  input  logic [WAYS-1:0]      clear_ways,
  input  logic                 hit,
  input  logic [1:0]           hit_way
);

  logic [WAYS-1:0]      valid_bits [SETS];
  logic [2:0]           lru_bits [SETS];

  // Edge 5 updates waiting one cycle
  logic                 pending_hit;
  logic [1:0]           pending_hit_way;
  logic                 pending_fill;
  logic [1:0]           pending_fill_way;
  logic [SET_WIDTH-1:0] pending_set;
  logic [WAYS-1:0]      pending_clear;
  logic [WAYS-1:0]      fill_same_set;

  logic [WAYS-1:0]      victim_valid;
  logic [2:0]           victim_lru;

  // Bit 0 selects the pair, bits 1 and 2 the way inside each pair
  function automatic logic [2:0] point_away(input logic [2:0] bits, input logic [1:0] way);
    logic [2:0] result;
    result = bits;
    result[0] = ~way[1];
    if (way[1]) begin
      result[2] = ~way[0];
    end else begin
      result[1] = ~way[0];
    end
    return result;
  endfunction

  // A pending hit goes under a fill of the same set on the same edge
  function automatic logic [2:0] apply_pending(input logic [2:0] bits);
    logic [2:0] result;
    result = bits;
    if (pending_hit) begin
      result = point_away(result, pending_hit_way);
      if (pending_fill) begin
        result = point_away(result, pending_fill_way);
      end
    end
    return result;
  endfunction

  // The updates of edge 5 fan out to every set, which the tag compare before
  // them cannot afford. They are registered and written one edge later, and
  // every read until then sees them through these bypasses.
  for (genvar w = 0; w < WAYS; w++) begin : g_fill_same
    assign fill_same_set[w] = fill_write & (fill_set == check_set) & (fill_way == 2'(w));
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      pending_hit <= 1'b0;
      pending_clear <= '0;
    end else begin
      pending_hit <= hit;
      pending_clear <= clear_ways & ~fill_same_set;
    end
  end

  always_ff @(posedge clk) begin
    pending_set <= check_set;
    pending_hit_way <= hit_way;
    pending_fill <= |fill_same_set;
    pending_fill_way <= fill_way;
  end

  // Victim choice
  assign victim_valid = valid_bits[victim_set] & ~(victim_set == pending_set ? pending_clear : '0);
  assign victim_lru = victim_set == pending_set ? apply_pending(lru_bits[victim_set]) : lru_bits[victim_set];

  assign victim_way = ~victim_valid[0] ? 2'd0
                    : ~victim_valid[1] ? 2'd1
                    : ~victim_valid[2] ? 2'd2
                    : ~victim_valid[3] ? 2'd3
                    : victim_lru[0] ? {1'b1, victim_lru[2]}
                    : {1'b0, victim_lru[1]};

  assign slot_valid = valid_bits[slot_set] & ~(slot_set == pending_set ? pending_clear : '0);

  // Per-set updates
  for (genvar s = 0; s < SETS; s++) begin : g_set
    logic            fill_here;
    logic            pending_here;
    logic [WAYS-1:0] valid_next;
    logic [2:0]      lru_after_pending;
    logic [2:0]      lru_next;

    assign fill_here = fill_write & (fill_set == SET_WIDTH'(s));
    assign pending_here = pending_set == SET_WIDTH'(s);

    always_comb begin
      for (int w = 0; w < WAYS; w++) begin
        if (fill_here && fill_way == 2'(w)) begin
          valid_next[w] = 1'b1;
        end else if (pending_here && pending_clear[w]) begin
          valid_next[w] = 1'b0;
        end else begin
          valid_next[w] = valid_bits[s][w];
        end
      end
    end

    assign lru_after_pending = pending_here ? apply_pending(lru_bits[s]) : lru_bits[s];
    assign lru_next = fill_here ? point_away(lru_after_pending, fill_way) : lru_after_pending;

    always_ff @(posedge clk) begin
      if (reset) begin
        valid_bits[s] <= '0;
        lru_bits[s] <= '0;
      end else begin
        valid_bits[s] <= valid_next;
        lru_bits[s] <= lru_next;
      end
    end
  end

endmodule
