// Program store mutant miter
module store_miter
  import pps_pkg::*;
#(
  parameter int DIR_ENTRIES  = 48,
  parameter int MUTANT_BANK  = 3,
  parameter bit CHECK_LEMMAS = 1'b1
) (
  input  logic                         clk,
  input  logic                         rst,
  input  logic                         scan_en,
  input  logic [PORTS-1:0]             fp_req_valid,
  input  logic [PORTS-1:0][SLOT_W-1:0] fp_req_slot,
  input  logic [PORTS-1:0][LINE_W-1:0] fp_req_line,
  input  logic                         fill_valid,
  input  logic [SLOT_W-1:0]            fill_slot,
  input  logic [LINE_W-1:0]            fill_line,
  input  logic [BEAT_W-1:0]            fill_data
);

  localparam int BANKS = DIR_ENTRIES / 8;
  localparam int PAIRS = BANKS / 2;

  logic [PORTS-1:0]             gold_req_ready;
  logic [PORTS-1:0]             gold_rsp_valid;
  logic [PORTS-1:0][BEAT_W-1:0] gold_rsp_data;
  logic [2:0]                   gold_read_count;
  logic [PORTS-1:0]             mutant_req_ready;
  logic [PORTS-1:0]             mutant_rsp_valid;
  logic [PORTS-1:0][BEAT_W-1:0] mutant_rsp_data;
  logic [2:0]                   mutant_read_count;

  // Both copies see the same inputs
  // The proof script sets the reset value of one flop in the mutant copy after elaboration.
  pps_store #(
    .DIR_ENTRIES(DIR_ENTRIES)
  ) gold (
    .clk         (clk),
    .rst         (rst),
    .scan_en     (scan_en),
    .fp_req_valid(fp_req_valid),
    .fp_req_ready(gold_req_ready),
    .fp_req_slot (fp_req_slot),
    .fp_req_line (fp_req_line),
    .fp_rsp_valid(gold_rsp_valid),
    .fp_rsp_data (gold_rsp_data),
    .fill_valid  (fill_valid),
    .fill_slot   (fill_slot),
    .fill_line   (fill_line),
    .fill_data   (fill_data),
    .read_count  (gold_read_count)
  );

  pps_store #(
    .DIR_ENTRIES(DIR_ENTRIES)
  ) mutant (
    .clk         (clk),
    .rst         (rst),
    .scan_en     (scan_en),
    .fp_req_valid(fp_req_valid),
    .fp_req_ready(mutant_req_ready),
    .fp_req_slot (fp_req_slot),
    .fp_req_line (fp_req_line),
    .fp_rsp_valid(mutant_rsp_valid),
    .fp_rsp_data (mutant_rsp_data),
    .fill_valid  (fill_valid),
    .fill_slot   (fill_slot),
    .fill_line   (fill_line),
    .fill_data   (fill_data),
    .read_count  (mutant_read_count)
  );

  // Count the first cycles and track the reset
  logic [1:0] age_q    = 2'd0;
  logic       reset_q  = 1'b0;
  logic       reset_qq = 1'b0;
  logic       first;
  logic       settled;

  always_ff @(posedge clk) begin
    if (age_q != 2'd2) begin
      age_q <= age_q + 2'd1;
    end
    reset_q  <= rst;
    reset_qq <= reset_q;
  end

  assign first   = age_q == 2'd0;
  assign settled = age_q != 2'd0;

  // Make every step a rising edge, reset in cycle 0 and hold every reset for two cycles
  always_comb begin
    assume (clk);
    if (age_q != 2'd2) begin
      assume (rst);
    end
    if (reset_q && !reset_qq) begin
      assume (rst);
    end
  end

  // Check the cycle count against the reset history
  always_comb begin
    assert (age_q != 2'd3);
    if (age_q == 2'd0) begin
      assert (!reset_q && !reset_qq);
    end
    if (age_q == 2'd1) begin
      assert (reset_q && !reset_qq);
    end
  end

  // Start both copies from the same state
  always_comb begin
    if (first) begin
      assume (gold.active_q == mutant.active_q);
      assume (gold.fill_valid_q == mutant.fill_valid_q);
      assume (gold.fill_bank_q == mutant.fill_bank_q);
      assume (gold.fill_row_q == mutant.fill_row_q);
      assume (gold.fill_data_q == mutant.fill_data_q);
      assume (gold.pair_data_q == mutant.pair_data_q);
      assume (gold.xbar.rsp_valid_q == mutant.xbar.rsp_valid_q);
      assume (gold.xbar.rsp_data_q == mutant.xbar.rsp_data_q);
    end
  end

  for (genvar p = 0; p < PORTS; p++) begin : start_ports
    always_comb begin
      if (first) begin
        assume (gold.ports[p].queue.valid_q == mutant.ports[p].queue.valid_q);
        assume (gold.ports[p].queue.ready_q == mutant.ports[p].queue.ready_q);
        assume (gold.ports[p].queue.bank_q == mutant.ports[p].queue.bank_q);
        assume (gold.ports[p].queue.slot_q == mutant.ports[p].queue.slot_q);
        assume (gold.ports[p].queue.line_q == mutant.ports[p].queue.line_q);
      end
    end
  end

  for (genvar b = 0; b < BANKS; b++) begin : start_banks
    always_comb begin
      if (first) begin
        assume (gold.banks[b].bank.last_q == mutant.banks[b].bank.last_q);
        assume (gold.banks[b].bank.ce_q == mutant.banks[b].bank.ce_q);
        assume (gold.banks[b].bank.we_q == mutant.banks[b].bank.we_q);
        assume (gold.banks[b].bank.addr_q == mutant.banks[b].bank.addr_q);
        assume (gold.banks[b].bank.port_q == mutant.banks[b].bank.port_q);
        assume (gold.banks[b].bank.read_port_q == mutant.banks[b].bank.read_port_q);
        assume (gold.banks[b].bank.sram.macro.rd_out == mutant.banks[b].bank.sram.macro.rd_out);
      end
    end
  end

  for (genvar pair = 0; pair < PAIRS; pair++) begin : start_pairs
    always_comb begin
      if (first) begin
        assume (gold.xbar.pairs[pair].port_q == mutant.xbar.pairs[pair].port_q);
        assume (gold.xbar.pairs[pair].data_q == mutant.xbar.pairs[pair].data_q);
      end
    end
  end

  // Tie the read data of the two copies
  // Both macros hold the same words, because the copies start equal and write the same rows
  // in the same cycles (checked below), so the same row read at the same edge returns the same word.
  for (genvar b = 0; b < BANKS; b++) begin : reads
    logic gold_read;
    logic mutant_read;

    assign gold_read   = gold.gclk & gold.banks[b].bank.ce_q & !gold.banks[b].bank.we_q;
    assign mutant_read = mutant.gclk & mutant.banks[b].bank.ce_q & !mutant.banks[b].bank.we_q;

    always_comb begin
      if (gold_read && mutant_read && gold.banks[b].bank.addr_q == mutant.banks[b].bank.addr_q) begin
        assume (gold.banks[b].bank.sram.macro.read_word == mutant.banks[b].bank.sram.macro.read_word);
      end
    end
  end

  // Compare every output of the store
  always_comb begin
    assert (gold_req_ready == mutant_req_ready);
    assert (gold_rsp_valid == mutant_rsp_valid);
    assert (gold_rsp_data == mutant_rsp_data);
    assert (gold_read_count == mutant_read_count);
  end

  // Check the invariants that make the comparison inductive
  if (CHECK_LEMMAS) begin : lemmas
    logic gold_open;
    logic mutant_open;

    assign gold_open   = gold.active_q | rst | scan_en;
    assign mutant_open = mutant.active_q | rst | scan_en;

    always_comb begin
      if (settled) begin
        assert (gold.gclk == gold_open);
        assert (mutant.gclk == mutant_open);
        assert (!gold.active_q || mutant.active_q);
        assert (gold.fill_valid_q == mutant.fill_valid_q);
        assert (gold.fill_bank_q == mutant.fill_bank_q);
        assert (gold.fill_row_q == mutant.fill_row_q);
        assert (gold.fill_data_q == mutant.fill_data_q);
        assert (gold.pair_data_q == mutant.pair_data_q);
        assert (gold.xbar.rsp_valid_q == mutant.xbar.rsp_valid_q);
        assert (gold.xbar.rsp_data_q == mutant.xbar.rsp_data_q);
        if (!gold_open) begin
          assert (gold.fill_valid_q == 1'b0);
          assert (gold.xbar.rsp_valid_q == '0);
          assert (gold.xbar.rsp_data_q == '0);
        end
        if (!mutant_open) begin
          assert (mutant.xbar.rsp_valid_q == '0);
          assert (mutant.xbar.rsp_data_q == '0);
        end
        if (reset_q) begin
          assert (gold.active_q == 1'b0);
          assert (gold.fill_valid_q == 1'b0);
          assert (gold.xbar.rsp_valid_q == '0);
        end
        if (reset_q && reset_qq) begin
          assert (gold.xbar.rsp_data_q == '0);
        end
      end
    end

    for (genvar p = 0; p < PORTS; p++) begin : ports
      always_comb begin
        if (settled) begin
          assert (gold.ports[p].queue.valid_q == mutant.ports[p].queue.valid_q);
          assert (gold.ports[p].queue.ready_q == mutant.ports[p].queue.ready_q);
          assert (gold.ports[p].queue.bank_q == mutant.ports[p].queue.bank_q);
          assert (gold.ports[p].queue.slot_q == mutant.ports[p].queue.slot_q);
          assert (gold.ports[p].queue.line_q == mutant.ports[p].queue.line_q);
          if (!gold_open || reset_q) begin
            assert (gold.ports[p].queue.valid_q == '0);
          end
          if (gold.ports[p].queue.valid_q[1]) begin
            assert (gold.ports[p].queue.valid_q[0]);
          end
          if (!reset_q) begin
            assert (gold.ports[p].queue.ready_q == !gold.ports[p].queue.valid_q[1]);
          end
        end
      end
    end

    for (genvar b = 0; b < BANKS; b++) begin : banks
      logic gold_write;
      logic mutant_write;

      assign gold_write   = gold.gclk & gold.banks[b].bank.ce_q & gold.banks[b].bank.we_q;
      assign mutant_write = mutant.gclk & mutant.banks[b].bank.ce_q & mutant.banks[b].bank.we_q;

      always_comb begin
        if (settled) begin
          assert (gold.banks[b].bank.last_q == mutant.banks[b].bank.last_q);
          assert (gold.banks[b].bank.we_q == mutant.banks[b].bank.we_q);
          assert (gold.banks[b].bank.addr_q == mutant.banks[b].bank.addr_q);
          assert (gold.banks[b].bank.port_q == mutant.banks[b].bank.port_q);
          assert (gold.banks[b].bank.read_port_q == mutant.banks[b].bank.read_port_q);
          assert (gold_write == mutant_write);
          if (b == MUTANT_BANK) begin
            assert (!gold.banks[b].bank.ce_q || mutant.banks[b].bank.ce_q);
          end else begin
            assert (gold.banks[b].bank.ce_q == mutant.banks[b].bank.ce_q);
          end
          if (gold.banks[b].bank.port_q != '0) begin
            assert (gold.banks[b].bank.ce_q && !gold.banks[b].bank.we_q);
          end
          if (mutant.banks[b].bank.port_q != '0) begin
            assert (mutant.banks[b].bank.ce_q && !mutant.banks[b].bank.we_q);
          end
          if (gold.banks[b].bank.we_q) begin
            assert (gold.banks[b].bank.ce_q);
          end
          if (mutant.banks[b].bank.we_q) begin
            assert (mutant.banks[b].bank.ce_q);
          end
          if (gold.banks[b].bank.read_port_q != '0) begin
            assert (gold.banks[b].bank.sram.macro.rd_out == mutant.banks[b].bank.sram.macro.rd_out);
          end
          if (reset_q) begin
            assert (gold.banks[b].bank.last_q == PORTS'(1) << (PORTS - 1));
            assert (gold.banks[b].bank.ce_q == 1'b0);
            assert (gold.banks[b].bank.we_q == 1'b0);
            assert (gold.banks[b].bank.port_q == '0);
            assert (gold.banks[b].bank.read_port_q == '0);
          end
          if (!gold_open) begin
            assert (gold.banks[b].bank.ce_q == 1'b0);
            assert (gold.banks[b].bank.we_q == 1'b0);
            assert (gold.banks[b].bank.port_q == '0);
            assert (gold.banks[b].bank.read_port_q == '0);
          end
          if (!mutant_open) begin
            assert (mutant.banks[b].bank.we_q == 1'b0);
            assert (mutant.banks[b].bank.port_q == '0);
            assert (mutant.banks[b].bank.read_port_q == '0);
            if (b != MUTANT_BANK) begin
              assert (mutant.banks[b].bank.ce_q == 1'b0);
            end
          end
        end
      end
    end

    for (genvar pair = 0; pair < PAIRS; pair++) begin : pairs
      always_comb begin
        if (settled) begin
          assert (gold.xbar.pairs[pair].port_q == mutant.xbar.pairs[pair].port_q);
          if (!gold_open || reset_q) begin
            assert (gold.xbar.pairs[pair].port_q == '0);
          end
          if (!mutant_open) begin
            assert (mutant.xbar.pairs[pair].port_q == '0);
          end
          for (int side = 0; side < 2; side++) begin
            if (gold.xbar.pairs[pair].port_q[side] != '0) begin
              assert (gold.xbar.pairs[pair].data_q[side] == mutant.xbar.pairs[pair].data_q[side]);
            end
          end
        end
      end
    end
  end

endmodule
