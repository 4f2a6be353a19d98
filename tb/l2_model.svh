class l2_memory;

  typedef struct {
    longint     stamp;
    bit [255:0] data;
  } version_t;

  typedef struct {
    bit [7:0]  ctx;
    bit [34:0] first;
    bit [34:0] last;
    longint    stamp;
    int        epoch;
  } remap_t;

  version_t history[longint unsigned][$];
  remap_t   remaps[$];
  int       epochs;

  function new();
    epochs = 0;
  endfunction

  function longint unsigned sector_key(int epoch, bit [7:0] ctx, bit [46:0] va);
    bit [11:0] epoch_bits = epoch[11:0];
    return {2'b00, epoch_bits, ctx, va[46:5]};
  endfunction

  function bit covers(remap_t r, bit [7:0] ctx, bit [34:0] page);
    return r.ctx == ctx && page >= r.first && page <= r.last;
  endfunction

  // a remap takes effect at its own stamp
  function int epoch_at(bit [7:0] ctx, bit [34:0] page, longint stamp);
    for (int i = remaps.size() - 1; i >= 0; i--) begin
      if (remaps[i].stamp <= stamp && covers(remaps[i], ctx, page)) begin
        return remaps[i].epoch;
      end
    end
    return 0;
  endfunction

  function bit [255:0] initial_data(longint unsigned key);
    bit [255:0] value;
    for (int i = 0; i < 4; i++) begin
      longint unsigned word_index = longint'(i) << 62;
      value[i*64 +: 64] = mix64(key ^ word_index);
    end
    return value;
  endfunction

  function bit [255:0] value_of_key(longint unsigned key, longint stamp);
    bit [255:0] value = initial_data(key);
    if (history.exists(key)) begin
      foreach (history[key][i]) begin
        if (history[key][i].stamp <= stamp) begin
          value = history[key][i].data;
        end
      end
    end
    return value;
  endfunction

  function bit [255:0] value_at(bit [7:0] ctx, bit [46:0] va, longint stamp);
    int epoch = epoch_at(ctx, va[46:12], stamp);
    return value_of_key(sector_key(epoch, ctx, va), stamp);
  endfunction

  function void write(bit [7:0] ctx, bit [46:0] va, bit [255:0] data, bit [31:0] mask, longint stamp);
    int epoch = epoch_at(ctx, va[46:12], stamp);
    longint unsigned key = sector_key(epoch, ctx, va);
    bit [255:0] value = value_of_key(key, stamp);
    version_t entry;
    for (int i = 0; i < 32; i++) begin
      if (mask[i]) begin
        value[i*8 +: 8] = data[i*8 +: 8];
      end
    end
    entry.stamp = stamp;
    entry.data = value;
    history[key].push_back(entry);
  endfunction

  function void remap(bit [7:0] ctx, bit [34:0] first, bit [34:0] last, longint stamp);
    remap_t entry;
    if (first > last) begin
      return;
    end
    epochs++;
    entry.ctx = ctx;
    entry.first = first;
    entry.last = last;
    entry.stamp = stamp;
    entry.epoch = epochs;
    remaps.push_back(entry);
  endfunction

  // true when data equals the sector as held at some time in [low, high]
  function bit legal(bit [7:0] ctx, bit [46:0] va, longint low, longint high, bit [255:0] data);
    bit [34:0] page = va[46:12];
    longint starts[$];
    int     epoch_list[$];
    starts.push_back(low);
    epoch_list.push_back(epoch_at(ctx, page, low));
    foreach (remaps[i]) begin
      if (remaps[i].stamp > low && remaps[i].stamp <= high && covers(remaps[i], ctx, page)) begin
        starts.push_back(remaps[i].stamp);
        epoch_list.push_back(remaps[i].epoch);
      end
    end
    foreach (starts[j]) begin
      longint segment_start = starts[j];
      longint segment_end = (j + 1 < starts.size()) ? starts[j+1] - 1 : high;
      longint unsigned key = sector_key(epoch_list[j], ctx, va);
      bit [255:0] value = initial_data(key);
      longint value_start = -1;
      if (segment_start > segment_end) begin
        continue;
      end
      if (history.exists(key)) begin
        foreach (history[key][i]) begin
          longint value_end = history[key][i].stamp - 1;
          if (value_start <= segment_end && value_end >= segment_start && value == data) begin
            return 1;
          end
          value = history[key][i].data;
          value_start = history[key][i].stamp;
        end
      end
      if (value_start <= segment_end && value == data) begin
        return 1;
      end
    end
    return 0;
  endfunction

endclass

class l2_stop;

  typedef struct {
    bit [7:0]   tag;
    bit [1:0]   sector;
    bit [255:0] data;
    longint     due;
    bit         released;
  } beat_t;

  l2_memory     memory;
  random_source rng;
  beat_t        owed[$];

  int min_delay;
  int max_delay;
  int ready_percent;
  int gap_percent;
  bit hold_requests;
  bit hold_beats;

  // requests that L2 may still take, or -1 for no limit
  int requests_allowed;

  // a test may fix the beat delays of the next line request
  int fixed_delay[4];
  bit use_fixed_delay;

  function new(l2_memory memory, random_source rng);
    this.memory = memory;
    this.rng = rng;
    min_delay = 2;
    max_delay = 16;
    ready_percent = 100;
    gap_percent = 0;
    hold_requests = 0;
    hold_beats = 0;
    requests_allowed = -1;
    use_fixed_delay = 0;
  endfunction

  // write-throughs are applied and line data read when the request is taken
  function void take(bit write, bit [7:0] ctx, bit [46:0] va, bit [255:0] data, bit [31:0] mask,
                     bit [7:0] tag, longint now);
    if (requests_allowed > 0) begin
      requests_allowed--;
    end
    if (write) begin
      memory.write(ctx, va, data, mask, now);
      return;
    end
    for (int s = 0; s < 4; s++) begin
      beat_t beat;
      bit [1:0] sector = 2'(s);
      beat.tag = tag;
      beat.sector = sector;
      beat.data = memory.value_at(ctx, {va[46:7], sector, 5'b0}, now);
      beat.due = now + (use_fixed_delay ? fixed_delay[s] : rng.range(min_delay, max_delay));
      beat.released = 0;
      owed.push_back(beat);
    end
    use_fixed_delay = 0;
  endfunction

  // with the beats held, only those released one by one go out
  function int choose(longint now);
    int eligible[$];
    foreach (owed[i]) begin
      if (owed[i].due <= now && (!hold_beats || owed[i].released)) begin
        eligible.push_back(i);
      end
    end
    if (eligible.size() == 0) begin
      return -1;
    end
    return eligible[rng.below(eligible.size())];
  endfunction

  function int release_beats(bit [7:0] tag, bit [3:0] sectors);
    int count = 0;
    foreach (owed[i]) begin
      if (owed[i].tag == tag && sectors[owed[i].sector]) begin
        owed[i].released = 1;
        count++;
      end
    end
    return count;
  endfunction

  function beat_t remove(int index);
    beat_t beat = owed[index];
    owed.delete(index);
    return beat;
  endfunction

  function void reset();
    owed.delete();
  endfunction

endclass
