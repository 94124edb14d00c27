    // clocks: free ticks, at least one clk tick between two hclk ticks
    reg clk_between = 1'b0;

    always @(posedge clock) begin
        if (hclk_tick) begin
            clk_between <= clk_tick;
        end else if (clk_tick) begin
            clk_between <= 1'b1;
        end
    end

    always @* begin
        if (hclk_tick) begin
            assume (clk_between);
        end
    end

    // fabric reset: high at power-up, and high for at least 8 hclk ticks each time
    reg [3:0] low_ticks = 4'd0;
    reg       fabric_started = 1'b0;

    always @(posedge clock) begin
        if (hclk_tick) begin
            low_ticks <= !fabric_reset ? 4'd0 : ((low_ticks == 4'd8) ? 4'd8 : low_ticks + 4'd1);
            if (low_ticks == 4'd8) begin
                fabric_started <= 1'b1;
            end
        end
    end

    always @* begin
        if (!fabric_started) begin
            assume (fabric_reset);
        end
        if (hclk_tick && !fabric_reset) begin
            assume (low_ticks == 4'd0 || low_ticks == 4'd8);
        end
    end

    // core reset: high for the first 16 clk ticks, free afterwards
    reg [4:0] core_ticks = 5'd0;

    always @(posedge clock) begin
        if (clk_tick && core_ticks != 5'd16) begin
            core_ticks <= core_ticks + 5'd1;
        end
    end

    assign core_reset = core_reset_free | (core_ticks != 5'd16);

    // The lane is busy from an accepted frame start until it finishes, and
    // frame-done is a one-cycle pulse as busy falls, as mode_seq drives them.
    reg running = 1'b0;
    reg done = 1'b0;

    always @(posedge clock) begin
        if (clk_tick) begin
            if (core_reset) begin
                running <= 1'b0;
                done <= 1'b0;
            end else begin
                done <= running & lane_finish;
                if (!running && !done && gold_frame_start) begin
                    running <= 1'b1;
                end else if (running && lane_finish) begin
                    running <= 1'b0;
                end
            end
        end
    end

    assign lane_busy = running;
    assign frame_done = done;

    always @* begin
        assert (!trigger);
    end
