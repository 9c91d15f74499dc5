// Reset pipeline to the banks and reset hold of the top's own logic. rst_n is registered at the
// pin and reaches each bank through two more registers, with a shadow register standing for the
// one inside the bank. The top holds its logic in reset while any of these is low and then
// until every bank reports ready, so a bank's miss from before the reset is never taken after
// it. The port handshake registers also see the pin itself and drop at the edge that samples
// rst_n low, and the bank handshake registers are reset one edge ahead of the logic behind them.
module tl1_reset
  import tl1_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic [BANKS-1:0] bank_ready,
  output logic [BANKS-1:0] bank_rst_n,
  output logic             reset,
  output logic             port_reset,
  output logic             bank_port_reset
);

  logic             pin_rst_n;
  logic             middle_rst_n;
  logic [BANKS-1:0] bank_rst_n_q;
  logic             shadow_rst_n;
  logic             hold;

  // Register pipeline
  always_ff @(posedge clk) begin
    pin_rst_n <= rst_n;
    middle_rst_n <= pin_rst_n;
    bank_rst_n_q <= {BANKS{middle_rst_n}};
    shadow_rst_n <= &bank_rst_n_q;
  end

  assign bank_rst_n = bank_rst_n_q;

  // Reset hold
  assign hold = ~(pin_rst_n & middle_rst_n & (&bank_rst_n_q) & shadow_rst_n & (&bank_ready));

  always_ff @(posedge clk) begin
    reset <= hold;
  end

  assign port_reset = ~rst_n | hold | reset;

  // The registers that drive breq_valid, bresp_ready, miss_ready and fill_valid must already be
  // low in the first cycle of reset, or one transfer passes at the edge that resets the logic
  // behind them. This copy rises one edge before reset and falls with it, straight from a flop
  // to keep the bank port paths short.
  always_ff @(posedge clk) begin
    bank_port_reset <= ~rst_n | hold;
  end

endmodule
