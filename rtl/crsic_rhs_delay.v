// ===========================================================================
// crsic_rhs_delay.v
// Right-hand sides held while the pivot chain runs
// ===========================================================================

module crsic_rhs_delay (
    input  wire         clk,
    input  wire         scan_en,
    input  wire [10:0]  load,
    input  wire [479:0] rhs_in,
    output wire [479:0] rhs_out
);

    // Every register keeps its token for two advances, so one register per
    // two pipeline stages is enough.
    genvar g;
    generate
        for (g = 0; g < 11; g = g + 1) begin : hold
            wire        hold_clk;
            reg [479:0] value;

            crsic_clock_gate u_gate (
                .clk         (clk),
                .enable      (load[g]),
                .test_enable (scan_en),
                .gated_clk   (hold_clk)
            );

            if (g == 0) begin : first
                always @(posedge hold_clk) begin
                    value <= rhs_in;
                end
            end else begin : next
                always @(posedge hold_clk) begin
                    value <= hold[g - 1].value;
                end
            end
        end
    endgenerate

    assign rhs_out = hold[10].value;

endmodule
