// Scan shift through every chain of the layout netlist

`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = 8;
  localparam real PERIOD_NS = 10.0;

  logic clk = 1'b0;
  logic axi_clk = 1'b0;
  logic rst_n = 1'b0;
  logic axi_rst_n = 1'b0;
  logic scan_en = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;

  logic [255:0] dsp_data = '0;
  logic [13:0] st_resolved = '0;
  logic [8:0] flush = '0;
  logic [63:0] oc_data = '0;
  logic [35:0] alu_tag = '0;
  logic [11:0] s_axi_awaddr = '0;
  logic s_axi_awvalid = 1'b0;
  logic [31:0] s_axi_wdata = '0;
  logic [3:0] s_axi_wstrb = '0;
  logic s_axi_wvalid = 1'b0;
  logic s_axi_bready = 1'b0;
  logic [11:0] s_axi_araddr = '0;
  logic s_axi_arvalid = 1'b0;
  logic s_axi_rready = 1'b0;

  wire [3:0] dsp_credit;
  wire [231:0] iss_data;
  wire [35:0] spec_tag;
  wire [3:0] spec_cancel;
  wire s_axi_awready;
  wire s_axi_wready;
  wire [1:0] s_axi_bresp;
  wire s_axi_bvalid;
  wire s_axi_arready;
  wire [31:0] s_axi_rdata;
  wire [1:0] s_axi_rresp;
  wire s_axi_rvalid;

  liq dut (.*);

  // Both clocks run in phase at the shift period
  always #(PERIOD_NS / 2) clk = ~clk;
  always #(PERIOD_NS / 2) axi_clk = ~axi_clk;

  // Chain lengths and pattern
  // Each chain gets its own pseudo-random pattern. Every SDFH passes its scan input on inverted (QN only), so a
  // chain of odd length returns the pattern inverted.
  int length [CHAINS];
  bit pattern [CHAINS][];
  int cycles;
  int failures = 0;
  int longest = 0;

  function automatic bit next_bit(ref logic [15:0] state);
    state = {state[14:0], state[15] ^ state[13] ^ state[12] ^ state[10]};
    return state[0];
  endfunction

  initial begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length_%0d=%%d", chain), length[chain]) || length[chain] < 1) begin
        $display("SCAN FAIL chain %0d: no length given", chain);
        $fatal(1);
      end
      if (length[chain] > longest) begin
        longest = length[chain];
      end
    end

    // Two chain lengths, so that the whole first fill comes out again
    cycles = 2 * longest + 16;
    for (int chain = 0; chain < CHAINS; chain++) begin
      logic [15:0] state;
      state = 16'hACE1 + 16'(chain * 16'h1357);
      pattern[chain] = new[cycles];
      for (int t = 0; t < cycles; t++) begin
        pattern[chain][t] = (t < 4) ? bit'(t >> 1) : next_bit(state);
      end
    end
  end

  // Shift and compare
  // Bit t enters before rising edge t + 1 and leaves at scan_out after rising edge t + length.
  int checked [CHAINS];
  int wrong [CHAINS];
  int first_wrong [CHAINS];

  initial begin
    #1;
    for (int chain = 0; chain < CHAINS; chain++) begin
      checked[chain] = 0;
      wrong[chain] = 0;
      first_wrong[chain] = -1;
    end
    for (int edge_count = 1; edge_count <= cycles; edge_count++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        scan_in[chain] = pattern[chain][edge_count - 1];
      end
      @(posedge clk);
      #(PERIOD_NS / 4);
      for (int chain = 0; chain < CHAINS; chain++) begin
        int entered;
        logic expected;
        entered = edge_count - length[chain];
        if (entered >= 0) begin
          expected = pattern[chain][entered] ^ length[chain][0];
          checked[chain]++;
          if (scan_out[chain] !== expected) begin
            wrong[chain]++;
            if (first_wrong[chain] < 0) begin
              first_wrong[chain] = edge_count;
              $display("chain %0d: after edge %0d scan_out is %b, expected %b", chain, edge_count,
                       scan_out[chain], expected);
            end
          end
        end
      end
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      if (checked[chain] < length[chain] || wrong[chain] > 0) begin
        failures++;
        $display("SCAN FAIL chain %0d: length %0d, %0d of %0d bits wrong", chain, length[chain], wrong[chain],
                 checked[chain]);
      end else begin
        $display("SCAN PASS chain %0d: length %0d, %0d bits returned", chain, length[chain], checked[chain]);
      end
    end
    if (failures > 0) begin
      $display("SCAN FAIL: %0d of %0d chains", failures, CHAINS);
      $fatal(1);
    end
    $display("SCAN PASS: %0d chains", CHAINS);
    $finish;
  end

endmodule
