// Bighorn-LIQ, bank-aware load issue scheduler

module liq
  import liq_pkg::*;
#(
  parameter int ENTRIES_PER_BANK = 14
) (
  input  logic                                   clk,
  input  logic                                   axi_clk,
  input  logic                                   rst_n,
  input  logic                                   axi_rst_n,

  // north
  input  logic [DISPATCH_BANKS*DISPATCH_W-1:0]   dsp_data,
  output logic [DISPATCH_BANKS-1:0]              dsp_credit,
  input  logic [STORE_LANES*STORE_LANE_W-1:0]    st_resolved,
  input  logic [FLUSH_W-1:0]                     flush,

  // east
  output logic [PIPES*ISSUE_W-1:0]               iss_data,
  input  logic [PIPES*OUTCOME_W-1:0]             oc_data,

  // notch
  input  logic [ALU_LANES*TAG_W-1:0]             alu_tag,
  output logic [PIPES*TAG_W-1:0]                 spec_tag,
  output logic [PIPES-1:0]                       spec_cancel,

  // south
  input  logic [11:0]                            s_axi_awaddr,
  input  logic                                   s_axi_awvalid,
  output logic                                   s_axi_awready,
  input  logic [31:0]                            s_axi_wdata,
  input  logic [3:0]                             s_axi_wstrb,
  input  logic                                   s_axi_wvalid,
  output logic                                   s_axi_wready,
  output logic [1:0]                             s_axi_bresp,
  output logic                                   s_axi_bvalid,
  input  logic                                   s_axi_bready,
  input  logic [11:0]                            s_axi_araddr,
  input  logic                                   s_axi_arvalid,
  output logic                                   s_axi_arready,
  output logic [31:0]                            s_axi_rdata,
  output logic [1:0]                             s_axi_rresp,
  output logic                                   s_axi_rvalid,
  input  logic                                   s_axi_rready,

  // Chains are stitched after placement, so the RTL leaves the scan ports open.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]                             scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0]                             scan_out,
  input  logic                                   scan_en
);

  localparam int E = ENTRIES_PER_BANK;
  localparam int N = DISPATCH_BANKS * E;

  assign scan_out = '0;

  // control registers and counters
  logic               pred_en;
  logic [1:0]         pick_limit;
  logic [REPLAY_W-1:0] miss_delay;
  logic [2:0]         ev_dispatch;
  logic [2:0]         ev_issue;
  logic [2:0]         ev_hit;
  logic [2:0]         ev_miss;
  logic [2:0]         ev_bank_conflict;
  logic [2:0]         ev_way_mispredict;
  logic [2:0]         ev_cancel;
  logic [6:0]         ev_flush;

  liq_regs #(
    .ENTRIES_PER_BANK (E)
  ) u_regs (
    .axi_clk           (axi_clk),
    .axi_rst_n         (axi_rst_n),
    .clk               (clk),
    .rst_n             (rst_n),
    .s_axi_awaddr      (s_axi_awaddr),
    .s_axi_awvalid     (s_axi_awvalid),
    .s_axi_awready     (s_axi_awready),
    .s_axi_wdata       (s_axi_wdata),
    .s_axi_wstrb       (s_axi_wstrb),
    .s_axi_wvalid      (s_axi_wvalid),
    .s_axi_wready      (s_axi_wready),
    .s_axi_bresp       (s_axi_bresp),
    .s_axi_bvalid      (s_axi_bvalid),
    .s_axi_bready      (s_axi_bready),
    .s_axi_araddr      (s_axi_araddr),
    .s_axi_arvalid     (s_axi_arvalid),
    .s_axi_arready     (s_axi_arready),
    .s_axi_rdata       (s_axi_rdata),
    .s_axi_rresp       (s_axi_rresp),
    .s_axi_rvalid      (s_axi_rvalid),
    .s_axi_rready      (s_axi_rready),
    .pred_en           (pred_en),
    .pick_limit        (pick_limit),
    .miss_delay        (miss_delay),
    .ev_dispatch       (ev_dispatch),
    .ev_issue          (ev_issue),
    .ev_hit            (ev_hit),
    .ev_miss           (ev_miss),
    .ev_bank_conflict  (ev_bank_conflict),
    .ev_way_mispredict (ev_way_mispredict),
    .ev_cancel         (ev_cancel),
    .ev_flush          (ev_flush)
  );

  // predictor
  logic                                  sweep_done;
  logic [DISPATCH_BANKS-1:0]             pred_read;
  logic [DISPATCH_BANKS*HASH_W-1:0]      pred_hash;
  logic [DISPATCH_BANKS*CACHE_BANK_W-1:0] pred_bank;
  logic [DISPATCH_BANKS*WAY_W-1:0]       pred_way;
  logic [DISPATCH_BANKS-1:0]             pred_way_valid;
  logic [DISPATCH_BANKS*CONF_W-1:0]      pred_conf;
  logic                                  trn_valid;
  logic [HASH_W-1:0]                     trn_hash;
  logic [CACHE_BANK_W-1:0]               trn_bank;
  logic [WAY_W-1:0]                      trn_way;
  logic [CONF_W-1:0]                     trn_conf;

  liq_predictor u_predictor (
    .clk            (clk),
    .rst_n          (rst_n),
    .pred_en        (pred_en),
    .rd_valid       (pred_read),
    .rd_hash        (pred_hash),
    .pred_bank      (pred_bank),
    .pred_way       (pred_way),
    .pred_way_valid (pred_way_valid),
    .pred_conf      (pred_conf),
    .trn_valid      (trn_valid),
    .trn_hash       (trn_hash),
    .trn_bank       (trn_bank),
    .trn_way        (trn_way),
    .trn_conf       (trn_conf),
    .sweep_done     (sweep_done)
  );

  // dispatch
  logic [DISPATCH_BANKS-1:0]             payload_write;
  logic [DISPATCH_BANKS*SLOT_W-1:0]      payload_write_slot;
  logic [DISPATCH_BANKS*PAYLOAD_W-1:0]   payload_write_data;
  logic [N-1:0]                          entry_valid;
  logic [N-1:0]                          entry_kill;
  logic [DISPATCH_BANKS-1:0]             alloc_present;
  logic [N-1:0]                          alloc_write;
  logic [DISPATCH_BANKS-1:0]             alloc_live;
  logic [DISPATCH_BANKS-1:0]             alloc_ready;
  logic [DISPATCH_BANKS*PIPES-1:0]       alloc_woken;
  logic [DISPATCH_BANKS-1:0]             alloc_store_wait;
  logic [DISPATCH_BANKS*STORE_ID_W-1:0]  alloc_store_id;
  logic [DISPATCH_BANKS*FIELDS_W-1:0]    alloc_fields;
  logic [PIPES*TAG_W-1:0]                wake_tag;
  logic [PIPES-1:0]                      fail;
  logic [PIPES-1:0]                      hit;
  logic [PIPES-1:0]                      hit_done;
  logic [PIPES-1:0]                      way_mispredict;
  logic [PIPES*ENTRY_ID_W-1:0]           outcome_entry_id;
  logic [PIPES-1:0]                      replay_bank;
  logic [PIPES-1:0]                      replay_miss;
  logic [PIPES-1:0]                      drop_way;
  logic [PIPES*ENTRY_ID_W-1:0]           replay_entry_id;
  logic [PIPES*CACHE_BANK_W-1:0]         replay_cache_bank;

  liq_dispatch #(
    .ENTRIES_PER_BANK (E)
  ) u_dispatch (
    .clk               (clk),
    .rst_n             (rst_n),
    .sweep_done        (sweep_done),
    .dsp_data          (dsp_data),
    .dsp_credit        (dsp_credit),
    .st_resolved       (st_resolved),
    .flush             (flush),
    .alu_tag           (alu_tag),
    .spec_tag          (wake_tag),
    .spec_cancel       (spec_cancel),
    .fail              (fail),
    .pred_read         (pred_read),
    .pred_hash         (pred_hash),
    .pred_bank         (pred_bank),
    .pred_way          (pred_way),
    .pred_way_valid    (pred_way_valid),
    .pred_conf         (pred_conf),
    .payload_write     (payload_write),
    .payload_slot      (payload_write_slot),
    .payload_data      (payload_write_data),
    .entry_valid       (entry_valid),
    .entry_kill        (entry_kill),
    .hit               (hit),
    .hit_entry_id      (outcome_entry_id),
    .hit_done          (hit_done),
    .hit_done_entry_id (replay_entry_id),
    .alloc_present     (alloc_present),
    .alloc_write       (alloc_write),
    .alloc_live        (alloc_live),
    .alloc_ready       (alloc_ready),
    .alloc_woken       (alloc_woken),
    .alloc_store_wait  (alloc_store_wait),
    .alloc_store_id    (alloc_store_id),
    .alloc_fields      (alloc_fields),
    .ev_dispatch       (ev_dispatch),
    .ev_flush          (ev_flush)
  );

  // entries
  logic [N-1:0]                  eligible;
  logic [N-1:0]                  drop;
  logic [N-1:0]                  issue_clear;
  logic [N*CACHE_BANK_W-1:0]     cache_bank;
  logic [N*FIELDS_W-1:0]         fields;

  for (genvar b = 0; b < DISPATCH_BANKS; b++) begin : bank
    liq_entry_bank #(
      .ENTRIES_PER_BANK (E),
      .BANK             (b)
    ) u_entries (
      .clk               (clk),
      .rst_n             (rst_n),
      .scan_en           (scan_en),
      .alloc_present     (alloc_present[b]),
      .alloc_write       (alloc_write[b*E +: E]),
      .alloc_live        (alloc_live[b]),
      .alloc_ready       (alloc_ready[b]),
      .alloc_woken       (alloc_woken[b*PIPES +: PIPES]),
      .alloc_store_wait  (alloc_store_wait[b]),
      .alloc_store_id    (alloc_store_id[b*STORE_ID_W +: STORE_ID_W]),
      .alloc_fields      (alloc_fields[b*FIELDS_W +: FIELDS_W]),
      .alu_tag           (alu_tag),
      .spec_tag          (wake_tag),
      .fail              (fail),
      .st_resolved       (st_resolved),
      .flush             (flush),
      .hit               (hit),
      .way_mispredict    (way_mispredict),
      .outcome_entry_id  (outcome_entry_id),
      .replay_bank       (replay_bank),
      .replay_miss       (replay_miss),
      .drop_way          (drop_way),
      .replay_entry_id   (replay_entry_id),
      .replay_cache_bank (replay_cache_bank),
      .miss_delay        (miss_delay),
      .valid             (entry_valid[b*E +: E]),
      .eligible          (eligible[b*E +: E]),
      .kill              (entry_kill[b*E +: E]),
      .drop              (drop[b*E +: E]),
      .issue_clear       (issue_clear[b*E +: E]),
      .cache_bank        (cache_bank[b*E*CACHE_BANK_W +: E*CACHE_BANK_W]),
      .fields            (fields[b*E*FIELDS_W +: E*FIELDS_W])
    );
  end

  // pick
  logic [N-1:0]      pick;
  logic [2*N-1:0]    pick_pipe;

  liq_picker #(
    .ENTRIES_PER_BANK (E)
  ) u_picker (
    .clk         (clk),
    .rst_n       (rst_n),
    .alloc       (alloc_write),
    .eligible    (eligible),
    .cache_bank  (cache_bank),
    .issue_clear (issue_clear),
    .drop        (drop),
    .pick_limit  (pick_limit),
    .pick_q      (pick),
    .pick_pipe_q (pick_pipe)
  );

  // payload
  logic [PIPES-1:0]              payload_read;
  logic [PIPES*2-1:0]            payload_read_bank;
  logic [PIPES*SLOT_W-1:0]       payload_read_slot;
  logic [PIPES*PAYLOAD_W-1:0]    payload_read_data;

  liq_payload u_payload (
    .clk      (clk),
    .wr_en    (payload_write),
    .wr_slot  (payload_write_slot),
    .wr_data  (payload_write_data),
    .rd_en    (payload_read),
    .rd_bank  (payload_read_bank),
    .rd_slot  (payload_read_slot),
    .rd_data  (payload_read_data)
  );

  // issue
  liq_issue #(
    .ENTRIES_PER_BANK (E)
  ) u_issue (
    .clk               (clk),
    .rst_n             (rst_n),
    .pick              (pick),
    .pick_pipe         (pick_pipe),
    .fields            (fields),
    .flush             (flush),
    .oc_data           (oc_data),
    .payload_read      (payload_read),
    .payload_bank      (payload_read_bank),
    .payload_slot      (payload_read_slot),
    .payload_data      (payload_read_data),
    .iss_data          (iss_data),
    .spec_tag          (spec_tag),
    .wake_tag          (wake_tag),
    .spec_cancel       (spec_cancel),
    .fail              (fail),
    .hit               (hit),
    .way_mispredict    (way_mispredict),
    .outcome_entry_id  (outcome_entry_id),
    .hit_done          (hit_done),
    .replay_bank       (replay_bank),
    .replay_miss       (replay_miss),
    .drop_way          (drop_way),
    .replay_entry_id   (replay_entry_id),
    .replay_cache_bank (replay_cache_bank),
    .trn_valid         (trn_valid),
    .trn_hash          (trn_hash),
    .trn_bank          (trn_bank),
    .trn_way           (trn_way),
    .trn_conf          (trn_conf),
    .ev_issue          (ev_issue),
    .ev_hit            (ev_hit),
    .ev_miss           (ev_miss),
    .ev_bank_conflict  (ev_bank_conflict),
    .ev_way_mispredict (ev_way_mispredict),
    .ev_cancel         (ev_cancel)
  );

endmodule
