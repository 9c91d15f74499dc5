// Data stage. Macro k holds bytes 16k to 16k+15 of every line at row
// {set, way}, so one read of the hit way gives the whole line and a fill
// writes it in one cycle. At edge 7 each lane of the mask takes its word from
// the line, read from the macros for a lookup or from the fill buffer for a
// drain. Each chunk of the line comes from its macro when that macro was
// read and from the fill buffer otherwise, which splits the source select
// into four registers of 128 loads each.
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

  localparam int CHUNK_BITS = LINE_BITS / WAYS;
  localparam int LINE_WORDS = LINE_BITS / TEXEL_WIDTH;

  logic [CHUNK_BITS-1:0]  chunk_data [WAYS];
  logic [WAYS-1:0]        chunk_from_macro;
  logic [LINE_BITS-1:0]   line;
  logic [TEXEL_WIDTH-1:0] line_words [LINE_WORDS];
  logic                   data_hit;
  logic [4*LANES-1:0]     data_words;

  // Data macros
  for (genvar k = 0; k < WAYS; k++) begin : g_chunk
    tl1_data_ram u_data_ram (
      .clk        (clk),
      .enable     (check_data_enable[k]),
      .write      (check_data_write),
      .address    ({check_set, check_way}),
      .write_data (fill_line[CHUNK_BITS*k +: CHUNK_BITS]),
      .read_data  (chunk_data[k])
    );

    assign line[CHUNK_BITS*k +: CHUNK_BITS] = chunk_from_macro[k] ? chunk_data[k] : fill_line[CHUNK_BITS*k +: CHUNK_BITS];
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
    data_words <= check_words;
    chunk_from_macro <= check_data_enable;
  end

  // Word mux per lane
  for (genvar w = 0; w < LINE_WORDS; w++) begin : g_word
    assign line_words[w] = line[TEXEL_WIDTH*w +: TEXEL_WIDTH];
  end

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    assign response_data[TEXEL_WIDTH*lane +: TEXEL_WIDTH] = line_words[data_words[4*lane +: 4]];
  end

  assign response_push = data_hit | data_drain;

endmodule
