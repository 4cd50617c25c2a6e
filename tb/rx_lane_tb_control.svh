// Runs of the registers and the AHB port: lane disabled, bus cases

  task automatic check_reset_values(string what);
    expect_register(LANE_CTRL, 32'd0, {what, ": LANE_CTRL"});
    expect_register(OFFSET, 32'd0, {what, ": OFFSET"});
    expect_register(STEP, 32'h88, {what, ": STEP"});
    expect_register(BIT_SWAP, 32'd0, {what, ": BIT_SWAP"});
    expect_register(STATUS, 32'd0, {what, ": STATUS"});
    expect_register(DROPPED_WORDS, 32'd0, {what, ": DROPPED_WORDS"});
    expect_register(DROPPED_SYMBOLS, 32'd0, {what, ": DROPPED_SYMBOLS"});
    expect_register(SYMBOL_COUNT, 32'd0, {what, ": SYMBOL_COUNT"});
    expect_register(CONFIG, 32'(TAPS), {what, ": CONFIG"});
  endtask

  function automatic bit [45:0] random46();
    return 46'(rng.next());
  endfunction

  task automatic seed_and_read(int kind, int lane, int tap, int index);
    bit [45:0] value;
    bit [45:0] readback;
    value = random46();
    write46(word_address(kind, lane, tap, index), value);
    if (kind == KIND_COEF) model.coef[lane][tap][index] = value;
    else if (kind == KIND_STATE) model.commit_state(lane, index, value);
    else model.errpow[lane][index] = value;
    read46(word_address(kind, lane, tap, index), readback);
    check(readback == value, $sformatf("%s lane %0d tap %0d index %0d written %h, reads %h", kind_name(kind), lane, tap,
                                       index, value, readback));
  endtask

  task automatic run_disabled();
    bit [31:0] data;
    bit [45:0] value;
    bit [45:0] readback;
    int lane;
    int c;
    deadline = 100us;
    power_up();
    check_reset_values("after reset");

    // registers keep their own bits only
    write_ok(LANE_CTRL, 32'hFFFF_FFFE);
    expect_register(LANE_CTRL, 32'd2, "LANE_CTRL with freeze set");
    write_ok(LANE_CTRL, 32'd0);
    write_ok(OFFSET, 32'd287);
    expect_register(OFFSET, 32'd287, "OFFSET 287");
    write_ok(OFFSET, 32'd0);
    model.write_offset(0);
    write_ok(STEP, 32'hFFFF_FF5A);
    expect_register(STEP, 32'h5A, "STEP");
    write_ok(STEP, 32'h88);
    write_ok(STATUS, 32'hFFFF_FFFF);
    write_ok(DROPPED_WORDS, 32'hFFFF_FFFF);
    write_ok(DROPPED_SYMBOLS, 32'hFFFF_FFFF);
    write_ok(SYMBOL_COUNT, 32'hFFFF_FFFF);
    check_reset_values("after register writes");

    // every memory type, both table pages and every tap
    for (int lane_index = 0; lane_index < 4; lane_index++) begin
      for (int page = 0; page < 2; page++) begin
        for (int i = 0; i < 2; i++) begin
          c = rng.below(32);
          data = 32'(rng.next());
          write_ok(table_address(lane_index, page, c), data);
          model.table_word[lane_index][32 * page + c] = data[20:0];
          expect_register(table_address(lane_index, page, c), {11'd0, data[20:0]}, "table word");
        end
      end
      for (int tap = 0; tap < TAPS; tap++) seed_and_read(KIND_COEF, lane_index, tap, rng.below(32));
      seed_and_read(KIND_STATE, lane_index, 0, rng.below(32));
      seed_and_read(KIND_ERRPOW, lane_index, 0, rng.below(32));
    end

    // the holding registers are shared by all 46-bit words
    value = random46();
    read46(coef_address(0, 0, 3), readback);
    write_ok(coef_address(0, 0, 3), value[31:0]);
    write_ok(errpow_address(1, 7) + 16'd4, {18'd0, value[45:32]});
    model.errpow[1][7] = value;
    expect_word(KIND_ERRPOW, 1, 0, 7, "commit through the shared write holding register");
    read46(coef_address(0, 0, 3), value);
    check(value == readback, "a low-half write changed its own word");
    value = random46();
    write46(state_address(2, 9), value);
    model.commit_state(2, 9, value);
    read_ok(state_address(2, 9), data);
    read_ok(coef_address(3, TAPS - 1, 20) + 16'd4, data);
    check(data == {18'd0, model.state[2][9][45:32]}, $sformatf("high half read %h, not the held half of the last low read",
                                                               data));

    // load the lane and stream
    choose_loading(0);
    init_lane(0);
    adc_streaming = 1;
    set_lane_ctrl(1, 0);
    stream_symbols(4);

    // host accesses with the lane disabled while the words keep coming
    set_lane_ctrl(0, 0);
    rx_wait(PAUSE_IDLE);
    for (int i = 0; i < 3; i++) begin
      pick_loaded(lane, c);
      value = model.make_state(rng.range(-2000, 2000), rng.range(-2000, 2000), 2 * rng.below(4) - 3,
                               2 * rng.below(2) - 1);
      write46(state_address(lane, c), value);
      model.commit_state(lane, c, value);
      expect_word(KIND_STATE, lane, 0, c, "tone state written whole while disabled");
    end
    pick_loaded(lane, c);
    value = model.make_coef(COEF_UNITY - rng.below(1 << 18), rng.range(-(1 << 16), 1 << 16));
    write46(coef_address(lane, 0, c), value);
    model.coef[lane][0][c] = value;
    pick_loaded(lane, c);
    model.table_word[lane][c] = model.make_table(GAIN_NOMINAL, rng.range(1, 6));
    write_ok(table_address(lane, 0, c), {11'd0, model.table_word[lane][c]});
    expect_register(table_address(lane, 0, c), {11'd0, model.table_word[lane][c]}, "table word while disabled");
    expect_register(SYMBOL_COUNT, 32'(model.read_symbol_count()), "SYMBOL_COUNT while disabled");
    set_offset(0);
    set_lane_ctrl(1, 0);
    stream_symbols(4);
    pause_adc(PAUSE_IDLE);
    spot_check_words(3, "after the lane was enabled again");
    resume_adc();
    stream_symbols(2);
    drain("disabled");
    check_counters("disabled");
  endtask

  // bus cases

  function automatic ahb_item bus_item(bit [15:0] addr, bit write, bit [31:0] data = '0, bit [2:0] size = 3'd2,
                                       bit [1:0] trans = HTRANS_NONSEQ);
    ahb_item item = new(addr, write, data, size, trans);
    return item;
  endfunction

  task automatic bad_access(bit [15:0] addr, bit [2:0] size, string what);
    expect_error(bus_item(addr, 0, 0, size), what);
    expect_error(bus_item(addr, 1, 32'(rng.next()), size), what);
  endtask

  // Queue transfers during a reset of hclk so that the first starts in the first cycle after it.
  task automatic first_after_hreset(bit shared, bit [31:0] step_value);
    ahb_item items [$];
    longint released;
    fork
      hreset_pulse(16, shared);
    join_none
    wait (!hresetn);
    items.push_back(bus_item(STEP, 1, step_value));
    items.push_back(bus_item(STEP, 0));
    items.push_back(bus_item(table_address(2, 1, 30), 1, step_value ^ 32'h15));
    items.push_back(bus_item(table_address(2, 1, 30), 0));
    foreach (items[i]) ahb_queue(items[i]);
    wait (hresetn);
    released = hclk_cycle;
    ahb_wait(items[3]);
    check(items[0].address_cycle == released, $sformatf("first transfer after hresetn started %0d cycles late",
                                                         items[0].address_cycle - released));
    foreach (items[i]) check(items[i].resp == RESP_OKAY, $sformatf("%s after hresetn%s answered %s", items[i].describe(),
                                                                   shared ? " on a shared bus" : "", resp_name(items[i].resp)));
    check(items[1].rdata == (step_value & 32'hFF), $sformatf("STEP read in the first cycles after hresetn gave %h",
                                                            items[1].rdata));
    check(items[3].rdata == ((step_value ^ 32'h15) & 32'h1F_FFFF), "table word read after hresetn wrong");
    model.table_word[2][62] = 21'(step_value ^ 32'h15);
    expect_register(STEP, step_value & 32'hFF, "STEP written in the first cycle after hresetn");
  endtask

  task automatic run_ahb();
    ahb_item items [$];
    bit [15:0] unmapped [$];
    bit [45:0] taps_before [TAPS];
    bit [45:0] value;
    bit [31:0] data;
    deadline = 100us;
    power_up();

    // sizes other than a word, and unaligned addresses
    for (int size = 0; size < 8; size++) if (size != 2) bad_access(STEP, 3'(size), "non-word size");
    for (int offset = 1; offset < 4; offset++) begin
      bad_access(STEP + 16'(offset), 3'd2, "unaligned address");
      bad_access(coef_address(1, 2, 3) + 16'(offset), 3'd2, "unaligned address");
    end
    expect_register(STEP, 32'h88, "STEP after refused writes");

    // unmapped addresses and taps beyond the build
    unmapped = '{16'h0024, 16'h0028, 16'h0080, 16'h0FFC, 16'h1400, 16'h1FFC, 16'h2400, 16'h27FC, 16'h2C00, 16'h3000,
                 16'h3FFC, 16'h8000, 16'hC000, 16'hFFFC};
    foreach (unmapped[i]) bad_access(unmapped[i], 3'd2, "unmapped address");
    for (int tap = 0; tap < TAPS; tap++) begin
      taps_before[tap] = random46();
      write46(coef_address(1, tap, 5), taps_before[tap]);
    end
    value = random46();
    write_ok(coef_address(2, 0, 9), value[31:0]);
    for (int tap = TAPS; tap < 16; tap++) begin
      bad_access(coef_address(1, tap, 5), 3'd2, "tap beyond TAPS");
      bad_access(coef_address(1, tap, 5) + 16'd4, 3'd2, "tap beyond TAPS");
    end
    write_ok(coef_address(2, 0, 9) + 16'd4, {18'd0, value[45:32]});
    model.coef[2][0][9] = value;
    expect_word(KIND_COEF, 2, 0, 9, "commit after refused low halves");
    for (int tap = 0; tap < TAPS; tap++) begin
      read46(coef_address(1, tap, 5), value);
      check(value == taps_before[tap], $sformatf("tap %0d changed by writes to missing taps", tap));
    end

    // read-only register and offsets beyond the symbol
    expect_error(bus_item(CONFIG, 1, 32'h7), "write to CONFIG");
    expect_register(CONFIG, 32'(TAPS), "CONFIG after a write");
    write_ok(OFFSET, 32'd77);
    for (int i = 0; i < 3; i++) expect_error(bus_item(OFFSET, 1, (i == 0) ? 32'd288 : (i == 1) ? 32'd300 : 32'd511),
                                             "OFFSET above 287");
    expect_register(OFFSET, 32'd77, "OFFSET after refused writes");
    write_ok(OFFSET, 32'd0);
    model.write_offset(0);

    // IDLE and BUSY between transfers
    items.delete();
    items.push_back(bus_item(STEP, 1, 32'h21));
    items.push_back(bus_item(LANE_CTRL, 1, 32'd1, 3'd2, HTRANS_IDLE));
    items.push_back(bus_item(STEP, 0, 0, 3'd2, HTRANS_BUSY));
    items.push_back(bus_item(STEP, 0, 0, 3'd2, HTRANS_SEQ));
    items.push_back(bus_item(LANE_CTRL, 1, 32'd1, 3'd2, HTRANS_BUSY));
    items.push_back(bus_item(LANE_CTRL, 0));
    ahb_batch(items, "IDLE and BUSY");
    check(items[3].rdata == 32'h21, $sformatf("STEP read %h after an IDLE", items[3].rdata));
    check(items[5].rdata == 32'h0, "an IDLE or BUSY write enabled the lane");

    // back-to-back transfers, each word read right behind its write
    items.delete();
    for (int i = 0; i < 8; i++) begin
      bit [15:0] addr;
      bit [1:0] trans;
      trans = i % 2 ? HTRANS_SEQ : HTRANS_NONSEQ;
      case (i % 4)
        0: addr = STEP;
        1: addr = table_address(1, i % 2, 3 * i);
        2: addr = errpow_address(2, i);
        default: addr = coef_address(3, i % TAPS, i);
      endcase
      if (i % 4 < 2) begin
        items.push_back(bus_item(addr, 1, 32'(rng.next()) & ((i % 4 == 0) ? 32'hFF : 32'h1F_FFFF), 3'd2, trans));
        items.push_back(bus_item(addr, 0, 0, 3'd2, HTRANS_SEQ));
      end else begin
        items.push_back(bus_item(addr, 1, 32'(rng.next()), 3'd2, trans));
        items.push_back(bus_item(addr + 16'd4, 1, 32'(rng.below(1 << 14)), 3'd2, HTRANS_SEQ));
        items.push_back(bus_item(addr, 0, 0, 3'd2, trans));
        items.push_back(bus_item(addr + 16'd4, 0, 0, 3'd2, HTRANS_SEQ));
      end
    end
    ahb_batch(items, "back-to-back");
    for (int i = 0; i < items.size(); i++) begin
      if (items[i].write) continue;
      if (items[i - 1].write && items[i - 1].addr == items[i].addr)
        check(items[i].rdata == items[i - 1].wdata, $sformatf("%s right after its write read %h", items[i].describe(),
                                                             items[i].rdata));
      else
        check(items[i].rdata == items[i - 2].wdata, $sformatf("%s right after its commit read %h", items[i].describe(),
                                                             items[i].rdata));
    end

    // address phases in the first cycle after hresetn, alone and on a shared bus
    first_after_hreset(0, 32'h3C);
    first_after_hreset(1, 32'h4B);
    write_ok(STEP, 32'h88);

    // refused writes while streaming leave the symbols alone
    choose_loading(0);
    init_lane(0);
    adc_streaming = 1;
    set_lane_ctrl(1, 0);
    stream_symbols(2);
    for (int i = 0; i < 4; i++) begin
      rx_wait(rng.below(36));
      expect_error(bus_item(OFFSET, 1, 32'(288 + rng.below(224))), "OFFSET above 287 while streaming");
      expect_error(bus_item(BIT_SWAP, 1, 32'd1, 3'd0), "byte write to BIT_SWAP");
      expect_error(bus_item(LANE_CTRL, 1, 32'd0, 3'd1), "halfword write to LANE_CTRL");
      expect_error(bus_item(OFFSET + 16'd2, 1, 32'd0), "unaligned write to OFFSET");
      stream_symbols(1);
    end
    stream_symbols(2);
    drain("ahb");
    check_counters("ahb");
  endtask
