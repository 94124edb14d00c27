module ahb_regs (
    input  wire         hclk,
    input  wire         fabric_reset,
    input  wire         bus_reset,
    input  wire         scan_en,
    input  wire         ahb_hsel,
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [11:0]  ahb_haddr,
    input  wire [1:0]   ahb_htrans,
    input  wire [2:0]   ahb_hsize,
    /* verilator lint_on UNUSEDSIGNAL */
    input  wire         ahb_hwrite,
    input  wire [31:0]  ahb_hwdata,
    input  wire         ahb_hready,
    output wire         ahb_hreadyout,
    output wire [31:0]  ahb_hrdata,
    output wire         ahb_hresp,
    output wire         irq,
    input  wire         clk,
    input  wire         core_reset,
    output wire         frame_start,
    output wire [7:0]   cfg_width,
    output wire [7:0]   cfg_height,
    output wire [15:0]  cfg_lambda,
    output wire [31:0]  cfg_q_y1_dc,
    output wire [31:0]  cfg_q_y1_ac,
    output wire [31:0]  cfg_q_y2_dc,
    output wire [31:0]  cfg_q_y2_ac,
    output wire [31:0]  cfg_q_uv_dc,
    output wire [31:0]  cfg_q_uv_ac,
    output wire [24:0]  cfg_dq_y1,
    output wire [24:0]  cfg_dq_y2,
    output wire [24:0]  cfg_dq_uv,
    output wire         row_we,
    output wire [5:0]   row_addr,
    output wire [255:0] row_data,
    input  wire         lane_busy,
    input  wire         frame_done,
    input  wire         header_error,
    input  wire [15:0]  perf_mb,
    input  wire [7:0]   perf_recon
);

    localparam [31:0] ID_VALUE = 32'h4D440100;

    localparam [9:0] WORD_ID = 10'd0;
    localparam [9:0] WORD_CTRL = 10'd1;
    localparam [9:0] WORD_STATUS = 10'd2;
    localparam [9:0] WORD_IRQ_STATUS = 10'd3;
    localparam [9:0] WORD_IRQ_ENABLE = 10'd4;
    localparam [9:0] WORD_FRAME_SIZE = 10'd5;
    localparam [9:0] WORD_LAMBDA = 10'd6;
    localparam [9:0] WORD_Q_FIRST = 10'd8;
    localparam [9:0] WORD_DQ_FIRST = 10'd14;
    localparam [9:0] WORD_PERF_MB = 10'd17;
    localparam [9:0] WORD_PERF_RECON = 10'd18;

    // registered copy of the fabric reset for the clk side
    reg fabric_reset_q;

    always @(posedge hclk) begin
        fabric_reset_q <= fabric_reset;
    end

    // handshake wires to the clk side
    wire         start_ack;
    wire         start_ok;
    wire         row_ack;
    wire         done_req;
    wire         error_req;
    wire [15:0]  done_perf_mb;
    wire [7:0]   done_perf_recon;
    wire         busy_level;
    wire         reset_level;

    // synchronizers from clk
    wire start_ack_sync;
    wire row_ack_sync;
    wire done_req_sync;
    wire error_req_sync;
    wire busy_sync;
    wire core_reset_sync;

    sync_cell u_sync_start_ack (
        .clk   (hclk),
        .reset (fabric_reset),
        .d     (start_ack),
        .q     (start_ack_sync)
    );

    sync_cell u_sync_row_ack (
        .clk   (hclk),
        .reset (fabric_reset),
        .d     (row_ack),
        .q     (row_ack_sync)
    );

    sync_cell u_sync_done_req (
        .clk   (hclk),
        .reset (fabric_reset),
        .d     (done_req),
        .q     (done_req_sync)
    );

    sync_cell u_sync_error_req (
        .clk   (hclk),
        .reset (fabric_reset),
        .d     (error_req),
        .q     (error_req_sync)
    );

    // The core status levels keep tracking through hresetn, so that STATUS
    // is right in the first cycle after it.
    sync_cell u_sync_busy (
        .clk   (hclk),
        .reset (1'b0),
        .d     (busy_level),
        .q     (busy_sync)
    );

    sync_cell u_sync_core_reset (
        .clk   (hclk),
        .reset (1'b0),
        .d     (reset_level),
        .q     (core_reset_sync)
    );

    // bus and data phase
    reg        data_phase;
    reg [9:0]  data_word;
    reg        hreadyout_q;
    reg        hresp_q;
    reg [31:0] hrdata_q;

    wire [9:0] address_word = ahb_haddr[11:2];
    wire       address_take = ahb_hsel & ahb_htrans[1] & ahb_hready;
    wire       address_write = address_take & ahb_hwrite;
    wire       address_read = address_take & ~ahb_hwrite;

    wire waiting = data_phase & ~hreadyout_q & ~hresp_q;
    wire error_first = data_phase & ~hreadyout_q & hresp_q;
    wire write_final = data_phase & hreadyout_q & ~hresp_q & ~fabric_reset;

    wire data_ctrl = data_word == WORD_CTRL;
    wire data_window = data_word[9];
    wire data_irq_status = data_word == WORD_IRQ_STATUS;
    wire data_irq_enable = data_word == WORD_IRQ_ENABLE;
    wire data_row_last = data_window & (data_word[2:0] == 3'd7);

    function is_config;
        input [9:0] word;
        begin
            is_config = (word == WORD_FRAME_SIZE) | (word == WORD_LAMBDA)
                      | ((word >= WORD_Q_FIRST) & (word <= WORD_DQ_FIRST + 10'd2));
        end
    endfunction

    function [31:0] config_mask;
        input [9:0] word;
        begin
            if (word < WORD_Q_FIRST) begin
                config_mask = 32'h0000FFFF;
            end else if (word < WORD_DQ_FIRST) begin
                config_mask = 32'hFFFFFFFF;
            end else begin
                config_mask = 32'h01FF01FF;
            end
        end
    endfunction

    wire data_config = is_config(data_word);
    wire address_config = is_config(address_word);
    wire address_window = address_word[9];
    wire address_ctrl = address_word == WORD_CTRL;

    // handshake state
    reg busy_flag;
    reg start_req;
    reg row_req;
    reg done_ack;
    reg error_ack;

    wire busy = busy_flag | busy_sync;
    wire start_pending = start_req | start_ack_sync;
    wire row_pending = row_req | row_ack_sync;

    // configuration registers
    reg [15:0] frame_size;
    reg [15:0] lambda;
    wire [191:0] quant;
    wire [53:0]  dequant;

    wire [7:0] width = frame_size[7:0];
    wire [7:0] height = frame_size[15:8];
    wire size_bad = (width == 8'd0) | (width > 8'd128) | (height == 8'd0);

    wire table_refuse = busy | start_pending | core_reset_sync;
    wire start_refuse = table_refuse | size_bad;

    // data-phase decisions
    wire start_bit = ahb_hwdata[0];
    wire ctrl_done = waiting & data_ctrl & ~start_bit;
    wire ctrl_error = waiting & data_ctrl & start_bit & start_refuse;
    wire ctrl_start = waiting & data_ctrl & start_bit & ~start_refuse & ~row_pending;
    wire window_error = waiting & data_window & table_refuse;
    wire window_go = waiting & data_window & ~table_refuse & ~row_pending;
    wire config_go = waiting & data_config & ~start_pending;
    wire wait_end = ctrl_done | ctrl_start | window_go | config_go;

    wire row_send = write_final & data_row_last;
    wire start_ack_take = start_req & start_ack_sync;
    wire start_cancelled = start_ack_take & ~start_ok;
    wire done_take = done_req_sync & ~done_ack & ~core_reset_sync;
    wire error_take = error_req_sync & ~error_ack & ~core_reset_sync;

    wire row_req_next = ~core_reset_sync & ~row_ack_sync & (row_req | row_send);
    wire start_req_next = ~core_reset_sync & ~start_ack_take & (start_req | ctrl_start);
    wire busy_flag_next = ~core_reset_sync & (ctrl_start | (busy_flag & ~done_take & ~start_cancelled));

    // the address phase sees this cycle's row request
    wire address_error = address_window & (busy | start_pending | core_reset_sync);
    wire address_wait = (address_window & (row_req_next | row_ack_sync))
                      | address_ctrl
                      | (address_config & start_pending);

    always @(posedge hclk) begin
        if (fabric_reset) begin
            data_phase <= 1'b0;
            data_word <= 10'd0;
            hreadyout_q <= 1'b1;
            hresp_q <= 1'b0;
        end else if (address_write) begin
            data_phase <= 1'b1;
            data_word <= address_word;
            hreadyout_q <= ~address_error & ~address_wait;
            hresp_q <= address_error;
        end else if (address_read) begin
            data_phase <= 1'b0;
            hreadyout_q <= 1'b1;
            hresp_q <= 1'b0;
        end else if (error_first) begin
            hreadyout_q <= 1'b1;
        end else if (ctrl_error | window_error) begin
            hresp_q <= 1'b1;
        end else if (wait_end) begin
            hreadyout_q <= 1'b1;
        end else if (hreadyout_q) begin
            data_phase <= 1'b0;
            hresp_q <= 1'b0;
        end
    end

    always @(posedge hclk) begin
        if (fabric_reset) begin
            busy_flag <= 1'b0;
            start_req <= 1'b0;
            row_req <= 1'b0;
            done_ack <= 1'b0;
            error_ack <= 1'b0;
        end else begin
            busy_flag <= busy_flag_next;
            start_req <= start_req_next;
            row_req <= row_req_next;
            if (core_reset_sync | ~done_req_sync) begin
                done_ack <= 1'b0;
            end else if (done_take) begin
                done_ack <= 1'b1;
            end
            if (core_reset_sync | ~error_req_sync) begin
                error_ack <= 1'b0;
            end else if (error_take) begin
                error_ack <= 1'b1;
            end
        end
    end

    // interrupt status and enable
    reg [3:0] irq_status;
    reg [3:0] irq_enable;
    reg       irq_q;

    wire table_error_event = (address_write & address_error) | window_error;
    wire start_error_event = ctrl_error | start_cancelled;
    wire [3:0] irq_events = {error_take, start_error_event, table_error_event, done_take};
    wire [3:0] irq_clear = (write_final & data_irq_status) ? ahb_hwdata[3:0] : 4'd0;
    wire [3:0] irq_status_next = (irq_status & ~irq_clear) | irq_events;
    wire [3:0] irq_enable_next = (write_final & data_irq_enable) ? ahb_hwdata[3:0] : irq_enable;

    always @(posedge hclk) begin
        if (fabric_reset) begin
            irq_status <= 4'd0;
            irq_enable <= 4'd0;
            irq_q <= 1'b0;
        end else begin
            irq_status <= irq_status_next;
            irq_enable <= irq_enable_next;
            irq_q <= |(irq_status_next & irq_enable_next);
        end
    end

    // configuration writes through clock gates
    wire [31:0] config_data = ahb_hwdata & {32{~fabric_reset}};
    wire        frame_size_gclk;
    wire        lambda_gclk;
    wire [5:0]  quant_gclk;
    wire [2:0]  dequant_gclk;

    clock_gate u_gate_frame_size (
        .clk         (hclk),
        .enable      (fabric_reset | (write_final & (data_word == WORD_FRAME_SIZE))),
        .test_enable (scan_en),
        .gated_clk   (frame_size_gclk)
    );

    always @(posedge frame_size_gclk) begin
        frame_size <= config_data[15:0];
    end

    clock_gate u_gate_lambda (
        .clk         (hclk),
        .enable      (fabric_reset | (write_final & (data_word == WORD_LAMBDA))),
        .test_enable (scan_en),
        .gated_clk   (lambda_gclk)
    );

    always @(posedge lambda_gclk) begin
        lambda <= config_data[15:0];
    end

    genvar g;
    generate
        for (g = 0; g < 6; g = g + 1) begin : quant_reg
            clock_gate u_gate (
                .clk         (hclk),
                .enable      (fabric_reset | (write_final & (data_word == WORD_Q_FIRST + g))),
                .test_enable (scan_en),
                .gated_clk   (quant_gclk[g])
            );

            reg [31:0] value;

            always @(posedge quant_gclk[g]) begin
                value <= config_data;
            end

            assign quant[32*g +: 32] = value;
        end

        for (g = 0; g < 3; g = g + 1) begin : dequant_reg
            clock_gate u_gate (
                .clk         (hclk),
                .enable      (fabric_reset | (write_final & (data_word == WORD_DQ_FIRST + g))),
                .test_enable (scan_en),
                .gated_clk   (dequant_gclk[g])
            );

            reg [17:0] value;

            always @(posedge dequant_gclk[g]) begin
                value <= {config_data[24:16], config_data[8:0]};
            end

            assign dequant[18*g +: 18] = value;
        end
    endgenerate

    // rate-table staging, no reset so that hresetn cannot tear a row
    reg [31:0] staging [0:7];
    reg [5:0]  staging_row;
    integer w;

    always @(posedge hclk) begin
        for (w = 0; w < 8; w = w + 1) begin
            if (write_final && data_window && data_word[2:0] == w[2:0]) begin
                staging[w] <= ahb_hwdata;
            end
        end
        if (row_send) begin
            staging_row <= data_word[8:3];
        end
    end

    // performance counters of the last frame
    reg [15:0] perf_mb_q;
    reg [7:0]  perf_recon_q;

    always @(posedge hclk) begin
        if (fabric_reset) begin
            perf_mb_q <= 16'd0;
            perf_recon_q <= 8'd0;
        end else if (done_take) begin
            perf_mb_q <= done_perf_mb;
            perf_recon_q <= done_perf_recon;
        end
    end

    // read data, with a write that completes in the same cycle forwarded
    wire [3:0] status_next = {start_req_next | start_ack_sync,
                              row_req_next | row_ack_sync,
                              core_reset_sync,
                              busy_flag_next | busy_sync};
    reg [31:0] read_value;
    integer r;

    always @(*) begin
        read_value = 32'd0;
        if (address_word == WORD_ID) begin
            read_value = ID_VALUE;
        end
        if (address_word == WORD_STATUS) begin
            read_value = {28'd0, status_next};
        end
        if (address_word == WORD_IRQ_STATUS) begin
            read_value = {28'd0, irq_status_next};
        end
        if (address_word == WORD_IRQ_ENABLE) begin
            read_value = {28'd0, irq_enable_next};
        end
        if (address_word == WORD_FRAME_SIZE) begin
            read_value = {16'd0, frame_size};
        end
        if (address_word == WORD_LAMBDA) begin
            read_value = {16'd0, lambda};
        end
        for (r = 0; r < 6; r = r + 1) begin
            if (address_word == WORD_Q_FIRST + r[9:0]) begin
                read_value = quant[32*r +: 32];
            end
        end
        for (r = 0; r < 3; r = r + 1) begin
            if (address_word == WORD_DQ_FIRST + r[9:0]) begin
                read_value = {7'd0, dequant[18*r+9 +: 9], 7'd0, dequant[18*r +: 9]};
            end
        end
        if (address_word == WORD_PERF_MB) begin
            read_value = {16'd0, perf_mb_q};
        end
        if (address_word == WORD_PERF_RECON) begin
            read_value = {24'd0, perf_recon_q};
        end
        if (write_final && data_config && data_word == address_word) begin
            read_value = ahb_hwdata & config_mask(address_word);
        end
    end

    always @(posedge hclk) begin
        if (fabric_reset) begin
            hrdata_q <= 32'd0;
        end else if (address_read) begin
            hrdata_q <= read_value;
        end else begin
            hrdata_q <= 32'd0;
        end
    end

    // clk side
    cfg_shadow u_shadow (
        .clk               (clk),
        .core_reset        (core_reset),
        .fabric_reset      (fabric_reset_q),
        .start_req         (start_req),
        .start_ack         (start_ack),
        .start_ok          (start_ok),
        .row_req           (row_req),
        .row_ack           (row_ack),
        .done_req          (done_req),
        .done_ack          (done_ack),
        .error_req         (error_req),
        .error_ack         (error_ack),
        .done_perf_mb      (done_perf_mb),
        .done_perf_recon   (done_perf_recon),
        .busy_level        (busy_level),
        .reset_level       (reset_level),
        .fabric_frame_size (frame_size),
        .fabric_lambda     (lambda),
        .fabric_quant      (quant),
        .fabric_dequant    (dequant),
        .fabric_row        ({staging[7], staging[6], staging[5], staging[4],
                             staging[3], staging[2], staging[1], staging[0]}),
        .fabric_row_addr   (staging_row),
        .frame_start       (frame_start),
        .cfg_width         (cfg_width),
        .cfg_height        (cfg_height),
        .cfg_lambda        (cfg_lambda),
        .cfg_q_y1_dc       (cfg_q_y1_dc),
        .cfg_q_y1_ac       (cfg_q_y1_ac),
        .cfg_q_y2_dc       (cfg_q_y2_dc),
        .cfg_q_y2_ac       (cfg_q_y2_ac),
        .cfg_q_uv_dc       (cfg_q_uv_dc),
        .cfg_q_uv_ac       (cfg_q_uv_ac),
        .cfg_dq_y1         (cfg_dq_y1),
        .cfg_dq_y2         (cfg_dq_y2),
        .cfg_dq_uv         (cfg_dq_uv),
        .row_we            (row_we),
        .row_addr          (row_addr),
        .row_data          (row_data),
        .lane_busy         (lane_busy),
        .frame_done        (frame_done),
        .header_error      (header_error),
        .perf_mb           (perf_mb),
        .perf_recon        (perf_recon)
    );

    // idle response from the first hclk edge that sees hresetn low
    assign ahb_hreadyout = hreadyout_q | bus_reset;
    assign ahb_hresp = hresp_q & ~bus_reset;
    assign ahb_hrdata = hrdata_q;
    assign irq = irq_q;

endmodule
