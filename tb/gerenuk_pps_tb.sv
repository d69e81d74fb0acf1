// Gerenuk-PPS testbench
`timescale 1ns / 1ps

module gerenuk_pps_tb;
  import pps_bench_pkg::*;

  localparam int MODE_OFF       = 0;
  localparam int MODE_RANDOM    = 1;
  localparam int MODE_BANKS     = 2;
  localparam int MODE_SAME_BANK = 3;
  localparam int MODE_PROBE     = 4;

  localparam logic [39:0] PROGRAMS_A = 40'h10_0000_0000;
  localparam logic [39:0] PROGRAMS_B = 40'h5A_4000_0200;
  localparam logic [39:0] LIST_A     = 40'h00_0100_0000;
  localparam logic [39:0] LIST_B     = 40'hC3_8765_4300;

  // Bases with every address bit inverted from PROGRAMS_B and LIST_B
  localparam logic [39:0] PROGRAMS_C = 40'hA5_BFFF_FC00;
  localparam logic [39:0] LIST_C     = 40'h3C_789A_BC00;

  // Clocks and resets
  real  period_ns;
  logic clk = '0;
  logic cfg_clk = '0;
  logic rst_n = '0;
  logic cfg_rst_n = '0;

  // Top-level pins
  logic                scan_en = '0;
  logic [15:0]         scan_in = '0;
  logic [15:0]         scan_out;
  logic                m_axi_arvalid;
  logic                m_axi_arready;
  logic [39:0]         m_axi_araddr;
  logic [7:0]          m_axi_arlen;
  logic                m_axi_arid;
  logic                m_axi_rvalid;
  logic                m_axi_rready;
  logic [127:0]        m_axi_rdata;
  logic                m_axi_rid;
  logic [1:0]          m_axi_rresp;
  logic                m_axi_rlast;
  logic [1:0]          ren_valid;
  logic                ren_ready;
  logic [31:0]         ren_draw;
  logic [13:0]         ren_vslot;
  logic [13:0]         ren_fslot;
  logic [1:0]          ren_done;
  logic [13:0]         ren_done_vslot;
  logic [13:0]         ren_done_fslot;
  logic [3:0]          fp_req_valid;
  logic [3:0]          fp_req_ready;
  logic [3:0][6:0]     fp_req_slot;
  logic [3:0][4:0]     fp_req_line;
  logic [3:0]          fp_rsp_valid;
  logic [3:0][127:0]   fp_rsp_data;
  logic                s_axil_awvalid = '0;
  logic                s_axil_awready;
  logic [11:0]         s_axil_awaddr = '0;
  logic                s_axil_wvalid = '0;
  logic                s_axil_wready;
  logic [31:0]         s_axil_wdata = '0;
  logic [3:0]          s_axil_wstrb = '0;
  logic                s_axil_bvalid;
  logic                s_axil_bready = '0;
  logic [1:0]          s_axil_bresp;
  logic                s_axil_arvalid = '0;
  logic                s_axil_arready;
  logic [11:0]         s_axil_araddr = '0;
  logic                s_axil_rvalid;
  logic                s_axil_rready = '0;
  logic [31:0]         s_axil_rdata;
  logic [1:0]          s_axil_rresp;
  logic                irq;
  logic [127:0]        slot_held;

  // Run settings
  string           test_name;
  int unsigned     seed = 0;
  longint unsigned cycle = 0;
  longint unsigned watchdog_cycles = 0;
  logic [63:0]     random_state;
  longint unsigned list_beat_cycle = 0;
  longint unsigned list_request_cycle = 0;
  longint unsigned write_data_cycle = 0;
  int unsigned     next_index = 0;

  // Configuration transfer handed to the driver
  bit              access_start = 0;
  bit              access_done = 0;
  bit              access_write = 0;
  logic [11:0]     access_address = '0;
  logic [31:0]     access_data = '0;
  logic [3:0]      access_strobe = '0;
  logic [31:0]     access_result = '0;
  logic [1:0]      access_response = '0;

  // Design under test
  gerenuk_pps dut (
    .clk            (clk),
    .cfg_clk        (cfg_clk),
    .rst_n          (rst_n),
    .cfg_rst_n      (cfg_rst_n),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out),
    .m_axi_arvalid  (m_axi_arvalid),
    .m_axi_arready  (m_axi_arready),
    .m_axi_araddr   (m_axi_araddr),
    .m_axi_arlen    (m_axi_arlen),
    .m_axi_arid     (m_axi_arid),
    .m_axi_rvalid   (m_axi_rvalid),
    .m_axi_rready   (m_axi_rready),
    .m_axi_rdata    (m_axi_rdata),
    .m_axi_rid      (m_axi_rid),
    .m_axi_rresp    (m_axi_rresp),
    .m_axi_rlast    (m_axi_rlast),
    .ren_valid      (ren_valid),
    .ren_ready      (ren_ready),
    .ren_draw       (ren_draw),
    .ren_vslot      (ren_vslot),
    .ren_fslot      (ren_fslot),
    .ren_done       (ren_done),
    .ren_done_vslot (ren_done_vslot),
    .ren_done_fslot (ren_done_fslot),
    .fp0_req_valid  (fp_req_valid[0]),
    .fp0_req_ready  (fp_req_ready[0]),
    .fp0_req_slot   (fp_req_slot[0]),
    .fp0_req_line   (fp_req_line[0]),
    .fp0_rsp_valid  (fp_rsp_valid[0]),
    .fp0_rsp_data   (fp_rsp_data[0]),
    .fp1_req_valid  (fp_req_valid[1]),
    .fp1_req_ready  (fp_req_ready[1]),
    .fp1_req_slot   (fp_req_slot[1]),
    .fp1_req_line   (fp_req_line[1]),
    .fp1_rsp_valid  (fp_rsp_valid[1]),
    .fp1_rsp_data   (fp_rsp_data[1]),
    .fp2_req_valid  (fp_req_valid[2]),
    .fp2_req_ready  (fp_req_ready[2]),
    .fp2_req_slot   (fp_req_slot[2]),
    .fp2_req_line   (fp_req_line[2]),
    .fp2_rsp_valid  (fp_rsp_valid[2]),
    .fp2_rsp_data   (fp_rsp_data[2]),
    .fp3_req_valid  (fp_req_valid[3]),
    .fp3_req_ready  (fp_req_ready[3]),
    .fp3_req_slot   (fp_req_slot[3]),
    .fp3_req_line   (fp_req_line[3]),
    .fp3_rsp_valid  (fp_rsp_valid[3]),
    .fp3_rsp_data   (fp_rsp_data[3]),
    .s_axil_awvalid (s_axil_awvalid),
    .s_axil_awready (s_axil_awready),
    .s_axil_awaddr  (s_axil_awaddr),
    .s_axil_wvalid  (s_axil_wvalid),
    .s_axil_wready  (s_axil_wready),
    .s_axil_wdata   (s_axil_wdata),
    .s_axil_wstrb   (s_axil_wstrb),
    .s_axil_bvalid  (s_axil_bvalid),
    .s_axil_bready  (s_axil_bready),
    .s_axil_bresp   (s_axil_bresp),
    .s_axil_arvalid (s_axil_arvalid),
    .s_axil_arready (s_axil_arready),
    .s_axil_araddr  (s_axil_araddr),
    .s_axil_rvalid  (s_axil_rvalid),
    .s_axil_rready  (s_axil_rready),
    .s_axil_rdata   (s_axil_rdata),
    .s_axil_rresp   (s_axil_rresp),
    .irq            (irq)
  );

  // Check every port against the reference model
  pps_model u_model (
    .clk            (clk),
    .cfg_clk        (cfg_clk),
    .rst_n          (rst_n),
    .cfg_rst_n      (cfg_rst_n),
    .m_axi_arvalid  (m_axi_arvalid),
    .m_axi_arready  (m_axi_arready),
    .m_axi_araddr   (m_axi_araddr),
    .m_axi_arlen    (m_axi_arlen),
    .m_axi_arid     (m_axi_arid),
    .m_axi_rvalid   (m_axi_rvalid),
    .m_axi_rready   (m_axi_rready),
    .m_axi_rid      (m_axi_rid),
    .m_axi_rresp    (m_axi_rresp),
    .m_axi_rlast    (m_axi_rlast),
    .ren_valid      (ren_valid),
    .ren_ready      (ren_ready),
    .ren_draw       (ren_draw),
    .ren_vslot      (ren_vslot),
    .ren_fslot      (ren_fslot),
    .ren_done       (ren_done),
    .ren_done_vslot (ren_done_vslot),
    .ren_done_fslot (ren_done_fslot),
    .fp_req_valid   (fp_req_valid),
    .fp_req_ready   (fp_req_ready),
    .fp_req_slot    (fp_req_slot),
    .fp_req_line    (fp_req_line),
    .fp_rsp_valid   (fp_rsp_valid),
    .fp_rsp_data    (fp_rsp_data),
    .s_axil_awvalid (s_axil_awvalid),
    .s_axil_awready (s_axil_awready),
    .s_axil_awaddr  (s_axil_awaddr),
    .s_axil_wvalid  (s_axil_wvalid),
    .s_axil_wready  (s_axil_wready),
    .s_axil_wdata   (s_axil_wdata),
    .s_axil_wstrb   (s_axil_wstrb),
    .s_axil_bvalid  (s_axil_bvalid),
    .s_axil_bready  (s_axil_bready),
    .s_axil_bresp   (s_axil_bresp),
    .s_axil_arvalid (s_axil_arvalid),
    .s_axil_arready (s_axil_arready),
    .s_axil_araddr  (s_axil_araddr),
    .s_axil_rvalid  (s_axil_rvalid),
    .s_axil_rready  (s_axil_rready),
    .s_axil_rdata   (s_axil_rdata),
    .s_axil_rresp   (s_axil_rresp),
    .irq            (irq),
    .slot_held      (slot_held)
  );

  // Bound the wait of a pair with enough candidates
  pps_wait_check u_wait_check (
    .clk           (clk),
    .rst_n         (rst_n),
    .m_axi_arvalid (m_axi_arvalid),
    .m_axi_arready (m_axi_arready),
    .m_axi_arid    (m_axi_arid)
  );

  // Answer the read master
  pps_l2_model u_l2 (
    .clk     (clk),
    .rst     (!rst_n),
    .arvalid (m_axi_arvalid),
    .arready (m_axi_arready),
    .araddr  (m_axi_araddr),
    .arlen   (m_axi_arlen),
    .arid    (m_axi_arid),
    .rvalid  (m_axi_rvalid),
    .rready  (m_axi_rready),
    .rdata   (m_axi_rdata),
    .rid     (m_axi_rid),
    .rresp   (m_axi_rresp),
    .rlast   (m_axi_rlast)
  );

  // Take draws and return credits
  pps_renderer_model u_renderer (
    .clk            (clk),
    .rst            (!rst_n),
    .ren_valid      (ren_valid),
    .ren_ready      (ren_ready),
    .ren_draw       (ren_draw),
    .ren_vslot      (ren_vslot),
    .ren_fslot      (ren_fslot),
    .ren_done       (ren_done),
    .ren_done_vslot (ren_done_vslot),
    .ren_done_fslot (ren_done_fslot)
  );

  // Read from the four fetch ports
  pps_cluster_model #(.PORT(0)) u_cluster0 (
    .clk       (clk),
    .rst       (!rst_n),
    .slot_held (slot_held),
    .req_valid (fp_req_valid[0]),
    .req_ready (fp_req_ready[0]),
    .req_slot  (fp_req_slot[0]),
    .req_line  (fp_req_line[0])
  );

  pps_cluster_model #(.PORT(1)) u_cluster1 (
    .clk       (clk),
    .rst       (!rst_n),
    .slot_held (slot_held),
    .req_valid (fp_req_valid[1]),
    .req_ready (fp_req_ready[1]),
    .req_slot  (fp_req_slot[1]),
    .req_line  (fp_req_line[1])
  );

  pps_cluster_model #(.PORT(2)) u_cluster2 (
    .clk       (clk),
    .rst       (!rst_n),
    .slot_held (slot_held),
    .req_valid (fp_req_valid[2]),
    .req_ready (fp_req_ready[2]),
    .req_slot  (fp_req_slot[2]),
    .req_line  (fp_req_line[2])
  );

  pps_cluster_model #(.PORT(3)) u_cluster3 (
    .clk       (clk),
    .rst       (!rst_n),
    .slot_held (slot_held),
    .req_valid (fp_req_valid[3]),
    .req_ready (fp_req_ready[3]),
    .req_slot  (fp_req_slot[3]),
    .req_line  (fp_req_line[3])
  );

  // Run clk from the period argument, with cfg_clk rising on every other clk edge
  initial begin
    clk = 1'b0;
    cfg_clk = 1'b0;
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 1.176;
    end
    forever begin
      #(period_ns / 2.0);
      clk = 1'b1;
      cfg_clk = !cfg_clk;
      #(period_ns / 2.0);
      clk = 1'b0;
    end
  end

  // Count core cycles and watch the bus for test timing
  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (m_axi_rvalid && m_axi_rready && m_axi_rid) begin
      list_beat_cycle <= cycle;
    end
    if (m_axi_arvalid && m_axi_arready && m_axi_arid && list_request_cycle == 0) begin
      list_request_cycle <= cycle;
    end
    if (cycle == watchdog_cycles) begin
      fail($sformatf("watchdog: run %s still going after %0d cycles", test_name, watchdog_cycles));
      $display("BENCH FAIL");
      $finish;
    end
  end

  // Note the cycle of each accepted configuration write
  always @(posedge cfg_clk) begin
    if (s_axil_wvalid && s_axil_wready) begin
      write_data_cycle <= cycle;
    end
  end

  // Draw a bounded random value
  function automatic int unsigned pick(int unsigned bound);
    random_state = random_step(random_state);
    return random_value(random_state, bound);
  endfunction

  // Wait core cycles
  task automatic cycles(int unsigned count);
    repeat (count) @(posedge clk);
  endtask

  // Wait for a clk edge on which cfg_clk rises (phase 0) or does not (phase 1)
  task automatic wait_phase(bit phase);
    @(posedge clk);
    while (cfg_clk != !phase) begin
      @(posedge clk);
    end
  endtask

  // Write one draw entry
  function automatic void put_draw(logic [39:0] base, int unsigned position, logic [23:0] vertex,
                                   logic [23:0] fragment, bit tile_end = 1'b0);
    draw_memory[base + 40'(position * 8)] = make_entry(vertex, fragment, tile_end, next_index);
    next_index = (next_index + 1) % 32768;
  endfunction

  // Index that the next written draw will carry
  function automatic int unsigned index_ahead(int unsigned offset);
    return (next_index + offset) % 32768;
  endfunction

  // Set every cluster to one mode
  task automatic clusters(int mode, int unsigned valid_percent = 50, int unsigned unheld_percent = 0);
    u_cluster0.mode = mode;
    u_cluster1.mode = mode;
    u_cluster2.mode = mode;
    u_cluster3.mode = mode;
    u_cluster0.valid_percent = valid_percent;
    u_cluster1.valid_percent = valid_percent;
    u_cluster2.valid_percent = valid_percent;
    u_cluster3.valid_percent = valid_percent;
    u_cluster0.unheld_percent = unheld_percent;
    u_cluster1.unheld_percent = unheld_percent;
    u_cluster2.unheld_percent = unheld_percent;
    u_cluster3.unheld_percent = unheld_percent;
  endtask

  // Set the renderer's pace
  task automatic renderer(int unsigned ready_percent, int unsigned delay_min, int unsigned delay_max);
    u_renderer.ready_percent = ready_percent;
    u_renderer.delay_min = delay_min;
    u_renderer.delay_max = delay_max;
  endtask

  // Ask the driver for one transfer, where response 3 means that a configuration reset lost it
  task automatic reg_access(bit write, logic [11:0] address, logic [31:0] data, logic [3:0] strobe,
                            output logic [31:0] result, output logic [1:0] response);
    access_write = write;
    access_address = address;
    access_data = data;
    access_strobe = strobe;
    access_done = 1'b0;
    access_start = 1'b1;
    wait (access_done);
    result = access_result;
    response = access_response;
  endtask

  // Write a register, returning the response
  task automatic reg_write_response(logic [11:0] address, logic [31:0] data, logic [3:0] strobe,
                                    output logic [1:0] response);
    logic [31:0] unused;
    reg_access(1'b1, address, data, strobe, unused, response);
  endtask

  // Read a register, returning the response
  task automatic reg_read_response(logic [11:0] address, output logic [31:0] data, output logic [1:0] response);
    reg_access(1'b0, address, '0, '0, data, response);
  endtask

  // Drive one write on the configuration port, changing the pins a quarter period after each edge
  task automatic drive_write();
    bit address_done;
    bit data_done;
    bit address_taken;
    bit data_taken;
    bit response_taken;
    bit in_reset;
    int unsigned waited;
    address_done = 1'b0;
    data_done = 1'b0;
    waited = 0;
    access_response = 2'd3;
    #(period_ns / 4.0);
    s_axil_awvalid = 1'b1;
    s_axil_awaddr = access_address;
    s_axil_wvalid = 1'b1;
    s_axil_wdata = access_data;
    s_axil_wstrb = access_strobe;
    s_axil_bready = 1'b1;
    forever begin
      @(posedge cfg_clk);
      address_taken = s_axil_awvalid && s_axil_awready;
      data_taken = s_axil_wvalid && s_axil_wready;
      response_taken = s_axil_bvalid && s_axil_bready;
      in_reset = !cfg_rst_n;
      #(period_ns / 4.0);
      if (address_taken) begin
        address_done = 1'b1;
        s_axil_awvalid = 1'b0;
      end
      if (data_taken) begin
        data_done = 1'b1;
        s_axil_wvalid = 1'b0;
      end
      if (response_taken && address_done && data_done && !in_reset) begin
        access_response = s_axil_bresp;
        break;
      end

      // A configuration reset loses a transfer that has started. One not yet taken waits for the port.
      if (in_reset) begin
        if (address_done || data_done) begin
          break;
        end
        continue;
      end
      waited++;
      if (waited > 400) begin
        fail($sformatf("write of %03h not answered", access_address));
        break;
      end
    end
    s_axil_awvalid = 1'b0;
    s_axil_wvalid = 1'b0;
    s_axil_bready = 1'b0;
  endtask

  // Drive one read on the configuration port, changing the pins a quarter period after each edge
  task automatic drive_read();
    bit address_done;
    bit address_taken;
    bit data_taken;
    bit in_reset;
    logic [31:0] data;
    logic [1:0] response;
    int unsigned waited;
    address_done = 1'b0;
    waited = 0;
    access_response = 2'd3;
    access_result = '0;
    #(period_ns / 4.0);
    s_axil_arvalid = 1'b1;
    s_axil_araddr = access_address;
    s_axil_rready = 1'b1;
    forever begin
      @(posedge cfg_clk);
      address_taken = s_axil_arvalid && s_axil_arready;
      data_taken = s_axil_rvalid && s_axil_rready;
      data = s_axil_rdata;
      response = s_axil_rresp;
      in_reset = !cfg_rst_n;
      #(period_ns / 4.0);
      if (address_taken) begin
        address_done = 1'b1;
        s_axil_arvalid = 1'b0;
      end
      if (data_taken && address_done && !in_reset) begin
        access_result = data;
        access_response = response;
        break;
      end

      // A configuration reset loses a read that has started. One not yet taken waits for the port.
      if (in_reset) begin
        if (address_done) begin
          break;
        end
        continue;
      end
      waited++;
      if (waited > 400) begin
        fail($sformatf("read of %03h not answered", access_address));
        break;
      end
    end
    s_axil_arvalid = 1'b0;
    s_axil_rready = 1'b0;
  endtask

  // Offer a second write as soon as the first is taken, and hold the first response for a while
  task automatic write_behind_write(logic [11:0] first_address, logic [31:0] first_data,
                                    logic [11:0] second_address, logic [31:0] second_data);
    int unsigned addresses;
    int unsigned data_beats;
    int unsigned responses;
    int unsigned waited;
    addresses = 0;
    data_beats = 0;
    responses = 0;
    waited = 0;
    @(posedge cfg_clk);
    #(period_ns / 4.0);
    s_axil_awvalid = 1'b1;
    s_axil_awaddr = first_address;
    s_axil_wvalid = 1'b1;
    s_axil_wdata = first_data;
    s_axil_wstrb = 4'hF;
    s_axil_bready = 1'b0;
    while (responses < 2 && waited < 400) begin
      bit address_taken;
      bit data_taken;
      bit response_taken;
      @(posedge cfg_clk);
      address_taken = s_axil_awvalid && s_axil_awready;
      data_taken = s_axil_wvalid && s_axil_wready;
      response_taken = s_axil_bvalid && s_axil_bready;
      if (response_taken && s_axil_bresp != 2'd0) begin
        fail($sformatf("back-to-back write answered %0d", s_axil_bresp));
      end
      #(period_ns / 4.0);
      waited++;
      if (address_taken) begin
        addresses++;
        s_axil_awaddr = second_address;
        s_axil_awvalid = (addresses < 2);
      end
      if (data_taken) begin
        data_beats++;
        s_axil_wdata = second_data;
        s_axil_wvalid = (data_beats < 2);
      end
      if (response_taken) begin
        responses++;
      end
      s_axil_bready = (waited % 12 >= 8);
    end
    if (responses < 2) begin
      fail($sformatf("back-to-back writes to %03h and %03h not answered", first_address, second_address));
    end
    s_axil_awvalid = 1'b0;
    s_axil_wvalid = 1'b0;
    s_axil_bready = 1'b0;
  endtask

  // Offer a second read as soon as the first is taken, and hold the first data for a while
  task automatic read_behind_read(logic [11:0] first_address, logic [11:0] second_address);
    int unsigned addresses;
    int unsigned responses;
    int unsigned waited;
    addresses = 0;
    responses = 0;
    waited = 0;
    @(posedge cfg_clk);
    #(period_ns / 4.0);
    s_axil_arvalid = 1'b1;
    s_axil_araddr = first_address;
    s_axil_rready = 1'b0;
    while (responses < 2 && waited < 400) begin
      bit address_taken;
      bit data_taken;
      @(posedge cfg_clk);
      address_taken = s_axil_arvalid && s_axil_arready;
      data_taken = s_axil_rvalid && s_axil_rready;
      #(period_ns / 4.0);
      waited++;
      if (address_taken) begin
        addresses++;
        s_axil_araddr = second_address;
        s_axil_arvalid = (addresses < 2);
      end
      if (data_taken) begin
        responses++;
      end
      s_axil_rready = (waited % 12 >= 8);
    end
    if (responses < 2) begin
      fail($sformatf("back-to-back reads of %03h and %03h not answered", first_address, second_address));
    end
    s_axil_arvalid = 1'b0;
    s_axil_rready = 1'b0;
  endtask

  // Serve transfers one at a time
  initial begin
    forever begin
      @(posedge cfg_clk);
      if (access_start) begin
        access_start = 1'b0;
        if (access_write) begin
          drive_write();
        end else begin
          drive_read();
        end
        access_done = 1'b1;
      end
    end
  end

  // Write a register and expect OKAY
  task automatic reg_write(logic [11:0] address, logic [31:0] data, logic [3:0] strobe = 4'hF);
    logic [1:0] response;
    reg_write_response(address, data, strobe, response);
    if (response != 2'd0) begin
      fail($sformatf("write of %08h to %03h answered %0d", data, address, response));
    end
  endtask

  // Read a register and expect OKAY
  task automatic reg_read(logic [11:0] address, output logic [31:0] data);
    logic [1:0] response;
    reg_read_response(address, data, response);
    if (response != 2'd0) begin
      fail($sformatf("read of %03h answered %0d", address, response));
    end
  endtask

  // Read a register and check some of its bits
  task automatic reg_expect(logic [11:0] address, logic [31:0] mask, logic [31:0] expected, string what);
    logic [31:0] data;
    reg_read(address, data);
    if ((data & mask) != (expected & mask)) begin
      fail($sformatf("%s: register %03h reads %08h, expected %08h under mask %08h", what, address, data,
                     expected, mask));
    end
  endtask

  // Hold the core reset for a number of cycles, asserted and released on chosen clk phases
  task automatic core_reset(int unsigned length, bit assert_phase, bit release_phase);
    wait_phase(assert_phase);
    #(period_ns / 4.0);
    rst_n = 1'b0;
    cycles(length - 1);
    wait_phase(release_phase);
    #(period_ns / 4.0);
    rst_n = 1'b1;
  endtask

  // Hold the configuration reset for a number of core cycles
  task automatic cfg_reset(int unsigned length, bit assert_phase, bit release_phase);
    wait_phase(assert_phase);
    #(period_ns / 4.0);
    cfg_rst_n = 1'b0;
    cycles(length - 1);
    wait_phase(release_phase);
    #(period_ns / 4.0);
    cfg_rst_n = 1'b1;
  endtask

  // Hold both resets together
  task automatic both_reset(int unsigned length, bit assert_phase, bit release_phase);
    wait_phase(assert_phase);
    #(period_ns / 4.0);
    rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    cycles(length - 1);
    wait_phase(release_phase);
    #(period_ns / 4.0);
    rst_n = 1'b1;
    cfg_rst_n = 1'b1;
  endtask

  // Wait until START is no longer pending
  task automatic wait_start_free();
    logic [31:0] data;
    for (int attempt = 0; attempt < 2000; attempt++) begin
      reg_read(REG_CTRL, data);
      if (!data[0]) begin
        return;
      end
    end
    fail("START never taken");
  endtask

  // Write the frame registers and post START
  task automatic start_frame(logic [39:0] draw_base, int unsigned count, logic [39:0] prog_base,
                             bit invalidate = 1'b0);
    wait_start_free();
    reg_write(REG_DRAW_BASE_LO, draw_base[31:0]);
    reg_write(REG_DRAW_BASE_HI, {24'd0, draw_base[39:32]});
    reg_write(REG_DRAW_COUNT, count);
    reg_write(REG_PROG_BASE_LO, prog_base[31:0]);
    reg_write(REG_PROG_BASE_HI, {24'd0, prog_base[39:32]});
    reg_write(REG_CTRL, {30'd0, invalidate, 1'b1});
  endtask

  // Wait until the model has seen every frame finish
  task automatic wait_frames(int unsigned limit, string what);
    longint unsigned start;
    start = cycle;
    while (!u_model.idle()) begin
      @(posedge clk);
      if (cycle - start > limit) begin
        fail($sformatf("%s: frame not done after %0d cycles (%0d draws taken)", what, limit,
                       u_model.head_taken()));
        return;
      end
    end
  endtask

  // Wait until every taken draw is credited
  task automatic wait_credits(int unsigned limit, string what);
    longint unsigned start;
    start = cycle;
    while (u_renderer.outstanding() != 0 || u_model.uncredited != 0) begin
      @(posedge clk);
      if (cycle - start > limit) begin
        fail($sformatf("%s: %0d draws still not credited", what, u_renderer.outstanding()));
        return;
      end
    end
  endtask

  // Read the status and counters once the frame has settled, and clear DONE
  task automatic check_frame(string what);
    logic [31:0] data;
    cycles(40);
    reg_expect(REG_STATUS, 32'h3, 32'h0, {what, ": STATUS after the frame"});
    reg_expect(REG_IRQ_STATUS, 32'h1, 32'h1, {what, ": IRQ_STATUS.DONE after the frame"});
    reg_read(REG_PERF_DRAWS, data);
    reg_read(REG_PERF_HITS, data);
    reg_read(REG_PERF_MISSES, data);
    reg_read(REG_PERF_READS, data);
    reg_write(REG_IRQ_STATUS, 32'h1);
  endtask

  // Run a frame to completion with every credit returned
  task automatic run_frame(logic [39:0] draw_base, int unsigned count, logic [39:0] prog_base, string what,
                           bit invalidate = 1'b0);
    start_frame(draw_base, count, prog_base, invalidate);
    wait_frames(40000, what);
    wait_credits(4000, what);
    check_frame(what);
  endtask

  // Wait for the fetch ports to drain
  task automatic drain_reads();
    clusters(MODE_OFF);
    cycles(4);
    for (int attempt = 0; attempt < 100 && u_model.reads_outstanding() != 0; attempt++) begin
      @(posedge clk);
    end
    if (u_model.reads_outstanding() != 0) begin
      fail($sformatf("%0d fetch-port reads never answered", u_model.reads_outstanding()));
    end
  endtask

  // Read the counters after a write INVALIDATE, and wait for BUSY to clear
  task automatic invalidate_and_wait(string what);
    logic [31:0] data;
    reg_write(REG_CTRL, 32'h2);
    for (int attempt = 0; attempt < 500; attempt++) begin
      reg_read(REG_STATUS, data);
      if (!data[STATUS_BUSY]) begin
        return;
      end
    end
    fail({what, ": invalidation never finished"});
  endtask

  // Bring the block out of reset and set it up
  task automatic power_up(bit enable_irq);
    logic [31:0] data;
    rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    cycles(20);
    #(period_ns / 4.0);
    rst_n = 1'b1;
    cfg_rst_n = 1'b1;
    cycles(16);

    // Stop at once on a block of another size, because every case is sized from the bench constants
    reg_read(REG_CONFIG, data);
    if (data[15:0] != {8'(BANKS), 8'(DIR_ENTRIES)}) begin
      fail($sformatf("CONFIG reads %0d entries and %0d banks, the bench is built for %0d and %0d", data[7:0],
                     data[15:8], DIR_ENTRIES, BANKS));
      $display("BENCH FAIL: block size differs from the bench");
      $finish;
    end
    if (enable_irq) begin
      reg_write(REG_IRQ_ENABLE, 32'h7);
    end
  endtask

  // Draws cycling over a set of vertex and fragment programs
  function automatic void list_cycle(logic [39:0] base, int unsigned count, logic [23:0] vertex_first,
                                     int unsigned vertex_count, logic [23:0] fragment_first,
                                     int unsigned fragment_count);
    for (int unsigned position = 0; position < count; position++) begin
      put_draw(base, position, vertex_first + 24'(position % vertex_count),
               fragment_first + 24'((position / vertex_count) % fragment_count), (position % 16) == 15);
    end
  endfunction

  // Draws with random programs out of a pool
  function automatic void list_random(logic [39:0] base, int unsigned count, logic [23:0] first,
                                      int unsigned pool, int unsigned equal_percent);
    for (int unsigned position = 0; position < count; position++) begin
      logic [23:0] vertex;
      logic [23:0] fragment;
      vertex = first + 24'(pick(pool));
      fragment = (pick(100) < equal_percent) ? vertex : first + 24'(pick(pool));
      put_draw(base, position, vertex, fragment, pick(8) == 0);
    end
  endfunction

  // Run the sustained workload
  task automatic test_workload();
    real full_start;
    real full_end;
    real idle_start;
    real idle_end;
    longint unsigned window_cycles;
    longint unsigned draws_per_kcycle;
    longint unsigned reads_per_kcycle;

    // Start the draw index near its wrap, so that every index bit rises and falls
    next_index = 32768 - 600;

    // Warm up sixteen programs
    $display("[bench] warm-up");
    renderer(100, 20, 60);
    clusters(MODE_RANDOM, 50);
    list_cycle(LIST_A, 512, 24'h000100, 8, 24'h000200, 8);
    run_frame(LIST_A, 512, PROGRAMS_A, "warm-up");

    // Sustain hits at two draws a cycle with every port on its own bank
    $display("[bench] hit window");
    renderer(100, 30, 50);
    list_cycle(LIST_B, 8000, 24'h000100, 8, 24'h000200, 8);
    start_frame(LIST_B, 8000, PROGRAMS_A);
    clusters(MODE_BANKS);
    while (u_model.head_taken() < 1200) begin
      @(posedge clk);
    end
    u_model.full_rate = 1'b1;
    u_model.exact_latency = 1'b1;
    u_model.open_window();
    full_start = $realtime;
    cycles(2500);
    u_model.close_window();
    full_end = $realtime;
    u_model.full_rate = 1'b0;
    u_model.exact_latency = 1'b0;
    window_cycles = u_model.window_end - u_model.window_start;
    draws_per_kcycle = (u_model.window_takes * 1000) / window_cycles;
    reads_per_kcycle = (u_model.window_responses * 1000) / window_cycles;
    if (u_model.window_fill_beats != 0) begin
      fail($sformatf("hit window saw %0d program beats", u_model.window_fill_beats));
    end
    $display("[bench] hit window: %0d cycles, %0d draws, %0d reads, latency %0d", window_cycles,
             u_model.window_takes, u_model.window_responses, u_model.window_latency_max);
    clusters(MODE_RANDOM, 70);
    wait_frames(20000, "hit window");
    wait_credits(4000, "hit window");
    check_frame("hit window");

    // Force misses and evictions with a pool wider than the directory
    $display("[bench] miss window");
    renderer(80, 10, 100);
    clusters(MODE_RANDOM, 60);
    list_random(LIST_A, 500, 24'h004000, 150, 20);
    run_frame(LIST_A, 500, PROGRAMS_A, "miss window");

    // Idle with clocks running
    $display("[bench] idle window");
    drain_reads();
    cycles(100);
    idle_start = $realtime;
    cycles(1000);
    idle_end = $realtime;

    $display("FIGURE hit_draws_per_kcycle %0d", draws_per_kcycle);
    $display("FIGURE fetch_reads_per_kcycle %0d", reads_per_kcycle);
    $display("FIGURE fetch_latency_cycles %0d", u_model.window_latency_max);
    $display("FIGURE full_start_ns %0d", longint'(full_start));
    $display("FIGURE full_end_ns %0d", longint'(full_end));
    $display("FIGURE idle_start_ns %0d", longint'(idle_start));
    $display("FIGURE idle_end_ns %0d", longint'(idle_end));
    if (draws_per_kcycle < 2000) begin
      fail($sformatf("hit window released %0d draws per 1000 cycles", draws_per_kcycle));
    end
    if (reads_per_kcycle < 4000) begin
      fail($sformatf("fetch ports returned %0d reads per 1000 cycles", reads_per_kcycle));
    end
    if (u_model.window_latency_max > 6) begin
      fail($sformatf("fetch latency %0d cycles", u_model.window_latency_max));
    end
  endtask

  // Run the directory cases
  task automatic test_directory();
    logic [31:0] data;
    logic [23:0] keep_first;
    logic [23:0] victim_first;
    int unsigned x_index;

    renderer(100, 10, 40);
    clusters(MODE_RANDOM, 80);

    // Four new programs in every pair from reset, all held together
    $display("[bench] back-to-back miss pairs");
    u_renderer.hold_all = 1'b1;
    for (int unsigned position = 0; position < 16; position++) begin
      put_draw(LIST_A, position, 24'h010000 + 24'(2 * position), 24'h010001 + 24'(2 * position));
    end
    start_frame(LIST_A, 16, PROGRAMS_A);
    wait_frames(6000, "miss pairs");
    cycles(200);
    u_renderer.hold_all = 1'b0;
    u_renderer.release_all();
    wait_credits(2000, "miss pairs");
    check_frame("miss pairs");

    // Merges within a pair, equal handles and mixes with hits
    $display("[bench] same-cycle merges");
    u_renderer.hold_all = 1'b1;
    put_draw(LIST_A, 0, 24'h020000, 24'h020000);
    put_draw(LIST_A, 1, 24'h020000, 24'h020000);
    put_draw(LIST_A, 2, 24'h020001, 24'h020002);
    put_draw(LIST_A, 3, 24'h020002, 24'h020001);
    put_draw(LIST_A, 4, 24'h020003, 24'h020004);
    put_draw(LIST_A, 5, 24'h020003, 24'h020005);
    put_draw(LIST_A, 6, 24'h020006, 24'h020007);
    put_draw(LIST_A, 7, 24'h020007, 24'h020007);
    put_draw(LIST_A, 8, 24'h010000, 24'h020008);
    put_draw(LIST_A, 9, 24'h020008, 24'h010000);
    put_draw(LIST_A, 10, 24'h020009, 24'h020009);
    put_draw(LIST_A, 11, 24'h020009, 24'h01000A);
    put_draw(LIST_A, 12, 24'h02000A, 24'h02000B);
    put_draw(LIST_A, 13, 24'h02000B, 24'h02000A);
    put_draw(LIST_A, 14, 24'h02000C, 24'h02000C);
    start_frame(LIST_A, 15, PROGRAMS_A);
    wait_frames(6000, "merges");
    cycles(150);
    u_renderer.hold_all = 1'b0;
    u_renderer.release_all();
    wait_credits(2000, "merges");
    check_frame("merges");

    // Fill the directory: slot of program X unreferenced and oldest, one spare slot, the rest held
    $display("[bench] hit followed by misses on the victim");
    invalidate_and_wait("directory");
    keep_first = 24'h030000;
    for (int unsigned position = 0; position < DIR_ENTRIES; position++) begin
      if (position >= 2) begin
        u_renderer.hold_index[index_ahead(0)] = 1'b1;
      end
      put_draw(LIST_B, position, keep_first + 24'(position), keep_first + 24'(position));
    end
    start_frame(LIST_B, DIR_ENTRIES, PROGRAMS_A);
    wait_frames(10000, "directory fill");
    wait_credits_except(DIR_ENTRIES - 2);
    check_frame("directory fill");

    // Hit X at t, miss at t+1 and t+2, with the credit of X's last holder swept around the lookup
    x_index = 0;
    victim_first = 24'h031000;
    for (int offset = 0; offset < 8; offset++) begin
      int unsigned first;
      first = index_ahead(0);
      for (int unsigned position = 0; position < 6; position++) begin
        u_renderer.hold_index[index_ahead(0)] = 1'b1;
        if (position < 2) begin
          put_draw(LIST_A, position, keep_first, keep_first);
        end else if (position < 4) begin
          put_draw(LIST_A, position, victim_first + 24'(2 * offset), victim_first + 24'(2 * offset));
        end else begin
          put_draw(LIST_A, position, victim_first + 24'(2 * offset + 1), victim_first + 24'(2 * offset + 1));
        end
      end
      start_frame(LIST_A, 6, PROGRAMS_A);
      list_beat_cycle = 0;
      while (list_beat_cycle == 0) begin
        @(posedge clk);
      end
      cycles(offset);
      if (offset != 0) begin
        renderer(100, 0, 0);
        u_renderer.release_index(x_index);
        u_renderer.release_index(x_index + 1);
        renderer(100, 10, 40);
      end
      while (u_model.head_taken() < 4) begin
        @(posedge clk);
        if (u_model.idle()) begin
          break;
        end
      end
      cycles(60);
      u_renderer.release_index(first + 2);
      u_renderer.release_index(first + 3);
      wait_frames(4000, "hit then misses");
      cycles(60);
      u_renderer.release_index(first + 4);
      u_renderer.release_index(first + 5);
      x_index = first;
      wait_credits_except(DIR_ENTRIES);
      check_frame("hit then misses");
    end

    // Free everything and start the victim order case from an empty directory
    $display("[bench] victim order");
    u_renderer.release_all();
    wait_credits(4000, "victim order");
    invalidate_and_wait("victim order");
    victim_first = 24'h040000;
    u_renderer.hold_all = 1'b1;
    put_draw(LIST_B, 0, victim_first, victim_first);
    for (int unsigned position = 1; position < DIR_ENTRIES - 4; position++) begin
      put_draw(LIST_B, position, victim_first + 24'(position + 4), victim_first + 24'(position + 4));
    end
    for (int unsigned position = DIR_ENTRIES - 4; position < DIR_ENTRIES; position++) begin
      put_draw(LIST_B, position, victim_first + 24'(position - (DIR_ENTRIES - 5)),
               victim_first + 24'(position - (DIR_ENTRIES - 5)));
    end
    x_index = index_ahead(32768 - DIR_ENTRIES);
    start_frame(LIST_B, DIR_ENTRIES, PROGRAMS_A);
    wait_frames(10000, "victim order fill");
    u_renderer.hold_all = 1'b0;
    check_frame("victim order fill");

    // Free the four youngest first, then the oldest
    renderer(100, 0, 0);
    for (int unsigned position = DIR_ENTRIES - 4; position < DIR_ENTRIES; position++) begin
      u_renderer.release_index((x_index + position) % 32768);
    end
    cycles(400);
    u_renderer.release_index(x_index);
    cycles(400);
    renderer(100, 10, 40);

    // One miss must take the oldest unreferenced slot, with all but five slots still held
    put_draw(LIST_A, 0, 24'h04F000, 24'h04F000);
    start_frame(LIST_A, 1, PROGRAMS_A);
    wait_frames(4000, "victim order miss");
    wait_credits_except(DIR_ENTRIES - 5);
    check_frame("victim order miss");

    // The four freed first must still hit
    for (int unsigned position = 0; position < 4; position++) begin
      put_draw(LIST_A, position, victim_first + 24'(position + 1), victim_first + 24'(position + 1));
    end
    start_frame(LIST_A, 4, PROGRAMS_A);
    wait_frames(4000, "victim order hits");
    wait_credits_except(DIR_ENTRIES - 5);
    cycles(40);
    reg_read(REG_PERF_MISSES, data);
    if (data != 0) begin
      fail($sformatf("victim order: %0d of the slots freed first were evicted before the oldest", data));
    end
    reg_write(REG_IRQ_STATUS, 32'h1);
    u_renderer.release_all();
    wait_credits(4000, "directory end");

    test_lookup_after_eviction();
    test_victim_ages();
    test_tag_bits();
    victim_waiting_pair();
    victim_free_before_loaded();
  endtask

  // Take the last free slots with pairs of two new programs, a swept gap after the frame that filled the rest
  task automatic victim_free_before_loaded();
    localparam logic [23:0] FIRST = 24'h0EA000;
    localparam logic [23:0] FRESH = 24'h0EA100;
    localparam int LEFT_FREE = 6;
    localparam int FILL_PAIRS = (DIR_ENTRIES - LEFT_FREE) / 2;
    localparam int NEW_PAIRS = 5;
    localparam int GAP_FIRST = 60;
    localparam int GAP_LAST = 76;
    localparam int SEEDS = 3;
    int unsigned phases;
    int unsigned broken;

    $display("[bench] victim_free_before_loaded");
    renderer(100, 1, 2);
    clusters(MODE_OFF);
    u_l2.round_trip = 20;
    phases = 0;
    broken = 0;
    for (int gap = GAP_FIRST; gap <= GAP_LAST; gap++) begin
      for (int round = 0; round < SEEDS; round++) begin
        int unsigned misses;
        bit free [DIR_ENTRIES];
        string fill_text;
        string taken_text;

        // Write pairs of two new programs, the first draw naming both and the second the latter twice
        for (int pair = 0; pair < FILL_PAIRS; pair++) begin
          put_draw(LIST_A, 2 * pair, FIRST + 24'(2 * pair), FIRST + 24'(2 * pair + 1));
          put_draw(LIST_A, 2 * pair + 1, FIRST + 24'(2 * pair + 1), FIRST + 24'(2 * pair + 1));
        end
        for (int pair = 0; pair < NEW_PAIRS; pair++) begin
          put_draw(LIST_B, 2 * pair, FRESH + 24'(2 * pair), FRESH + 24'(2 * pair + 1));
          put_draw(LIST_B, 2 * pair + 1, FRESH + 24'(2 * pair + 1), FRESH + 24'(2 * pair + 1));
        end

        // Fill from an empty directory with credits 1 or 2 cycles after each take
        misses = u_model.u_victim_check.free_misses;
        u_renderer.seed(SEEDS * gap + round);
        start_frame(LIST_A, 2 * FILL_PAIRS, PROGRAMS_A, 1'b1);

        // Write the second frame's registers now, so that only the START write follows the gap
        // START copies the registers when it is written, so the running frame keeps its own.
        reg_write(REG_DRAW_BASE_LO, LIST_B[31:0]);
        reg_write(REG_DRAW_BASE_HI, {24'd0, LIST_B[39:32]});
        reg_write(REG_DRAW_COUNT, 2 * NEW_PAIRS);
        wait_frames(8000, "victim_free_before_loaded fill");
        wait_credits(2000, "victim_free_before_loaded fill");

        // Start the second frame a set number of cycles after the last credit
        cycles(gap);
        reg_write(REG_CTRL, 32'h1);
        wait_frames(4000, "victim_free_before_loaded");
        wait_credits(2000, "victim_free_before_loaded");
        check_frame("victim_free_before_loaded");

        // Show the slots left free by the fill and those of each pair
        for (int slot = 0; slot < DIR_ENTRIES; slot++) begin
          free[slot] = (program_in_slot(FIRST, 2 * FILL_PAIRS, slot) < 0);
        end
        fill_text = u_model.u_victim_check.runs_text(free);
        taken_text = "";
        for (int pair = 0; pair < NEW_PAIRS; pair++) begin
          taken_text = {taken_text, (pair == 0) ? "" : ", ",
                        $sformatf("%0d %0d", handle_slot(FRESH + 24'(2 * pair)), handle_slot(FRESH + 24'(2 * pair + 1)))};
        end
        phases++;
        if (u_model.u_victim_check.free_misses != misses) begin
          broken++;
        end
        $display("[bench] victim_free_before_loaded: gap %0d, seed %0d, free slots %s, pairs took %s, %0d free-slot faults",
                 gap, SEEDS * gap + round, fill_text, taken_text, u_model.u_victim_check.free_misses - misses);
      end
    end
    $display("[bench] victim_free_before_loaded: %0d of %0d phases gave a new program a slot against the free-slot rule",
             broken, phases);
    u_l2.round_trip = 40;
  endtask

  // Keep a pair of tile T+1 waiting on the slots of tile T, with credits at tile ends only
  task automatic victim_waiting_pair();
    localparam logic [23:0] FIRST = 24'h0E9000;
    localparam logic [23:0] FRESH = 24'h0E9100;
    localparam int FIRST_HIT = 0;
    localparam int SECOND_HIT = 8;
    localparam int FREE = 16;
    localparam int CREDIT_DELAY = 20;
    localparam int TIME_OUT = 2000;
    logic [23:0] first_hit;
    logic [23:0] second_hit;
    logic [23:0] free;
    logic [23:0] others [$];
    int unsigned position;
    int unsigned pair;
    longint unsigned start;
    longint unsigned freed;
    longint unsigned latest;
    longint waited;
    int taken;

    // Load one program a pair into every slot and credit them all
    $display("[bench] victim_r3_waiting_pair");
    fresh_core("victim_r3_waiting_pair");
    for (int unsigned number = 0; number < DIR_ENTRIES; number++) begin
      put_draw(LIST_B, 2 * number, FIRST + 24'(number), FIRST + 24'(number));
      put_draw(LIST_B, 2 * number + 1, FIRST + 24'(number), FIRST + 24'(number));
    end
    run_frame(LIST_B, 2 * DIR_ENTRIES, PROGRAMS_A, "victim_r3_waiting_pair fill");
    if (program_in_slot(FIRST, DIR_ENTRIES, FIRST_HIT) < 0 || program_in_slot(FIRST, DIR_ENTRIES, SECOND_HIT) < 0 ||
        program_in_slot(FIRST, DIR_ENTRIES, FREE) < 0 || !u_model.victim_older(FIRST_HIT, FREE) ||
        !u_model.victim_older(SECOND_HIT, FREE)) begin
      fail($sformatf("victim_r3_waiting_pair: slots %0d and %0d not filled before slot %0d", FIRST_HIT, SECOND_HIT, FREE));
      return;
    end
    first_hit = FIRST + 24'(program_in_slot(FIRST, DIR_ENTRIES, FIRST_HIT));
    second_hit = FIRST + 24'(program_in_slot(FIRST, DIR_ENTRIES, SECOND_HIT));
    free = FIRST + 24'(program_in_slot(FIRST, DIR_ENTRIES, FREE));
    for (int unsigned number = 0; number < DIR_ENTRIES; number++) begin
      logic [23:0] handle;
      handle = FIRST + 24'(number);
      if (handle != first_hit && handle != second_hit && handle != free) begin
        others.push_back(handle);
      end
    end

    // Tile T names the three slots, tile T+1 every other slot and then a pair with two of them and a new program
    put_draw(LIST_A, 0, first_hit, second_hit);
    put_draw(LIST_A, 1, free, free, 1'b1);
    position = 2;
    for (int index = 0; index < others.size(); index += 2) begin
      put_draw(LIST_A, position, others[index], others[(index + 1 < others.size()) ? index + 1 : index]);
      position++;
    end
    if (position % 2 != 0) begin
      put_draw(LIST_A, position, others[0], others[1]);
      position++;
    end
    pair = position / 2;
    put_draw(LIST_A, position, first_hit, second_hit);
    put_draw(LIST_A, position + 1, FRESH, FRESH);
    put_draw(LIST_A, position + 2, others[2], others[3]);
    put_draw(LIST_A, position + 3, others[4], others[5], 1'b1);

    // Credit each tile at its end, both draws of tile T in one cycle
    renderer(100, CREDIT_DELAY, CREDIT_DELAY);
    u_renderer.credits_max = 2;
    u_renderer.tile_credits = 1'b1;
    start_frame(LIST_A, position + 4, PROGRAMS_A);
    start = cycle;
    while (!u_model.idle() && cycle - start < TIME_OUT) begin
      @(posedge clk);
    end
    waited = u_wait_check.pair_wait(pair);
    freed = u_model.slot_free_cycle[FREE];
    if (!u_model.idle()) begin
      $display("[bench] victim_r3_waiting_pair: pair %0d waited %0d cycles with enough candidates, and still waits %0d cycles after the credit of slot %0d",
               pair, waited, cycle - freed, FREE);
      fail($sformatf("victim_r3_waiting_pair: the pair that hits slots %0d and %0d never takes slot %0d, and the frame is not done after %0d cycles",
                     FIRST_HIT, SECOND_HIT, FREE, TIME_OUT));
      u_renderer.tile_credits = 1'b0;
      fresh_core("victim_r3_waiting_pair recovery");
      return;
    end
    $display("[bench] victim_r3_waiting_pair: pair %0d waited %0d cycles with enough candidates, its first draw went alone %0d cycles after the credit of slot %0d",
             pair, waited, u_model.pair_offer[pair] - freed, FREE);

    // Expect the earliest cycles of a slot that wins every comparison, since the hit slots stay out of the tree
    // The count reaches zero two cycles after the credit, and a miss can take the slot two cycles later in the
    // final and four in the base.
    latest = freed + 2 + (LRU_VICTIM ? 2 : 4) + LOOKUP_TO_OFFER;
    if (u_model.pair_offer[pair] > latest) begin
      fail($sformatf("victim_r3_waiting_pair: the first draw of pair %0d went %0d cycles after the credit of slot %0d, not within %0d",
                     pair, u_model.pair_offer[pair] - freed, FREE, latest - freed));
    end
    u_renderer.tile_credits = 1'b0;
    wait_credits(4000, "victim_r3_waiting_pair");
    check_frame("victim_r3_waiting_pair");
    taken = handle_slot(FRESH);
    $display("[bench] victim_r3_waiting_pair: the new program took slot %0d", taken);
    if (taken != FREE) begin
      fail($sformatf("victim_r3_waiting_pair: the new program took slot %0d, not slot %0d", taken, FREE));
    end
  endtask

  // Write every tag bit of every slot as 0 and as 1, and look each program up again
  task automatic test_tag_bits();
    logic [23:0] handles [DIR_ENTRIES];
    bit used [logic [23:0]];

    // Draw one handle per slot, then use the complements after a reset, which fills the slots in the same order
    $display("[bench] every tag bit of every slot");
    for (int number = 0; number < DIR_ENTRIES; number++) begin
      logic [63:0] mixed;
      mixed = mix64(64'(number) ^ 64'h7A61_0000);
      handles[number] = mixed[23:0];
      while (used.exists(handles[number]) || used.exists(~handles[number])) begin
        handles[number]++;
      end
      used[handles[number]] = 1'b1;
    end
    for (int round = 0; round < 2; round++) begin
      probe_ports();
      core_reset(16, 1'b1, 1'b0);
      check_after_core_reset("tag bits");
      clusters(MODE_RANDOM, 50);
      reg_write(REG_IRQ_ENABLE, 32'h7);
      for (int number = 0; number < DIR_ENTRIES; number++) begin
        logic [23:0] handle;
        handle = (round == 0) ? handles[number] : ~handles[number];
        put_draw(LIST_A, number, handle, handle);
      end
      run_frame(LIST_A, DIR_ENTRIES, PROGRAMS_A, "tag bits fill");
      run_frame(LIST_A, DIR_ENTRIES, PROGRAMS_A, "tag bits again");
      reg_expect(REG_PERF_MISSES, 32'hFFFF_FFFF, 32'h0, "tag bits: every program hits again");
    end
  endtask

  // Take each slot in turn and look up its old program in the next cycle, at every lookup position
  task automatic test_lookup_after_eviction();
    localparam int GROUP = 4;
    logic [23:0] first;
    logic [23:0] fresh;
    int unsigned holders [DIR_ENTRIES / GROUP][2 * GROUP];
    int group_slot [GROUP + 1];

    // Fill the directory with one allocation a cycle and hold every program
    $display("[bench] every old program looked up right after its slot is taken");
    invalidate_and_wait("eviction chain");
    renderer(100, 10, 40);
    first = 24'h057000;
    for (int unsigned position = 0; position < 2 * DIR_ENTRIES; position++) begin
      holders[position / (2 * GROUP)][position % (2 * GROUP)] = index_ahead(0);
      u_renderer.hold_index[index_ahead(0)] = 1'b1;
      put_draw(LIST_A, position, first + 24'(position / 2), first + 24'(position / 2));
    end
    start_frame(LIST_A, 2 * DIR_ENTRIES, PROGRAMS_A);
    wait_frames(8000, "eviction chain fill");
    check_frame("eviction chain fill");

    // Free four programs, which the ready list then holds in age order. A new program takes the oldest
    // slot, and each freed program, looked up in the next cycle, misses and takes the next one. The last
    // waits until the new program is credited and takes its slot. Member m is first looked up in
    // position m, behind the member before it, so that four passes put every slot under every position.
    fresh = first + 24'(DIR_ENTRIES);
    for (int pass = 0; pass < GROUP; pass++) begin
      for (int group = 0; group < DIR_ENTRIES / GROUP; group++) begin
        for (int member = 0; member < GROUP; member++) begin
          group_slot[member] = u_model.slot_of(u_model.program_address(PROGRAMS_A,
                                                                       first + 24'(GROUP * group + member)));
        end
        group_slot[GROUP] = group_slot[0];
        for (int draw = 0; draw < 2 * GROUP; draw++) begin
          u_renderer.release_index(holders[group][draw]);
        end
        wait_credits_except(2 * (DIR_ENTRIES - GROUP));

        // Use the members once more in member order, one pair each, so that the final's use order
        // matches the base's allocation order
        for (int member = 0; member < GROUP; member++) begin
          put_draw(LIST_A, 2 * member, first + 24'(GROUP * group + member), first + 24'(GROUP * group + member));
          put_draw(LIST_A, 2 * member + 1, first + 24'(GROUP * group + member), first + 24'(GROUP * group + member));
        end
        start_frame(LIST_A, 2 * GROUP, PROGRAMS_A);
        wait_frames(4000, "eviction chain order");
        wait_credits_except(2 * (DIR_ENTRIES - GROUP));
        check_frame("eviction chain order");
        cycles(100);
        put_draw(LIST_B, 0, fresh, fresh);
        put_draw(LIST_B, 1, fresh, fresh);
        for (int member = 0; member < GROUP; member++) begin
          logic [23:0] own;
          logic [23:0] previous;
          own = first + 24'(GROUP * group + member);
          previous = own - 24'd1;
          holders[group][2 * member] = index_ahead(0);
          u_renderer.hold_index[index_ahead(0)] = 1'b1;
          put_draw(LIST_B, 2 * member + 2, (member >= 1) ? previous : own, (member >= 2) ? previous : own);
          holders[group][2 * member + 1] = index_ahead(0);
          u_renderer.hold_index[index_ahead(0)] = 1'b1;
          put_draw(LIST_B, 2 * member + 3, (member >= 3) ? previous : own, own);
        end
        start_frame(LIST_B, 2 * (GROUP + 1), PROGRAMS_A);
        wait_frames(4000, "eviction chain");
        wait_credits_except(2 * DIR_ENTRIES);
        check_frame("eviction chain");
        reg_expect(REG_PERF_MISSES, 32'hFFFF_FFFF, 32'(GROUP + 1), "eviction chain: every freed program misses");
        if (u_model.slot_of(u_model.program_address(PROGRAMS_A, fresh)) != group_slot[0]) begin
          fail($sformatf("eviction chain: the new program did not take slot %0d of the oldest free program",
                         group_slot[0]));
        end
        for (int member = 0; member < GROUP; member++) begin
          int slot;
          slot = u_model.slot_of(u_model.program_address(PROGRAMS_A, first + 24'(GROUP * group + member)));
          if (slot != group_slot[member + 1]) begin
            fail($sformatf("eviction chain: program %06h took slot %0d, not slot %0d",
                           first + 24'(GROUP * group + member), slot, group_slot[member + 1]));
          end
        end
        fresh++;
      end
    end
    u_renderer.release_all();
    wait_credits(4000, "eviction chain");
  endtask

  // Hold most slots while the rest turn over past the 8-bit age limit, then free them as victims
  task automatic test_victim_ages();
    localparam int AGE_STEPS = 256;
    logic [23:0] first;
    int unsigned turning;
    int unsigned held;
    int unsigned count;
    int unsigned position;
    bit held_slot [int];

    // Start from a reset, so that no slot holds an age from before
    $display("[bench] victim ages past the saturation limit");
    probe_ports();
    core_reset(16, 1'b0, 1'b1);
    check_after_core_reset("victim ages");
    clusters(MODE_RANDOM, 50);
    reg_write(REG_IRQ_ENABLE, 32'h7);
    renderer(100, 10, 40);

    // Turning programs one a pair, held programs four a pair, then one new program a pair for AGE_STEPS pairs
    first = 24'h058000;
    held = 4 * ((DIR_ENTRIES - DIR_ENTRIES / 3) / 4);
    turning = DIR_ENTRIES - held;
    count = 2 * turning + held / 2 + 2 * AGE_STEPS;
    position = 0;
    for (int unsigned number = 0; number < turning; number++) begin
      put_draw(LIST_B, position, first + 24'(number), first + 24'(number));
      put_draw(LIST_B, position + 1, first + 24'(number), first + 24'(number));
      position += 2;
    end
    for (int unsigned number = turning; number < turning + held; number += 2) begin
      u_renderer.hold_index[index_ahead(0)] = 1'b1;
      put_draw(LIST_B, position, first + 24'(number), first + 24'(number + 1));
      position++;
    end
    for (int unsigned number = turning + held; number < turning + held + AGE_STEPS; number++) begin
      put_draw(LIST_B, position, first + 24'(number), first + 24'(number));
      put_draw(LIST_B, position + 1, first + 24'(number), first + 24'(number));
      position += 2;
    end
    start_frame(LIST_B, count, PROGRAMS_A);
    wait_frames(40000, "victim ages");
    wait_credits_except(held / 2);
    check_frame("victim ages");
    for (int unsigned number = turning; number < turning + held; number++) begin
      held_slot[u_model.slot_of(u_model.program_address(PROGRAMS_A, first + 24'(number)))] = 1'b1;
    end
    if (held_slot.num() != held) begin
      fail($sformatf("victim ages: %0d held programs share %0d slots", held, held_slot.num()));
    end

    // Every held slot has aged past the limit, so new programs take all of them before any turning slot
    u_renderer.release_all();
    wait_credits(2000, "victim ages");
    cycles(100);
    for (int unsigned number = 0; number < held; number++) begin
      put_draw(LIST_A, 2 * number, 24'h059000 + 24'(number), 24'h059000 + 24'(number));
      put_draw(LIST_A, 2 * number + 1, 24'h059000 + 24'(number), 24'h059000 + 24'(number));
    end
    run_frame(LIST_A, 2 * held, PROGRAMS_A, "victims past the age limit");
    for (int unsigned number = 0; number < held; number++) begin
      int slot;
      slot = u_model.slot_of(u_model.program_address(PROGRAMS_A, 24'h059000 + 24'(number)));
      if (!held_slot.exists(slot)) begin
        fail($sformatf("victim ages: new program %0d took slot %0d while a slot past the age limit was free", number,
                       slot));
      end
    end
  endtask

  // Start a case from a core reset
  task automatic fresh_core(string what);
    probe_ports();
    core_reset(16, 1'b0, 1'b1);
    check_after_core_reset(what);
    clusters(MODE_RANDOM, 50);
    reg_write(REG_IRQ_ENABLE, 32'h7);
    renderer(100, 10, 40);
  endtask

  // Find the slot of a program
  function automatic int handle_slot(logic [23:0] handle);
    return u_model.slot_of(u_model.program_address(PROGRAMS_A, handle));
  endfunction

  // Find the program in a slot
  function automatic int program_in_slot(logic [23:0] first, int unsigned count, int slot);
    for (int number = 0; number < int'(count); number++) begin
      if (handle_slot(first + 24'(number)) == slot) begin
        return number;
      end
    end
    return -1;
  endfunction

  // Count draw indices on
  function automatic int unsigned draw_after(int unsigned first_index, int unsigned offset);
    return (first_index + offset) % 32768;
  endfunction

  // Load programs and hold their draws
  task automatic fill_held(logic [23:0] first, int unsigned count, output int unsigned first_index);
    first_index = index_ahead(0);
    for (int unsigned number = 0; number < count; number++) begin
      u_renderer.hold_index[index_ahead(0)] = 1'b1;
      put_draw(LIST_B, number, first + 24'(number), first + 24'(number));
    end
    start_frame(LIST_B, count, PROGRAMS_A);
    wait_frames(20000, "victim fill");
    check_frame("victim fill");
  endtask

  // Run a frame beside held draws
  task automatic run_held(int unsigned count, int unsigned held, string what);
    start_frame(LIST_A, count, PROGRAMS_A);
    wait_frames(30000, what);
    wait_credits_except(held);
    check_frame(what);
  endtask

  // Start a frame and wait past its request
  task automatic start_and_wait(int unsigned count, int unsigned offset);
    list_request_cycle = 0;
    start_frame(LIST_A, count, PROGRAMS_A);
    while (list_request_cycle == 0) begin
      @(posedge clk);
    end
    while (cycle < list_request_cycle + offset) begin
      @(posedge clk);
    end
  endtask

  // Credit a slot ahead of a pair that uses it
  // A credit of two that arrives before the pair's lookup cycle finds one reference and is short, so the
  // error marks the lookup cycle at the ports. The other draws of the frame hit a second resident program.
  task automatic credit_meets_count(int unsigned offset, output bit error, input int unsigned count = 1,
                                    input int unsigned pair = 0);
    logic [31:0] data;
    int own;
    fresh_core("credit against lookup");
    u_renderer.hold_index[index_ahead(0)] = 1'b1;
    put_draw(LIST_B, 0, 24'h0E0F00, 24'h0E0F01);
    start_frame(LIST_B, 1, PROGRAMS_A);
    wait_frames(4000, "credit against lookup");
    check_frame("credit against lookup");
    own = handle_slot(24'h0E0F00);
    cycles(50);
    for (int unsigned position = 0; position < count; position++) begin
      if (position == 2 * pair) begin
        u_renderer.hold_index[index_ahead(0)] = 1'b1;
        put_draw(LIST_A, position, 24'h0E0F00, 24'h0E0F00);
      end else begin
        put_draw(LIST_A, position, 24'h0E0F01, 24'h0E0F01);
      end
    end
    start_and_wait(count, offset);
    u_renderer.force_credit(7'(own), 7'(own), 0);
    wait_frames(4000, "credit against lookup");
    cycles(40);
    reg_read(REG_IRQ_STATUS, data);
    error = data[EVENT_CREDIT_ERROR];
    reg_write(REG_IRQ_STATUS, 32'h7);
  endtask

  // Find the lookup offset of one pair in a frame
  task automatic find_lookup_offset(output int unsigned last_error, input int unsigned count = 1,
                                    input int unsigned pair = 0, input int unsigned low = 20,
                                    input int unsigned high = 90);
    bit error;
    credit_meets_count(low, error, count, pair);
    if (!error) begin
      fail($sformatf("credit against lookup: a credit %0d cycles after the request missed the lookup", low));
    end
    credit_meets_count(high, error, count, pair);
    if (error) begin
      fail($sformatf("credit against lookup: a credit %0d cycles after the request came before the lookup", high));
    end
    while (high - low > 1) begin
      int unsigned middle;
      middle = (low + high) / 2;
      credit_meets_count(middle, error, count, pair);
      if (error) begin
        low = middle;
      end else begin
        high = middle;
      end
    end
    last_error = low;
    $display("[bench] credit against lookup: credits up to %0d cycles after the draw-list request come first (pair %0d of %0d draws)",
             low, pair, count);
  endtask

  // Hit slots 7 and 3, then miss
  task automatic victim_lru_order();
    localparam logic [23:0] FIRST = 24'h0E1000;
    localparam logic [23:0] FRESH = 24'h0E10FF;
    int unsigned first_index;
    int late_use;
    int early_use;
    int taken;
    int expected;

    $display("[bench] victim_f1_lru_order");
    fresh_core("victim_f1_lru_order");
    fill_held(FIRST, DIR_ENTRIES, first_index);
    early_use = program_in_slot(FIRST, DIR_ENTRIES, 7);
    late_use = program_in_slot(FIRST, DIR_ENTRIES, 3);
    if (early_use < 0 || late_use < 0) begin
      fail("victim_f1_lru_order: slots 3 and 7 not filled");
      return;
    end
    u_renderer.release_index(draw_after(first_index, early_use));
    u_renderer.release_index(draw_after(first_index, late_use));
    wait_credits_except(DIR_ENTRIES - 2);

    // Hit slot 7, then slot 3
    put_draw(LIST_A, 0, FIRST + 24'(early_use), FIRST + 24'(early_use));
    run_held(1, DIR_ENTRIES - 2, "victim_f1_lru_order hit on slot 7");
    cycles(4900);
    put_draw(LIST_A, 0, FIRST + 24'(late_use), FIRST + 24'(late_use));
    run_held(1, DIR_ENTRIES - 2, "victim_f1_lru_order hit on slot 3");
    cycles(1000);

    // Miss once
    put_draw(LIST_A, 0, FRESH, FRESH);
    run_held(1, DIR_ENTRIES - 2, "victim_f1_lru_order miss");
    taken = handle_slot(FRESH);
    expected = LRU_VICTIM ? 7 : ((late_use < early_use) ? 3 : 7);
    $display("[bench] victim_f1_lru_order: the new program took slot %0d, expected %0d", taken, expected);
    if (taken != expected) begin
      fail($sformatf("victim_f1_lru_order: the new program took slot %0d, not slot %0d", taken, expected));
    end
    u_renderer.release_all();
    wait_credits(4000, "victim_f1_lru_order");
  endtask

  // Hit the turning slots
  task automatic use_spares(logic [23:0] last, int unsigned spares, int unsigned pairs, int unsigned held,
                            string what);
    for (int unsigned pair = 0; pair < pairs; pair++) begin
      logic [23:0] handle;
      handle = last - 24'(pair % spares);
      put_draw(LIST_A, 2 * pair, handle, handle);
      put_draw(LIST_A, 2 * pair + 1, handle, handle);
    end
    run_held(2 * pairs, held, what);
  endtask

  // Hit two slots far apart, then miss
  task automatic victim_long_idle();
    localparam logic [23:0] FIRST = 24'h0E2000;
    localparam logic [23:0] LATE = 24'h0E20F0;
    localparam logic [23:0] TURNING = 24'h0E2100;
    localparam logic [23:0] FRESH = 24'h0E2FFF;
    localparam int STEPS = 256;
    localparam int USES = 300;
    localparam int SPARES = 6;
    localparam int HIGH = 40;
    localparam int LOW = 1;
    int unsigned first_index;
    int unsigned late_index;
    int early;
    int reloaded;
    int taken;
    int expected;
    int unsigned held;

    $display("[bench] victim_f1_long_idle");
    fresh_core("victim_f1_long_idle");
    fill_held(FIRST, DIR_ENTRIES, first_index);
    early = program_in_slot(FIRST, DIR_ENTRIES, HIGH);
    reloaded = program_in_slot(FIRST, DIR_ENTRIES, LOW);
    if (early < 0 || reloaded < 0) begin
      fail("victim_f1_long_idle: slots not filled");
      return;
    end

    // Reload the low slot last
    u_renderer.release_index(draw_after(first_index, reloaded));
    wait_credits_except(DIR_ENTRIES - 1);
    late_index = index_ahead(0);
    u_renderer.hold_index[late_index] = 1'b1;
    put_draw(LIST_A, 0, LATE, LATE);
    run_held(1, DIR_ENTRIES, "victim_f1_long_idle reload");
    if (handle_slot(LATE) != LOW) begin
      fail($sformatf("victim_f1_long_idle: the only free slot was %0d, the new program took %0d", LOW,
                     handle_slot(LATE)));
    end

    // Free six slots to turn over
    held = DIR_ENTRIES;
    for (int slot = DIR_ENTRIES - 1; slot >= 0 && held > DIR_ENTRIES - SPARES; slot--) begin
      int number;
      number = program_in_slot(FIRST, DIR_ENTRIES, slot);
      if (slot != HIGH && slot != LOW && number >= 0) begin
        u_renderer.release_index(draw_after(first_index, number));
        held--;
      end
    end
    wait_credits_except(held);

    // Saturate the base ages
    $display("[bench] victim_f1_long_idle: %0d allocating pairs", STEPS);
    for (int unsigned pair = 0; pair < STEPS; pair++) begin
      put_draw(LIST_A, 2 * pair, TURNING + 24'(pair), TURNING + 24'(pair));
      put_draw(LIST_A, 2 * pair + 1, TURNING + 24'(pair), TURNING + 24'(pair));
    end
    run_held(2 * STEPS, held, "victim_f1_long_idle allocations");

    // Hit both slots far apart
    $display("[bench] victim_f1_long_idle: hits %0d use cycles apart", USES);
    put_draw(LIST_A, 0, FIRST + 24'(early), FIRST + 24'(early));
    run_held(1, held, "victim_f1_long_idle early hit");
    use_spares(TURNING + 24'(STEPS - 1), SPARES, USES, held, "victim_f1_long_idle uses");
    put_draw(LIST_A, 0, LATE, LATE);
    run_held(1, held, "victim_f1_long_idle late hit");
    use_spares(TURNING + 24'(STEPS - 1), SPARES, USES, held, "victim_f1_long_idle uses");

    // Free both and miss
    u_renderer.release_index(draw_after(first_index, early));
    u_renderer.release_index(late_index);
    wait_credits_except(held - 2);
    cycles(100);
    put_draw(LIST_A, 0, FRESH, FRESH);
    run_held(1, held - 2, "victim_f1_long_idle miss");
    taken = handle_slot(FRESH);
    expected = LRU_VICTIM ? HIGH : LOW;
    $display("[bench] victim_f1_long_idle: the new program took slot %0d, expected %0d", taken, expected);
    if (taken != expected) begin
      fail($sformatf("victim_f1_long_idle: the new program took slot %0d, not slot %0d", taken, expected));
    end
    u_renderer.release_all();
    wait_credits(4000, "victim_f1_long_idle");
  endtask

  // Free three slots as the list empties
  task automatic victim_group_runner_up(int unsigned lookup_offset);
    localparam logic [23:0] FIRST = 24'h0E3000;
    localparam logic [23:0] PARK = 24'h0E30FF;
    localparam logic [23:0] LATE = 24'h0E30F0;
    localparam logic [23:0] FRESH = 24'h0E3100;
    localparam int OLDEST = 5;
    localparam int OTHER_GROUP = 8;
    localparam int YOUNGEST = 6;
    int list_slots [4];
    int younger_taken;
    int unsigned sweep;

    // Sweep the credit over the first pair's lookup
    // The ports do not show when the three slots meet the base tree's stages, so the base's case is
    // required at one offset at least and any two of the three slots are accepted at the others.
    $display("[bench] victim_f2_group_runner_up");
    list_slots = '{0, 2, 3, 4};
    younger_taken = 0;
    sweep = 0;
    for (int offset = int'(lookup_offset) - 7; offset <= int'(lookup_offset) - 1; offset++) begin
      int unsigned first_index;
      int unsigned late_index;
      int park;
      int number [3];
      int taken [2];
      int among;

      // Fill beside a parking program
      fresh_core("victim_f2_group_runner_up");
      first_index = index_ahead(0);
      for (int unsigned position = 0; position < DIR_ENTRIES - 1; position++) begin
        u_renderer.hold_index[index_ahead(0)] = 1'b1;
        put_draw(LIST_B, position, FIRST + 24'(position), PARK);
      end
      start_frame(LIST_B, DIR_ENTRIES - 1, PROGRAMS_A);
      wait_frames(20000, "victim_f2_group_runner_up fill");
      check_frame("victim_f2_group_runner_up fill");
      park = handle_slot(PARK);
      number[0] = program_in_slot(FIRST, DIR_ENTRIES - 1, OLDEST);
      number[1] = program_in_slot(FIRST, DIR_ENTRIES - 1, OTHER_GROUP);
      number[2] = program_in_slot(FIRST, DIR_ENTRIES - 1, YOUNGEST);
      if (park == OLDEST || park == OTHER_GROUP || park == YOUNGEST || park == list_slots[0] ||
          park == list_slots[1] || park == list_slots[2] || park == list_slots[3] || number[0] < 0 ||
          number[1] < 0 || number[2] < 0) begin
        fail($sformatf("victim_f2_group_runner_up: the parking program took slot %0d", park));
        return;
      end

      // Reload slot 6 last
      u_renderer.release_index(draw_after(first_index, number[2]));
      wait_credits_except(DIR_ENTRIES - 2);
      late_index = index_ahead(0);
      u_renderer.hold_index[late_index] = 1'b1;
      put_draw(LIST_A, 0, LATE, PARK);
      run_held(1, DIR_ENTRIES - 1, "victim_f2_group_runner_up reload");
      if (handle_slot(LATE) != YOUNGEST) begin
        fail($sformatf("victim_f2_group_runner_up: the only free slot was %0d, the new program took %0d", YOUNGEST,
                       handle_slot(LATE)));
      end

      // Fill the ready list
      foreach (list_slots[index]) begin
        u_renderer.release_index(draw_after(first_index, program_in_slot(FIRST, DIR_ENTRIES - 1, list_slots[index])));
      end
      wait_credits_except(DIR_ENTRIES - 5);
      cycles(100);
      if (!u_model.victim_older(list_slots[3], OLDEST) || !u_model.victim_older(OLDEST, OTHER_GROUP) ||
          !u_model.victim_older(OTHER_GROUP, YOUNGEST)) begin
        fail("victim_f2_group_runner_up: the slots are not in the order of the case");
      end

      // Empty the list, then miss twice
      put_draw(LIST_A, 0, FRESH + 24'(8 * sweep), FRESH + 24'(8 * sweep + 1));
      put_draw(LIST_A, 1, FRESH + 24'(8 * sweep + 2), FRESH + 24'(8 * sweep + 3));
      put_draw(LIST_A, 2, FRESH + 24'(8 * sweep + 4), FRESH + 24'(8 * sweep + 5));
      put_draw(LIST_A, 3, FRESH + 24'(8 * sweep + 4), FRESH + 24'(8 * sweep + 5));
      start_and_wait(4, offset);
      u_renderer.force_credit(7'(OLDEST), 7'(OTHER_GROUP));
      u_renderer.force_credit(7'(YOUNGEST), 7'(park));
      u_renderer.forget_index(draw_after(first_index, number[0]));
      u_renderer.forget_index(draw_after(first_index, number[1]));
      u_renderer.forget_index(late_index);
      wait_frames(4000, "victim_f2_group_runner_up");

      // Return the parking references
      u_renderer.force_credit(7'(park), 7'(park));
      wait_credits_except(DIR_ENTRIES - 8);
      check_frame("victim_f2_group_runner_up");
      taken[0] = handle_slot(FRESH + 24'(8 * sweep + 4));
      taken[1] = handle_slot(FRESH + 24'(8 * sweep + 5));
      $display("[bench] victim_f2_group_runner_up: credit %0d cycles after the request, slots %0d and %0d", offset,
               taken[0], taken[1]);

      // Accept any two of the three in the base
      among = 0;
      foreach (taken[index]) begin
        if (taken[index] == OLDEST || taken[index] == OTHER_GROUP || taken[index] == YOUNGEST) begin
          among++;
        end
      end
      if (!LRU_VICTIM && among == 2 && taken[0] != taken[1]) begin
        if (taken[0] == OLDEST && taken[1] == YOUNGEST) begin
          younger_taken++;
        end
      end else if (taken[0] != OLDEST || taken[1] != OTHER_GROUP) begin
        fail($sformatf("victim_f2_group_runner_up: the second pair took slots %0d and %0d, not %0d and %0d", taken[0],
                       taken[1], OLDEST, OTHER_GROUP));
      end
      u_renderer.release_all();
      wait_credits(4000, "victim_f2_group_runner_up");
      sweep++;
    end

    // Expect the younger slot once in the base
    if (!LRU_VICTIM && younger_taken == 0) begin
      fail($sformatf("victim_f2_group_runner_up: the base never took slots %0d and %0d over slot %0d", OLDEST, YOUNGEST,
                     OTHER_GROUP));
    end
  endtask

  // Free the oldest slot just before a miss
  task automatic victim_release_lag(int unsigned lookup_offset);
    localparam logic [23:0] FIRST = 24'h0E4000;
    localparam logic [23:0] FRESH = 24'h0E4100;
    localparam int OLDEST = 0;
    int lag;

    // A credit at lookup_offset arrives one cycle before the lookup. The count reads zero three cycles
    // after a credit, and the slot enters the list at the end of that cycle in the final and two cycles
    // later in the base. So the miss takes the slot for credits up to lookup_offset - 3 in the final and
    // lookup_offset - 5 in the base. The ports show this offset, not the lookup cycle itself.
    $display("[bench] victim_f3_release_lag");
    lag = LRU_VICTIM ? 3 : 5;
    for (int offset = int'(lookup_offset) - 6; offset <= int'(lookup_offset) - 2; offset++) begin
      int unsigned first_index;
      int oldest;
      int taken;
      bit expected;

      // Fill the ready list with slots 1 to 4
      fresh_core("victim_f3_release_lag");
      fill_held(FIRST, DIR_ENTRIES, first_index);
      oldest = program_in_slot(FIRST, DIR_ENTRIES, OLDEST);
      for (int slot = 1; slot <= 4; slot++) begin
        u_renderer.release_index(draw_after(first_index, program_in_slot(FIRST, DIR_ENTRIES, slot)));
      end
      wait_credits_except(DIR_ENTRIES - 4);
      cycles(100);

      // Free slot 0 and miss
      put_draw(LIST_A, 0, FRESH + 24'(offset), FRESH + 24'(offset));
      start_and_wait(1, offset);
      u_renderer.force_credit(7'(OLDEST), 7'(OLDEST), 0);
      u_renderer.forget_index(draw_after(first_index, oldest));
      wait_frames(4000, "victim_f3_release_lag");
      wait_credits_except(DIR_ENTRIES - 5);
      check_frame("victim_f3_release_lag");
      taken = handle_slot(FRESH + 24'(offset));
      expected = (offset <= int'(lookup_offset) - lag);
      $display("[bench] victim_f3_release_lag: credit %0d cycles after the request, the miss took slot %0d", offset,
               taken);
      if (taken != OLDEST && expected) begin
        fail($sformatf("victim_f3_release_lag: with a credit %0d cycles after the request, slot %0d came too late",
                       offset, OLDEST));
      end
      if (taken == OLDEST && !expected) begin
        fail($sformatf("victim_f3_release_lag: with a credit %0d cycles after the request, slot %0d came too early",
                       offset, OLDEST));
      end
      u_renderer.release_all();
      wait_credits(4000, "victim_f3_release_lag");
    end
  endtask

  // Free a waiting pair's two hit slots and its only candidate around the pair's first lookup
  task automatic victim_mask_alignment(int unsigned lookup_offset);
    localparam logic [23:0] FIRST = 24'h0E9400;
    localparam logic [23:0] FRESH = 24'h0E9500;
    localparam int FIRST_HIT = 0;
    localparam int SECOND_HIT = 8;
    localparam int FREE = 16;
    localparam int EARLIEST = -5;
    localparam int LATEST = 2;
    int base_take [EARLIEST:LATEST];
    int unsigned first_index;
    int unsigned tile_index;
    int number [3];
    int taken;
    int lag;
    int expected;
    int zero;

    // Sweep the end of the cycle in which the three counts reach zero, counted from the pair's first lookup
    // A credit at lookup_offset arrives one cycle before that lookup, and a count reads zero three cycles
    // after its credit. In the base, the mask holds the pair's hit slots from cycle 1, so a hit slot that
    // stage 1 registers earlier can still win stage 2 and is then cancelled, which costs slot 16 one or two
    // cycles. A mask one cycle late lengthens the wait at cycles -2 and 0, and a mask without its register
    // shortens it at -3 and -1. The final lists slot 16 one cycle after its count reads zero.
    base_take = '{3, 4, 5, 4, 5, 4, 5, 6};
    $display("[bench] victim_e1_mask_alignment");
    for (zero = EARLIEST; zero <= LATEST; zero++) begin
      logic [23:0] fresh;
      int offset;
      longint unsigned freed;
      fresh = FRESH + 24'(zero - EARLIEST);
      offset = int'(lookup_offset) + zero - 1;

      // Hold every slot, the three of the case by two draws of their own
      fresh_core("victim_e1_mask_alignment");
      fill_held(FIRST, DIR_ENTRIES, first_index);
      number[0] = program_in_slot(FIRST, DIR_ENTRIES, FIRST_HIT);
      number[1] = program_in_slot(FIRST, DIR_ENTRIES, SECOND_HIT);
      number[2] = program_in_slot(FIRST, DIR_ENTRIES, FREE);
      if (number[0] < 0 || number[1] < 0 || number[2] < 0) begin
        fail("victim_e1_mask_alignment: slots 0, 8 and 16 not filled");
        return;
      end
      tile_index = index_ahead(0);
      u_renderer.hold_index[index_ahead(0)] = 1'b1;
      put_draw(LIST_A, 0, FIRST + 24'(number[0]), FIRST + 24'(number[1]));
      u_renderer.hold_index[index_ahead(0)] = 1'b1;
      put_draw(LIST_A, 1, FIRST + 24'(number[2]), FIRST + 24'(number[2]));
      run_held(2, DIR_ENTRIES + 2, "victim_e1_mask_alignment hold");
      foreach (number[index]) begin
        u_renderer.release_index(draw_after(first_index, number[index]));
      end
      wait_credits_except(DIR_ENTRIES - 1);
      cycles(100);
      if (!u_model.victim_older(FIRST_HIT, SECOND_HIT) || !u_model.victim_older(SECOND_HIT, FREE)) begin
        fail("victim_e1_mask_alignment: slots 0, 8 and 16 are not in the order of the case");
      end

      // Hit two of the three and miss, and free all three at the chosen offset
      put_draw(LIST_A, 0, FIRST + 24'(number[0]), FIRST + 24'(number[1]));
      put_draw(LIST_A, 1, fresh, fresh);
      start_and_wait(2, offset);
      u_renderer.force_credit(7'(FIRST_HIT), 7'(SECOND_HIT));
      u_renderer.force_credit(7'(FREE), 7'(FREE));
      u_renderer.forget_index(tile_index);
      u_renderer.forget_index(draw_after(tile_index, 1));
      wait_frames(4000, "victim_e1_mask_alignment");
      freed = u_model.slot_free_cycle[FREE];
      lag = int'(longint'(u_model.pair_offer[0]) - longint'(freed)) - LOOKUP_TO_OFFER - 2 + zero;
      wait_credits_except(DIR_ENTRIES - 3);
      check_frame("victim_e1_mask_alignment");
      taken = handle_slot(fresh);

      // Compare the cycle of the lookup that took slot 16
      expected = LRU_VICTIM ? ((zero + 2 > 0) ? zero + 2 : 0) : base_take[zero];
      $display("[bench] victim_e1_mask_alignment: counts zero at the end of cycle %0d of the pair, slot %0d taken in cycle %0d",
               zero, taken, lag);
      if (taken != FREE) begin
        fail($sformatf("victim_e1_mask_alignment: the new program took slot %0d, not slot %0d", taken, FREE));
      end else if (lag != expected) begin
        fail($sformatf("victim_e1_mask_alignment: with the counts at zero at the end of cycle %0d, the pair took slot %0d in cycle %0d, not %0d",
                       zero, FREE, lag, expected));
      end
      u_renderer.release_all();
      wait_credits(4000, "victim_e1_mask_alignment");
    end
  endtask

  // Miss after a run of hits from reset
  task automatic victim_free_rotation();
    localparam logic [23:0] FIRST = 24'h0E5000;
    int most;

    // Vary the run of hits, because the ports do not show the phase of the base tree's rotation
    $display("[bench] victim_f4_free_rotation");
    most = 0;
    for (int extra = 0; extra < 8; extra++) begin
      int unsigned position;
      logic [23:0] base;
      int taken;
      int below;
      bit used [int];

      // Write four misses, hits, four misses and one
      fresh_core("victim_f4_free_rotation");
      base = FIRST + 24'(16 * extra);
      put_draw(LIST_A, 0, base, base + 24'd1);
      put_draw(LIST_A, 1, base + 24'd2, base + 24'd3);
      position = 2;
      for (int hit = 0; hit < 12 + extra; hit++) begin
        put_draw(LIST_A, position, base + 24'(hit % 4), base + 24'((hit + 1) % 4));
        put_draw(LIST_A, position + 1, base + 24'((hit + 2) % 4), base + 24'((hit + 3) % 4));
        position += 2;
      end
      put_draw(LIST_A, position, base + 24'd4, base + 24'd5);
      put_draw(LIST_A, position + 1, base + 24'd6, base + 24'd7);
      put_draw(LIST_A, position + 2, base + 24'd8, base + 24'd8);
      put_draw(LIST_A, position + 3, base + 24'd8, base + 24'd8);
      run_frame(LIST_A, position + 4, PROGRAMS_A, "victim_f4_free_rotation");

      // Count the free slots below the last new program
      for (int number = 0; number < 8; number++) begin
        used[handle_slot(base + 24'(number))] = 1'b1;
      end
      taken = handle_slot(base + 24'd8);
      below = 0;
      for (int slot = 0; slot < taken; slot++) begin
        if (!used.exists(slot)) begin
          below++;
        end
      end
      $display("[bench] victim_f4_free_rotation: %0d hit pairs, the last new program took slot %0d over %0d free slots",
               12 + extra, taken, below);
      if (below > (LRU_VICTIM ? 0 : 3)) begin
        fail($sformatf("victim_f4_free_rotation: the new program passed over %0d lower free slots", below));
      end
      most = (below > most) ? below : most;
    end

    // Expect three in the base once
    if (!LRU_VICTIM && most != 3) begin
      fail($sformatf("victim_f4_free_rotation: the base passed over at most %0d free slots, the case gives 3", most));
    end
  endtask

  // Hit the next pick while missing
  task automatic victim_hit_pick_wait();
    localparam logic [23:0] FIRST = 24'h0E6000;
    localparam logic [23:0] FRESH = 24'h0E6100;
    int next;
    int after;
    int next_number;
    int taken;

    $display("[bench] victim_hit_pick_wait");
    fresh_core("victim_hit_pick_wait");
    for (int unsigned number = 0; number < DIR_ENTRIES; number++) begin
      put_draw(LIST_B, number, FIRST + 24'(number), FIRST + 24'(number));
    end
    run_frame(LIST_B, DIR_ENTRIES, PROGRAMS_A, "victim_hit_pick_wait fill");
    cycles(100);

    // Find the fifth and sixth slot in the victim order
    next = -1;
    after = -1;
    for (int slot = 0; slot < DIR_ENTRIES; slot++) begin
      if (u_model.victim_rank(slot) == 4) begin
        next = slot;
      end
      if (u_model.victim_rank(slot) == 5) begin
        after = slot;
      end
    end
    next_number = program_in_slot(FIRST, DIR_ENTRIES, next);
    if (next < 0 || after < 0 || next_number < 0) begin
      fail("victim_hit_pick_wait: victim order unknown");
      return;
    end

    // Empty the list, then hit and miss
    put_draw(LIST_A, 0, FRESH, FRESH + 24'd1);
    put_draw(LIST_A, 1, FRESH + 24'd2, FRESH + 24'd3);
    put_draw(LIST_A, 2, FIRST + 24'(next_number), FRESH + 24'd4);
    put_draw(LIST_A, 3, FIRST + 24'(next_number), FRESH + 24'd4);
    start_frame(LIST_A, 4, PROGRAMS_A);
    wait_frames(4000, "victim_hit_pick_wait");
    if (!u_model.idle()) begin
      fail("victim_hit_pick_wait: the pair waits for ever, because the only pick it could take is the slot it hits");
      fresh_core("victim_hit_pick_wait recovery");
      return;
    end
    wait_credits(4000, "victim_hit_pick_wait");
    check_frame("victim_hit_pick_wait");
    taken = handle_slot(FRESH + 24'd4);
    $display("[bench] victim_hit_pick_wait: the new program took slot %0d beside the hit on slot %0d", taken, next);
    if (LRU_VICTIM && taken != after) begin
      fail($sformatf("victim_hit_pick_wait: the new program took slot %0d, not slot %0d", taken, after));
    end
  endtask

  // Fill every slot and free four younger ones into the ready list
  task automatic fill_list_younger(string what, logic [23:0] first, output int unsigned first_index,
                                   output int entries [4], output int freed [2]);
    entries = '{20, 21, 22, 23};
    freed = '{5, 6};
    fresh_core(what);
    fill_held(first, DIR_ENTRIES, first_index);
    foreach (entries[index]) begin
      u_renderer.release_index(draw_after(first_index, program_in_slot(first, DIR_ENTRIES, entries[index])));
    end
    wait_credits_except(DIR_ENTRIES - 4);
    cycles(100);

    // Sort the list oldest first
    for (int index = 1; index < 4; index++) begin
      for (int other = index; other > 0 && u_model.victim_older(entries[other], entries[other - 1]); other--) begin
        int slot;
        slot = entries[other];
        entries[other] = entries[other - 1];
        entries[other - 1] = slot;
      end
    end

    // Order slots 5 and 6 oldest first
    // The base's tree can allocate slot 6 before slot 5 during the fill.
    if (u_model.victim_older(freed[1], freed[0])) begin
      freed = '{6, 5};
    end
    if (!u_model.victim_older(freed[1], entries[0])) begin
      fail($sformatf("%s: slot %0d is not older than the list", what, freed[1]));
    end
  endtask

  // Fill every slot with two programs a draw and free four younger ones into the ready list
  // Draw n holds programs 2n and 2n + 1. The list takes the slots of draws 10 and 11, and draws 2 and 3 hold
  // the four older slots that one credit cycle frees.
  task automatic fill_four_younger(string what, logic [23:0] first, output int unsigned first_index,
                                   output int entries [4], output int freed [4], output int freed_draws [2]);
    int list_draws [2];
    list_draws = '{10, 11};
    freed_draws = '{2, 3};
    fresh_core(what);
    first_index = index_ahead(0);
    for (int unsigned number = 0; number < DIR_ENTRIES / 2; number++) begin
      u_renderer.hold_index[index_ahead(0)] = 1'b1;
      put_draw(LIST_B, number, first + 24'(2 * number), first + 24'(2 * number + 1));
    end
    start_frame(LIST_B, DIR_ENTRIES / 2, PROGRAMS_A);
    wait_frames(20000, what);
    check_frame(what);
    for (int index = 0; index < 2; index++) begin
      for (int half = 0; half < 2; half++) begin
        entries[2 * index + half] = handle_slot(first + 24'(2 * list_draws[index] + half));
        freed[2 * index + half] = handle_slot(first + 24'(2 * freed_draws[index] + half));
      end
      u_renderer.release_index(draw_after(first_index, list_draws[index]));
    end
    wait_credits_except(DIR_ENTRIES / 2 - 2);
    cycles(100);

    // Sort both sets oldest first
    for (int index = 1; index < 4; index++) begin
      for (int other = index; other > 0; other--) begin
        int slot;
        if (u_model.victim_older(entries[other], entries[other - 1])) begin
          slot = entries[other];
          entries[other] = entries[other - 1];
          entries[other - 1] = slot;
        end
        if (u_model.victim_older(freed[other], freed[other - 1])) begin
          slot = freed[other];
          freed[other] = freed[other - 1];
          freed[other - 1] = slot;
        end
      end
    end
    if (!u_model.victim_older(freed[3], entries[0])) begin
      fail($sformatf("%s: slot %0d is not older than the list", what, freed[3]));
    end
  endtask

  // Free four old slots in one credit cycle while the list is full
  task automatic victim_release_together(int unsigned pair_offset);
    localparam logic [23:0] FIRST = 24'h0E7000;
    localparam logic [23:0] FRESH = 24'h0E7100;
    int delay;

    // Step the first pair's lookup over the cycles after the four counts reach zero
    // Counted from the cycle at whose end the counts reach zero, step s looks the first pair up in cycle s
    // in the final and in cycle s + 2 in the base. The second pair follows a cycle later, and a credit at
    // pair_offset reaches the pins a cycle before the first lookup.
    $display("[bench] victim_r1_release_together");
    delay = LRU_VICTIM ? 0 : 2;
    for (int step = 0; step <= 3; step++) begin
      int unsigned first_index;
      int entries [4];
      int freed [4];
      int freed_draws [2];
      logic [23:0] base;
      int offset;
      int lookup;
      int taken [8];
      int expected [8];

      fill_four_younger("victim_r1_release_together", FIRST, first_index, entries, freed, freed_draws);

      // Write two pairs of four misses
      base = FRESH + 24'(8 * step);
      for (int position = 0; position < 4; position++) begin
        put_draw(LIST_A, position, base + 24'(2 * position), base + 24'(2 * position + 1));
      end

      // Credit both draws in one cycle, which brings four counts to zero
      offset = int'(pair_offset) - 1 - step - delay;
      lookup = step + delay;
      start_and_wait(4, offset);
      foreach (freed_draws[index]) begin
        u_renderer.force_credit(7'(freed[2 * index]), 7'(freed[2 * index + 1]));
        u_renderer.forget_index(draw_after(first_index, freed_draws[index]));
      end
      wait_frames(4000, "victim_r1_release_together");
      wait_credits_except(DIR_ENTRIES / 2 - 4);
      check_frame("victim_r1_release_together");
      foreach (taken[index]) begin
        taken[index] = handle_slot(base + 24'(index));
      end
      $display("[bench] victim_r1_release_together: first lookup in cycle %0d, credit %0d cycles after the request, pairs took %0d %0d %0d %0d and %0d %0d %0d %0d",
               lookup, offset, taken[0], taken[1], taken[2], taken[3], taken[4], taken[5], taken[6], taken[7]);

      // Expect all four freed slots from cycle 2 in the final
      // A first pair in cycle 0 or 1 takes the list, and the second pair waits until cycle 2.
      if (LRU_VICTIM) begin
        if (lookup >= 2) begin
          expected = '{freed[0], freed[1], freed[2], freed[3], entries[0], entries[1], entries[2], entries[3]};
        end else begin
          expected = '{entries[0], entries[1], entries[2], entries[3], freed[0], freed[1], freed[2], freed[3]};
        end
        if (taken != expected) begin
          fail($sformatf("victim_r1_release_together: first lookup in cycle %0d, the pairs took %0d %0d %0d %0d and %0d %0d %0d %0d, not %0d %0d %0d %0d and %0d %0d %0d %0d",
                         lookup, taken[0], taken[1], taken[2], taken[3], taken[4], taken[5], taken[6], taken[7],
                         expected[0], expected[1], expected[2], expected[3], expected[4], expected[5], expected[6],
                         expected[7]));
        end
      end

      // Expect the oldest freed slot from cycle 4 in the base, and the list before
      if (!LRU_VICTIM && lookup < 4 &&
          (taken[0] != entries[0] || taken[1] != entries[1] || taken[2] != entries[2] || taken[3] != entries[3])) begin
        fail($sformatf("victim_r1_release_together: first lookup in cycle %0d, the first pair took %0d %0d %0d %0d, not the list %0d %0d %0d %0d",
                       lookup, taken[0], taken[1], taken[2], taken[3], entries[0], entries[1], entries[2], entries[3]));
      end
      if (!LRU_VICTIM && lookup >= 4 && taken[0] != freed[0]) begin
        fail($sformatf("victim_r1_release_together: first lookup in cycle %0d, the first miss took slot %0d, not the freed slot %0d",
                       lookup, taken[0], freed[0]));
      end
      u_renderer.release_all();
      wait_credits(4000, "victim_r1_release_together");
    end
  endtask

  // Replace the youngest entry in the cycle that a pair takes or hits it
  task automatic victim_replace_taken(int unsigned pair_offset);
    localparam logic [23:0] FIRST = 24'h0E8000;
    localparam logic [23:0] FRESH = 24'h0E8100;
    int delay;

    // Step the first pair's lookup as in victim_r1_release_together
    // The younger of slots 5 and 6 reaches a count of zero at the end of cycle 0, and the older one a cycle
    // later. At step 1 the younger one's pick replaces the youngest entry while the first pair takes or hits
    // it. If that pick were lost, the second pair would wait a cycle and take the older slot or the oldest
    // entry instead.
    $display("[bench] victim_r2_replace_taken");
    delay = LRU_VICTIM ? 0 : 2;
    for (int hit = 0; hit < 2; hit++) begin
      for (int step = 0; step <= (hit ? 2 : 3); step++) begin
        int unsigned first_index;
        int entries [4];
        int freed [2];
        int later;
        int picked;
        logic [23:0] base;
        int offset;
        int taken [5];
        int expected [5];
        string how;

        how = hit ? "hit" : "taken";
        fill_list_younger("victim_r2_replace_taken", FIRST, first_index, entries, freed);
        later = freed[0];
        picked = freed[1];

        // Write four misses or four hits on the youngest entry, then one miss
        // The hit case never loads the first four fresh programs, so their slots read -1.
        base = FRESH + 24'(8 * (4 * hit + step));
        for (int position = 0; position < 2; position++) begin
          if (hit) begin
            logic [23:0] youngest;
            youngest = FIRST + 24'(program_in_slot(FIRST, DIR_ENTRIES, entries[3]));
            put_draw(LIST_A, position, youngest, youngest);
          end else begin
            put_draw(LIST_A, position, base + 24'(2 * position), base + 24'(2 * position + 1));
          end
        end
        put_draw(LIST_A, 2, base + 24'd4, base + 24'd4);
        put_draw(LIST_A, 3, base + 24'd4, base + 24'd4);

        // Free the younger slot, and the older one a cycle later when the first pair takes
        offset = int'(pair_offset) - 1 - step - delay;
        start_and_wait(4, offset);
        u_renderer.force_credit(7'(picked), 7'(picked));
        u_renderer.forget_index(draw_after(first_index, program_in_slot(FIRST, DIR_ENTRIES, picked)));
        if (!hit) begin
          @(posedge clk);
          u_renderer.force_credit(7'(later), 7'(later));
          u_renderer.forget_index(draw_after(first_index, program_in_slot(FIRST, DIR_ENTRIES, later)));
        end
        wait_frames(4000, "victim_r2_replace_taken");
        wait_credits_except(DIR_ENTRIES - (hit ? 5 : 6));
        check_frame("victim_r2_replace_taken");
        foreach (taken[index]) begin
          taken[index] = handle_slot(base + 24'(index));
        end

        // Expect the written pick at step 1
        // At step 3 the base's tree brings the youngest entry back before the second youngest, because a
        // slot replaced in the list stays out of stage 1 for a cycle and the second youngest leaves later.
        if (hit) begin
          expected = '{-1, -1, -1, -1, (step == 0) ? entries[0] : picked};
        end else begin
          case (step)
            0, 1: expected = '{entries[0], entries[1], entries[2], entries[3], picked};
            2: expected = '{picked, entries[0], entries[1], entries[2], later};
            default: expected = '{later, picked, entries[0], entries[1], LRU_VICTIM ? entries[2] : entries[3]};
          endcase
        end
        $display("[bench] victim_r2_replace_taken: youngest entry %s, step %0d, credit %0d cycles after the request, the second pair took slot %0d",
                 how, step, offset, taken[4]);
        if (taken != expected) begin
          fail($sformatf("victim_r2_replace_taken: youngest entry %s, step %0d, the pairs took %0d %0d %0d %0d and %0d, not %0d %0d %0d %0d and %0d",
                         how, step, taken[0], taken[1], taken[2], taken[3], taken[4], expected[0], expected[1],
                         expected[2], expected[3], expected[4]));
        end
        u_renderer.release_all();
        wait_credits(4000, "victim_r2_replace_taken");
      end
    end
  endtask

  // Run the victim cases
  task automatic test_victim_cases();
    int unsigned lookup_offset;
    int unsigned pair_offset [2];
    victim_lru_order();
    victim_long_idle();
    find_lookup_offset(lookup_offset);
    victim_group_runner_up(lookup_offset);
    victim_release_lag(lookup_offset);
    victim_mask_alignment(lookup_offset);
    victim_free_rotation();
    victim_hit_pick_wait();

    // Find both lookups of a frame of two pairs
    for (int pair = 0; pair < 2; pair++) begin
      find_lookup_offset(pair_offset[pair], 4, pair, lookup_offset - 6, lookup_offset + 6);
    end
    if (pair_offset[1] != pair_offset[0] + 1) begin
      fail($sformatf("credit against lookup: the pairs of a four-draw frame are looked up %0d cycles apart, not 1",
                     int'(pair_offset[1]) - int'(pair_offset[0])));
    end
    victim_release_together(pair_offset[0]);
    victim_replace_taken(pair_offset[0]);
  endtask

  // Wait for the credits of all draws but a known number that stay held
  task automatic wait_credits_except(int unsigned held);
    longint unsigned start;
    start = cycle;
    while (u_model.uncredited > held) begin
      @(posedge clk);
      if (cycle - start > 4000) begin
        fail($sformatf("%0d draws still not credited", u_model.uncredited));
        return;
      end
    end
  endtask

  // Run the reference count cases
  task automatic test_refs();
    logic [31:0] data;
    logic [39:0] vertex_program;
    int vertex_slot;
    int equal_slot;
    int beyond [6];
    int unsigned first_index;
    int good_slot [2];

    renderer(100, 10, 40);
    clusters(MODE_RANDOM, 60);

    // A tile of 600 draws on one vertex program, held until release stops at 256
    $display("[bench] 600-draw tile on one vertex program");
    for (int unsigned position = 0; position < 600; position++) begin
      put_draw(LIST_A, position, 24'h050000, 24'h050100 + 24'(position % 4), position == 599);
    end
    vertex_program = PROGRAMS_A + {7'd0, 24'h050000, 9'd0};
    u_renderer.hold_all = 1'b1;
    start_frame(LIST_A, 600, PROGRAMS_A);
    for (int round = 0; round < 2; round++) begin
      longint unsigned start;
      start = cycle;
      while (u_model.uncredited > UNCREDITED_MAX / 2 && round != 0 && cycle - start < 2000) begin
        @(posedge clk);
      end
      while (u_model.uncredited < UNCREDITED_MAX && cycle - start < 6000) begin
        @(posedge clk);
      end
      if (u_model.uncredited != UNCREDITED_MAX) begin
        fail($sformatf("release stopped at %0d uncredited draws, not 256", u_model.uncredited));
      end
      cycles(300);
      if (u_model.uncredited != UNCREDITED_MAX) begin
        fail($sformatf("release went on to %0d uncredited draws", u_model.uncredited));
      end
      reg_read(REG_PERF_DRAWS, data);
      u_renderer.release_all();
    end
    u_renderer.hold_all = 1'b0;
    u_renderer.release_all();
    wait_frames(8000, "600-draw tile");
    wait_credits(4000, "600-draw tile");
    check_frame("600-draw tile");
    reg_expect(REG_IRQ_STATUS, 32'h4, 32'h0, "no credit error after the tile");

    // A credit for the vertex slot, now at zero, is an error
    $display("[bench] credit errors");
    vertex_slot = u_model.slot_of(vertex_program);
    if (vertex_slot < 0) begin
      fail("vertex slot of the tile unknown");
      vertex_slot = 0;
    end
    u_renderer.force_credit(7'(vertex_slot), 7'(vertex_slot));
    cycles(40);
    reg_expect(REG_IRQ_STATUS, 32'h4, 32'h4, "CREDIT_ERROR after a credit to a zero count");
    reg_write(REG_IRQ_STATUS, 32'h4);
    cycles(40);
    reg_expect(REG_IRQ_STATUS, 32'h4, 32'h0, "CREDIT_ERROR cleared");

    // Slots at or beyond DIR_ENTRIES, including the largest 6-bit slot and the first 7-bit one
    beyond = '{DIR_ENTRIES, DIR_ENTRIES + 9, 63, 64, 100, 127};
    foreach (beyond[round]) begin
      logic [6:0] slot;
      if (beyond[round] < DIR_ENTRIES) begin
        continue;
      end
      slot = 7'(beyond[round]);
      u_renderer.force_credit(slot, slot);
      cycles(40);
      reg_expect(REG_IRQ_STATUS, 32'h4, 32'h4, $sformatf("CREDIT_ERROR after a credit to slot %0d", slot));
      reg_write(REG_IRQ_STATUS, 32'h4);
    end

    // Each credit position alone beyond DIR_ENTRIES, beside a good reference in the other field
    $display("[bench] one credit position beyond the directory");
    first_index = index_ahead(0);
    put_draw(LIST_A, 0, 24'h054000, 24'h054000);
    put_draw(LIST_A, 1, 24'h054001, 24'h054001);
    u_renderer.hold_all = 1'b1;
    start_frame(LIST_A, 2, PROGRAMS_A);
    wait_frames(4000, "one credit position beyond");
    u_renderer.hold_all = 1'b0;
    check_frame("one credit position beyond");
    good_slot[0] = u_model.slot_of(u_model.program_address(PROGRAMS_A, 24'h054000));
    good_slot[1] = u_model.slot_of(u_model.program_address(PROGRAMS_A, 24'h054001));
    for (int position = 0; position < 4; position++) begin
      logic [6:0] beyond_slot;
      logic [6:0] good;
      beyond_slot = 7'(DIR_ENTRIES + position);
      good = 7'(good_slot[position / 2]);
      if (position % 2 == 0) begin
        u_renderer.force_credit(beyond_slot, good, position / 2);
      end else begin
        u_renderer.force_credit(good, beyond_slot, position / 2);
      end
      cycles(40);
      reg_expect(REG_IRQ_STATUS, 32'h4, 32'h4, $sformatf("CREDIT_ERROR after slot %0d in credit position %0d",
                                                         beyond_slot, position));
      reg_write(REG_IRQ_STATUS, 32'h4);
      cycles(10);
      reg_expect(REG_IRQ_STATUS, 32'h4, 32'h0, "CREDIT_ERROR cleared");
    end
    u_renderer.forget_index(first_index);
    u_renderer.forget_index((first_index + 1) % 32768);

    // Every slot must still be free: as many new programs as entries, held together
    $display("[bench] every slot free after the errors");
    u_renderer.hold_all = 1'b1;
    for (int unsigned position = 0; position < DIR_ENTRIES; position++) begin
      put_draw(LIST_B, position, 24'h051000 + 24'(position), 24'h051000 + 24'(position));
    end
    start_frame(LIST_B, DIR_ENTRIES, PROGRAMS_A);
    wait_frames(12000, "every slot held after credit errors");
    u_renderer.hold_all = 1'b0;
    u_renderer.release_all();
    wait_credits(4000, "every slot held");
    check_frame("every slot held");
    reg_expect(REG_IRQ_STATUS, 32'h4, 32'h0, "no credit error after every slot was held");

    // A draw with equal handles is credited twice correctly, then once too often
    $display("[bench] equal handles credited twice");
    put_draw(LIST_A, 0, 24'h052000, 24'h052000);
    run_frame(LIST_A, 1, PROGRAMS_A, "equal handles");
    reg_expect(REG_IRQ_STATUS, 32'h4, 32'h0, "no credit error after an equal-handle draw");
    equal_slot = u_model.slot_of(PROGRAMS_A + {7'd0, 24'h052000, 9'd0});
    if (equal_slot < 0) begin
      fail("slot of the equal-handle draw unknown");
      equal_slot = 0;
    end
    u_renderer.force_credit(7'(equal_slot), 7'(equal_slot));
    cycles(40);
    reg_expect(REG_IRQ_STATUS, 32'h4, 32'h4, "CREDIT_ERROR after a second credit of an equal-handle draw");
    reg_write(REG_IRQ_STATUS, 32'h4);

    // One frame more to show that the block still runs
    list_random(LIST_B, 300, 24'h053000, 40, 30);
    run_frame(LIST_B, 300, PROGRAMS_A, "after credit errors");

    test_victim_cases();
  endtask

  // Run the fetch port cases
  task automatic test_fetch();
    longint unsigned earlier [4];
    longint unsigned low;
    longint unsigned high;

    // Hold sixteen programs for the ports
    renderer(100, 10, 40);
    u_renderer.hold_all = 1'b1;
    for (int unsigned position = 0; position < 16; position++) begin
      put_draw(LIST_A, position, 24'h060000 + 24'(position), 24'h060000 + 24'(position));
    end
    start_frame(LIST_A, 16, PROGRAMS_A);
    wait_frames(6000, "fetch setup");
    cycles(100);

    // One port alone answers in exactly five cycles
    $display("[bench] one port, no conflict");
    u_model.exact_latency = 1'b1;
    u_cluster0.mode = MODE_RANDOM;
    u_cluster0.valid_percent = 100;
    cycles(300);
    u_cluster0.valid_percent = 40;
    cycles(300);
    drain_reads();

    // Four ports on four banks every cycle
    $display("[bench] four ports, four banks");
    clusters(MODE_BANKS);
    cycles(20);
    u_model.full_rate = 1'b1;
    u_model.open_window();
    cycles(500);
    u_model.close_window();
    u_model.full_rate = 1'b0;
    if (u_model.window_responses < 4 * 500 - 8) begin
      fail($sformatf("four ports on four banks returned %0d reads in 500 cycles", u_model.window_responses));
    end
    drain_reads();
    u_model.exact_latency = 1'b0;

    // Four ports on one bank: round-robin with bounded waits
    $display("[bench] four ports, one bank");
    for (int port = 0; port < 4; port++) begin
      earlier[port] = u_model.port_responses[port];
    end
    clusters(MODE_SAME_BANK);
    cycles(800);
    drain_reads();
    low = '1;
    high = 0;
    for (int port = 0; port < 4; port++) begin
      longint unsigned count;
      count = u_model.port_responses[port] - earlier[port];
      low = (count < low) ? count : low;
      high = (count > high) ? count : high;
    end
    $display("[bench] one bank: %0d to %0d reads per port in 800 cycles", low, high);
    if (high - low > 8 || low < 150) begin
      fail($sformatf("one bank shared unfairly: %0d to %0d reads per port", low, high));
    end

    // Two ports on one bank, two on another
    u_cluster0.mode = MODE_SAME_BANK;
    u_cluster1.mode = MODE_SAME_BANK;
    u_cluster2.mode = MODE_SAME_BANK;
    u_cluster3.mode = MODE_SAME_BANK;
    u_cluster2.same_bank = BANKS - 1;
    u_cluster3.same_bank = BANKS - 1;
    cycles(300);
    drain_reads();
    u_cluster2.same_bank = 0;
    u_cluster3.same_bank = 0;

    // Reads against program writes, on held, unheld and loading slots
    $display("[bench] ports against program fills");
    u_renderer.hold_all = 1'b0;
    u_renderer.release_all();
    clusters(MODE_RANDOM, 100, 15);
    list_random(LIST_B, 600, 24'h061000, 120, 25);
    start_frame(LIST_B, 600, PROGRAMS_A);
    wait_frames(30000, "fills");
    clusters(MODE_RANDOM, 70, 5);
    wait_credits(4000, "fills");
    check_frame("fills");

    // Every port every cycle on random banks, with fills
    $display("[bench] every port every cycle with fills");
    clusters(MODE_RANDOM, 100, 0);
    list_random(LIST_A, 500, 24'h062000, 100, 10);
    run_frame(LIST_A, 500, PROGRAMS_A, "every port every cycle");
    drain_reads();
    if (u_model.checked_reads < 1000) begin
      fail($sformatf("only %0d reads had their data checked", u_model.checked_reads));
    end
  endtask

  // Traffic for a reset to cut into
  task automatic start_traffic(logic [39:0] base, int unsigned count, logic [23:0] first, int unsigned pool);
    renderer(85, 5, 80);
    clusters(MODE_RANDOM, 60, 5);
    list_random(base, count, first, pool, 20);
    start_frame(base, count, PROGRAMS_A);
  endtask

  // Put the bench models into probe mode around a reset
  task automatic probe_ports();
    clusters(MODE_PROBE);
  endtask

  // Check the state that a core reset leaves
  task automatic check_after_core_reset(string what);
    logic [31:0] data;
    cycles(40);
    reg_expect(REG_STATUS, 32'h7, 32'h0, {what, ": STATUS after the core reset"});
    reg_expect(REG_IRQ_STATUS, 32'h7, 32'h0, {what, ": IRQ_STATUS after the core reset"});
    reg_expect(REG_PERF_DRAWS, 32'hFFFF_FFFF, 32'h0, {what, ": PERF_DRAWS after the core reset"});
    reg_expect(REG_PERF_HITS, 32'hFFFF_FFFF, 32'h0, {what, ": PERF_HITS after the core reset"});
    reg_expect(REG_PERF_MISSES, 32'hFFFF_FFFF, 32'h0, {what, ": PERF_MISSES after the core reset"});
    reg_read(REG_PERF_READS, data);
  endtask

  // Settle a START that a reset may have lost
  task automatic settle_uncertain(string what);
    cycles(400);
    u_model.resolve_uncertain();
    wait_frames(20000, what);
    wait_credits(4000, what);
    drain_reads();
    cycles(40);
    reg_write(REG_IRQ_STATUS, 32'h7);
  endtask

  task automatic test_reset_core();
    logic [31:0] data;
    logic [1:0] response;

    // Core reset alone in mid-traffic, on both phases
    for (int phase = 0; phase < 2; phase++) begin
      $display("[bench] core reset in mid-traffic, phase %0d", phase);
      start_traffic(LIST_A, 800, 24'h070000 + 24'(phase * 256), 90);
      cycles(700 + 37 * phase);
      probe_ports();
      fork
        core_reset(40, phase[0], !phase[0]);
        begin
          cycles(12);
          reg_expect(REG_STATUS, 32'h4, 32'h4, "STATUS.CORE_RESET in the core reset");
        end
      join
      check_after_core_reset("core reset");
      clusters(MODE_RANDOM, 50);
      list_cycle(LIST_B, 64, 24'h071000, 8, 24'h071100, 4);
      run_frame(LIST_B, 64, PROGRAMS_A, "frame after the core reset");
    end

    // START written during the core reset waits and then runs
    for (int phase = 0; phase < 2; phase++) begin
      $display("[bench] START written during the core reset, release phase %0d", phase);
      list_cycle(LIST_B, 40, 24'h072000, 4, 24'h072100, 4);
      reg_write(REG_DRAW_BASE_LO, LIST_B[31:0]);
      reg_write(REG_DRAW_BASE_HI, {24'd0, LIST_B[39:32]});
      reg_write(REG_DRAW_COUNT, 40);
      reg_write(REG_PROG_BASE_LO, PROGRAMS_A[31:0]);
      reg_write(REG_PROG_BASE_HI, {24'd0, PROGRAMS_A[39:32]});
      probe_ports();
      fork
        core_reset(16, 1'b0, phase[0]);
        begin
          cycles(6);
          reg_write(REG_CTRL, 32'h1);
          if (!rst_n) begin
            fail("START write completed while the core was in reset");
          end
        end
      join
      clusters(MODE_RANDOM, 50);
      wait_frames(6000, "START during the core reset");
      wait_credits(2000, "START during the core reset");
      check_frame("START during the core reset");
    end

    // START written in the first cycle after the core reset, on each offset and phase
    for (int offset = 0; offset < 4; offset++) begin
      $display("[bench] START written %0d cycles after the core reset", offset);
      list_cycle(LIST_A, 24, 24'h073000, 3, 24'h073100, 2);
      reg_write(REG_DRAW_BASE_LO, LIST_A[31:0]);
      reg_write(REG_DRAW_BASE_HI, {24'd0, LIST_A[39:32]});
      reg_write(REG_DRAW_COUNT, 24);
      probe_ports();
      core_reset(16, offset[0], offset[1]);
      cycles(offset);
      reg_write(REG_CTRL, 32'h1);
      clusters(MODE_RANDOM, 50);
      wait_frames(6000, "START after the core reset");
      wait_credits(2000, "START after the core reset");
      check_frame("START after the core reset");
    end

    // Core reset in each cycle of a START transfer: the frame runs once or not at all
    for (int offset = 0; offset < 8; offset++) begin
      $display("[bench] core reset %0d cycles after a START write", offset);
      list_cycle(LIST_B, 30, 24'h074000, 3, 24'h074100, 3);
      reg_write(REG_DRAW_BASE_LO, LIST_B[31:0]);
      reg_write(REG_DRAW_BASE_HI, {24'd0, LIST_B[39:32]});
      reg_write(REG_DRAW_COUNT, 30);
      write_data_cycle = 0;
      fork
        begin
          logic [1:0] start_response;
          reg_write_response(REG_CTRL, 32'h1, 4'hF, start_response);
        end
        begin
          while (write_data_cycle == 0) begin
            @(posedge clk);
          end
          cycles(offset / 2);
          probe_ports();
          core_reset(16, offset[0], !offset[0]);
        end
      join
      clusters(MODE_RANDOM, 40);
      settle_uncertain("START cut by the core reset");
      reg_write(REG_IRQ_ENABLE, 32'h7);
    end

    // Fetch requests and reads of registers while the core is in reset
    $display("[bench] register reads during the core reset");
    probe_ports();
    fork
      core_reset(30, 1'b1, 1'b0);
      begin
        cycles(10);
        reg_read_response(REG_DRAW_COUNT, data, response);
        if (response != 2'd0 || data != 32'd30) begin
          fail($sformatf("DRAW_COUNT read during the core reset: %08h response %0d", data, response));
        end
        reg_expect(REG_STATUS, 32'h4, 32'h4, "STATUS.CORE_RESET");
      end
    join
    drain_reads();
    check_after_core_reset("core reset with probes");
  endtask

  task automatic test_reset_cfg();
    logic [31:0] data;

    // A short frame leaves DONE set
    renderer(100, 5, 40);
    list_cycle(LIST_B, 20, 24'h080000, 4, 24'h080100, 2);
    start_frame(LIST_B, 20, PROGRAMS_A);
    wait_frames(6000, "frame before the configuration reset");
    cycles(40);
    reg_expect(REG_IRQ_STATUS, 32'h1, 32'h1, "DONE before the configuration reset");

    // Configuration reset alone in mid-traffic, on both phases
    for (int phase = 0; phase < 2; phase++) begin
      $display("[bench] configuration reset in mid-traffic, phase %0d", phase);
      reg_write(REG_IRQ_ENABLE, 32'h7);
      start_traffic(LIST_A, 1600, 24'h081000 + 24'(phase * 256), 30);
      cycles(400 + 23 * phase);
      fork
        cfg_reset(16, phase[0], phase[0]);
        begin
          logic [31:0] probe;
          cycles(11);
          reg_read(REG_STATUS, probe);
          if (!cfg_rst_n) begin
            fail("a read was answered in the configuration reset");
          end
        end
      join
      cycles(20);
      reg_expect(REG_IRQ_STATUS, 32'h7, 32'h0, "IRQ_STATUS after the configuration reset");
      reg_expect(REG_IRQ_ENABLE, 32'hFFFF_FFFF, 32'h0, "IRQ_ENABLE after the configuration reset");
      reg_expect(REG_DRAW_BASE_LO, 32'hFFFF_FFFF, 32'h0, "DRAW_BASE_LO after the configuration reset");
      reg_expect(REG_DRAW_BASE_HI, 32'hFFFF_FFFF, 32'h0, "DRAW_BASE_HI after the configuration reset");
      reg_expect(REG_DRAW_COUNT, 32'hFFFF_FFFF, 32'h0, "DRAW_COUNT after the configuration reset");
      reg_expect(REG_PROG_BASE_LO, 32'hFFFF_FFFF, 32'h0, "PROG_BASE_LO after the configuration reset");
      reg_expect(REG_PROG_BASE_HI, 32'hFFFF_FFFF, 32'h0, "PROG_BASE_HI after the configuration reset");
      reg_expect(REG_CTRL, 32'hFFFF_FFFF, 32'h0, "CTRL after the configuration reset");
      reg_expect(REG_STATUS, 32'h1, 32'h1, "STATUS.BUSY: the frame goes on");
      reg_write(REG_IRQ_ENABLE, 32'h7);
      wait_frames(20000, "frame across the configuration reset");
      wait_credits(4000, "frame across the configuration reset");
      check_frame("frame across the configuration reset");
    end

    // Configuration reset in each cycle of a START transfer
    clusters(MODE_RANDOM, 40);
    for (int offset = 0; offset < 8; offset++) begin
      $display("[bench] configuration reset %0d cycles after a START write", offset);
      list_cycle(LIST_B, 30, 24'h082000, 3, 24'h082100, 3);
      reg_write(REG_DRAW_BASE_LO, LIST_B[31:0]);
      reg_write(REG_DRAW_BASE_HI, {24'd0, LIST_B[39:32]});
      reg_write(REG_DRAW_COUNT, 30);
      reg_write(REG_PROG_BASE_LO, PROGRAMS_A[31:0]);
      reg_write(REG_PROG_BASE_HI, {24'd0, PROGRAMS_A[39:32]});
      write_data_cycle = 0;
      fork
        begin
          logic [1:0] start_response;
          reg_write_response(REG_CTRL, 32'h1, 4'hF, start_response);
        end
        begin
          while (write_data_cycle == 0) begin
            @(posedge clk);
          end
          cycles(offset / 2);
          cfg_reset(16, offset[0], !offset[0]);
        end
      join
      settle_uncertain("START cut by the configuration reset");
      reg_write(REG_IRQ_ENABLE, 32'h7);
    end

    // A frame runs normally afterwards
    list_random(LIST_A, 200, 24'h083000, 30, 20);
    run_frame(LIST_A, 200, PROGRAMS_A, "frame after configuration resets");
    reg_read(REG_PERF_READS, data);
  endtask

  task automatic test_reset_both();
    // Random traffic, then both resets at the minimum length on each phase
    for (int phase = 0; phase < 2; phase++) begin
      $display("[bench] both resets at minimum length from random traffic, phase %0d", phase);
      u_l2.interleave = 1'b1;
      u_l2.gap_percent = 10;
      start_traffic(LIST_A, 1000, 24'h090000 + 24'(phase * 512), 100);
      cycles(600 + pick(600));
      probe_ports();
      list_cycle(LIST_B, 50, 24'h091000, 5, 24'h091100, 5);
      fork
        both_reset(16, phase[0], phase[0]);
        begin
          cycles(4);
          reg_write(REG_DRAW_BASE_LO, LIST_B[31:0]);
        end
      join
      u_model.resolve_uncertain();
      check_after_core_reset("both resets");
      u_l2.interleave = 1'b0;
      u_l2.gap_percent = 0;
      reg_write(REG_IRQ_ENABLE, 32'h7);
      clusters(MODE_RANDOM, 50);
      run_frame(LIST_B, 50, PROGRAMS_A, "frame after both resets");
    end

    // Both resets in each cycle of a START transfer: the command is gone
    for (int offset = 0; offset < 8; offset++) begin
      $display("[bench] both resets %0d cycles after a START write", offset);
      list_cycle(LIST_A, 30, 24'h092000, 3, 24'h092100, 3);
      reg_write(REG_DRAW_BASE_LO, LIST_A[31:0]);
      reg_write(REG_DRAW_BASE_HI, {24'd0, LIST_A[39:32]});
      reg_write(REG_DRAW_COUNT, 30);
      reg_write(REG_PROG_BASE_LO, PROGRAMS_A[31:0]);
      reg_write(REG_PROG_BASE_HI, {24'd0, PROGRAMS_A[39:32]});
      write_data_cycle = 0;
      fork
        begin
          logic [1:0] start_response;
          reg_write_response(REG_CTRL, 32'h1, 4'hF, start_response);
        end
        begin
          while (write_data_cycle == 0) begin
            @(posedge clk);
          end
          cycles(offset / 2);
          probe_ports();
          both_reset(16, offset[0], !offset[0]);
        end
      join
      u_model.resolve_uncertain();
      cycles(300);
      if (!u_model.idle()) begin
        fail("a frame runs after both resets cut its START");
      end
      check_after_core_reset("both resets in a START transfer");
      reg_write(REG_IRQ_ENABLE, 32'h7);
    end

    // Access in the first cycle: START presented during both resets
    $display("[bench] START presented during both resets");
    list_cycle(LIST_B, 50, 24'h093000, 5, 24'h093100, 5);
    probe_ports();
    fork
      both_reset(16, 1'b1, 1'b0);
      begin
        cycles(20);
        reg_write(REG_DRAW_BASE_LO, LIST_B[31:0]);
        reg_write(REG_DRAW_BASE_HI, {24'd0, LIST_B[39:32]});
        reg_write(REG_DRAW_COUNT, 50);
        reg_write(REG_PROG_BASE_LO, PROGRAMS_B[31:0]);
        reg_write(REG_PROG_BASE_HI, {24'd0, PROGRAMS_B[39:32]});
        reg_write(REG_CTRL, 32'h1);
      end
    join
    clusters(MODE_RANDOM, 50);
    reg_write(REG_IRQ_ENABLE, 32'h7);
    wait_frames(8000, "START after both resets");
    wait_credits(2000, "START after both resets");
    check_frame("START after both resets");
  endtask

  // Wait for a stopped block to settle and check what it released
  task automatic check_stopped(string what);
    int unsigned limit;
    cycles(1500);
    limit = u_model.release_limit();
    $display("[bench] %s: %0d draws released, %0d releasable", what, u_model.head_taken(), limit);
    if (u_model.head_taken() != limit) begin
      fail($sformatf("%s: %0d draws released, %0d had their programs and entries before the error", what,
                     u_model.head_taken(), limit));
    end
    if (limit == 0) begin
      fail($sformatf("%s: the case released nothing", what));
    end
    reg_expect(REG_STATUS, 32'h3, 32'h3, {what, ": STATUS busy and stopped"});
    reg_expect(REG_IRQ_STATUS, 32'h3, 32'h2, {what, ": IRQ_STATUS.READ_ERROR"});
    if (!irq) begin
      fail({what, ": irq low after a read error"});
    end
  endtask

  task automatic test_errors();
    renderer(100, 10, 40);
    clusters(MODE_RANDOM, 50);

    // Error on a program load, answered DECERR
    $display("[bench] read error on ID 0");
    for (int unsigned position = 0; position < 300; position++) begin
      if (position < 80) begin
        put_draw(LIST_A, position, 24'h0A0000 + 24'(position % 4), 24'h0A0010 + 24'(position % 2));
      end else begin
        put_draw(LIST_A, position, 24'h0A0100 + 24'(position / 8), 24'h0A0010);
      end
    end
    u_l2.inject_error(1'b0, 10, 5, 2'd3);
    start_frame(LIST_A, 300, PROGRAMS_A);
    check_stopped("error on ID 0");
    u_renderer.release_all();
    cycles(200);
    probe_ports();
    core_reset(16, 1'b0, 1'b0);
    check_after_core_reset("recovery from the ID 0 error");
    clusters(MODE_RANDOM, 50);
    reg_write(REG_IRQ_ENABLE, 32'h7);
    list_random(LIST_B, 200, 24'h0A1000, 30, 20);
    run_frame(LIST_B, 200, PROGRAMS_A, "frame after the ID 0 error");

    // Error on an early program load while many loads are still queued, answered EXOKAY
    // Any response but OKAY is an error, so EXOKAY on a plain read stops the block too.
    $display("[bench] read error on ID 0 with loads queued");
    for (int unsigned position = 0; position < 120; position++) begin
      if (position < 24) begin
        put_draw(LIST_A, position, 24'h0A4000 + 24'(2 * position), 24'h0A4001 + 24'(2 * position));
      end else begin
        put_draw(LIST_A, position, 24'h0A4000 + 24'(position % 48), 24'h0A4000);
      end
    end
    u_l2.inject_error(1'b0, 3, 7, 2'd1);
    start_frame(LIST_A, 120, PROGRAMS_A);
    check_stopped("error on ID 0 with loads queued");
    u_renderer.release_all();
    cycles(200);
    probe_ports();
    core_reset(16, 1'b1, 1'b0);
    check_after_core_reset("recovery from the second ID 0 error");
    clusters(MODE_RANDOM, 50);
    reg_write(REG_IRQ_ENABLE, 32'h7);

    // Error on a draw-list read, answered SLVERR
    $display("[bench] read error on ID 1");
    for (int unsigned position = 0; position < 400; position++) begin
      put_draw(LIST_A, position, 24'h0A2000 + 24'(position % 3), 24'h0A2010 + 24'(position % 5));
    end
    u_l2.inject_error(1'b1, 11, 3);
    start_frame(LIST_A, 400, PROGRAMS_A);
    check_stopped("error on ID 1");
    u_renderer.release_all();
    cycles(200);
    probe_ports();
    core_reset(16, 1'b1, 1'b1);
    check_after_core_reset("recovery from the ID 1 error");
    clusters(MODE_RANDOM, 50);
    reg_write(REG_IRQ_ENABLE, 32'h7);
    list_random(LIST_B, 200, 24'h0A3000, 30, 20);
    run_frame(LIST_B, 200, PROGRAMS_A, "frame after the ID 1 error");
  endtask

  // Run the register cases
  task automatic test_regs();
    logic [31:0] data;
    logic [1:0] response;
    int unsigned frames_before;
    logic [11:0] unmapped [8];

    // Reset values of every register
    $display("[bench] reset values");
    reg_expect(REG_CTRL, 32'hFFFF_FFFF, 32'h0, "CTRL reset");
    reg_expect(REG_STATUS, 32'hFFFF_FFFF, 32'h0, "STATUS reset");
    reg_expect(REG_IRQ_STATUS, 32'hFFFF_FFFF, 32'h0, "IRQ_STATUS reset");
    reg_expect(REG_IRQ_ENABLE, 32'hFFFF_FFFF, 32'h0, "IRQ_ENABLE reset");
    reg_expect(REG_DRAW_BASE_LO, 32'hFFFF_FFFF, 32'h0, "DRAW_BASE_LO reset");
    reg_expect(REG_DRAW_BASE_HI, 32'hFFFF_FFFF, 32'h0, "DRAW_BASE_HI reset");
    reg_expect(REG_DRAW_COUNT, 32'hFFFF_FFFF, 32'h0, "DRAW_COUNT reset");
    reg_expect(REG_PROG_BASE_LO, 32'hFFFF_FFFF, 32'h0, "PROG_BASE_LO reset");
    reg_expect(REG_PROG_BASE_HI, 32'hFFFF_FFFF, 32'h0, "PROG_BASE_HI reset");
    reg_expect(REG_PERF_DRAWS, 32'hFFFF_FFFF, 32'h0, "PERF_DRAWS reset");
    reg_expect(REG_PERF_HITS, 32'hFFFF_FFFF, 32'h0, "PERF_HITS reset");
    reg_expect(REG_PERF_MISSES, 32'hFFFF_FFFF, 32'h0, "PERF_MISSES reset");
    reg_expect(REG_PERF_READS, 32'hFFFF_FFFF, 32'h0, "PERF_READS reset");
    reg_expect(REG_CONFIG, 32'hFFFF_FFFF, {16'd0, 8'(BANKS), 8'(DIR_ENTRIES)}, "CONFIG");

    // Read-write registers: all ones, patterns and single byte lanes
    $display("[bench] read-write registers and strobes");
    reg_write(REG_DRAW_BASE_LO, 32'hFFFF_FFFF);
    reg_write(REG_DRAW_BASE_HI, 32'hFFFF_FFFF);
    reg_write(REG_DRAW_COUNT, 32'hFFFF_FFFF);
    reg_write(REG_PROG_BASE_LO, 32'hFFFF_FFFF);
    reg_write(REG_PROG_BASE_HI, 32'hFFFF_FFFF);
    reg_write(REG_IRQ_ENABLE, 32'hFFFF_FFFF);
    reg_expect(REG_DRAW_BASE_LO, 32'hFFFF_FFFF, 32'hFFFF_FF00, "DRAW_BASE_LO ones");
    reg_expect(REG_DRAW_BASE_HI, 32'hFFFF_FFFF, 32'h0000_00FF, "DRAW_BASE_HI ones");
    reg_expect(REG_DRAW_COUNT, 32'hFFFF_FFFF, 32'h000F_FFFF, "DRAW_COUNT ones");
    reg_expect(REG_PROG_BASE_LO, 32'hFFFF_FFFF, 32'hFFFF_FE00, "PROG_BASE_LO ones");
    reg_expect(REG_PROG_BASE_HI, 32'hFFFF_FFFF, 32'h0000_00FF, "PROG_BASE_HI ones");
    reg_expect(REG_IRQ_ENABLE, 32'hFFFF_FFFF, 32'h0000_0007, "IRQ_ENABLE ones");
    for (int lane = 0; lane < 4; lane++) begin
      reg_write(REG_DRAW_BASE_LO, 32'h0000_0000, 4'(1 << lane));
      reg_write(REG_PROG_BASE_LO, 32'h0000_0000, 4'(1 << lane));
      reg_write(REG_DRAW_COUNT, 32'h0000_0000, 4'(1 << lane));
      reg_read(REG_DRAW_BASE_LO, data);
      reg_read(REG_PROG_BASE_LO, data);
      reg_read(REG_DRAW_COUNT, data);
    end
    reg_write(REG_DRAW_BASE_HI, 32'h0000_0000, 4'b1110);
    reg_read(REG_DRAW_BASE_HI, data);
    reg_write(REG_DRAW_BASE_HI, 32'h0000_0000, 4'b0001);
    reg_write(REG_DRAW_BASE_LO, 32'hA5C3_9600);
    reg_write(REG_DRAW_COUNT, 32'h0005_A5A5, 4'b0101);
    reg_write(REG_PROG_BASE_LO, 32'h5A3C_6E00, 4'b1010);
    reg_read(REG_DRAW_BASE_LO, data);
    reg_read(REG_DRAW_COUNT, data);
    reg_read(REG_PROG_BASE_LO, data);
    reg_write(REG_IRQ_ENABLE, 32'h0000_0005, 4'b0010);
    reg_read(REG_IRQ_ENABLE, data);
    reg_write(REG_IRQ_ENABLE, 32'h0000_0005, 4'b0001);
    reg_read(REG_IRQ_ENABLE, data);

    // Address bits 1:0 are ignored
    reg_write(REG_DRAW_COUNT | 12'h3, 32'h0000_1234);
    reg_expect(REG_DRAW_COUNT | 12'h1, 32'hFFFF_FFFF, 32'h0000_1234, "DRAW_COUNT through address bits 1:0");

    // Read-only registers ignore writes
    reg_write_response(REG_STATUS, 32'hFFFF_FFFF, 4'hF, response);
    reg_write_response(REG_PERF_DRAWS, 32'hFFFF_FFFF, 4'hF, response);
    reg_write_response(REG_CONFIG, 32'hFFFF_FFFF, 4'hF, response);
    reg_expect(REG_STATUS, 32'hFFFF_FFFF, 32'h0, "STATUS after a write");
    reg_expect(REG_PERF_DRAWS, 32'hFFFF_FFFF, 32'h0, "PERF_DRAWS after a write");
    reg_expect(REG_CONFIG, 32'hFFFF_FFFF, {16'd0, 8'(BANKS), 8'(DIR_ENTRIES)}, "CONFIG after a write");

    // A second transfer offered at once waits for the first response
    $display("[bench] transfers offered back to back");
    write_behind_write(REG_DRAW_BASE_LO, 32'h1234_5600, REG_PROG_BASE_LO, 32'h9876_5400);
    read_behind_read(REG_DRAW_BASE_LO, REG_PROG_BASE_LO);
    write_behind_write(REG_DRAW_COUNT, 32'h0000_0777, REG_DRAW_COUNT, 32'h0000_1234);
    read_behind_read(REG_DRAW_COUNT, REG_CONFIG);

    // Unmapped addresses answer SLVERR and write nothing
    $display("[bench] unmapped addresses");
    unmapped = '{12'h01C, 12'h028, 12'h02C, 12'h044, 12'h0FC, 12'h100, 12'h810, 12'hFFC};
    foreach (unmapped[i]) begin
      reg_write_response(unmapped[i], 32'hFFFF_FFFF, 4'hF, response);
      if (response != 2'd2) begin
        fail($sformatf("write to %03h answered %0d", unmapped[i], response));
      end
      reg_read_response(unmapped[i], data, response);
      if (response != 2'd2 || data != 0) begin
        fail($sformatf("read of %03h answered %0d with %08h", unmapped[i], response, data));
      end
    end
    reg_expect(REG_DRAW_COUNT, 32'hFFFF_FFFF, 32'h0000_1234, "DRAW_COUNT after unmapped writes");
    reg_expect(REG_IRQ_ENABLE, 32'hFFFF_FFFF, 32'h0000_0005, "IRQ_ENABLE after unmapped writes");

    // Complete an empty frame at once, then clear DONE only by W1C with its strobe
    $display("[bench] W1C and irq");
    reg_write(REG_IRQ_ENABLE, 32'h0);
    start_frame(LIST_A, 0, PROGRAMS_A);
    cycles(60);
    reg_expect(REG_IRQ_STATUS, 32'hFFFF_FFFF, 32'h1, "DONE after an empty frame");
    reg_expect(REG_STATUS, 32'h1, 32'h0, "BUSY after an empty frame");
    reg_write(REG_IRQ_STATUS, 32'h0);
    reg_write(REG_IRQ_STATUS, 32'h1, 4'b1110);
    reg_expect(REG_IRQ_STATUS, 32'h1, 32'h1, "DONE after writes that clear nothing");
    if (irq) begin
      fail("irq high with IRQ_ENABLE clear");
    end
    reg_write(REG_IRQ_ENABLE, 32'h1);
    cycles(8);
    if (!irq) begin
      fail("irq low with DONE set and enabled");
    end
    reg_write(REG_IRQ_ENABLE, 32'h6);
    cycles(8);
    if (irq) begin
      fail("irq high with DONE disabled");
    end
    reg_write(REG_IRQ_ENABLE, 32'h7);
    reg_write(REG_IRQ_STATUS, 32'h1);
    cycles(8);
    reg_expect(REG_IRQ_STATUS, 32'h1, 32'h0, "DONE after W1C");
    if (irq) begin
      fail("irq high after W1C");
    end

    // Frames ending on both clk phases, each posted while the one before runs
    $display("[bench] START on each clk phase");
    renderer(100, 5, 30);
    clusters(MODE_RANDOM, 40);
    for (int round = 0; round < 6; round++) begin
      logic [39:0] base;
      base = LIST_A + 40'(round * 4096);
      list_cycle(base, 33 + round, 24'h0B0000, 4, 24'h0B0100, 3);
    end
    start_frame(LIST_A, 33, PROGRAMS_A);
    for (int round = 1; round < 6; round++) begin
      logic [39:0] base;
      base = LIST_A + 40'(round * 4096);
      start_frame(base, 33 + round, PROGRAMS_A);
      if (round == 2) begin
        reg_write(REG_CTRL, 32'h0);
        cycles(30);
        reg_read(REG_CTRL, data);
      end
      cycles(round);
    end
    wait_frames(20000, "frames on both phases");
    wait_credits(2000, "frames on both phases");
    check_frame("frames on both phases");

    // A second START before the core takes the first merges with it, and the later values count
    $display("[bench] START merged into a pending START");
    list_cycle(LIST_A, 24, 24'h0B1000, 4, 24'h0B1100, 2);
    list_cycle(LIST_B, 20, 24'h0B2000, 4, 24'h0B2100, 2);
    list_cycle(LIST_B + 40'h1000, 26, 24'h0B3000, 4, 24'h0B3100, 2);
    renderer(0, 5, 30);
    start_frame(LIST_A, 24, PROGRAMS_A);
    wait_start_free();
    reg_write(REG_DRAW_BASE_LO, LIST_B[31:0]);
    reg_write(REG_DRAW_BASE_HI, {24'd0, LIST_B[39:32]});
    reg_write(REG_DRAW_COUNT, 20);
    reg_write(REG_CTRL, 32'h1);
    cycles(40);
    reg_expect(REG_CTRL, 32'h3, 32'h1, "START pending behind a running frame");
    reg_write(REG_DRAW_BASE_LO, LIST_B[31:0] + 32'h1000);
    reg_write(REG_DRAW_COUNT, 26);
    reg_write(REG_CTRL, 32'h1);

    // Writes after the START do not reach the frame that it posted
    reg_write(REG_DRAW_BASE_LO, LIST_A[31:0]);
    reg_write(REG_DRAW_COUNT, 9);
    reg_write(REG_PROG_BASE_LO, PROGRAMS_B[31:0]);
    frames_before = u_model.frames_completed;
    renderer(100, 5, 30);
    wait_frames(8000, "merged START");
    wait_credits(2000, "merged START");
    check_frame("merged START");
    if (u_model.frames_completed - frames_before != 2) begin
      fail($sformatf("merged START: %0d frames ran, not 2", u_model.frames_completed - frames_before));
    end
    reg_expect(REG_PERF_DRAWS, 32'hFFFF_FFFF, 32'd26, "merged START: draws of the later values");

    // DONE on every phase offset, read and cleared each time
    for (int round = 0; round < 4; round++) begin
      put_draw(LIST_B, 0, 24'h0B0000, 24'h0B0100);
      put_draw(LIST_B, 1, 24'h0B0001, 24'h0B0101);
      renderer(100, round, round);
      start_frame(LIST_B, 1 + round % 2, PROGRAMS_A);
      wait_frames(4000, "DONE on each phase");
      wait_credits(2000, "DONE on each phase");
      check_frame("DONE on each phase");
    end

    // Credit errors on both phases
    for (int round = 0; round < 4; round++) begin
      cycles(round);
      u_renderer.force_credit(7'd70 + 7'(round), 7'd70);
      cycles(40);
      reg_expect(REG_IRQ_STATUS, 32'h4, 32'h4, "CREDIT_ERROR on each phase");
      reg_write(REG_IRQ_STATUS, 32'h4);
      cycles(10);
      reg_expect(REG_IRQ_STATUS, 32'h4, 32'h0, "CREDIT_ERROR cleared");
    end

    // INVALIDATE waits for the references, then the programs load again
    $display("[bench] INVALIDATE");
    clusters(MODE_RANDOM, 60);
    list_cycle(LIST_A, 64, 24'h0C0000, 8, 24'h0C0010, 4);
    u_renderer.hold_all = 1'b1;
    start_frame(LIST_A, 64, PROGRAMS_B);
    wait_frames(8000, "INVALIDATE setup");
    check_frame("INVALIDATE setup");
    reg_write(REG_CTRL, 32'h2);
    cycles(200);
    reg_expect(REG_STATUS, 32'h1, 32'h1, "BUSY while the invalidation waits");
    u_renderer.hold_all = 1'b0;
    u_renderer.release_all();
    wait_credits(2000, "INVALIDATE");
    for (int attempt = 0; attempt < 200; attempt++) begin
      reg_read(REG_STATUS, data);
      if (!data[STATUS_BUSY]) begin
        break;
      end
    end
    reg_expect(REG_IRQ_STATUS, 32'h1, 32'h0, "no DONE from an invalidation");
    program_epoch++;
    run_frame(LIST_A, 64, PROGRAMS_B, "frame after INVALIDATE");

    // The same programs without INVALIDATE hit
    run_frame(LIST_A, 64, PROGRAMS_B, "frame without INVALIDATE");

    // START with INVALIDATE in one write
    program_epoch++;
    run_frame(LIST_A, 64, PROGRAMS_B, "START with INVALIDATE", 1'b1);

    // A new PROG_BASE invalidates on its own
    $display("[bench] PROG_BASE change");
    program_epoch++;
    run_frame(LIST_A, 64, PROGRAMS_A, "frame after a PROG_BASE change");
    program_epoch++;
    run_frame(LIST_A, 64, PROGRAMS_B, "frame after a second PROG_BASE change");

    // An odd count ignores the last beat's upper entry
    $display("[bench] odd count and high addresses");
    list_cycle(LIST_B, 31, 24'h0C1000, 5, 24'h0C1100, 3);
    run_frame(LIST_B, 31, PROGRAMS_B, "odd count");

    // Invert every base bit, with handles near the top of their range
    $display("[bench] inverted base addresses");
    program_epoch++;
    list_cycle(LIST_C, 70, 24'hFFFFF8, 6, 24'h7FFFF0, 4);
    run_frame(LIST_C, 70, PROGRAMS_C, "inverted bases");

    // Change the programs at PROGRAMS_B, which the next frame must load again
    program_epoch++;

    // PERF_READS counts exactly the reads of a frame
    clusters(MODE_OFF);
    cycles(20);
    list_cycle(LIST_A, 40, 24'h0C2000, 4, 24'h0C2100, 2);
    u_renderer.hold_all = 1'b1;
    start_frame(LIST_A, 40, PROGRAMS_B);
    wait_frames(6000, "PERF_READS");
    clusters(MODE_RANDOM, 50);
    cycles(300);
    drain_reads();
    u_renderer.hold_all = 1'b0;
    u_renderer.release_all();
    wait_credits(2000, "PERF_READS");
    check_frame("PERF_READS");
  endtask

  // Run a random mix
  task automatic test_random();
    logic [39:0] prog_base;
    logic [31:0] data;
    int unsigned frame_count;
    prog_base = PROGRAMS_A;
    frame_count = 24;
    for (int round = 0; round < int'(frame_count); round++) begin
      int unsigned count;
      int unsigned pool;
      int unsigned choice;
      logic [39:0] base;
      count = (pick(10) == 0) ? pick(4) : 40 + pick(500);
      pool = 2 + pick(120);
      base = (round % 2 == 0) ? LIST_A : LIST_B;
      $display("[bench] random frame %0d: %0d draws over %0d programs", round, count, pool);

      // Shuffle the bench models
      u_l2.round_trip = 20 + pick(80);
      u_l2.interleave = (pick(2) == 1);
      u_l2.gap_percent = (pick(3) == 0) ? pick(30) : 0;
      u_l2.arready_percent = 40 + pick(61);
      renderer(30 + pick(71), pick(20), 20 + pick(150));
      u_renderer.credits_max = 1 + pick(2);
      clusters(pick(2) == 0 ? MODE_RANDOM : MODE_BANKS, 20 + pick(81), pick(10));
      list_random(base, count, 24'h100000 + 24'(pick(4) * 64), pool, pick(50));

      // Change programs or invalidate now and then
      choice = pick(6);
      if (choice == 0) begin
        prog_base = (prog_base == PROGRAMS_A) ? PROGRAMS_B : PROGRAMS_A;
        program_epoch++;
      end
      start_frame(base, count, prog_base, choice == 1);

      // Cut a few frames with a reset
      choice = pick(12);
      if (choice == 0) begin
        cycles(100 + pick(400));
        probe_ports();
        core_reset(16 + pick(8), pick(2) == 1, pick(2) == 1);
        settle_uncertain("random core reset");
        reg_write(REG_IRQ_ENABLE, 32'h7);
      end else if (choice == 1) begin
        cycles(100 + pick(400));
        cfg_reset(16 + pick(8), pick(2) == 1, pick(2) == 1);
        settle_uncertain("random configuration reset");
        reg_write(REG_IRQ_ENABLE, 32'h7);
      end else begin
        if (pick(3) == 0) begin
          cycles(pick(200));
          reg_read(REG_PERF_DRAWS, data);
          reg_read(REG_PERF_MISSES, data);
          reg_read(REG_STATUS, data);
        end
        wait_frames(40000, "random frame");
        wait_credits(8000, "random frame");
        check_frame("random frame");
      end
    end
  endtask

  // Select and start the run
  initial begin
    scan_en = 1'b0;
    scan_in = '0;
    rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    s_axil_awvalid = 1'b0;
    s_axil_awaddr = '0;
    s_axil_wvalid = 1'b0;
    s_axil_wdata = '0;
    s_axil_wstrb = '0;
    s_axil_bready = 1'b0;
    s_axil_arvalid = 1'b0;
    s_axil_araddr = '0;
    s_axil_rready = 1'b0;
    cycle = 0;
    list_beat_cycle = 0;
    watchdog_cycles = 200000;
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    random_state = mix64(64'(seed));
    u_l2.seed(seed);
    u_renderer.seed(seed);
    u_cluster0.seed(seed);
    u_cluster1.seed(seed);
    u_cluster2.seed(seed);
    u_cluster3.seed(seed);
    $display("[bench] run %s, seed %0d, clk period %0.3f ns", test_name, seed, period_ns);

    power_up(test_name != "regs");
    case (test_name)
      "workload": test_workload();
      "directory": test_directory();
      "refs": test_refs();
      "fetch": test_fetch();
      "reset_core": test_reset_core();
      "reset_cfg": test_reset_cfg();
      "reset_both": test_reset_both();
      "errors": test_errors();
      "regs": test_regs();
      "random": test_random();
      default: fail($sformatf("unknown run %s", test_name));
    endcase

    // Let everything drain, then report
    drain_reads();
    cycles(50);
    $display("[bench] %0d frames, %0d draws taken, %0d program loads, %0d reads checked, %0d register reads",
             u_model.frames_completed, u_model.takes_total, u_model.loads_total, u_model.checked_reads,
             u_model.reads_checked);
    $display("[bench] victim order: %0d new programs judged against %0d unreferenced slots", u_model.victim_pairs,
             u_model.victim_judged);
    u_model.u_victim_check.report();
    u_wait_check.report();
    $display("FIGURE cycles %0d", cycle);
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", error_count);
    end
    $finish;
  end

endmodule
