// Signature reference table, one word per tile
module tl1_ref_ram
  import tl1_pkg::*;
(
  input  logic                   clk,
  input  logic                   enable,
  input  logic                   write_enable,
  input  logic [TILE_WIDTH-1:0]  index,
  input  logic [TEXEL_WIDTH-1:0] write_data,
  output logic [TEXEL_WIDTH-1:0] read_data
);

  fakeram7_256x32 u_macro (
    .clk     (clk),
    .ce_in   (enable),
    .we_in   (write_enable),
    .addr_in (index),
    .wd_in   (write_data),
    .rd_out  (read_data)
  );

endmodule
