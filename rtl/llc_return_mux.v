// Final return mux at the west edge and the rsp_ register.
// Each column stream lands in a two-beat queue that a beat may bypass, so the
// columns send under credit and never wait for this choice. A response that
// has sent its first beat keeps the output until its last beat, and the
// sources otherwise take turns: west, east, then configuration.
module llc_return_mux (
    input  wire         clk,
    input  wire         reset,
    input  wire         scan_en,
    input  wire         port_open,

    // West column
    input  wire         west_valid,
    input  wire         west_acknowledge,
    input  wire [7:0]   west_id,
    input  wire         west_last,
    input  wire         west_error,
    input  wire [255:0] west_data,
    output wire         west_credit,

    // East column
    input  wire         east_valid,
    input  wire         east_acknowledge,
    input  wire [7:0]   east_id,
    input  wire         east_last,
    input  wire         east_error,
    input  wire [255:0] east_data,
    output wire         east_credit,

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

    localparam WIDTH = 267;

    // Column landing
    wire             west_ready;
    wire [WIDTH-1:0] west_head;
    wire             west_pop;
    wire             unused_west_empty;
    wire             unused_west_full;
    wire             east_ready;
    wire [WIDTH-1:0] east_head;
    wire             east_pop;
    wire             unused_east_empty;
    wire             unused_east_full;

    llc_landing_buffer #(
        .WIDTH  (WIDTH),
        .DEPTH  (2),
        .BYPASS (1)
    ) u_west (
        .clk       (clk),
        .reset     (reset),
        .scan_en   (scan_en),
        .in_valid  (west_valid),
        .in_data   ({west_acknowledge, west_id, west_error, west_last, west_data}),
        .out_valid (west_ready),
        .out_data  (west_head),
        .pop       (west_pop),
        .empty     (unused_west_empty),
        .full      (unused_west_full),
        .credit    (west_credit)
    );

    llc_landing_buffer #(
        .WIDTH  (WIDTH),
        .DEPTH  (2),
        .BYPASS (1)
    ) u_east (
        .clk       (clk),
        .reset     (reset),
        .scan_en   (scan_en),
        .in_valid  (east_valid),
        .in_data   ({east_acknowledge, east_id, east_error, east_last, east_data}),
        .out_valid (east_ready),
        .out_data  (east_head),
        .pop       (east_pop),
        .empty     (unused_east_empty),
        .full      (unused_east_full),
        .credit    (east_credit)
    );

    // Configuration acknowledgement register
    reg       config_full;
    reg [7:0] config_held_id;
    reg       config_held_error;

    assign config_ready = ~config_full;

    // Source choice
    reg  locked;
    reg  locked_east;
    reg  [2:0] last_source;

    wire turn_west = last_source[2] | (last_source[1] & ~config_full) | (last_source[0] & ~east_ready & ~config_full);
    wire turn_east = last_source[0] | (last_source[2] & ~west_ready) | (last_source[1] & ~config_full & ~west_ready);
    wire turn_config = last_source[1] | (last_source[0] & ~east_ready) | (last_source[2] & ~west_ready & ~east_ready);

    wire pick_west = locked ? ~locked_east & west_ready : west_ready & turn_west;
    wire pick_east = locked ? locked_east & east_ready : east_ready & turn_east;
    wire pick_config = ~locked & config_full & turn_config;

    // Response register
    reg  rsp_full;
    wire rsp_load = ~rsp_full | (port_open & rsp_ready);
    wire take = rsp_load & (pick_west | pick_east | pick_config);
    wire west_last_beat = west_head[256];
    wire east_last_beat = east_head[256];
    wire taken_last = (pick_west & west_last_beat) | (pick_east & east_last_beat) | pick_config;

    assign west_pop = rsp_load & pick_west;
    assign east_pop = rsp_load & pick_east;
    assign rsp_valid = rsp_full & port_open;

    always @(posedge clk) begin
        if (reset) begin
            config_full <= 1'b0;
            locked <= 1'b0;
            locked_east <= 1'b0;
            last_source <= 3'b100;
            rsp_full <= 1'b0;
        end else begin
            if (config_valid & ~config_full)
                config_full <= 1'b1;
            else if (rsp_load & pick_config)
                config_full <= 1'b0;

            if (take) begin
                locked <= ~taken_last;
                locked_east <= pick_east;
                last_source <= {pick_config, pick_east, pick_west};
            end

            if (rsp_load)
                rsp_full <= pick_west | pick_east | pick_config;
        end
    end

    always @(posedge clk) begin
        if (config_valid & ~config_full) begin
            config_held_id <= config_id;
            config_held_error <= config_error;
        end
    end

    // Only read data carries a data beat, so other kinds load zero
    wire         west_read = pick_west & ~west_head[266];
    wire         east_read = pick_east & ~east_head[266];
    wire [255:0] next_data = ({256{west_read}} & west_head[255:0]) | ({256{east_read}} & east_head[255:0]);
    wire [1:0]   next_kind = pick_config ? 2'd2 : {1'b0, (pick_west & west_head[266]) | (pick_east & east_head[266])};
    wire [7:0]   next_id = ({8{pick_west}} & west_head[265:258]) | ({8{pick_east}} & east_head[265:258]) | ({8{pick_config}} & config_held_id);
    wire         next_error = (pick_west & west_head[257]) | (pick_east & east_head[257]) | (pick_config & config_held_error);

    wire response_clk;

    llc_clock_gate u_response_gate (
        .clk       (clk),
        .enable    (take),
        .scan_en   (scan_en),
        .gated_clk (response_clk)
    );

    always @(posedge response_clk) begin
        rsp_kind <= next_kind;
        rsp_id <= next_id;
        rsp_data <= next_data;
        rsp_last <= taken_last;
        rsp_error <= next_error;
    end

endmodule
