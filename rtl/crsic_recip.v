// ===========================================================================
// crsic_recip.v
// Pivot reciprocal with seed table and Newton step
// ===========================================================================

module crsic_recip (
    input  wire        clk,
    input  wire        scan_en,
    input  wire [5:0]  load,
    input  wire [29:0] d,
    output reg  [15:0] rm,
    output reg  [23:0] rm_digits,
    output reg  [2:0]  shift
);

    // -----------------------------------------------------------------------
    // Constants
    // -----------------------------------------------------------------------

    // SEED[i] = floor((2^19 / (129 + 2i) + 1) / 2), packed 11 bits per entry
    function automatic [703:0] seed_table;
        input integer unused;
        integer i;
        integer q;
        integer seed;
        begin
            seed_table = 704'd0;
            for (i = 0; i < 64; i = i + 1) begin
                q = 129 + 2 * i;
                seed = (524288 + q) / (2 * q);
                seed_table[11 * i +: 11] = seed[10:0];
            end
        end
    endfunction

    localparam [703:0] SEED_TABLE = seed_table(0);

    // offsets of the row encoding, 2^27 + 1023 and the upper row's +2^16
    localparam [29:0] OFFSET_PRODUCT = 30'd0 - (30'd87381 << 12) + 30'd65536 + 30'd134217728 + 30'd1023;
    localparam [29:0] OFFSET_NEWTON  = 30'd0 - (30'd1365 << 12) + 30'd2048;

    // -----------------------------------------------------------------------
    // Arithmetic helpers
    // -----------------------------------------------------------------------

    function automatic [2:0] booth_digit;
        input [2:0] bits;
        begin
            booth_digit[0] = bits[1] ^ bits[0];
            booth_digit[1] = (bits[2] & ~bits[1] & ~bits[0]) | (~bits[2] & bits[1] & bits[0]);
            booth_digit[2] = bits[2] & ~(bits[1] & bits[0]);
        end
    endfunction

    // {negate bit, row + 2^12} of digit * m
    function automatic [13:0] booth_row;
        input [11:0] m;
        input [2:0]  digit;
        input        negate;
        reg          neg;
        reg   [12:0] sel;
        begin
            neg = digit[2] ^ (negate & (digit[1] | digit[0]));
            sel = digit[0] ? {m[11], m} : (digit[1] ? {m, 1'b0} : 13'd0);
            sel = sel ^ {13{neg}};
            booth_row = {neg, ~sel[12], sel[11:0]};
        end
    endfunction

    function automatic [59:0] csa;
        input [29:0] x;
        input [29:0] y;
        input [29:0] z;
        begin
            csa = {(((x & y) | (x & z) | (y & z)) << 1), x ^ y ^ z};
        end
    endfunction

    function automatic [59:0] tree11;
        input [329:0] rows;
        reg [29:0] s0, c0, s1, c1, s2, c2, s3, c3;
        reg [29:0] s4, c4, s5, c5, s6, c6, s7, c7;
        reg [29:0] s8, c8;
        begin
            {c0, s0} = csa(rows[29:0], rows[59:30], rows[89:60]);
            {c1, s1} = csa(rows[119:90], rows[149:120], rows[179:150]);
            {c2, s2} = csa(rows[209:180], rows[239:210], rows[269:240]);

            {c3, s3} = csa(s0, c0, s1);
            {c4, s4} = csa(c1, s2, c2);

            {c5, s5} = csa(s3, c3, s4);
            {c6, s6} = csa(c4, rows[299:270], rows[329:300]);

            {c7, s7} = csa(s5, c5, s6);

            {c8, s8} = csa(s7, c7, c6);
            tree11 = {c8, s8};
        end
    endfunction

    function automatic [59:0] tree8;
        input [239:0] rows;
        reg [29:0] s0, c0, s1, c1, s2, c2, s3, c3;
        reg [29:0] s4, c4, s5, c5;
        begin
            {c0, s0} = csa(rows[29:0], rows[59:30], rows[89:60]);
            {c1, s1} = csa(rows[119:90], rows[149:120], rows[179:150]);

            {c2, s2} = csa(s0, c0, s1);
            {c3, s3} = csa(c1, rows[209:180], rows[239:210]);

            {c4, s4} = csa(s2, c2, s3);

            {c5, s5} = csa(s4, c4, c3);
            tree8 = {c5, s5};
        end
    endfunction

    // -----------------------------------------------------------------------
    // Clock gates, one per stage
    // -----------------------------------------------------------------------

    wire [5:0] stage_clk;

    genvar g;
    generate
        for (g = 0; g < 6; g = g + 1) begin : gate
            crsic_clock_gate u_gate (
                .clk         (clk),
                .enable      (load[g]),
                .test_enable (scan_en),
                .gated_clk   (stage_clk[g])
            );
        end
    endgenerate

    // -----------------------------------------------------------------------
    // Stage 1: clamp and leading one
    // -----------------------------------------------------------------------

    reg  [16:0] clamped;
    reg  [2:0]  lead;
    reg  [16:0] norm_d;
    reg  [2:0]  norm_shift;

    always @(*) begin
        // A pivot never exceeds its diagonal entry A(c,c) <= 98303 because q2
        // and q3 are never negative, so only the lower clamp can act.
        if ($signed(d) < 30'sd512) begin
            clamped = 17'd512;
        end else begin
            clamped = d[16:0];
        end

        casez (clamped[16:9])
            8'b1???????: lead = 3'd7;
            8'b01??????: lead = 3'd6;
            8'b001?????: lead = 3'd5;
            8'b0001????: lead = 3'd4;
            8'b00001???: lead = 3'd3;
            8'b000001??: lead = 3'd2;
            8'b0000001?: lead = 3'd1;
            default:     lead = 3'd0;
        endcase
    end

    always @(posedge stage_clk[0]) begin
        norm_d     <= clamped;
        norm_shift <= lead;
    end

    // -----------------------------------------------------------------------
    // Stage 2: normalise, seed, digits of the mantissa
    // -----------------------------------------------------------------------

    wire [16:0] mantissa = norm_d << (3'd7 - norm_shift);
    wire [18:0] fraction = {2'b00, mantissa[15:0], 1'b0};
    reg  [26:0] fraction_digits;
    reg  [10:0] seed_2;
    reg  [26:0] digits_2;
    reg  [2:0]  shift_2;
    integer     i;

    always @(*) begin
        for (i = 0; i < 9; i = i + 1) begin
            fraction_digits[3 * i +: 3] = booth_digit(fraction[2 * i +: 3]);
        end
    end

    always @(posedge stage_clk[1]) begin
        seed_2   <= SEED_TABLE[11 * mantissa[15:10] +: 11];
        digits_2 <= fraction_digits;
        shift_2  <= norm_shift;
    end

    // -----------------------------------------------------------------------
    // Stage 3: 2^27 + 1023 - u * s in carry-save form
    // -----------------------------------------------------------------------

    reg  [329:0] product_rows;
    reg  [13:0]  product_row;
    reg          product_negate;
    integer      j;
    reg  [29:0]  product_sum_3;
    reg  [29:0]  product_carry_3;
    reg  [10:0]  seed_3;
    reg  [2:0]   shift_3;

    always @(*) begin
        product_rows   = 330'd0;
        product_negate = 1'b0;
        for (j = 0; j < 9; j = j + 1) begin
            product_row = booth_row({1'b0, seed_2}, digits_2[3 * j +: 3], 1'b1);
            product_rows[30 * j +: 30] = {17'd0, product_row[12:0]} << (2 * j);
            if (j > 0) begin
                product_rows[30 * j + 2 * j - 2] = product_negate;
            end
            product_negate = product_row[13];
        end
        product_rows[16] = product_negate;
        product_rows[270 +: 30] = {~{3'd0, seed_2}, 16'd0};
        product_rows[300 +: 30] = OFFSET_PRODUCT;
    end

    always @(posedge stage_clk[2]) begin
        {product_carry_3, product_sum_3} <= tree11(product_rows);
        seed_3  <= seed_2;
        shift_3 <= shift_2;
    end

    // -----------------------------------------------------------------------
    // Stage 4: e' = 2^16 - p and its digits
    // -----------------------------------------------------------------------

    wire [29:0] product = product_sum_3 + product_carry_3;
    wire [11:0] error   = product[22:11];
    wire [12:0] error_bits = {error, 1'b0};
    reg  [17:0] error_digits;
    integer     k;
    reg  [17:0] digits_4;
    reg  [10:0] seed_4;
    reg  [2:0]  shift_4;

    always @(*) begin
        for (k = 0; k < 6; k = k + 1) begin
            error_digits[3 * k +: 3] = booth_digit(error_bits[2 * k +: 3]);
        end
    end

    always @(posedge stage_clk[3]) begin
        digits_4 <= error_digits;
        seed_4   <= seed_3;
        shift_4  <= shift_3;
    end

    // -----------------------------------------------------------------------
    // Stage 5: s * (2^16 + e') + 2048 in carry-save form
    // -----------------------------------------------------------------------

    reg  [239:0] newton_rows;
    reg  [13:0]  newton_row;
    reg          newton_negate;
    integer      m;
    reg  [29:0]  newton_sum_5;
    reg  [29:0]  newton_carry_5;
    reg  [2:0]   shift_5;

    always @(*) begin
        newton_rows   = 240'd0;
        newton_negate = 1'b0;
        for (m = 0; m < 6; m = m + 1) begin
            newton_row = booth_row({1'b0, seed_4}, digits_4[3 * m +: 3], 1'b0);
            newton_rows[30 * m +: 30] = {17'd0, newton_row[12:0]} << (2 * m);
            if (m > 0) begin
                newton_rows[30 * m + 2 * m - 2] = newton_negate;
            end
            newton_negate = newton_row[13];
        end
        newton_rows[180 +: 30] = {3'd0, seed_4, 16'd0};
        newton_rows[190] = newton_negate;
        newton_rows[210 +: 30] = OFFSET_NEWTON;
    end

    always @(posedge stage_clk[4]) begin
        {newton_carry_5, newton_sum_5} <= tree8(newton_rows);
        shift_5 <= shift_4;
    end

    // -----------------------------------------------------------------------
    // Stage 6: rm and its digits
    // -----------------------------------------------------------------------

    wire [29:0] newton = newton_sum_5 + newton_carry_5;
    wire [15:0] mantissa_reciprocal = newton[27:12];
    wire [16:0] reciprocal_bits = {mantissa_reciprocal, 1'b0};
    reg  [23:0] reciprocal_digits;
    integer     n;

    always @(*) begin
        for (n = 0; n < 8; n = n + 1) begin
            reciprocal_digits[3 * n +: 3] = booth_digit(reciprocal_bits[2 * n +: 3]);
        end
    end

    always @(posedge stage_clk[5]) begin
        rm        <= mantissa_reciprocal;
        rm_digits <= reciprocal_digits;
        shift     <= shift_5;
    end

endmodule
