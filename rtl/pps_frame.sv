// Frame control
module pps_frame
  import pps_pkg::*;
(
  input  logic              clk,
  input  logic              rst,
  input  logic              scan_en,

  input  logic              cmd_start,
  input  logic              cmd_invalidate,
  input  logic [39:8]       cfg_draw_base,
  input  logic [19:0]       cfg_draw_count,
  input  logic [39:9]       cfg_prog_base,
  input  logic [2:0]        event_clear,

  output logic              start_taken,
  output logic              invalidate_taken,
  output logic              busy,
  output logic              stopped,
  output logic              core_reset,
  output logic [2:0]        events,
  output logic [31:0]       perf_draws,
  output logic [31:0]       perf_hits,
  output logic [31:0]       perf_misses,
  output logic [31:0]       perf_reads,

  output logic              frame_start,
  output logic [39:8]       draw_base,
  output logic [19:0]       draw_count,
  output logic [39:9]       prog_base,
  output logic              stop,
  output logic              invalidate_go,

  input  logic              frame_done,
  input  logic              refs_zero,
  input  logic              fetch_idle,
  input  logic              read_error,
  input  logic              credit_error,
  input  logic [1:0]        draws_taken,
  input  logic [2:0]        hit_count,
  input  logic [2:0]        miss_count,
  input  logic [2:0]        read_count
);

  localparam int EVENT_DONE         = 0;
  localparam int EVENT_READ_ERROR   = 1;
  localparam int EVENT_CREDIT_ERROR = 2;

  logic        gclk;
  logic        active_q;
  logic        core_reset_q;

  logic        start_taken_q;
  logic        invalidate_taken_q;
  logic        idle;
  logic        take_start;
  logic        take_invalidate;
  logic        base_changed;
  logic        need_invalidate;

  logic        frame_active_q;
  logic        frame_active_next;
  logic        frame_start_q;
  logic        frame_start_next;
  logic        invalidate_wait_q;
  logic        invalidate_wait_next;
  logic        start_wait_q;
  logic        start_wait_next;
  logic        invalidate_go_q;
  logic        invalidate_go_next;
  logic        busy_q;
  logic        stopped_q;
  logic [2:0]  events_q;
  logic [2:0]  new_events;
  logic        clear_done_q;
  logic [2:0]  clear_now;

  logic [39:8] draw_base_q;
  logic [19:0] draw_count_q;
  logic [39:9] prog_base_q;

  logic [1:0]  draws_step_q;
  logic [2:0]  hits_step_q;
  logic [2:0]  misses_step_q;
  logic [2:0]  reads_step_q;
  logic [31:0] perf_draws_q;
  logic [31:0] perf_hits_q;
  logic [31:0] perf_misses_q;
  logic [31:0] perf_reads_q;

  // Mirror the core reset for the register side
  always_ff @(posedge clk) begin
    core_reset_q <= rst;
  end

  // Gate the captured values and the counters
  // A command is taken one cycle after it is first seen, so that the gate is open when the values are captured.
  always_ff @(posedge clk) begin
    if (rst) begin
      active_q <= 1'b0;
    end else begin
      active_q <= cmd_start | cmd_invalidate | frame_start_next
                | (draws_taken != '0) | (hit_count != '0) | (miss_count != '0) | (read_count != '0);
    end
  end

  pps_clock_gate clock_gate (
    .clk    (clk),
    .enable (active_q | rst),
    .scan_en(scan_en),
    .gclk   (gclk)
  );

  // Take commands only while no frame or invalidation runs
  assign idle = ~frame_active_q & ~invalidate_wait_q & ~start_wait_q;

  assign take_start      = active_q & idle & cmd_start & ~start_taken_q;
  assign take_invalidate = active_q & idle & cmd_invalidate & ~invalidate_taken_q;
  assign base_changed    = cfg_prog_base != prog_base_q;
  assign need_invalidate = take_invalidate | (take_start & base_changed);

  // Hold each taken flag until its command drops
  always_ff @(posedge clk) begin
    if (rst) begin
      start_taken_q      <= 1'b0;
      invalidate_taken_q <= 1'b0;
    end else begin
      start_taken_q      <= take_start | (start_taken_q & cmd_start);
      invalidate_taken_q <= take_invalidate | (invalidate_taken_q & cmd_invalidate);
    end
  end

  // Sequence the invalidation ahead of the frame
  always_comb begin
    invalidate_go_next   = invalidate_wait_q & refs_zero & fetch_idle;
    invalidate_wait_next = need_invalidate | (invalidate_wait_q & ~invalidate_go_next);
    start_wait_next      = (take_start & need_invalidate) | (start_wait_q & ~invalidate_go_q);
    frame_start_next     = (take_start & ~need_invalidate) | (start_wait_q & invalidate_go_q);
    frame_active_next    = frame_start_next | (frame_active_q & ~frame_done);
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      invalidate_wait_q <= 1'b0;
      invalidate_go_q   <= 1'b0;
      start_wait_q      <= 1'b0;
      frame_start_q     <= 1'b0;
      frame_active_q    <= 1'b0;
      busy_q            <= 1'b0;
    end else begin
      invalidate_wait_q <= invalidate_wait_next;
      invalidate_go_q   <= invalidate_go_next;
      start_wait_q      <= start_wait_next;
      frame_start_q     <= frame_start_next;
      frame_active_q    <= frame_active_next;
      busy_q            <= invalidate_wait_next | invalidate_go_next | start_wait_next | frame_active_next;
    end
  end

  // Capture the frame values
  always_ff @(posedge gclk) begin
    if (rst) begin
      draw_base_q  <= '0;
      draw_count_q <= '0;
      prog_base_q  <= '0;
    end else if (take_start) begin
      draw_base_q  <= cfg_draw_base;
      draw_count_q <= cfg_draw_count;
      prog_base_q  <= cfg_prog_base;
    end
  end

  // Stop on the first read error
  always_ff @(posedge clk) begin
    if (rst) begin
      stopped_q <= 1'b0;
    end else if (read_error) begin
      stopped_q <= 1'b1;
    end
  end

  // Apply each clear at the first clk edge of its cfg cycle
  // The clear level spans two clk edges, and an event taken at the first one must survive the second.
  always_ff @(posedge clk) begin
    if (rst) begin
      clear_done_q <= 1'b0;
    end else begin
      clear_done_q <= (event_clear != '0) & ~clear_done_q;
    end
  end

  assign clear_now = clear_done_q ? 3'b000 : event_clear;

  // Keep the events until the register side clears them
  // A new event wins over a clear in the same cycle.
  always_comb begin
    new_events                     = '0;
    new_events[EVENT_DONE]         = frame_done & frame_active_q;
    new_events[EVENT_READ_ERROR]   = read_error;
    new_events[EVENT_CREDIT_ERROR] = credit_error;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      events_q <= '0;
    end else begin
      events_q <= (events_q & ~clear_now) | new_events;
    end
  end

  // Register the counter steps
  always_ff @(posedge clk) begin
    if (rst) begin
      draws_step_q  <= '0;
      hits_step_q   <= '0;
      misses_step_q <= '0;
      reads_step_q  <= '0;
    end else begin
      draws_step_q  <= draws_taken;
      hits_step_q   <= hit_count;
      misses_step_q <= miss_count;
      reads_step_q  <= read_count;
    end
  end

  // Count, restarting at each frame
  always_ff @(posedge gclk) begin
    if (rst) begin
      perf_draws_q  <= '0;
      perf_hits_q   <= '0;
      perf_misses_q <= '0;
      perf_reads_q  <= '0;
    end else begin
      perf_draws_q  <= (frame_start_q ? 32'd0 : perf_draws_q) + {30'd0, draws_step_q};
      perf_hits_q   <= (frame_start_q ? 32'd0 : perf_hits_q) + {29'd0, hits_step_q};
      perf_misses_q <= (frame_start_q ? 32'd0 : perf_misses_q) + {29'd0, misses_step_q};
      perf_reads_q  <= (frame_start_q ? 32'd0 : perf_reads_q) + {29'd0, reads_step_q};
    end
  end

  assign start_taken      = start_taken_q;
  assign invalidate_taken = invalidate_taken_q;
  assign busy             = busy_q;
  assign stopped          = stopped_q;
  assign core_reset       = core_reset_q;
  assign events           = events_q;
  assign perf_draws       = perf_draws_q;
  assign perf_hits        = perf_hits_q;
  assign perf_misses      = perf_misses_q;
  assign perf_reads       = perf_reads_q;
  assign frame_start      = frame_start_q;
  assign draw_base        = draw_base_q;
  assign draw_count       = draw_count_q;
  assign prog_base        = prog_base_q;
  assign stop             = stopped_q;
  assign invalidate_go    = invalidate_go_q;

endmodule
