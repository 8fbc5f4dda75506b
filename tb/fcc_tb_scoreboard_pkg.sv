// Scoreboard: compares every port of the cache with the reference model, cycle by cycle
package fcc_tb_scoreboard_pkg;

  import fcc_pkg::*;
  import fcc_ref_pkg::*;
  import fakeram_fault_pkg::*;

  // all ports of one clk cycle, sampled just before its rising edge
  typedef struct {
    int cycle;
    bit rst_n;
    bit axi_rst_n;
    bit axi_edge;
    bit test_mode;

    bit [PORTS-1:0] req_valid;
    bit [PORTS*ADDR_BITS-1:0] req_addr;
    bit [PORTS*TAG_BITS-1:0] req_tag;
    bit release_pulse;
    bit lk_ready;
    bit [PORTS-1:0] resp_valid;
    bit [PORTS-1:0] resp_retry;
    bit [PORTS*8-1:0] resp_data;
    bit [PORTS*TAG_BITS-1:0] resp_tag;
    bit lk_tile_lost;

    bit fill_valid;
    bit fill_ready;
    bit fill_first;
    bit fill_last;
    bit [255:0] fill_data;
    bit fill_tile_lost;

    bit awvalid;
    bit awready;
    bit [11:0] awaddr;
    bit wvalid;
    bit wready;
    bit [31:0] wdata;
    bit [3:0] wstrb;
    bit bvalid;
    bit bready;
    bit [1:0] bresp;
    bit arvalid;
    bit arready;
    bit [11:0] araddr;
    bit rvalid;
    bit rready;
    bit [31:0] rdata;
    bit [1:0] rresp;
  } port_sample_t;

  // edges by which a core reset released in test mode leads the functional one
  localparam int TEST_MODE_RESET_LEAD = 2;

  // an MBIST start has lowered lk_ready and fill_ready after the fifth clk edge after its Update-DR fall
  localparam int MBIST_START_EDGES = 5;

  class fcc_scoreboard;

    fcc_ref model;
    port_sample_t previous;
    port_sample_t previous_axi;
    bit trace;
    int errors;
    int printed;

    // AXI side
    bit axi_started;
    bit axi_reset;
    int axi_edges;
    int axi_reset_edge;
    int axi_release_edge;
    bit b_pending;
    bit r_pending;
    bit write_requested;
    bit read_requested;
    bit write_owed;
    bit read_owed;
    bit write_ready_before;
    bit read_ready_before;
    register_t read_expected[$];
    bit [11:0] read_address[$];
    int reads_checked;

    // figures
    bit measuring;
    longint measured_hits;
    longint measured_cycles;
    int answers_checked;
    int hits_seen;
    int retries_seen;
    int fill_beats_taken;
    int swaps;
    int mbist_runs;

    // the clk cycle that holds the Update-DR fall of the last accepted MBIST request
    int mbist_request_cycle;

    // edges that took the last AXI write and read
    int write_edge;
    int read_edge;

    function new(fcc_ref reference_model);
      model = reference_model;
      previous = '{default: 0};
      previous_axi = '{default: 0};
      trace = $test$plusargs("trace");
      errors = 0;
      printed = 0;
      axi_started = 1'b0;
      axi_reset = 1'b1;
      axi_edges = 0;
      axi_reset_edge = -100;
      axi_release_edge = -100;
      b_pending = 1'b0;
      r_pending = 1'b0;
      forget_requests();
      reads_checked = 0;
      measuring = 1'b0;
      measured_hits = 0;
      measured_cycles = 0;
      answers_checked = 0;
      hits_seen = 0;
      retries_seen = 0;
      fill_beats_taken = 0;
      swaps = 0;
      mbist_runs = 0;
      mbist_request_cycle = -100;
      write_edge = -100;
      read_edge = -100;
    endfunction

    function void fail(string text);
      errors++;
      if (printed < 40) begin
        printed++;
        $display("BENCH FAIL cycle %0d: %s", model.cycle, text);
      end
    endfunction

    function int total_errors();
      return errors + model.bench_errors;
    endfunction

    function void step(port_sample_t sample);
      bit answers_due;
      model.cycle = sample.cycle;
      if (model.started) begin
        answers_due = model.answers_pending();
        check_answers(sample);
        check_tile_lost(sample, answers_due);
        check_lookup_ready(sample);
        check_fill_ready(sample);
      end

      // inputs taken at this edge
      model.reset_pin(sample.rst_n);
      model.test_mode = sample.test_mode;

      // The bypassed synchroniser releases a test-mode core reset two edges early, so the window runs two
      // edges ahead: P = ((a + 2) / 32) mod 32.
      if (sample.rst_n && sample.test_mode && model.release_reset_edge == sample.cycle) begin
        model.priority_count = (model.priority_count + TEST_MODE_RESET_LEAD) % 1024;
      end
      if (model.started) begin
        if (sample.lk_ready && sample.req_valid != 0) begin
          model.accept_lookups(sample.req_valid, sample.req_addr, sample.req_tag);
        end
        if (sample.lk_ready && sample.release_pulse) begin
          if (trace) begin
            $display("cycle %0d release taken", sample.cycle);
          end
          model.release_tile();
        end
        if (sample.fill_ready && sample.fill_valid) begin
          if (trace && (sample.fill_first || sample.fill_last)) begin
            $display("cycle %0d beat taken: first %0d last %0d, SKEW register %03h", sample.cycle, sample.fill_first,
                     sample.fill_last, model.skew_register);
          end
          fill_beats_taken++;
          model.fill_beat_taken(sample.fill_first, sample.fill_last, sample.fill_data);
        end
        if (measuring && sample.lk_ready) begin
          measured_cycles++;
        end
      end
      if (sample.axi_edge) begin
        axi_edge(sample);
      end
      model.track_status();
      previous = sample;
    endfunction

    // answers leaving in this cycle
    function void check_answers(port_sample_t sample);
      bit retry_seen;
      retry_seen = 1'b0;
      for (int port = 0; port < PORTS; port++) begin
        answer_t expected;
        bit valid;
        bit retry;
        bit [7:0] data;
        bit [TAG_BITS-1:0] tag;
        expected = model.expected_answer(port);
        valid = sample.resp_valid[port];
        retry = sample.resp_retry[port];
        data = sample.resp_data[8*port +: 8];
        tag = sample.resp_tag[TAG_BITS*port +: TAG_BITS];

        if (!expected.valid) begin
          if (valid || retry || data != 0 || tag != 0) begin
            fail($sformatf("port %0d: no answer expected, got valid %0d retry %0d data %02h tag %02h",
                           port, valid, retry, data, tag));
          end
          continue;
        end

        answers_checked++;
        if (trace) begin
          $display("cycle %0d port %0d answer: valid %0d retry %0d data %02h tag %02h (lookup %05h accepted in cycle %0d)",
                   model.cycle, port, valid, retry, data, tag, expected.address, expected.accepted);
        end
        if (!valid) begin
          fail($sformatf("port %0d: answer to lookup %05h tag %02h accepted in cycle %0d is missing",
                         port, expected.address, expected.tag, expected.accepted));
          continue;
        end
        if (tag != expected.tag) begin
          fail($sformatf("port %0d: tag %02h, expected %02h (lookup %05h accepted in cycle %0d)",
                         port, tag, expected.tag, expected.address, expected.accepted));
        end
        if (retry) begin
          retries_seen++;
          retry_seen = 1'b1;
          if (data != 0) begin
            fail($sformatf("port %0d: retry with data %02h", port, data));
          end
          if (expected.hit && !expected.forced_retry && !expected.either) begin
            fail($sformatf("port %0d: retry, expected hit %02h (lookup %05h tag %02h accepted in cycle %0d, window port %0d)",
                           port, expected.value, expected.address, expected.tag, expected.accepted,
                           (expected.accepted - model.cycle + 1 + model.priority_count + 1024 * 4) % 1024 / 32));
          end
        end else begin
          hits_seen++;
          if (measuring) begin
            measured_hits++;
          end
          if (expected.forced_retry) begin
            fail($sformatf("port %0d: hit %02h, expected a retry after rst_n (lookup %05h accepted in cycle %0d)",
                           port, data, expected.address, expected.accepted));
          end else if (!expected.hit) begin
            fail($sformatf("port %0d: hit %02h, expected retry (lookup %05h tag %02h accepted in cycle %0d)",
                           port, data, expected.address, expected.tag, expected.accepted));
          end else if (!expected.any_value && data != expected.value) begin
            fail($sformatf("port %0d: data %02h, expected %02h (lookup %05h accepted in cycle %0d)",
                           port, data, expected.value, expected.address, expected.accepted));
          end
        end
      end
      if (retry_seen) begin
        model.retry_left();
      end
      model.retire_answers();
    endfunction

    // An MBIST run invalidates the halves only once the lookup pipeline and the fill path are empty, so its rise
    // of tile_lost comes after the last answer and not at an edge that takes a beat.
    function void check_tile_lost(port_sample_t sample, bit answers_due);
      bit lost;
      lost = sample.lk_tile_lost;
      if (sample.fill_tile_lost != lost) begin
        fail($sformatf("fill_tile_lost %0d differs from lk_tile_lost %0d", sample.fill_tile_lost, lost));
      end
      if (model.reset_window()) begin
        return;
      end
      if (model.mbist_state != MBIST_IDLE) begin
        if (lost && !model.tile_lost) begin
          if (answers_due) begin
            fail("tile_lost rose for an MBIST run before the answers of accepted lookups left");
          end
          if (previous.fill_valid && previous.fill_ready) begin
            fail("tile_lost rose for an MBIST run at the edge that took a beat");
          end
          model.tile_lost = 1'b1;
          if (model.mbist_state == MBIST_REQUESTED) begin
            start_mbist();
          end
        end else if (!lost && model.tile_lost) begin
          fail("tile_lost fell during an MBIST run");
        end
        return;
      end
      if (lost != model.tile_lost) begin
        fail($sformatf("tile_lost %0d, expected %0d", lost, model.tile_lost));
      end
    endfunction

    function void start_mbist();
      model.mbist_started();
    endfunction

    function void check_lookup_ready(port_sample_t sample);
      bit rose;
      bit fell;
      rose = sample.lk_ready && !previous.lk_ready;
      fell = !sample.lk_ready && previous.lk_ready;
      if (rose && !model.reset_window()) begin
        if (model.swap_possible() && model.mbist_state != MBIST_RUNNING && !model.core_reset && !model.reset_tail()) begin
          model.swap();
          swaps++;
          if (trace) begin
            $display("cycle %0d swap: lk_ready rose, SKEW of the readable tile %03h", sample.cycle, model.readable.skew);
          end
          if (sample.fill_ready) begin
            fail("fill_ready high in the cycle in which lk_ready rose at the swap");
          end
        end else begin
          fail("lk_ready rose with no complete tile to swap in");
        end
      end
      if (sample.lk_ready && !model.lk_ready_allowed()) begin
        fail($sformatf("lk_ready high (readable %0d, released %0d, MBIST %0d, reset %0d)",
                       model.readable != null, model.released, model.mbist_state, model.core_reset));
      end
      if (fell && !model.lk_ready_may_fall()) begin
        fail("lk_ready fell with no release, MBIST start or reset");
      end

      // Until the run lowers the readies they may stay high, and lk_ready may rise for a swap whose order with the
      // start is free.
      if (model.mbist_state == MBIST_REQUESTED && !model.core_reset &&
          model.cycle >= mbist_request_cycle + MBIST_START_EDGES) begin
        if (sample.lk_ready || sample.fill_ready) begin
          fail($sformatf("lk_ready %0d and fill_ready %0d after clk edge %0d after the Update-DR fall of an MBIST start",
                         sample.lk_ready, sample.fill_ready, model.cycle - mbist_request_cycle));
        end
        start_mbist();
      end
    endfunction

    function void check_fill_ready(port_sample_t sample);
      bit rose;
      bit fell;
      rose = sample.fill_ready && !previous.fill_ready;
      fell = !sample.fill_ready && previous.fill_ready;
      if (rose && model.mbist_state == MBIST_RUNNING) begin
        if (model.cycle - model.mbist_start_edge < MARCH_CYCLES) begin
          fail($sformatf("MBIST ended %0d cycles after it started, March C- needs %0d",
                         model.cycle - model.mbist_start_edge, MARCH_CYCLES));
        end
        if (!sample.lk_tile_lost) begin
          fail("tile_lost low at the end of an MBIST run");
        end
        model.tile_lost = 1'b1;
        model.mbist_finished();
        mbist_runs++;
      end
      if (sample.fill_ready && !model.fill_ready_allowed()) begin
        fail($sformatf("fill_ready high (complete %0d, fill_enable %0d, MBIST %0d, reset %0d)",
                       model.complete != null, model.fill_enable, model.mbist_state, model.core_reset));
      end
      if (fell && !model.fill_ready_may_fall()) begin
        fail("fill_ready fell with no completed tile, fill_enable change, MBIST start or reset");
      end
    endfunction

    // AXI4-Lite, at each rising edge of axi_clk
    function void axi_edge(port_sample_t sample);
      bit aw_taken;
      bit w_taken;
      bit ar_taken;
      bit b_done;
      bit r_done;
      axi_edges++;
      if (trace) begin
        $display("cycle %0d AXI aw %0d%0d %03h w %0d%0d %08h/%h b %0d%0d ar %0d%0d %03h r %0d%0d %08h rst_n %0d",
                 sample.cycle, sample.awvalid, sample.awready, sample.awaddr, sample.wvalid, sample.wready,
                 sample.wdata, sample.wstrb, sample.bvalid, sample.bready, sample.arvalid, sample.arready,
                 sample.araddr, sample.rvalid, sample.rready, sample.rdata, sample.axi_rst_n);
      end
      if (!sample.axi_rst_n) begin
        if (!axi_reset) begin
          axi_reset_edge = axi_edges;
        end
        axi_reset = 1'b1;
        axi_started = 1'b1;
        b_pending = 1'b0;
        r_pending = 1'b0;
        forget_requests();
        read_expected.delete();
        read_address.delete();
        previous_axi = '{default: 0};
        model.axi_reset();
        if (axi_edges > axi_reset_edge + RESET_WINDOW &&
            (sample.awready || sample.wready || sample.arready || sample.bvalid || sample.rvalid)) begin
          fail($sformatf("AXI channel active in reset: awready %0d wready %0d arready %0d bvalid %0d rvalid %0d",
                         sample.awready, sample.wready, sample.arready, sample.bvalid, sample.rvalid));
        end
        return;
      end
      if (!axi_started) begin
        return;
      end
      if (axi_reset) begin
        axi_release_edge = axi_edges;
      end
      axi_reset = 1'b0;

      aw_taken = sample.awvalid && sample.awready;
      w_taken = sample.wvalid && sample.wready;
      ar_taken = sample.arvalid && sample.arready;
      b_done = sample.bvalid && sample.bready;
      r_done = sample.rvalid && sample.rready;

      // the edge that samples the pin high and the next one are still in reset
      if (axi_edges < axi_release_edge + RESET_TAIL) begin
        if (sample.awready || sample.wready || sample.arready || sample.bvalid || sample.rvalid) begin
          fail("AXI channel ready in the first cycle after axi_rst_n");
        end
        note_requests(sample);
        return;
      end

      // write address and data together, one cycle after the edge that saw both
      if (sample.awready != sample.wready) begin
        fail($sformatf("AWREADY %0d and WREADY %0d differ", sample.awready, sample.wready));
      end
      if (sample.awready && write_ready_before) begin
        fail("AWREADY high for a second cycle");
      end else if ((sample.awready || sample.wready) && !write_requested) begin
        fail("AWREADY or WREADY high without AWVALID and WVALID at the previous edge with no B pending");
      end
      if (write_owed && !(sample.awready && sample.wready)) begin
        fail("AWREADY and WREADY low after an edge with AWVALID and WVALID high and no B pending");
      end
      if (aw_taken != w_taken) begin
        fail($sformatf("AXI write address taken %0d but data taken %0d", aw_taken, w_taken));
      end
      if (aw_taken && b_pending) begin
        fail("AXI write taken while its B response is pending");
      end
      if (sample.bvalid && !b_pending) begin
        fail("BVALID with no write taken");
      end
      if (b_done && sample.bresp != 2'b00) begin
        fail($sformatf("BRESP %0d, expected OKAY", sample.bresp));
      end

      // read, one cycle after the edge that saw it
      if (sample.arready && read_ready_before) begin
        fail("ARREADY high for a second cycle");
      end else if (sample.arready && !read_requested) begin
        fail("ARREADY high without ARVALID at the previous edge with no R pending");
      end
      if (read_owed && !sample.arready) begin
        fail("ARREADY low after an edge with ARVALID high and no R pending");
      end
      if (ar_taken && r_pending) begin
        fail("AXI read taken while its R response is pending");
      end
      if (sample.rvalid && !r_pending) begin
        fail("RVALID with no read taken");
      end
      if (r_done && r_pending) begin
        check_read(sample.rdata, sample.rresp);
      end

      // a response stays until it is taken
      if (previous_axi.bvalid && !previous_axi.bready && (!sample.bvalid || sample.bresp != previous_axi.bresp)) begin
        fail("BVALID or BRESP changed before BREADY");
      end
      if (previous_axi.rvalid && !previous_axi.rready &&
          (!sample.rvalid || sample.rdata != previous_axi.rdata || sample.rresp != previous_axi.rresp)) begin
        fail("RVALID, RDATA or RRESP changed before RREADY");
      end
      previous_axi = sample;
      note_requests(sample);
      if (aw_taken && w_taken) begin
        write_edge = sample.cycle;
      end
      if (ar_taken) begin
        read_edge = sample.cycle;
      end

      // a read taken with a write of the same edge returns the older value
      if (b_done) begin
        b_pending = 1'b0;
      end
      if (r_done) begin
        r_pending = 1'b0;
      end
      if (ar_taken && !r_pending) begin
        read_expected.push_back(model.register_read(sample.araddr));
        read_address.push_back(sample.araddr);
        r_pending = 1'b1;
      end
      if (aw_taken && w_taken && !b_pending) begin
        model.register_write(sample.awaddr, sample.wdata, sample.wstrb);
        b_pending = 1'b1;
      end
    endfunction

    // Requests seen at this edge, which decide the ready outputs of the next cycle. A response is pending from the
    // edge that takes its request up to and including the edge that takes the response. Ready is not demanded in
    // the first edges after axi_rst_n, while the synchronised reset may still hold the register file.
    function void note_requests(port_sample_t sample);
      bit write_pending;
      bit read_pending;
      write_pending = b_pending || (sample.awvalid && sample.awready && sample.wvalid && sample.wready);
      read_pending = r_pending || (sample.arvalid && sample.arready);
      write_requested = sample.awvalid && sample.wvalid && !write_pending;
      read_requested = sample.arvalid && !read_pending;
      write_owed = write_requested && axi_edges > axi_release_edge + 3;
      read_owed = read_requested && axi_edges > axi_release_edge + 3;
      write_ready_before = sample.awready;
      read_ready_before = sample.arready;
    endfunction

    function void forget_requests();
      write_requested = 1'b0;
      read_requested = 1'b0;
      write_owed = 1'b0;
      read_owed = 1'b0;
      write_ready_before = 1'b0;
      read_ready_before = 1'b0;
    endfunction

    function void check_read(bit [31:0] data, bit [1:0] response);
      register_t expected;
      bit [11:0] address;
      if (read_expected.size() == 0) begin
        return;
      end
      expected = read_expected.pop_front();
      address = read_address.pop_front();
      reads_checked++;
      if (response != 2'b00) begin
        fail($sformatf("RRESP %0d at %03h, expected OKAY", response, address));
      end
      if ((data & expected.care) != (expected.value & expected.care)) begin
        fail($sformatf("AXI read of %03h: %08h, expected %08h (bits %08h checked)",
                       address, data, expected.value, expected.care));
      end
    endfunction

  endclass

  // a macro read owed to the winner of one bank
  typedef struct {
    bit valid;
    int flag;
    bit [7:0] address;
    int port;
    int accepted;
  } macro_read_t;

  // SRAM pins at every edge, against the lookups, fill words and March C- operations that may drive them
  class fcc_macro_checker;

    // the winner's line is captured by its macro at the L4 edge, five edges after acceptance
    localparam int READ_EDGES = 5;
    localparam int READ_SLOTS = 8;

    // edges that the core reset needs to reach every collar, from the first edge that samples rst_n low
    localparam int RESET_EDGES = 10;

    localparam int HALF_MACROS = MACROS / 2;
    localparam int DEPTH = HALF_MACROS / SUB_BANKS;
    localparam int HALF_OPERATIONS = MARCH_CYCLES / 2;

    fcc_ref model;
    int errors;
    int printed;

    // the edge whose inputs note() saw last
    int edge_cycle;
    bit noted;
    bit edge_test_mode;
    int first_reset_edge;

    macro_read_t reads[READ_SLOTS][BANKS];
    bit [9:0] kept_skew;
    bit kept_half;
    bit kept_fill_half;

    // March C- operations seen in the current run, and the core reset that aborts it
    int march_index;
    bit aborting;
    mbist_state_t previous_state;

    int reads_seen;
    int writes_seen;
    int march_seen;

    function new(fcc_ref reference_model);
      model = reference_model;
      errors = 0;
      printed = 0;
      noted = 1'b0;
      first_reset_edge = -1;
      kept_skew = '0;
      kept_half = 1'b0;
      kept_fill_half = 1'b1;
      march_index = 0;
      aborting = 1'b0;
      previous_state = MBIST_IDLE;
      reads_seen = 0;
      writes_seen = 0;
      march_seen = 0;
      foreach (reads[slot, bank]) begin
        reads[slot][bank].valid = 1'b0;
      end
    endfunction

    function void fail(string text);
      errors++;
      if (printed < 20) begin
        printed++;
        $display("BENCH FAIL edge %0d: %s", edge_cycle, text);
      end
    endfunction

    static function int flag_of(int partition, int half, int sub, int line);
      return MACROS * partition + HALF_MACROS * half + DEPTH * sub + (line >> 8);
    endfunction

    // inputs of edge E_cycle, after the scoreboard has stepped the model through it
    function void note(port_sample_t sample);
      edge_cycle = sample.cycle;
      edge_test_mode = sample.test_mode;
      noted = 1'b1;
      if (!sample.rst_n && first_reset_edge < 0) begin
        first_reset_edge = sample.cycle;
      end
      if (model.readable != null) begin
        kept_skew = model.readable.skew;
        kept_half = model.read_half;
      end

      // Fill words taken before a core reset may still be written while it reaches the partitions.
      if (!model.core_reset) begin
        kept_fill_half = !model.read_half;
      end

      // a run ends, or core reset aborts it
      if (model.core_reset && march_index > 0) begin
        aborting = 1'b1;
      end
      if (previous_state == MBIST_RUNNING && model.mbist_state == MBIST_IDLE && !model.core_reset) begin
        if (march_index != MARCH_CYCLES) begin
          fail($sformatf("MBIST run ended after %0d March C- operations at the macros, expected %0d", march_index,
                         MARCH_CYCLES));
        end
        march_index = 0;
      end
      previous_state = model.mbist_state;

      if (model.started && sample.lk_ready && sample.req_valid != 0) begin
        note_reads(sample);
      end
    endfunction

    // the first port in window order wins each bank, and its line is read
    function void note_reads(port_sample_t sample);
      int slot;
      int first;
      first = model.priority_port();
      slot = (sample.cycle + READ_EDGES) % READ_SLOTS;
      clear_slot(slot);
      for (int step = 0; step < PORTS; step++) begin
        int port;
        location_t location;
        port = (first + step) % PORTS;
        if (!sample.req_valid[port]) begin
          continue;
        end
        location = fcc_ref::locate(sample.req_addr[port*ADDR_BITS +: ADDR_BITS], kept_skew);
        if (!location.in_range || reads[slot][location.bank].valid) begin
          continue;
        end
        reads[slot][location.bank].valid = 1'b1;
        reads[slot][location.bank].flag = flag_of(location.bank % PARTITIONS, kept_half, location.bank / PARTITIONS,
                                                  location.line);
        reads[slot][location.bank].address = 8'(location.line);
        reads[slot][location.bank].port = port;
        reads[slot][location.bank].accepted = sample.cycle;
      end
    endfunction

    function void clear_slot(int slot);
      for (int bank = 0; bank < BANKS; bank++) begin
        reads[slot][bank].valid = 1'b0;
      end
    endfunction

    // a winner whose hit the model is sure of must have had its macro read
    function bit read_owed(macro_read_t read);
      answer_t answer;
      answer = model.answers[(read.accepted + LATENCY) % ANSWER_SLOTS][read.port];
      return answer.valid && answer.accepted == read.accepted && answer.hit && !answer.forced_retry && !answer.either;
    endfunction

    // pins of every model at edge E_edge_cycle, read after that edge
    function void check_edge();
      int slot;
      bit [63:0] enable;
      bit [63:0] write;
      bit [63:0] unexplained;
      enable = access_enable;
      write = access_write;
      if (!noted) begin
        return;
      end
      slot = edge_cycle % READ_SLOTS;
      if (first_reset_edge < 0 || edge_cycle < first_reset_edge + RESET_EDGES) begin
        clear_slot(slot);
        return;
      end

      // a model whose name gives no partition and macro would go unchecked
      if (edge_cycle == first_reset_edge + RESET_EDGES && access_reported != '1) begin
        fail($sformatf("only %0d of %0d SRAM models report their pins (reported %016h)", $countones(access_reported),
                       PARTITIONS * MACROS, access_reported));
      end

      // test mode holds every enable low, MBIST included
      if (edge_test_mode) begin
        for (int flag = 0; flag < PARTITIONS * MACROS; flag++) begin
          if (enable[flag]) begin
            fail($sformatf("macro %0d of partition %0d enabled (write %0d) with test_mode high: test_mode alone holds every SRAM enable low, MBIST included",
                           flag % MACROS, flag / MACROS, write[flag]));
          end
        end
        clear_slot(slot);
        return;
      end

      // reads of granted lookups
      unexplained = enable;
      for (int bank = 0; bank < BANKS; bank++) begin
        macro_read_t read;
        read = reads[slot][bank];
        reads[slot][bank].valid = 1'b0;
        if (!read.valid || read.accepted + READ_EDGES != edge_cycle) begin
          continue;
        end
        if (enable[read.flag] && !write[read.flag] && access_address[read.flag] == read.address) begin
          unexplained[read.flag] = 1'b0;
          reads_seen++;
        end else if (read_owed(read)) begin
          fail($sformatf("bank %0d granted port %0d (accepted in cycle %0d) but macro %0d of partition %0d did not read line %0d at the L4 edge: enable %0d, write %0d, address %0d",
                         bank, read.port, read.accepted, read.flag % MACROS, read.flag / MACROS, read.address,
                         enable[read.flag], write[read.flag], access_address[read.flag]));
        end
      end

      // An operation of a March C- run in progress, or its first one. A core reset stops the run within
      // RESET_EDGES, and until then the run may go on.
      if (aborting && edge_cycle > model.reset_edge + RESET_EDGES) begin
        march_index = 0;
        aborting = 1'b0;
      end
      if (march_index > 0 && march_index < MARCH_CYCLES) begin
        if (unexplained != 0) begin
          check_march(unexplained);
          return;
        end else if (!aborting) begin
          fail($sformatf("March C- stopped after %0d operations: it runs one operation a cycle", march_index));
          march_index = 0;
          return;
        end
      end
      if (march_index == 0 && model.mbist_state != MBIST_IDLE && $countones(unexplained) == PARTITIONS * HALF_MACROS) begin
        check_march(unexplained);
        return;
      end

      // fill words go to the fill half
      for (int flag = 0; flag < PARTITIONS * MACROS; flag++) begin
        int half;
        int sub;
        int line;
        int index;
        if (!unexplained[flag]) begin
          continue;
        end
        half = (flag % MACROS) / HALF_MACROS;
        sub = (flag % HALF_MACROS) / DEPTH;
        line = 256 * ((flag % HALF_MACROS) % DEPTH) + int'(access_address[flag]);
        if (write[flag] && march_index == 0 && half == int'(kept_fill_half) &&
            !(model.core_reset && edge_cycle > model.reset_edge + RESET_EDGES)) begin
          unexplained[flag] = 1'b0;
          writes_seen++;
          index = line * BANKS + PARTITIONS * sub + flag / MACROS;
          if (index < TILE_WORDS && model.stored_known[half][index] && access_data[flag] != model.stored[half][index]) begin
            fail($sformatf("fill write of line %0d to macro %0d of partition %0d: word %016h, expected %016h",
                           line, flag % MACROS, flag / MACROS, access_data[flag], model.stored[half][index]));
          end
          continue;
        end
        fail($sformatf("macro %0d of partition %0d enabled (write %0d, address %0d) with no granted request: a macro is read only for the winning line of its sub-bank at the L4 edge, written only with a fill word of the fill half, and driven by MBIST only in a run",
                       flag % MACROS, flag / MACROS, write[flag], access_address[flag]));
      end
    endfunction

    // March C- on all ping macros together and then all pong macros, one operation a cycle: up w0, up r0 w1,
    // up r1 w0, down r0 w1, down r1 w0, down r0, with solid backgrounds
    function void check_march(bit [63:0] enabled);
      int half;
      int position;
      int element;
      int step;
      bit expect_write;
      bit value;
      int address;
      bit [63:0] expected_set;
      half = march_index / HALF_OPERATIONS;
      position = march_index % HALF_OPERATIONS;
      if (march_index >= MARCH_CYCLES) begin
        fail($sformatf("macros enabled after the last of %0d March C- operations", MARCH_CYCLES));
        return;
      end
      if (position < 256) begin
        element = 0;
        step = position;
        expect_write = 1'b1;
      end else if (position < 256 + 4 * 512) begin
        element = 1 + (position - 256) / 512;
        step = ((position - 256) % 512) / 2;
        expect_write = ((position - 256) % 2) == 1;
      end else begin
        element = 5;
        step = position - 256 - 4 * 512;
        expect_write = 1'b0;
      end
      value = (element == 1) || (element == 3);
      address = element >= 3 ? 255 - step : step;
      expected_set = '0;
      for (int partition = 0; partition < PARTITIONS; partition++) begin
        for (int macro = 0; macro < HALF_MACROS; macro++) begin
          expected_set[MACROS * partition + HALF_MACROS * half + macro] = 1'b1;
        end
      end
      if (enabled != expected_set) begin
        fail($sformatf("March C- operation %0d (half %0d, element %0d) enabled macros %016h, expected %016h",
                       march_index, half, element, enabled, expected_set));
      end else begin
        for (int flag = 0; flag < PARTITIONS * MACROS; flag++) begin
          if (!expected_set[flag]) begin
            continue;
          end
          if (access_write[flag] != expect_write || int'(access_address[flag]) != address ||
              (expect_write && access_data[flag] != {64{value}})) begin
            fail($sformatf("March C- operation %0d (half %0d, element %0d) at macro %0d of partition %0d: write %0d address %0d data %016h, expected write %0d address %0d background %0d",
                           march_index, half, element, flag % MACROS, flag / MACROS, access_write[flag],
                           access_address[flag], access_data[flag], expect_write, address, value));
            break;
          end
        end
      end
      march_index++;
      march_seen++;
    endfunction

  endclass

endpackage
