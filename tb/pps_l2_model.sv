// L2 read port model
module pps_l2_model (
  input  logic         clk,
  input  logic         rst,
  input  logic         arvalid,
  output logic         arready,
  input  logic [39:0]  araddr,
  input  logic [7:0]   arlen,
  input  logic         arid,
  output logic         rvalid,
  input  logic         rready,
  output logic [127:0] rdata,
  output logic         rid,
  output logic [1:0]   rresp,
  output logic         rlast
);
  import pps_bench_pkg::*;

  typedef struct {
    logic [39:0]     address;
    int unsigned     beats;
    int unsigned     sent;
    longint unsigned first_cycle;
    int unsigned     epoch;
    bit              error;
    int unsigned     error_beat;
    logic [1:0]      error_response;
  } request_t;

  // Settings
  int unsigned round_trip      = 40;
  int unsigned arready_percent = 100;
  int unsigned gap_percent     = 0;
  bit          interleave      = 1'b0;
  bit          probe_in_reset  = 1'b1;

  // Error injection: the request with this number on this ID answers an error on this beat
  bit          error_armed = 0;
  logic        error_id = '0;
  int unsigned error_request = 0;
  int unsigned error_beat = 0;
  logic [1:0]  error_response = 2'd2;

  // Outputs as computed at the rising edge, driven at the falling edge
  logic            arready_next = '0;
  logic            rvalid_next = '0;
  logic [127:0]    rdata_next = '0;
  logic            rid_next = '0;
  logic [1:0]      rresp_next = '0;
  logic            rlast_next = '0;

  request_t        queue [2][$];
  int unsigned     requests [2];
  longint unsigned cycle = 0;
  int              burst_id = 0;
  logic [63:0]     random_state = 64'h1234_5678_9ABC_DEF1;

  // Seed the generator
  function automatic void seed(int unsigned value);
    random_state = mix64(64'(value) ^ 64'hA2A2_0000);
  endfunction

  // Draw a bounded random value
  function automatic int unsigned pick(int unsigned bound);
    random_state = random_step(random_state);
    return random_value(random_state, bound);
  endfunction

  // Arm one error response
  function automatic void inject_error(logic id, int unsigned request_number, int unsigned beat,
                                       logic [1:0] response = 2'd2);
    error_armed    = 1'b1;
    error_id       = id;
    error_request  = requests[id] + request_number;
    error_beat     = beat;
    error_response = response;
  endfunction

  // Beat data for a request
  function automatic logic [127:0] beat_data(request_t request, logic id);
    logic [39:0] address;
    address = request.address + 40'(request.sent * 16);
    if (id) begin
      return {draw_entry(address + 40'd8), draw_entry(address)};
    end
    return program_beat(address, request.epoch);
  endfunction

  // Count cycles
  always_ff @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // Accept read addresses
  always_ff @(posedge clk) begin
    if (rst) begin
      arready_next <= probe_in_reset;
      queue[0].delete();
      queue[1].delete();
    end else begin
      if (arvalid && arready) begin
        request_t request;
        int unsigned beats;
        beats = int'(arlen) + 1;
        request.address     = araddr;
        request.beats       = beats;
        request.sent        = 0;
        request.first_cycle = cycle + ((round_trip > beats) ? longint'(round_trip - beats) : 1);
        request.epoch       = program_epoch;
        request.error       = error_armed && (error_id == arid) && (requests[arid] == error_request);
        request.error_beat  = error_beat;
        request.error_response = error_response;
        if (request.error) begin
          error_armed = 1'b0;
        end
        requests[arid] = requests[arid] + 1;
        queue[arid].push_back(request);
      end
      arready_next <= (pick(100) < arready_percent);
    end
  end

  // Return read beats
  always_ff @(posedge clk) begin
    if (rst) begin
      rvalid_next   <= 1'b0;
      rlast_next    <= 1'b0;
      rresp_next    <= 2'd0;
      rid_next      <= 1'b0;
      burst_id <= -1;
    end else if (!rvalid || rready) begin
      int id;
      bit ready0;
      bit ready1;
      id = -1;
      ready0 = (queue[0].size() != 0) && (queue[0][0].first_cycle <= cycle);
      ready1 = (queue[1].size() != 0) && (queue[1][0].first_cycle <= cycle);
      if (burst_id >= 0 && !interleave) begin
        id = burst_id;
      end else if (ready0 && ready1) begin
        id = int'(pick(2));
      end else if (ready0) begin
        id = 0;
      end else if (ready1) begin
        id = 1;
      end
      if (id >= 0 && gap_percent != 0 && pick(100) < gap_percent) begin
        id = -1;
      end
      if (id >= 0) begin
        request_t request;
        request = queue[id][0];
        rvalid_next <= 1'b1;
        rid_next    <= id[0];
        rdata_next  <= beat_data(request, id[0]);
        rresp_next  <= (request.error && request.sent == request.error_beat) ? request.error_response : 2'd0;
        rlast_next  <= (request.sent + 1 == request.beats);
        request.sent = request.sent + 1;
        if (request.sent == request.beats) begin
          void'(queue[id].pop_front());
          burst_id <= -1;
        end else begin
          queue[id][0] = request;
          burst_id <= id;
        end
      end else begin
        rvalid_next <= 1'b0;
        rlast_next  <= 1'b0;
      end
    end
  end

  // Drive the pins away from the rising edge, so that clock-gated flops in the design never race them
  always @(negedge clk) begin
    arready <= arready_next;
    rvalid  <= rvalid_next;
    rdata   <= rdata_next;
    rid     <= rid_next;
    rresp   <= rresp_next;
    rlast   <= rlast_next;
  end

endmodule
