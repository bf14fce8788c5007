// Miss requests of one bank, each waiting for the writebacks announced before it.
// An entry loads the number of the bank's writebacks still pending, and counts
// it down as the memory side completes them, which happens in order.
module llc_miss_queue #(
    parameter DEPTH = 3
) (
    input  wire        clk,
    input  wire        reset,
    input  wire        push,
    input  wire [41:0] push_line,
    input  wire [1:0]  push_buffer,
    input  wire [3:0]  push_wait,
    input  wire        writeback_done,
    input  wire        pop,
    output wire        head_free,
    output reg  [41:0] head_line,
    output reg  [1:0]  head_buffer
);

    reg [DEPTH-1:0] write_pointer;
    reg [DEPTH-1:0] read_pointer;
    reg [DEPTH-1:0] level;
    reg [42*DEPTH-1:0] line;
    reg [2*DEPTH-1:0]  buffer;
    reg [4*DEPTH-1:0]  wait_count;
    reg                head_waiting;

    // Entries
    integer i;
    always @(posedge clk) begin
        for (i = 0; i < DEPTH; i = i + 1) begin
            if (push & write_pointer[i]) begin
                line[42*i +: 42] <= push_line;
                buffer[2*i +: 2] <= push_buffer;
            end
        end
    end

    always @(posedge clk) begin
        for (i = 0; i < DEPTH; i = i + 1) begin
            if (reset)
                wait_count[4*i +: 4] <= 4'd0;
            else if (push & write_pointer[i])
                wait_count[4*i +: 4] <= push_wait;
            else if (writeback_done & (wait_count[4*i +: 4] != 4'd0))
                wait_count[4*i +: 4] <= wait_count[4*i +: 4] - 4'd1;
        end
    end

    // Head entry
    always @(*) begin
        head_line = 42'd0;
        head_buffer = 2'd0;
        head_waiting = 1'b0;
        for (i = 0; i < DEPTH; i = i + 1) begin
            if (read_pointer[i]) begin
                head_line = head_line | line[42*i +: 42];
                head_buffer = head_buffer | buffer[2*i +: 2];
                head_waiting = head_waiting | (wait_count[4*i +: 4] != 4'd0);
            end
        end
    end

    assign head_free = level[0] & ~head_waiting;

    // Pointers and fill level
    always @(posedge clk) begin
        if (reset) begin
            write_pointer <= {{(DEPTH-1){1'b0}}, 1'b1};
            read_pointer <= {{(DEPTH-1){1'b0}}, 1'b1};
            level <= {DEPTH{1'b0}};
        end else begin
            if (push)
                write_pointer <= {write_pointer[DEPTH-2:0], write_pointer[DEPTH-1]};
            if (pop)
                read_pointer <= {read_pointer[DEPTH-2:0], read_pointer[DEPTH-1]};
            if (push & ~pop)
                level <= {level[DEPTH-2:0], 1'b1};
            else if (pop & ~push)
                level <= {1'b0, level[DEPTH-1:1]};
        end
    end

endmodule
