// Handshake rules at every port of the design
module tl1_tb_monitor (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         checks_on,
  input  longint       cycle,

  input  logic         req_valid,
  input  logic         req_ready,
  input  logic         tex_valid,
  input  logic         tex_ready,
  input  logic [127:0] tex_data,
  input  logic         l2_req_valid,
  input  logic         l2_req_ready,
  input  logic [33:0]  l2_req_line,
  input  logic [7:0]   l2_req_id,
  input  logic         l2_fill_valid,
  input  logic         l2_fill_ready,

  output int unsigned  error_count
);

  logic reset_before;
  logic tex_waiting;
  logic [127:0] tex_held;
  logic miss_waiting;
  logic [41:0] miss_held;

  task automatic fail(input string text);
    $display("BENCH FAIL cycle %0d: %s", cycle, text);
    error_count++;
  endtask

  initial begin
    error_count = 0;
    reset_before = 1;
    tex_waiting = 0;
    tex_held = '0;
    miss_waiting = 0;
    miss_held = '0;
  end

  always @(posedge clk) begin
    if (checks_on) begin

      // No transfer while the logic behind a port is in reset: from the edge after rst_n is
      // first sampled low until the edge after it is sampled high again
      if (reset_before) begin
        if (req_valid && req_ready) begin
          fail("request accepted while the block is in reset");
        end
        if (tex_valid && tex_ready) begin
          fail("texel transfer while the block is in reset");
        end
        if (l2_req_valid && l2_req_ready) begin
          fail($sformatf("miss request (line %h, ID %h) while the block is in reset", l2_req_line, l2_req_id));
        end
        if (l2_fill_valid && l2_fill_ready) begin
          fail("fill beat accepted while the block is in reset");
        end
      end

      // Valid held and payload stable while not ready
      if (tex_waiting && !reset_before && rst_n) begin
        if (!tex_valid) begin
          fail("tex_valid fell before its transfer");
        end else if (tex_data != tex_held) begin
          fail("tex_data changed while tex_ready was low");
        end
      end
      if (miss_waiting && !reset_before && rst_n) begin
        if (!l2_req_valid) begin
          fail("l2_req_valid fell before its transfer");
        end else if ({l2_req_line, l2_req_id} != miss_held) begin
          fail("miss request changed while l2_req_ready was low");
        end
      end
    end

    tex_waiting = tex_valid && !tex_ready;
    tex_held = tex_data;
    miss_waiting = l2_req_valid && !l2_req_ready;
    miss_held = {l2_req_line, l2_req_id};
    reset_before = !rst_n;
  end

endmodule
