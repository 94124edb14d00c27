    // reset in the first cycle, free afterwards
    assign clk = clock;
    assign reset = reset_free | formal_first;

    always @* begin
        assert (!trigger);
    end
