// Renderer model
module pps_renderer_model (
  input  logic        clk,
  input  logic        rst,
  input  logic [1:0]  ren_valid,
  output logic        ren_ready,
  input  logic [31:0] ren_draw,
  input  logic [13:0] ren_vslot,
  input  logic [13:0] ren_fslot,
  output logic [1:0]  ren_done,
  output logic [13:0] ren_done_vslot,
  output logic [13:0] ren_done_fslot
);
  import pps_bench_pkg::*;

  typedef struct {
    int unsigned     index;
    logic [6:0]      vslot;
    logic [6:0]      fslot;
    longint unsigned due;
    bit              held;
    bit              tile;
  } draw_t;

  // Settings
  int unsigned ready_percent  = 100;
  int unsigned delay_min      = 20;
  int unsigned delay_max      = 60;
  int unsigned credits_max    = 2;
  bit          hold_all       = 1'b0;
  bit          tile_credits   = 1'b0;
  bit          probe_in_reset = 1'b1;
  bit          hold_index [int unsigned];

  // Credits queued by the test, sent ahead of the renderer's own, on a chosen lane or on either (-1)
  logic [13:0] forced_vslot [$];
  logic [13:0] forced_fslot [$];
  int          forced_lane [$];

  // Outputs as computed at the rising edge, driven at the falling edge
  logic            ren_ready_next = '0;
  logic [1:0]      ren_done_next = '0;
  logic [13:0]     ren_done_vslot_next = '0;
  logic [13:0]     ren_done_fslot_next = '0;

  draw_t           draws [$];
  longint unsigned cycle = 0;
  longint unsigned taken = 0;
  longint unsigned credited = 0;
  logic [63:0]     random_state = 64'h0BAD_CAFE_F00D_0001;

  // Seed the generator
  function automatic void seed(int unsigned value);
    random_state = mix64(64'(value) ^ 64'hB3B3_0000);
  endfunction

  // Draw a bounded random value
  function automatic int unsigned pick(int unsigned bound);
    random_state = random_step(random_state);
    return random_value(random_state, bound);
  endfunction

  // Schedule a credit after the set delay
  function automatic longint unsigned due_cycle();
    return cycle + longint'(delay_min + pick(delay_max - delay_min + 1));
  endfunction

  // Release every held draw
  function automatic void release_all();
    foreach (draws[i]) begin
      if (draws[i].held || draws[i].tile) begin
        draws[i].held = 1'b0;
        draws[i].tile = 1'b0;
        draws[i].due  = due_cycle();
      end
    end
    hold_index.delete();
  endfunction

  // Release the draws that wait for their tile to end
  function automatic void end_tile();
    foreach (draws[i]) begin
      if (draws[i].tile) begin
        draws[i].tile = 1'b0;
        draws[i].due  = due_cycle();
      end
    end
  endfunction

  // Release the held draws with one draw index
  function automatic void release_index(int unsigned index);
    foreach (draws[i]) begin
      if (draws[i].held && draws[i].index == index) begin
        draws[i].held = 1'b0;
        draws[i].due  = due_cycle();
      end
    end
    if (hold_index.exists(index)) begin
      hold_index.delete(index);
    end
  endfunction

  // Queue a credit of the test's own
  function automatic void force_credit(logic [6:0] vslot, logic [6:0] fslot, int lane = -1);
    forced_vslot.push_back({7'd0, vslot});
    forced_fslot.push_back({7'd0, fslot});
    forced_lane.push_back(lane);
  endfunction

  // Drop held draws with one draw index whose references the test has returned with its own credits
  function automatic void forget_index(int unsigned index);
    for (int i = draws.size() - 1; i >= 0; i--) begin
      if (draws[i].index == index) begin
        draws.delete(i);
      end
    end
  endfunction

  // Draws held now
  function automatic int unsigned outstanding();
    return draws.size();
  endfunction

  // Count cycles
  always_ff @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // Take draws and return credits
  always_ff @(posedge clk) begin
    if (rst) begin
      ren_ready_next <= probe_in_reset;
      ren_done_next  <= 2'b00;
      draws.delete();
      forced_vslot.delete();
      forced_fslot.delete();
      forced_lane.delete();
    end else begin
      logic [1:0]  done;
      logic [13:0] done_vslot;
      logic [13:0] done_fslot;
      int          lanes;
      bit          pinned;

      // Record the draws taken at this edge
      if (ren_ready && ren_valid != 2'b00) begin
        for (int lane = 0; lane < 2; lane++) begin
          if (ren_valid[lane]) begin
            draw_t draw;
            draw.index = 32'(ren_draw[16*lane +: 15]);
            draw.vslot = ren_vslot[7*lane +: 7];
            draw.fslot = ren_fslot[7*lane +: 7];
            draw.held  = hold_all || hold_index.exists(draw.index);
            draw.tile  = tile_credits;
            draw.due   = due_cycle();
            draws.push_back(draw);
            taken = taken + 1;
            if (tile_credits && ren_draw[16*lane + 15]) begin
              end_tile();
            end
          end
        end
      end

      // Pick up to two credits, forced ones first
      done = 2'b00;
      done_vslot = '0;
      done_fslot = '0;
      lanes = 0;
      pinned = 1'b0;
      while (lanes < int'(credits_max) && forced_vslot.size() != 0 && !pinned) begin
        int lane;
        lane = (forced_lane[0] < 0) ? lanes : forced_lane[0];
        if (forced_lane[0] >= 0 && lanes != 0) begin
          break;
        end
        pinned = (forced_lane[0] >= 0);
        done[lane] = 1'b1;
        done_vslot[7*lane +: 7] = forced_vslot.pop_front()[6:0];
        done_fslot[7*lane +: 7] = forced_fslot.pop_front()[6:0];
        void'(forced_lane.pop_front());
        lanes = pinned ? 2 : lanes + 1;
      end
      for (int attempt = 0; attempt < 4 && lanes < int'(credits_max); attempt++) begin
        int unsigned due_count;
        int unsigned choice;
        due_count = 0;
        foreach (draws[i]) begin
          if (!draws[i].held && !draws[i].tile && draws[i].due <= cycle) begin
            due_count++;
          end
        end
        if (due_count == 0) begin
          break;
        end
        choice = pick(due_count);
        foreach (draws[i]) begin
          if (!draws[i].held && !draws[i].tile && draws[i].due <= cycle) begin
            if (choice == 0) begin
              done[lanes] = 1'b1;
              done_vslot[7*lanes +: 7] = draws[i].vslot;
              done_fslot[7*lanes +: 7] = draws[i].fslot;
              draws.delete(i);
              credited = credited + 1;
              lanes++;
              break;
            end
            choice--;
          end
        end
      end

      // Send a single credit on either lane
      if (done == 2'b01 && !pinned && pick(2) == 1) begin
        done = 2'b10;
        done_vslot = {done_vslot[6:0], 7'd0};
        done_fslot = {done_fslot[6:0], 7'd0};
      end

      // Put noise on the slots of an idle lane, which the block must ignore
      for (int lane = 0; lane < 2; lane++) begin
        if (!done[lane]) begin
          done_vslot[7*lane +: 7] = 7'(pick(128));
          done_fslot[7*lane +: 7] = 7'(pick(128));
        end
      end
      ren_done_next       <= done;
      ren_done_vslot_next <= done_vslot;
      ren_done_fslot_next <= done_fslot;
      ren_ready_next      <= (pick(100) < ready_percent);
    end
  end

  // Drive the pins away from the rising edge, so that clock-gated flops in the design never race them
  always @(negedge clk) begin
    ren_ready      <= ren_ready_next;
    ren_done       <= ren_done_next;
    ren_done_vslot <= ren_done_vslot_next;
    ren_done_fslot <= ren_done_fslot_next;
  end

endmodule
