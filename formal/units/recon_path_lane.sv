module recon_path_lane (
    input  wire          clk,
    input  wire          reset,
    input  wire          scan_enable,

    // quantized beats and their tags
    input  wire          q_valid,
    input  wire          q_half,
    input  wire [1:0]    q_kind,
    input  wire [1:0]    q_type,
    input  wire [4:0]    q_block,
    input  wire [95:0]   q_level,
    input  wire [127:0]  q_dequant,

    // prediction beat at the forward transform input
    input  wire          beat_final,
    input  wire [63:0]   beat_prediction,

    // intra 4x4 running best
    input  wire          best_take,
    output wire [191:0]  best_levels,
    output wire          best_nonzero,

    // reconstruction of a subblock winner
    input  wire          subblock_recon_start,
    input  wire [3:0]    subblock_recon_index,
    input  wire [127:0]  prediction,
    output wire          subblock_commit,
    output wire [3:0]    subblock_index,
    output wire [127:0]  subblock_recon,
    output wire [127:0]  recon_hold,

    // final pass
    input  wire [255:0]  y2_dc,
    input  wire [191:0]  y2_levels,
    input  wire          head_push,
    input  wire [1:0]    head_index,
    input  wire [127:0]  record0,
    input  wire [63:0]   record1,
    input  wire          stored_valid,
    input  wire [2:0]    stored_word,
    input  wire [3:0]    stored_block,
    input  wire [63:0]   stored_data,

    output wire          ec_push,
    output wire [127:0]  ec_push_data,
    output wire          ec_push_last,
    output wire          fs_push,
    output wire [63:0]   fs_push_data,
    output wire          fs_push_last,
    output wire          final_valid,
    output wire [4:0]    final_block,
    output wire [127:0]  final_recon,
    output wire [24:0]   winner_flags
);

    // the parameters that md_lane gives its reconstruction path
    recon_path #(
        .FORWARD_LATENCY (4),
        .QUANT_LATENCY   (4),
        .INVERSE_LATENCY (6),
        .CAPTURE_DELAY   (8)
    ) u_recon_path (.*);

endmodule
