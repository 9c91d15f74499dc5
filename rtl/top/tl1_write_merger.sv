// Each cycle the write merger writes the oldest reorder buffer index found at the four response
// heads, with the texels of every head that holds that index. Age is taken relative to a copy
// of the reorder buffer head that is one cycle old and sits here, away from the head flops, so
// index a is older than b when (a < b) differs from whether exactly one of them has wrapped
// below that copy.
module tl1_write_merger
  import tl1_pkg::*;
(
  input  logic                                      clk,
  input  logic                                      reset,
  input  logic [BANKS-1:0]                          response_valid,
  input  logic [BANKS-1:0][ROB_INDEX_WIDTH-1:0]     response_rob,
  input  logic [BANKS-1:0][LANES-1:0]               response_lanes,
  input  logic [BANKS-1:0][LANES*TEXEL_WIDTH-1:0]   response_data,
  input  logic [ROB_INDEX_WIDTH-1:0]                head_index,
  output logic [BANKS-1:0]                          response_pop,
  output logic                                      write_valid,
  output logic [ROB_INDEX_WIDTH-1:0]                write_index,
  output logic [LANES-1:0]                          write_lanes,
  output logic [LANES*TEXEL_WIDTH-1:0]              write_data
);

  logic [ROB_INDEX_WIDTH-1:0]  age_head;
  logic [BANKS-1:0]            below_head;
  logic [BANKS-1:0][BANKS-1:0] younger;
  logic [BANKS-1:0]            select;

  // Head copy
  always_ff @(posedge clk) begin
    age_head <= head_index;
  end

`ifndef SYNTHESIS
  // Simulation only. Assertions are judged once a reset of two cycles or more has acted, since the
  // banks' gate-level runs start the top's flops, the reset pipeline's too, from random states.
  logic [1:0] reset_cycles = '0;
  wire reset_seen = reset_cycles == 2'd2;
  always_ff @(posedge clk) reset_cycles <= reset_seen ? 2'd2 : reset ? reset_cycles + 1'b1 : 2'd0;
  // The late copy orders the responses as the head itself would, unless one of them names the
  // entry that left at the last edge. That place is allocated again no earlier than this cycle,
  // and its response takes at least eight more to come back.
  always_ff @(posedge clk) begin
    if (reset_seen && !reset) begin
      for (int b = 0; b < BANKS; b++) begin
        assert (!(response_valid[b] && age_head != head_index && response_rob[b] == age_head));
      end
    end
  end
`endif

  // Oldest index
  for (genvar b = 0; b < BANKS; b++) begin : g_age
    assign below_head[b] = response_rob[b] < age_head;
  end

  for (genvar b = 0; b < BANKS; b++) begin : g_select
    for (genvar c = 0; c < BANKS; c++) begin : g_other
      if (c == b) begin : g_self
        assign younger[b][c] = 1'b0;
      end else begin : g_compare
        assign younger[b][c] = response_valid[c] & ((response_rob[c] < response_rob[b]) ^ below_head[c] ^ below_head[b]);
      end
    end

    assign select[b] = response_valid[b] & ~|younger[b];
  end

  // Merged write
  for (genvar i = 0; i < LANES; i++) begin : g_lane
    logic [BANKS-1:0][TEXEL_WIDTH-1:0] texel;

    for (genvar b = 0; b < BANKS; b++) begin : g_bank
      assign texel[b] = {TEXEL_WIDTH{select[b] & response_lanes[b][i]}} & response_data[b][TEXEL_WIDTH*i +: TEXEL_WIDTH];
    end

    assign write_data[TEXEL_WIDTH*i +: TEXEL_WIDTH] = texel[0] | texel[1] | texel[2] | texel[3];
  end

  always_comb begin
    write_index = '0;
    write_lanes = '0;
    for (int b = 0; b < BANKS; b++) begin
      write_index = write_index | ({ROB_INDEX_WIDTH{select[b]}} & response_rob[b]);
      write_lanes = write_lanes | ({LANES{select[b]}} & response_lanes[b]);
    end
  end

  assign write_valid = |select;
  assign response_pop = select;

endmodule
