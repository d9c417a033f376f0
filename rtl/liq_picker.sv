// Single-cycle pick of up to four loads, at most one per cache bank
//
// The pick is an array of rows, one per entry (liq_pick_row). An age matrix in dispatch order is updated on
// allocation, and each row keeps the bits of half its pairs, so that the rows are alike in size. Every row
// sends its request by cache bank to all rows, finds from them its bank's winner and its rank among the
// winners, and issues when it wins and its rank is below the pick limit; the rank is the pipe.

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

  // Each pair of entries has one age bit, kept by one of its two rows: by the lower-numbered entry when the
  // sum of the two is odd, else by the higher. Every row then keeps half its pairs, spread evenly over the
  // dispatch banks.
  function automatic logic [N-1:0] kept_columns(input int i);
    logic [N-1:0] mask;
    for (int j = 0; j < N; j++) begin
      mask[j] = (j != i) && ((i < j) == ((i + j) % 2 == 1));
    end
    return mask;
  endfunction

  // place of column j among the columns that row i keeps, and among those kept by other rows
  function automatic int kept_before(input int i, input int j);
    logic [N-1:0] mask;
    int count;
    mask = kept_columns(i);
    count = 0;
    for (int m = 0; m < j; m++) begin
      count += int'(mask[m]);
    end
    return count;
  endfunction

  function automatic int others_before(input int i, input int j);
    return j - kept_before(i, j) - ((j > i) ? 1 : 0);
  endfunction

  // pick limit, one-hot
  logic [4:1] limit;

  assign limit[1] = pick_limit == 2'd1;
  assign limit[2] = pick_limit == 2'd2;
  assign limit[3] = pick_limit == 2'd3;
  assign limit[4] = pick_limit == 2'd0;

  // rows
  logic [PAIRS-1:0]                     lower_younger;
  logic [CACHE_BANKS-1:0][N-1:0]        bank_request;
  logic [N-1:0]                         pick;
  logic [N-1:0][1:0]                    rank;

  for (genvar i = 0; i < N; i++) begin : row
    localparam logic [N-1:0] KEEPS = kept_columns(i);
    localparam int KEPT = $countones(KEEPS);

    logic [KEPT-1:0]        partner_alloc;
    logic [KEPT-1:0]        age;
    logic [N-KEPT-2:0]      other_age;
    logic [CACHE_BANKS-1:0] own_request;

    for (genvar j = 0; j < N; j++) begin : column
      localparam int PAIR = (i < j) ? pair(i, j) : pair(j, i);

      if (KEEPS[j]) begin : kept
        assign partner_alloc[kept_before(i, j)] = alloc[j];
        assign lower_younger[PAIR] = age[kept_before(i, j)];
      end else if (j != i) begin : shared
        assign other_age[others_before(i, j)] = lower_younger[PAIR];
      end
    end

    for (genvar c = 0; c < CACHE_BANKS; c++) begin : bank
      assign bank_request[c][i] = own_request[c];
    end

    liq_pick_row #(
      .ENTRIES (N),
      .INDEX   (i),
      .KEEPS   (KEEPS)
    ) u_row (
      .clk           (clk),
      .rst_n         (rst_n),
      .alloc         (alloc[i]),
      .partner_alloc (partner_alloc),
      .age           (age),
      .other_age     (other_age),
      .eligible      (eligible[i]),
      .cache_bank    (cache_bank[i*CACHE_BANK_W +: CACHE_BANK_W]),
      .issue_clear   (issue_clear[i]),
      .drop          (drop[i]),
      .limit         (limit),
      .own_request   (own_request),
      .bank_request  (bank_request),
      .pick          (pick[i]),
      .rank          (rank[i]),
      .pick_q        (pick_q[i]),
      .pick_pipe_q   (pick_pipe_q[2*i +: 2])
    );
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

endmodule
