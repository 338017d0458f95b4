// ===========================================================================
// crsic_loading.v
// Residual read and loading of the pivots
// ===========================================================================

module crsic_loading (
    input  wire          clk,
    input  wire          reset_n,
    input  wire          scan_en,
    input  wire          advance,

    input  wire          emit_pilot,
    input  wire          emit_port,
    input  wire [7:0]    emit_tone,
    input  wire          token_valid,
    input  wire [15:0]   token_info,
    input  wire [2:0]    symbol_valid,
    input  wire [15:0]   load_floor,

    output wire [2:0]    load_read,
    output wire [7:0]    load_read_address,
    input  wire [191:0]  res_read_data,

    output reg  [47:0]   loading
);

    // -----------------------------------------------------------------------
    // Read in the slot that emits the token
    // -----------------------------------------------------------------------
    // The read comes two stages ahead of the solver input, in a phase 0
    // cycle as well, so that the loading reaches the solver from a register.
    reg [2:0] read_pending;

    assign load_read         = {3{emit_pilot & ~emit_tone[0]}} & symbol_valid;
    assign load_read_address = {emit_tone[7:1], emit_port};

    always @(posedge clk) begin
        if (!reset_n) begin
            read_pending <= 3'd0;
        end else begin
            read_pending <= load_read;
        end
    end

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
    // Stage 1: residual level
    // -----------------------------------------------------------------------
    // The rounded sum of four u16 values never exceeds 16 bits.
    wire        pilot = token_valid & ~token_info[0];
    wire        first = ~token_info[2];
    wire [47:0] level;
    reg  [47:0] level_1;
    reg         valid_1;
    reg         port_1;
    reg         first_1;
    wire        clk_level;

    generate
        for (c = 0; c < 3; c = c + 1) begin : g_level
            // two levels of full adders, then one carry-propagate sum
            wire [17:0] r0 = {2'd0, residual[64*c +: 16]};
            wire [17:0] r1 = {2'd0, residual[64*c+16 +: 16]};
            wire [17:0] r2 = {2'd0, residual[64*c+32 +: 16]};
            wire [17:0] r3 = {2'd0, residual[64*c+48 +: 16]};
            wire [17:0] s1 = r0 ^ r1 ^ r2;
            wire [17:0] c1 = ((r0 & r1) | (r0 & r2) | (r1 & r2)) << 1;
            wire [17:0] s2 = s1 ^ c1 ^ r3;
            wire [17:0] c2 = ((s1 & c1) | (s1 & r3) | (c1 & r3)) << 1;
            wire [17:0] sum = s2 + c2 + 18'd2;

            assign level[16*c +: 16] = sum[17:2];
        end
    endgenerate

    always @(posedge clk) begin
        if (!reset_n) begin
            valid_1 <= 1'b0;
            port_1  <= 1'b0;
            first_1 <= 1'b0;
        end else if (advance) begin
            valid_1 <= pilot;
            port_1  <= token_info[1];
            first_1 <= first;
        end
    end

    crsic_clock_gate u_gate_level (
        .clk         (clk),
        .enable      (advance & pilot & first),
        .test_enable (scan_en),
        .gated_clk   (clk_level)
    );

    always @(posedge clk_level) begin
        level_1 <= level;
    end

    // -----------------------------------------------------------------------
    // Stage 2: loading
    // -----------------------------------------------------------------------
    wire [47:0] fresh;

    generate
        for (c = 0; c < 3; c = c + 1) begin : g_loading
            wire [15:0] value = level_1[16*c +: 16];

            assign fresh[16*c +: 16] = (symbol_valid[c] & (value > load_floor)) ? value : load_floor;
        end
    endgenerate

    // the second pilot of an RB reuses the first pilot's loading
    reg  [47:0] kept_0;
    reg  [47:0] kept_1;
    wire        clk_kept_0;
    wire        clk_kept_1;
    wire        clk_loading;
    wire        keep = advance & valid_1 & first_1;

    crsic_clock_gate u_gate_kept_0 (
        .clk         (clk),
        .enable      (keep & ~port_1),
        .test_enable (scan_en),
        .gated_clk   (clk_kept_0)
    );

    crsic_clock_gate u_gate_kept_1 (
        .clk         (clk),
        .enable      (keep & port_1),
        .test_enable (scan_en),
        .gated_clk   (clk_kept_1)
    );

    always @(posedge clk_kept_0) begin
        kept_0 <= fresh;
    end

    always @(posedge clk_kept_1) begin
        kept_1 <= fresh;
    end

    crsic_clock_gate u_gate_loading (
        .clk         (clk),
        .enable      (advance & valid_1),
        .test_enable (scan_en),
        .gated_clk   (clk_loading)
    );

    always @(posedge clk_loading) begin
        loading <= first_1 ? fresh : (port_1 ? kept_1 : kept_0);
    end

endmodule
