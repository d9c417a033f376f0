// In-flight records, issue registers and outcome handling, one lane per load pipe
//
// A pick opens a record in P+1 that reads the entry's fields and the payload macro, loads the issue register
// in P+2 and sends the destination tag as the speculative tag in P+5. In P+6 the outcome is matched against
// the record: a hit frees the entry, any failure cancels the dependents and sends spec_cancel in P+7, and the
// registered outcome replays the entry and trains the predictor in P+7. A flush kills records at every stage.

module liq_issue
  import liq_pkg::*;
#(
  parameter int ENTRIES_PER_BANK = 16
) (
  input  logic                                            clk,
  input  logic                                            rst_n,

  input  logic [DISPATCH_BANKS*ENTRIES_PER_BANK-1:0]      pick,
  input  logic [DISPATCH_BANKS*ENTRIES_PER_BANK*2-1:0]    pick_pipe,
  input  logic [DISPATCH_BANKS*ENTRIES_PER_BANK*FIELDS_W-1:0] fields,
  input  logic [FLUSH_W-1:0]                              flush,
  input  logic [PIPES*OUTCOME_W-1:0]                      oc_data,

  output logic [PIPES-1:0]                                payload_read,
  output logic [PIPES*2-1:0]                              payload_bank,
  output logic [PIPES*SLOT_W-1:0]                         payload_slot,
  // bit 0 of each payload word is the unused one
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [PIPES*PAYLOAD_W-1:0]                      payload_data,
  /* verilator lint_on UNUSEDSIGNAL */

  output logic [PIPES*ISSUE_W-1:0]                        iss_data,
  output logic [PIPES*TAG_W-1:0]                          spec_tag,
  output logic [PIPES*TAG_W-1:0]                          wake_tag,
  output logic [PIPES-1:0]                                spec_cancel,

  output logic [PIPES-1:0]                                fail,
  output logic [PIPES-1:0]                                hit,
  output logic [PIPES-1:0]                                way_mispredict,
  output logic [PIPES*ENTRY_ID_W-1:0]                     outcome_entry_id,
  output logic [PIPES-1:0]                                hit_done,
  output logic [PIPES-1:0]                                replay_bank,
  output logic [PIPES-1:0]                                replay_miss,
  output logic [PIPES-1:0]                                drop_way,
  output logic [PIPES*ENTRY_ID_W-1:0]                     replay_entry_id,
  output logic [PIPES*CACHE_BANK_W-1:0]                   replay_cache_bank,

  output logic                                            trn_valid,
  output logic [HASH_W-1:0]                               trn_hash,
  output logic [CACHE_BANK_W-1:0]                         trn_bank,
  output logic [WAY_W-1:0]                                trn_way,
  output logic [CONF_W-1:0]                               trn_conf,

  output logic [2:0]                                      ev_issue,
  output logic [2:0]                                      ev_hit,
  output logic [2:0]                                      ev_miss,
  output logic [2:0]                                      ev_bank_conflict,
  output logic [2:0]                                      ev_way_mispredict,
  output logic [2:0]                                      ev_cancel
);

  localparam int E = ENTRIES_PER_BANK;
  localparam int N = DISPATCH_BANKS * E;

  logic                 flush_valid;
  logic [ROB_W-1:0]     flush_rob;

  assign flush_valid = flush[FLUSH_W-1];
  assign flush_rob = flush[ROB_W-1:0];

  // per pipe registered outcome, for replay, training and counts
  logic [PIPES-1:0]                 hit_q;
  logic [PIPES-1:0]                 miss_q;
  logic [PIPES-1:0]                 bank_conflict_q;
  logic [PIPES-1:0]                 way_mispredict_q;
  logic [PIPES-1:0]                 matched_q;
  logic [PIPES-1:0]                 issue_valid_q;
  logic [PIPES*HASH_W-1:0]          train_hash_q;
  logic [PIPES*CACHE_BANK_W-1:0]    train_bank_q;
  logic [PIPES*WAY_W-1:0]           train_way_q;
  logic [PIPES*CONF_W-1:0]          train_conf_q;

  for (genvar p = 0; p < PIPES; p++) begin : pipe
    // P+1: record opens on the registered pick
    logic [N-1:0]             grant;
    logic                     open;
    logic [ENTRY_ID_W-1:0]    open_id;
    logic [FIELDS_W-1:0]      open_fields;

    for (genvar i = 0; i < N; i++) begin : grant_decode
      assign grant[i] = pick[i] & (pick_pipe[i*2 +: 2] == 2'(p));
    end

    always_comb begin
      open_id = '0;
      open_fields = '0;
      for (int i = 0; i < N; i++) begin
        open_id |= grant[i] ? {2'(i / E), SLOT_W'(i % E)} : '0;
        open_fields |= grant[i] ? fields[i*FIELDS_W +: FIELDS_W] : '0;
      end
    end

    assign open = |grant;
    assign payload_read[p] = open;
    assign payload_bank[p*2 +: 2] = open_id[SLOT_W +: 2];
    assign payload_slot[p*SLOT_W +: SLOT_W] = open_id[SLOT_W-1:0];

    // P+2: payload arrives, issue register loads
    logic                     live2_q;
    logic [ENTRY_ID_W-1:0]    id2_q;
    logic [TAG_W-1:0]         base_tag2_q;
    logic [CACHE_BANK_W-1:0]  bank2_q;
    logic [WAY_W-1:0]         way2_q;
    logic                     way_valid2_q;
    logic [CONF_W-1:0]        conf2_q;
    logic [PAYLOAD_W-1:1]     payload;
    logic                     kill2;
    logic [ISSUE_W-1:0]       issue_word;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        live2_q <= 1'b0;
      end else begin
        live2_q <= open & ~(flush_valid & younger_or_equal(open_fields[FLD_ROB +: ROB_W], flush_rob));
      end
    end

    always_ff @(posedge clk) begin
      id2_q <= open_id;
      base_tag2_q <= open_fields[FLD_BASE_TAG +: TAG_W];
      bank2_q <= open_fields[FLD_BANK +: CACHE_BANK_W];
      way2_q <= open_fields[FLD_WAY +: WAY_W];
      way_valid2_q <= open_fields[FLD_WAY_VALID];
      conf2_q <= open_fields[FLD_CONF +: CONF_W];
    end

    assign payload = payload_data[p*PAYLOAD_W+1 +: PAYLOAD_W-1];
    assign kill2 = flush_valid & younger_or_equal(payload[PAY_ROB +: ROB_W], flush_rob);

    assign issue_word[ISS_VALID] = live2_q & ~kill2;
    assign issue_word[ISS_ENTRY_ID +: ENTRY_ID_W] = id2_q;
    assign issue_word[ISS_BASE_TAG +: TAG_W] = base_tag2_q;
    assign issue_word[ISS_BANK +: CACHE_BANK_W] = bank2_q;
    assign issue_word[ISS_WAY +: WAY_W] = way2_q;
    assign issue_word[ISS_WAY_VALID] = way_valid2_q;
    assign issue_word[ISS_SIZE +: SIZE_W] = payload[PAY_SIZE +: SIZE_W];
    assign issue_word[ISS_IMM +: IMM_W] = payload[PAY_IMM +: IMM_W];
    assign issue_word[ISS_ROB +: ROB_W] = payload[PAY_ROB +: ROB_W];
    assign issue_word[ISS_LQ +: LQ_W] = payload[PAY_LQ +: LQ_W];
    assign issue_word[ISS_DEST +: TAG_W] = payload[PAY_DEST +: TAG_W];

    // P+3: issue register drives iss_data
    logic [ISSUE_W-2:0]       issue_q;
    logic                     live3_q;
    logic [HASH_W-1:0]        hash3_q;
    logic [CONF_W-1:0]        conf3_q;
    logic                     kill3;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        issue_valid_q[p] <= 1'b0;
        live3_q <= 1'b0;
      end else begin
        issue_valid_q[p] <= issue_word[ISS_VALID];
        live3_q <= issue_word[ISS_VALID];
      end
    end

    always_ff @(posedge clk) begin
      issue_q <= issue_word[ISS_VALID-1:0];
      hash3_q <= payload[PAY_HASH +: HASH_W];
      conf3_q <= conf2_q;
    end

    assign iss_data[p*ISSUE_W +: ISSUE_W] = {issue_valid_q[p], issue_q};
    assign kill3 = flush_valid & younger_or_equal(issue_q[ISS_ROB +: ROB_W], flush_rob);

    // P+4: speculative tag register loads
    logic                     live4_q;
    logic [ENTRY_ID_W-1:0]    id4_q;
    logic [ROB_W-1:0]         rob4_q;
    logic [TAG_W-1:0]         dest4_q;
    logic [HASH_W-1:0]        hash4_q;
    logic [WAY_W-1:0]         way4_q;
    logic [CONF_W-1:0]        conf4_q;
    logic                     kill4;
    logic [TAG_W-1:0]         spec_tag_q;
    logic [TAG_W-1:0]         wake_tag_q;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        live4_q <= 1'b0;
      end else begin
        live4_q <= live3_q & ~kill3;
      end
    end

    always_ff @(posedge clk) begin
      id4_q <= issue_q[ISS_ENTRY_ID +: ENTRY_ID_W];
      rob4_q <= issue_q[ISS_ROB +: ROB_W];
      dest4_q <= issue_q[ISS_DEST +: TAG_W];
      hash4_q <= hash3_q;
      way4_q <= issue_q[ISS_WAY +: WAY_W];
      conf4_q <= conf3_q;
    end

    assign kill4 = flush_valid & younger_or_equal(rob4_q, flush_rob);

    // The port and the block's own wakeup take separate copies, so the wakeup's fan-out over every entry
    // stays off the notch output path.
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        spec_tag_q <= '0;
        wake_tag_q <= '0;
      end else begin
        spec_tag_q <= (live4_q & ~kill4) ? dest4_q : '0;
        wake_tag_q <= (live4_q & ~kill4) ? dest4_q : '0;
      end
    end

    assign spec_tag[p*TAG_W +: TAG_W] = spec_tag_q;
    assign wake_tag[p*TAG_W +: TAG_W] = wake_tag_q;

    // P+5: cache read, the speculative tag is out
    logic                     live5_q;
    logic [ENTRY_ID_W-1:0]    id5_q;
    logic [ROB_W-1:0]         rob5_q;
    logic [HASH_W-1:0]        hash5_q;
    logic [WAY_W-1:0]         way5_q;
    logic [CONF_W-1:0]        conf5_q;
    logic                     kill5;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        live5_q <= 1'b0;
      end else begin
        live5_q <= live4_q & ~kill4;
      end
    end

    always_ff @(posedge clk) begin
      id5_q <= id4_q;
      rob5_q <= rob4_q;
      hash5_q <= hash4_q;
      way5_q <= way4_q;
      conf5_q <= conf4_q;
    end

    assign kill5 = flush_valid & younger_or_equal(rob5_q, flush_rob);

    // P+6: tag compare, the outcome arrives
    logic                     live6_q;
    logic [ENTRY_ID_W-1:0]    id6_q;
    logic [ROB_W-1:0]         rob6_q;
    logic [HASH_W-1:0]        hash6_q;
    logic [WAY_W-1:0]         way6_q;
    logic [CONF_W-1:0]        conf6_q;
    logic                     live;
    logic [OUTCOME_W-1:0]     outcome;
    logic                     matched;
    logic [RESULT_W-1:0]      result;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        live6_q <= 1'b0;
      end else begin
        live6_q <= live5_q & ~kill5;
      end
    end

    always_ff @(posedge clk) begin
      id6_q <= id5_q;
      rob6_q <= rob5_q;
      hash6_q <= hash5_q;
      way6_q <= way5_q;
      conf6_q <= conf5_q;
    end

    assign live = live6_q & ~(flush_valid & younger_or_equal(rob6_q, flush_rob));
    assign outcome = oc_data[p*OUTCOME_W +: OUTCOME_W];
    assign matched = live & outcome[OC_VALID] & (outcome[OC_ENTRY_ID +: ENTRY_ID_W] == id6_q);
    assign result = outcome[OC_RESULT +: RESULT_W];

    assign hit[p] = matched & (result == RESULT_HIT);
    assign fail[p] = live & ~hit[p];
    assign way_mispredict[p] = matched & (result == RESULT_WAY_MISPREDICT);
    assign outcome_entry_id[p*ENTRY_ID_W +: ENTRY_ID_W] = id6_q;

    // P+7: registered outcome
    logic                     fail_q;
    logic [ENTRY_ID_W-1:0]    id7_q;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        hit_q[p] <= 1'b0;
        miss_q[p] <= 1'b0;
        bank_conflict_q[p] <= 1'b0;
        way_mispredict_q[p] <= 1'b0;
        matched_q[p] <= 1'b0;
        fail_q <= 1'b0;
      end else begin
        hit_q[p] <= hit[p];
        miss_q[p] <= live & ~(matched & (result != RESULT_MISS));
        bank_conflict_q[p] <= matched & (result == RESULT_BANK_CONFLICT);
        way_mispredict_q[p] <= way_mispredict[p];
        matched_q[p] <= matched;
        fail_q <= fail[p];
      end
    end

    // training write values per outcome kind
    logic [WAY_W-1:0]         train_way;
    logic [CONF_W-1:0]        train_conf;

    always_comb begin
      train_way = way6_q;
      train_conf = '0;
      if (result == RESULT_HIT) begin
        if (outcome[OC_WAY_KNOWN]) begin
          train_way = outcome[OC_WAY +: WAY_W];
        end
        train_conf = (conf6_q == 2'd3) ? 2'd3 : conf6_q + 2'd1;
      end else if (result == RESULT_MISS) begin
        train_conf = conf6_q;
      end
    end

    always_ff @(posedge clk) begin
      id7_q <= id6_q;
      train_hash_q[p*HASH_W +: HASH_W] <= hash6_q;
      train_bank_q[p*CACHE_BANK_W +: CACHE_BANK_W] <= outcome[OC_BANK +: CACHE_BANK_W];
      train_way_q[p*WAY_W +: WAY_W] <= train_way;
      train_conf_q[p*CONF_W +: CONF_W] <= train_conf;
    end

    assign spec_cancel[p] = fail_q;
    assign hit_done[p] = hit_q[p];
    assign replay_bank[p] = bank_conflict_q[p];
    assign replay_miss[p] = miss_q[p];
    assign drop_way[p] = way_mispredict_q[p];
    assign replay_entry_id[p*ENTRY_ID_W +: ENTRY_ID_W] = id7_q;
    assign replay_cache_bank[p*CACHE_BANK_W +: CACHE_BANK_W] = train_bank_q[p*CACHE_BANK_W +: CACHE_BANK_W];
  end

  // training: the lowest matched pipe writes, the rest are dropped
  always_comb begin
    trn_valid = 1'b0;
    trn_hash = '0;
    trn_bank = '0;
    trn_way = '0;
    trn_conf = '0;
    for (int p = PIPES - 1; p >= 0; p--) begin
      if (matched_q[p]) begin
        trn_valid = 1'b1;
        trn_hash = train_hash_q[p*HASH_W +: HASH_W];
        trn_bank = train_bank_q[p*CACHE_BANK_W +: CACHE_BANK_W];
        trn_way = train_way_q[p*WAY_W +: WAY_W];
        trn_conf = train_conf_q[p*CONF_W +: CONF_W];
      end
    end
  end

  // event counts
  always_comb begin
    ev_issue = '0;
    ev_hit = '0;
    ev_miss = '0;
    ev_bank_conflict = '0;
    ev_way_mispredict = '0;
    ev_cancel = '0;
    for (int p = 0; p < PIPES; p++) begin
      ev_issue += 3'(issue_valid_q[p]);
      ev_hit += 3'(hit_q[p]);
      ev_miss += 3'(miss_q[p]);
      ev_bank_conflict += 3'(bank_conflict_q[p]);
      ev_way_mispredict += 3'(way_mispredict_q[p]);
      ev_cancel += 3'(spec_cancel[p]);
    end
  end

endmodule
