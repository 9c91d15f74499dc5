// Crossbar output registers toward the four banks
module tl1_crossbar
  import tl1_pkg::*;
(
  input  logic                                      clk,
  input  logic                                      bank_port_reset,
  input  logic                                      scan_en,
  input  logic                                      dispatch_valid,
  input  logic [ROB_INDEX_WIDTH-1:0]                dispatch_rob,
  input  logic [1:0]                                dispatch_cmd,
  input  logic [1:0]                                dispatch_arg,
  input  logic [BANKS-1:0]                          dispatch_bank_valid,
  input  logic [BANKS-1:0][LANES-1:0]               dispatch_bank_lanes,
  input  logic [BANKS-1:0][LANES-1:0]               dispatch_bank_lead,
  input  logic [LANES-1:0][TAG_WIDTH+SET_WIDTH-1:0] dispatch_line,
  input  logic [LANES-1:0][WORD_WIDTH-1:0]          dispatch_word,
  output logic [BANKS-1:0]                          breq_valid,
  output logic [BANKS-1:0][1:0]                     breq_cmd,
  output logic [BANKS-1:0][ROB_INDEX_WIDTH-1:0]     breq_rob,
  output logic [BANKS-1:0][LANES-1:0]               breq_lanes,
  output logic [BANKS-1:0][TAG_WIDTH-1:0]           breq_tag,
  output logic [BANKS-1:0][SET_WIDTH-1:0]           breq_set,
  output logic [BANKS-1:0][LANES*WORD_WIDTH-1:0]    breq_words,
  output logic [BANKS-1:0][1:0]                     breq_arg
);

  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    logic                         send;
    logic                         valid_q;
    logic [TAG_WIDTH+SET_WIDTH-1:0] line;
    logic                         bank_clk;
    logic [1:0]                   cmd_q;
    logic [ROB_INDEX_WIDTH-1:0]   rob_q;
    logic [LANES-1:0]             lanes_q;
    logic [TAG_WIDTH+SET_WIDTH-1:0] line_q;
    logic [LANES*WORD_WIDTH-1:0]  words_q;
    logic [1:0]                   arg_q;

    assign send = dispatch_valid & dispatch_bank_valid[b];

    // Line of the bank's lead lane
    always_comb begin
      line = '0;
      for (int i = 0; i < LANES; i++) begin
        line = line | ({(TAG_WIDTH+SET_WIDTH){dispatch_bank_lead[b][i]}} & dispatch_line[i]);
      end
    end

    always_ff @(posedge clk) begin
      if (bank_port_reset) begin
        valid_q <= 1'b0;
      end else begin
        valid_q <= send;
      end
    end

    tl1_clock_gate u_gate (
      .clk       (clk),
      .enable    (send),
      .scan_en   (scan_en),
      .gated_clk (bank_clk)
    );

    always_ff @(posedge bank_clk) begin
      cmd_q <= dispatch_cmd;
      rob_q <= dispatch_rob;
      lanes_q <= dispatch_bank_lanes[b];
      line_q <= line;
      words_q <= dispatch_word;
      arg_q <= dispatch_arg;
    end

    assign breq_valid[b] = valid_q;
    assign breq_cmd[b] = cmd_q;
    assign breq_rob[b] = rob_q;
    assign breq_lanes[b] = lanes_q;
    assign breq_tag[b] = line_q[SET_WIDTH +: TAG_WIDTH];
    assign breq_set[b] = line_q[SET_WIDTH-1:0];
    assign breq_words[b] = words_q;
    assign breq_arg[b] = arg_q;
  end

endmodule
