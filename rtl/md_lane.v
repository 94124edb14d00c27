module md_lane #(
    parameter COEFF_LANES = 8
) (
    input  wire          clk,
    input  wire          hclk,
    input  wire          rst_n,
    input  wire          hresetn,

    // motion search
    input  wire          ms_src_valid,
    output wire          ms_src_ready,
    input  wire [63:0]   ms_src_data,
    input  wire          ms_pred_valid,
    output wire          ms_pred_ready,
    input  wire [63:0]   ms_pred_data,
    input  wire          ms_pred_header,

    // entropy coder
    output wire          ec_valid,
    input  wire          ec_ready,
    output wire [127:0]  ec_data,
    output wire          ec_last,

    // frame store
    output wire          fs_valid,
    input  wire          fs_ready,
    output wire [63:0]   fs_data,
    output wire          fs_last,

    // register file
    input  wire          ahb_hsel,
    input  wire [11:0]   ahb_haddr,
    input  wire [1:0]    ahb_htrans,
    input  wire          ahb_hwrite,
    input  wire [2:0]    ahb_hsize,
    input  wire [31:0]   ahb_hwdata,
    input  wire          ahb_hready,
    output wire          ahb_hreadyout,
    output wire [31:0]   ahb_hrdata,
    output wire          ahb_hresp,
    output wire          irq,

    // scan
    input  wire          scan_en,
    input  wire          test_mode,
    input  wire [15:0]   scan_in,
    output wire [15:0]   scan_out
);

    // unit latencies
    localparam SRAM_LATENCY = 3;
    localparam PREDICT_LATENCY = 2;
    localparam EDGES_LATENCY = 8;
    localparam FORWARD_LATENCY = 4;
    localparam QUANT_LATENCY = 4;
    localparam QUANT_LANE_LATENCY = 4;
    localparam INVERSE_LATENCY = 6;
    localparam WHT_FORWARD_LATENCY = 2;
    localparam WHT_INVERSE_LATENCY = 2;
    localparam RATE_LATENCY = 5;
    localparam COMPARE_LATENCY = 3;
    localparam ISSUE_LEAD = SRAM_LATENCY + 1;

    localparam [1:0] KIND_EVALUATE = 2'd0;
    localparam [1:0] KIND_SUBMODE = 2'd1;
    localparam [1:0] KIND_FINAL = 2'd2;

    // The lanes, the bank and the schedule are built for eight coefficient
    // lanes. Any other value stops elaboration on a missing module.
    generate
        if (COEFF_LANES != 8) begin : g_coeff_lanes_unsupported
            coeff_lanes_must_be_8 u_stop ();
        end
    endgenerate

    assign scan_out = 16'd0;

    // resets
    wire         port_reset;
    wire         core_reset;

    reset_sync u_reset_sync (
        .clk        (clk),
        .rst_n      (rst_n),
        .test_mode  (test_mode),
        .port_reset (port_reset),
        .core_reset (core_reset)
    );

    wire         fabric_reset;
    wire         bus_reset;

    fabric_reset_sync u_fabric_reset_sync (
        .hclk         (hclk),
        .hresetn      (hresetn),
        .test_mode    (test_mode),
        .fabric_reset (fabric_reset),
        .bus_reset    (bus_reset)
    );

    // register file
    wire         frame_start;
    wire [7:0]   cfg_width;
    wire [7:0]   cfg_height;
    wire [15:0]  cfg_lambda;
    wire [31:0]  cfg_q_y1_dc;
    wire [31:0]  cfg_q_y1_ac;
    wire [31:0]  cfg_q_y2_dc;
    wire [31:0]  cfg_q_y2_ac;
    wire [31:0]  cfg_q_uv_dc;
    wire [31:0]  cfg_q_uv_ac;
    wire [24:0]  cfg_dq_y1;
    wire [24:0]  cfg_dq_y2;
    wire [24:0]  cfg_dq_uv;
    wire         row_we;
    wire [5:0]   row_addr;
    wire [255:0] row_data;
    wire         lane_busy;
    wire         frame_done;
    wire         header_error;
    wire [15:0]  perf_mb;
    wire [7:0]   perf_recon;

    ahb_regs u_ahb_regs (
        .hclk          (hclk),
        .fabric_reset  (fabric_reset),
        .bus_reset     (bus_reset),
        .scan_en       (scan_en),
        .ahb_hsel      (ahb_hsel),
        .ahb_haddr     (ahb_haddr),
        .ahb_htrans    (ahb_htrans),
        .ahb_hsize     (ahb_hsize),
        .ahb_hwrite    (ahb_hwrite),
        .ahb_hwdata    (ahb_hwdata),
        .ahb_hready    (ahb_hready),
        .ahb_hreadyout (ahb_hreadyout),
        .ahb_hrdata    (ahb_hrdata),
        .ahb_hresp     (ahb_hresp),
        .irq           (irq),
        .clk           (clk),
        .core_reset    (core_reset),
        .frame_start   (frame_start),
        .cfg_width     (cfg_width),
        .cfg_height    (cfg_height),
        .cfg_lambda    (cfg_lambda),
        .cfg_q_y1_dc   (cfg_q_y1_dc),
        .cfg_q_y1_ac   (cfg_q_y1_ac),
        .cfg_q_y2_dc   (cfg_q_y2_dc),
        .cfg_q_y2_ac   (cfg_q_y2_ac),
        .cfg_q_uv_dc   (cfg_q_uv_dc),
        .cfg_q_uv_ac   (cfg_q_uv_ac),
        .cfg_dq_y1     (cfg_dq_y1),
        .cfg_dq_y2     (cfg_dq_y2),
        .cfg_dq_uv     (cfg_dq_uv),
        .row_we        (row_we),
        .row_addr      (row_addr),
        .row_data      (row_data),
        .lane_busy     (lane_busy),
        .frame_done    (frame_done),
        .header_error  (header_error),
        .perf_mb       (perf_mb),
        .perf_recon    (perf_recon)
    );

    // motion-search port
    wire [1:0]   port_source_we;
    wire [6:0]   port_source_addr;
    wire [63:0]  port_source_wdata;
    wire [1:0]   source_full;
    wire [1:0]   source_release;
    wire         port_prediction_we;
    wire [7:0]   port_prediction_addr;
    wire [63:0]  port_prediction_wdata;
    wire         prediction_hold;
    wire         set_valid;
    wire [1:0]   set_count;
    wire [5:0]   set_slots;
    wire [137:0] set_header;
    wire         set_pop;
    wire         slot_release_valid;
    wire [3:0]   slot_release_mask;

    ms_port u_ms_port (
        .clk                (clk),
        .port_reset         (port_reset),
        .core_reset         (core_reset),
        .scan_en            (scan_en),
        .ms_src_valid       (ms_src_valid),
        .ms_src_ready       (ms_src_ready),
        .ms_src_data        (ms_src_data),
        .ms_pred_valid      (ms_pred_valid),
        .ms_pred_ready      (ms_pred_ready),
        .ms_pred_data       (ms_pred_data),
        .ms_pred_header     (ms_pred_header),
        .frame_start        (frame_start),
        .frame_width        (cfg_width),
        .frame_height       (cfg_height),
        .source_we          (port_source_we),
        .source_addr        (port_source_addr),
        .source_wdata       (port_source_wdata),
        .source_full        (source_full),
        .source_release     (source_release),
        .prediction_we      (port_prediction_we),
        .prediction_addr    (port_prediction_addr),
        .prediction_wdata   (port_prediction_wdata),
        .prediction_hold    (prediction_hold),
        .set_valid          (set_valid),
        .set_count          (set_count),
        .set_slots          (set_slots),
        .set_header         (set_header),
        .set_pop            (set_pop),
        .slot_release_valid (slot_release_valid),
        .slot_release_mask  (slot_release_mask),
        .header_error       (header_error)
    );

    // output port
    wire         ec_push;
    wire [127:0] ec_push_data;
    wire         ec_push_last;
    wire         fs_push;
    wire [63:0]  fs_push_data;
    wire         fs_push_last;
    wire [4:0]   ec_free;
    wire [4:0]   fs_free;
    wire         ec_last_sent;
    wire         fs_last_sent;

    out_port u_out_port (
        .clk          (clk),
        .port_reset   (port_reset),
        .core_reset   (core_reset),
        .scan_en      (scan_en),
        .ec_push      (ec_push),
        .ec_push_data (ec_push_data),
        .ec_push_last (ec_push_last),
        .fs_push      (fs_push),
        .fs_push_data (fs_push_data),
        .fs_push_last (fs_push_last),
        .ec_free      (ec_free),
        .fs_free      (fs_free),
        .ec_valid     (ec_valid),
        .ec_ready     (ec_ready),
        .ec_data      (ec_data),
        .ec_last      (ec_last),
        .fs_valid     (fs_valid),
        .fs_ready     (fs_ready),
        .fs_data      (fs_data),
        .fs_last      (fs_last),
        .ec_last_sent (ec_last_sent),
        .fs_last_sent (fs_last_sent)
    );

    // sequencer
    wire         mb_begin;
    wire [7:0]   mb_row;
    wire [6:0]   mb_col;
    wire         mb_top;
    wire         mb_left;
    wire         edges_ready;
    wire         request_valid;
    wire [1:0]   request_kind;
    wire [3:0]   request_mode;
    wire [4:0]   request_block;
    wire         mb_end;
    wire         lane_src_ce;
    wire         lane_src_we;
    wire         lane_src_buffer;
    wire [6:0]   lane_src_addr;
    wire [2:0]   lane_src_select;
    wire         lane_pred_ce;
    wire [7:0]   lane_pred_addr;
    wire         lane_rate_ce;
    wire [5:0]   lane_rate_addr;
    wire [255:0] rate_rdata;
    wire         bank_write;
    wire [3:0]   bank_row;
    wire [159:0] mode_cost;
    wire         y2_busy;
    wire         issue_valid;
    wire         issue_half;
    wire [1:0]   issue_kind;
    wire [1:0]   issue_type;
    wire [4:0]   issue_block;
    wire [3:0]   issue_target;
    wire         issue_inter;
    wire         cost_mb_begin;
    wire [1:0]   inter_count;
    wire [35:0]  inter_mv_rate;
    wire         phase_a_start;
    wire         phase_c_start;
    wire         phase_d_start;
    wire         phase_c_done;
    wire         phase_d_done;
    wire         best_take;
    wire         subblock_done;
    wire [3:0]   best_submode;
    wire         commit16;
    wire [1:0]   best16_mode;
    wire         phase_c_valid;
    wire [1:0]   best_chroma;
    wire [1:0]   cheapest_inter;
    wire         decision_valid;
    wire [1:0]   winner_type;
    wire [31:0]  winner_cost;
    wire         hold_load;
    wire         hold_half;
    wire         commit_valid;
    wire [3:0]   commit_index;
    wire         subblock_recon_start;
    wire [3:0]   subblock_recon_index;
    wire         final_start;
    wire [1:0]   final_set;
    wire         head_push;
    wire [1:0]   head_index;
    wire [127:0] record0;
    wire [63:0]  record1;
    wire         stored_valid;
    wire [2:0]   stored_word;
    wire [3:0]   stored_block;
    wire         context_update;
    wire         context_has_y2;

    mode_seq #(
        .SRAM_LATENCY        (SRAM_LATENCY),
        .PREDICT_LATENCY     (PREDICT_LATENCY),
        .EDGES_LATENCY       (EDGES_LATENCY),
        .FORWARD_LATENCY     (FORWARD_LATENCY),
        .QUANT_LATENCY       (QUANT_LATENCY),
        .INVERSE_LATENCY     (INVERSE_LATENCY),
        .RATE_LATENCY        (RATE_LATENCY),
        .COMPARE_LATENCY     (COMPARE_LATENCY),
        .WHT_INVERSE_LATENCY (WHT_INVERSE_LATENCY)
    ) u_mode_seq (
        .clk                  (clk),
        .reset                (core_reset),
        .frame_start          (frame_start),
        .frame_width          (cfg_width),
        .frame_height         (cfg_height),
        .lane_busy            (lane_busy),
        .frame_done           (frame_done),
        .perf_mb              (perf_mb),
        .perf_recon           (perf_recon),
        .source_full          (source_full),
        .source_release       (source_release),
        .set_valid            (set_valid),
        .set_count            (set_count),
        .set_slots            (set_slots),
        .set_header           (set_header),
        .set_pop              (set_pop),
        .slot_release_valid   (slot_release_valid),
        .slot_release_mask    (slot_release_mask),
        .prediction_hold      (prediction_hold),
        .ec_free              (ec_free),
        .fs_free              (fs_free),
        .ec_push              (ec_push),
        .fs_push              (fs_push),
        .ec_last_sent         (ec_last_sent),
        .fs_last_sent         (fs_last_sent),
        .mb_begin             (mb_begin),
        .mb_row               (mb_row),
        .mb_col               (mb_col),
        .mb_top               (mb_top),
        .mb_left              (mb_left),
        .edges_ready          (edges_ready),
        .request_valid        (request_valid),
        .request_kind         (request_kind),
        .request_mode         (request_mode),
        .request_block        (request_block),
        .mb_end               (mb_end),
        .src_ce               (lane_src_ce),
        .src_we               (lane_src_we),
        .src_buffer           (lane_src_buffer),
        .src_addr             (lane_src_addr),
        .src_wdata_select     (lane_src_select),
        .pred_ce              (lane_pred_ce),
        .pred_addr            (lane_pred_addr),
        .rate_ce              (lane_rate_ce),
        .rate_addr            (lane_rate_addr),
        .rate_rdata           (rate_rdata),
        .bank_write           (bank_write),
        .bank_row             (bank_row),
        .mode_cost            (mode_cost),
        .y2_busy              (y2_busy),
        .issue_valid          (issue_valid),
        .issue_half           (issue_half),
        .issue_kind           (issue_kind),
        .issue_type           (issue_type),
        .issue_block          (issue_block),
        .issue_target         (issue_target),
        .issue_inter          (issue_inter),
        .cost_mb_begin        (cost_mb_begin),
        .inter_count          (inter_count),
        .inter_mv_rate        (inter_mv_rate),
        .phase_a_start        (phase_a_start),
        .phase_c_start        (phase_c_start),
        .phase_d_start        (phase_d_start),
        .phase_c_done         (phase_c_done),
        .phase_d_done         (phase_d_done),
        .best_submode         (best_submode),
        .best16_mode          (best16_mode),
        .phase_c_valid        (phase_c_valid),
        .best_chroma          (best_chroma),
        .cheapest_inter       (cheapest_inter),
        .decision_valid       (decision_valid),
        .winner_type          (winner_type),
        .winner_cost          (winner_cost),
        .hold_load            (hold_load),
        .hold_half            (hold_half),
        .commit_valid         (commit_valid),
        .commit_index         (commit_index),
        .subblock_recon_start (subblock_recon_start),
        .subblock_recon_index (subblock_recon_index),
        .final_start          (final_start),
        .final_set            (final_set),
        .head_push            (head_push),
        .head_index           (head_index),
        .record0              (record0),
        .record1              (record1),
        .stored_valid         (stored_valid),
        .stored_word          (stored_word),
        .stored_block         (stored_block),
        .context_update       (context_update),
        .context_has_y2       (context_has_y2)
    );

    // beat tags: at the forward transform input, the quantizer input and output
    wire [14:0]  issue_tag = {issue_half, issue_kind, issue_type, issue_block, issue_target, issue_inter};
    wire [14:0]  t0_tag;
    wire [14:0]  qin_tag;
    wire [14:0]  q_tag;
    wire         t0_valid;
    wire         qin_valid;
    wire         q_valid;

    valid_delay #(.WIDTH(1), .DEPTH(ISSUE_LEAD)) u_t0_valid (
        .clk      (clk),
        .reset    (core_reset),
        .in_data  (issue_valid),
        .out_data (t0_valid)
    );

    delay_line #(.WIDTH(15), .DEPTH(ISSUE_LEAD)) u_t0_tag (
        .clk      (clk),
        .in_data  (issue_tag),
        .out_data (t0_tag)
    );

    valid_delay #(.WIDTH(1), .DEPTH(FORWARD_LATENCY)) u_qin_valid (
        .clk      (clk),
        .reset    (core_reset),
        .in_data  (t0_valid),
        .out_data (qin_valid)
    );

    delay_line #(.WIDTH(15), .DEPTH(FORWARD_LATENCY)) u_qin_tag (
        .clk      (clk),
        .in_data  (t0_tag),
        .out_data (qin_tag)
    );

    valid_delay #(.WIDTH(1), .DEPTH(QUANT_LATENCY)) u_q_valid (
        .clk      (clk),
        .reset    (core_reset),
        .in_data  (qin_valid),
        .out_data (q_valid)
    );

    delay_line #(.WIDTH(15), .DEPTH(QUANT_LATENCY)) u_q_tag (
        .clk      (clk),
        .in_data  (qin_tag),
        .out_data (q_tag)
    );

    wire         t0_half = t0_tag[14];
    wire [1:0]   t0_kind = t0_tag[13:12];
    wire         t0_inter = t0_tag[0];
    wire         qin_half = qin_tag[14];
    wire [1:0]   qin_kind = qin_tag[13:12];
    wire [1:0]   qin_type = qin_tag[11:10];
    wire [4:0]   qin_block = qin_tag[9:5];
    wire [3:0]   qin_target = qin_tag[4:1];
    wire         q_half = q_tag[14];
    wire [1:0]   q_kind = q_tag[13:12];
    wire [1:0]   q_type = q_tag[11:10];
    wire [4:0]   q_block = q_tag[9:5];
    wire [3:0]   q_target = q_tag[4:1];

    // memories
    wire [63:0]  src0_rdata;
    wire [63:0]  src1_rdata;
    wire [63:0]  pred_rdata;
    wire [191:0] best_levels;
    wire [127:0] recon_hold;
    reg  [63:0]  lane_src_wdata;
    wire [63:0]  src_rdata = lane_src_buffer ? src1_rdata : src0_rdata;

    always @(*) begin
        case (lane_src_select)
            3'd0: lane_src_wdata = best_levels[63:0];
            3'd1: lane_src_wdata = best_levels[127:64];
            3'd2: lane_src_wdata = best_levels[191:128];
            3'd3: lane_src_wdata = recon_hold[63:0];
            default: lane_src_wdata = recon_hold[127:64];
        endcase
    end

    wire         lane_src0 = lane_src_ce & ~lane_src_buffer;
    wire         lane_src1 = lane_src_ce & lane_src_buffer;

    sram_128x64 u_src0 (
        .clk   (clk),
        .ce    (lane_src0 | port_source_we[0]),
        .we    (lane_src0 ? lane_src_we : 1'b1),
        .addr  (lane_src0 ? lane_src_addr : port_source_addr),
        .wdata (lane_src0 ? lane_src_wdata : port_source_wdata),
        .rdata (src0_rdata)
    );

    sram_128x64 u_src1 (
        .clk   (clk),
        .ce    (lane_src1 | port_source_we[1]),
        .we    (lane_src1 ? lane_src_we : 1'b1),
        .addr  (lane_src1 ? lane_src_addr : port_source_addr),
        .wdata (lane_src1 ? lane_src_wdata : port_source_wdata),
        .rdata (src1_rdata)
    );

    sram_256x64 u_pred (
        .clk   (clk),
        .ce    (lane_pred_ce | port_prediction_we),
        .we    (~lane_pred_ce),
        .addr  (lane_pred_ce ? lane_pred_addr : port_prediction_addr),
        .wdata (port_prediction_wdata),
        .rdata (pred_rdata)
    );

    wire         y2_rate_read;
    wire [5:0]   y2_rate_addr;

    sram_64x256 u_rate (
        .clk   (clk),
        .ce    (row_we | y2_rate_read | lane_rate_ce),
        .we    (row_we),
        .addr  (row_we ? row_addr : (y2_rate_read ? y2_rate_addr : lane_rate_addr)),
        .wdata (row_data),
        .rdata (rate_rdata)
    );

    wire [3:0]   edge_ce;
    wire [3:0]   edge_we;
    wire [27:0]  edge_addr;
    wire [255:0] edge_wdata;
    wire [255:0] edge_rdata;

    sram_128x64 u_edge_y0 (
        .clk   (clk),
        .ce    (edge_ce[0]),
        .we    (edge_we[0]),
        .addr  (edge_addr[6:0]),
        .wdata (edge_wdata[63:0]),
        .rdata (edge_rdata[63:0])
    );

    sram_128x64 u_edge_y1 (
        .clk   (clk),
        .ce    (edge_ce[1]),
        .we    (edge_we[1]),
        .addr  (edge_addr[13:7]),
        .wdata (edge_wdata[127:64]),
        .rdata (edge_rdata[127:64])
    );

    sram_128x64 u_edge_u (
        .clk   (clk),
        .ce    (edge_ce[2]),
        .we    (edge_we[2]),
        .addr  (edge_addr[20:14]),
        .wdata (edge_wdata[191:128]),
        .rdata (edge_rdata[191:128])
    );

    sram_128x64 u_edge_v (
        .clk   (clk),
        .ce    (edge_ce[3]),
        .we    (edge_we[3]),
        .addr  (edge_addr[27:21]),
        .wdata (edge_wdata[255:192]),
        .rdata (edge_rdata[255:192])
    );

    // predictor
    wire         prediction_valid;
    wire [127:0] prediction;
    wire         subblock_commit;
    wire [3:0]   subblock_index;
    wire [127:0] subblock_recon;
    wire         final_valid;
    wire [4:0]   final_block;
    wire [127:0] final_recon;

    intra_pred u_intra_pred (
        .clk              (clk),
        .reset            (core_reset),
        .scan_enable      (scan_en),
        .mb_begin         (mb_begin),
        .mb_row           (mb_row),
        .mb_col           (mb_col),
        .frame_width      (cfg_width),
        .edges_ready      (edges_ready),
        .edge_ce          (edge_ce),
        .edge_we          (edge_we),
        .edge_addr        (edge_addr),
        .edge_wdata       (edge_wdata),
        .edge_rdata       (edge_rdata),
        .request_valid    (request_valid),
        .request_kind     (request_kind),
        .request_mode     (request_mode),
        .request_block    (request_block),
        .prediction_valid (prediction_valid),
        .prediction       (prediction),
        .subblock_commit  (subblock_commit),
        .subblock_index   (subblock_index),
        .subblock_recon   (subblock_recon),
        .final_valid      (final_valid),
        .final_block      (final_block),
        .final_recon      (final_recon),
        .mb_end           (mb_end)
    );

    // forward transform inputs: source from the buffer or the held subblock,
    // prediction from the predictor (second beat held) or from u_pred
    reg  [127:0] source_hold;
    reg  [63:0]  prediction_high;

    always @(posedge clk) begin
        if (hold_load & ~hold_half) begin
            source_hold[63:0] <= src_rdata;
        end
        if (hold_load & hold_half) begin
            source_hold[127:64] <= src_rdata;
        end
        if (t0_valid & ~t0_half & ~t0_inter) begin
            prediction_high <= prediction[127:64];
        end
    end

    wire [63:0]  beat_source = (t0_kind == KIND_SUBMODE) ? (t0_half ? source_hold[127:64] : source_hold[63:0]) : src_rdata;
    wire [63:0]  beat_prediction = t0_inter ? pred_rdata : (t0_half ? prediction_high : prediction[63:0]);
    wire [95:0]  coefficient;

    fwd_xform u_fwd_xform (
        .clk             (clk),
        .in_valid        (t0_valid),
        .in_half         (t0_half),
        .in_source       (beat_source),
        .in_prediction   (beat_prediction),
        .out_valid       (),
        .out_half        (),
        .out_coefficient (coefficient)
    );

    wire [95:0]  level;
    wire [127:0] dequant;
    wire [255:0] error_square;

    quant u_quant (
        .clk              (clk),
        .in_valid         (qin_valid),
        .in_half          (qin_half),
        .in_type          (qin_type),
        .in_coefficient   (coefficient),
        .y1_dc            (cfg_q_y1_dc),
        .y1_ac            (cfg_q_y1_ac),
        .uv_dc            (cfg_q_uv_dc),
        .uv_ac            (cfg_q_uv_ac),
        .y1_factor        (cfg_dq_y1),
        .uv_factor        (cfg_dq_uv),
        .out_valid        (),
        .out_half         (),
        .out_type         (),
        .out_level        (level),
        .out_dequant      (dequant),
        .out_error_square (error_square)
    );

    // Y2 unit
    wire [1:0]   y2_context;
    wire         y2_item_valid;
    wire         y2_item_ready;
    wire [35:0]  y2_item_sse;
    wire [12:0]  y2_item_rate;
    wire [2:0]   y2_item_candidate;
    wire [191:0] y2_levels;
    wire         y2_dc_valid;
    wire [255:0] y2_dc;

    y2_unit #(
        .WHT_FORWARD_LATENCY (WHT_FORWARD_LATENCY),
        .WHT_INVERSE_LATENCY (WHT_INVERSE_LATENCY),
        .QUANT_LATENCY       (QUANT_LANE_LATENCY),
        .SRAM_LATENCY        (SRAM_LATENCY)
    ) u_y2_unit (
        .clk               (clk),
        .reset             (core_reset),
        .scan_enable       (scan_en),
        .q_dc              (cfg_q_y2_dc),
        .q_ac              (cfg_q_y2_ac),
        .dq                (cfg_dq_y2),
        .neighbour_context (y2_context),
        .dc_valid          (qin_valid & ~qin_half & (qin_kind == KIND_EVALUATE) & (qin_type == 2'd0)),
        .dc_block          (qin_block[3:0]),
        .dc_candidate      (qin_target[2:0]),
        .dc_value          (coefficient[11:0]),
        .rate_read         (y2_rate_read),
        .rate_addr         (y2_rate_addr),
        .rate_rdata        (rate_rdata),
        .busy              (y2_busy),
        .item_valid        (y2_item_valid),
        .item_ready        (y2_item_ready),
        .item_sse          (y2_item_sse),
        .item_rate         (y2_item_rate),
        .item_candidate    (y2_item_candidate),
        .commit16          (commit16),
        .final_start       (final_start),
        .final_set         (final_set),
        .final_levels      (y2_levels),
        .final_dc_valid    (y2_dc_valid),
        .final_dc          (y2_dc)
    );

    // rate estimate
    wire         rate_valid;
    wire [12:0]  rate;
    wire         best_nonzero;
    wire [24:0]  winner_flags;
    wire         q_evaluate = q_valid & (q_kind != KIND_FINAL);

    rate_est u_rate_est (
        .clk              (clk),
        .reset            (core_reset),
        .scan_enable      (scan_en),
        .bank_write       (bank_write),
        .bank_row         (bank_row),
        .bank_data        (rate_rdata[191:0]),
        .level_valid      (q_evaluate),
        .level_half       (q_half),
        .level_type       (q_type),
        .level_block      (q_block),
        .level_flag_write (q_kind == KIND_EVALUATE),
        .level_rate_extra ((q_kind == KIND_SUBMODE) ? mode_cost[8 * q_target +: 8] : 8'd0),
        .level            (level),
        .rate_valid       (rate_valid),
        .rate             (rate),
        .mb_begin         (mb_begin),
        .mb_col           (mb_col),
        .mb_top           (mb_top),
        .mb_left          (mb_left),
        .commit_valid     (commit_valid),
        .commit_index     (commit_index),
        .commit_nonzero   (best_nonzero),
        .context_update   (context_update),
        .context_flags    (winner_flags),
        .context_has_y2   (context_has_y2),
        .y2_context       (y2_context)
    );

    // cost and decision
    cost_acc #(
        .RATE_LATENCY (RATE_LATENCY)
    ) u_cost_acc (
        .clk               (clk),
        .reset             (core_reset),
        .lambda            (cfg_lambda),
        .mode_cost         (mode_cost),
        .lane_valid        (q_evaluate),
        .lane_half         (q_half),
        .lane_error_square (error_square),
        .lane_target       (q_target),
        .lane_submode      (q_kind == KIND_SUBMODE),
        .rate_valid        (rate_valid),
        .rate              (rate),
        .y2_valid          (y2_item_valid),
        .y2_ready          (y2_item_ready),
        .y2_sse            (y2_item_sse),
        .y2_rate           (y2_item_rate),
        .y2_candidate      (y2_item_candidate),
        .mb_begin          (cost_mb_begin),
        .inter_count       (inter_count),
        .inter_mv_rate     (inter_mv_rate),
        .phase_a_start     (phase_a_start),
        .phase_c_start     (phase_c_start),
        .phase_d_start     (phase_d_start),
        .phase_c_done      (phase_c_done),
        .phase_d_done      (phase_d_done),
        .best_take         (best_take),
        .subblock_done     (subblock_done),
        .best_submode      (best_submode),
        .commit16          (commit16),
        .best16_mode       (best16_mode),
        .phase_c_valid     (phase_c_valid),
        .best_chroma       (best_chroma),
        .cheapest_inter    (cheapest_inter),
        .decision_valid    (decision_valid),
        .winner_type       (winner_type),
        .winner_cost       (winner_cost)
    );

    // reconstruction and output beats
    recon_path #(
        .FORWARD_LATENCY (FORWARD_LATENCY),
        .QUANT_LATENCY   (QUANT_LATENCY),
        .INVERSE_LATENCY (INVERSE_LATENCY),
        .CAPTURE_DELAY   (RATE_LATENCY + COMPARE_LATENCY)
    ) u_recon_path (
        .clk                  (clk),
        .reset                (core_reset),
        .scan_enable          (scan_en),
        .q_valid              (q_valid),
        .q_half               (q_half),
        .q_kind               (q_kind),
        .q_type               (q_type),
        .q_block              (q_block),
        .q_level              (level),
        .q_dequant            (dequant),
        .beat_final           (t0_valid & (t0_kind == KIND_FINAL)),
        .beat_prediction      (beat_prediction),
        .best_take            (best_take),
        .best_levels          (best_levels),
        .best_nonzero         (best_nonzero),
        .subblock_recon_start (subblock_recon_start),
        .subblock_recon_index (subblock_recon_index),
        .prediction           (prediction),
        .subblock_commit      (subblock_commit),
        .subblock_index       (subblock_index),
        .subblock_recon       (subblock_recon),
        .recon_hold           (recon_hold),
        .y2_dc                (y2_dc),
        .y2_levels            (y2_levels),
        .head_push            (head_push),
        .head_index           (head_index),
        .record0              (record0),
        .record1              (record1),
        .stored_valid         (stored_valid),
        .stored_word          (stored_word),
        .stored_block         (stored_block),
        .stored_data          (src_rdata),
        .ec_push              (ec_push),
        .ec_push_data         (ec_push_data),
        .ec_push_last         (ec_push_last),
        .fs_push              (fs_push),
        .fs_push_data         (fs_push_data),
        .fs_push_last         (fs_push_last),
        .final_valid          (final_valid),
        .final_block          (final_block),
        .final_recon          (final_recon),
        .winner_flags         (winner_flags)
    );

endmodule
