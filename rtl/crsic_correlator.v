// ===========================================================================
// crsic_correlator.v
// Gram matrix and right-hand sides from pilots
// ===========================================================================

module crsic_correlator (
    input  wire         clk,
    input  wire         scan_en,
    input  wire [1:0]   load,
    input  wire [2:0]   in_active,
    input  wire         in_prev,
    input  wire [23:0]  in_pilot,
    input  wire [511:0] in_y,
    output reg  [23:0]  gram,
    output reg  [8:0]   gram_diagonal,
    output reg  [479:0] rhs
);

    // -----------------------------------------------------------------------
    // Clock gates
    // -----------------------------------------------------------------------

    wire clk_sum;
    wire clk_rhs;

    crsic_clock_gate u_gate_sum (
        .clk         (clk),
        .enable      (load[0]),
        .test_enable (scan_en),
        .gated_clk   (clk_sum)
    );

    crsic_clock_gate u_gate_rhs (
        .clk         (clk),
        .enable      (load[1]),
        .test_enable (scan_en),
        .gated_clk   (clk_rhs)
    );

    // -----------------------------------------------------------------------
    // Equations in use per cell
    // -----------------------------------------------------------------------

    wire [3:0] equation_used = {in_prev, 3'b111};
    reg  [11:0] used;
    integer e;
    integer c;

    always @(*) begin
        for (e = 0; e < 4; e = e + 1) begin
            for (c = 0; c < 3; c = c + 1) begin
                used[3 * e + c] = equation_used[e] & in_active[c];
            end
        end
    end

    // -----------------------------------------------------------------------
    // Gram matrix, halved: G(a,b) / 2 per pair, E or 0 on the diagonal
    // -----------------------------------------------------------------------

    function [7:0] pair_half;
        input [23:0] pilot;
        input [11:0] use_mask;
        input integer row;
        input integer col;
        integer eq;
        reg [3:0] re;
        reg [3:0] im;
        reg       row_i;
        reg       row_q;
        reg       col_i;
        reg       col_q;
        begin
            re = 4'd0;
            im = 4'd0;
            for (eq = 0; eq < 4; eq = eq + 1) begin
                row_i = pilot[6 * eq + 2 * row];
                row_q = pilot[6 * eq + 2 * row + 1];
                col_i = pilot[6 * eq + 2 * col];
                col_q = pilot[6 * eq + 2 * col + 1];
                if (use_mask[3 * eq + row] & use_mask[3 * eq + col]) begin
                    re = re + 4'd1 - {3'd0, row_i ^ col_i} - {3'd0, row_q ^ col_q};
                    im = im + {3'd0, row_q ^ col_i} - {3'd0, row_i ^ col_q};
                end
            end
            pair_half = {im, re};
        end
    endfunction

    wire [2:0] diagonal_full = in_prev ? 3'd4 : 3'd3;

    always @(posedge clk_sum) begin
        gram[7:0]     <= pair_half(in_pilot, used, 1, 0);
        gram[15:8]    <= pair_half(in_pilot, used, 2, 0);
        gram[23:16]   <= pair_half(in_pilot, used, 2, 1);
        gram_diagonal <= {in_active[2] ? diagonal_full : 3'd0,
                          in_active[1] ? diagonal_full : 3'd0,
                          in_active[0] ? diagonal_full : 3'd0};
    end

    // -----------------------------------------------------------------------
    // Stage 1: yr + yi and yr - yi per equation and antenna
    // -----------------------------------------------------------------------

    reg [543:0] sum_diff;
    reg [23:0]  pilot_1;
    reg [11:0]  used_1;
    integer a;

    always @(posedge clk_sum) begin
        for (e = 0; e < 4; e = e + 1) begin
            for (a = 0; a < 4; a = a + 1) begin
                if (equation_used[e]) begin
                    sum_diff[34 * (4 * e + a) +: 34] <= {
                        {in_y[128 * e + 32 * a + 15], in_y[128 * e + 32 * a +: 16]}
                        - {in_y[128 * e + 32 * a + 31], in_y[128 * e + 32 * a + 16 +: 16]},
                        {in_y[128 * e + 32 * a + 15], in_y[128 * e + 32 * a +: 16]}
                        + {in_y[128 * e + 32 * a + 31], in_y[128 * e + 32 * a + 16 +: 16]}};
                end else begin
                    sum_diff[34 * (4 * e + a) +: 34] <= 34'd0;
                end
            end
        end
        pilot_1 <= in_pilot;
        used_1  <= used;
    end

    // -----------------------------------------------------------------------
    // Stage 2: b(c,a) = sum over e of conj(x(c,e)) y(e,a)
    // -----------------------------------------------------------------------

    // Each term is +-(yr + yi) or +-(yr - yi). A negated term is inverted,
    // and the +1 of every inverted term goes into one small count row.
    function [39:0] csa;
        input [19:0] x;
        input [19:0] y;
        input [19:0] z;
        begin
            csa = {(((x & y) | (x & z) | (y & z)) << 1), x ^ y ^ z};
        end
    endfunction

    function [19:0] add5;
        input [99:0] rows;
        reg   [19:0] s0, c0, s1, c1, s2, c2;
        begin
            {c0, s0} = csa(rows[19:0], rows[39:20], rows[59:40]);
            {c1, s1} = csa(s0, c0, rows[79:60]);
            {c2, s2} = csa(s1, c1, rows[99:80]);
            add5 = s2 + c2;
        end
    endfunction

    reg [479:0] rhs_next;
    reg [99:0]  rows_re;
    reg [99:0]  rows_im;
    reg [2:0]   ones_re;
    reg [2:0]   ones_im;
    reg         bit_i;
    reg         bit_q;
    reg         same;
    reg [19:0]  sum_part;
    reg [19:0]  diff_part;
    integer     cell_index;
    integer     antenna;
    integer     equation;

    always @(*) begin
        rhs_next = 480'd0;
        for (cell_index = 0; cell_index < 3; cell_index = cell_index + 1) begin
            for (antenna = 0; antenna < 4; antenna = antenna + 1) begin
                rows_re = 100'd0;
                rows_im = 100'd0;
                ones_re = 3'd0;
                ones_im = 3'd0;
                for (equation = 0; equation < 4; equation = equation + 1) begin
                    bit_i     = pilot_1[6 * equation + 2 * cell_index];
                    bit_q     = pilot_1[6 * equation + 2 * cell_index + 1];
                    same      = ~(bit_i ^ bit_q);
                    sum_part  = {{3{sum_diff[34 * (4 * equation + antenna) + 16]}}, sum_diff[34 * (4 * equation + antenna) +: 17]};
                    diff_part = {{3{sum_diff[34 * (4 * equation + antenna) + 33]}}, sum_diff[34 * (4 * equation + antenna) + 17 +: 17]};
                    if (used_1[3 * equation + cell_index]) begin
                        rows_re[20 * equation +: 20] = (same ? sum_part : diff_part) ^ {20{bit_i}};
                        rows_im[20 * equation +: 20] = (same ? diff_part : sum_part) ^ {20{bit_i ^ same}};
                        ones_re = ones_re + {2'd0, bit_i};
                        ones_im = ones_im + {2'd0, bit_i ^ same};
                    end
                end
                rows_re[80 +: 20] = {17'd0, ones_re};
                rows_im[80 +: 20] = {17'd0, ones_im};
                rhs_next[40 * (4 * cell_index + antenna) +: 40] = {add5(rows_im), add5(rows_re)};
            end
        end
    end

    always @(posedge clk_rhs) begin
        rhs <= rhs_next;
    end

endmodule
