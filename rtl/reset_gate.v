(* dont_touch = "true" *)
module reset_gate (
    input  wire test_mode,
    input  wire sync_reset,
    input  wire pin_reset,
    output wire reset
);

    // One kit cell, kept whole, so that the pin's assertion between hclk
    // edges cannot pass while the synchronized copy holds the gate low.
    OA21x2_ASAP7_75t_L u_cell (
        .A1 (test_mode),
        .A2 (sync_reset),
        .B  (pin_reset),
        .Y  (reset)
    );

endmodule
