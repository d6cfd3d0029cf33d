`timescale 1ns/1ps

import barbtail_bench_pkg::*;

class barbtail_coherence;
  barbtail_report report;
  int state[longint];
  bit dirty[longint];
  int version[longint];
  int latest[int unsigned];
  int memory[int unsigned];

  function new(barbtail_report report);
    this.report = report;
  endfunction

  function longint key(int core, int unsigned line);
    return (longint'(core) << 32) | longint'(line);
  endfunction

  function int get(int core, int unsigned line);
    longint k = key(core, line);
    return state.exists(k) ? state[k] : L1_INVALID;
  endfunction

  function bit is_dirty(int core, int unsigned line);
    longint k = key(core, line);
    return dirty.exists(k) ? dirty[k] : 0;
  endfunction

  function int get_version(int core, int unsigned line);
    longint k = key(core, line);
    return version.exists(k) ? version[k] : 0;
  endfunction

  function int latest_version(int unsigned line);
    return latest.exists(line) ? latest[line] : 0;
  endfunction

  function int memory_version(int unsigned line);
    return memory.exists(line) ? memory[line] : 0;
  endfunction

  function void set(int core, int unsigned line, int new_state);
    longint k = key(core, line);
    if (new_state == L1_INVALID) begin
      state.delete(k);
      dirty.delete(k);
      version.delete(k);
    end else begin
      state[k] = new_state;
    end
  endfunction

  function void set_data(int core, int unsigned line, int data_version, bit is_dirty);
    longint k = key(core, line);
    version[k] = data_version;
    dirty[k] = is_dirty;
  endfunction

  // SINGLE-WRITER CHECKS
  function void check_grant(int core, int unsigned line, bit exclusive);
    for (int other = 0; other < CORES; other++) begin
      int other_state;
      if (other == core) continue;
      other_state = get(other, line);
      if (exclusive && other_state != L1_INVALID)
        report.fail($sformatf("core %0d granted line 0x%07h exclusive while core %0d holds it", core,
                              line, other));
      if (!exclusive && other_state == L1_OWNED)
        report.fail($sformatf("core %0d granted line 0x%07h shared while core %0d owns it", core,
                              line, other));
    end
  endfunction

  function void store(int core, int unsigned line);
    int next = latest_version(line) + 1;
    if (get(core, line) != L1_OWNED)
      report.fail($sformatf("bench core %0d stores to line 0x%07h without owning it", core, line));
    if (get_version(core, line) != latest_version(line))
      report.fail($sformatf("core %0d owns a stale copy of line 0x%07h (version %0d, latest %0d)",
                            core, line, get_version(core, line), latest_version(line)));
    for (int other = 0; other < CORES; other++)
      if (other != core && get(other, line) != L1_INVALID)
        report.fail($sformatf("core %0d writes line 0x%07h while core %0d holds a copy", core, line,
                              other));
    latest[line] = next;
    set_data(core, line, next, 1);
  endfunction

  function void write_back(int core, int unsigned line);
    int data_version = get_version(core, line);
    if (data_version != latest_version(line))
      report.fail($sformatf("core %0d writes back stale line 0x%07h", core, line));
    memory[line] = data_version;
    dirty[key(core, line)] = 0;
  endfunction

  // Dirty copies are lost with the coherence domain, so the latest data falls back to L2.
  function void reset();
    state.delete();
    dirty.delete();
    version.delete();
    latest.delete();
    foreach (memory[line]) latest[line] = memory[line];
  endfunction
endclass

class barbtail_l2_model;
  barbtail_report report;
  barbtail_random rng;
  barbtail_coherence coherence;
  int ready_pct;
  bit force_low;
  int low_stretch;                     // ready low this many cycles, then high for high_stretch
  int high_stretch;
  int stretch_position;
  int fill_latency;
  int accepted;

  longint fill_due [$];
  int fill_core [$];
  int fill_tag [$];
  int unsigned fill_line [$];
  int fill_version [$];
  longint accept_cycles [int unsigned];

  function new(barbtail_report report, barbtail_random rng, barbtail_coherence coherence);
    this.report = report;
    this.rng = rng;
    this.coherence = coherence;
    ready_pct = 90;
    force_low = 0;
    low_stretch = 0;
    high_stretch = 0;
    stretch_position = 0;
    fill_latency = 4;
    accepted = 0;
  endfunction

  function bit decide_ready();
    if (force_low) return 0;
    if (low_stretch > 0) begin
      stretch_position = (stretch_position + 1) % (low_stretch + high_stretch);
      return stretch_position >= low_stretch;
    end
    return rng.chance(ready_pct);
  endfunction

  // L2 reads its copy when it takes the request, which is the order in which it serves a line.
  function void accept(logic [39:0] data, longint now);
    int unsigned line = {data[39:15], slice_strap[0]};
    accepted++;
    accept_cycles[line] = now;
    fill_due.push_back(now + fill_latency);
    fill_core.push_back(data[12:10]);
    fill_tag.push_back(data[9:0]);
    fill_line.push_back(line);
    fill_version.push_back(coherence.memory_version(line));
  endfunction

  // Cycle in which L2 last took a request for the line, or -1.
  function longint accepted_cycle(int unsigned line);
    return accept_cycles.exists(line) ? accept_cycles[line] : -1;
  endfunction

  function bit fill_ready(longint now);
    return fill_due.size() > 0 && fill_due[0] <= now;
  endfunction

  function void pop_fill(output int core, output int tag, output int unsigned line, output int version);
    void'(fill_due.pop_front());
    core = fill_core.pop_front();
    tag = fill_tag.pop_front();
    line = fill_line.pop_front();
    version = fill_version.pop_front();
  endfunction

  function void drop_fills();
    fill_due.delete();
    fill_core.delete();
    fill_tag.delete();
    fill_line.delete();
    fill_version.delete();
  endfunction
endclass
