module fabric_reset_sync (
    input  wire hclk,
    input  wire hresetn,
    input  wire test_mode,
    output wire fabric_reset,
    output wire bus_reset
);

    wire pin_reset;
    wire sync_reset;

    assign pin_reset = ~hresetn;

    // The assertion passes through the synchronizer. The release needs no
    // synchronizer, because the AHB system releases hresetn on an hclk edge,
    // so it acts at once, and it also clears the synchronizer at the next
    // edge, so that a new assertion is synchronized again.
    sync_cell u_sync (
        .clk   (hclk),
        .reset (hresetn),
        .d     (pin_reset),
        .q     (sync_reset)
    );

    // the tester drives the reset directly in test mode
    reset_gate u_gate (
        .test_mode  (test_mode),
        .sync_reset (sync_reset),
        .pin_reset  (pin_reset),
        .reset      (fabric_reset)
    );

    // AHB-Lite asks for HREADYOUT high during reset. This flop takes the
    // assertion at the first edge that sees it and feeds only the bus
    // outputs, which the master samples a full hclk cycle later.
    reg bus_reset_q;

    always @(posedge hclk) begin
        bus_reset_q <= pin_reset;
    end

    assign bus_reset = bus_reset_q;

endmodule
