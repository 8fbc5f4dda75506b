// Channel builder on the fill port
package fcc_tb_fill_pkg;

  import fcc_pkg::*;

  typedef struct {
    bit [255:0] data;
    bit first;
    bit last;
  } beat_t;

  function automatic bit [255:0] random_beat();
    bit [255:0] value;
    for (int i = 0; i < 8; i++) begin
      value[32*i +: 32] = $urandom;
    end
    return value;
  endfunction

  // a tile as the builder keeps it until the engines release it
  class fcc_fill_tile;

    bit [255:0] data[TILE_BEATS];

    function new();
      foreach (data[beat]) begin
        data[beat] = random_beat();
      end
    endfunction

    // global word W = 800*c + n arrives in beat W/4, lane W%4
    function bit [7:0] value_at(int channel, int row, int column);
      int word;
      word = WORDS_PER_CHANNEL * channel + WORDS_PER_ROW * row + column / 8;
      return data[word / 4][64 * (word % 4) + 8 * (column % 8) +: 8];
    endfunction

  endclass

  class fcc_fill_driver;

    beat_t beats[$];
    int gap_percent;
    bit holding;
    beat_t current;
    int taken;

    // The builder keeps each tile until the engines release it. A rise of fill_tile_lost restarts the oldest kept
    // tile from beat 0, and the others follow it.
    bit restart_on_loss;
    fcc_fill_tile kept[$];
    bit tile_lost_before;

    // whether the beat taken in this cycle is a beat 0, and the edges that took the last beat 0 and fill_last
    bit first_taken;
    int first_taken_cycle;
    int last_taken_cycle;

    // signals of the current cycle
    bit valid;
    bit first;
    bit last;
    bit [255:0] data;

    function new();
      gap_percent = 0;
      holding = 1'b0;
      taken = 0;
      valid = 1'b0;
      first = 1'b0;
      last = 1'b0;
      data = '0;
      restart_on_loss = 1'b0;
      tile_lost_before = 1'b1;
      first_taken = 1'b0;
      first_taken_cycle = -1;
      last_taken_cycle = -1;
    endfunction

    // beats 0 to count-1 of a tile; fill_first on beat 0 unless told otherwise, fill_last on beat last_at
    function void add_tile(int count = TILE_BEATS, int last_at = TILE_BEATS - 1, bit with_first = 1'b1);
      for (int beat = 0; beat < count; beat++) begin
        beat_t next;
        next.data = random_beat();
        next.first = with_first && beat == 0;
        next.last = beat == last_at;
        beats.push_back(next);
      end
    endfunction

    function void add_beat(bit with_first, bit with_last);
      beat_t next;
      next.data = random_beat();
      next.first = with_first;
      next.last = with_last;
      beats.push_back(next);
    endfunction

    function int pending();
      return beats.size() + int'(holding);
    endfunction

    function void flush();
      beats.delete();
      holding = 1'b0;
    endfunction

    // beats first to last of a tile, with fill_first on beat 0 and fill_last on beat 1,999
    function void add_beats(fcc_fill_tile tile, int first = 0, int last = TILE_BEATS - 1);
      for (int beat = first; beat <= last; beat++) begin
        beat_t next;
        next.data = tile.data[beat];
        next.first = beat == 0;
        next.last = beat == TILE_BEATS - 1;
        beats.push_back(next);
      end
    endfunction

    // a new tile that the builder keeps, sent after the beats already queued
    function fcc_fill_tile add_kept_tile(bit send = 1'b1);
      fcc_fill_tile tile;
      tile = new();
      kept.push_back(tile);
      if (send) begin
        add_beats(tile);
      end
      return tile;
    endfunction

    function void tile_released();
      void'(kept.pop_front());
    endfunction

    // a presented beat stays until it is taken, unless tile loss restarts the kept tiles
    function void drive(int cycle, bit fill_ready, bit tile_lost);
      if (restart_on_loss && tile_lost && !tile_lost_before) begin
        flush();
        foreach (kept[i]) begin
          add_beats(kept[i]);
        end
      end
      tile_lost_before = tile_lost;

      if (!holding && beats.size() != 0 && $urandom_range(99) >= gap_percent) begin
        current = beats.pop_front();
        holding = 1'b1;
      end
      valid = holding;
      first = holding && current.first;
      last = holding && current.last;
      data = holding ? current.data : '0;
      first_taken = 1'b0;
      if (holding && fill_ready) begin
        holding = 1'b0;
        taken++;
        if (current.first) begin
          first_taken = 1'b1;
          first_taken_cycle = cycle;
        end
        if (current.last) begin
          last_taken_cycle = cycle;
        end
      end
    endfunction

  endclass

endpackage
