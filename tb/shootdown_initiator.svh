class shootdown_initiator;

  typedef struct {
    bit [7:0]  ctx;
    bit [34:0] first;
    bit [34:0] last;
  } range_t;

  l2_memory memory;
  range_t   waiting[$];
  range_t   current;
  bit       busy;
  int       sent;

  function new(l2_memory memory);
    this.memory = memory;
    busy = 0;
    sent = 0;
  endfunction

  function void add(bit [7:0] ctx, bit [34:0] first, bit [34:0] last);
    range_t r;
    r.ctx = ctx;
    r.first = first;
    r.last = last;
    waiting.push_back(r);
  endfunction

  function void taken(range_t r);
    current = r;
    busy = 1;
    sent++;
  endfunction

  // the mapping of the range changes only once the cache has let go of it
  function void acknowledged(longint now);
    memory.remap(current.ctx, current.first, current.last, now);
    busy = 0;
  endfunction

  // after a core reset the cache holds no line, so the change is safe at once
  function void reset(longint now);
    if (busy) begin
      memory.remap(current.ctx, current.first, current.last, now);
    end
    busy = 0;
  endfunction

endclass
