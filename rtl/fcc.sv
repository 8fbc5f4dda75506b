// Feature-channel lookup cache, top level. Thirty-two port stages broadcast
// each request to the eight bank partitions and collect their answers eight
// cycles after acceptance. The fill path writes the next tile into the fill
// half while lookups read the other, and the tile exchange swaps the halves.
// AXI4-Lite registers, the TAP and the MBIST sequencer sit in the west block.
module fcc
  import fcc_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          axi_clk,
  input  logic                          axi_rst_n,

  input  logic [PORTS-1:0]              lk_req_valid,
  input  logic [PORTS*ADDR_BITS-1:0]    lk_req_addr,
  input  logic [PORTS*TAG_BITS-1:0]     lk_req_tag,
  output logic                          lk_ready,
  input  logic                          lk_release,
  output logic [PORTS-1:0]              lk_resp_valid,
  output logic [PORTS-1:0]              lk_resp_retry,
  output logic [PORTS*8-1:0]            lk_resp_data,
  output logic [PORTS*TAG_BITS-1:0]     lk_resp_tag,
  output logic                          lk_tile_lost,

  input  logic                          fill_valid,
  output logic                          fill_ready,
  input  logic                          fill_first,
  input  logic                          fill_last,
  input  logic [255:0]                  fill_data,
  output logic                          fill_tile_lost,

  input  logic                          s_axi_awvalid,
  output logic                          s_axi_awready,
  input  logic [11:0]                   s_axi_awaddr,
  input  logic                          s_axi_wvalid,
  output logic                          s_axi_wready,
  input  logic [31:0]                   s_axi_wdata,
  input  logic [3:0]                    s_axi_wstrb,
  output logic                          s_axi_bvalid,
  input  logic                          s_axi_bready,
  output logic [1:0]                    s_axi_bresp,
  input  logic                          s_axi_arvalid,
  output logic                          s_axi_arready,
  input  logic [11:0]                   s_axi_araddr,
  output logic                          s_axi_rvalid,
  input  logic                          s_axi_rready,
  output logic [31:0]                   s_axi_rdata,
  output logic [1:0]                    s_axi_rresp,

  input  logic                          tck,
  input  logic                          tms,
  input  logic                          tdi,
  output logic                          tdo,
  input  logic                          trst_n,

  input  logic [SCAN_PORTS-1:0]         scan_in,
  output logic [SCAN_PORTS-1:0]         scan_out,
  input  logic                          scan_en,
  input  logic                          test_mode
);

  // reset
  logic                                 core_rst_n;
  logic                                 control_rst_n;
  logic                                 bank_rst_n;
  logic                                 reset_done;

  // request broadcast and response collection
  logic [PORTS-1:0]                     req_valid;
  logic [PORTS*BANK_BITS-1:0]           req_bank;
  logic [PORTS*LINE_BITS-1:0]           req_line;
  logic [PORTS*3-1:0]                   req_byte;
  logic [PRIO_BITS-1:0]                 req_prio;
  logic [1:0][PORTS-1:0]                relay_valid;
  logic [1:0][PORTS*BANK_BITS-1:0]      relay_bank;
  logic [1:0][PORTS*LINE_BITS-1:0]      relay_line;
  logic [1:0][PORTS*3-1:0]              relay_byte;
  logic [1:0][PRIO_BITS-1:0]            relay_prio;
  logic [PARTITIONS-1:0][PORTS-1:0]     resp_hit;
  logic [PARTITIONS-1:0][PORTS*8-1:0]   resp_data;
  logic [PORTS-1:0]                     collect_hit;
  logic [PORTS*8-1:0]                   collect_data;
  logic [PARTITIONS-1:0]                retry_seen;

  // tile exchange
  logic                                 read_valid;
  logic                                 read_half;
  logic                                 read_half_east;
  logic [9:0]                           read_skew;
  logic [9:0]                           fill_skew;
  logic                                 fill_complete;
  logic                                 tile_lost;
  logic                                 tile_lost_fill;
  logic                                 fill_error;
  logic                                 release_error;
  logic                                 lookup_idle_next;
  logic                                 fill_idle_next;

  // fill path
  logic                                 first_beat;
  logic                                 tile_complete;
  logic                                 fill_fault;
  logic [PARTITIONS-1:0]                bank_fill_valid;
  logic                                 bank_fill_half;
  logic [PARTITIONS-1:0][SUB_BITS-1:0]  bank_fill_sub;
  logic [LINE_BITS-1:0]                 bank_fill_line;
  logic [PARTITIONS-1:0][63:0]          bank_fill_word;

  // registers
  logic                                 regs_clk;
  logic                                 fill_enable;
  logic [9:0]                           skew;
  logic [1:0]                           clear_request;
  logic [7:0]                           status;

  // MBIST
  logic                                 start_level;
  logic                                 mbist_running;
  logic                                 mbist_done;
  logic                                 invalidate;
  logic [PARTITIONS*MACROS-1:0]         bank_fail;
  logic [PARTITIONS*MACROS-1:0]         fail_flags;
  logic                                 mbist_sel;
  logic                                 mbist_half;
  logic                                 mbist_ce;
  logic                                 mbist_we;
  logic [7:0]                           mbist_addr;
  logic                                 mbist_data;
  logic                                 mbist_check;
  logic                                 mbist_clear;

  // clock and reset entry
  fcc_reset u_reset (
    .clk           (clk),
    .rst_n         (rst_n),
    .test_mode     (test_mode),
    .core_rst_n    (core_rst_n),
    .control_rst_n (control_rst_n),
    .bank_rst_n    (bank_rst_n),
    .reset_done    (reset_done)
  );

  fcc_window u_window (
    .clk        (clk),
    .core_rst_n (core_rst_n),
    .req_prio   (req_prio)
  );

  // port stages, ports 4j to 4j+3 above partition j
  // Hits are forced off from the first edge after control_rst_n falls, so
  // answers that leave more than three cycles after rst_n is sampled low are
  // retries.
  for (genvar j = 0; j < PARTITIONS; j++) begin : g_group
    fcc_port_group u_group (
      .clk            (clk),
      .lk_ready       (lk_ready),
      .hit_enable     (control_rst_n),
      .read_skew      (read_skew),
      .request_valid  (lk_req_valid[4*j +: 4]),
      .request_addr   (lk_req_addr[4*j*ADDR_BITS +: 4*ADDR_BITS]),
      .request_tag    (lk_req_tag[4*j*TAG_BITS +: 4*TAG_BITS]),
      .bank_valid     (req_valid[4*j +: 4]),
      .bank_select    (req_bank[4*j*BANK_BITS +: 4*BANK_BITS]),
      .bank_line      (req_line[4*j*LINE_BITS +: 4*LINE_BITS]),
      .bank_byte      (req_byte[4*j*3 +: 12]),
      .collect_hit    (collect_hit[4*j +: 4]),
      .collect_data   (collect_data[4*j*8 +: 32]),
      .response_valid (lk_resp_valid[4*j +: 4]),
      .response_retry (lk_resp_retry[4*j +: 4]),
      .response_data  (lk_resp_data[4*j*8 +: 32]),
      .response_tag   (lk_resp_tag[4*j*TAG_BITS +: 4*TAG_BITS]),
      .retry_seen     (retry_seen[j])
    );
  end

  // broadcast relays, 0 for partitions 0 to 3 and 1 for partitions 4 to 7
  for (genvar h = 0; h < 2; h++) begin : g_relay
    fcc_relay u_relay (
      .clk       (clk),
      .in_valid  (req_valid),
      .in_bank   (req_bank),
      .in_line   (req_line),
      .in_byte   (req_byte),
      .in_prio   (req_prio),
      .out_valid (relay_valid[h]),
      .out_bank  (relay_bank[h]),
      .out_line  (relay_line[h]),
      .out_byte  (relay_byte[h]),
      .out_prio  (relay_prio[h])
    );
  end

  fcc_collect u_collect (
    .clk       (clk),
    .bank_hit  (resp_hit),
    .bank_data (resp_data),
    .hit       (collect_hit),
    .data      (collect_data)
  );

  // tile exchange
  fcc_tile u_tile (
    .clk              (clk),
    .core_rst_n       (core_rst_n),
    .control_rst_n    (control_rst_n),
    .reset_done       (reset_done),
    .lk_release       (lk_release),
    .lk_ready         (lk_ready),
    .retry_seen       (retry_seen),
    .fill_ready       (fill_ready),
    .first_beat       (first_beat),
    .tile_complete    (tile_complete),
    .fill_fault       (fill_fault),
    .fill_enable      (fill_enable),
    .skew             (skew),
    .clear_request    (clear_request),
    .mbist_running    (mbist_running),
    .invalidate       (invalidate),
    .lookup_idle_next (lookup_idle_next),
    .fill_idle_next   (fill_idle_next),
    .read_valid       (read_valid),
    .read_half        (read_half),
    .read_half_east   (read_half_east),
    .read_skew        (read_skew),
    .fill_skew        (fill_skew),
    .fill_complete    (fill_complete),
    .tile_lost        (tile_lost),
    .tile_lost_fill   (tile_lost_fill),
    .fill_error       (fill_error),
    .release_error    (release_error)
  );

  // The fill port's copy of tile_lost sits beside the fill pins.
  assign lk_tile_lost = tile_lost;
  assign fill_tile_lost = tile_lost_fill;

  // fill path
  fcc_fill u_fill (
    .clk             (clk),
    .control_rst_n   (control_rst_n),
    .scan_en         (scan_en),
    .fill_valid      (fill_valid),
    .fill_ready      (fill_ready),
    .fill_first      (fill_first),
    .fill_last       (fill_last),
    .fill_data       (fill_data),
    .invalidate      (invalidate),
    .read_half       (read_half),
    .fill_skew       (fill_skew),
    .first_beat      (first_beat),
    .tile_complete   (tile_complete),
    .fill_fault      (fill_fault),
    .bank_fill_valid (bank_fill_valid),
    .bank_fill_half  (bank_fill_half),
    .bank_fill_sub   (bank_fill_sub),
    .bank_fill_line  (bank_fill_line),
    .bank_fill_word  (bank_fill_word)
  );

  // register file, on clk in test mode
  fcc_clock_mux u_regs_clock_mux (
    .functional_clk (axi_clk),
    .test_clk       (clk),
    .test_mode      (test_mode),
    .clk_out        (regs_clk)
  );

  assign status = {tile_lost, mbist_running, fill_complete, read_half, read_valid, ~reset_done, release_error, fill_error};

  fcc_regs u_regs (
    .regs_clk      (regs_clk),
    .axi_rst_n     (axi_rst_n),
    .test_mode     (test_mode),
    .s_axi_awvalid (s_axi_awvalid),
    .s_axi_awready (s_axi_awready),
    .s_axi_awaddr  (s_axi_awaddr),
    .s_axi_wvalid  (s_axi_wvalid),
    .s_axi_wready  (s_axi_wready),
    .s_axi_wdata   (s_axi_wdata),
    .s_axi_wstrb   (s_axi_wstrb),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (s_axi_bready),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_arvalid (s_axi_arvalid),
    .s_axi_arready (s_axi_arready),
    .s_axi_araddr  (s_axi_araddr),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (s_axi_rready),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp),
    .status        (status),
    .fill_enable   (fill_enable),
    .skew          (skew),
    .clear_request (clear_request)
  );

  // test access and MBIST
  fcc_tap u_tap (
    .tck           (tck),
    .trst_n        (trst_n),
    .tms           (tms),
    .tdi           (tdi),
    .tdo           (tdo),
    .start_level   (start_level),
    .mbist_running (mbist_running),
    .mbist_done    (mbist_done),
    .reset_done    (reset_done),
    .fail_flags    (fail_flags)
  );

  fcc_mbist u_mbist (
    .clk              (clk),
    .control_rst_n    (control_rst_n),
    .reset_done       (reset_done),
    .scan_en          (scan_en),
    .start_level      (start_level),
    .lookup_idle_next (lookup_idle_next),
    .fill_idle_next   (fill_idle_next),
    .bank_fail        (bank_fail),
    .running          (mbist_running),
    .done             (mbist_done),
    .invalidate       (invalidate),
    .fail_flags       (fail_flags),
    .mbist_sel        (mbist_sel),
    .mbist_half       (mbist_half),
    .mbist_ce         (mbist_ce),
    .mbist_we         (mbist_we),
    .mbist_addr       (mbist_addr),
    .mbist_data       (mbist_data),
    .mbist_check      (mbist_check),
    .mbist_clear      (mbist_clear)
  );

  // the flow stitches the top's own chains
  assign scan_out[TOP_SCAN_CHAINS-1:0] = '0;

  // bank partitions, bank 0 at the west end; partitions 4 to 7 take the
  // tile controller's copy of read_half
  fcc_bank u_bank0 (
    .clk        (clk),
    .rst_n      (bank_rst_n),
    .bank_id    (3'd0),
    .req_valid  (relay_valid[0]),
    .req_bank   (relay_bank[0]),
    .req_line   (relay_line[0]),
    .req_byte   (relay_byte[0]),
    .req_prio   (relay_prio[0]),
    .resp_hit   (resp_hit[0]),
    .resp_data  (resp_data[0]),
    .read_half  (read_half),
    .fill_valid (bank_fill_valid[0]),
    .fill_half  (bank_fill_half),
    .fill_sub   (bank_fill_sub[0]),
    .fill_line  (bank_fill_line),
    .fill_word  (bank_fill_word[0]),
    .mbist_sel  (mbist_sel),
    .mbist_half (mbist_half),
    .mbist_ce   (mbist_ce),
    .mbist_we   (mbist_we),
    .mbist_addr (mbist_addr),
    .mbist_data (mbist_data),
    .mbist_check (mbist_check),
    .mbist_clear (mbist_clear),
    .mbist_fail (bank_fail[0*MACROS +: MACROS]),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in[TOP_SCAN_CHAINS + 0*BANK_SCAN_CHAINS +: BANK_SCAN_CHAINS]),
    .scan_out   (scan_out[TOP_SCAN_CHAINS + 0*BANK_SCAN_CHAINS +: BANK_SCAN_CHAINS])
  );

  fcc_bank u_bank1 (
    .clk        (clk),
    .rst_n      (bank_rst_n),
    .bank_id    (3'd1),
    .req_valid  (relay_valid[0]),
    .req_bank   (relay_bank[0]),
    .req_line   (relay_line[0]),
    .req_byte   (relay_byte[0]),
    .req_prio   (relay_prio[0]),
    .resp_hit   (resp_hit[1]),
    .resp_data  (resp_data[1]),
    .read_half  (read_half),
    .fill_valid (bank_fill_valid[1]),
    .fill_half  (bank_fill_half),
    .fill_sub   (bank_fill_sub[1]),
    .fill_line  (bank_fill_line),
    .fill_word  (bank_fill_word[1]),
    .mbist_sel  (mbist_sel),
    .mbist_half (mbist_half),
    .mbist_ce   (mbist_ce),
    .mbist_we   (mbist_we),
    .mbist_addr (mbist_addr),
    .mbist_data (mbist_data),
    .mbist_check (mbist_check),
    .mbist_clear (mbist_clear),
    .mbist_fail (bank_fail[1*MACROS +: MACROS]),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in[TOP_SCAN_CHAINS + 1*BANK_SCAN_CHAINS +: BANK_SCAN_CHAINS]),
    .scan_out   (scan_out[TOP_SCAN_CHAINS + 1*BANK_SCAN_CHAINS +: BANK_SCAN_CHAINS])
  );

  fcc_bank u_bank2 (
    .clk        (clk),
    .rst_n      (bank_rst_n),
    .bank_id    (3'd2),
    .req_valid  (relay_valid[0]),
    .req_bank   (relay_bank[0]),
    .req_line   (relay_line[0]),
    .req_byte   (relay_byte[0]),
    .req_prio   (relay_prio[0]),
    .resp_hit   (resp_hit[2]),
    .resp_data  (resp_data[2]),
    .read_half  (read_half),
    .fill_valid (bank_fill_valid[2]),
    .fill_half  (bank_fill_half),
    .fill_sub   (bank_fill_sub[2]),
    .fill_line  (bank_fill_line),
    .fill_word  (bank_fill_word[2]),
    .mbist_sel  (mbist_sel),
    .mbist_half (mbist_half),
    .mbist_ce   (mbist_ce),
    .mbist_we   (mbist_we),
    .mbist_addr (mbist_addr),
    .mbist_data (mbist_data),
    .mbist_check (mbist_check),
    .mbist_clear (mbist_clear),
    .mbist_fail (bank_fail[2*MACROS +: MACROS]),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in[TOP_SCAN_CHAINS + 2*BANK_SCAN_CHAINS +: BANK_SCAN_CHAINS]),
    .scan_out   (scan_out[TOP_SCAN_CHAINS + 2*BANK_SCAN_CHAINS +: BANK_SCAN_CHAINS])
  );

  fcc_bank u_bank3 (
    .clk        (clk),
    .rst_n      (bank_rst_n),
    .bank_id    (3'd3),
    .req_valid  (relay_valid[0]),
    .req_bank   (relay_bank[0]),
    .req_line   (relay_line[0]),
    .req_byte   (relay_byte[0]),
    .req_prio   (relay_prio[0]),
    .resp_hit   (resp_hit[3]),
    .resp_data  (resp_data[3]),
    .read_half  (read_half),
    .fill_valid (bank_fill_valid[3]),
    .fill_half  (bank_fill_half),
    .fill_sub   (bank_fill_sub[3]),
    .fill_line  (bank_fill_line),
    .fill_word  (bank_fill_word[3]),
    .mbist_sel  (mbist_sel),
    .mbist_half (mbist_half),
    .mbist_ce   (mbist_ce),
    .mbist_we   (mbist_we),
    .mbist_addr (mbist_addr),
    .mbist_data (mbist_data),
    .mbist_check (mbist_check),
    .mbist_clear (mbist_clear),
    .mbist_fail (bank_fail[3*MACROS +: MACROS]),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in[TOP_SCAN_CHAINS + 3*BANK_SCAN_CHAINS +: BANK_SCAN_CHAINS]),
    .scan_out   (scan_out[TOP_SCAN_CHAINS + 3*BANK_SCAN_CHAINS +: BANK_SCAN_CHAINS])
  );

  fcc_bank u_bank4 (
    .clk        (clk),
    .rst_n      (bank_rst_n),
    .bank_id    (3'd4),
    .req_valid  (relay_valid[1]),
    .req_bank   (relay_bank[1]),
    .req_line   (relay_line[1]),
    .req_byte   (relay_byte[1]),
    .req_prio   (relay_prio[1]),
    .resp_hit   (resp_hit[4]),
    .resp_data  (resp_data[4]),
    .read_half  (read_half_east),
    .fill_valid (bank_fill_valid[4]),
    .fill_half  (bank_fill_half),
    .fill_sub   (bank_fill_sub[4]),
    .fill_line  (bank_fill_line),
    .fill_word  (bank_fill_word[4]),
    .mbist_sel  (mbist_sel),
    .mbist_half (mbist_half),
    .mbist_ce   (mbist_ce),
    .mbist_we   (mbist_we),
    .mbist_addr (mbist_addr),
    .mbist_data (mbist_data),
    .mbist_check (mbist_check),
    .mbist_clear (mbist_clear),
    .mbist_fail (bank_fail[4*MACROS +: MACROS]),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in[TOP_SCAN_CHAINS + 4*BANK_SCAN_CHAINS +: BANK_SCAN_CHAINS]),
    .scan_out   (scan_out[TOP_SCAN_CHAINS + 4*BANK_SCAN_CHAINS +: BANK_SCAN_CHAINS])
  );

  fcc_bank u_bank5 (
    .clk        (clk),
    .rst_n      (bank_rst_n),
    .bank_id    (3'd5),
    .req_valid  (relay_valid[1]),
    .req_bank   (relay_bank[1]),
    .req_line   (relay_line[1]),
    .req_byte   (relay_byte[1]),
    .req_prio   (relay_prio[1]),
    .resp_hit   (resp_hit[5]),
    .resp_data  (resp_data[5]),
    .read_half  (read_half_east),
    .fill_valid (bank_fill_valid[5]),
    .fill_half  (bank_fill_half),
    .fill_sub   (bank_fill_sub[5]),
    .fill_line  (bank_fill_line),
    .fill_word  (bank_fill_word[5]),
    .mbist_sel  (mbist_sel),
    .mbist_half (mbist_half),
    .mbist_ce   (mbist_ce),
    .mbist_we   (mbist_we),
    .mbist_addr (mbist_addr),
    .mbist_data (mbist_data),
    .mbist_check (mbist_check),
    .mbist_clear (mbist_clear),
    .mbist_fail (bank_fail[5*MACROS +: MACROS]),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in[TOP_SCAN_CHAINS + 5*BANK_SCAN_CHAINS +: BANK_SCAN_CHAINS]),
    .scan_out   (scan_out[TOP_SCAN_CHAINS + 5*BANK_SCAN_CHAINS +: BANK_SCAN_CHAINS])
  );

  fcc_bank u_bank6 (
    .clk        (clk),
    .rst_n      (bank_rst_n),
    .bank_id    (3'd6),
    .req_valid  (relay_valid[1]),
    .req_bank   (relay_bank[1]),
    .req_line   (relay_line[1]),
    .req_byte   (relay_byte[1]),
    .req_prio   (relay_prio[1]),
    .resp_hit   (resp_hit[6]),
    .resp_data  (resp_data[6]),
    .read_half  (read_half_east),
    .fill_valid (bank_fill_valid[6]),
    .fill_half  (bank_fill_half),
    .fill_sub   (bank_fill_sub[6]),
    .fill_line  (bank_fill_line),
    .fill_word  (bank_fill_word[6]),
    .mbist_sel  (mbist_sel),
    .mbist_half (mbist_half),
    .mbist_ce   (mbist_ce),
    .mbist_we   (mbist_we),
    .mbist_addr (mbist_addr),
    .mbist_data (mbist_data),
    .mbist_check (mbist_check),
    .mbist_clear (mbist_clear),
    .mbist_fail (bank_fail[6*MACROS +: MACROS]),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in[TOP_SCAN_CHAINS + 6*BANK_SCAN_CHAINS +: BANK_SCAN_CHAINS]),
    .scan_out   (scan_out[TOP_SCAN_CHAINS + 6*BANK_SCAN_CHAINS +: BANK_SCAN_CHAINS])
  );

  fcc_bank u_bank7 (
    .clk        (clk),
    .rst_n      (bank_rst_n),
    .bank_id    (3'd7),
    .req_valid  (relay_valid[1]),
    .req_bank   (relay_bank[1]),
    .req_line   (relay_line[1]),
    .req_byte   (relay_byte[1]),
    .req_prio   (relay_prio[1]),
    .resp_hit   (resp_hit[7]),
    .resp_data  (resp_data[7]),
    .read_half  (read_half_east),
    .fill_valid (bank_fill_valid[7]),
    .fill_half  (bank_fill_half),
    .fill_sub   (bank_fill_sub[7]),
    .fill_line  (bank_fill_line),
    .fill_word  (bank_fill_word[7]),
    .mbist_sel  (mbist_sel),
    .mbist_half (mbist_half),
    .mbist_ce   (mbist_ce),
    .mbist_we   (mbist_we),
    .mbist_addr (mbist_addr),
    .mbist_data (mbist_data),
    .mbist_check (mbist_check),
    .mbist_clear (mbist_clear),
    .mbist_fail (bank_fail[7*MACROS +: MACROS]),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in[TOP_SCAN_CHAINS + 7*BANK_SCAN_CHAINS +: BANK_SCAN_CHAINS]),
    .scan_out   (scan_out[TOP_SCAN_CHAINS + 7*BANK_SCAN_CHAINS +: BANK_SCAN_CHAINS])
  );

endmodule
