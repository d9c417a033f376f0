// Entries of one dispatch bank
//
// Each entry holds one load from allocation until a hit or a flush frees it. Its base wakes on the ALU tags
// and on the block's own speculative tags, its store wait clears on a matching resolved store, and it offers
// a pick request while ready, not waiting and not in replay delay. Outcomes reach an entry through the
// in-flight records by entry ID; the static fields sit behind the bank's clock gate.

module liq_entry_bank
  import liq_pkg::*;
#(
  parameter int ENTRIES_PER_BANK = 16,
  parameter int BANK = 0
) (
  input  logic                                   clk,
  input  logic                                   rst_n,
  input  logic                                   scan_en,

  input  logic                                   alloc_present,
  input  logic [ENTRIES_PER_BANK-1:0]            alloc_write,
  input  logic                                   alloc_live,
  input  logic                                   alloc_ready,
  input  logic [PIPES-1:0]                       alloc_woken,
  input  logic                                   alloc_store_wait,
  input  logic [STORE_ID_W-1:0]                  alloc_store_id,
  input  logic [FIELDS_W-1:0]                    alloc_fields,

  input  logic [ALU_LANES*TAG_W-1:0]             alu_tag,
  input  logic [PIPES*TAG_W-1:0]                 spec_tag,
  input  logic [PIPES-1:0]                       fail,
  input  logic [STORE_LANES*STORE_LANE_W-1:0]    st_resolved,
  input  logic [FLUSH_W-1:0]                     flush,

  input  logic [PIPES-1:0]                       hit,
  input  logic [PIPES-1:0]                       way_mispredict,
  input  logic [PIPES*ENTRY_ID_W-1:0]            outcome_entry_id,
  input  logic [PIPES-1:0]                       replay_bank,
  input  logic [PIPES-1:0]                       replay_miss,
  input  logic [PIPES-1:0]                       drop_way,
  input  logic [PIPES*ENTRY_ID_W-1:0]            replay_entry_id,
  input  logic [PIPES*CACHE_BANK_W-1:0]          replay_cache_bank,
  input  logic [REPLAY_W-1:0]                    miss_delay,

  output logic [ENTRIES_PER_BANK-1:0]            valid,
  output logic [ENTRIES_PER_BANK-1:0]            eligible,
  output logic [ENTRIES_PER_BANK-1:0]            kill,
  output logic [ENTRIES_PER_BANK-1:0]            drop,
  output logic [ENTRIES_PER_BANK-1:0]            issue_clear,
  output logic [ENTRIES_PER_BANK*CACHE_BANK_W-1:0] cache_bank,
  output logic [ENTRIES_PER_BANK*FIELDS_W-1:0]   fields
);

  localparam int E = ENTRIES_PER_BANK;

  // clock gate of the static fields
  logic                 static_enable;
  logic                 static_clk;
  logic [PIPES-1:0]     replay_here;

  for (genvar p = 0; p < PIPES; p++) begin : replay_target
    assign replay_here[p] = (replay_bank[p] | drop_way[p]) & (replay_entry_id[p*ENTRY_ID_W + SLOT_W +: 2] == 2'(BANK));
  end

  // The D1 word alone opens the gate, which keeps the enable off the allocation's priority logic.
  assign static_enable = alloc_present | (|replay_here);

  liq_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (static_enable),
    .test_enable (scan_en),
    .gated_clk   (static_clk)
  );

  for (genvar k = 0; k < E; k++) begin : entry
    localparam logic [ENTRY_ID_W-1:0] ID = {2'(BANK), SLOT_W'(k)};

    // static fields
    logic [TAG_W-1:0]         base_tag_q;
    logic [STORE_ID_W-1:0]    store_id_q;
    logic [ROB_W-1:0]         rob_q;
    logic [CACHE_BANK_W-1:0]  bank_q;
    logic [WAY_W-1:0]         way_q;
    logic                     way_valid_q;
    logic [CONF_W-1:0]        conf_q;

    // dynamic state
    logic                     valid_q;
    logic                     ready_q;
    logic                     store_wait_q;
    logic [PIPES-1:0]         woken_q;
    logic [REPLAY_W-1:0]      delay_q;
    logic                     waiting_q;

    logic                     alloc;
    logic [PIPES-1:0]         at_outcome;
    logic [PIPES-1:0]         at_replay;
    logic                     freed_by_hit;
    logic                     mispredicted;
    logic                     rebank;
    logic                     missed;
    logic                     unway;
    logic [CACHE_BANK_W-1:0]  new_bank;
    logic                     has_tag;
    logic                     alu_wake;
    logic [PIPES-1:0]         spec_wake;
    logic                     cancel;
    logic                     resolved;

    assign alloc = alloc_write[k];

    // outcome targets
    always_comb begin
      new_bank = '0;
      for (int p = 0; p < PIPES; p++) begin
        at_outcome[p] = outcome_entry_id[p*ENTRY_ID_W +: ENTRY_ID_W] == ID;
        at_replay[p] = replay_entry_id[p*ENTRY_ID_W +: ENTRY_ID_W] == ID;
        new_bank |= (replay_bank[p] & at_replay[p]) ? replay_cache_bank[p*CACHE_BANK_W +: CACHE_BANK_W] : '0;
      end
    end

    assign freed_by_hit = |(hit & at_outcome);
    assign mispredicted = |(way_mispredict & at_outcome);
    assign rebank = |(replay_bank & at_replay);
    assign missed = |(replay_miss & at_replay);
    assign unway = |(drop_way & at_replay);

    // wakeup
    assign has_tag = |base_tag_q;

    always_comb begin
      alu_wake = 1'b0;
      for (int l = 0; l < ALU_LANES; l++) begin
        alu_wake |= base_tag_q == alu_tag[l*TAG_W +: TAG_W];
      end
      alu_wake &= has_tag;
      for (int p = 0; p < PIPES; p++) begin
        spec_wake[p] = has_tag & (base_tag_q == spec_tag[p*TAG_W +: TAG_W]);
      end
    end

    assign cancel = |(woken_q & fail);

    // store wait
    always_comb begin
      resolved = 1'b0;
      for (int l = 0; l < STORE_LANES; l++) begin
        resolved |= st_resolved[l*STORE_LANE_W + STORE_ID_W] & (st_resolved[l*STORE_LANE_W +: STORE_ID_W] == store_id_q);
      end
    end

    // flush
    assign kill[k] = valid_q & flush[FLUSH_W-1] & younger_or_equal(rob_q, flush[ROB_W-1:0]);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        valid_q <= 1'b0;
      end else if (alloc) begin
        valid_q <= alloc_live;
      end else if (kill[k] | freed_by_hit) begin
        valid_q <= 1'b0;
      end
    end

    always_ff @(posedge clk) begin
      if (alloc) begin
        ready_q <= alloc_ready;
        woken_q <= alloc_woken;
        store_wait_q <= alloc_store_wait;
        delay_q <= '0;
      end else begin
        ready_q <= (ready_q & ~cancel) | alu_wake | (|spec_wake);
        woken_q <= spec_wake;
        store_wait_q <= store_wait_q & ~resolved;
        if (missed) begin
          delay_q <= miss_delay;
        end else if (waiting_q) begin
          delay_q <= delay_q - 1'b1;
        end
      end
    end

    // replay delay running, kept as a flag to keep the counter out of the pick loop
    always_ff @(posedge clk) begin
      if (alloc) begin
        waiting_q <= 1'b0;
      end else if (missed) begin
        waiting_q <= miss_delay != '0;
      end else begin
        waiting_q <= delay_q > REPLAY_W'(1);
      end
    end

    always_ff @(posedge static_clk) begin
      if (alloc) begin
        base_tag_q <= alloc_fields[FLD_BASE_TAG +: TAG_W];
        store_id_q <= alloc_store_id;
        rob_q <= alloc_fields[FLD_ROB +: ROB_W];
        way_q <= alloc_fields[FLD_WAY +: WAY_W];
        conf_q <= alloc_fields[FLD_CONF +: CONF_W];
      end
    end

    always_ff @(posedge static_clk) begin
      if (alloc) begin
        bank_q <= alloc_fields[FLD_BANK +: CACHE_BANK_W];
      end else if (rebank) begin
        bank_q <= new_bank;
      end
    end

    always_ff @(posedge static_clk) begin
      if (alloc) begin
        way_valid_q <= alloc_fields[FLD_WAY_VALID];
      end else if (unway) begin
        way_valid_q <= 1'b0;
      end
    end

    // to the picker and the issue stages
    assign valid[k] = valid_q;
    assign eligible[k] = valid_q & ready_q & ~store_wait_q & ~waiting_q;
    assign drop[k] = cancel | kill[k];
    assign issue_clear[k] = alloc | cancel | mispredicted | rebank | missed;
    assign cache_bank[k*CACHE_BANK_W +: CACHE_BANK_W] = bank_q;
    assign fields[k*FIELDS_W +: FIELDS_W] = {base_tag_q, rob_q, bank_q, way_q, way_valid_q, conf_q};
  end

endmodule
