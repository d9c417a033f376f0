// One row of the picker: entry INDEX against every other entry
//
// The row splits its own request by cache bank for the other rows and holds its issued bit and registered
// pick. A span per dispatch bank keeps the row's age bits for that bank's entries and finds, from all rows'
// requests, whether each cache bank holds a request older than the row's entry. With none in its own bank the
// entry is the bank's winner, and the number of other banks holding an older request is its rank.

module liq_pick_row
  import liq_pkg::*;
#(
  parameter int ENTRIES = 64,
  parameter int INDEX = 0,
  parameter logic [ENTRIES-1:0] KEEPS = '0
) (
  input  logic                                  clk,
  input  logic                                  rst_n,

  input  logic                                  alloc,
  input  logic [$countones(KEEPS)-1:0]          partner_alloc,
  output logic [$countones(KEEPS)-1:0]          age,
  input  logic [ENTRIES-$countones(KEEPS)-2:0]  other_age,

  input  logic                                  eligible,
  input  logic [CACHE_BANK_W-1:0]               cache_bank,
  input  logic                                  issue_clear,
  input  logic                                  drop,
  input  logic [4:1]                            limit,

  output logic [CACHE_BANKS-1:0]                own_request,
  input  logic [CACHE_BANKS-1:0][ENTRIES-1:0]   bank_request,

  output logic                                  pick,
  output logic [1:0]                            rank,
  output logic                                  pick_q,
  output logic [1:0]                            pick_pipe_q
);

  localparam int SPANS = DISPATCH_BANKS;
  localparam int WIDTH = ENTRIES / SPANS;

  // place of column j among the kept columns, and among those kept by other rows
  function automatic int kept_before(input int j);
    int count;
    count = 0;
    for (int m = 0; m < j; m++) begin
      count += int'(KEEPS[m]);
    end
    return count;
  endfunction

  function automatic int others_before(input int j);
    return j - kept_before(j) - ((j > INDEX) ? 1 : 0);
  endfunction

  // own request by cache bank
  logic                     issued_q;
  logic                     request;
  logic [CACHE_BANKS-1:0]   bank_select;

  assign request = eligible & ~issued_q;

  for (genvar c = 0; c < CACHE_BANKS; c++) begin : bank
    assign bank_select[c] = cache_bank == CACHE_BANK_W'(c);
    assign own_request[c] = request & bank_select[c];
  end

  // older requests by cache bank, span by span
  logic [SPANS-1:0][CACHE_BANKS-1:0]  older_in_span;
  logic [CACHE_BANKS-1:0]             older_in_bank;

  for (genvar s = 0; s < SPANS; s++) begin : span
    localparam int FIRST = s * WIDTH;
    localparam logic [WIDTH-1:0] SPAN_KEEPS = KEEPS[FIRST +: WIDTH];
    localparam int KEPT = $countones(SPAN_KEEPS);
    localparam int SHARED = WIDTH - KEPT - ((INDEX >= FIRST && INDEX < FIRST + WIDTH) ? 1 : 0);

    logic [CACHE_BANKS-1:0][WIDTH-1:0] span_request;

    for (genvar c = 0; c < CACHE_BANKS; c++) begin : bank
      assign span_request[c] = bank_request[c][FIRST +: WIDTH];
    end

    liq_pick_span #(
      .INDEX (INDEX),
      .FIRST (FIRST),
      .WIDTH (WIDTH),
      .KEEPS (SPAN_KEEPS)
    ) u_span (
      .clk           (clk),
      .alloc         (alloc),
      .partner_alloc (partner_alloc[kept_before(FIRST) +: KEPT]),
      .age           (age[kept_before(FIRST) +: KEPT]),
      .other_age     (other_age[others_before(FIRST) +: SHARED]),
      .bank_request  (span_request),
      .older_in_span (older_in_span[s])
    );
  end

  for (genvar c = 0; c < CACHE_BANKS; c++) begin : older
    logic [SPANS-1:0] any;

    for (genvar s = 0; s < SPANS; s++) begin : span
      assign any[s] = older_in_span[s][c];
    end

    assign older_in_bank[c] = |any;
  end

  // at least k of four bits, k = 1..4
  function automatic logic [4:1] at_least_of_four(input logic [3:0] bits);
    logic [4:1] count;
    count[1] = |bits;
    count[2] = (bits[0] & bits[1]) | (bits[0] & bits[2]) | (bits[0] & bits[3]) | (bits[1] & bits[2]) | (bits[1] & bits[3]) | (bits[2] & bits[3]);
    count[3] = (bits[0] & bits[1] & bits[2]) | (bits[0] & bits[1] & bits[3]) | (bits[0] & bits[2] & bits[3]) | (bits[1] & bits[2] & bits[3]);
    count[4] = &bits;
    return count;
  endfunction

  // winner and rank
  logic         beaten;
  logic [4:1]   low;
  logic [4:1]   high;
  logic [4:1]   ahead;

  assign beaten = |(older_in_bank & bank_select);

  // Banks ahead of this entry, as a thermometer up to four; adders here would lengthen the loop.
  assign low = at_least_of_four(older_in_bank[3:0]);
  assign high = at_least_of_four(older_in_bank[7:4]);
  assign ahead[1] = low[1] | high[1];
  assign ahead[2] = low[2] | high[2] | (low[1] & high[1]);
  assign ahead[3] = low[3] | high[3] | (low[2] & high[1]) | (low[1] & high[2]);
  assign ahead[4] = low[4] | high[4] | (low[3] & high[1]) | (low[2] & high[2]) | (low[1] & high[3]);

  assign pick = request & ~beaten & ~(|(ahead & limit));
  assign rank[1] = ahead[2];
  assign rank[0] = (ahead[1] & ~ahead[2]) | ahead[3];

  // Issued bit and the registered pick. A clear (cancel, replay or allocation) wins over a pick in the same
  // cycle, and a cancelled or flushed pick is dropped before it opens a record.
  always_ff @(posedge clk) begin
    issued_q <= (issued_q | pick) & ~issue_clear;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pick_q <= 1'b0;
    end else begin
      pick_q <= pick & ~drop;
    end
  end

  always_ff @(posedge clk) begin
    pick_pipe_q <= rank;
  end

endmodule
