    // reset in the first cycle, free afterwards
    assign clk = clock;
    assign reset = reset_free | formal_first;

    // invariants: the mutant's loop_active lags behind only inside a subblock's
    // first 20 cycles, where neither copy updates PERF_RECON
    wire [4:0] state = u_gold.u_mode_seq.state;
    wire [5:0] dcount = u_gold.u_mode_seq.dcount;
    wire       gold_loop = u_gold.u_mode_seq.loop_active;
    wire       gate_loop = u_gate.u_mode_seq.loop_active;
    wire [7:0] gold_cycles = u_gold.u_mode_seq.loop_cycles;
    wire [7:0] gate_cycles = u_gate.u_mode_seq.loop_cycles;
    wire [7:0] gold_best = u_gold.u_mode_seq.perf_recon_q;
    wire [7:0] gate_best = u_gate.u_mode_seq.perf_recon_q;

    always @* begin
        assert (!trigger);
        if (formal_started) begin
            assert (gold_best == gate_best);
            assert (!gold_loop || gate_loop);
            assert (gold_loop != gate_loop || gold_cycles == gate_cycles);
            assert (gold_loop == gate_loop || (state == 5'd10 && dcount >= 6'd1 && dcount <= 6'd19));
        end
    end
