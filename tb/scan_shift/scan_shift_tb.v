// Scan shift through every chain of the bank's and the slice's gate netlists
module scan_shift_tb;

    // Bank alone
    wire         bank_clk;
    wire         bank_rst_n;
    wire [4:0]   bank_scan_in;
    wire [4:0]   bank_scan_out;
    wire [585:0] bank_noise;
    wire         bank_done;
    wire         bank_passed;

    wire         cmd_valid;
    wire [2:0]   cmd_op;
    wire [5:0]   cmd_set;
    wire [4:0]   cmd_owner;
    wire [7:0]   cmd_id;
    wire [41:0]  cmd_line;
    wire         cmd_error;
    wire         wr_valid;
    wire [255:0] wr_data;
    wire         fill_valid;
    wire [1:0]   fill_buffer;
    wire [255:0] fill_data;
    wire         fill_last;
    wire         rd_credit_response;
    wire         rd_credit_writeback;
    wire         note_credit;

    assign {cmd_valid, cmd_op, cmd_set, cmd_owner, cmd_id, cmd_line, cmd_error, wr_valid, wr_data, fill_valid,
            fill_buffer, fill_data, fill_last, rd_credit_response, rd_credit_writeback, note_credit} = bank_noise;

    scan_shift_checker #(
        .LEVEL      ("llc_bank"),
        .TABLE      ("bank_chains=%s"),
        .CHAINS     (5),
        .NOISE_BITS (586)
    ) u_bank_checker (
        .clk      (bank_clk),
        .rst_n    (bank_rst_n),
        .scan_in  (bank_scan_in),
        .scan_out (bank_scan_out),
        .noise    (bank_noise),
        .done     (bank_done),
        .passed   (bank_passed)
    );

    llc_bank u_bank (
        .clk                 (bank_clk),
        .rst_n               (bank_rst_n),
        .scan_en             (1'b1),
        .scan_in             (bank_scan_in),
        .scan_out            (bank_scan_out),
        .cmd_valid           (cmd_valid),
        .cmd_op              (cmd_op),
        .cmd_set             (cmd_set),
        .cmd_owner           (cmd_owner),
        .cmd_id              (cmd_id),
        .cmd_line            (cmd_line),
        .cmd_error           (cmd_error),
        .cmd_credit          (),
        .wr_valid            (wr_valid),
        .wr_data             (wr_data),
        .wr_credit           (),
        .fill_valid          (fill_valid),
        .fill_buffer         (fill_buffer),
        .fill_data           (fill_data),
        .fill_last           (fill_last),
        .rd_valid            (),
        .rd_kind             (),
        .rd_id               (),
        .rd_last             (),
        .rd_error            (),
        .rd_data             (),
        .rd_credit_response  (rd_credit_response),
        .rd_credit_writeback (rd_credit_writeback),
        .note_valid          (),
        .note_kind           (),
        .note_set            (),
        .note_owner          (),
        .note_dirty          (),
        .note_first          (),
        .note_buffer         (),
        .note_line           (),
        .note_credit         (note_credit)
    );

    // Slice with its four banks
    wire         slice_clk;
    wire         slice_rst_n;
    wire [33:0]  slice_scan_in;
    wire [33:0]  slice_scan_out;
    wire [580:0] slice_noise;
    wire         slice_done;
    wire         slice_passed;

    wire         req_valid;
    wire [1:0]   req_op;
    wire [47:0]  req_addr;
    wire [7:0]   req_id;
    wire [255:0] req_data;
    wire         req_last;
    wire         rsp_ready;
    wire         mem_req_ready;
    wire         mem_fill_valid;
    wire [3:0]   mem_fill_id;
    wire [255:0] mem_fill_data;
    wire         mem_fill_last;
    wire         mem_wb_ready;

    assign {req_valid, req_op, req_addr, req_id, req_data, req_last, rsp_ready, mem_req_ready, mem_fill_valid,
            mem_fill_id, mem_fill_data, mem_fill_last, mem_wb_ready} = slice_noise;

    scan_shift_checker #(
        .LEVEL      ("llc_slice"),
        .TABLE      ("slice_chains=%s"),
        .CHAINS     (34),
        .NOISE_BITS (581)
    ) u_slice_checker (
        .clk      (slice_clk),
        .rst_n    (slice_rst_n),
        .scan_in  (slice_scan_in),
        .scan_out (slice_scan_out),
        .noise    (slice_noise),
        .done     (slice_done),
        .passed   (slice_passed)
    );

    llc_slice u_slice (
        .clk            (slice_clk),
        .rst_n          (slice_rst_n),
        .scan_en        (1'b1),
        .scan_in        (slice_scan_in),
        .scan_out       (slice_scan_out),
        .req_valid      (req_valid),
        .req_ready      (),
        .req_op         (req_op),
        .req_addr       (req_addr),
        .req_id         (req_id),
        .req_data       (req_data),
        .req_last       (req_last),
        .rsp_valid      (),
        .rsp_ready      (rsp_ready),
        .rsp_kind       (),
        .rsp_id         (),
        .rsp_data       (),
        .rsp_last       (),
        .rsp_error      (),
        .mem_req_valid  (),
        .mem_req_ready  (mem_req_ready),
        .mem_req_addr   (),
        .mem_req_id     (),
        .mem_fill_valid (mem_fill_valid),
        .mem_fill_ready (),
        .mem_fill_id    (mem_fill_id),
        .mem_fill_data  (mem_fill_data),
        .mem_fill_last  (mem_fill_last),
        .mem_wb_valid   (),
        .mem_wb_ready   (mem_wb_ready),
        .mem_wb_addr    (),
        .mem_wb_data    (),
        .mem_wb_last    ()
    );

    // Verdict of both levels
    initial begin
        wait (bank_done && slice_done);
        if (bank_passed && slice_passed)
            $display("SHIFT PASS");
        else
            $display("SHIFT FAIL");
        $finish;
    end

endmodule
