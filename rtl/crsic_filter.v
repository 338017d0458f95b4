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

    output reg           valid_3,
    output reg  [15:0]   info_3,
    output reg           valid_4,
    output reg  [15:0]   info_4,
    output reg  [383:0]  filtered
);

    // -----------------------------------------------------------------------
    // Arithmetic
    // -----------------------------------------------------------------------
    // rnd(x, k) of the specification on a 17-bit value
    function signed [16:0] round_shift;
        input signed [16:0] value;
        input        [2:0]  shift;
        reg   signed [17:0] biased;
        reg   signed [17:0] shifted;
        begin
            if (shift == 3'd0) begin
                biased = {value[16], value};
            end else begin
                biased = {value[16], value} + (18'sd1 <<< (shift - 3'd1)) - {17'd0, value[16]};
            end
            shifted     = biased >>> shift;
            round_shift = shifted[16:0];
        end
    endfunction

    function [15:0] saturate_16;
        input signed [17:0] value;
        begin
            if (value > 18'sd32767) begin
                saturate_16 = 16'h7fff;
            end else if (value < -18'sd32768) begin
                saturate_16 = 16'h8000;
            end else begin
                saturate_16 = value[15:0];
            end
        end
    endfunction

    wire pilot_0 = solver_valid & ~solver_info[0];
    wire first_0 = ~solver_info[2];

    // -----------------------------------------------------------------------
    // Stage 1: RB average
    // -----------------------------------------------------------------------
    reg  [383:0] first_est_0;
    reg  [383:0] first_est_1;
    reg          valid_1;
    reg  [15:0]  info_1;
    reg  [383:0] average_1;
    wire         clk_first_0;
    wire         clk_first_1;
    wire         clk_stage_1;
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

    genvar k;
    generate
        for (k = 0; k < 24; k = k + 1) begin : g_average
            wire signed [16:0] sum = {solver_est[16*k+15], solver_est[16*k +: 16]}
                                   + {first_est[16*k+15], first_est[16*k +: 16]};
            wire signed [16:0] mean = round_shift(sum, 3'd1);

            assign average[16*k +: 16] = first_0 ? solver_est[16*k +: 16] : mean[15:0];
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
    reg          valid_2;
    reg  [15:0]  info_2;
    reg  [383:0] average_2;
    reg  [2:0]   read_pending;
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

    // read data hold, one per cell
    wire [383:0] fresh_est;
    wire [191:0] fresh_res;

    genvar c;
    generate
        for (c = 0; c < 3; c = c + 1) begin : g_hold
            wire        clk_hold;
            reg [127:0] est_hold;
            reg [63:0]  res_hold;

            crsic_clock_gate u_gate_hold (
                .clk         (clk),
                .enable      (read_pending[c]),
                .test_enable (scan_en),
                .gated_clk   (clk_hold)
            );

            always @(posedge clk_hold) begin
                est_hold <= est_read_data[128*c +: 128];
                res_hold <= res_read_data[64*c +: 64];
            end

            assign fresh_est[128*c +: 128] = est_hold;
            assign fresh_res[64*c +: 64]   = res_hold;
        end
    endgenerate

    // -----------------------------------------------------------------------
    // Stage 3: estimate recursion
    // -----------------------------------------------------------------------
    reg  [383:0] average_3;
    reg  [383:0] old_est_0;
    reg  [383:0] old_est_1;
    reg  [191:0] old_res_0;
    reg  [191:0] old_res_1;
    wire         clk_stage_3;
    wire         clk_old_0;
    wire         clk_old_1;
    wire         pilot_3 = valid_3 & ~info_3[0];
    wire         first_3 = ~info_3[2];
    wire         keep_3  = advance & pilot_3 & first_3 & ~info_3[10];
    wire [383:0] est_old;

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

    // The second pilot of an RB works from the first pilot's read.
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
        old_est_0 <= fresh_est;
        old_res_0 <= fresh_res;
    end

    always @(posedge clk_old_1) begin
        old_est_1 <= fresh_est;
        old_res_1 <= fresh_res;
    end

    assign est_old = first_3 ? fresh_est : (info_3[1] ? old_est_1 : old_est_0);

    wire [383:0] recursion;
    wire [383:0] distance;

    generate
        for (k = 0; k < 24; k = k + 1) begin : g_recursion
            wire               cell_valid = symbol_valid[k / 8];
            wire signed [15:0] avg  = average_3[16*k +: 16];
            wire signed [15:0] prior = est_old[16*k +: 16];
            wire signed [16:0] step  = {avg[15], avg} - {prior[15], prior};
            wire signed [16:0] moved = round_shift(step, est_shift);
            wire signed [17:0] next  = {prior[15], prior[15], prior} + {moved[16], moved};
            wire        [16:0] size  = step[16] ? -step : step;

            assign recursion[16*k +: 16] = cell_valid ? saturate_16(next) : avg;
            assign distance[16*k +: 16]  = size[15:0];
        end
    endgenerate

    // -----------------------------------------------------------------------
    // Stage 4: estimate write
    // -----------------------------------------------------------------------
    reg  [383:0] distance_4;
    wire         clk_stage_4;
    wire         clk_distance_4;
    wire         pilot_4  = valid_4 & ~info_4[0];
    wire         second_4 = info_4[2];

    crsic_clock_gate u_gate_stage_4 (
        .clk         (clk),
        .enable      (advance & valid_3),
        .test_enable (scan_en),
        .gated_clk   (clk_stage_4)
    );

    always @(posedge clk_stage_4) begin
        info_4   <= info_3;
        filtered <= recursion;
    end

    crsic_clock_gate u_gate_distance_4 (
        .clk         (clk),
        .enable      (advance & pilot_3 & ~first_3),
        .test_enable (scan_en),
        .gated_clk   (clk_distance_4)
    );

    always @(posedge clk_distance_4) begin
        distance_4 <= distance;
    end

    assign est_post         = {3{advance & pilot_4 & second_4}} & active;
    assign est_post_address = {info_4[9:3], info_4[1]};
    assign est_post_data    = filtered;

    // -----------------------------------------------------------------------
    // Stages 5 and 6: residual recursion and write
    // -----------------------------------------------------------------------
    // Tokens are two stages apart, so one set of six squarers serves
    // antennas 0 and 2 at stage 4 and antennas 1 and 3 at stage 5.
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

    reg          valid_5;
    reg          valid_6;
    reg          port_5;
    reg          port_6;
    reg  [7:0]   address_5;
    reg  [7:0]   address_6;
    reg  [95:0]  squared_5;
    reg  [191:0] upper_5;
    reg  [191:0] squared_6;
    wire         clk_stage_5;
    wire         clk_stage_6;
    wire         move_4 = advance & pilot_4 & second_4;
    wire [191:0] square_in;
    wire [191:0] upper;
    wire [95:0]  squared;
    wire [191:0] squared_all;

    genvar j;
    genvar i;
    generate
        for (j = 0; j < 6; j = j + 1) begin : g_square
            wire [479:0] rows_re;
            wire [479:0] rows_im;
            wire [15:0]  real_part = square_in[32*j +: 16];
            wire [15:0]  imag_part = square_in[32*j+16 +: 16];

            assign square_in[32*j +: 32] = valid_5 ? upper_5[32*j +: 32] : distance_4[64*j +: 32];
            assign upper[32*j +: 32]     = distance_4[64*j+32 +: 32];

            // x^2 as the sum of x[i] (1 + 4 (x >> (i + 1))) 2^(2i)
            for (i = 0; i < 15; i = i + 1) begin : g_row
                assign rows_re[32*i +: 32] = real_part[i] ? ((({17'd0, real_part[14:0]} >> (i + 1)) << (2*i + 2)) | (32'd1 << (2*i))) : 32'd0;
                assign rows_im[32*i +: 32] = imag_part[i] ? ((({17'd0, imag_part[14:0]} >> (i + 1)) << (2*i + 2)) | (32'd1 << (2*i))) : 32'd0;
            end

            // saturated early when a part reaches 2^15
            wire [31:0] sum  = square_sum(rows_re, rows_im);
            wire        high = real_part[15] | imag_part[15] | (sum[31:30] != 2'd0);

            assign squared[16*j +: 16] = high ? 16'hffff : sum[29:14];

            assign squared_all[32*j +: 16]    = squared_5[16*j +: 16];
            assign squared_all[32*j+16 +: 16] = squared[16*j +: 16];
        end
    endgenerate

    always @(posedge clk) begin
        if (!reset_n) begin
            valid_1      <= 1'b0;
            valid_2      <= 1'b0;
            valid_3      <= 1'b0;
            valid_4      <= 1'b0;
            valid_5      <= 1'b0;
            valid_6      <= 1'b0;
            read_pending <= 3'd0;
        end else begin
            read_pending <= est_read;
            if (advance) begin
                valid_1 <= solver_valid;
                valid_2 <= valid_1;
                valid_3 <= valid_2;
                valid_4 <= valid_3;
                valid_5 <= pilot_4 & second_4;
                valid_6 <= valid_5;
            end
        end
    end

    crsic_clock_gate u_gate_stage_5 (
        .clk         (clk),
        .enable      (move_4),
        .test_enable (scan_en),
        .gated_clk   (clk_stage_5)
    );

    always @(posedge clk_stage_5) begin
        port_5    <= info_4[1];
        address_5 <= {info_4[9:3], info_4[1]};
        squared_5 <= squared;
        upper_5   <= upper;
    end

    crsic_clock_gate u_gate_stage_6 (
        .clk         (clk),
        .enable      (advance & valid_5),
        .test_enable (scan_en),
        .gated_clk   (clk_stage_6)
    );

    always @(posedge clk_stage_6) begin
        port_6    <= port_5;
        address_6 <= address_5;
        squared_6 <= squared_all;
    end

    wire [191:0] res_old = port_6 ? old_res_1 : old_res_0;

    generate
        for (k = 0; k < 12; k = k + 1) begin : g_residual
            wire               cell_valid = symbol_valid[k / 4];
            wire        [15:0] prior = res_old[16*k +: 16];
            wire signed [16:0] step  = {1'b0, squared_6[16*k +: 16]} - {1'b0, prior};
            wire signed [16:0] moved = round_shift(step, res_shift);
            wire        [16:0] next  = {1'b0, prior} + moved;

            assign res_post_data[16*k +: 16] = cell_valid ? next[15:0] : 16'd0;
        end
    endgenerate

    assign res_post         = {3{advance & valid_6}} & active;
    assign res_post_address = address_6;

    // -----------------------------------------------------------------------
    // Checks
    // -----------------------------------------------------------------------
    // A first pilot replaces its port's hold only after the port's previous
    // second pilot has left stage 6, and never both squarer users at once.
    wire second_busy_0 = (pilot_4 & second_4 & ~info_4[1]) | (valid_5 & ~port_5) | (valid_6 & ~port_6);
    wire second_busy_1 = (pilot_4 & second_4 & info_4[1]) | (valid_5 & port_5) | (valid_6 & port_6);

    always @(posedge clk) begin
        if (reset_n) begin
            assert (!(keep_3 & ~info_3[1] & second_busy_0));
            assert (!(keep_3 & info_3[1] & second_busy_1));
            assert (!(valid_4 & valid_5));
        end
    end

endmodule
