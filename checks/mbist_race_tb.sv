// Same-edge race of the kit's flop models in Verilator, run by make mbist-race-check
`timescale 1ns/1ps

module mbist_race_tb;

  localparam real CLK_NS = 9.765625;
  localparam int CYCLES = 100;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  wire toggle_d;
  wire toggle_q;
  wire gate_side_q;
  wire plain_side_q;
  wire enable;
  wire gated_clk;
  wire gated_d;
  wire gated_q;

  always #(CLK_NS / 2.0) clk = !clk;

  // Toggle flop and its two samplers
  // gate_side_q also feeds a clock-gate enable, so Verilator updates u_gate_side in its act
  // region, ahead of the other flops. Unless the models sample their inputs, one of the two
  // samplers then sees toggle_q as written at the same edge.
  sg13g2_inv_1 u_toggle_inv (.Y(toggle_d), .A(toggle_q));
  sg13g2_sdfrbpq_1 u_toggle (.Q(toggle_q), .CLK(clk), .D(toggle_d), .RESET_B(rst_n), .SCD(1'b0), .SCE(1'b0));
  sg13g2_sdfrbpq_1 u_gate_side (.Q(gate_side_q), .CLK(clk), .D(toggle_q), .RESET_B(rst_n), .SCD(1'b0), .SCE(1'b0));
  sg13g2_sdfrbpq_1 u_plain_side (.Q(plain_side_q), .CLK(clk), .D(toggle_q), .RESET_B(rst_n), .SCD(1'b0), .SCE(1'b0));

  // Clock gate and the flop behind it
  sg13g2_or2_1 u_enable (.X(enable), .A(toggle_q), .B(gate_side_q));
  sg13g2_slgcp_1 u_gate (.GCLK(gated_clk), .GATE(enable), .CLK(clk), .SCE(1'b0));
  sg13g2_inv_1 u_gated_inv (.Y(gated_d), .A(gated_q));
  sg13g2_sdfrbpq_1 u_gated (.Q(gated_q), .CLK(gated_clk), .D(gated_d), .RESET_B(rst_n), .SCD(1'b0), .SCE(1'b0));

  // Checks at the falling edge
  // Both samplers must hold the value that toggle_q had before the last rising edge, which is
  // its value at the falling edge before that one.
  int checks = 0;
  int mismatches = 0;
  int gated_toggles = 0;
  logic expected = 1'bx;

  always @(negedge clk) begin
    if (rst_n && !$isunknown(expected)) begin
      checks++;
      if (gate_side_q !== expected || plain_side_q !== expected)
        mismatches++;
    end
    expected = toggle_q;
  end

  // The gated flop is counted so that the clock gate stays in the model
  always @(gated_q)
    if (rst_n)
      gated_toggles++;

  // Reset and run
  // Reset is released a quarter period after a rising edge, away from both clock edges.
  initial begin
    repeat (3) @(posedge clk);
    #(CLK_NS / 4.0) rst_n = 1'b1;
    repeat (CYCLES) @(posedge clk);
    #(CLK_NS / 4.0);
    $display("RACE checks %0d mismatches %0d gated_toggles %0d", checks, mismatches, gated_toggles);
    $finish;
  end

endmodule
