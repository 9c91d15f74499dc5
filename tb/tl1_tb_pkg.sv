// Testbench constants, memory contents and random numbers
package tl1_tb_pkg;

  // Pending-request queue entries per bank, as planned (PRQ_DEPTH of the design)
  localparam int PRQ_DEPTH = 24;

  localparam int STIM_DEPTH = 16384;
  localparam int STIM_BITS = 208;
  localparam int EXP_BITS = 136;
  localparam int HIT_LATENCY_LIMIT = 13;
  localparam int WINDOW_MIN_CYCLES = 1000;

  // Stimulus record kinds, as the reference model writes them
  localparam logic [3:0] K_END = 4'd0;
  localparam logic [3:0] K_REQ = 4'd1;
  localparam logic [3:0] K_SYNC = 4'd2;
  localparam logic [3:0] K_RESET = 4'd3;
  localparam logic [3:0] K_TEX = 4'd4;
  localparam logic [3:0] K_L2REQ = 4'd5;
  localparam logic [3:0] K_L2FILL = 4'd6;
  localparam logic [3:0] K_WAIT = 4'd7;
  localparam logic [3:0] K_RELEASE = 4'd8;
  localparam logic [3:0] K_RELEASE_ALL = 4'd9;
  localparam logic [3:0] K_STRAY = 4'd10;
  localparam logic [3:0] K_WINDOW = 4'd11;
  localparam logic [3:0] K_WAIT_L2 = 4'd12;
  localparam logic [3:0] K_STALL = 4'd13;

  // Upper bits of every word of a stray fill
  localparam logic [23:0] STRAY_MARK = 24'hBAD5EE;

  // Commands from the sequencer to the bench L2
  localparam logic [3:0] L2_RELEASE = 4'd1;
  localparam logic [3:0] L2_RELEASE_ALL = 4'd2;
  localparam logic [3:0] L2_STRAY = 4'd3;

  // Memory contents, a fixed hash of the word address shared with the reference model
  function automatic logic [31:0] memory_word(input logic [37:0] word_address);
    logic [63:0] value;
    value = {26'd0, word_address};
    value = (value ^ (value >> 17)) * 64'h9E3779B97F4A7C15;
    value = value ^ (value >> 29);
    return value[31:0];
  endfunction

  function automatic logic [255:0] fill_beat(input logic [33:0] line, input logic beat);
    logic [255:0] data;
    for (int word = 0; word < 8; word++) begin
      data[32*word +: 32] = memory_word({line, beat, word[2:0]});
    end
    return data;
  endfunction

  // xorshift32 step, one state per process
  function automatic logic [31:0] scramble(input logic [31:0] state);
    logic [31:0] value;
    value = state ^ (state << 13);
    value = value ^ (value >> 17);
    value = value ^ (value << 5);
    return value;
  endfunction

endpackage
