// Draw release unit
module pps_release
  import pps_pkg::*;
#(
  parameter int DIR_ENTRIES = 64
) (
  input  logic                          clk,
  input  logic                          rst,
  input  logic                          scan_en,

  input  logic                          rel_valid,
  output logic                          rel_ready,
  input  logic [1:0]                    rel_mask,
  input  draw_t [1:0]                   rel_draw,
  input  logic [DIR_ENTRIES-1:0]        resident,

  input  logic                          frame_start,
  input  logic [19:0]                   draw_count,
  output logic                          frame_done,
  output logic [1:0]                    draws_taken,

  output logic [1:0]                    ren_valid,
  input  logic                          ren_ready,
  output logic [31:0]                   ren_draw,
  output logic [13:0]                   ren_vslot,
  output logic [13:0]                   ren_fslot,
  input  logic [1:0]                    ren_done,
  input  logic [13:0]                   ren_done_vslot,
  input  logic [13:0]                   ren_done_fslot,

  output logic [1:0]                    credit_valid,
  output logic [1:0][SLOT_W-1:0]        credit_vslot,
  output logic [1:0][SLOT_W-1:0]        credit_fslot
);

  localparam int DEPTH = 16;
  localparam int POINTER_W = $clog2(DEPTH);
  localparam int UNCREDITED_LIMIT = 256;
  localparam int UNCREDITED_W = $clog2(UNCREDITED_LIMIT + 1);

  logic                          gclk;
  logic                          active_q;
  logic                          active_next;
  logic                          work_next;

  logic [DEPTH-1:0][1:0]         queue_mask;
  draw_t [DEPTH-1:0][1:0]        queue_draw;
  logic [POINTER_W-1:0]          write_pointer_q;
  logic [POINTER_W-1:0]          read_pointer_q;
  logic [POINTER_W:0]            count_q;
  logic [POINTER_W:0]            count_after_push;
  logic                          rel_ready_q;
  logic                          push;
  logic                          pop;

  logic [1:0]                    head_mask_q;
  draw_t [1:0]                   head_draw_q;
  logic [1:0]                    head_mask_left;
  logic [2**SLOT_W-1:0]          resident_wide;
  logic [1:0]                    draw_ready;
  logic                          room_one;
  logic                          room_two;
  logic                          take_first;
  logic                          take_second;
  logic [1:0]                    emit_valid;
  draw_t [1:0]                   emit_draw;
  logic [1:0]                    emit_count;

  logic [1:0]                    out_valid_q;
  draw_t [1:0]                   out_draw_q;
  logic [1:0]                    skid_valid_q;
  draw_t [1:0]                   skid_draw_q;
  logic                          out_free;
  logic                          skid_busy;

  logic [1:0]                    taken_q;
  logic [1:0]                    taken_count;
  logic [1:0]                    done_q;
  logic [1:0][SLOT_W-1:0]        done_vslot_q;
  logic [1:0][SLOT_W-1:0]        done_fslot_q;
  logic [1:0]                    credit_count;
  logic [UNCREDITED_W-1:0]       uncredited_q;
  logic [UNCREDITED_W:0]         uncredited_sum;

  logic                          frame_start_q;
  logic                          frame_active_q;
  logic [19:0]                   remaining_q;
  logic [19:0]                   remaining_left;
  logic                          frame_done_q;

  // Gate the queue, head, output and frame count
  // The enable looks at the current state, so the gate stays open one cycle after the last work.
  // A granted pair may arrive in the next cycle, so a high rel_ready keeps the gate open too.
  assign work_next   = frame_start | frame_start_q | frame_active_q | rel_valid | (count_q != '0)
                     | (|head_mask_q) | (|out_valid_q) | (|skid_valid_q);
  assign active_next = work_next | rel_ready_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      active_q <= 1'b0;
    end else begin
      active_q <= active_next;
    end
  end

  pps_clock_gate clock_gate (
    .clk    (clk),
    .enable (active_q | rst),
    .scan_en(scan_en),
    .gclk   (gclk)
  );

  // Register the credits at the pins
  always_ff @(posedge clk) begin
    if (rst) begin
      done_q        <= '0;
      frame_start_q <= 1'b0;
    end else begin
      done_q        <= ren_done;
      frame_start_q <= frame_start;
    end
  end

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < 2; lane++) begin
      done_vslot_q[lane] <= ren_done_vslot[SLOT_W*lane +: SLOT_W];
      done_fslot_q[lane] <= ren_done_fslot[SLOT_W*lane +: SLOT_W];
    end
  end

  // Accept a pair from the directory
  // The directory sends a pair only in the cycle after rel_ready, so every rel_valid is taken.
  assign push = rel_valid;
  assign count_after_push = count_q + {{POINTER_W{1'b0}}, push};

  always_ff @(posedge gclk) begin
    if (push) begin
      queue_mask[write_pointer_q] <= rel_mask;
      queue_draw[write_pointer_q] <= rel_draw;
    end
  end

  // Look up the residency of the head pair
  assign resident_wide = {{(2**SLOT_W - DIR_ENTRIES){1'b0}}, resident};

  always_comb begin
    for (int lane = 0; lane < 2; lane++) begin
      draw_ready[lane] = resident_wide[head_draw_q[lane].vslot] & resident_wide[head_draw_q[lane].fslot];
    end
  end

  // Check the uncredited limit and the skid register
  assign skid_busy = |skid_valid_q;
  assign room_one  = ~skid_busy & (uncredited_q <= UNCREDITED_W'(UNCREDITED_LIMIT - 1));
  assign room_two  = ~skid_busy & (uncredited_q <= UNCREDITED_W'(UNCREDITED_LIMIT - 2));

  // Release the head draws in order
  assign take_first  = head_mask_q[0] & draw_ready[0] & room_one;
  assign take_second = head_mask_q[1] & draw_ready[1] & (head_mask_q[0] ? take_first & room_two : room_one);

  assign head_mask_left = head_mask_q & ~{take_second, take_first};
  assign pop            = (head_mask_left == 2'b00) & (count_q != '0);

  // Pack the released draws into lane 0 first
  always_comb begin
    emit_draw[0] = head_mask_q[0] ? head_draw_q[0] : head_draw_q[1];
    emit_draw[1] = head_draw_q[1];
    emit_count   = {1'b0, take_first} + {1'b0, take_second};
    emit_valid   = {emit_count[1], emit_count != 2'd0};
  end

  // Move the queue pointers and the head
  always_ff @(posedge gclk) begin
    if (rst) begin
      write_pointer_q <= '0;
      read_pointer_q  <= '0;
      count_q         <= '0;
      head_mask_q     <= '0;
    end else begin
      if (push) begin
        write_pointer_q <= write_pointer_q + 1'b1;
      end
      if (pop) begin
        read_pointer_q <= read_pointer_q + 1'b1;
      end
      count_q     <= count_after_push - {{POINTER_W{1'b0}}, pop};
      head_mask_q <= pop ? queue_mask[read_pointer_q] : head_mask_left;
    end
  end

  always_ff @(posedge gclk) begin
    if (pop) begin
      head_draw_q <= queue_draw[read_pointer_q];
    end
  end

  // Grant room for a pair in the next cycle
  // The count leaves room for a pair already granted in this cycle. Pops are ignored to keep the
  // residency lookup off this path. Room is granted only while a frame or queued work keeps the gate open.
  always_ff @(posedge clk) begin
    if (rst) begin
      rel_ready_q <= 1'b0;
    end else begin
      rel_ready_q <= work_next & ((count_after_push + {{POINTER_W{1'b0}}, rel_ready_q}) < (POINTER_W + 1)'(DEPTH));
    end
  end

  // Hold the output, with the skid register behind it
  // The renderer's ready only selects between holding and loading, to keep its pin path short.
  assign out_free = ~(|out_valid_q) | ren_ready;

  always_ff @(posedge gclk) begin
    if (rst) begin
      out_valid_q  <= '0;
      skid_valid_q <= '0;
    end else if (out_free) begin
      out_valid_q  <= skid_busy ? skid_valid_q : emit_valid;
      skid_valid_q <= '0;
    end else if (emit_count != 2'd0) begin
      skid_valid_q <= emit_valid;
    end
  end

  always_ff @(posedge gclk) begin
    if (out_free) begin
      out_draw_q <= skid_busy ? skid_draw_q : emit_draw;
    end else if (emit_count != 2'd0) begin
      skid_draw_q <= emit_draw;
    end
  end

  // Note the draws taken
  always_ff @(posedge clk) begin
    if (rst) begin
      taken_q <= '0;
    end else begin
      taken_q <= ren_ready ? out_valid_q : 2'b00;
    end
  end

  assign taken_count  = {1'b0, taken_q[0]} + {1'b0, taken_q[1]};
  assign credit_count = {1'b0, done_q[0]} + {1'b0, done_q[1]};

  // Count the draws released and not yet credited
  // Draws count from the moment they leave the head, so the output and skid registers are covered too.
  assign uncredited_sum = {1'b0, uncredited_q} + {{(UNCREDITED_W - 1){1'b0}}, emit_count};

  always_ff @(posedge clk) begin
    if (rst) begin
      uncredited_q <= '0;
    end else if (uncredited_sum > {{(UNCREDITED_W - 1){1'b0}}, credit_count}) begin
      uncredited_q <= UNCREDITED_W'(uncredited_sum - {{(UNCREDITED_W - 1){1'b0}}, credit_count});
    end else begin
      uncredited_q <= '0;
    end
  end

  // Count the frame down to completion
  assign remaining_left = (remaining_q > {18'd0, taken_count}) ? remaining_q - {18'd0, taken_count} : 20'd0;

  always_ff @(posedge gclk) begin
    if (rst) begin
      frame_active_q <= 1'b0;
      remaining_q    <= '0;
    end else if (frame_start_q) begin
      frame_active_q <= 1'b1;
      remaining_q    <= draw_count;
    end else if (frame_active_q) begin
      frame_active_q <= remaining_left != 20'd0;
      remaining_q    <= remaining_left;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      frame_done_q <= 1'b0;
    end else begin
      frame_done_q <= frame_active_q & (remaining_left == 20'd0);
    end
  end

  // Drive the renderer pins
  always_comb begin
    for (int lane = 0; lane < 2; lane++) begin
      ren_draw[16*lane +: 16]         = {out_draw_q[lane].tile_end, out_draw_q[lane].index};
      ren_vslot[SLOT_W*lane +: SLOT_W] = out_draw_q[lane].vslot;
      ren_fslot[SLOT_W*lane +: SLOT_W] = out_draw_q[lane].fslot;
    end
  end

  assign ren_valid    = out_valid_q;
  assign rel_ready    = rel_ready_q;
  assign credit_valid = done_q;
  assign credit_vslot = done_vslot_q;
  assign credit_fslot = done_fslot_q;
  assign frame_done   = frame_done_q;
  assign draws_taken  = taken_count;

endmodule
