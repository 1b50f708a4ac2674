// ============================================================================
// reset_steps.v : clock edges and reset changes, step by step
// ============================================================================

// Read with formal constructs. Every register here advances on each step of
// the proof, and a step may or may not carry a rising edge of clk.
module reset_steps (
    input  wire       clk,
    input  wire       rst_n,
    output wire       power_up,
    output wire       release_step,
    output reg  [4:0] past_edges,
    output wire [4:0] edges
);

    reg first_step = 1'b1;
    reg past_clk   = 1'b1;
    reg past_rst_n = 1'b0;

    wire rise = clk & ~past_clk;

    initial past_edges = 5'd0;

    assign power_up     = first_step;
    assign release_step = rst_n & ~past_rst_n;

    // rising edges of clk since the reset was asserted, held at 31
    assign edges = rst_n ? 5'd0 : past_edges + {4'd0, rise & (past_edges != 5'd31)};

    always @($global_clock) begin
        first_step <= 1'b0;
        past_clk   <= clk;
        past_rst_n <= rst_n;
        past_edges <= edges;
    end

    // A reset may be asserted or released at any step but one with a rising
    // edge of clk. That covers the synchronizer's release just after an edge
    // and the direct pin of test mode, and a release at the edge itself is a
    // recovery or removal fault that timing rules out.
    always @* begin
        if (first_step)
            assume (!rst_n);
        if (rise)
            assume (rst_n == past_rst_n);
    end

endmodule
