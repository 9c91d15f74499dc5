// Data stage. Macro k holds bytes 16k to 16k+15 of every line at row
// {set, way}, so one read of the hit way gives the whole line and a fill
// writes it in one cycle. Macros 0 and 1 hold fill beat 0 and stand in
// channel 0, macros 2 and 3 hold beat 1 and stand in channel 1. At edge 7 each
// channel offers one word per lane from its own chunks, and each lane of the
// mask takes the word of the channel that holds it.
module tl1_bank_data_stage
  import tl1_pkg::*;
(
  input  logic                       clk,
  input  logic                       reset,

  // Check register
  input  logic                       check_hit,
  input  logic                       check_drain,
  input  logic [WAYS-1:0]            check_data_enable,
  input  logic                       check_data_write,
  input  logic [SET_WIDTH-1:0]       check_set,
  input  logic [1:0]                 check_way,
  input  logic [ROB_INDEX_WIDTH-1:0] check_rob,
  input  logic [LANES-1:0]           check_lanes,
  input  logic [4*LANES-1:0]         check_words,

  // Fill buffer
  input  logic [LINE_BITS-1:0]       fill_line,

  // Data register
  output logic                       data_drain,

  // Response
  output logic                       response_push,
  output logic [ROB_INDEX_WIDTH-1:0] response_rob,
  output logic [LANES-1:0]           response_lanes,
  output logic [LANES*TEXEL_WIDTH-1:0] response_data
);

  logic [3*LANES-1:0]           channel_words;
  logic [LANES*TEXEL_WIDTH-1:0] channel_data [2];
  logic [LANES-1:0]             lane_channel;
  logic                         data_hit;

  // Word within the channel, per lane
  for (genvar lane = 0; lane < LANES; lane++) begin : g_channel_word
    assign channel_words[3*lane +: 3] = check_words[4*lane +: 3];
  end

  // Data channels
  for (genvar c = 0; c < 2; c++) begin : g_channel
    tl1_bank_data_channel u_channel (
      .clk               (clk),
      .check_data_enable (check_data_enable[2*c +: 2]),
      .check_data_write  (check_data_write),
      .check_set         (check_set),
      .check_way         (check_way),
      .check_words       (channel_words),
      .fill_half         (fill_line[BEAT_BITS*c +: BEAT_BITS]),
      .lane_data         (channel_data[c])
    );
  end

  // Data register
  always_ff @(posedge clk) begin
    if (reset) begin
      data_hit <= 1'b0;
      data_drain <= 1'b0;
    end else begin
      data_hit <= check_hit;
      data_drain <= check_drain;
    end
  end

  always_ff @(posedge clk) begin
    response_rob <= check_rob;
    response_lanes <= check_lanes;
  end

  // Channel of each lane's word
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    logic [TEXEL_WIDTH-1:0] channel_word [2];

    always_ff @(posedge clk) begin
      lane_channel[lane] <= check_words[4*lane+3];
    end

    assign channel_word[0] = channel_data[0][TEXEL_WIDTH*lane +: TEXEL_WIDTH];
    assign channel_word[1] = channel_data[1][TEXEL_WIDTH*lane +: TEXEL_WIDTH];
    assign response_data[TEXEL_WIDTH*lane +: TEXEL_WIDTH] = channel_word[lane_channel[lane]];
  end

  assign response_push = data_hit | data_drain;

endmodule
