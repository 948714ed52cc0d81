// Scan test of the final netlist with its SDF annotated, run by timed_sim.py
`timescale 1ns/1ps

module timed_scan_tb;

  localparam int CHAINS = 8;
  localparam realtime PERIOD = 40ns;

  // The scan ports are timed against the forwarded clocks at their pads, 40% of the period
  localparam realtime INPUT_DELAY = 16ns;
  localparam realtime STROBE_DELAY = 24ns;

  logic clk_i = 1'b0;
  logic rst_ni = 1'b0;
  logic dl_clk_i = 1'b0;
  logic tck_i = 1'b0;
  logic trst_ni = 1'b0;
  logic test_mode_i = 1'b1;
  logic scan_en_i = 1'b1;
  logic [15:0] fe_data_i = '0;
  logic [3:0] dl_data_i = '0;
  logic dl_valid_i = 1'b0;
  logic tms_i = 1'b1;
  logic tdi_i = 1'b0;
  wire [3:0] fe_clk_o;
  wire fe_sync_o;
  wire [7:0] ul_data_o;
  wire ul_valid_o;
  wire ul_clk_o;
  wire tdo_o;

  emgc_chip dut (
    .clk_i(clk_i),
    .rst_ni(rst_ni),
    .fe_clk_o(fe_clk_o),
    .fe_sync_o(fe_sync_o),
    .fe_data_i(fe_data_i),
    .ul_clk_o(ul_clk_o),
    .ul_data_o(ul_data_o),
    .ul_valid_o(ul_valid_o),
    .dl_clk_i(dl_clk_i),
    .dl_data_i(dl_data_i),
    .dl_valid_i(dl_valid_i),
    .tck_i(tck_i),
    .tms_i(tms_i),
    .tdi_i(tdi_i),
    .tdo_o(tdo_o),
    .trst_ni(trst_ni),
    .test_mode_i(test_mode_i),
    .scan_en_i(scan_en_i)
  );

  int length [CHAINS];
  int longest;
  int seed;
  int shift_seed;
  int capture_seed;
  logic [CHAINS-1:0] stream [];
  bit failed = 1'b0;

  // Every rising edge of clk_i gets a number. The tester drives the fe_data_i value of edge e
  // after the forwarded clock of edge e - 1, and strobes ul_data_o after the forwarded clock of e.
  localparam int EDGES = 16384;
  int edge_count = -1;
  logic [15:0] input_at [EDGES];
  logic [CHAINS-1:0] strobe_at [EDGES];
  bit strobed [EDGES];

  function automatic logic [15:0] input_for(int count);
    return count >= 0 && count < EDGES ? input_at[count] : 16'h0000;
  endfunction

  int next_edge [4];
  int strobe_edge;

  always @(posedge fe_clk_o[0]) begin
    next_edge[0] = edge_count + 1;
    #(INPUT_DELAY) fe_data_i[3:0] = input_for(next_edge[0]);
  end

  always @(posedge fe_clk_o[1]) begin
    next_edge[1] = edge_count + 1;
    #(INPUT_DELAY) fe_data_i[7:4] = input_for(next_edge[1]) >> 4;
  end

  always @(posedge fe_clk_o[2]) begin
    next_edge[2] = edge_count + 1;
    #(INPUT_DELAY) fe_data_i[11:8] = input_for(next_edge[2]) >> 8;
  end

  always @(posedge fe_clk_o[3]) begin
    next_edge[3] = edge_count + 1;
    #(INPUT_DELAY) fe_data_i[15:12] = input_for(next_edge[3]) >> 12;
  end

  always @(posedge ul_clk_o) begin
    strobe_edge = edge_count;
    #(STROBE_DELAY);
    if (strobe_edge >= 0 && strobe_edge < EDGES) begin
      strobe_at[strobe_edge] = ul_data_o;
      strobed[strobe_edge] = 1'b1;
    end
  end

  // One rising edge, then the rest of the period
  task automatic clock(int count);
    repeat (count) begin
      edge_count++;
      if (edge_count % 1024 == 0) $display("edge %0d at %0t", edge_count, $realtime);
      clk_i = 1'b1;
      #(PERIOD / 2) clk_i = 1'b0;
      #(PERIOD / 2);
    end
  endtask

  // Icarus takes no bit select of an array word in a condition
  function automatic logic bit_of(logic [CHAINS-1:0] word, int chain);
    return word[chain];
  endfunction

  // Clock arrival: one marked edge, the rows of the table are measured by the runner
  task automatic run_clock();
    clock(2);
    $display("CLOCK EDGE %0.4f", $realtime);
    clock(2);
    $display("CLOCK DONE");
  endtask

  // Shift: a random section, then 0011 repeated so that every flop sees both transitions. After
  // shift edge t, flop i of a chain holds bit t - i and the last flop of a chain of length L
  // shows bit t - L + 1.
  task automatic run_shift();
    int first;
    int cycles;
    first = edge_count + 1;
    cycles = 4 * longest;
    stream = new[cycles];
    for (int cycle = 0; cycle < cycles; cycle++) begin
      if (cycle < 2 * longest) stream[cycle] = CHAINS'($random(shift_seed));
      else stream[cycle] = {CHAINS{cycle[1]}};
      input_at[first + cycle] = {8'h00, stream[cycle]};
    end

    clock(2 * longest);
    check_state(2 * longest - 1, "random");
    clock(cycles - 2 * longest);
    check_state(cycles - 1, "0011");

    for (int chain = 0; chain < CHAINS; chain++) begin
      int checked [2];
      int errors [2];
      int toggles;
      int first_error;
      string where;
      logic previous;
      checked = '{0, 0};
      errors = '{0, 0};
      toggles = 0;
      first_error = -1;
      for (int cycle = length[chain] - 1; cycle < cycles; cycle++) begin
        int source;
        int section;
        logic seen;
        source = cycle - length[chain] + 1;
        section = source < 2 * longest ? 0 : 1;
        seen = strobed[first + cycle] ? bit_of(strobe_at[first + cycle], chain) : 1'bx;
        checked[section]++;
        if (seen !== bit_of(stream[source], chain)) begin
          errors[section]++;
          if (first_error < 0) first_error = cycle;
        end
        if (cycle > length[chain] - 1 && seen !== previous) toggles++;
        previous = seen;
      end
      if (errors[0] + errors[1] > 0 || toggles == 0 || checked[0] < length[chain] || checked[1] < length[chain])
        failed = 1'b1;
      where = "";
      if (first_error >= 0) where = $sformatf(", first error at shift %0d", first_error);
      $display("shift chain %0d, %0d flops: random %0d/%0d bits wrong, 0011 %0d/%0d bits wrong, %0d toggles%s",
        chain, length[chain], errors[0], checked[0], errors[1], checked[1], toggles, where);
    end
  endtask

  // Flops of each chain against the stream after shift t. Where a flop takes its predecessor's
  // new bit, the flops from there on hold the bit of one shift later, so the faulty flop lies
  // after the last flop that breaks that pattern and at or before the first wrong one.
  task automatic check_state(int shift, string label);
`ifdef TIMED_CHAIN_STATE
    for (int chain = 0; chain < CHAINS; chain++) begin
      int wrong;
      int first_wrong;
      int last_not_later;
      wrong = 0;
      first_wrong = -1;
      last_not_later = 0;
      for (int index = 0; index < length[chain] && index <= shift; index++) begin
        logic value;
        value = timed_chain_state.value(chain, index);
        if (value !== bit_of(stream[shift - index], chain)) begin
          wrong++;
          if (first_wrong < 0) first_wrong = index;
        end
        if (index > 0 && value !== bit_of(stream[shift - index + 1], chain)) last_not_later = index;
      end
      if (wrong > 0) begin
        failed = 1'b1;
        $display("shift chain %0d state after the %s section: %0d flops wrong, the first is flop %0d, and every flop after flop %0d holds the bit of one shift later",
          chain, label, wrong, first_wrong, last_not_later);
      end
    end
