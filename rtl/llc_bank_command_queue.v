// Command queue of a bank: four commands in arrival order
module llc_bank_command_queue (
    input  wire        clk,
    input  wire        reset,

    input  wire        push,
    input  wire [2:0]  push_op,
    input  wire [5:0]  push_set,
    input  wire [4:0]  push_owner,
    input  wire [7:0]  push_id,
    input  wire [41:0] push_line,
    input  wire        push_error,

    input  wire        pop,
    output wire        head_valid,
    output wire [2:0]  head_op,
    output wire [5:0]  head_set,
    output wire [4:0]  head_owner,
    output wire [7:0]  head_id,
    output wire [41:0] head_line,
    output wire        head_error
);

    reg  [64:0] entries [0:3];
    reg  [1:0]  write_pointer;
    reg  [1:0]  read_pointer;
    reg  [2:0]  count;
    wire [64:0] head_entry;

    // Arrival order
    always @(posedge clk) begin
        if (reset) begin
            write_pointer <= 2'd0;
            read_pointer <= 2'd0;
            count <= 3'd0;
        end else begin
            if (push)
                write_pointer <= write_pointer + 2'd1;
            if (pop)
                read_pointer <= read_pointer + 2'd1;
            count <= count + {2'd0, push} - {2'd0, pop};
        end
    end

    // Storage, written straight from the bank port
    always @(posedge clk) begin
        if (push)
            entries[write_pointer] <= {push_op, push_set, push_owner, push_id, push_line, push_error};
    end

    assign head_entry = entries[read_pointer];
    assign head_valid = (count != 3'd0);
    assign head_op = head_entry[64:62];
    assign head_set = head_entry[61:56];
    assign head_owner = head_entry[55:51];
    assign head_id = head_entry[50:43];
    assign head_line = head_entry[42:1];
    assign head_error = head_entry[0];

endmodule
