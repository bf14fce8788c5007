// Final return mux at the west edge and the rsp_ register.
// The west column's stream arrives straight from its landing queues and the
// east column's from its two-beat output queue, and the mux pops each of them
// when it takes a beat. The source of the next cycle is chosen a cycle ahead
// into select registers, so the wide data mux sees only flops on its select,
// and a response keeps the output until its last beat. Otherwise the sources
// take turns, west, east, then configuration. A skid entry behind the rsp_
// register lets the mux take a beat whenever the skid is empty, so rsp_ready
// reaches only flops.
module llc_return_mux (
    input  wire         clk,
    input  wire         reset,
    input  wire         scan_en,
    input  wire         port_open,

    // West column
    input  wire         west_valid,
    input  wire         west_pending,
    input  wire         west_acknowledge,
    input  wire [7:0]   west_id,
    input  wire         west_last,
    input  wire         west_error,
    input  wire [255:0] west_data,
    output wire         west_pop,

    // East column
    input  wire         east_valid,
    input  wire         east_pending,
    input  wire         east_stage_full,
    input  wire         east_acknowledge,
    input  wire [7:0]   east_id,
    input  wire         east_last,
    input  wire         east_error,
    input  wire [255:0] east_data,
    output wire         east_pop,

    // Configuration acknowledgements
    input  wire         config_valid,
    output wire         config_ready,
    input  wire [7:0]   config_id,
    input  wire         config_error,

    // Response port
    output wire         rsp_valid,
    input  wire         rsp_ready,
    output reg  [1:0]   rsp_kind,
    output reg  [7:0]   rsp_id,
    output reg  [255:0] rsp_data,
    output reg          rsp_last,
    output reg          rsp_error
);

    // Copy 0 of each select drives the control and header bits, copies 1 to 4
    // one quarter of the data each
    localparam COPIES = 5;

    reg  [COPIES-1:0] select_west;
    reg  [COPIES-1:0] select_east;
    reg               select_config;

    // Configuration acknowledgement register
    reg       config_full;
    reg [7:0] config_held_id;
    reg       config_held_error;

    assign config_ready = ~config_full;

    // Beat taken this cycle
    reg  rsp_full;
    reg  skid_full;
    wire take_west = ~skid_full & select_west[0] & west_valid;
    wire take_east = ~skid_full & select_east[0] & east_valid;
    wire take_config = ~skid_full & select_config & config_full;
    wire take = take_west | take_east | take_config;
    wire taken_last = (take_west & west_last) | (take_east & east_last) | take_config;

    assign west_pop = take_west;
    assign east_pop = take_east;
    assign rsp_valid = rsp_full & port_open;

    // Sources of the next cycle. A column counts as waiting when its landing
    // queues hold a beat or one arrives, which is known early in the cycle.
    // For west this can only be wrong while west is taken, and east then
    // comes first. For east it can cost an idle cycle while a response waits
    // for its second beat, never a beat.
    reg        locked;
    reg  [2:0] last_source;

    wire       locked_next = take ? ~taken_last : locked;
    wire [2:0] last_next = take ? {take_config, take_east, take_west} : last_source;
    wire       west_next = west_pending;
    wire       east_next = east_pending | east_stage_full | (east_valid & ~east_pop);
    wire       config_next = (config_full & ~take_config) | (~config_full & config_valid);

    wire choose_east = east_next & (last_next[0] | (last_next[1] & ~config_next & ~west_next) | (last_next[2] & ~west_next));
    wire choose_config = config_next & (last_next[1] | (last_next[0] & ~east_next) | (last_next[2] & ~west_next & ~east_next));

    // West is chosen when no source is known to wait, so that a beat which
    // bypasses the west landing queues goes out in the cycle it arrives
    wire choose_west = ~choose_east & ~choose_config;

    always @(posedge clk) begin
        if (reset) begin
            config_full <= 1'b0;
            locked <= 1'b0;
            last_source <= 3'b100;
            select_config <= 1'b0;
        end else begin
            config_full <= config_next;
            locked <= locked_next;
            last_source <= last_next;
            if (!locked_next)
                select_config <= choose_config;
        end
    end

    // Select copies are kept apart by hand, so that no select net drives more
    // than about 64 data bits
    genvar c;
    generate
        for (c = 0; c < COPIES; c = c + 1) begin : copy
            (* keep *)
            always @(posedge clk) begin
                if (reset)
                    select_west[c] <= 1'b1;
                else if (!locked_next)
                    select_west[c] <= choose_west;
            end

            (* keep *)
            always @(posedge clk) begin
                if (reset)
                    select_east[c] <= 1'b0;
                else if (!locked_next)
                    select_east[c] <= choose_east;
            end
        end
    endgenerate

    always @(posedge clk) begin
        if (config_valid & ~config_full) begin
            config_held_id <= config_id;
            config_held_error <= config_error;
        end
    end

    // Response register. The banks send zero data with a write
    // acknowledgement, and a configuration acknowledgement selects neither
    // column, so every kind but read data loads zero.
    reg [255:0] next_data;
    integer q;

    always @(*) begin
        for (q = 0; q < 4; q = q + 1)
            next_data[64*q +: 64] = ({64{select_west[q+1]}} & west_data[64*q +: 64]) | ({64{select_east[q+1]}} & east_data[64*q +: 64]);
    end

    wire       next_acknowledge = (select_west[0] & west_acknowledge) | (select_east[0] & east_acknowledge);
    wire [1:0] next_kind = select_config ? 2'd2 : {1'b0, next_acknowledge};
    wire [7:0] next_id = ({8{select_west[0]}} & west_id) | ({8{select_east[0]}} & east_id) | ({8{select_config}} & config_held_id);
    wire       next_error = (select_west[0] & west_error) | (select_east[0] & east_error) | (select_config & config_held_error);

    // Skid entry, written whenever a beat is taken while the rsp_ register is
    // full. Its content counts only while skid_full is set.
    reg  [1:0]   skid_kind;
    reg  [7:0]   skid_id;
    reg  [255:0] skid_data;
    reg          skid_last;
    reg          skid_error;
    wire         skid_clk;

    llc_clock_gate u_skid_gate (
        .clk       (clk),
        .enable    (take & rsp_full),
        .scan_en   (scan_en),
        .gated_clk (skid_clk)
    );

    always @(posedge skid_clk) begin
        skid_kind <= next_kind;
        skid_id <= next_id;
        skid_data <= next_data;
        skid_last <= taken_last;
        skid_error <= next_error;
    end

    // Response register, loaded from the skid entry first
    wire rsp_leave = rsp_full & port_open & rsp_ready;
    wire rsp_open = ~rsp_full | rsp_leave;
    wire skid_next = ~rsp_open & (skid_full | take);
    wire response_clk;

    always @(posedge clk) begin
        if (reset) begin
            rsp_full <= 1'b0;
            skid_full <= 1'b0;
        end else begin
            rsp_full <= ~rsp_open | skid_full | take;
            skid_full <= skid_next;
        end
    end

    // The data quarters choose between skid, west and east with selects that
    // are registered a cycle ahead, so the data of a hit passes no more gates
    // than without the skid entry
    reg [3:0] data_from_skid;
    reg [3:0] data_from_west;
    reg [3:0] data_from_east;

    generate
        for (c = 0; c < 4; c = c + 1) begin : data_copy
            (* keep *)
            always @(posedge clk) begin
                if (reset) begin
                    data_from_skid[c] <= 1'b0;
                    data_from_west[c] <= 1'b1;
                    data_from_east[c] <= 1'b0;
                end else begin
                    data_from_skid[c] <= skid_next;
                    data_from_west[c] <= ~skid_next & (locked_next ? select_west[c+1] : choose_west);
                    data_from_east[c] <= ~skid_next & (locked_next ? select_east[c+1] : choose_east);
                end
            end
        end
    endgenerate

    reg [255:0] response_data;

    always @(*) begin
        for (q = 0; q < 4; q = q + 1)
            response_data[64*q +: 64] = ({64{data_from_skid[q]}} & skid_data[64*q +: 64]) | ({64{data_from_west[q]}} & west_data[64*q +: 64]) | ({64{data_from_east[q]}} & east_data[64*q +: 64]);
    end

    llc_clock_gate u_response_gate (
        .clk       (clk),
        .enable    (rsp_open & (skid_full | take)),
        .scan_en   (scan_en),
        .gated_clk (response_clk)
    );

    always @(posedge response_clk) begin
        rsp_kind <= skid_full ? skid_kind : next_kind;
        rsp_id <= skid_full ? skid_id : next_id;
        rsp_data <= response_data;
        rsp_last <= skid_full ? skid_last : taken_last;
        rsp_error <= skid_full ? skid_error : next_error;
    end

endmodule
