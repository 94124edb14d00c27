module start_outcome_check (
    input wire         clk,
    input wire         core_reset,
    input wire         fabric_reset,
    input wire         start_req,
    input wire         row_req,
    input wire         done_ack,
    input wire         error_ack,
    input wire [15:0]  fabric_frame_size,
    input wire [15:0]  fabric_lambda,
    input wire [191:0] fabric_quant,
    input wire [53:0]  fabric_dequant,
    input wire [255:0] fabric_row,
    input wire [5:0]   fabric_row_addr,
    input wire         lane_busy,
    input wire         frame_done,
    input wire         header_error,
    input wire [15:0]  perf_mb,
    input wire [7:0]   perf_recon
);

    wire start_ack;
    wire start_ok;

    cfg_shadow dut (
        .clk               (clk),
        .core_reset        (core_reset),
        .fabric_reset      (fabric_reset),
        .start_req         (start_req),
        .start_ack         (start_ack),
        .start_ok          (start_ok),
        .row_req           (row_req),
        .row_ack           (),
        .done_req          (),
        .done_ack          (done_ack),
        .error_req         (),
        .error_ack         (error_ack),
        .done_perf_mb      (),
        .done_perf_recon   (),
        .busy_level        (),
        .reset_level       (),
        .fabric_frame_size (fabric_frame_size),
        .fabric_lambda     (fabric_lambda),
        .fabric_quant      (fabric_quant),
        .fabric_dequant    (fabric_dequant),
        .fabric_row        (fabric_row),
        .fabric_row_addr   (fabric_row_addr),
        .frame_start       (),
        .cfg_width         (),
        .cfg_height        (),
        .cfg_lambda        (),
        .cfg_q_y1_dc       (),
        .cfg_q_y1_ac       (),
        .cfg_q_y2_dc       (),
        .cfg_q_y2_ac       (),
        .cfg_q_uv_dc       (),
        .cfg_q_uv_ac       (),
        .cfg_dq_y1         (),
        .cfg_dq_y2         (),
        .cfg_dq_uv         (),
        .row_we            (),
        .row_addr          (),
        .row_data          (),
        .lane_busy         (lane_busy),
        .frame_done        (frame_done),
        .header_error      (header_error),
        .perf_mb           (perf_mb),
        .perf_recon        (perf_recon)
    );

    // every input is free after a first core reset
    reg past_valid = 1'b0;
    reg start_ack_past;
    reg start_ok_past;

    always @(posedge clk) begin
        past_valid <= 1'b1;
        start_ack_past <= start_ack;
        start_ok_past <= start_ok;
    end

    always @(posedge clk) begin
        if (!past_valid) begin
            assume (core_reset);
        end
    end

    // hclk reads the outcome while the acknowledge's copy is high
    always @(posedge clk) begin
        if (past_valid && start_ok != start_ok_past) begin
            assert (start_ack && !start_ack_past);
        end
    end

endmodule
