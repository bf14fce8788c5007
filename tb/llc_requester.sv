// Request driver and response back-pressure of the router stop side
module llc_requester
  import llc_bench_package::*;
(
  input  logic         clk,
  output logic         req_valid,
  input  logic         req_ready,
  output logic [1:0]   req_op,
  output logic [47:0]  req_addr,
  output logic [7:0]   req_id,
  output logic [255:0] req_data,
  output logic         req_last,
  input  logic         rsp_valid,
  output logic         rsp_ready
);

  // Settings, changed by the tests
  int gap_percent = 0;
  int response_stall_percent = 0;
  bit response_hold = 0;
  int split_maximum = 0;

  typedef struct packed {
    bit [1:0] op;
    bit [47:0] address;
    bit [7:0] id;
    bit [255:0] data;
    bit last;
  } beat_t;

  beat_t waiting [$];
  bit offer_dropped = 0;
  int split_left = 0;

  function automatic void push(int op, bit [47:0] address, bit [7:0] id, line_data_t data);
    beat_t beat;
    beat.op = op[1:0];
    beat.address = address;
    beat.id = id;
    beat.data = data[255:0];
    beat.last = op != OP_WRITE;
    waiting.push_back(beat);
    if (op == OP_WRITE) begin
      beat.data = data[511:256];
      beat.last = 1;
      waiting.push_back(beat);
    end
  endfunction

  // Requests from before a reset are dropped with it
  function automatic void clear();
    waiting.delete();
    offer_dropped = 1;
    split_left = 0;
  endfunction

  function automatic int beats_waiting();
    return waiting.size();
  endfunction

  initial begin
    req_valid = 0;
    req_op = 0;
    req_addr = 0;
    req_id = 0;
    req_data = 0;
    req_last = 0;
    rsp_ready = 0;
  end

  always @(posedge clk) begin
    // The second beat of a write may follow after a gap of up to split_maximum cycles
    if (req_valid && req_ready && !offer_dropped) begin
      if (req_op == OP_WRITE && !req_last)
        split_left = random_below(split_maximum + 1);
      void'(waiting.pop_front());
    end

    // A beat on offer stays until it is taken
    if (waiting.size() == 0) begin
      req_valid <= 0;
    end else if (!req_valid || req_ready || offer_dropped) begin
      if (split_left > 0) begin
        split_left--;
        req_valid <= 0;
      end else if (random_chance(gap_percent)) begin
        req_valid <= 0;
      end else begin
        req_valid <= 1;
        req_op <= waiting[0].op;
        req_addr <= waiting[0].address;
        req_id <= waiting[0].id;
        req_data <= waiting[0].data;
        req_last <= waiting[0].last;
      end
    end

    offer_dropped = 0;
    rsp_ready <= !response_hold && !random_chance(response_stall_percent);
  end

endmodule
