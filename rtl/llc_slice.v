// Slice top: reset control, control, two column interfaces, return mux, memory side and four banks
module llc_slice (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_en,
    input  wire [33:0]  scan_in,
    output wire [33:0]  scan_out,

    input  wire         req_valid,
    output wire         req_ready,
    input  wire [1:0]   req_op,
    input  wire [47:0]  req_addr,
    input  wire [7:0]   req_id,
    input  wire [255:0] req_data,
    input  wire         req_last,

    output wire         rsp_valid,
    input  wire         rsp_ready,
    output wire [1:0]   rsp_kind,
    output wire [7:0]   rsp_id,
    output wire [255:0] rsp_data,
    output wire         rsp_last,
    output wire         rsp_error,

    output wire         mem_req_valid,
    input  wire         mem_req_ready,
    output wire [41:0]  mem_req_addr,
    output wire [3:0]   mem_req_id,
    input  wire         mem_fill_valid,
    output wire         mem_fill_ready,
    input  wire [3:0]   mem_fill_id,
    input  wire [255:0] mem_fill_data,
    input  wire         mem_fill_last,
    output wire         mem_wb_valid,
    input  wire         mem_wb_ready,
    output wire [41:0]  mem_wb_addr,
    output wire [255:0] mem_wb_data,
    output wire         mem_wb_last
);

    // Reset, sweep and port enable
    wire       reset;
    wire       bank_rst_n;
    wire       sweep_active;
    wire [7:0] sweep_index;
    wire       request_port_open;
    wire       memory_port_open;

    llc_reset_control #(
        .STRETCH_CYCLES (8),
        .MEMORY_COPY    (1)
    ) u_reset (
        .clk               (clk),
        .rst_n             (rst_n),
        .scan_en           (scan_en),
        .reset             (reset),
        .reset_n_out       (bank_rst_n),
        .sweep_active      (sweep_active),
        .sweep_index       (sweep_index),
        .port_open         (request_port_open),
        .memory_port_open  (memory_port_open)
    );

    // Bank ports, bank b in the b-th field
    wire [3:0]    cmd_valid;
    wire [11:0]   cmd_op;
    wire [23:0]   cmd_set;
    wire [19:0]   cmd_owner;
    wire [31:0]   cmd_id;
    wire [167:0]  cmd_line;
    wire [3:0]    cmd_error;
    wire [3:0]    cmd_credit;
    wire [3:0]    wr_credit;
    wire [3:0]    bank_wr_valid;
    wire [511:0]  bank_wr_data;
    wire [3:0]    bank_fill_valid;
    wire [3:0]    bank_fill_buffer;
    wire [511:0]  bank_fill_data;
    wire [1:0]    bank_fill_last;
    wire [3:0]    rd_valid;
    wire [7:0]    rd_kind;
    wire [31:0]   rd_id;
    wire [3:0]    rd_last;
    wire [3:0]    rd_error;
    wire [1023:0] rd_data;
    wire [3:0]    rd_credit_response;
    wire [3:0]    rd_credit_writeback;
    wire [3:0]    note_valid;
    wire [7:0]    note_kind;
    wire [23:0]   note_set;
    wire [19:0]   note_owner;
    wire [3:0]    note_dirty;
    wire [3:0]    note_first;
    wire [7:0]    note_buffer;
    wire [167:0]  note_line;
    wire [3:0]    note_credit;

    // Control to the return mux and memory side
    wire          config_valid;
    wire          config_ready;
    wire [7:0]    config_id;
    wire          config_error;
    wire          miss_valid;
    wire [41:0]   miss_line;
    wire [3:0]    miss_id;
    wire          writeback_valid;
    wire [1:0]    writeback_bank;
    wire [41:0]   writeback_line;
    wire          writeback_discard;
    wire          writeback_idle;
    wire [3:0]    wr_valid;
    wire [255:0]  wr_data;

    llc_control u_control (
        .clk               (clk),
        .reset             (reset),
        .sweep_active      (sweep_active),
        .sweep_index       (sweep_index),
        .scan_en           (scan_en),
        .port_open         (request_port_open),
        .req_valid         (req_valid),
        .req_ready         (req_ready),
        .req_op            (req_op),
        .req_addr          (req_addr),
        .req_id            (req_id),
        .req_data          (req_data),
        .req_last          (req_last),
        .wr_valid          (wr_valid),
        .wr_data           (wr_data),
        .wr_credit         (wr_credit),
        .cmd_valid         (cmd_valid),
        .cmd_op            (cmd_op),
        .cmd_set           (cmd_set),
        .cmd_owner         (cmd_owner),
        .cmd_id            (cmd_id),
        .cmd_line          (cmd_line),
        .cmd_error         (cmd_error),
        .cmd_credit        (cmd_credit),
        .note_valid        (note_valid),
        .note_kind         (note_kind),
        .note_set          (note_set),
        .note_owner        (note_owner),
        .note_dirty        (note_dirty),
        .note_first        (note_first),
        .note_buffer       (note_buffer),
        .note_line         (note_line),
        .note_credit       (note_credit),
        .config_valid      (config_valid),
        .config_ready      (config_ready),
        .config_id         (config_id),
        .config_error      (config_error),
        .miss_valid        (miss_valid),
        .miss_line         (miss_line),
        .miss_id           (miss_id),
        .writeback_valid   (writeback_valid),
        .writeback_bank    (writeback_bank),
        .writeback_line    (writeback_line),
        .writeback_discard (writeback_discard),
        .writeback_idle    (writeback_idle)
    );

    // Fill bus from the memory side
    wire         fill_valid;
    wire [3:0]   fill_id;
    wire [255:0] fill_data;
    wire         fill_last;

    // Column streams
    wire         west_response_valid;
    wire         west_response_pending;
    wire         west_response_stage_full;
    wire         west_response_acknowledge;
    wire [7:0]   west_response_id;
    wire         west_response_last;
    wire         west_response_error;
    wire [255:0] west_response_data;
    wire         west_response_pop;
    wire         west_writeback_valid;
    wire [1:0]   west_writeback_bank;
    wire         west_writeback_last;
    wire [255:0] west_writeback_data;
    wire         west_writeback_pop;
    wire         west_writeback_empty;
    wire         east_response_valid;
    wire         east_response_pending;
    wire         east_response_stage_full;
    wire         east_response_acknowledge;
    wire [7:0]   east_response_id;
    wire         east_response_last;
    wire         east_response_error;
    wire [255:0] east_response_data;
    wire         east_response_pop;
    wire         east_writeback_valid;
    wire [1:0]   east_writeback_bank;
    wire         east_writeback_last;
    wire [255:0] east_writeback_data;
    wire         east_writeback_pop;
    wire         east_writeback_empty;

    // West column, banks 0 and 1. Its writeback lines are queued once before
    // they cross the spine to the memory side.
    llc_column_interface #(
        .COLUMN             (0),
        .RESPONSE_REGISTER  (0),
        .WRITEBACK_REGISTER (1)
    ) u_column_west (
        .clk                  (clk),
        .reset                (reset),
        .scan_en              (scan_en),
        .wr_valid_in          (wr_valid[1:0]),
        .wr_data_in           (wr_data),
        .wr_valid             (bank_wr_valid[1:0]),
        .wr_data              (bank_wr_data[255:0]),
        .fill_valid_in        (fill_valid),
        .fill_id_in           (fill_id),
        .fill_data_in         (fill_data),
        .fill_last_in         (fill_last),
        .fill_valid           (bank_fill_valid[1:0]),
        .fill_buffer          (bank_fill_buffer[1:0]),
        .fill_data            (bank_fill_data[255:0]),
        .fill_last            (bank_fill_last[0]),
        .rd_valid             (rd_valid[1:0]),
        .rd_kind              (rd_kind[3:0]),
        .rd_id                (rd_id[15:0]),
        .rd_last              (rd_last[1:0]),
        .rd_error             (rd_error[1:0]),
        .rd_data              (rd_data[511:0]),
        .rd_credit_response   (rd_credit_response[1:0]),
        .rd_credit_writeback  (rd_credit_writeback[1:0]),
        .response_valid       (west_response_valid),
        .response_pending     (west_response_pending),
        .response_stage_full  (west_response_stage_full),
        .response_acknowledge (west_response_acknowledge),
        .response_id          (west_response_id),
        .response_last        (west_response_last),
        .response_error       (west_response_error),
        .response_data        (west_response_data),
        .response_pop         (west_response_pop),
        .writeback_valid      (west_writeback_valid),
        .writeback_bank       (west_writeback_bank),
        .writeback_last       (west_writeback_last),
        .writeback_data       (west_writeback_data),
        .writeback_pop        (west_writeback_pop),
        .writeback_empty      (west_writeback_empty)
    );

    // East column, banks 2 and 3. Its responses are queued once before they
    // cross the spine, so an east bank's first beat leaves in cycle 9.
    llc_column_interface #(
        .COLUMN             (1),
        .RESPONSE_REGISTER  (1),
        .WRITEBACK_REGISTER (0)
    ) u_column_east (
        .clk                  (clk),
        .reset                (reset),
        .scan_en              (scan_en),
        .wr_valid_in          (wr_valid[3:2]),
        .wr_data_in           (wr_data),
        .wr_valid             (bank_wr_valid[3:2]),
        .wr_data              (bank_wr_data[511:256]),
        .fill_valid_in        (fill_valid),
        .fill_id_in           (fill_id),
        .fill_data_in         (fill_data),
        .fill_last_in         (fill_last),
        .fill_valid           (bank_fill_valid[3:2]),
        .fill_buffer          (bank_fill_buffer[3:2]),
        .fill_data            (bank_fill_data[511:256]),
        .fill_last            (bank_fill_last[1]),
        .rd_valid             (rd_valid[3:2]),
        .rd_kind              (rd_kind[7:4]),
        .rd_id                (rd_id[31:16]),
        .rd_last              (rd_last[3:2]),
        .rd_error             (rd_error[3:2]),
        .rd_data              (rd_data[1023:512]),
        .rd_credit_response   (rd_credit_response[3:2]),
        .rd_credit_writeback  (rd_credit_writeback[3:2]),
        .response_valid       (east_response_valid),
        .response_pending     (east_response_pending),
        .response_stage_full  (east_response_stage_full),
        .response_acknowledge (east_response_acknowledge),
        .response_id          (east_response_id),
        .response_last        (east_response_last),
        .response_error       (east_response_error),
        .response_data        (east_response_data),
        .response_pop         (east_response_pop),
        .writeback_valid      (east_writeback_valid),
        .writeback_bank       (east_writeback_bank),
        .writeback_last       (east_writeback_last),
        .writeback_data       (east_writeback_data),
        .writeback_pop        (east_writeback_pop),
        .writeback_empty      (east_writeback_empty)
    );

    // Final return mux and response register
    llc_return_mux u_return (
        .clk              (clk),
        .reset            (reset),
        .scan_en          (scan_en),
        .port_open        (request_port_open),
        .west_valid       (west_response_valid),
        .west_pending     (west_response_pending),
        .west_acknowledge (west_response_acknowledge),
        .west_id          (west_response_id),
        .west_last        (west_response_last),
        .west_error       (west_response_error),
        .west_data        (west_response_data),
        .west_pop         (west_response_pop),
        .east_valid       (east_response_valid),
        .east_pending     (east_response_pending),
        .east_stage_full  (east_response_stage_full),
        .east_acknowledge (east_response_acknowledge),
        .east_id          (east_response_id),
        .east_last        (east_response_last),
        .east_error       (east_response_error),
        .east_data        (east_response_data),
        .east_pop         (east_response_pop),
        .config_valid     (config_valid),
        .config_ready     (config_ready),
        .config_id        (config_id),
        .config_error     (config_error),
        .rsp_valid        (rsp_valid),
        .rsp_ready        (rsp_ready),
        .rsp_kind         (rsp_kind),
        .rsp_id           (rsp_id),
        .rsp_data         (rsp_data),
        .rsp_last         (rsp_last),
        .rsp_error        (rsp_error)
    );

    // Miss requests, writeback lines and fills
    llc_memory_side u_memory (
        .clk               (clk),
        .reset             (reset),
        .scan_en           (scan_en),
        .port_open         (memory_port_open),
        .miss_valid        (miss_valid),
        .miss_line         (miss_line),
        .miss_id           (miss_id),
        .writeback_valid   (writeback_valid),
        .writeback_bank    (writeback_bank),
        .writeback_line    (writeback_line),
        .writeback_discard (writeback_discard),
        .writeback_idle    (writeback_idle),
        .west_valid        (west_writeback_valid),
        .west_bank         (west_writeback_bank),
        .west_last         (west_writeback_last),
        .west_data         (west_writeback_data),
        .west_pop          (west_writeback_pop),
        .west_column_empty (west_writeback_empty),
        .east_valid        (east_writeback_valid),
        .east_bank         (east_writeback_bank),
        .east_last         (east_writeback_last),
        .east_data         (east_writeback_data),
        .east_pop          (east_writeback_pop),
        .east_column_empty (east_writeback_empty),
        .fill_valid        (fill_valid),
        .fill_id           (fill_id),
        .fill_data         (fill_data),
        .fill_last         (fill_last),
        .mem_req_valid     (mem_req_valid),
        .mem_req_ready     (mem_req_ready),
        .mem_req_addr      (mem_req_addr),
        .mem_req_id        (mem_req_id),
        .mem_fill_valid    (mem_fill_valid),
        .mem_fill_ready    (mem_fill_ready),
        .mem_fill_id       (mem_fill_id),
        .mem_fill_data     (mem_fill_data),
        .mem_fill_last     (mem_fill_last),
        .mem_wb_valid      (mem_wb_valid),
        .mem_wb_ready      (mem_wb_ready),
        .mem_wb_addr       (mem_wb_addr),
        .mem_wb_data       (mem_wb_data),
        .mem_wb_last       (mem_wb_last)
    );

    // Bank 0, south-west
    llc_bank u_bank0 (
        .clk                 (clk),
        .rst_n               (bank_rst_n),
        .scan_en             (scan_en),
        .scan_in             (scan_in[18:14]),
        .scan_out            (scan_out[18:14]),
        .cmd_valid           (cmd_valid[0]),
        .cmd_op              (cmd_op[2:0]),
        .cmd_set             (cmd_set[5:0]),
        .cmd_owner           (cmd_owner[4:0]),
        .cmd_id              (cmd_id[7:0]),
        .cmd_line            (cmd_line[41:0]),
        .cmd_error           (cmd_error[0]),
        .cmd_credit          (cmd_credit[0]),
        .wr_valid            (bank_wr_valid[0]),
        .wr_data             (bank_wr_data[255:0]),
        .wr_credit           (wr_credit[0]),
        .fill_valid          (bank_fill_valid[0]),
        .fill_buffer         (bank_fill_buffer[1:0]),
        .fill_data           (bank_fill_data[255:0]),
        .fill_last           (bank_fill_last[0]),
        .rd_valid            (rd_valid[0]),
        .rd_kind             (rd_kind[1:0]),
        .rd_id               (rd_id[7:0]),
        .rd_last             (rd_last[0]),
        .rd_error            (rd_error[0]),
        .rd_data             (rd_data[255:0]),
        .rd_credit_response  (rd_credit_response[0]),
        .rd_credit_writeback (rd_credit_writeback[0]),
        .note_valid          (note_valid[0]),
        .note_kind           (note_kind[1:0]),
        .note_set            (note_set[5:0]),
        .note_owner          (note_owner[4:0]),
        .note_dirty          (note_dirty[0]),
        .note_first          (note_first[0]),
        .note_buffer         (note_buffer[1:0]),
        .note_line           (note_line[41:0]),
        .note_credit         (note_credit[0])
    );

    // Bank 1, north-west
    llc_bank u_bank1 (
        .clk                 (clk),
        .rst_n               (bank_rst_n),
        .scan_en             (scan_en),
        .scan_in             (scan_in[23:19]),
        .scan_out            (scan_out[23:19]),
        .cmd_valid           (cmd_valid[1]),
        .cmd_op              (cmd_op[5:3]),
        .cmd_set             (cmd_set[11:6]),
        .cmd_owner           (cmd_owner[9:5]),
        .cmd_id              (cmd_id[15:8]),
        .cmd_line            (cmd_line[83:42]),
        .cmd_error           (cmd_error[1]),
        .cmd_credit          (cmd_credit[1]),
        .wr_valid            (bank_wr_valid[1]),
        .wr_data             (bank_wr_data[255:0]),
        .wr_credit           (wr_credit[1]),
        .fill_valid          (bank_fill_valid[1]),
        .fill_buffer         (bank_fill_buffer[1:0]),
        .fill_data           (bank_fill_data[255:0]),
        .fill_last           (bank_fill_last[0]),
        .rd_valid            (rd_valid[1]),
        .rd_kind             (rd_kind[3:2]),
        .rd_id               (rd_id[15:8]),
        .rd_last             (rd_last[1]),
        .rd_error            (rd_error[1]),
        .rd_data             (rd_data[511:256]),
        .rd_credit_response  (rd_credit_response[1]),
        .rd_credit_writeback (rd_credit_writeback[1]),
        .note_valid          (note_valid[1]),
        .note_kind           (note_kind[3:2]),
        .note_set            (note_set[11:6]),
        .note_owner          (note_owner[9:5]),
        .note_dirty          (note_dirty[1]),
        .note_first          (note_first[1]),
        .note_buffer         (note_buffer[3:2]),
        .note_line           (note_line[83:42]),
        .note_credit         (note_credit[1])
    );

    // Bank 2, south-east
    llc_bank u_bank2 (
        .clk                 (clk),
        .rst_n               (bank_rst_n),
        .scan_en             (scan_en),
        .scan_in             (scan_in[28:24]),
        .scan_out            (scan_out[28:24]),
        .cmd_valid           (cmd_valid[2]),
        .cmd_op              (cmd_op[8:6]),
        .cmd_set             (cmd_set[17:12]),
        .cmd_owner           (cmd_owner[14:10]),
        .cmd_id              (cmd_id[23:16]),
        .cmd_line            (cmd_line[125:84]),
        .cmd_error           (cmd_error[2]),
        .cmd_credit          (cmd_credit[2]),
        .wr_valid            (bank_wr_valid[2]),
        .wr_data             (bank_wr_data[511:256]),
        .wr_credit           (wr_credit[2]),
        .fill_valid          (bank_fill_valid[2]),
        .fill_buffer         (bank_fill_buffer[3:2]),
        .fill_data           (bank_fill_data[511:256]),
        .fill_last           (bank_fill_last[1]),
        .rd_valid            (rd_valid[2]),
        .rd_kind             (rd_kind[5:4]),
        .rd_id               (rd_id[23:16]),
        .rd_last             (rd_last[2]),
        .rd_error            (rd_error[2]),
        .rd_data             (rd_data[767:512]),
        .rd_credit_response  (rd_credit_response[2]),
        .rd_credit_writeback (rd_credit_writeback[2]),
        .note_valid          (note_valid[2]),
        .note_kind           (note_kind[5:4]),
        .note_set            (note_set[17:12]),
        .note_owner          (note_owner[14:10]),
        .note_dirty          (note_dirty[2]),
        .note_first          (note_first[2]),
        .note_buffer         (note_buffer[5:4]),
        .note_line           (note_line[125:84]),
        .note_credit         (note_credit[2])
    );

    // Bank 3, north-east
    llc_bank u_bank3 (
        .clk                 (clk),
        .rst_n               (bank_rst_n),
        .scan_en             (scan_en),
        .scan_in             (scan_in[33:29]),
        .scan_out            (scan_out[33:29]),
        .cmd_valid           (cmd_valid[3]),
        .cmd_op              (cmd_op[11:9]),
        .cmd_set             (cmd_set[23:18]),
        .cmd_owner           (cmd_owner[19:15]),
        .cmd_id              (cmd_id[31:24]),
        .cmd_line            (cmd_line[167:126]),
        .cmd_error           (cmd_error[3]),
        .cmd_credit          (cmd_credit[3]),
        .wr_valid            (bank_wr_valid[3]),
        .wr_data             (bank_wr_data[511:256]),
        .wr_credit           (wr_credit[3]),
        .fill_valid          (bank_fill_valid[3]),
        .fill_buffer         (bank_fill_buffer[3:2]),
        .fill_data           (bank_fill_data[511:256]),
        .fill_last           (bank_fill_last[1]),
        .rd_valid            (rd_valid[3]),
        .rd_kind             (rd_kind[7:6]),
        .rd_id               (rd_id[31:24]),
        .rd_last             (rd_last[3]),
        .rd_error            (rd_error[3]),
        .rd_data             (rd_data[1023:768]),
        .rd_credit_response  (rd_credit_response[3]),
        .rd_credit_writeback (rd_credit_writeback[3]),
        .note_valid          (note_valid[3]),
        .note_kind           (note_kind[7:6]),
        .note_set            (note_set[23:18]),
        .note_owner          (note_owner[19:15]),
        .note_dirty          (note_dirty[3]),
        .note_first          (note_first[3]),
        .note_buffer         (note_buffer[7:6]),
        .note_line           (note_line[167:126]),
        .note_credit         (note_credit[3])
    );

    // Only the east stream has an output queue
    wire unused_west_response_stage_full = west_response_stage_full;

    // Top chains are stitched after synthesis
    wire [13:0] unused_scan_in = scan_in[13:0];

    assign scan_out[13:0] = 14'd0;

endmodule
