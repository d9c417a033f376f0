// Counts of entry rewrites in the gated entry banks, bound into every liq_entry_bank

package replay_count_pkg;

  longint replay_alloc = 0;
  longint bank_conflict = 0;
  longint way_unknown = 0;
  longint way_known = 0;

  function automatic void report(int fd, string run = "");
    string lead;
    lead = run == "" ? "" : {run, ": "};
    $fdisplay(fd, "%sreplays meeting an allocation into another slot of the bank: %0d", lead, replay_alloc);
    $fdisplay(fd, "%sbank-conflict replays: %0d", lead, bank_conflict);
    $fdisplay(fd, "%sway-mispredict replays with the way unknown: %0d", lead, way_unknown);
    $fdisplay(fd, "%sway-mispredict replays with the way known: %0d", lead, way_known);
  endfunction

  function automatic bit any_zero();
    return replay_alloc == 0 || bank_conflict == 0 || way_unknown == 0 || way_known == 0;
  endfunction

endpackage

module replay_alloc_count #(
  parameter int ENTRIES_PER_BANK = 16,
  parameter int BANK = 0
) (
  input wire                        clk,
  input wire                        rst_n,
  input wire [ENTRIES_PER_BANK-1:0] alloc_write,
  input wire [3:0]                  replay_bank,
  input wire [3:0]                  drop_way,
  input wire [3:0]                  replay_way_known,
  input wire [27:0]                 replay_entry_id
);

  always @(posedge clk) begin
    if (rst_n === 1'b1) begin
      for (int p = 0; p < 4; p++) begin
        logic [6:0] id;
        id = replay_entry_id[p*7 +: 7];
        if (id[6:5] == 2'(BANK)) begin
          if ((replay_bank[p] | drop_way[p]) === 1'b1 && id[4:0] < ENTRIES_PER_BANK) begin
            logic [ENTRIES_PER_BANK-1:0] others;
            others = alloc_write;
            others[id[4:0]] = 1'b0;
            if (|others === 1'b1) begin
              replay_count_pkg::replay_alloc++;
            end
          end
          if (replay_bank[p] === 1'b1) begin
            replay_count_pkg::bank_conflict++;
          end
          if (drop_way[p] === 1'b1 && replay_way_known[p] === 1'b0) begin
            replay_count_pkg::way_unknown++;
          end
          if (drop_way[p] === 1'b1 && replay_way_known[p] === 1'b1) begin
            replay_count_pkg::way_known++;
          end
        end
      end
    end
  end

  // The locked bench must end on its own verdict line, so with +replay_count_log=FILE the counts of the run are
  // appended to that file instead of the log. One instance writes them for all banks.
  final begin
    string path;
    string test;
    int    seed;
    int    fd;
    if (BANK == 0 && $value$plusargs("replay_count_log=%s", path)) begin
      if (!$value$plusargs("test=%s", test)) begin
        test = "workload";
      end
      test = {"test=", test};
      if ($value$plusargs("seed=%d", seed)) begin
        test = {test, $sformatf(",seed=%0d", seed)};
      end
      fd = $fopen(path, "a");
      if (fd == 0) begin
        $error("replay counts: cannot open %s", path);
      end else begin
        replay_count_pkg::report(fd, test);
        $fclose(fd);
      end
    end
  end

endmodule

bind liq_entry_bank replay_alloc_count #(
  .ENTRIES_PER_BANK (ENTRIES_PER_BANK),
  .BANK             (BANK)
) u_replay_count (
  .clk              (clk),
  .rst_n            (rst_n),
  .alloc_write      (alloc_write),
  .replay_bank      (replay_bank),
  .drop_way         (drop_way),
  .replay_way_known (replay_way_known),
  .replay_entry_id  (replay_entry_id)
);
