  localparam int  CHAINS = 8;
  localparam real SCAN_PERIOD = 40.0;

  // PATTERN FILE
  typedef struct {
    logic [11:0] smp_data;
    logic        smp_valid;
    logic        apb_psel;
    logic        apb_penable;
    logic        apb_pwrite;
    logic [11:0] apb_paddr;
    logic [31:0] apb_pwdata;
  } held_inputs_t;

  typedef string chain_text_t [CHAINS];
  typedef logic [31:0] words_t [$];

  int           chain_length [CHAINS];
  string        chain_domain [CHAINS];
  int           longest;
  int           gate_count;
  int           macro_count;
  int           pattern_count;
  held_inputs_t held_inputs [$];
  chain_text_t  load_text [$];
  words_t       read_words [$];

  function automatic string next_word(int file, string path);
    string word;
    if ($fscanf(file, "%s", word) != 1) begin
      $fatal(1, "CAPTURE FAIL: %s ends early", path);
    end
    return word;
  endfunction

  function automatic void expect_word(int file, string path, string label);
    string word;
    word = next_word(file, path);
    if (word != label) begin
      $fatal(1, "CAPTURE FAIL: %s has %s where %s was expected", path, word, label);
    end
  endfunction

  function automatic int next_number(int file, string path, string label);
    expect_word(file, path, label);
    return next_word(file, path).atoi();
  endfunction

  task automatic read_patterns(input string path);
    int file;
    held_inputs_t inputs;
    chain_text_t loads;
    words_t reads;

    file = $fopen(path, "r");
    if (file == 0) begin
      $fatal(1, "CAPTURE FAIL: cannot read the patterns %s", path);
    end
    if (next_number(file, path, "chains") != CHAINS) begin
      $fatal(1, "CAPTURE FAIL: %s is not for %0d chains", path, CHAINS);
    end
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (next_number(file, path, "chain") != chain) begin
        $fatal(1, "CAPTURE FAIL: chain %0d out of order in %s", chain, path);
      end
      chain_domain[chain] = next_word(file, path);
      chain_length[chain] = next_word(file, path).atoi();
      if (chain_length[chain] <= 0) begin
        $fatal(1, "CAPTURE FAIL: chain %0d has no registers in %s", chain, path);
      end
      longest = (chain_length[chain] > longest) ? chain_length[chain] : longest;
    end
    gate_count = next_number(file, path, "gates");
    macro_count = next_number(file, path, "macros");
    pattern_count = next_number(file, path, "patterns");
    for (int pattern = 0; pattern < pattern_count; pattern++) begin
      if (next_number(file, path, "pattern") != pattern) begin
        $fatal(1, "CAPTURE FAIL: pattern %0d out of order in %s", pattern, path);
      end
      expect_word(file, path, "inputs");
      inputs.smp_data    = next_word(file, path).atohex();
      inputs.smp_valid   = next_word(file, path).atohex();
      inputs.apb_psel    = next_word(file, path).atohex();
      inputs.apb_penable = next_word(file, path).atohex();
      inputs.apb_pwrite  = next_word(file, path).atohex();
      inputs.apb_paddr   = next_word(file, path).atohex();
      inputs.apb_pwdata  = next_word(file, path).atohex();
      held_inputs.push_back(inputs);
      expect_word(file, path, "reads");
      reads.delete();
      for (int macro = 0; macro < macro_count; macro++) begin
        reads.push_back(next_word(file, path).atohex());
      end
      read_words.push_back(reads);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (next_number(file, path, "load") != chain) begin
          $fatal(1, "CAPTURE FAIL: pattern %0d chain %0d out of order in %s", pattern, chain, path);
        end
        loads[chain] = next_word(file, path);
        if (loads[chain].len() != chain_length[chain]) begin
          $fatal(1, "CAPTURE FAIL: pattern %0d chain %0d has %0d bits in %s", pattern, chain,
                 loads[chain].len(), path);
        end
      end
      load_text.push_back(loads);
    end
    $fclose(file);
  endtask

  // RESULT TEXT
  function automatic string bit_text(logic value);
    return (value === 1'b0) ? "0" : (value === 1'b1) ? "1" : "x";
  endfunction

  function automatic string unset_text(int length);
    string text;
    text = "";
    for (int index = 0; index < length; index++) begin
      text = {text, "?"};
    end
    return text;
  endfunction

  function automatic string bits_text(logic [31:0] value, int width);
    string text;
    text = "";
    for (int index = width - 1; index >= 0; index--) begin
      text = {text, bit_text(value[index])};
    end
    return text;
  endfunction
