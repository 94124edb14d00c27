    // reset in the first cycle, free afterwards
    assign clk = clock;
    assign reset = reset_free | formal_first;

    // functional mode: scan shift loads every gated register in both copies
    assign scan_enable = 1'b0;

    // the sequencer starts an inverse block at most every second cycle
    reg inverse_before = 1'b0;

    always @(posedge clock) begin
        inverse_before <= u_gold.u_recon_path.inverse_valid;
    end

    always @* begin
        assume (!(inverse_before && u_gold.u_recon_path.inverse_valid));
    end

    // recon_hold counts from its first load after a reset
    reg hold_loaded = 1'b0;

    always @(posedge clock) begin
        if (reset) begin
            hold_loaded <= 1'b0;
        end else if (gold_subblock_commit) begin
            hold_loaded <= 1'b1;
        end
    end

    always @* begin
        assert (!trigger);
    end
