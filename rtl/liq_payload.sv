// Payload store. Macro (b, p) is written by dispatch bank b in D1 at the entry's slot and read by load
// pipe p, so each pipe has a private copy of every bank and no read port is shared. In P+1 a pipe enables
// only the macro of the bank it addresses, and in P+2 that macro's word is selected by the bank
// registered at the end of P+1.
module liq_payload (
  input  logic         clk,

  input  logic [3:0]   wr_en,
  input  logic [19:0]  wr_slot,
  input  logic [183:0] wr_data,

  input  logic [3:0]   rd_en,
  input  logic [7:0]   rd_bank,
  input  logic [19:0]  rd_slot,
  output logic [183:0] rd_data
);

  localparam int BANKS = 4;
  localparam int PIPES = 4;
  localparam int SLOTS = 32;
  localparam int SLOT_WIDTH = 5;
  localparam int WORD_WIDTH = 46;

  logic [BANKS-1:0][PIPES-1:0][WORD_WIDTH-1:0] macro_data;

  // macro array, one per bank and pipe
  for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank
    for (genvar pipe = 0; pipe < PIPES; pipe++) begin : g_pipe
      logic read_enable;

      assign read_enable = rd_en[pipe] && rd_bank[pipe * 2 +: 2] == 2'(bank);

      liq_ram_1r1w #(
        .DEPTH (SLOTS),
        .WIDTH (WORD_WIDTH)
      ) u_ram (
        .clk     (clk),
        .wr_en   (wr_en[bank]),
        .wr_addr (wr_slot[bank * SLOT_WIDTH +: SLOT_WIDTH]),
        .wr_data (wr_data[bank * WORD_WIDTH +: WORD_WIDTH]),
        .wr_mask ({WORD_WIDTH{1'b1}}),
        .rd_en   (read_enable),
        .rd_addr (rd_slot[pipe * SLOT_WIDTH +: SLOT_WIDTH]),
        .rd_data (macro_data[bank][pipe])
      );
    end
  end

  // bank select per pipe
  for (genvar pipe = 0; pipe < PIPES; pipe++) begin : g_select
    logic [1:0] read_bank;

    always_ff @(posedge clk) begin
      read_bank <= rd_bank[pipe * 2 +: 2];
    end

    assign rd_data[pipe * WORD_WIDTH +: WORD_WIDTH] = macro_data[read_bank][pipe];
  end

endmodule
