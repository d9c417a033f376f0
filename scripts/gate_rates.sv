`timescale 1ns/1ps

// Probes of clock gate enables and register load conditions, bound into the design for a bench run

// One condition, sampled as the bench's gate check samples: a quarter period after clk falls, while the kit's
// gate latch is open. Totals cover the whole run and the bench's workload window.
module liq_rate_counter #(
  parameter string KIND = "gate",
  parameter string GROUP = ""
) (
  input logic condition
);

  longint cycles;
  longint enabled;
  longint window_cycles;
  longint window_enabled;

  initial begin
    cycles = 0;
    enabled = 0;
    window_cycles = 0;
    window_enabled = 0;
  end

  always @(negedge liq_tb.clk) begin
    #(liq_tb.period_ns / 4.0);
    cycles++;
    enabled += longint'(condition === 1'b1);
    if (liq_tb.counting) begin
      window_cycles++;
      window_enabled += longint'(condition === 1'b1);
    end
  end

  final begin
    $display("RATE %s %s %m %0d %0d %0d %0d", KIND, (GROUP == "") ? "-" : GROUP, enabled, cycles, window_enabled,
             window_cycles);
  end

endmodule

// Gate enable, with the gated clock's rising edges as a cross-check of the sampling
module liq_gate_rate (
  input logic enable,
  input logic gated_clk
);

  longint edges;

  initial begin
    edges = 0;
  end

  always @(posedge gated_clk) begin
    edges += longint'(gated_clk === 1'b1);
  end

  liq_rate_counter #(.KIND("gate")) u_counter (.condition(enable));

  final begin
    $display("EDGES %m %0d", edges);
  end

endmodule

bind liq_clock_gate liq_gate_rate u_gate_rate (.enable(enable), .gated_clk(gated_clk));

// Load conditions of each entry's registers that hold otherwise
module liq_entry_load_rate
  import liq_pkg::*;
#(
  parameter int ENTRIES = 16
) (
  input logic [ENTRIES-1:0] alloc_write
);

  for (genvar k = 0; k < ENTRIES; k++) begin : entry
    // base tag, store ID, ROB ID and confidence
    liq_rate_counter #(.KIND("load"), .GROUP("entry_static")) u_static (.condition(alloc_write[k]));

    // bank, way and way valid
    liq_rate_counter #(.KIND("load"), .GROUP("entry_rewrite")) u_rewrite (
      .condition(alloc_write[k] | liq_entry_bank.entry[k].rebank | liq_entry_bank.entry[k].reway
                 | liq_entry_bank.entry[k].unway)
    );

    // replay delay counter
    liq_rate_counter #(.KIND("load"), .GROUP("entry_delay")) u_delay (
      .condition(alloc_write[k] | liq_entry_bank.entry[k].missed | liq_entry_bank.entry[k].waiting_q)
    );

    // valid flag, for comparison only
    liq_rate_counter #(.KIND("load"), .GROUP("entry_valid")) u_valid (
      .condition(~liq_tb.rst_n | alloc_write[k] | liq_entry_bank.kill[k] | liq_entry_bank.entry[k].freed_by_hit)
    );
  end

endmodule

bind liq_entry_bank liq_entry_load_rate #(.ENTRIES(ENTRIES_PER_BANK)) u_load_rate (.alloc_write(alloc_write));

// A row's age bits load when its own entry or a partner of a kept pair is allocated.
module liq_age_load_rate #(
  parameter int KEPT = 1
) (
  input logic            alloc,
  input logic [KEPT-1:0] partner_alloc
);

  liq_rate_counter #(.KIND("load"), .GROUP("age_row")) u_row (.condition(alloc | (|partner_alloc)));

endmodule

bind liq_pick_row liq_age_load_rate #(.KEPT($countones(KEEPS))) u_load_rate (
  .alloc(alloc),
  .partner_alloc(partner_alloc)
);

// Registers that load every cycle, with the valid bit that an added enable would take
module liq_issue_live_rate (
  input logic [3:0] open,
  input logic [3:0] live2,
  input logic [3:0] live3,
  input logic [3:0] live4,
  input logic [3:0] live5,
  input logic [3:0] live6
);

  for (genvar p = 0; p < 4; p++) begin : pipe
    liq_rate_counter #(.KIND("live"), .GROUP("issue_p2_fields")) u_p2 (.condition(open[p]));
    liq_rate_counter #(.KIND("live"), .GROUP("issue_p3_word")) u_p3 (.condition(live2[p]));
    liq_rate_counter #(.KIND("live"), .GROUP("issue_p4_record")) u_p4 (.condition(live3[p]));
    liq_rate_counter #(.KIND("live"), .GROUP("issue_p5_record")) u_p5 (.condition(live4[p]));
    liq_rate_counter #(.KIND("live"), .GROUP("issue_p6_record")) u_p6 (.condition(live5[p]));
    liq_rate_counter #(.KIND("live"), .GROUP("issue_p7_train")) u_p7 (.condition(live6[p]));
  end

endmodule

bind liq_issue liq_issue_live_rate u_live_rate (
  .open({pipe[3].open, pipe[2].open, pipe[1].open, pipe[0].open}),
  .live2({pipe[3].live2_q, pipe[2].live2_q, pipe[1].live2_q, pipe[0].live2_q}),
  .live3({pipe[3].live3_q, pipe[2].live3_q, pipe[1].live3_q, pipe[0].live3_q}),
  .live4({pipe[3].live4_q, pipe[2].live4_q, pipe[1].live4_q, pipe[0].live4_q}),
  .live5({pipe[3].live5_q, pipe[2].live5_q, pipe[1].live5_q, pipe[0].live5_q}),
  .live6({pipe[3].live6_q, pipe[2].live6_q, pipe[1].live6_q, pipe[0].live6_q})
);

module liq_dispatch_live_rate (
  input logic [3:0] port_valid
);

  for (genvar s = 0; s < 4; s++) begin : slot
    liq_rate_counter #(.KIND("live"), .GROUP("dispatch_word")) u_word (.condition(port_valid[s]));
  end

endmodule

bind liq_dispatch liq_dispatch_live_rate u_live_rate (.port_valid(port_valid));
