(* dont_touch = "true" *)
module reset_mux (
    input  wire test_mode,
    input  wire test_reset,
    input  wire func_reset,
    output wire reset
);

    wire func_select;

    assign func_select = ~test_mode;

    // One kit cell, kept whole. Synthesis otherwise folds the bypass into a
    // mux with a consensus term, through which timing analysis still sees the
    // raw reset reach the core while test_mode is held low.
    AO22x1_ASAP7_75t_L u_cell (
        .A1 (test_mode),
        .A2 (test_reset),
        .B1 (func_select),
        .B2 (func_reset),
        .Y  (reset)
    );

endmodule
