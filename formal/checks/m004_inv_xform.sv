    // reset in the first cycle, free afterwards
    assign clk = clock;
    assign reset = reset_free | formal_first;

    // functional mode: scan shift loads every gated register in both copies
    assign scan_enable = 1'b0;

    // a block is taken every second cycle at most
    reg valid_before = 1'b0;

    always @(posedge clock) begin
        valid_before <= in_valid;
    end

    always @* begin
        assume (!(valid_before && in_valid));
    end

    // blocks that leave the transform with no reset on their way, as the
    // reconstruction path's own valid delay keeps them
    reg [5:0] seen = 6'd0;

    always @(posedge clock) begin
        seen <= reset ? 6'd0 : {seen[4:0], in_valid};
    end

    always @* begin
        assert (!trigger);
    end
