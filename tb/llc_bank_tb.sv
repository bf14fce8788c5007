// Self-checking testbench of the bank partition, driven as the top drives it
`timescale 1ns / 1ps

module llc_bank_tb;

  import llc_bench_package::*;

  // Bank commands, notes and rd_ kinds
  localparam bit [2:0] COMMAND_READ = 3'd0;
  localparam bit [2:0] COMMAND_WRITE = 3'd1;
  localparam bit [2:0] COMMAND_REPLACE_READ = 3'd2;
  localparam bit [2:0] COMMAND_REPLACE_WRITE = 3'd3;
  localparam bit [2:0] COMMAND_INVALIDATE = 3'd4;
  localparam bit [2:0] COMMAND_DISCARD = 3'd5;
  localparam bit [2:0] COMMAND_CONFIG = 3'd6;
  localparam bit [1:0] NOTE_MISS = 2'd0;
  localparam bit [1:0] NOTE_INSTALLED = 2'd1;
  localparam bit [1:0] NOTE_EVICTED = 2'd2;
  localparam bit [1:0] NOTE_INVALIDATED = 2'd3;
  localparam bit [1:0] KIND_WRITEBACK = 2'd2;

  // Credits after reset, and the bank's line buffers
  localparam int COMMAND_CREDITS = 4;
  localparam int WRITE_CREDITS = 4;
  localparam int RESPONSE_CREDITS = 6;
  localparam int WRITEBACK_CREDITS = 2;
  localparam int NOTE_CREDITS = 4;
  localparam int LINE_BUFFERS = 2;
  localparam bit [1:0] BANK = 2'd0;

  // The interface numbers the bank's reset edges from the slice's last low sample, which reaches the bank's
  // rst_n one edge later. Counted from the bank's own samples of rst_n, its port is closed from the second
  // edge after the first low sample to the 258th after the last one.
  localparam int BANK_CLOSE_EDGE = 2;
  localparam int BANK_OPEN_EDGE = 259;
  // The top's registered reset stays low for its own low sample and its stretch of eight
  localparam int TOP_RESET_CYCLES = 9;

  logic         clk = 0;
  logic         rst_n = 0;
  logic         scan_en = 0;
  logic [4:0]   scan_in = 0;
  logic [4:0]   scan_out;
  logic         cmd_valid = 0;
  logic [2:0]   cmd_op = 0;
  logic [5:0]   cmd_set = 0;
  logic [4:0]   cmd_owner = 0;
  logic [7:0]   cmd_id = 0;
  logic [41:0]  cmd_line = 0;
  logic         cmd_error = 0;
  logic         cmd_credit;
  logic         wr_valid = 0;
  logic [255:0] wr_data = 0;
  logic         wr_credit;
  logic         fill_valid = 0;
  logic [1:0]   fill_buffer = 0;
  logic [255:0] fill_data = 0;
  logic         fill_last = 0;
  logic         rd_valid;
  logic [1:0]   rd_kind;
  logic [7:0]   rd_id;
  logic         rd_last;
  logic         rd_error;
  logic [255:0] rd_data;
  logic         rd_credit_response = 0;
  logic         rd_credit_writeback = 0;
  logic         note_valid;
  logic [1:0]   note_kind;
  logic [5:0]   note_set;
  logic [4:0]   note_owner;
  logic         note_dirty;
  logic         note_first;
  logic [1:0]   note_buffer;
  logic [41:0]  note_line;
  logic         note_credit = 0;

  llc_bank dut (
    .clk                 (clk),
    .rst_n               (rst_n),
    .scan_en             (scan_en),
    .scan_in             (scan_in),
    .scan_out            (scan_out),
    .cmd_valid           (cmd_valid),
    .cmd_op              (cmd_op),
    .cmd_set             (cmd_set),
    .cmd_owner           (cmd_owner),
    .cmd_id              (cmd_id),
    .cmd_line            (cmd_line),
    .cmd_error           (cmd_error),
    .cmd_credit          (cmd_credit),
    .wr_valid            (wr_valid),
    .wr_data             (wr_data),
    .wr_credit           (wr_credit),
    .fill_valid          (fill_valid),
    .fill_buffer         (fill_buffer),
    .fill_data           (fill_data),
    .fill_last           (fill_last),
    .rd_valid            (rd_valid),
    .rd_kind             (rd_kind),
    .rd_id               (rd_id),
    .rd_last             (rd_last),
    .rd_error            (rd_error),
    .rd_data             (rd_data),
    .rd_credit_response  (rd_credit_response),
    .rd_credit_writeback (rd_credit_writeback),
    .note_valid          (note_valid),
    .note_kind           (note_kind),
    .note_set            (note_set),
    .note_owner          (note_owner),
    .note_dirty          (note_dirty),
    .note_first          (note_first),
    .note_buffer         (note_buffer),
    .note_line           (note_line),
    .note_credit         (note_credit)
  );

  // Clock
  real period_ns = 1.149;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) clk = ~clk;
  end

  typedef struct {
    bit [2:0]        op;
    bit [5:0]        set;
    bit [4:0]        owner;
    bit [7:0]        id;
    line_address_t   line;
    bit              error;
    line_data_t      data;
    int              expect_dirty;
    longint          send_cycle;
    int              write_number;
  } command_t;

  typedef struct {
    line_data_t      data;
    longint          send_cycle;
    int              gap;
    int              number;
  } write_line_t;

  typedef struct {
    bit              active;
    bit              marked;
    line_address_t   line;
    bit [5:0]        set;
    bit [4:0]        owner;
    longint unsigned writebacks_needed;
    longint unsigned ready;
    int              beats_sent;
    line_data_t      data;
  } fill_t;

  // Port state as the bench sees it
  typedef enum int {PORT_UNKNOWN, PORT_CLOSING, PORT_OPEN} port_state_t;

  port_state_t port_state = PORT_UNKNOWN;
  longint unsigned close_from = 0;
  longint unsigned last_low = 0;
  int reset_cycles = TOP_RESET_CYCLES;
  int scan_cycles = 0;
  longint unsigned cycle_limit = 60000;
  int idle_limit = 6000;

  // Traffic toward the bank
  command_t command_queue [$];
  write_line_t write_queue [$];
  longint last_release = 0;
  int command_credits = COMMAND_CREDITS;
  int write_credits = WRITE_CREDITS;
  bit write_beat_open = 0;
  bit write_beat_reserved = 0;
  line_data_t write_beat_line = 0;
  longint unsigned write_beat_due = 0;
  int writes_queued = 0;
  int lines_started = 0;
  bit line_reserved [int];
  int write_gap_maximum = 0;

  // Landing queues of the top, which return a credit when a beat leaves
  longint unsigned response_returns [$];
  longint unsigned writeback_returns [$];
  longint unsigned note_returns [$];
  int response_held = 0;
  int writeback_held = 0;
  int notes_held = 0;
  int response_delay = 1;
  int writeback_delay = 1;
  int note_delay = 1;

  // Controller: fill latency and the order of fill beats
  fill_t fills [LINE_BUFFERS];
  int fill_latency_minimum = 4;
  int fill_latency_spread = 8;
  int fill_latency_plan [$];

  // Reference of the top's tags and of the bank's lines
  bit [31:0] tag_of [256][8];
  bit tag_valid [256][8];
  command_t outstanding [bit [7:0]];
  command_t invalidates [$];
  command_t replaces [$];
  line_address_t resident [bit [10:0]];
  bit asked [bit [46:0]];
  line_address_t writeback_lines [$];
  line_data_t writeback_data [$];
  line_data_t memory [line_address_t];
  line_data_t shadow [line_address_t];
  line_data_t versions [line_address_t][$];
  longint unsigned marked_release [64];
  bit [7:0] way_mask = 8'hff;
  bit strict_dirty = 0;

  // rd_ beats and notes in progress
  bit read_open = 0;
  bit [7:0] read_id = 0;
  bit [255:0] read_first = 0;
  bit writeback_open = 0;
  bit [255:0] writeback_first = 0;
  bit [1:0] last_note_kind = NOTE_MISS;
  bit [10:0] last_note_key = 0;
  line_address_t last_note_line = 0;

  // Counts for the directed cases
  longint unsigned misses = 0;
  longint unsigned evictions = 0;
  longint unsigned writebacks_announced = 0;
  longint unsigned writebacks_received = 0;

  function automatic void finish_run();
    $display("FIGURE cycles %0d", cycle);
    if (failures == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d failures", failures);
    $finish;
  endfunction

  // Reference helpers

  function automatic line_address_t line_of(bit [31:0] tag, bit [1:0] c2, bit [5:0] set);
    return make_line(tag, {c2, set}, BANK);
  endfunction

  function automatic line_data_t memory_of(line_address_t line);
    return memory.exists(line) ? memory[line] : initial_line(line);
  endfunction

  function automatic line_data_t shadow_of(line_address_t line);
    return shadow.exists(line) ? shadow[line] : memory_of(line);
  endfunction

  function automatic bit is_write(bit [2:0] op);
    return op == COMMAND_WRITE || op == COMMAND_REPLACE_WRITE;
  endfunction

  function automatic bit is_read(bit [2:0] op);
    return op == COMMAND_READ || op == COMMAND_REPLACE_READ;
  endfunction

  function automatic bit is_invalidate(bit [2:0] op);
    return op >= COMMAND_REPLACE_READ && op <= COMMAND_DISCARD;
  endfunction

  // Ways in use: lines, and the ways that marked fills keep reserved
  function automatic int ways_in_set(bit [5:0] set);
    int count = 0;
    foreach (resident[key])
      if (key[10:5] == set)
        count++;
    foreach (fills[b])
      if (fills[b].active && fills[b].marked && fills[b].set == set)
        count++;
    return count;
  endfunction

  // A reset of the top: everything in flight is dropped, and what the bank held dirty is lost
  function automatic void forget_everything();
    line_address_t touched [$];

    command_queue.delete();
    write_queue.delete();
    outstanding.delete();
    invalidates.delete();
    replaces.delete();
    resident.delete();
    asked.delete();
    writeback_lines.delete();
    writeback_data.delete();
    writebacks_announced = writebacks_received;
    response_returns.delete();
    writeback_returns.delete();
    note_returns.delete();
    foreach (shadow[line])
      touched.push_back(line);
    foreach (touched[k])
      shadow[touched[k]] = memory_of(touched[k]);
    versions.delete();
    foreach (fills[b])
      fills[b].active = 0;
    for (int tag_set = 0; tag_set < 256; tag_set++)
      for (int way = 0; way < 8; way++)
        tag_valid[tag_set][way] = 0;
    foreach (marked_release[set])
      marked_release[set] = 0;
    command_credits = COMMAND_CREDITS;
    write_credits = WRITE_CREDITS;
    write_beat_open = 0;
    writes_queued = 0;
    lines_started = 0;
    line_reserved.delete();
    response_held = 0;
    writeback_held = 0;
    notes_held = 0;
    read_open = 0;
    writeback_open = 0;
    last_note_kind = NOTE_MISS;
    way_mask = 8'hff;
    last_release = 0;
  endfunction

  // Commands as the top sends them

  function automatic bit [7:0] allocate_id();
    for (int id = 1; id < 256; id++)
      if (!outstanding.exists(id[7:0])) begin
        bit taken = 0;
        foreach (command_queue[k])
          if (command_queue[k].id == id[7:0] && (is_read(command_queue[k].op) || is_write(command_queue[k].op)))
            taken = 1;
        if (!taken)
          return id[7:0];
      end
    fail("no free request id");
    return 0;
  endfunction

  // A write's data line goes to the write data queue offset cycles after its command, or before it when negative
  function automatic void enqueue(command_t command, line_data_t data, int offset, int gap);
    longint base;
    write_line_t write_line;

    base = longint'(cycle) + 2 + gap;
    if (offset < 0)
      base = base - offset;
    if (base < last_release + 1 + gap)
      base = last_release + 1 + gap;
    command.send_cycle = base;
    last_release = base;
    if (is_write(command.op)) begin
      command.data = data;
      command.write_number = writes_queued;
      write_line.data = data;
      write_line.send_cycle = base + offset;
      write_line.gap = write_gap_maximum > 0 ? random_below(write_gap_maximum + 1) : 0;
      write_line.number = writes_queued;
      write_queue.push_back(write_line);
      writes_queued++;
    end
    command_queue.push_back(command);
  endfunction

  function automatic int free_tag_way(bit [7:0] tag_set);
    for (int way = 0; way < 8; way++)
      if (!tag_valid[tag_set][way])
        return way;
    return random_below(8);
  endfunction

  // Sector lookup as T2 makes it: a sector hit sends read or write, a sector miss sends replace
  function automatic void request(bit write, line_address_t line, line_data_t data = 0, int offset = -2, int gap = 0,
                                  bit error = 0, int way = -1);
    bit [7:0] tag_set = line[9:2];
    command_t command;
    int hit_way = -1;

    for (int w = 0; w < 8; w++)
      if (tag_valid[tag_set][w] && tag_of[tag_set][w] == line[41:10])
        hit_way = w;
    if (hit_way >= 0) begin
      command.op = write ? COMMAND_WRITE : COMMAND_READ;
    end else begin
      hit_way = way >= 0 ? way : free_tag_way(tag_set);
      command.op = write ? COMMAND_REPLACE_WRITE : COMMAND_REPLACE_READ;
      tag_of[tag_set][hit_way] = line[41:10];
      tag_valid[tag_set][hit_way] = 1;
    end
    command.set = line[7:2];
    command.owner = {line[9:8], hit_way[2:0]};
    command.id = allocate_id();
    command.line = line;
    command.error = error;
    command.expect_dirty = -1;
    enqueue(command, data, offset, gap);
  endfunction

  function automatic void read(line_address_t line, int gap = 0, bit error = 0, int way = -1);
    request(0, line, 0, 0, gap, error, way);
  endfunction

  function automatic void write(line_address_t line, line_data_t data, int offset = -2, int gap = 0, bit error = 0,
                                int way = -1);
    request(1, line, data, offset, gap, error, way);
  endfunction

  // A sector miss in another bank takes a way of the tag set, and this bank gets the old sector's invalidate
  function automatic void sector_elsewhere(bit [7:0] tag_set, int way, bit [31:0] new_tag, bit discard = 0,
                                           int expect_dirty = -1, int gap = 0);
    command_t command;

    command.op = discard ? COMMAND_DISCARD : COMMAND_INVALIDATE;
    command.set = tag_set[5:0];
    command.owner = {tag_set[7:6], way[2:0]};
    command.id = 0;
    command.line = make_line(tag_of[tag_set][way], tag_set, BANK);
    command.error = 0;
    command.expect_dirty = expect_dirty;
    tag_of[tag_set][way] = new_tag;
    tag_valid[tag_set][way] = 1;
    enqueue(command, 0, 0, gap);
  endfunction

  // A data-way mask, or with injection set a parity injection configuration. Only the latter has line[9] high and
  // loads line[8] as the pending injection, so a mask write leaves a pending injection as it is.
  function automatic void configure(bit [7:0] mask, bit injection = 0, bit inject = 0);
    command_t command;

    command.op = COMMAND_CONFIG;
    command.set = 0;
    command.owner = 0;
    command.id = 0;
    command.line = {32'd0, injection, inject, mask};
    command.error = 0;
    command.expect_dirty = -1;
    enqueue(command, 0, 0, 0);
  endfunction

  // Reads expect what the line holds in command order, and writes set it
  function automatic void command_sent(command_t command);
    if (is_read(command.op))
      command.data = shadow_of(command.line);
    if (is_write(command.op)) begin
      shadow[command.line] = command.data;
      versions[command.line].push_back(command.data);
    end
    if (command.op == COMMAND_CONFIG && command.line[7:0] != 8'd0)
      way_mask = command.line[7:0];
    if (is_read(command.op) || is_write(command.op)) begin
      outstanding[command.id] = command;
      asked[{command.owner, command.line}] = 1;
    end
    if (is_invalidate(command.op))
      invalidates.push_back(command);
  endfunction

  // Driver: every bank input changes at the falling edge
  always @(negedge clk) begin
    bit may_drive;

    if (scan_cycles > 0) begin
      if (!scan_en)
        forget_everything();
      scan_en = 1;
      scan_cycles--;
    end else begin
      scan_en = 0;
    end
    if (!scan_en && reset_cycles > 0) begin
      if (rst_n)
        forget_everything();
      rst_n = 0;
      reset_cycles--;
    end else begin
      rst_n = 1;
    end

    cmd_valid = 0;
    wr_valid = 0;
    fill_valid = 0;
    rd_credit_response = 0;
    rd_credit_writeback = 0;
    note_credit = 0;

    // The top sends nothing to a bank before the bank's port opens
    may_drive = rst_n && !scan_en &&
                (port_state == PORT_OPEN || (port_state == PORT_CLOSING && cycle + 1 >= last_low + BANK_OPEN_EDGE));
    if (may_drive) begin
      drive_command();
      drive_write_beat();
      drive_fill_beat();
      if (response_returns.size() > 0 && response_returns[0] <= cycle + 1) begin
        void'(response_returns.pop_front());
        response_held--;
        rd_credit_response = 1;
      end
      if (writeback_returns.size() > 0 && writeback_returns[0] <= cycle + 1) begin
        void'(writeback_returns.pop_front());
        writeback_held--;
        rd_credit_writeback = 1;
      end
      if (note_returns.size() > 0 && note_returns[0] <= cycle + 1) begin
        void'(note_returns.pop_front());
        notes_held--;
        note_credit = 1;
      end
    end
  end

  // A write command that comes before its data takes its line's slot in the write data queue, so it takes both
  // write credits of the line. The queue has two slots and gives a third write command a slot in use.
  function automatic void drive_command();
    command_t command;
    bit ahead;

    if (command_queue.size() == 0 || command_queue[0].send_cycle > longint'(cycle) + 1 || command_credits == 0)
      return;
    ahead = is_write(command_queue[0].op) && command_queue[0].write_number >= lines_started;
    if (ahead && write_credits < 2)
      return;
    command = command_queue.pop_front();
    if (ahead) begin
      write_credits -= 2;
      line_reserved[command.write_number] = 1;
    end
    cmd_valid = 1;
    cmd_op = command.op;
    cmd_set = command.set;
    cmd_owner = command.owner;
    cmd_id = command.id;
    cmd_line = command.line;
    cmd_error = command.error;
    command_credits--;
    if (cycle + 1 == last_low + BANK_OPEN_EDGE)
      note($sformatf("command at edge %0d after the last low sample of rst_n", BANK_OPEN_EDGE));
    command_sent(command);
  endfunction

  function automatic void drive_write_beat();
    bit reserved;

    if (write_beat_open) begin
      if (write_beat_due > cycle + 1 || (write_credits == 0 && !write_beat_reserved))
        return;
      wr_valid = 1;
      wr_data = write_beat_line[511:256];
      if (!write_beat_reserved)
        write_credits--;
      write_beat_open = 0;
    end else if (write_queue.size() > 0 && write_queue[0].send_cycle <= longint'(cycle) + 1) begin
      reserved = line_reserved.exists(write_queue[0].number);
      if (write_credits == 0 && !reserved)
        return;
      write_beat_line = write_queue[0].data;
      write_beat_due = cycle + 2 + write_queue[0].gap;
      void'(write_queue.pop_front());
      wr_valid = 1;
      wr_data = write_beat_line[255:0];
      if (!reserved)
        write_credits--;
      write_beat_open = 1;
      write_beat_reserved = reserved;
      lines_started++;
    end
  endfunction

  // Fill beats of buffers whose earlier writebacks have arrived, in a random interleave
  function automatic void drive_fill_beat();
    int ready [$];
    int buffer;

    foreach (fills[b])
      if (fills[b].active && fills[b].beats_sent < 2 && fills[b].ready <= cycle + 1 &&
          writebacks_received >= fills[b].writebacks_needed)
        ready.push_back(b);
    if (ready.size() == 0)
      return;
    buffer = ready[random_below(ready.size())];
    if (fills[buffer].beats_sent == 0)
      fills[buffer].data = memory_of(fills[buffer].line);
    fill_valid = 1;
    fill_buffer = buffer[1:0];
    fill_last = fills[buffer].beats_sent == 1;
    fill_data = fill_last ? fills[buffer].data[511:256] : fills[buffer].data[255:0];
    fills[buffer].beats_sent++;
  endfunction

  // Monitor of the bank's outputs
  always @(posedge clk) begin
    bit outputs;

    cycle++;
    if (scan_en) begin
      port_state = PORT_UNKNOWN;
    end else if (!rst_n) begin
      if (port_state != PORT_CLOSING)
        close_from = cycle + BANK_CLOSE_EDGE;
      port_state = PORT_CLOSING;
      last_low = cycle;
    end else if (port_state == PORT_CLOSING && cycle >= last_low + BANK_OPEN_EDGE) begin
      port_state = PORT_OPEN;
    end

    // Valids and credits stay low while the port is closed
    outputs = rd_valid !== 1'b0 || note_valid !== 1'b0 || cmd_credit !== 1'b0 || wr_credit !== 1'b0;
    if ((scan_en || (port_state == PORT_CLOSING && cycle >= close_from)) && outputs)
      fail($sformatf("%s with rd_valid %b note_valid %b cmd_credit %b wr_credit %b",
                     scan_en ? "scan shift" : $sformatf("port closed, edge %0d after the last low sample", cycle - last_low),
                     rd_valid, note_valid, cmd_credit, wr_credit));

    if (port_state == PORT_OPEN && !scan_en) begin
      if ($isunknown({rd_valid, note_valid, cmd_credit, wr_credit}))
        fail("unknown value on a valid or credit output");
      if (cmd_credit === 1'b1)
        command_credits++;
      if (command_credits > COMMAND_CREDITS)
        fail("cmd_credit beyond the 4 command credits");
      if (wr_credit === 1'b1)
        write_credits++;
      if (write_credits > WRITE_CREDITS)
        fail("wr_credit beyond the 4 write data credits");
      if (rd_valid === 1'b1)
        take_beat();
      if (note_valid === 1'b1)
        take_note();
    end

    if (cycle >= cycle_limit) begin
      fail($sformatf("watchdog: the run took more than %0d cycles", cycle_limit));
      finish_run();
    end
    if (failures >= failure_limit)
      finish_run();
  end

  function automatic void take_beat();
    command_t command;

    if ($isunknown({rd_kind, rd_id, rd_last, rd_error})) begin
      fail("unknown value on the rd_ control outputs");
      return;
    end

    // Writeback beats
    if (rd_kind == KIND_WRITEBACK) begin
      writeback_returns.push_back(cycle + random_below(writeback_delay + 1));
      writeback_held++;
      if (writeback_held > WRITEBACK_CREDITS)
        fail("writeback beat without a writeback credit");
      if (rd_id != 0)
        fail($sformatf("writeback beat with id %0d", rd_id));
      if (!writeback_open) begin
        if (rd_last)
          fail("writeback beat with last but no first beat");
        writeback_open = 1;
        writeback_first = rd_data;
        return;
      end
      if (!rd_last)
        fail("writeback without last on its second beat");
      writeback_open = 0;
      writeback_data.push_back({rd_data, writeback_first});
      match_writebacks();
      return;
    end

    // Response beats
    response_returns.push_back(cycle + random_below(response_delay + 1));
    response_held++;
    if (response_held > RESPONSE_CREDITS)
      fail("response beat without a response credit");
    if (!outstanding.exists(rd_id)) begin
      fail($sformatf("response beat of kind %0d for id %0d, which nothing awaits", rd_kind, rd_id));
      return;
    end
    command = outstanding[rd_id];
    if (rd_error != command.error)
      fail($sformatf("response of id %0d with rd_error %b, its command had cmd_error %b", rd_id, rd_error, command.error));

    if (rd_kind == KIND_WRITE_ACK) begin
      if (!is_write(command.op))
        fail($sformatf("write acknowledgement for id %0d, a read", rd_id));
      if (!rd_last)
        fail($sformatf("write acknowledgement of id %0d without last", rd_id));
      outstanding.delete(rd_id);
    end else if (rd_kind == KIND_READ_DATA) begin
      if (!is_read(command.op))
        fail($sformatf("read data for id %0d, a write", rd_id));
      if (!read_open) begin
        if (rd_last)
          fail($sformatf("read data of id %0d with last on its first beat", rd_id));
        read_open = 1;
        read_id = rd_id;
        read_first = rd_data;
        return;
      end
      if (rd_id != read_id)
        fail($sformatf("read data of id %0d between the two beats of id %0d", rd_id, read_id));
      if (!rd_last)
        fail($sformatf("second read beat of id %0d without last", rd_id));
      read_open = 0;
      if ({rd_data, read_first} != command.data)
        fail($sformatf("read of %s, id %0d, returned wrong data", line_name(command.line), rd_id));
      foreach (fills[b])
        if (fills[b].active && fills[b].beats_sent == 2 && fills[b].line == command.line) begin
          fills[b].active = 0;
          if (fills[b].marked)
            marked_release[fills[b].set] = cycle;
        end
      outstanding.delete(rd_id);
    end else begin
      fail($sformatf("rd_kind %0d", rd_kind));
    end
  endfunction

  // Writeback lines and their dirty notes pair in order, and either may come first
  function automatic void match_writebacks();
    line_data_t data;
    line_data_t written [$];
    line_address_t line;
    bit found;

    while (writeback_lines.size() > 0 && writeback_data.size() > 0) begin
      line = writeback_lines.pop_front();
      data = writeback_data.pop_front();
      found = 0;
      if (strict_dirty && data != shadow_of(line))
        fail($sformatf("writeback of %s does not carry the line's last data", line_name(line)));
      if (versions.exists(line)) begin
        written = versions[line];
        foreach (written[k])
          if (written[k] == data)
            found = 1;
      end
      if (!found)
        fail($sformatf("writeback of %s carries data never written to it since reset", line_name(line)));
      memory[line] = data;
      writebacks_received++;
    end
  endfunction

  function automatic void take_note();
    bit [10:0] key = {note_set, note_owner};
    int index = -1;

    if ($isunknown({note_kind, note_set, note_owner, note_dirty, note_first, note_buffer, note_line})) begin
      fail("unknown value on the note outputs");
      return;
    end
    note_returns.push_back(cycle + random_below(note_delay + 1));
    notes_held++;
    if (notes_held > NOTE_CREDITS)
      fail("note without a note credit");

    // An evicted note comes just before the installed note of the same pass
    if (last_note_kind == NOTE_EVICTED && (note_kind != NOTE_INSTALLED || note_set != last_note_key[10:5] ||
                                           note_line != last_note_line))
      fail("evicted note not followed by the installed note of its allocation");

    case (note_kind)
      NOTE_EVICTED: begin
        if (!resident.exists(key)) begin
          fail($sformatf("evicted note for set %0d owner %0d, which holds no line", note_set, note_owner));
        end else begin
          // A marked fill frees its way a few cycles before its data has left on rd_, so the bank may still
          // have counted it then
          if (way_mask == 8'hff && ways_in_set(note_set) < 8 && cycle > marked_release[note_set] + 16)
            fail($sformatf("valid way of set %0d evicted while an invalid way was free", note_set));
          if (strict_dirty && note_dirty != (shadow_of(resident[key]) != memory_of(resident[key])))
            fail($sformatf("evicted note of %s with dirty %b", line_name(resident[key]), note_dirty));
          if (note_dirty) begin
            writeback_lines.push_back(resident[key]);
            writebacks_announced++;
            match_writebacks();
          end
          resident.delete(key);
          evictions++;
        end
      end

      NOTE_INSTALLED: begin
        if (resident.exists(key))
          fail($sformatf("installed note for set %0d owner %0d, which already holds %s", note_set, note_owner,
                         line_name(resident[key])));
        if (note_line[7:2] != note_set || note_line[9:8] != note_owner[4:3])
          fail($sformatf("installed note names set %0d owner %0d for %s", note_set, note_owner, line_name(note_line)));
        foreach (replaces[k])
          if (index < 0 && replaces[k].set == note_set && replaces[k].owner == note_owner)
            index = k;
        if (index >= 0) begin
          if (!note_first || note_line != replaces[index].line)
            fail($sformatf("allocation of a replace for %s has first %b and names %s", line_name(replaces[index].line),
                           note_first, line_name(note_line)));
          replaces.delete(index);
        end else if (note_first) begin
          fail($sformatf("installed note with first set for %s, which no replace asked for", line_name(note_line)));
        end
        // A write miss may be acknowledged before its notes, so any read or write since reset counts
        if (!asked.exists({note_owner, note_line}))
          fail($sformatf("installed note for %s, which no waiting read or write names", line_name(note_line)));
        resident[key] = note_line;
      end

      NOTE_MISS: begin
        if (last_note_kind != NOTE_INSTALLED || last_note_key != key || last_note_line != note_line)
          fail($sformatf("miss note for %s not right after its installed note", line_name(note_line)));
        if (note_buffer >= LINE_BUFFERS || fills[note_buffer].active)
          fail($sformatf("miss note for %s names fill buffer %0d, which is not free", line_name(note_line),
                         note_buffer));
        else begin
          fills[note_buffer].active = 1;
          fills[note_buffer].marked = 0;
          fills[note_buffer].line = note_line;
          fills[note_buffer].set = note_set;
          fills[note_buffer].owner = note_owner;
          fills[note_buffer].writebacks_needed = writebacks_announced;
          fills[note_buffer].beats_sent = 0;
          if (fill_latency_plan.size() > 0)
            fills[note_buffer].ready = cycle + fill_latency_plan.pop_front();
          else
            fills[note_buffer].ready = cycle + fill_latency_minimum + random_below(fill_latency_spread + 1);
        end
        misses++;
      end

      NOTE_INVALIDATED: begin
        // Invalidates of one tag set run in command order
        foreach (invalidates[k])
          if (index < 0 && invalidates[k].set == note_set && invalidates[k].owner[4:3] == note_owner[4:3])
            index = k;
        if (index < 0 || invalidates[index].owner != note_owner || invalidates[index].line != note_line) begin
          fail($sformatf("invalidated note for set %0d owner %0d, %s, out of order or unasked", note_set, note_owner,
                         line_name(note_line)));
        end else begin
          if (invalidates[index].op == COMMAND_DISCARD && note_dirty)
            fail($sformatf("invalidate discard of %s announced writeback data", line_name(note_line)));
          if (invalidates[index].expect_dirty >= 0 && note_dirty != invalidates[index].expect_dirty[0])
            fail($sformatf("invalidated note of set %0d owner %0d with dirty %b", note_set, note_owner, note_dirty));
          if (invalidates[index].op == COMMAND_REPLACE_READ || invalidates[index].op == COMMAND_REPLACE_WRITE)
            replaces.push_back(invalidates[index]);
          invalidates.delete(index);
        end
        if (resident.exists(key)) begin
          if (note_dirty) begin
            writeback_lines.push_back(resident[key]);
            writebacks_announced++;
            match_writebacks();
          end
          resident.delete(key);
        end else if (note_dirty) begin
          fail($sformatf("invalidated note with writeback data for set %0d owner %0d, which holds no line", note_set,
                         note_owner));
        end
        foreach (fills[b])
          if (fills[b].active && !fills[b].marked && fills[b].set == note_set && fills[b].owner == note_owner)
            fills[b].marked = 1;
      end
    endcase
    last_note_kind = note_kind;
    last_note_key = key;
    last_note_line = note_line;
  endfunction

  // Waiting

  function automatic bit idle();
    foreach (fills[b])
      if (fills[b].active)
        return 0;
    return command_queue.size() == 0 && write_queue.size() == 0 && !write_beat_open && outstanding.num() == 0 &&
           invalidates.size() == 0 && replaces.size() == 0 && writeback_lines.size() == 0 &&
           writeback_data.size() == 0 && !read_open &&
           !writeback_open && command_credits == COMMAND_CREDITS && write_credits == WRITE_CREDITS &&
           response_returns.size() == 0 && writeback_returns.size() == 0 && note_returns.size() == 0;
  endfunction

  task automatic wait_idle();
    longint unsigned start = cycle;

    @(posedge clk);
    while (!idle()) begin
      @(posedge clk);
      if (cycle - start > idle_limit) begin
        fail($sformatf("bank not idle after %0d cycles: %0d commands queued, %0d responses and %0d invalidates outstanding, %0d writebacks announced and %0d received unpaired",
                       idle_limit, command_queue.size(), outstanding.num(), invalidates.size(), writeback_lines.size(),
                       writeback_data.size()));
        finish_run();
      end
    end
    repeat (4) @(posedge clk);
  endtask

  task automatic wait_open();
    while (port_state != PORT_OPEN || reset_cycles > 0 || scan_cycles > 0)
      @(posedge clk);
  endtask

  // The top's reset, after scan shift when asked. It returns once rst_n is low, so that what the test queues next
  // is the first traffic after the reset.
  task automatic start_reset(int shift_cycles = 0);
    scan_cycles = shift_cycles;
    reset_cycles = TOP_RESET_CYCLES;
    @(posedge clk);
    while (rst_n)
      @(posedge clk);
  endtask

  task automatic wait_queue_room();
    longint unsigned start = cycle;

    while (command_queue.size() > 6) begin
      @(posedge clk);
      if (cycle - start > idle_limit) begin
        fail($sformatf("%0d commands not taken in %0d cycles, with %0d command and %0d write credits",
                       command_queue.size(), idle_limit, command_credits, write_credits));
        finish_run();
      end
    end
  endtask

  task automatic expect_count(longint unsigned now, longint unsigned earlier, int expected, string what);
    if (now - earlier != expected)
      fail($sformatf("%s: %0d, expected %0d", what, now - earlier, expected));
  endtask

  // The top's flush: every valid tag way is invalidated, then memory must hold every line's last data
  task automatic flush_and_compare();
    line_address_t lines [$];

    wait_idle();
    for (int tag_set = 0; tag_set < 256; tag_set++)
      for (int way = 0; way < 8; way++)
        if (tag_valid[tag_set][way]) begin
          sector_elsewhere(tag_set[7:0], way, tag_of[tag_set][way]);
          tag_valid[tag_set][way] = 0;
        end
    wait_idle();
    if (resident.num() != 0)
      fail($sformatf("%0d lines left in the bank after every sector was invalidated", resident.num()));
    foreach (shadow[line])
      lines.push_back(line);
    foreach (lines[k])
      if (memory_of(lines[k]) != shadow_of(lines[k]))
        fail($sformatf("memory does not hold the last data of %s", line_name(lines[k])));
  endtask

  // Directed cases of the bank protocol

  task automatic run_protocol();
    line_address_t a;
    line_address_t b;
    line_address_t c;
    line_address_t d;
    line_address_t lines [$];
    longint unsigned earlier;

    wait_open();
    strict_dirty = 1;

    // Read on a sector miss, then a hit
    a = line_of(32'h100, 0, 9);
    earlier = misses;
    read(a);
    wait_idle();
    expect_count(misses, earlier, 1, "misses of a replace read");
    earlier = misses;
    read(a);
    read(a, .error(1));
    wait_idle();
    expect_count(misses, earlier, 0, "misses of two read hits");

    // Write hit, and reads on either side of it
    read(a);
    write(a, random_line());
    read(a);
    write(a, random_line(), .error(1));
    read(a);
    wait_idle();

    // Sector hit, line miss: the sector came in through another bank
    b = line_of(32'h200, 1, 9);
    sector_elsewhere(b[9:2], 3, b[41:10], .expect_dirty(0));
    write(b, random_line());
    read(b);
    wait_idle();
    earlier = misses;
    read(b);
    wait_idle();
    expect_count(misses, earlier, 0, "misses of a line that a write allocated");

    // Invalidate a dirty line, then read it back from memory
    earlier = writebacks_received;
    sector_elsewhere(b[9:2], 3, 32'h201, .expect_dirty(1));
    wait_idle();
    expect_count(writebacks_received, earlier, 1, "writebacks of an invalidated dirty line");
    read(b);
    wait_idle();

    // Invalidate a clean line and a way without a line
    c = line_of(32'h300, 2, 9);
    read(c, .way(5));
    wait_idle();
    earlier = writebacks_received;
    sector_elsewhere(c[9:2], 5, 32'h301, .expect_dirty(0));
    sector_elsewhere(c[9:2], 6, 32'h302, .expect_dirty(0));
    wait_idle();
    expect_count(writebacks_received, earlier, 0, "writebacks of clean invalidates");

    // Invalidate discard drops a dirty line without writeback
    d = line_of(32'h400, 3, 9);
    write(d, random_line(), .way(2));
    wait_idle();
    earlier = writebacks_received;
    sector_elsewhere(d[9:2], 2, 32'h401, .discard(1), .expect_dirty(0));

    // The dropped data is lost, so the line reads from memory again
    shadow[d] = memory_of(d);
    wait_idle();
    expect_count(writebacks_received, earlier, 0, "writebacks of a discarded dirty line");
    read(d);
    wait_idle();

    // Replace of a dirty line by read and by write
    write(a, random_line());
    wait_idle();
    earlier = writebacks_received;
    read(line_of(32'h101, 0, 9), .way(0));
    wait_idle();
    write(line_of(32'h101, 0, 9), random_line());
    wait_idle();
    write(line_of(32'h102, 0, 9), random_line(), .offset(-3), .way(0));
    wait_idle();
    expect_count(writebacks_received, earlier, 2, "writebacks of replaced dirty lines");
    read(a);
    read(line_of(32'h101, 0, 9));
    read(line_of(32'h102, 0, 9));
    wait_idle();

    // A full data set evicts on the ninth owner, and an evicted line comes back from memory
    earlier = evictions;
    lines.delete();
    for (int k = 0; k < 12; k++) begin
      lines.push_back(line_of(32'h500 + k, k % 4, 20));
      if (k % 3 == 1)
        write(lines[k], random_line());
      else
        read(lines[k]);
      wait_idle();
    end
    expect_count(evictions, earlier, 4, "evictions from data set 20");
    foreach (lines[k])
      read(lines[k]);
    wait_idle();

    // A read waiting for its fill holds a later write and read of its line
    fill_latency_plan.push_back(60);
    a = line_of(32'h600, 0, 33);
    read(a);
    write(a, random_line(), .gap(4));
    read(a, .gap(2));
    wait_idle();

    // An invalidate marks a pending fill, which returns its data but is not installed
    fill_latency_plan.push_back(60);
    b = line_of(32'h700, 1, 33);
    read(b, .way(4));
    sector_elsewhere(b[9:2], 4, 32'h701, .expect_dirty(0), .gap(6));
    wait_idle();
    earlier = misses;
    read(b);
    wait_idle();
    expect_count(misses, earlier, 1, "misses after a marked fill");

    // Two fills out of order, with their beats interleaved
    fill_latency_plan.push_back(40);
    fill_latency_plan.push_back(8);
    read(line_of(32'h800, 0, 34));
    read(line_of(32'h801, 0, 35));
    wait_idle();

    // A data-way mask of one way, and a mask of zero that the bank ignores
    earlier = evictions;
    configure(8'h01);
    wait_idle();
    read(line_of(32'h900, 0, 40));
    wait_idle();
    read(line_of(32'h901, 1, 40));
    wait_idle();
    configure(8'h00);
    wait_idle();
    write(line_of(32'h902, 2, 40), random_line());
    wait_idle();
    expect_count(evictions, earlier, 2, "evictions under a one-way data mask");
    configure(8'hff);
    wait_idle();

    // Write data and command in either order, and in the same cycle
    for (int offset = -3; offset <= 4; offset++) begin
      a = line_of(32'ha00 + offset + 3, (offset + 3) % 4, 48 + (offset + 3) % 4);
      write(a, random_line(), offset);
      wait_idle();
      write(a, random_line(), offset);
      wait_idle();
      read(a);
      wait_idle();
    end

    // Two writes whose data lines both come after the commands, at every distance, first as replace and then as
    // write hits
    for (int gap = 0; gap < 2; gap++)
      for (int offset = 0; offset <= 7; offset++) begin
        a = line_of(32'hb00 + offset, gap, 52 + offset % 4);
        b = line_of(32'hb80 + offset, gap + 2, 52 + offset % 4);
        repeat (2) begin
          write(a, random_line(), offset);
          write(b, random_line(), offset - gap, gap);
          wait_idle();
        end
        read(a);
        read(b);
        wait_idle();
      end

    flush_and_compare();
  endtask

  // Random traffic over a few data sets, with back-pressure on every loop
  task automatic random_traffic(int count, int set_count, int tag_count, int write_percent, int elsewhere_percent);
    line_address_t line;
    bit [7:0] tag_set;

    for (int k = 0; k < count; k++) begin
      wait_queue_room();
      line = line_of(32'hc00 + random_below(tag_count), random_below(4), 60 + random_below(set_count));
      tag_set = line[9:2];
      if (random_chance(elsewhere_percent)) begin
        bit [31:0] new_tag = 32'hc00 + random_below(tag_count);
        int way = random_below(8);
        bit present = 0;
        for (int w = 0; w < 8; w++)
          if (tag_valid[tag_set][w] && tag_of[tag_set][w] == new_tag)
            present = 1;
        if (!present)
          sector_elsewhere(tag_set, way, new_tag, .gap(random_below(3)));
      end else if (random_chance(write_percent)) begin
        write(line, random_line(), random_below(11) - 5, random_below(3), random_chance(5));
      end else begin
        read(line, random_below(3), random_chance(5));
      end
    end
  endtask

  task automatic set_pressure(int response, int writeback, int note, int latency_minimum, int latency_spread, int gap);
    response_delay = response;
    writeback_delay = writeback;
    note_delay = note;
    fill_latency_minimum = latency_minimum;
    fill_latency_spread = latency_spread;
    write_gap_maximum = gap;
  endtask

  task automatic run_random();
    wait_open();
    set_pressure(0, 0, 0, 2, 6, 0);
    random_traffic(800, 2, 10, 40, 10);
    set_pressure(12, 8, 10, 4, 60, 3);
    random_traffic(800, 3, 12, 50, 10);
    set_pressure(2, 20, 1, 1, 20, 1);
    random_traffic(800, 2, 16, 60, 15);
    flush_and_compare();
  endtask

  // Reset and scan against the closed port

  task automatic run_reset();
    line_address_t a;
    line_address_t b;

    // The first command reaches the bank at its first open edge
    a = line_of(32'hd00, 0, 12);
    write(a, random_line());
    read(a, .gap(3));
    wait_open();
    wait_idle();
    flush_and_compare();

    // Scan shift in mid-traffic, then reset and an access at the first open edge
    for (int start = 1; start <= 9; start += 4) begin
      b = line_of(32'hd10 + start, 1, 13);
      read(b);
      wait_idle();
      write(b, random_line(), -3);
      read(b);
      read(line_of(32'hd20 + start, 2, 13));
      write(line_of(32'hd30 + start, 3, 13), random_line(), 1);
      repeat (start) @(posedge clk);
      start_reset(40);
      read(b);
      wait_open();
      wait_idle();
    end

    // Resets at several points of random traffic, one of them repeated during the sweep
    for (int point = 0; point < 5; point++) begin
      set_pressure(point % 3, point % 2 * 6, point, 2, 30, point % 2);
      random_traffic(24, 2, 8, 50, 10);
      repeat (3 + 7 * point) @(posedge clk);
      start_reset();
      if (point == 2) begin
        repeat (120) @(posedge clk);
        start_reset();
      end
      read(line_of(32'hc00, 0, 60));
      wait_open();
      random_traffic(40, 2, 8, 50, 10);
      wait_idle();
    end
    flush_and_compare();
  endtask

  initial begin
    string test;
    int seed;

    foreach (fills[b])
      fills[b] = '{default: 0};
    for (int tag_set = 0; tag_set < 256; tag_set++)
      for (int way = 0; way < 8; way++) begin
        tag_of[tag_set][way] = 0;
        tag_valid[tag_set][way] = 0;
      end
    foreach (marked_release[set])
      marked_release[set] = 0;
    if (!$value$plusargs("test=%s", test))
      test = "protocol";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    seed_random(seed);
    @(posedge clk);

    case (test)
      "protocol": run_protocol();
      "random": run_random();
      "reset": run_reset();
      default: fail($sformatf("no test named %s", test));
    endcase
    finish_run();
  end

endmodule
