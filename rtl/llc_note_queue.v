// Note queue of one bank: four notes in arrival order, a credit back per pop.
// The head's tag set is also kept in a register of its own, because it goes straight to
// the tag macro address in T0.
module llc_note_queue (
    input  wire        clk,
    input  wire        reset,
    input  wire        scan_en,
    input  wire        note_valid,
    input  wire [1:0]  note_kind,
    input  wire [5:0]  note_set,
    input  wire [4:0]  note_owner,
    input  wire        note_dirty,
    input  wire        note_first,
    input  wire [1:0]  note_buffer,
    input  wire [41:0] note_line,
    output reg         note_credit,
    output wire        head_valid,
    output wire        head_valid_next,
    output reg  [7:0]  head_address,
    output wire [1:0]  head_kind,
    output wire [4:0]  head_owner,
    output wire        head_dirty,
    output wire        head_first,
    output wire [1:0]  head_buffer,
    output wire [41:0] head_line,
    input  wire        pop
);

    reg  [58:0] entries [0:3];
    reg  [1:0]  write_pointer;
    reg  [1:0]  read_pointer;
    reg  [2:0]  fill;
    wire        entry_clk;
    wire [58:0] head_entry;
    wire [1:0]  read_next;
    wire [2:0]  fill_next;
    wire [58:0] next_entry;

    // Arrival order
    always @(posedge clk) begin
        if (reset) begin
            write_pointer <= 2'd0;
            read_pointer <= 2'd0;
            fill <= 3'd0;
            note_credit <= 1'b0;
        end else begin
            if (note_valid)
                write_pointer <= write_pointer + 2'd1;
            if (pop)
                read_pointer <= read_pointer + 2'd1;
            fill <= fill_next;
            note_credit <= pop;
        end
    end

    // Storage, written straight from the bank port
    llc_clock_gate u_entry_gate (
        .clk       (clk),
        .enable    (note_valid),
        .scan_en   (scan_en),
        .gated_clk (entry_clk)
    );

    always @(posedge entry_clk) begin
        entries[write_pointer] <= {note_kind, note_set, note_owner, note_dirty, note_first, note_buffer, note_line};
    end

    // Head of the next cycle, taken from the port when the note arriving now is it
    assign read_next = read_pointer + {1'b0, pop};
    assign fill_next = fill + {2'd0, note_valid} - {2'd0, pop};
    assign head_valid_next = fill_next != 3'd0;
    assign next_entry = entries[read_next];

    always @(posedge clk) begin
        if (note_valid & (write_pointer == read_next))
            head_address <= {note_owner[4:3], note_set};
        else
            head_address <= {next_entry[50:49], next_entry[56:51]};
    end

    // Head
    assign head_entry = entries[read_pointer];
    assign head_valid = fill != 3'd0;
    assign head_kind = head_entry[58:57];
    assign head_owner = head_entry[50:46];
    assign head_dirty = head_entry[45];
    assign head_first = head_entry[44];
    assign head_buffer = head_entry[43:42];
    assign head_line = head_entry[41:0];

endmodule
