// Lookahead buffer
module pps_lookahead
  import pps_pkg::*;
(
  input  logic                    clk,
  input  logic                    write_enable,
  input  logic [6:0]              write_row,
  input  logic [1:0][ENTRY_W-1:0] write_entry,
  input  logic                    read_enable,
  input  logic [6:0]              read_row,
  output logic [1:0][ENTRY_W-1:0] read_entry
);

  // Keep even entries in bank 0 and odd entries in bank 1
  for (genvar bank = 0; bank < 2; bank++) begin : g_bank
    pps_sram_lookahead u_sram (
      .clk          (clk),
      .write_enable (write_enable),
      .write_row    (write_row),
      .write_data   (write_entry[bank]),
      .read_enable  (read_enable),
      .read_row     (read_row),
      .read_data    (read_entry[bank])
    );
  end

endmodule
