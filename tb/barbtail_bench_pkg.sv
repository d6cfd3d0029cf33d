`timescale 1ns/1ps

package barbtail_bench_pkg;

  // SLICE CONFIGURATION
  // These follow the parameter defaults of barbtail_dir, which the bench never overrides, and must
  // change with them.
  localparam int CORES = 6;
  localparam int TRACKER_ENTRIES = 24;
  localparam int QUEUE_DEPTH = 8;
  localparam int INIT_CYCLES = 512;

  // SLICE STRAP
  // The bench sets the strap from +slice before the power-on reset and never changes it, so every
  // model reads it from here.
  int unsigned slice_strap = 0;

  function automatic logic [7:0] ring_node();
    return {7'h18, slice_strap[0]};
  endfunction

  // OPCODES AND GRANTS
  localparam int OP_READ_SHARED = 0;
  localparam int OP_READ_UNIQUE = 1;
  localparam int OP_UPGRADE = 2;
  localparam int OP_CLEAN_EVICT = 3;
  localparam int OP_DIRTY_EVICT = 4;

  localparam int GRANT_SHARED = 0;
  localparam int GRANT_EXCLUSIVE = 1;
  localparam int GRANT_DONE = 2;
  localparam int GRANT_ERROR = 3;

  localparam int L2_READ_SHARED = 0;
  localparam int L2_READ_UNIQUE = 1;

  localparam int DIR_INVALID = 0;
  localparam int DIR_SHARED = 1;
  localparam int DIR_OWNED = 2;

  localparam int L1_INVALID = 0;
  localparam int L1_SHARED = 1;
  localparam int L1_OWNED = 2;

  // RING REGISTERS
  localparam int REG_SLOT0 = 8'h00;
  localparam int REG_ENABLE = 8'h0C;
  localparam int REG_INJECT = 8'h0D;
  localparam int REG_CE_COUNT = 8'h10;
  localparam int REG_DE_COUNT = 8'h11;
  localparam int REG_PROTO_COUNT = 8'h12;

  // FIELD HELPERS
  function automatic logic [39:0] pack_request(int unsigned line, int op, int tag);
    return {line[25:0], op[3:0], tag[9:0]};
  endfunction

  function automatic int unsigned set_key(int unsigned line);
    return (line >> 1) & 32'h3FF;
  endfunction

  function automatic int unsigned make_line(int bank, int set, int tag);
    return ((tag & 32'h7FFF) << 11) | ((set & 32'h1FF) << 2) | ((bank & 1) << 1) | (slice_strap & 1);
  endfunction

  function automatic string op_name(int op);
    case (op)
      OP_READ_SHARED: return "ReadShared";
      OP_READ_UNIQUE: return "ReadUnique";
      OP_UPGRADE: return "Upgrade";
      OP_CLEAN_EVICT: return "CleanEvict";
      OP_DIRTY_EVICT: return "DirtyEvict";
      default: return $sformatf("op%0d", op);
    endcase
  endfunction

  function automatic int popcount6(logic [5:0] mask);
    int count = 0;
    for (int i = 0; i < 6; i++) count += int'(mask[i]);
    return count;
  endfunction

endpackage
