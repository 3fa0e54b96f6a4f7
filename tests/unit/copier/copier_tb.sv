`timescale 1ns/1ps

module copier_tb;

  import cre_pkg::*;

  logic clk = 1'b0;
  logic rst_pin_n = 1'b0;
  logic rst_n;

  always #0.625 clk = !clk;

  cre_reset_sync u_reset (
    .clk       (clk),
    .rst_pin_n (rst_pin_n),
    .rst_n     (rst_n)
  );

  logic                          cfg_valid = 1'b0;
  logic [2:0]                    cfg_reg = '0;
  logic [31:0]                   cfg_data = '0;
  logic [31:0]                   status;
  logic                          status_valid;
  mode_t                         mode;
  logic                          map_known;
  stream_t [STREAMS-1:0]         streams;
  logic                          tbl_req;
  logic [ROW_W-1:0]              tbl_row;
  logic [TABLE_WORD_W-1:0]       tbl_word;
  logic                          tbl_ack0 = 1'b0;
  logic                          tbl_ack1 = 1'b0;
  lane_probe_t [LANE_PROBES-1:0] probes0 = '0;
  lane_probe_t [LANE_PROBES-1:0] probes1 = '0;
  logic [STREAMS-1:0]            stream_pending0 = '0;
  logic [STREAMS-1:0]            stream_pending1 = '0;
  logic                          chan_cp_valid;
  logic                          chan_cp_ready = 1'b1;
  logic [COPY_CMD_W-1:0]         chan_cp_hdr;
  logic                          chan_wd_valid;
  logic                          chan_wd_ready = 1'b1;
  logic                          chan_wd_last;
  logic [BEAT_W-1:0]             chan_wd_data;
  logic                          chan_rd_valid = 1'b0;
  logic [SLOT_W-1:0]             chan_rd_tag = '0;
  logic                          chan_rd_last = 1'b0;
  logic [BEAT_W-1:0]             chan_rd_data = '0;

  cre_copier dut (.*);

  int    errors = 0;
  int    cycle = 0;
  string test;
  int    ready_percent = 100;
  int    return_percent = 60;
  int    toggle_phase = -1;

  task automatic fail(input string message);
    $display("copier: cycle %0d: %s", cycle, message);
    errors++;
  endtask

  function automatic logic [BEAT_W-1:0] beat_of(input logic [31:0] line, input logic last);
    beat_of = {8{line ^ (last ? 32'h5555_5555 : 32'ha5a5_0000)}};
  endfunction

  // stripes complete in the model
  bit  stripe_complete [int];
  int  resume_stripe;
  int  resume_offset;
  int  pace = 16;

  function automatic bit complete(input int s);
    complete = s < resume_stripe || stripe_complete.exists(s);
  endfunction

  // read returns, beats of different slots interleaved
  typedef struct {
    int slot;
    logic [31:0] line;
    bit first_sent;
  } pending_read_t;

  pending_read_t pending_reads [$];
  bit            slot_busy [128];

  // write commands and data in order
  logic [31:0]   write_lines [$];
  logic [BEAT_W-1:0] write_beats [$];
  logic          write_lasts [$];
  int            written_count [int];
  bit            line_done [logic [31:0]];
  int            next_read [int];
  int            next_write [int];
  int            reads = 0;
  int            writes = 0;
  int            beats = 0;
  int            bucket = 0;
  bit            presented = 1'b0;
  int            read_presented [logic [31:0]];
  int            write_presented [logic [31:0]];

  always @(posedge clk) begin
    cycle <= cycle + 1;

    // pacing, a token bucket that may never go below zero
    bucket = (bucket + pace > 128) ? 128 : bucket + pace;

    // commands
    if (chan_cp_valid && !presented) begin
      logic [31:0] line;
      if (chan_cp_hdr[40]) begin
        line = chan_cp_hdr[30:0] * 3 + chan_cp_hdr[32:31];
        write_presented[line] = cycle;
        if (chan_cp_hdr[32:31] == 2'd3) begin
          fail("write to channel 3");
        end
        if (line % 3 < 2) begin
          logic [31:0] match;
          match = 2 * (line / 3) + line % 3;
          if (match[31:17] == line[31:17] && match < line && !line_done.exists(match)) begin
            fail($sformatf("write of %h before line %h is complete", line, match));
          end
        end
      end else begin
        line = {chan_cp_hdr[30:0], chan_cp_hdr[31]};
        read_presented[line] = cycle;
      end
    end
    presented = chan_cp_valid && !chan_cp_ready;

    if (chan_cp_valid && chan_cp_ready) begin
      logic [31:0] line;
      int s;
      int slot;
      slot = chan_cp_hdr[39:33];
      if (chan_cp_hdr[40]) begin
        line = chan_cp_hdr[30:0] * 3 + chan_cp_hdr[32:31];
        s = line[31:17];
        if (!next_write.exists(s)) begin
          next_write[s] = (s == resume_stripe) ? resume_offset : 0;
        end
        if (line[16:0] != next_write[s]) begin
          fail($sformatf("write of line %h, expected offset %h", line, next_write[s]));
        end
        next_write[s] = line[16:0] + 1;
        write_lines.push_back(line);
        writes++;
      end else begin
        line = {chan_cp_hdr[30:0], chan_cp_hdr[31]};
        s = line[31:17];
        if (!next_read.exists(s)) begin
          next_read[s] = (s == resume_stripe) ? resume_offset : 0;
        end
        if (line[16:0] != next_read[s]) begin
          fail($sformatf("read of line %h, expected offset %h", line, next_read[s]));
        end
        next_read[s] = line[16:0] + 1;
        if (slot_busy[slot]) begin
          fail($sformatf("read into busy slot %0d", slot));
        end
        slot_busy[slot] = 1'b1;
        pending_reads.push_back('{slot, line, 1'b0});
        bucket -= 64;
        if (bucket < 0) begin
          fail("reads beyond the pace");
          bucket = 0;
        end
        reads++;
      end
    end

    // write data
    if (chan_wd_valid && chan_wd_ready) begin
      beats++;
      write_beats.push_back(chan_wd_data);
      write_lasts.push_back(chan_wd_last);
    end
    while (write_lines.size() > 0 && write_beats.size() >= 2) begin
      logic [31:0] line;
      line = write_lines.pop_front();
      for (int b = 0; b < 2; b++) begin
        if (write_lasts.pop_front() != 1'(b)) begin
          fail("beat order");
        end
        if (write_beats.pop_front() !== beat_of(line, 1'(b))) begin
          fail($sformatf("data of line %h beat %0d", line, b));
        end
      end
      line_done[line] = 1'b1;
      if (line[16:0] == 17'h1ffff) begin
        stripe_complete[line[31:17]] = 1'b1;
      end
    end

    // read return
    chan_rd_valid <= 1'b0;
    if (pending_reads.size() > 0 && $urandom_range(99) < return_percent) begin
      int pick;
      pick = $urandom_range(pending_reads.size() - 1);
      chan_rd_valid <= 1'b1;
      chan_rd_tag <= 7'(pending_reads[pick].slot);
      chan_rd_last <= pending_reads[pick].first_sent;
      chan_rd_data <= beat_of(pending_reads[pick].line, pending_reads[pick].first_sent);
      if (pending_reads[pick].first_sent) begin
        slot_busy[pending_reads[pick].slot] = 1'b0;
        pending_reads.delete(pick);
      end else begin
        pending_reads[pick].first_sent = 1'b1;
      end
    end

    chan_cp_ready <= $urandom_range(99) < ready_percent;
    if (toggle_phase >= 0) begin
      chan_wd_ready <= cycle % 2 == toggle_phase;
    end else begin
      chan_wd_ready <= $urandom_range(99) < ready_percent;
    end
  end

  // table copies, four-phase with random delays
  logic [TABLE_WORD_W-1:0] table0 [256];
  logic [TABLE_WORD_W-1:0] table1 [256];
  int table_writes = 0;
  bit req_last = 1'b0;

  always @(posedge clk) begin
    if (tbl_req && !req_last && (tbl_ack0 || tbl_ack1)) begin
      fail("table request raised over a high acknowledge");
    end
    if (!tbl_req && req_last && !(tbl_ack0 && tbl_ack1)) begin
      fail("table request dropped early");
    end
    req_last = tbl_req;
    if (tbl_req && !tbl_ack0 && $urandom_range(3) == 0) begin
      table0[tbl_row] = tbl_word;
      tbl_ack0 <= 1'b1;
      table_writes++;
    end else if (!tbl_req && tbl_ack0 && $urandom_range(2) == 0) begin
      tbl_ack0 <= 1'b0;
    end
    if (tbl_req && !tbl_ack1 && $urandom_range(4) == 0) begin
      table1[tbl_row] = tbl_word;
      tbl_ack1 <= 1'b1;
    end else if (!tbl_req && tbl_ack1 && $urandom_range(1) == 0) begin
      tbl_ack1 <= 1'b0;
    end
  end

  function automatic logic [1:0] table_state(input int s);
    logic [TABLE_WORD_W-1:0] word;
    word = table0[s[14:7]];
    table_state = word[2 * s[6:0] +: 2];
    if (table1[s[14:7]][2 * s[6:0] +: 2] !== table_state) begin
      table_state = 2'b11;
    end
  endfunction

  // stream starts and frees
  stream_t [STREAMS-1:0] streams_last;
  int starts = 0;
  int frees = 0;
  int free_cycle [int];
  int live_count = 0;
  int live_most = 0;

  always @(posedge clk) begin
    live_count = 0;
    if (!rst_n) begin
      streams_last <= '0;
    end else begin
    for (int k = 0; k < STREAMS; k++) begin
      int s;
      s = streams[k].stripe;
      live_count += streams[k].live;
      if (streams[k].live && !streams_last[k].live && mode == MODE_MIGRATE) begin
        int bound;
        bound = (2 * (s + 1) + 2) / 3;
        if (s < bound) begin
          bound = s;
        end
        for (int b = resume_stripe; b < bound; b++) begin
          if (!complete(b)) begin
            fail($sformatf("stripe %0d started before stripe %0d is complete", s, b));
          end
        end
        starts++;
      end
      if (!streams[k].live && streams_last[k].live) begin
        if (!complete(s)) begin
          fail($sformatf("stream of stripe %0d freed before it is complete", s));
        end
        if (table_state(s) != STATE_NEW) begin
          fail($sformatf("stream of stripe %0d freed before its row says new", s));
        end
        if (stream_pending0[k] || stream_pending1[k]) begin
          fail("stream freed with parked entries");
        end
        free_cycle[s] = cycle;
        frees++;
      end
      if (streams[k].live && streams[k].done > streams[k].issue) begin
        fail("done pointer above issue pointer");
      end
    end
    if (live_count > live_most) begin
      live_most = live_count;
    end
    streams_last <= streams;
    end
  end

  task automatic configure(input logic [2:0] register, input logic [31:0] data);
    @(negedge clk);
    cfg_valid = 1'b1;
    cfg_reg = register;
    cfg_data = data;
    @(negedge clk);
    cfg_valid = 1'b0;
  endtask

  task automatic start_migration(input int stripe, input int offset);
    resume_stripe = stripe;
    resume_offset = offset;
    configure(3'd2, {15'(stripe), 17'(offset)});
    configure(3'd0, 32'd3);
  endtask

  task automatic wait_mode(input mode_t target, input int limit);
    int waited;
    waited = 0;
    while (mode != target && waited < limit) begin
      @(negedge clk);
      waited++;
    end
    if (mode != target) begin
      fail($sformatf("mode %0d not reached", target));
    end
  endtask

  task automatic check_fill();
    for (int s = 0; s < 32768; s++) begin
      logic [1:0] expected;
      expected = (s < resume_stripe) ? STATE_NEW : (s == resume_stripe) ? STATE_FLIGHT : STATE_OLD;
      if (table_state(s) != expected) begin
        fail($sformatf("fill left stripe %0d as %b", s, table_state(s)));
        break;
      end
    end
  endtask

  // lane probes held over a window of cycles
  task automatic hold_probe(input int lane, input int index, input logic write,
                            input logic decided, input logic old_map, input logic [31:0] line);
    lane_probe_t probe;
    probe.valid = 1'b1;
    probe.write = write;
    probe.decided = decided;
    probe.old_map = old_map;
    probe.line = line;
    if (lane == 0) begin
      probes0[index] = probe;
    end else begin
      probes1[index] = probe;
    end
  endtask

  initial begin
    int seed;

    if (!$value$plusargs("test=%s", test)) begin
      test = "end";
    end
    if ($value$plusargs("seed=%d", seed)) begin
      void'($urandom(seed));
    end
    repeat (5) @(negedge clk);
    rst_pin_n = 1'b1;
    repeat (5) @(negedge clk);
    if (mode != MODE_TWO || status != 32'd0 || status_valid) begin
      fail("reset state");
    end

    if (test == "end") begin
      // the last lines, to the end of the migration
      start_migration(32767, 17'h1ffff - 300);
      wait_mode(MODE_MIGRATE, 10000);
      check_fill();
      wait_mode(MODE_THREE, 20000);
      if (status != {8'd0, 16'd32768, 8'd3}) begin
        repeat (10) @(negedge clk);
      end
      if (status != {8'd0, 16'd32768, 8'd3}) begin
        fail($sformatf("status %h at the end", status));
      end
      if (table_state(32767) != STATE_NEW || table_state(32766) != STATE_NEW) begin
        fail("last row not new at the end");
      end
      if (writes != 301 || reads != 301) begin
        fail($sformatf("%0d reads and %0d writes", reads, writes));
      end
      // back to two-way and straight to three-way
      configure(3'd0, 32'd0);
      if (mode != MODE_TWO) begin
        fail("not back in two-way mode");
      end
      configure(3'd0, 32'd1);
      if (mode != MODE_THREE) begin
        fail("not in three-way mode");
      end
      configure(3'd0, 32'd3);
      if (mode != MODE_THREE) begin
        fail("control write in three-way mode started a migration");
      end

    end else if (test == "streams") begin
      // eight streams, a stripe end, a free and a restart, slow arbiter
      ready_percent = 70;
      return_percent = 40;
      start_migration(40, 17'h1ffff - 60);
      wait_mode(MODE_MIGRATE, 10000);
      check_fill();
      repeat (8000) @(negedge clk);
      if (!complete(40)) begin
        fail("stripe 40 not complete");
      end
      if (!free_cycle.exists(40)) begin
        fail("stream of stripe 40 not freed");
      end
      if (live_most != 8) begin
        fail($sformatf("at most %0d live streams", live_most));
      end
      if (starts != 8) begin
        fail($sformatf("%0d stream starts", starts));
      end
      if (status[23:8] != 16'd41) begin
        fail($sformatf("lowest incomplete stripe %0d", status[23:8]));
      end
      if (mode != MODE_MIGRATE) begin
        fail("migration left early");
      end

    end else if (test == "zero") begin
      // stripe 0, where a write lands on the old copy of a line of its own stripe
      ready_percent = 50;
      return_percent = 30;
      configure(3'd1, 32'd31);
      hold_probe(0, 0, 1'b1, 1'b0, 1'b0, 32'd0);
      hold_probe(0, 1, 1'b1, 1'b0, 1'b0, 32'd9);
      hold_probe(1, 1, 1'b0, 1'b0, 1'b0, 32'd2);
      start_migration(0, 0);
      wait_mode(MODE_MIGRATE, 10000);
      check_fill();

      // undecided requests hold neither the read of line 0 nor its write onto itself
      repeat (500) @(negedge clk);
      if (!read_presented.exists(0)) begin
        fail("read of line 0 held by an undecided lane write");
      end
      if (!write_presented.exists(0)) begin
        fail("write of line 0 onto its own old copy held by a lane request to it");
      end
      probes0[0] = '0;
      repeat (8000) @(negedge clk);
      if (writes < 600) begin
        fail($sformatf("only %0d writes", writes));
      end
      if (!write_presented.exists(3) || !read_presented.exists(9)) begin
        fail("undecided lane requests held the write of line 3 or the read of line 9");
      end
      probes0[1] = '0;
      probes1[1] = '0;
      if (starts != 0) begin
        fail("a stripe started beside stripe 0");
      end

    end else if (test == "pace") begin
      // copy rate at full pace and at pace 5
      start_migration(7, 0);
      wait_mode(MODE_MIGRATE, 10000);
      repeat (100) @(negedge clk);
      reads = 0;
      repeat (4000) @(negedge clk);
      if (reads < 990 || reads > 1002) begin
        fail($sformatf("%0d reads in 4000 cycles at pace 16", reads));
      end
      pace = 5;
      configure(3'd1, 32'd5);
      repeat (100) @(negedge clk);
      reads = 0;
      repeat (4000) @(negedge clk);
      if (reads < 305 || reads > 315) begin
        fail($sformatf("%0d reads in 4000 cycles at pace 5", reads));
      end
      $display("FIGURE copier_reads_at_pace_5 %0d", reads);

    end else if (test == "toggle") begin
      // full pace with the write-data ready high every other cycle, both phases
      return_percent = 100;
      start_migration(7, 0);
      wait_mode(MODE_MIGRATE, 10000);
      for (int phase = 0; phase < 2; phase++) begin
        toggle_phase = phase;
        repeat (300) @(negedge clk);
        beats = 0;
        repeat (4000) @(negedge clk);
        $display("FIGURE copier_beats_toggled_phase_%0d %0d", phase, beats);
        if (beats < 1980) begin
          fail($sformatf("%0d write beats in 4000 cycles with ready toggling from phase %0d", beats, phase));
        end
      end
      toggle_phase = -1;

    end else if (test == "probes") begin
      // lane requests that hold reads, writes and a stream free
      logic [31:0] base;
      logic [31:0] blocked_read;
      logic [31:0] blocked_write;
      logic [31:0] match;
      base = {15'd40, 17'd0};
      start_migration(40, 17'h1ffff - 100);
      blocked_read = base + 17'h1ffff - 80;
      blocked_write = base + 17'h1ffff - 95;
      match = 2 * (blocked_write / 3) + blocked_write % 3;
      if (blocked_write % 3 == 2) begin
        blocked_write = blocked_write + 1;
        match = 2 * (blocked_write / 3) + blocked_write % 3;
      end
      hold_probe(0, 3, 1'b1, 1'b1, 1'b1, blocked_read);
      hold_probe(1, 5, 1'b0, 1'b1, 1'b1, match);
      // undecided requests to the same lines hold neither
      hold_probe(0, 4, 1'b1, 1'b0, 1'b0, blocked_read);
      hold_probe(1, 6, 1'b0, 1'b0, 1'b0, match);
      stream_pending0[0] = 1'b1;
      wait_mode(MODE_MIGRATE, 10000);
      repeat (2000) @(negedge clk);
      if (read_presented.exists(blocked_read)) begin
        fail("read sent over a lane write of its line");
      end
      probes0[3] = '0;
      repeat (2000) @(negedge clk);
      if (write_presented.exists(blocked_write)) begin
        fail("write sent over a lane request to its old copy");
      end
      probes1[5] = '0;
      repeat (5000) @(negedge clk);
      if (!complete(40)) begin
        fail("stripe 40 not complete");
      end
      if (free_cycle.exists(40)) begin
        fail("stream freed with parked entries");
      end
      probes0[4] = '0;
      probes1[6] = '0;
      hold_probe(1, 0, 1'b0, 1'b0, 1'b0, base + 5);
      stream_pending0[0] = 1'b0;
      repeat (500) @(negedge clk);
      if (free_cycle.exists(40)) begin
        fail("stream freed over an undecided request of its stripe");
      end
      probes1[0] = '0;
      repeat (500) @(negedge clk);
      if (!free_cycle.exists(40)) begin
        fail("stream of stripe 40 not freed");
      end

    end else begin
      fail({"unknown test ", test});
    end

    // a core reset ends everything
    rst_pin_n = 1'b0;
    repeat (4) @(negedge clk);
    if (chan_cp_valid || chan_wd_valid || tbl_req) begin
      fail("valid high in reset");
    end
    rst_pin_n = 1'b1;
    repeat (4) @(negedge clk);
    if (mode != MODE_TWO || streams[0].live) begin
      fail("core reset left a migration");
    end

    $display("copier: %0d reads, %0d writes, %0d table writes, %0d starts, %0d frees, %0d live at most",
             reads, writes, table_writes, starts, frees, live_most);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
      $error("copier failed");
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
