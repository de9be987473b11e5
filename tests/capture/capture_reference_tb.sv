`timescale 1ns/1ps

module capture_reference_tb;

  `include "capture_common.svh"

  // PORTS
  logic scan_clk = 1'b0;
  logic scan_mode = 1'b1;
  logic scan_en = 1'b0;
  logic [CHAINS-1:0] scan_out;

  held_inputs_t held;

  logic code_chip;
  logic code_strobe;
  logic [2:0] code_subchip;
  logic code_valid;
  logic [31:0] apb_prdata;
  logic apb_pready;
  logic apb_pslverr;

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
    .scan_in      ('0),
    .scan_out     (scan_out)
  );

  // REGISTER ACCESS
  logic loaded [CHAINS][$];
  logic present [CHAINS][$];
  logic upcoming [CHAINS][$];

  `include "capture_registers.svh"
  `include "capture_gates.svh"
  `include "capture_macros.svh"

  function automatic string outputs_text();
    return $sformatf("code_chip=%s code_strobe=%s code_subchip=%s code_valid=%s apb_prdata=%s apb_pready=%s apb_pslverr=%s",
                     bit_text(code_chip), bit_text(code_strobe), bits_text(code_subchip, 3), bit_text(code_valid),
                     bits_text(apb_prdata, 32), bit_text(apb_pready), bit_text(apb_pslverr));
  endfunction

  function automatic string chain_text(ref logic bits [CHAINS][$], input int chain);
    string text;
    text = "";
    for (int position = 0; position < bits[chain].size(); position++) begin
      text = {text, bit_text(bits[chain][position])};
    end
    return text;
  endfunction

  // CAPTURE
  // The nominal capture loads the pattern as it is. Each variant loads the registers of one
  // clock tree inverted, so that a register of the other tree whose captured value changes is
  // known to take data across the crossing.
  task automatic capture(input int result, input int pattern, input string variant, input string inverted_domain);
    string gates_text;
    string captured_outputs;

    for (int chain = 0; chain < CHAINS; chain++) begin
      for (int position = 0; position < chain_length[chain]; position++) begin
        loaded[chain][position] = (load_text[pattern][chain][position] == "1") ^ (chain_domain[chain] == inverted_domain);
      end
    end
    deposit_registers();
    deposit_macros(pattern);
    #(SCAN_PERIOD / 2.0);

    sample_registers();
    for (int chain = 0; chain < CHAINS; chain++) begin
      for (int position = 0; position < chain_length[chain]; position++) begin
        if (present[chain][position] !== loaded[chain][position]) begin
          $fatal(1, "CAPTURE FAIL: chain %0d position %0d holds %b after a deposit of %b", chain, position,
                 present[chain][position], loaded[chain][position]);
        end
      end
    end
    if (variant == "nominal") begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        $fdisplay(result, "pattern %0d next chain %0d %s", pattern, chain, chain_text(upcoming, chain));
      end
    end

    scan_clk = 1'b1;
    #(SCAN_PERIOD / 4.0);
    sample_gates(gates_text);
    captured_outputs = outputs_text();
    #(SCAN_PERIOD / 4.0);
    scan_clk = 1'b0;
    #(SCAN_PERIOD / 4.0);

    sample_registers();
    for (int chain = 0; chain < CHAINS; chain++) begin
      $fdisplay(result, "pattern %0d %s chain %0d %s", pattern, variant, chain, chain_text(present, chain));
    end
    if (variant == "nominal") begin
      $fdisplay(result, "pattern %0d gates %s", pattern, gates_text);
      $fdisplay(result, "pattern %0d outputs %s", pattern, captured_outputs);
    end
  endtask

  initial begin
    string patterns_path;
    string result_path;
    int result;
    int register_count;
    string domains [$];

    if (!$value$plusargs("patterns=%s", patterns_path) || !$value$plusargs("result=%s", result_path)) begin
      $fatal(1, "CAPTURE FAIL: no patterns or result file given (+patterns=PATH +result=PATH)");
    end
    read_patterns(patterns_path);
    result = $fopen(result_path, "w");
    if (result == 0) begin
      $fatal(1, "CAPTURE FAIL: cannot write %s", result_path);
    end
    register_count = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      for (int position = 0; position < chain_length[chain]; position++) begin
        loaded[chain].push_back(1'bx);
        present[chain].push_back(1'bx);
        upcoming[chain].push_back(1'bx);
      end
      register_count += chain_length[chain];
      if (!(chain_domain[chain] inside {domains})) begin
        domains.push_back(chain_domain[chain]);
      end
    end
    $display("Reference capture of %0d patterns on %0d registers", pattern_count, register_count);

    #(SCAN_PERIOD);
    for (int pattern = 0; pattern < pattern_count; pattern++) begin
      held = held_inputs[pattern];
      capture(result, pattern, "nominal", "");
      foreach (domains[index]) begin
        capture(result, pattern, {domains[index], "_inverted"}, domains[index]);
      end
    end

    $fclose(result);
    $display("CAPTURE REFERENCE DONE: %0d patterns", pattern_count);
    $finish;
  end

endmodule
