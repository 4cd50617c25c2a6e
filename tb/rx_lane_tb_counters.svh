// Runs of the statistics counters: reads that clear, sums under polling, events met by an access

  localparam int MEET_STATUS_READ = 0;
  localparam int MEET_STATUS_WRITE = 1;
  localparam int MEET_WORDS_READ = 2;
  localparam int MEET_COUNT_READ = 3;

  // Every value read from a counter since the last rx reset, and the counts that an hclk reset
  // took away with the answers of reads already performed
  longint counter_reads [bit [15:0]];
  longint counter_lost [bit [15:0]];

  // words dropped since the FIFO was last empty with the reader stalled
  longint made_at_empty = 0;

  // offsets and outcomes of the meeting trials, by kind
  int meet_offset [4][$];
  int meet_value [4][$];
  int meet_settle = PAUSE_IDLE;
  int meet_delay = 1;
  int meet_base [4];

  function automatic string counter_name(bit [15:0] addr);
    case (addr)
      STATUS: return "STATUS";
      DROPPED_WORDS: return "DROPPED_WORDS";
      DROPPED_SYMBOLS: return "DROPPED_SYMBOLS";
      default: return "SYMBOL_COUNT";
    endcase
  endfunction

  function automatic void clear_ledger();
    foreach (counter_reads[addr]) counter_reads[addr] = 0;
    foreach (counter_lost[addr]) counter_lost[addr] = 0;
  endfunction

  // Read a counter with the lane quiet, which clears it and the model's copy, and enter the value
  // in the ledger.
  task automatic take_counter(bit [15:0] addr, output bit [31:0] data);
    read_ok(addr, data);
    counter_reads[addr] += data;
    if (addr == SYMBOL_COUNT) void'(model.read_symbol_count());
    if (addr == DROPPED_SYMBOLS) void'(model.read_dropped_symbols());
  endtask

  // Words dropped so far in this overrun: all that the packer made after the first 64.
  function automatic longint overrun_drops();
    longint made;
    made = expect_stream.words_made - made_at_empty;
    return made > 64 ? made - 64 : 0;
  endfunction

  // With nothing in flight, the reads of each counter add up to its events since the rx reset.
  task automatic check_ledger(string what);
    bit [31:0] data;
    pause_adc(PAUSE_IDLE);
    take_counter(SYMBOL_COUNT, data);
    check(counter_reads[SYMBOL_COUNT] + counter_lost[SYMBOL_COUNT] == model.symbols_started,
          $sformatf("%s: SYMBOL_COUNT reads add up to %0d (%0d more lost to hclk resets) against %0d symbol starts",
                    what, counter_reads[SYMBOL_COUNT], counter_lost[SYMBOL_COUNT], model.symbols_started));
    take_counter(DROPPED_SYMBOLS, data);
    check(counter_reads[DROPPED_SYMBOLS] == model.symbols_dropped,
          $sformatf("%s: DROPPED_SYMBOLS reads add up to %0d against %0d dropped symbols", what,
                    counter_reads[DROPPED_SYMBOLS], model.symbols_dropped));
  endtask

  // Poll a counter at every phase of the symbol schedule, by a read alone or by a read and then a
  // write of any value, and check that the reads and the final value add up to the events.
  // Each poll waits one word, which moves the symbol schedule one rx cycle against hclk, so the
  // polls meet the events at every rx cycle and not only at the 9 that hclk would give.
  task automatic poll_counter(bit [15:0] addr, bit then_write, int polls, string what);
    longint sum;
    longint events_before;
    longint events;
    bit [31:0] data;
    int reads_nonzero;
    ahb_item read_item;
    ahb_item write_item;

    // Start from a cleared counter, read and then written, as the software that polls so would.
    pause_adc(PAUSE_IDLE);
    take_counter(addr, data);
    if (then_write) write_ok(addr, 32'd0);
    events_before = (addr == DROPPED_WORDS) ? overrun_drops()
                  : (addr == DROPPED_SYMBOLS) ? model.symbols_dropped : model.symbols_started;
    resume_adc();

    // poll while the events come
    sum = 0;
    reads_nonzero = 0;
    for (int i = 0; i < polls; i++) begin
      adc_gap_left = 1;
      wait_phase((i * 13) % 36);
      read_item = bus_item(addr, 0);
      ahb_queue(read_item);
      if (then_write) begin
        write_item = bus_item(addr, 1, 32'(rng.next()));
        ahb_queue(write_item);
        ahb_wait(write_item);
        check(write_item.resp == RESP_OKAY, $sformatf("%s: %s answered %s", what, write_item.describe(),
                                                       resp_name(write_item.resp)));
      end else begin
        ahb_wait(read_item);
      end
      check(read_item.resp == RESP_OKAY, $sformatf("%s: %s answered %s", what, read_item.describe(),
                                                    resp_name(read_item.resp)));
      sum += read_item.rdata;
      counter_reads[addr] += read_item.rdata;
      if (read_item.rdata != 0) reads_nonzero++;
    end

    // settle, then read what is left
    pause_adc(PAUSE_IDLE);
    rx_wait(20);
    take_counter(addr, data);
    events = ((addr == DROPPED_WORDS) ? overrun_drops()
            : (addr == DROPPED_SYMBOLS) ? model.symbols_dropped : model.symbols_started) - events_before;
    $display("%s: %0d polls (%0d nonzero) add up to %0d, %0d left after them, %0d events, %0d lost", what, polls,
             reads_nonzero, sum, data, events, (sum + data < events) ? events - sum - data : 0);
    if (sum + data < events)
      fail($sformatf("%s: %0d of %0d events lost (reads %0d, final %0d)", what, events - sum - data, events, sum, data));
    else if (sum + data > events)
      fail($sformatf("%s: reads %0d and final %0d add up to more than the %0d events", what, sum, data, events));
    resume_adc();
  endtask

  // Writes of any value to the counters change nothing; an overflow stays until a write of 1.
  task automatic writes_do_nothing(string what);
    bit [31:0] expected_count;
    bit [31:0] data;
    longint words;
    pause_adc(PAUSE_IDLE);
    rx_wait(20);
    words = overrun_drops() - counter_reads[DROPPED_WORDS];
    expected_count = 32'(model.symbol_count);
    check(expected_count != 0 && words != 0, $sformatf("%s: counters at 0 before the writes", what));
    write_ok(DROPPED_WORDS, 32'h0000_0000);
    write_ok(DROPPED_WORDS, 32'hFFFF_FFFF);
    write_ok(DROPPED_SYMBOLS, 32'hFFFF_FFFF);
    write_ok(SYMBOL_COUNT, 32'h0000_0000);
    write_ok(SYMBOL_COUNT, 32'(rng.next()));
    write_ok(STATUS, 32'hFFFF_FFFE);
    take_counter(DROPPED_WORDS, data);
    check(data == 32'(words), $sformatf("%s: DROPPED_WORDS reads %0d after writes, expected %0d", what, data, words));
    take_counter(SYMBOL_COUNT, data);
    check(data == expected_count, $sformatf("%s: SYMBOL_COUNT reads %0d after writes, expected %0d", what, data,
                                            expected_count));
    take_counter(DROPPED_SYMBOLS, data);
    check(data == 0, $sformatf("%s: DROPPED_SYMBOLS reads %0d after writes", what, data));
    expect_register(STATUS, 32'd1, {what, ": STATUS after writes of 0 to bit 0"});
    take_counter(DROPPED_WORDS, data);
    check(data == 0, $sformatf("%s: DROPPED_WORDS reads %0d after the read that cleared it", what, data));
    resume_adc();
  endtask

  // Stall the reader with the FIFO empty, so that every word after the 64th is dropped.
  task automatic start_overrun(string what);
    bit [31:0] data;
    drain(what);
    take_counter(DROPPED_WORDS, data);
    check(data == 0, $sformatf("%s: DROPPED_WORDS reads %0d before the overrun", what, data));
    write_ok(STATUS, 32'd1);
    expect_register(STATUS, 32'd0, {what, ": STATUS before the overrun"});
    counter_reads[DROPPED_WORDS] = 0;
    made_at_empty = expect_stream.words_made;
    ready_mode = READY_NEVER;
    resume_adc();
    while (overrun_drops() < 8) @(posedge rx_clk);
  endtask

  // Let the 64 held words out, take the dropped ones off the expected stream and check the sum.
  task automatic end_overrun(string what);
    bit [31:0] data;
    longint dropped;
    longint popped_before;
    pause_adc(PAUSE_IDLE);
    rx_wait(20);
    take_counter(DROPPED_WORDS, data);
    dropped = overrun_drops();
    $display("%s: %0d words dropped, DROPPED_WORDS reads add up to %0d", what, dropped, counter_reads[DROPPED_WORDS]);
    check(counter_reads[DROPPED_WORDS] == dropped, $sformatf("%s: DROPPED_WORDS reads add up to %0d against %0d dropped",
                                                             what, counter_reads[DROPPED_WORDS], dropped));
    popped_before = words_popped;
    ready_mode = READY_ALWAYS;
    repeat (100) @(posedge host_clk);
    check(words_popped - popped_before == 64, $sformatf("%s: %0d words held by the full FIFO", what,
                                                        words_popped - popped_before));
    check(expect_stream.word.size() == dropped, $sformatf("%s: %0d words left against %0d dropped", what,
                                                          expect_stream.word.size(), dropped));
    repeat (dropped) begin
      void'(expect_stream.word.pop_front());
      void'(expect_stream.mask.pop_front());
      void'(expect_stream.index.pop_front());
    end
    write_ok(STATUS, 32'd1);
    resume_adc();
  endtask

  // The rx cycle of the hclk edge at which the bridge sends an access: a read goes at the edge
  // after its address phase is accepted, a write one edge later, once its data is taken.
  function automatic longint send_cycle(ahb_item item);
    longint edge_cycle;
    edge_cycle = item.accept_cycle + (item.write ? 2 : 1);
    if (!rx_at_hclk.exists(edge_cycle)) return -1;
    return rx_at_hclk[edge_cycle];
  endfunction

  // Complete one symbol, whose one word is dropped, and time one access against it. The offset
  // is the rx cycle of the symbol's completion less that at which the access was sent, so that one
  // offset puts the access's register cycle on the drop (or start) for reads and writes alike.
  task automatic meet_trial(int kind, int lead, int hclk_delay, output int offset, output int value);
    ahb_item item;
    longint completion;
    longint sent;
    bit [31:0] words;
    bit [31:0] count;
    bit [31:0] status;
    bit [15:0] addr;
    string what;
    addr = (kind == MEET_WORDS_READ) ? DROPPED_WORDS : (kind == MEET_COUNT_READ) ? SYMBOL_COUNT : STATUS;
    item = bus_item(addr, kind == MEET_STATUS_WRITE, 32'd1);
    completion = model.last_completion;

    // release one symbol, and the access some hclk cycles later
    @(posedge hclk);
    #0.1ns;
    fork
      begin
        rx_wait(lead);
        adc_hold = 0;
      end
    join_none
    repeat (hclk_delay) @(posedge hclk);
    #0.1ns;
    ahb_do(item);
    while (model.last_completion == completion) @(posedge rx_clk);
    completion = model.last_completion;
    rx_wait(meet_settle);
    sent = send_cycle(item);
    offset = int'(completion - sent);
    what = $sformatf("%s %s at offset %0d", counter_name(addr), item.write ? "write" : "read", offset);
    check(item.resp == RESP_OKAY, $sformatf("%s answered %s", what, resp_name(item.resp)));
    check(sent >= 0, $sformatf("%s: no rx cycle for its hclk edge", what));

    // what the trial left behind
    take_counter(DROPPED_WORDS, words);
    take_counter(SYMBOL_COUNT, count);
    read_ok(STATUS, status);
    write_ok(STATUS, 32'd1);
    value = int'(item.write ? status : item.rdata);
    meet_offset[kind].push_back(offset);
    meet_value[kind].push_back(value);

    // one drop and one start a trial, counted once
    if (kind == MEET_WORDS_READ) begin
      counter_reads[DROPPED_WORDS] += item.rdata;
      check(item.rdata + words == 1, $sformatf("%s: read %0d and %0d after it for one dropped word", what,
                                               item.rdata, words));
    end else begin
      check(words == 1, $sformatf("%s: DROPPED_WORDS reads %0d after one dropped word", what, words));
    end
    if (kind == MEET_COUNT_READ) begin
      counter_reads[SYMBOL_COUNT] += item.rdata;
      check(item.rdata + count == 1, $sformatf("%s: read %0d and %0d after it for one symbol start", what,
                                               item.rdata, count));
    end else begin
      check(count == 1, $sformatf("%s: SYMBOL_COUNT reads %0d after one symbol start", what, count));
    end
    if (kind != MEET_STATUS_WRITE)
      check(status == 1, $sformatf("%s: STATUS reads %0d after a dropped word", what, status));
  endtask

  // Aim a trial at an offset, correcting the aim from each trial's measured offset, which drifts
  // with the phase of hclk against rx_clk.
  task automatic meet_at(int kind, int target, output int offset, output int value);
    int lead;
    for (int attempt = 0; attempt < 4; attempt++) begin
      lead = target - meet_base[kind];
      if (lead < 0) begin
        fail($sformatf("offset %0d is out of reach of a %s trial", target, counter_name(kind == MEET_WORDS_READ ?
                       DROPPED_WORDS : kind == MEET_COUNT_READ ? SYMBOL_COUNT : STATUS)));
        return;
      end
      meet_trial(kind, lead, meet_delay, offset, value);
      meet_base[kind] = offset - lead;
      if (offset == target) return;
    end
  endtask

  // Narrow down the first offset at which a read misses its event, from an offset that saw it and
  // one that missed it.
  task automatic meet_bisect(int kind, int seen, int missed, output int threshold);
    int low;
    int high;
    int offset;
    int value;
    low = seen;
    high = missed;
    for (int guard = 0; guard < 12 && high - low > 1; guard++) begin
      meet_at(kind, low + (high - low) / 2, offset, value);
      if (offset <= low || offset >= high) continue;
      if (value == 1) low = offset;
      else high = offset;
    end
    threshold = high;
  endtask

  function automatic string meet_list(int kind);
    string text;
    text = "";
    foreach (meet_offset[kind][i]) text = $sformatf("%s %0d:%0d", text, meet_offset[kind][i], meet_value[kind][i]);
    return text;
  endfunction

  // The first offset of a kind at which the outcome is 0 for reads (the event comes in or after
  // the access's cycle) or 1 for the STATUS write; -1000 when the outcomes are not monotonic.
  function automatic int meet_threshold(int kind, string what);
    int low_max;
    int high_min;
    bit want;
    low_max = -100000;
    high_min = 100000;
    want = kind == MEET_STATUS_WRITE;
    foreach (meet_offset[kind][i]) begin
      if (meet_value[kind][i] == want) high_min = (meet_offset[kind][i] < high_min) ? meet_offset[kind][i] : high_min;
      else low_max = (meet_offset[kind][i] > low_max) ? meet_offset[kind][i] : low_max;
    end
    $display("%s, offset:outcome%s", what, meet_list(kind));
    if (low_max == -100000 || high_min == 100000) begin
      fail($sformatf("%s: the trials did not cross the event", what));
      return -1000;
    end
    if (low_max >= high_min) begin
      fail($sformatf("%s: outcomes not monotonic in the offset", what));
      return -1000;
    end
    if (high_min != low_max + 1) fail($sformatf("%s: no trial between offsets %0d and %0d", what, low_max, high_min));
    return high_min;
  endfunction

  // Find roughly where an event falls: back-to-back reads after one symbol, the offset of the first
  // that sees the event and that of the one before it.
  task automatic locate_event(bit [15:0] addr, output int seen, output int missed);
    ahb_item items [$];
    longint completion;
    bit [31:0] data;
    int found;
    completion = model.last_completion;
    @(posedge hclk);
    #0.1ns;
    adc_hold = 0;
    for (int i = 0; i < 14; i++) items.push_back(bus_item(addr, 0));
    foreach (items[i]) ahb_queue(items[i]);
    ahb_wait(items[items.size() - 1]);
    while (model.last_completion == completion) @(posedge rx_clk);
    completion = model.last_completion;
    rx_wait(PAUSE_IDLE);
    found = -1;
    foreach (items[i]) begin
      if (addr != STATUS) counter_reads[addr] += items[i].rdata;
      if (found < 0 && items[i].rdata != 0) found = i;
    end
    seen = 0;
    missed = 0;
    if (found > 0) begin
      seen = int'(completion - send_cycle(items[found]));
      missed = int'(completion - send_cycle(items[found - 1]));
    end
    check(found > 0, $sformatf("%s: reads every 7 hclk cycles from before the completion did not find the event (first seen %0d)",
                               counter_name(addr), found));
    take_counter(DROPPED_WORDS, data);
    take_counter(SYMBOL_COUNT, data);
    write_ok(STATUS, 32'd1);
  endtask

  // Complete one symbol on its own and clear what it left, so that the next starts on a boundary.
  task automatic settle_symbol();
    longint completion;
    bit [31:0] data;
    completion = model.last_completion;
    adc_hold = 0;
    while (model.last_completion == completion) @(posedge rx_clk);
    rx_wait(PAUSE_IDLE);
    take_counter(DROPPED_WORDS, data);
    take_counter(SYMBOL_COUNT, data);
    write_ok(STATUS, 32'd1);
  endtask

  // Set the hclk delay of the access so that the earliest offset needs no negative lead.
  task automatic aim_at(int seen);
    meet_delay = (36 - seen + 8 + 3) / 4 - 3;
    if (meet_delay < 1) meet_delay = 1;
    foreach (meet_base[kind]) meet_base[kind] = 36 - 4 * (meet_delay + (kind == MEET_STATUS_WRITE ? 4 : 3));
  endtask

  task automatic meet_events();
    int drop_seen;
    int drop_missed;
    int start_seen;
    int start_missed;
    int drop_at;
    int start_at;
    int offset;
    int value;
    int status_read_at;
    int status_write_at;
    int words_at;
    int count_at;
    foreach (meet_offset[kind]) begin
      meet_offset[kind].delete();
      meet_value[kind].delete();
    end
    log_hclk_edges = 1;
    hold_after_symbol = 1;

    // one symbol to settle on a symbol boundary, then locate the drop and the start
    pause_adc(PAUSE_IDLE);
    settle_symbol();
    locate_event(STATUS, drop_seen, drop_missed);
    locate_event(SYMBOL_COUNT, start_seen, start_missed);
    $display("a read sent %0d rx cycles after completion sees the drop and one %0d after misses it; for the start %0d and %0d",
             -drop_seen, -drop_missed, -start_seen, -start_missed);
    meet_settle = (-drop_seen > -start_seen ? -drop_seen : -start_seen) + 80;
    if (meet_settle < PAUSE_IDLE) meet_settle = PAUSE_IDLE;

    // the drop's cycle by STATUS reads, then a STATUS write and a DROPPED_WORDS read on it and before it
    aim_at(drop_seen);
    meet_bisect(MEET_STATUS_READ, drop_seen, drop_missed, drop_at);
    meet_at(MEET_STATUS_READ, drop_at - 1, offset, value);
    meet_at(MEET_STATUS_READ, drop_at, offset, value);
    for (int step = -1; step <= 0; step++) begin
      meet_at(MEET_STATUS_WRITE, drop_at + step, offset, value);
      meet_at(MEET_WORDS_READ, drop_at + step, offset, value);
    end

    // the start's cycle by SYMBOL_COUNT reads
    aim_at(start_seen);
    meet_bisect(MEET_COUNT_READ, start_seen, start_missed, start_at);
    meet_at(MEET_COUNT_READ, start_at - 1, offset, value);
    meet_at(MEET_COUNT_READ, start_at, offset, value);
    hold_after_symbol = 0;
    log_hclk_edges = 0;
    rx_at_hclk.delete();

    // a read in the event's cycle misses it, and a STATUS write in the drop's cycle keeps the overflow
    status_read_at = meet_threshold(MEET_STATUS_READ, "STATUS read against a drop");
    status_write_at = meet_threshold(MEET_STATUS_WRITE, "STATUS write against a drop");
    words_at = meet_threshold(MEET_WORDS_READ, "DROPPED_WORDS read against a drop");
    count_at = meet_threshold(MEET_COUNT_READ, "SYMBOL_COUNT read against a start");
    $display("event met at offset: STATUS read %0d, STATUS write %0d, DROPPED_WORDS read %0d, SYMBOL_COUNT read %0d",
             status_read_at, status_write_at, words_at, count_at);
    check(words_at == status_read_at, $sformatf("DROPPED_WORDS and STATUS reads meet the drop at offsets %0d and %0d",
                                               words_at, status_read_at));
    foreach (meet_offset[MEET_STATUS_WRITE][i]) begin
      if (meet_offset[MEET_STATUS_WRITE][i] != status_read_at) continue;
      $display("STATUS write of 1 in the cycle of a dropped word (offset %0d): overflow reads %0d after it",
               status_read_at, meet_value[MEET_STATUS_WRITE][i]);
      check(meet_value[MEET_STATUS_WRITE][i] == 1, "a word dropped in the cycle of a STATUS clear left overflow at 0");
    end
    check(status_write_at == status_read_at,
          $sformatf("a STATUS write keeps the overflow from offset %0d, a read sees the drop before offset %0d",
                    status_write_at, status_read_at));
  endtask

  // Sweep hresetn over a read of SYMBOL_COUNT with the lane quiet. A read that the register unit
  // performed has cleared the count even if its answer is lost, and the next read returns only
  // the starts after it.
  task automatic hreset_over_read(int cycle, ref int performed, ref int lost, ref int refused);
    ahb_item swept;
    bit [31:0] held;
    bit [31:0] after;
    bit [31:0] later;
    resume_adc();
    stream_symbols(1 + cycle % 2);
    pause_adc(PAUSE_IDLE);
    held = 32'(model.symbol_count);
    swept = bus_item(SYMBOL_COUNT, 0);
    ahb_queue(swept);
    wait (swept.issued);
    repeat (cycle) @(posedge hclk);
    #(AHB_DELAY + 0.1ns);
    hresetn = 0;
    hreset_hold = 17;
    wait (!hresetn);
    wait (hresetn);
    wait (swept.done);
    resume_adc();
    stream_symbols(1);
    pause_adc(PAUSE_IDLE);
    later = 32'(model.symbol_count) - held;
    take_counter(SYMBOL_COUNT, after);
    if (swept.resp == RESP_OKAY) begin
      performed++;
      counter_reads[SYMBOL_COUNT] += swept.rdata;
      check(swept.rdata == held && after == later,
            $sformatf("hresetn %0d hclk cycles into a read: answered %0d of %0d, then %0d of %0d later starts", cycle,
                      swept.rdata, held, after, later));
    end else if (after == later) begin
      lost++;
      counter_lost[SYMBOL_COUNT] += held;
    end else begin
      refused++;
      check(after == held + later, $sformatf("hresetn %0d hclk cycles into a read of %0d: the next read gives %0d, not %0d or %0d",
                                             cycle, held, after, later, held + later));
    end
  endtask

  // An rx reset in mid-read clears the counters; the read is answered with the count or refused.
  task automatic rx_reset_over_read(int cycle);
    ahb_item swept;
    bit [31:0] held;
    bit [31:0] data;
    int resp;
    resume_adc();
    stream_symbols(1);
    pause_adc(PAUSE_IDLE);
    held = 32'(model.symbol_count);
    swept = bus_item(SYMBOL_COUNT, 0);
    ahb_queue(swept);
    wait (swept.issued);
    repeat (cycle) @(posedge hclk);
    #(AHB_DELAY + 0.1ns);
    assert_rx_reset();
    #RESET_MINIMUM;
    @(negedge rx_clk);
    release_rx_reset();
    clear_ledger();
    wait (swept.done);
    check(swept.resp == RESP_ERROR || (swept.resp == RESP_OKAY && swept.rdata == held),
          $sformatf("rx reset %0d hclk cycles into a read of %0d: answered %s with %0d", cycle, held,
                    resp_name(swept.resp), swept.rdata));
    do begin
      ahb_read(CONFIG, data, resp);
    end while (resp != RESP_OKAY);
    expect_register(SYMBOL_COUNT, 32'd0, $sformatf("SYMBOL_COUNT after an rx reset %0d hclk cycles into its read", cycle));
    set_lane_ctrl(1, 0);
    stream_symbols(2);
    check_ledger($sformatf("after an rx reset %0d hclk cycles into a read", cycle));
  endtask

  // A host reset in mid-read leaves the read and the counters alone.
  task automatic host_reset_over_read(int cycle);
    ahb_item swept;
    bit [31:0] held;
    resume_adc();
    stream_symbols(1);
    pause_adc(PAUSE_IDLE);
    held = 32'(model.symbol_count);
    swept = bus_item(SYMBOL_COUNT, 0);
    ahb_queue(swept);
    wait (swept.issued);
    repeat (cycle) @(posedge hclk);
    #(AHB_DELAY + 0.1ns);
    assert_host_reset();
    #RESET_MINIMUM;
    release_host_reset();
    wait (swept.done);
    check(swept.resp == RESP_OKAY && swept.rdata == held,
          $sformatf("host reset %0d hclk cycles into a read of %0d: answered %s with %0d", cycle, held,
                    resp_name(swept.resp), swept.rdata));
    counter_reads[SYMBOL_COUNT] += swept.rdata;
    void'(model.read_symbol_count());
    expect_register(SYMBOL_COUNT, 32'd0, $sformatf("SYMBOL_COUNT after a host reset %0d hclk cycles into its read", cycle));
  endtask

  task automatic run_counters();
    int performed;
    int lost;
    int refused;
    int length;
    ahb_item probe;
    deadline = 150us;
    power_up();
    clear_ledger();

    // page 0 loads every tone; page 1 loads 16 tones with 4 bits, so that a symbol makes one word
    choose_loading(1);
    foreach (nb_page[1][tone]) begin
      nb_page[1][tone] = 0;
      gain_page[1][tone] = GAIN_NOMINAL;
    end
    for (int lane = 0; lane < 4; lane++) begin
      for (int c = 1; c <= 4; c++) nb_page[1][tone_of(lane, c)] = 4;
    end
    use_page1 = 1;
    init_lane(1);
    adc_streaming = 1;
    set_lane_ctrl(1, 0);
    stream_symbols(3);

    $display("%0.0f ns: SYMBOL_COUNT polled while streaming", $realtime / 1ns);
    poll_counter(SYMBOL_COUNT, 0, 36, "SYMBOL_COUNT polled by read");
    poll_counter(SYMBOL_COUNT, 1, 36, "SYMBOL_COUNT polled by read then write");
    poll_counter(DROPPED_SYMBOLS, 0, 4, "DROPPED_SYMBOLS polled by read");
    poll_counter(DROPPED_SYMBOLS, 1, 4, "DROPPED_SYMBOLS polled by read then write");
    check_ledger("streaming");

    $display("%0.0f ns: DROPPED_WORDS polled in an overrun", $realtime / 1ns);
    start_overrun("overrun polled by read");
    poll_counter(DROPPED_WORDS, 0, 36, "DROPPED_WORDS polled by read in an overrun");
    expect_register(STATUS, 32'd1, "STATUS after the overrun");
    resume_adc();
    stream_symbols(2);
    writes_do_nothing("counters written in an overrun");

    $display("%0.0f ns: accesses in the cycle of a drop and of a start", $realtime / 1ns);
    request_swap();
    stream_symbols(2);
    meet_events();
    check_ledger("after the sweeps");
    request_swap();
    stream_symbols(2);
    end_overrun("overrun polled by read");

    start_overrun("overrun polled by read then write");
    poll_counter(DROPPED_WORDS, 1, 36, "DROPPED_WORDS polled by read then write in an overrun");
    end_overrun("overrun polled by read then write");
    check_ledger("after the overruns");

    $display("%0.0f ns: hresetn over a read", $realtime / 1ns);
    probe = bus_item(SYMBOL_COUNT, 0);
    ahb_do(probe);
    counter_reads[SYMBOL_COUNT] += probe.rdata;
    length = probe.wait_states + 1;
    performed = 0;
    lost = 0;
    refused = 0;
    for (int cycle = 0; cycle <= length + 1; cycle++) hreset_over_read(cycle, performed, lost, refused);
    $display("hresetn over a read of %0d hclk cycles: %0d answered, %0d performed with the answer lost, %0d dropped",
             length, performed, lost, refused);
    check(lost > 0 && performed > 0 && refused > 0, "the hresetn sweep did not reach every outcome of a read");
    check_ledger("after the hresetn sweep");

    $display("%0.0f ns: host and rx resets over a read", $realtime / 1ns);
    for (int cycle = 0; cycle <= length + 1; cycle += 3) host_reset_over_read(cycle);
    check_ledger("after the host resets");
    for (int cycle = 1; cycle <= length; cycle += 3) rx_reset_over_read(cycle);
    drain("counters");
    check_ledger("counters");
  endtask
