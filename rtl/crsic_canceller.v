// ===========================================================================
// crsic_canceller.v
// Interferer subtraction and serving estimate scaling
// ===========================================================================

module crsic_canceller (
    input  wire          clk,
    input  wire          reset_n,
    input  wire          scan_en,
    input  wire          advance,

    input  wire [2:0]    active,
    input  wire          valid_3,
    input  wire [15:0]   info_3,
    input  wire          valid_4,
    input  wire [15:0]   info_4,
    input  wire [383:0]  filtered,

    output wire          cancel_read,
    output wire          cancel_read_port,
    output wire [7:0]    cancel_read_address,
    input  wire [255:0]  tone_read_data,

    output reg           valid_7,
    output reg  [15:0]   info_7,
    output reg  [255:0]  result_7
);

    // -----------------------------------------------------------------------
    // Tone read-back
    // -----------------------------------------------------------------------
    reg         read_pending;
    reg         read_port;
    reg [127:0] tone;
    wire        clk_tone;

    assign cancel_read         = advance & valid_3 & ~info_3[0];
    assign cancel_read_port    = info_3[1];
    assign cancel_read_address = info_3[9:2];

    always @(posedge clk) begin
        if (!reset_n) begin
            read_pending <= 1'b0;
            read_port    <= 1'b0;
        end else begin
            read_pending <= cancel_read;
            if (cancel_read) begin
                read_port <= info_3[1];
            end
        end
    end

    crsic_clock_gate u_gate_tone (
        .clk         (clk),
        .enable      (read_pending),
        .test_enable (scan_en),
        .gated_clk   (clk_tone)
    );

    always @(posedge clk_tone) begin
        tone <= read_port ? tone_read_data[255:128] : tone_read_data[127:0];
    end

    // -----------------------------------------------------------------------
    // Stage 5: interferer sum and serving scale
    // -----------------------------------------------------------------------
    function signed [18:0] signed_term;
        input        bit_value;
        input [15:0] value;
        begin
            signed_term = bit_value ? -{{3{value[15]}}, value} : {{3{value[15]}}, value};
        end
    endfunction

    wire [151:0] interference;
    wire [127:0] serving;

    genvar a;
    generate
        for (a = 0; a < 4; a = a + 1) begin : g_antenna
            wire [15:0] re_1 = filtered[128 + 32*a +: 16];
            wire [15:0] im_1 = filtered[128 + 32*a + 16 +: 16];
            wire [15:0] re_2 = filtered[256 + 32*a +: 16];
            wire [15:0] im_2 = filtered[256 + 32*a + 16 +: 16];

            // x f = (xI fI - xQ fQ) + j (xI fQ + xQ fI), with xI, xQ = +-1
            wire signed [18:0] sum_re_1  = signed_term(info_4[12], re_1) - signed_term(info_4[13], im_1);
            wire signed [18:0] sum_im_1  = signed_term(info_4[12], im_1) + signed_term(info_4[13], re_1);
            wire signed [18:0] sum_re_2  = signed_term(info_4[14], re_2) - signed_term(info_4[15], im_2);
            wire signed [18:0] sum_im_2  = signed_term(info_4[14], im_2) + signed_term(info_4[15], re_2);
            wire signed [18:0] part_re_1 = active[1] ? sum_re_1 : 19'sd0;
            wire signed [18:0] part_im_1 = active[1] ? sum_im_1 : 19'sd0;
            wire signed [18:0] part_re_2 = active[2] ? sum_re_2 : 19'sd0;
            wire signed [18:0] part_im_2 = active[2] ? sum_im_2 : 19'sd0;

            assign interference[38*a +: 19]      = part_re_1 + part_re_2;
            assign interference[38*a + 19 +: 19] = part_im_1 + part_im_2;
        end

        for (a = 0; a < 8; a = a + 1) begin : g_serving
            // 23170 = 2^14 + 2^12 + 2^11 + 2^9 + 2^7 + 2^1
            wire signed [31:0] estimate = {{16{filtered[16*a+15]}}, filtered[16*a +: 16]};
            wire signed [31:0] biased   = (estimate <<< 14) + (estimate <<< 12) + (estimate <<< 11)
                                        + (estimate <<< 9) + (estimate <<< 7) + (estimate <<< 1)
                                        + 32'sd8192 - {31'd0, filtered[16*a+15]};
            wire signed [17:0] rounded  = biased[31:14];

            assign serving[16*a +: 16] = (rounded > 18'sd32767) ? 16'h7fff :
                                         (rounded < -18'sd32768) ? 16'h8000 : rounded[15:0];
        end
    endgenerate

    reg          valid_5;
    reg          valid_6;
    reg  [15:0]  info_5;
    reg  [15:0]  info_6;
    reg  [151:0] interference_5;
    reg  [127:0] serving_5;
    wire         clk_stage_5;

    always @(posedge clk) begin
        if (!reset_n) begin
            valid_5 <= 1'b0;
            valid_6 <= 1'b0;
            valid_7 <= 1'b0;
        end else if (advance) begin
            valid_5 <= valid_4;
            valid_6 <= valid_5;
            valid_7 <= valid_6;
        end
    end

    crsic_clock_gate u_gate_stage_5 (
        .clk         (clk),
        .enable      (advance & valid_4),
        .test_enable (scan_en),
        .gated_clk   (clk_stage_5)
    );

    always @(posedge clk_stage_5) begin
        info_5         <= info_4;
        interference_5 <= interference;
        serving_5      <= serving;
    end

    // -----------------------------------------------------------------------
    // Stage 6: subtraction
    // -----------------------------------------------------------------------
    reg  [151:0] clean_6;
    reg  [127:0] serving_6;
    wire         clk_stage_6;
    wire [151:0] clean_wide;

    generate
        for (a = 0; a < 8; a = a + 1) begin : g_clean
            wire signed [15:0] received = tone[16*a +: 16];
            wire signed [18:0] other    = interference_5[19*a +: 19];

            assign clean_wide[19*a +: 19] = {{3{received[15]}}, received} - other;
        end
    endgenerate

    crsic_clock_gate u_gate_stage_6 (
        .clk         (clk),
        .enable      (advance & valid_5),
        .test_enable (scan_en),
        .gated_clk   (clk_stage_6)
    );

    always @(posedge clk_stage_6) begin
        info_6    <= info_5;
        clean_6   <= clean_wide;
        serving_6 <= serving_5;
    end

    // -----------------------------------------------------------------------
    // Stage 7: saturation
    // -----------------------------------------------------------------------
    wire [127:0] clean;
    wire         clk_stage_7;

    generate
        for (a = 0; a < 8; a = a + 1) begin : g_saturate
            wire signed [18:0] wide = clean_6[19*a +: 19];

            assign clean[16*a +: 16] = (wide > 19'sd32767) ? 16'h7fff :
                                       (wide < -19'sd32768) ? 16'h8000 : wide[15:0];
        end
    endgenerate

    crsic_clock_gate u_gate_stage_7 (
        .clk         (clk),
        .enable      (advance & valid_6),
        .test_enable (scan_en),
        .gated_clk   (clk_stage_7)
    );

    always @(posedge clk_stage_7) begin
        info_7   <= info_6;
        result_7 <= {serving_6, clean};
    end

endmodule
