`timescale 1ns/1ps

module capture_scan_tb;

  `include "capture_common.svh"

  // PORTS
  logic scan_clk = 1'b0;
  logic scan_mode = 1'b1;
  logic scan_en = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;

  held_inputs_t held;

  logic code_chip;
  logic code_strobe;
  logic [2:0] code_subchip;
  logic code_valid;
  logic [31:0] apb_prdata;
  logic apb_pready;
  logic apb_pslverr;

  // The functional clocks stay low and the resets inactive, and the tester holds the functional
  // inputs at the pattern's values.
  ranging_channel dut (
    .clk_core     (1'b0),
    .rst_core_n   (1'b1),
    .smp_data     (held.smp_data),
    .smp_valid    (held.smp_valid),
    .code_chip    (code_chip),
    .code_strobe  (code_strobe),
    .code_subchip (code_subchip),
    .code_valid   (code_valid),
    .pclk         (1'b0),
    .presetn      (1'b1),
    .apb_psel     (held.apb_psel),
    .apb_penable  (held.apb_penable),
    .apb_pwrite   (held.apb_pwrite),
    .apb_paddr    (held.apb_paddr),
    .apb_pwdata   (held.apb_pwdata),
    .apb_prdata   (apb_prdata),
    .apb_pready   (apb_pready),
    .apb_pslverr  (apb_pslverr),
    .scan_clk     (scan_clk),
    .scan_mode    (scan_mode),
    .scan_en      (scan_en),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  always #(SCAN_PERIOD / 2.0) scan_clk = ~scan_clk;

  `include "capture_gates.svh"
  `include "capture_macros.svh"

  function automatic string outputs_text();
    return $sformatf("code_chip=%s code_strobe=%s code_subchip=%s code_valid=%s apb_prdata=%s apb_pready=%s apb_pslverr=%s",
                     bit_text(code_chip), bit_text(code_strobe), bits_text(code_subchip, 3), bit_text(code_valid),
                     bits_text(apb_prdata, 32), bit_text(apb_pready), bit_text(apb_pslverr));
  endfunction

  // CHAIN PORTS
  // +swap_chains=A,B drives chain A through the ports of chain B and the reverse, to show that a
  // wrong chain order fails the check.
  int port_of [CHAINS];

  task automatic map_ports();
    string swap;
    int first;
    int second;

    for (int chain = 0; chain < CHAINS; chain++) begin
      port_of[chain] = chain;
    end
    if ($value$plusargs("swap_chains=%s", swap)) begin
      if ($sscanf(swap, "%d,%d", first, second) != 2 || first < 0 || first >= CHAINS || second < 0 || second >= CHAINS) begin
        $fatal(1, "CAPTURE FAIL: +swap_chains=%s is not two chain numbers", swap);
      end
      port_of[first] = second;
      port_of[second] = first;
      $display("Chains %0d and %0d swapped at the ports", first, second);
    end
  endtask

  // SHIFT, CAPTURE AND UNLOAD
  // Each load shifts as many bits as the longest chain has flops, so that the shorter chains
  // take padding first. The unload of one pattern runs with the load of the next.
  initial begin
    string patterns_path;
    string result_path;
    int result;
    string gates_text;
    string captured_outputs;
    string unloaded [CHAINS];

    if (!$value$plusargs("patterns=%s", patterns_path) || !$value$plusargs("result=%s", result_path)) begin
      $fatal(1, "CAPTURE FAIL: no patterns or result file given (+patterns=PATH +result=PATH)");
    end
    read_patterns(patterns_path);
    map_ports();
    result = $fopen(result_path, "w");
    if (result == 0) begin
      $fatal(1, "CAPTURE FAIL: cannot write %s", result_path);
    end
    $display("Loading %0d patterns into %0d chains, longest %0d flops", pattern_count, CHAINS, longest);

    for (int pattern = 0; pattern <= pattern_count; pattern++) begin
      if (pattern < pattern_count) begin
        held = held_inputs[pattern];
      end
      for (int chain = 0; chain < CHAINS; chain++) begin
        unloaded[chain] = unset_text(chain_length[chain]);
      end

      for (int shift = 0; shift < longest; shift++) begin
        for (int chain = 0; chain < CHAINS; chain++) begin
          int position;
          if (pattern > 0 && shift < chain_length[chain]) begin
            unloaded[chain].putc(chain_length[chain] - 1 - shift, bit_text(scan_out[port_of[chain]]).getc(0));
          end
          position = longest - 1 - shift;
          if (pattern < pattern_count && position < chain_length[chain]) begin
            scan_in[port_of[chain]] = (load_text[pattern][chain][position] == "1");
          end else begin
            scan_in[port_of[chain]] = 1'b0;
          end
        end
        @(posedge scan_clk);
        @(negedge scan_clk);
      end

      if (pattern > 0) begin
        for (int chain = 0; chain < CHAINS; chain++) begin
          $fdisplay(result, "pattern %0d chain %0d %s", pattern - 1, chain, unloaded[chain]);
        end
        $fdisplay(result, "pattern %0d gates %s", pattern - 1, gates_text);
        $fdisplay(result, "pattern %0d outputs %s", pattern - 1, captured_outputs);
      end

      // One scan_clk pulse with scan_en low, both clock muxes passing scan_clk. The macro read
      // words are set after the last shift read has reached dout0, while the read latches are open.
      if (pattern < pattern_count) begin
        scan_en = 1'b0;
        #(SCAN_PERIOD / 4.0);
        deposit_macros(pattern);
        @(posedge scan_clk);
        #(SCAN_PERIOD / 4.0);
        sample_gates(gates_text);
        captured_outputs = outputs_text();
        @(negedge scan_clk);
        scan_en = 1'b1;
      end
    end

    $fclose(result);
    $display("CAPTURE SCAN DONE: %0d patterns", pattern_count);
    $finish;
  end

  // WATCHDOG
  initial begin
    wait (pattern_count > 0);
    #((pattern_count + 2) * (longest + 4) * SCAN_PERIOD);
    $fatal(1, "CAPTURE FAIL: the scan run did not end in time");
  end

endmodule
