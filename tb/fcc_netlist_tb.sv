// Netlist testbench of both levels: four-state reset check, scan shift and MBIST through the TAP
module fcc_netlist_tb;

  import fcc_pkg::*;
  import fakeram_fault_pkg::*;

  localparam int WATCHDOG_CYCLES = 20000;
  localparam int RESET_CYCLES = 24;
  localparam int SETTLE_CYCLES = 200;

  // MBIST bounds: the run as the interface states it, and start, run and read as the specification does
  localparam int MBIST_RUN_CYCLES = 5145;
  localparam int MBIST_TOTAL_CYCLES = 12000;

  localparam int STATUS_BITS = 3 + PARTITIONS * MACROS;
  localparam int MAX_CHAIN = 1024;
  localparam bit [3:0] IR_IDCODE = 4'b0001;
  localparam bit [31:0] IDCODE_VALUE = 32'h1FCC_0001;

  real period_ns;
  string test;
  int seed;
  int errors;
  int clk_edges;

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

  fcc dut (.*);

  fcc_tb_axi u_axi (
    .clk       (clk),
    .axi_clk   (axi_clk),
    .axi_rst_n (axi_rst_n),
    .awvalid   (s_axi_awvalid),
    .awready   (s_axi_awready),
    .awaddr    (s_axi_awaddr),
    .wvalid    (s_axi_wvalid),
    .wready    (s_axi_wready),
    .wdata     (s_axi_wdata),
    .wstrb     (s_axi_wstrb),
    .bvalid    (s_axi_bvalid),
    .bready    (s_axi_bready),
    .bresp     (s_axi_bresp),
    .arvalid   (s_axi_arvalid),
    .arready   (s_axi_arready),
    .araddr    (s_axi_araddr),
    .rvalid    (s_axi_rvalid),
    .rready    (s_axi_rready),
    .rdata     (s_axi_rdata),
    .rresp     (s_axi_rresp)
  );

  fcc_tb_tap u_tap (.*);

  // Clocks. axi_clk rises on every second rising edge of clk.
  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 1.0;
    end
    clk = 1'b0;
    axi_clk = 1'b0;
    forever begin
      #(period_ns / 2);
      clk = 1'b1;
      axi_clk = !axi_clk;
      #(period_ns / 2);
      clk = 1'b0;
    end
  end

  always @(posedge clk) begin
    clk_edges <= clk_edges + 1;
    if (clk_edges > WATCHDOG_CYCLES) begin
      fail("NETLIST", $sformatf("test %s still running after %0d cycles", test, WATCHDOG_CYCLES));
      $finish;
    end
  end

  initial begin
    clk_edges = 0;
    errors = 0;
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

  // steps act an eighth of a period after the falling edge of clk
  task automatic tick(int count = 1);
    repeat (count) begin
      @(negedge clk);
    end
    #(period_ns / 8);
  endtask

  function automatic void fail(string what, string text);
    errors++;
    $display("%s FAIL: %s", what, text);
  endfunction

  task automatic reset_all();
    rst_n = 1'b0;
    axi_rst_n = 1'b0;
    fork
      u_tap.reset_by_trst();
      tick(RESET_CYCLES);
    join
    rst_n = 1'b1;
    axi_rst_n = 1'b1;
  endtask

  // Four-state reset check

  bit watching;
  int watched_cycles;
  bit [31:0] reported;

  // Each control output is reported at its first unknown value only
  task automatic expect_known(int index, string name, logic [63:0] value);
    if ($isunknown(value)) begin
      if (!reported[index]) begin
        fail("FOURSTATE", $sformatf("%s is %0h at cycle %0d after the resets", name, value, watched_cycles));
      end
      reported[index] = 1'b1;
    end
  endtask

  always @(negedge clk) begin
    if (watching) begin
      #(3 * period_ns / 8);
      expect_known(0, "lk_ready", lk_ready);
      expect_known(1, "lk_resp_valid", lk_resp_valid);
      expect_known(2, "lk_resp_retry", lk_resp_retry);
      expect_known(3, "lk_tile_lost", lk_tile_lost);
      expect_known(4, "fill_ready", fill_ready);
      expect_known(5, "fill_tile_lost", fill_tile_lost);
      expect_known(6, "s_axi_awready", s_axi_awready);
      expect_known(7, "s_axi_wready", s_axi_wready);
      expect_known(8, "s_axi_bvalid", s_axi_bvalid);
      expect_known(9, "s_axi_arready", s_axi_arready);
      expect_known(10, "s_axi_rvalid", s_axi_rvalid);
      expect_known(11, "tdo", tdo);
      watched_cycles++;
    end
  end

  // IDCODE through the TAP pins, from Test-Logic-Reset. In Icarus 13 the TAP driver's scan tasks end vvp with a
  // segmentation fault, so these static tasks set the driver's tms and tdi directly.
  bit tap_out;

  task tap_cycle(input bit mode, input bit data_in);
    @(negedge tck);
    #1;
    u_tap.tms = mode;
    u_tap.tdi = data_in;
    @(posedge tck);
    tap_out = tdo;
  endtask

  task tap_read_idcode(output bit [31:0] idcode);
    for (int step = 0; step < 5; step++) begin
      tap_cycle(step == 1 || step == 2, 1'b0);
    end
    for (int position = 0; position < 4; position++) begin
      tap_cycle(position == 3, IR_IDCODE[position]);
    end
    tap_cycle(1'b1, 1'b0);
    tap_cycle(1'b0, 1'b0);
    tap_cycle(1'b1, 1'b0);
    tap_cycle(1'b0, 1'b0);
    tap_cycle(1'b0, 1'b0);
    for (int position = 0; position < 32; position++) begin
      tap_cycle(position == 31, 1'b0);
      idcode[position] = tap_out;
    end
    tap_cycle(1'b1, 1'b0);
    tap_cycle(1'b0, 1'b0);
  endtask

  // Resets together, then lookups, fill beats, register accesses and TAP scans in turn, with every control
  // output watched from the first cycle after the resets
  task automatic test_fourstate();
    bit [31:0] idcode;
    bit [31:0] status;
    reported = '0;
    watched_cycles = 0;
    reset_all();
    watching = 1'b1;

    repeat (64) begin
      for (int port = 0; port < PORTS; port++) begin
        lk_req_valid[port] = 1'($urandom_range(1));
        lk_req_addr[port*ADDR_BITS +: ADDR_BITS] = ADDR_BITS'($urandom);
        lk_req_tag[port*TAG_BITS +: TAG_BITS] = TAG_BITS'($urandom);
      end
      tick();
    end
    lk_req_valid = '0;

    fill_first = 1'b1;
    repeat (8) begin
      fill_valid = 1'b1;
      fill_data = {8{$urandom}};
      tick();
      fill_first = 1'b0;
    end
    fill_valid = 1'b0;

    u_axi.write(12'h008, 32'h0000_0123);
    u_axi.read(12'h00C, status);
    u_axi.read(12'h008, status);

    tap_read_idcode(idcode);
    if (idcode != IDCODE_VALUE) begin
      fail("FOURSTATE", $sformatf("IDCODE reads %h", idcode));
    end
    tick(SETTLE_CYCLES);
    watching = 1'b0;

    if (u_axi.errors || u_tap.errors) begin
      fail("FOURSTATE", "the AXI or TAP driver reported an error");
    end
    if (errors) begin
      $display("FOURSTATE FAIL: %0d %s", errors, errors == 1 ? "problem" : "problems");
    end else begin
      $display("FOURSTATE PASS: every control output known in all %0d cycles after the resets", watched_cycles);
    end
  endtask

  // Scan shift

  int chain_length [SCAN_PORTS];
  bit chain_inverts [SCAN_PORTS];
  bit shifted [SCAN_PORTS][MAX_CHAIN];

  // one line a chain from the netlist trace: index, flops, 1 when the chain inverts
  task automatic read_chains(output int longest, output int shortest);
    string file_name;
    int file;
    int index;
    int flops;
    int inverts;
    int count;
    longest = 0;
    shortest = MAX_CHAIN;
    if (!$value$plusargs("chains=%s", file_name)) begin
      fail("SCAN", "no +chains file given");
      return;
    end
    file = $fopen(file_name, "r");
    if (file == 0) begin
      fail("SCAN", $sformatf("cannot open %s", file_name));
      return;
    end
    count = 0;
    while ($fscanf(file, "%d %d %d", index, flops, inverts) == 3) begin
      if (index < 0 || index >= SCAN_PORTS || flops < 1 || flops > MAX_CHAIN / 2) begin
        fail("SCAN", $sformatf("chain %0d has no usable length (%0d flops)", index, flops));
        continue;
      end
      chain_length[index] = flops;
      chain_inverts[index] = inverts[0];
      longest = flops > longest ? flops : longest;
      shortest = flops < shortest ? flops : shortest;
      count++;
    end
    $fclose(file);
    if (count != SCAN_PORTS) begin
      fail("SCAN", $sformatf("%s describes %0d chains, not %0d", file_name, count, SCAN_PORTS));
    end
  endtask

  // A random stream goes into every scan_in at once. scan_out must give each bit back exactly the chain's length
  // later, inverted when the chain has an odd number of inversions. Sampling comes just before the rising edge,
  // after the exit lockup latch has opened on the falling edge.
  task automatic test_scan();
    int longest;
    int shortest;
    int cycles;
    int mismatches [SCAN_PORTS];
    logic expected;
    read_chains(longest, shortest);
    if (errors) begin
      $display("SCAN FAIL: no chain description to check against");
      return;
    end
    rst_n = 1'b1;
    axi_rst_n = 1'b1;
    test_mode = 1'b1;
    scan_en = 1'b1;
    cycles = longest + 128;
    for (int chain = 0; chain < SCAN_PORTS; chain++) begin
      mismatches[chain] = 0;
    end

    for (int step = 0; step < cycles; step++) begin
      tick();
      for (int chain = 0; chain < SCAN_PORTS; chain++) begin
        if (step >= chain_length[chain]) begin
          expected = shifted[chain][step - chain_length[chain]] ^ chain_inverts[chain];
          if (scan_out[chain] !== expected) begin
            if (mismatches[chain] < 3) begin
              fail("SCAN", $sformatf("chain %0d, bit %0d: scan_out is %b, expected %b", chain,
                                     step - chain_length[chain], scan_out[chain], expected));
            end
            mismatches[chain]++;
          end
        end
        shifted[chain][step] = 1'($urandom_range(1));
        scan_in[chain] = shifted[chain][step];
      end
    end

    for (int chain = 0; chain < SCAN_PORTS; chain++) begin
      if (mismatches[chain] > 3) begin
        fail("SCAN", $sformatf("chain %0d: %0d of %0d bits wrong in all", chain, mismatches[chain],
                               cycles - chain_length[chain]));
      end
    end
    if (errors) begin
      $display("SCAN FAIL: %0d %s", errors, errors == 1 ? "problem" : "problems");
    end else begin
      $display("SCAN PASS: %0d chains of %0d to %0d flops, at least 128 bits each through scan_out", SCAN_PORTS,
               shortest, longest);
    end
  endtask

  // MBIST through the TAP

  int request_edges;

  always @(u_tap.request_raised) begin
    request_edges = clk_edges;
  end

  // A stuck bit in one macro. The model matches its fault by the end of its instance name, which holds a dot
  // in the synthesised netlist and a slash in one written from a database.
  task automatic plant_fault(int partition, int macro);
    fault_t fault;
    fault.kind = FAULT_STUCK;
    fault.bit_index = 17;
    fault.value = 1'b1;
    fault.address = 0;
    fault.offset = 0;
    fault.rising = 1'b0;
    plant($sformatf("u_bank%0d.u_sram%0d.u_macro", partition, macro), fault);
    plant($sformatf("u_bank%0d.u_sram%0d/u_macro", partition, macro), fault);
  endtask

  // A start (instruction scan and a 1-bit data scan), the run, and a read of MBIST_STATUS. The run is counted
  // from the Update-DR that raises the request to fill_ready, and the whole from the first TAP step to the end
  // of the read.
  task automatic test_mbist();
    int fault_partition;
    int fault_macro;
    int start_edges;
    int done_edges;
    int waited;
    bit [3:0] captured;
    bit [127:0] data;
    bit [STATUS_BITS-1:0] status;
    reset_all();
    tick(4);
    if ($value$plusargs("fault_partition=%d", fault_partition)
        && $value$plusargs("fault_macro=%d", fault_macro)) begin
      plant_fault(fault_partition, fault_macro);
      $display("MBIST fault planted in partition %0d macro %0d", fault_partition, fault_macro);
    end

    start_edges = clk_edges;
    request_edges = -1;
    u_tap.ir_scan(u_tap.IR_MBIST_CTRL, captured);
    u_tap.dr_scan(1, 128'd1, data);
    waited = 0;
    while (request_edges < 0 || fill_ready || waited < 8) begin
      tick();
      waited++;
      if (waited > 200) begin
        fail("MBIST", "the run did not start");
        return;
      end
    end
    while (!fill_ready) begin
      tick();
      if (clk_edges - start_edges > MBIST_TOTAL_CYCLES) begin
        fail("MBIST", $sformatf("no end of the run within %0d cycles", MBIST_TOTAL_CYCLES));
        return;
      end
    end
    done_edges = clk_edges;

    u_tap.ir_scan(u_tap.IR_MBIST_STATUS, captured);
    u_tap.dr_scan(STATUS_BITS, '0, data);
    status = data[STATUS_BITS-1:0];
    $display("MBIST cycles: run %0d, start to status read %0d", done_edges - request_edges,
             clk_edges - start_edges);

    if (status[2:0] != 3'b010) begin
      fail("MBIST", $sformatf("status reads running %b, done %b, core_in_reset %b", status[0], status[1],
                              status[2]));
    end
    for (int flag = 0; flag < PARTITIONS * MACROS; flag++) begin
      if (status[3 + flag]) begin
        fail("MBIST", $sformatf("partition %0d macro %0d", flag / MACROS, flag % MACROS));
      end
    end
    if (done_edges - request_edges > MBIST_RUN_CYCLES) begin
      fail("MBIST", $sformatf("the run took %0d cycles, more than %0d", done_edges - request_edges,
                              MBIST_RUN_CYCLES));
    end
    if (clk_edges - start_edges > MBIST_TOTAL_CYCLES) begin
      fail("MBIST", $sformatf("start, run and read took %0d cycles, more than %0d", clk_edges - start_edges,
                              MBIST_TOTAL_CYCLES));
    end
    if (u_tap.errors) begin
      fail("MBIST", "the TAP driver reported an error");
    end
    if (!errors) begin
      $display("MBIST PASS: all %0d macros", PARTITIONS * MACROS);
    end
  endtask

  initial begin
    if (!$value$plusargs("test=%s", test)) begin
      test = "fourstate";
    end
    if ($value$plusargs("seed=%d", seed)) begin
      void'($urandom(seed));
    end
    watching = 1'b0;
    if (test == "fourstate") begin
      test_fourstate();
    end else if (test == "scan") begin
      test_scan();
    end else if (test == "mbist") begin
      test_mbist();
    end else begin
      fail("NETLIST", $sformatf("no test %s", test));
    end
    $finish;
  end

endmodule
