// Writeback buffers of a bank, sent in the order they were taken. An allocation
// in B1 moves the tail one cycle later, before the next pass can look.
module llc_bank_writeback_buffers #(
    parameter LINE_BUFFERS = 2
) (
    input  wire         clk,
    input  wire         reset,
    input  wire         scan_en,

    input  wire         allocate,
    output wire         any_free,
    output wire [1:0]   allocate_index,

    // Victim data from the data pair
    input  wire         load,
    input  wire [1:0]   load_index,
    input  wire         load_beat,
    input  wire [255:0] load_data,

    // Oldest buffer toward rd_
    output reg          head_ready,
    output wire         head_beat,
    output reg  [255:0] head_data,
    input  wire         send,
    output wire         freed
);

    localparam [1:0] CAPACITY = LINE_BUFFERS[1:0];
    localparam [1:0] LAST_INDEX = CAPACITY - 2'd1;

    reg  [1:0]              tail;
    reg  [1:0]              head;
    reg  [1:0]              count;
    reg                     allocating;
    reg                     beat;
    reg  [LINE_BUFFERS-1:0] low_present;
    reg  [LINE_BUFFERS-1:0] high_present;
    wire [512*LINE_BUFFERS-1:0] lines;
    wire                    pop;
    integer                 b;
    integer                 n;

    function [1:0] next;
        input [1:0] index;
        begin
            if (index == LAST_INDEX)
                next = 2'd0;
            else
                next = index + 2'd1;
        end
    endfunction

    assign any_free = (count != CAPACITY);
    assign allocate_index = tail;
    assign pop = send & beat;
    assign freed = pop;

    // Allocation order
    always @(posedge clk) begin
        if (reset) begin
            allocating <= 1'b0;
            tail <= 2'd0;
            head <= 2'd0;
            count <= 2'd0;
            beat <= 1'b0;
            low_present <= {LINE_BUFFERS{1'b0}};
            high_present <= {LINE_BUFFERS{1'b0}};
        end else begin
            allocating <= allocate;
            if (allocating)
                tail <= next(tail);
            if (pop)
                head <= next(head);
            if (send)
                beat <= ~beat;
            count <= count + {1'b0, allocating} - {1'b0, pop};
            for (n = 0; n < LINE_BUFFERS; n = n + 1) begin
                if (load && load_index == n[1:0] && !load_beat)
                    low_present[n] <= 1'b1;
                if (load && load_index == n[1:0] && load_beat)
                    high_present[n] <= 1'b1;
                if (pop && head == n[1:0]) begin
                    low_present[n] <= 1'b0;
                    high_present[n] <= 1'b0;
                end
            end
        end
    end

    // Line storage, one clock gate per beat
    genvar g;
    generate
        for (g = 0; g < LINE_BUFFERS; g = g + 1) begin : buffer
            reg  [255:0] low;
            reg  [255:0] high;
            wire         low_clk;
            wire         high_clk;

            llc_clock_gate u_low_gate (
                .clk       (clk),
                .enable    (load & (load_index == g) & ~load_beat),
                .scan_en   (scan_en),
                .gated_clk (low_clk)
            );

            llc_clock_gate u_high_gate (
                .clk       (clk),
                .enable    (load & (load_index == g) & load_beat),
                .scan_en   (scan_en),
                .gated_clk (high_clk)
            );

            always @(posedge low_clk) begin
                low <= load_data;
            end

            always @(posedge high_clk) begin
                high <= load_data;
            end

            assign lines[512*g +: 512] = {high, low};
        end
    endgenerate

    // Head beat
    assign head_beat = beat;

    always @* begin
        head_ready = 1'b0;
        head_data = 256'd0;
        for (b = 0; b < LINE_BUFFERS; b = b + 1) begin
            if (head == b[1:0]) begin
                head_ready = (count != 2'd0) & low_present[b] & high_present[b];
                head_data = beat ? lines[512*b+256 +: 256] : lines[512*b +: 256];
            end
        end
    end

endmodule
