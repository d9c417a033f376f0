// Dispatch stages, entry allocation and credit return
//
// A dispatch word is registered at the port in D0 and written into the lowest free entry of its dispatch bank
// in D1. The word's base ready and store wait cover the broadcasts up to two cycles before D0; the wakeups,
// cancels and store resolutions after that are taken from a two-cycle history and the live inputs in D1.
// Every freed entry and every load killed in D0 or D1 adds to its bank's credit backlog, which returns at most
// one credit per bank and cycle once the predictor sweep after reset is done.

module liq_dispatch
  import liq_pkg::*;
#(
  parameter int ENTRIES_PER_BANK = 16
) (
  input  logic                                         clk,
  input  logic                                         rst_n,
  input  logic                                         sweep_done,

  input  logic [DISPATCH_BANKS*DISPATCH_W-1:0]         dsp_data,
  output logic [DISPATCH_BANKS-1:0]                    dsp_credit,
  input  logic [STORE_LANES*STORE_LANE_W-1:0]          st_resolved,
  input  logic [FLUSH_W-1:0]                           flush,
  input  logic [ALU_LANES*TAG_W-1:0]                   alu_tag,
  input  logic [PIPES*TAG_W-1:0]                       spec_tag,
  input  logic [PIPES-1:0]                             spec_cancel,
  input  logic [PIPES-1:0]                             fail,

  output logic [DISPATCH_BANKS-1:0]                    pred_read,
  output logic [DISPATCH_BANKS*HASH_W-1:0]             pred_hash,
  input  logic [DISPATCH_BANKS*CACHE_BANK_W-1:0]       pred_bank,
  input  logic [DISPATCH_BANKS*WAY_W-1:0]              pred_way,
  input  logic [DISPATCH_BANKS-1:0]                    pred_way_valid,
  input  logic [DISPATCH_BANKS*CONF_W-1:0]             pred_conf,

  output logic [DISPATCH_BANKS-1:0]                    payload_write,
  output logic [DISPATCH_BANKS*SLOT_W-1:0]             payload_slot,
  output logic [DISPATCH_BANKS*PAYLOAD_W-1:0]          payload_data,

  input  logic [DISPATCH_BANKS*ENTRIES_PER_BANK-1:0]   entry_valid,
  input  logic [DISPATCH_BANKS*ENTRIES_PER_BANK-1:0]   entry_kill,
  input  logic [PIPES-1:0]                             hit,
  input  logic [PIPES*ENTRY_ID_W-1:0]                  hit_entry_id,
  input  logic [PIPES-1:0]                             hit_done,
  input  logic [PIPES*ENTRY_ID_W-1:0]                  hit_done_entry_id,

  output logic [DISPATCH_BANKS-1:0]                    alloc_present,
  output logic [DISPATCH_BANKS*ENTRIES_PER_BANK-1:0]   alloc_write,
  output logic [DISPATCH_BANKS-1:0]                    alloc_live,
  output logic [DISPATCH_BANKS-1:0]                    alloc_ready,
  output logic [DISPATCH_BANKS*PIPES-1:0]              alloc_woken,
  output logic [DISPATCH_BANKS-1:0]                    alloc_store_wait,
  output logic [DISPATCH_BANKS*STORE_ID_W-1:0]         alloc_store_id,
  output logic [DISPATCH_BANKS*FIELDS_W-1:0]           alloc_fields,

  output logic [2:0]                                   ev_dispatch,
  output logic [6:0]                                   ev_flush
);

  localparam int E = ENTRIES_PER_BANK;
  localparam int N = DISPATCH_BANKS * E;
  localparam int CREDIT_W = $clog2(E) + 2;
  localparam int COUNT_W = $clog2(E + 4);

  logic                         flush_valid;
  logic [ROB_W-1:0]             flush_rob;

  assign flush_valid = flush[FLUSH_W-1];
  assign flush_rob = flush[ROB_W-1:0];

  // D0 registers
  logic [DISPATCH_BANKS-1:0]    word_valid_q;
  logic [DISPATCH_BANKS-1:0]    word_killed_q;
  logic [DISPATCH_W-2:1]        word_q [DISPATCH_BANKS];
  logic [DISPATCH_BANKS-1:0]    port_valid;
  logic [DISPATCH_BANKS-1:0]    port_kill;

  for (genvar s = 0; s < DISPATCH_BANKS; s++) begin : d0
    logic [DISPATCH_W-1:0] word;

    assign word = dsp_data[s*DISPATCH_W +: DISPATCH_W];
    assign port_valid[s] = sweep_done & word[DSP_VALID];
    assign port_kill[s] = flush_valid & younger_or_equal(word[DSP_ROB +: ROB_W], flush_rob);
    assign pred_read[s] = port_valid[s];
    assign pred_hash[s*HASH_W +: HASH_W] = word[DSP_HASH +: HASH_W];

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        word_valid_q[s] <= 1'b0;
        word_killed_q[s] <= 1'b0;
      end else begin
        word_valid_q[s] <= port_valid[s] & ~port_kill[s];
        word_killed_q[s] <= port_valid[s] & port_kill[s];
      end
    end

    always_ff @(posedge clk) begin
      word_q[s] <= word[DISPATCH_W-2:1];
    end
  end

  // broadcast history, one and two cycles back
  logic [ALU_LANES*TAG_W-1:0]            alu_recent_q;
  logic [ALU_LANES*TAG_W-1:0]            alu_older_q;
  logic [PIPES*TAG_W-1:0]                spec_recent_q;
  logic [PIPES*TAG_W-1:0]                spec_older_q;
  logic [PIPES*TAG_W-1:0]                cancelled_recent_q;
  logic [PIPES*TAG_W-1:0]                cancelled_older_q;
  logic [STORE_LANES*STORE_LANE_W-1:0]   store_recent_q;
  logic [STORE_LANES*STORE_LANE_W-1:0]   store_older_q;
  logic [PIPES*TAG_W-1:0]                cancelled_tag;

  // The cancel sent now names the tag sent two cycles ago, which is spec_older_q.
  for (genvar p = 0; p < PIPES; p++) begin : cancel_tag
    assign cancelled_tag[p*TAG_W +: TAG_W] = spec_cancel[p] ? spec_older_q[p*TAG_W +: TAG_W] : '0;
  end

  always_ff @(posedge clk) begin
    alu_recent_q <= alu_tag;
    alu_older_q <= alu_recent_q;
    spec_recent_q <= spec_tag;
    spec_older_q <= spec_recent_q;
    cancelled_recent_q <= cancelled_tag;
    cancelled_older_q <= cancelled_recent_q;
    store_recent_q <= st_resolved;
    store_older_q <= store_recent_q;
  end

  // D1: window, allocation, payload write
  logic [DISPATCH_BANKS-1:0]    d1_kill;

  for (genvar s = 0; s < DISPATCH_BANKS; s++) begin : d1
    logic [TAG_W-1:0]         base_tag;
    logic [STORE_ID_W-1:0]    store_id;
    logic [ROB_W-1:0]         rob;
    logic                     has_tag;
    logic                     alu_wake;
    logic                     cancelled;
    logic                     resolved;
    logic [PIPES-1:0]         spec_settled;
    logic [PIPES-1:0]         woken_before;
    logic [PIPES-1:0]         woken_now;
    logic [E-1:0]             free;
    logic [E-1:0]             first_free;
    logic [SLOT_W-1:0]        slot;

    assign base_tag = word_q[s][DSP_BASE_TAG +: TAG_W];
    assign store_id = word_q[s][DSP_STORE_ID +: STORE_ID_W];
    assign rob = word_q[s][DSP_ROB +: ROB_W];
    assign has_tag = |base_tag;

    // wakeups and cancels after the word's own view
    always_comb begin
      alu_wake = 1'b0;
      cancelled = 1'b0;
      for (int k = 0; k < ALU_LANES; k++) begin
        alu_wake |= base_tag == alu_tag[k*TAG_W +: TAG_W];
        alu_wake |= base_tag == alu_recent_q[k*TAG_W +: TAG_W];
        alu_wake |= base_tag == alu_older_q[k*TAG_W +: TAG_W];
      end
      for (int p = 0; p < PIPES; p++) begin
        spec_settled[p] = has_tag & (base_tag == spec_older_q[p*TAG_W +: TAG_W]) & ~spec_cancel[p];
        woken_before[p] = has_tag & (base_tag == spec_recent_q[p*TAG_W +: TAG_W]);
        woken_now[p] = has_tag & (base_tag == spec_tag[p*TAG_W +: TAG_W]);
        cancelled |= base_tag == cancelled_recent_q[p*TAG_W +: TAG_W];
        cancelled |= base_tag == cancelled_older_q[p*TAG_W +: TAG_W];
      end
      alu_wake &= has_tag;
      cancelled &= has_tag;
    end

    // store resolutions after the word's own view
    always_comb begin
      resolved = 1'b0;
      for (int k = 0; k < STORE_LANES; k++) begin
        resolved |= st_resolved[k*STORE_LANE_W + STORE_ID_W] & (st_resolved[k*STORE_LANE_W +: STORE_ID_W] == store_id);
        resolved |= store_recent_q[k*STORE_LANE_W + STORE_ID_W] & (store_recent_q[k*STORE_LANE_W +: STORE_ID_W] == store_id);
        resolved |= store_older_q[k*STORE_LANE_W + STORE_ID_W] & (store_older_q[k*STORE_LANE_W +: STORE_ID_W] == store_id);
      end
    end

    assign d1_kill[s] = word_valid_q[s] & flush_valid & younger_or_equal(rob, flush_rob);

    assign alloc_present[s] = word_valid_q[s];
    assign alloc_live[s] = word_valid_q[s] & ~d1_kill[s];
    assign alloc_ready[s] = (word_q[s][DSP_BASE_READY] & ~cancelled) | alu_wake | (|spec_settled) | (|(woken_before & ~fail)) | (|woken_now);
    assign alloc_woken[s*PIPES +: PIPES] = woken_now;
    assign alloc_store_wait[s] = word_q[s][DSP_STORE_WAIT] & ~resolved;
    assign alloc_store_id[s*STORE_ID_W +: STORE_ID_W] = store_id;
    assign alloc_fields[s*FIELDS_W + FLD_BASE_TAG +: TAG_W] = base_tag;
    assign alloc_fields[s*FIELDS_W + FLD_ROB +: ROB_W] = rob;
    assign alloc_fields[s*FIELDS_W + FLD_BANK +: CACHE_BANK_W] = pred_bank[s*CACHE_BANK_W +: CACHE_BANK_W];
    assign alloc_fields[s*FIELDS_W + FLD_WAY +: WAY_W] = pred_way[s*WAY_W +: WAY_W];
    assign alloc_fields[s*FIELDS_W + FLD_WAY_VALID] = pred_way_valid[s];
    assign alloc_fields[s*FIELDS_W + FLD_CONF +: CONF_W] = pred_conf[s*CONF_W +: CONF_W];

    // lowest free slot
    assign free = ~entry_valid[s*E +: E];

    always_comb begin
      first_free = '0;
      slot = '0;
      for (int k = E - 1; k >= 0; k--) begin
        if (free[k]) begin
          first_free = '0;
          first_free[k] = 1'b1;
          slot = SLOT_W'(k);
        end
      end
    end

    assign alloc_write[s*E +: E] = word_valid_q[s] ? first_free : '0;

    // a word without a free entry means the core sent it without a credit
    assert property (@(posedge clk) disable iff (!rst_n) (word_valid_q[s] | word_killed_q[s]) |-> (|free));

    assign payload_write[s] = word_valid_q[s];
    assign payload_slot[s*SLOT_W +: SLOT_W] = slot;
    assign payload_data[s*PAYLOAD_W +: PAYLOAD_W] = {word_q[s][PAYLOAD_W-1:1], 1'b0};
  end

  // Credit backlog per bank. Events are counted from registers in the cycle after they happen, while the
  // pulse for them is decided in their own cycle from a plain OR, so the stored count can stand one below
  // zero until the registered events are added.
  logic [N-1:0]                 kill_q;
  logic [DISPATCH_BANKS-1:0]    d1_kill_q;
  logic [DISPATCH_BANKS*COUNT_W-1:0] flush_count;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      kill_q <= '0;
      d1_kill_q <= '0;
    end else begin
      kill_q <= entry_kill;
      d1_kill_q <= d1_kill;
    end
  end

  for (genvar b = 0; b < DISPATCH_BANKS; b++) begin : credit
    logic [CREDIT_W-1:0]        backlog_q;
    logic [CREDIT_W-1:0]        backlog;
    logic                       pulse_q;
    logic                       pulse;
    logic                       pending;
    logic                       event_now;
    logic [COUNT_W-1:0]         freed;
    logic [2:0]                 hits;

    always_comb begin
      event_now = |entry_kill[b*E +: E];
      event_now |= port_kill[b] & port_valid[b];
      event_now |= d1_kill[b];
      for (int p = 0; p < PIPES; p++) begin
        event_now |= hit[p] & (hit_entry_id[p*ENTRY_ID_W + SLOT_W +: 2] == 2'(b));
      end
    end

    always_comb begin
      freed = COUNT_W'(word_killed_q[b]) + COUNT_W'(d1_kill_q[b]);
      for (int k = 0; k < E; k++) begin
        freed += COUNT_W'(kill_q[b*E + k]);
      end
      hits = '0;
      for (int p = 0; p < PIPES; p++) begin
        hits += 3'(hit_done[p] & (hit_done_entry_id[p*ENTRY_ID_W + SLOT_W +: 2] == 2'(b)));
      end
    end

    assign flush_count[b*COUNT_W +: COUNT_W] = freed;
    assign backlog = backlog_q + CREDIT_W'(freed) + CREDIT_W'(hits);
    assign pending = backlog != '0;
    assign pulse = sweep_done & (pending | event_now);

    // An empty backlog goes to minus one on a live event and stays at zero otherwise, so the late event
    // selects only between those two.
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        backlog_q <= CREDIT_W'(E);
        pulse_q <= 1'b0;
      end else begin
        if (!sweep_done) begin
          backlog_q <= backlog;
        end else if (pending) begin
          backlog_q <= backlog - 1'b1;
        end else begin
          backlog_q <= {CREDIT_W{event_now}};
        end
        pulse_q <= pulse;
      end
    end

    assign dsp_credit[b] = pulse_q;
  end

  // event counts, one cycle after the event
  always_comb begin
    ev_dispatch = '0;
    ev_flush = '0;
    for (int s = 0; s < DISPATCH_BANKS; s++) begin
      ev_dispatch += 3'(word_valid_q[s] | word_killed_q[s]);
      ev_flush += 7'(flush_count[s*COUNT_W +: COUNT_W]);
    end
  end

endmodule
