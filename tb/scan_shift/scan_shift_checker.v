// Drives the chains of a netlist in shift mode and compares each scan_out with the bits sent into its scan_in
module scan_shift_checker #(
    parameter LEVEL      = "llc_bank",
    parameter TABLE      = "bank_chains=%s",
    parameter CHAINS     = 5,
    parameter NOISE_BITS = 1
) (
    output reg                  clk,
    output reg                  rst_n,
    output reg [CHAINS-1:0]     scan_in,
    input  wire [CHAINS-1:0]    scan_out,
    output reg [NOISE_BITS-1:0] noise,
    output reg                  done,
    output reg                  passed
);

    // A chain holds at most 1,500 flops, so twice that and a margin fit
    localparam MAX_CYCLES = 4096;

    reg [16:0]       chain_table [0:CHAINS-1];
    reg [CHAINS-1:0] sent [0:MAX_CYCLES-1];
    reg [CHAINS-1:0] received [0:MAX_CYCLES-1];
    reg [63:0]       state;
    reg [8*512-1:0]  table_path;

    integer cycles;
    integer longest;
    integer chain;
    integer cycle;
    integer bit_index;
    integer length;
    integer inverted;
    integer wrong;
    integer failed;
    integer delay;
    integer match_delay;
    integer match_inverted;
    integer candidate;
    integer agree;

    // Next word of the xorshift generator
    task advance;
        begin
            state = state ^ (state << 13);
            state = state ^ (state >> 7);
            state = state ^ (state << 17);
        end
    endtask

    initial begin
        clk = 1'b0;
        rst_n = 1'b0;
        scan_in = {CHAINS{1'b0}};
        noise = {NOISE_BITS{1'b0}};
        state = 64'h9e37_79b9_7f4a_7c15;
        failed = 0;
        done = 1'b0;
        passed = 1'b0;

        // Chain table from the trace
        for (chain = 0; chain < CHAINS; chain = chain + 1)
            chain_table[chain] = 17'h0;
        if ($value$plusargs(TABLE, table_path))
            $readmemh(table_path, chain_table);
        else
            $display("%0s: no chain table given", LEVEL);
        longest = 0;
        for (chain = 0; chain < CHAINS; chain = chain + 1) begin
            if (chain_table[chain][15:0] == 16'd0) begin
                $display("%0s chain %0d: not in the table", LEVEL, chain);
                failed = failed + 1;
            end
            if (chain_table[chain][15:0] > longest)
                longest = chain_table[chain][15:0];
        end
        cycles = 2 * longest + 16;
        if (cycles > MAX_CYCLES) begin
            $display("%0s: a chain of %0d flops is longer than this bench holds", LEVEL, longest);
            failed = failed + 1;
            cycles = MAX_CYCLES;
        end

        // Shift
        // rst_n and every functional input change at random, since the shift constraints leave them free
        // and no chain may depend on them.
        for (cycle = 0; cycle < cycles; cycle = cycle + 1) begin
            advance;
            scan_in = state[CHAINS-1:0];
            rst_n = state[40];
            for (bit_index = 0; bit_index < NOISE_BITS; bit_index = bit_index + 1) begin
                if (bit_index % 64 == 0)
                    advance;
                noise[bit_index] = state[bit_index % 64];
            end
            sent[cycle] = scan_in;
            #5 clk = 1'b1;
            #5 clk = 1'b0;
            received[cycle] = scan_out;
        end

        // Compare
        // After edge c the last of L flops holds the bit sent before edge c - L + 1.
        for (chain = 0; chain < CHAINS; chain = chain + 1) begin
            length = chain_table[chain][15:0];
            inverted = chain_table[chain][16];
            wrong = 0;
            if (length != 0) begin
                for (cycle = length - 1; cycle < cycles; cycle = cycle + 1)
                    if (received[cycle][chain] !== (sent[cycle - length + 1][chain] ^ inverted[0]))
                        wrong = wrong + 1;
            end
            $display("%0s chain %0d: %0d flops, %0s, %0d bits checked, %0d wrong", LEVEL, chain, length,
                     inverted ? "inverted" : "not inverted", cycles - length + 1, wrong);

            // Find the delay and polarity that the chain really has
            if (wrong != 0) begin
                failed = failed + 1;
                match_delay = 0;
                match_inverted = 0;
                for (delay = 1; delay <= cycles - 64; delay = delay + 1) begin
                    for (candidate = 0; candidate < 2; candidate = candidate + 1) begin
                        agree = 1;
                        for (cycle = delay - 1; cycle < cycles && agree; cycle = cycle + 1)
                            if (received[cycle][chain] !== (sent[cycle - delay + 1][chain] ^ candidate[0]))
                                agree = 0;
                        if (agree && match_delay == 0) begin
                            match_delay = delay;
                            match_inverted = candidate;
                        end
                    end
                end
                if (match_delay != 0)
                    $display("%0s chain %0d: the pattern comes out after %0d flops, %0s, where the trace has %0d",
                             LEVEL, chain, match_delay, match_inverted ? "inverted" : "not inverted", length);
                else
                    $display("%0s chain %0d: the pattern does not come out intact at any delay", LEVEL, chain);
            end
        end

        if (failed == 0)
            $display("%0s: %0d chains intact after %0d shift cycles", LEVEL, CHAINS, cycles);
        else
            $display("%0s: %0d of %0d chains failed", LEVEL, failed, CHAINS);
        passed = failed == 0;
        done = 1'b1;
    end

endmodule
