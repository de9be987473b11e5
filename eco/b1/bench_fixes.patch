diff -ruN a/tb/ranging_channel_tb.sv b/tb/ranging_channel_tb.sv
--- a/tb/ranging_channel_tb.sv
+++ b/tb/ranging_channel_tb.sv
@@ -2098,6 +2098,700 @@
     run_stream(case_path("reset_tracking.hex"));
   endtask
 
+  // COMMAND TIMING
+  // pclk falling edges are numbered from time 0. Accesses started on edges of one number modulo
+  // launch_pclks meet clk_core at one phase, so they reach the core exactly launch_cycles apart
+  // per span between their starts.
+  localparam int CLEAR_CYCLES = 240;
+
+  function automatic int pclk_edge();
+    return int'($floor($realtime / PCLK_PERIOD + 1.0e-6));
+  endfunction
+
+  function automatic int next_edge(int earliest, int phase);
+    return earliest + modulo(phase - earliest, launch_pclks);
+  endfunction
+
+  task automatic launch_on_edge(int number);
+    if (pclk_edge() >= number) fail($sformatf("access for pclk edge %0d planned too late", number));
+    while (pclk_edge() < number) @(negedge pclk);
+    start_now = 1'b1;
+  endtask
+
+  // Swap to the last profile write of the dwell, by the cycle budget
+  function automatic int swap_cycles(int lane_count);
+    int passes;
+    passes = (8 * LENGTHS[5] + lane_count - 1) / lane_count;
+    return dwell_min(lane_count) - 248 + 11 + 8 * LENGTHS[5] - (passes - 1) * lane_count;
+  endfunction
+
+  // The core reset is released on the first clk_core falling edge after a pclk falling edge of the
+  // last launch phase, so that every restart lines up the core's cycle count with pclk the same way
+  task automatic core_restart(string label);
+    if (!find_launch_span()) begin
+      fail($sformatf("%s: no odd span of clk_core cycles holds whole pclk cycles", label));
+    end
+    uplink_on = 1'b0;
+    uplink_pending = 1'b0;
+    sample_cycles.delete();
+    sample_values.delete();
+    track_check = 1'b0;
+    @(negedge clk_core);
+    assert_core_reset();
+    #(CORE_RESET_NS);
+    while (modulo(pclk_edge() + 1, launch_pclks) != 0) @(negedge pclk);
+    release_core_at_negedge();
+    wait_cycles(CLEAR_CYCLES + 60);
+    expect_register(ADDR_STATUS, 32'hFF07, STATE_IDLE, $sformatf("%s: STATUS after the core restart", label));
+  endtask
+
+  // The received code, led by the local code by lead sub-chips. The local code has run at the
+  // reset frequency word since the core restart.
+  task automatic lead_uplink(int lead, int amplitude, int start);
+    longint local_position;
+    @(posedge clk_core);
+    #1.0;
+    local_position = longint'(start) * longint'(CONFIG_RESETS[0]);
+    start_uplink(start, local_position[31:0], int'((local_position >> 32) % PERIOD), CONFIG_RESETS[0], amplitude,
+                 1'b1);
+    uplink_shift(-lead, 29'h0);
+  endtask
+
+  task automatic read_lead(output longint lead);
+    logic [31:0] offset;
+    logic [31:0] subchip;
+    apb_read(ADDR_OFFSET, offset);
+    apb_read(ADDR_SUBCHIP, subchip);
+    lead = 8 * longint'(offset[19:0]) + longint'(subchip[2:0]);
+  endtask
+
+  // CLEAR RACE
+  // Pairs of ACQUIRE commands, the second landing near the edge on which the clear of the first
+  // ends. With the frequency word at 0 every sample lands in one bin, so C1's profile word 0 holds
+  // the number of folded samples. Valids come in every cycle up to last_valid, so the first folded
+  // sample is last_valid + 1 - folded - dropped.
+  int race_fold_delay [int];   // first folded sample after the start of the write, by launch phase
+  int race_spacing [$];         // cycles between the starts of each pair
+  int race_phases [$];          // launch phases of each pair, first and second
+
+  task automatic race_pair(string label, int first_edge, int gap, int dwell_len, logic record);
+    logic [31:0] status;
+    logic [31:0] word;
+    logic [31:0] dropped;
+    int first_cycle;
+    int second_cycle;
+    int second_end;
+    int last_valid;
+    int folded;
+    int first_fold;
+    int phase;
+    logic cleared;
+
+    launch_on_edge(first_edge);
+    first_cycle = core_cycle;
+    apb_write(ADDR_CMD, CMD_ACQUIRE);
+    launch_on_edge(first_edge + gap);
+    second_cycle = core_cycle;
+    apb_write(ADDR_CMD, CMD_ACQUIRE);
+    second_end = core_cycle;
+
+    last_valid = second_cycle + dwell_len;
+    for (int cycle = second_end + 2; cycle <= last_valid; cycle++) begin
+      sample_cycles.push_back(cycle);
+      sample_values.push_back(12'd1);
+    end
+
+    // a read that ends inside the 240 cycles after the write began has its snapshot in the clear
+    cleared = 1'b1;
+    do begin
+      read_status(status);
+      if (core_cycle <= second_cycle + CLEAR_CYCLES + 1 && status[2:0] != STATE_CLEAR && cleared) begin
+        fail($sformatf("%s: STATUS 0x%08h %0d cycles after the second ACQUIRE's write began, %0d after the first's",
+                       label, status, core_cycle - second_cycle, second_cycle - first_cycle));
+        cleared = 1'b0;
+      end
+    end while (core_cycle <= second_cycle + CLEAR_CYCLES + 1);
+
+    // C1 is written within 50 cycles of the swap
+    wait_cycle(second_end + CLEAR_CYCLES + dwell_len + 80);
+    apb_read(ADDR_PROFILE, word);
+    apb_read(ADDR_DROPPED, dropped);
+    folded = ($signed(word) < 0) ? -$signed(word) : $signed(word);
+    first_fold = last_valid + 1 - folded - int'(dropped[15:0]);
+    if (folded != (folded + int'(dropped[15:0]) + 3) / 4) begin
+      fail($sformatf("%s: %0d samples folded and %0d dropped from valids in every cycle", label, folded,
+                     dropped[15:0]));
+    end
+    if (first_fold <= second_cycle + CLEAR_CYCLES || first_fold > second_end + CLEAR_CYCLES + 8) begin
+      fail($sformatf("%s: first folded sample %0d cycles after the second ACQUIRE's write began (write of %0d cycles)",
+                     label, first_fold - second_cycle, second_end - second_cycle));
+      return;
+    end
+
+    // one command path, so one delay for each launch phase
+    phase = modulo(first_edge + gap, launch_pclks);
+    if (race_fold_delay.exists(phase) && race_fold_delay[phase] != first_fold - second_cycle) begin
+      fail($sformatf("%s: first folded sample %0d cycles after a write at launch phase %0d, earlier %0d", label,
+                     first_fold - second_cycle, phase, race_fold_delay[phase]));
+    end
+    race_fold_delay[phase] = first_fold - second_cycle;
+    if (record) begin
+      race_spacing.push_back(second_cycle - first_cycle);
+      race_phases.push_back(modulo(first_edge, launch_pclks));
+      race_phases.push_back(phase);
+    end
+  endtask
+
+  task automatic clear_race_test();
+    int gap;
+    int spans;
+    int extra;
+    int spacing;
+    int earliest;
+    int latest;
+    int fastest;
+    int slowest;
+    int edges [int];
+    race_fold_delay.delete();
+    race_spacing.delete();
+    race_phases.delete();
+    core_restart("clear_race");
+    write_config(32'h0, dwell_min(lanes), 1, 32'h0, 1'b0);
+
+    // every launch phase of each gap in pclk cycles around the clear
+    gap = $rtoi(real'(CLEAR_CYCLES + 1) * core_period / PCLK_PERIOD + 0.5);
+    for (int g = gap - 2; g <= gap + 2; g++) begin
+      for (int phase = 0; phase < launch_pclks; phase++) begin
+        race_pair("clear_race", next_edge(pclk_edge() + 2, phase), g, dwell_min(lanes), 1'b1);
+      end
+    end
+
+    // The clear after the first dwell's correlation ends about five cycles before the next swap at
+    // the minimum dwell. Each cycle added to DWELL_LEN moves it one cycle against the second
+    // ACQUIRE, which comes a whole number of spans after the first.
+    spans = (2 * dwell_min(lanes) + CLEAR_CYCLES + 1) / launch_cycles + 1;
+    extra = spans * launch_cycles - 2 * dwell_min(lanes) - CLEAR_CYCLES + 3;
+    for (int step = -4; step < 4; step++) begin
+      write_config(32'h0, dwell_min(lanes) + extra + step, 3, 32'h0, 1'b0);
+      race_pair("clear_race after a correlation", next_edge(pclk_edge() + 2, 0), spans * launch_pclks,
+                dwell_min(lanes) + extra + step, 1'b0);
+    end
+    apb_write(ADDR_CMD, CMD_STOP);
+
+    earliest = 1000000;
+    latest = -1000000;
+    for (int i = 0; i < race_spacing.size(); i++) begin
+      if (race_fold_delay.exists(race_phases[2 * i])) begin
+        spacing = race_spacing[i] + race_fold_delay[race_phases[2 * i + 1]] - race_fold_delay[race_phases[2 * i]];
+        edges[spacing] = 1;
+        earliest = (spacing < earliest) ? spacing : earliest;
+        latest = (spacing > latest) ? spacing : latest;
+      end
+    end
+    fastest = 1000000;
+    slowest = 0;
+    foreach (race_fold_delay[phase]) begin
+      fastest = (race_fold_delay[phase] < fastest) ? race_fold_delay[phase] : fastest;
+      slowest = (race_fold_delay[phase] > slowest) ? race_fold_delay[phase] : slowest;
+    end
+    $display("clear_race: %0d pairs in the first clear, second ACQUIRE %0d to %0d cycles after the first (%0d edges), 8 pairs at DWELL_LEN %0d to %0d, first folded sample %0d to %0d cycles after the write began",
+             5 * launch_pclks, earliest, latest, edges.num(), dwell_min(lanes) + extra - 4,
+             dwell_min(lanes) + extra + 3, fastest, slowest);
+  endtask
+
+  // STOP AT THE RESOLVER'S END
+  // Each probe restarts the core, acquires with DWELL_LEN = DWELL_MIN + extra and sends a STOP a
+  // whole number of spans after the ACQUIRE, so that one more cycle of extra moves the resolver's
+  // end one cycle past the STOP. The received code is sent in the same cycles of every probe, so
+  // every probe resolves the same peaks in the same time. A bisection finds the last extra at
+  // which the STOP finds the resolver done. After each of the two boundary probes a second
+  // acquisition measures the sub-chip lead that is left, s = 5 without a load and 5 less the
+  // probe's SUBCHIP with one.
+  localparam int RESOLVE_LEAD = 8 * 271828 + 5;
+  localparam int RESOLVE_WINDOW = 128;
+
+  task automatic resolve_probe(int extra, int spans, output logic [31:0] status, output logic [2:0] subchip);
+    logic [31:0] data;
+    int launch_edge;
+    int start;
+    int samples;
+    core_restart("resolver_stop");
+    write_config(CONFIG_RESETS[0], dwell_min(lanes) + extra, 1, 32'h0, 1'b1);
+    launch_edge = next_edge(pclk_edge() + 2, 0);
+    launch_on_edge(launch_edge);
+    start = core_cycle;
+    apb_write(ADDR_CMD, CMD_ACQUIRE);
+    samples = (dwell_min(lanes) - 60) / 4;
+    lead_uplink(RESOLVE_LEAD, 1500, start + CLEAR_CYCLES + 60);
+    wait_cycle(start + CLEAR_CYCLES + 60 + 4 * samples - 4);
+    uplink_on = 1'b0;
+    uplink_pending = 1'b0;
+    launch_on_edge(launch_edge + spans * launch_pclks);
+    apb_write(ADDR_CMD, CMD_STOP);
+    read_status(status);
+    apb_read(ADDR_SUBCHIP, data);
+    subchip = data[2:0];
+    if (status[2:0] != STATE_IDLE || (status & 32'h3C00) != 0) begin
+      fail($sformatf("resolver_stop: STATUS 0x%08h after the STOP at DWELL_LEN %0d", status,
+                     dwell_min(lanes) + extra));
+    end
+  endtask
+
+  task automatic resolve_check(int extra, logic done, logic [2:0] subchip);
+    logic [31:0] status;
+    logic [31:0] data;
+    logic [2:0] expected;
+    expected = done ? 3'(RESOLVE_LEAD % 8) - subchip : 3'(RESOLVE_LEAD % 8);
+    lead_uplink(RESOLVE_LEAD, 1500, core_cycle + 20);
+    apb_write(ADDR_CMD, CMD_ACQUIRE);
+    wait_done(0);
+    read_status(status);
+    apb_read(ADDR_SUBCHIP, data);
+    apb_write(ADDR_CMD, CMD_STOP);
+    uplink_on = 1'b0;
+    if (status[2:0] != STATE_TRACK || data[2:0] != expected) begin
+      fail($sformatf("resolver_stop: STOP at DWELL_LEN %0d left acq_done %0d, and the next acquisition measured s = %0d (STATUS 0x%08h), so the counters were %s",
+                     dwell_min(lanes) + extra, done, data[2:0], status, done ? "not loaded" : "loaded"));
+    end
+  endtask
+
+  task automatic resolver_stop_test();
+    logic [31:0] status;
+    logic [31:0] late;
+    logic [31:0] early;
+    logic [2:0] subchip;
+    int spans;
+    int low;
+    int high;
+    int middle;
+    int probes;
+
+    // the resolver's end guessed at the middle of the window
+    void'(find_launch_span());
+    spans = (CLEAR_CYCLES + 2 + dwell_min(lanes) + swap_cycles(lanes) + 4 + 48 + RESOLVE_WINDOW / 2)
+            / launch_cycles + 1;
+    low = -1;
+    high = RESOLVE_WINDOW;
+    probes = 0;
+    while (high - low > 1) begin
+      middle = (low + high) / 2;
+      resolve_probe(middle, spans, status, subchip);
+      probes++;
+      if (status[BIT_ACQ_DONE]) begin
+        low = middle;
+      end else begin
+        high = middle;
+      end
+    end
+    if (low < 0 || high >= RESOLVE_WINDOW) begin
+      fail($sformatf("resolver_stop: DWELL_LEN %0d to %0d does not bring the resolver's end across the STOP",
+                     dwell_min(lanes), dwell_min(lanes) + RESOLVE_WINDOW - 1));
+      return;
+    end
+
+    // STOP one edge after the end, then on the end itself
+    resolve_probe(low, spans, late, subchip);
+    resolve_check(low, late[BIT_ACQ_DONE], subchip);
+    resolve_probe(high, spans, early, subchip);
+    resolve_check(high, early[BIT_ACQ_DONE], subchip);
+    if (!late[BIT_ACQ_DONE] || early[BIT_ACQ_DONE]) begin
+      fail($sformatf("resolver_stop: repeated probes gave STATUS 0x%08h and 0x%08h", late, early));
+    end
+    $display("resolver_stop: %0d probes, STOP %0d cycles after the ACQUIRE, on the resolver's end at DWELL_LEN %0d (STATUS 0x%08h) and one edge after it (STATUS 0x%08h)",
+             probes + 2, spans * launch_cycles, dwell_min(lanes) + high, early, late);
+  endtask
+
+  // OFFSET AND SUBCHIP THROUGH THE RESOLVE
+  // Two dwells of the shortest dwell in use fold enough T2B samples to resolve n exactly. A local
+  // code that lags by a few chips keeps the resolver busy for about 80 cycles, which leaves room
+  // for two reads and for a STOP inside the resolve.
+  localparam int OFFSET_LEADS [3] = '{8 * 4321 + 3, -10, -27};
+
+  function automatic longint span_lead(int lead);
+    longint span;
+    span = longint'(PERIOD) * 8;
+    return ((longint'(lead) % span) + span) % span;
+  endfunction
+
+  task automatic offset_hold_test();
+    logic [31:0] status;
+    logic [31:0] data;
+    longint measured;
+    longint earlier_lead;
+    longint later_lead;
+    int dwell;
+    int start;
+    int reads;
+    int changed;
+    logic fresh;
+    logic seen_old;
+    logic [19:0] values [2];
+    logic [2:0] subchips [2];
+
+    core_restart("offset_hold");
+    lead_uplink(OFFSET_LEADS[0], 1500, core_cycle + 20);
+    dwell = shortest_dwell(lanes);
+    write_config(CONFIG_RESETS[0], dwell, 2, 32'h0, 1'b1);
+    apb_write(ADDR_CMD, CMD_ACQUIRE);
+    wait_done(0);
+    read_lead(earlier_lead);
+    if (earlier_lead != span_lead(OFFSET_LEADS[0])) begin
+      fail($sformatf("offset_hold: first acquisition measured %0d sub-chips, lead %0d", earlier_lead, OFFSET_LEADS[0]));
+    end
+
+    // reads of OFFSET and SUBCHIP from before the resolve to after it
+    @(posedge clk_core);
+    #1.0;
+    uplink_shift(-OFFSET_LEADS[1], 29'h0);
+    later_lead = span_lead(OFFSET_LEADS[1]);
+    values = '{earlier_lead[22:3], later_lead[22:3]};
+    subchips = '{earlier_lead[2:0], later_lead[2:0]};
+    start = core_cycle;
+    apb_write(ADDR_CMD, CMD_ACQUIRE);
+    expect_register(ADDR_STATUS, 32'h3E07, STATE_CLEAR, "offset_hold: STATUS after the second ACQUIRE");
+    wait_cycle(start + CLEAR_CYCLES + 2 * dwell + swap_cycles(lanes) - 40);
+    reads = 0;
+    changed = 0;
+    seen_old = 1'b0;
+    do begin
+      apb_read((reads % 2 == 0) ? ADDR_OFFSET : ADDR_SUBCHIP, data);
+      reads++;
+      if (reads % 2 == 1) begin
+        fresh = (data[19:0] == values[1]);
+        if (!fresh && data[19:0] != values[0]) begin
+          fail($sformatf("offset_hold: OFFSET 0x%08h in read %0d, the previous n 0x%05h, the new one 0x%05h", data,
+                         reads, values[0], values[1]));
+        end
+      end else begin
+        fresh = (data[2:0] == subchips[1]);
+        if (!fresh && data[2:0] != subchips[0]) begin
+          fail($sformatf("offset_hold: SUBCHIP 0x%08h in read %0d, the previous s %0d, the new one %0d", data, reads,
+                         subchips[0], subchips[1]));
+        end
+      end
+      if (fresh && changed == 0) changed = reads;
+      if (!fresh && changed != 0) begin
+        fail($sformatf("offset_hold: %s 0x%08h in read %0d holds the previous acquisition's value after read %0d held the new one",
+                       (reads % 2 == 1) ? "OFFSET" : "SUBCHIP", data, reads, changed));
+      end
+      seen_old |= !fresh;
+    end while ((changed == 0 || reads < changed + 2) && reads < 16);
+    read_status(status);
+    if (!seen_old || changed == 0 || status[2:0] != STATE_TRACK || !status[BIT_ACQ_DONE]) begin
+      fail($sformatf("offset_hold: %0d reads around the resolve, the new values from read %0d, then STATUS 0x%08h",
+                     reads, changed, status));
+    end
+
+    // a STOP inside the resolve
+    @(posedge clk_core);
+    #1.0;
+    uplink_shift(-OFFSET_LEADS[2], 29'h0);
+    start = core_cycle;
+    apb_write(ADDR_CMD, CMD_ACQUIRE);
+    wait_cycle(start + CLEAR_CYCLES + 2 * dwell + swap_cycles(lanes) - 40);
+    do begin
+      read_status(status);
+    end while (status[2:0] == STATE_ACQUIRE && core_cycle < start + 3 * dwell + 2000);
+    if (status[2:0] == STATE_RESOLVE) apb_write(ADDR_CMD, CMD_STOP);
+    read_status(status);
+    read_lead(measured);
+    if (status[2:0] != STATE_IDLE || status[BIT_ACQ_DONE]) begin
+      fail($sformatf("offset_hold: STATUS 0x%08h after a STOP planned inside the resolve", status));
+    end else if (measured != later_lead) begin
+      fail($sformatf("offset_hold: OFFSET and SUBCHIP give %0d sub-chips after a STOP in the resolve, the previous acquisition %0d",
+                     measured, later_lead));
+    end
+    uplink_on = 1'b0;
+    $display("offset_hold: n 0x%05h and s %0d held through the resolve until read %0d of %0d, then n 0x%05h and s %0d, kept after a STOP in the next resolve",
+             values[0], subchips[0], changed, reads, values[1], subchips[1]);
+  endtask
+
+  // PEAK FLAGS OF THE PREVIOUS ACQUISITION
+  // The lowest threshold passes every peak. The next acquisition carries the highest, and the
+  // peak registers, bit 16 included, must keep the first acquisition's values through its first
+  // two dwells.
+  task automatic peak_flag_test();
+    logic [31:0] kept [12];
+    logic [31:0] data;
+    int start;
+    core_restart("peak_flag");
+    lead_uplink(8 * 90001 + 6, 1500, core_cycle + 20);
+    write_config(CONFIG_RESETS[0], dwell_min(lanes), 1, 32'h8000_0000, 1'b1);
+    apb_write(ADDR_CMD, CMD_ACQUIRE);
+    wait_done(0);
+    expect_register(ADDR_STATUS, 32'hBE07, (32'd1 << BIT_ACQ_DONE) | STATE_TRACK, "peak_flag: first acquisition");
+    for (int k = 0; k < 6; k++) begin
+      apb_read(ADDR_PEAK + 12'(4 * k), kept[k]);
+      apb_read(ADDR_PEAKVAL + 12'(4 * k), kept[6 + k]);
+      if (!kept[k][16]) fail($sformatf("peak_flag: PEAK%0d 0x%08h at THRESHOLD 0x80000000", k, kept[k]));
+    end
+    apb_write(ADDR_CMD, CMD_STOP);
+
+    apb_write(ADDR_THRESHOLD, 32'h7FFF_FFFF);
+    apb_write(ADDR_DWELL_COUNT, 32'd3);
+    start = core_cycle;
+    apb_write(ADDR_CMD, CMD_ACQUIRE);
+    for (int dwell = 0; dwell < 2; dwell++) begin
+      wait_cycle(start + CLEAR_CYCLES + 200 + dwell * dwell_min(lanes));
+      for (int k = 0; k < 6; k++) begin
+        apb_read(ADDR_PEAK + 12'(4 * k), data);
+        if (data !== kept[k]) begin
+          fail($sformatf("peak_flag: PEAK%0d reads 0x%08h in dwell %0d, the previous acquisition left 0x%08h", k, data,
+                         dwell + 1, kept[k]));
+        end
+        apb_read(ADDR_PEAKVAL + 12'(4 * k), data);
+        if (data !== kept[6 + k]) begin
+          fail($sformatf("peak_flag: PEAKVAL%0d reads %0d in dwell %0d, the previous acquisition left %0d", k,
+                         $signed(data), dwell + 1, $signed(kept[6 + k])));
+        end
+      end
+    end
+    if (core_cycle >= start + CLEAR_CYCLES + 3 * dwell_min(lanes)) begin
+      fail("peak_flag: peak registers read after the last dwell closed");
+    end
+    expect_register(ADDR_DWELL_DONE, 32'hFF, 1, "peak_flag: dwells closed at the last reads");
+    apb_write(ADDR_CMD, CMD_STOP);
+    uplink_on = 1'b0;
+    $display("peak_flag: PEAK0 to PEAK5 and PEAKVAL0 to PEAKVAL5 kept through two dwells at THRESHOLD 0x7FFFFFFF (PEAK0 0x%08h, PEAKVAL0 %0d)",
+             kept[0], $signed(kept[6]));
+  endtask
+
+  // PEAKS OF A CUT CORRELATION
+  // A dwell without samples writes 0 to every profile word. Each cut then folds an odd number of
+  // samples of an odd amplitude, so that every word that the cut dwell writes is odd, and a word
+  // reads 0 only if it was not written. The cuts come later and later in the drain of C2's first
+  // pass, so that no cut leaves fewer words written than the one before.
+  localparam int CUT_AMPLITUDE = 1501;
+  localparam int CUT_STEPS = 11;
+
+  // Largest of count words from first, lowest phase on a tie, with bit 16 for the lowest threshold
+  function automatic void written_peak(logic [31:0] words [72], int first, int count, output logic [31:0] phase,
+                                       output logic [31:0] value);
+    phase = 32'h0;
+    value = 32'h0;
+    for (int p = 0; p < count; p++) begin
+      if (p == 0 || $signed(words[first + p]) > $signed(value)) begin
+        phase = 32'h0001_0000 | 32'(p);
+        value = words[first + p];
+      end
+    end
+  endfunction
+
+  task automatic cut_peak_test();
+    logic [31:0] words [72];
+    logic [31:0] phase;
+    logic [31:0] value;
+    logic [31:0] expected_phase;
+    logic [31:0] expected_value;
+    logic [31:0] status;
+    int spans;
+    int extra;
+    int launch_edge;
+    int start;
+    int first_sample;
+    int samples;
+    int written;
+    int previous;
+    int fewest;
+    int most;
+    int limit;
+
+    core_restart("cut_peak");
+    write_config(CONFIG_RESETS[0], dwell_min(lanes), 1, 32'h0, 1'b1);
+    apb_write(ADDR_CMD, CMD_ACQUIRE);
+    wait_done(0);
+    apb_write(ADDR_CMD, CMD_STOP);
+
+    // The first result of C2's first pass is written 84 cycles after the swap, and the first cut
+    // is planned three cycles before it.
+    spans = (dwell_min(lanes) + CLEAR_CYCLES + 2 + 84 + 10) / launch_cycles + 1;
+    extra = spans * launch_cycles - dwell_min(lanes) - CLEAR_CYCLES - 2 - 84 + 3;
+    limit = (LENGTHS[1] * 8 < lanes) ? LENGTHS[1] * 8 : lanes;
+    previous = 0;
+    fewest = 1000;
+    most = -1;
+    for (int step = 0; step < CUT_STEPS; step++) begin
+      write_config(CONFIG_RESETS[0], dwell_min(lanes) + extra - step, 1, 32'h8000_0000, 1'b1);
+      launch_edge = next_edge(pclk_edge() + 2, 0);
+      launch_on_edge(launch_edge);
+      start = core_cycle;
+      apb_write(ADDR_CMD, CMD_ACQUIRE);
+
+      // samples inside the dwell only
+      first_sample = core_cycle + CLEAR_CYCLES + 20;
+      samples = (start + CLEAR_CYCLES + dwell_min(lanes) + extra - step - 20 - first_sample) / 4;
+      samples -= 1 - samples % 2;
+      @(posedge clk_core);
+      #1.0;
+      start_uplink(first_sample, 32'h0, 500000 + 7919 * step, CONFIG_RESETS[0], CUT_AMPLITUDE, 1'b1);
+      wait_cycle(first_sample + 4 * samples - 4);
+      uplink_on = 1'b0;
+      uplink_pending = 1'b0;
+      launch_on_edge(launch_edge + spans * launch_pclks);
+      apb_write(ADDR_CMD, CMD_STOP);
+
+      // C1 and the written part of C2's first pass, then the first word left unwritten
+      read_status(status);
+      if (status[2:0] != STATE_IDLE) fail($sformatf("cut_peak: STATUS 0x%08h after cut %0d", status, step));
+      for (int g = 0; g < BASES[1]; g++) apb_read(ADDR_PROFILE + 12'(4 * g), words[g]);
+      written = 0;
+      do begin
+        apb_read(ADDR_PROFILE + 12'(4 * (BASES[1] + written)), value);
+        words[BASES[1] + written] = value;
+        if (value != 32'h0) written++;
+      end while (value != 32'h0 && written < limit);
+      if (written < previous) begin
+        fail($sformatf("cut_peak: cut %0d wrote %0d words of C2, the earlier cut %0d", step, written, previous));
+      end
+      previous = written;
+      fewest = (written < fewest) ? written : fewest;
+      most = (written > most) ? written : most;
+
+      for (int k = 0; k < 3; k++) begin
+        if (k == 0) begin
+          written_peak(words, 0, BASES[1], expected_phase, expected_value);
+        end else if (k == 1) begin
+          written_peak(words, BASES[1], written, expected_phase, expected_value);
+        end else begin
+          expected_phase = 32'h0;
+          expected_value = 32'h0;
+        end
+        apb_read(ADDR_PEAK + 12'(4 * k), phase);
+        apb_read(ADDR_PEAKVAL + 12'(4 * k), value);
+        if (phase !== expected_phase || value !== expected_value) begin
+          fail($sformatf("cut_peak: cut %0d, C%0d: PEAK%0d 0x%08h and PEAKVAL%0d %0d, the written words give 0x%08h and %0d (%0d words of C2 written)",
+                         step, k + 1, k, phase, k, $signed(value), expected_phase, $signed(expected_value), written));
+        end
+      end
+    end
+    if (fewest > 0 || most < 2) begin
+      fail($sformatf("cut_peak: the cuts wrote %0d to %0d words of C2, and must span its first word", fewest, most));
+    end
+    $display("cut_peak: %0d cuts at DWELL_LEN %0d down to %0d, %0d to %0d words of C2's first pass written",
+             CUT_STEPS, dwell_min(lanes) + extra, dwell_min(lanes) + extra - CUT_STEPS + 1, fewest, most);
+  endtask
+
+  // THRESHOLD OF A CUT ACQUISITION
+  // The cut acquisition runs at the lowest threshold, and the ACQUIRE that cuts it carries the
+  // highest. Written words are told from unwritten ones as in the cut peak case. The cuts come one
+  // cycle later each time around the first profile write of C1's pass, then of C2's first pass. A
+  // cut that leaves one word of the pass written lands on the edge of that write, and one that
+  // leaves two lands one edge later. The pass's peak is then a word that the search takes in while
+  // the ACQUIRE replaces the core's copy of THRESHOLD, so the sweep must contain both cuts.
+  localparam int THRESHOLD_CUTS = 6;
+  localparam int FIRST_WRITES [2] = '{28, 84};   // swap to the first word of C1 and of C2
+
+  task automatic cut_threshold_test();
+    logic [31:0] words [72];
+    logic [31:0] phase;
+    logic [31:0] value;
+    logic [31:0] expected_phase;
+    logic [31:0] expected_value;
+    logic [31:0] status;
+    logic written_value;
+    int limits [2];
+    int counts [2];
+    int fewest [2];
+    int most [2];
+    logic [2:0] seen [2];   // cuts that wrote 0, 1 and 2 words of the pass
+    int spans;
+    int extra;
+    int launch_edge;
+    int start;
+    int first_sample;
+    int samples;
+    int cut;
+    int previous;
+
+    core_restart("cut_threshold");
+    write_config(CONFIG_RESETS[0], dwell_min(lanes), 1, 32'h0, 1'b1);
+    apb_write(ADDR_CMD, CMD_ACQUIRE);
+    wait_done(0);
+    apb_write(ADDR_CMD, CMD_STOP);
+
+    limits = '{8 * LENGTHS[0], (8 * LENGTHS[1] < lanes) ? 8 * LENGTHS[1] : lanes};
+    cut = 0;
+    previous = 0;
+    for (int pass = 0; pass < 2; pass++) begin
+      fewest[pass] = 1000;
+      most[pass] = -1;
+      seen[pass] = 3'b000;
+
+      // The first cut is planned two cycles before the pass's first write.
+      spans = (dwell_min(lanes) + CLEAR_CYCLES + 2 + FIRST_WRITES[pass] + 10) / launch_cycles + 1;
+      extra = spans * launch_cycles - dwell_min(lanes) - CLEAR_CYCLES - 2 - FIRST_WRITES[pass] + 2;
+      for (int step = 0; step < THRESHOLD_CUTS; step++) begin
+        write_config(CONFIG_RESETS[0], dwell_min(lanes) + extra - step, 1, 32'h8000_0000, 1'b1);
+        launch_edge = next_edge(pclk_edge() + 2, 0);
+        launch_on_edge(launch_edge);
+        start = core_cycle;
+        apb_write(ADDR_CMD, CMD_ACQUIRE);
+        apb_write(ADDR_THRESHOLD, 32'h7FFF_FFFF);
+
+        // samples inside the dwell only
+        first_sample = core_cycle + CLEAR_CYCLES + 20;
+        samples = (start + CLEAR_CYCLES + dwell_min(lanes) + extra - step - 20 - first_sample) / 4;
+        samples -= 1 - samples % 2;
+        @(posedge clk_core);
+        #1.0;
+        start_uplink(first_sample, 32'h0, 300000 + 7919 * cut, CONFIG_RESETS[0], CUT_AMPLITUDE, 1'b1);
+        wait_cycle(first_sample + 4 * samples - 4);
+        uplink_on = 1'b0;
+        uplink_pending = 1'b0;
+        launch_on_edge(launch_edge + spans * launch_pclks);
+        apb_write(ADDR_CMD, CMD_ACQUIRE);
+        apb_write(ADDR_CMD, CMD_STOP);
+
+        // C1 and C2's first pass up to the first word left unwritten
+        read_status(status);
+        if (status[2:0] != STATE_IDLE) fail($sformatf("cut_threshold: STATUS 0x%08h after cut %0d", status, cut));
+        for (int k = 0; k < 2; k++) begin
+          counts[k] = 0;
+          do begin
+            apb_read(ADDR_PROFILE + 12'(4 * (BASES[k] + counts[k])), value);
+            words[BASES[k] + counts[k]] = value;
+            if (value != 32'h0) counts[k]++;
+          end while (value != 32'h0 && counts[k] < limits[k]);
+        end
+        if (counts[0] + counts[1] < previous) begin
+          fail($sformatf("cut_threshold: cut %0d wrote %0d words of C1 and C2, the earlier cut %0d", cut,
+                         counts[0] + counts[1], previous));
+        end
+        previous = counts[0] + counts[1];
+        fewest[pass] = (counts[pass] < fewest[pass]) ? counts[pass] : fewest[pass];
+        most[pass] = (counts[pass] > most[pass]) ? counts[pass] : most[pass];
+        if (counts[pass] < 3) seen[pass][counts[pass]] = 1'b1;
+
+        // a peak on a written word has bit 16 from the cut acquisition's threshold
+        for (int k = 0; k < 6; k++) begin
+          written_value = 1'b0;
+          expected_phase = 32'h0;
+          expected_value = 32'h0;
+          apb_read(ADDR_PEAK + 12'(4 * k), phase);
+          apb_read(ADDR_PEAKVAL + 12'(4 * k), value);
+          if (k < 2) begin
+            for (int p = 0; p < counts[k]; p++) written_value |= (words[BASES[k] + p] == value);
+            written_peak(words, BASES[k], counts[k], expected_phase, expected_value);
+          end
+          if (written_value && !phase[16]) begin
+            fail($sformatf("cut_threshold: cut %0d, C%0d: PEAK%0d 0x%08h with bit 16 clear, and PEAKVAL%0d %0d is a word written at THRESHOLD 0x80000000 (written words of C%0d: %0d)",
+                           cut, k + 1, k, phase, k, $signed(value), k + 1, counts[k]));
+          end else if (phase !== expected_phase || value !== expected_value) begin
+            fail($sformatf("cut_threshold: cut %0d, C%0d: PEAK%0d 0x%08h and PEAKVAL%0d %0d, the written words give 0x%08h and %0d",
+                           cut, k + 1, k, phase, k, $signed(value), expected_phase, $signed(expected_value)));
+          end
+        end
+        cut++;
+      end
+      if (seen[pass] != 3'b111) begin
+        fail($sformatf("cut_threshold: the cuts wrote %0d to %0d words of C%0d's first pass, and must leave 0, 1 and 2",
+                       fewest[pass], most[pass], pass + 1));
+      end
+    end
+    $display("cut_threshold: %0d cuts by an ACQUIRE carrying THRESHOLD 0x7FFFFFFF, %0d to %0d words of C1's pass and %0d to %0d of C2's first pass written at 0x80000000",
+             cut, fewest[0], most[0], fewest[1], most[1]);
+  endtask
+
 `ifdef RTL_PROBES
   // RTL PROBES
   // These read names inside the design, which the netlists do not keep, so only the project's own
@@ -2250,16 +2944,21 @@
       "registers": begin
         scan_clock_on = 1'b1;
         registers_test();
+        clear_race_test();
       end
       "reset_core": reset_run(1'b1, 1'b0);
       "reset_apb": begin
         reset_run(1'b0, 1'b1);
         reset_tracking_after_reset();
       end
-      "reset_both": reset_run(1'b1, 1'b1);
+      "reset_both": begin
+        reset_run(1'b1, 1'b1);
+        offset_hold_test();
+      end
       "errors": begin
         run_stream(case_path("errors.hex"));
         dwell_min_test();
+        peak_flag_test();
       end
       "corners": begin
         logic [31:0] c6_value;
@@ -2272,8 +2971,23 @@
         run_stream(case_path("reacquire.hex"));
         lock_edge_test();
       end
-      "workload", "profile", "offsets", "tracking", "fold", "overflow", "reset_tracking":
+      "fold": begin
+        run_stream(case_path("fold.hex"));
+        resolver_stop_test();
+      end
+      "profile": begin
+        run_stream(case_path("profile.hex"));
+        cut_peak_test();
+        cut_threshold_test();
+      end
+      "workload", "offsets", "tracking", "overflow", "reset_tracking":
         run_stream(case_path({test_name, ".hex"}));
+      "clear_race": clear_race_test();
+      "resolver_stop": resolver_stop_test();
+      "offset_hold": offset_hold_test();
+      "peak_flag": peak_flag_test();
+      "cut_peak": cut_peak_test();
+      "cut_threshold": cut_threshold_test();
       default: fail({"unknown test ", test_name});
     endcase
     finish_run();
