// ===========================================================================
// crsic_filter.v
// RB average, estimate and residual recursions
// ===========================================================================

module crsic_filter (
    input  wire          clk,
    input  wire          reset_n,
    input  wire          scan_en,
    input  wire          advance,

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
    output reg           valid_5,
    output reg  [15:0]   info_5,
    output reg  [383:0]  filtered
);

    // rnd(x, k) of the specification is x >>> k plus this carry, which is
    // the bit below the cut when x is positive or more bits below it are set
    function round_up;
        input [16:0] value;
        input [2:0]  shift;
        reg   [16:0] below;
        reg   [4:0]  cut;
        begin
            cut      = {2'd0, shift} - 5'd1;
            below    = value & ((17'd1 << shift) - 17'd1);
            round_up = (shift != 3'd0) & below[cut]
                     & (~value[16] | ((below & ((17'd1 << cut) - 17'd1)) != 17'd0));
        end
    endfunction

    function [31:0] square_sum;
        input [479:0] rows_re;
        input [479:0] rows_im;
        integer       n;
        begin
            square_sum = 32'd8192;
            for (n = 0; n < 15; n = n + 1) begin
                square_sum = square_sum + rows_re[32*n +: 32] + rows_im[32*n +: 32];
            end
        end
    endfunction

    genvar k;
    genvar c;
    genvar j;
    genvar i;

    reg        valid_1;
    reg        valid_3;
    reg        valid_4;
    reg [15:0] info_1;
    reg [15:0] info_3;
    reg [15:0] info_4;
    reg [2:0]  read_pending;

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

    // -----------------------------------------------------------------------
    // Stage 1: RB average
    // -----------------------------------------------------------------------
    reg  [383:0] first_est_0;
    reg  [383:0] first_est_1;
    reg  [383:0] average_1;
    wire         clk_first_0;
    wire         clk_first_1;
    wire         clk_stage_1;
    wire         pilot_0   = solver_valid & ~solver_info[0];
    wire         first_0   = ~solver_info[2];
    wire [383:0] first_est = solver_info[1] ? first_est_1 : first_est_0;
    wire [383:0] average;

    crsic_clock_gate u_gate_first_0 (
        .clk         (clk),
        .enable      (advance & pilot_0 & first_0 & ~solver_info[1]),
        .test_enable (scan_en),
        .gated_clk   (clk_first_0)
    );

    crsic_clock_gate u_gate_first_1 (
        .clk         (clk),
        .enable      (advance & pilot_0 & first_0 & solver_info[1]),
        .test_enable (scan_en),
        .gated_clk   (clk_first_1)
    );

    always @(posedge clk_first_0) begin
        first_est_0 <= solver_est;
    end

    always @(posedge clk_first_1) begin
        first_est_1 <= solver_est;
    end

    generate
        for (k = 0; k < 24; k = k + 1) begin : g_average
            // rnd(x, 1) adds the carry only to a positive sum
            wire [16:0] sum   = {solver_est[16*k+15], solver_est[16*k +: 16]}
                              + {first_est[16*k+15], first_est[16*k +: 16]};
            wire [16:0] above = {solver_est[16*k+15], solver_est[16*k +: 16]}
                              + {first_est[16*k+15], first_est[16*k +: 16]} + 17'd1;
            wire [15:0] mean  = sum[16] ? sum[16:1] : above[16:1];

            assign average[16*k +: 16] = first_0 ? solver_est[16*k +: 16] : mean;
        end
    endgenerate

    crsic_clock_gate u_gate_stage_1 (
        .clk         (clk),
        .enable      (advance & solver_valid),
        .test_enable (scan_en),
        .gated_clk   (clk_stage_1)
    );

    always @(posedge clk_stage_1) begin
        info_1    <= solver_info;
        average_1 <= average;
    end

    // -----------------------------------------------------------------------
    // Stage 2: state read
    // -----------------------------------------------------------------------
    reg  [383:0] average_2;
    wire         clk_stage_2;
    wire         read = advance & valid_1 & ~info_1[0] & ~info_1[2];

    assign est_read     = {3{read}} & symbol_valid;
    assign res_read     = {3{read}} & symbol_valid;
    assign read_address = {info_1[9:3], info_1[1]};

    crsic_clock_gate u_gate_stage_2 (
        .clk         (clk),
        .enable      (advance & valid_1),
        .test_enable (scan_en),
        .gated_clk   (clk_stage_2)
    );

    always @(posedge clk_stage_2) begin
        info_2    <= info_1;
        average_2 <= average_1;
    end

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
        for (c = 0; c < 3; c = c + 1) begin : g_hold
            wire        clk_est_0;
            wire        clk_est_1;
            wire        clk_res;
            reg [127:0] est_0;
            reg [127:0] est_1;
            reg [63:0]  res_hold;

            crsic_clock_gate u_gate_est_0 (
                .clk         (clk),
                .enable      (read_pending[c] & ~read_port),
                .test_enable (scan_en),
                .gated_clk   (clk_est_0)
            );

            crsic_clock_gate u_gate_est_1 (
                .clk         (clk),
                .enable      (read_pending[c] & read_port),
                .test_enable (scan_en),
                .gated_clk   (clk_est_1)
            );

            crsic_clock_gate u_gate_res (
                .clk         (clk),
                .enable      (read_pending[c]),
                .test_enable (scan_en),
                .gated_clk   (clk_res)
            );

            always @(posedge clk_est_0) begin
                est_0 <= est_read_data[128*c +: 128];
            end

            always @(posedge clk_est_1) begin
                est_1 <= est_read_data[128*c +: 128];
            end

            always @(posedge clk_res) begin
                res_hold <= res_read_data[64*c +: 64];
            end

            assign est_port_0[128*c +: 128] = est_0;
            assign est_port_1[128*c +: 128] = est_1;
            assign fresh_res[64*c +: 64]    = res_hold;
        end
    endgenerate

    // -----------------------------------------------------------------------
    // Stage 3: distance to the stored estimate
    // -----------------------------------------------------------------------
    reg  [383:0] average_3;
    reg  [191:0] old_res_0;
    reg  [191:0] old_res_1;
    wire         clk_stage_3;
    wire         clk_old_0;
    wire         clk_old_1;
    wire         pilot_3 = valid_3 & ~info_3[0];
    wire         first_3 = ~info_3[2];
    wire         keep_3  = advance & pilot_3 & first_3 & ~info_3[10];
    wire [383:0] est_old = info_3[1] ? est_port_1 : est_port_0;

    crsic_clock_gate u_gate_stage_3 (
        .clk         (clk),
        .enable      (advance & valid_2),
        .test_enable (scan_en),
        .gated_clk   (clk_stage_3)
    );

    always @(posedge clk_stage_3) begin
        info_3    <= info_2;
        average_3 <= average_2;
    end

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
        for (k = 0; k < 24; k = k + 1) begin : g_step
            wire        cell_valid = symbol_valid[k / 8];
            wire [15:0] avg        = average_3[16*k +: 16];
            wire [15:0] prior      = est_old[16*k +: 16];
            wire [16:0] delta      = {avg[15], avg} - {prior[15], prior};
            wire [16:0] back       = {prior[15], prior} - {avg[15], avg};
            wire [16:0] size       = delta[16] ? back : delta;

            assign base[16*k +: 16]     = cell_valid ? prior : avg;
            assign sign[k]              = cell_valid & delta[16];
            assign distance[16*k +: 16] = cell_valid ? size[15:0] : 16'd0;
        end
    endgenerate

    // -----------------------------------------------------------------------
    // Stage 4: estimate recursion
    // -----------------------------------------------------------------------
    reg  [383:0] base_4;
    reg  [23:0]  sign_4;
    reg  [383:0] distance_4;
    wire         clk_stage_4;
    wire         pilot_4  = valid_4 & ~info_4[0];
    wire         second_4 = info_4[2];
    wire [383:0] recursion;

    crsic_clock_gate u_gate_stage_4 (
        .clk         (clk),
        .enable      (advance & valid_3),
        .test_enable (scan_en),
        .gated_clk   (clk_stage_4)
    );

    always @(posedge clk_stage_4) begin
        info_4     <= info_3;
        base_4     <= base;
        sign_4     <= sign;
        distance_4 <= distance;
    end

    // rnd(d, k) = sign(d) ((|d| >> k) + |d|[k-1]), so the recursion is one
    // sum, with the negation of a negative step as complement and carry.
    // The result lies between the stored estimate and the average, so it
    // needs no saturation.
    wire [3:0] cut = {1'b0, est_shift} - 4'd1;

    generate
        for (k = 0; k < 24; k = k + 1) begin : g_recursion
            wire [15:0] prior = base_4[16*k +: 16];
            wire [15:0] size  = distance_4[16*k +: 16];
            wire [15:0] part  = size >> est_shift;
            wire        carry = (est_shift != 3'd0) & size[cut];

            assign recursion[16*k +: 16] = prior + (part ^ {16{sign_4[k]}}) + {15'd0, carry ^ sign_4[k]};
        end
    endgenerate

    // -----------------------------------------------------------------------
    // Stage 5: estimate write
    // -----------------------------------------------------------------------
    wire clk_stage_5;

    crsic_clock_gate u_gate_stage_5 (
        .clk         (clk),
        .enable      (advance & valid_4),
        .test_enable (scan_en),
        .gated_clk   (clk_stage_5)
    );

    always @(posedge clk_stage_5) begin
        info_5   <= info_4;
        filtered <= recursion;
    end

    assign est_post         = {3{advance & valid_5 & ~info_5[0] & info_5[2]}} & active;
    assign est_post_address = {info_5[9:3], info_5[1]};
    assign est_post_data    = filtered;

    // -----------------------------------------------------------------------
    // Residual recursion and write
    // -----------------------------------------------------------------------
    // Second pilots take a side path of stages 5 to 8. Tokens are two stages
    // apart, so one squarer set serves antennas 0 and 2 of all cells from
    // stage 4 and antennas 1 and 3 from stage 5. It is split into a
    // carry-save tree and a final addition, one stage each.
    function [991:0] carry_save;
        input [991:0] rows;
        input integer count;
        integer       g;
        integer       n;
        reg   [31:0]  a;
        reg   [31:0]  b;
        reg   [31:0]  d;
        begin
            carry_save = 992'd0;
            n          = 0;
            for (g = 0; g + 2 < count; g = g + 3) begin
                a                          = rows[32*g +: 32];
                b                          = rows[32*(g+1) +: 32];
                d                          = rows[32*(g+2) +: 32];
                carry_save[32*n +: 32]     = a ^ b ^ d;
                carry_save[32*(n+1) +: 32] = ((a & b) | (a & d) | (b & d)) << 1;
                n                          = n + 2;
            end
            for (g = count - count % 3; g < count; g = g + 1) begin
                carry_save[32*n +: 32] = rows[32*g +: 32];
                n                      = n + 1;
            end
        end
    endfunction

    reg          second_valid_5;
    reg          second_valid_6;
    reg          second_valid_7;
    reg          second_valid_8;
    reg          second_port_5;
    reg          second_port_6;
    reg          second_port_7;
    reg  [7:0]   second_address_5;
    reg  [7:0]   second_address_6;
    reg  [7:0]   second_address_7;
    reg  [7:0]   second_address_8;
    reg  [191:0] upper_5;
    reg  [383:0] tree;
    reg  [5:0]   tree_high;
    reg  [95:0]  lower_6;
    reg  [191:0] squared_7;
    reg  [203:0] delta_8;
    reg  [191:0] prior_8;
    wire         clk_second_5;
    wire         clk_second_6;
    wire         clk_second_7;
    wire         clk_second_8;
    wire         clk_tree;
    wire         move_4 = advance & pilot_4 & second_4;
    wire [191:0] square_in;
    wire [191:0] upper;
    wire [383:0] tree_in;
    wire [5:0]   high_in;
    wire [95:0]  squared;

    generate
        for (j = 0; j < 6; j = j + 1) begin : g_square
            wire [991:0] rows;
            wire [15:0]  real_part = square_in[32*j +: 16];
            wire [15:0]  imag_part = square_in[32*j+16 +: 16];

            assign square_in[32*j +: 32] = second_valid_5 ? upper_5[32*j +: 32] : distance_4[64*j +: 32];
            assign upper[32*j +: 32]     = distance_4[64*j+32 +: 32];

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
            wire [991:0] level_6 = carry_save(level_5, 5);
            wire [991:0] level_7 = carry_save(level_6, 4);
            wire [991:0] level_8 = carry_save(level_7, 3);

            assign tree_in[64*j +: 64] = level_8[63:0];
            assign high_in[j]          = real_part[15] | imag_part[15];

            // saturated when a part reaches 2^15 or the sum 2^30
            wire [31:0] sum = tree[64*j +: 32] + tree[64*j+32 +: 32];

            assign squared[16*j +: 16] = (tree_high[j] | (sum[31:30] != 2'd0)) ? 16'hffff : sum[29:14];
        end
    endgenerate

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

    crsic_clock_gate u_gate_tree (
        .clk         (clk),
        .enable      (move_4 | (advance & second_valid_5)),
        .test_enable (scan_en),
        .gated_clk   (clk_tree)
    );

    always @(posedge clk_tree) begin
        tree      <= tree_in;
        tree_high <= high_in;
    end

    crsic_clock_gate u_gate_second_5 (
        .clk         (clk),
        .enable      (move_4),
        .test_enable (scan_en),
        .gated_clk   (clk_second_5)
    );

    always @(posedge clk_second_5) begin
        second_port_5    <= info_4[1];
        second_address_5 <= {info_4[9:3], info_4[1]};
        upper_5          <= upper;
    end

    crsic_clock_gate u_gate_second_6 (
        .clk         (clk),
        .enable      (advance & second_valid_5),
        .test_enable (scan_en),
        .gated_clk   (clk_second_6)
    );

    always @(posedge clk_second_6) begin
        second_port_6    <= second_port_5;
        second_address_6 <= second_address_5;
        lower_6          <= squared;
    end

    crsic_clock_gate u_gate_second_7 (
        .clk         (clk),
        .enable      (advance & second_valid_6),
        .test_enable (scan_en),
        .gated_clk   (clk_second_7)
    );

    generate
        for (j = 0; j < 6; j = j + 1) begin : g_squared
            always @(posedge clk_second_7) begin
                squared_7[32*j +: 16]    <= lower_6[16*j +: 16];
                squared_7[32*j+16 +: 16] <= squared[16*j +: 16];
            end
        end
    endgenerate

    always @(posedge clk_second_7) begin
        second_port_7    <= second_port_6;
        second_address_7 <= second_address_6;
    end

    // stage 7: distance to the stored residual, zero for a cell without
    // valid state
    wire [191:0] res_old = second_port_7 ? old_res_1 : old_res_0;
    wire [191:0] res_base;
    wire [203:0] res_step;

    generate
        for (k = 0; k < 12; k = k + 1) begin : g_res_step
            wire        cell_valid = symbol_valid[k / 4];
            wire [15:0] prior      = res_old[16*k +: 16];
            wire [16:0] delta      = {1'b0, squared_7[16*k +: 16]} - {1'b0, prior};

            assign res_base[16*k +: 16] = cell_valid ? prior : 16'd0;
            assign res_step[17*k +: 17] = cell_valid ? delta : 17'd0;
        end
    endgenerate

    crsic_clock_gate u_gate_second_8 (
        .clk         (clk),
        .enable      (advance & second_valid_7),
        .test_enable (scan_en),
        .gated_clk   (clk_second_8)
    );

    always @(posedge clk_second_8) begin
        second_address_8 <= second_address_7;
        delta_8          <= res_step;
        prior_8          <= res_base;
    end

    // stage 8: residual recursion and write
    // The write is posted here because the reads at stage -2 and at stage 1
    // after the solver then leave a free cycle for it at any solver latency.
    generate
        for (k = 0; k < 12; k = k + 1) begin : g_residual
            wire        [15:0] prior = prior_8[16*k +: 16];
            wire signed [16:0] delta = delta_8[17*k +: 17];
            wire signed [16:0] moved = delta >>> res_shift;

            assign res_post_data[16*k +: 16] = prior + moved[15:0] + {15'd0, round_up(delta, res_shift)};
        end
    endgenerate

    assign res_post         = {3{advance & second_valid_8}} & active;
    assign res_post_address = second_address_8;

    // -----------------------------------------------------------------------
    // Checks
    // -----------------------------------------------------------------------
    // A first pilot replaces its port's hold only after the port's previous
    // second pilot has passed stage 6, and the squarers serve one stage a
    // cycle.
    wire second_busy_0 = (pilot_4 & second_4 & ~info_4[1]) | (second_valid_5 & ~second_port_5) | (second_valid_6 & ~second_port_6);
    wire second_busy_1 = (pilot_4 & second_4 & info_4[1]) | (second_valid_5 & second_port_5) | (second_valid_6 & second_port_6);

    always @(posedge clk) begin
        if (reset_n) begin
            assert (!(keep_3 & ~info_3[1] & second_busy_0));
            assert (!(keep_3 & info_3[1] & second_busy_1));
            assert (!(valid_4 & second_valid_5));
        end
    end

endmodule
