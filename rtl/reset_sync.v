module reset_sync (
    input  wire clk,
    input  wire rst_n,
    input  wire test_mode,
    output wire port_reset,
    output wire core_reset
);

    wire rst_n_sync;
    wire pin_reset;
    wire sync_reset;
    reg  core_delay;

    sync_cell u_sync (
        .clk   (clk),
        .reset (1'b0),
        .d     (rst_n),
        .q     (rst_n_sync)
    );

    always @(posedge clk) begin
        core_delay <= ~rst_n_sync;
    end

    // the tester drives the reset directly in test mode
    assign pin_reset = ~rst_n;
    assign sync_reset = ~rst_n_sync;

    reset_mux u_port_mux (
        .test_mode  (test_mode),
        .test_reset (pin_reset),
        .func_reset (sync_reset),
        .reset      (port_reset)
    );

    reset_mux u_core_mux (
        .test_mode  (test_mode),
        .test_reset (pin_reset),
        .func_reset (core_delay),
        .reset      (core_reset)
    );

endmodule
