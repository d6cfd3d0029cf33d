`timescale 1ns/1ps

import barbtail_bench_pkg::*;

class barbtail_report;
  longint cycle;
  int errors;
  int limit;

  function new();
    cycle = 0;
    errors = 0;
    limit = 12;
  endfunction

  function void fail(string message);
    errors++;
    if (errors <= limit)
      $display("BENCH FAIL cycle %0d: %s", cycle, message);
  endfunction

  function void note(string message);
    $display("cycle %0d: %s", cycle, message);
  endfunction
endclass

class barbtail_random;
  longint unsigned state;

  function new(longint unsigned seed);
    state = seed ^ 64'h9E37_79B9_7F4A_7C15;
    if (state == 0) state = 1;
  endfunction

  function int unsigned next();
    state ^= state << 13;
    state ^= state >> 7;
    state ^= state << 17;
    return state[47:16];
  endfunction

  function int range(int low, int high);
    return low + int'(next() % (high - low + 1));
  endfunction

  // true with a probability of percent in a hundred
  function bit chance(int percent);
    return int'(next() % 100) < percent;
  endfunction
endclass
