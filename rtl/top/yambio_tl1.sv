// Top level of the yambio-tl1 texture L1 cache. A quad is coalesced by line and sent through
// the crossbar to its banks, and the banks' texels are merged back into the reorder buffer,
// which returns them in request order through the texel output register. The signature unit
// checks every retired tile, and the miss arbiter and fill router connect the banks to the L2.
module yambio_tl1
  import tl1_pkg::*;
(
  input  logic                        core_clk,
  input  logic                        rst_n,
  input  logic                        req_valid,
  output logic                        req_ready,
  input  logic [1:0]                  req_op,
  input  logic [LANES*ADDR_WIDTH-1:0] req_addr,
  input  logic [TILE_WIDTH-1:0]       req_tile,
  input  logic                        req_eot,
  output logic                        tex_valid,
  input  logic                        tex_ready,
  output logic [LANES*TEXEL_WIDTH-1:0] tex_data,
  output logic                        l2_req_valid,
  input  logic                        l2_req_ready,
  output logic [LINE_WIDTH-1:0]       l2_req_line,
  output logic [7:0]                  l2_req_id,
  input  logic                        l2_fill_valid,
  output logic                        l2_fill_ready,
  input  logic [7:0]                  l2_fill_id,
  input  logic                        l2_fill_beat,
  input  logic [BEAT_BITS-1:0]        l2_fill_data,
  output logic                        safety_flag,
  input  logic                        test_clk,
  input  logic                        test_mode,
  input  logic                        scan_en,
  input  logic [39:0]                 scan_in,
  output logic [39:0]                 scan_out
);

  logic                                     clk;
  logic                                     reset;
  logic                                     port_reset;
  logic                                     bank_port_reset;
  logic [BANKS-1:0]                         bank_rst_n;

  logic                                     head_valid;
  logic [1:0]                               head_op;
  logic [LANES*ADDR_WIDTH-1:0]              head_addr;
  logic [TILE_WIDTH-1:0]                    head_tile;
  logic                                     head_eot;
  logic                                     head_pop;

  logic                                     alloc;
  logic [ROB_INDEX_WIDTH-1:0]               alloc_index;
  logic                                     alloc_room;
  logic                                     side_reserve;
  logic                                     side_room;
  logic                                     config_room;
  logic                                     config_reserve;
  logic                                     config_pop;
  logic [TEXEL_WIDTH-1:0]                   config_value;

  logic                                     dispatch_valid;
  logic                                     dispatch_first;
  logic [ROB_INDEX_WIDTH-1:0]               dispatch_rob;
  logic [1:0]                               dispatch_kind;
  logic                                     dispatch_eot;
  logic [TILE_WIDTH-1:0]                    dispatch_tile;
  logic [TEXEL_WIDTH-1:0]                   dispatch_value;
  logic [1:0]                               dispatch_cmd;
  logic [1:0]                               dispatch_arg;
  logic [BANKS-1:0]                         dispatch_bank_valid;
  logic [BANKS-1:0][LANES-1:0]              dispatch_bank_lanes;
  logic [BANKS-1:0][LANES-1:0]              dispatch_bank_lead;
  logic [LANES-1:0][TAG_WIDTH+SET_WIDTH-1:0] dispatch_line;
  logic [LANES-1:0][WORD_WIDTH-1:0]         dispatch_word;

  logic [BANKS-1:0]                         breq_valid;
  logic [BANKS-1:0][1:0]                    breq_cmd;
  logic [BANKS-1:0][ROB_INDEX_WIDTH-1:0]    breq_rob;
  logic [BANKS-1:0][LANES-1:0]              breq_lanes;
  logic [BANKS-1:0][TAG_WIDTH-1:0]          breq_tag;
  logic [BANKS-1:0][SET_WIDTH-1:0]          breq_set;
  logic [BANKS-1:0][LANES*WORD_WIDTH-1:0]   breq_words;
  logic [BANKS-1:0][1:0]                    breq_arg;
  logic [BANKS-1:0]                         breq_credit;
  logic [BANKS-1:0]                         breq_ready;

  logic [BANKS-1:0]                         bresp_valid;
  logic [BANKS-1:0]                         bresp_ready;
  logic [BANKS-1:0][ROB_INDEX_WIDTH-1:0]    bresp_rob;
  logic [BANKS-1:0][LANES-1:0]              bresp_lanes;
  logic [BANKS-1:0][LANES*TEXEL_WIDTH-1:0]  bresp_data;
  logic [BANKS-1:0]                         response_valid;
  logic [BANKS-1:0][ROB_INDEX_WIDTH-1:0]    response_rob;
  logic [BANKS-1:0][LANES-1:0]              response_lanes;
  logic [BANKS-1:0][LANES*TEXEL_WIDTH-1:0]  response_data;
  logic [BANKS-1:0]                         response_pop;

  logic                                     write_valid;
  logic [ROB_INDEX_WIDTH-1:0]               write_index;
  logic [LANES-1:0]                         write_lanes;
  logic [LANES*TEXEL_WIDTH-1:0]             write_data;
  logic [ROB_INDEX_WIDTH-1:0]               head_index;
  logic                                     out_room;
  logic                                     leave;
  logic [1:0]                               leave_kind;
  logic                                     leave_eot;
  logic [TILE_WIDTH-1:0]                    leave_tile;
  logic [LANES*TEXEL_WIDTH-1:0]             read_data;

  logic [BANKS-1:0]                         miss_valid;
  logic [BANKS-1:0]                         miss_ready;
  logic [BANKS-1:0][TAG_WIDTH-1:0]          miss_tag;
  logic [BANKS-1:0][SET_WIDTH-1:0]          miss_set;
  logic [BANKS-1:0][5:0]                    miss_id;
  logic                                     miss_sent_valid;
  logic [7:0]                               miss_sent_id;

  logic [BANKS-1:0]                         fill_valid;
  logic [BANKS-1:0]                         fill_ready;
  logic [5:0]                               fill_id;
  logic                                     fill_beat;
  logic [BEAT_BITS-1:0]                     fill_data;

  // Clock and reset
  tl1_clock_mux u_clock_mux (
    .core_clk  (core_clk),
    .test_clk  (test_clk),
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .clk       (clk)
  );

  tl1_reset u_reset (
    .clk             (clk),
    .rst_n           (rst_n),
    .bank_ready      (breq_ready),
    .bank_rst_n      (bank_rst_n),
    .reset           (reset),
    .port_reset      (port_reset),
    .bank_port_reset (bank_port_reset)
  );

  // Request front end
  tl1_request_input u_request_input (
    .clk        (clk),
    .reset      (reset),
    .port_reset (port_reset),
    .scan_en    (scan_en),
    .req_valid  (req_valid),
    .req_ready  (req_ready),
    .req_op     (req_op),
    .req_addr   (req_addr),
    .req_tile   (req_tile),
    .req_eot    (req_eot),
    .head_valid (head_valid),
    .head_op    (head_op),
    .head_addr  (head_addr),
    .head_tile  (head_tile),
    .head_eot   (head_eot),
    .head_pop   (head_pop)
  );

  tl1_coalescer u_coalescer (
    .clk                 (clk),
    .reset               (reset),
    .scan_en             (scan_en),
    .head_valid          (head_valid),
    .head_op             (head_op),
    .head_addr           (head_addr),
    .head_tile           (head_tile),
    .head_eot            (head_eot),
    .head_pop            (head_pop),
    .alloc_index         (alloc_index),
    .alloc_room          (alloc_room),
    .alloc               (alloc),
    .side_room           (side_room),
    .side_reserve        (side_reserve),
    .config_room         (config_room),
    .config_reserve      (config_reserve),
    .bank_credit         (breq_credit),
    .dispatch_valid      (dispatch_valid),
    .dispatch_first      (dispatch_first),
    .dispatch_rob        (dispatch_rob),
    .dispatch_kind       (dispatch_kind),
    .dispatch_eot        (dispatch_eot),
    .dispatch_tile       (dispatch_tile),
    .dispatch_value      (dispatch_value),
    .dispatch_cmd        (dispatch_cmd),
    .dispatch_arg        (dispatch_arg),
    .dispatch_bank_valid (dispatch_bank_valid),
    .dispatch_bank_lanes (dispatch_bank_lanes),
    .dispatch_bank_lead  (dispatch_bank_lead),
    .dispatch_line       (dispatch_line),
    .dispatch_word       (dispatch_word)
  );

  tl1_crossbar u_crossbar (
    .clk                 (clk),
    .bank_port_reset     (bank_port_reset),
    .scan_en             (scan_en),
    .dispatch_valid      (dispatch_valid),
    .dispatch_rob        (dispatch_rob),
    .dispatch_cmd        (dispatch_cmd),
    .dispatch_arg        (dispatch_arg),
    .dispatch_bank_valid (dispatch_bank_valid),
    .dispatch_bank_lanes (dispatch_bank_lanes),
    .dispatch_bank_lead  (dispatch_bank_lead),
    .dispatch_line       (dispatch_line),
    .dispatch_word       (dispatch_word),
    .breq_valid          (breq_valid),
    .breq_cmd            (breq_cmd),
    .breq_rob            (breq_rob),
    .breq_lanes          (breq_lanes),
    .breq_tag            (breq_tag),
    .breq_set            (breq_set),
    .breq_words          (breq_words),
    .breq_arg            (breq_arg)
  );

  tl1_config u_config (
    .clk        (clk),
    .reset      (reset),
    .scan_en    (scan_en),
    .reserve    (config_reserve),
    .room       (config_room),
    .push       (dispatch_valid & dispatch_first & (dispatch_kind == ENTRY_REF_WRITE)),
    .push_value (dispatch_value),
    .pop        (config_pop),
    .head_value (config_value)
  );

  // Banks
  tl1_bank u_bank0 (
    .clk         (clk),
    .rst_n       (bank_rst_n[0]),
    .breq_valid  (breq_valid[0]),
    .breq_cmd    (breq_cmd[0]),
    .breq_rob    (breq_rob[0]),
    .breq_lanes  (breq_lanes[0]),
    .breq_tag    (breq_tag[0]),
    .breq_set    (breq_set[0]),
    .breq_words  (breq_words[0]),
    .breq_arg    (breq_arg[0]),
    .breq_credit (breq_credit[0]),
    .breq_ready  (breq_ready[0]),
    .bresp_valid (bresp_valid[0]),
    .bresp_ready (bresp_ready[0]),
    .bresp_rob   (bresp_rob[0]),
    .bresp_lanes (bresp_lanes[0]),
    .bresp_data  (bresp_data[0]),
    .miss_valid  (miss_valid[0]),
    .miss_ready  (miss_ready[0]),
    .miss_tag    (miss_tag[0]),
    .miss_set    (miss_set[0]),
    .miss_id     (miss_id[0]),
    .fill_valid  (fill_valid[0]),
    .fill_ready  (fill_ready[0]),
    .fill_id     (fill_id),
    .fill_beat   (fill_beat),
    .fill_data   (fill_data),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in[15:8]),
    .scan_out    (scan_out[15:8])
  );

  tl1_bank u_bank1 (
    .clk         (clk),
    .rst_n       (bank_rst_n[1]),
    .breq_valid  (breq_valid[1]),
    .breq_cmd    (breq_cmd[1]),
    .breq_rob    (breq_rob[1]),
    .breq_lanes  (breq_lanes[1]),
    .breq_tag    (breq_tag[1]),
    .breq_set    (breq_set[1]),
    .breq_words  (breq_words[1]),
    .breq_arg    (breq_arg[1]),
    .breq_credit (breq_credit[1]),
    .breq_ready  (breq_ready[1]),
    .bresp_valid (bresp_valid[1]),
    .bresp_ready (bresp_ready[1]),
    .bresp_rob   (bresp_rob[1]),
    .bresp_lanes (bresp_lanes[1]),
    .bresp_data  (bresp_data[1]),
    .miss_valid  (miss_valid[1]),
    .miss_ready  (miss_ready[1]),
    .miss_tag    (miss_tag[1]),
    .miss_set    (miss_set[1]),
    .miss_id     (miss_id[1]),
    .fill_valid  (fill_valid[1]),
    .fill_ready  (fill_ready[1]),
    .fill_id     (fill_id),
    .fill_beat   (fill_beat),
    .fill_data   (fill_data),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in[23:16]),
    .scan_out    (scan_out[23:16])
  );

  tl1_bank u_bank2 (
    .clk         (clk),
    .rst_n       (bank_rst_n[2]),
    .breq_valid  (breq_valid[2]),
    .breq_cmd    (breq_cmd[2]),
    .breq_rob    (breq_rob[2]),
    .breq_lanes  (breq_lanes[2]),
    .breq_tag    (breq_tag[2]),
    .breq_set    (breq_set[2]),
    .breq_words  (breq_words[2]),
    .breq_arg    (breq_arg[2]),
    .breq_credit (breq_credit[2]),
    .breq_ready  (breq_ready[2]),
    .bresp_valid (bresp_valid[2]),
    .bresp_ready (bresp_ready[2]),
    .bresp_rob   (bresp_rob[2]),
    .bresp_lanes (bresp_lanes[2]),
    .bresp_data  (bresp_data[2]),
    .miss_valid  (miss_valid[2]),
    .miss_ready  (miss_ready[2]),
    .miss_tag    (miss_tag[2]),
    .miss_set    (miss_set[2]),
    .miss_id     (miss_id[2]),
    .fill_valid  (fill_valid[2]),
    .fill_ready  (fill_ready[2]),
    .fill_id     (fill_id),
    .fill_beat   (fill_beat),
    .fill_data   (fill_data),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in[31:24]),
    .scan_out    (scan_out[31:24])
  );

  tl1_bank u_bank3 (
    .clk         (clk),
    .rst_n       (bank_rst_n[3]),
    .breq_valid  (breq_valid[3]),
    .breq_cmd    (breq_cmd[3]),
    .breq_rob    (breq_rob[3]),
    .breq_lanes  (breq_lanes[3]),
    .breq_tag    (breq_tag[3]),
    .breq_set    (breq_set[3]),
    .breq_words  (breq_words[3]),
    .breq_arg    (breq_arg[3]),
    .breq_credit (breq_credit[3]),
    .breq_ready  (breq_ready[3]),
    .bresp_valid (bresp_valid[3]),
    .bresp_ready (bresp_ready[3]),
    .bresp_rob   (bresp_rob[3]),
    .bresp_lanes (bresp_lanes[3]),
    .bresp_data  (bresp_data[3]),
    .miss_valid  (miss_valid[3]),
    .miss_ready  (miss_ready[3]),
    .miss_tag    (miss_tag[3]),
    .miss_set    (miss_set[3]),
    .miss_id     (miss_id[3]),
    .fill_valid  (fill_valid[3]),
    .fill_ready  (fill_ready[3]),
    .fill_id     (fill_id),
    .fill_beat   (fill_beat),
    .fill_data   (fill_data),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in[39:32]),
    .scan_out    (scan_out[39:32])
  );
  assign scan_out[7:0] = '0;

  // Responses and reorder buffer
  for (genvar b = 0; b < BANKS; b++) begin : g_response
    tl1_response_buffer u_response_buffer (
      .clk             (clk),
      .reset           (reset),
      .bank_port_reset (bank_port_reset),
      .scan_en         (scan_en),
      .bresp_valid     (bresp_valid[b]),
      .bresp_ready     (bresp_ready[b]),
      .bresp_rob       (bresp_rob[b]),
      .bresp_lanes     (bresp_lanes[b]),
      .bresp_data      (bresp_data[b]),
      .head_valid      (response_valid[b]),
      .head_rob        (response_rob[b]),
      .head_lanes      (response_lanes[b]),
      .head_data       (response_data[b]),
      .head_pop        (response_pop[b])
    );
  end

  tl1_write_merger u_write_merger (
    .clk            (clk),
    .reset          (reset),
    .response_valid (response_valid),
    .response_rob   (response_rob),
    .response_lanes (response_lanes),
    .response_data  (response_data),
    .head_index     (head_index),
    .response_pop   (response_pop),
    .write_valid    (write_valid),
    .write_index    (write_index),
    .write_lanes    (write_lanes),
    .write_data     (write_data)
  );

  tl1_rob u_rob (
    .clk          (clk),
    .reset        (reset),
    .scan_en      (scan_en),
    .alloc        (alloc),
    .alloc_index  (alloc_index),
    .alloc_room   (alloc_room),
    .side_reserve (side_reserve),
    .side_room    (side_room),
    .entry_write  (dispatch_valid & dispatch_first),
    .entry_index  (dispatch_rob),
    .entry_kind   (dispatch_kind),
    .entry_eot    (dispatch_eot),
    .entry_tile   (dispatch_tile),
    .write_valid  (write_valid),
    .write_index  (write_index),
    .write_lanes  (write_lanes),
    .write_data   (write_data),
    .head_index   (head_index),
    .out_room     (out_room),
    .leave        (leave),
    .leave_kind   (leave_kind),
    .leave_eot    (leave_eot),
    .leave_tile   (leave_tile),
    .read_data    (read_data)
  );

  tl1_output_buffer u_output_buffer (
    .clk         (clk),
    .reset       (reset),
    .port_reset  (port_reset),
    .scan_en     (scan_en),
    .read_issued (leave & (leave_kind == ENTRY_QUAD)),
    .read_data   (read_data),
    .room        (out_room),
    .tex_valid   (tex_valid),
    .tex_data    (tex_data),
    .tex_ready   (tex_ready)
  );

  tl1_signature u_signature (
    .clk          (clk),
    .reset        (reset),
    .leave        (leave),
    .leave_kind   (leave_kind),
    .leave_eot    (leave_eot),
    .leave_tile   (leave_tile),
    .read_data    (read_data),
    .config_value (config_value),
    .config_pop   (config_pop),
    .safety_flag  (safety_flag)
  );

  // L2 port
  tl1_miss_arbiter u_miss_arbiter (
    .clk             (clk),
    .reset           (reset),
    .port_reset      (port_reset),
    .bank_port_reset (bank_port_reset),
    .scan_en         (scan_en),
    .miss_valid      (miss_valid),
    .miss_ready      (miss_ready),
    .miss_tag        (miss_tag),
    .miss_set        (miss_set),
    .miss_id         (miss_id),
    .l2_req_valid    (l2_req_valid),
    .l2_req_ready    (l2_req_ready),
    .l2_req_line     (l2_req_line),
    .l2_req_id       (l2_req_id),
    .sent_valid      (miss_sent_valid),
    .sent_id         (miss_sent_id)
  );

  tl1_fill_router u_fill_router (
    .clk             (clk),
    .reset           (reset),
    .port_reset      (port_reset),
    .bank_port_reset (bank_port_reset),
    .scan_en         (scan_en),
    .sent_valid      (miss_sent_valid),
    .sent_id         (miss_sent_id),
    .l2_fill_valid   (l2_fill_valid),
    .l2_fill_ready   (l2_fill_ready),
    .l2_fill_id      (l2_fill_id),
    .l2_fill_beat    (l2_fill_beat),
    .l2_fill_data    (l2_fill_data),
    .fill_valid      (fill_valid),
    .fill_ready      (fill_ready),
    .fill_id         (fill_id),
    .fill_beat       (fill_beat),
    .fill_data       (fill_data)
  );

`ifndef SYNTHESIS
  // Simulation only. Judged once a reset of two cycles or more has acted, as in the reorder buffer.
  logic [1:0] reset_cycles = '0;
  wire reset_seen = reset_cycles == 2'd2;
  always_ff @(posedge clk) reset_cycles <= reset_seen ? 2'd2 : reset ? reset_cycles + 1'b1 : 2'd0;

  // No bank port transfer at an edge that resets either side. A bank is reset at the edges
  // after its breq_ready register has gone low, and the top's logic at the edges after reset.
  always_ff @(posedge clk) begin
    if (reset_seen) begin
      for (int b = 0; b < BANKS; b++) begin
        if (reset || !breq_ready[b]) begin
          assert (!(breq_valid[b] && breq_ready[b]));
          assert (!(bresp_valid[b] && bresp_ready[b]));
          assert (!(miss_valid[b] && miss_ready[b]));
          assert (!(fill_valid[b] && fill_ready[b]));
        end
      end
    end
  end
`endif

endmodule
