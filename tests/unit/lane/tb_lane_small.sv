module tb_lane_small;

  tb_lane #(
    .HOLD (16)
  ) bench ();

endmodule
