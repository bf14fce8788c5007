// Bank partition of the slice: 64 sets by 8 data ways of lines, with their
// back-pointers, fill buffers, writeback buffers and write data queue. The top
// sends commands under credit, and the bank answers with data beats on rd_ and
// with notes, both from output flops and closed while the bank is in reset or
// sweep or in scan shift.
module llc_bank #(
    parameter LINE_BUFFERS = 2
) (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_en,
    input  wire [4:0]   scan_in,
    output wire [4:0]   scan_out,

    input  wire         cmd_valid,
    input  wire [2:0]   cmd_op,
    input  wire [5:0]   cmd_set,
    input  wire [4:0]   cmd_owner,
    input  wire [7:0]   cmd_id,
    input  wire [41:0]  cmd_line,
    input  wire         cmd_error,
    output wire         cmd_credit,

    input  wire         wr_valid,
    input  wire [255:0] wr_data,
    output wire         wr_credit,

    input  wire         fill_valid,
    input  wire [1:0]   fill_buffer,
    input  wire [255:0] fill_data,
    input  wire         fill_last,

    output wire         rd_valid,
    output wire [1:0]   rd_kind,
    output wire [7:0]   rd_id,
    output wire         rd_last,
    output wire         rd_error,
    output wire [255:0] rd_data,
    input  wire         rd_credit_response,
    input  wire         rd_credit_writeback,

    output wire         note_valid,
    output wire [1:0]   note_kind,
    output wire [5:0]   note_set,
    output wire [4:0]   note_owner,
    output wire         note_dirty,
    output wire         note_first,
    output wire [1:0]   note_buffer,
    output wire [41:0]  note_line,
    input  wire         note_credit
);

    reg          reset_n_port;
    wire         reset;
    wire         reset_n_out;
    wire         sweep_active;
    wire [7:0]   sweep_index;
    wire         port_open;

    wire         command_credit;
    wire         write_credit;
    wire         read_valid;
    wire         notice_valid;
    wire [58:0]  notice;

    wire         pointer_read_enable;
    wire [5:0]   pointer_read_address;
    wire [63:0]  pointer_read_data;
    wire         pointer_write_enable;
    wire [5:0]   pointer_write_address;
    wire [63:0]  pointer_write_data;
    wire [63:0]  pointer_write_mask;

    wire [3:0]   array_enable;
    wire [3:0]   array_write;
    wire [5:0]   array_set;
    wire [3:0]   array_odd;
    wire         array_beat;
    wire         array_from_fill;
    wire [255:0] array_read_data;

    wire         fill_allocate_store;
    wire         fill_allocate;
    wire [2:0]   fill_allocate_way;
    wire         fill_allocate_error;
    wire         fill_any_free;
    wire [1:0]   fill_free_index;
    wire         fill_mark;
    wire [1:0]   fill_owner_open_index;
    wire         fill_install_valid;
    wire [1:0]   fill_install_index;
    wire         fill_install_take;
    wire         fill_release;
    wire [1:0]   fill_release_index;
    wire [5:0]   check_set;
    wire [4:0]   check_owner;
    wire [41:0]  check_line;
    wire [7:0]   check_id;
    wire         fill_line_match;
    wire         fill_line_match_marked;
    wire         fill_owner_open;
    wire [7:0]   fill_reserved;
    wire [1:0]   fill_info_index;
    wire [5:0]   fill_info_set;
    wire [2:0]   fill_info_way;
    wire         fill_info_marked;
    wire [7:0]   fill_info_id;
    wire         fill_info_error;
    wire [1:0]   fill_array_index;
    wire         fill_array_beat;
    wire [255:0] fill_array_data;
    wire [1:0]   fill_response_index;
    wire         fill_response_beat;
    wire [255:0] fill_response_data;

    wire         writeback_allocate;
    wire         writeback_any_free;
    wire [1:0]   writeback_allocate_index;
    wire         writeback_load;
    wire [1:0]   writeback_load_index;
    wire         writeback_load_beat;
    wire         writeback_freed;
    wire         writeback_ready;
    wire         writeback_beat;
    wire [255:0] writeback_data;
    wire         writeback_send;

    wire         write_attach;
    wire         write_attach_slot;
    wire         write_query_slot;
    wire         write_query_ready;
    wire         write_read_slot;
    wire         write_read_beat;
    wire [255:0] write_read_data;
    wire         write_release;
    wire         write_release_index;
    wire         write_line_done;

    wire         note_store;
    wire [1:0]   note_count;
    wire [58:0]  note_first_record;
    wire [58:0]  note_second_record;
    wire [58:0]  note_third_record;
    wire         note_room;

    wire         response_load;
    wire [1:0]   response_source;
    wire [1:0]   response_kind;
    wire [7:0]   response_id;
    wire         response_last;
    wire         response_error;

    // Reset registered again at the bank, without stretch. The port register in
    // front keeps the reset logic away from the pin, and it delays the bank's
    // reset and sweep by one more cycle behind the top's.
    always @(posedge clk) begin
        reset_n_port <= rst_n;
    end

    llc_reset_control #(
        .STRETCH_CYCLES (0)
    ) u_reset_control (
        .clk          (clk),
        .rst_n        (reset_n_port),
        .scan_en      (scan_en),
        .reset        (reset),
        .reset_n_out  (reset_n_out),
        .sweep_active (sweep_active),
        .sweep_index  (sweep_index),
        .port_open    (port_open)
    );

    // Scan chains are stitched after synthesis
    assign scan_out = 5'd0;

    // Command pipeline
    llc_bank_control u_control (
        .clk                      (clk),
        .reset                    (reset),
        .sweep_active             (sweep_active),
        .sweep_row                (sweep_index[5:0]),
        .cmd_valid                (cmd_valid),
        .cmd_op                   (cmd_op),
        .cmd_set                  (cmd_set),
        .cmd_owner                (cmd_owner),
        .cmd_id                   (cmd_id),
        .cmd_line                 (cmd_line),
        .cmd_error                (cmd_error),
        .cmd_credit               (command_credit),
        .rd_credit_response       (rd_credit_response),
        .pointer_read_enable      (pointer_read_enable),
        .pointer_read_address     (pointer_read_address),
        .pointer_read_data        (pointer_read_data),
        .pointer_write_enable     (pointer_write_enable),
        .pointer_write_address    (pointer_write_address),
        .pointer_write_data       (pointer_write_data),
        .pointer_write_mask       (pointer_write_mask),
        .array_enable             (array_enable),
        .array_write              (array_write),
        .array_set                (array_set),
        .array_odd                (array_odd),
        .array_beat               (array_beat),
        .array_from_fill          (array_from_fill),
        .fill_allocate_store      (fill_allocate_store),
        .fill_allocate            (fill_allocate),
        .fill_allocate_way        (fill_allocate_way),
        .fill_allocate_error      (fill_allocate_error),
        .fill_any_free            (fill_any_free),
        .fill_free_index          (fill_free_index),
        .fill_mark                (fill_mark),
        .fill_install_valid       (fill_install_valid),
        .fill_install_index       (fill_install_index),
        .fill_install_take        (fill_install_take),
        .fill_release             (fill_release),
        .fill_release_index       (fill_release_index),
        .check_set                (check_set),
        .check_owner              (check_owner),
        .check_line               (check_line),
        .check_id                 (check_id),
        .fill_line_match          (fill_line_match),
        .fill_line_match_marked   (fill_line_match_marked),
        .fill_owner_open          (fill_owner_open),
        .fill_reserved            (fill_reserved),
        .fill_info_index          (fill_info_index),
        .fill_info_set            (fill_info_set),
        .fill_info_way            (fill_info_way),
        .fill_info_marked         (fill_info_marked),
        .fill_info_id             (fill_info_id),
        .fill_info_error          (fill_info_error),
        .fill_array_index         (fill_array_index),
        .fill_array_beat          (fill_array_beat),
        .fill_response_index      (fill_response_index),
        .fill_response_beat       (fill_response_beat),
        .writeback_allocate       (writeback_allocate),
        .writeback_any_free       (writeback_any_free),
        .writeback_allocate_index (writeback_allocate_index),
        .writeback_load           (writeback_load),
        .writeback_load_index     (writeback_load_index),
        .writeback_load_beat      (writeback_load_beat),
        .writeback_freed          (writeback_freed),
        .write_attach             (write_attach),
        .write_attach_slot        (write_attach_slot),
        .write_query_slot         (write_query_slot),
        .write_query_ready        (write_query_ready),
        .write_read_slot          (write_read_slot),
        .write_read_beat          (write_read_beat),
        .write_release            (write_release),
        .write_release_index      (write_release_index),
        .write_line_done          (write_line_done),
        .note_store               (note_store),
        .note_count               (note_count),
        .note_first               (note_first_record),
        .note_second              (note_second_record),
        .note_third               (note_third_record),
        .note_room                (note_room),
        .response_load            (response_load),
        .response_source          (response_source),
        .response_kind            (response_kind),
        .response_id              (response_id),
        .response_last            (response_last),
        .response_error           (response_error)
    );

    // Back-pointers
    llc_pointer_ram u_pointer_ram (
        .clk           (clk),
        .read_enable   (pointer_read_enable),
        .read_address  (pointer_read_address),
        .read_data     (pointer_read_data),
        .write_enable  (pointer_write_enable),
        .write_address (pointer_write_address),
        .write_data    (pointer_write_data),
        .write_mask    (pointer_write_mask)
    );

    // Data pairs
    llc_bank_data_array u_data_array (
        .clk        (clk),
        .reset      (reset),
        .enable     (array_enable),
        .write      (array_write),
        .set        (array_set),
        .odd        (array_odd),
        .beat       (array_beat),
        .write_data (array_from_fill ? fill_array_data : write_read_data),
        .read_data  (array_read_data)
    );

    // Line buffers
    llc_bank_fill_buffers #(
        .LINE_BUFFERS (LINE_BUFFERS)
    ) u_fill_buffers (
        .clk               (clk),
        .reset             (reset),
        .scan_en           (scan_en),
        .allocate_store    (fill_allocate_store),
        .allocate          (fill_allocate),
        .allocate_set      (check_set),
        .allocate_way      (fill_allocate_way),
        .allocate_owner    (check_owner),
        .allocate_line     (check_line),
        .allocate_id       (check_id),
        .allocate_error    (fill_allocate_error),
        .any_free          (fill_any_free),
        .free_index        (fill_free_index),
        .mark              (fill_mark),
        .mark_index        (fill_owner_open_index),
        .fill_valid        (fill_valid),
        .fill_buffer       (fill_buffer),
        .fill_data         (fill_data),
        .fill_last         (fill_last),
        .install_valid     (fill_install_valid),
        .install_index     (fill_install_index),
        .install_take      (fill_install_take),
        .release_buffer    (fill_release),
        .release_index     (fill_release_index),
        .check_set         (check_set),
        .check_owner       (check_owner),
        .check_line        (check_line),
        .line_match        (fill_line_match),
        .line_match_marked (fill_line_match_marked),
        .owner_open_match  (fill_owner_open),
        .owner_open_index  (fill_owner_open_index),
        .reserved          (fill_reserved),
        .info_index        (fill_info_index),
        .info_set          (fill_info_set),
        .info_way          (fill_info_way),
        .info_marked       (fill_info_marked),
        .info_id           (fill_info_id),
        .info_error        (fill_info_error),
        .array_index       (fill_array_index),
        .array_beat        (fill_array_beat),
        .array_data        (fill_array_data),
        .response_index    (fill_response_index),
        .response_beat     (fill_response_beat),
        .response_data     (fill_response_data)
    );

    llc_bank_writeback_buffers #(
        .LINE_BUFFERS (LINE_BUFFERS)
    ) u_writeback_buffers (
        .clk            (clk),
        .reset          (reset),
        .scan_en        (scan_en),
        .allocate       (writeback_allocate),
        .any_free       (writeback_any_free),
        .allocate_index (writeback_allocate_index),
        .load           (writeback_load),
        .load_index     (writeback_load_index),
        .load_beat      (writeback_load_beat),
        .load_data      (array_read_data),
        .head_ready     (writeback_ready),
        .head_beat      (writeback_beat),
        .head_data      (writeback_data),
        .send           (writeback_send),
        .freed          (writeback_freed)
    );

    llc_bank_write_queue u_write_queue (
        .clk           (clk),
        .reset         (reset),
        .scan_en       (scan_en),
        .wr_valid      (wr_valid),
        .wr_data       (wr_data),
        .credit        (write_credit),
        .attach        (write_attach),
        .attach_slot   (write_attach_slot),
        .query_slot    (write_query_slot),
        .query_ready   (write_query_ready),
        .read_slot     (write_read_slot),
        .read_beat     (write_read_beat),
        .read_data     (write_read_data),
        .release_slot  (write_release),
        .release_index (write_release_index),
        .line_done     (write_line_done)
    );

    // Outputs
    llc_bank_note_buffer u_note_buffer (
        .clk         (clk),
        .reset       (reset),
        .store       (note_store),
        .push_count  (note_count),
        .push_first  (note_first_record),
        .push_second (note_second_record),
        .push_third  (note_third_record),
        .room        (note_room),
        .note_credit (note_credit),
        .note_valid  (notice_valid),
        .note        (notice)
    );

    llc_bank_read_port u_read_port (
        .clk              (clk),
        .reset            (reset),
        .scan_en          (scan_en),
        .response_load    (response_load),
        .response_source  (response_source),
        .response_kind    (response_kind),
        .response_id      (response_id),
        .response_last    (response_last),
        .response_error   (response_error),
        .array_data       (array_read_data),
        .fill_data        (fill_response_data),
        .writeback_ready  (writeback_ready),
        .writeback_beat   (writeback_beat),
        .writeback_data   (writeback_data),
        .writeback_send   (writeback_send),
        .credit_writeback (rd_credit_writeback),
        .rd_valid         (read_valid),
        .rd_kind          (rd_kind),
        .rd_id            (rd_id),
        .rd_last          (rd_last),
        .rd_error         (rd_error),
        .rd_data          (rd_data)
    );

    assign note_kind = notice[58:57];
    assign note_set = notice[56:51];
    assign note_owner = notice[50:46];
    assign note_dirty = notice[45];
    assign note_first = notice[44];
    assign note_buffer = notice[43:42];
    assign note_line = notice[41:0];

    // Valid and credit outputs close with the port
    assign rd_valid = read_valid & port_open;
    assign note_valid = notice_valid & port_open;
    assign cmd_credit = command_credit & port_open;
    assign wr_credit = write_credit & port_open;

endmodule
