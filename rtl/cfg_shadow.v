module cfg_shadow (
    input  wire         clk,
    input  wire         core_reset,
    input  wire         fabric_reset,
    input  wire         start_req,
    output wire         start_ack,
    output wire         start_ok,
    input  wire         row_req,
    output wire         row_ack,
    output wire         done_req,
    input  wire         done_ack,
    output wire         error_req,
    input  wire         error_ack,
    output wire [15:0]  done_perf_mb,
    output wire [7:0]   done_perf_recon,
    output wire         busy_level,
    output wire         reset_level,
    input  wire [15:0]  fabric_frame_size,
    input  wire [15:0]  fabric_lambda,
    input  wire [191:0] fabric_quant,
    input  wire [53:0]  fabric_dequant,
    input  wire [255:0] fabric_row,
    input  wire [5:0]   fabric_row_addr,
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

    // synchronizers from hclk
    wire fabric_reset_sync;
    wire start_req_sync;
    wire row_req_sync;
    wire done_ack_sync;
    wire error_ack_sync;

    sync_cell u_sync_fabric_reset (
        .clk   (clk),
        .reset (1'b0),
        .d     (fabric_reset),
        .q     (fabric_reset_sync)
    );

    sync_cell u_sync_start_req (
        .clk   (clk),
        .reset (core_reset),
        .d     (start_req),
        .q     (start_req_sync)
    );

    sync_cell u_sync_row_req (
        .clk   (clk),
        .reset (core_reset),
        .d     (row_req),
        .q     (row_req_sync)
    );

    sync_cell u_sync_done_ack (
        .clk   (clk),
        .reset (core_reset),
        .d     (done_ack),
        .q     (done_ack_sync)
    );

    sync_cell u_sync_error_ack (
        .clk   (clk),
        .reset (core_reset),
        .d     (error_ack),
        .q     (error_ack_sync)
    );

    // handshake states
    localparam [1:0] START_IDLE = 2'd0;
    localparam [1:0] START_CHECK = 2'd1;
    localparam [1:0] START_ACK = 2'd2;

    localparam [1:0] ROW_IDLE = 2'd0;
    localparam [1:0] ROW_WRITE = 2'd1;
    localparam [1:0] ROW_ACK = 2'd2;

    // start handshake
    reg [1:0]  start_state;
    reg [1:0]  check_count;
    reg        start_ack_q;
    reg        start_ok_q;
    reg        frame_start_q;
    reg        frame_active;
    reg        frame_orphan;
    reg [1:0]  row_state;

    wire core_busy = frame_active | lane_busy;
    wire start_seen = (start_state == START_IDLE) & start_req_sync & ~start_ack_q & ~fabric_reset_sync;
    wire start_refuse = start_seen & (core_busy | (row_state != ROW_IDLE));
    wire shadow_load = start_seen & ~start_refuse;
    wire start_confirm = (start_state == START_CHECK) & (check_count == 2'd3) & ~fabric_reset_sync;

    always @(posedge clk) begin
        if (core_reset) begin
            start_state <= START_IDLE;
            check_count <= 2'd0;
            start_ack_q <= 1'b0;
            frame_start_q <= 1'b0;
        end else begin
            frame_start_q <= start_confirm;
            case (start_state)
                START_IDLE: begin
                    check_count <= 2'd0;
                    if (shadow_load) begin
                        start_state <= START_CHECK;
                    end else if (start_refuse) begin
                        start_state <= START_ACK;
                        start_ack_q <= 1'b1;
                    end
                end
                START_CHECK: begin
                    check_count <= check_count + 2'd1;
                    // a fabric reset after the request may have cleared or mixed the copy
                    if (fabric_reset_sync) begin
                        start_state <= START_IDLE;
                    end else if (start_confirm) begin
                        start_state <= START_ACK;
                        start_ack_q <= 1'b1;
                    end
                end
                default: begin
                    if (fabric_reset_sync | ~start_req_sync) begin
                        start_state <= START_IDLE;
                        start_ack_q <= 1'b0;
                    end
                end
            endcase
        end
    end

    // The outcome changes only with the rise of the acknowledge and has no
    // reset, because hclk reads it while the acknowledge's synchronized copy
    // is high, which lasts up to two hclk edges past a core reset.
    wire start_answer = ~core_reset & (start_confirm | ((start_state == START_IDLE) & start_refuse));

    always @(posedge clk) begin
        if (start_answer) begin
            start_ok_q <= start_confirm;
        end
    end

    // frame in progress
    always @(posedge clk) begin
        if (core_reset) begin
            frame_active <= 1'b0;
            frame_orphan <= 1'b0;
        end else begin
            if (start_confirm) begin
                frame_active <= 1'b1;
            end else if (frame_done) begin
                frame_active <= 1'b0;
            end
            if (start_confirm) begin
                frame_orphan <= 1'b0;
            end else if (fabric_reset_sync & frame_active) begin
                frame_orphan <= 1'b1;
            end
        end
    end

    // shadow configuration
    reg [15:0]  shadow_frame_size;
    reg [15:0]  shadow_lambda;
    reg [191:0] shadow_quant;
    reg [53:0]  shadow_dequant;

    always @(posedge clk) begin
        if (core_reset) begin
            shadow_frame_size <= 16'd0;
            shadow_lambda <= 16'd0;
            shadow_quant <= 192'd0;
            shadow_dequant <= 54'd0;
        end else if (shadow_load) begin
            shadow_frame_size <= fabric_frame_size;
            shadow_lambda <= fabric_lambda;
            shadow_quant <= fabric_quant;
            shadow_dequant <= fabric_dequant;
        end
    end

    // rate-table row
    reg         row_ack_q;
    reg         row_we_q;
    reg [5:0]   row_addr_q;
    reg [255:0] row_data_q;

    wire row_load = (row_state == ROW_IDLE) & row_req_sync & ~row_ack_q & ~fabric_reset_sync
                  & ~core_busy & (start_state == START_IDLE) & ~start_req_sync;

    always @(posedge clk) begin
        if (core_reset) begin
            row_state <= ROW_IDLE;
            row_ack_q <= 1'b0;
            row_we_q <= 1'b0;
        end else begin
            row_we_q <= row_load;
            case (row_state)
                ROW_IDLE: begin
                    if (row_load) begin
                        row_state <= ROW_WRITE;
                    end
                end
                ROW_WRITE: begin
                    row_state <= ROW_ACK;
                    row_ack_q <= 1'b1;
                end
                default: begin
                    if (fabric_reset_sync | ~row_req_sync) begin
                        row_state <= ROW_IDLE;
                        row_ack_q <= 1'b0;
                    end
                end
            endcase
        end
    end

    always @(posedge clk) begin
        if (row_load) begin
            row_addr_q <= fabric_row_addr;
            row_data_q <= fabric_row;
        end
    end

    // frame-done and header-error events to hclk
    reg        done_pending;
    reg        done_req_q;
    reg [15:0] perf_mb_q;
    reg [7:0]  perf_recon_q;
    reg        error_pending;
    reg        error_req_q;

    wire done_event = frame_done & ~frame_orphan & ~fabric_reset_sync;
    wire done_raise = done_pending & ~done_req_q & ~done_ack_sync & ~fabric_reset_sync;
    wire error_event = header_error & ~fabric_reset_sync;
    wire error_raise = error_pending & ~error_req_q & ~error_ack_sync & ~fabric_reset_sync;

    always @(posedge clk) begin
        if (core_reset | fabric_reset_sync) begin
            done_pending <= 1'b0;
            done_req_q <= 1'b0;
            error_pending <= 1'b0;
            error_req_q <= 1'b0;
        end else begin
            if (done_event) begin
                done_pending <= 1'b1;
            end else if (done_raise) begin
                done_pending <= 1'b0;
            end
            if (done_raise) begin
                done_req_q <= 1'b1;
            end else if (done_ack_sync) begin
                done_req_q <= 1'b0;
            end
            if (error_event) begin
                error_pending <= 1'b1;
            end else if (error_raise) begin
                error_pending <= 1'b0;
            end
            if (error_raise) begin
                error_req_q <= 1'b1;
            end else if (error_ack_sync) begin
                error_req_q <= 1'b0;
            end
        end
    end

    always @(posedge clk) begin
        if (done_event & ~done_req_q) begin
            perf_mb_q <= perf_mb;
            perf_recon_q <= perf_recon;
        end
    end

    // levels for the status register
    reg busy_level_q;
    reg reset_level_q;

    always @(posedge clk) begin
        reset_level_q <= core_reset;
        if (core_reset) begin
            busy_level_q <= 1'b0;
        end else begin
            busy_level_q <= core_busy | (start_state == START_CHECK);
        end
    end

    assign start_ack = start_ack_q;
    assign start_ok = start_ok_q;
    assign row_ack = row_ack_q;
    assign done_req = done_req_q;
    assign error_req = error_req_q;
    assign done_perf_mb = perf_mb_q;
    assign done_perf_recon = perf_recon_q;
    assign busy_level = busy_level_q;
    assign reset_level = reset_level_q;
    assign frame_start = frame_start_q;
    assign cfg_width = shadow_frame_size[7:0];
    assign cfg_height = shadow_frame_size[15:8];
    assign cfg_lambda = shadow_lambda;
    assign cfg_q_y1_dc = shadow_quant[31:0];
    assign cfg_q_y1_ac = shadow_quant[63:32];
    assign cfg_q_y2_dc = shadow_quant[95:64];
    assign cfg_q_y2_ac = shadow_quant[127:96];
    assign cfg_q_uv_dc = shadow_quant[159:128];
    assign cfg_q_uv_ac = shadow_quant[191:160];
    assign cfg_dq_y1 = {shadow_dequant[17:9], 7'd0, shadow_dequant[8:0]};
    assign cfg_dq_y2 = {shadow_dequant[35:27], 7'd0, shadow_dequant[26:18]};
    assign cfg_dq_uv = {shadow_dequant[53:45], 7'd0, shadow_dequant[44:36]};
    assign row_we = row_we_q;
    assign row_addr = row_addr_q;
    assign row_data = row_data_q;

endmodule
