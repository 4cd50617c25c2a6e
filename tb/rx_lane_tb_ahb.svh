// AHB-Lite master and host access tasks

  ahb_item ahb_pending [$];
  ahb_item address_item;
  ahb_item data_item;
  longint hclk_cycle = 0;
  bit ahb_armed = 0;
  bit error_first = 0;
  int hreset_hold = 0;
  int hreset_cycles = 0;
  bit shared_after_reset = 0;

  // rx cycle count at each hclk edge, kept while a run times accesses against rx events
  bit log_hclk_edges = 0;
  longint rx_at_hclk [longint];

  always @(posedge hclk) begin
    bit ready;
    bit readyout;
    bit resp;
    bit [31:0] rdata;
    bit release_now;
    hclk_cycle++;
    if (log_hclk_edges) rx_at_hclk[hclk_cycle] = rx_cycle;
    ready = ahb_hready;
    readyout = ahb_hreadyout;
    resp = ahb_hresp;
    rdata = ahb_hrdata;
    release_now = 0;

    if (!hresetn) begin
      // the master is in reset too, so whatever was on the bus is abandoned
      abandon(address_item);
      abandon(data_item);
      address_item = null;
      data_item = null;
      error_first = 0;
      hreset_cycles++;
      if (ahb_armed && hreset_cycles > 3 && !readyout) fail("ahb_hreadyout low while hresetn is low");
      if (hreset_hold > 0) begin
        hreset_hold--;
        release_now = hreset_hold == 0;
      end
    end else begin
      hreset_cycles = 0;

      // data phase
      if (data_item != null && !data_item.active()) begin
        if (ahb_armed && !(readyout && !resp))
          fail($sformatf("%s transfer not given a zero-wait OKAY", data_item.trans == HTRANS_BUSY ? "BUSY" : "IDLE"));
        if (ahb_armed && rdata != 0) fail($sformatf("ahb_hrdata %h after an idle address phase", rdata));
        data_item.done_rx_cycle = rx_cycle;
        data_item.done = 1;
        data_item = null;
      end else if (data_item != null && !ready) begin
        data_item.wait_states++;
        if (resp) error_first = 1;
        else if (error_first) fail($sformatf("%s: ERROR response not completed in its second cycle", data_item.describe()));
        if (ahb_armed && rdata != 0)
          fail($sformatf("%s: ahb_hrdata %h during a wait state", data_item.describe(), rdata));
        // A slave that never answers holds the bus, so no later check can run.
        if (data_item.wait_states > 400) begin
          fail($sformatf("%s: no response after 400 wait states", data_item.describe()));
          abandon(data_item);
          data_item = null;
          finish_run();
        end
      end else if (data_item != null) begin
        if (resp && !error_first) fail($sformatf("%s: one-cycle ERROR response", data_item.describe()));
        if (!resp && error_first) fail($sformatf("%s: ERROR first cycle followed by OKAY", data_item.describe()));
        data_item.resp = resp ? RESP_ERROR : RESP_OKAY;
        if (!data_item.write) data_item.rdata = rdata;
        else if (ahb_armed && rdata != 0)
          fail($sformatf("%s: ahb_hrdata %h at the end of a write", data_item.describe(), rdata));
        error_first = 0;
        data_item.done_rx_cycle = rx_cycle;
        data_item.done = 1;
        data_item = null;
      end else if (ahb_armed && rdata != 0 && !hready_from_other) begin
        fail($sformatf("ahb_hrdata %h outside a data phase", rdata));
      end

      // address phase
      if (ready) begin
        if (address_item != null) begin
          data_item = address_item;
          data_item.accept_cycle = hclk_cycle;
        end
        address_item = null;
        if (ahb_pending.size() > 0) begin
          address_item = ahb_pending.pop_front();
          address_item.issued = 1;
          address_item.address_cycle = hclk_cycle;
        end
      end
    end

    #AHB_DELAY;
    if (release_now) begin
      hresetn = 1;
      hready_from_other = shared_after_reset;
      shared_after_reset = 0;
      if (ahb_pending.size() > 0) begin
        address_item = ahb_pending.pop_front();
        address_item.issued = 1;
        address_item.address_cycle = hclk_cycle;
      end
    end else begin
      hready_from_other = 0;
    end
    drive_bus(!hresetn);
  end

  // A master in reset drops its address phase at once and leaves the write data as it was.
  always @(negedge hresetn) begin
    ahb_hsel = 0;
    ahb_htrans = HTRANS_IDLE;
  end

  function automatic void abandon(ahb_item item);
    if (item == null) return;
    item.resp = RESP_ABORTED;
    item.done_rx_cycle = rx_cycle;
    item.done = 1;
  endfunction

  function automatic void drive_bus(bit in_reset);
    if (address_item != null) begin
      ahb_hsel = 1;
      ahb_haddr = address_item.addr;
      ahb_htrans = address_item.trans;
      ahb_hwrite = address_item.write;
      ahb_hsize = address_item.size;
      ahb_hburst = 3'(rng.below(8));
      ahb_hprot = 4'(rng.below(16));
    end else begin
      ahb_hsel = 0;
      ahb_htrans = HTRANS_IDLE;
      ahb_haddr = 16'(rng.below(65536));
      ahb_hwrite = 0;
    end
    if (in_reset) return;
    ahb_hwdata = (data_item != null && data_item.write) ? data_item.wdata : 32'(rng.next());
  endfunction

  // queueing

  task automatic ahb_queue(ahb_item item);
    ahb_pending.push_back(item);
  endtask

  task automatic ahb_wait(ahb_item item);
    wait (item.done);
  endtask

  task automatic ahb_do(ahb_item item);
    ahb_queue(item);
    ahb_wait(item);
  endtask

  task automatic ahb_write(bit [15:0] addr, bit [31:0] data, output int resp);
    ahb_item item = new(addr, 1, data);
    ahb_do(item);
    resp = item.resp;
  endtask

  task automatic ahb_read(bit [15:0] addr, output bit [31:0] data, output int resp);
    ahb_item item = new(addr, 0);
    ahb_do(item);
    data = item.rdata;
    resp = item.resp;
  endtask

  task automatic write_ok(bit [15:0] addr, bit [31:0] data);
    int resp;
    ahb_write(addr, data, resp);
    check(resp == RESP_OKAY, $sformatf("write %04h = %h answered %s", addr, data, resp_name(resp)));
  endtask

  task automatic read_ok(bit [15:0] addr, output bit [31:0] data);
    int resp;
    ahb_read(addr, data, resp);
    check(resp == RESP_OKAY, $sformatf("read %04h answered %s", addr, resp_name(resp)));
  endtask

  task automatic expect_register(bit [15:0] addr, bit [31:0] expected, string what);
    bit [31:0] data;
    read_ok(addr, data);
    check(data == expected, $sformatf("%s (%04h) reads %h, expected %h", what, addr, data, expected));
  endtask

  task automatic expect_error(ahb_item item, string what);
    ahb_do(item);
    check(item.resp == RESP_ERROR, $sformatf("%s: %s answered %s, expected ERROR", what, item.describe(),
                                             resp_name(item.resp)));
  endtask

  // Write a 46-bit word, low half first, as one pipelined pair.
  task automatic write46(bit [15:0] addr, bit [45:0] value);
    ahb_item low = new(addr, 1, value[31:0]);
    ahb_item high = new(addr + 16'd4, 1, {18'd0, value[45:32]});
    ahb_queue(low);
    ahb_queue(high);
    ahb_wait(high);
    check(low.resp == RESP_OKAY && high.resp == RESP_OKAY,
          $sformatf("46-bit write %04h answered %s, %s", addr, resp_name(low.resp), resp_name(high.resp)));
  endtask

  task automatic read46(bit [15:0] addr, output bit [45:0] value);
    ahb_item low = new(addr, 0);
    ahb_item high = new(addr + 16'd4, 0);
    ahb_queue(low);
    ahb_queue(high);
    ahb_wait(high);
    check(low.resp == RESP_OKAY && high.resp == RESP_OKAY,
          $sformatf("46-bit read %04h answered %s, %s", addr, resp_name(low.resp), resp_name(high.resp)));
    check(high.rdata[31:14] == 0, $sformatf("high half of %04h has bits above 13 set (%h)", addr, high.rdata));
    value = {high.rdata[13:0], low.rdata};
  endtask

  // Queue a list of transfers back to back and require OKAY for each.
  task automatic ahb_batch(ahb_item items [$], string what);
    int failures;
    foreach (items[i]) ahb_queue(items[i]);
    if (items.size() > 0) ahb_wait(items[items.size() - 1]);
    failures = 0;
    foreach (items[i]) begin
      if (items[i].resp != RESP_OKAY) begin
        failures++;
        if (failures <= 3) fail($sformatf("%s: %s answered %s", what, items[i].describe(), resp_name(items[i].resp)));
      end
    end
  endtask
