// Memory controller model behind the mem_ ports
module llc_memory_model
  import llc_bench_package::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         mem_req_valid,
  output logic         mem_req_ready,
  input  logic [41:0]  mem_req_addr,
  input  logic [3:0]   mem_req_id,
  output logic         mem_fill_valid,
  input  logic         mem_fill_ready,
  output logic [3:0]   mem_fill_id,
  output logic [255:0] mem_fill_data,
  output logic         mem_fill_last,
  input  logic         mem_wb_valid,
  output logic         mem_wb_ready,
  input  logic [41:0]  mem_wb_addr,
  input  logic [255:0] mem_wb_data,
  input  logic         mem_wb_last
);

  // Settings, changed by the tests
  int latency_minimum = 20;
  int latency_maximum = 40;
  int request_stall_percent = 0;
  int writeback_stall_percent = 0;
  int fill_gap_percent = 0;
  bit request_hold = 0;
  bit writeback_hold = 0;
  bit interleave = 1;

  line_data_t content [line_address_t];

  // Misses in flight, by id
  bit pending [16];
  line_data_t pending_data [16];
  longint unsigned pending_due [16];
  int pending_beat [16];

  longint unsigned now = 0;
  int offered_id = 0;
  bit [255:0] writeback_first_beat = 0;
  bit writeback_open = 0;
  longint unsigned accepted_requests = 0;
  longint unsigned accepted_writebacks = 0;

  function automatic line_data_t line_value(line_address_t line);
    if (content.exists(line))
      return content[line];
    return initial_line(line);
  endfunction

  function automatic int misses_in_flight();
    int count = 0;
    for (int id = 0; id < 16; id++)
      count += pending[id];
    return count;
  endfunction

  function automatic int choose_fill();
    int candidates[$];
    for (int id = 0; id < 16; id++)
      if (pending[id] && pending_due[id] <= now) begin
        if (!interleave && pending_beat[id] == 1)
          return id;
        candidates.push_back(id);
      end
    if (candidates.size() == 0)
      return -1;
    return candidates[random_below(candidates.size())];
  endfunction

  initial begin
    for (int id = 0; id < 16; id++) begin
      pending[id] = 0;
      pending_beat[id] = 0;
    end
    mem_req_ready = 0;
    mem_wb_ready = 0;
    mem_fill_valid = 0;
    mem_fill_id = 0;
    mem_fill_data = 0;
    mem_fill_last = 0;
  end

  always @(posedge clk) begin
    int id;
    now++;

    // A fill takes the data of every writeback accepted before the miss, and of none accepted with it.
    if (mem_req_valid && mem_req_ready) begin
      accepted_requests++;
      if (pending[mem_req_id])
        fail($sformatf("miss request id %0d while a miss of that id is outstanding", mem_req_id));
      pending[mem_req_id] = 1;
      pending_data[mem_req_id] = line_value(mem_req_addr);
      pending_due[mem_req_id] = now + latency_minimum + random_below(latency_maximum - latency_minimum + 1);
      pending_beat[mem_req_id] = 0;
    end

    if (mem_fill_valid && mem_fill_ready) begin
      pending_beat[offered_id]++;
      if (mem_fill_last)
        pending[offered_id] = 0;
    end

    if (mem_wb_valid && mem_wb_ready) begin
      if (!mem_wb_last) begin
        writeback_first_beat = mem_wb_data;
        writeback_open = 1;
      end else if (writeback_open) begin
        content[mem_wb_addr] = {mem_wb_data, writeback_first_beat};
        writeback_open = 0;
        accepted_writebacks++;
      end
    end

    // Reset with the slice
    if (!rst_n) begin
      for (id = 0; id < 16; id++)
        pending[id] = 0;
      writeback_open = 0;
      mem_fill_valid <= 0;
    end else if (!mem_fill_valid || mem_fill_ready) begin
      id = choose_fill();
      if (id >= 0 && !random_chance(fill_gap_percent)) begin
        offered_id = id;
        mem_fill_valid <= 1;
        mem_fill_id <= id[3:0];
        mem_fill_data <= pending_data[id][pending_beat[id] * 256 +: 256];
        mem_fill_last <= pending_beat[id] == 1;
      end else begin
        mem_fill_valid <= 0;
      end
    end

    mem_req_ready <= !request_hold && !random_chance(request_stall_percent);
    mem_wb_ready <= !writeback_hold && !random_chance(writeback_stall_percent);
  end

endmodule
