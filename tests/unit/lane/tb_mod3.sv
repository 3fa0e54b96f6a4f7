module tb_mod3;

  logic clk = 1'b0;
  logic advance;
  logic [31:0] line;
  logic [30:0] quotient;
  logic [1:0] remainder;
  logic [31:0] expected_line;
  logic expected_valid;
  int errors = 0;
  int checked = 0;
  int seed_state;

  function automatic int unsigned draw();
    return $unsigned($random(seed_state));
  endfunction

  cre_mod3 dut (
    .clk       (clk),
    .advance   (advance),
    .line      (line),
    .quotient  (quotient),
    .remainder (remainder)
  );

  always #5 clk = ~clk;

  function automatic logic [31:0] pick_line(int n);
    case (n % 8)
      0: return 32'hffff_ffff - 32'(n);
      1: return 32'(n);
      2: return 32'h5555_5555 ^ (32'h1 << (n % 32));
      default: return draw();
    endcase
  endfunction

  initial begin
    if (!$value$plusargs("seed=%d", seed_state)) begin
      seed_state = 1;
    end
    advance = 1'b1;
    expected_valid = 1'b0;
    line = '0;
    for (int n = 0; n < 20000; n++) begin
      @(negedge clk);
      if (expected_valid) begin
        checked++;
        if (quotient != 31'(expected_line / 3) || remainder != 2'(expected_line % 3)) begin
          errors++;
          if (errors < 10) begin
            $display("mod3 mismatch line %h q %h r %0d", expected_line, quotient, remainder);
          end
        end
      end
      advance = (draw() % 4) != 0;
      line = pick_line(n);
      if (advance) begin
        expected_line = line;
        expected_valid = 1'b1;
      end
    end
    if (errors == 0 && checked > 10000) begin
      $display("mod3: %0d checked", checked);
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL errors %0d checked %0d", errors, checked);
    end
    $finish;
  end

endmodule
