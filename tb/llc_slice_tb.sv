// Self-checking testbench of the slice
`timescale 1ns / 1ps

module llc_slice_tb;

  import llc_bench_package::*;
  import llc_reference::*;

  logic         clk = 0;
  logic         rst_n = 0;
  logic         scan_en = 0;
  logic [33:0]  scan_in = 0;
  logic [33:0]  scan_out;
  logic         req_valid;
  logic         req_ready;
  logic [1:0]   req_op;
  logic [47:0]  req_addr;
  logic [7:0]   req_id;
  logic [255:0] req_data;
  logic         req_last;
  logic         rsp_valid;
  logic         rsp_ready;
  logic [1:0]   rsp_kind;
  logic [7:0]   rsp_id;
  logic [255:0] rsp_data;
  logic         rsp_last;
  logic         rsp_error;
  logic         mem_req_valid;
  logic         mem_req_ready;
  logic [41:0]  mem_req_addr;
  logic [3:0]   mem_req_id;
  logic         mem_fill_valid;
  logic         mem_fill_ready;
  logic [3:0]   mem_fill_id;
  logic [255:0] mem_fill_data;
  logic         mem_fill_last;
  logic         mem_wb_valid;
  logic         mem_wb_ready;
  logic [41:0]  mem_wb_addr;
  logic [255:0] mem_wb_data;
  logic         mem_wb_last;

  llc_slice dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out),
    .req_valid      (req_valid),
    .req_ready      (req_ready),
    .req_op         (req_op),
    .req_addr       (req_addr),
    .req_id         (req_id),
    .req_data       (req_data),
    .req_last       (req_last),
    .rsp_valid      (rsp_valid),
    .rsp_ready      (rsp_ready),
    .rsp_kind       (rsp_kind),
    .rsp_id         (rsp_id),
    .rsp_data       (rsp_data),
    .rsp_last       (rsp_last),
    .rsp_error      (rsp_error),
    .mem_req_valid  (mem_req_valid),
    .mem_req_ready  (mem_req_ready),
    .mem_req_addr   (mem_req_addr),
    .mem_req_id     (mem_req_id),
    .mem_fill_valid (mem_fill_valid),
    .mem_fill_ready (mem_fill_ready),
    .mem_fill_id    (mem_fill_id),
    .mem_fill_data  (mem_fill_data),
    .mem_fill_last  (mem_fill_last),
    .mem_wb_valid   (mem_wb_valid),
    .mem_wb_ready   (mem_wb_ready),
    .mem_wb_addr    (mem_wb_addr),
    .mem_wb_data    (mem_wb_data),
    .mem_wb_last    (mem_wb_last)
  );

  llc_requester requester (
    .clk       (clk),
    .req_valid (req_valid),
    .req_ready (req_ready),
    .req_op    (req_op),
    .req_addr  (req_addr),
    .req_id    (req_id),
    .req_data  (req_data),
    .req_last  (req_last),
    .rsp_valid (rsp_valid),
    .rsp_ready (rsp_ready)
  );

  llc_memory_model memory (
    .clk            (clk),
    .rst_n          (rst_n),
    .mem_req_valid  (mem_req_valid),
    .mem_req_ready  (mem_req_ready),
    .mem_req_addr   (mem_req_addr),
    .mem_req_id     (mem_req_id),
    .mem_fill_valid (mem_fill_valid),
    .mem_fill_ready (mem_fill_ready),
    .mem_fill_id    (mem_fill_id),
    .mem_fill_data  (mem_fill_data),
    .mem_fill_last  (mem_fill_last),
    .mem_wb_valid   (mem_wb_valid),
    .mem_wb_ready   (mem_wb_ready),
    .mem_wb_addr    (mem_wb_addr),
    .mem_wb_data    (mem_wb_data),
    .mem_wb_last    (mem_wb_last)
  );

  llc_reference_model reference;

  // Clock
  real period_ns = 1.149;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // Run limits
  longint unsigned cycle_limit = 150000;
  int response_timeout = 3000;
  int flush_timeout = 20000;

  // Port state seen by the monitor
  longint unsigned first_low_cycle = 0;
  longint unsigned last_low_cycle = 0;
  bit reset_seen = 0;
  bit reset_low = 0;
  bit scan_seen = 0;
  bit scan_last = 0;
  bit port_open = 0;
  bit write_open = 0;
  bit [47:0] write_address = 0;
  bit [7:0] write_id = 0;
  bit [255:0] write_first_beat = 0;
  bit writeback_open = 0;
  line_address_t writeback_line = 0;
  bit [255:0] writeback_first_beat = 0;
  bit rsp_waiting = 0;
  bit [267:0] rsp_offer = 0;
  bit mem_req_waiting = 0;
  bit [45:0] mem_req_offer = 0;
  bit mem_wb_waiting = 0;
  bit [298:0] mem_wb_offer = 0;
  longint unsigned miss_requests = 0;
  longint unsigned writebacks = 0;
  longint unsigned opened_cycle = 0;
  longint unsigned first_accept_cycle = 0;

  // Lines under a tag way that failed parity, which must never be written back
  bit dropped_lines [line_address_t];

  // Requests issued by the tests
  bit in_flight [256];
  int in_flight_count = 0;
  int max_in_flight = 48;
  int policy_of_id [256];
  bit [7:0] next_id = 0;
  bit [7:0] last_id = 0;
  bit stop_traffic = 0;
  bit traffic_running = 0;

  // Read beats of marked requests, for the beat rate
  bit measured [256];
  longint unsigned measured_beats = 0;
  longint unsigned measure_first = 0;
  longint unsigned measure_last = 0;

  // Data and error bit of the last read of each id, for tests that judge a response themselves
  line_data_t returned_data [256];
  bit returned_error [256];

  function automatic void finish_run();
    $display("FIGURE cycles %0d", cycle);
    if (failures == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d failures", failures);
    $finish;
  endfunction

  // Monitor of every port
  always @(posedge clk) begin
    bit sampled_low;
    bit closed;
    bit judged;
    bit others;

    cycle++;

    // rst_n counts only at edges with scan_en low, because every flop takes its scan input while scan_en is high
    sampled_low = !rst_n && !scan_en;
    if (sampled_low) begin
      if (!reset_low)
        first_low_cycle = cycle;
      last_low_cycle = cycle;
      reset_seen = 1;
    end
    closed = reset_seen && cycle > first_low_cycle && cycle < last_low_cycle + FIRST_OPEN_EDGE;
    others = req_ready | rsp_valid | mem_req_valid | mem_wb_valid;

    // No transfer in reset, sweep or scan
    if ((closed || scan_en) && (others || mem_fill_ready))
      fail($sformatf("%s with req_ready %b rsp_valid %b mem_req_valid %b mem_fill_ready %b mem_wb_valid %b",
                     scan_en ? "scan shift" : "reset or sweep", req_ready, rsp_valid, mem_req_valid,
                     mem_fill_ready, mem_wb_valid));

    // Reset after scan
    // Until the first low sample after scan the ports show what the chains left, so they are not judged, and rst_n
    // must already be low at the first edge with scan_en low.
    if (scan_last && !scan_en && rst_n)
      fail("rst_n high at the first edge after scan_en fell, so the slice was not reset after scan");
    if (scan_en) begin
      scan_seen = 1;
      port_open = 0;
      reset_seen = 0;
    end else if (sampled_low) begin
      scan_seen = 0;
    end
    scan_last = scan_en;

    // Both readies rise at the first edge that may transfer
    if (reset_seen && cycle == last_low_cycle + FIRST_OPEN_EDGE && !scan_en && !scan_seen && (!req_ready || !mem_fill_ready))
      fail($sformatf("req_ready %b and mem_fill_ready %b at edge %0d after the last low sample of rst_n", req_ready,
                     mem_fill_ready, FIRST_OPEN_EDGE));

    // mem_fill_ready is high whenever the ports are open
    if (reset_seen && !closed && !scan_en && !scan_seen && cycle != first_low_cycle && rst_n) begin
      if (mem_fill_ready && !port_open) begin
        port_open = 1;
        opened_cycle = cycle;
        first_accept_cycle = 0;
      end else if (!mem_fill_ready && (port_open || others)) begin
        fail($sformatf("mem_fill_ready low out of reset, with req_ready %b rsp_valid %b mem_req_valid %b mem_wb_valid %b",
                       req_ready, rsp_valid, mem_req_valid, mem_wb_valid));
      end
    end
    judged = port_open && !closed && !scan_en;

    if (judged && $isunknown({req_ready, rsp_valid, mem_req_valid, mem_fill_ready, mem_wb_valid}))
      fail("unknown value on a valid or ready output");
    if (judged && rsp_valid && $isunknown({rsp_kind, rsp_id, rsp_last, rsp_error}))
      fail("unknown value on the response control outputs");
    if (judged && mem_req_valid && $isunknown({mem_req_addr, mem_req_id}))
      fail("unknown value on the miss request outputs");
    if (judged && mem_wb_valid && $isunknown({mem_wb_addr, mem_wb_last}))
      fail("unknown value on the writeback control outputs");

    if (judged) begin
      check_held();
      if (req_valid && req_ready)
        take_request_beat();
      if (rsp_valid && rsp_ready)
        take_response_beat();
      if (mem_req_valid && mem_req_ready)
        take_miss_request();
      if (mem_wb_valid && mem_wb_ready)
        take_writeback_beat();
      if (cycle % 16 == 0)
        reference.check_timeouts(cycle, response_timeout, flush_timeout);
    end

    // Reset: transfers of the first low edge count, nothing older is answered afterwards
    if (sampled_low && cycle == first_low_cycle) begin
      reference.reset();
      write_open = 0;
      writeback_open = 0;
      rsp_waiting = 0;
      mem_req_waiting = 0;
      mem_wb_waiting = 0;
      port_open = 0;
    end
    reset_low = sampled_low;

    if (cycle >= cycle_limit) begin
      fail($sformatf("watchdog: the run took more than %0d cycles", cycle_limit));
      finish_run();
    end
    if (failures >= failure_limit)
      finish_run();
  end

  // Valid stays high and the payload stays put until the transfer
  function automatic void check_held();
    if (rsp_waiting && (!rsp_valid || rsp_offer != {rsp_kind, rsp_id, rsp_data, rsp_last, rsp_error}))
      fail("rsp_valid fell or the response changed before its transfer");
    if (mem_req_waiting && (!mem_req_valid || mem_req_offer != {mem_req_addr, mem_req_id}))
      fail("mem_req_valid fell or the miss request changed before its transfer");
    if (mem_wb_waiting && (!mem_wb_valid || mem_wb_offer != {mem_wb_addr, mem_wb_data, mem_wb_last}))
      fail("mem_wb_valid fell or the writeback beat changed before its transfer");
    rsp_waiting = rsp_valid && !rsp_ready;
    rsp_offer = {rsp_kind, rsp_id, rsp_data, rsp_last, rsp_error};
    mem_req_waiting = mem_req_valid && !mem_req_ready;
    mem_req_offer = {mem_req_addr, mem_req_id};
    mem_wb_waiting = mem_wb_valid && !mem_wb_ready;
    mem_wb_offer = {mem_wb_addr, mem_wb_data, mem_wb_last};
  endfunction

  function automatic void take_request_beat();
    if (first_accept_cycle == 0)
      first_accept_cycle = cycle;
    if (write_open) begin
      void'(reference.accept(OP_WRITE, write_address, write_id, {req_data, write_first_beat}, policy_of_id[write_id],
                             cycle));
      write_open = 0;
    end else if (req_op == OP_WRITE) begin
      write_open = 1;
      write_address = req_addr;
      write_id = req_id;
      write_first_beat = req_data;
    end else begin
      void'(reference.accept(req_op, req_addr, req_id, {256'd0, req_data}, policy_of_id[req_id], cycle));
    end
  endfunction

  function automatic void take_response_beat();
    reference.respond(rsp_kind, rsp_id, rsp_data, rsp_last, rsp_error, cycle);
    if (rsp_kind == KIND_READ_DATA) begin
      returned_data[rsp_id][rsp_last * 256 +: 256] = rsp_data;
      returned_error[rsp_id] = rsp_error | (rsp_last & returned_error[rsp_id]);
    end
    if (measured[rsp_id] && rsp_kind == KIND_READ_DATA) begin
      if (measured_beats == 0)
        measure_first = cycle;
      measure_last = cycle;
      measured_beats++;
    end
    if (in_flight[rsp_id] && !reference.outstanding.exists(rsp_id)) begin
      in_flight[rsp_id] = 0;
      measured[rsp_id] = 0;
      in_flight_count--;
    end
  endfunction

  function automatic void take_miss_request();
    miss_requests++;
    if (mem_req_id[3:2] != mem_req_addr[1:0])
      fail($sformatf("miss request id %0d for %s names another bank", mem_req_id, line_name(mem_req_addr)));
    if (!reference.read_outstanding(mem_req_addr))
      fail($sformatf("miss request for %s, which no outstanding read needs", line_name(mem_req_addr)));
  endfunction

  function automatic void take_writeback_beat();
    if (!writeback_open) begin
      if (mem_wb_last)
        fail($sformatf("writeback beat of %s with last but no first beat", line_name(mem_wb_addr)));
      if (dropped_lines.exists(mem_wb_addr))
        fail($sformatf("writeback of %s, whose tag way failed parity", line_name(mem_wb_addr)));
      writeback_open = !mem_wb_last;
      writeback_line = mem_wb_addr;
      writeback_first_beat = mem_wb_data;
    end else begin
      if (!mem_wb_last)
        fail($sformatf("writeback of %s without last on its second beat", line_name(writeback_line)));
      if (mem_wb_addr != writeback_line)
        fail($sformatf("writeback beats name %s and then %s", line_name(writeback_line), line_name(mem_wb_addr)));
      reference.writeback(writeback_line, {mem_wb_data, writeback_first_beat});
      writebacks++;
      writeback_open = 0;
    end
  endfunction

  // Reset and waiting

  // Reset and scan change at the falling edge.
  // A write from a test process at the rising edge races with the monitor in Verilator.
  // The requester is reset with the slice and forgets what it had sent.
  task automatic begin_reset();
    @(negedge clk);
    rst_n = 0;
    requester.clear();
    for (int id = 0; id < 256; id++) begin
      in_flight[id] = 0;
      measured[id] = 0;
    end
    in_flight_count = 0;
  endtask

  task automatic apply_reset(int low_cycles);
    begin_reset();
    repeat (low_cycles) @(negedge clk);
    rst_n = 1;
  endtask

  task automatic report_opening();
    note($sformatf("ports opened at edge %0d after the last low sample of rst_n", opened_cycle - last_low_cycle));
    if (first_accept_cycle != 0)
      note($sformatf("first request after reset taken at edge %0d", first_accept_cycle - last_low_cycle));
  endtask

  task automatic wait_port_open();
    longint unsigned start = cycle;
    @(posedge clk);
    while (!port_open) begin
      @(posedge clk);
      if (cycle - start > 2000) begin
        fail("the slice did not open its ports within 2000 cycles after reset");
        finish_run();
      end
    end
  endtask

  task automatic wait_idle(int limit = 30000);
    longint unsigned start = cycle;
    while (requester.beats_waiting() > 0 || !reference.idle()) begin
      @(posedge clk);
      if (cycle - start > limit) begin
        fail($sformatf("%0d requests still outstanding after %0d cycles", reference.outstanding.num(), limit));
        finish_run();
      end
    end
    repeat (4) @(posedge clk);
  endtask

  // Requests

  function automatic bit [7:0] allocate_id();
    for (int tries = 0; tries < 256; tries++) begin
      next_id++;
      if (!in_flight[next_id])
        return next_id;
    end
    fail("no free request id");
    return 0;
  endfunction

  task automatic send(int op, bit [47:0] address, line_data_t data, int policy = ERROR_BY_RULE, bit measure = 0);
    longint unsigned start = cycle;
    while (in_flight_count >= max_in_flight) begin
      @(posedge clk);
      if (cycle - start > 20000) begin
        fail($sformatf("%0d requests in flight for 20000 cycles", in_flight_count));
        finish_run();
      end
    end
    last_id = allocate_id();
    in_flight[last_id] = 1;
    in_flight_count++;
    policy_of_id[last_id] = policy;
    measured[last_id] = measure;
    requester.push(op, address, last_id, data);
  endtask

  task automatic read(line_address_t line, int policy = ERROR_BY_RULE, bit measure = 0);
    send(OP_READ, byte_address(line), 0, policy, measure);
  endtask

  task automatic write(line_address_t line, line_data_t data);
    send(OP_WRITE, byte_address(line), data);
  endtask

  task automatic configure(int select, bit [7:0] value, int policy = ERROR_BY_RULE);
    send(OP_CONFIG, {44'd0, select[3:0]}, {504'd0, value}, policy);
  endtask

  task automatic configure_and_wait(int select, bit [7:0] value);
    configure(select, value);
    wait_idle();
  endtask

  // Every written line reaches memory by a flush
  task automatic final_check();
    int compared = 0;
    wait_idle();
    configure(SELECT_FLUSH, 0);
    wait_idle();
    foreach (reference.shadow[line]) begin
      compared++;
      if (memory.line_value(line) != reference.shadow[line])
        fail($sformatf("after the final flush memory holds %h for %s, expected %h", memory.line_value(line),
                       line_name(line), reference.shadow[line]));
    end
    note($sformatf("final flush: %0d lines compared, %0d requests answered, %0d miss requests, %0d writebacks",
                   compared, reference.completed_requests, miss_requests, writebacks));
  endtask

  task automatic expect_misses(longint unsigned earlier, int expected, string what);
    if (miss_requests - earlier != longint'(expected))
      fail($sformatf("%s: %0d miss requests, expected %0d", what, miss_requests - earlier, expected));
  endtask

  // Settings of the two models
  task automatic set_memory(int latency_minimum, int latency_maximum, int request_stall = 0, int writeback_stall = 0,
                            int fill_gap = 0);
    memory.latency_minimum = latency_minimum;
    memory.latency_maximum = latency_maximum;
    memory.request_stall_percent = request_stall;
    memory.writeback_stall_percent = writeback_stall;
    memory.fill_gap_percent = fill_gap;
  endtask

  task automatic set_requester(int gap, int response_stall);
    requester.gap_percent = gap;
    requester.response_stall_percent = response_stall;
  endtask

  // Random traffic over tag_count tags and set_count tag sets from set_base
  task automatic random_traffic(int count, int tag_count, int set_count, int set_base, int write_percent,
                                int config_percent, int bank = -1);
    line_address_t line;
    int choice;
    for (int n = 0; n < count && !stop_traffic; n++) begin
      line = make_line(32'h1000 + random_below(tag_count), set_base + random_below(set_count),
                       bank >= 0 ? bank : random_below(4));
      choice = random_below(100);
      if (choice < config_percent) begin
        choice = random_below(10);
        if (choice < 4)
          configure(SELECT_TAG_MASK, random_chance(10) ? 8'h00 : 8'h01 << random_below(8) | random_word());
        else if (choice < 8)
          configure(SELECT_DATA_MASK, random_chance(10) ? 8'h00 : 8'h01 << random_below(8) | random_word());
        else
          configure(SELECT_FLUSH, 0);
      end else if (choice < config_percent + write_percent) begin
        write(line, random_line());
      end else begin
        read(line);
      end
    end
  endtask

  // Traffic in the background while a test waits for a moment to reset
  // We track the process with a flag, because wait fork does not build in this Verilator.
  task automatic start_traffic(int count, int tag_count, int set_count, int set_base, int write_percent,
                               int config_percent, int bank = -1);
    stop_traffic = 0;
    traffic_running = 1;
    fork
      begin
        random_traffic(count, tag_count, set_count, set_base, write_percent, config_percent, bank);
        traffic_running = 0;
      end
    join_none
  endtask

  task automatic finish_traffic();
    stop_traffic = 1;
    while (traffic_running)
      @(posedge clk);
    stop_traffic = 0;
  endtask

  // Workload: hit latency and bandwidth, then mixed traffic for power
  task automatic run_workload();
    line_address_t lines [64];
    longint unsigned misses_before;
    int latency;
    int worst = 0;
    real rate;

    for (int k = 0; k < 64; k++)
      lines[k] = make_line(32'h100, k / 4, k % 4);
    foreach (lines[k])
      read(lines[k]);
    wait_idle();

    // Uncontended hits
    misses_before = miss_requests;
    for (int k = 0; k < 8; k++) begin
      read(lines[k * 9 % 64]);
      wait_idle();
      latency = int'(reference.latency_of[last_id]);
      if (latency > worst)
        worst = latency;
    end
    expect_misses(misses_before, 0, "uncontended hits");
    $display("FIGURE hit_latency_cycles %0d", worst);
    if (worst > 9)
      fail($sformatf("first beat of an uncontended hit %0d cycles after acceptance, at most 9 allowed", worst));

    // Sustained hits over the four banks
    measured_beats = 0;
    for (int k = 0; k < 512; k++)
      read(lines[k % 64], ERROR_BY_RULE, 1);
    wait_idle();
    expect_misses(misses_before, 0, "sustained hits");
    rate = real'(measured_beats) / real'(measure_last - measure_first + 1);
    $display("FIGURE hit_beats_per_cycle %0.4f", rate);
    if (rate < 0.98)
      fail($sformatf("sustained hits give %0.4f beats per cycle, at least 0.98 required", rate));

    one_bank_streams(lines);
    expect_misses(misses_before, 0, "hits streamed to one bank");

    // Mixed reads, writes, misses and evictions
    set_memory(20, 80, 10, 10);
    set_requester(10, 10);
    random_traffic(2500, 24, 48, 0, 35, 0);
  endtask

  // Sustained hits to each bank alone
  // A bank issues a read at most every second cycle, so a beat per cycle needs its command and response credit
  // loops both at full rate. The figure is the slowest of the four banks.
  task automatic one_bank_streams(line_address_t lines [64]);
    real rate;
    real slowest = 1.0;

    for (int bank = 0; bank < 4; bank++) begin
      measured_beats = 0;
      for (int k = 0; k < 128; k++)
        read(lines[4 * (k % 16) + bank], ERROR_BY_RULE, 1);
      wait_idle();
      rate = real'(measured_beats) / real'(measure_last - measure_first + 1);
      note($sformatf("bank %0d alone: %0d beats in %0d cycles, %0.4f beats per cycle", bank, measured_beats,
                     measure_last - measure_first + 1, rate));
      if (rate < slowest)
        slowest = rate;
    end
    $display("FIGURE one_bank_hit_beats_per_cycle %0.4f", slowest);
  endtask

  // Same line, same tag set and same sector
  task automatic run_collisions();
    line_address_t a;
    line_address_t b;
    line_address_t lines [8];
    line_data_t data;
    longint unsigned misses_before;

    // Read with a line miss, write, read again, while the fill is slow
    set_memory(300, 300);
    a = make_line(32'h200, 5, 1);
    read(a);
    write(a, random_line());
    read(a);
    wait_idle();
    read(make_line(32'h201, 6, 0));
    wait_idle();
    a = make_line(32'h201, 6, 2);
    read(a);
    write(a, random_line());
    read(a);
    write(a, random_line());
    read(a);
    wait_idle();

    // Alternating sector misses in one tag set, then hits on each
    set_memory(40, 60);
    for (int k = 0; k < 8; k++)
      lines[k] = make_line(32'h300 + k % 2, 9, k / 2);
    foreach (lines[k])
      read(lines[k]);
    wait_idle();
    misses_before = miss_requests;
    foreach (lines[k])
      read(lines[k]);
    wait_idle();
    expect_misses(misses_before, 0, "hits after alternating sector misses");

    // Sector misses back to back on a 256-byte stride
    set_memory(60, 90);
    for (int k = 0; k < 16; k++)
      read(make_line(32'h310, 32 + k, 0));
    for (int k = 0; k < 16; k++)
      write(make_line(32'h311, 64 + k, 3), random_line());
    wait_idle();
    misses_before = miss_requests;
    for (int k = 0; k < 16; k++) begin
      read(make_line(32'h310, 32 + k, 0));
      read(make_line(32'h311, 64 + k, 3));
    end
    wait_idle();
    expect_misses(misses_before, 0, "hits after sector misses on a 256-byte stride");

    // A read waits behind an invalidate of the sector that it used to own
    set_memory(300, 300);
    configure_and_wait(SELECT_TAG_MASK, 8'h01);
    read(make_line(32'h400, 20, 1));
    read(make_line(32'h400, 20, 1));
    read(make_line(32'h401, 20, 0));
    read(make_line(32'h401, 20, 1));
    wait_idle();

    // A waiting write and a new allocation of its sector in another way
    read(make_line(32'h402, 21, 1));
    write(make_line(32'h402, 21, 1), random_line());
    read(make_line(32'h403, 21, 0));
    configure(SELECT_TAG_MASK, 8'h02);
    read(make_line(32'h402, 21, 1));
    wait_idle();

    // A write meets a fill that is marked not to be installed
    set_memory(30, 60);
    configure_and_wait(SELECT_TAG_MASK, 8'h01);
    memory.request_hold = 1;
    a = make_line(32'h500, 30, 1);
    b = make_line(32'h501, 30, 0);
    read(a);
    read(b);
    write(a, random_line());
    read(b);
    read(a);
    repeat (300) @(posedge clk);
    memory.request_hold = 0;
    wait_idle();

    // A miss waits for the writeback of its line, after a sector eviction
    for (int bank = 0; bank < 4; bank++)
      write(make_line(32'h520, 31, bank), random_line());
    wait_idle();
    memory.writeback_hold = 1;
    read(make_line(32'h521, 31, 0));
    for (int bank = 0; bank < 4; bank++)
      read(make_line(32'h520, 31, bank));
    repeat (200) @(posedge clk);
    memory.writeback_hold = 0;
    wait_idle();
    configure_and_wait(SELECT_TAG_MASK, 8'hff);

    // The same after a line eviction inside a bank
    configure_and_wait(SELECT_DATA_MASK, 8'h01);
    a = make_line(32'h530, 33, 1);
    b = make_line(32'h531, 97, 1);
    write(a, random_line());
    wait_idle();
    memory.writeback_hold = 1;
    read(b);
    read(a);
    repeat (200) @(posedge clk);
    memory.writeback_hold = 0;
    wait_idle();
    configure_and_wait(SELECT_DATA_MASK, 8'hff);

    // Several misses of bank 3 queued behind its writebacks of the same lines
    configure_and_wait(SELECT_TAG_MASK, 8'h01);
    for (int set = 48; set < 52; set++)
      write(make_line(32'h540, set, 3), random_line());
    wait_idle();
    memory.writeback_hold = 1;
    for (int set = 48; set < 52; set++)
      read(make_line(32'h541, set, 3));
    for (int set = 48; set < 52; set++)
      read(make_line(32'h540, set, 3));
    repeat (300) @(posedge clk);
    memory.writeback_hold = 0;
    wait_idle();

    // The same with each miss right behind the writeback of its own line
    for (int set = 48; set < 52; set++)
      write(make_line(32'h540, set, 3), random_line());
    wait_idle();
    memory.writeback_hold = 1;
    for (int set = 48; set < 52; set++) begin
      read(make_line(32'h542, set, 3));
      read(make_line(32'h540, set, 3));
    end
    repeat (300) @(posedge clk);
    memory.writeback_hold = 0;
    wait_idle();

    // One miss at a time behind the writebacks of its own line and of the sector it evicts, three times over, so
    // that each of the three miss queue entries of bank 3 holds one of them. A writeback of bank 2 goes first and
    // stays in the mem_wb_ register, so that the miss must wait for lines that are still inside the slice.
    for (int k = 0; k < 3; k++) begin
      a = make_line(32'h543, 56 + k, 3);
      b = make_line(32'h544, 56 + k, 3);
      write(a, random_line());
      write(make_line(32'h545, 60 + k, 2), random_line());
      wait_idle();
      memory.writeback_hold = 1;
      write(make_line(32'h546, 60 + k, 2), random_line());
      repeat (40) @(posedge clk);
      write(b, random_line());
      read(a);
      repeat (150) @(posedge clk);
      memory.writeback_hold = 0;
      wait_idle();
    end

    // A replace that waits for a writeback buffer holds back a new allocation of its old sector, in each bank and
    // in each entry of the bank's retry queue
    for (int fillers = 0; fillers < 4; fillers++)
      for (int bank = 0; bank < 4; bank++)
        waiting_replace(bank, 112 + 8 * (4 * fillers + bank), fillers);
    configure_and_wait(SELECT_TAG_MASK, 8'hff);

    // Writes to bank 2 with long gaps between their beats, among reads that wait for slow fills
    set_memory(40, 120);
    requester.split_maximum = 40;
    for (int k = 0; k < 40; k++) begin
      a = make_line(32'h560 + random_below(3), 52 + random_below(3), 2);
      if (random_chance(50))
        write(a, random_line());
      else
        read(a);
    end
    wait_idle();
    requester.split_maximum = 0;
  endtask

  // Dirty evictions fill the bank's writeback buffers and the queues behind them, so that the replace of sector 580
  // waits in the bank. Sector 580 then comes back in tag way 1 and must not read stale memory. A west bank's
  // writebacks also pass the west column's output queue, so they take one eviction more to fill.
  // Re-reads of a line whose fill is slow wait in the lowest entries of the retry queue, one for each filler, so that
  // the replace waits in a higher entry. With three fillers the queue is full, and the new allocation of 580 is
  // checked against the replace once the slow fill has let the fillers go.
  task automatic waiting_replace(int bank, int set, int fillers);
    line_address_t line = make_line(32'h580, set, bank);
    line_address_t slow = make_line(32'h5a0, set + 7, bank);
    int evictions = bank < 2 ? 5 : 4;

    // Dirty lines of sector 580 and of the sectors to evict, all in tag way 0
    configure_and_wait(SELECT_TAG_MASK, 8'h01);
    write(line, random_line());
    for (int k = 1; k <= evictions; k++)
      write(make_line(32'h590, set + k, bank), random_line());
    wait_idle();

    // Fillers
    set_memory(200, 200);
    read(slow);
    repeat (40) @(posedge clk);
    for (int k = 0; k < fillers; k++)
      read(slow);
    repeat (20) @(posedge clk);

    // Evictions, with writebacks held back
    memory.writeback_hold = 1;
    for (int k = 1; k <= evictions; k++)
      read(make_line(32'h591, set + k, (bank + 1) % 4));
    repeat (100) @(posedge clk);

    // Sector 581 replaces 580, and 580 comes back in way 1
    read(make_line(32'h581, set, bank));
    configure(SELECT_TAG_MASK, 8'h02);
    read(line);
    repeat (400) @(posedge clk);
    memory.writeback_hold = 0;
    wait_idle();
    set_memory(30, 60);
  endtask

  // Misses beyond one bank's buffers with every eviction slot busy
  task automatic run_pressure();
    line_address_t hits [48];
    longint unsigned misses_before;
    real rate;
    int waiting = 0;

    // Dirty sectors, then sector misses that evict them while writebacks are slow
    response_timeout = 8000;
    configure_and_wait(SELECT_TAG_MASK, 8'h01);
    for (int set = 0; set < 12; set++)
      for (int bank = 0; bank < 4; bank++)
        write(make_line(32'h600, set, bank), random_line());
    wait_idle();
    set_memory(100, 200, 0, 70);
    for (int set = 0; set < 12; set++)
      read(make_line(32'h601, set, 0));
    for (int set = 0; set < 12; set++)
      write(make_line(32'h601, set, 0), random_line());
    wait_idle();

    // Lines that will hit, in banks 1 to 3, and sectors whose bank-0 lines will miss
    set_memory(20, 30);
    for (int k = 0; k < 48; k++) begin
      hits[k] = make_line(32'h700, 64 + k / 3, 1 + k % 3);
      read(hits[k]);
    end
    for (int set = 80; set < 84; set++)
      read(make_line(32'h710, set, 1));
    for (int set = 84; set < 86; set++)
      for (int bank = 0; bank < 4; bank++)
        write(make_line(32'h720, set, bank), random_line());
    wait_idle();

    // Bank 0 misses: four line misses and two sector misses with dirty victims
    set_memory(600, 600);
    for (int set = 80; set < 84; set++)
      read(make_line(32'h710, set, 0));
    for (int set = 84; set < 86; set++)
      read(make_line(32'h721, set, 0));

    // Hits stream past them
    misses_before = miss_requests;
    measured_beats = 0;
    for (int k = 0; k < 240; k++)
      read(hits[k % 48], ERROR_BY_RULE, 1);
    while (measured_beats < 480)
      @(posedge clk);
    foreach (reference.outstanding[id])
      if (reference.outstanding[id].op == OP_READ && reference.outstanding[id].line[1:0] == 0)
        waiting++;
    note($sformatf("%0d bank-0 misses still waiting after the last hit beat", waiting));
    if (waiting < 3)
      fail("the bank-0 misses completed during the hits, so the hit rate was not measured beside them");
    rate = real'(measured_beats) / real'(measure_last - measure_first + 1);
    $display("FIGURE pressure_hit_beats_per_cycle %0.4f", rate);
    if (rate < 0.98)
      fail($sformatf("hits beside waiting bank-0 misses give %0.4f beats per cycle, at least 0.98 required", rate));
    wait_idle();
    configure_and_wait(SELECT_TAG_MASK, 8'hff);
  endtask

  // Masks, flush and parity
  task automatic run_config();
    line_address_t a;
    line_address_t b;
    line_address_t lines [4];
    line_data_t old [4];
    longint unsigned misses_before;
    longint unsigned writebacks_before;
    int latency;
    int set;

    // A zero tag-way mask is refused and the one-way mask stays
    set_memory(20, 40);
    configure_and_wait(SELECT_TAG_MASK, 8'h01);
    configure_and_wait(SELECT_TAG_MASK, 8'h00);
    a = make_line(32'h800, 40, 0);
    b = make_line(32'h801, 40, 0);
    read(a);
    wait_idle();
    read(b);
    wait_idle();
    misses_before = miss_requests;
    read(a);
    wait_idle();
    expect_misses(misses_before, 1, "sector kept out by a one-way tag mask");
    configure_and_wait(SELECT_TAG_MASK, 8'hff);

    // The same for the data-way mask, with two lines of one bank set
    configure_and_wait(SELECT_DATA_MASK, 8'h01);
    configure_and_wait(SELECT_DATA_MASK, 8'h00);
    a = make_line(32'h810, 41, 1);
    b = make_line(32'h811, 105, 1);
    read(a);
    wait_idle();
    read(b);
    wait_idle();
    misses_before = miss_requests;
    read(a);
    wait_idle();
    expect_misses(misses_before, 1, "line kept out by a one-way data mask");

    // The only allowed data way has a fill pending
    set_memory(300, 300);
    read(make_line(32'h820, 42, 2));
    read(make_line(32'h821, 106, 2));
    read(make_line(32'h820, 42, 2));
    write(make_line(32'h822, 42, 2), random_line());
    wait_idle();
    configure_and_wait(SELECT_DATA_MASK, 8'hff);

    // Every select above 3 is refused at once and flushes nothing
    // A flush walks for at least 768 cycles, so 32 cycles tell a refusal from a flush.
    for (int bank = 0; bank < 4; bank++)
      write(make_line(32'h830, 43, bank), random_line());
    wait_idle();
    misses_before = miss_requests;
    writebacks_before = writebacks;
    for (int select = 4; select < 16; select++) begin
      configure(select, 8'h01);
      wait_idle();
      latency = int'(reference.latency_of[last_id]);
      if (latency > 32)
        fail($sformatf("select %0d refused %0d cycles after acceptance, at once expected", select, latency));
    end
    configure(SELECT_PARITY, 8'h00);
    wait_idle();
    for (int bank = 0; bank < 4; bank++)
      read(make_line(32'h830, 43, bank));
    wait_idle();
    expect_misses(misses_before, 0, "dirty lines read again after the refused selects");
    if (writebacks != writebacks_before)
      fail($sformatf("%0d writebacks after the refused selects, none expected", writebacks - writebacks_before));

    // Traffic after the refusals
    set_memory(10, 120, 20, 20);
    set_requester(10, 20);
    random_traffic(300, 12, 24, 0, 40, 0);

    // Flushes under traffic
    random_traffic(200, 12, 24, 0, 40, 0);
    configure(SELECT_FLUSH, 0);
    random_traffic(200, 12, 24, 0, 40, 0);
    configure(SELECT_FLUSH, 0);
    configure(SELECT_FLUSH, 0);
    random_traffic(100, 12, 24, 0, 40, 0);
    wait_idle();
    set_memory(20, 40);
    set_requester(0, 0);

    // A tag written with bad parity: the dirty line is dropped, never written back
    a = make_line(32'h900, 50, 0);
    old[0] = memory.line_value(a);
    configure_and_wait(SELECT_PARITY, 8'h01);
    write(a, random_line());
    wait_idle();
    read(a, ERROR_EXPECTED);
    wait_idle();
    read(make_line(32'h905, 50, 2), ERROR_EXPECTED);
    wait_idle();
    reference.forget(a);
    dropped_lines[a] = 1;
    configure(SELECT_FLUSH, 0, ERROR_ALLOWED);
    wait_idle();
    if (memory.line_value(a) != old[0])
      fail($sformatf("%s was written back from a tag way with bad parity", line_name(a)));
    read(a);
    wait_idle();

    // A back-pointer written with bad parity in every bank, in each data way in turn
    for (int way = 0; way < 8; way++) begin
      configure_and_wait(SELECT_DATA_MASK, 8'h01 << way);
      for (int bank = 0; bank < 4; bank++) begin
        lines[bank] = make_line(32'h910 + way, 51, bank);
        old[bank] = memory.line_value(lines[bank]);
        read(lines[bank]);
      end
      wait_idle();
      configure_and_wait(SELECT_PARITY, 8'h02);
      foreach (lines[bank])
        write(lines[bank], random_line());
      wait_idle();
      foreach (lines[bank])
        read(lines[bank], ERROR_EXPECTED);
      wait_idle();
      foreach (lines[bank])
        reference.forget(lines[bank]);
      foreach (lines[bank])
        read(lines[bank]);
      wait_idle();
      foreach (lines[bank])
        if (memory.line_value(lines[bank]) != old[bank])
          fail($sformatf("%s was written back after its back-pointer failed parity", line_name(lines[bank])));
    end
    configure_and_wait(SELECT_DATA_MASK, 8'hff);

    // Poisoned tag ways replaced while writebacks are held back
    // Each burst has four sector misses with the discarded eviction first, second, third or fourth, so that it meets
    // up to three busy slots. The other three evict sectors that are dirty in the west banks, dirty in the east banks,
    // or clean.
    configure_and_wait(SELECT_TAG_MASK, 8'h01);
    for (int burst = 0; burst < 8; burst++)
      for (int k = 0; k < 3; k++) begin
        set = 64 + 3 * burst + k;
        case ((burst + burst / 4) % 3)
          0: for (int bank = 0; bank < 2; bank++)
            write(make_line(32'ha00, set, bank), random_line());
          1: for (int bank = 2; bank < 4; bank++)
            write(make_line(32'ha00, set, bank), random_line());
          default: read(make_line(32'ha00, set, 0));
        endcase
      end
    wait_idle();

    // One dirty line under each poisoned way, in bank 0 for the first four bursts and bank 1 for the others
    for (int burst = 0; burst < 8; burst++) begin
      a = make_line(32'ha10, 96 + burst, burst / 4);
      configure_and_wait(SELECT_PARITY, 8'h01);
      write(a, random_line());
      wait_idle();
      reference.forget(a);
      dropped_lines[a] = 1;
    end

    for (int burst = 0; burst < 8; burst++) begin
      memory.writeback_hold = 1;
      set = 64 + 3 * burst;
      for (int k = 0; k < 4; k++)
        if (k == burst % 4) begin
          read(make_line(32'ha11, 96 + burst, burst / 4), ERROR_EXPECTED);
        end else begin
          read(make_line(32'ha01, set, 0));
          set++;
        end
      repeat (200) @(posedge clk);
      memory.writeback_hold = 0;
      wait_idle();
    end
    discard_beside_full_writebacks(1, 200);
    discard_beside_full_writebacks(2, 208);
    configure_and_wait(SELECT_TAG_MASK, 8'hff);

    // A flush is acknowledged only after its writebacks, held back past the end of the walk
    configure_and_wait(SELECT_FLUSH, 0);
    for (int bank = 0; bank < 4; bank++) begin
      write(make_line(32'hb00, 255, bank), random_line());
      write(make_line(32'hb01, 128 + 32 * bank, bank), random_line());
    end
    wait_idle();
    memory.writeback_hold = 1;
    configure(SELECT_FLUSH, 0);
    repeat (2500) @(posedge clk);
    memory.writeback_hold = 0;
    wait_idle();
  endtask

  // A discard drops a dirty line without a writeback, so it never waits for a writeback buffer
  // The bank under test gets a dirty line under a tag way that fails parity, and its writeback buffers are filled
  // while writebacks are held back. A sector miss from the next bank then replaces the failed way, which sends a
  // discard to the bank under test. A hit there to another sector of the tag set would wait behind a waiting
  // discard, so it must be answered before the writebacks go on. Runs with the tag-way mask at 8'h01.
  task automatic discard_beside_full_writebacks(int bank, bit [7:0] set);
    line_address_t resident = make_line(32'hb10, set, bank);
    line_address_t dropped = make_line(32'hb11, set, bank);
    int evictions = bank < 2 ? 5 : 4;
    bit [7:0] resident_id;

    // A clean sector in tag way 1, and a dirty line under a failed tag way 0
    configure_and_wait(SELECT_TAG_MASK, 8'h02);
    read(resident);
    wait_idle();
    configure_and_wait(SELECT_TAG_MASK, 8'h01);
    configure_and_wait(SELECT_PARITY, 8'h01);
    write(dropped, random_line());
    wait_idle();
    reference.forget(dropped);
    dropped_lines[dropped] = 1;

    // Dirty evictions of the bank under test, held back
    for (int k = 1; k <= evictions; k++)
      write(make_line(32'hb12, set + k, bank), random_line());
    wait_idle();
    memory.writeback_hold = 1;
    for (int k = 1; k <= evictions; k++)
      read(make_line(32'hb13, set + k, (bank + 1) % 4));
    repeat (100) @(posedge clk);

    // The failed way is replaced, then the hit
    read(make_line(32'hb14, set, (bank + 1) % 4), ERROR_EXPECTED);
    repeat (20) @(posedge clk);
    read(resident);
    resident_id = last_id;
    repeat (300) @(posedge clk);
    if (in_flight[resident_id])
      fail($sformatf("a hit to %s waited behind the discard of a dirty line while writebacks were held back",
                     line_name(resident)));
    memory.writeback_hold = 0;
    wait_idle();
  endtask

  // Back-pointer parity against the pass that clears a failed byte, and against mask writes
  // Each case starts from reset with an empty cache. Sectors 1000 and 2000 share tag set 25 (hex), so their lines in
  // one bank share data set 25. The failed byte takes every way of every bank. An even failed way shares its data
  // pair with the written line, and an odd one sits in another pair.
  task automatic run_parity();
    set_memory(20, 40);
    for (int bank = 0; bank < 4; bank++) begin
      for (int failed = 0; failed < 8; failed++)
        cleared_byte(bank, failed % 2 == 0 ? failed + 1 : (failed + 2) % 8, failed);
      injection_under_masks(bank);
    end
    cancelled_injection();
  endtask

  // One read on its own, judged against the data and error bit that the interface gives
  // A read with an error may return stale data, so judge_data is then left low.
  task automatic read_alone(string step, line_address_t line, bit error, line_data_t data, bit judge_data = 1);
    int beat;

    read(line, ERROR_ALLOWED);
    wait_idle();
    if (returned_error[last_id] != error)
      fail($sformatf("%s: read of %s has rsp_error %0d, expected %0d", step, line_name(line), returned_error[last_id],
                     error));
    if (judge_data && returned_data[last_id] != data) begin
      beat = returned_data[last_id][255:0] == data[255:0] ? 1 : 0;
      fail($sformatf("%s: read of %s returned %h in beat %0d, expected %h", step, line_name(line),
                     returned_data[last_id][beat * 256 +: 256], beat, data[beat * 256 +: 256]));
    end
  endtask

  // A read hit clears the failed back-pointer of another line in its data set, and that line is dropped
  // One-way data masks place the written line of sector 1000 and the line of sector 2000 that fails. The hit then
  // finds the failed byte in the only way that it may allocate. Sector 2000 comes in through another bank, so that
  // its line in the bank under test stays absent.
  task automatic cleared_byte(int bank, int written_way, int failed_way);
    line_address_t written = make_line(32'h1000, 8'h25, bank);
    line_address_t dropped = make_line(32'h2000, 8'h25, bank);
    line_data_t data = random_line();
    string where = $sformatf("bank %0d, written way %0d, failed way %0d", bank, written_way, failed_way);
    longint unsigned misses_before;

    apply_reset(1);
    wait_port_open();
    configure_and_wait(SELECT_DATA_MASK, 8'h01 << written_way);
    write(written, data);
    wait_idle();
    configure_and_wait(SELECT_DATA_MASK, 8'h01 << failed_way);
    write(make_line(32'h2000, 8'h25, (bank + 3) % 4), random_line());
    wait_idle();

    // The line miss of sector 2000 stores its back-pointer with bad parity
    configure_and_wait(SELECT_PARITY, 8'h02);
    read_alone({where, ", line miss with injection"}, dropped, 0, memory.line_value(dropped));

    // The hit finds the failed byte
    read_alone({where, ", hit beside the failed byte"}, written, 1, 0, 0);

    // The cleared byte holds no line, so the hit returns the written data and the dropped line is fetched again
    read_alone({where, ", hit after the clearing pass"}, written, 0, data);
    misses_before = miss_requests;
    read_alone({where, ", dropped line read again"}, dropped, 0, memory.line_value(dropped));
    expect_misses(misses_before, 1, {where, ", dropped line read again"});
  endtask

  // A pending back-pointer injection is left as it is by mask writes
  task automatic injection_under_masks(int bank);
    line_address_t line = make_line(32'h1000, 8'h25, bank);
    string where = $sformatf("mask writes after an injection, bank %0d", bank);
    longint unsigned misses_before;

    apply_reset(1);
    wait_port_open();
    write(make_line(32'h1000, 8'h25, (bank + 3) % 4), random_line());
    wait_idle();
    configure_and_wait(SELECT_PARITY, 8'h02);
    configure_and_wait(SELECT_TAG_MASK, 8'hff);
    configure_and_wait(SELECT_DATA_MASK, 8'hff);

    // The line miss is the bank's next back-pointer write, so its own byte fails
    read_alone({where, ", line miss"}, line, 0, memory.line_value(line));
    misses_before = miss_requests;
    read_alone({where, ", read again"}, line, 1, memory.line_value(line));
    expect_misses(misses_before, 1, {where, ", read again"});
  endtask

  // A parity injection request with both bits low cancels both pending injections
  // Sector 1000 then takes a tag write and a back-pointer write in every bank, all with good parity, so each line
  // read again hits with rsp_error low.
  task automatic cancelled_injection();
    line_address_t lines [4];
    longint unsigned misses_before;

    apply_reset(1);
    wait_port_open();
    configure_and_wait(SELECT_PARITY, 8'h03);
    configure_and_wait(SELECT_PARITY, 8'h00);
    foreach (lines[bank]) begin
      lines[bank] = make_line(32'h1000, 8'h25, bank);
      read_alone("cancelled injection, first read", lines[bank], 0, memory.line_value(lines[bank]));
    end

    misses_before = miss_requests;
    foreach (lines[bank])
      read_alone("cancelled injection, read again", lines[bank], 0, memory.line_value(lines[bank]));
    expect_misses(misses_before, 0, "cancelled injection, read again");
  endtask

  // Reset in mid-traffic, and a reset of one cycle
  task automatic run_reset();
    longint unsigned start;

    // Every port busy, misses outstanding and half a writeback accepted
    set_memory(30, 150, 30, 50);
    set_requester(0, 30);
    for (int k = 0; k < 64; k++)
      write(make_line(32'h1000 + k % 8, k / 8, k % 4), random_line());
    start_traffic(4000, 24, 16, 0, 40, 0);
    start = cycle;
    @(posedge clk);
    while (!(writeback_open && memory.misses_in_flight() > 1 && in_flight_count > 4 && req_valid && rsp_valid)
           && cycle - start < 6000)
      @(posedge clk);
    note($sformatf("reset with %0d requests and %0d misses in flight, half a writeback %s", in_flight_count,
                   memory.misses_in_flight(), writeback_open ? "accepted" : "not seen"));
    stop_traffic = 1;

    // The first request waits on the port through reset and sweep
    apply_reset(4);
    read(make_line(32'h1100, 3, 2));
    wait_port_open();
    finish_traffic();
    wait_idle();
    report_opening();

    // Reset of one cycle while bank 0 is busy
    set_memory(10, 60, 20, 20);
    set_requester(0, 40);
    start_traffic(600, 8, 8, 0, 50, 0, 0);
    repeat (400) @(posedge clk);
    stop_traffic = 1;
    apply_reset(1);
    read(make_line(32'h1100, 4, 0));
    wait_port_open();
    finish_traffic();
    wait_idle();
    report_opening();

    // Each bank's queues filled to the limit while responses are held back
    set_memory(20, 40);
    set_requester(0, 0);
    for (int bank = 0; bank < 3; bank++)
      fill_bank_queues(bank, 32'h1200 + bank * 2, 0);

    // The same on bank 3 after a second reset of one cycle
    set_memory(10, 60, 20, 20);
    set_requester(0, 40);
    start_traffic(600, 8, 8, 0, 50, 0, 3);
    repeat (300) @(posedge clk);
    stop_traffic = 1;
    apply_reset(1);
    wait_port_open();
    finish_traffic();
    set_requester(0, 0);
    fill_bank_queues(3, 32'h1300, 1);
  endtask

  // Reads and writes to one bank while responses are held back, so that the bank's command queue fills
  task automatic fill_bank_queues(int bank, bit [31:0] tag, bit write_first);
    for (int k = 0; k < 8; k++)
      read(make_line(tag, k, bank));
    wait_idle();
    requester.response_hold = 1;
    for (int round = 0; round < 2; round++)
      for (int k = 0; k < 8; k++) begin
        if (!write_first)
          read(make_line(tag, k, bank));
        write(make_line(tag, k, bank), random_line());
        if (write_first)
          read(make_line(tag, k, bank));
      end
    for (int k = 0; k < 6; k++)
      read(make_line(tag + 1, 8 + k, bank));
    repeat (300) @(posedge clk);
    requester.response_hold = 0;
    wait_idle();
  endtask

  // Scan shift, then reset and normal traffic
  task automatic run_shift();
    set_memory(20, 60);
    set_requester(0, 0);
    for (int k = 0; k < 24; k++)
      write(make_line(32'h1400 + k % 4, k / 4, k % 4), random_line());
    repeat (20) @(negedge clk);
    scan_en = 1;
    for (int k = 0; k < 8; k++)
      read(make_line(32'h1400 + k % 4, k / 4, k % 4));
    repeat (200) begin
      @(negedge clk);
      scan_in = random_word();
    end

    // Reset from before the fall of scan_en until ten edges after it
    // The slice samples rst_n only once scan_en is low, so the interface asks for at least one such edge.
    begin_reset();
    repeat (2) @(negedge clk);
    scan_en = 0;
    repeat (10) @(negedge clk);
    rst_n = 1;
    wait_port_open();
    report_opening();
    set_memory(10, 80, 20, 20);
    set_requester(10, 20);
    random_traffic(400, 16, 16, 0, 40, 0);
  endtask

  // Replacement state of the tag set under test, kept as the plan defines it
  int way_count [8];
  bit [6:0] plru_bits = 0;

  // Emptiest allowed way, ties broken by descending the PLRU tree towards the tied ways
  function automatic int choose_victim(bit [7:0] mask, output bit by_counts);
    int lowest = 8;
    bit [7:0] tied;
    int node = 0;
    int first = 0;
    int size = 8;
    bit lower;
    bit upper;

    for (int way = 0; way < 8; way++)
      if (mask[way] && way_count[way] < lowest)
        lowest = way_count[way];
    for (int way = 0; way < 8; way++)
      tied[way] = mask[way] && way_count[way] == lowest;
    by_counts = $countones(tied) == 1;

    while (size > 1) begin
      size = size / 2;
      lower = 0;
      upper = 0;
      for (int way = first; way < first + size; way++)
        lower |= tied[way];
      for (int way = first + size; way < first + 2 * size; way++)
        upper |= tied[way];
      if (upper && (!lower || plru_bits[node])) begin
        first += size;
        node = 2 * node + 2;
      end else begin
        node = 2 * node + 1;
      end
    end
    return first;
  endfunction

  // A hit or an allocation points every node on the way's path away from it
  function automatic void touch_way(int way);
    int node = 0;
    int first = 0;
    int size = 8;
    while (size > 1) begin
      size = size / 2;
      plru_bits[node] = way < first + size;
      if (way >= first + size) begin
        first += size;
        node = 2 * node + 2;
      end else begin
        node = 2 * node + 1;
      end
    end
  endfunction

  // One victim choice in an unused tag set
  // Sector i (tag 2000 + i) gets lines in banks 0 to counts[i] - 1, and the sectors are touched in the given order.
  // Each bank's data set then holds at most eight lines, so no line leaves a bank unless the test moves it. With
  // thinned set, that sector's bank-1 line sits alone in data way 7 and a new bank-1 line of sector thickened
  // replaces it there. A ninth sector then misses under a tag-way mask without the excluded sectors' ways.
  // With touch_neighbour set, a sector miss in the next tag set comes just before the ninth sector.
  task automatic replacement_case(string name, bit [7:0] tag_set, int counts [8], int order [8], bit [7:0] excluded,
                                  int thinned = -1, int thickened = -1, bit touch_neighbour = 0);
    int way_of [8];
    bit [7:0] mask = 8'hff;
    int expected;
    int victim = 0;
    int sector;
    bit by_counts;
    string decided_by;
    string outcome;
    longint unsigned misses_before;

    foreach (way_count[way])
      way_count[way] = 0;
    plru_bits = 0;

    // Eight sector misses back to back
    for (int i = 0; i < 8; i++) begin
      way_of[i] = choose_victim(8'hff, by_counts);
      way_count[way_of[i]] = 1;
      touch_way(way_of[i]);
      read(make_line(32'h2000 + i, tag_set, 0));
    end
    wait_idle();

    // Line misses up to the wanted counts
    if (thinned >= 0) begin
      configure_and_wait(SELECT_DATA_MASK, 8'h80);
      read(make_line(32'h2000 + thinned, tag_set, 1));
      wait_idle();
      configure_and_wait(SELECT_DATA_MASK, 8'hff);
    end
    for (int i = 0; i < 8; i++) begin
      for (int bank = 1; bank < counts[i]; bank++)
        if (i != thinned || bank != 1)
          read(make_line(32'h2000 + i, tag_set, bank));
      way_count[way_of[i]] = counts[i];
    end
    wait_idle();
    if (thinned >= 0) begin
      configure_and_wait(SELECT_DATA_MASK, 8'h80);
      read(make_line(32'h2000 + thickened, tag_set, 1));
      wait_idle();
      configure_and_wait(SELECT_DATA_MASK, 8'hff);
      way_count[way_of[thinned]]--;
      way_count[way_of[thickened]]++;
    end

    // Touches in a known order
    for (int i = 0; i < 8; i++)
      if (excluded[i])
        mask[way_of[i]] = 0;
    configure_and_wait(SELECT_TAG_MASK, mask);
    misses_before = miss_requests;
    foreach (order[k]) begin
      read(make_line(32'h2000 + order[k], tag_set, 0));
      touch_way(way_of[order[k]]);
    end
    wait_idle();
    expect_misses(misses_before, 0, $sformatf("%s, touches", name));

    // An even and an odd tag set share a row of the state macros, and a write of one must leave the other alone
    if (touch_neighbour) begin
      read(make_line(32'h2200, tag_set + 1, 0));
      wait_idle();
    end

    // The ninth sector
    expected = choose_victim(mask, by_counts);
    foreach (way_of[i])
      if (way_of[i] == expected)
        victim = i;
    decided_by = by_counts ? "counts" : "PLRU";
    note($sformatf("%s: tag set %0d, way %0d (sector %0h) should be evicted, decided by %s", name, tag_set, expected,
                   32'h2000 + victim, decided_by));
    misses_before = miss_requests;
    read(make_line(32'h2100, tag_set, 3));
    wait_idle();
    expect_misses(misses_before, 1, $sformatf("%s, ninth sector", name));

    // Only the evicted sector misses again, so it is read last
    for (int k = 1; k <= 8; k++) begin
      sector = (victim + k) % 8;
      misses_before = miss_requests;
      read(make_line(32'h2000 + sector, tag_set, 0));
      wait_idle();
      outcome = sector == victim ? "was kept" : "was evicted";
      if (miss_requests - misses_before != longint'(sector == victim))
        fail($sformatf("%s: sector %0h in way %0d %s, way %0d expected to be evicted", name, 32'h2000 + sector,
                       way_of[sector], outcome, expected));
    end
    configure_and_wait(SELECT_TAG_MASK, 8'hff);
  endtask

  // Victim choices decided by counts, by PLRU and by the tag-way mask
  task automatic run_replacement();
    set_memory(20, 40);
    replacement_case("one line against two", 16, '{3, 2, 4, 1, 3, 4, 2, 2}, '{1, 0, 2, 4, 5, 6, 7, 3}, 8'h00);
    replacement_case("two lines against three", 17, '{4, 3, 2, 4, 3, 3, 4, 4}, '{1, 0, 3, 4, 5, 6, 7, 2}, 8'h00);
    replacement_case("three lines against four", 18, '{4, 4, 4, 3, 4, 4, 4, 4}, '{0, 1, 2, 4, 5, 6, 7, 3}, 8'h00);
    replacement_case("all counts equal", 19, '{1, 1, 1, 1, 1, 1, 1, 1}, '{3, 6, 0, 5, 2, 7, 1, 4}, 8'h00);
    replacement_case("all counts equal, other order", 20, '{2, 2, 2, 2, 2, 2, 2, 2}, '{7, 5, 2, 0, 6, 4, 1, 3},
                     8'h00);
    replacement_case("ties in both halves", 21, '{2, 1, 3, 2, 1, 2, 1, 3}, '{1, 3, 0, 2, 5, 6, 4, 7}, 8'h00);
    replacement_case("emptiest way masked", 22, '{3, 3, 3, 1, 3, 2, 4, 3}, '{5, 0, 1, 2, 4, 6, 7, 3}, 8'h08);
    replacement_case("ties inside the mask", 23, '{1, 1, 2, 1, 2, 1, 1, 3}, '{0, 1, 3, 5, 6, 2, 4, 7}, 8'h41);
    replacement_case("count lowered by a line eviction", 24, '{2, 2, 3, 1, 3, 4, 2, 3}, '{1, 0, 2, 3, 4, 5, 7, 6},
                     8'h00, 6, 3);
    replacement_case("all counts equal, odd neighbour touched", 26, '{1, 1, 1, 1, 1, 1, 1, 1},
                     '{0, 2, 4, 6, 1, 3, 5, 7}, 8'h00, -1, -1, 1);
    data_way_round_robin(6, 14);
  endtask

  // Data-way victims in two data sets of every bank, with four data ways allowed
  // Round robin takes the four ways in turn, so the last four lines allocated in a set must all be present, and
  // the one before them must be gone. In each round the two sets of a bank miss back to back, so that the second
  // command issues from the bank's queue and not from its port, and the sets take turns at being second.
  task automatic data_way_round_robin(int first_set, int second_set);
    int data_sets [2] = '{first_set, second_set};
    longint unsigned misses_before;

    configure_and_wait(SELECT_DATA_MASK, 8'h0f);
    for (int round = 0; round < 12; round++) begin
      for (int bank = 0; bank < 4; bank++)
        for (int k = 0; k < 2; k++)
          read(round_robin_line(round, data_sets[(round + k) % 2], bank));
      wait_idle();
    end

    // The last four rounds hit
    misses_before = miss_requests;
    for (int round = 8; round < 12; round++)
      for (int bank = 0; bank < 4; bank++)
        foreach (data_sets[k])
          read(round_robin_line(round, data_sets[k], bank));
    wait_idle();
    expect_misses(misses_before, 0, "data-way round robin, the last four lines of each set");

    // The round before them misses
    misses_before = miss_requests;
    for (int bank = 0; bank < 4; bank++)
      foreach (data_sets[k]) begin
        read(round_robin_line(7, data_sets[k], bank));
        wait_idle();
      end
    expect_misses(misses_before, 8, "data-way round robin, the line before the last four");
    configure_and_wait(SELECT_DATA_MASK, 8'hff);
  endtask

  // Round r uses a new sector, in the tag set of C2 = r % 4, so that no tag set holds more than three of them
  function automatic line_address_t round_robin_line(int round, int data_set, int bank);
    return make_line(32'h3000 + round, data_set + 64 * (round % 4), bank);
  endfunction

  // Random mixes with back-pressure on both sides
  task automatic run_random();
    int minimum = 1 + random_below(40);
    set_memory(minimum, minimum + random_below(300), random_below(50), random_below(50), random_below(30));
    memory.interleave = random_chance(70);
    set_requester(random_below(40), random_below(50));
    requester.split_maximum = random_chance(50) ? random_below(30) : 0;
    max_in_flight = 8 + random_below(56);
    note($sformatf("memory latency %0d to %0d, stalls %0d%% and %0d%%, requester gap %0d%%, response stall %0d%%",
                   memory.latency_minimum, memory.latency_maximum, memory.request_stall_percent,
                   memory.writeback_stall_percent, requester.gap_percent, requester.response_stall_percent));
    note($sformatf("the beats of a write up to %0d cycles apart", requester.split_maximum));

    // Four lines of one sector, then a few hot sectors, then more sectors than the tags hold
    random_traffic(300, 1, 1, 200, 50, 0);
    random_traffic(1000, 6, 4, 100, 40, 2);
    random_traffic(1500, 40, 24, 0, 40, 2);
    configure_and_wait(SELECT_TAG_MASK, 8'hff);
    configure_and_wait(SELECT_DATA_MASK, 8'hff);
  endtask

  initial begin
    string test;
    int seed;

    for (int id = 0; id < 256; id++) begin
      in_flight[id] = 0;
      measured[id] = 0;
      policy_of_id[id] = ERROR_BY_RULE;
    end
    reference = new;
    if (!$value$plusargs("test=%s", test))
      test = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    seed_random(seed);

    repeat (10) @(negedge clk);
    rst_n = 1;
    wait_port_open();

    case (test)
      "workload": run_workload();
      "collisions": run_collisions();
      "pressure": run_pressure();
      "config": run_config();
      "parity": run_parity();
      "reset": run_reset();
      "shift": run_shift();
      "random": run_random();
      "replacement": run_replacement();
      default: fail($sformatf("no test named %s", test));
    endcase
    final_check();
    finish_run();
  end

endmodule
