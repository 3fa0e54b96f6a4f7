  // release 1.1's rtl beside release 2.1's, on the same pins
  wire [15:0] ref_scan_out;
  wire ref_mesh_req0_ready;
  wire ref_mesh_req1_ready;
  wire ref_chan_l0_valid;
  wire ref_chan_l1_valid;
  wire [72:0] ref_chan_l0_hdr;
  wire [72:0] ref_chan_l1_hdr;
  wire ref_chan_cp_valid;
  wire [40:0] ref_chan_cp_hdr;
  wire ref_chan_wd_valid;
  wire ref_chan_wd_last;
  wire [255:0] ref_chan_wd_data;
  wire ref_ring_out_valid;
  wire ref_ring_out_data;

  r11_cre ref_dut (
    .clk_core, .clk_ring, .rst_core_n, .rst_ring_n, .scan_en, .scan_in,
    .scan_out        (ref_scan_out),
    .mesh_req0_valid, .mesh_req0_hdr,
    .mesh_req0_ready (ref_mesh_req0_ready),
    .mesh_req1_valid, .mesh_req1_hdr,
    .mesh_req1_ready (ref_mesh_req1_ready),
    .chan_l0_valid   (ref_chan_l0_valid),
    .chan_l0_ready,
    .chan_l0_hdr     (ref_chan_l0_hdr),
    .chan_l1_valid   (ref_chan_l1_valid),
    .chan_l1_ready,
    .chan_l1_hdr     (ref_chan_l1_hdr),
    .chan_cp_valid   (ref_chan_cp_valid),
    .chan_cp_ready,
    .chan_cp_hdr     (ref_chan_cp_hdr),
    .chan_wd_valid   (ref_chan_wd_valid),
    .chan_wd_ready,
    .chan_wd_last    (ref_chan_wd_last),
    .chan_wd_data    (ref_chan_wd_data),
    .chan_rd_valid, .chan_rd_tag, .chan_rd_last, .chan_rd_data,
    .ring_in_valid, .ring_in_data,
    .ring_out_valid  (ref_ring_out_valid),
    .ring_out_data   (ref_ring_out_data)
  );

  longint ls_compares = 0;
  longint ls_port_strict = 0;
  longint ls_port_valid = 0;
  longint ls_state = 0;
  longint ls_reported = 0;
  longint ls_lookups = 0;
  longint ls_rereads = 0;
  longint ls_row_writes = 0;
  longint ls_lane_skid_skipped = 0;
  longint ls_lane_skid_loads = 0;
  longint ls_buffer_skid_skipped = 0;
  longint ls_buffer_skid_used = 0;
  longint ls_heads_unwritten = 0;
  longint ls_lookahead = 0;

  longint ls_bits_reported = 0;

  task automatic ls_report(input string kind, input string what);
    if (kind == "port-bits") begin
      ls_bits_reported++;
      if (ls_bits_reported <= 3)
        $display("LOCKSTEP MISMATCH %s cycle %0d: %s", kind, cycle, what);
    end else begin
      ls_reported++;
      if (ls_reported <= 40)
        $display("LOCKSTEP MISMATCH %s cycle %0d: %s (core reset pin %b, synchronized %b %b)", kind, cycle, what,
                 rst_core_n, dut.core_rst_n, ref_dut.core_rst_n);
    end
  endtask

  // ports: every bit, and the payloads only while their valid is high
  always @(negedge clk_core) begin
    ls_compares++;
    if ({mesh_req0_ready, mesh_req1_ready, chan_l0_valid, chan_l1_valid, chan_cp_valid, chan_wd_valid,
         chan_l0_hdr, chan_l1_hdr, chan_cp_hdr, chan_wd_last, chan_wd_data, scan_out}
        !== {ref_mesh_req0_ready, ref_mesh_req1_ready, ref_chan_l0_valid, ref_chan_l1_valid, ref_chan_cp_valid,
             ref_chan_wd_valid, ref_chan_l0_hdr, ref_chan_l1_hdr, ref_chan_cp_hdr, ref_chan_wd_last,
             ref_chan_wd_data, ref_scan_out}) begin
      ls_port_strict++;
      if (rst_core_n)
        ls_report("port-bits", "core outputs differ in some bit");
    end
    if ({mesh_req0_ready, mesh_req1_ready, chan_l0_valid, chan_l1_valid, chan_cp_valid, chan_wd_valid}
        !== {ref_mesh_req0_ready, ref_mesh_req1_ready, ref_chan_l0_valid, ref_chan_l1_valid, ref_chan_cp_valid,
             ref_chan_wd_valid}
        || (chan_l0_valid && chan_l0_hdr !== ref_chan_l0_hdr)
        || (chan_l1_valid && chan_l1_hdr !== ref_chan_l1_hdr)
        || (chan_cp_valid && chan_cp_hdr !== ref_chan_cp_hdr)
        || (chan_wd_valid && {chan_wd_last, chan_wd_data} !== {ref_chan_wd_last, ref_chan_wd_data})) begin
      ls_port_valid++;
      ls_report("port", "valid, ready or a valid payload differs");
    end
  end

  always @(negedge clk_ring) begin
    if ({ring_out_valid, ring_out_data} !== {ref_ring_out_valid, ref_ring_out_data}) begin
      ls_port_valid++;
      ls_report("ring", "ring output differs");
    end
  end

  // the state the ordering models hold, register by register, and the cycles in which the releases differ
  task automatic ls_state_check(input string name, input logic same);
    if (!same) begin
      ls_state++;
      ls_report("state", name);
    end
  endtask

  longint ls_bits_by_name [string];

  task automatic ls_bits_check(input string name, input logic same);
    if (!same) begin
      if (!ls_bits_by_name.exists(name))
        ls_bits_by_name[name] = 0;
      ls_bits_by_name[name]++;
      if (rst_core_n)
        ls_report("port-bits", name);
    end
  endtask

  always @(negedge clk_core) begin
    ls_bits_check("chan_l0_hdr while chan_l0_valid is low", chan_l0_valid || chan_l0_hdr === ref_chan_l0_hdr);
    ls_bits_check("chan_l1_hdr while chan_l1_valid is low", chan_l1_valid || chan_l1_hdr === ref_chan_l1_hdr);
    ls_bits_check("chan_cp_hdr while chan_cp_valid is low", chan_cp_valid || chan_cp_hdr === ref_chan_cp_hdr);
    ls_bits_check("chan_wd_last and chan_wd_data while chan_wd_valid is low",
                  chan_wd_valid || {chan_wd_last, chan_wd_data} === {ref_chan_wd_last, ref_chan_wd_data});
    ls_bits_check("scan_out", scan_out === ref_scan_out);
  end

  always @(negedge clk_core) begin
    if (rst_core_n) begin
      ls_state_check("lane 0 stage valids, skid valid, request ready",
        {dut.u_lane0.l0_valid, dut.u_lane0.l1_valid, dut.u_lane0.l2_valid, dut.u_lane0.l3_valid,
         dut.u_lane0.l4_valid, dut.u_lane0.l5_valid, dut.u_lane0.skid_valid, dut.u_lane0.mesh_ready_q}
        === {ref_dut.u_lane0.l0_valid, ref_dut.u_lane0.l1_valid, ref_dut.u_lane0.l2_valid, ref_dut.u_lane0.l3_valid,
             ref_dut.u_lane0.l4_valid, ref_dut.u_lane0.l5_valid, ref_dut.u_lane0.skid_valid, ref_dut.u_lane0.mesh_ready_q});
      ls_state_check("lane 1 stage valids, skid valid, request ready",
        {dut.u_lane1.l0_valid, dut.u_lane1.l1_valid, dut.u_lane1.l2_valid, dut.u_lane1.l3_valid,
         dut.u_lane1.l4_valid, dut.u_lane1.l5_valid, dut.u_lane1.skid_valid, dut.u_lane1.mesh_ready_q}
        === {ref_dut.u_lane1.l0_valid, ref_dut.u_lane1.l1_valid, ref_dut.u_lane1.l2_valid, ref_dut.u_lane1.l3_valid,
             ref_dut.u_lane1.l4_valid, ref_dut.u_lane1.l5_valid, ref_dut.u_lane1.skid_valid, ref_dut.u_lane1.mesh_ready_q});
      ls_state_check("lane 0 route of a valid L2 or L3", (!dut.u_lane0.l2_valid || dut.u_lane0.l2_old === ref_dut.u_lane0.l2_old)
        && (!dut.u_lane0.l3_valid || {dut.u_lane0.l3_park, dut.u_lane0.l3_old} === {ref_dut.u_lane0.l3_park, ref_dut.u_lane0.l3_old}));
      ls_state_check("lane 1 route of a valid L2 or L3", (!dut.u_lane1.l2_valid || dut.u_lane1.l2_old === ref_dut.u_lane1.l2_old)
        && (!dut.u_lane1.l3_valid || {dut.u_lane1.l3_park, dut.u_lane1.l3_old} === {ref_dut.u_lane1.l3_park, ref_dut.u_lane1.l3_old}));
      ls_state_check("stream pending bits", {dut.u_lane0.stream_pending, dut.u_lane1.stream_pending}
        === {ref_dut.u_lane0.stream_pending, ref_dut.u_lane1.stream_pending});
      ls_state_check("copier slot pointers and full bits",
        {dut.u_copier.alloc_pointer, dut.u_copier.write_pointer, dut.u_copier.retire_pointer, dut.u_copier.slot_full}
        === {ref_dut.u_copier.alloc_pointer, ref_dut.u_copier.write_pointer, ref_dut.u_copier.retire_pointer,
             ref_dut.u_copier.slot_full});
      ls_state_check("copier table and write states",
        {dut.u_copier.table_state, dut.u_copier.tbl_req, dut.u_copier.write_state, dut.u_copier.retire_valid}
        === {ref_dut.u_copier.table_state, ref_dut.u_copier.tbl_req, ref_dut.u_copier.write_state,
             ref_dut.u_copier.retire_valid});
      ls_state_check("buffer valids", {dut.u_copier.u_buffer.out_valid, dut.u_copier.u_buffer.skid_valid,
                                        dut.u_copier.u_buffer.in_flight, dut.u_copier.u_buffer.return_valid}
        === {ref_dut.u_copier.u_buffer.out_valid, ref_dut.u_copier.u_buffer.skid_valid,
             ref_dut.u_copier.u_buffer.in_flight, ref_dut.u_copier.u_buffer.return_valid});
      if ((dut.u_lane0.l1_valid && dut.u_lane0.u_table.state !== ref_dut.u_lane0.u_table.state)
          || (dut.u_lane1.l1_valid && dut.u_lane1.u_table.state !== ref_dut.u_lane1.u_table.state)) begin
        ls_state++;
        ls_report("table", "the table entry read for L1 differs");
      end
      if ((dut.u_lane0.skid_valid && {dut.u_lane0.skid_command, dut.u_lane0.skid_line, dut.u_lane0.skid_old}
              !== {ref_dut.u_lane0.skid_command, ref_dut.u_lane0.skid_line, ref_dut.u_lane0.skid_old})
          || (dut.u_lane1.skid_valid && {dut.u_lane1.skid_command, dut.u_lane1.skid_line, dut.u_lane1.skid_old}
              !== {ref_dut.u_lane1.skid_command, ref_dut.u_lane1.skid_line, ref_dut.u_lane1.skid_old})) begin
        ls_state++;
        ls_report("lane-skid", "a valid lane skid entry differs");
      end
      if (dut.u_copier.u_buffer.skid_valid
          && {dut.u_copier.u_buffer.skid_last, dut.u_copier.u_buffer.skid_data}
             !== {ref_dut.u_copier.u_buffer.skid_last, ref_dut.u_copier.u_buffer.skid_data}) begin
        ls_state++;
        ls_report("buffer-skid", "a valid buffer skid entry differs");
      end
      // the write head takes its stream number only while it waits, and looks ahead to the next slot while it checks
      if (dut.u_copier.write_state == 2'd0 && dut.u_copier.head_full
          && dut.u_copier.head_stream !== ref_dut.u_copier.head_stream) begin
        ls_state++;
        ls_report("slots", "the write head's stream number differs while it is taken");
      end
      if (dut.u_copier.retire_valid && dut.u_copier.retire_stream !== ref_dut.u_copier.retire_stream) begin
        ls_state++;
        ls_report("slots", "the retire head's stream number differs while it is valid");
      end
      ls_lookahead += 64'(dut.u_copier.write_state != 2'd0 && dut.u_copier.head_full
                          && dut.u_copier.head_stream !== ref_dut.u_copier.head_stream);
      if (dut.u_copier.tbl_req && {dut.u_copier.tbl_row, dut.u_copier.tbl_word}
          !== {ref_dut.u_copier.tbl_row, ref_dut.u_copier.tbl_word}) begin
        ls_state++;
        ls_report("word", "the row word differs while it is requested");
      end
      ls_lookups += 64'(dut.u_lane0.advance && dut.u_lane0.l0_valid) + 64'(dut.u_lane1.advance && dut.u_lane1.l0_valid);
      ls_rereads += 64'(!dut.u_lane0.advance && dut.u_lane0.l1_valid) + 64'(!dut.u_lane1.advance && dut.u_lane1.l1_valid);
      ls_row_writes += 64'(dut.u_lane0.u_table.write) + 64'(dut.u_lane1.u_table.write);
      ls_lane_skid_loads += 64'(dut.u_lane0.advance && dut.u_lane0.stall_next) + 64'(dut.u_lane1.advance && dut.u_lane1.stall_next);
      ls_lane_skid_skipped += 64'(dut.u_lane0.advance && !dut.u_lane0.stall_next) + 64'(dut.u_lane1.advance && !dut.u_lane1.stall_next);
      ls_buffer_skid_skipped += 64'(dut.u_copier.u_buffer.in_flight && !dut.u_copier.u_buffer.skid_valid
                                    && dut.u_copier.u_buffer.out_load);
      ls_buffer_skid_used += 64'(dut.u_copier.u_buffer.skid_valid && dut.u_copier.u_buffer.out_load);
      ls_heads_unwritten += 64'(!dut.u_copier.head_full && dut.u_copier.head_stream !== ref_dut.u_copier.head_stream);
    end
  end

  final begin
    $display("LOCKSTEP %0d core cycles compared, %0d with a port bit differing (any time), %0d with a valid port differing, %0d with modelled state differing",
             ls_compares, ls_port_strict, ls_port_valid, ls_state);
    $display("LOCKSTEP table: %0d lookups, %0d re-reads of a held L1, %0d row writes", ls_lookups, ls_rereads, ls_row_writes);
    $display("LOCKSTEP lane skid: %0d loads for a stall, %0d cycles that 1.1 loads and 2.1 does not", ls_lane_skid_loads, ls_lane_skid_skipped);
    $display("LOCKSTEP buffer skid: %0d beats handed over, %0d cycles that 1.1 loads and 2.1 does not", ls_buffer_skid_used, ls_buffer_skid_skipped);
    $display("LOCKSTEP slot table: %0d cycles with an empty head whose stream number differs, %0d with a checking head's look-ahead differing",
             ls_heads_unwritten, ls_lookahead);
    foreach (ls_bits_by_name[name])
      $display("LOCKSTEP port bits: %0d cycles with %s differing", ls_bits_by_name[name], name);
    if (ls_port_valid == 0 && ls_state == 0)
      $display("LOCKSTEP SAME");
    else
      $display("LOCKSTEP DIFFERENT");
  end
