// Gerenuk-PPS top level
module gerenuk_pps
  import pps_pkg::*;
#(
  parameter int DIR_ENTRIES = 48
) (
  input  logic                   clk,
  input  logic                   cfg_clk,
  input  logic                   rst_n,
  input  logic                   cfg_rst_n,

  input  logic                   scan_en,
  // The chains are stitched after synthesis, and the address ports carry byte offsets.
  // verilator lint_off UNUSEDSIGNAL
  input  logic [SCAN_CHAINS-1:0] scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [SCAN_CHAINS-1:0] scan_out,

  output logic                   m_axi_arvalid,
  input  logic                   m_axi_arready,
  output logic [ADDR_W-1:0]      m_axi_araddr,
  output logic [7:0]             m_axi_arlen,
  output logic                   m_axi_arid,
  input  logic                   m_axi_rvalid,
  output logic                   m_axi_rready,
  input  logic [BEAT_W-1:0]      m_axi_rdata,
  input  logic                   m_axi_rid,
  input  logic [1:0]             m_axi_rresp,
  input  logic                   m_axi_rlast,

  output logic [1:0]             ren_valid,
  input  logic                   ren_ready,
  output logic [31:0]            ren_draw,
  output logic [13:0]            ren_vslot,
  output logic [13:0]            ren_fslot,
  input  logic [1:0]             ren_done,
  input  logic [13:0]            ren_done_vslot,
  input  logic [13:0]            ren_done_fslot,

  input  logic                   fp0_req_valid,
  output logic                   fp0_req_ready,
  input  logic [SLOT_W-1:0]      fp0_req_slot,
  input  logic [LINE_W-1:0]      fp0_req_line,
  output logic                   fp0_rsp_valid,
  output logic [BEAT_W-1:0]      fp0_rsp_data,

  input  logic                   fp1_req_valid,
  output logic                   fp1_req_ready,
  input  logic [SLOT_W-1:0]      fp1_req_slot,
  input  logic [LINE_W-1:0]      fp1_req_line,
  output logic                   fp1_rsp_valid,
  output logic [BEAT_W-1:0]      fp1_rsp_data,

  input  logic                   fp2_req_valid,
  output logic                   fp2_req_ready,
  input  logic [SLOT_W-1:0]      fp2_req_slot,
  input  logic [LINE_W-1:0]      fp2_req_line,
  output logic                   fp2_rsp_valid,
  output logic [BEAT_W-1:0]      fp2_rsp_data,

  input  logic                   fp3_req_valid,
  output logic                   fp3_req_ready,
  input  logic [SLOT_W-1:0]      fp3_req_slot,
  input  logic [LINE_W-1:0]      fp3_req_line,
  output logic                   fp3_rsp_valid,
  output logic [BEAT_W-1:0]      fp3_rsp_data,

  input  logic                   s_axil_awvalid,
  output logic                   s_axil_awready,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [11:0]            s_axil_awaddr,
  // verilator lint_on UNUSEDSIGNAL
  input  logic                   s_axil_wvalid,
  output logic                   s_axil_wready,
  input  logic [31:0]            s_axil_wdata,
  input  logic [3:0]             s_axil_wstrb,
  output logic                   s_axil_bvalid,
  input  logic                   s_axil_bready,
  output logic [1:0]             s_axil_bresp,
  input  logic                   s_axil_arvalid,
  output logic                   s_axil_arready,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [11:0]            s_axil_araddr,
  // verilator lint_on UNUSEDSIGNAL
  output logic                   s_axil_rvalid,
  input  logic                   s_axil_rready,
  output logic [31:0]            s_axil_rdata,
  output logic [1:0]             s_axil_rresp,
  output logic                   irq
);

  // Reset fan-out
  logic                         core_rst;
  logic                         cfg_rst;
  logic                         axi_rst_q;
  logic                         scanner_rst_q;
  logic                         directory_rst_q;
  logic                         release_rst_q;
  logic                         fetch_rst_q;
  logic                         store_rst_q;
  logic                         frame_rst_q;
  logic                         regs_rst_q;

  // Read channel
  logic                         scan_ar_valid;
  logic                         scan_ar_ready;
  logic [ADDR_W-1:0]            scan_ar_addr;
  logic [7:0]                   scan_ar_len;
  logic                         fetch_ar_valid;
  logic                         fetch_ar_ready;
  logic [ADDR_W-1:0]            fetch_ar_addr;
  logic                         rd_valid;
  logic                         rd_id;
  logic [BEAT_W-1:0]            rd_data;
  logic                         rd_last;
  logic                         rd_error;
  logic                         read_error;

  // Draw path
  logic                         pair_valid;
  logic                         pair_ready;
  logic [1:0]                   pair_mask;
  logic [1:0][ENTRY_W-1:0]      pair_entry;
  logic                         rel_valid;
  logic                         rel_ready;
  logic [1:0]                   rel_mask;
  draw_t [1:0]                  rel_draw;
  logic [DIR_ENTRIES-1:0]       resident;
  logic [1:0]                   credit_valid;
  logic [1:0][SLOT_W-1:0]       credit_vslot;
  logic [1:0][SLOT_W-1:0]       credit_fslot;
  logic                         credit_error;
  logic                         refs_zero;
  logic [2:0]                   hit_count;
  logic [2:0]                   miss_count;

  // Program loads
  logic [3:0]                   alloc_valid;
  logic [3:0][SLOT_W-1:0]       alloc_slot;
  logic [3:0][HANDLE_W-1:0]     alloc_handle;
  logic                         fill_valid;
  logic [SLOT_W-1:0]            fill_slot;
  logic [LINE_W-1:0]            fill_line;
  logic [BEAT_W-1:0]            fill_data;
  logic                         load_done_valid;
  logic [SLOT_W-1:0]            load_done_slot;
  logic                         fetch_idle;

  // Fetch ports
  logic [PORTS-1:0]             fp_req_valid;
  logic [PORTS-1:0]             fp_req_ready;
  logic [PORTS-1:0][SLOT_W-1:0] fp_req_slot;
  logic [PORTS-1:0][LINE_W-1:0] fp_req_line;
  logic [PORTS-1:0]             fp_rsp_valid;
  logic [PORTS-1:0][BEAT_W-1:0] fp_rsp_data;
  logic [2:0]                   read_count;

  // Frame control
  logic                         cmd_start;
  logic                         cmd_invalidate;
  logic [ADDR_W-1:8]            cfg_draw_base;
  logic [19:0]                  cfg_draw_count;
  logic [ADDR_W-1:9]            cfg_prog_base;
  logic [2:0]                   event_clear;
  logic                         start_taken;
  logic                         invalidate_taken;
  logic                         busy;
  logic                         stopped;
  logic                         core_reset;
  logic [2:0]                   events;
  logic [31:0]                  perf_draws;
  logic [31:0]                  perf_hits;
  logic [31:0]                  perf_misses;
  logic [31:0]                  perf_reads;
  logic                         frame_start;
  logic [ADDR_W-1:8]            draw_base;
  logic [19:0]                  draw_count;
  logic [ADDR_W-1:9]            prog_base;
  logic                         stop;
  logic                         invalidate_go;
  logic                         frame_done;
  logic [1:0]                   draws_taken;

  // Synchronize the resets
  pps_reset_sync core_reset_sync (
    .clk  (clk),
    .rst_n(rst_n),
    .rst  (core_rst)
  );

  pps_reset_sync cfg_reset_sync (
    .clk  (cfg_clk),
    .rst_n(cfg_rst_n),
    .rst  (cfg_rst)
  );

  // Give each unit its own reset copy
  always_ff @(posedge clk) begin
    axi_rst_q       <= core_rst;
    scanner_rst_q   <= core_rst;
    directory_rst_q <= core_rst;
    release_rst_q   <= core_rst;
    fetch_rst_q     <= core_rst;
    store_rst_q     <= core_rst;
    frame_rst_q     <= core_rst;
  end

  always_ff @(posedge cfg_clk) begin
    regs_rst_q <= cfg_rst;
  end

  // Leave the chains to the scan insertion
  assign scan_out = '0;

  // L2 read master
  pps_axi_master axi_master (
    .clk           (clk),
    .rst           (axi_rst_q),
    .scan_en       (scan_en),
    .m_axi_arvalid (m_axi_arvalid),
    .m_axi_arready (m_axi_arready),
    .m_axi_araddr  (m_axi_araddr),
    .m_axi_arlen   (m_axi_arlen),
    .m_axi_arid    (m_axi_arid),
    .m_axi_rvalid  (m_axi_rvalid),
    .m_axi_rready  (m_axi_rready),
    .m_axi_rdata   (m_axi_rdata),
    .m_axi_rid     (m_axi_rid),
    .m_axi_rresp   (m_axi_rresp),
    .m_axi_rlast   (m_axi_rlast),
    .scan_ar_valid (scan_ar_valid),
    .scan_ar_ready (scan_ar_ready),
    .scan_ar_addr  (scan_ar_addr),
    .scan_ar_len   (scan_ar_len),
    .fetch_ar_valid(fetch_ar_valid),
    .fetch_ar_ready(fetch_ar_ready),
    .fetch_ar_addr (fetch_ar_addr),
    .rd_valid      (rd_valid),
    .rd_id         (rd_id),
    .rd_data       (rd_data),
    .rd_last       (rd_last),
    .rd_error      (rd_error),
    .read_error    (read_error)
  );

  // Draw-list scanner
  pps_scanner scanner (
    .clk          (clk),
    .rst          (scanner_rst_q),
    .scan_en      (scan_en),
    .frame_start  (frame_start),
    .draw_base    (draw_base),
    .draw_count   (draw_count),
    .stop         (stop),
    .scan_ar_valid(scan_ar_valid),
    .scan_ar_ready(scan_ar_ready),
    .scan_ar_addr (scan_ar_addr),
    .scan_ar_len  (scan_ar_len),
    .rd_valid     (rd_valid),
    .rd_id        (rd_id),
    .rd_data      (rd_data),
    .rd_error     (rd_error),
    .pair_valid   (pair_valid),
    .pair_ready   (pair_ready),
    .pair_mask    (pair_mask),
    .pair_entry   (pair_entry),
    // verilator lint_off PINCONNECTEMPTY
    .list_done    ()
    // verilator lint_on PINCONNECTEMPTY
  );

  // Residency directory
  pps_directory #(
    .DIR_ENTRIES(DIR_ENTRIES)
  ) directory (
    .clk            (clk),
    .rst            (directory_rst_q),
    .scan_en        (scan_en),
    .pair_valid     (pair_valid),
    .pair_ready     (pair_ready),
    .pair_mask      (pair_mask),
    .pair_entry     (pair_entry),
    .rel_valid      (rel_valid),
    .rel_ready      (rel_ready),
    .rel_mask       (rel_mask),
    .rel_draw       (rel_draw),
    .alloc_valid    (alloc_valid),
    .alloc_slot     (alloc_slot),
    .alloc_handle   (alloc_handle),
    .load_done_valid(load_done_valid),
    .load_done_slot (load_done_slot),
    .credit_valid   (credit_valid),
    .credit_vslot   (credit_vslot),
    .credit_fslot   (credit_fslot),
    .credit_error   (credit_error),
    .resident       (resident),
    .invalidate_go  (invalidate_go),
    .refs_zero      (refs_zero),
    .hit_count      (hit_count),
    .miss_count     (miss_count)
  );

  // Release unit
  pps_release #(
    .DIR_ENTRIES(DIR_ENTRIES)
  ) release_unit (
    .clk           (clk),
    .rst           (release_rst_q),
    .scan_en       (scan_en),
    .rel_valid     (rel_valid),
    .rel_ready     (rel_ready),
    .rel_mask      (rel_mask),
    .rel_draw      (rel_draw),
    .resident      (resident),
    .frame_start   (frame_start),
    .draw_count    (draw_count),
    .frame_done    (frame_done),
    .draws_taken   (draws_taken),
    .ren_valid     (ren_valid),
    .ren_ready     (ren_ready),
    .ren_draw      (ren_draw),
    .ren_vslot     (ren_vslot),
    .ren_fslot     (ren_fslot),
    .ren_done      (ren_done),
    .ren_done_vslot(ren_done_vslot),
    .ren_done_fslot(ren_done_fslot),
    .credit_valid  (credit_valid),
    .credit_vslot  (credit_vslot),
    .credit_fslot  (credit_fslot)
  );

  // Fetch sequencer
  pps_fetch #(
    .DIR_ENTRIES(DIR_ENTRIES)
  ) fetch (
    .clk            (clk),
    .rst            (fetch_rst_q),
    .scan_en        (scan_en),
    .alloc_valid    (alloc_valid),
    .alloc_slot     (alloc_slot),
    .alloc_handle   (alloc_handle),
    .prog_base      (prog_base),
    .stop           (stop),
    .fetch_ar_valid (fetch_ar_valid),
    .fetch_ar_ready (fetch_ar_ready),
    .fetch_ar_addr  (fetch_ar_addr),
    .rd_valid       (rd_valid),
    .rd_id          (rd_id),
    .rd_data        (rd_data),
    .rd_last        (rd_last),
    .rd_error       (rd_error),
    .fill_valid     (fill_valid),
    .fill_slot      (fill_slot),
    .fill_line      (fill_line),
    .fill_data      (fill_data),
    .load_done_valid(load_done_valid),
    .load_done_slot (load_done_slot),
    .fetch_idle     (fetch_idle)
  );

  // Split the fetch ports
  assign fp_req_valid = {fp3_req_valid, fp2_req_valid, fp1_req_valid, fp0_req_valid};
  assign fp_req_slot  = {fp3_req_slot, fp2_req_slot, fp1_req_slot, fp0_req_slot};
  assign fp_req_line  = {fp3_req_line, fp2_req_line, fp1_req_line, fp0_req_line};

  assign fp0_req_ready = fp_req_ready[0];
  assign fp1_req_ready = fp_req_ready[1];
  assign fp2_req_ready = fp_req_ready[2];
  assign fp3_req_ready = fp_req_ready[3];
  assign fp0_rsp_valid = fp_rsp_valid[0];
  assign fp1_rsp_valid = fp_rsp_valid[1];
  assign fp2_rsp_valid = fp_rsp_valid[2];
  assign fp3_rsp_valid = fp_rsp_valid[3];
  assign fp0_rsp_data  = fp_rsp_data[0];
  assign fp1_rsp_data  = fp_rsp_data[1];
  assign fp2_rsp_data  = fp_rsp_data[2];
  assign fp3_rsp_data  = fp_rsp_data[3];

  // Program store
  pps_store #(
    .DIR_ENTRIES(DIR_ENTRIES)
  ) store (
    .clk         (clk),
    .rst         (store_rst_q),
    .scan_en     (scan_en),
    .fp_req_valid(fp_req_valid),
    .fp_req_ready(fp_req_ready),
    .fp_req_slot (fp_req_slot),
    .fp_req_line (fp_req_line),
    .fp_rsp_valid(fp_rsp_valid),
    .fp_rsp_data (fp_rsp_data),
    .fill_valid  (fill_valid),
    .fill_slot   (fill_slot),
    .fill_line   (fill_line),
    .fill_data   (fill_data),
    .read_count  (read_count)
  );

  // Frame control
  pps_frame frame (
    .clk             (clk),
    .rst             (frame_rst_q),
    .scan_en         (scan_en),
    .cmd_start       (cmd_start),
    .cmd_invalidate  (cmd_invalidate),
    .cfg_draw_base   (cfg_draw_base),
    .cfg_draw_count  (cfg_draw_count),
    .cfg_prog_base   (cfg_prog_base),
    .event_clear     (event_clear),
    .start_taken     (start_taken),
    .invalidate_taken(invalidate_taken),
    .busy            (busy),
    .stopped         (stopped),
    .core_reset      (core_reset),
    .events          (events),
    .perf_draws      (perf_draws),
    .perf_hits       (perf_hits),
    .perf_misses     (perf_misses),
    .perf_reads      (perf_reads),
    .frame_start     (frame_start),
    .draw_base       (draw_base),
    .draw_count      (draw_count),
    .prog_base       (prog_base),
    .stop            (stop),
    .invalidate_go   (invalidate_go),
    .frame_done      (frame_done),
    .refs_zero       (refs_zero),
    .fetch_idle      (fetch_idle),
    .read_error      (read_error),
    .credit_error    (credit_error),
    .draws_taken     (draws_taken),
    .hit_count       (hit_count),
    .miss_count      (miss_count),
    .read_count      (read_count)
  );

  // Configuration registers
  pps_regs #(
    .DIR_ENTRIES(DIR_ENTRIES)
  ) regs (
    .clk             (cfg_clk),
    .rst             (regs_rst_q),
    .scan_en         (scan_en),
    .s_axil_awvalid  (s_axil_awvalid),
    .s_axil_awready  (s_axil_awready),
    .s_axil_awaddr   (s_axil_awaddr[11:2]),
    .s_axil_wvalid   (s_axil_wvalid),
    .s_axil_wready   (s_axil_wready),
    .s_axil_wdata    (s_axil_wdata),
    .s_axil_wstrb    (s_axil_wstrb),
    .s_axil_bvalid   (s_axil_bvalid),
    .s_axil_bready   (s_axil_bready),
    .s_axil_bresp    (s_axil_bresp),
    .s_axil_arvalid  (s_axil_arvalid),
    .s_axil_arready  (s_axil_arready),
    .s_axil_araddr   (s_axil_araddr[11:2]),
    .s_axil_rvalid   (s_axil_rvalid),
    .s_axil_rready   (s_axil_rready),
    .s_axil_rdata    (s_axil_rdata),
    .s_axil_rresp    (s_axil_rresp),
    .irq             (irq),
    .cmd_start       (cmd_start),
    .cmd_invalidate  (cmd_invalidate),
    .cfg_draw_base   (cfg_draw_base),
    .cfg_draw_count  (cfg_draw_count),
    .cfg_prog_base   (cfg_prog_base),
    .event_clear     (event_clear),
    .start_taken     (start_taken),
    .invalidate_taken(invalidate_taken),
    .busy            (busy),
    .stopped         (stopped),
    .core_reset      (core_reset),
    .events          (events),
    .perf_draws      (perf_draws),
    .perf_hits       (perf_hits),
    .perf_misses     (perf_misses),
    .perf_reads      (perf_reads)
  );

endmodule
