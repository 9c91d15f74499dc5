// A data channel holds the two data macros of one fill beat, which face each
// other across a routing channel, and the first step of the texel extraction.
// Each chunk is taken from its macro when that macro was read and from the
// fill buffer's half of the line otherwise, and each lane then picks its word
// from the channel's two chunks. Only the four lane words leave the channel.
module tl1_bank_data_channel
  import tl1_pkg::*;
(
  input  logic                         clk,

  // Check register
  input  logic [1:0]                   check_data_enable,
  input  logic                         check_data_write,
  input  logic [SET_WIDTH-1:0]         check_set,
  input  logic [1:0]                   check_way,
  input  logic [3*LANES-1:0]           check_words,

  // Fill buffer half of this beat
  input  logic [BEAT_BITS-1:0]         fill_half,

  // Lane words of this channel
  output logic [LANES*TEXEL_WIDTH-1:0] lane_data
);

  localparam int CHUNK_BITS = BEAT_BITS / 2;
  localparam int CHANNEL_WORDS = BEAT_BITS / TEXEL_WIDTH;

  logic [CHUNK_BITS-1:0]  read_data [2];
  logic [1:0]             chunk_from_macro;
  logic [BEAT_BITS-1:0]   half_line;
  logic [TEXEL_WIDTH-1:0] half_words [CHANNEL_WORDS];
  logic [3*LANES-1:0]     word_select;

  // Data macros
  for (genvar k = 0; k < 2; k++) begin : g_chunk
    tl1_data_ram u_data_ram (
      .clk        (clk),
      .enable     (check_data_enable[k]),
      .write      (check_data_write),
      .address    ({check_set, check_way}),
      .write_data (fill_half[CHUNK_BITS*k +: CHUNK_BITS]),
      .read_data  (read_data[k])
    );

    assign half_line[CHUNK_BITS*k +: CHUNK_BITS] = chunk_from_macro[k] ? read_data[k] : fill_half[CHUNK_BITS*k +: CHUNK_BITS];
  end

  // Each channel keeps its own copy of the lane word selects, so that the
  // select nets stay between its two macros.
  always_ff @(posedge clk) begin
    chunk_from_macro <= check_data_enable;
    word_select <= check_words;
  end

  // Word mux per lane
  for (genvar w = 0; w < CHANNEL_WORDS; w++) begin : g_word
    assign half_words[w] = half_line[TEXEL_WIDTH*w +: TEXEL_WIDTH];
  end

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    assign lane_data[TEXEL_WIDTH*lane +: TEXEL_WIDTH] = half_words[word_select[3*lane +: 3]];
  end

endmodule
