module tb_lane;
  import cre_pkg::*;

  parameter int HOLD = 32;

  localparam int MAX_TAGS = 1 << 16;

  logic clk = 1'b0;
  logic rst_n;
  logic mesh_valid;
  logic mesh_ready;
  logic [REQ_W-1:0] mesh_hdr;
  logic chan_valid;
  logic chan_ready;
  logic [LANE_CMD_W-1:0] chan_hdr;
  mode_t mode;
  logic map_known = 1'b1;
  stream_t [STREAMS-1:0] streams;
  logic tbl_req;
  logic [ROW_W-1:0] tbl_row;
  logic [TABLE_WORD_W-1:0] tbl_word;
  logic tbl_ack;
  logic [STREAMS-1:0] stream_pending;
  lane_probe_t [LANE_PROBES-1:0] probes;

  cre_lane #(
    .HOLD_DEPTH (HOLD)
  ) dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (1'b0),
    .mesh_valid     (mesh_valid),
    .mesh_ready     (mesh_ready),
    .mesh_hdr       (mesh_hdr),
    .chan_valid     (chan_valid),
    .chan_ready     (chan_ready),
    .chan_hdr       (chan_hdr),
    .mode           (mode),
    .map_known      (map_known),
    .streams        (streams),
    .tbl_req        (tbl_req),
    .tbl_row        (tbl_row),
    .tbl_word       (tbl_word),
    .tbl_ack        (tbl_ack),
    .stream_pending (stream_pending),
    .probes         (probes)
  );

  always #5 clk = ~clk;

  // test settings
  string test;
  bit test_verbose;
  int ready_percent;
  int send_percent;
  int cycle;
  int errors;
  int seed_state;

  function automatic int unsigned draw();
    return $unsigned($random(seed_state));
  endfunction

  // scoreboard, indexed by tag
  logic [31:0] sent_line [MAX_TAGS];
  logic [3:0] sent_command [MAX_TAGS];
  int sent_cycle [MAX_TAGS];
  bit routed [MAX_TAGS];
  bit expect_new [MAX_TAGS];
  bit expect_park [MAX_TAGS];
  int expect_stream [MAX_TAGS];
  bit seen [MAX_TAGS];
  int pass_cycle [MAX_TAGS];
  int routed_cycle [MAX_TAGS];
  int sent_count;
  int received_count;
  int parked_count;
  int max_release_wait;
  int last_stall_cycle;
  int last_release_cycle;
  int release_start;
  int fewest_free;

  // requests that parked and have not left yet, by line
  int parked_outstanding [logic [31:0]];
  // tags in acceptance order, by line
  int line_order [logic [31:0]][$];
  // requests that did not park, in acceptance order
  int straight_order [$];

  // stripe state table as the copier wrote it
  logic [1:0] table_shadow [32768];

  function automatic logic [LANE_CMD_W-1:0] old_command(int tag);
    return {36'(tag), sent_command[tag], 1'b0, sent_line[tag][0], sent_line[tag][31:1]};
  endfunction

  function automatic logic [LANE_CMD_W-1:0] new_command(int tag);
    logic [31:0] line;
    line = sent_line[tag];
    return {36'(tag), sent_command[tag], 2'(line % 3), 31'(line / 3)};
  endfunction

  // route of a request leaving L1, with this cycle's pointers, mode and table
  task automatic route_in_l1(int tag);
    logic [31:0] line;
    logic [14:0] stripe;
    logic [17:0] offset;
    logic write;
    int hit;
    bit own_new;
    bit own_park;
    line = sent_line[tag];
    stripe = line[31:17];
    offset = {1'b0, line[16:0]};
    write = sent_command[tag][0];
    hit = -1;
    for (int k = 0; k < STREAMS; k++) begin
      if (streams[k].live && streams[k].stripe == stripe) begin
        hit = k;
      end
    end
    own_new = 1'b0;
    own_park = 1'b0;
    if (mode == MODE_THREE) begin
      own_new = 1'b1;
    end else if (mode == MODE_MIGRATE) begin
      if (hit >= 0) begin
        own_new = offset < streams[hit].done;
        own_park = !own_new && offset < streams[hit].issue && write;
      end else begin
        own_new = table_shadow[stripe] == STATE_NEW;
      end
    end
    if (parked_outstanding.exists(line) && parked_outstanding[line] > 0) begin
      own_park = 1'b1;
    end
    routed[tag] = 1'b1;
    routed_cycle[tag] = cycle;
    expect_park[tag] = own_park;
    expect_new[tag] = own_new | own_park;
    expect_stream[tag] = hit;
    pass_cycle[tag] = 0;
    if (own_park) begin
      parked_count++;
      if (!parked_outstanding.exists(line)) begin
        parked_outstanding[line] = 0;
      end
      parked_outstanding[line]++;
      if (own_new || hit < 0) begin
        pass_cycle[tag] = cycle;
      end
    end else begin
      straight_order.push_back(tag);
    end
  endtask

  // watch L1 and the table write port from inside the lane
  always @(posedge clk) begin
    if (rst_n) begin
      if (dut.advance && dut.l1_valid) begin
        route_in_l1(int'(dut.l1_header[REQ_W-1:LINE_W+4]));
      end
      if (dut.u_table.write) begin
        for (int e = 0; e < 128; e++) begin
          table_shadow[{tbl_row, 7'(e)}] = tbl_word[2*e +: 2];
        end
      end
    end
  end

  // west driver
  int next_tag;
  logic [31:0] next_line;
  bit next_write;

  task automatic choose_request();
    int pick;
    logic [14:0] stripe;
    logic [16:0] offset;
    pick = draw() % 100;
    if (test == "basic" || test == "stall") begin
      next_line = draw();
    end else begin
      case (draw() % 5)
        0: stripe = 15'd5;
        1: stripe = 15'd300;
        2: stripe = 15'd7;
        default: stripe = 15'd6;
      endcase
      if (stripe == 15'd6 || stripe == 15'd7) begin
        offset = 17'(streams[stripe == 15'd6 ? 2 : 5].done + draw() % 16);
        offset = offset < 4 ? offset : offset - 17'd3;
      end else begin
        offset = 17'(draw() % 48);
      end
      if (pick < 10 && next_tag > 0) begin
        next_line = sent_line[next_tag - 1];
      end else begin
        next_line = {stripe, offset};
      end
    end
    next_write = draw() % 2;
  endtask

  always @(posedge clk) begin
    if (!rst_n) begin
      mesh_valid <= 1'b0;
    end else begin
      if (mesh_valid && mesh_ready) begin
        sent_line[next_tag] = mesh_hdr[31:0];
        sent_command[next_tag] = mesh_hdr[35:32];
        sent_cycle[next_tag] = cycle;
        line_order[mesh_hdr[31:0]].push_back(next_tag);
        sent_count++;
        next_tag++;
        mesh_valid <= 1'b0;
      end
      if (!(mesh_valid && !mesh_ready) && (draw() % 100) < send_percent && next_tag < MAX_TAGS - 1) begin
        choose_request();
        mesh_valid <= 1'b1;
        mesh_hdr <= {36'(next_tag), 3'(draw()), next_write, next_line};
      end
    end
  end

  // east monitor
  logic last_valid;
  logic last_ready;
  logic [LANE_CMD_W-1:0] last_hdr;

  task automatic fail(string message);
    errors++;
    if (errors < 20) begin
      $display("cycle %0d: %s", cycle, message);
    end
  endtask

  always @(posedge clk) begin
    int tag;
    logic [31:0] line;
    cycle <= cycle + 1;
    if (rst_n) begin
      if (last_valid && !last_ready && (!chan_valid || chan_hdr !== last_hdr)) begin
        fail("east command changed before its transfer");
      end
      if (chan_valid && chan_ready) begin
        tag = int'(chan_hdr[LANE_CMD_W-1:37]);
        line = sent_line[tag];
        received_count++;
        if (tag >= next_tag || seen[tag]) begin
          fail($sformatf("tag %0d unknown or repeated", tag));
        end else if (!routed[tag]) begin
          fail($sformatf("tag %0d left without a route", tag));
        end else begin
          seen[tag] = 1'b1;
          if (chan_hdr !== (expect_new[tag] ? new_command(tag) : old_command(tag))) begin
            fail($sformatf("tag %0d line %h new %0d park %0d: got %h", tag, line, expect_new[tag],
                           expect_park[tag], chan_hdr));
          end
          if (line_order[line].size() == 0 || line_order[line][0] != tag) begin
            fail($sformatf("tag %0d line %h out of line order", tag, line));
          end else begin
            void'(line_order[line].pop_front());
          end
          if (expect_park[tag]) begin
            parked_outstanding[line]--;
            if (pass_cycle[tag] > 0) begin
              release_start = pass_cycle[tag] > last_release_cycle ? pass_cycle[tag] : last_release_cycle;
              if (release_start > last_stall_cycle && cycle - release_start > 8 && test_verbose) begin
                $display("slow release tag %0d pass %0d previous %0d routed %0d out %0d", tag, pass_cycle[tag],
                         last_release_cycle, routed_cycle[tag], cycle);
              end
              if (release_start > last_stall_cycle && cycle - release_start > max_release_wait) begin
                max_release_wait = cycle - release_start;
              end
            end
            last_release_cycle = cycle;
          end else begin
            if (straight_order.size() == 0 || straight_order[0] != tag) begin
              fail($sformatf("tag %0d overtook another request", tag));
            end else begin
              void'(straight_order.pop_front());
            end
            if (sent_cycle[tag] > last_stall_cycle + 1 && cycle - sent_cycle[tag] != 6) begin
              fail($sformatf("tag %0d latency %0d", tag, cycle - sent_cycle[tag]));
            end
          end
        end
      end
      if (!chan_ready) begin
        last_stall_cycle <= cycle;
      end
      last_valid <= chan_valid;
      last_ready <= chan_ready;
      last_hdr <= chan_hdr;
    end else begin
      last_valid <= 1'b0;
    end
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      chan_ready <= 1'b0;
    end else begin
      chan_ready <= (draw() % 100) < ready_percent;
    end
  end

  // probes of the east register and the skid entry agree with the scoreboard
  always @(posedge clk) begin
    int tag;
    if (rst_n) begin
      if (probes[5].valid !== chan_valid) begin
        fail("east probe valid");
      end
      if (chan_valid) begin
        tag = int'(chan_hdr[LANE_CMD_W-1:37]);
        if (probes[5].line !== sent_line[tag] || probes[5].decided !== 1'b1
            || probes[5].old_map !== !expect_new[tag] || probes[5].write !== sent_command[tag][0]) begin
          fail($sformatf("east probe of tag %0d", tag));
        end
      end
      if (probes[7].valid !== 1'b0) begin
        fail("spare probe valid");
      end
    end
  end

  // the reservation keeps the hold queue from overflowing
  always @(posedge clk) begin
    if (rst_n) begin
      if (dut.u_hold.insert && dut.u_hold.free_count == 0) begin
        fail("insert into a full hold queue");
      end
      if (dut.u_hold.free_count < fewest_free) begin
        fewest_free = dut.u_hold.free_count;
      end
    end
  end

  // a stream with unpassed parked requests shows them as pending
  always @(posedge clk) begin
    if (rst_n) begin
      for (int tag = 0; tag < next_tag; tag++) begin
        if (routed[tag] && expect_park[tag] && !seen[tag] && pass_cycle[tag] == 0
            && cycle - routed_cycle[tag] > 2 && expect_stream[tag] >= 0 && !stream_pending[expect_stream[tag]]
            && streams[expect_stream[tag]].done <= {1'b0, sent_line[tag][16:0]}) begin
          fail($sformatf("stream %0d not pending for tag %0d", expect_stream[tag], tag));
        end
      end
    end
  end

  // copier side: pointers, mode and table writes
  task automatic table_write(logic [7:0] row, logic [255:0] word);
    @(posedge clk);
    tbl_row <= row;
    tbl_word <= word;
    tbl_req <= 1'b1;
    while (!tbl_ack) begin
      @(posedge clk);
    end
    tbl_req <= 1'b0;
    while (tbl_ack) begin
      @(posedge clk);
    end
  endtask

  task automatic set_done(int k, logic [17:0] value);
    streams[k].done <= value;
    for (int tag = 0; tag < next_tag; tag++) begin
      if (routed[tag] && expect_park[tag] && !seen[tag] && pass_cycle[tag] == 0
          && expect_stream[tag] == k && {1'b0, sent_line[tag][16:0]} < value) begin
        pass_cycle[tag] = cycle + 1;
      end
    end
  endtask

  // row 0 holds stripes 5, 6 and 7, row 2 holds stripe 300
  function automatic logic [255:0] row_word(int row, bit stripe5_new);
    logic [255:0] word;
    word = '0;
    for (int e = 0; e < 128; e++) begin
      word[2*e +: 2] = 2'((draw() % 3));
    end
    if (row == 0) begin
      word[2*5 +: 2] = stripe5_new ? STATE_NEW : STATE_OLD;
      word[2*6 +: 2] = STATE_FLIGHT;
      word[2*7 +: 2] = STATE_FLIGHT;
    end
    return word;
  endfunction

  task automatic migrate_run(int length);
    logic [255:0] row0;
    mode <= MODE_FILL;
    table_write(8'd0, row_word(0, 1'b0));
    table_write(8'd2, row_word(2, 1'b0));
    streams[2] <= '{live: 1'b1, stripe: 15'd6, issue: 18'd12, done: 18'd10};
    streams[5] <= '{live: 1'b1, stripe: 15'd7, issue: 18'd5, done: 18'd0};
    @(posedge clk);
    mode <= MODE_MIGRATE;
    for (int n = 0; n < length; n++) begin
      @(posedge clk);
      if (draw() % 6 == 0) begin
        for (int k = 2; k <= 5; k += 3) begin
          if (streams[k].issue < streams[k].done + 10) begin
            streams[k].issue <= streams[k].issue + 1;
          end
        end
      end
      if (draw() % 9 == 0) begin
        for (int k = 2; k <= 5; k += 3) begin
          if (streams[k].done < streams[k].issue) begin
            set_done(k, streams[k].done + 1);
          end
        end
      end
      if (draw() % 300 == 0) begin
        table_write(8'd0, row_word(0, n > length / 2));
      end
    end
    send_percent = 0;
    repeat (20) @(posedge clk);
    for (int k = 2; k <= 5; k += 3) begin
      streams[k].issue <= STRIPE_END;
      set_done(k, STRIPE_END);
      @(posedge clk);
    end
  endtask

  initial begin
    if (!$value$plusargs("seed=%d", seed_state)) begin
      seed_state = 1;
    end
    if (!$value$plusargs("test=%s", test)) begin
      test = "basic";
    end
    errors = 0;
    test_verbose = $test$plusargs("verbose");
    cycle = 0;
    next_tag = 0;
    sent_count = 0;
    received_count = 0;
    parked_count = 0;
    max_release_wait = 0;
    last_stall_cycle = 0;
    last_release_cycle = 0;
    fewest_free = HOLD;
    ready_percent = 100;
    send_percent = 90;
    rst_n = 1'b0;
    mode = MODE_TWO;
    streams = '0;
    tbl_req = 1'b0;
    tbl_row = '0;
    tbl_word = '0;
    mesh_hdr = '0;
    for (int s = 0; s < 32768; s++) begin
      table_shadow[s] = STATE_OLD;
    end
    repeat (4) @(posedge clk);
    rst_n <= 1'b1;
    case (test)
      "basic": begin
        repeat (400) @(posedge clk);
        mode <= MODE_THREE;
        repeat (400) @(posedge clk);
        mode <= MODE_TWO;
        repeat (200) @(posedge clk);
      end
      "stall": begin
        ready_percent = 60;
        for (int n = 0; n < 20; n++) begin
          repeat (100) @(posedge clk);
          mode <= (draw() % 2) ? MODE_THREE : MODE_TWO;
          send_percent = 40 + draw() % 61;
        end
      end
      "migrate": begin
        migrate_run(3000);
      end
      "migrate_stall": begin
        ready_percent = 70;
        migrate_run(3000);
      end
      default: begin
        fail($sformatf("unknown test %s", test));
      end
    endcase
    send_percent = 0;
    ready_percent = 100;
    repeat (200) @(posedge clk);
    if (received_count != sent_count) begin
      fail($sformatf("sent %0d received %0d", sent_count, received_count));
    end
    if (max_release_wait > 8) begin
      fail($sformatf("release %0d cycles after the copy passed it", max_release_wait));
    end
    if (stream_pending !== '0) begin
      fail("streams still pending");
    end
    $display("test %s: sent %0d, parked %0d, longest release wait %0d cycles, fewest free entries %0d",
             test, sent_count, parked_count, max_release_wait, fewest_free);
    if (errors == 0 && sent_count > 500) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL (%0d errors)", errors);
    end
    $finish;
  end

  initial begin
    repeat (200000) @(posedge clk);
    $display("BENCH FAIL watchdog");
    $finish;
  end

endmodule