`endif
  endtask

  // Capture: each pattern is shifted in over the longest chain while the last response comes
  // out, then scan_en_i drops for one capture edge. scan_en_i is not timed, so a full period
  // without a rising edge separates each of its changes from the next edge.
  int patterns;
  int capture_first;
  int capture_last;
  string unload_file;
  string expect_file;

  task automatic run_capture();
    capture_first = -1;
    for (int pattern = 0; pattern <= patterns; pattern++) begin
      int first;
      first = edge_count + 1;
      for (int cycle = 0; cycle < longest; cycle++)
        input_at[first + cycle] = pattern < patterns ? {8'h00, CHAINS'($random(capture_seed))} : 16'h0000;

      // The capture edge takes random functional inputs, driven after the last shift edge
      if (pattern < patterns) input_at[first + longest] = 16'($random(capture_seed));
      clock(longest);
      if (pattern == patterns) break;
      scan_en_i = 1'b0;
      dl_data_i = 4'($random(capture_seed));
      dl_valid_i = 1'($random(capture_seed));
      #(PERIOD);
      if (capture_first < 0) capture_first = edge_count + 1;
      clock(1);
      scan_en_i = 1'b1;
      dl_data_i = 4'h0;
      dl_valid_i = 1'b0;
      #(PERIOD);
    end
    capture_last = edge_count;
  endtask

  // Every strobe from the first capture edge on, one line each, against the same patterns in the
  // zero-delay run of the same netlist
  task automatic compare_capture();
    int file;
    int strobes;
    int known;
    int mismatches;
    strobes = 0;
    for (int count = capture_first; count <= capture_last; count++) strobes += strobed[count];
    if (strobes != capture_last - capture_first + 1) begin
      failed = 1'b1;
      $display("capture: %0d of %0d edges strobed", strobes, capture_last - capture_first + 1);
    end

    if (unload_file != "") begin
      file = $fopen(unload_file, "w");
      for (int count = capture_first; count <= capture_last; count++)
        $fdisplay(file, "%0d %b", count - capture_first, strobe_at[count]);
      $fclose(file);
    end

    if (expect_file == "") return;
    file = $fopen(expect_file, "r");
    if (file == 0) begin
      failed = 1'b1;
      $display("capture: cannot read %s", expect_file);
      return;
    end
    known = 0;
    mismatches = 0;
    for (int count = capture_first; count <= capture_last; count++) begin
      int index;
      int wrong;
      logic [CHAINS-1:0] expected;
      if ($fscanf(file, "%d %b\n", index, expected) != 2 || index != count - capture_first) begin
        failed = 1'b1;
        $display("capture: %s ends or is out of step at strobe %0d", expect_file, count - capture_first);
        break;
      end

      // A bit that is unknown in the zero-delay run is not compared
      wrong = 0;
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (bit_of(expected, chain) === 1'bx || bit_of(expected, chain) === 1'bz) continue;
        known++;
        if (bit_of(strobe_at[count], chain) !== bit_of(expected, chain)) wrong++;
      end
      mismatches += wrong;
      if (wrong > 0 && mismatches <= 10)
        $display("capture: strobe %0d shows %b, the zero-delay run %b", index, strobe_at[count], expected);
    end
    if (!failed && !$feof(file)) begin
      failed = 1'b1;
      $display("capture: %s holds more strobes than the run", expect_file);
    end
    $fclose(file);
    if (mismatches > 0) failed = 1'b1;
    $display("capture: %0d patterns, %0d strobes, %0d bits known in the zero-delay run, %0d of them differ",
             patterns, capture_last - capture_first + 1, known, mismatches);
  endtask

  initial begin
    bit all;
    bit failed_shift;

    // Chain lengths from the chain list
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      int flops;
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), flops) || flops < 2) begin
        $display("SCAN FAIL: no usable +length%0d", chain);
        $finish;
      end
      length[chain] = flops;
      if (flops > longest) longest = flops;
    end
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    shift_seed = seed;
    capture_seed = seed + 7919;
    if (!$value$plusargs("patterns=%d", patterns)) patterns = 5;
    if (!$value$plusargs("unload=%s", unload_file)) unload_file = "";
    if (!$value$plusargs("expect=%s", expect_file)) expect_file = "";
    for (int count = 0; count < EDGES; count++) begin
      input_at[count] = 16'h0000;
      strobed[count] = 1'b0;
    end
    all = !$test$plusargs("clock") && !$test$plusargs("shift") && !$test$plusargs("capture");

    // The annotation runs at time 0, so the pins stay still until it is done. Then a reset with
    // the clock running.
    #(100ns);
    clock(4);
    rst_ni = 1'b1;
    clock(2);

    if (all || $test$plusargs("clock")) run_clock();
    if (all || $test$plusargs("shift")) begin
      run_shift();
      if (failed) $display("SHIFT FAIL");
      else $display("SHIFT PASS");
    end
    failed_shift = failed;
    if (all || $test$plusargs("capture")) begin
      run_capture();
      compare_capture();
      if (failed_shift) $display("CAPTURE NOT JUDGED, the shift failed");
      else $display("CAPTURE %s", failed ? "FAIL" : "PASS");
    end

    if (failed) $display("SCAN FAIL");
    else $display("SCAN PASS");
    $finish;
  end

endmodule
