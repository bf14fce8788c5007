// Landing queue for beats that arrive under credit, with an optional bypass.
// A beat that arrives is always written into the entry at the write pointer,
// and the write pointer always moves. A beat that bypasses moves the read
// pointer past it in the same cycle, so neither the entry clock gates nor the
// write pointer wait for the pop decision. Every beat that leaves, stored or
// bypassed, returns one credit pulse in the next cycle.
module llc_landing_buffer #(
    parameter WIDTH        = 256,
    parameter DEPTH        = 4,
    parameter BYPASS       = 0,
    parameter HEAD_CONTROL = 0
) (
    input  wire             clk,
    input  wire             reset,
    input  wire             scan_en,
    input  wire             in_valid,
    input  wire [WIDTH-1:0] in_data,
    output wire             out_valid,
    output wire [WIDTH-1:0] out_data,
    input  wire             pop,
    output wire             empty,
    output wire             full,
    output reg              credit
);

    reg  [DEPTH-1:0]       write_pointer;
    reg  [DEPTH-1:0]       read_pointer;
    reg  [DEPTH-1:0]       level;
    wire [DEPTH*WIDTH-1:0] storage;
    reg  [WIDTH-1:0]       head;

    // Entries, one clock gate each
    genvar i;
    generate
        for (i = 0; i < DEPTH; i = i + 1) begin : entry
            wire            entry_clk;
            reg [WIDTH-1:0] value;

            llc_clock_gate u_gate (
                .clk       (clk),
                .enable    (in_valid & write_pointer[i]),
                .scan_en   (scan_en),
                .gated_clk (entry_clk)
            );

            always @(posedge entry_clk)
                value <= in_data;

            assign storage[i*WIDTH +: WIDTH] = value;
        end
    endgenerate

    // Head entry
    integer j;
    always @(*) begin
        head = {WIDTH{1'b0}};
        for (j = 0; j < DEPTH; j = j + 1)
            head = head | (storage[j*WIDTH +: WIDTH] & {WIDTH{read_pointer[j]}});
    end

    // The top HEAD_CONTROL bits can take their own copy of the read pointer, so
    // that they need not wait for the pointer net of the wide data.
    wire [WIDTH-1:0] out_head;

    generate
        if (HEAD_CONTROL != 0) begin : control_copy
            reg [DEPTH-1:0]        control_pointer;
            reg [HEAD_CONTROL-1:0] control_head;
            integer                k;

            (* keep *)
            always @(posedge clk) begin
                if (reset)
                    control_pointer <= {{(DEPTH-1){1'b0}}, 1'b1};
                else if (pop)
                    control_pointer <= {control_pointer[DEPTH-2:0], control_pointer[DEPTH-1]};
            end

            always @(*) begin
                control_head = {HEAD_CONTROL{1'b0}};
                for (k = 0; k < DEPTH; k = k + 1)
                    control_head = control_head | (storage[k*WIDTH+WIDTH-HEAD_CONTROL +: HEAD_CONTROL] & {HEAD_CONTROL{control_pointer[k]}});
            end

            assign out_head = {control_head, head[WIDTH-HEAD_CONTROL-1:0]};
        end else begin : shared_pointer
            assign out_head = head;
        end
    endgenerate

    assign empty = ~level[0];
    assign full = level[DEPTH-1];

    // Bypass of an empty queue
    generate
        if (BYPASS != 0) begin : pass
            assign out_valid = ~empty | in_valid;
            assign out_data = empty ? in_data : out_head;
        end else begin : hold
            assign out_valid = ~empty;
            assign out_data = out_head;
        end
    endgenerate

    // Pointers and fill level
    always @(posedge clk) begin
        if (reset) begin
            write_pointer <= {{(DEPTH-1){1'b0}}, 1'b1};
            read_pointer <= {{(DEPTH-1){1'b0}}, 1'b1};
            level <= {DEPTH{1'b0}};
            credit <= 1'b0;
        end else begin
            if (in_valid)
                write_pointer <= {write_pointer[DEPTH-2:0], write_pointer[DEPTH-1]};
            if (pop)
                read_pointer <= {read_pointer[DEPTH-2:0], read_pointer[DEPTH-1]};
            if (in_valid & ~pop)
                level <= {level[DEPTH-2:0], 1'b1};
            else if (pop & ~in_valid)
                level <= {1'b0, level[DEPTH-1:1]};
            credit <= pop & out_valid;
        end
    end

endmodule
