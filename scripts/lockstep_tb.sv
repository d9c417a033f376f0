`timescale 1ns/1ps

// Gated and ungated RTL of the low-power grade on the same random traffic, compared at every output each cycle

module lockstep_tb;

  // outcome results
  localparam logic [1:0] HIT = 2'd0;
  localparam logic [1:0] MISS = 2'd1;
  localparam logic [1:0] BANK_CONFLICT = 2'd2;
  localparam logic [1:0] WAY_MISPREDICT = 2'd3;

  // register map
  localparam logic [11:0] CTRL = 12'h000;
  localparam logic [11:0] PICK = 12'h004;
  localparam logic [11:0] MISS_DELAY = 12'h008;
  localparam logic [11:0] CONFIG = 12'h00C;
  localparam logic [11:0] COUNT0 = 12'h040;

  localparam int STDOUT = 32'h8000_0001;

  // clocks and resets
  real  period_ns;
  logic clk;
  logic axi_clk;
  logic rst_n;
  logic axi_rst_n;

  // inputs, shared by both copies
  logic [255:0] dsp_data;
  logic [13:0]  st_resolved;
  logic [8:0]   flush;
  logic [63:0]  oc_data;
  logic [35:0]  alu_tag;
  logic [11:0]  s_axi_awaddr;
  logic         s_axi_awvalid;
  logic [31:0]  s_axi_wdata;
  logic [3:0]   s_axi_wstrb;
  logic         s_axi_wvalid;
  logic         s_axi_bready;
  logic [11:0]  s_axi_araddr;
  logic         s_axi_arvalid;
  logic         s_axi_rready;
  logic [7:0]   scan_in;
  logic         scan_en;

  // outputs of the gated copy
  wire [3:0]    gated_credit;
  wire [231:0]  gated_iss;
  wire [35:0]   gated_spec;
  wire [3:0]    gated_cancel;
  wire          gated_awready;
  wire          gated_wready;
  wire [1:0]    gated_bresp;
  wire          gated_bvalid;
  wire          gated_arready;
  wire [31:0]   gated_rdata;
  wire [1:0]    gated_rresp;
  wire          gated_rvalid;
  wire [7:0]    gated_scan_out;

  // outputs of the ungated copy, which the traffic follows
  wire [3:0]    ungated_credit;
  wire [231:0]  ungated_iss;
  wire [35:0]   ungated_spec;
  wire [3:0]    ungated_cancel;
  wire          ungated_awready;
  wire          ungated_wready;
  wire [1:0]    ungated_bresp;
  wire          ungated_bvalid;
  wire          ungated_arready;
  wire [31:0]   ungated_rdata;
  wire [1:0]    ungated_rresp;
  wire          ungated_rvalid;
  wire [7:0]    ungated_scan_out;

  liq gated (
    .clk           (clk),
    .axi_clk       (axi_clk),
    .rst_n         (rst_n),
    .axi_rst_n     (axi_rst_n),
    .dsp_data      (dsp_data),
    .dsp_credit    (gated_credit),
    .st_resolved   (st_resolved),
    .flush         (flush),
    .iss_data      (gated_iss),
    .oc_data       (oc_data),
    .alu_tag       (alu_tag),
    .spec_tag      (gated_spec),
    .spec_cancel   (gated_cancel),
    .s_axi_awaddr  (s_axi_awaddr),
    .s_axi_awvalid (s_axi_awvalid),
    .s_axi_awready (gated_awready),
    .s_axi_wdata   (s_axi_wdata),
    .s_axi_wstrb   (s_axi_wstrb),
    .s_axi_wvalid  (s_axi_wvalid),
    .s_axi_wready  (gated_wready),
    .s_axi_bresp   (gated_bresp),
    .s_axi_bvalid  (gated_bvalid),
    .s_axi_bready  (s_axi_bready),
    .s_axi_araddr  (s_axi_araddr),
    .s_axi_arvalid (s_axi_arvalid),
    .s_axi_arready (gated_arready),
    .s_axi_rdata   (gated_rdata),
    .s_axi_rresp   (gated_rresp),
    .s_axi_rvalid  (gated_rvalid),
    .s_axi_rready  (s_axi_rready),
    .scan_in       (scan_in),
    .scan_out      (gated_scan_out),
    .scan_en       (scan_en)
  );

  ungated_liq ungated (
    .clk           (clk),
    .axi_clk       (axi_clk),
    .rst_n         (rst_n),
    .axi_rst_n     (axi_rst_n),
    .dsp_data      (dsp_data),
    .dsp_credit    (ungated_credit),
    .st_resolved   (st_resolved),
    .flush         (flush),
    .iss_data      (ungated_iss),
    .oc_data       (oc_data),
    .alu_tag       (alu_tag),
    .spec_tag      (ungated_spec),
    .spec_cancel   (ungated_cancel),
    .s_axi_awaddr  (s_axi_awaddr),
    .s_axi_awvalid (s_axi_awvalid),
    .s_axi_awready (ungated_awready),
    .s_axi_wdata   (s_axi_wdata),
    .s_axi_wstrb   (s_axi_wstrb),
    .s_axi_wvalid  (s_axi_wvalid),
    .s_axi_wready  (ungated_wready),
    .s_axi_bresp   (ungated_bresp),
    .s_axi_bvalid  (ungated_bvalid),
    .s_axi_bready  (s_axi_bready),
    .s_axi_araddr  (s_axi_araddr),
    .s_axi_arvalid (s_axi_arvalid),
    .s_axi_arready (ungated_arready),
    .s_axi_rdata   (ungated_rdata),
    .s_axi_rresp   (ungated_rresp),
    .s_axi_rvalid  (ungated_rvalid),
    .s_axi_rready  (s_axi_rready),
    .scan_in       (scan_in),
    .scan_out      (ungated_scan_out),
    .scan_en       (scan_en)
  );

  // axi_clk rises on every other rising edge of clk
  initial begin
    clk = 1'b0;
    axi_clk = 1'b0;
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 1.0;
    end
    #(period_ns);
    forever begin
      clk = 1'b1;
      axi_clk = ~axi_clk;
      #(period_ns / 2.0);
      clk = 1'b0;
      #(period_ns / 2.0);
    end
  end

  // traffic state

  typedef struct packed {
    logic        live;
    logic [31:0] serial;
    logic [8:0]  base;
    logic [8:0]  dest;
    logic [2:0]  true_bank;
    logic [1:0]  true_way;
    logic [1:0]  misses;
    logic        way_unknown;
    logic        has_store;
    logic [5:0]  store_id;
    logic [31:0] store_serial;
  } load_t;

  typedef struct packed {
    logic        busy;
    logic        resolved;
    logic        killed;
    logic [31:0] serial;
    logic [7:0]  rob;
    logic [63:0] resolve_at;
    logic [63:0] resolved_at;
    logic [63:0] free_at;
  } store_t;

  // a load issued on a pipe, until its outcome
  typedef struct packed {
    logic        valid;
    logic [7:0]  rob;
    logic [31:0] serial;
    logic [1:0]  result;
  } flight_t;

  localparam int TAG_FREE = 0;
  localparam int TAG_ALU = 1;
  localparam int TAG_LOAD = 2;
  localparam int TAG_DONE = 3;

  longint      cycle;
  longint      run_cycles;
  int          seed;
  logic [63:0] random_state;
  bit          mismatch;

  load_t       loads [256];
  store_t      stores [64];
  int          held [4];
  logic [7:0]  next_rob;
  logic [5:0]  next_lq;
  logic [31:0] serial_count;

  int          tag_state [512];
  int          tag_users [512];
  longint      tag_free_at [512];
  longint      tag_wake [512][$];
  longint      tag_cancel [512][$];
  int          free_tags [$];
  int          alu_tags [$];
  longint      alu_due [$];
  int          recent_loads [$];
  logic [8:0]  spec_seen [4][4];

  logic [15:0] oc_plan [8][4];
  flight_t     flight [8][4];

  logic [2:0]  pc_bank [1024];
  logic [1:0]  pc_way [1024];

  // traffic mix of the current phase
  bit          traffic;
  int          rate;
  int          p_dep_load;
  int          p_dep_alu;
  int          p_store;
  int          p_bank_wrong;
  int          p_way_wrong;
  int          p_way_unknown;
  int          p_miss;
  int          p_flush;
  int          alu_delay;
  int          store_delay_max;
  int          hash_pool;
  int          p_axi_write;
  int          p_axi_read;

  // resets
  bit          rst_drive;
  bit          axi_rst_drive;
  int          core_reset_cycles;
  int          axi_reset_cycles;
  longint      rst_release;
  bit          sweep;
  bit          dispatch_all;
  bit          axi_first_due;

  // AXI master
  bit          aw_active;
  bit          b_wait;
  bit          ar_active;
  bit          r_wait;
  logic [11:0] aw_addr;
  logic [31:0] aw_data;
  logic [3:0]  aw_strb;
  logic [11:0] ar_addr;
  bit          aw_after_reset;
  bit          ar_after_reset;

  // what the run did
  longint      dispatched [4];
  longint      issued;
  longint      results [4];
  longint      way_unknowns;
  longint      flushes;
  longint      resolutions;
  longint      alu_broadcasts;
  longint      axi_writes;
  longint      axi_reads;
  int          core_resets;
  int          axi_resets;
  int          writes_after_reset;
  int          reads_after_reset;
  int          dispatch_after_reset;

  // helpers

  function automatic bit younger_or_equal(logic [7:0] a, logic [7:0] r);
    logic [7:0] d;
    d = a - r;
    return d < 8'd128;
  endfunction

  // Our own generator, so that a seed gives the same traffic in every simulator
  function automatic logic [31:0] random32();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 7;
    random_state ^= random_state << 17;
    return random_state[31:0];
  endfunction

  function automatic int random_range(int low, int high);
    return low + int'(random32() % 32'(high - low + 1));
  endfunction

  function automatic bit chance(int percent);
    return random_range(0, 99) < percent;
  endfunction

  // a value as hex digits, four-state, only as wide as its port
  function automatic string hex(logic [255:0] value, int width);
    string text;
    text = "";
    for (int k = (width + 3) / 4 - 1; k >= 0; k--) begin
      text = {text, $sformatf("%h", value[k*4 +: 4])};
    end
    return text;
  endfunction

  // compare at the outputs

  task automatic compare(string port, logic [255:0] gated_value, logic [255:0] ungated_value, int width);
    if (gated_value !== ungated_value) begin
      $display("LOCKSTEP MISMATCH cycle %0d: %s gated %s ungated %s", cycle, port, hex(gated_value, width),
               hex(ungated_value, width));
      mismatch = 1'b1;
    end
  endtask

  task automatic compare_outputs();
    compare("dsp_credit", 256'(gated_credit), 256'(ungated_credit), 4);
    for (int p = 0; p < 4; p++) begin
      compare($sformatf("iss_data lane %0d", p), 256'(gated_iss[p*58 +: 58]), 256'(ungated_iss[p*58 +: 58]), 58);
    end
    compare("spec_tag", 256'(gated_spec), 256'(ungated_spec), 36);
    compare("spec_cancel", 256'(gated_cancel), 256'(ungated_cancel), 4);
    compare("s_axi_awready", 256'(gated_awready), 256'(ungated_awready), 1);
    compare("s_axi_wready", 256'(gated_wready), 256'(ungated_wready), 1);
    compare("s_axi_bresp", 256'(gated_bresp), 256'(ungated_bresp), 2);
    compare("s_axi_bvalid", 256'(gated_bvalid), 256'(ungated_bvalid), 1);
    compare("s_axi_arready", 256'(gated_arready), 256'(ungated_arready), 1);
    compare("s_axi_rdata", 256'(gated_rdata), 256'(ungated_rdata), 32);
    compare("s_axi_rresp", 256'(gated_rresp), 256'(ungated_rresp), 2);
    compare("s_axi_rvalid", 256'(gated_rvalid), 256'(ungated_rvalid), 1);
    compare("scan_out", 256'(gated_scan_out), 256'(ungated_scan_out), 8);
    if (mismatch) begin
      $display("LOCKSTEP FAIL");
      $error("gated and ungated outputs differ in cycle %0d", cycle);
      $finish;
    end
  endtask

  // tags as the core sees them at the ports

  function automatic bit tag_ready_at(int tag, longint upto);
    longint wake;
    if (tag == 0) begin
      return 1'b1;
    end
    wake = -1;
    for (int k = 0; k < tag_wake[tag].size(); k++) begin
      if (tag_wake[tag][k] <= upto && tag_wake[tag][k] > wake) begin
        wake = tag_wake[tag][k];
      end
    end
    if (wake < 0) begin
      return 1'b0;
    end
    for (int k = 0; k < tag_cancel[tag].size(); k++) begin
      if (tag_cancel[tag][k] <= upto && tag_cancel[tag][k] > wake) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  function automatic bit store_open_at(int id, logic [31:0] serial, longint upto);
    if (stores[id].serial != serial) begin
      return 1'b0;
    end
    return !(stores[id].resolved && longint'(stores[id].resolved_at) <= upto);
  endfunction

  function automatic int tag_take();
    int tries;
    tries = free_tags.size();
    while (tries > 0) begin
      int tag;
      tag = free_tags.pop_front();
      if (tag_state[tag] == TAG_FREE && tag_free_at[tag] <= cycle) begin
        tag_wake[tag].delete();
        tag_cancel[tag].delete();
        return tag;
      end
      free_tags.push_back(tag);
      tries--;
    end
    return 0;
  endfunction

  // A tag goes back to the pool once its producer is done and no live load reads it, and is not named again
  // for a while, so that no late broadcast of the old producer can wake a new reader.
  task automatic tag_release(int tag);
    if (tag != 0 && tag_state[tag] == TAG_DONE && tag_users[tag] == 0) begin
      tag_state[tag] = TAG_FREE;
      tag_free_at[tag] = cycle + 12;
      free_tags.push_back(tag);
    end
  endtask

  task automatic tag_done(int tag);
    if (tag != 0 && tag_state[tag] != TAG_FREE) begin
      tag_state[tag] = TAG_DONE;
      tag_release(tag);
    end
  endtask

  task automatic tag_user_gone(int tag);
    if (tag != 0) begin
      tag_users[tag]--;
      tag_release(tag);
    end
  endtask

  task automatic neighbour_reset();
    for (int b = 0; b < 4; b++) begin
      held[b] = 0;
    end
    for (int r = 0; r < 256; r++) begin
      loads[r] = '0;
    end
    for (int i = 0; i < 64; i++) begin
      stores[i] = '0;
    end
    for (int k = 0; k < 8; k++) begin
      for (int p = 0; p < 4; p++) begin
        oc_plan[k][p] = '0;
        flight[k][p] = '0;
      end
    end
    for (int k = 0; k < 4; k++) begin
      for (int p = 0; p < 4; p++) begin
        spec_seen[k][p] = '0;
      end
    end
    free_tags.delete();
    for (int t = 0; t < 512; t++) begin
      tag_state[t] = TAG_FREE;
      tag_users[t] = 0;
      tag_free_at[t] = 0;
      tag_wake[t].delete();
      tag_cancel[t].delete();
      if (t != 0) begin
        free_tags.push_back(t);
      end
    end
    alu_tags.delete();
    alu_due.delete();
    recent_loads.delete();
  endtask

  // one cycle at each falling edge of clk: compare, follow the outputs, then drive the inputs of the cycle

  always @(negedge clk) begin
    cycle++;
    compare_outputs();
    observe();
    drive_reset();
    axi_engine();
    drive();
  end

  task automatic run(longint cycles);
    repeat (cycles) begin
      @(negedge clk);
    end
  endtask

  task automatic observe();
    for (int p = 0; p < 4; p++) begin
      flight[cycle % 8][p] = '0;
    end
    if (!rst_drive) begin
      return;
    end

    // speculative tags and their cancels two cycles later
    for (int p = 0; p < 4; p++) begin
      logic [8:0] tag;
      logic [8:0] sent;
      tag = ungated_spec[p*9 +: 9];
      sent = spec_seen[(cycle + 2) % 4][p];
      if (ungated_cancel[p] === 1'b1 && sent != 9'd0) begin
        tag_cancel[sent].push_back(cycle);
      end
      spec_seen[cycle % 4][p] = tag;
      if (tag != 9'd0) begin
        tag_wake[tag].push_back(cycle);
      end
    end

    // issued loads get their outcome three cycles later
    for (int p = 0; p < 4; p++) begin
      logic [57:0] word;
      word = ungated_iss[p*58 +: 58];
      if (word[57] === 1'b1) begin
        plan_outcome(p, word);
      end
    end
  endtask

  task automatic plan_outcome(int p, logic [57:0] word);
    logic [7:0]  rob;
    load_t       l;
    logic [1:0]  result;
    logic [15:0] outcome;
    rob = word[22:15];
    l = loads[rob];
    if (!l.live) begin
      $fatal(1, "bench: lane %0d issued ROB ID %0d, which is not in flight", p, rob);
    end
    issued++;

    // what the address pipe finds
    if (word[40:38] != l.true_bank) begin
      result = BANK_CONFLICT;
    end else if (word[35] && word[37:36] != l.true_way) begin
      result = WAY_MISPREDICT;
    end else if (l.misses != 0) begin
      result = MISS;
      loads[rob].misses = l.misses - 2'd1;
    end else begin
      result = HIT;
    end
    results[result]++;
    outcome = {1'b1, word[56:50], result, l.true_bank, l.true_way, !(l.way_unknown || result == MISS)};

    // A pipe that does not know the way sends a wrong one, so that the way bits must not be used then.
    if (!outcome[0]) begin
      outcome[2:1] = l.true_way ^ 2'(random_range(1, 3));
      if (result == WAY_MISPREDICT) begin
        way_unknowns++;
      end
    end
    oc_plan[(cycle + 3) % 8][p] = outcome;
    flight[cycle % 8][p] = '{valid: 1'b1, rob: rob, serial: l.serial, result: result};
  endtask

  // inputs of the cycle

  task automatic drive_reset();
    if (core_reset_cycles > 0) begin
      core_reset_cycles--;
      rst_drive = 1'b0;
      sweep = 1'b1;
      neighbour_reset();
    end else begin
      if (!rst_drive) begin
        rst_release = cycle;
      end
      rst_drive = 1'b1;
    end
    rst_n <= rst_drive;
  endtask

  task automatic drive();
    logic [255:0] words;
    logic [63:0]  outcomes;
    logic [35:0]  alus;
    logic [13:0]  resolved;
    logic [8:0]   flush_word;

    words = '0;
    outcomes = '0;
    alus = '0;
    resolved = '0;
    flush_word = '0;

    // The block ignores its inputs in reset and in the sweep after it, where the core holds no credit, so
    // they carry valid words, outcomes, tags, store resolutions and flushes to show that nothing gets in. The
    // words are ready and wait for no store, so one that got in would issue.
    if (!rst_drive || (sweep && cycle - rst_release < 120)) begin
      for (int s = 0; s < 4; s++) begin
        words[s*64 +: 64] = {random32(), random32()};
        words[s*64 + 52 +: 12] = {1'b1, words[s*64 + 54 +: 9], 1'b1, 1'b0};
      end
      outcomes = {random32(), random32()} | 64'h8000_8000_8000_8000;
      alus = {random32(), random32()};
      resolved = 14'(random32()) | 14'h2040;
      flush_word = {chance(25), 8'(random32())};
    end else if (!sweep) begin
      dispatch(words);
      decide_flush(flush_word);
      drive_outcomes(outcomes);
      alu_broadcast(alus);
      store_resolution(resolved);
    end

    dsp_data <= words;
    oc_data <= outcomes;
    alu_tag <= alus;
    st_resolved <= resolved;
    flush <= flush_word;

    // Credits of this cycle pay for words from the next cycle on. The first ones after a reset are taken by all
    // four slots at once.
    if (sweep && rst_drive && ungated_credit === 4'b1111) begin
      sweep = 1'b0;
      dispatch_all = 1'b1;
    end
    for (int b = 0; b < 4; b++) begin
      if (ungated_credit[b] === 1'b1 && rst_drive) begin
        held[b]++;
      end
    end
  endtask

  // oldest ROB ID still in flight, loads and open stores, as a distance back from the next one
  function automatic int in_flight_span();
    int span;
    span = 0;
    for (int r = 0; r < 256; r++) begin
      if (loads[r].live && int'(8'(next_rob - 8'(r))) > span) begin
        span = int'(8'(next_rob - 8'(r)));
      end
    end
    for (int i = 0; i < 64; i++) begin
      if (stores[i].busy && !stores[i].killed && !stores[i].resolved && int'(8'(next_rob - stores[i].rob)) > span) begin
        span = int'(8'(next_rob - stores[i].rob));
      end
    end
    return span;
  endfunction

  task automatic dispatch(inout logic [255:0] words);
    int span;
    bit all;
    all = dispatch_all;
    dispatch_all = 1'b0;
    span = in_flight_span();
    for (int s = 0; s < 4; s++) begin
      if (held[s] == 0 || span >= 116) begin
        continue;
      end
      if (all || (traffic && chance(rate))) begin
        words[s*64 +: 64] = send_load(s);
        span += 3;
        if (all) begin
          dispatch_after_reset++;
        end
      end
    end
  endtask

  function automatic logic [63:0] send_load(int s);
    load_t      l;
    logic [9:0] hash;
    logic [7:0] rob;
    bit         ready;
    bit         store_wait;
    l = '0;
    l.live = 1'b1;
    serial_count++;
    l.serial = serial_count;
    hash = 10'(random_range(0, hash_pool - 1));
    l.true_bank = chance(p_bank_wrong) ? 3'(random32()) : pc_bank[hash];
    l.true_way = chance(p_way_wrong) ? 2'(random32()) : pc_way[hash];
    l.misses = chance(p_miss) ? 2'(random_range(1, 2)) : 2'd0;
    l.way_unknown = chance(p_way_unknown);

    // base register: none, an ALU result or an earlier load's destination
    if (recent_loads.size() != 0 && chance(p_dep_load)) begin
      int tag;
      tag = recent_loads[random_range(0, recent_loads.size() - 1)];
      l.base = (tag_state[tag] == TAG_LOAD || tag_state[tag] == TAG_DONE) ? 9'(tag) : 9'd0;
    end else if (chance(p_dep_alu)) begin
      if (alu_tags.size() != 0 && chance(30)) begin
        l.base = 9'(alu_tags[random_range(0, alu_tags.size() - 1)]);
      end else begin
        int tag;
        tag = tag_take();
        if (tag != 0) begin
          tag_state[tag] = TAG_ALU;
          alu_tags.push_back(tag);
          alu_due.push_back(cycle + longint'(random_range(1, alu_delay)));
        end
        l.base = 9'(tag);
      end
    end
    if (l.base != 9'd0) begin
      tag_users[l.base]++;
    end

    // a store before the load in program order
    if (chance(p_store)) begin
      for (int i = 0; i < 64 && !l.has_store; i++) begin
        int k;
        k = (i + int'(serial_count)) % 64;
        if (!stores[k].busy && longint'(stores[k].free_at) <= cycle) begin
          stores[k] = '0;
          stores[k].busy = 1'b1;
          stores[k].serial = serial_count;
          stores[k].rob = next_rob;
          stores[k].resolve_at = 64'(cycle + longint'(random_range(0, store_delay_max)));
          next_rob++;
          l.has_store = 1'b1;
          l.store_id = 6'(k);
          l.store_serial = serial_count;
        end
      end
    end
    if (!l.has_store) begin
      l.store_id = 6'(random32());
    end

    l.dest = 9'(tag_take());
    if (l.dest != 9'd0) begin
      tag_state[l.dest] = TAG_LOAD;
      recent_loads.push_back(int'(l.dest));
      if (recent_loads.size() > 12) begin
        void'(recent_loads.pop_front());
      end
    end

    // the word counts what the core saw up to two cycles back
    ready = tag_ready_at(l.base, cycle - 2);
    store_wait = l.has_store && store_open_at(l.store_id, l.store_serial, cycle - 2);

    rob = next_rob;
    next_rob = next_rob + 8'(random_range(1, 2));
    if (loads[rob].live) begin
      $fatal(1, "bench: ROB ID %0d reused while in flight", rob);
    end
    loads[rob] = l;
    held[s]--;
    dispatched[s]++;
    return {1'b1, l.base, ready, store_wait, l.store_id, hash, 2'(random32()), 10'(random32()), rob, next_lq++,
            l.dest, 1'(random32())};
  endfunction

  task automatic kill_load(int rob);
    loads[rob].live = 1'b0;
    foreach (recent_loads[k]) begin
      if (recent_loads[k] == int'(loads[rob].dest)) begin
        recent_loads.delete(k);
        break;
      end
    end
    tag_user_gone(int'(loads[rob].base));
    tag_done(int'(loads[rob].dest));
  endtask

  // flush from a load in flight, which kills it, everything younger and the younger stores
  task automatic decide_flush(inout logic [8:0] flush_word);
    int         candidates [$];
    logic [7:0] r;
    if (!traffic || random_range(0, 999) >= p_flush) begin
      return;
    end
    for (int k = 0; k < 256; k++) begin
      if (loads[k].live) begin
        candidates.push_back(k);
      end
    end
    if (candidates.size() == 0) begin
      return;
    end
    r = 8'(candidates[random_range(0, candidates.size() - 1)]);
    flush_word = {1'b1, r};
    flushes++;
    for (int k = 0; k < 256; k++) begin
      if (loads[k].live && younger_or_equal(8'(k), r)) begin
        kill_load(k);
      end
    end
    for (int i = 0; i < 64; i++) begin
      if (stores[i].busy && !stores[i].resolved && !stores[i].killed && younger_or_equal(stores[i].rob, r)) begin
        stores[i].killed = 1'b1;
        stores[i].free_at = 64'(cycle + 8);
      end
    end
    next_rob = r;
  endtask

  // every issue word gets exactly one outcome, three cycles later on its lane
  task automatic drive_outcomes(inout logic [63:0] outcomes);
    for (int p = 0; p < 4; p++) begin
      flight_t f;
      outcomes[p*16 +: 16] = oc_plan[cycle % 8][p];
      oc_plan[cycle % 8][p] = '0;
      f = flight[(cycle + 5) % 8][p];
      if (f.valid && f.result == HIT && loads[f.rob].live && loads[f.rob].serial == f.serial) begin
        loads[f.rob].live = 1'b0;
        tag_user_gone(int'(loads[f.rob].base));
        tag_done(int'(loads[f.rob].dest));
      end
    end
  endtask

  task automatic alu_broadcast(inout logic [35:0] alus);
    int lane;
    lane = 0;
    for (int k = 0; k < alu_tags.size() && lane < 4; k++) begin
      if (alu_due[k] <= cycle) begin
        int tag;
        tag = alu_tags[k];
        alus[lane*9 +: 9] = 9'(tag);
        lane++;
        alu_broadcasts++;
        tag_wake[tag].push_back(cycle);
        tag_state[tag] = TAG_DONE;
        tag_release(tag);
        alu_tags.delete(k);
        alu_due.delete(k);
        k--;
      end
    end
  endtask

  task automatic store_resolution(inout logic [13:0] resolved);
    int lane;
    lane = 0;
    for (int i = 0; i < 64 && lane < 2; i++) begin
      if (stores[i].busy && !stores[i].resolved && !stores[i].killed && longint'(stores[i].resolve_at) <= cycle) begin
        resolved[lane*7 +: 7] = {1'b1, 6'(i)};
        lane++;
        resolutions++;
        stores[i].resolved = 1'b1;
        stores[i].resolved_at = 64'(cycle);
        stores[i].free_at = 64'(cycle + 8);
      end
    end

    // a store ID is taken again only once no live load waits on it
    for (int i = 0; i < 64; i++) begin
      if (stores[i].busy && (stores[i].resolved || stores[i].killed) && longint'(stores[i].free_at) <= cycle) begin
        bit waited;
        waited = 1'b0;
        for (int r = 0; r < 256; r++) begin
          if (loads[r].live && loads[r].has_store && loads[r].store_id == 6'(i) &&
              loads[r].store_serial == stores[i].serial) begin
            waited = 1'b1;
          end
        end
        if (!waited) begin
          stores[i].busy = 1'b0;
        end
      end
    end
  endtask

  // AXI4-Lite master

  task automatic new_write();
    int pick;
    aw_strb = 4'hf;
    pick = random_range(0, 9);
    case (pick)
      0, 1: begin
        aw_addr = CTRL;
        aw_data = 32'(chance(85));
      end
      2, 3: begin
        aw_addr = PICK;
        aw_data = chance(85) ? 32'd0 : 32'(random_range(1, 3));
      end
      4, 5: begin
        aw_addr = MISS_DELAY;
        aw_data = 32'(random_range(0, 24));
      end
      6, 7: begin
        aw_addr = COUNT0 + 12'(4 * random_range(0, 7));
        aw_data = random32();
        aw_strb = 4'(random32());
      end
      8: begin
        aw_addr = CONFIG;
        aw_data = random32();
      end
      default: begin
        aw_addr = 12'(random32());
        aw_data = random32();
        aw_strb = 4'(random32());
      end
    endcase
    aw_active = 1'b1;
  endtask

  task automatic new_read();
    ar_addr = chance(80) ? 12'(4 * random_range(0, 19)) : 12'(random32());
    ar_active = 1'b1;
  endtask

  task automatic axi_engine();
    if (axi_clk === 1'b0) begin
      // The coming rising edge of clk is one of axi_clk: what it takes. A transfer taken at the edge that
      // first samples a core reset does not count as the access after it, and the next one offered does.
      if (aw_active && s_axi_awvalid && ungated_awready === 1'b1 && ungated_wready === 1'b1) begin
        aw_active = 1'b0;
        b_wait = 1'b1;
        axi_writes++;
        if (aw_after_reset && rst_drive) begin
          writes_after_reset++;
          aw_after_reset = 1'b0;
        end
      end else if (b_wait && ungated_bvalid === 1'b1 && s_axi_bready) begin
        b_wait = 1'b0;
      end
      if (ar_active && s_axi_arvalid && ungated_arready === 1'b1) begin
        ar_active = 1'b0;
        r_wait = 1'b1;
        axi_reads++;
        if (ar_after_reset && rst_drive) begin
          reads_after_reset++;
          ar_after_reset = 1'b0;
        end
      end else if (r_wait && ungated_rvalid === 1'b1 && s_axi_rready) begin
        r_wait = 1'b0;
      end
      return;
    end

    // just after a rising edge of axi_clk: the values of the next axi_clk cycle
    if (axi_reset_cycles > 0) begin
      // The master drops what is outstanding, since the slave will not answer it.
      axi_reset_cycles--;
      axi_rst_drive = 1'b0;
      aw_active = 1'b0;
      ar_active = 1'b0;
      b_wait = 1'b0;
      r_wait = 1'b0;
      aw_after_reset = 1'b0;
      ar_after_reset = 1'b0;
      axi_first_due = 1'b1;
    end else begin
      axi_rst_drive = 1'b1;
      if (axi_first_due) begin
        // a write and a read presented in the first axi_clk cycle after the reset ends
        axi_first_due = 1'b0;
        new_write();
        new_read();
        aw_after_reset = 1'b1;
        ar_after_reset = 1'b1;
      end else if (!rst_drive) begin
        // a write and a read offered in the core reset, to be taken as soon as it ends
        if (!aw_active) begin
          new_write();
        end
        if (!ar_active) begin
          new_read();
        end
        aw_after_reset = 1'b1;
        ar_after_reset = 1'b1;
      end else begin
        if (!aw_active && !b_wait && chance(p_axi_write)) begin
          new_write();
        end
        if (!ar_active && !r_wait && chance(p_axi_read)) begin
          new_read();
        end
      end
    end
    axi_rst_n <= axi_rst_drive;
    s_axi_awvalid <= aw_active;
    s_axi_wvalid <= aw_active;
    s_axi_awaddr <= aw_active ? aw_addr : 12'(random32());
    s_axi_wdata <= aw_active ? aw_data : random32();
    s_axi_wstrb <= aw_active ? aw_strb : 4'(random32());
    s_axi_arvalid <= ar_active;
    s_axi_araddr <= ar_active ? ar_addr : 12'(random32());
    s_axi_bready <= chance(70);
    s_axi_rready <= chance(70);
  endtask

  // traffic phases

  // Sustained phases send a load on every slot that holds a credit, with few dependences, so that the banks
  // allocate in nearly every cycle and the replays of bank conflicts and way mispredicts meet those allocations.
  task automatic new_phase(bit sustained);
    rate = sustained ? 100 : random_range(40, 100);
    p_dep_load = sustained ? random_range(0, 5) : random_range(0, 40);
    p_dep_alu = sustained ? random_range(0, 5) : random_range(0, 40);
    p_store = sustained ? random_range(0, 5) : random_range(0, 30);
    store_delay_max = random_range(2, 20);
    alu_delay = random_range(2, 16);
    p_bank_wrong = random_range(5, 30);
    p_way_wrong = random_range(5, 35);
    p_way_unknown = random_range(20, 60);
    p_miss = sustained ? random_range(0, 3) : random_range(0, 15);
    p_flush = random_range(0, 15);
    hash_pool = 1 << random_range(3, 8);
    p_axi_write = random_range(5, 30);
    p_axi_read = random_range(5, 30);
  endtask

  // main

  initial begin
    rst_n = 1'b0;
    axi_rst_n = 1'b0;
    dsp_data = '0;
    st_resolved = '0;
    flush = '0;
    oc_data = '0;
    alu_tag = '0;
    s_axi_awaddr = '0;
    s_axi_awvalid = 1'b0;
    s_axi_wdata = '0;
    s_axi_wstrb = '0;
    s_axi_wvalid = 1'b0;
    s_axi_bready = 1'b0;
    s_axi_araddr = '0;
    s_axi_arvalid = 1'b0;
    s_axi_rready = 1'b0;
    scan_in = '0;
    scan_en = 1'b0;
    cycle = 0;
    mismatch = 1'b0;
    next_rob = 8'd0;
    next_lq = 6'd0;
    serial_count = 0;
    traffic = 1'b0;
    rst_drive = 1'b0;
    axi_rst_drive = 1'b0;
    rst_release = 0;
    sweep = 1'b1;
    dispatch_all = 1'b0;
    axi_first_due = 1'b0;
    aw_active = 1'b0;
    b_wait = 1'b0;
    ar_active = 1'b0;
    r_wait = 1'b0;
    aw_after_reset = 1'b0;
    ar_after_reset = 1'b0;
    issued = 0;
    for (int k = 0; k < 4; k++) begin
      dispatched[k] = 0;
      results[k] = 0;
    end
    way_unknowns = 0;
    flushes = 0;
    resolutions = 0;
    alu_broadcasts = 0;
    axi_writes = 0;
    axi_reads = 0;
    core_resets = 0;
    axi_resets = 0;
    writes_after_reset = 0;
    reads_after_reset = 0;
    dispatch_after_reset = 0;
    neighbour_reset();
    new_phase(1'b1);

    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    if (!$value$plusargs("cycles=%d", run_cycles)) begin
      run_cycles = 6000;
    end
    random_state = 64'h2545_f491_4f6c_dd1d ^ (64'(seed) << 1);
    for (int h = 0; h < 1024; h++) begin
      pc_bank[h] = 3'(random32());
      pc_way[h] = 2'(random32());
    end

    // both resets at power-up, then traffic in phases with each reset alone twice in mid-traffic
    core_reset_cycles = 6;
    axi_reset_cycles = 3;
    run(8);
    traffic = 1'b1;
    while (cycle < run_cycles) begin
      longint phase_end;
      new_phase(chance(50));
      phase_end = cycle + 400;
      while (cycle < phase_end) begin
        if (cycle == run_cycles / 8 || cycle == run_cycles * 5 / 8) begin
          core_reset_cycles = random_range(4, 8);
          core_resets++;
        end
        if (cycle == run_cycles / 3 || cycle == run_cycles * 5 / 6) begin
          axi_reset_cycles = random_range(1, 4);
          axi_resets++;
        end
        run(1);
      end
    end

    // drain
    traffic = 1'b0;
    begin
      int guard;
      bit busy;
      guard = 0;
      do begin
        run(1);
        guard++;
        busy = alu_tags.size() != 0;
        for (int r = 0; r < 256; r++) begin
          busy |= loads[r].live;
        end
      end while (busy && guard < 2000);
      if (busy) begin
        $display("LOCKSTEP FAIL");
        $fatal(1, "bench: the loads did not drain");
      end
      run(20);
    end

    $display("seed %0d: %0d cycles, %0d loads dispatched (%0d, %0d, %0d and %0d into banks 0 to 3), %0d issued",
             seed, cycle, dispatched[0] + dispatched[1] + dispatched[2] + dispatched[3], dispatched[0], dispatched[1],
             dispatched[2], dispatched[3], issued);
    $display("seed %0d: %0d hits, %0d misses, %0d bank conflicts, %0d way mispredicts (%0d with the way unknown)",
             seed, results[HIT], results[MISS], results[BANK_CONFLICT], results[WAY_MISPREDICT], way_unknowns);
    $display("seed %0d: %0d flushes, %0d store resolutions, %0d ALU tags, %0d AXI writes, %0d AXI reads",
             seed, flushes, resolutions, alu_broadcasts, axi_writes, axi_reads);
    $display("seed %0d: %0d core resets alone, %0d AXI resets alone; after them %0d writes and %0d reads taken first, %0d loads dispatched in the cycle after the first credits",
             seed, core_resets, axi_resets, writes_after_reset, reads_after_reset, dispatch_after_reset);
    replay_count_pkg::report(STDOUT);

    // The run must have exercised what it stands for. The resets at power-up count for one access each.
    if (replay_count_pkg::any_zero()) begin
      $display("LOCKSTEP FAIL: a replay count is zero");
      $error("the traffic left a replay count at zero");
    end else if (dispatched[0] == 0 || dispatched[1] == 0 || dispatched[2] == 0 || dispatched[3] == 0 ||
                 results[HIT] == 0 || results[MISS] == 0 || flushes == 0 || resolutions == 0 || axi_writes == 0 ||
                 axi_reads == 0) begin
      $display("LOCKSTEP FAIL: a bank, hits, misses, flushes, store resolutions or AXI transfers are missing");
      $error("the traffic left a kind of transfer out");
    end else if (core_resets == 0 || axi_resets == 0) begin
      $display("LOCKSTEP FAIL: no core reset or no AXI reset in mid-traffic");
      $error("the traffic left a reset out");
    end else if (writes_after_reset != core_resets + axi_resets + 1 || reads_after_reset != core_resets + axi_resets + 1 ||
                 dispatch_after_reset != 4 * (core_resets + 1)) begin
      $display("LOCKSTEP FAIL: a reset was not followed by its first accesses");
      $error("the traffic left a reset without its first access");
    end else begin
      $display("LOCKSTEP PASS");
    end
    $finish;
  end

endmodule
