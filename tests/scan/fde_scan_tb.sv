`timescale 1ns/1ps
module fde_scan_tb;

  localparam int margin = 64;

  logic        clk = 1'b0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;
  logic [7:0]  soft_data;
  logic        soft_valid;
  logic        soft_first;
  logic [7:0]  ring_out;
  logic        ring_out_frame;
  logic        shifting = 1'b0;
  int          macro_count = 0;
  int          macro_checks = 0;
  int          macro_errors = 0;

  // end flops of each chain, from the chain list
  wire [15:0] first_qn;
  wire [15:0] last_qn;

  `include "scan_chains.svh"

  always #5.0 clk = ~clk;

  // ring_clk is left low: test_mode clocks the ring domain from clk
  fde dut (
    .clk           (clk),
    .ring_clk      (1'b0),
    .rst_n         (1'b0),
    .ring_rst_n    (1'b0),
    .smp_i         (8'd0),
    .smp_q         (8'd0),
    .smp_valid     (1'b0),
    .smp_sync      (1'b0),
    .soft_data     (soft_data),
    .soft_valid    (soft_valid),
    .soft_first    (soft_first),
    .soft_ready    (1'b0),
    .ring_in       (8'd0),
    .ring_in_frame (1'b0),
    .ring_out      (ring_out),
    .ring_out_frame(ring_out_frame),
    .scan_en       (1'b1),
    .test_mode     (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // the macros' own enables, bound to every instance of each model
  bind fakeregfile_128x64 fde_scan_macro_check u_scan_check (.read(ren_in), .write(wen_in));
  bind fakeregfile_64x64 fde_scan_macro_check u_scan_check (.read(ren_in), .write(wen_in));
  bind fakeram7_256x32 fde_scan_macro_check u_scan_check (.read(ce_in && !we_in), .write(ce_in && we_in));
  bind fakeram_256x64 fde_scan_macro_check u_scan_check (.read(ce_in && !we_in), .write(ce_in && we_in));

  int max_length;
  int cycles;
  bit driven [chain_count][];
  int compared [chain_count];
  int mismatches [chain_count];
  int unknowns [chain_count];
  int end_errors [chain_count];
  int first_bad [chain_count];

  // patterns: 0011 on chain 0, 01 on chain 1, random elsewhere, then
  // zeros until the longest chain has emptied
  task automatic make_patterns();
    max_length = 0;
    foreach (chain_length[chain]) max_length = chain_length[chain] > max_length ? chain_length[chain] : max_length;
    cycles = 2 * max_length + margin;
    foreach (driven[chain]) begin
      driven[chain] = new[cycles];
      for (int index = 0; index < cycles; index++) begin
        if (index >= max_length + margin) driven[chain][index] = 1'b0;
        else if (chain == 0) driven[chain][index] = index[1];
        else if (chain == 1) driven[chain][index] = index[0];
        else driven[chain][index] = $urandom_range(1);
      end
    end
  endtask

  function automatic logic [15:0] input_bits(int index);
    logic [15:0] bits;
    foreach (driven[chain]) bits[chain] = driven[chain][index];
    return bits;
  endfunction

  // after `edges` rising edges: the first flop holds the last bit shifted
  // in, the last drives scan_out, and scan_out carries the bit shifted in
  // chain_length edges before, inverted once for every flop
  task automatic check(int edges);
    for (int chain = 0; chain < chain_count; chain++) begin
      int length = chain_length[chain];
      logic expected;

      if (first_qn[chain] !== ~driven[chain][edges - 1] || (edges >= length && last_qn[chain] !== scan_out[chain])) begin
        if (end_errors[chain] == 0) begin
          $display("chain %0d edge %0d: first flop QN %b for input %b, last flop QN %b, scan_out %b",
                   chain, edges, first_qn[chain], driven[chain][edges - 1], last_qn[chain], scan_out[chain]);
        end
        end_errors[chain]++;
      end

      if (edges < length) continue;
      expected = driven[chain][edges - length] ^ length[0];
      compared[chain]++;
      if (scan_out[chain] === expected) continue;
      if ($isunknown(scan_out[chain])) unknowns[chain]++;
      else mismatches[chain]++;
      if (first_bad[chain] < 0) first_bad[chain] = edges;
    end
  endtask

  initial begin
    automatic int passed = 0;
    automatic int failed = 0;

    if ($bits(scan_in) != chain_count) $fatal(1, "chain list has %0d chains for %0d ports", chain_count, $bits(scan_in));
    make_patterns();
    foreach (first_bad[chain]) first_bad[chain] = -1;

    // shift from time 0; the first rising edge is at 5 ns
    shifting = 1'b1;
    scan_in = input_bits(0);
    for (int edges = 1; edges <= cycles; edges++) begin
      @(negedge clk);
      check(edges);
      if (edges < cycles) scan_in = input_bits(edges);
    end
    shifting = 1'b0;

    // results
    for (int chain = 0; chain < chain_count; chain++) begin
      automatic bit good = compared[chain] > 0 && mismatches[chain] == 0 && unknowns[chain] == 0 && end_errors[chain] == 0;
      $display("chain %2d length %4d %s compared %4d mismatches %4d unknown %4d end flops %s %s",
               chain, chain_length[chain], chain_length[chain][0] ? "inverting" : "direct   ", compared[chain],
               mismatches[chain], unknowns[chain], end_errors[chain] == 0 ? "ok " : "bad",
               good ? "PASS" : first_bad[chain] < 0 ? "FAIL" : $sformatf("FAIL from edge %0d", first_bad[chain]));
      if (good) passed++;
      else failed++;
    end

    // every scan flop of the netlist on a chain
    begin
      automatic int listed = chain_length.sum();
      $display("chain list: %0d of %0d scan flops  %s", listed, scan_flops, listed == scan_flops ? "PASS" : "FAIL");
      if (listed == scan_flops) passed++;
      else failed++;
    end

    // macro enables while shifting, every macro of the netlist checked
    $display("macro enables: %0d of %0d macros, %0d checks, %0d with an enable not low  %s",
             macro_count, macro_instances, macro_checks, macro_errors,
             macro_count == macro_instances && macro_errors == 0 ? "PASS" : "FAIL");
    if (macro_count == macro_instances && macro_errors == 0) passed++;
    else failed++;

    $display("%0d passed, %0d failed", passed, failed);
    if (failed == 0) begin
      $display("SCAN PASS");
    end else begin
      $display("SCAN FAIL");
      $fatal(1, "scan shift check failed");
    end
    $finish;
  end

endmodule

// no macro read or write while scan_en is high
module fde_scan_macro_check (
  input logic read,
  input logic write
);

  initial fde_scan_tb.macro_count++;

  always @(negedge fde_scan_tb.clk) begin
    if (fde_scan_tb.shifting) begin
      fde_scan_tb.macro_checks++;
      if (read !== 1'b0 || write !== 1'b0) begin
        if (fde_scan_tb.macro_errors < 10) begin
          $display("%m: read %b write %b while scan_en is high", read, write);
        end
        fde_scan_tb.macro_errors++;
      end
    end
  end

endmodule
