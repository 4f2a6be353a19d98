class random_source;

  longint unsigned state;

  function new(longint unsigned seed);
    state = seed ^ 64'h9E37_79B9_7F4A_7C15;
    if (state == 0) begin
      state = 1;
    end
  endfunction

  function longint unsigned next();
    state = state ^ (state >> 12);
    state = state ^ (state << 25);
    state = state ^ (state >> 27);
    return state * 64'h2545_F491_4F6C_DD1D;
  endfunction

  function int below(int n);
    if (n <= 1) begin
      return 0;
    end
    return int'(next() % longint'(n));
  endfunction

  function int range(int low, int high);
    return low + below(high - low + 1);
  endfunction

  function bit chance(int percent);
    return below(100) < percent;
  endfunction

  function bit [255:0] sector();
    bit [255:0] value;
    for (int i = 0; i < 4; i++) begin
      value[i*64 +: 64] = next();
    end
    return value;
  endfunction

  function bit [31:0] mask();
    int kind = below(8);
    if (kind == 0) begin
      return 32'hFFFF_FFFF;
    end
    if (kind == 1) begin
      return 32'h0;
    end
    return 32'(next());
  endfunction

endclass

// splitmix64, for contents that need no storage
function automatic longint unsigned mix64(longint unsigned value);
  longint unsigned z = value + 64'h9E37_79B9_7F4A_7C15;
  z = (z ^ (z >> 30)) * 64'hBF58_476D_1CE4_E5B9;
  z = (z ^ (z >> 27)) * 64'h94D0_49BB_1331_11EB;
  return z ^ (z >> 31);
endfunction
