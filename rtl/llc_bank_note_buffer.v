// Notes of a bank toward the top, up to three written per pass, one sent a cycle under credit
module llc_bank_note_buffer (
    input  wire        clk,
    input  wire        reset,

    input  wire        store,
    input  wire [1:0]  push_count,
    input  wire [58:0] push_first,
    input  wire [58:0] push_second,
    input  wire [58:0] push_third,
    output wire        room,

    input  wire        note_credit,
    output reg         note_valid,
    output reg  [58:0] note
);

    reg  [58:0] entries [0:3];
    reg  [1:0]  write_pointer;
    reg  [1:0]  read_pointer;
    reg  [2:0]  count;
    reg  [1:0]  arriving;
    reg  [2:0]  credits;
    reg         credit_back;
    wire        send;

    // A pass may need three entries. The new notes are counted one cycle after
    // they are written, which takes the pass outcome off the counter.
    assign room = (count + {1'b0, arriving} <= 3'd1);

    assign send = (count != 3'd0) & (credits != 3'd0);

    always @(posedge clk) begin
        if (reset) begin
            write_pointer <= 2'd0;
            read_pointer <= 2'd0;
            count <= 3'd0;
            arriving <= 2'd0;
            credits <= 3'd4;
            note_valid <= 1'b0;
        end else begin
            arriving <= push_count;
            write_pointer <= write_pointer + arriving;
            if (send)
                read_pointer <= read_pointer + 2'd1;
            count <= count + {1'b0, arriving} - {2'd0, send};
            credits <= credits + {2'd0, credit_back} - {2'd0, send};
            note_valid <= send;
        end
    end

    // Port register of the returned credit
    always @(posedge clk) begin
        credit_back <= note_credit;
    end

    // Storage in note order. Every pass writes three free entries, and only
    // the count of new notes depends on its outcome.
    always @(posedge clk) begin
        if (store) begin
            entries[write_pointer] <= push_first;
            entries[write_pointer + 2'd1] <= push_second;
            entries[write_pointer + 2'd2] <= push_third;
        end
    end

    // Output register
    always @(posedge clk) begin
        if (send)
            note <= entries[read_pointer];
    end

endmodule
