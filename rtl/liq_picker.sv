// Single-cycle pick of up to four loads, at most one per cache bank
//
// An age matrix in dispatch order is updated on allocation. For every entry the pick forms, in one AND-OR
// per cache bank, whether that bank holds an older request: a request with none in its own bank is its
// bank's winner, and the number of other banks with an older request is its rank among the winners, since
// a bank holds a winner older than the entry exactly when it holds any older request. Winners ranked below
// the pick limit are issued, and the rank is the pipe.

module liq_picker
  import liq_pkg::*;
#(
  parameter int ENTRIES_PER_BANK = 16
) (
  input  logic                                            clk,
  input  logic                                            rst_n,

  input  logic [DISPATCH_BANKS*ENTRIES_PER_BANK-1:0]      alloc,
  input  logic [DISPATCH_BANKS*ENTRIES_PER_BANK-1:0]      eligible,
  input  logic [DISPATCH_BANKS*ENTRIES_PER_BANK*CACHE_BANK_W-1:0] cache_bank,
  input  logic [DISPATCH_BANKS*ENTRIES_PER_BANK-1:0]      issue_clear,
  input  logic [DISPATCH_BANKS*ENTRIES_PER_BANK-1:0]      drop,
  input  logic [1:0]                                      pick_limit,

  output logic [DISPATCH_BANKS*ENTRIES_PER_BANK-1:0]      pick_q,
  output logic [DISPATCH_BANKS*ENTRIES_PER_BANK*2-1:0]    pick_pipe_q
);

  localparam int N = DISPATCH_BANKS * ENTRIES_PER_BANK;
  localparam int PAIRS = N * (N - 1) / 2;

  // bit of the pair (i, j), i < j, in the upper triangle
  function automatic int pair(input int i, input int j);
    return i * N - (i * (i + 1)) / 2 + (j - i - 1);
  endfunction

  // Upper triangle of the age matrix: set when entry i is older than entry j. Words allocated in one cycle
  // are older by dispatch bank, which is the index order, so a write of j wins over a write of i.
  logic [PAIRS-1:0] older_q;

  for (genvar i = 0; i < N; i++) begin : age_row
    for (genvar j = i + 1; j < N; j++) begin : age_col
      always_ff @(posedge clk) begin
        if (alloc[j]) begin
          older_q[pair(i, j)] <= 1'b1;
        end else if (alloc[i]) begin
          older_q[pair(i, j)] <= 1'b0;
        end
      end
    end
  end

  // requests by cache bank
  logic [N-1:0]                         issued_q;
  logic [N-1:0]                         request;
  logic [CACHE_BANKS-1:0][N-1:0]        bank_request;
  logic [N-1:0][CACHE_BANKS-1:0]        bank_select;

  assign request = eligible & ~issued_q;

  for (genvar j = 0; j < N; j++) begin : decode
    for (genvar c = 0; c < CACHE_BANKS; c++) begin : bank
      assign bank_select[j][c] = cache_bank[j*CACHE_BANK_W +: CACHE_BANK_W] == CACHE_BANK_W'(c);
      assign bank_request[c][j] = request[j] & bank_select[j][c];
    end
  end

  // pick limit, one-hot
  logic [4:1] limit;

  assign limit[1] = pick_limit == 2'd1;
  assign limit[2] = pick_limit == 2'd2;
  assign limit[3] = pick_limit == 2'd3;
  assign limit[4] = pick_limit == 2'd0;

  // at least k of four bits, k = 1..4
  function automatic logic [4:1] at_least_of_four(input logic [3:0] bits);
    logic [4:1] count;
    count[1] = |bits;
    count[2] = (bits[0] & bits[1]) | (bits[0] & bits[2]) | (bits[0] & bits[3]) | (bits[1] & bits[2]) | (bits[1] & bits[3]) | (bits[2] & bits[3]);
    count[3] = (bits[0] & bits[1] & bits[2]) | (bits[0] & bits[1] & bits[3]) | (bits[0] & bits[2] & bits[3]) | (bits[1] & bits[2] & bits[3]);
    count[4] = &bits;
    return count;
  endfunction

  // per entry: older requests by bank, winner, rank
  logic [N-1:0]       pick;
  logic [N-1:0][1:0]  rank;

  for (genvar i = 0; i < N; i++) begin : row
    logic [N-1:0]             older_than_me;
    logic [CACHE_BANKS-1:0]   older_in_bank;
    logic                     beaten;
    logic [4:1]               low;
    logic [4:1]               high;
    logic [4:1]               ahead;

    for (genvar j = 0; j < N; j++) begin : col
      if (j < i) begin : lower
        assign older_than_me[j] = older_q[pair(j, i)];
      end else if (j > i) begin : upper
        assign older_than_me[j] = ~older_q[pair(i, j)];
      end else begin : self
        assign older_than_me[j] = 1'b0;
      end
    end

    for (genvar c = 0; c < CACHE_BANKS; c++) begin : bank
      assign older_in_bank[c] = |(bank_request[c] & older_than_me);
    end

    assign beaten = |(older_in_bank & bank_select[i]);

    // Banks ahead of this entry, as a thermometer up to four; adders here would lengthen the loop.
    assign low = at_least_of_four(older_in_bank[3:0]);
    assign high = at_least_of_four(older_in_bank[7:4]);
    assign ahead[1] = low[1] | high[1];
    assign ahead[2] = low[2] | high[2] | (low[1] & high[1]);
    assign ahead[3] = low[3] | high[3] | (low[2] & high[1]) | (low[1] & high[2]);
    assign ahead[4] = low[4] | high[4] | (low[3] & high[1]) | (low[2] & high[2]) | (low[1] & high[3]);

    assign pick[i] = request[i] & ~beaten & ~(|(ahead & limit));
    assign rank[i][1] = ahead[2];
    assign rank[i][0] = (ahead[1] & ~ahead[2]) | ahead[3];
  end

  // at most one pick per cache bank and per pipe
  for (genvar c = 0; c < CACHE_BANKS; c++) begin : one_per_bank
    logic [N-1:0] picked;

    assign picked = pick & bank_request[c];

    assert property (@(posedge clk) disable iff (!rst_n) (picked & (picked - 1'b1)) == '0);
  end

  for (genvar p = 0; p < PIPES; p++) begin : one_per_pipe
    logic [N-1:0] picked;

    for (genvar i = 0; i < N; i++) begin : entry
      assign picked[i] = pick[i] & (rank[i] == 2'(p));
    end

    assert property (@(posedge clk) disable iff (!rst_n) (picked & (picked - 1'b1)) == '0);
  end

  // Issued bits and the registered pick. A clear (cancel, replay or allocation) wins over a pick in the same
  // cycle, and a cancelled or flushed pick is dropped before it opens a record.
  always_ff @(posedge clk) begin
    issued_q <= (issued_q | pick) & ~issue_clear;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pick_q <= '0;
    end else begin
      pick_q <= pick & ~drop;
    end
  end

  always_ff @(posedge clk) begin
    pick_pipe_q <= rank;
  end

endmodule
