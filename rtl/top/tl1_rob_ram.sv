// Reorder buffer texel store for two lanes
module tl1_rob_ram
  import tl1_pkg::*;
(
  input  logic                       clk,
  input  logic                       write_enable,
  input  logic [ROB_INDEX_WIDTH-1:0] write_index,
  input  logic [2*TEXEL_WIDTH-1:0]   write_data,
  input  logic [2*TEXEL_WIDTH-1:0]   write_mask,
  input  logic                       read_enable,
  input  logic [ROB_INDEX_WIDTH-1:0] read_index,
  output logic [2*TEXEL_WIDTH-1:0]   read_data
);

  fakeregfile_128x64 u_macro (
    .wclk      (clk),
    .wen_in    (write_enable),
    .waddr_in  (write_index),
    .wdata_in  (write_data),
    .wmask_in  (write_mask),
    .rclk      (clk),
    .ren_in    (read_enable),
    .raddr_in  (read_index),
    .rdata_out (read_data)
  );

endmodule
