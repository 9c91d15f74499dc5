// Miss arbiter with one holding register per bank behind the registered miss_ready, served
// round-robin into the L2 request output register
module tl1_miss_arbiter
  import tl1_pkg::*;
(
  input  logic                                clk,
  input  logic                                reset,
  input  logic                                port_reset,
  input  logic [BANKS-1:0]                    miss_valid,
  output logic [BANKS-1:0]                    miss_ready,
  input  logic [BANKS-1:0][TAG_WIDTH-1:0]     miss_tag,
  input  logic [BANKS-1:0][SET_WIDTH-1:0]     miss_set,
  input  logic [BANKS-1:0][5:0]               miss_id,
  output logic                                l2_req_valid,
  input  logic                                l2_req_ready,
  output logic [LINE_WIDTH-1:0]               l2_req_line,
  output logic [7:0]                          l2_req_id
);

  logic [BANKS-1:0]                held_valid;
  logic [BANKS-1:0]                held_valid_next;
  logic [BANKS-1:0][TAG_WIDTH-1:0] held_tag;
  logic [BANKS-1:0][SET_WIDTH-1:0] held_set;
  logic [BANKS-1:0][5:0]           held_id;
  logic [BANKS-1:0]                capture;
  logic [1:0]                      last_grant;
  logic [BANKS-1:0]                grant;
  logic [1:0]                      grant_bank;
  logic                            output_free;
  logic                            send;

  assign capture = miss_valid & miss_ready;

  // Holding registers
  always_ff @(posedge clk) begin
    for (int b = 0; b < BANKS; b++) begin
      if (capture[b]) begin
        held_tag[b] <= miss_tag[b];
        held_set[b] <= miss_set[b];
        held_id[b] <= miss_id[b];
      end
    end
  end

  // Round-robin grant after the last bank served
  always_comb begin
    grant = '0;
    grant_bank = last_grant;
    for (int offset = BANKS; offset >= 1; offset--) begin
      if (held_valid[2'(last_grant + 2'(offset))]) begin
        grant = '0;
        grant[2'(last_grant + 2'(offset))] = 1'b1;
        grant_bank = 2'(last_grant + 2'(offset));
      end
    end
  end

  assign output_free = ~l2_req_valid | l2_req_ready;
  assign send = output_free & (|held_valid);
  assign held_valid_next = (held_valid & ~({BANKS{send}} & grant)) | capture;

  always_ff @(posedge clk) begin
    if (reset) begin
      held_valid <= '0;
      miss_ready <= '0;
      last_grant <= 2'(BANKS - 1);
    end else begin
      held_valid <= held_valid_next;
      miss_ready <= ~held_valid_next;
      if (send) begin
        last_grant <= grant_bank;
      end
    end
  end

  // L2 request register
  always_ff @(posedge clk) begin
    if (port_reset) begin
      l2_req_valid <= 1'b0;
    end else if (output_free) begin
      l2_req_valid <= |held_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (send) begin
      l2_req_line <= {held_tag[grant_bank], held_set[grant_bank], grant_bank};
      l2_req_id <= {grant_bank, held_id[grant_bank]};
    end
  end

endmodule
