// Transaction-level reference model of the slice, as seen at its ports
package llc_reference;

  import llc_bench_package::*;

  class llc_request;
    int sequence_number;
    int op;
    bit [7:0] id;
    line_address_t line;
    bit [3:0] select;
    bit [7:0] value;
    int error_policy = ERROR_BY_RULE;
    bit expected_error = 0;
    line_data_t expected_data = 0;
    longint unsigned accepted_cycle = 0;
    longint unsigned first_beat_cycle = 0;
    int beats_done = 0;
    bit timeout_reported = 0;
    bit behind_flush = 0;

    // Lines whose every write was acknowledged when a flush was accepted, with their data
    line_data_t settled [line_address_t];

    function bit is_flush();
      return op == OP_CONFIG && select == SELECT_FLUSH;
    endfunction
  endclass

  class llc_reference_model;

    // Shadow memory: the latest data of every line in acceptance order
    line_data_t shadow [line_address_t];

    // What the controller holds, from the writebacks seen on mem_wb_*
    line_data_t memory_mirror [line_address_t];

    // Every data written to a line since the last reset
    line_data_t versions [line_address_t][$];

    int open_writes [line_address_t];
    int line_order [line_address_t][$];
    llc_request outstanding [bit [7:0]];
    int open_flushes [$];
    int sequence_counter = 0;
    int read_in_progress = -1;

    // Figures of the last completed request of each id
    longint unsigned latency_of [bit [7:0]];
    longint unsigned completed_requests = 0;

    function line_data_t current(line_address_t line);
      if (shadow.exists(line))
        return shadow[line];
      return initial_line(line);
    endfunction

    function line_data_t memory_value(line_address_t line);
      if (memory_mirror.exists(line))
        return memory_mirror[line];
      return initial_line(line);
    endfunction

    // Nothing from before a reset is answered, and the cache starts empty
    function void reset();
      outstanding.delete();
      line_order.delete();
      versions.delete();
      open_writes.delete();
      open_flushes.delete();
      read_in_progress = -1;
      shadow.delete();
      foreach (memory_mirror[line])
        shadow[line] = memory_mirror[line];
    endfunction

    function llc_request accept(int op, bit [47:0] address, bit [7:0] id, line_data_t data, int error_policy,
                                longint unsigned now);
      llc_request request = new;
      request.sequence_number = sequence_counter++;
      request.op = op;
      request.id = id;
      request.line = address[47:6];
      request.select = address[3:0];
      request.value = data[7:0];
      request.error_policy = error_policy;
      request.accepted_cycle = now;
      if (outstanding.exists(id))
        fail($sformatf("request id %0d accepted while a request of that id is outstanding", id));
      request.behind_flush = open_flushes.size() > 0;

      case (op)
        OP_READ: begin
          request.expected_data = current(request.line);
          line_order[request.line].push_back(request.sequence_number);
        end
        OP_WRITE: begin
          shadow[request.line] = data;
          versions[request.line].push_back(data);
          if (open_writes.exists(request.line))
            open_writes[request.line]++;
          else
            open_writes[request.line] = 1;
          line_order[request.line].push_back(request.sequence_number);
        end
        OP_CONFIG: begin
          if (request.select > SELECT_PARITY)
            request.expected_error = 1;
          if (request.select <= SELECT_DATA_MASK && request.value == 0)
            request.expected_error = 1;
          if (request.is_flush()) begin
            open_flushes.push_back(request.sequence_number);
            foreach (versions[line])
              if (open_writes[line] == 0)
                request.settled[line] = shadow[line];
          end
        end
        default:
          fail($sformatf("request id %0d with operation %0d", id, op));
      endcase

      outstanding[id] = request;
      return request;
    endfunction

    // One beat transferred on rsp_*
    function void respond(int kind, bit [7:0] id, bit [255:0] data, bit last, bit error, longint unsigned now);
      llc_request request;
      int expected_kind;
      int beat;

      if (read_in_progress >= 0 && id != read_in_progress[7:0])
        fail($sformatf("response beat of id %0d between the two beats of read id %0d", id, read_in_progress));
      if (!outstanding.exists(id)) begin
        fail($sformatf("response of kind %0d for id %0d, which has no outstanding request", kind, id));
        return;
      end
      request = outstanding[id];
      expected_kind = request.op == OP_READ ? KIND_READ_DATA : request.op == OP_WRITE ? KIND_WRITE_ACK : KIND_CONFIG_ACK;
      if (kind != expected_kind) begin
        fail($sformatf("response of id %0d has kind %0d, expected %0d", id, kind, expected_kind));
        complete(request);
        return;
      end

      // Order against older requests
      if (request.beats_done == 0) begin
        request.first_beat_cycle = now;
        if (request.op != OP_CONFIG && line_order[request.line][0] != request.sequence_number)
          fail($sformatf("response of id %0d to %s overtakes an older request to that line", id,
                         line_name(request.line)));
        foreach (open_flushes[i])
          if (open_flushes[i] < request.sequence_number)
            fail($sformatf("response of id %0d before the acknowledgement of an older flush", id));
      end

      // Error bit
      case (request.error_policy)
        ERROR_BY_RULE:
          if (error != request.expected_error)
            fail($sformatf("response of id %0d has error %0d, expected %0d", id, error, request.expected_error));
        ERROR_EXPECTED:
          if (!error)
            fail($sformatf("response of id %0d does not report the parity error", id));
        default: ;
      endcase

      if (request.op == OP_READ) begin
        beat = request.beats_done;
        if (last != (beat == 1))
          fail($sformatf("read id %0d beat %0d has last %0d", id, beat, last));
        if (!error && data != request.expected_data[beat * 256 +: 256])
          fail($sformatf("read id %0d of %s beat %0d: data %h, expected %h", id, line_name(request.line), beat,
                         data, request.expected_data[beat * 256 +: 256]));
        request.beats_done++;
        if (beat == 0) begin
          read_in_progress = id;
        end else begin
          read_in_progress = -1;
          complete(request);
        end
      end else begin
        if (!last)
          fail($sformatf("single-beat response of id %0d without last", id));
        if (data != 0)
          fail($sformatf("response of id %0d of kind %0d carries data %h", id, kind, data));
        complete(request);
      end
    endfunction

    function void complete(llc_request request);
      int position[$];

      latency_of[request.id] = request.first_beat_cycle - request.accepted_cycle;
      completed_requests++;
      outstanding.delete(request.id);
      if (request.op != OP_CONFIG) begin
        position = line_order[request.line].find_first_index(entry) with (entry == request.sequence_number);
        if (position.size() > 0)
          line_order[request.line].delete(position[0]);
        if (line_order[request.line].size() == 0)
          line_order.delete(request.line);
      end
      if (request.op == OP_WRITE)
        open_writes[request.line]--;

      // Every line written and acknowledged before a flush must be in memory at its acknowledgement
      if (request.is_flush()) begin
        position = open_flushes.find_first_index(entry) with (entry == request.sequence_number);
        if (position.size() > 0)
          open_flushes.delete(position[0]);
        foreach (request.settled[line])
          if (memory_value(line) != request.settled[line])
            fail($sformatf("flush id %0d acknowledged before %s reached memory", request.id, line_name(line)));
      end
    endfunction

    // A complete writeback on mem_wb_*
    function void writeback(line_address_t line, line_data_t data);
      bit found = 0;
      if (!versions.exists(line)) begin
        fail($sformatf("writeback of %s, which was not written since reset", line_name(line)));
      end else begin
        foreach (versions[line][i])
          if (versions[line][i] == data)
            found = 1;
        if (!found)
          fail($sformatf("writeback of %s with data that was never written to it: %h", line_name(line), data));
      end
      memory_mirror[line] = data;
    endfunction

    // A dirty line that the slice drops after a parity error
    function void forget(line_address_t line);
      shadow[line] = memory_value(line);
    endfunction

    function bit read_outstanding(line_address_t line);
      foreach (outstanding[id])
        if (outstanding[id].op == OP_READ && outstanding[id].line == line)
          return 1;
      return 0;
    endfunction

    function bit idle();
      return outstanding.num() == 0;
    endfunction

    // A flush walks every tag set and waits for every dirty line, so it and every request that waits for its
    // acknowledgement get a limit of their own
    function void check_timeouts(longint unsigned now, int limit, int flush_limit);
      int allowed;
      foreach (outstanding[id]) begin
        allowed = outstanding[id].is_flush() || outstanding[id].behind_flush ? flush_limit : limit;
        if (!outstanding[id].timeout_reported && now - outstanding[id].accepted_cycle > longint'(allowed)) begin
          outstanding[id].timeout_reported = 1;
          fail($sformatf("no response to id %0d (operation %0d, %s) within %0d cycles", id, outstanding[id].op,
                         line_name(outstanding[id].line), allowed));
        end
      end
    endfunction

  endclass

endpackage
