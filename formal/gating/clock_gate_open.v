module clock_gate_open (
    input  wire clk,
    input  wire enable,
    input  wire test_enable,
    output wire gated_clk
);

    // a gate that another proof owns, held open
    assign gated_clk = clk;

endmodule
