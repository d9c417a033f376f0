// AXI4-Lite register block. The control registers live on axi_clk and the eight event counters on clk,
// and a read takes a counter straight across the related clocks. Both resets are sampled on axi_clk, and
// the block is held in reset, with every ready low, in each axi_clk cycle after a low sample. Ready and
// the responses come from registers, so no port path runs straight through the block.
module liq_regs #(
  parameter int ENTRIES_PER_BANK = 16
) (
  input  logic        axi_clk,
  input  logic        axi_rst_n,
  input  logic        clk,
  input  logic        rst_n,

  // Address bits [1:0] and the data bits above the widest field are not decoded.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0] s_axi_awaddr,
  input  logic        s_axi_awvalid,
  output logic        s_axi_awready,
  input  logic [31:0] s_axi_wdata,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [3:0]  s_axi_wstrb,
  input  logic        s_axi_wvalid,
  output logic        s_axi_wready,
  output logic [1:0]  s_axi_bresp,
  output logic        s_axi_bvalid,
  input  logic        s_axi_bready,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0] s_axi_araddr,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        s_axi_arvalid,
  output logic        s_axi_arready,
  output logic [31:0] s_axi_rdata,
  output logic [1:0]  s_axi_rresp,
  output logic        s_axi_rvalid,
  input  logic        s_axi_rready,

  output logic        pred_en,
  output logic [1:0]  pick_limit,
  output logic [5:0]  miss_delay,

  input  logic [2:0]  ev_dispatch,
  input  logic [2:0]  ev_issue,
  input  logic [2:0]  ev_hit,
  input  logic [2:0]  ev_miss,
  input  logic [2:0]  ev_bank_conflict,
  input  logic [2:0]  ev_way_mispredict,
  input  logic [2:0]  ev_cancel,
  input  logic [6:0]  ev_flush
);

  localparam int COUNTERS = 8;

  // word addresses (byte offset / 4)
  localparam logic [9:0] CTRL_WORD = 10'h000;
  localparam logic [9:0] PICK_WORD = 10'h001;
  localparam logic [9:0] MISS_DELAY_WORD = 10'h002;
  localparam logic [9:0] CONFIG_WORD = 10'h003;
  localparam logic [6:0] COUNT_GROUP = 7'h02;

  // reset hold
  // Both resets act on the control registers and the counters one axi_clk edge after they are sampled,
  // while ready and the AXI reset's drop of a pending response follow the reset pins at the sampling edge
  // itself. A transfer that completes at the sampling edge therefore takes effect before the block is reset,
  // none is accepted while it is held, and BVALID and RVALID stay low in reset as the slave must keep them.
  // The core reset may change between two axi_clk edges, so the counters clear from its axi_clk sample too.
  logic axi_reset;
  logic core_reset;
  logic hold;
  logic open_now;

  always_ff @(posedge axi_clk) begin
    axi_reset <= !axi_rst_n;
    core_reset <= !rst_n;
  end

  assign hold = axi_reset || core_reset;
  assign open_now = axi_rst_n && rst_n;

  // write channel
  logic       write_ready;
  logic       write_accept;
  logic [9:0] write_word;
  logic       write_low_byte;

  // Ready rises one cycle after both valids and falls after the handshake.
  always_ff @(posedge axi_clk) begin
    write_ready <= open_now && s_axi_awvalid && s_axi_wvalid && !s_axi_bvalid && !write_ready;
  end

  assign write_accept = write_ready && s_axi_awvalid && s_axi_wvalid;
  assign write_word = s_axi_awaddr[11:2];
  assign write_low_byte = write_accept && s_axi_wstrb[0];
  assign s_axi_awready = write_ready;
  assign s_axi_wready = write_ready;
  assign s_axi_bresp = 2'b00;

  // A response still owed when only the core is reset is kept, because the master is not reset.
  always_ff @(posedge axi_clk) begin
    if (axi_reset || !axi_rst_n) begin
      s_axi_bvalid <= 1'b0;
    end else if (write_accept) begin
      s_axi_bvalid <= 1'b1;
    end else if (s_axi_bready) begin
      s_axi_bvalid <= 1'b0;
    end
  end

  // control registers
  always_ff @(posedge axi_clk) begin
    if (axi_reset) begin
      pred_en <= 1'b1;
      pick_limit <= 2'd0;
      miss_delay <= 6'h10;
    end else if (write_low_byte) begin
      if (write_word == CTRL_WORD) begin
        pred_en <= s_axi_wdata[0];
      end
      if (write_word == PICK_WORD) begin
        pick_limit <= s_axi_wdata[1:0];
      end
      if (write_word == MISS_DELAY_WORD) begin
        miss_delay <= s_axi_wdata[5:0];
      end
    end
  end

  // counter clear request
  logic       clear_request;
  logic [2:0] clear_index;
  logic [3:0] clear_strobe;

  always_ff @(posedge axi_clk) begin
    if (hold) begin
      clear_request <= 1'b0;
    end else begin
      clear_request <= write_accept && write_word[9:3] == COUNT_GROUP;
    end
  end

  always_ff @(posedge axi_clk) begin
    if (write_accept) begin
      clear_index <= write_word[2:0];
      clear_strobe <= s_axi_wstrb;
    end
  end

  // clear pulse on clk
  // The request lasts one axi_clk cycle, which is two clk cycles, so only its first clk cycle clears.
  logic        clear_seen;
  logic        clear_pulse;
  logic [31:0] clear_mask;

  always_ff @(posedge clk) begin
    clear_seen <= clear_request;
  end

  assign clear_pulse = clear_request && !clear_seen;
  assign clear_mask = {{8{clear_strobe[3]}}, {8{clear_strobe[2]}}, {8{clear_strobe[1]}}, {8{clear_strobe[0]}}};

  // event counters
  logic [COUNTERS-1:0][6:0]  events;
  logic [COUNTERS-1:0][31:0] count;

  assign events[0] = {4'd0, ev_dispatch};
  assign events[1] = {4'd0, ev_issue};
  assign events[2] = {4'd0, ev_hit};
  assign events[3] = {4'd0, ev_miss};
  assign events[4] = {4'd0, ev_bank_conflict};
  assign events[5] = {4'd0, ev_way_mispredict};
  assign events[6] = {4'd0, ev_cancel};
  assign events[7] = ev_flush;

  for (genvar index = 0; index < COUNTERS; index++) begin : g_counter
    logic [31:0] kept;

    assign kept = (clear_pulse && clear_index == 3'(index)) ? ~clear_mask : '1;

    always_ff @(posedge clk) begin
      if (core_reset) begin
        count[index] <= '0;
      end else begin
        count[index] <= (count[index] & kept) + {25'd0, events[index]};
      end
    end
  end

  // read channel
  logic        read_ready;
  logic        read_accept;
  logic [9:0]  read_word;
  logic [31:0] read_value;

  always_ff @(posedge axi_clk) begin
    read_ready <= open_now && s_axi_arvalid && !s_axi_rvalid && !read_ready;
  end

  assign read_accept = read_ready && s_axi_arvalid;
  assign read_word = s_axi_araddr[11:2];
  assign s_axi_arready = read_ready;
  assign s_axi_rresp = 2'b00;

  always_comb begin
    read_value = '0;
    if (read_word == CTRL_WORD) begin
      read_value[0] = pred_en;
    end
    if (read_word == PICK_WORD) begin
      read_value[1:0] = pick_limit;
    end
    if (read_word == MISS_DELAY_WORD) begin
      read_value[5:0] = miss_delay;
    end
    if (read_word == CONFIG_WORD) begin
      read_value[7:0] = 8'(ENTRIES_PER_BANK);
    end
    if (read_word[9:3] == COUNT_GROUP) begin
      read_value = count[read_word[2:0]];
    end
  end

  always_ff @(posedge axi_clk) begin
    if (axi_reset || !axi_rst_n) begin
      s_axi_rvalid <= 1'b0;
    end else if (read_accept) begin
      s_axi_rvalid <= 1'b1;
    end else if (s_axi_rready) begin
      s_axi_rvalid <= 1'b0;
    end
  end

  always_ff @(posedge axi_clk) begin
    if (read_accept) begin
      s_axi_rdata <= read_value;
    end
  end

endmodule
