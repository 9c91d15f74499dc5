// The signature unit runs a CRC-32 over the texels of every quad that leaves the reorder buffer
// head and compares it with the tile's reference at each end-of-tile quad. Entries pass two
// stages behind the head in request order. In the first the reference table is read or written
// and the CRC data term of the texels is computed, in the second the CRC state and the flag are
// updated, so reference writes, flag clears and comparisons all act in request order.
module tl1_signature
  import tl1_pkg::*;
(
  input  logic                         clk,
  input  logic                         reset,
  input  logic                         leave,
  input  logic [1:0]                   leave_kind,
  input  logic                         leave_eot,
  input  logic [TILE_WIDTH-1:0]        leave_tile,
  input  logic [LANES*TEXEL_WIDTH-1:0] read_data,
  input  logic [TEXEL_WIDTH-1:0]       config_value,
  output logic                         config_pop,
  output logic                         safety_flag
);

  localparam int CRC_WIDTH = 32;
  localparam int DATA_WIDTH = LANES * TEXEL_WIDTH;
  localparam logic [CRC_WIDTH-1:0] CRC_POLYNOMIAL = 32'hEDB88320;
  localparam logic [CRC_WIDTH-1:0] CRC_INITIAL = 32'hFFFFFFFF;

  // Reflected CRC-32 over one transfer, byte 0 and bit 0 first
  function automatic logic [CRC_WIDTH-1:0] crc_advance(input logic [CRC_WIDTH-1:0] state, input logic [DATA_WIDTH-1:0] data);
    logic [CRC_WIDTH-1:0] crc;
    crc = state;
    for (int n = 0; n < DATA_WIDTH; n++) begin
      if (crc[0] ^ data[n]) begin
        crc = (crc >> 1) ^ CRC_POLYNOMIAL;
      end else begin
        crc = crc >> 1;
      end
    end
    return crc;
  endfunction

  // State and data bits feeding each CRC bit
  function automatic logic [CRC_WIDTH*CRC_WIDTH-1:0] state_masks();
    logic [CRC_WIDTH*CRC_WIDTH-1:0] masks;
    logic [CRC_WIDTH-1:0]                column;
    masks = '0;
    for (int k = 0; k < CRC_WIDTH; k++) begin
      column = crc_advance(CRC_WIDTH'(1) << k, '0);
      for (int j = 0; j < CRC_WIDTH; j++) begin
        masks[CRC_WIDTH*j+k] = column[j];
      end
    end
    return masks;
  endfunction

  function automatic logic [CRC_WIDTH*DATA_WIDTH-1:0] data_masks();
    logic [CRC_WIDTH*DATA_WIDTH-1:0] masks;
    logic [CRC_WIDTH-1:0]                 column;
    masks = '0;
    for (int m = 0; m < DATA_WIDTH; m++) begin
      column = crc_advance('0, DATA_WIDTH'(1) << m);
      for (int j = 0; j < CRC_WIDTH; j++) begin
        masks[DATA_WIDTH*j+m] = column[j];
      end
    end
    return masks;
  endfunction

  localparam logic [CRC_WIDTH*CRC_WIDTH-1:0] STATE_MASKS = state_masks();
  localparam logic [CRC_WIDTH*DATA_WIDTH-1:0] DATA_MASKS = data_masks();

  logic                   head_quad;
  logic                   head_eot_quad;
  logic                   head_ref_write;
  logic                   head_flag_clear;
  logic [TILE_WIDTH-1:0]  head_tile;
  logic [CRC_WIDTH-1:0]   data_term;
  logic [(1<<TILE_WIDTH)-1:0] loaded;
  logic [CRC_WIDTH-1:0]   reference;
  logic                   check_quad;
  logic                   check_eot;
  logic                   check_flag_clear;
  logic                   check_loaded;
  logic [CRC_WIDTH-1:0]   check_data_term;
  logic [CRC_WIDTH-1:0]   state;
  logic [CRC_WIDTH-1:0]   state_term;
  logic [CRC_WIDTH-1:0]   state_next;
  logic                   mismatch;

  // Stage behind the head
  always_ff @(posedge clk) begin
    if (reset) begin
      head_quad <= 1'b0;
      head_eot_quad <= 1'b0;
      head_ref_write <= 1'b0;
      head_flag_clear <= 1'b0;
    end else begin
      head_quad <= leave & (leave_kind == ENTRY_QUAD);
      head_eot_quad <= leave & (leave_kind == ENTRY_QUAD) & leave_eot;
      head_ref_write <= leave & (leave_kind == ENTRY_REF_WRITE);
      head_flag_clear <= leave & (leave_kind == ENTRY_FLAG_CLEAR);
    end
  end

  always_ff @(posedge clk) begin
    head_tile <= leave_tile;
  end

  // Reference table and loaded bits
  tl1_ref_ram u_ref_ram (
    .clk          (clk),
    .enable       (head_eot_quad | head_ref_write),
    .write_enable (head_ref_write),
    .index        (head_tile),
    .write_data   (config_value),
    .read_data    (reference)
  );

  assign config_pop = head_ref_write;

  always_ff @(posedge clk) begin
    if (reset) begin
      loaded <= '0;
    end else if (head_ref_write) begin
      loaded[head_tile] <= 1'b1;
    end
  end

  // Data term of the texels
  always_comb begin
    for (int j = 0; j < CRC_WIDTH; j++) begin
      data_term[j] = ^(read_data & DATA_MASKS[DATA_WIDTH*j +: DATA_WIDTH]);
    end
  end

  // Check stage
  always_ff @(posedge clk) begin
    if (reset) begin
      check_quad <= 1'b0;
      check_eot <= 1'b0;
      check_flag_clear <= 1'b0;
    end else begin
      check_quad <= head_quad;
      check_eot <= head_eot_quad;
      check_flag_clear <= head_flag_clear;
    end
  end

  always_ff @(posedge clk) begin
    check_loaded <= loaded[head_tile];
    check_data_term <= data_term;
  end

  // CRC state
  always_comb begin
    for (int j = 0; j < CRC_WIDTH; j++) begin
      state_term[j] = ^(state & STATE_MASKS[CRC_WIDTH*j +: CRC_WIDTH]);
    end
  end

  assign state_next = state_term ^ check_data_term;
  assign mismatch = state_next != ~reference;

  always_ff @(posedge clk) begin
    if (reset) begin
      state <= CRC_INITIAL;
    end else if (check_eot) begin
      state <= CRC_INITIAL;
    end else if (check_quad) begin
      state <= state_next;
    end
  end

  // Safety flag
  always_ff @(posedge clk) begin
    if (reset) begin
      safety_flag <= 1'b0;
    end else if (check_flag_clear) begin
      safety_flag <= 1'b0;
    end else if (check_eot && (mismatch || !check_loaded)) begin
      safety_flag <= 1'b1;
    end
  end

endmodule
