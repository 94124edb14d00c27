module intra_pred (
    input  wire          clk,
    input  wire          reset,
    input  wire          scan_enable,
    input  wire          mb_begin,
    input  wire [7:0]    mb_row,
    input  wire [6:0]    mb_col,
    input  wire [7:0]    frame_width,
    output wire          edges_ready,
    output wire [3:0]    edge_ce,
    output wire [3:0]    edge_we,
    output wire [27:0]   edge_addr,
    output wire [255:0]  edge_wdata,
    input  wire [255:0]  edge_rdata,
    input  wire          request_valid,
    input  wire [1:0]    request_kind,
    input  wire [3:0]    request_mode,
    input  wire [4:0]    request_block,
    output wire          prediction_valid,
    output wire [127:0]  prediction,
    input  wire          subblock_commit,
    input  wire [3:0]    subblock_index,
    input  wire [127:0]  subblock_recon,
    input  wire          final_valid,
    input  wire [4:0]    final_block,
    input  wire [127:0]  final_recon,
    input  wire          mb_end
);

    // cycles from a request at the edge sram wrapper ports to its rdata
    localparam EDGE_READ_LATENCY = 3;
    localparam LATENCY_EDGES = EDGE_READ_LATENCY + 5;
    localparam LATENCY_PREDICT = 2;
    localparam PHASE_ABOVE = EDGE_READ_LATENCY;
    localparam PHASE_LAST = EDGE_READ_LATENCY + 3;

    localparam [7:0] ABOVE_OUTSIDE = 8'd127;
    localparam [7:0] LEFT_OUTSIDE = 8'd129;

    // tap numbering of the prediction stage
    localparam TAP_AVG2 = 13;
    localparam TAP_CORNER_LEFT = 22;

    genvar g;

    // macroblock position
    reg  [6:0]   column;
    reg          top_row;
    reg          left_column;
    reg          right_column;
    reg  [PHASE_LAST:0] edge_phase;
    reg          ready;

    wire [7:0]   column_next = {1'b0, mb_col} + 8'd1;
    wire [6:0]   column_after = column + 7'd1;

    always @(posedge clk) begin
        if (mb_begin) begin
            column <= mb_col;
            top_row <= (mb_row == 8'd0);
            left_column <= (mb_col == 7'd0);
            right_column <= (column_next == frame_width);
        end
    end

    always @(posedge clk) begin
        if (reset) begin
            edge_phase <= {(PHASE_LAST+1){1'b0}};
            ready <= 1'b0;
        end else begin
            edge_phase <= {edge_phase[PHASE_LAST-1:0], mb_begin};
            if (mb_begin)
                ready <= 1'b0;
            else if (edge_phase[PHASE_LAST])
                ready <= 1'b1;
        end
    end

    assign edges_ready = ready;

    // edge sram requests
    reg  [3:0]   sram_ce;
    reg  [3:0]   sram_we;
    reg  [6:0]   sram_addr_y0;
    reg  [6:0]   sram_addr_y1;
    reg  [6:0]   sram_addr_u;
    reg  [6:0]   sram_addr_v;

    wire         final_y0 = final_valid & (final_block == 5'd13);
    wire         final_y1 = final_valid & (final_block == 5'd15);
    wire         final_u = final_valid & (final_block == 5'd19);
    wire         final_v = final_valid & (final_block == 5'd23);
    wire [3:0]   final_write = {final_v, final_u, final_y1, final_y0};

    always @(posedge clk) begin
        if (reset) begin
            sram_ce <= 4'd0;
            sram_we <= 4'd0;
        end else if (mb_begin) begin
            sram_ce <= {4{mb_row != 8'd0}};
            sram_we <= 4'd0;
        end else if (edge_phase[0]) begin
            sram_ce <= {3'd0, ~top_row & ~right_column};
            sram_we <= 4'd0;
        end else begin
            sram_ce <= final_write;
            sram_we <= final_write;
        end
    end

    always @(posedge clk) begin
        if (mb_begin) begin
            sram_addr_y0 <= mb_col;
            sram_addr_y1 <= mb_col;
            sram_addr_u <= mb_col;
            sram_addr_v <= mb_col;
        end else begin
            sram_addr_y0 <= edge_phase[0] ? column_after : column;
            sram_addr_y1 <= column;
            sram_addr_u <= column;
            sram_addr_v <= column;
        end
    end

    assign edge_ce = sram_ce;
    assign edge_we = sram_we;
    assign edge_addr = {sram_addr_v, sram_addr_u, sram_addr_y1, sram_addr_y0};

    // final pass: bottom rows and right columns
    // The final pass delivers the blocks in order, so both sets fill by
    // shifting. Each edge sram is written once, when the second half of its
    // word arrives, and the four srams share one write data register.
    wire         final_bottom_block = final_valid & (final_block[4] ? final_block[1] : (final_block[3:2] == 2'd3));
    wire         final_right_block = final_valid & (final_block[4] ? final_block[0] : (final_block[1:0] == 2'd3));
    wire [31:0]  final_bottom = final_recon[127:96];
    wire [31:0]  final_right = {final_recon[127:120], final_recon[95:88], final_recon[63:56], final_recon[31:24]};

    wire         clk_bottom;
    wire         clk_right;

    clock_gate u_gate_bottom (
        .clk         (clk),
        .enable      (final_bottom_block | reset),
        .test_enable (scan_enable),
        .gated_clk   (clk_bottom)
    );

    clock_gate u_gate_right (
        .clk         (clk),
        .enable      (final_right_block | reset),
        .test_enable (scan_enable),
        .gated_clk   (clk_right)
    );

    reg  [63:0]  bottom_row;
    reg  [255:0] left_next;

    always @(posedge clk_bottom) begin
        bottom_row <= {final_bottom, bottom_row[63:32]};
    end

    always @(posedge clk_right) begin
        left_next <= {final_right, left_next[255:32]};
    end

    assign edge_wdata = {4{bottom_row}};

    // above edges and corners, from the first read
    wire         clk_above;

    clock_gate u_gate_above (
        .clk         (clk),
        .enable      (edge_phase[PHASE_ABOVE] | reset),
        .test_enable (scan_enable),
        .gated_clk   (clk_above)
    );

    reg  [127:0] above_y;
    reg  [63:0]  above_u;
    reg  [63:0]  above_v;
    reg  [7:0]   corner_y;
    reg  [7:0]   corner_u;
    reg  [7:0]   corner_v;
    reg  [7:0]   corner_next_y;
    reg  [7:0]   corner_next_u;
    reg  [7:0]   corner_next_v;

    wire [7:0]   corner_inside_y = left_column ? LEFT_OUTSIDE : corner_next_y;
    wire [7:0]   corner_inside_u = left_column ? LEFT_OUTSIDE : corner_next_u;
    wire [7:0]   corner_inside_v = left_column ? LEFT_OUTSIDE : corner_next_v;

    // The corners of this column were saved by the previous macroblock, so
    // they are taken before the saved set is replaced at the same edge.
    always @(posedge clk_above) begin
        above_y <= top_row ? {16{ABOVE_OUTSIDE}} : edge_rdata[127:0];
        above_u <= top_row ? {8{ABOVE_OUTSIDE}} : edge_rdata[191:128];
        above_v <= top_row ? {8{ABOVE_OUTSIDE}} : edge_rdata[255:192];
        corner_y <= top_row ? ABOVE_OUTSIDE : corner_inside_y;
        corner_u <= top_row ? ABOVE_OUTSIDE : corner_inside_u;
        corner_v <= top_row ? ABOVE_OUTSIDE : corner_inside_v;
        corner_next_y <= edge_rdata[127:120];
        corner_next_u <= edge_rdata[191:184];
        corner_next_v <= edge_rdata[255:248];
    end

    // left edges
    wire         clk_left;

    clock_gate u_gate_left (
        .clk         (clk),
        .enable      (mb_end | (mb_begin & (mb_col == 7'd0)) | reset),
        .test_enable (scan_enable),
        .gated_clk   (clk_left)
    );

    reg  [127:0] left_y;
    reg  [63:0]  left_u;
    reg  [63:0]  left_v;

    always @(posedge clk_left) begin
        left_y <= mb_begin ? {16{LEFT_OUTSIDE}} : left_next[127:0];
        left_u <= mb_begin ? {8{LEFT_OUTSIDE}} : left_next[191:128];
        left_v <= mb_begin ? {8{LEFT_OUTSIDE}} : left_next[255:192];
    end

    // above-right pixels and dc values
    // Every stage here reloads in each of the three cycles from inputs that
    // are already stable, so the last load of each stage is the right one.
    wire         clk_derived;

    clock_gate u_gate_derived (
        .clk         (clk),
        .enable      ((|edge_phase[PHASE_LAST:PHASE_ABOVE+1]) | reset),
        .test_enable (scan_enable),
        .gated_clk   (clk_derived)
    );

    reg  [31:0]  above_right;
    reg  [39:0]  sum_above_y;
    reg  [39:0]  sum_left_y;
    reg  [19:0]  sum_above_u;
    reg  [19:0]  sum_left_u;
    reg  [19:0]  sum_above_v;
    reg  [19:0]  sum_left_v;
    reg  [11:0]  total_above_y;
    reg  [11:0]  total_left_y;
    reg  [10:0]  total_above_u;
    reg  [10:0]  total_left_u;
    reg  [10:0]  total_above_v;
    reg  [10:0]  total_left_v;
    reg  [7:0]   dc_y;
    reg  [7:0]   dc_u;
    reg  [7:0]   dc_v;

    wire [31:0]  above_right_read = right_column ? {4{above_y[127:120]}} : edge_rdata[31:0];

    wire [39:0]  group_above_y;
    wire [39:0]  group_left_y;
    wire [19:0]  group_above_u;
    wire [19:0]  group_left_u;
    wire [19:0]  group_above_v;
    wire [19:0]  group_left_v;

    generate
        for (g = 0; g < 4; g = g + 1) begin : luma_group
            assign group_above_y[10*g +: 10] = sum4(above_y[32*g +: 32]);
            assign group_left_y[10*g +: 10] = sum4(left_y[32*g +: 32]);
        end
        for (g = 0; g < 2; g = g + 1) begin : chroma_group
            assign group_above_u[10*g +: 10] = sum4(above_u[32*g +: 32]);
            assign group_left_u[10*g +: 10] = sum4(left_u[32*g +: 32]);
            assign group_above_v[10*g +: 10] = sum4(above_v[32*g +: 32]);
            assign group_left_v[10*g +: 10] = sum4(left_v[32*g +: 32]);
        end
    endgenerate

    wire [11:0]  luma_above_total = ({2'b00, sum_above_y[9:0]} + {2'b00, sum_above_y[19:10]}) + ({2'b00, sum_above_y[29:20]} + {2'b00, sum_above_y[39:30]});
    wire [11:0]  luma_left_total = ({2'b00, sum_left_y[9:0]} + {2'b00, sum_left_y[19:10]}) + ({2'b00, sum_left_y[29:20]} + {2'b00, sum_left_y[39:30]});
    wire [10:0]  u_above_total = {1'b0, sum_above_u[9:0]} + {1'b0, sum_above_u[19:10]};
    wire [10:0]  u_left_total = {1'b0, sum_left_u[9:0]} + {1'b0, sum_left_u[19:10]};
    wire [10:0]  v_above_total = {1'b0, sum_above_v[9:0]} + {1'b0, sum_above_v[19:10]};
    wire [10:0]  v_left_total = {1'b0, sum_left_v[9:0]} + {1'b0, sum_left_v[19:10]};

    // edges inside the frame only
    wire [12:0]  luma_round = (top_row ? 13'd0 : {1'b0, total_above_y}) + (left_column ? 13'd0 : {1'b0, total_left_y}) + ((top_row | left_column) ? 13'd8 : 13'd16);
    wire [11:0]  u_round = (top_row ? 12'd0 : {1'b0, total_above_u}) + (left_column ? 12'd0 : {1'b0, total_left_u}) + ((top_row | left_column) ? 12'd4 : 12'd8);
    wire [11:0]  v_round = (top_row ? 12'd0 : {1'b0, total_above_v}) + (left_column ? 12'd0 : {1'b0, total_left_v}) + ((top_row | left_column) ? 12'd4 : 12'd8);
    wire         no_edges = top_row & left_column;
    wire         one_edge = top_row ^ left_column;

    always @(posedge clk_derived) begin
        above_right <= top_row ? {4{ABOVE_OUTSIDE}} : above_right_read;
        sum_above_y <= group_above_y;
        sum_left_y <= group_left_y;
        sum_above_u <= group_above_u;
        sum_left_u <= group_left_u;
        sum_above_v <= group_above_v;
        sum_left_v <= group_left_v;
        total_above_y <= luma_above_total;
        total_left_y <= luma_left_total;
        total_above_u <= u_above_total;
        total_left_u <= u_left_total;
        total_above_v <= v_above_total;
        total_left_v <= v_left_total;
        dc_y <= no_edges ? 8'd128 : one_edge ? luma_round[11:4] : luma_round[12:5];
        dc_u <= no_edges ? 8'd128 : one_edge ? u_round[10:3] : u_round[11:4];
        dc_v <= no_edges ? 8'd128 : one_edge ? v_round[10:3] : v_round[11:4];
    end

    // intra 4x4 neighbours from committed subblocks
    // Subblocks commit in raster order, so line keeps the bottom rows of the
    // last four commits (s-4 to s-1 when subblock s is predicted) and side
    // the right column of s-1. The corner of s, pixel 15 of s-5, is taken
    // from line as the commit of s-1 pushes it out.
    wire         clk_neighbour;

    clock_gate u_gate_neighbour (
        .clk         (clk),
        .enable      (subblock_commit | reset),
        .test_enable (scan_enable),
        .gated_clk   (clk_neighbour)
    );

    reg  [127:0] line;
    reg  [39:0]  line_sum;
    reg  [31:0]  side;
    reg  [9:0]   side_sum;
    reg  [7:0]   inner_corner;

    wire [31:0]  commit_bottom = subblock_recon[127:96];
    wire [31:0]  commit_right = {subblock_recon[127:120], subblock_recon[95:88], subblock_recon[63:56], subblock_recon[31:24]};

    always @(posedge clk_neighbour) begin
        line <= {commit_bottom, line[127:32]};
        line_sum <= {sum4(commit_bottom), line_sum[39:10]};
        side <= commit_right;
        side_sum <= sum4(commit_right);
        inner_corner <= line[31:24];
    end

    // request stage: select the neighbours of the block
    wire         clk_request;

    clock_gate u_gate_request (
        .clk         (clk),
        .enable      (request_valid | reset),
        .test_enable (scan_enable),
        .gated_clk   (clk_request)
    );

    wire         kind_luma = (request_kind == 2'd0);
    wire         kind_chroma = (request_kind == 2'd1);
    wire         kind_subblock = (request_kind == 2'd2);
    wire [1:0]   row_index = request_block[3:2];
    wire [1:0]   column_index = request_block[1:0];
    wire         plane_v = request_block[2];
    wire         chroma_row = request_block[1];
    wire         chroma_column = request_block[0];
    wire         edge_top = ~kind_subblock | (row_index == 2'd0);
    wire         edge_left = ~kind_subblock | (column_index == 2'd0);

    wire [63:0]  chroma_above = plane_v ? above_v : above_u;
    wire [63:0]  chroma_left = plane_v ? left_v : left_u;
    wire [7:0]   chroma_corner = plane_v ? corner_v : corner_u;
    wire [7:0]   chroma_dc = plane_v ? dc_v : dc_u;

    wire [1:0]   column_right = column_index + 2'd1;
    wire [1:0]   column_left = column_index - 2'd1;
    wire [1:0]   row_above = row_index - 2'd1;

    wire [31:0]  luma_top = edge_top ? above_y[32*column_index +: 32] : line[31:0];
    wire [31:0]  luma_top_right = edge_top ? above_y[32*column_right +: 32] : line[63:32];
    wire [31:0]  luma_left = edge_left ? left_y[32*row_index +: 32] : side;
    wire [7:0]   luma_corner = edge_top ? (edge_left ? corner_y : above_y[32*column_left + 24 +: 8]) : (edge_left ? left_y[32*row_above + 24 +: 8] : inner_corner);

    wire [31:0]  select_top = kind_chroma ? chroma_above[32*chroma_column +: 32] : luma_top;
    wire [31:0]  select_top_right = (column_index == 2'd3) ? above_right : luma_top_right;
    wire [31:0]  select_left = kind_chroma ? chroma_left[32*chroma_row +: 32] : luma_left;
    wire [7:0]   select_corner = kind_chroma ? chroma_corner : luma_corner;

    wire [10:0]  select_dc_a = kind_subblock ? {1'b0, (edge_top ? sum_above_y[10*column_index +: 10] : line_sum[9:0])} : {(kind_chroma ? chroma_dc : dc_y), 3'd0};
    wire [9:0]   select_dc_b = kind_subblock ? (edge_left ? sum_left_y[10*row_index +: 10] : side_sum) : 10'd0;

    wire [35:0]  select_gradient;

    generate
        for (g = 0; g < 4; g = g + 1) begin : gradient
            assign select_gradient[9*g +: 9] = {1'b0, select_top[8*g +: 8]} - {1'b0, select_corner};
        end
    endgenerate

    // one function a mode: 0 to 9 the submodes, 10 and 11 plain V and H
    reg  [11:0]  select_function;

    always @* begin
        select_function = 12'd0;
        if (kind_subblock) begin
            if (request_mode <= 4'd9)
                select_function[request_mode] = 1'b1;
        end else if (kind_luma | kind_chroma) begin
            case (request_mode)
                4'd0: select_function[0] = 1'b1;
                4'd1: select_function[10] = 1'b1;
                4'd2: select_function[11] = 1'b1;
                4'd3: select_function[1] = 1'b1;
                default: ;
            endcase
        end
    end

    reg          stage_valid;
    reg  [31:0]  stage_top;
    reg  [31:0]  stage_top_right;
    reg  [31:0]  stage_left;
    reg  [7:0]   stage_corner;
    reg  [35:0]  stage_gradient;
    reg  [10:0]  stage_dc_a;
    reg  [9:0]   stage_dc_b;
    reg  [11:0]  stage_function;

    always @(posedge clk) begin
        if (reset)
            stage_valid <= 1'b0;
        else
            stage_valid <= request_valid;
    end

    always @(posedge clk_request) begin
        stage_top <= select_top;
        stage_top_right <= select_top_right;
        stage_left <= select_left;
        stage_corner <= select_corner;
        stage_gradient <= select_gradient;
        stage_dc_a <= select_dc_a;
        stage_dc_b <= select_dc_b;
        stage_function <= select_function;
    end

    // prediction stage
    // edge array: left column bottom to top, corner, above row, above right
    wire [103:0] edge_array = {stage_top_right, stage_top, stage_corner, stage_left[7:0], stage_left[15:8], stage_left[23:16], stage_left[31:24]};
    wire [119:0] edge_padded = {edge_array[103:96], edge_array, edge_array[7:0]};
    wire [183:0] taps;

    generate
        for (g = 0; g < 13; g = g + 1) begin : tap_three
            wire [9:0] sum3 = {2'b00, edge_padded[8*g +: 8]} + {1'b0, edge_padded[8*(g+1) +: 8], 1'b0} + {2'b00, edge_padded[8*(g+2) +: 8]} + 10'd2;
            assign taps[8*g +: 8] = sum3[9:2];
        end
        for (g = 0; g < 9; g = g + 1) begin : tap_two
            wire [8:0] sum2 = {1'b0, edge_array[8*g +: 8]} + {1'b0, edge_array[8*(g+1) +: 8]} + 9'd1;
            assign taps[8*(TAP_AVG2+g) +: 8] = sum2[8:1];
        end
    endgenerate

    assign taps[8*TAP_CORNER_LEFT +: 8] = edge_array[7:0];

    wire [11:0]  dc_sum = {1'b0, stage_dc_a} + {2'b00, stage_dc_b} + 12'd4;
    wire [7:0]   dc_value = dc_sum[10:3];

    wire [127:0] prediction_next;

    generate
        for (g = 0; g < 16; g = g + 1) begin : pixel
            wire [9:0] true_motion = {stage_gradient[9*(g%4)+8], stage_gradient[9*(g%4) +: 9]} + {2'b00, stage_left[8*(g/4) +: 8]};
            wire [7:0] true_motion_clamped = true_motion[9] ? 8'd0 : (true_motion[8] ? 8'd255 : true_motion[7:0]);
            assign prediction_next[8*g +: 8] = ({8{stage_function[0]}} & dc_value)
                | ({8{stage_function[1]}} & true_motion_clamped)
                | ({8{stage_function[2]}} & taps[8*tap_of(2, g) +: 8])
                | ({8{stage_function[3]}} & taps[8*tap_of(3, g) +: 8])
                | ({8{stage_function[4]}} & taps[8*tap_of(4, g) +: 8])
                | ({8{stage_function[5]}} & taps[8*tap_of(5, g) +: 8])
                | ({8{stage_function[6]}} & taps[8*tap_of(6, g) +: 8])
                | ({8{stage_function[7]}} & taps[8*tap_of(7, g) +: 8])
                | ({8{stage_function[8]}} & taps[8*tap_of(8, g) +: 8])
                | ({8{stage_function[9]}} & taps[8*tap_of(9, g) +: 8])
                | ({8{stage_function[10]}} & stage_top[8*(g%4) +: 8])
                | ({8{stage_function[11]}} & stage_left[8*(g/4) +: 8]);
        end
    endgenerate

    wire         clk_prediction;

    clock_gate u_gate_prediction (
        .clk         (clk),
        .enable      (stage_valid | reset),
        .test_enable (scan_enable),
        .gated_clk   (clk_prediction)
    );

    reg          prediction_ready;
    reg  [127:0] prediction_pixels;

    always @(posedge clk) begin
        if (reset)
            prediction_ready <= 1'b0;
        else
            prediction_ready <= stage_valid;
    end

    always @(posedge clk_prediction) begin
        prediction_pixels <= prediction_next;
    end

    assign prediction_valid = prediction_ready;
    assign prediction = prediction_pixels;

    function [9:0] sum4;
        input [31:0] pixels;
        begin
            sum4 = ({2'b00, pixels[7:0]} + {2'b00, pixels[15:8]}) + ({2'b00, pixels[23:16]} + {2'b00, pixels[31:24]});
        end
    endfunction

    // Tap of pixel p (row p/4, column p%4) for each directional function.
    // Taps 0 to 12 are the three-tap filters centred on edge_array entries
    // 0 to 12 (ends repeated), 13 to 21 the two-tap averages of entries k and
    // k+1, and 22 is entry 0, the bottom left pixel.
    function integer tap_of;
        input integer mode;
        input integer p;
        integer r;
        integer c;
        begin
            r = p / 4;
            c = p % 4;
            tap_of = 0;
            case (mode)
                2: tap_of = 5 + c;
                3: tap_of = 3 - r;
                4: tap_of = 6 + r + c;
                5: tap_of = 4 - r + c;
                6: begin
                    case (p)
                        0: tap_of = TAP_AVG2 + 4;
                        1: tap_of = TAP_AVG2 + 5;
                        2: tap_of = TAP_AVG2 + 6;
                        3: tap_of = TAP_AVG2 + 7;
                        4: tap_of = 4;
                        5: tap_of = 5;
                        6: tap_of = 6;
                        7: tap_of = 7;
                        8: tap_of = 3;
                        9: tap_of = TAP_AVG2 + 4;
                        10: tap_of = TAP_AVG2 + 5;
                        11: tap_of = TAP_AVG2 + 6;
                        12: tap_of = 2;
                        13: tap_of = 4;
                        14: tap_of = 5;
                        default: tap_of = 6;
                    endcase
                end
                7: begin
                    case (p)
                        0: tap_of = TAP_AVG2 + 5;
                        1: tap_of = TAP_AVG2 + 6;
                        2: tap_of = TAP_AVG2 + 7;
                        3: tap_of = TAP_AVG2 + 8;
                        4: tap_of = 6;
                        5: tap_of = 7;
                        6: tap_of = 8;
                        7: tap_of = 9;
                        8: tap_of = TAP_AVG2 + 6;
                        9: tap_of = TAP_AVG2 + 7;
                        10: tap_of = TAP_AVG2 + 8;
                        11: tap_of = 10;
                        12: tap_of = 7;
                        13: tap_of = 8;
                        14: tap_of = 9;
                        default: tap_of = 11;
                    endcase
                end
                8: begin
                    case (p)
                        0: tap_of = TAP_AVG2 + 3;
                        1: tap_of = 4;
                        2: tap_of = 5;
                        3: tap_of = 6;
                        4: tap_of = TAP_AVG2 + 2;
                        5: tap_of = 3;
                        6: tap_of = TAP_AVG2 + 3;
                        7: tap_of = 4;
                        8: tap_of = TAP_AVG2 + 1;
                        9: tap_of = 2;
                        10: tap_of = TAP_AVG2 + 2;
                        11: tap_of = 3;
                        12: tap_of = TAP_AVG2;
                        13: tap_of = 1;
                        14: tap_of = TAP_AVG2 + 1;
                        default: tap_of = 2;
                    endcase
                end
                9: begin
                    case (p)
                        0: tap_of = TAP_AVG2 + 2;
                        1: tap_of = 2;
                        2: tap_of = TAP_AVG2 + 1;
                        3: tap_of = 1;
                        4: tap_of = TAP_AVG2 + 1;
                        5: tap_of = 1;
                        6: tap_of = TAP_AVG2;
                        7: tap_of = 0;
                        8: tap_of = TAP_AVG2;
                        9: tap_of = 0;
                        default: tap_of = TAP_CORNER_LEFT;
                    endcase
                end
                default: tap_of = 0;
            endcase
        end
    endfunction

endmodule
