// Memory BIST through the JTAG pins of the final netlist with SDF delays
`timescale 1ns/1ps

module timed_mbist_tb;

  localparam real CORE_PERIOD = 9.765625;
  localparam real DOWNLINK_PERIOD = 40.0;
  localparam real TCK_PERIOD = 100.0;
  localparam real JTAG_OUTPUT_BUDGET = 45.0;
  localparam logic [3:0] IR_STATUS = 4'h2;
  localparam logic [3:0] IR_MBIST = 4'h3;
  localparam int MEMORIES = 12;

  // Ten accesses per address give at least 10,240 cycles. The interface gives about 10,300, and
  // the upper bound allows 10% and one polling scan.
  localparam int RUN_MIN_CYCLES = 10_240;
  localparam int RUN_MAX_CYCLES = 11_330 + 250;

  logic clk = 1'b0;
  logic dl_clk = 1'b0;
  logic tck = 1'b0;
  logic rst_n = 1'b0;
  logic trst_n = 1'b0;
  logic tms = 1'b1;
  logic tdi = 1'b0;

  wire [3:0] fe_clk;
  wire       fe_sync;
  wire [7:0] ul_data;
  wire       ul_valid;
  wire       ul_clk;
  wire       tdo;

  always #(CORE_PERIOD / 2.0) clk = !clk;
  always #(DOWNLINK_PERIOD / 2.0) dl_clk = !dl_clk;
  always #(TCK_PERIOD / 2.0) tck = !tck;

  emgc_chip dut (
    .fe_data_i(16'h0000),
    .fe_clk_o(fe_clk),
    .fe_sync_o(fe_sync),
    .ul_data_o(ul_data),
    .ul_valid_o(ul_valid),
    .ul_clk_o(ul_clk),
    .dl_data_i(4'h0),
    .dl_valid_i(1'b0),
    .dl_clk_i(dl_clk),
    .tck_i(tck),
    .tms_i(tms),
    .tdi_i(tdi),
    .tdo_o(tdo),
    .trst_ni(trst_n),
    .test_mode_i(1'b0),
    .scan_en_i(1'b0),
    .clk_i(clk),
    .rst_ni(rst_n)
  );

  string memory_names [MEMORIES] = '{"u_map", "u_t1", "u_t2", "u_t3", "u_bank0a", "u_bank0b",
                                     "u_bank1a", "u_bank1b", "u_bank2a", "u_bank2b", "u_bank3a",
                                     "u_bank3b"};

  int errors = 0;

  task automatic fail(string message);
    errors++;
    $display("mbist ERROR at %0.3f ns: %s", $realtime, message);
  endtask

  // TDO timing at the pin
  realtime tck_rise = 0.0;
  realtime tdo_change = 0.0;
  realtime tdo_delay_max = 0.0;
  bit tdo_timed = 1'b0;

  always @(posedge tck) tck_rise = $realtime;

  always @(tdo) begin
    tdo_change = $realtime;
    if (tdo_timed && tdo_change - tck_rise > tdo_delay_max) tdo_delay_max = tdo_change - tck_rise;
  end

  // One TCK cycle, entered just after a rising edge. TMS and TDI change at the JTAG input delay
  // after that edge, and TDO is read into tdo_sample at the end of its output budget and must hold
  // until the next rising edge, which takes TMS and TDI. Icarus loses output arguments that are
  // bit selects of a task's own variables, so the bit comes back through tdo_sample.
  real jtag_input_delay = JTAG_OUTPUT_BUDGET;
  logic tdo_sample;

  task automatic tck_cycle(logic mode, logic data);
    realtime sampled;
    #(jtag_input_delay);
    tms = mode;
    tdi = data;
    #(TCK_PERIOD - JTAG_OUTPUT_BUDGET - jtag_input_delay);
    tdo_sample = tdo;
    sampled = $realtime;
    @(posedge tck);
    if (tdo_timed && tdo_change > sampled) fail("TDO moved inside its output budget");
  endtask

  // Both scans start and end in Run-Test/Idle
  task automatic ir_scan(logic [3:0] instruction);
    logic [3:0] captured;
    tck_cycle(1'b1, 1'b0);
    tck_cycle(1'b1, 1'b0);
    tck_cycle(1'b0, 1'b0);
    tck_cycle(1'b0, 1'b0);
    for (int i = 0; i < 4; i++) begin
      tck_cycle(i == 3, instruction[i]);
      captured[i] = tdo_sample;
    end
    tck_cycle(1'b1, 1'b0);
    tck_cycle(1'b0, 1'b0);
    if (captured[1:0] !== 2'b01) fail($sformatf("IR capture %04b, expected xx01", captured));
  endtask

  task automatic dr_scan(int bits, logic [31:0] data, output logic [31:0] captured);
    captured = '0;
    tck_cycle(1'b1, 1'b0);
    tck_cycle(1'b0, 1'b0);
    tck_cycle(1'b0, 1'b0);
    for (int i = 0; i < bits; i++) begin
      tck_cycle(i == bits - 1, data[i]);
      captured[i] = tdo_sample;
    end
    tck_cycle(1'b1, 1'b0);
    tck_cycle(1'b0, 1'b0);
  endtask

  task automatic read_status(output logic [31:0] status);
    ir_scan(IR_STATUS);
    dr_scan(32, 32'h0, status);
  endtask

  // BIST run: request, STATUS while busy, polling to DONE, then STATUS again
  int expected_fault = -1;
  logic [15:0] result = 'x;

  task automatic bist_run(logic checkerboard);
    string background;
    logic [31:0] captured;
    logic [31:0] status;
    logic [15:0] expected;
    realtime requested;
    int polls;
    int cycles;
    bit busy_seen;

    background = checkerboard ? "checkerboard" : "solid";
    ir_scan(IR_MBIST);
    dr_scan(16, {30'h0, checkerboard, 1'b1}, captured);
    requested = $realtime;
    $display("mbist %s background requested at %0.1f ns", background, requested);

    read_status(status);
    if (status[11] !== 1'b1) fail($sformatf("STATUS %08h without BIST_BUSY", status));
    if (status[10:8] !== 3'd0) fail($sformatf("STATUS.STATE %0d, expected IDLE", status[10:8]));

    ir_scan(IR_MBIST);
    busy_seen = 1'b0;
    polls = 0;
    forever begin
      dr_scan(16, 32'h0, captured);
      result = captured[15:0];
      polls++;
      if (^result === 1'bx) fail($sformatf("unknown bits in %04h", result));
      if (result[0] && result[2]) fail($sformatf("DONE and BUSY together in %04h", result));
      if (result[0]) break;
      if (result[2]) busy_seen = 1'b1;
      else fail($sformatf("neither BUSY nor DONE in %04h after the request", result));
      if (polls > 200) begin
        fail($sformatf("no DONE after %0d polls", polls));
        break;
      end
    end
    cycles = $rtoi(($realtime - requested) / CORE_PERIOD);
    if (!busy_seen) fail("DONE without BUSY before it");
    if (cycles < RUN_MIN_CYCLES || cycles > RUN_MAX_CYCLES)
      fail($sformatf("DONE %0d core cycles after the request, expected %0d to %0d", cycles,
                     RUN_MIN_CYCLES, RUN_MAX_CYCLES));

    $display("mbist result %04h, DONE %0d core cycles after the request (%0d polls)", result,
             cycles, polls);
    $display("mbist DONE %b FAIL %b flags %012b (u_bank3b to u_map)", result[0], result[1],
             result[14:3]);
    for (int memory = 0; memory < MEMORIES; memory++)
      if (result[3 + memory] === 1'b1) $display("mbist fail flag of %s", memory_names[memory]);

    expected = 16'h0001;
    if (expected_fault >= 0) begin
      expected[1] = 1'b1;
      expected[3 + expected_fault] = 1'b1;
    end
    if (result !== expected) fail($sformatf("result %04h, expected %04h", result, expected));

    read_status(status);
    if (status[11] !== 1'b0) fail($sformatf("STATUS %08h still BIST_BUSY after DONE", status));
  endtask

  logic [31:0] idcode;
  logic [31:0] expected_idcode;
  string fault_name;
  real min_tdo_delay = 0.0;

  initial begin
    if (!$value$plusargs("idcode=%h", expected_idcode)) fail("no +idcode given");
    void'($value$plusargs("jtag_input_delay=%f", jtag_input_delay));
    void'($value$plusargs("min_tdo_delay=%f", min_tdo_delay));
    if (jtag_input_delay < 0.0 || jtag_input_delay > JTAG_OUTPUT_BUDGET)
      fail($sformatf("+jtag_input_delay=%0.3f outside 0 to %0.1f ns", jtag_input_delay,
                     JTAG_OUTPUT_BUDGET));
    if ($value$plusargs("expect_fault=%s", fault_name)) begin
      foreach (memory_names[memory]) if (memory_names[memory] == fault_name) expected_fault = memory;
      if (expected_fault < 0) fail($sformatf("unknown memory %s in +expect_fault", fault_name));
      else $display("mbist expects the fail flag of %s alone", fault_name);
    end

    // Resets well above their minimum lengths, with TMS high while trst_ni rises
    #(1.0);
    fork
      #(400.0) trst_n = 1'b1;
      #(1_000.0) rst_n = 1'b1;
    join
    @(posedge tck);
    tdo_timed = 1'b1;

    // IDCODE straight from Test-Logic-Reset, while the map is loaded with the identity
    tck_cycle(1'b0, 1'b0);
    dr_scan(32, 32'h0, idcode);
    $display("mbist IDCODE %08h", idcode);
    if (idcode !== expected_idcode) fail($sformatf("IDCODE %08h, expected %08h", idcode, expected_idcode));

    // The identity load takes 11 us from the release of rst_ni
    while ($realtime < 13_000.0) @(posedge tck);

    bist_run($test$plusargs("checkerboard"));

    $display("mbist TDO changed at most %0.3f ns after the rising TCK edge", tdo_delay_max);
    if (tdo_delay_max < min_tdo_delay)
      fail($sformatf("TDO delay %0.3f ns below the %0.3f ns expected of an annotated run",
                     tdo_delay_max, min_tdo_delay));
    if (tdo_delay_max > TCK_PERIOD - JTAG_OUTPUT_BUDGET)
      fail($sformatf("TDO delay %0.3f ns beyond the %0.1f ns that the budget leaves",
                     tdo_delay_max, TCK_PERIOD - JTAG_OUTPUT_BUDGET));

    if (errors == 0) $display("TIMED PASS: IDCODE %08h, result %04h", idcode, result);
    else $display("TIMED FAIL: %0d errors, IDCODE %08h, result %04h", errors, idcode, result);
    $finish;
  end

  initial begin
    #(400_000.0);
    fail("watchdog: no verdict after 400 us");
    $display("TIMED FAIL: %0d errors, IDCODE %08h, result %04h", errors, idcode, result);
    $finish;
  end

endmodule
