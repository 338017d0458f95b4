// ===========================================================================
// crsic_loading.v
// Residual read and loading of the pivots
// ===========================================================================

module crsic_loading (
    input  wire          clk,
    input  wire          reset_n,
    input  wire          scan_en,
    input  wire          advance,

    input  wire          token_valid,
    input  wire [15:0]   token_info,
    input  wire [2:0]    symbol_valid,
    input  wire [15:0]   load_floor,

    output wire [2:0]    load_read,
    output wire [7:0]    load_read_address,
    input  wire [191:0]  res_read_data,

    output wire [47:0]   loading
);

    // -----------------------------------------------------------------------
    // Read at stage 0
    // -----------------------------------------------------------------------
    wire pilot = token_valid & ~token_info[0];
    wire first = ~token_info[2];

    assign load_read         = {3{advance & pilot & first}} & symbol_valid;
    assign load_read_address = {token_info[9:3], token_info[1]};

    // -----------------------------------------------------------------------
    // Stages 1 and 2
    // -----------------------------------------------------------------------
    reg        valid_1;
    reg        port_1;
    reg        first_1;
    reg        valid_2;
    reg        port_2;
    reg        first_2;
    reg  [2:0] read_pending;

    always @(posedge clk) begin
        if (!reset_n) begin
            valid_1      <= 1'b0;
            port_1       <= 1'b0;
            first_1      <= 1'b0;
            valid_2      <= 1'b0;
            port_2       <= 1'b0;
            first_2      <= 1'b0;
            read_pending <= 3'd0;
        end else begin
            read_pending <= load_read;
            if (advance) begin
                valid_1 <= pilot;
                port_1  <= token_info[1];
                first_1 <= first;
                valid_2 <= valid_1;
                port_2  <= port_1;
                first_2 <= first_1;
            end
        end
    end

    // read data hold, one per cell
    wire [191:0] residual;

    genvar c;
    generate
        for (c = 0; c < 3; c = c + 1) begin : g_hold
            wire       clk_hold;
            reg [63:0] value;

            crsic_clock_gate u_gate_hold (
                .clk         (clk),
                .enable      (read_pending[c]),
                .test_enable (scan_en),
                .gated_clk   (clk_hold)
            );

            always @(posedge clk_hold) begin
                value <= res_read_data[64*c +: 64];
            end

            assign residual[64*c +: 64] = value;
        end
    endgenerate

    // -----------------------------------------------------------------------
    // Loading
    // -----------------------------------------------------------------------
    // The rounded sum of four u16 values never exceeds 16 bits.
    wire [47:0] fresh;

    generate
        for (c = 0; c < 3; c = c + 1) begin : g_loading
            wire [17:0] sum = {2'd0, residual[64*c +: 16]} + {2'd0, residual[64*c+16 +: 16]}
                            + {2'd0, residual[64*c+32 +: 16]} + {2'd0, residual[64*c+48 +: 16]} + 18'd2;
            wire [15:0] level = sum[17:2];

            assign fresh[16*c +: 16] = (symbol_valid[c] & (level > load_floor)) ? level : load_floor;
        end
    endgenerate

    // the second pilot of an RB reuses the first pilot's loading
    reg  [47:0] kept_0;
    reg  [47:0] kept_1;
    wire        clk_kept_0;
    wire        clk_kept_1;
    wire        keep = advance & valid_2 & first_2;

    crsic_clock_gate u_gate_kept_0 (
        .clk         (clk),
        .enable      (keep & ~port_2),
        .test_enable (scan_en),
        .gated_clk   (clk_kept_0)
    );

    crsic_clock_gate u_gate_kept_1 (
        .clk         (clk),
        .enable      (keep & port_2),
        .test_enable (scan_en),
        .gated_clk   (clk_kept_1)
    );

    always @(posedge clk_kept_0) begin
        kept_0 <= fresh;
    end

    always @(posedge clk_kept_1) begin
        kept_1 <= fresh;
    end

    assign loading = first_2 ? fresh : (port_2 ? kept_1 : kept_0);

endmodule
