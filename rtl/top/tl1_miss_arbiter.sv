// Miss arbiter. Each bank's miss is taken into a holding register, and the banks are served
// round-robin into a two-entry output queue whose head drives the L2 request port through a
// 2:1 multiplexer. The queue is there so that l2_req_ready, which arrives late from the L2
// crossbar, reaches only the read pointer and the two entry valid flops, never the load
// enables of the 42 request bits. Each transfer at the port is registered once more, with its
// ID, for the fill router's table of outstanding requests.
module tl1_miss_arbiter
  import tl1_pkg::*;
(
  input  logic                                clk,
  input  logic                                reset,
  input  logic                                port_reset,
  input  logic                                bank_port_reset,
  input  logic                                scan_en,
  input  logic [BANKS-1:0]                    miss_valid,
  output logic [BANKS-1:0]                    miss_ready,
  input  logic [BANKS-1:0][TAG_WIDTH-1:0]     miss_tag,
  input  logic [BANKS-1:0][SET_WIDTH-1:0]     miss_set,
  input  logic [BANKS-1:0][5:0]               miss_id,
  output logic                                l2_req_valid,
  input  logic                                l2_req_ready,
  output logic [LINE_WIDTH-1:0]               l2_req_line,
  output logic [7:0]                          l2_req_id,
  output logic                                sent_valid,
  output logic [7:0]                          sent_id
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
  logic                            send;
  logic [1:0]                      entry_valid;
  logic [1:0]                      entry_valid_next;
  logic [LINE_WIDTH-1:0]           entry_line [2];
  logic [7:0]                      entry_id [2];
  logic                            write_pointer;
  logic                            read_pointer;
  logic                            pop;

  assign capture = miss_valid & miss_ready;

  // Holding registers
  for (genvar b = 0; b < BANKS; b++) begin : g_held
    logic                 held_clk;
    logic [TAG_WIDTH-1:0] tag_q;
    logic [SET_WIDTH-1:0] set_q;
    logic [5:0]           id_q;

    tl1_clock_gate u_gate (
      .clk       (clk),
      .enable    (capture[b]),
      .scan_en   (scan_en),
      .gated_clk (held_clk)
    );

    always_ff @(posedge held_clk) begin
      tag_q <= miss_tag[b];
      set_q <= miss_set[b];
      id_q <= miss_id[b];
    end

    assign held_tag[b] = tag_q;
    assign held_set[b] = set_q;
    assign held_id[b] = id_q;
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

  assign send = ~entry_valid[write_pointer] & (|held_valid);
  assign held_valid_next = (held_valid & ~({BANKS{send}} & grant)) | capture;

  always_ff @(posedge clk) begin
    if (reset) begin
      held_valid <= '0;
      last_grant <= 2'(BANKS - 1);
    end else begin
      held_valid <= held_valid_next;
      if (send) begin
        last_grant <= grant_bank;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (bank_port_reset) begin
      miss_ready <= '0;
    end else begin
      miss_ready <= ~held_valid_next;
    end
  end

  // Output queue control, the only logic that sees l2_req_ready
  assign pop = entry_valid[read_pointer] & l2_req_ready;

  always_comb begin
    entry_valid_next = entry_valid;
    if (pop) begin
      entry_valid_next[read_pointer] = 1'b0;
    end
    if (send) begin
      entry_valid_next[write_pointer] = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (port_reset) begin
      entry_valid <= '0;
      write_pointer <= 1'b0;
      read_pointer <= 1'b0;
    end else begin
      entry_valid <= entry_valid_next;
      write_pointer <= write_pointer ^ send;
      read_pointer <= read_pointer ^ pop;
    end
  end

  // Queue entries
  always_ff @(posedge clk) begin
    for (int e = 0; e < 2; e++) begin
      if (send && write_pointer == 1'(e)) begin
        entry_line[e] <= {held_tag[grant_bank], held_set[grant_bank], grant_bank};
        entry_id[e] <= {grant_bank, held_id[grant_bank]};
      end
    end
  end

  // L2 request port, from the head entry
  assign l2_req_valid = entry_valid[read_pointer];
  assign l2_req_line = entry_line[read_pointer];
  assign l2_req_id = entry_id[read_pointer];

  // Transfers at the port, one edge later. The ID register loads at every edge, so that
  // l2_req_ready reaches only the sent_valid flop.
  always_ff @(posedge clk) begin
    if (port_reset) begin
      sent_valid <= 1'b0;
    end else begin
      sent_valid <= pop;
    end
  end

  always_ff @(posedge clk) begin
    sent_id <= l2_req_id;
  end

endmodule
