// Testbench memory and reporting
package pps_bench_pkg;

  // Register offsets
  localparam logic [11:0] REG_CTRL         = 12'h000;
  localparam logic [11:0] REG_STATUS       = 12'h004;
  localparam logic [11:0] REG_IRQ_STATUS   = 12'h008;
  localparam logic [11:0] REG_IRQ_ENABLE   = 12'h00C;
  localparam logic [11:0] REG_DRAW_BASE_LO = 12'h010;
  localparam logic [11:0] REG_DRAW_BASE_HI = 12'h014;
  localparam logic [11:0] REG_DRAW_COUNT   = 12'h018;
  localparam logic [11:0] REG_PROG_BASE_LO = 12'h020;
  localparam logic [11:0] REG_PROG_BASE_HI = 12'h024;
  localparam logic [11:0] REG_PERF_DRAWS   = 12'h030;
  localparam logic [11:0] REG_PERF_HITS    = 12'h034;
  localparam logic [11:0] REG_PERF_MISSES  = 12'h038;
  localparam logic [11:0] REG_PERF_READS   = 12'h03C;
  localparam logic [11:0] REG_CONFIG       = 12'h040;

  // Interrupt and status bits
  localparam int EVENT_DONE         = 0;
  localparam int EVENT_READ_ERROR   = 1;
  localparam int EVENT_CREDIT_ERROR = 2;
  localparam int STATUS_BUSY        = 0;
  localparam int STATUS_STOPPED     = 1;
  localparam int STATUS_CORE_RESET  = 2;

  // Victim order of the revision under test: least recently used in the final, oldest allocation in the base
`ifdef PPS_FINAL
  localparam bit LRU_VICTIM = 1'b1;
`else
  localparam bit LRU_VICTIM = 1'b0;
`endif

  // Size of the block as built, checked against CONFIG at the start of every run
  localparam int DIR_ENTRIES = 48;
  localparam int BANKS       = DIR_ENTRIES / 8;

  // Interface figures
  localparam int PROGRAM_BEATS    = 32;
  localparam int FETCH_LATENCY    = 5;
  localparam int UNCREDITED_MAX   = 256;
  localparam int LOADS_MAX        = 16;
  localparam int LIST_BEATS_MAX   = 128;
  localparam int LIST_BURST_BEATS = 16;
  localparam int CANDIDATE_LAG    = 16;

  // Lower free slots that a new program may pass over while free slots remain
  localparam int FREE_PASSED_MAX = LRU_VICTIM ? 0 : 3;

  // Fewest cycles from a draw-list beat at the pins to the lookup of its pair, and from a lookup to the
  // first offer of its draws and to the read request of its first new program
  // These follow the stages of the draw path with nothing waiting. The ports do not show the lookup
  // cycle, so the victim check judges each pair for every lookup cycle that these bounds leave open.
  localparam longint BEAT_TO_LOOKUP  = 6;
  localparam longint LOOKUP_TO_OFFER = 4;
  localparam longint LOOKUP_TO_LOAD  = 5;

  // Program writes meet one bank twice in a short time when a program's lines do not divide evenly over the banks
  localparam int FILL_WAIT_MAX = (PROGRAM_BEATS % BANKS == 0) ? 1 : 2;
  localparam int HEAD_WAIT_MAX = 3 + FILL_WAIT_MAX;

  // Error count and log
  int unsigned error_count;
  int unsigned error_limit = 20;

  // Draw-list memory, one entry per 8-byte address
  logic [63:0] draw_memory [logic [39:0]];

  // Program memory generation, raised to change every program at once
  int unsigned program_epoch;

  // Report a failed check
  function automatic void fail(string message);
    error_count++;
    $display("ERROR at %0.3f ns: %s", $realtime, message);
    if (error_count == error_limit) begin
      $display("BENCH FAIL: %0d errors", error_count);
      $finish;
    end
  endfunction

  // Mix 64 bits
  function automatic logic [63:0] mix64(logic [63:0] value);
    logic [63:0] x;
    x = value + 64'h9E37_79B9_7F4A_7C15;
    x = (x ^ (x >> 30)) * 64'hBF58_476D_1CE4_E5B9;
    x = (x ^ (x >> 27)) * 64'h94D0_49BB_1331_11EB;
    return x ^ (x >> 31);
  endfunction

  // Program beat at a byte address
  function automatic logic [127:0] program_beat(logic [39:0] address, int unsigned epoch);
    logic [63:0] key;
    key = {address, 24'h0} ^ {32'h0, epoch};
    return {mix64(key ^ 64'h5555), mix64(key)};
  endfunction

  // Read a draw entry, with noise for unwritten memory
  function automatic logic [63:0] draw_entry(logic [39:0] address);
    if (draw_memory.exists(address)) begin
      return draw_memory[address];
    end
    return mix64({24'hDEAD00, address});
  endfunction

  // Compose a draw entry
  function automatic logic [63:0] make_entry(logic [23:0] vertex, logic [23:0] fragment, bit tile_end,
                                             int unsigned index);
    return {fragment, vertex, tile_end, index[14:0]};
  endfunction

  // Step a 64-bit xorshift generator
  function automatic logic [63:0] random_step(logic [63:0] state);
    logic [63:0] x;
    x = state;
    x = x ^ (x >> 12);
    x = x ^ (x << 25);
    x = x ^ (x >> 27);
    return x;
  endfunction

  // Draw a value below a bound from a generator state
  function automatic int unsigned random_value(logic [63:0] state, int unsigned bound);
    logic [63:0] product;
    product = state * 64'h2545_F491_4F6C_DD1D;
    if (bound == 0) begin
      return 0;
    end
    return int'(product[63:32] % bound);
  endfunction

endpackage
