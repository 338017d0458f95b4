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
    input  wire          valid_4,
    input  wire [15:0]   info_4,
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
    // Stage 5: signs of the interferer terms
    // -----------------------------------------------------------------------
    // clean = y - x1 f1 - x2 f2, with x = (1 - 2 bitI) + j (1 - 2 bitQ), is
    // y plus four terms of f1 and f2, each negated or not. A negated term is
    // its complement, and the ones it lacks are added as a small count.
    // Each antenna has its own copy of the signs and of the active cells.
    wire [15:0] flip_re;
    wire [15:0] flip_im;
    wire [15:0] used;

    genvar a;
    genvar t;
    generate
        for (a = 0; a < 4; a = a + 1) begin : g_signs
            reg  [3:0] negate_re;
            reg  [3:0] negate_im;
            reg  [3:0] cells;
            wire       clk_signs;

            crsic_clock_gate u_gate_signs (
                .clk         (clk),
                .enable      (advance & valid_4),
                .test_enable (scan_en),
                .gated_clk   (clk_signs)
            );

            // terms of the real part: re f1, im f1, re f2, im f2; of the
            // imaginary part: im f1, re f1, im f2, re f2
            always @(posedge clk_signs) begin
                negate_re <= {info_4[15], ~info_4[14], info_4[13], ~info_4[12]};
                negate_im <= {~info_4[15], ~info_4[14], ~info_4[13], ~info_4[12]};
                cells     <= {active[2], active[2], active[1], active[1]};
            end

            assign flip_re[4*a +: 4] = negate_re;
            assign flip_im[4*a +: 4] = negate_im;
            assign used[4*a +: 4]    = cells;
        end
    endgenerate

    // -----------------------------------------------------------------------
    // Stage 6: carry-save clean sum and serving product
    // -----------------------------------------------------------------------
    // full adders over whole vectors
    function [37:0] carry_save;
        input [18:0] x;
        input [18:0] y;
        input [18:0] z;
        begin
            carry_save = {((x & y) | (x & z) | (y & z)) << 1, x ^ y ^ z};
        end
    endfunction

    function [63:0] wide_save;
        input [31:0] x;
        input [31:0] y;
        input [31:0] z;
        begin
            wide_save = {((x & y) | (x & z) | (y & z)) << 1, x ^ y ^ z};
        end
    endfunction

    wire [303:0] clean_rows;
    wire [511:0] serving_rows;

    generate
        for (a = 0; a < 4; a = a + 1) begin : g_antenna
            wire [15:0] re_1 = filtered[128 + 32*a +: 16];
            wire [15:0] im_1 = filtered[128 + 32*a + 16 +: 16];
            wire [15:0] re_2 = filtered[256 + 32*a +: 16];
            wire [15:0] im_2 = filtered[256 + 32*a + 16 +: 16];
            wire [15:0] y_re = tone[32*a +: 16];
            wire [15:0] y_im = tone[32*a + 16 +: 16];
            wire [3:0]  negate_re = flip_re[4*a +: 4];
            wire [3:0]  negate_im = flip_im[4*a +: 4];
            wire [3:0]  cells     = used[4*a +: 4];
            wire [75:0] terms_re  = {{{3{im_2[15]}}, im_2}, {{3{re_2[15]}}, re_2}, {{3{im_1[15]}}, im_1}, {{3{re_1[15]}}, re_1}};
            wire [75:0] terms_im  = {{{3{re_2[15]}}, re_2}, {{3{im_2[15]}}, im_2}, {{3{re_1[15]}}, re_1}, {{3{im_1[15]}}, im_1}};
            wire [75:0] rows_re;
            wire [75:0] rows_im;
            wire [2:0]  count_re  = {2'd0, negate_re[0] & cells[0]} + {2'd0, negate_re[1] & cells[1]}
                                  + {2'd0, negate_re[2] & cells[2]} + {2'd0, negate_re[3] & cells[3]};
            wire [2:0]  count_im  = {2'd0, negate_im[0] & cells[0]} + {2'd0, negate_im[1] & cells[1]}
                                  + {2'd0, negate_im[2] & cells[2]} + {2'd0, negate_im[3] & cells[3]};

            for (t = 0; t < 4; t = t + 1) begin : g_term
                assign rows_re[19*t +: 19] = cells[t] ? (terms_re[19*t +: 19] ^ {19{negate_re[t]}}) : 19'd0;
                assign rows_im[19*t +: 19] = cells[t] ? (terms_im[19*t +: 19] ^ {19{negate_im[t]}}) : 19'd0;
            end

            wire [37:0] first_re  = carry_save({{3{y_re[15]}}, y_re}, rows_re[18:0], rows_re[37:19]);
            wire [37:0] second_re = carry_save(rows_re[56:38], rows_re[75:57], {16'd0, count_re});
            wire [37:0] third_re  = carry_save(first_re[18:0], first_re[37:19], second_re[18:0]);
            wire [37:0] fourth_re = carry_save(third_re[18:0], third_re[37:19], second_re[37:19]);
            wire [37:0] first_im  = carry_save({{3{y_im[15]}}, y_im}, rows_im[18:0], rows_im[37:19]);
            wire [37:0] second_im = carry_save(rows_im[56:38], rows_im[75:57], {16'd0, count_im});
            wire [37:0] third_im  = carry_save(first_im[18:0], first_im[37:19], second_im[18:0]);
            wire [37:0] fourth_im = carry_save(third_im[18:0], third_im[37:19], second_im[37:19]);

            assign clean_rows[76*a +: 38]      = fourth_re;
            assign clean_rows[76*a + 38 +: 38] = fourth_im;
        end

        // 23170 = 2^14 + 2^12 + 2^11 + 2^9 + 2^7 + 2^1. rnd(., 14) rounds
        // half away from zero, so a negative product takes one less before
        // the carry.
        for (a = 0; a < 8; a = a + 1) begin : g_serving
            wire [31:0] estimate = {{16{filtered[16*a+15]}}, filtered[16*a +: 16]};
            wire [31:0] bias     = filtered[16*a+15] ? 32'd8191 : 32'd8192;
            wire [63:0] first    = wide_save(estimate << 14, estimate << 12, estimate << 11);
            wire [63:0] second   = wide_save(estimate << 9, estimate << 7, estimate << 1);
            wire [63:0] third    = wide_save(first[31:0], first[63:32], second[31:0]);
            wire [63:0] fourth   = wide_save(second[63:32], bias, third[31:0]);
            wire [63:0] fifth    = wide_save(fourth[31:0], fourth[63:32], third[63:32]);

            assign serving_rows[64*a +: 64] = fifth;
        end
    endgenerate

    reg          valid_6;
    reg  [15:0]  info_6;
    reg  [303:0] clean_6;
    reg  [511:0] serving_6;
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
        info_6    <= info_5;
        clean_6   <= clean_rows;
        serving_6 <= serving_rows;
    end

    // -----------------------------------------------------------------------
    // Stage 7: final sums and saturation
    // -----------------------------------------------------------------------
    wire [127:0] clean;
    wire [127:0] scaled;
    wire         clk_stage_7;

    generate
        for (a = 0; a < 8; a = a + 1) begin : g_clean
            wire signed [18:0] wide = clean_6[38*a +: 19] + clean_6[38*a + 19 +: 19];

            assign clean[16*a +: 16] = (wide > 19'sd32767) ? 16'h7fff :
                                       (wide < -19'sd32768) ? 16'h8000 : wide[15:0];
        end

        for (a = 0; a < 8; a = a + 1) begin : g_scaled
            wire [31:0]        biased  = serving_6[64*a +: 32] + serving_6[64*a + 32 +: 32];
            wire signed [17:0] rounded = biased[31:14];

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
