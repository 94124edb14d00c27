module fabric_reset_check (
    input wire hclk,
    input wire hresetn
);

    (* gclk *) reg global_clock;

    wire fabric_reset;

    fabric_reset_sync dut (
        .hclk         (hclk),
        .hresetn      (hresetn),
        .test_mode    (1'b0),
        .fabric_reset (fabric_reset)
    );

    reg past_valid = 1'b0;
    reg hclk_past;
    reg hresetn_past;
    reg fabric_reset_past;

    always @(posedge global_clock) begin
        past_valid <= 1'b1;
        hclk_past <= hclk;
        hresetn_past <= hresetn;
        fabric_reset_past <= fabric_reset;
    end

    wire hclk_rise = past_valid && hclk && !hclk_past;

    // hclk edges seen since hresetn was released
    reg [1:0] high_edges = 2'd0;

    always @(posedge global_clock) begin
        if (!hresetn) begin
            high_edges <= 2'd0;
        end else if (hclk_rise && high_edges != 2'd3) begin
            high_edges <= high_edges + 2'd1;
        end
    end

    // The AHB system releases hresetn just after an hclk edge and keeps it
    // high for two cycles; it asserts hresetn at any time.
    always @(posedge global_clock) begin
        if (past_valid && hresetn && !hresetn_past) begin
            assume (hclk_rise);
        end
        if (past_valid && !hresetn && hresetn_past) begin
            assume (high_edges == 2'd3);
        end
    end

    // the register file's reset rises only with an hclk edge
    always @(posedge global_clock) begin
        if (past_valid && fabric_reset && !fabric_reset_past) begin
            assert (hclk_rise);
        end
    end

endmodule
