// Miss queue: primary PRQ indices in the order of their miss checks, sent on
// the miss port from registers
module tl1_bank_miss_queue
  import tl1_pkg::*;
(
  input  logic                       clk,
  input  logic                       reset,

  // New primaries
  input  logic                       push,
  input  logic [PRQ_INDEX_WIDTH-1:0] push_index,

  // Line of the head entry, read from the PRQ
  output logic [PRQ_INDEX_WIDTH-1:0] head_index,
  input  logic [TAG_WIDTH-1:0]       head_tag,
  input  logic [SET_WIDTH-1:0]       head_set,

  // Miss port
  output logic                       miss_valid,
  input  logic                       miss_ready,
  output logic [TAG_WIDTH-1:0]       miss_tag,
  output logic [SET_WIDTH-1:0]       miss_set,
  output logic [5:0]                 miss_id,
  output logic                       sent
);

  localparam int COUNT_WIDTH = PRQ_INDEX_WIDTH + 1;

  logic [PRQ_INDEX_WIDTH-1:0] queue_index [PRQ_DEPTH];
  logic [PRQ_INDEX_WIDTH-1:0] queue_write;
  logic [PRQ_INDEX_WIDTH-1:0] queue_read;
  logic [COUNT_WIDTH-1:0]     queue_count;
  logic                       load;

  function automatic logic [PRQ_INDEX_WIDTH-1:0] next_pointer(input logic [PRQ_INDEX_WIDTH-1:0] pointer);
    if (pointer == PRQ_INDEX_WIDTH'(PRQ_DEPTH - 1)) begin
      return '0;
    end
    return pointer + 1'b1;
  endfunction

  assign head_index = queue_index[queue_read];
  assign sent = miss_valid & miss_ready;
  assign load = (queue_count != '0) & (~miss_valid | miss_ready);

  always_ff @(posedge clk) begin
    if (push) begin
      queue_index[queue_write] <= push_index;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      queue_write <= '0;
      queue_read <= '0;
      queue_count <= '0;
    end else begin
      if (push) begin
        queue_write <= next_pointer(queue_write);
      end
      if (load) begin
        queue_read <= next_pointer(queue_read);
      end
      queue_count <= queue_count + COUNT_WIDTH'(push) - COUNT_WIDTH'(load);
    end
  end

  // Miss port registers
  always_ff @(posedge clk) begin
    if (reset) begin
      miss_valid <= 1'b0;
    end else begin
      miss_valid <= load | (miss_valid & ~miss_ready);
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      miss_tag <= head_tag;
      miss_set <= head_set;
      miss_id <= 6'(head_index);
    end
  end

endmodule
