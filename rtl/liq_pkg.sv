// Sizes, word layouts and ROB order of the load issue queue

package liq_pkg;

  // structure
  localparam int DISPATCH_BANKS = 4;
  localparam int PIPES = 4;
  localparam int CACHE_BANKS = 8;
  localparam int ALU_LANES = 4;
  localparam int STORE_LANES = 2;

  // field widths
  localparam int TAG_W = 9;
  localparam int ROB_W = 8;
  localparam int STORE_ID_W = 6;
  localparam int HASH_W = 10;
  localparam int SIZE_W = 2;
  localparam int IMM_W = 10;
  localparam int LQ_W = 6;
  localparam int SLOT_W = 5;
  localparam int ENTRY_ID_W = 7;
  localparam int CACHE_BANK_W = 3;
  localparam int WAY_W = 2;
  localparam int CONF_W = 2;
  localparam int RESULT_W = 2;
  localparam int REPLAY_W = 6;

  // port word widths
  localparam int DISPATCH_W = 64;
  localparam int ISSUE_W = 58;
  localparam int OUTCOME_W = 16;
  localparam int PAYLOAD_W = 46;
  localparam int STORE_LANE_W = 7;
  localparam int FLUSH_W = 9;

  // dispatch word
  localparam int DSP_VALID = 63;
  localparam int DSP_BASE_TAG = 54;
  localparam int DSP_BASE_READY = 53;
  localparam int DSP_STORE_WAIT = 52;
  localparam int DSP_STORE_ID = 46;
  localparam int DSP_HASH = 36;
  localparam int DSP_ROB = 16;

  // payload word; the dispatch word bits [45:1] land on payload bits [45:1]
  localparam int PAY_HASH = 36;
  localparam int PAY_SIZE = 34;
  localparam int PAY_IMM = 24;
  localparam int PAY_ROB = 16;
  localparam int PAY_LQ = 10;
  localparam int PAY_DEST = 1;

  // issue word
  localparam int ISS_VALID = 57;
  localparam int ISS_ENTRY_ID = 50;
  localparam int ISS_BASE_TAG = 41;
  localparam int ISS_BANK = 38;
  localparam int ISS_WAY = 36;
  localparam int ISS_WAY_VALID = 35;
  localparam int ISS_SIZE = 33;
  localparam int ISS_IMM = 23;
  localparam int ISS_ROB = 15;
  localparam int ISS_LQ = 9;
  localparam int ISS_DEST = 0;

  // outcome word
  localparam int OC_VALID = 15;
  localparam int OC_ENTRY_ID = 8;
  localparam int OC_RESULT = 6;
  localparam int OC_BANK = 3;
  localparam int OC_WAY = 1;
  localparam int OC_WAY_KNOWN = 0;

  localparam logic [RESULT_W-1:0] RESULT_HIT = 2'd0;
  localparam logic [RESULT_W-1:0] RESULT_MISS = 2'd1;
  localparam logic [RESULT_W-1:0] RESULT_BANK_CONFLICT = 2'd2;
  localparam logic [RESULT_W-1:0] RESULT_WAY_MISPREDICT = 2'd3;

  // Entry fields read at issue, packed per entry as
  // {base tag, ROB ID, cache bank, way, way valid, confidence}.
  localparam int FIELDS_W = TAG_W + ROB_W + CACHE_BANK_W + WAY_W + 1 + CONF_W;
  localparam int FLD_CONF = 0;
  localparam int FLD_WAY_VALID = 2;
  localparam int FLD_WAY = 3;
  localparam int FLD_BANK = 5;
  localparam int FLD_ROB = 8;
  localparam int FLD_BASE_TAG = 16;

  // ROB IDs carry a wrap bit, so at most 128 instructions are in flight
  function automatic logic younger_or_equal(input logic [ROB_W-1:0] rob, input logic [ROB_W-1:0] flush_rob);
    logic [ROB_W-1:0] distance;
    distance = rob - flush_rob;
    return ~distance[ROB_W-1];
  endfunction

endpackage
