// Fill buffers of a bank. A read miss takes a free buffer, and its two fill
// beats may arrive interleaved with those of other buffers. Every beat is first
// captured in a port register. A complete buffer
// asks for an issue slot, in which its line is written to the data pair and
// returned on rd_. A buffer marked by an invalidate returns its data without
// installing it, and keeps its data way reserved until it is released.
module llc_bank_fill_buffers #(
    parameter LINE_BUFFERS = 2
) (
    input  wire         clk,
    input  wire         reset,
    input  wire         scan_en,

    // Allocation by a read miss
    input  wire         allocate_store,
    input  wire         allocate,
    input  wire [5:0]   allocate_set,
    input  wire [2:0]   allocate_way,
    input  wire [4:0]   allocate_owner,
    input  wire [41:0]  allocate_line,
    input  wire [7:0]   allocate_id,
    input  wire         allocate_error,
    output wire         any_free,
    output reg  [1:0]   free_index,

    input  wire         mark,
    input  wire [1:0]   mark_index,

    // Fill port
    input  wire         fill_valid,
    input  wire [1:0]   fill_buffer,
    input  wire [255:0] fill_data,
    input  wire         fill_last,

    // Install
    output wire         install_valid,
    output reg  [1:0]   install_index,
    input  wire         install_take,
    input  wire         release_buffer,
    input  wire [1:0]   release_index,

    // Checks of the command in B1
    input  wire [5:0]   check_set,
    input  wire [4:0]   check_owner,
    input  wire [41:0]  check_line,
    output wire         line_match,
    output wire         line_match_marked,
    output wire         owner_open_match,
    output reg  [1:0]   owner_open_index,
    output reg  [7:0]   reserved,

    // Buffer being installed
    input  wire [1:0]   info_index,
    output wire [5:0]   info_set,
    output wire [2:0]   info_way,
    output reg          info_marked,
    output wire [7:0]   info_id,
    output wire         info_error,

    input  wire [1:0]   array_index,
    input  wire         array_beat,
    output reg  [255:0] array_data,
    input  wire [1:0]   response_index,
    input  wire         response_beat,
    output reg  [255:0] response_data
);

    reg                     beat_valid;
    reg  [1:0]              beat_buffer;
    reg                     beat_last;
    reg  [255:0]            beat_data;
    wire                    beat_clk;
    reg                     allocating;
    reg  [1:0]              allocating_index;
    reg                     marking;
    reg  [1:0]              marking_index;
    reg  [LINE_BUFFERS-1:0] valid;
    reg  [LINE_BUFFERS-1:0] marked;
    reg  [LINE_BUFFERS-1:0] issued;
    reg  [LINE_BUFFERS-1:0] low_present;
    reg  [LINE_BUFFERS-1:0] high_present;
    reg  [64:0]             details [0:LINE_BUFFERS-1];
    reg  [LINE_BUFFERS-1:0] line_equal;
    reg  [LINE_BUFFERS-1:0] owner_equal;
    wire [LINE_BUFFERS-1:0] complete;
    wire [512*LINE_BUFFERS-1:0] lines;
    reg  [17:0]             info;
    integer                 f;
    integer                 n;
    integer                 m;

    // Port register
    always @(posedge clk) begin
        beat_valid <= fill_valid;
        beat_buffer <= fill_buffer;
        beat_last <= fill_last;
    end

    llc_clock_gate u_beat_gate (
        .clk       (clk),
        .enable    (fill_valid),
        .scan_en   (scan_en),
        .gated_clk (beat_clk)
    );

    always @(posedge beat_clk) begin
        beat_data <= fill_data;
    end

    // Lowest free buffer
    always @* begin
        free_index = 2'd0;
        for (f = LINE_BUFFERS - 1; f >= 0; f = f - 1) begin
            if (!valid[f])
                free_index = f[1:0];
        end
    end

    assign any_free = ~&valid;

    // Buffer state. Allocation and marking by a pass take effect one cycle
    // after B1, before the next pass and before any fill of the buffer.
    always @(posedge clk) begin
        if (reset) begin
            allocating <= 1'b0;
            allocating_index <= 2'd0;
            marking <= 1'b0;
            marking_index <= 2'd0;
            valid <= {LINE_BUFFERS{1'b0}};
            marked <= {LINE_BUFFERS{1'b0}};
            issued <= {LINE_BUFFERS{1'b0}};
            low_present <= {LINE_BUFFERS{1'b0}};
            high_present <= {LINE_BUFFERS{1'b0}};
        end else begin
            allocating <= allocate;
            allocating_index <= free_index;
            marking <= mark;
            marking_index <= mark_index;
            for (n = 0; n < LINE_BUFFERS; n = n + 1) begin
                if (beat_valid && beat_buffer == n[1:0] && !beat_last)
                    low_present[n] <= 1'b1;
                if (beat_valid && beat_buffer == n[1:0] && beat_last)
                    high_present[n] <= 1'b1;
                if (marking && marking_index == n[1:0])
                    marked[n] <= 1'b1;
                if (install_take && install_index == n[1:0])
                    issued[n] <= 1'b1;
                if (release_buffer && release_index == n[1:0])
                    valid[n] <= 1'b0;
                if (allocating && allocating_index == n[1:0]) begin
                    valid[n] <= 1'b1;
                    marked[n] <= 1'b0;
                    issued[n] <= 1'b0;
                    low_present[n] <= 1'b0;
                    high_present[n] <= 1'b0;
                end
            end
        end
    end

    always @(posedge clk) begin
        for (m = 0; m < LINE_BUFFERS; m = m + 1) begin
            if (allocate_store && free_index == m[1:0])
                details[m] <= {allocate_set, allocate_way, allocate_owner, allocate_line, allocate_id, allocate_error};
        end
    end

    // Fill beats, one clock gate per beat
    genvar g;
    generate
        for (g = 0; g < LINE_BUFFERS; g = g + 1) begin : buffer
            reg  [255:0] low;
            reg  [255:0] high;
            wire         low_clk;
            wire         high_clk;

            llc_clock_gate u_low_gate (
                .clk       (clk),
                .enable    (beat_valid & (beat_buffer == g) & ~beat_last),
                .scan_en   (scan_en),
                .gated_clk (low_clk)
            );

            llc_clock_gate u_high_gate (
                .clk       (clk),
                .enable    (beat_valid & (beat_buffer == g) & beat_last),
                .scan_en   (scan_en),
                .gated_clk (high_clk)
            );

            always @(posedge low_clk) begin
                low <= beat_data;
            end

            always @(posedge high_clk) begin
                high <= beat_data;
            end

            assign lines[512*g +: 512] = {high, low};
        end
    endgenerate

    // Oldest complete buffer by index
    assign complete = valid & low_present & high_present & ~issued;
    assign install_valid = |complete;

    always @* begin
        install_index = 2'd0;
        for (f = LINE_BUFFERS - 1; f >= 0; f = f - 1) begin
            if (complete[f])
                install_index = f[1:0];
        end
    end

    // Owner and line checks, and ways held for pending fills
    always @* begin
        reserved = 8'd0;
        owner_open_index = 2'd0;
        for (f = 0; f < LINE_BUFFERS; f = f + 1) begin
            line_equal[f] = (details[f][50:9] == check_line);
            owner_equal[f] = (details[f][64:59] == check_set) & (details[f][55:51] == check_owner);
            if (valid[f] && details[f][64:59] == check_set)
                reserved[details[f][58:56]] = 1'b1;
            if (valid[f] && !marked[f] && owner_equal[f])
                owner_open_index = f[1:0];
        end
    end

    assign line_match = |(valid & line_equal);
    assign line_match_marked = |(valid & marked & line_equal);
    assign owner_open_match = |(valid & ~marked & owner_equal);

    // Read-out of the buffer being installed
    always @* begin
        info = 18'd0;
        info_marked = 1'b0;
        for (f = 0; f < LINE_BUFFERS; f = f + 1) begin
            if (info_index == f[1:0]) begin
                info = {details[f][64:56], details[f][8:0]};
                info_marked = marked[f];
            end
        end
    end

    assign info_set = info[17:12];
    assign info_way = info[11:9];
    assign info_id = info[8:1];
    assign info_error = info[0];

    always @* begin
        array_data = 256'd0;
        response_data = 256'd0;
        for (f = 0; f < LINE_BUFFERS; f = f + 1) begin
            if (array_index == f[1:0])
                array_data = array_beat ? lines[512*f+256 +: 256] : lines[512*f +: 256];
            if (response_index == f[1:0])
                response_data = response_beat ? lines[512*f+256 +: 256] : lines[512*f +: 256];
        end
    end

endmodule
