// The coalescer splits the request at the input head into bank requests and loads the dispatch
// register. Lanes on one 64-byte line share one bank request. When a bank holds two or more
// distinct lines, each pass sends the line of the lowest remaining lane of every bank and the
// quad stays at the head until its last pass. The first pass allocates the reorder buffer
// entry, and reserves a place of its side queue for a configuration packet or an end-of-tile
// quad. Every bank request spends one credit of its bank.
module tl1_coalescer
  import tl1_pkg::*;
(
  input  logic                                       clk,
  input  logic                                       reset,
  input  logic                                       scan_en,
  input  logic                                       head_valid,
  input  logic [1:0]                                 head_op,
  input  logic [LANES*ADDR_WIDTH-1:0]                head_addr,
  input  logic [TILE_WIDTH-1:0]                      head_tile,
  input  logic                                       head_eot,
  output logic                                       head_pop,
  input  logic [ROB_INDEX_WIDTH-1:0]                 alloc_index,
  input  logic                                       alloc_room,
  output logic                                       alloc,
  input  logic                                       side_room,
  output logic                                       side_reserve,
  input  logic                                       config_room,
  output logic                                       config_reserve,
  input  logic [BANKS-1:0]                           bank_credit,
  output logic                                       dispatch_valid,
  output logic                                       dispatch_first,
  output logic [ROB_INDEX_WIDTH-1:0]                 dispatch_rob,
  output logic [1:0]                                 dispatch_kind,
  output logic                                       dispatch_eot,
  output logic [TILE_WIDTH-1:0]                      dispatch_tile,
  output logic [TEXEL_WIDTH-1:0]                     dispatch_value,
  output logic [1:0]                                 dispatch_cmd,
  output logic [1:0]                                 dispatch_arg,
  output logic [BANKS-1:0]                           dispatch_bank_valid,
  output logic [BANKS-1:0][LANES-1:0]                dispatch_bank_lanes,
  output logic [BANKS-1:0][LANES-1:0]                dispatch_bank_lead,
  output logic [LANES-1:0][TAG_WIDTH+SET_WIDTH-1:0]  dispatch_line,
  output logic [LANES-1:0][WORD_WIDTH-1:0]           dispatch_word
);

  localparam int CREDIT_WIDTH = $clog2(PRQ_DEPTH + 1);

  logic [LANES-1:0][LINE_WIDTH-1:0] lane_line;
  logic [LANES-1:0][1:0]            lane_bank;
  logic [LANES-1:0]                 done_lanes;
  logic [LANES-1:0]                 remaining;
  logic [LANES-1:0]                 lane_lead;
  logic [LANES-1:0]                 lane_selected;
  logic [3:0]                       command;
  logic                             is_quad;
  logic                             is_config;
  logic                             is_rejected;
  logic                             is_ref_write;
  logic                             is_bank_command;
  logic                             needs_side;
  logic [BANKS-1:0]                 bank_valid;
  logic [BANKS-1:0][LANES-1:0]      bank_lanes;
  logic [BANKS-1:0][LANES-1:0]      bank_lead;
  logic [1:0]                       entry_kind;
  logic [1:0]                       bank_cmd;
  logic                             first_pass;
  logic                             last_pass;
  logic                             credits_met;
  logic                             fire;
  logic [BANKS-1:0][CREDIT_WIDTH-1:0] credit;
  logic [BANKS-1:0][CREDIT_WIDTH-1:0] credit_next;
  logic [BANKS-1:0]                 credit_ok;
  logic                             dispatch_clk;

  // Lane fields
  for (genvar i = 0; i < LANES; i++) begin : g_lane
    assign lane_line[i] = head_addr[ADDR_WIDTH*i+6 +: LINE_WIDTH];
    assign lane_bank[i] = head_addr[ADDR_WIDTH*i+6 +: 2];
  end

  assign remaining = ~done_lanes;

  // Lanes of this pass
  always_comb begin
    for (int i = 0; i < LANES; i++) begin
      lane_lead[i] = remaining[i];
      for (int j = 0; j < LANES; j++) begin
        if (j < i && remaining[j] && lane_bank[j] == lane_bank[i]) begin
          lane_lead[i] = 1'b0;
        end
      end
    end
    for (int i = 0; i < LANES; i++) begin
      lane_selected[i] = lane_lead[i];
      for (int j = 0; j < LANES; j++) begin
        if (j < i && lane_lead[j] && lane_line[j] == lane_line[i]) begin
          lane_selected[i] = remaining[i];
        end
      end
    end
  end

  // Opcode and command
  assign command = head_addr[3:0];
  assign is_quad = head_op == OP_QUAD;
  assign is_config = head_op == OP_CONFIG;
  assign is_rejected = head_op[1];
  assign is_ref_write = is_config & (command == CMD_REF_WRITE);
  assign is_bank_command = is_config & (command == CMD_SCRUB_CONTROL || command == CMD_PARITY_INJECT);
  assign needs_side = ~is_quad | head_eot;

  always_comb begin
    if (is_quad) begin
      entry_kind = ENTRY_QUAD;
    end else if (command == CMD_REF_WRITE) begin
      entry_kind = ENTRY_REF_WRITE;
    end else if (command == CMD_FLAG_CLEAR) begin
      entry_kind = ENTRY_FLAG_CLEAR;
    end else begin
      entry_kind = ENTRY_NONE;
    end
  end

  always_comb begin
    if (!is_quad && command == CMD_SCRUB_CONTROL) begin
      bank_cmd = BANK_SCRUB_CONTROL;
    end else if (!is_quad && command == CMD_PARITY_INJECT) begin
      bank_cmd = BANK_PARITY_INJECT;
    end else begin
      bank_cmd = BANK_LOOKUP;
    end
  end

  // Bank map
  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    for (genvar i = 0; i < LANES; i++) begin : g_lane
      assign bank_lanes[b][i] = is_quad & lane_selected[i] & (lane_bank[i] == 2'(b));
      assign bank_lead[b][i] = is_quad ? lane_lead[i] & (lane_bank[i] == 2'(b)) : 1'(i == 0);
    end

    assign bank_valid[b] = (|bank_lanes[b]) | (is_bank_command & (lane_bank[0] == 2'(b)));
  end

  // Dispatch decision
  assign first_pass = done_lanes == '0;
  assign last_pass = ~is_quad | ((remaining & ~lane_selected) == '0);
  assign credits_met = &(~bank_valid | credit_ok);
  assign fire = head_valid & ~is_rejected & (alloc_room | ~first_pass) & (side_room | ~first_pass | ~needs_side)
                & credits_met & (config_room | ~is_ref_write);
  assign head_pop = (head_valid & is_rejected) | (fire & last_pass);
  assign alloc = fire & last_pass;
  assign side_reserve = fire & first_pass & needs_side;
  assign config_reserve = fire & is_ref_write;

  always_ff @(posedge clk) begin
    if (reset) begin
      done_lanes <= '0;
    end else if (head_pop) begin
      done_lanes <= '0;
    end else if (fire) begin
      done_lanes <= done_lanes | lane_selected;
    end
  end

  // Bank credits
  for (genvar b = 0; b < BANKS; b++) begin : g_credit
    assign credit_next[b] = credit[b] + CREDIT_WIDTH'(bank_credit[b]) - CREDIT_WIDTH'(fire & bank_valid[b]);

    always_ff @(posedge clk) begin
      if (reset) begin
        credit[b] <= CREDIT_WIDTH'(PRQ_DEPTH);
        credit_ok[b] <= 1'b1;
      end else begin
        credit[b] <= credit_next[b];
        credit_ok[b] <= credit_next[b] != '0;
      end
    end
  end

`ifndef SYNTHESIS
  // Simulation only. Assertions are judged once a reset of two cycles or more has acted, since the
  // banks' gate-level runs start the top's flops, the reset pipeline's too, from random states.
  logic [1:0] reset_cycles = '0;
  wire reset_seen = reset_cycles == 2'd2;
  always_ff @(posedge clk) reset_cycles <= reset_seen ? 2'd2 : reset ? reset_cycles + 1'b1 : 2'd0;
  // A bank never returns more credits than it was given.
  always_ff @(posedge clk) begin
    if (reset_seen && !reset) begin
      for (int b = 0; b < BANKS; b++) begin
        assert (credit_next[b] <= CREDIT_WIDTH'(PRQ_DEPTH));
      end
    end
  end
`endif

  // Dispatch register
  always_ff @(posedge clk) begin
    if (reset) begin
      dispatch_valid <= 1'b0;
    end else begin
      dispatch_valid <= fire;
    end
  end

  tl1_clock_gate u_dispatch_gate (
    .clk       (clk),
    .enable    (head_valid),
    .scan_en   (scan_en),
    .gated_clk (dispatch_clk)
  );

  always_ff @(posedge dispatch_clk) begin
    dispatch_first <= first_pass;
    dispatch_rob <= alloc_index;
    dispatch_kind <= entry_kind;
    dispatch_eot <= head_eot;
    dispatch_tile <= head_tile;
    dispatch_value <= head_addr[ADDR_WIDTH +: TEXEL_WIDTH];
    dispatch_cmd <= bank_cmd;
    dispatch_arg <= head_addr[ADDR_WIDTH +: 2];
    dispatch_bank_valid <= bank_valid;
    dispatch_bank_lanes <= bank_lanes;
    dispatch_bank_lead <= bank_lead;
    for (int i = 0; i < LANES; i++) begin
      dispatch_line[i] <= head_addr[ADDR_WIDTH*i+8 +: TAG_WIDTH+SET_WIDTH];
      dispatch_word[i] <= head_addr[ADDR_WIDTH*i+2 +: WORD_WIDTH];
    end
  end

endmodule
