// Configuration registers
module pps_regs #(
  parameter int DIR_ENTRIES = 64
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,

  input  logic        s_axil_awvalid,
  output logic        s_axil_awready,
  input  logic [11:2] s_axil_awaddr,
  input  logic        s_axil_wvalid,
  output logic        s_axil_wready,
  input  logic [31:0] s_axil_wdata,
  input  logic [3:0]  s_axil_wstrb,
  output logic        s_axil_bvalid,
  input  logic        s_axil_bready,
  output logic [1:0]  s_axil_bresp,
  input  logic        s_axil_arvalid,
  output logic        s_axil_arready,
  input  logic [11:2] s_axil_araddr,
  output logic        s_axil_rvalid,
  input  logic        s_axil_rready,
  output logic [31:0] s_axil_rdata,
  output logic [1:0]  s_axil_rresp,
  output logic        irq,

  output logic        cmd_start,
  output logic        cmd_invalidate,
  output logic [39:8] cfg_draw_base,
  output logic [19:0] cfg_draw_count,
  output logic [39:9] cfg_prog_base,
  output logic [2:0]  event_clear,

  input  logic        start_taken,
  input  logic        invalidate_taken,
  input  logic        busy,
  input  logic        stopped,
  input  logic        core_reset,
  input  logic [2:0]  events,
  input  logic [31:0] perf_draws,
  input  logic [31:0] perf_hits,
  input  logic [31:0] perf_misses,
  input  logic [31:0] perf_reads
);

  localparam logic [9:0] ADDR_CTRL         = 10'h000;
  localparam logic [9:0] ADDR_STATUS       = 10'h001;
  localparam logic [9:0] ADDR_IRQ_STATUS   = 10'h002;
  localparam logic [9:0] ADDR_IRQ_ENABLE   = 10'h003;
  localparam logic [9:0] ADDR_DRAW_BASE_LO = 10'h004;
  localparam logic [9:0] ADDR_DRAW_BASE_HI = 10'h005;
  localparam logic [9:0] ADDR_DRAW_COUNT   = 10'h006;
  localparam logic [9:0] ADDR_PROG_BASE_LO = 10'h008;
  localparam logic [9:0] ADDR_PROG_BASE_HI = 10'h009;
  localparam logic [9:0] ADDR_PERF_DRAWS   = 10'h00C;
  localparam logic [9:0] ADDR_PERF_HITS    = 10'h00D;
  localparam logic [9:0] ADDR_PERF_MISSES  = 10'h00E;
  localparam logic [9:0] ADDR_PERF_READS   = 10'h00F;
  localparam logic [9:0] ADDR_CONFIG       = 10'h010;

  localparam logic [1:0] RESP_OKAY   = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;

  localparam logic [7:0] CONFIG_ENTRIES = 8'(DIR_ENTRIES);
  localparam logic [7:0] CONFIG_BANKS   = 8'(DIR_ENTRIES / 8);

  logic        gclk;
  logic        access_q;

  logic        awvalid_q;
  logic        wvalid_q;
  logic        arvalid_q;
  logic        awready_q;
  logic        wready_q;
  logic        arready_q;
  logic [9:0]  awaddr_q;
  logic [31:0] wdata_q;
  logic [3:0]  wstrb_q;
  logic [9:0]  araddr_q;
  logic        aw_full_q;
  logic        w_full_q;
  logic        commit_q;
  logic        commit_next;
  logic        bvalid_q;
  logic [1:0]  bresp_q;
  logic        ar_full_q;
  logic        rvalid_q;
  logic [31:0] rdata_q;
  logic [1:0]  rresp_q;
  logic        write_allowed;

  logic        write_mapped;
  logic        write_ctrl;
  logic        write_irq_status;
  logic        write_irq_enable;
  logic        write_draw_base_lo;
  logic        write_draw_base_hi;
  logic        write_draw_count;
  logic        write_prog_base_lo;
  logic        write_prog_base_hi;
  logic        post_start;
  logic        post_invalidate;

  logic [2:0]  irq_enable_q;
  logic [39:8] draw_base_q;
  logic [19:0] draw_count_q;
  logic [39:9] prog_base_q;
  logic [39:8] shadow_draw_base_q;
  logic [19:0] shadow_draw_count_q;
  logic [39:9] shadow_prog_base_q;

  logic        start_pending_q;
  logic        start_pending_next;
  logic        cmd_start_q;
  logic        invalidate_pending_q;
  logic        invalidate_pending_next;
  logic        cmd_invalidate_q;
  logic [2:0]  event_clear_q;
  logic        irq_q;

  logic [31:0] write_mask;

  logic        read_mapped;
  logic [31:0] read_data;

  // Register the request valids at the pins
  always_ff @(posedge clk) begin
    if (rst) begin
      awvalid_q <= 1'b0;
      wvalid_q  <= 1'b0;
      arvalid_q <= 1'b0;
    end else begin
      awvalid_q <= s_axil_awvalid;
      wvalid_q  <= s_axil_wvalid;
      arvalid_q <= s_axil_arvalid;
    end
  end

  // Offer ready for one cycle after a valid is seen
  // The master holds valid until ready, so a one-cycle ready always completes a transfer, which is
  // then known without looking at the valid pin again. Writes wait while the core is in reset.
  assign write_allowed = ~core_reset & ~commit_q & ~bvalid_q;
  assign commit_next   = aw_full_q & w_full_q & ~commit_q & ~bvalid_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      awready_q <= 1'b0;
      wready_q  <= 1'b0;
      arready_q <= 1'b0;
      aw_full_q <= 1'b0;
      w_full_q  <= 1'b0;
      commit_q  <= 1'b0;
      ar_full_q <= 1'b0;
      access_q  <= 1'b0;
    end else begin
      awready_q <= awvalid_q & ~awready_q & ~aw_full_q & write_allowed;
      wready_q  <= wvalid_q & ~wready_q & ~w_full_q & write_allowed;
      arready_q <= arvalid_q & ~arready_q & ~ar_full_q & ~rvalid_q;
      aw_full_q <= (aw_full_q & ~commit_q) | awready_q;
      w_full_q  <= (w_full_q & ~commit_q) | wready_q;
      commit_q  <= commit_next;
      ar_full_q <= arready_q;
      access_q  <= commit_next | arready_q;
    end
  end

  // Capture the payloads at the handshakes
  always_ff @(posedge clk) begin
    if (awready_q) begin
      awaddr_q <= s_axil_awaddr;
    end
    if (wready_q) begin
      wdata_q <= s_axil_wdata;
      wstrb_q <= s_axil_wstrb;
    end
    if (arready_q) begin
      araddr_q <= s_axil_araddr;
    end
  end

  // Gate the register bank and the read data
  pps_clock_gate clock_gate (
    .clk    (clk),
    .enable (access_q | rst),
    .scan_en(scan_en),
    .gclk   (gclk)
  );

  // Expand the strobes to bits
  assign write_mask = {{8{wstrb_q[3]}}, {8{wstrb_q[2]}}, {8{wstrb_q[1]}}, {8{wstrb_q[0]}}};

  // Decode the write
  always_comb begin
    write_ctrl         = commit_q & (awaddr_q == ADDR_CTRL);
    write_irq_status   = commit_q & (awaddr_q == ADDR_IRQ_STATUS);
    write_irq_enable   = commit_q & (awaddr_q == ADDR_IRQ_ENABLE);
    write_draw_base_lo = commit_q & (awaddr_q == ADDR_DRAW_BASE_LO);
    write_draw_base_hi = commit_q & (awaddr_q == ADDR_DRAW_BASE_HI);
    write_draw_count   = commit_q & (awaddr_q == ADDR_DRAW_COUNT);
    write_prog_base_lo = commit_q & (awaddr_q == ADDR_PROG_BASE_LO);
    write_prog_base_hi = commit_q & (awaddr_q == ADDR_PROG_BASE_HI);

    case (awaddr_q)
      ADDR_CTRL, ADDR_STATUS, ADDR_IRQ_STATUS, ADDR_IRQ_ENABLE,
      ADDR_DRAW_BASE_LO, ADDR_DRAW_BASE_HI, ADDR_DRAW_COUNT,
      ADDR_PROG_BASE_LO, ADDR_PROG_BASE_HI,
      ADDR_PERF_DRAWS, ADDR_PERF_HITS, ADDR_PERF_MISSES, ADDR_PERF_READS,
      ADDR_CONFIG: write_mapped = 1'b1;
      default:     write_mapped = 1'b0;
    endcase

    post_start      = write_ctrl & write_mask[0] & wdata_q[0];
    post_invalidate = write_ctrl & write_mask[1] & wdata_q[1];
  end

  // Write the register bank
  always_ff @(posedge gclk) begin
    if (rst) begin
      irq_enable_q        <= '0;
      draw_base_q         <= '0;
      draw_count_q        <= '0;
      prog_base_q         <= '0;
      shadow_draw_base_q  <= '0;
      shadow_draw_count_q <= '0;
      shadow_prog_base_q  <= '0;
    end else begin
      if (write_irq_enable) begin
        irq_enable_q <= (irq_enable_q & ~write_mask[2:0]) | (wdata_q[2:0] & write_mask[2:0]);
      end
      if (write_draw_base_lo) begin
        draw_base_q[31:8] <= (draw_base_q[31:8] & ~write_mask[31:8]) | (wdata_q[31:8] & write_mask[31:8]);
      end
      if (write_draw_base_hi) begin
        draw_base_q[39:32] <= (draw_base_q[39:32] & ~write_mask[7:0]) | (wdata_q[7:0] & write_mask[7:0]);
      end
      if (write_draw_count) begin
        draw_count_q <= (draw_count_q & ~write_mask[19:0]) | (wdata_q[19:0] & write_mask[19:0]);
      end
      if (write_prog_base_lo) begin
        prog_base_q[31:9] <= (prog_base_q[31:9] & ~write_mask[31:9]) | (wdata_q[31:9] & write_mask[31:9]);
      end
      if (write_prog_base_hi) begin
        prog_base_q[39:32] <= (prog_base_q[39:32] & ~write_mask[7:0]) | (wdata_q[7:0] & write_mask[7:0]);
      end
      if (post_start) begin
        shadow_draw_base_q  <= draw_base_q;
        shadow_draw_count_q <= draw_count_q;
        shadow_prog_base_q  <= prog_base_q;
      end
    end
  end

  // Answer the write
  always_ff @(posedge clk) begin
    if (rst) begin
      bvalid_q <= 1'b0;
    end else begin
      bvalid_q <= commit_q | (bvalid_q & ~s_axil_bready);
    end
  end

  always_ff @(posedge gclk) begin
    if (rst) begin
      bresp_q <= RESP_OKAY;
    end else if (commit_q) begin
      bresp_q <= write_mapped ? RESP_OKAY : RESP_SLVERR;
    end
  end

  // Post commands as levels until the core takes them
  // A write lowers the level for one cycle, so that the core never pairs new START values with a command
  // that it took at the same edge. The low cycle also covers the core's drop of its last taken flag.
  assign start_pending_next      = post_start | (start_pending_q & ~(cmd_start_q & start_taken));
  assign invalidate_pending_next = post_invalidate | (invalidate_pending_q & ~(cmd_invalidate_q & invalidate_taken));

  always_ff @(posedge clk) begin
    if (rst) begin
      start_pending_q      <= 1'b0;
      cmd_start_q          <= 1'b0;
      invalidate_pending_q <= 1'b0;
      cmd_invalidate_q     <= 1'b0;
    end else begin
      start_pending_q      <= start_pending_next;
      cmd_start_q          <= start_pending_next & ~post_start;
      invalidate_pending_q <= invalidate_pending_next;
      cmd_invalidate_q     <= invalidate_pending_next & ~post_invalidate;
    end
  end

  // Clear events, and all of them while in reset
  always_ff @(posedge clk) begin
    if (rst) begin
      event_clear_q <= '1;
    end else if (write_irq_status) begin
      event_clear_q <= wdata_q[2:0] & write_mask[2:0];
    end else begin
      event_clear_q <= '0;
    end
  end

  // Raise the interrupt
  always_ff @(posedge clk) begin
    if (rst) begin
      irq_q <= 1'b0;
    end else begin
      irq_q <= |(events & irq_enable_q);
    end
  end

  // Read the register
  always_comb begin
    read_data   = '0;
    read_mapped = 1'b1;
    case (araddr_q)
      ADDR_CTRL:         read_data[1:0]   = {invalidate_pending_q, start_pending_q};
      ADDR_STATUS:       read_data[2:0]   = {core_reset, stopped, busy | start_pending_q | invalidate_pending_q};
      ADDR_IRQ_STATUS:   read_data[2:0]   = events;
      ADDR_IRQ_ENABLE:   read_data[2:0]   = irq_enable_q;
      ADDR_DRAW_BASE_LO: read_data[31:8]  = draw_base_q[31:8];
      ADDR_DRAW_BASE_HI: read_data[7:0]   = draw_base_q[39:32];
      ADDR_DRAW_COUNT:   read_data[19:0]  = draw_count_q;
      ADDR_PROG_BASE_LO: read_data[31:9]  = prog_base_q[31:9];
      ADDR_PROG_BASE_HI: read_data[7:0]   = prog_base_q[39:32];
      ADDR_PERF_DRAWS:   read_data        = perf_draws;
      ADDR_PERF_HITS:    read_data        = perf_hits;
      ADDR_PERF_MISSES:  read_data        = perf_misses;
      ADDR_PERF_READS:   read_data        = perf_reads;
      ADDR_CONFIG:       read_data[15:0]  = {CONFIG_BANKS, CONFIG_ENTRIES};
      default:           read_mapped      = 1'b0;
    endcase
  end

  always_ff @(posedge gclk) begin
    if (ar_full_q) begin
      rdata_q <= read_data;
    end
  end

  always_ff @(posedge gclk) begin
    if (rst) begin
      rresp_q <= RESP_OKAY;
    end else if (ar_full_q) begin
      rresp_q <= read_mapped ? RESP_OKAY : RESP_SLVERR;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      rvalid_q <= 1'b0;
    end else begin
      rvalid_q <= ar_full_q | (rvalid_q & ~s_axil_rready);
    end
  end

  assign s_axil_awready = awready_q;
  assign s_axil_wready  = wready_q;
  assign s_axil_bvalid  = bvalid_q;
  assign s_axil_bresp   = bresp_q;
  assign s_axil_arready = arready_q;
  assign s_axil_rvalid  = rvalid_q;
  assign s_axil_rdata   = rdata_q;
  assign s_axil_rresp   = rresp_q;
  assign irq            = irq_q;

  assign cmd_start      = cmd_start_q;
  assign cmd_invalidate = cmd_invalidate_q;
  assign cfg_draw_base  = shadow_draw_base_q;
  assign cfg_draw_count = shadow_draw_count_q;
  assign cfg_prog_base  = shadow_prog_base_q;
  assign event_clear    = event_clear_q;

endmodule
