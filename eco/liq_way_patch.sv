// The late change's logic around the frozen registers, from which the netlist patch of the frozen database is
// synthesized. Register outputs come in as the flip-flops' inverted outputs, and the frozen next-state logic
// of each changed register comes in as it is, so that it stays in the layout.
module liq_way_patch #(
  parameter int ENTRIES_PER_BANK = 16,
  localparam int ENTRIES = 4 * ENTRIES_PER_BANK
) (
  input  logic [3:0]   mispredict_n,
  input  logic [3:0]   known_n,
  input  logic [7:0]   way_n,
  input  logic [27:0]  id_n,
  input  logic [ENTRIES-1:0] way_valid_n,
  // only bits 7:6, 2:1 and 0 of each pipe's outcome are read
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [63:0]  outcome,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [2*ENTRIES-1:0] way_d,
  input  logic [ENTRIES-1:0] way_valid_d,
  input  logic [7:0]   train_way_d,
  input  logic [7:0]   train_conf_d,
  output logic [2*ENTRIES-1:0] way_d_new,
  output logic [ENTRIES-1:0] way_valid_d_new,
  output logic [7:0]   train_way_d_new,
  output logic [7:0]   train_conf_d_new
);

  localparam int PIPES = 4;
  localparam int ID_W = 7;

  // registered outcome of each pipe
  logic [PIPES-1:0]      rewrite;
  logic [PIPES*2-1:0]    way;
  logic [PIPES*ID_W-1:0] id;

  assign rewrite = ~mispredict_n & ~known_n;
  assign way = ~way_n;
  assign id = ~id_n;

  // entry rewrite: the way of the one pipe that replays the entry, ahead of the frozen next state
  for (genvar k = 0; k < ENTRIES; k++) begin : entry
    localparam logic [ID_W-1:0] ID = {2'(k / ENTRIES_PER_BANK), 5'(k % ENTRIES_PER_BANK)};
    logic       reway;
    logic [1:0] new_way;

    always_comb begin
      reway = 1'b0;
      new_way = '0;
      for (int p = 0; p < PIPES; p++) begin
        if (rewrite[p] && id[p*ID_W +: ID_W] == ID) begin
          reway = 1'b1;
          new_way |= way[p*2 +: 2];
        end
      end
    end

    assign way_d_new[k*2 +: 2] = reway ? new_way : way_d[k*2 +: 2];
    assign way_valid_d_new[k] = reway ? ~way_valid_n[k] : way_valid_d[k];
  end

  // training with the reported way on a way mispredict, at confidence 2
  for (genvar p = 0; p < PIPES; p++) begin : pipe
    logic [1:0] kind;
    logic [1:0] reported_way;
    logic       way_known;
    logic       known_mispredict;

    assign kind = outcome[p*16 + 6 +: 2];
    assign reported_way = outcome[p*16 + 1 +: 2];
    assign way_known = outcome[p*16];
    assign known_mispredict = kind == 2'd3 && way_known;
    assign train_way_d_new[p*2 +: 2] = known_mispredict ? reported_way : train_way_d[p*2 +: 2];
    assign train_conf_d_new[p*2 +: 2] = known_mispredict ? 2'd2 : train_conf_d[p*2 +: 2];
  end

endmodule
