// Runs of the resets: each alone and together in traffic, and swept over one transfer

  // After the rx reset ends, transfers are refused until hclk sees the release 4 to 6 cycles later.
  task automatic poll_after_rx_release(longint released, string what);
    ahb_item items [$];
    bit okay_seen;
    items.push_back(bus_item(STEP, 1, 32'h33));
    for (int i = 0; i < 11; i++) items.push_back(bus_item(CONFIG, 0));
    foreach (items[i]) ahb_queue(items[i]);
    ahb_wait(items[items.size() - 1]);
    okay_seen = 0;
    foreach (items[i]) begin
      if (items[i].resp == RESP_OKAY) okay_seen = 1;
      if (items[i].accept_cycle <= released + 3)
        check(items[i].resp == RESP_ERROR, $sformatf("%s: %s accepted %0d hclk cycles after the rx reset ended answered %s",
                                                     what, items[i].describe(), items[i].accept_cycle - released,
                                                     resp_name(items[i].resp)));
      if (items[i].accept_cycle >= released + 9 || okay_seen)
        check(items[i].resp == RESP_OKAY, $sformatf("%s: %s accepted %0d hclk cycles after the rx reset ended answered %s",
                                                    what, items[i].describe(), items[i].accept_cycle - released,
                                                    resp_name(items[i].resp)));
      if (items[i].resp == RESP_OKAY && !items[i].write)
        check(items[i].rdata == TAPS, $sformatf("%s: CONFIG read %h", what, items[i].rdata));
    end
    check(items[0].resp == RESP_ERROR, $sformatf("%s: write in the first cycle after the rx reset answered %s", what,
                                                 resp_name(items[0].resp)));
    expect_register(STEP, 32'h88, {what, ": STEP after a refused write"});
  endtask

  // Hold the FIFO with words in it, so that a host reset can be seen to empty it.
  task automatic fill_then_host_reset(realtime length, string what);
    longint skipped_before;
    ready_mode = READY_NEVER;
    while (expect_stream.word.size() < 4) @(posedge rx_clk);
    rx_wait(PAUSE_IDLE);
    skipped_before = words_skipped;
    check(fec_valid, {what, ": no word waiting before the host reset"});
    #(align_release(length, host_edge_time, HOST_PERIOD));
    assert_host_reset();
    fork
      begin
        bit [31:0] data;
        read_ok(CONFIG, data);
      end
    join_none
    #length;
    release_host_reset();
    ready_mode = READY_ALWAYS;
    stream_symbols(3);
    check(words_skipped - skipped_before >= 4, $sformatf("%s: only %0d words lost to the host reset", what,
                                                         words_skipped - skipped_before));
    check(words_skipped - skipped_before <= host_reset_loss_limit,
          $sformatf("%s: %0d words lost, but only %0d were made before the reset ended", what,
                    words_skipped - skipped_before, host_reset_loss_limit));
    expect_register(DROPPED_WORDS, 32'd0, {what, ": DROPPED_WORDS"});
    expect_register(STATUS, 32'd0, {what, ": STATUS"});
  endtask

  task automatic rx_reset_in_traffic(realtime length, string what);
    ahb_item transfer;
    bit [31:0] earlier;
    bit [31:0] after;
    longint released;
    earlier = 32'(rng.next()) & 32'h1F_FFFF;
    write_ok(table_address(0, 1, 20), earlier);
    transfer = bus_item(table_address(0, 1, 20), 1, earlier ^ 32'h1_5A5A);
    ahb_queue(transfer);
    wait (transfer.issued);
    @(posedge hclk);
    #(align_release(length, rx_edge_time, rx_period));
    assert_rx_reset();
    #length;
    release_rx_reset();
    released = hclk_cycle;
    poll_after_rx_release(released, what);
    read_ok(table_address(0, 1, 20), after);
    if (transfer.resp == RESP_OKAY)
      check(after == transfer.wdata, $sformatf("%s: write answered OKAY across the reset is missing (%h)", what, after));
    else
      check(after == earlier || after == transfer.wdata, $sformatf("%s: word %h after a refused write of %h over %h", what,
                                                                    after, transfer.wdata, earlier));
    model.table_word[0][52] = after[20:0];
    check_reset_values(what);
    set_lane_ctrl(1, 1);
    stream_symbols(3);
  endtask

  task automatic hreset_in_traffic(int cycles, string what);
    ahb_item transfer;
    ahb_item items [$];
    bit [31:0] data;
    transfer = bus_item(table_address(1, 1, 21), 1, 32'(rng.next()) & 32'h1F_FFFF);
    ahb_queue(transfer);
    wait (transfer.issued);
    fork
      hreset_pulse(cycles);
    join_none
    wait (!hresetn);
    items.push_back(bus_item(table_address(1, 1, 21), 1, 32'h0_BEEF));
    items.push_back(bus_item(table_address(1, 1, 21), 0));
    foreach (items[i]) ahb_queue(items[i]);
    ahb_wait(items[1]);
    check(items[0].resp == RESP_OKAY && items[1].resp == RESP_OKAY && items[1].rdata == 32'h0_BEEF,
          $sformatf("%s: first transfers after hresetn answered %s, %s, read %h", what, resp_name(items[0].resp),
                    resp_name(items[1].resp), items[1].rdata));
    rx_wait(100);
    read_ok(table_address(1, 1, 21), data);
    check(data == 32'h0_BEEF, $sformatf("%s: a transfer from earlier hresetn ran late (word %h)", what, data));
    model.table_word[1][53] = 21'h0_BEEF;
  endtask

  // An rx reset at any point of the schedule must leave nothing behind: the symbols after it are
  // compared word for word, so a symbol or tone made up from a partly cleared pipeline shows.
  task automatic rx_reset_at_phase(int phase);
    int resp;
    resume_adc();
    stream_symbols(2);
    wait_phase(phase);
    rx_reset_pulse(RESET_MINIMUM);
    do begin
      bit [31:0] data;
      ahb_read(CONFIG, data, resp);
    end while (resp != RESP_OKAY);
    set_lane_ctrl(1, 1);
    stream_symbols(3);
    drain($sformatf("rx reset at symbol phase %0d", phase));
  endtask

  task automatic run_resets();
    longint released;
    deadline = 150us;
    adc_junk = 1;
    start_lane(0, 'h88, 1);
    stream_symbols(3);

    $display("rx reset alone in traffic and in a transfer");
    rx_reset_in_traffic(47ns, "rx reset");
    $display("host reset alone");
    fill_then_host_reset(43ns, "host reset");
    $display("hresetn alone");
    hreset_in_traffic(19, "hresetn");
    stream_symbols(2);

    $display("each reset alone for exactly the minimum");
    rx_reset_in_traffic(RESET_MINIMUM, "minimum rx reset");
    fill_then_host_reset(RESET_MINIMUM, "minimum host reset");
    hreset_in_traffic(16, "minimum hresetn");
    stream_symbols(2);

    $display("all resets together for exactly the minimum");
    ready_mode = READY_RANDOM;
    ready_percent = 50;
    fork
      all_reset_pulse(16);
    join_none
    wait (!hresetn);
    wait (hresetn);
    released = hclk_cycle;
    poll_after_rx_release(released, "all resets");
    check_reset_values("after all resets");
    set_lane_ctrl(1, 1);
    stream_symbols(3);

    $display("rx reset at every phase of the symbol schedule");
    ready_mode = READY_ALWAYS;
    for (int phase = 0; phase < 36; phase++) rx_reset_at_phase(phase);
    resume_adc();
    stream_symbols(2);
    drain("resets");
    check_counters("resets");
  endtask

  // Sweep one reset over every cycle of one transfer; each access runs once or is refused.
  task automatic sweep_one(bit rx_kind, bit wide, int cycle, string what);
    ahb_item swept;
    ahb_item items [$];
    bit [45:0] earlier;
    bit [45:0] value;
    bit [45:0] after;
    bit [15:0] addr;
    int resp;
    addr = wide ? errpow_address(cycle % 4, 10 + cycle) : table_address(cycle % 4, 1, 10 + cycle);
    earlier = wide ? random46() : 46'(rng.next() & 64'h1F_FFFF);
    value = wide ? random46() : 46'(rng.next() & 64'h1F_FFFF);
    if (wide) begin
      write46(addr, earlier);
      write_ok(addr, value[31:0]);
      swept = bus_item(addr + 16'd4, 1, {18'd0, value[45:32]});
    end else begin
      write_ok(addr, earlier[31:0]);
      swept = bus_item(addr, 1, value[31:0]);
    end
    ahb_queue(swept);
    wait (swept.issued);
    repeat (cycle) @(posedge hclk);
    #(AHB_DELAY + 0.1ns);
    if (rx_kind) begin
      assert_rx_reset();
      #RESET_MINIMUM;
      @(negedge rx_clk);
      release_rx_reset();
      wait (swept.done);
      do begin
        bit [31:0] data;
        ahb_read(CONFIG, data, resp);
      end while (resp != RESP_OKAY);
    end else begin
      hresetn = 0;
      hreset_hold = 17;
      wait (!hresetn);
    end
    if (wide) begin
      items.push_back(bus_item(addr, 0));
      items.push_back(bus_item(addr + 16'd4, 0));
    end else begin
      items.push_back(bus_item(addr, 0));
    end
    foreach (items[i]) ahb_queue(items[i]);
    ahb_wait(items[items.size() - 1]);
    after = wide ? {items[1].rdata[13:0], items[0].rdata} : 46'(items[0].rdata);
    if (swept.resp == RESP_OKAY)
      check(after == value, $sformatf("%s, cycle %0d: %s answered OKAY but the word holds %h", what, cycle,
                                      swept.describe(), after));
    else if (swept.resp == RESP_ERROR)
      check(after == earlier, $sformatf("%s, cycle %0d: %s answered ERROR but the word holds %h, not %h", what, cycle,
                                        swept.describe(), after, earlier));
    else
      check(after == value || after == earlier, $sformatf("%s, cycle %0d: %s answered %s over %h, and the word holds %h",
                                                         what, cycle, swept.describe(), resp_name(swept.resp), earlier, after));
    foreach (items[i]) check(items[i].resp == RESP_OKAY, $sformatf("%s, cycle %0d: read back answered %s", what, cycle,
                                                                  resp_name(items[i].resp)));

    // a later write stays: the swept access never runs a second time
    value = wide ? random46() : 46'(rng.next() & 64'h1F_FFFF);
    if (wide) write46(addr, value);
    else write_ok(addr, value[31:0]);
    rx_wait(160);
    if (wide) read46(addr, after);
    else begin
      bit [31:0] data;
      read_ok(addr, data);
      after = 46'(data);
    end
    check(after == value, $sformatf("%s, cycle %0d: word %h after a later write of %h", what, cycle, after, value));
  endtask

  // Cut one access with an rx reset that falls a set time after its address phase. An access answered
  // ERROR must leave its target as it was, and one that changed its target must be answered OKAY.
  localparam int CUT_STEPS = 24;
  localparam realtime CUT_STEP = 0.6ns;
  localparam int CUT_KINDS = 6;

  int cut_okay [CUT_KINDS];
  int cut_refused [CUT_KINDS];
  int cut_changed [CUT_KINDS];
  int cut_mismatch [CUT_KINDS];

  function automatic string cut_name(int kind);
    case (kind)
      0: return "coefficient commit";
      1: return "tone state commit";
      2: return "error power clear";
      3: return "table write";
      4: return "error power read";
      default: return "STEP write";
    endcase
  endfunction

  task automatic cut_access(int kind, int step, int pass);
    ahb_item cut;
    bit [15:0] addr;
    bit [45:0] earlier;
    bit [45:0] value;
    bit [45:0] after;
    bit [31:0] data;
    bit changed;
    int lane;
    int tap;
    int index;
    int resp;
    string what;
    lane = (step + pass) % 4;
    tap = (kind == 0) ? (step + pass * 3) % TAPS : 0;
    index = (7 * step + 13 * pass) % 32;

    // set the target and queue the cut access
    case (kind)
      0, 1, 2, 4: begin
        addr = word_address(kind == 0 ? KIND_COEF : kind == 1 ? KIND_STATE : KIND_ERRPOW, lane, tap, index);
        earlier = random46() | 46'd1;
        value = (kind == 2) ? '0 : ~earlier;
        write46(addr, earlier);
        if (kind == 4) begin
          cut = bus_item(addr, 0);
        end else begin
          write_ok(addr, value[31:0]);
          cut = bus_item(addr + 16'd4, 1, {18'd0, value[45:32]});
        end
      end
      3: begin
        addr = table_address(lane, pass % 2, index);
        earlier = 46'(rng.next() & 64'h1F_FFFF);
        value = earlier ^ 46'h1_5A5A;
        write_ok(addr, earlier[31:0]);
        cut = bus_item(addr, 1, value[31:0]);
      end
      default: begin
        addr = STEP;
        earlier = 46'h88;
        value = 46'h3C;
        cut = bus_item(addr, 1, value[31:0]);
      end
    endcase
    ahb_queue(cut);
    wait (cut.issued);
    @(posedge hclk);
    #(step * CUT_STEP);
    assert_rx_reset();
    #RESET_MINIMUM;
    @(negedge rx_clk);
    release_rx_reset();
    wait (cut.done);
    do begin
      ahb_read(CONFIG, data, resp);
    end while (resp != RESP_OKAY);
    what = $sformatf("%s cut %0.1f ns after its address phase", cut_name(kind), step * CUT_STEP / 1ns);

    // read the target back
    case (kind)
      0, 1, 2, 4: begin
        read46(addr, after);
        check(after == earlier || (kind != 4 && after == value),
              $sformatf("%s: word %h, neither %h nor %h", what, after, earlier, value));
        changed = after != earlier;
        if (kind == 4 && cut.resp == RESP_OKAY)
          check(cut.rdata == earlier[31:0], $sformatf("%s: answered OKAY with %h, word %h", what, cut.rdata, earlier));
        set_model_word(kind == 0 ? KIND_COEF : kind == 1 ? KIND_STATE : KIND_ERRPOW, lane, tap, index, after);
      end
      3: begin
        read_ok(addr, data);
        after = 46'(data);
        check(after == earlier || after == value, $sformatf("%s: word %h, neither %h nor %h", what, after, earlier, value));
        changed = after != earlier;
        model.table_word[lane][32 * (pass % 2) + index] = after[20:0];
      end
      default: begin
        expect_register(STEP, 32'h88, {what, ": STEP after the reset"});
        changed = 0;
      end
    endcase

    // tally and judge the answer against the target
    check(cut.resp == RESP_OKAY || cut.resp == RESP_ERROR, $sformatf("%s: answered %s", what, resp_name(cut.resp)));
    if (cut.resp == RESP_OKAY) cut_okay[kind]++;
    else cut_refused[kind]++;
    if (changed) cut_changed[kind]++;
    if (changed != (cut.resp == RESP_OKAY) && kind <= 3) begin
      cut_mismatch[kind]++;
      fail($sformatf("%s: answered %s, word %s (%h over %h)", what, resp_name(cut.resp), changed ? "changed" : "kept",
                     after, earlier));
    end
  endtask

  task automatic cut_sweep();
    for (int kind = 0; kind < CUT_KINDS; kind++) begin
      cut_okay[kind] = 0;
      cut_refused[kind] = 0;
      cut_changed[kind] = 0;
      cut_mismatch[kind] = 0;
      for (int pass = 0; pass < (kind == 0 ? 2 : 1); pass++) begin
        for (int step = 0; step < CUT_STEPS; step++) cut_access(kind, step, pass);
      end
      $display("%s cut by an rx reset: %0d OKAY, %0d ERROR, %0d changed the target, %0d answered against it",
               cut_name(kind), cut_okay[kind], cut_refused[kind], cut_changed[kind], cut_mismatch[kind]);
    end
  endtask

  task automatic run_reset_sweep();
    ahb_item probe;
    int length;
    deadline = 300us;
    power_up();
    probe = bus_item(table_address(0, 1, 0), 1, 32'h5);
    ahb_do(probe);
    length = probe.wait_states + 1;
    $display("a table write takes %0d hclk cycles", length);
    for (int kind = 0; kind < 2; kind++) begin
      for (int wide = 0; wide < 2; wide++) begin
        for (int cycle = 0; cycle <= length + 1; cycle++)
          sweep_one(kind == 1, wide == 1, cycle, $sformatf("%s sweep, %s write", kind ? "rx reset" : "hresetn",
                                                          wide ? "46-bit" : "table"));
      end
    end
    cut_sweep();
  endtask
