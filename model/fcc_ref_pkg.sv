// Reference model of the lookup cache as seen at its ports
package fcc_ref_pkg;

  import fcc_pkg::*;

  localparam int TILE_WORDS = CHANNELS * WORDS_PER_CHANNEL;
  localparam int LATENCY = 9;
  localparam int ANSWER_SLOTS = 16;

  // answers leaving in the first cycles after the rst_n edge may still be hits
  localparam int RESET_WINDOW = 3;

  // fill_ready is low from the second cycle after the rst_n edge, so that the fill path takes no beat as it resets
  localparam int FILL_RESET_WINDOW = 2;

  // the logic is still in reset at the edge after the first one that samples the pin high
  localparam int RESET_TAIL = 1;

  // a STATUS bit read within this many cycles of its change may show either value
  localparam int STATUS_SETTLE = 8;

  // a register write reaches the core within this many cycles
  localparam int REGISTER_SETTLE = 16;

  localparam int MARCH_CYCLES = 10 * 256 * 2;

  // clk edges from the Update-DR edge that requests an MBIST run to the edge after which fill_ready is high
  localparam int MBIST_RUN_CYCLES = 5145;

  localparam bit [31:0] ID_VALUE = 32'h0FCC_0100;
  localparam bit [31:0] IDCODE_VALUE = 32'h1FCC_0001;

  // register offsets
  localparam bit [11:0] ADDRESS_ID = 12'h000;
  localparam bit [11:0] ADDRESS_CTRL = 12'h004;
  localparam bit [11:0] ADDRESS_SKEW = 12'h008;
  localparam bit [11:0] ADDRESS_STATUS = 12'h00C;

  // STATUS bits
  localparam int STATUS_FILL_ERROR = 0;
  localparam int STATUS_RELEASE_ERROR = 1;
  localparam int STATUS_CORE_IN_RESET = 2;
  localparam int STATUS_READ_VALID = 3;
  localparam int STATUS_READ_HALF = 4;
  localparam int STATUS_FILL_COMPLETE = 5;
  localparam int STATUS_MBIST_RUNNING = 6;
  localparam int STATUS_TILE_LOST = 7;

  typedef struct {
    bit in_range;
    int channel;
    int row;
    int column;
    int word;
    int bank;
    int line;
    int byte_index;
  } location_t;

  // one predicted answer on one port
  typedef struct {
    bit valid;
    bit hit;
    bit forced_retry;
    bit either;
    bit any_value;
    bit [7:0] value;
    bit [TAG_BITS-1:0] tag;
    bit [ADDR_BITS-1:0] address;
    int accepted;
  } answer_t;

  // register value predicted for a read, with the bits that must match
  typedef struct {
    bit [31:0] value;
    bit [31:0] care;
  } register_t;

  typedef enum int {
    MBIST_IDLE,
    MBIST_REQUESTED,
    MBIST_RUNNING
  } mbist_state_t;

  class fcc_tile;
    bit [9:0] skew;
  endclass

  class fcc_ref;

    // time and reset
    int cycle;
    bit started;
    bit core_reset;
    int reset_edge;
    int release_reset_edge;
    bit priority_valid;
    int priority_count;

    // tiles
    fcc_tile readable;
    fcc_tile complete;
    fcc_tile filling;
    bit released;
    int release_edge;
    int swap_edge;
    int complete_edge;

    // words held by each half, by line and bank, and whether they are known
    bit [63:0] stored[2][TILE_WORDS];
    bit stored_known[2][TILE_WORDS];

    // fill state
    bit fill_active;
    int fill_beat;
    bit test_mode;

    // registers
    bit [9:0] skew_register;
    bit fill_enable;
    int axi_reset_edge;
    int ctrl_change_edge;
    bit fill_error;
    bit release_error;
    int fill_error_edge;
    int release_error_edge;
    bit tile_lost;
    bit read_half;

    // MBIST
    mbist_state_t mbist_state;
    int mbist_start_edge;
    int mbist_done_edge;

    // STATUS history, for bits read soon after they changed
    bit [7:0] status_last;
    int status_change_edge[8];

    answer_t answers[ANSWER_SLOTS][PORTS];
    int bench_errors;

    function new();
      cycle = 0;
      started = 1'b0;
      core_reset = 1'b1;
      reset_edge = -100;
      release_reset_edge = -100;
      priority_valid = 1'b0;
      priority_count = 0;
      skew_register = '0;
      fill_enable = 1'b1;
      axi_reset_edge = -100;
      ctrl_change_edge = -100;
      read_half = 1'b0;
      test_mode = 1'b0;
      status_last = '0;
      bench_errors = 0;
      foreach (status_change_edge[i]) begin
        status_change_edge[i] = -100;
      end
      clear_core();
      foreach (answers[slot, port]) begin
        answers[slot][port] = '{default: 0};
      end
    endfunction

    // address map
    static function location_t locate(bit [ADDR_BITS-1:0] address, bit [9:0] skew);
      location_t location;
      int n;
      int group;
      int rotation;
      location.channel = int'(address[17:14]);
      location.row = int'(address[13:7]);
      location.column = int'(address[6:0]);
      location.in_range = location.channel < CHANNELS && location.row < TILE_ROWS && location.column < TILE_COLUMNS;
      n = WORDS_PER_ROW * location.row + location.column / 8;
      group = n / BANKS;
      rotation = (location.channel * int'(skew[4:0]) + group * int'(skew[9:5])) % BANKS;
      location.word = WORDS_PER_CHANNEL * location.channel + n;
      location.bank = (n + rotation) % BANKS;
      location.line = LINES_PER_CHANNEL * location.channel + group;
      location.byte_index = location.column % 8;
      return location;
    endfunction

    // place of a word in a half: one of TILE_WORDS, for every SKEW
    static function int place(location_t location);
      return location.line * BANKS + location.bank;
    endfunction

    static function bit [ADDR_BITS-1:0] address_of(int channel, int row, int column);
      return {4'(channel), 7'(row), 7'(column)};
    endfunction

    static function bit [ADDR_BITS-1:0] address_of_word(int word, int byte_index);
      int channel;
      int n;
      channel = word / WORDS_PER_CHANNEL;
      n = word % WORDS_PER_CHANNEL;
      return address_of(channel, n / WORDS_PER_ROW, 8 * (n % WORDS_PER_ROW) + byte_index);
    endfunction

    // word of a channel that lands on a bank, for a line group
    static function int word_on_bank(int channel, int group, int bank, bit [9:0] skew);
      int rotation;
      rotation = (channel * int'(skew[4:0]) + group * int'(skew[9:5])) % BANKS;
      return WORDS_PER_CHANNEL * channel + BANKS * group + (bank - rotation + BANKS) % BANKS;
    endfunction

    function int priority_port();
      return (priority_count / PORTS) % PORTS;
    endfunction

    function bit [9:0] readable_skew();
      return readable == null ? 10'd0 : readable.skew;
    endfunction

    function bit swap_possible();
      return complete != null && (readable == null || released);
    endfunction

    function void bench_error(string text);
      bench_errors++;
      $display("BENCH FAIL cycle %0d: bench misuse: %s", cycle, text);
    endfunction

    // core state cleared by rst_n
    function void clear_core();
      readable = null;
      complete = null;
      filling = null;
      released = 1'b0;
      release_edge = -100;
      swap_edge = -100;
      complete_edge = -100;
      fill_active = 1'b0;
      fill_beat = 0;
      fill_error = 1'b0;
      release_error = 1'b0;
      fill_error_edge = -100;
      release_error_edge = -100;
      tile_lost = 1'b1;
      read_half = 1'b0;
      mbist_state = MBIST_IDLE;
      mbist_start_edge = -100;
      mbist_done_edge = -100;
      forget_halves();
    endfunction

    function void forget_halves();
      foreach (stored_known[half, index]) begin
        stored_known[half][index] = 1'b0;
      end
    endfunction

    // rst_n pin as sampled at edge E_cycle
    function void reset_pin(bit rst_n);
      if (!rst_n) begin
        if (!core_reset) begin
          reset_edge = cycle;
          foreach (answers[slot, port]) begin
            int leaving;
            leaving = answers[slot][port].accepted + LATENCY;
            if (answers[slot][port].valid && leaving > cycle) begin
              if (leaving <= cycle + RESET_WINDOW) begin
                answers[slot][port].either = 1'b1;
              end else begin
                answers[slot][port].forced_retry = 1'b1;
              end
            end
          end
        end
        core_reset = 1'b1;
        clear_core();
        priority_valid = 1'b0;
      end else begin
        if (core_reset) begin
          release_reset_edge = cycle;
          started = 1'b1;
        end
        core_reset = 1'b0;
        priority_count = priority_valid ? (priority_count + 1) % 1024 : 0;
        priority_valid = 1'b1;
      end
    endfunction

    // the first cycles after the rst_n edge, and the cycle after its release, are left open
    function bit reset_window();
      return core_reset && cycle <= reset_edge + RESET_WINDOW;
    endfunction

    function bit reset_tail();
      return !core_reset && cycle <= release_reset_edge + RESET_TAIL;
    endfunction

    function answer_t expected_answer(int port);
      answer_t answer;
      answer = answers[cycle % ANSWER_SLOTS][port];
      if (answer.valid && answer.accepted + LATENCY != cycle) begin
        answer = '{default: 0};
      end
      return answer;
    endfunction

    // an answer of an accepted lookup still to leave, in this cycle or later
    function bit answers_pending();
      foreach (answers[slot, port]) begin
        if (answers[slot][port].valid && answers[slot][port].accepted + LATENCY >= cycle) begin
          return 1'b1;
        end
      end
      return 1'b0;
    endfunction

    function void retire_answers();
      for (int port = 0; port < PORTS; port++) begin
        answers[cycle % ANSWER_SLOTS][port] = '{default: 0};
      end
    endfunction

    // lookups accepted at this edge, in port order
    function void accept_lookups(bit [PORTS-1:0] valid, bit [PORTS*ADDR_BITS-1:0] addresses,
                                 bit [PORTS*TAG_BITS-1:0] tags);
      location_t location[PORTS];
      int winner[BANKS];
      int first;
      first = priority_port();
      foreach (winner[bank]) begin
        winner[bank] = -1;
      end
      for (int port = 0; port < PORTS; port++) begin
        location[port] = locate(addresses[port*ADDR_BITS +: ADDR_BITS], readable_skew());
      end

      // winner of each bank in the priority window order
      for (int step = 0; step < PORTS; step++) begin
        int port;
        port = (first + step) % PORTS;
        if (valid[port] && location[port].in_range && winner[location[port].bank] < 0) begin
          winner[location[port].bank] = port;
        end
      end

      for (int port = 0; port < PORTS; port++) begin
        answer_t answer;
        if (!valid[port]) begin
          continue;
        end
        answer = '{default: 0};
        answer.valid = 1'b1;
        answer.tag = tags[port*TAG_BITS +: TAG_BITS];
        answer.address = addresses[port*ADDR_BITS +: ADDR_BITS];
        answer.accepted = cycle;
        if (core_reset || readable == null) begin
          answer.forced_retry = 1'b1;
        end else if (!location[port].in_range) begin
          answer.hit = 1'b1;
          answer.value = 8'h00;
        end else begin
          int index;
          index = place(location[port]);
          answer.hit = location[winner[location[port].bank]].line == location[port].line;
          answer.value = stored[read_half][index][8*location[port].byte_index +: 8];
          answer.any_value = test_mode || !stored_known[read_half][index];
        end
        answers[(cycle + LATENCY) % ANSWER_SLOTS][port] = answer;
      end
    endfunction

    // lk_release taken while lk_ready is high
    function void release_tile();
      if (readable != null && !released && !core_reset) begin
        released = 1'b1;
        release_edge = cycle;
      end
    endfunction

    // a retry that leaves after the release cycle and before the swap
    function void retry_left();
      if (!core_reset && readable != null && released && cycle > release_edge) begin
        release_error = 1'b1;
        release_error_edge = cycle;
      end
    endfunction

    // a beat taken at this edge
    function void fill_beat_taken(bit first, bit last, bit [4*64-1:0] data);
      if (core_reset) begin
        return;
      end
      if (first && last) begin
        set_fill_error();
        tile_lost = 1'b0;
        fill_active = 1'b0;
        lose_fill_half();
        return;
      end
      if (first) begin
        if (fill_active) begin
          set_fill_error();
        end
        tile_lost = 1'b0;
        filling = new();
        filling.skew = skew_register;
        if (cycle < axi_reset_edge + REGISTER_SETTLE) begin
          bench_error("fill_first too close to axi_rst_n");
        end
        store_beat(0, data);
        fill_active = 1'b1;
        fill_beat = 1;
        return;
      end

      if (!fill_active) begin
        lose_fill_half();
        return;
      end
      if (fill_beat == TILE_BEATS - 1) begin
        fill_active = 1'b0;
        if (last) begin
          store_beat(fill_beat, data);
          complete = filling;
          complete_edge = cycle;
        end else begin
          set_fill_error();
          lose_fill_half();
        end
        return;
      end
      if (last) begin
        set_fill_error();
        fill_active = 1'b0;
        lose_fill_half();
        return;
      end
      store_beat(fill_beat, data);
      fill_beat++;
    endfunction

    // whether the words of a discarded or misplaced beat reach the fill half is not specified
    function void lose_fill_half();
      if (test_mode) begin
        return;
      end
      for (int index = 0; index < TILE_WORDS; index++) begin
        stored_known[!read_half][index] = 1'b0;
      end
    endfunction

    function void set_fill_error();
      fill_error = 1'b1;
      fill_error_edge = cycle;
    endfunction

    // words of beats taken in test mode are lost
    function void store_beat(int beat, bit [4*64-1:0] data);
      if (test_mode) begin
        return;
      end
      for (int lane = 0; lane < 4; lane++) begin
        int index;
        index = place(locate(address_of_word(4*beat + lane, 0), filling.skew));
        stored[!read_half][index] = data[64*lane +: 64];
        stored_known[!read_half][index] = 1'b1;
      end
    endfunction

    // the halves flip: seen at the port as lk_ready rising
    function void swap();
      readable = complete;
      complete = null;
      released = 1'b0;
      swap_edge = cycle;
      read_half = !read_half;
    endfunction

    // MBIST: the TAP update that raises the start request; dropped in core reset and in a run
    function bit mbist_request();
      if (!core_reset && mbist_state == MBIST_IDLE) begin
        mbist_state = MBIST_REQUESTED;
        return 1'b1;
      end
      return 1'b0;
    endfunction

    // the run has been seen to start: both halves and the fill are lost
    function void mbist_started();
      mbist_state = MBIST_RUNNING;
      mbist_start_edge = cycle;
      readable = null;
      complete = null;
      filling = null;
      released = 1'b0;
      fill_active = 1'b0;
      forget_halves();
    endfunction

    function void mbist_finished();
      mbist_state = MBIST_IDLE;
      mbist_done_edge = cycle;
    endfunction

    // AXI write taken at this edge (an edge of axi_clk)
    function void register_write(bit [11:0] address, bit [31:0] data, bit [3:0] strobe);
      case ({address[11:2], 2'b00})
        ADDRESS_CTRL: begin
          if (strobe[0] && fill_enable != data[0]) begin
            fill_enable = data[0];
            ctrl_change_edge = cycle;
          end
        end
        ADDRESS_SKEW: begin
          bit [9:0] skew;
          skew = skew_register;
          if (strobe[0]) begin
            skew[7:0] = data[7:0];
          end
          if (strobe[1]) begin
            skew[9:8] = data[9:8];
          end
          skew_register = skew;
        end
        ADDRESS_STATUS: begin
          // an event at the edge of the clearing write wins
          if (strobe[0] && data[STATUS_FILL_ERROR] && fill_error_edge != cycle) begin
            fill_error = 1'b0;
          end
          if (strobe[0] && data[STATUS_RELEASE_ERROR] && release_error_edge != cycle) begin
            release_error = 1'b0;
          end
        end
        default: begin
        end
      endcase
    endfunction

    function void axi_reset();
      axi_reset_edge = cycle;
      if (!fill_enable) begin
        ctrl_change_edge = cycle;
      end
      skew_register = '0;
      fill_enable = 1'b1;
    endfunction

    function bit [7:0] status_value();
      bit [7:0] status;
      status = '0;
      status[STATUS_FILL_ERROR] = fill_error;
      status[STATUS_RELEASE_ERROR] = release_error;
      status[STATUS_CORE_IN_RESET] = core_reset;
      status[STATUS_READ_VALID] = readable != null;
      status[STATUS_READ_HALF] = read_half;
      status[STATUS_FILL_COMPLETE] = complete != null;
      status[STATUS_MBIST_RUNNING] = mbist_state == MBIST_RUNNING;
      status[STATUS_TILE_LOST] = tile_lost;
      return status;
    endfunction

    // once a cycle, after the edge's events
    function void track_status();
      bit [7:0] status;
      status = status_value();
      for (int i = 0; i < 8; i++) begin
        if (status[i] != status_last[i]) begin
          status_change_edge[i] = cycle;
        end
      end
      status_last = status;
    endfunction

    // STATUS as read at this edge: bits in transition are left open
    function register_t status_read();
      register_t result;
      bit [7:0] care;
      care = '1;
      for (int i = 0; i < 8; i++) begin
        if (cycle < status_change_edge[i] + STATUS_SETTLE) begin
          care[i] = 1'b0;
        end
      end
      if (cycle < reset_edge + STATUS_SETTLE || cycle < release_reset_edge + REGISTER_SETTLE) begin
        care[STATUS_CORE_IN_RESET] = 1'b0;
      end
      if (swap_possible() || cycle < swap_edge + STATUS_SETTLE) begin
        care[STATUS_READ_VALID] = 1'b0;
        care[STATUS_READ_HALF] = 1'b0;
        care[STATUS_FILL_COMPLETE] = 1'b0;
      end
      if (mbist_state == MBIST_REQUESTED || cycle < mbist_start_edge + STATUS_SETTLE ||
          cycle < mbist_done_edge + STATUS_SETTLE) begin
        care[STATUS_READ_VALID] = 1'b0;
        care[STATUS_MBIST_RUNNING] = 1'b0;
        care[STATUS_TILE_LOST] = 1'b0;
        care[STATUS_FILL_COMPLETE] = 1'b0;
      end
      result.value = {24'd0, status_value()};
      result.care = {24'hFF_FFFF, care};
      return result;
    endfunction

    function register_t register_read(bit [11:0] address);
      register_t result;
      result.care = '1;
      case ({address[11:2], 2'b00})
        ADDRESS_ID: result.value = ID_VALUE;
        ADDRESS_CTRL: begin
          result.value = {31'd0, fill_enable};
        end
        ADDRESS_SKEW: begin
          result.value = {22'd0, skew_register};
        end
        ADDRESS_STATUS: result = status_read();
        default: result.value = '0;
      endcase
      return result;
    endfunction

    // readiness allowed at the ports in this cycle
    function bit lk_ready_allowed();
      if (reset_window()) begin
        return 1'b1;
      end
      if (core_reset || reset_tail()) begin
        return 1'b0;
      end
      return readable != null && !released && mbist_state != MBIST_RUNNING;
    endfunction

    function bit fill_ready_allowed();
      if (core_reset && cycle <= reset_edge + FILL_RESET_WINDOW) begin
        return 1'b1;
      end
      if (reset_window()) begin
        return 1'b0;
      end
      if (core_reset || reset_tail()) begin
        return 1'b0;
      end
      if (complete != null || mbist_state == MBIST_RUNNING) begin
        return 1'b0;
      end
      return fill_enable || cycle < ctrl_change_edge + REGISTER_SETTLE;
    endfunction

    // a fall of fill_ready needs one of these causes
    function bit fill_ready_may_fall();
      return core_reset || complete_edge == cycle - 1 || !fill_enable || cycle < ctrl_change_edge + REGISTER_SETTLE ||
             mbist_state != MBIST_IDLE;
    endfunction

    function bit lk_ready_may_fall();
      return core_reset || (released && release_edge == cycle - 1) || mbist_state != MBIST_IDLE;
    endfunction

  endclass

endpackage
