// Part of a picker row: the row's entry against the entries of one dispatch bank
//
// The span keeps the row's age bits for the columns that KEEPS marks and receives the others from the rows
// that keep them. For each cache bank it finds whether one of its entries requests that bank and is older
// than the row's entry.

module liq_pick_span
  import liq_pkg::*;
#(
  parameter int INDEX = 0,
  parameter int FIRST = 0,
  parameter int WIDTH = 16,
  parameter logic [WIDTH-1:0] KEEPS = '0,
  localparam int KEPT = $countones(KEEPS),
  localparam int SHARED = WIDTH - KEPT - ((INDEX >= FIRST && INDEX < FIRST + WIDTH) ? 1 : 0)
) (
  input  logic                                clk,

  input  logic                                alloc,
  input  logic [KEPT-1:0]                     partner_alloc,
  output logic [KEPT-1:0]                     age,
  input  logic [SHARED-1:0]                   other_age,

  input  logic [CACHE_BANKS-1:0][WIDTH-1:0]   bank_request,
  output logic [CACHE_BANKS-1:0]              older_in_span
);

  // place of column k among the kept columns, and among those kept by other rows
  function automatic int kept_before(input int k);
    int count;
    count = 0;
    for (int m = 0; m < k; m++) begin
      count += int'(KEEPS[m]);
    end
    return count;
  endfunction

  function automatic int shared_before(input int k);
    return k - kept_before(k) - ((FIRST + k > INDEX && INDEX >= FIRST) ? 1 : 0);
  endfunction

  // Age bits. A bit is set when the lower-numbered entry of its pair is older. Words allocated in one cycle are
  // older by dispatch bank, which is the index order, so a write of the higher entry wins. Between the rows the
  // bits travel inverted, as the flip-flops' outputs give them.
  logic [WIDTH-1:0] older_than_me;

  for (genvar k = 0; k < WIDTH; k++) begin : column
    localparam int J = FIRST + k;

    if (J == INDEX) begin : self
      assign older_than_me[k] = 1'b0;
    end else begin : other
      logic lower_younger;

      if (KEEPS[k]) begin : kept
        logic lower_alloc;
        logic higher_alloc;
        logic age_q;

        if (J > INDEX) begin : ahead
          assign lower_alloc = alloc;
          assign higher_alloc = partner_alloc[kept_before(k)];
        end else begin : behind
          assign lower_alloc = partner_alloc[kept_before(k)];
          assign higher_alloc = alloc;
        end

        always_ff @(posedge clk) begin
          if (higher_alloc) begin
            age_q <= 1'b1;
          end else if (lower_alloc) begin
            age_q <= 1'b0;
          end
        end

        assign lower_younger = ~age_q;
        assign age[kept_before(k)] = ~age_q;
      end else begin : shared
        assign lower_younger = other_age[shared_before(k)];
      end

      if (J < INDEX) begin : lower
        assign older_than_me[k] = ~lower_younger;
      end else begin : higher
        assign older_than_me[k] = lower_younger;
      end
    end
  end

  for (genvar c = 0; c < CACHE_BANKS; c++) begin : bank
    assign older_in_span[c] = |(bank_request[c] & older_than_me);
  end

endmodule
