// ===========================================================================
// crsic_reset.v
// Synchronous reset distribution to the regions
// ===========================================================================

module crsic_reset (
    input  wire  clk,
    input  wire  rst_n,
    output wire  stop_n,
    output reg   ingress_reset_n,
    output reg   window_reset_n,
    output reg   solver_reset_n,
    output reg   filter_reset_n,
    output reg   egress_reset_n
);

    reg port_reset_n;

    // port register
    always @(posedge clk) begin
        port_reset_n <= rst_n;
    end

    // one register per region
    always @(posedge clk) begin
        ingress_reset_n <= port_reset_n;
        window_reset_n  <= port_reset_n;
        solver_reset_n  <= port_reset_n;
        filter_reset_n  <= port_reset_n;
        egress_reset_n  <= port_reset_n;
    end

    // The raw pin and the port register drop in_ready and out_valid from
    // the first edge that samples the reset, two edges before the regions.
    assign stop_n = rst_n & port_reset_n;

endmodule
