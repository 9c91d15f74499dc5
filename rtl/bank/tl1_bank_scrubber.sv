// Scrubber: walks the tag sets in idle slots while enabled
module tl1_bank_scrubber
  import tl1_pkg::*;
(
  input  logic                 clk,
  input  logic                 reset,
  input  logic                 slot_scrub,
  input  logic [SET_WIDTH-1:0] slot_set,
  input  logic                 control_take,
  input  logic                 control_enable,
  output logic                 scrub_enable,
  output logic [SET_WIDTH-1:0] scrub_set
);

  logic [SET_WIDTH-1:0] next_set;

  // Enable, set by reset
  always_ff @(posedge clk) begin
    if (reset) begin
      scrub_enable <= 1'b1;
    end else if (control_take) begin
      scrub_enable <= control_enable;
    end
  end

  // The set advances from the slot register, so that the late slot choice
  // only selects it.
  assign scrub_set = slot_scrub ? slot_set + 1'b1 : next_set;

  always_ff @(posedge clk) begin
    if (reset) begin
      next_set <= '0;
    end else begin
      next_set <= scrub_set;
    end
  end

endmodule
