// Self-checking testbench of the lookup cache
module fcc_tb;

  import fcc_pkg::*;
  import fcc_ref_pkg::*;
  import fcc_tb_scoreboard_pkg::*;
  import fcc_tb_lookup_pkg::*;
  import fcc_tb_fill_pkg::*;

  localparam int WATCHDOG_CYCLES = 60000;
  localparam int HOT_WAIT_BOUND = 1023 + LATENCY;
  localparam real SHIFT_PERIOD_NS = 10.0;

  real period_ns;
  int seed;
  string test;
  bit axi_clk_held;

  // clocks and resets
  logic clk;
  logic axi_clk;
  logic rst_n;
  logic axi_rst_n;

  // lookup port
  logic [PORTS-1:0] lk_req_valid;
  logic [PORTS*ADDR_BITS-1:0] lk_req_addr;
  logic [PORTS*TAG_BITS-1:0] lk_req_tag;
  logic lk_ready;
  logic lk_release;
  logic [PORTS-1:0] lk_resp_valid;
  logic [PORTS-1:0] lk_resp_retry;
  logic [PORTS*8-1:0] lk_resp_data;
  logic [PORTS*TAG_BITS-1:0] lk_resp_tag;
  logic lk_tile_lost;

  // fill port
  logic fill_valid;
  logic fill_ready;
  logic fill_first;
  logic fill_last;
  logic [255:0] fill_data;
  logic fill_tile_lost;

  // AXI4-Lite
  logic s_axi_awvalid;
  logic s_axi_awready;
  logic [11:0] s_axi_awaddr;
  logic s_axi_wvalid;
  logic s_axi_wready;
  logic [31:0] s_axi_wdata;
  logic [3:0] s_axi_wstrb;
  logic s_axi_bvalid;
  logic s_axi_bready;
  logic [1:0] s_axi_bresp;
  logic s_axi_arvalid;
  logic s_axi_arready;
  logic [11:0] s_axi_araddr;
  logic s_axi_rvalid;
  logic s_axi_rready;
  logic [31:0] s_axi_rdata;
  logic [1:0] s_axi_rresp;

  // TAP and scan
  logic tck;
  logic tms;
  logic tdi;
  logic tdo;
  logic trst_n;
  logic [SCAN_PORTS-1:0] scan_in;
  logic [SCAN_PORTS-1:0] scan_out;
  logic scan_en;
  logic test_mode;

  fcc dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .axi_clk        (axi_clk),
    .axi_rst_n      (axi_rst_n),
    .lk_req_valid   (lk_req_valid),
    .lk_req_addr    (lk_req_addr),
    .lk_req_tag     (lk_req_tag),
    .lk_ready       (lk_ready),
    .lk_release     (lk_release),
    .lk_resp_valid  (lk_resp_valid),
    .lk_resp_retry  (lk_resp_retry),
    .lk_resp_data   (lk_resp_data),
    .lk_resp_tag    (lk_resp_tag),
    .lk_tile_lost   (lk_tile_lost),
    .fill_valid     (fill_valid),
    .fill_ready     (fill_ready),
    .fill_first     (fill_first),
    .fill_last      (fill_last),
    .fill_data      (fill_data),
    .fill_tile_lost (fill_tile_lost),
    .s_axi_awvalid  (s_axi_awvalid),
    .s_axi_awready  (s_axi_awready),
    .s_axi_awaddr   (s_axi_awaddr),
    .s_axi_wvalid   (s_axi_wvalid),
    .s_axi_wready   (s_axi_wready),
    .s_axi_wdata    (s_axi_wdata),
    .s_axi_wstrb    (s_axi_wstrb),
    .s_axi_bvalid   (s_axi_bvalid),
    .s_axi_bready   (s_axi_bready),
    .s_axi_bresp    (s_axi_bresp),
    .s_axi_arvalid  (s_axi_arvalid),
    .s_axi_arready  (s_axi_arready),
    .s_axi_araddr   (s_axi_araddr),
    .s_axi_rvalid   (s_axi_rvalid),
    .s_axi_rready   (s_axi_rready),
    .s_axi_rdata    (s_axi_rdata),
    .s_axi_rresp    (s_axi_rresp),
    .tck            (tck),
    .tms            (tms),
    .tdi            (tdi),
    .tdo            (tdo),
    .trst_n         (trst_n),
    .scan_in        (scan_in),
    .scan_out       (scan_out),
    .scan_en        (scan_en),
    .test_mode      (test_mode)
  );

  fcc_tb_axi u_axi (
    .clk     (clk),
    .axi_clk (axi_clk),
    .axi_rst_n (axi_rst_n),
    .awvalid (s_axi_awvalid),
    .awready (s_axi_awready),
    .awaddr  (s_axi_awaddr),
    .wvalid  (s_axi_wvalid),
    .wready  (s_axi_wready),
    .wdata   (s_axi_wdata),
    .wstrb   (s_axi_wstrb),
    .bvalid  (s_axi_bvalid),
    .bready  (s_axi_bready),
    .bresp   (s_axi_bresp),
    .arvalid (s_axi_arvalid),
    .arready (s_axi_arready),
    .araddr  (s_axi_araddr),
    .rvalid  (s_axi_rvalid),
    .rready  (s_axi_rready),
    .rdata   (s_axi_rdata),
    .rresp   (s_axi_rresp)
  );

  fcc_tb_tap u_tap (
    .tck    (tck),
    .tms    (tms),
    .tdi    (tdi),
    .trst_n (trst_n),
    .tdo    (tdo)
  );

  fcc_ref model;
  fcc_scoreboard scoreboard;
  fcc_lookup_engine lookups;
  fcc_fill_driver fill;
  fcc_macro_checker macros;

  int cycle;
  int clk_edges;
  int check_errors;
  int mbist_request_edges;
  int mbist_done_edges;
  int mbist_runs_seen;
  int tap_request_cycle;
  bit measure_workload;
  port_sample_t sample;

  // hits checked against the beats of a tile that the builder sent
  fcc_fill_tile expected_tile;
  int tile_hits;
  int tile_mismatches;

  // Clocks. axi_clk rises on every second rising edge of clk, and stays low while held.
  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 1.0;
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    if (!$value$plusargs("test=%s", test)) begin
      test = "workload";
    end
    void'($urandom(seed));
    clk = 1'b0;
    axi_clk = 1'b0;
    axi_clk_held = 1'b0;
    forever begin
      #(period_ns / 2);
      clk = 1'b1;
      if (!axi_clk_held) begin
        axi_clk = !axi_clk;
      end
      #(period_ns / 2);
      clk = 1'b0;
    end
  end

  always @(posedge clk) begin
    clk_edges <= clk_edges + 1;
  end

  initial begin
    model = new();
    scoreboard = new(model);
    macros = new(model);
    lookups = new();
    fill = new();
    cycle = 0;
    clk_edges = 0;
    check_errors = 0;
    mbist_request_edges = 0;
    mbist_done_edges = 0;
    mbist_runs_seen = 0;
    tap_request_cycle = -100;
    measure_workload = 1'b0;
    expected_tile = null;
    tile_hits = 0;
    tile_mismatches = 0;
    rst_n = 1'b0;
    axi_rst_n = 1'b0;
    lk_req_valid = '0;
    lk_req_addr = '0;
    lk_req_tag = '0;
    lk_release = 1'b0;
    fill_valid = 1'b0;
    fill_first = 1'b0;
    fill_last = 1'b0;
    fill_data = '0;
    scan_in = '0;
    scan_en = 1'b0;
    test_mode = 1'b0;
  end

  // One cycle: answers and readiness are read after the falling edge, requests are driven, and all ports are
  // handed to the scoreboard just before the rising edge.
  always @(negedge clk) begin
    macros.check_edge();
    if (expected_tile != null) begin
      check_tile_hits();
    end
    lookups.observe(cycle, lk_resp_valid, lk_resp_retry, lk_resp_tag, lk_tile_lost);
    lookups.drive(cycle, lk_ready);
    lk_req_valid = lookups.valid;
    lk_req_addr = lookups.addresses;
    lk_req_tag = lookups.tags;
    lk_release = lookups.release_pulse;
    if (fill.restart_on_loss && fill.first_taken && fill_tile_lost) begin
      fail("fill_tile_lost high in the cycle after the edge that took beat 0");
    end
    fill.drive(cycle, fill_ready, fill_tile_lost);
    fill_valid = fill.valid;
    fill_first = fill.first;
    fill_last = fill.last;
    fill_data = fill.data;

    #(3 * period_ns / 8);
    scoreboard.measuring = measure_workload && lookups.send_new;
    sample = sample_ports();
    scoreboard.step(sample);
    macros.note(sample);
    if (scoreboard.mbist_runs != mbist_runs_seen) begin
      mbist_runs_seen = scoreboard.mbist_runs;
      mbist_done_edges = clk_edges;
    end
    cycle++;
    if (cycle > WATCHDOG_CYCLES) begin
      $display("BENCH FAIL watchdog: test %s still running after %0d cycles", test, cycle);
      $finish;
    end
  end

  function automatic port_sample_t sample_ports();
    port_sample_t sample;
    sample.cycle = cycle;
    sample.rst_n = rst_n;
    sample.axi_rst_n = axi_rst_n;
    sample.axi_edge = !axi_clk;
    sample.test_mode = test_mode;
    sample.req_valid = lk_req_valid;
    sample.req_addr = lk_req_addr;
    sample.req_tag = lk_req_tag;
    sample.release_pulse = lk_release;
    sample.lk_ready = lk_ready;
    sample.resp_valid = lk_resp_valid;
    sample.resp_retry = lk_resp_retry;
    sample.resp_data = lk_resp_data;
    sample.resp_tag = lk_resp_tag;
    sample.lk_tile_lost = lk_tile_lost;
    sample.fill_valid = fill_valid;
    sample.fill_ready = fill_ready;
    sample.fill_first = fill_first;
    sample.fill_last = fill_last;
    sample.fill_data = fill_data;
    sample.fill_tile_lost = fill_tile_lost;
    sample.awvalid = s_axi_awvalid;
    sample.awready = s_axi_awready;
    sample.awaddr = s_axi_awaddr;
    sample.wvalid = s_axi_wvalid;
    sample.wready = s_axi_wready;
    sample.wdata = s_axi_wdata;
    sample.wstrb = s_axi_wstrb;
    sample.bvalid = s_axi_bvalid;
    sample.bready = s_axi_bready;
    sample.bresp = s_axi_bresp;
    sample.arvalid = s_axi_arvalid;
    sample.arready = s_axi_arready;
    sample.araddr = s_axi_araddr;
    sample.rvalid = s_axi_rvalid;
    sample.rready = s_axi_rready;
    sample.rdata = s_axi_rdata;
    sample.rresp = s_axi_rresp;
    return sample;
  endfunction

  // an MBIST start request as the TAP updates it, in the cycle whose edge is the first after the Update-DR fall
  always @(u_tap.request_raised) begin
    tap_request_cycle = cycle;
    if (model.mbist_request()) begin
      mbist_request_edges = clk_edges;
      scoreboard.mbist_request_cycle = cycle;
    end
  end

  // Every hit of a lookup in the tile must carry the byte that the builder sent, whatever tile_lost shows.
  function automatic void check_tile_hits();
    for (int port = 0; port < PORTS; port++) begin
      int tag;
      bit [ADDR_BITS-1:0] address;
      location_t location;
      bit [7:0] expected;
      tag = int'(lk_resp_tag[port*TAG_BITS +: TAG_BITS]);
      if (!lk_resp_valid[port] || lk_resp_retry[port] || !lookups.tag_busy[port][tag]) begin
        continue;
      end
      address = lookups.in_flight[port][tag].address;
      location = fcc_ref::locate(address, '0);
      if (!location.in_range) begin
        continue;
      end
      tile_hits++;
      expected = expected_tile.value_at(location.channel, location.row, location.column);
      if (lk_resp_data[8*port +: 8] != expected) begin
        tile_mismatches++;
        if (tile_mismatches <= 4) begin
          fail($sformatf("port %0d: hit %02h for lookup %05h, the builder sent %02h for that cell", port,
                         lk_resp_data[8*port +: 8], address, expected));
        end
      end
    end
  endfunction

  function automatic void end_tile_check(string what);
    if (tile_hits == 0) begin
      fail($sformatf("%s: no hit to check", what));
    end else if (tile_mismatches != 0) begin
      fail($sformatf("%s: %0d of %0d hits differ from the builder's tile", what, tile_mismatches, tile_hits));
    end
    expected_tile = null;
    tile_hits = 0;
    tile_mismatches = 0;
  endfunction

  // test steps act an eighth of a period after the falling edge
  task automatic tick(int count = 1);
    repeat (count) begin
      @(negedge clk);
    end
    #(period_ns / 8);
  endtask

  function automatic void fail(string text);
    check_errors++;
    $display("BENCH FAIL cycle %0d: %s", cycle, text);
  endfunction

  function automatic void expect_equal(string what, longint got, longint expected);
    if (got != expected) begin
      fail($sformatf("%s: got %0h, expected %0h", what, got, expected));
    end
  endfunction

  // resets

  task automatic reset_all();
    rst_n = 1'b0;
    axi_rst_n = 1'b0;
    fork
      u_tap.reset_by_trst();
      tick(24);
    join
    rst_n = 1'b1;
    axi_rst_n = 1'b1;
    tick(4);
  endtask

  task automatic pulse_core_reset(int length);
    tick();
    rst_n = 1'b0;
    tick(length);
    rst_n = 1'b1;
  endtask

  // rst_n first sampled low at E(fall_cycle); release is the first edge that samples it high, a = 0
  task automatic core_reset_at(int fall_cycle, int length, output int release_edge);
    if (cycle > fall_cycle) begin
      fail($sformatf("core reset due in cycle %0d, too late to apply", fall_cycle));
    end
    while (cycle < fall_cycle) begin
      tick();
    end
    rst_n = 1'b0;
    tick(length);
    rst_n = 1'b1;
    release_edge = cycle;
  endtask

  // cycles from the release to the first cycle with fill_ready high
  task automatic fill_ready_delay(int release_edge, output int delay);
    wait_fill_ready(100);
    delay = cycle - release_edge;
  endtask

  // waits with a bound

  // until the scoreboard has seen lk_ready rise, so that the model holds the new tile
  task automatic wait_lk_ready(int limit);
    int waited;
    waited = 0;
    while (!lk_ready || model.readable == null || model.released) begin
      tick();
      waited++;
      if (waited > limit) begin
        fail($sformatf("lk_ready still low after %0d cycles", limit));
        return;
      end
    end
  endtask

  task automatic wait_fill_ready(int limit);
    int waited;
    waited = 0;
    while (!fill_ready) begin
      tick();
      waited++;
      if (waited > limit) begin
        fail($sformatf("fill_ready still low after %0d cycles", limit));
        return;
      end
    end
  endtask

  task automatic wait_tile_lost(int limit, string what);
    int waited;
    waited = 0;
    while (!lk_tile_lost) begin
      tick();
      waited++;
      if (waited > limit) begin
        fail($sformatf("tile_lost did not rise within %0d cycles %s", limit, what));
        return;
      end
    end
  endtask

  task automatic wait_fill_taken(int limit);
    int waited;
    waited = 0;
    while (fill.pending() != 0) begin
      tick();
      waited++;
      if (waited > limit) begin
        fail($sformatf("fill port took no beat for too long, %0d beats left", fill.pending()));
        fill.flush();
        return;
      end
    end
  endtask

  task automatic wait_beats(int count, int limit);
    int target;
    int waited;
    target = fill.taken + count;
    waited = 0;
    while (fill.taken < target) begin
      tick();
      waited++;
      if (waited > limit) begin
        fail("fill port stalled");
        return;
      end
    end
  endtask

  task automatic wait_drained(int limit);
    int waited;
    waited = 0;
    while (!lookups.drained()) begin
      tick();
      waited++;
      if (waited > limit) begin
        fail($sformatf("lookups not drained after %0d cycles", limit));
        return;
      end
    end
    tick(LATENCY + 2);
  endtask

  task automatic wait_directed(int limit);
    int waited;
    waited = 0;
    while (lookups.directed.size() != 0) begin
      tick();
      waited++;
      if (waited > limit) begin
        fail("directed lookups not taken");
        lookups.directed.delete();
        return;
      end
    end
  endtask

  // registers

  task automatic write_register(bit [11:0] address, bit [31:0] data, bit [3:0] strobe = 4'hF);
    u_axi.write(address, data, strobe);
  endtask

  task automatic read_register(bit [11:0] address, output bit [31:0] data);
    u_axi.read(address, data);
  endtask

  task automatic set_skew(bit [9:0] skew);
    write_register(ADDRESS_SKEW, {22'd0, skew});
    tick(REGISTER_SETTLE + 2);
  endtask

  task automatic check_status_bit(int position, bit expected, string what);
    bit [31:0] status;
    tick(STATUS_SETTLE + 2);
    read_register(ADDRESS_STATUS, status);
    expect_equal(what, status[position], expected);
  endtask

  task automatic clear_status(bit [31:0] mask);
    write_register(ADDRESS_STATUS, mask, 4'h1);
  endtask

  function automatic bit [9:0] random_skew();
    bit [9:0] skew;
    skew[4:0] = 5'($urandom_range(31, 1));
    skew[9:5] = 5'($urandom_range(31, 1));
    return skew;
  endfunction

  // request sets

  function automatic request_set_t empty_set();
    request_set_t set;
    set.valid = '0;
    set.release_pulse = 1'b0;
    set.ignore_ready = 1'b0;
    foreach (set.address[port]) begin
      set.address[port] = '0;
    end
    return set;
  endfunction

  // ports 3 and 17 on two lines of one bank, so one of them retries
  function automatic request_set_t bank_conflict_set(int bank);
    request_set_t set;
    set = empty_set();
    set.valid[3] = 1'b1;
    set.valid[17] = 1'b1;
    set.address[3] = fcc_ref::address_of_word(fcc_ref::word_on_bank(1, 3, bank, model.readable_skew()), 0);
    set.address[17] = fcc_ref::address_of_word(fcc_ref::word_on_bank(4, 9, bank, model.readable_skew()), 5);
    return set;
  endfunction

  function automatic request_set_t random_set(bit ignore_ready);
    request_set_t set;
    set = empty_set();
    set.valid = '1;
    set.ignore_ready = ignore_ready;
    foreach (set.address[port]) begin
      set.address[port] = fcc_lookup_engine::uniform_address();
    end
    return set;
  endfunction

  // 32 ports on 32 different banks: one line group of one channel covers every bank once
  function automatic request_set_t conflict_free_set(bit [9:0] skew);
    return group_set($urandom_range(CHANNELS - 1), $urandom_range(LINES_PER_CHANNEL - 1), skew);
  endfunction

  function automatic request_set_t group_set(int channel, int group, bit [9:0] skew);
    request_set_t set;
    int order[PORTS];
    set = empty_set();
    set.valid = '1;
    foreach (order[i]) begin
      order[i] = i;
    end
    for (int i = PORTS - 1; i > 0; i--) begin
      int j;
      int swap;
      j = $urandom_range(i);
      swap = order[i];
      order[i] = order[j];
      order[j] = swap;
    end
    foreach (set.address[port]) begin
      set.address[port] = fcc_ref::address_of_word(fcc_ref::word_on_bank(channel, group, order[port], skew),
                                                   $urandom_range(7));
    end
    return set;
  endfunction

  // the last words of a tile, on their first cycles as the readable tile
  task automatic queue_last_words();
    request_set_t set;
    set = empty_set();
    set.valid = '1;
    foreach (set.address[port]) begin
      set.address[port] = fcc_ref::address_of_word(TILE_WORDS - PORTS + port, $urandom_range(7));
    end
    lookups.directed.push_back(set);
    for (int cycle_index = 0; cycle_index < 3; cycle_index++) begin
      foreach (set.address[port]) begin
        set.address[port] = fcc_ref::address_of_word(TILE_WORDS - 4 + $urandom_range(3), $urandom_range(7));
      end
      lookups.directed.push_back(set);
    end
  endtask

  task automatic run_conflict_free(int count);
    for (int i = 0; i < count; i++) begin
      lookups.directed.push_back(conflict_free_set(model.readable_skew()));
    end
    wait_directed(4 * count);
  endtask

  // one byte of every word of the readable tile
  task automatic read_every_word();
    for (int channel = 0; channel < CHANNELS; channel++) begin
      for (int group = 0; group < LINES_PER_CHANNEL; group++) begin
        lookups.directed.push_back(group_set(channel, group, model.readable_skew()));
      end
    end
    wait_directed(4 * CHANNELS * LINES_PER_CHANNEL);
    wait_drained(100);
  endtask

  task automatic present_unready(int count);
    for (int i = 0; i < count; i++) begin
      lookups.directed.push_back(random_set(1'b1));
    end
  endtask

  // a tile from fill_first to fill_last, then its swap
  task automatic load_tile(int limit = 2 * TILE_BEATS + 400);
    fill.add_tile();
    wait_fill_taken(limit);
  endtask

  // engines stop, every lookup returns a value, then the release pulse
  task automatic release_tile(bit with_request = 1'b0);
    request_set_t set;
    lookups.send_new = 1'b0;
    wait_drained(3000);
    set = empty_set();
    set.release_pulse = 1'b1;
    if (with_request) begin
      int port;
      port = $urandom_range(PORTS - 1);
      set.valid[port] = 1'b1;
      set.address[port] = fcc_lookup_engine::uniform_address();
    end
    lookups.directed.push_back(set);
    wait_directed(50);
    tick();
  endtask

  // the release taken at the edge that takes the tile's last beat
  task automatic release_with_last_beat();
    request_set_t set;
    int waited;
    while (fill.pending() > 400) begin
      tick();
    end
    lookups.send_new = 1'b0;
    wait_drained(3000);
    waited = 0;
    while (fill.pending() != 1 || fill.holding || !fill_ready) begin
      tick();
      waited++;
      if (waited > 1000) begin
        fail("last beat not reached");
        return;
      end
    end
    set = empty_set();
    set.release_pulse = 1'b1;
    lookups.directed.push_back(set);
    wait_directed(20);
    tick();
  endtask

  task automatic idle_lookups(int count);
    lookups.send_new = 1'b0;
    wait_drained(3000);
    tick(count);
  endtask

  // TAP access

  task automatic tap_instruction(bit [3:0] code);
    bit [3:0] captured;
    u_tap.ir_scan(code, captured);
    expect_equal("IR capture value", captured, 4'b0001);
  endtask

  task automatic tap_read_idcode_after_reset();
    bit [127:0] data_out;
    u_tap.dr_scan(32, '0, data_out);
    expect_equal("IDCODE after Test-Logic-Reset", data_out[31:0], IDCODE_VALUE);
  endtask

  // MBIST_STATUS: running, done, core_in_reset, then fail flags of macro 8*p + m
  task automatic mbist_status(int length, output bit [127:0] status);
    tap_instruction(u_tap.IR_MBIST_STATUS);
    u_tap.dr_scan(length, '0, status);
  endtask

  // shift 0, then 1, into MBIST_CTRL
  task automatic mbist_start();
    bit [127:0] captured;
    bit level;
    level = u_tap.request_level;
    tap_instruction(u_tap.IR_MBIST_CTRL);
    u_tap.dr_scan(1, 128'd0, captured);
    expect_equal("MBIST_CTRL capture", captured[0], level);
    u_tap.dr_scan(1, 128'd1, captured);
    expect_equal("MBIST_CTRL capture of a low request", captured[0], 0);
  endtask

  task automatic wait_mbist_done(int limit);
    int runs;
    int waited;
    runs = scoreboard.mbist_runs;
    waited = 0;
    while (scoreboard.mbist_runs == runs) begin
      tick();
      waited++;
      if (waited > limit) begin
        fail($sformatf("MBIST not done %0d cycles after its start", limit));
        return;
      end
    end
    if (mbist_done_edges - mbist_request_edges > MBIST_RUN_CYCLES) begin
      fail($sformatf("MBIST run took %0d cycles from Update-DR to fill_ready, at most %0d allowed",
                     mbist_done_edges - mbist_request_edges, MBIST_RUN_CYCLES));
    end
  endtask

  // clk edges from the Update-DR that raises the request to the edge after which fill_ready is high
  function automatic void report_mbist_cycles();
    $display("FIGURE mbist_cycles %0d", mbist_done_edges - mbist_request_edges);
  endfunction

  // tests

  // sustained random lookups on all ports, with fills and swaps: the throughput and power workload
  task automatic test_workload();
    real start_ns;
    real end_ns;
    bit [31:0] status;
    reset_all();
    set_skew(random_skew());
    present_unready(16);
    load_tile();
    wait_lk_ready(200);

    lookups.send_new = 1'b1;
    measure_workload = 1'b1;
    start_ns = $realtime;
    for (int tile = 0; tile < 2; tile++) begin
      set_skew(random_skew());
      fill.add_tile();
      wait_beats(TILE_BEATS / 2, 2 * TILE_BEATS);
      read_register(ADDRESS_STATUS, status);
      if (tile == 0) begin
        wait_fill_taken(2 * TILE_BEATS);
        release_tile();
      end else begin
        release_with_last_beat();
      end
      wait_lk_ready(200);
      lookups.send_new = 1'b1;
    end
    tick(300);
    idle_lookups(4);
    measure_workload = 1'b0;
    end_ns = $realtime;
    check_status_bit(STATUS_RELEASE_ERROR, 1'b0, "release_error after ordinary releases");
    check_status_bit(STATUS_FILL_ERROR, 1'b0, "fill_error after ordinary tiles");
    $display("FIGURE lookups_per_cycle %0.2f", real'(scoreboard.measured_hits) / real'(scoreboard.measured_cycles));
    $display("FIGURE workload_start_ns %0.1f", start_ns);
    $display("FIGURE workload_end_ns %0.1f", end_ns);
  endtask

  // conflict-free peak and latency, merge, conflicts across a priority window, out-of-range lookups, one hot bank
  task automatic test_merge();
    request_set_t set;
    int pattern_cycles;
    reset_all();
    set_skew(random_skew());
    load_tile();
    wait_lk_ready(200);

    // peak and latency
    lookups.replay = 1'b0;
    lookups.clear_statistics();
    pattern_cycles = 128;
    run_conflict_free(pattern_cycles);
    wait_drained(200);
    $display("FIGURE peak_lookups_per_cycle %0.2f", real'(lookups.hits) / real'(pattern_cycles));
    $display("FIGURE latency_cycles %0d", lookups.latency_max);
    expect_equal("shortest latency", lookups.latency_min, LATENCY);

    // every port on one word
    for (int i = 0; i < 4; i++) begin
      int word;
      word = $urandom_range(TILE_WORDS - 1);
      set = empty_set();
      set.valid = '1;
      foreach (set.address[port]) begin
        set.address[port] = fcc_ref::address_of_word(word, port % 8);
      end
      lookups.directed.push_back(set);
    end
    wait_drained(100);

    window_change();

    // a few banks and lines, with lookups outside the tile
    for (int i = 0; i < 64; i++) begin
      int words[6];
      foreach (words[k]) begin
        words[k] = fcc_ref::word_on_bank($urandom_range(CHANNELS - 1), $urandom_range(LINES_PER_CHANNEL - 1),
                                         (k / 2) * 9 % BANKS, model.readable_skew());
      end
      set = empty_set();
      foreach (set.address[port]) begin
        int choice;
        set.valid[port] = $urandom_range(99) < 75;
        choice = $urandom_range(8);
        if (choice < 6) begin
          set.address[port] = fcc_ref::address_of_word(words[choice], $urandom_range(7));
        end else if (choice == 6) begin
          set.address[port] = fcc_ref::address_of($urandom_range(15, CHANNELS), $urandom_range(127),
                                                  $urandom_range(127));
        end else if (choice == 7) begin
          set.address[port] = fcc_ref::address_of($urandom_range(CHANNELS - 1), $urandom_range(127, TILE_ROWS),
                                                  $urandom_range(127));
        end else begin
          set.address[port] = fcc_ref::address_of($urandom_range(CHANNELS - 1), $urandom_range(TILE_ROWS - 1),
                                                  $urandom_range(127, TILE_COLUMNS));
        end
      end
      lookups.directed.push_back(set);
    end
    wait_drained(300);

    hot_bank('1, 1, 8, 1100, "hot_bank_worst_wait_cycles");
  endtask

  // Two lines on one bank across a change of window port. Odd ports ask for one line and even ports for the
  // other, so the winning line changes with P.
  task automatic window_change();
    request_set_t set;
    int bank;
    int word_a;
    int word_b;
    while (model.priority_count % PORTS != PORTS - 6) begin
      tick();
    end
    bank = $urandom_range(BANKS - 1);
    word_a = fcc_ref::word_on_bank(2, 5, bank, model.readable_skew());
    word_b = fcc_ref::word_on_bank(7, 11, bank, model.readable_skew());
    for (int i = 0; i < 12; i++) begin
      set = empty_set();
      set.valid = '1;
      foreach (set.address[port]) begin
        set.address[port] = fcc_ref::address_of_word(port % 2 ? word_a : word_b, $urandom_range(7));
      end
      lookups.directed.push_back(set);
    end
    wait_drained(100);
  endtask

  // Ports replay their own lookups on one bank, and each must be served. The ports in leading start one cycle
  // ahead of the others.
  task automatic hot_bank(bit [PORTS-1:0] ports, int replay_min, int replay_max, int length, string figure,
                          bit [PORTS-1:0] leading = '0);
    int hits_before[PORTS];
    lookups.replay = 1'b1;
    lookups.replay_min = replay_min;
    lookups.replay_max = replay_max;
    lookups.source = SOURCE_HOT_BANK;
    lookups.hot_bank = $urandom_range(BANKS - 1);
    lookups.hot_skew = model.readable_skew();
    lookups.outstanding_limit = 1;
    lookups.port_enable = ports;
    lookups.clear_statistics();
    foreach (hits_before[port]) begin
      hits_before[port] = lookups.port_hits[port];
    end
    if (leading != 0) begin
      lookups.port_enable = ports & leading;
      lookups.send_new = 1'b1;
      tick();
      lookups.port_enable = ports;
    end
    lookups.send_new = 1'b1;
    tick(length);
    lookups.send_new = 1'b0;
    wait_drained(2 * 1024);
    for (int port = 0; port < PORTS; port++) begin
      if (ports[port] && lookups.port_hits[port] == hits_before[port]) begin
        fail($sformatf("port %0d never served on hot bank %0d", port, lookups.hot_bank));
      end
    end
    $display("FIGURE %s %0d", figure, lookups.worst_wait);
    if (lookups.worst_wait > HOT_WAIT_BOUND) begin
      fail($sformatf("port %0d waited %0d cycles on hot bank %0d, bound %0d", lookups.worst_wait_port,
                     lookups.worst_wait, lookups.hot_bank, HOT_WAIT_BOUND));
    end
    lookups.source = SOURCE_UNIFORM;
    lookups.outstanding_limit = 64;
    lookups.port_enable = '1;
  endtask

  // tile exchange: before the first tile, fill during lookups, release in mid-fill, swap, SKEW in mid-tile
  task automatic test_exchange();
    bit [9:0] skew_a;
    bit [9:0] skew_b;
    bit [9:0] skew_c;
    bit [31:0] status;
    reset_all();
    skew_a = random_skew();
    skew_b = random_skew();
    skew_c = random_skew();
    set_skew(skew_a);

    // lookups before the first tile are ignored
    present_unready(24);

    // SKEW written in mid-tile belongs to the next tile
    fill.gap_percent = 5;
    fill.add_tile();
    wait_beats(TILE_BEATS / 2, 2 * TILE_BEATS);
    write_register(ADDRESS_SKEW, {22'd0, skew_b});
    wait_fill_taken(2 * TILE_BEATS);
    queue_last_words();
    wait_lk_ready(300);
    wait_directed(20);
    expect_equal("SKEW of the first tile", model.readable_skew(), skew_a);
    run_conflict_free(48);

    // next tile fills during lookups; its beat 0 meets a SKEW write, which it must not see
    lookups.send_new = 1'b1;
    start_tile_with_skew_write(skew_c);
    wait_beats(1000, 2 * TILE_BEATS);

    // released in mid-fill: lk_ready stays low until the next tile is complete
    release_tile(1'b1);
    present_unready(64);
    begin
      request_set_t set;
      set = empty_set();
      set.release_pulse = 1'b1;
      set.ignore_ready = 1'b1;
      lookups.directed.push_back(set);
    end
    check_status_bit(STATUS_READ_VALID, 1'b1, "read_valid of a released tile");
    check_status_bit(STATUS_FILL_COMPLETE, 1'b0, "fill_complete in mid-fill");
    wait_fill_taken(2 * TILE_BEATS);
    lookups.directed.delete();
    queue_last_words();
    wait_lk_ready(300);
    wait_directed(20);
    expect_equal("SKEW of the second tile", model.readable_skew(), skew_b);
    run_conflict_free(48);
    lookups.send_new = 1'b1;
    tick(200);
    idle_lookups(4);
    read_register(ADDRESS_STATUS, status);
  endtask

  // Beat 0 taken at the edge that takes a SKEW write. It is presented in the second clk cycle of the axi_clk cycle
  // in which AWREADY is high.
  task automatic start_tile_with_skew_write(bit [9:0] skew);
    int gap;
    int waited;
    int taken;
    gap = fill.gap_percent;
    fill.gap_percent = 0;
    wait_fill_ready(100);
    fork
      write_register(ADDRESS_SKEW, {22'd0, skew});
      begin
        waited = 0;
        while (!s_axi_awready || !axi_clk) begin
          tick();
          waited++;
          if (waited > 100) begin
            fail("SKEW write not taken");
            break;
          end
        end
        fill.add_tile();
        taken = fill.taken;
        tick();
        if (!fill_first || !fill_ready || fill.taken != taken + 1 || !s_axi_awready || axi_clk) begin
          fail("beat 0 and the SKEW write not presented for one edge");
        end
      end
    join
    fill.gap_percent = gap;
  endtask

  // each reset alone in mid-traffic, and an access in the first cycle after it
  task automatic test_resets();
    bit [31:0] status;
    bit [31:0] data;
    bit [127:0] tap_data;
    reset_all();
    set_skew(random_skew());
    load_tile();
    wait_lk_ready(200);
    lookups.out_of_range_percent = 5;
    lookups.send_new = 1'b1;

    // a sticky error for rst_n to clear
    fill.add_beat(1'b1, 1'b1);
    check_status_bit(STATUS_FILL_ERROR, 1'b1, "fill_error after a beat with fill_first and fill_last");

    // rst_n with lookups in flight and the next tile half filled
    fill.add_tile();
    wait_beats(600, 2 * TILE_BEATS);
    rst_n = 1'b0;
    tick(6);
    read_register(ADDRESS_STATUS, status);
    tick(24);
    read_register(ADDRESS_STATUS, status);
    expect_equal("STATUS core_in_reset during rst_n", status[STATUS_CORE_IN_RESET], 1);
    tick(2);
    rst_n = 1'b1;
    present_unready(6);

    // the rest of the interrupted tile is discarded, its fill_last too
    wait_fill_ready(100);
    wait_beats(30, 200);
    fill.flush();
    fill.add_beat(1'b0, 1'b1);
    wait_fill_taken(100);
    check_status_bit(STATUS_FILL_ERROR, 1'b0, "fill_error after rst_n and discarded beats");
    check_status_bit(STATUS_TILE_LOST, 1'b1, "tile_lost before fill_first");
    lookups.directed.delete();
    load_tile();
    wait_lk_ready(200);
    lookups.send_new = 1'b1;

    // fill_error survives axi_rst_n
    fill.add_beat(1'b1, 1'b1);
    tick(20);
    set_skew(random_skew());
    fill.add_tile();
    fork
      // trst_n with tck stopped in the middle of an instruction scan, then IDCODE from the first tck
      begin
        u_tap.partial_ir_scan(u_tap.IR_BYPASS, 3);
        u_tap.reset_by_trst();
        tap_read_idcode_after_reset();
        tap_instruction(u_tap.IR_BYPASS);
        u_tap.dr_scan(4, 128'b1011, tap_data);
        expect_equal("BYPASS after trst_n", tap_data[3:0], 4'b0110);
      end
      begin
        wait_beats(300, 2 * TILE_BEATS);
        write_register(ADDRESS_CTRL, 32'd0);
        tick(60);
        expect_equal("fill_ready with fill_enable low", fill_ready, 0);

        // axi_rst_n with a read in flight and requests held through it
        fork
          read_register(ADDRESS_SKEW, data);
          begin
            tick(3);
            axi_rst_n = 1'b0;
          end
        join
        tick(8);
        fork
          u_axi.write_and_read(ADDRESS_SKEW, 32'h0000_0155, 4'hF, ADDRESS_SKEW, data, 1'b1, 100);
          begin
            tick(32);
            axi_rst_n = 1'b1;
          end
        join
        expect_equal("SKEW read with its write after axi_rst_n", data, 0);
        read_register(ADDRESS_CTRL, data);
        expect_equal("CTRL after axi_rst_n", data, 1);
        read_register(ADDRESS_SKEW, data);
        expect_equal("SKEW written after axi_rst_n", data, 32'h155);
        check_status_bit(STATUS_FILL_ERROR, 1'b1, "fill_error after axi_rst_n");
        clear_status(32'h1);
        check_status_bit(STATUS_FILL_ERROR, 1'b0, "fill_error after W1C");
      end
    join
    wait_fill_taken(2 * TILE_BEATS);
    release_tile();
    wait_lk_ready(200);
    run_conflict_free(32);
    lookups.send_new = 1'b1;
    tick(100);
    idle_lookups(4);

    builder_across_core_resets();
  endtask

  // Core resets that meet the builder's restart. Each reset after the second is first sampled at E(r) with r+lead
  // the cycle in which fill_ready would first rise after the reset before it. Beat 0 taken at E(r+1) or E(r+2)
  // lowers fill_tile_lost until cycle r+4, so the builder sees a rise and restarts. At E(r+3) no beat may be taken,
  // since the builder would see no rise and go on with a tile whose beat 0 the port has dropped.
  task automatic builder_across_core_resets();
    fcc_fill_tile first_tile;
    fcc_fill_tile second_tile;
    int release_edge;
    int next_release_edge;
    int rise_delay;

    // fill_ready after an ordinary reset
    fill.flush();
    core_reset_at(cycle + 1, 20, release_edge);
    fill_ready_delay(release_edge, rise_delay);

    // the first tile readable and the second one filling, then a reset from which the builder restarts
    fill.restart_on_loss = 1'b1;
    first_tile = fill.add_kept_tile();
    wait_lk_ready(TILE_BEATS + 400);
    second_tile = fill.add_kept_tile();
    tick(20);
    core_reset_at(cycle + 1, 20, release_edge);

    for (int lead = 1; lead <= 3; lead++) begin
      int rise_cycle;
      rise_cycle = release_edge + rise_delay;
      core_reset_at(rise_cycle - lead, 20, next_release_edge);
      if (lead < 3 && fill.first_taken_cycle != rise_cycle) begin
        fail($sformatf("beat 0 not taken at E(r+%0d) of the core reset first sampled at E(%0d)", lead,
                       rise_cycle - lead));
      end
      release_edge = next_release_edge;
    end

    // the builder sends both tiles again, and the first one is read
    wait_lk_ready(2 * TILE_BEATS + 400);
    expected_tile = first_tile;
    read_every_word();
    end_tile_check("first tile after core resets that met the builder's restart");

    wait_fill_taken(2 * TILE_BEATS);
    release_tile();
    fill.tile_released();
    wait_lk_ready(200);
    expected_tile = second_tile;
    run_conflict_free(16);
    wait_drained(100);
    end_tile_check("second tile after core resets that met the builder's restart");
    fill.tile_released();
    fill.restart_on_loss = 1'b0;
  endtask

  // protocol errors on the fill and release, each with its sticky bit and W1C
  task automatic test_errors();
    request_set_t set;
    int bank;
    reset_all();
    set_skew(random_skew());

    // fill_first in mid-tile: the restarted tile is valid
    fill.add_tile(700, -1);
    fill.add_tile();
    wait_fill_taken(2 * TILE_BEATS + 1000);
    wait_lk_ready(200);
    check_status_bit(STATUS_FILL_ERROR, 1'b1, "fill_error after fill_first in mid-tile");
    clear_status(32'h1);
    check_status_bit(STATUS_FILL_ERROR, 1'b0, "fill_error after W1C");
    lookups.send_new = 1'b1;

    // a long tile: beat 1,999 without fill_last
    fill.add_tile(TILE_BEATS, -1);
    wait_fill_taken(2 * TILE_BEATS);
    check_status_bit(STATUS_FILL_ERROR, 1'b1, "fill_error after beat 1,999 without fill_last");
    check_status_bit(STATUS_FILL_COMPLETE, 1'b0, "fill_complete after a long tile");
    clear_status(32'h1);

    // a short tile: fill_last on beat 300, fill_ready stays high and beats are discarded until fill_first
    fill.add_tile(301, 300);
    wait_fill_taken(1000);
    check_status_bit(STATUS_FILL_ERROR, 1'b1, "fill_error after fill_last on beat 300");
    check_status_bit(STATUS_FILL_COMPLETE, 1'b0, "fill_complete after a short tile");
    clear_status(32'h1);
    fill.add_tile(20, 19, 1'b0);
    wait_fill_taken(200);
    check_status_bit(STATUS_FILL_ERROR, 1'b0, "fill_error after discarded beats");

    // fill_first and fill_last on one beat
    fill.add_beat(1'b1, 1'b1);
    check_status_bit(STATUS_FILL_ERROR, 1'b1, "fill_error after one beat with fill_first and fill_last");
    clear_status(32'h1);
    check_status_bit(STATUS_FILL_ERROR, 1'b0, "fill_error after W1C");

    // a correct tile is still accepted
    load_tile();
    check_status_bit(STATUS_FILL_COMPLETE, 1'b1, "fill_complete before the release");

    // a retry that leaves after the release
    lookups.send_new = 1'b0;
    wait_drained(3000);
    lookups.replay = 1'b0;
    bank = $urandom_range(BANKS - 1);
    set = bank_conflict_set(bank);
    lookups.directed.push_back(set);
    set = empty_set();
    set.release_pulse = 1'b1;
    lookups.directed.push_back(set);
    wait_directed(20);
    wait_lk_ready(200);
    check_status_bit(STATUS_RELEASE_ERROR, 1'b1, "release_error after a retry behind the release");
    clear_status(32'h2);
    check_status_bit(STATUS_RELEASE_ERROR, 1'b0, "release_error after W1C");
    lookups.replay = 1'b1;
    lookups.send_new = 1'b1;
    tick(100);
    idle_lookups(4);
  endtask

  // every register, strobes, unmapped addresses, a read and a write of one register in one cycle; TAP codes
  task automatic test_registers();
    bit [31:0] data;
    bit [127:0] tap_data;
    reset_all();
    fork
      begin
        tap_read_idcode_after_reset();
        tap_instruction(u_tap.IR_BYPASS);
        u_tap.dr_scan(8, 128'b1100_1011, tap_data);
        expect_equal("BYPASS", tap_data[7:0], 8'b1001_0110);
        tap_instruction(4'b0101);
        u_tap.dr_scan(4, 128'b0111, tap_data);
        expect_equal("unused instruction as BYPASS", tap_data[3:0], 4'b1110);
        tap_instruction(u_tap.IR_IDCODE);
        u_tap.dr_scan(36, 128'h9, tap_data);
        expect_equal("IDCODE", tap_data[31:0], IDCODE_VALUE);
        expect_equal("IDCODE followed by TDI", tap_data[35:32], 4'h9);
        mbist_status(3, tap_data);
        expect_equal("MBIST_STATUS after reset", tap_data[2:0], 3'b000);
        tap_instruction(u_tap.IR_BYPASS);
        u_tap.reset_by_tms();
        tap_read_idcode_after_reset();
      end
      begin
        registers();
        set_skew(random_skew());
        load_tile();
        wait_lk_ready(200);
        lookups.send_new = 1'b1;
        fill.add_tile();
        wait_fill_taken(2 * TILE_BEATS);
        release_error_against_clear();
        wait_lk_ready(200);
        lookups.send_new = 1'b1;
      end
    join
    idle_lookups(4);
  endtask

  // A faulty beat, with fill_first and fill_last, taken at E(w + offset) against a W1C write of fill_error taken at
  // E(w). The write is presented in the cycle after one with axi_clk high, so E(w) comes two cycles later.
  task automatic fill_error_against_clear(int offset, bit expected);
    bit [31:0] status;
    int write_edge;
    while (!axi_clk) begin
      tick();
    end
    write_edge = cycle + 3;
    fork
      write_register(ADDRESS_STATUS, 32'h1);
      begin
        tick(2 + offset);
        fill.add_beat(1'b1, 1'b1);
      end
    join
    read_register(ADDRESS_STATUS, status);
    if (scoreboard.write_edge != write_edge || fill.first_taken_cycle != write_edge + offset) begin
      fail($sformatf("W1C write taken at E(%0d) and faulty beat at E(%0d), planned E(%0d) and E(%0d)",
                     scoreboard.write_edge, fill.first_taken_cycle, write_edge, write_edge + offset));
    end
    expect_equal($sformatf("fill_error after its W1C write with the faulty beat %0d edges later", offset),
                 status[STATUS_FILL_ERROR], expected);
  endtask

  // A retry answered in cycle y after the release sets release_error at E(y+2). The lookups go out in a cycle with
  // axi_clk high, which makes E(y+2) an axi_clk edge, and a W1C write of the bit is taken there. A read taken at the
  // next axi_clk edge must still find it set.
  task automatic release_error_against_clear();
    request_set_t set;
    bit [31:0] status;
    int bank;
    int answer_cycle;
    lookups.send_new = 1'b0;
    wait_drained(3000);
    lookups.replay = 1'b0;

    // two lines on one bank, then the release
    bank = $urandom_range(BANKS - 1);
    set = bank_conflict_set(bank);
    while (axi_clk) begin
      tick();
    end
    lookups.directed.push_back(set);
    set = empty_set();
    set.release_pulse = 1'b1;
    lookups.directed.push_back(set);

    answer_cycle = -1;
    fork
      begin
        tick(9);
        write_register(ADDRESS_STATUS, 32'h2);
      end
      begin
        tick(11);
        read_register(ADDRESS_STATUS, status);
      end
      begin
        for (int waited = 0; waited < 16 && answer_cycle < 0; waited++) begin
          tick();
          if ((lk_resp_valid & lk_resp_retry) != 0) begin
            answer_cycle = cycle;
          end
        end
      end
    join
    if (answer_cycle < 0 || scoreboard.write_edge != answer_cycle + 2 || scoreboard.read_edge != answer_cycle + 4) begin
      fail($sformatf("retry answered in cycle %0d, W1C write taken at E(%0d) and read at E(%0d), planned E(y+2) and E(y+4)",
                     answer_cycle, scoreboard.write_edge, scoreboard.read_edge));
    end
    expect_equal("release_error after a W1C write taken at the edge of its event", status[STATUS_RELEASE_ERROR], 1);
    clear_status(32'h2);
    check_status_bit(STATUS_RELEASE_ERROR, 1'b0, "release_error after W1C");
    lookups.replay = 1'b1;
  endtask

  task automatic registers();
    bit [31:0] data;
    bit [31:0] read_data;
    bit [11:0] unmapped[5];
    unmapped = '{12'h010, 12'h014, 12'h100, 12'h800, 12'hFFC};
    read_register(ADDRESS_ID, data);
    expect_equal("ID", data, ID_VALUE);
    write_register(ADDRESS_ID, '1);
    read_register(ADDRESS_ID, data);
    expect_equal("ID after a write", data, ID_VALUE);
    read_register(ADDRESS_CTRL, data);
    expect_equal("CTRL after reset", data, 1);
    read_register(ADDRESS_SKEW, data);
    expect_equal("SKEW after reset", data, 0);
    read_register(ADDRESS_STATUS, data);
    expect_equal("STATUS after reset", data, 32'h80);

    // CTRL and fill_ready
    write_register(ADDRESS_CTRL, 32'd0);
    tick(REGISTER_SETTLE);
    expect_equal("fill_ready with fill_enable low", fill_ready, 0);
    write_register(ADDRESS_CTRL, 32'hFFFF_FFFF, 4'h0);
    read_register(ADDRESS_CTRL, data);
    expect_equal("CTRL after a write without strobes", data, 0);
    write_register(ADDRESS_CTRL, 32'hFFFF_FFFF);
    read_register(ADDRESS_CTRL, data);
    expect_equal("CTRL after writing ones", data, 1);
    tick(REGISTER_SETTLE);
    expect_equal("fill_ready with fill_enable high", fill_ready, 1);

    // SKEW by byte strobes
    write_register(ADDRESS_SKEW, 32'hFFFF_FFFF);
    read_register(ADDRESS_SKEW, data);
    expect_equal("SKEW after writing ones", data, 32'h3FF);
    write_register(ADDRESS_SKEW, 32'd0, 4'b0010);
    read_register(ADDRESS_SKEW, data);
    expect_equal("SKEW after clearing byte 1", data, 32'h0FF);
    write_register(ADDRESS_SKEW, 32'h0000_0155, 4'b0001);
    read_register(ADDRESS_SKEW, data);
    expect_equal("SKEW after writing byte 0", data, 32'h055);
    write_register(ADDRESS_SKEW, 32'hFFFF_FFFF, 4'b1100);
    read_register(ADDRESS_SKEW, data);
    expect_equal("SKEW after writing bytes 2 and 3", data, 32'h055);

    // address bits 1:0 are not decoded
    write_register(ADDRESS_SKEW + 12'd2, 32'h0000_0123);
    read_register(ADDRESS_SKEW + 12'd1, data);
    expect_equal("SKEW at an unaligned address", data, 32'h123);

    // STATUS read-only bits
    write_register(ADDRESS_STATUS, 32'hFFFF_FFFF);
    read_register(ADDRESS_STATUS, data);
    expect_equal("STATUS after writing ones", data, 32'h80);

    // unmapped addresses
    foreach (unmapped[i]) begin
      write_register(unmapped[i], 32'hFFFF_FFFF);
      read_register(unmapped[i], data);
      expect_equal($sformatf("unmapped %03h", unmapped[i]), data, 0);
    end
    read_register(ADDRESS_SKEW, data);
    expect_equal("SKEW after unmapped writes", data, 32'h123);
    read_register(ADDRESS_CTRL, data);
    expect_equal("CTRL after unmapped writes", data, 1);

    // a read and a write of one register taken together return the older value
    u_axi.write_and_read(ADDRESS_SKEW, 32'h0000_02AA, 4'hF, ADDRESS_SKEW, read_data);
    expect_equal("SKEW read with its write", read_data, 32'h123);
    read_register(ADDRESS_SKEW, data);
    expect_equal("SKEW after the write", data, 32'h2AA);
    u_axi.write_and_read(ADDRESS_CTRL, 32'd0, 4'hF, ADDRESS_CTRL, read_data);
    expect_equal("CTRL read with its write", read_data, 1);
    u_axi.write_and_read(ADDRESS_CTRL, 32'd1, 4'hF, ADDRESS_STATUS, read_data);

    // address ahead of data, and slow responses
    u_axi.write(ADDRESS_SKEW, 32'h0000_0011, 4'hF, 3);
    u_axi.response_stalls = 1'b1;
    for (int i = 0; i < 12; i++) begin
      bit [11:0] address;
      address = 12'(4 * $urandom_range(5));
      if ($urandom_range(1)) begin
        u_axi.write(address, $urandom & 32'h3FF, 4'($urandom));
      end else begin
        u_axi.read(address, data);
      end
    end
    u_axi.write_and_read(ADDRESS_CTRL, 32'd1, 4'hF, ADDRESS_CTRL, read_data);
    u_axi.response_stalls = 1'b0;

    // a fill_error event before, at and after the edge of its W1C write
    for (int offset = -1; offset <= 3; offset++) begin
      fill_error_against_clear(offset, offset >= 0);
    end
    clear_status(32'h1);

    // a request waits for the response of the one before
    u_axi.requests_behind_response(1'b1, ADDRESS_SKEW, 32'h0000_00AB, ADDRESS_SKEW, 32'h0000_00CD, 4);
    read_register(ADDRESS_SKEW, data);
    expect_equal("SKEW after two writes", data, 32'h0CD);
    u_axi.requests_behind_response(1'b0, ADDRESS_SKEW, 32'd0, ADDRESS_ID, 32'd0, 4);
    write_register(ADDRESS_CTRL, 32'd1);
    write_register(ADDRESS_SKEW, 32'd0);
  endtask

  // MBIST through the TAP in traffic; rst_n and trst_n after the run start nothing; a start during rst_n is dropped
  task automatic test_mbist();
    bit [127:0] status;
    int lookup_delay;
    int fill_delay;
    int swap_delay;
    int rise_delay;
    fcc_fill_tile tile;
    reset_all();
    set_skew(random_skew());
    load_tile();
    wait_lk_ready(200);
    lookups.send_new = 1'b1;

    // the run starts in mid-fill
    fill.add_tile();
    wait_beats(500, 2 * TILE_BEATS);
    mbist_start();
    tick(600);
    expect_equal("lk_ready in an MBIST run", lk_ready, 0);
    expect_equal("tile_lost in an MBIST run", lk_tile_lost, 1);
    mbist_status(3, status);
    expect_equal("MBIST_STATUS in a run", status[2:0], 3'b001);
    check_status_bit(STATUS_MBIST_RUNNING, 1'b1, "STATUS.mbist_running in a run");
    check_status_bit(STATUS_TILE_LOST, 1'b1, "STATUS.tile_lost in a run");
    wait_mbist_done(2 * MARCH_CYCLES);
    report_mbist_cycles();
    check_status_bit(STATUS_MBIST_RUNNING, 1'b0, "STATUS.mbist_running after the run");
    mbist_status(67, status);
    expect_equal("MBIST_STATUS at the end of a clean run", status[66:0], 67'b010);

    // Test-Logic-Reset through tms keeps the start level
    u_tap.reset_by_tms();
    tap_instruction(u_tap.IR_MBIST_CTRL);
    u_tap.dr_scan(1, 128'd1, status);
    expect_equal("MBIST_CTRL after Test-Logic-Reset through tms", status[0], 1);
    wait_fill_taken(2 * TILE_BEATS);
    check_status_bit(STATUS_FILL_ERROR, 1'b0, "fill_error after a fill cut by MBIST");
    check_status_bit(STATUS_TILE_LOST, 1'b1, "tile_lost after MBIST");

    // rst_n with the start level still high
    pulse_core_reset(24);
    wait_fill_ready(100);
    mbist_status(3, status);
    expect_equal("MBIST_STATUS after rst_n", status[2:0], 3'b000);

    // the macros serve lookups again; trst_n in traffic clears the level and starts nothing
    lookups.send_new = 1'b0;
    load_tile();
    wait_lk_ready(200);
    run_conflict_free(32);
    lookups.send_new = 1'b1;
    u_tap.reset_by_trst();
    tap_read_idcode_after_reset();
    mbist_status(3, status);
    expect_equal("MBIST_STATUS after trst_n", status[2:0], 3'b000);
    idle_lookups(4);

    // a start requested during rst_n is dropped
    tick();
    rst_n = 1'b0;
    mbist_start();
    mbist_status(3, status);
    expect_equal("MBIST_STATUS during rst_n", status[2:0], 3'b100);
    tick();
    rst_n = 1'b1;
    wait_fill_ready(100);
    tick(200);
    mbist_status(3, status);
    expect_equal("MBIST_STATUS after a start during rst_n", status[2:0], 3'b000);

    // starts at another tck period, placed by the delays that they show
    u_tap.half_period = 25.0;
    mbist_start_delays(lookup_delay, fill_delay, swap_delay);
    mbist_start_cut_by_trst(rise_delay);
    mbist_start_at_swap(lookup_delay, swap_delay, tile);
    mbist_start_at_first_beat(fill_delay, rise_delay, tile);
  endtask

  // The Update-DR fall comes half a tck period after the rise into Update-DR. The bench's tck edges lie between
  // clk edges, so the cycle that holds the fall is known from that rise.
  task automatic wait_update_dr(output int fall_cycle);
    @(u_tap.update_dr_entered);
    fall_cycle = cycle + $rtoi(u_tap.half_period / period_ns + 0.5);
  endtask

  // A start with both readies high and no traffic: the readies fall within MBIST_START_EDGES of the Update-DR
  // fall, and the run ends within MBIST_RUN_CYCLES at this tck period too. Each delay counts cycles from the one
  // that holds the fall, and the swap delay from the edge that takes beat 1,999 to lk_ready.
  task automatic mbist_start_delays(output int lookup_delay, output int fill_delay, output int swap_delay);
    int lookup_low;
    int fill_low;

    // a readable tile and an empty fill half
    idle_lookups(4);
    fill.add_tile();
    wait_fill_taken(TILE_BEATS + 400);
    while (!lk_ready && cycle < fill.last_taken_cycle + 100) begin
      tick();
    end
    swap_delay = cycle - fill.last_taken_cycle;
    expect_equal("lk_ready after the last beat of a tile", lk_ready, 1);
    tick(20);

    lookup_low = -1;
    fill_low = -1;
    fork
      mbist_start();
      begin
        @(u_tap.request_raised);
        for (int waited = 0; waited < 100 && (lookup_low < 0 || fill_low < 0); waited++) begin
          tick();
          if (lookup_low < 0 && !lk_ready) begin
            lookup_low = cycle;
          end
          if (fill_low < 0 && !fill_ready) begin
            fill_low = cycle;
          end
        end
      end
    join
    lookup_delay = lookup_low - tap_request_cycle;
    fill_delay = fill_low - tap_request_cycle;
    if (lookup_low < 0 || lookup_delay > MBIST_START_EDGES) begin
      fail($sformatf("lk_ready high after clk edge %0d after the Update-DR fall, low after edge %0d at the latest",
                     lookup_delay - 1, MBIST_START_EDGES));
    end
    if (fill_low < 0 || fill_delay > MBIST_START_EDGES) begin
      fail($sformatf("fill_ready high after clk edge %0d after the Update-DR fall, low after edge %0d at the latest",
                     fill_delay - 1, MBIST_START_EDGES));
    end
    wait_mbist_done(2 * MARCH_CYCLES);
    $display("MBIST at tck %0.1f ns: readies low after clk edge %0d and %0d, fill_ready high after edge %0d",
             2 * u_tap.half_period, lookup_delay, fill_delay, mbist_done_edges - mbist_request_edges);
  endtask

  // trst_n 2 ns after the Update-DR fall, with the TAP still in Update-DR: the level set at the fall starts a run,
  // which a core reset then aborts
  task automatic mbist_start_cut_by_trst(output int rise_delay);
    bit [127:0] captured;
    int release_edge;
    tap_instruction(u_tap.IR_MBIST_CTRL);
    u_tap.dr_scan(1, 128'd0, captured);
    u_tap.dr_scan_reset_in_update(1, 128'd1, 2.0);
    check_status_bit(STATUS_MBIST_RUNNING, 1'b1, "STATUS.mbist_running after a start cut by trst_n in Update-DR");
    core_reset_at(cycle + 1, 24, release_edge);
    fill_ready_delay(release_edge, rise_delay);
  endtask

  // Beat 1,999 taken at E(x) so that the swap's one cycle with lk_ready high, x + swap_delay, is the last before
  // the run lowers it. All ports present a lookup in that cycle, and each must hit with the tile's byte before
  // tile_lost rises.
  task automatic mbist_start_at_swap(int lookup_delay, int swap_delay, output fcc_fill_tile tile);
    bit [9:0] skew;
    bit [127:0] captured;
    int fall;
    int last_edge;
    int ready_first;
    int ready_cycles;

    // beats 0 to 1,998 of a tile that the builder keeps
    skew = random_skew();
    set_skew(skew);
    fill.restart_on_loss = 1'b1;
    tile = fill.add_kept_tile(1'b0);
    fill.add_beats(tile, 0, TILE_BEATS - 2);
    wait_fill_taken(TILE_BEATS + 400);
    lookups.directed.push_back(group_set($urandom_range(CHANNELS - 1), $urandom_range(LINES_PER_CHANNEL - 1), skew));
    expected_tile = tile;

    tap_instruction(u_tap.IR_MBIST_CTRL);
    u_tap.dr_scan(1, 128'd0, captured);
    ready_first = -1;
    ready_cycles = 0;
    fork
      u_tap.dr_scan(1, 128'd1, captured);
      begin
        wait_update_dr(fall);
        last_edge = fall + lookup_delay - swap_delay - 1;
        tick();
        while (cycle < last_edge - 1) begin
          tick();
        end
        if (cycle != last_edge - 1) begin
          fail($sformatf("beat 1,999 due at E(%0d), too late to present", last_edge));
        end
        fill.add_beats(tile, TILE_BEATS - 1, TILE_BEATS - 1);
        for (int i = 0; i < swap_delay + 4; i++) begin
          tick();
          if (lk_ready) begin
            ready_cycles++;
            if (ready_first < 0) begin
              ready_first = cycle;
            end
          end
        end
      end
    join
    if (tap_request_cycle != fall || fill.last_taken_cycle != last_edge || ready_first != last_edge + swap_delay ||
        ready_cycles != 1) begin
      fail($sformatf("start not placed: Update-DR fall in cycle %0d (planned %0d), beat 1,999 at E(%0d) (planned %0d), lk_ready high in %0d cycles from cycle %0d (planned 1 from %0d)",
                     tap_request_cycle, fall, fill.last_taken_cycle, last_edge, ready_cycles, ready_first,
                     last_edge + swap_delay));
    end

    wait_tile_lost(100, "after an MBIST start");
    expect_equal("hits of the lookups accepted in the last cycle before the run", tile_hits, PORTS);
    end_tile_check("lookups accepted before an MBIST run lowered lk_ready");
  endtask

  // The core reset that aborts the last run ends so that fill_ready's first cycle, a = rise_delay, is the last
  // before a new run lowers it. The builder presents beat 0 there, which lowers tile_lost, and the run must raise it
  // again once it has drained.
  task automatic mbist_start_at_first_beat(int fill_delay, int rise_delay, fcc_fill_tile tile);
    bit [127:0] captured;
    int fall;
    int release_edge;
    int ready_cycles;

    tick();
    rst_n = 1'b0;
    u_tap.dr_scan(1, 128'd0, captured);
    ready_cycles = 0;
    fork
      u_tap.dr_scan(1, 128'd1, captured);
      begin
        wait_update_dr(fall);
        release_edge = fall + fill_delay - rise_delay - 1;
        tick();
        while (cycle < release_edge) begin
          tick();
        end
        if (cycle != release_edge) begin
          fail($sformatf("core reset release due at E(%0d), too late to apply", release_edge));
        end
        rst_n = 1'b1;
        while (cycle < release_edge + rise_delay + 2) begin
          tick();
          ready_cycles += int'(fill_ready);
        end
      end
    join
    if (tap_request_cycle != fall || fill.first_taken_cycle != release_edge + rise_delay || ready_cycles != 1) begin
      fail($sformatf("start not placed: Update-DR fall in cycle %0d (planned %0d), beat 0 at a = %0d (planned %0d), fill_ready high in %0d cycles (planned 1)",
                     tap_request_cycle, fall, fill.first_taken_cycle - release_edge, rise_delay, ready_cycles));
    end
    wait_tile_lost(100, "after the beat 0 that met an MBIST start");

    // the run aborted, the builder's tile is read
    pulse_core_reset(24);
    wait_lk_ready(TILE_BEATS + 400);
    expected_tile = tile;
    read_every_word();
    end_tile_check("tile resent after an MBIST run that met its beat 0");
    release_tile();
    fill.tile_released();
    fill.restart_on_loss = 1'b0;
  endtask

  // Faults in a random half of the macros and then in the other half, each run flagging exactly its own half; the
  // first run starts while fill beats stream in; trst_n in a run; rst_n clears the flags and aborts a run
  task automatic test_mbist_fault();
    bit [127:0] status;
    bit [PARTITIONS*MACROS-1:0] faulty;
    reset_all();
    set_skew(random_skew());
    faulty = random_half();
    plant_faults(faulty);

    // no tile readable, beats taken at every edge up to the start
    fill.gap_percent = 0;
    fill.add_tile();
    wait_beats(300, 400);
    mbist_start();

    // trst_n in the run: the run goes on and stays readable, and the start after it is dropped
    tick(1000);
    u_tap.reset_by_trst();
    tap_read_idcode_after_reset();
    mbist_status(3, status);
    expect_equal("MBIST_STATUS in a run after trst_n", status[2:0], 3'b001);
    mbist_start();
    wait_mbist_done(2 * MARCH_CYCLES);
    report_mbist_cycles();

    // both halves invalid: the rest of the cut tile, its fill_last too, is discarded without an error
    wait_beats(20, 100);
    fill.flush();
    fill.add_beat(1'b0, 1'b1);
    wait_fill_taken(100);
    check_fail_flags(faulty);
    check_status_bit(STATUS_FILL_ERROR, 1'b0, "fill_error after a fill cut by MBIST");
    check_status_bit(STATUS_READ_VALID, 1'b0, "read_valid after MBIST");
    check_status_bit(STATUS_FILL_COMPLETE, 1'b0, "fill_complete after MBIST");
    check_status_bit(STATUS_TILE_LOST, 1'b1, "tile_lost after MBIST");

    // the other half, from idle
    plant_faults(~faulty);
    mbist_start();
    wait_mbist_done(2 * MARCH_CYCLES);
    check_fail_flags(~faulty);
    fakeram_fault_pkg::clear_faults();

    // rst_n clears the flags
    pulse_core_reset(24);
    wait_fill_ready(100);
    mbist_status(67, status);
    expect_equal("MBIST_STATUS after rst_n", status[66:0], 67'd0);

    // rst_n aborts a run
    mbist_start();
    tick(800);
    expect_equal("fill_ready in an MBIST run", fill_ready, 0);
    pulse_core_reset(24);
    wait_fill_ready(100);
    mbist_status(3, status);
    expect_equal("MBIST_STATUS after rst_n in a run", status[2:0], 3'b000);
    tick(100);
  endtask

  // 32 of the 64 macros
  function automatic bit [PARTITIONS*MACROS-1:0] random_half();
    bit [PARTITIONS*MACROS-1:0] chosen;
    chosen = '0;
    while ($countones(chosen) < PARTITIONS * MACROS / 2) begin
      chosen[$urandom_range(PARTITIONS * MACROS - 1)] = 1'b1;
    end
    return chosen;
  endfunction

  // One fault in each macro of the set, the kinds in turn: a stuck bit, a bit that cannot rise or fall, and the
  // eight coupling faults between neighbouring words. Each March C- element after the first is the only one that
  // flags one of the coupling faults, and each element with two operations misses one if it runs in the wrong
  // direction. One macro outside the set gets a write disturb, which a correct run does not flag.
  function automatic void plant_faults(bit [PARTITIONS*MACROS-1:0] set);
    int kind;
    int clean[$];
    fakeram_fault_pkg::fault_t fault;
    fakeram_fault_pkg::clear_faults();
    kind = $urandom_range(10);
    for (int flag = 0; flag < PARTITIONS * MACROS; flag++) begin
      if (!set[flag]) begin
        clean.push_back(flag);
        continue;
      end
      fault.bit_index = $urandom_range(63);
      fault.value = 1'($urandom_range(1));
      fault.address = $urandom_range(254, 1);
      case (kind)
        0: fault.kind = fakeram_fault_pkg::FAULT_STUCK;
        1: fault.kind = fakeram_fault_pkg::FAULT_NO_RISE;
        2: fault.kind = fakeram_fault_pkg::FAULT_NO_FALL;
        default: begin
          bit [2:0] coupling;
          coupling = 3'(kind - 3);
          fault.kind = fakeram_fault_pkg::FAULT_COUPLING;
          fault.offset = coupling[0] ? 1 : -1;
          fault.rising = coupling[1];
          fault.value = coupling[2];
        end
      endcase
      plant_in_macro(flag, fault);
      kind = (kind + 1) % 11;
    end
    clean.shuffle();
    fault.kind = fakeram_fault_pkg::FAULT_DISTURB;
    fault.bit_index = $urandom_range(63);
    plant_in_macro(clean[0], fault);
  endfunction

  // A flattened netlist renames an instance u_name to u_u_name. The partition's gate-level runs flatten it
  // (u_u_sram0), the top's flatten the top and keep the partition's RTL (u_u_bank0.u_sram0), and a flat netlist of
  // both has both, so each fault is planted under all four names.
  function automatic void plant_in_macro(int flag, fakeram_fault_pkg::fault_t fault);
    fakeram_fault_pkg::plant($sformatf("u_bank%0d.u_sram%0d.u_macro", flag / MACROS, flag % MACROS), fault);
    fakeram_fault_pkg::plant($sformatf("u_bank%0d.u_u_sram%0d.u_macro", flag / MACROS, flag % MACROS), fault);
    fakeram_fault_pkg::plant($sformatf("u_u_bank%0d.u_u_sram%0d.u_macro", flag / MACROS, flag % MACROS), fault);
    fakeram_fault_pkg::plant($sformatf("u_u_bank%0d.u_sram%0d.u_macro", flag / MACROS, flag % MACROS), fault);
  endfunction

  task automatic check_fail_flags(bit [PARTITIONS*MACROS-1:0] expected);
    bit [127:0] status;
    mbist_status(67, status);
    expect_equal("MBIST running, done, core_in_reset", status[2:0], 3'b010);
    if (status[66:3] != expected) begin
      fail($sformatf("MBIST fail flags %016h, expected the faulty macros %016h (differ in %016h)", status[66:3],
                     expected, status[66:3] ^ expected));
    end
  endtask

  // cases of the protocol models: replays on one bank at fixed delays
  task automatic test_model_cases();
    reset_all();
    set_skew(random_skew());
    load_tile();
    wait_lk_ready(200);

    // Port 0 alone in cycles 0, 9, 18 and so on, ports 1 to 3 together one cycle later, all on one bank: each
    // presents every 9 cycles, new lookup or replay
    lookups.paced = 1'b1;
    hot_bank(32'h0000_000F, 1, 1, 1100, "four_port_worst_wait_cycles", 32'h0000_0001);
    lookups.paced = 1'b0;

    // two ports back to back on one bank, at both parities of replay delay
    lookups.outstanding_limit = 4;
    hot_bank_back_to_back(32'h0000_0088, 1, 600);
    hot_bank_back_to_back(32'h0000_0088, 2, 600);
  endtask

  task automatic hot_bank_back_to_back(bit [PORTS-1:0] ports, int delay, int length);
    lookups.replay = 1'b1;
    lookups.replay_min = delay;
    lookups.replay_max = delay;
    lookups.source = SOURCE_HOT_BANK;
    lookups.hot_bank = $urandom_range(BANKS - 1);
    lookups.hot_skew = model.readable_skew();
    lookups.outstanding_limit = 4;
    lookups.port_enable = ports;
    lookups.clear_statistics();
    lookups.send_new = 1'b1;
    tick(length);
    lookups.send_new = 1'b0;
    wait_drained(2 * 1024);
    $display("FIGURE back_to_back_worst_wait_cycles_delay_%0d %0d", delay, lookups.worst_wait);
    if (lookups.worst_wait > HOT_WAIT_BOUND) begin
      fail($sformatf("port %0d waited %0d cycles, bound %0d", lookups.worst_wait_port, lookups.worst_wait,
                     HOT_WAIT_BOUND));
    end
    lookups.source = SOURCE_UNIFORM;
    lookups.outstanding_limit = 64;
    lookups.port_enable = '1;
  endtask

  // Test mode in traffic. A tile filled in test mode over a half that holds an older tile leaves the older words
  // in place; the register file runs on clk with axi_clk held low.
  task automatic test_test_mode();
    bit [9:0] skew_old;
    bit [9:0] skew_new;
    bit [31:0] data;
    real period;
    int window_errors;
    reset_all();
    skew_old = random_skew();
    skew_new = random_skew();
    while (skew_new == skew_old) begin
      skew_new = random_skew();
    end
    set_skew(skew_old);

    // the older tile in the pong half, the readable one in the ping half
    load_tile();
    wait_lk_ready(200);
    lookups.send_new = 1'b1;
    load_tile();
    release_tile();
    wait_lk_ready(200);
    check_status_bit(STATUS_READ_HALF, 1'b0, "read_half after two swaps");
    lookups.send_new = 1'b1;
    tick(100);
    idle_lookups(16);

    // registers on clk
    set_test_mode(1'b1);
    write_register(ADDRESS_SKEW, {22'd0, skew_new});
    read_register(ADDRESS_SKEW, data);
    expect_equal("SKEW written in test mode", data, skew_new);
    tick(REGISTER_SETTLE + 2);

    // W1C on clk: a read taken at the edge after the write finds fill_error cleared, and a faulty beat taken at
    // the write's edge keeps it set
    fill.add_beat(1'b1, 1'b1);
    wait_fill_taken(20);
    read_register(ADDRESS_STATUS, data);
    expect_equal("fill_error before its W1C write in test mode", data[STATUS_FILL_ERROR], 1);
    fork
      write_register(ADDRESS_STATUS, 32'h1);
      begin
        tick();
        read_register(ADDRESS_STATUS, data);
      end
    join
    if (scoreboard.read_edge != scoreboard.write_edge + 1) begin
      fail($sformatf("W1C write taken at E(%0d) and read at E(%0d), planned at the next edge", scoreboard.write_edge,
                     scoreboard.read_edge));
    end
    expect_equal("fill_error read at the edge after its W1C write in test mode", data[STATUS_FILL_ERROR], 0);
    fork
      write_register(ADDRESS_STATUS, 32'h1);
      begin
        tick();
        fill.add_beat(1'b1, 1'b1);
      end
    join
    read_register(ADDRESS_STATUS, data);
    if (fill.first_taken_cycle != scoreboard.write_edge) begin
      fail($sformatf("W1C write taken at E(%0d) and faulty beat at E(%0d) in test mode", scoreboard.write_edge,
                     fill.first_taken_cycle));
    end
    expect_equal("fill_error after its W1C write with a faulty beat at the same edge in test mode",
                 data[STATUS_FILL_ERROR], 1);
    clear_status(32'h1);

    // a whole tile and lookups in test mode
    lookups.send_new = 1'b1;
    load_tile();
    check_status_bit(STATUS_FILL_COMPLETE, 1'b1, "fill_complete after a tile filled in test mode");
    tick(100);
    idle_lookups(16);
    set_test_mode(1'b0);

    // the readable tile is intact; the tile filled in test mode holds the older words, under its own SKEW
    run_conflict_free(16);
    release_tile();
    wait_lk_ready(200);
    expect_equal("SKEW of the tile filled in test mode", model.readable_skew(), skew_new);
    read_every_word();

    // the SRAMs take the next tile again
    lookups.send_new = 1'b1;
    load_tile();
    release_tile();
    wait_lk_ready(200);
    read_every_word();

    // rst_n in test mode, with lookups in flight, acts from the pin. The bypassed reset is timed at the
    // shift rate only, so clk slows to the shift period from its assertion until two edges after release.
    set_test_mode(1'b1);
    lookups.send_new = 1'b1;
    tick(40);
    period = period_ns;
    period_ns = SHIFT_PERIOD_NS;
    rst_n = 1'b0;
    tick(STATUS_SETTLE + 2);
    read_register(ADDRESS_STATUS, data);
    expect_equal("STATUS core_in_reset during rst_n in test mode", data[STATUS_CORE_IN_RESET], 1);
    tick(16);
    rst_n = 1'b1;
    tick(2);
    period_ns = period;
    wait_fill_ready(100);
    lookups.send_new = 1'b0;
    check_status_bit(STATUS_CORE_IN_RESET, 1'b0, "STATUS core_in_reset after rst_n in test mode");
    check_status_bit(STATUS_READ_VALID, 1'b0, "read_valid after rst_n in test mode");
    check_status_bit(STATUS_TILE_LOST, 1'b1, "tile_lost after rst_n in test mode");

    // the window order two edges ahead, on a tile filled in test mode
    load_tile();
    wait_lk_ready(200);
    lookups.replay = 1'b0;
    window_errors = scoreboard.errors;
    for (int i = 0; i < 3; i++) begin
      window_change();
    end
    if (scoreboard.errors != window_errors) begin
      fail("window order after a core reset released in test mode: P = ((a + 2) / 32) mod 32, with a counted from the first edge that samples rst_n high");
    end
    lookups.replay = 1'b1;
  endtask

  // test_mode changes with clk and axi_clk low and no lookup in flight
  task automatic set_test_mode(bit level);
    while (axi_clk) begin
      tick();
    end
    test_mode = level;
    axi_clk_held = level;
    tick(16);
  endtask

  // run and verdict
  initial begin
    int errors;
    @(negedge clk);
    case (test)
      "workload": test_workload();
      "merge": test_merge();
      "exchange": test_exchange();
      "resets": test_resets();
      "errors": test_errors();
      "registers": test_registers();
      "mbist": test_mbist();
      "mbist_fault": test_mbist_fault();
      "model_cases": test_model_cases();
      "test_mode": test_test_mode();
      default: fail($sformatf("unknown test %s", test));
    endcase
    tick(LATENCY + 4);
    errors = check_errors + scoreboard.total_errors() + macros.errors + u_axi.errors + u_tap.errors;
    $display("cycles %0d, answers %0d (%0d hits, %0d retries), beats %0d, swaps %0d, AXI reads %0d",
             cycle, scoreboard.answers_checked, scoreboard.hits_seen, scoreboard.retries_seen,
             scoreboard.fill_beats_taken, scoreboard.swaps, scoreboard.reads_checked);
    $display("macro accesses checked: %0d lookup reads, %0d fill writes, %0d March C- operations",
             macros.reads_seen, macros.writes_seen, macros.march_seen);
    $display("engines since their last statistics reset: %0d hits, %0d retries, %0d lookups dropped on tile_lost, %0d requests presented while not ready",
             lookups.hits, lookups.retries, lookups.dropped, lookups.presented_unready);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", errors);
    end
    $finish;
  end

endmodule
