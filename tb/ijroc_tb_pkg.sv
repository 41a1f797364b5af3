// Stimulus for the top-level testbench: sensor byte queues and region bitmaps
package ijroc_tb_pkg;
  import ijroc_model_pkg::*;

  // Bytes waiting for each sensor link, {strobe, data}, one a link cycle
  class sensor_streams;
    bit [8:0] stream [4][$];
    bit driven_strobe [4];
    longint driven_run_start [4];
    longint pushed_run_start [4];
    longint cycle;

    function new();
      cycle = 0;
      for (int k = 0; k < 4; k++) begin
        driven_strobe[k] = 1'b0;
        driven_run_start[k] = 0;
        pushed_run_start[k] = 0;
      end
    endfunction

    function int size(int k);
      return stream[k].size();
    endfunction

    // Called once a link cycle by the driver
    function bit [8:0] pop(int k);
      bit [8:0] entry;
      if (stream[k].size() > 0) begin
        entry = stream[k].pop_front();
      end
      else begin
        entry = {1'b0, 8'($urandom)};
      end
      if (entry[8] && !driven_strobe[k]) begin
        driven_run_start[k] = cycle;
      end
      driven_strobe[k] = entry[8];
      return entry;
    endfunction

    function longint next_cycle(int k);
      return cycle + 1 + stream[k].size();
    endfunction

    function bit last_strobe(int k);
      if (stream[k].size() == 0) begin
        return driven_strobe[k];
      end
      return stream[k][stream[k].size() - 1][8];
    endfunction

    function void push_byte(int k, bit strobe, bit [7:0] value);
      if (strobe && !last_strobe(k)) begin
        pushed_run_start[k] = next_cycle(k);
      end
      else if (strobe && stream[k].size() == 0) begin
        pushed_run_start[k] = driven_run_start[k];
      end
      stream[k].push_back({strobe, value});
    endfunction

    function void push_idle(int k, int cycles);
      for (int i = 0; i < cycles; i++) begin
        push_byte(k, 1'b0, 8'($urandom));
      end
    endfunction

    function void push_region(int k, region_t region);
      push_byte(k, 1'b1, region.address);
      for (int i = 0; i < 32; i++) begin
        push_byte(k, 1'b1, region.bitmap[i * 8 +: 8]);
      end
    endfunction

    // Keeps only the strobe run being sent, as a sensor would after losing the chip
    function void cut(int k);
      int keep;
      keep = 0;
      while (keep < stream[k].size() && stream[k][keep][8]) begin
        keep++;
      end
      while (stream[k].size() > keep) begin
        void'(stream[k].pop_back());
      end
      push_idle(k, 2);
    endfunction
  endclass

  class region_source;

    static function bitmap_t dense();
      bitmap_t bitmap;
      do begin
        for (int i = 0; i < 8; i++) begin
          bitmap[i * 32 +: 32] = $urandom;
        end
      end while (choose_kind(bitmap) != KIND_RAW);
      return bitmap;
    endfunction

    // Hits with no two adjacent, so each is its own run
    static function bitmap_t isolated(int hits);
      bitmap_t bitmap;
      int slots [$];
      bitmap = '0;
      for (int row = 0; row < 16; row++) begin
        for (int column = 0; column < 16; column += 2) begin
          slots.push_back(row * 16 + column + (row % 2));
        end
      end
      slots.shuffle();
      for (int i = 0; i < hits; i++) begin
        bitmap[slots[i]] = 1'b1;
      end
      return bitmap;
    endfunction

    // Runs of one length with a gap column between them
    static function bitmap_t runs(int count, int length);
      bitmap_t bitmap;
      int slots [$];
      bitmap = '0;
      for (int row = 0; row < 16; row++) begin
        for (int column = 0; column + length <= 16; column += length + 1) begin
          slots.push_back(row * 16 + column);
        end
      end
      slots.shuffle();
      for (int i = 0; i < count; i++) begin
        for (int c = 0; c < length; c++) begin
          bitmap[slots[i] + c] = 1'b1;
        end
      end
      return bitmap;
    endfunction

    // Runs of two pixels, then single pixels, five to a row
    static function bitmap_t pairs_and_singles(int pairs, int singles);
      bitmap_t bitmap;
      bitmap = '0;
      for (int i = 0; i < pairs + singles; i++) begin
        int row;
        int column;
        row = i / 5;
        column = (i % 5) * 3;
        bitmap[row * 16 + column] = 1'b1;
        if (i < pairs) begin
          bitmap[row * 16 + column + 1] = 1'b1;
        end
      end
      return bitmap;
    endfunction

    static function bitmap_t sparse(int hits);
      bitmap_t bitmap;
      bitmap = '0;
      for (int i = 0; i < hits; i++) begin
        bitmap[$urandom_range(255)] = 1'b1;
      end
      return bitmap;
    endfunction

    static function bitmap_t mixed();
      bitmap_t bitmap;
      case ($urandom_range(9))
        0: bitmap = '0;
        1: bitmap = sparse($urandom_range(1, 6));
        2: bitmap = isolated($urandom_range(20, 40));
        3: bitmap = runs($urandom_range(5, 25), $urandom_range(2, 5));
        4: bitmap = dense();
        5: bitmap = '1;
        6: begin
          bitmap = '0;
          for (int row = 0; row < 16; row += $urandom_range(1, 3)) begin
            bitmap[row * 16 +: 16] = 16'hFFFF;
          end
        end
        7: bitmap = sparse($urandom_range(10, 60));
        8: bitmap = isolated($urandom_range(30, 34));
        default: bitmap = runs($urandom_range(19, 23), 2);
      endcase
      return bitmap;
    endfunction

    static function region_t make(bit [7:0] address, bitmap_t bitmap);
      region_t region;
      region.address = address;
      region.bitmap = bitmap;
      return region;
    endfunction

    static function region_t random(bitmap_t bitmap);
      return make(8'($urandom), bitmap);
    endfunction
  endclass

endpackage
