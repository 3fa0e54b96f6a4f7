`timescale 1ns/1ps

module ring_tb;

  logic        clk_ring = 1'b0;
  logic        clk_core = 1'b0;
  logic        rst_ring_pin_n = 1'b0;
  logic        rst_core_pin_n = 1'b0;
  logic        rst_ring_n;
  logic        rst_core_n;
  logic        ring_in_valid = 1'b0;
  logic        ring_in_data = 1'b0;
  logic        ring_out_valid;
  logic        ring_out_data;
  logic        cfg_valid;
  logic [2:0]  cfg_reg;
  logic [31:0] cfg_data;
  logic [31:0] status = 32'h0012_3402;
  logic        status_valid = 1'b0;
  int          errors = 0;

  always #5 clk_ring = !clk_ring;
  always #0.625 clk_core = !clk_core;

  cre_reset_sync u_ring_reset (
    .clk       (clk_ring),
    .rst_pin_n (rst_ring_pin_n),
    .rst_n     (rst_ring_n)
  );

  cre_reset_sync u_core_reset (
    .clk       (clk_core),
    .rst_pin_n (rst_core_pin_n),
    .rst_n     (rst_core_n)
  );

  cre_ring dut (
    .clk_ring       (clk_ring),
    .rst_ring_n     (rst_ring_n),
    .clk_core       (clk_core),
    .rst_core_n     (rst_core_n),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .cfg_valid      (cfg_valid),
    .cfg_reg        (cfg_reg),
    .cfg_data       (cfg_data),
    .status         (status),
    .status_valid   (status_valid)
  );

  // ring cycle count and bit timing
  int ring_cycle = 0;
  int in_cycles [$];
  logic out_bits [$];

  always @(posedge clk_ring) begin
    ring_cycle <= ring_cycle + 1;
    if (ring_in_valid) begin
      in_cycles.push_back(ring_cycle);
    end
    if (ring_out_valid) begin
      int entered;
      out_bits.push_back(ring_out_data);
      if (in_cycles.size() == 0) begin
        $display("ring: output bit with no input bit at cycle %0d", ring_cycle);
        errors++;
      end else begin
        entered = in_cycles.pop_front();
        if (ring_cycle - entered != 8) begin
          $display("ring: bit took %0d cycles", ring_cycle - entered);
          errors++;
        end
      end
    end
  end

  // register writes seen by the core
  int          cfg_count = 0;
  logic [2:0]  last_reg;
  logic [31:0] last_data;
  realtime     last_cfg_time;

  always @(posedge clk_core) begin
    if (cfg_valid) begin
      cfg_count <= cfg_count + 1;
      last_reg <= cfg_reg;
      last_data <= cfg_data;
      last_cfg_time = $realtime;
    end
  end

  function automatic logic [39:0] frame(input logic [3:0] hop, input logic write,
                                        input logic [2:0] register, input logic [31:0] data);
    frame = {data, register, write, hop};
  endfunction

  realtime frame_end_time;

  task automatic send(input logic [39:0] bits, input int length);
    @(negedge clk_ring);
    for (int i = 0; i < length; i++) begin
      ring_in_valid = 1'b1;
      ring_in_data = bits[i];
      @(negedge clk_ring);
    end
    ring_in_valid = 1'b0;
    ring_in_data = 1'b0;
    frame_end_time = $realtime;
  endtask

  task automatic expect_out(input logic [39:0] bits, input int length, input string what);
    repeat (12) @(negedge clk_ring);
    if (out_bits.size() != length) begin
      $display("ring: %s gave %0d bits, expected %0d", what, out_bits.size(), length);
      errors++;
    end else begin
      for (int i = 0; i < length; i++) begin
        if (out_bits[i] !== bits[i]) begin
          $display("ring: %s bit %0d is %b, expected %b", what, i, out_bits[i], bits[i]);
          errors++;
        end
      end
    end
    out_bits.delete();
  endtask

  task automatic write_reg(input logic [2:0] register, input logic [31:0] data);
    send(frame(4'd0, 1'b1, register, data), 40);
    expect_out(frame(4'd15, 1'b1, register, data), 40, "write");
  endtask

  task automatic read_reg(input logic [2:0] register, input logic [31:0] value, input string what);
    send(frame(4'd0, 1'b0, register, 32'h5a5a_5a5a), 40);
    expect_out(frame(4'd15, 1'b0, register, value), 40, what);
  endtask

  task automatic expect_cfg(input int count, input logic [2:0] register, input logic [31:0] data,
                            input string what);
    if (cfg_count != count || last_reg != register || last_data != data) begin
      $display("ring: %s reached the core as %0d writes, last %0d %h", what, cfg_count, last_reg, last_data);
      errors++;
    end else if (last_cfg_time - frame_end_time > 12 * 10) begin
      $display("ring: %s took %0t to reach the core", what, last_cfg_time - frame_end_time);
      errors++;
    end
  endtask

  initial begin
    repeat (6) @(negedge clk_ring);
    rst_ring_pin_n = 1'b1;
    rst_core_pin_n = 1'b1;
    repeat (4) @(negedge clk_ring);

    // reset values
    read_reg(3'd0, 32'd0, "control at reset");
    read_reg(3'd1, 32'd16, "pace at reset");
    read_reg(3'd2, 32'd0, "resume at reset");
    read_reg(3'd3, 32'd0, "status before the core reports");

    // writes and their transfer to the core
    write_reg(3'd1, 32'd9);
    expect_cfg(1, 3'd1, 32'd9, "pace");
    read_reg(3'd1, 32'd9, "pace");
    write_reg(3'd1, 32'd31);
    expect_cfg(2, 3'd1, 32'd16, "pace above 16");
    read_reg(3'd1, 32'd16, "pace above 16");
    write_reg(3'd2, 32'hdead_beef);
    expect_cfg(3, 3'd2, 32'hdead_beef, "resume");
    read_reg(3'd2, 32'hdead_beef, "resume");
    write_reg(3'd0, 32'd3);
    expect_cfg(4, 3'd0, 32'd3, "control");
    read_reg(3'd0, 32'd1, "control, start reads 0");

    // read-only and unused registers
    write_reg(3'd3, 32'hffff_ffff);
    write_reg(3'd6, 32'hffff_ffff);
    if (cfg_count != 4) begin
      $display("ring: a read-only write reached the core");
      errors++;
    end
    read_reg(3'd6, 32'd0, "register 6");

    // status from the core
    status_valid = 1'b1;
    repeat (12) @(negedge clk_ring);
    read_reg(3'd3, 32'h0012_3402, "status");

    // hops
    send(frame(4'd5, 1'b1, 3'd1, 32'd1), 40);
    expect_out(frame(4'd4, 1'b1, 3'd1, 32'd1), 40, "hop 5");
    send(frame(4'd1, 1'b0, 3'd1, 32'h1234_5678), 40);
    expect_out(frame(4'd0, 1'b0, 3'd1, 32'h1234_5678), 40, "hop 1");
    send(frame(4'd15, 1'b1, 3'd1, 32'd2), 40);
    expect_out(frame(4'd15, 1'b1, 3'd1, 32'd2), 40, "hop 15");
    if (cfg_count != 4) begin
      $display("ring: a frame for another node had an effect");
      errors++;
    end

    // short frames
    send(frame(4'd0, 1'b1, 3'd1, 32'd3), 7);
    expect_out(frame(4'd0, 1'b1, 3'd1, 32'd3), 7, "seven-bit frame");
    send(frame(4'd0, 1'b1, 3'd1, 32'd3), 39);
    repeat (12) @(negedge clk_ring);
    out_bits.delete();
    if (cfg_count != 4) begin
      $display("ring: a short write had an effect");
      errors++;
    end
    read_reg(3'd1, 32'd16, "pace after a short write");

    // back to back frames, one cycle apart
    fork
      begin
        send(frame(4'd0, 1'b1, 3'd1, 32'd7), 40);
        send(frame(4'd0, 1'b0, 3'd1, 32'd0), 40);
      end
    join
    repeat (12) @(negedge clk_ring);
    if (out_bits.size() != 80) begin
      $display("ring: back to back frames gave %0d bits", out_bits.size());
      errors++;
    end else begin
      for (int i = 0; i < 40; i++) begin
        if (out_bits[40 + i] !== frame(4'd15, 1'b0, 3'd1, 32'd7)[i]) begin
          $display("ring: read after write, bit %0d wrong", i);
          errors++;
        end
      end
    end
    out_bits.delete();
    expect_cfg(5, 3'd1, 32'd7, "pace back to back");

    // a core reset right after a write, applied or dropped once, no stall
    send(frame(4'd0, 1'b1, 3'd1, 32'd5), 40);
    #3;
    rst_core_pin_n = 1'b0;
    #6;
    rst_core_pin_n = 1'b1;
    repeat (12) @(negedge clk_ring);
    out_bits.delete();
    if (cfg_count > 6) begin
      $display("ring: write applied %0d times across a core reset", cfg_count - 5);
      errors++;
    end
    cfg_count = 5;
    write_reg(3'd1, 32'd11);
    expect_cfg(6, 3'd1, 32'd11, "pace after a core reset");
    read_reg(3'd3, 32'h0012_3402, "status kept across a core reset");

    // a ring reset right after a write
    send(frame(4'd0, 1'b1, 3'd2, 32'h0000_1000), 40);
    #1;
    rst_ring_pin_n = 1'b0;
    repeat (4) @(negedge clk_ring);
    rst_ring_pin_n = 1'b1;
    repeat (4) @(negedge clk_ring);
    out_bits.delete();
    in_cycles.delete();
    if (cfg_count > 7 || (cfg_count == 7 && last_data != 32'h0000_1000)) begin
      $display("ring: write across a ring reset seen %0d times", cfg_count - 6);
      errors++;
    end
    read_reg(3'd1, 32'd16, "pace after a ring reset");
    repeat (12) @(negedge clk_ring);
    read_reg(3'd3, 32'h0012_3402, "status after a ring reset");
    write_reg(3'd0, 32'd1);
    if (last_reg != 3'd0 || last_data != 32'd1) begin
      $display("ring: write after a ring reset did not reach the core");
      errors++;
    end

    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
      $error("ring node failed");
    end
    $finish;
  end

  initial begin
    #200us;
    $display("BENCH FAIL");
    $error("watchdog");
    $finish;
  end

endmodule
