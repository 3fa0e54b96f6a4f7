`timescale 1ns/1ps

module top_tb;

  import cre_pkg::*;

  logic clk_core = 1'b0;
  logic clk_ring = 1'b0;
  logic rst_core_n = 1'b0;
  logic rst_ring_n = 1'b0;

  always #0.625 clk_core = !clk_core;
  always #5 clk_ring = !clk_ring;

  logic [15:0]            scan_out;
  logic                   mesh_req0_ready;
  logic                   mesh_req1_ready;
  logic                   chan_l0_valid;
  logic [LANE_CMD_W-1:0]  chan_l0_hdr;
  logic                   chan_l1_valid;
  logic [LANE_CMD_W-1:0]  chan_l1_hdr;
  logic                   chan_cp_valid;
  logic [COPY_CMD_W-1:0]  chan_cp_hdr;
  logic                   chan_wd_valid;
  logic                   chan_wd_last;
  logic [BEAT_W-1:0]      chan_wd_data;
  logic                   chan_rd_valid = 1'b0;
  logic [SLOT_W-1:0]      chan_rd_tag = '0;
  logic                   chan_rd_last = 1'b0;
  logic [BEAT_W-1:0]      chan_rd_data = '0;
  logic                   ring_in_valid = 1'b0;
  logic                   ring_in_data = 1'b0;
  logic                   ring_out_valid;
  logic                   ring_out_data;
  int                     errors = 0;

  cre dut (
    .clk_core        (clk_core),
    .clk_ring        (clk_ring),
    .rst_core_n      (rst_core_n),
    .rst_ring_n      (rst_ring_n),
    .scan_en         (1'b0),
    .scan_in         (16'd0),
    .scan_out        (scan_out),
    .mesh_req0_valid (1'b0),
    .mesh_req0_ready (mesh_req0_ready),
    .mesh_req0_hdr   ('0),
    .mesh_req1_valid (1'b0),
    .mesh_req1_ready (mesh_req1_ready),
    .mesh_req1_hdr   ('0),
    .chan_l0_valid   (chan_l0_valid),
    .chan_l0_ready   (1'b1),
    .chan_l0_hdr     (chan_l0_hdr),
    .chan_l1_valid   (chan_l1_valid),
    .chan_l1_ready   (1'b1),
    .chan_l1_hdr     (chan_l1_hdr),
    .chan_cp_valid   (chan_cp_valid),
    .chan_cp_ready   (1'b1),
    .chan_cp_hdr     (chan_cp_hdr),
    .chan_wd_valid   (chan_wd_valid),
    .chan_wd_ready   (1'b1),
    .chan_wd_last    (chan_wd_last),
    .chan_wd_data    (chan_wd_data),
    .chan_rd_valid   (chan_rd_valid),
    .chan_rd_tag     (chan_rd_tag),
    .chan_rd_last    (chan_rd_last),
    .chan_rd_data    (chan_rd_data),
    .ring_in_valid   (ring_in_valid),
    .ring_in_data    (ring_in_data),
    .ring_out_valid  (ring_out_valid),
    .ring_out_data   (ring_out_data)
  );

  // the arbiter returns each read as two beats a few cycles later
  int reads = 0;
  int writes = 0;
  int beats = 0;
  logic [6:0] returns [$];
  int return_wait = 0;
  logic second = 1'b0;

  always @(posedge clk_core) begin
    chan_rd_valid <= 1'b0;
    if (chan_cp_valid) begin
      if (chan_cp_hdr[40]) begin
        writes++;
      end else begin
        reads++;
        returns.push_back(chan_cp_hdr[39:33]);
      end
    end
    if (chan_wd_valid) begin
      beats++;
    end
    if (returns.size() > 0) begin
      chan_rd_valid <= 1'b1;
      chan_rd_tag <= returns[0];
      chan_rd_last <= second;
      chan_rd_data <= {8{25'd0, returns[0]}};
      if (second) begin
        void'(returns.pop_front());
      end
      second = !second;
    end
  end

  // ring frames, hop 0
  logic ring_bits [$];

  always @(posedge clk_ring) begin
    if (ring_out_valid) begin
      ring_bits.push_back(ring_out_data);
    end
  end

  task automatic send(input logic write, input logic [2:0] register, input logic [31:0] data);
    logic [39:0] bits;
    bits = {data, register, write, 4'd0};
    @(negedge clk_ring);
    for (int i = 0; i < 40; i++) begin
      ring_in_valid = 1'b1;
      ring_in_data = bits[i];
      @(negedge clk_ring);
    end
    ring_in_valid = 1'b0;
    repeat (12) @(negedge clk_ring);
  endtask

  task automatic read_status(output logic [31:0] value);
    ring_bits.delete();
    send(1'b0, 3'd3, '0);
    for (int i = 0; i < 32; i++) begin
      value[i] = ring_bits[8 + i];
    end
  endtask

  initial begin
    logic [31:0] value;
    repeat (5) @(negedge clk_ring);
    rst_core_n = 1'b1;
    rst_ring_n = 1'b1;
    repeat (5) @(negedge clk_ring);

    // the last 50 lines of the last stripe
    send(1'b1, 3'd2, {15'd32767, 17'h1ffff - 17'd49});
    send(1'b1, 3'd0, 32'd3);
    repeat (1000) @(negedge clk_ring);
    read_status(value);
    if (value != {8'd0, 16'd32768, 8'd3}) begin
      $display("top: status %h", value);
      errors++;
    end
    if (reads != 50 || writes != 50 || beats != 100) begin
      $display("top: %0d reads, %0d writes, %0d beats", reads, writes, beats);
      errors++;
    end
    if (scan_out != '0) begin
      errors++;
    end
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
      $error("top failed");
    end
    $finish;
  end

  initial begin
    #100us;
    $display("BENCH FAIL");
    $error("watchdog");
    $finish;
  end

endmodule
