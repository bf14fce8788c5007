// Four-state reset of the slice and its banks
module reset_x_tb;

    // Edges after the last low sample of rst_n (the interface, section Reset and scan)
    localparam SLICE_OPEN = 266;
    localparam BANK_OPEN  = 268;
    localparam BANK_DELAY = 2;

    // A request that is not taken or answered in this many cycles ends the sequence
    localparam TIMEOUT = 100;

    reg          clk;
    reg          rst_n;

    reg          req_valid;
    wire         req_ready;
    reg  [1:0]   req_op;
    reg  [47:0]  req_addr;
    reg  [7:0]   req_id;
    reg  [255:0] req_data;
    reg          req_last;

    wire         rsp_valid;
    wire [1:0]   rsp_kind;
    wire [7:0]   rsp_id;
    wire [255:0] rsp_data;
    wire         rsp_last;
    wire         rsp_error;

    wire         mem_req_valid;
    wire [41:0]  mem_req_addr;
    wire [3:0]   mem_req_id;
    reg          mem_fill_valid;
    wire         mem_fill_ready;
    reg  [3:0]   mem_fill_id;
    reg  [255:0] mem_fill_data;
    reg          mem_fill_last;
    wire         mem_wb_valid;
    wire [41:0]  mem_wb_addr;
    wire [255:0] mem_wb_data;
    wire         mem_wb_last;

    wire [33:0]  scan_out;

    llc_slice dut (
        .clk            (clk),
        .rst_n          (rst_n),
        .scan_en        (1'b0),
        .scan_in        (34'd0),
        .scan_out       (scan_out),
        .req_valid      (req_valid),
        .req_ready      (req_ready),
        .req_op         (req_op),
        .req_addr       (req_addr),
        .req_id         (req_id),
        .req_data       (req_data),
        .req_last       (req_last),
        .rsp_valid      (rsp_valid),
        .rsp_ready      (1'b1),
        .rsp_kind       (rsp_kind),
        .rsp_id         (rsp_id),
        .rsp_data       (rsp_data),
        .rsp_last       (rsp_last),
        .rsp_error      (rsp_error),
        .mem_req_valid  (mem_req_valid),
        .mem_req_ready  (1'b1),
        .mem_req_addr   (mem_req_addr),
        .mem_req_id     (mem_req_id),
        .mem_fill_valid (mem_fill_valid),
        .mem_fill_ready (mem_fill_ready),
        .mem_fill_id    (mem_fill_id),
        .mem_fill_data  (mem_fill_data),
        .mem_fill_last  (mem_fill_last),
        .mem_wb_valid   (mem_wb_valid),
        .mem_wb_ready   (1'b1),
        .mem_wb_addr    (mem_wb_addr),
        .mem_wb_data    (mem_wb_data),
        .mem_wb_last    (mem_wb_last)
    );

    integer edges;
    integer errors;
    integer stalled;
    integer responses;
    integer cycle_limit;

    // Clock and edge count
    initial begin
        clk = 1'b0;
        forever #5 clk = ~clk;
    end

    always @(posedge clk)
        edges <= edges + 1;

    // Tally of unknown or wrong outputs, one row a signal and problem
    reg [8*40-1:0] fault_name [0:63];
    reg [8*48-1:0] fault_problem [0:63];
    integer        fault_count [0:63];
    integer        fault_first [0:63];
    integer        fault_last [0:63];
    integer        faults;
    integer        row;
    integer        found;

    task report;
        input [8*40-1:0] name;
        input [8*48-1:0] problem;
        begin
            errors = errors + 1;
            found = -1;
            for (row = 0; row < faults; row = row + 1)
                if (fault_name[row] == name && fault_problem[row] == problem)
                    found = row;
            if (found < 0 && faults < 64) begin
                found = faults;
                faults = faults + 1;
                fault_name[found] = name;
                fault_problem[found] = problem;
                fault_count[found] = 0;
                fault_first[found] = edges;
            end
            if (found >= 0) begin
                fault_count[found] = fault_count[found] + 1;
                fault_last[found] = edges;
            end
        end
    endtask

    // Closed port: the output must be exactly 0
    task closed;
        input [8*40-1:0] name;
        input            value;
        begin
            if (value !== 1'b0)
                report(name, "is not 0 while the port is closed");
        end
    endtask

    // Control bit: never X or Z
    task known;
        input [8*40-1:0] name;
        input [255:0]    value;
        begin
            if (^value === 1'bx)
                report(name, "is unknown");
        end
    endtask

    // Payload: known while its valid is high
    task known_when;
        input [8*40-1:0] name;
        input            valid;
        input [255:0]    value;
        begin
            if (valid === 1'b1 && ^value === 1'bx)
                report(name, "is unknown while valid");
        end
    endtask

    // Bank ports
    task check_bank;
        input [8*8-1:0] bank;
        input           cmd_credit;
        input           wr_credit;
        input           rd_valid;
        input [1:0]     rd_kind;
        input           rd_last;
        input           rd_error;
        input [7:0]     rd_id;
        input [255:0]   rd_data;
        input           note_valid;
        input [1:0]     note_kind;
        input           note_dirty;
        input           note_first;
        input [55:0]    note_fields;
        begin
            if (edges >= BANK_DELAY && edges < BANK_OPEN - 1) begin
                closed({bank, ".cmd_credit"}, cmd_credit);
                closed({bank, ".wr_credit"}, wr_credit);
                closed({bank, ".rd_valid"}, rd_valid);
                closed({bank, ".note_valid"}, note_valid);
            end
            if (edges >= BANK_OPEN - 1) begin
                known({bank, ".cmd_credit"}, cmd_credit);
                known({bank, ".wr_credit"}, wr_credit);
                known({bank, ".rd_valid"}, rd_valid);
                known_when({bank, ".rd_kind"}, rd_valid, rd_kind);
                known_when({bank, ".rd_last"}, rd_valid, rd_last);
                known_when({bank, ".rd_error"}, rd_valid, rd_error);
                known({bank, ".note_valid"}, note_valid);
                known_when({bank, ".note_kind"}, note_valid, note_kind);
                known_when({bank, ".rd_id"}, rd_valid, rd_id);
                known_when({bank, ".rd_data"}, rd_valid, rd_data);
                known_when({bank, ".note_dirty"}, note_valid, note_dirty);
                known_when({bank, ".note_first"}, note_valid, note_first);
                known_when({bank, ".note fields"}, note_valid, note_fields);
            end
        end
    endtask

    // Outputs in the middle of each cycle
    // Between edges e and e + 1 the outputs show what edge e + 1 samples. Edge 0 is the one low sample.
    always @(negedge clk) begin
        if (edges >= 0 && edges < SLICE_OPEN - 1) begin
            closed("req_ready", req_ready);
            closed("rsp_valid", rsp_valid);
            closed("mem_req_valid", mem_req_valid);
            closed("mem_fill_ready", mem_fill_ready);
            closed("mem_wb_valid", mem_wb_valid);
        end
        if (edges >= SLICE_OPEN - 1) begin
            known("req_ready", req_ready);
            known("rsp_valid", rsp_valid);
            known_when("rsp_kind", rsp_valid, rsp_kind);
            known_when("rsp_last", rsp_valid, rsp_last);
            known_when("rsp_error", rsp_valid, rsp_error);
            known("mem_req_valid", mem_req_valid);
            known("mem_fill_ready", mem_fill_ready);
            known("mem_wb_valid", mem_wb_valid);
            known_when("mem_wb_last", mem_wb_valid, mem_wb_last);
            known_when("rsp_id", rsp_valid, rsp_id);
            known_when("rsp_data", rsp_valid, rsp_data);
            known_when("mem_req_addr", mem_req_valid, mem_req_addr);
            known_when("mem_req_id", mem_req_valid, mem_req_id);
            known_when("mem_wb_addr", mem_wb_valid, mem_wb_addr);
            known_when("mem_wb_data", mem_wb_valid, mem_wb_data);
        end
        check_bank("u_bank0", dut.u_bank0.cmd_credit, dut.u_bank0.wr_credit, dut.u_bank0.rd_valid,
                   dut.u_bank0.rd_kind, dut.u_bank0.rd_last, dut.u_bank0.rd_error, dut.u_bank0.rd_id,
                   dut.u_bank0.rd_data, dut.u_bank0.note_valid, dut.u_bank0.note_kind, dut.u_bank0.note_dirty,
                   dut.u_bank0.note_first, {dut.u_bank0.note_set, dut.u_bank0.note_owner, dut.u_bank0.note_buffer,
                   dut.u_bank0.note_line});
        check_bank("u_bank1", dut.u_bank1.cmd_credit, dut.u_bank1.wr_credit, dut.u_bank1.rd_valid,
                   dut.u_bank1.rd_kind, dut.u_bank1.rd_last, dut.u_bank1.rd_error, dut.u_bank1.rd_id,
                   dut.u_bank1.rd_data, dut.u_bank1.note_valid, dut.u_bank1.note_kind, dut.u_bank1.note_dirty,
                   dut.u_bank1.note_first, {dut.u_bank1.note_set, dut.u_bank1.note_owner, dut.u_bank1.note_buffer,
                   dut.u_bank1.note_line});
        check_bank("u_bank2", dut.u_bank2.cmd_credit, dut.u_bank2.wr_credit, dut.u_bank2.rd_valid,
                   dut.u_bank2.rd_kind, dut.u_bank2.rd_last, dut.u_bank2.rd_error, dut.u_bank2.rd_id,
                   dut.u_bank2.rd_data, dut.u_bank2.note_valid, dut.u_bank2.note_kind, dut.u_bank2.note_dirty,
                   dut.u_bank2.note_first, {dut.u_bank2.note_set, dut.u_bank2.note_owner, dut.u_bank2.note_buffer,
                   dut.u_bank2.note_line});
        check_bank("u_bank3", dut.u_bank3.cmd_credit, dut.u_bank3.wr_credit, dut.u_bank3.rd_valid,
                   dut.u_bank3.rd_kind, dut.u_bank3.rd_last, dut.u_bank3.rd_error, dut.u_bank3.rd_id,
                   dut.u_bank3.rd_data, dut.u_bank3.note_valid, dut.u_bank3.note_kind, dut.u_bank3.note_dirty,
                   dut.u_bank3.note_first, {dut.u_bank3.note_set, dut.u_bank3.note_owner, dut.u_bank3.note_buffer,
                   dut.u_bank3.note_line});
    end

    // Controller
    // Each miss is answered by two fill beats after a few cycles, with data made from its line address. Every
    // handshake is sampled at the falling edge, half a cycle from the edges that sample the slice's flops.
    reg [3:0]  miss_id [0:15];
    reg [41:0] miss_line [0:15];
    reg        fill_taken;
    integer    misses;
    integer    fills;
    integer    fill_wait;

    always @(negedge clk) begin
        if (mem_req_valid === 1'b1) begin
            miss_id[misses % 16] = mem_req_id;
            miss_line[misses % 16] = mem_req_addr;
            misses = misses + 1;
        end
    end

    always @(negedge clk) begin
        if (mem_fill_valid && fill_taken) begin
            if (mem_fill_last) begin
                mem_fill_valid = 1'b0;
                fills = fills + 1;
                fill_wait = 0;
            end else begin
                mem_fill_last = 1'b1;
                mem_fill_data = ~mem_fill_data;
            end
        end else if (!mem_fill_valid && fills < misses) begin
            fill_wait = fill_wait + 1;
            if (fill_wait > 6) begin
                mem_fill_valid = 1'b1;
                mem_fill_id = miss_id[fills % 16];
                mem_fill_last = 1'b0;
                mem_fill_data = {6{miss_line[fills % 16]}};
            end
        end
        fill_taken = mem_fill_valid && mem_fill_ready === 1'b1;
    end

    // Responses
    always @(negedge clk)
        if (rsp_valid === 1'b1)
            responses = responses + 1;

    // Requester
    // Called at a falling edge, and returns at the falling edge after the beat has been taken.
    task offer;
        input [1:0]   op;
        input [47:0]  addr;
        input [7:0]   id;
        input [255:0] data;
        input         last;
        if (!stalled) begin
            req_valid = 1'b1;
            req_op = op;
            req_addr = addr;
            req_id = id;
            req_data = data;
            req_last = last;
            cycle_limit = edges + TIMEOUT;
            while (req_ready !== 1'b1 && edges < cycle_limit)
                @(negedge clk);
            if (req_ready !== 1'b1) begin
                report("req_ready", "stays low");
                stalled = 1;
            end
            @(negedge clk);
            req_valid = 1'b0;
        end
    endtask

    task await;
        input integer count;
        if (!stalled) begin
            cycle_limit = edges + TIMEOUT;
            while (responses < count && edges < cycle_limit)
                @(negedge clk);
            if (responses < count) begin
                report("rsp_valid", "stays low, a response is missing");
                stalled = 1;
            end
        end
    endtask

    initial begin
        edges = -1;
        errors = 0;
        faults = 0;
        stalled = 0;
        responses = 0;
        misses = 0;
        fills = 0;
        fill_wait = 0;
        fill_taken = 1'b0;
        req_valid = 1'b0;
        req_op = 2'd0;
        req_addr = 48'd0;
        req_id = 8'd0;
        req_data = 256'd0;
        req_last = 1'b0;
        mem_fill_valid = 1'b0;
        mem_fill_id = 4'd0;
        mem_fill_data = 256'd0;
        mem_fill_last = 1'b0;

        // One low sample of rst_n, at edge 0
        rst_n = 1'b0;
        @(negedge clk);
        rst_n = 1'b1;

        // Ports open at edge 266
        while (edges < SLICE_OPEN - 1)
            @(negedge clk);

        // Read miss, write hit, read hit, a miss in another bank, two configuration requests
        offer(2'd0, 48'h0000_1234_5640, 8'd1, 256'd0, 1'b1);
        await(2);
        offer(2'd1, 48'h0000_1234_5640, 8'd2, {8{32'h600d_0001}}, 1'b0);
        offer(2'd1, 48'h0000_1234_5640, 8'd2, {8{32'h600d_0002}}, 1'b1);
        await(3);
        offer(2'd0, 48'h0000_1234_5640, 8'd3, 256'd0, 1'b1);
        await(5);
        offer(2'd0, 48'h0000_4321_0080, 8'd4, 256'd0, 1'b1);
        await(7);
        offer(2'd2, 48'h0000_0000_0000, 8'd5, 256'hff, 1'b1);
        await(8);
        offer(2'd2, 48'h0000_0000_0007, 8'd6, 256'd0, 1'b1);
        await(9);
        repeat (50)
            @(negedge clk);

        for (row = 0; row < faults; row = row + 1)
            $display("%0s %0s in %0d cycles, edges %0d to %0d", fault_name[row], fault_problem[row],
                     fault_count[row], fault_first[row], fault_last[row]);
        $display("%0d edges, %0d responses, %0d misses, %0d unknown or wrong outputs", edges, responses, misses,
                 errors);
        if (errors == 0)
            $display("RESET X PASS");
        else
            $display("RESET X FAIL");
        $finish;
    end

endmodule
