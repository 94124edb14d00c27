    // reset in the first cycle, free afterwards
    assign clk = clock;
    assign reset = reset_free | formal_first;

    // invariant: the row differs only while the sequencer is idle
    wire [4:0] state = u_gold.u_mode_seq.state;
    wire [7:0] gold_row = u_gold.u_mode_seq.row_q;
    wire [7:0] gate_row = u_gate.u_mode_seq.row_q;

    always @* begin
        assert (!trigger);
        if (formal_started) begin
            assert (gold_row == gate_row || (state == 5'd0 && !u_gold.u_mode_seq.mb_begin_q));
        end
    end
