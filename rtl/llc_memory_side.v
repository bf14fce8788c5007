// Memory side at the east edge: miss requests, writeback lines and fills.
// Misses wait in one queue per bank until every writeback that bank announced
// before them has left, which keeps the memory order rule. Writeback lines land
// from the two columns and are joined in order with the addresses that the
// control announced for their bank, then leave whole on mem_wb_*, or are
// dropped when the address was marked for discard. Fills are registered at the
// port and broadcast to both columns, which route them by id.
module llc_memory_side (
    input  wire         clk,
    input  wire         reset,
    input  wire         scan_en,
    input  wire         port_open,

    // Miss and writeback events from the control
    input  wire         miss_valid,
    input  wire [41:0]  miss_line,
    input  wire [3:0]   miss_id,
    input  wire         writeback_valid,
    input  wire [1:0]   writeback_bank,
    input  wire [41:0]  writeback_line,
    input  wire         writeback_discard,
    output reg          writeback_idle,

    // Writeback streams of the columns
    input  wire         west_valid,
    input  wire [1:0]   west_bank,
    input  wire         west_last,
    input  wire [255:0] west_data,
    output wire         west_credit,
    input  wire         west_column_empty,
    input  wire         east_valid,
    input  wire [1:0]   east_bank,
    input  wire         east_last,
    input  wire [255:0] east_data,
    output wire         east_credit,
    input  wire         east_column_empty,

    // Fill bus to the columns
    output reg          fill_valid,
    output reg  [3:0]   fill_id,
    output reg  [255:0] fill_data,
    output reg          fill_last,

    // Memory ports
    output wire         mem_req_valid,
    input  wire         mem_req_ready,
    output reg  [41:0]  mem_req_addr,
    output reg  [3:0]   mem_req_id,
    input  wire         mem_fill_valid,
    output wire         mem_fill_ready,
    input  wire [3:0]   mem_fill_id,
    input  wire [255:0] mem_fill_data,
    input  wire         mem_fill_last,
    output wire         mem_wb_valid,
    input  wire         mem_wb_ready,
    output reg  [41:0]  mem_wb_addr,
    output reg  [255:0] mem_wb_data,
    output reg          mem_wb_last
);

    localparam LINE_WIDTH = 259;

    // Fill register
    wire fill_accept = mem_fill_valid & port_open;
    wire fill_clk;

    assign mem_fill_ready = port_open;

    llc_clock_gate u_fill_gate (
        .clk       (clk),
        .enable    (fill_accept),
        .scan_en   (scan_en),
        .gated_clk (fill_clk)
    );

    always @(posedge clk) begin
        if (reset)
            fill_valid <= 1'b0;
        else
            fill_valid <= fill_accept;
    end

    always @(posedge fill_clk) begin
        fill_id <= mem_fill_id;
        fill_data <= mem_fill_data;
        fill_last <= mem_fill_last;
    end

    // Writeback addresses, one queue per bank
    wire [3:0]   announce;
    wire [3:0]   address_valid;
    wire [3:0]   address_pop;
    wire [171:0] address_head;
    reg  [15:0]  pending;

    // Completions reach the pending counts and the miss queues one cycle late,
    // which can only delay a miss
    reg  [3:0]   writeback_done;

    genvar b;
    generate
        for (b = 0; b < 4; b = b + 1) begin : bank
            wire unused_empty;
            wire unused_full;
            wire unused_credit;

            llc_landing_buffer #(
                .WIDTH  (43),
                .DEPTH  (8),
                .BYPASS (0)
            ) u_address (
                .clk       (clk),
                .reset     (reset),
                .scan_en   (scan_en),
                .in_valid  (announce[b]),
                .in_data   ({writeback_discard, writeback_line}),
                .out_valid (address_valid[b]),
                .out_data  (address_head[43*b +: 43]),
                .pop       (address_pop[b]),
                .empty     (unused_empty),
                .full      (unused_full),
                .credit    (unused_credit)
            );

            assign announce[b] = writeback_valid & (writeback_bank == b);

            always @(posedge clk) begin
                if (reset)
                    pending[4*b +: 4] <= 4'd0;
                else if (announce[b] & ~writeback_done[b])
                    pending[4*b +: 4] <= pending[4*b +: 4] + 4'd1;
                else if (writeback_done[b] & ~announce[b])
                    pending[4*b +: 4] <= pending[4*b +: 4] - 4'd1;
            end
        end
    endgenerate

    // Column landing
    wire                  west_ready;
    wire [LINE_WIDTH-1:0] west_head;
    wire                  west_pop;
    wire                  west_empty;
    wire                  west_full;
    wire                  east_ready;
    wire [LINE_WIDTH-1:0] east_head;
    wire                  east_pop;
    wire                  east_empty;
    wire                  east_full;

    llc_landing_buffer #(
        .WIDTH  (LINE_WIDTH),
        .DEPTH  (2),
        .BYPASS (0)
    ) u_west (
        .clk       (clk),
        .reset     (reset),
        .scan_en   (scan_en),
        .in_valid  (west_valid),
        .in_data   ({west_bank, west_last, west_data}),
        .out_valid (west_ready),
        .out_data  (west_head),
        .pop       (west_pop),
        .empty     (west_empty),
        .full      (west_full),
        .credit    (west_credit)
    );

    llc_landing_buffer #(
        .WIDTH  (LINE_WIDTH),
        .DEPTH  (2),
        .BYPASS (0)
    ) u_east (
        .clk       (clk),
        .reset     (reset),
        .scan_en   (scan_en),
        .in_valid  (east_valid),
        .in_data   ({east_bank, east_last, east_data}),
        .out_valid (east_ready),
        .out_data  (east_head),
        .pop       (east_pop),
        .empty     (east_empty),
        .full      (east_full),
        .credit    (east_credit)
    );

    // Join of lines with their addresses
    reg  locked;
    reg  locked_east;
    reg  prefer_east;
    reg  skid_full;
    wire wb_space = ~skid_full;

    wire [1:0] west_line_bank = west_head[258:257];
    wire [1:0] east_line_bank = east_head[258:257];
    wire       west_discard = address_head[43*west_line_bank + 42];
    wire       east_discard = address_head[43*east_line_bank + 42];
    wire       west_can_move = west_discard | wb_space;
    wire       east_can_move = east_discard | wb_space;

    // A line starts only when both beats have landed, so its beats leave back to back
    wire west_start = west_full & address_valid[west_line_bank] & west_can_move;
    wire east_start = east_full & address_valid[east_line_bank] & east_can_move;

    wire pick_west = locked ? ~locked_east & west_ready & west_can_move : west_start & (~east_start | ~prefer_east);
    wire pick_east = locked ? locked_east & east_ready & east_can_move : east_start & (~west_start | prefer_east);

    wire [1:0]   line_bank = pick_east ? east_line_bank : west_line_bank;
    wire         line_last = pick_east ? east_head[256] : west_head[256];
    wire [255:0] line_data = pick_east ? east_head[255:0] : west_head[255:0];
    wire [42:0]  line_address = address_head[43*line_bank +: 43];
    wire         line_moves = pick_west | pick_east;
    wire         line_sent = line_moves & ~line_address[42];

    assign west_pop = pick_west;
    assign east_pop = pick_east;

    generate
        for (b = 0; b < 4; b = b + 1) begin : completion
            assign address_pop[b] = line_moves & line_last & (line_bank == b);
        end
    endgenerate

    always @(posedge clk) begin
        if (reset) begin
            locked <= 1'b0;
            locked_east <= 1'b0;
            prefer_east <= 1'b0;
            writeback_done <= 4'd0;
        end else begin
            if (line_moves) begin
                locked <= ~line_last;
                locked_east <= pick_east;
                if (line_last)
                    prefer_east <= ~pick_east;
            end
            writeback_done <= address_pop;
        end
    end

    // Writeback port register with a skid entry. The join waits only for a free
    // skid entry, which keeps mem_wb_ready out of the join and the queues.
    reg          wb_full;
    reg  [1:0]   wb_bank;
    reg  [41:0]  skid_address;
    reg  [255:0] skid_data;
    reg          skid_last;
    reg  [1:0]   skid_bank;
    wire         wb_load = ~wb_full | (port_open & mem_wb_ready);
    wire         skid_clk;
    wire         wb_clk;

    assign mem_wb_valid = wb_full & port_open;

    llc_clock_gate u_skid_gate (
        .clk       (clk),
        .enable    (line_sent),
        .scan_en   (scan_en),
        .gated_clk (skid_clk)
    );

    llc_clock_gate u_wb_gate (
        .clk       (clk),
        .enable    (wb_load & (skid_full | line_sent)),
        .scan_en   (scan_en),
        .gated_clk (wb_clk)
    );

    always @(posedge clk) begin
        if (reset) begin
            wb_full <= 1'b0;
            skid_full <= 1'b0;
        end else if (wb_load) begin
            wb_full <= skid_full | line_sent;
            skid_full <= 1'b0;
        end else if (line_sent) begin
            skid_full <= 1'b1;
        end
    end

    always @(posedge skid_clk) begin
        skid_address <= line_address[41:0];
        skid_data <= line_data;
        skid_last <= line_last;
        skid_bank <= line_bank;
    end

    always @(posedge wb_clk) begin
        mem_wb_addr <= skid_full ? skid_address : line_address[41:0];
        mem_wb_data <= skid_full ? skid_data : line_data;
        mem_wb_last <= skid_full ? skid_last : line_last;
        wb_bank <= skid_full ? skid_bank : line_bank;
    end

    // Miss queues
    wire [3:0]   miss_head_free;
    wire [167:0] miss_head_line;
    wire [7:0]   miss_head_buffer;
    wire [3:0]   miss_pop;
    wire [3:0]   miss_ready;

    generate
        for (b = 0; b < 4; b = b + 1) begin : miss
            // A writeback announced in the same cycle counts as an earlier one
            wire [3:0] wait_count = pending[4*b +: 4] + {3'd0, announce[b]} - {3'd0, writeback_done[b]};

            llc_miss_queue #(
                .DEPTH (3)
            ) u_queue (
                .clk            (clk),
                .reset          (reset),
                .push           (miss_valid & (miss_id[3:2] == b)),
                .push_line      (miss_line),
                .push_buffer    (miss_id[1:0]),
                .push_wait      (wait_count),
                .writeback_done (writeback_done[b]),
                .pop            (miss_pop[b]),
                .head_free      (miss_head_free[b]),
                .head_line      (miss_head_line[42*b +: 42]),
                .head_buffer    (miss_head_buffer[2*b +: 2])
            );

            // A line in the port register counts until the port accepts it. The
            // skid entry can hold a second beat only behind the first beat of
            // the same line, so it needs no check of its own.
            assign miss_ready[b] = miss_head_free[b] & ~(wb_full & (wb_bank == b));
        end
    endgenerate

    // Miss request register, banks in turn after the last one sent. The last
    // bank is kept one-hot in three bits, and bank 3 as zero, so that the turn
    // starts again at bank 0.
    reg  req_full;
    reg  [2:0] last_bank;
    wire req_load = ~req_full | (port_open & mem_req_ready);

    wire [3:0] after_last = {|last_bank[2:0], |last_bank[1:0], last_bank[0], 1'b0};
    wire [3:0] upper_ready = miss_ready & after_last;
    wire [3:0] choice = (|upper_ready) ? upper_ready : miss_ready;
    wire [3:0] pick_bank = choice & (~choice + 4'd1);
    wire [1:0] pick_index = {pick_bank[3] | pick_bank[2], pick_bank[3] | pick_bank[1]};
    wire       pick_any = |miss_ready;

    assign miss_pop = pick_bank & {4{req_load}};
    assign mem_req_valid = req_full & port_open;

    always @(posedge clk) begin
        if (reset) begin
            req_full <= 1'b0;
            last_bank <= 3'b000;
        end else if (req_load) begin
            req_full <= pick_any;
            if (pick_any)
                last_bank <= pick_bank[2:0];
        end
    end

    always @(posedge clk) begin
        if (req_load & pick_any) begin
            mem_req_addr <= miss_head_line[42*pick_index +: 42];
            mem_req_id <= {pick_index, miss_head_buffer[2*pick_index +: 2]};
        end
    end

    // Idle when no writeback address or line is held anywhere
    always @(posedge clk) begin
        if (reset)
            writeback_idle <= 1'b1;
        else
            writeback_idle <= ~writeback_valid & ~(|address_valid) & west_empty & east_empty & ~wb_full & ~skid_full & west_column_empty & east_column_empty;
    end

endmodule
