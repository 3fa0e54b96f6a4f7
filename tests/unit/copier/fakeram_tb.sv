`timescale 1ns/1ps

module fakeram_tb;

  logic        clk = 1'b0;
  logic        ce;
  logic        we;
  logic [7:0]  addr;
  logic [63:0] wdata;
  logic [63:0] rdata;
  int          errors = 0;

  fakeram_256x64 u_ram (
    .rd_out  (rdata),
    .addr_in (addr),
    .we_in   (we),
    .wd_in   (wdata),
    .clk     (clk),
    .ce_in   (ce)
  );

  always #1 clk = !clk;

  task automatic access(input logic write, input logic [7:0] a, input logic [63:0] d);
    ce = 1'b1;
    we = write;
    addr = a;
    wdata = d;
    @(posedge clk);
    #0.1;
    ce = 1'b0;
    we = 1'b0;
  endtask

  task automatic expect_word(input logic [63:0] value, input string what);
    if (rdata !== value) begin
      $display("fakeram: %s read %h, expected %h", what, rdata, value);
      errors++;
    end
  endtask

  initial begin
    ce = 1'b0;
    we = 1'b0;
    addr = '0;
    wdata = '0;
    @(posedge clk);
    #0.1;

    // a second write replaces the first
    access(1'b1, 8'd5, 64'hffff_0000_ffff_0000);
    access(1'b1, 8'd5, 64'h0000_ffff_0000_ffff);
    access(1'b0, 8'd5, '0);
    expect_word(64'h0000_ffff_0000_ffff, "overwrite");

    // a write returns the old word
    access(1'b1, 8'd5, 64'h1234_5678_9abc_def0);
    expect_word(64'h0000_ffff_0000_ffff, "old word on write");

    // no chip enable, no data
    @(posedge clk);
    #0.1;
    if (!$isunknown(rdata)) begin
      $display("fakeram: read data known after an idle cycle");
      errors++;
    end

    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
      $error("fakeram model failed");
    end
    $finish;
  end

endmodule
