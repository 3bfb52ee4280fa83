// =============================================================================
// mer_power_tb.sv : unit testbench of the MER unit's power sums
// =============================================================================
// Drives chevrotain_mer_power with random levels and bursts of random error
// and ideal codes, sums the squared error magnitudes and the squared levels
// of the ideal codes itself, and compares both sums with the unit's error and
// ideal power once the unit gives its MER. The top-level bench sees the sums
// only through the MER's leading one and six bits below it, so it cannot see
// a low-order error in the split-carry sums; this bench compares every bit.
// Prints BENCH PASS or BENCH FAIL.

`timescale 1ns/1ps

module mer_power_tb;

  localparam int BURSTS = 200;

  logic                  clk = 1'b0;
  logic                  rst_n = 1'b0;
  logic                  scan_en = 1'b0;
  logic                  start = 1'b0;
  logic                  pair_valid = 1'b0;
  logic                  pair_last = 1'b0;
  logic [1:0][1:0][12:0] error = '0;
  logic [1:0][1:0][2:0]  ideal = '0;
  logic                  load_levels = 1'b0;
  logic [9:0]            level_qpsk = '0;
  logic [9:0]            level_axis = '0;
  logic [9:0]            level_inner = '0;
  logic [9:0]            level_outer = '0;
  logic                  mer_valid;
  logic [7:0]            mer;

  chevrotain_mer_power dut (.*);

  always #5 clk = ~clk;

  // Inputs change at the falling edge, away from the unit's gated clocks.

  int errors = 0;
  int checked = 0;

  // Square of the level that an ideal code names; other codes give none.
  function automatic longint unsigned ideal_square(input logic [2:0] code);
    case (code)
      3'd1: ideal_square = longint'(level_qpsk) * longint'(level_qpsk);
      3'd2: ideal_square = longint'(level_axis) * longint'(level_axis);
      3'd3: ideal_square = longint'(level_inner) * longint'(level_inner);
      3'd4: ideal_square = longint'(level_outer) * longint'(level_outer);
      default: ideal_square = 0;
    endcase
  endfunction

  // A random level: small ones make the low bits of the sums visible in the
  // MER as well.
  function automatic logic [9:0] random_level(input int burst);
    random_level = (burst % 3 == 0) ? 10'($urandom_range(1, 12)) : 10'($urandom_range(1, 1023));
  endfunction

  initial begin
    longint unsigned error_sum;
    longint unsigned ideal_sum;
    int pairs;
    int waited;
    int magnitude;
    repeat (3) @(negedge clk);
    rst_n <= 1'b1;
    repeat (3) @(negedge clk);
    for (int burst = 0; burst < BURSTS; burst++) begin
      // Levels first, through the squarers
      @(negedge clk);
      level_qpsk  <= random_level(burst);
      level_axis  <= random_level(burst);
      level_inner <= random_level(burst);
      level_outer <= random_level(burst);
      load_levels <= 1'b1;
      @(negedge clk);
      load_levels <= 1'b0;
      repeat (4) @(negedge clk);
      start <= 1'b1;
      @(negedge clk);
      start <= 1'b0;
      error_sum = 0;
      ideal_sum = 0;
      pairs = (burst % 5 == 0) ? $urandom_range(1, 4) : $urandom_range(5, 400);
      for (int pair = 0; pair < pairs; pair++) begin
        while ($urandom_range(0, 3) == 0) begin
          pair_valid <= 1'b0;
          pair_last  <= 1'b0;
          @(negedge clk);
        end
        for (int c = 0; c < 4; c++) begin
          magnitude = (burst % 3 == 0) ? $urandom_range(0, 15) : $urandom_range(0, 1023);
          error[c / 2][c % 2] <= $urandom_range(0, 1) ? 13'(-magnitude) : 13'(magnitude);
          ideal[c / 2][c % 2] <= 3'($urandom_range(0, 7));
          error_sum += longint'(magnitude) * longint'(magnitude);
        end
        pair_valid <= 1'b1;
        pair_last  <= pair == pairs - 1;
        @(negedge clk);
        for (int c = 0; c < 4; c++) begin
          ideal_sum += ideal_square(ideal[c / 2][c % 2]);
        end
      end
      pair_valid <= 1'b0;
      pair_last  <= 1'b0;
      waited = 0;
      while (!mer_valid && waited < 64) begin
        @(negedge clk);
        waited++;
      end
      if (!mer_valid) begin
        $display("ERROR burst %0d: no MER within 64 cycles of the last pair", burst);
        errors++;
      end else begin
        checked++;
        if (64'(dut.error_power) != error_sum) begin
          $display("ERROR burst %0d, %0d pairs: error power %0d, expected %0d",
                   burst, pairs, dut.error_power, error_sum);
          errors++;
        end
        if (64'(dut.ideal_power) != ideal_sum) begin
          $display("ERROR burst %0d, %0d pairs: ideal power %0d, expected %0d",
                   burst, pairs, dut.ideal_power, ideal_sum);
          errors++;
        end
      end
      repeat ($urandom_range(0, 6)) @(negedge clk);
    end
    $display("COUNT %0d bursts compared, %0d errors", checked, errors);
    if (errors == 0 && checked == BURSTS) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
      $fatal(1, "mer_power_tb failed");
    end
    $finish;
  end

endmodule
