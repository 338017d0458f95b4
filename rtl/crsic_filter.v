// ===========================================================================
// crsic_filter.v
// RB average, estimate and residual recursions
// ===========================================================================

module crsic_filter (
    input  wire          clk,
    input  wire          reset_n,
    input  wire          scan_en,
    input  wire          advance,
    input  wire          phase,

    input  wire          solver_valid,
    input  wire [15:0]   solver_info,
    input  wire [383:0]  solver_est,

    input  wire [2:0]    symbol_valid,
    input  wire [2:0]    active,
    input  wire [2:0]    est_shift,
    input  wire [2:0]    res_shift,

    output wire [2:0]    est_read,
    output wire [2:0]    res_read,
    output wire [7:0]    read_address,
    input  wire [383:0]  est_read_data,
    input  wire [191:0]  res_read_data,
    output wire [2:0]    est_post,
    output wire [7:0]    est_post_address,
    output wire [383:0]  est_post_data,
    output wire [2:0]    res_post,
    output wire [7:0]    res_post_address,
    output wire [191:0]  res_post_data,

    output reg           valid_2,
    output reg  [15:0]   info_2,
    output reg           valid_4,
    output reg  [15:0]   info_4,
    output reg           valid_5,
    output reg  [15:0]   info_5,
    output reg  [383:0]  filtered
);

    // The shifts are held one-hot, so that each shift is one level of
    // and-or gates. rnd(x, k) of the specification is x >>> k plus a carry,
    // the bit below the cut when x is positive or more bits below it are
    // set. The carry goes in at an extra low bit of the sum.
    function [7:0] onehot_of;
        input [2:0] shift;
        begin
            onehot_of = 8'd1 << shift;
        end
    endfunction

    function [16:0] magnitude_step;
        input [15:0] size;
        input [7:0]  onehot;
        integer      n;
        begin
            magnitude_step = {size, 1'b0} & {17{onehot[0]}};
            for (n = 1; n < 8; n = n + 1) begin
                magnitude_step = magnitude_step | ({size >> n, size[n-1]} & {17{onehot[n]}});
            end
        end
    endfunction

    function [17:0] signed_step;
        input [16:0] value;
        input [7:0]  onehot;
        reg   [16:0] below;
        integer      n;
        begin
            signed_step = {value, 1'b0} & {18{onehot[0]}};
            for (n = 1; n < 8; n = n + 1) begin
                below       = value & ((17'd1 << (n - 1)) - 17'd1);
                signed_step = signed_step
                            | ({$signed(value) >>> n, value[n-1] & (~value[16] | (below != 17'd0))} & {18{onehot[n]}});
            end
        end
    endfunction

    genvar g;
    genvar j;
    genvar i;
    genvar k;

    // Stage data registers are split in twelve groups, one per cell and
    // antenna, each with its own clock gate and its own copy of the select
    // and configuration bits, so that no select drives more than one group.
    reg        valid_1;
    reg        valid_3;
    reg [15:0] info_1;
    reg [15:0] info_3;
    reg [2:0]  read_pending;
    wire       clk_info_1;
    wire       clk_info_2;
    wire       clk_info_3;
    wire       clk_info_4;
    wire       clk_info_5;

    always @(posedge clk) begin
        if (!reset_n) begin
            valid_1      <= 1'b0;
            valid_2      <= 1'b0;
            valid_3      <= 1'b0;
            valid_4      <= 1'b0;
            valid_5      <= 1'b0;
            read_pending <= 3'd0;
        end else begin
            read_pending <= est_read;
            if (advance) begin
                valid_1 <= solver_valid;
                valid_2 <= valid_1;
                valid_3 <= valid_2;
                valid_4 <= valid_3;
                valid_5 <= valid_4;
            end
        end
    end

    crsic_clock_gate u_gate_info_1 (
        .clk         (clk),
        .enable      (advance & solver_valid),
        .test_enable (scan_en),
        .gated_clk   (clk_info_1)
    );

    crsic_clock_gate u_gate_info_2 (
        .clk         (clk),
        .enable      (advance & valid_1),
        .test_enable (scan_en),
        .gated_clk   (clk_info_2)
    );

    crsic_clock_gate u_gate_info_3 (
        .clk         (clk),
        .enable      (advance & valid_2),
        .test_enable (scan_en),
        .gated_clk   (clk_info_3)
    );

    crsic_clock_gate u_gate_info_4 (
        .clk         (clk),
        .enable      (advance & valid_3),
        .test_enable (scan_en),
        .gated_clk   (clk_info_4)
    );

    crsic_clock_gate u_gate_info_5 (
        .clk         (clk),
        .enable      (advance & valid_4),
        .test_enable (scan_en),
        .gated_clk   (clk_info_5)
    );

    always @(posedge clk_info_1) begin
        info_1 <= solver_info;
    end

    always @(posedge clk_info_2) begin
        info_2 <= info_1;
    end

    always @(posedge clk_info_3) begin
        info_3 <= info_2;
    end

    always @(posedge clk_info_4) begin
        info_4 <= info_3;
    end

    always @(posedge clk_info_5) begin
        info_5 <= info_4;
    end

    // -----------------------------------------------------------------------
    // Stage 1: solver result
    // -----------------------------------------------------------------------
    // The estimate is only registered here, because the solver's info bits
    // would otherwise select all 384 bits of the RB average.
    wire         clk_first_0;
    wire         clk_first_1;
    wire         read = advance & valid_1 & ~info_1[0] & ~info_1[2];
    wire [407:0] total;

    crsic_clock_gate u_gate_first_0 (
        .clk         (clk),
        .enable      (read & ~info_1[1]),
        .test_enable (scan_en),
        .gated_clk   (clk_first_0)
    );

    crsic_clock_gate u_gate_first_1 (
        .clk         (clk),
        .enable      (read & info_1[1]),
        .test_enable (scan_en),
        .gated_clk   (clk_first_1)
    );

    generate
        for (g = 0; g < 12; g = g + 1) begin : g_stage_1
            reg  [31:0] est;
            reg         port;
            reg         first;
            reg  [31:0] first_0;
            reg  [31:0] first_1;
            wire        clk_stage;

            crsic_clock_gate u_gate (
                .clk         (clk),
                .enable      (advance & solver_valid),
                .test_enable (scan_en),
                .gated_clk   (clk_stage)
            );

            always @(posedge clk_stage) begin
                est   <= solver_est[32*g +: 32];
                port  <= solver_info[1];
                first <= ~solver_info[2];
            end

            always @(posedge clk_first_0) begin
                first_0 <= est;
            end

            always @(posedge clk_first_1) begin
                first_1 <= est;
            end

            // RB sum. A first pilot is added to itself, so that its mean is
            // its own estimate.
            for (i = 0; i < 2; i = i + 1) begin : g_part
                wire [15:0] current = est[16*i +: 16];
                wire [15:0] earlier = first ? current : (port ? first_1[16*i +: 16] : first_0[16*i +: 16]);

                assign total[34*g + 17*i +: 17] = {current[15], current} + {earlier[15], earlier};
            end
        end
    endgenerate

    // -----------------------------------------------------------------------
    // Stage 2: RB average and state read
    // -----------------------------------------------------------------------
    reg  [407:0] total_2;
    wire [383:0] average;

    assign est_read     = {3{read}} & symbol_valid;
    assign res_read     = {3{read}} & symbol_valid;
    assign read_address = {info_1[9:3], info_1[1]};

    always @(posedge clk_info_2) begin
        total_2 <= total;
    end

    // rnd(x, 1) adds the carry only to a positive sum
    generate
        for (k = 0; k < 24; k = k + 1) begin : g_average
            wire [16:0] sum   = total_2[17*k +: 17];
            wire [16:0] above = sum + 17'd1;

            assign average[16*k +: 16] = sum[16] ? sum[16:1] : above[16:1];
        end
    endgenerate

    // Read data holds. The estimate lands in a hold per port, which the
    // second pilot of the RB uses as well. The residual, used again much
    // later by the second pilot, moves to a hold per port at stage 3.
    reg          read_port;
    wire [383:0] est_port_0;
    wire [383:0] est_port_1;
    wire [191:0] fresh_res;

    always @(posedge clk) begin
        if (!reset_n) begin
            read_port <= 1'b0;
        end else if (read) begin
            read_port <= info_1[1];
        end
    end

    generate
        for (g = 0; g < 3; g = g + 1) begin : g_hold
            wire        clk_est_0;
            wire        clk_est_1;
            wire        clk_res;
            reg [127:0] est_0;
            reg [127:0] est_1;
            reg [63:0]  res_hold;

            crsic_clock_gate u_gate_est_0 (
                .clk         (clk),
                .enable      (read_pending[g] & ~read_port),
                .test_enable (scan_en),
                .gated_clk   (clk_est_0)
            );

            crsic_clock_gate u_gate_est_1 (
                .clk         (clk),
                .enable      (read_pending[g] & read_port),
                .test_enable (scan_en),
                .gated_clk   (clk_est_1)
            );

            crsic_clock_gate u_gate_res (
                .clk         (clk),
                .enable      (read_pending[g]),
                .test_enable (scan_en),
                .gated_clk   (clk_res)
            );

            always @(posedge clk_est_0) begin
                est_0 <= est_read_data[128*g +: 128];
            end

            always @(posedge clk_est_1) begin
                est_1 <= est_read_data[128*g +: 128];
            end

            always @(posedge clk_res) begin
                res_hold <= res_read_data[64*g +: 64];
            end

            assign est_port_0[128*g +: 128] = est_0;
            assign est_port_1[128*g +: 128] = est_1;
            assign fresh_res[64*g +: 64]    = res_hold;
        end
    endgenerate

    // -----------------------------------------------------------------------
    // Stage 3: distance to the stored estimate
    // -----------------------------------------------------------------------
    reg  [191:0] old_res_0;
    reg  [191:0] old_res_1;
    wire         clk_old_0;
    wire         clk_old_1;
    wire         pilot_3 = valid_3 & ~info_3[0];
    wire         first_3 = ~info_3[2];
    wire         keep_3  = advance & pilot_3 & first_3 & ~info_3[10];

    // A pilot emitted at an error close is its port's last, so it keeps
    // nothing.
    crsic_clock_gate u_gate_old_0 (
        .clk         (clk),
        .enable      (keep_3 & ~info_3[1]),
        .test_enable (scan_en),
        .gated_clk   (clk_old_0)
    );

    crsic_clock_gate u_gate_old_1 (
        .clk         (clk),
        .enable      (keep_3 & info_3[1]),
        .test_enable (scan_en),
        .gated_clk   (clk_old_1)
    );

    always @(posedge clk_old_0) begin
        old_res_0 <= fresh_res;
    end

    always @(posedge clk_old_1) begin
        old_res_1 <= fresh_res;
    end

    // The step goes on as sign and size. A cell without valid state passes
    // its average on with a zero step.
    wire [383:0] base;
    wire [23:0]  sign;
    wire [383:0] distance;

    generate
        for (g = 0; g < 12; g = g + 1) begin : g_stage_3
            reg  [31:0] average_3;
            reg         port;
            reg         cell_valid;
            wire        clk_stage;

            crsic_clock_gate u_gate (
                .clk         (clk),
                .enable      (advance & valid_2),
                .test_enable (scan_en),
                .gated_clk   (clk_stage)
            );

            always @(posedge clk_stage) begin
                average_3  <= average[32*g +: 32];
                port       <= info_2[1];
                cell_valid <= symbol_valid[g / 4];
            end

            for (i = 0; i < 2; i = i + 1) begin : g_part
                wire [15:0] avg   = average_3[16*i +: 16];
                wire [15:0] prior = port ? est_port_1[32*g + 16*i +: 16] : est_port_0[32*g + 16*i +: 16];
                wire [16:0] delta = {avg[15], avg} - {prior[15], prior};
                wire [16:0] back  = {prior[15], prior} - {avg[15], avg};
                wire [16:0] size  = delta[16] ? back : delta;

                assign base[32*g + 16*i +: 16]     = cell_valid ? prior : avg;
                assign sign[2*g + i]               = cell_valid & delta[16];
                assign distance[32*g + 16*i +: 16] = cell_valid ? size[15:0] : 16'd0;
            end
        end
    endgenerate

    // -----------------------------------------------------------------------
    // Stage 4: estimate recursion
    // -----------------------------------------------------------------------
    // rnd(d, k) = sign(d) ((|d| >> k) + |d|[k-1]), so the recursion is one
    // sum, with the negation of a negative step as complement and carry in
    // at an extra low bit. The result lies between the stored estimate and
    // the average, so it needs no saturation.
    wire [191:0] upper_4;
    wire [383:0] recursion;

    generate
        for (g = 0; g < 12; g = g + 1) begin : g_stage_4
            reg  [31:0] base_4;
            reg  [1:0]  sign_4;
            reg  [31:0] size_4;
            reg  [7:0]  shift;
            wire        clk_stage;

            crsic_clock_gate u_gate (
                .clk         (clk),
                .enable      (advance & valid_3),
                .test_enable (scan_en),
                .gated_clk   (clk_stage)
            );

            always @(posedge clk_stage) begin
                base_4 <= base[32*g +: 32];
                sign_4 <= sign[2*g +: 2];
                size_4 <= distance[32*g +: 32];
                shift  <= onehot_of(est_shift);
            end

            for (i = 0; i < 2; i = i + 1) begin : g_part
                wire [15:0] prior = base_4[16*i +: 16];
                wire [15:0] size  = size_4[16*i +: 16];
                wire [16:0] step  = magnitude_step(size, shift);
                wire [16:0] sum   = {prior, 1'b1} + (step ^ {17{sign_4[i]}});

                assign recursion[32*g + 16*i +: 16] = sum[16:1];
            end

            if (g % 2 == 1) begin : g_upper
                assign upper_4[16*g - 16 +: 32] = size_4;
            end
        end
    endgenerate

    // -----------------------------------------------------------------------
    // Stage 5: estimate write
    // -----------------------------------------------------------------------
    always @(posedge clk_info_5) begin
        filtered <= recursion;
    end

    assign est_post         = {3{advance & valid_5 & ~info_5[0] & info_5[2]}} & active;
    assign est_post_address = {info_5[9:3], info_5[1]};
    assign est_post_data    = filtered;

    // -----------------------------------------------------------------------
    // Residual recursion and write
    // -----------------------------------------------------------------------
    // Second pilots take a side path of stages 4 to 8. Tokens are two stages
    // apart, so one squarer set serves antennas 0 and 2 of all cells from
    // stage 4 and antennas 1 and 3 from stage 5. Its input register takes
    // the first pair from the distance of stage 3 and the second pair from
    // stage 4. Each squarer is a carry-save tree in two parts and a final
    // sum, one stage each, and the final sum also takes the distance to the
    // stored residual.
    function [991:0] carry_save;
        input [991:0] rows;
        input integer count;
        integer       n;
        integer       r;
        reg   [31:0]  a;
        reg   [31:0]  b;
        reg   [31:0]  d;
        begin
            carry_save = 992'd0;
            n          = 0;
            for (r = 0; r + 2 < count; r = r + 3) begin
                a                          = rows[32*r +: 32];
                b                          = rows[32*(r+1) +: 32];
                d                          = rows[32*(r+2) +: 32];
                carry_save[32*n +: 32]     = a ^ b ^ d;
                carry_save[32*(n+1) +: 32] = ((a & b) | (a & d) | (b & d)) << 1;
                n                          = n + 2;
            end
            for (r = count - count % 3; r < count; r = r + 1) begin
                carry_save[32*n +: 32] = rows[32*r +: 32];
                n                      = n + 1;
            end
        end
    endfunction

    reg          second_valid_5;
    reg          second_valid_6;
    reg          second_valid_7;
    reg          second_valid_8;
    reg  [5:0]   half;
    reg  [7:0]   second_address_5;
    reg  [7:0]   second_address_6;
    reg  [7:0]   second_address_7;
    reg  [7:0]   second_address_8;
    reg  [101:0] lower_7;
    wire         clk_second_5;
    wire         clk_second_6;
    wire         clk_second_7;
    wire         clk_second_8;
    wire         clk_lower;
    wire         second_3 = advance & valid_3 & ~info_3[0] & info_3[2];
    wire         pilot_4  = valid_4 & ~info_4[0];
    wire         second_4 = info_4[2];
    wire         move_4   = advance & pilot_4 & second_4;
    wire         tick_a   = move_4 | (advance & second_valid_5);
    wire         tick_b   = advance & (second_valid_5 | second_valid_6);
    wire [101:0] step;

    always @(posedge clk) begin
        if (!reset_n) begin
            second_valid_5 <= 1'b0;
            second_valid_6 <= 1'b0;
            second_valid_7 <= 1'b0;
            second_valid_8 <= 1'b0;
        end else if (advance) begin
            second_valid_5 <= pilot_4 & second_4;
            second_valid_6 <= second_valid_5;
            second_valid_7 <= second_valid_6;
            second_valid_8 <= second_valid_7;
        end
    end

    // Copies of the phase select the antenna pair of each squarer. A second
    // pilot is at stages 4 and 6 in phase 0 and at stages 3, 5 and 7 in
    // phase 1.
    always @(posedge clk) begin
        if (!reset_n) begin
            half <= 6'd0;
        end else begin
            half <= half ^ {6{advance}};
        end
    end

    crsic_clock_gate u_gate_second_5 (
        .clk         (clk),
        .enable      (move_4),
        .test_enable (scan_en),
        .gated_clk   (clk_second_5)
    );

    always @(posedge clk_second_5) begin
        second_address_5 <= {info_4[9:3], info_4[1]};
    end

    crsic_clock_gate u_gate_second_6 (
        .clk         (clk),
        .enable      (advance & second_valid_5),
        .test_enable (scan_en),
        .gated_clk   (clk_second_6)
    );

    always @(posedge clk_second_6) begin
        second_address_6 <= second_address_5;
    end

    crsic_clock_gate u_gate_second_7 (
        .clk         (clk),
        .enable      (advance & second_valid_6),
        .test_enable (scan_en),
        .gated_clk   (clk_second_7)
    );

    always @(posedge clk_second_7) begin
        second_address_7 <= second_address_6;
    end

    crsic_clock_gate u_gate_lower (
        .clk         (clk),
        .enable      (advance & second_valid_6),
        .test_enable (scan_en),
        .gated_clk   (clk_lower)
    );

    always @(posedge clk_lower) begin
        lower_7 <= step;
    end

    crsic_clock_gate u_gate_second_8 (
        .clk         (clk),
        .enable      (advance & second_valid_7),
        .test_enable (scan_en),
        .gated_clk   (clk_second_8)
    );

    always @(posedge clk_second_8) begin
        second_address_8 <= second_address_7;
    end

    generate
        for (j = 0; j < 6; j = j + 1) begin : g_square
            wire         clk_input;
            wire         clk_part_a;
            wire         clk_part_b;
            wire         clk_result;
            reg  [31:0]  square_in;
            reg  [159:0] part_a;
            reg          high_a;
            reg  [63:0]  part_b;
            reg          high_b;
            reg          port_b;
            reg          valid_b;
            reg  [15:0]  prior_b;
            reg  [16:0]  step_8;
            reg  [16:0]  lower_8;
            reg  [31:0]  prior_8;
            reg  [7:0]   shift_8;
            wire [15:0]  real_part = square_in[15:0];
            wire [15:0]  imag_part = square_in[31:16];
            wire [991:0] rows;

            crsic_clock_gate u_gate_input (
                .clk         (clk),
                .enable      (second_3 | move_4),
                .test_enable (scan_en),
                .gated_clk   (clk_input)
            );

            always @(posedge clk_input) begin
                square_in <= half[j] ? distance[64*j +: 32] : upper_4[32*j +: 32];
            end

            // x^2 as the sum of x[i] (1 + 4 (x >> (i + 1))) 2^(2i), with the
            // rounding constant of rnd(., 14) as one more row
            for (i = 0; i < 15; i = i + 1) begin : g_row
                wire [31:0] real_row = ((({17'd0, real_part[14:0]} >> (i + 1)) << (2*i + 2)) | (32'd1 << (2*i)));
                wire [31:0] imag_row = ((({17'd0, imag_part[14:0]} >> (i + 1)) << (2*i + 2)) | (32'd1 << (2*i)));

                assign rows[64*i +: 32]    = real_part[i] ? real_row : 32'd0;
                assign rows[64*i+32 +: 32] = imag_part[i] ? imag_row : 32'd0;
            end

            assign rows[960 +: 32] = 32'd8192;

            wire [991:0] level_1 = carry_save(rows, 31);
            wire [991:0] level_2 = carry_save(level_1, 21);
            wire [991:0] level_3 = carry_save(level_2, 14);
            wire [991:0] level_4 = carry_save(level_3, 10);
            wire [991:0] level_5 = carry_save(level_4, 7);

            crsic_clock_gate u_gate_part_a (
                .clk         (clk),
                .enable      (tick_a),
                .test_enable (scan_en),
                .gated_clk   (clk_part_a)
            );

            always @(posedge clk_part_a) begin
                part_a <= level_5[159:0];
                high_a <= real_part[15] | imag_part[15];
            end

            wire [991:0] level_6  = carry_save({832'd0, part_a}, 5);
            wire [991:0] level_7  = carry_save(level_6, 4);
            wire [991:0] level_8  = carry_save(level_7, 3);
            wire [31:0]  old_pair = port_b ? old_res_1[32*j +: 32] : old_res_0[32*j +: 32];
            wire [31:0]  old_next = second_address_5[0] ? old_res_1[32*j +: 32] : old_res_0[32*j +: 32];

            crsic_clock_gate u_gate_part_b (
                .clk         (clk),
                .enable      (tick_b),
                .test_enable (scan_en),
                .gated_clk   (clk_part_b)
            );

            always @(posedge clk_part_b) begin
                part_b  <= level_8[63:0];
                high_b  <= high_a;
                port_b  <= second_address_5[0];
                valid_b <= symbol_valid[j / 2];
                prior_b <= half[j] ? old_next[15:0] : old_next[31:16];
            end

            // stages 6 and 7: rnd(., 14) with saturation, less the stored
            // residual, zero for a cell without valid state. The distance is
            // the sum less the residual at bit 14, or 65535 less the residual
            // when the square saturates.
            wire [31:0] sum       = part_b[31:0] + part_b[63:32];
            wire [31:0] minus     = ~{2'd0, prior_b, 14'd0};
            wire [31:0] bits      = part_b[31:0] ^ part_b[63:32] ^ minus;
            wire [31:0] carries   = ((part_b[31:0] & part_b[63:32]) | (part_b[31:0] & minus) | (part_b[63:32] & minus)) << 1;
            wire [31:0] less      = bits + {carries[31:1], 1'b1};
            wire        saturated = high_b | (sum[31:30] != 2'd0);
            wire [16:0] delta     = saturated ? {1'b0, ~prior_b} : less[30:14];

            assign step[17*j +: 17] = valid_b ? delta : 17'd0;

            crsic_clock_gate u_gate_result (
                .clk         (clk),
                .enable      (advance & second_valid_7),
                .test_enable (scan_en),
                .gated_clk   (clk_result)
            );

            always @(posedge clk_result) begin
                lower_8 <= lower_7[17*j +: 17];
                step_8  <= step[17*j +: 17];
                prior_8 <= valid_b ? old_pair : 32'd0;
                shift_8 <= onehot_of(res_shift);
            end

            // stage 8: residual recursion and write
            for (i = 0; i < 2; i = i + 1) begin : g_residual
                wire [15:0] prior  = prior_8[16*i +: 16];
                wire [16:0] change = (i == 0) ? lower_8 : step_8;
                wire [17:0] moved  = signed_step(change, shift_8);
                wire [16:0] result = {prior, 1'b1} + {moved[16:1], moved[0]};

                assign res_post_data[32*j + 16*i +: 16] = result[16:1];
            end
        end
    endgenerate

    // The write is posted at stage 8 because the reads at stage -2 and at
    // stage 1 after the solver then leave a free cycle for it at any solver
    // latency.
    assign res_post         = {3{advance & second_valid_8}} & active;
    assign res_post_address = second_address_8;

    // -----------------------------------------------------------------------
    // Checks
    // -----------------------------------------------------------------------
    // A first pilot replaces its port's hold only after the port's previous
    // second pilot has passed stage 6, and the squarers serve one stage a
    // cycle. The copies of the phase pick the pair that the stage holds.
    wire second_port_5 = second_address_5[0];
    wire second_port_6 = second_address_6[0];
    wire second_busy_0 = (pilot_4 & second_4 & ~info_4[1]) | (second_valid_5 & ~second_port_5) | (second_valid_6 & ~second_port_6);
    wire second_busy_1 = (pilot_4 & second_4 & info_4[1]) | (second_valid_5 & second_port_5) | (second_valid_6 & second_port_6);

    // Shift mode loads every gated register, so the relations checked
    // here hold again only after a reset has acted.
    reg  checks_armed;
    wire checking = reset_n & checks_armed & ~scan_en;

    always @(posedge clk) begin
        if (scan_en) begin
            checks_armed <= 1'b0;
        end else if (!reset_n) begin
            checks_armed <= 1'b1;
        end
    end

    always @(posedge clk) begin
        if (checking) begin
            assert (!(keep_3 & ~info_3[1] & second_busy_0));
            assert (!(keep_3 & info_3[1] & second_busy_1));
            assert (!(valid_4 & second_valid_5));
            assert (half == {6{phase}});
            assert (!(second_3 & ~phase));
            assert (!(move_4 & phase));
            assert (!(second_valid_5 & ~phase));
        end
    end

endmodule
