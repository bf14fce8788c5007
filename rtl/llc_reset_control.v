// Reset register with stretch, initialization sweep counter and port enables.
// A low sample of rst_n reloads the stretch counter, so reset stays high for
// STRETCH_CYCLES cycles after the cycle that follows the last low sample. The
// sweep then runs for 256 cycles, and the ports open after it. With
// MEMORY_COPY set, the memory side gets its own register of the open state.
module llc_reset_control #(
    parameter STRETCH_CYCLES = 8,
    parameter MEMORY_COPY    = 0
) (
    input  wire       clk,
    input  wire       rst_n,
    input  wire       scan_en,
    output reg        reset,
    output reg        reset_n_out,
    output reg        sweep_active,
    output reg  [7:0] sweep_index,
    output wire       port_open,
    output wire       memory_port_open
);

    function integer count_width;
        input integer cycles;
        integer remaining;
        begin
            count_width = 1;
            remaining = cycles;
            while (remaining > 1) begin
                count_width = count_width + 1;
                remaining = remaining / 2;
            end
        end
    endfunction

    localparam COUNT_WIDTH = count_width(STRETCH_CYCLES);
    localparam [COUNT_WIDTH-1:0] STRETCH_LOAD = STRETCH_CYCLES;

    reg [COUNT_WIDTH-1:0] stretch_count;
    reg                   open;

    always @(posedge clk) begin
        if (!rst_n) begin
            stretch_count <= STRETCH_LOAD;
            reset <= 1'b1;
            reset_n_out <= 1'b0;
            sweep_active <= 1'b0;
            sweep_index <= 8'd0;
        end else if (stretch_count != {COUNT_WIDTH{1'b0}}) begin
            stretch_count <= stretch_count - 1'b1;
        end else if (reset) begin
            reset <= 1'b0;
            reset_n_out <= 1'b1;
            sweep_active <= 1'b1;
        end else if (sweep_active) begin
            sweep_index <= sweep_index + 8'd1;
            if (sweep_index == 8'd255)
                sweep_active <= 1'b0;
        end
    end

    // Open state
    wire sweep_end = sweep_active & (sweep_index == 8'd255);
    wire open_next = rst_n & (open | sweep_end);

    (* keep *)
    always @(posedge clk)
        open <= open_next;

    // Scan shift closes every port at once
    assign port_open = open & ~scan_en;

    // The slice's ports sit on two edges of the die, and one flop cannot reach
    // both in time. The memory side's copy is loaded from the same next state
    // and kept apart from the first in synthesis.
    generate
        if (MEMORY_COPY != 0) begin : memory_copy
            reg memory_open;

            (* keep *)
            always @(posedge clk)
                memory_open <= open_next;

            assign memory_port_open = memory_open & ~scan_en;
        end else begin : shared
            assign memory_port_open = port_open;
        end
    endgenerate

endmodule
