// Bank and way predictor. Each dispatch slot owns one copy of the 1,024-entry table, read in D0 straight
// from the slot's PC hash (row = hash[9:3]), and the byte of lane hash[2:0] is selected from the row in D1.
// Training writes one lane of one row in all four copies at once through the byte mask. After rst_n a
// counter writes zero to all 128 rows before sweep_done is raised, and training waits for it.
module liq_predictor (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        pred_en,

  input  logic [3:0]  rd_valid,
  input  logic [39:0] rd_hash,

  output logic [11:0] pred_bank,
  output logic [7:0]  pred_way,
  output logic [3:0]  pred_way_valid,
  output logic [7:0]  pred_conf,

  input  logic        trn_valid,
  input  logic [9:0]  trn_hash,
  input  logic [2:0]  trn_bank,
  input  logic [1:0]  trn_way,
  input  logic [1:0]  trn_conf,

  output logic        sweep_done
);

  localparam int SLOTS = 4;
  localparam int HASH_WIDTH = 10;
  localparam int ROWS = 128;
  localparam int ROW_WIDTH = 64;
  localparam int LANE_WIDTH = 8;

  // zero sweep after reset
  logic [6:0] sweep_row;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sweep_row <= '0;
      sweep_done <= 1'b0;
    end else if (!sweep_done) begin
      sweep_row <= sweep_row + 7'd1;
      sweep_done <= &sweep_row;
    end
  end

  // shared write port
  logic                  write_enable;
  logic [6:0]            write_row;
  logic [ROW_WIDTH-1:0]  write_data;
  logic [ROW_WIDTH-1:0]  write_mask;
  logic [LANE_WIDTH-1:0] train_lane;

  assign train_lane = {trn_bank, trn_way, trn_conf, 1'b0};

  always_comb begin
    if (!sweep_done) begin
      write_enable = 1'b1;
      write_row = sweep_row;
      write_data = '0;
      write_mask = '1;
    end else begin
      write_enable = trn_valid & pred_en;
      write_row = trn_hash[9:3];
      write_data = {(ROW_WIDTH / LANE_WIDTH){train_lane}};
      write_mask = {{(ROW_WIDTH - LANE_WIDTH){1'b0}}, {LANE_WIDTH{1'b1}}} << {trn_hash[2:0], 3'b000};
    end
  end

  // one table copy per dispatch slot
  for (genvar slot = 0; slot < SLOTS; slot++) begin : g_copy
    logic [ROW_WIDTH-1:0]  row_data;
    logic [2:0]            lane;
    logic [LANE_WIDTH-1:1] entry;

    // D0 address comes straight from the port to keep the macro setup inside the cycle
    liq_ram_1r1w #(
      .DEPTH (ROWS),
      .WIDTH (ROW_WIDTH)
    ) u_table (
      .clk     (clk),
      .wr_en   (write_enable),
      .wr_addr (write_row),
      .wr_data (write_data),
      .wr_mask (write_mask),
      .rd_en   (rd_valid[slot]),
      .rd_addr (rd_hash[slot * HASH_WIDTH + 3 +: 7]),
      .rd_data (row_data)
    );

    always_ff @(posedge clk) begin
      lane <= rd_hash[slot * HASH_WIDTH +: 3];
    end

    // D1 lane select, spare bit dropped
    assign entry = row_data[lane * LANE_WIDTH + 1 +: LANE_WIDTH - 1];

    assign pred_bank[slot * 3 +: 3] = pred_en ? entry[7:5] : lane;
    assign pred_way[slot * 2 +: 2] = pred_en ? entry[4:3] : 2'b00;
    assign pred_conf[slot * 2 +: 2] = pred_en ? entry[2:1] : 2'b00;
    assign pred_way_valid[slot] = pred_en & entry[2];
  end

endmodule
