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
    input  wire          valid_2,
    input  wire [15:0]   info_2,
    input  wire          valid_5,
    input  wire [15:0]   info_5,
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
    // The read request of stage 3 has registers of its own, apart from the
    // widely loaded stage 3 fields of the filter.
    reg         request_valid;
    reg         request_port;
    reg  [7:0]  request_tone;
    reg         read_pending;
    reg         read_port;
    reg [127:0] tone;
    wire        clk_tone;

    always @(posedge clk) begin
        if (!reset_n) begin
            request_valid <= 1'b0;
            request_port  <= 1'b0;
            request_tone  <= 8'd0;
        end else if (advance) begin
            request_valid <= valid_2 & ~info_2[0];
            request_port  <= info_2[1];
            request_tone  <= info_2[9:2];
        end
    end

    assign cancel_read         = advance & request_valid;
    assign cancel_read_port    = request_port;
    assign cancel_read_address = request_tone;

    always @(posedge clk) begin
        if (!reset_n) begin
            read_pending <= 1'b0;
            read_port    <= 1'b0;
        end else begin
            read_pending <= cancel_read;
            if (cancel_read) begin
                read_port <= request_port;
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
    // Stage 6: interferer sum and serving product
    // -----------------------------------------------------------------------
    // full adders over whole vectors, for the carry-save sums below
    function [37:0] carry_save;
        input [18:0] x;
        input [18:0] y;
        input [18:0] z;
        begin
            carry_save = {((x & y) | (x & z) | (y & z)) << 1, x ^ y ^ z};
        end
    endfunction

    wire [151:0] interference;
    wire [143:0] serving;

    genvar a;
    genvar t;
    generate
        for (a = 0; a < 4; a = a + 1) begin : g_antenna
            wire [15:0] re_1 = filtered[128 + 32*a +: 16];
            wire [15:0] im_1 = filtered[128 + 32*a + 16 +: 16];
            wire [15:0] re_2 = filtered[256 + 32*a +: 16];
            wire [15:0] im_2 = filtered[256 + 32*a + 16 +: 16];

            // x f = (xI fI - xQ fQ) + j (xI fQ + xQ fI), with xI, xQ = +-1.
            // A negated term is its complement, and the ones it lacks are
            // added as a small count.
            wire [3:0]  negate_re = {~info_5[15], info_5[14], ~info_5[13], info_5[12]};
            wire [3:0]  negate_im = {info_5[15], info_5[14], info_5[13], info_5[12]};
            wire [3:0]  used      = {active[2], active[2], active[1], active[1]};
            wire [75:0] terms_re  = {{{3{im_2[15]}}, im_2}, {{3{re_2[15]}}, re_2}, {{3{im_1[15]}}, im_1}, {{3{re_1[15]}}, re_1}};
            wire [75:0] terms_im  = {{{3{re_2[15]}}, re_2}, {{3{im_2[15]}}, im_2}, {{3{re_1[15]}}, re_1}, {{3{im_1[15]}}, im_1}};
            wire [75:0] rows_re;
            wire [75:0] rows_im;
            wire [2:0]  count_re  = {2'd0, negate_re[0] & used[0]} + {2'd0, negate_re[1] & used[1]}
                                  + {2'd0, negate_re[2] & used[2]} + {2'd0, negate_re[3] & used[3]};
            wire [2:0]  count_im  = {2'd0, negate_im[0] & used[0]} + {2'd0, negate_im[1] & used[1]}
                                  + {2'd0, negate_im[2] & used[2]} + {2'd0, negate_im[3] & used[3]};

            for (t = 0; t < 4; t = t + 1) begin : g_term
                assign rows_re[19*t +: 19] = used[t] ? (terms_re[19*t +: 19] ^ {19{negate_re[t]}}) : 19'd0;
                assign rows_im[19*t +: 19] = used[t] ? (terms_im[19*t +: 19] ^ {19{negate_im[t]}}) : 19'd0;
            end

            wire [37:0] first_re  = carry_save(rows_re[18:0], rows_re[37:19], rows_re[56:38]);
            wire [37:0] second_re = carry_save(first_re[18:0], first_re[37:19], rows_re[75:57]);
            wire [37:0] third_re  = carry_save(second_re[18:0], second_re[37:19], {16'd0, count_re});
            wire [37:0] first_im  = carry_save(rows_im[18:0], rows_im[37:19], rows_im[56:38]);
            wire [37:0] second_im = carry_save(first_im[18:0], first_im[37:19], rows_im[75:57]);
            wire [37:0] third_im  = carry_save(second_im[18:0], second_im[37:19], {16'd0, count_im});

            assign interference[38*a +: 19]      = third_re[18:0] + third_re[37:19];
            assign interference[38*a + 19 +: 19] = third_im[18:0] + third_im[37:19];
        end

        for (a = 0; a < 8; a = a + 1) begin : g_serving
            // 23170 = 2^14 + 2^12 + 2^11 + 2^9 + 2^7 + 2^1
            wire signed [31:0] estimate = {{16{filtered[16*a+15]}}, filtered[16*a +: 16]};
            wire signed [31:0] biased   = (estimate <<< 14) + (estimate <<< 12) + (estimate <<< 11)
                                        + (estimate <<< 9) + (estimate <<< 7) + (estimate <<< 1)
                                        + 32'sd8192 - {31'd0, filtered[16*a+15]};
            assign serving[18*a +: 18] = biased[31:14];
        end
    endgenerate

    reg          valid_6;
    reg  [15:0]  info_6;
    reg  [151:0] interference_6;
    reg  [143:0] serving_6;
    reg  [127:0] tone_6;
    wire         clk_stage_6;

    always @(posedge clk) begin
        if (!reset_n) begin
            valid_6 <= 1'b0;
            valid_7 <= 1'b0;
        end else if (advance) begin
            valid_6 <= valid_5;
            valid_7 <= valid_6;
        end
    end

    crsic_clock_gate u_gate_stage_6 (
        .clk         (clk),
        .enable      (advance & valid_5),
        .test_enable (scan_en),
        .gated_clk   (clk_stage_6)
    );

    // The tone read at stage 3 is held only until stage 5 advances.
    always @(posedge clk_stage_6) begin
        info_6         <= info_5;
        interference_6 <= interference;
        serving_6      <= serving;
        tone_6         <= tone;
    end

    // -----------------------------------------------------------------------
    // Stage 7: subtraction and saturation
    // -----------------------------------------------------------------------
    wire [127:0] clean;
    wire [127:0] scaled;
    wire         clk_stage_7;

    generate
        for (a = 0; a < 8; a = a + 1) begin : g_clean
            wire signed [15:0] received = tone_6[16*a +: 16];
            wire signed [18:0] other    = interference_6[19*a +: 19];
            wire signed [18:0] wide     = {{3{received[15]}}, received} - other;

            assign clean[16*a +: 16] = (wide > 19'sd32767) ? 16'h7fff :
                                       (wide < -19'sd32768) ? 16'h8000 : wide[15:0];
        end

        for (a = 0; a < 8; a = a + 1) begin : g_scaled
            wire signed [17:0] rounded = serving_6[18*a +: 18];

            assign scaled[16*a +: 16] = (rounded > 18'sd32767) ? 16'h7fff :
                                        (rounded < -18'sd32768) ? 16'h8000 : rounded[15:0];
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
        result_7 <= {scaled, clean};
    end

endmodule
