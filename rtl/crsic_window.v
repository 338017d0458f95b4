// ===========================================================================
// crsic_window.v
// Three-tone windows, emission order and solver input stage
// ===========================================================================

module crsic_window (
    input  wire          clk,
    input  wire          reset_n,
    input  wire          scan_en,
    input  wire          advance,
    input  wire          slot,

    input  wire [127:0]  head_data,
    input  wire          take_pilot,
    input  wire [8:0]    pilot_index,
    input  wire          close_now,
    input  wire          config_now,
    input  wire          next_pilot,
    input  wire [8:0]    pilot_count,
    input  wire          prev_use,
    input  wire [2:0]    active,
    input  wire [23:0]   current_bits,
    input  wire [23:0]   previous_bits,
    input  wire          token_done,

    output wire          window_idle,
    output wire          window_light,
    output wire          status_sent,
    output wire          pipeline_empty,

    output wire          emit_pilot,
    output wire          emit_port,
    output wire [7:0]    emit_tone,

    output wire          prev_read,
    input  wire [255:0]  tone_read_data,
    output wire          tone_post,
    output wire          tone_post_port,
    output wire [7:0]    tone_post_address,
    output wire [127:0]  tone_post_data,

    output reg           token_valid,
    output reg  [15:0]   token_info,
    output reg  [2:0]    token_active,
    output reg           token_prev,
    output reg  [23:0]   token_pilot,
    output wire [511:0]  token_y
);

    // -----------------------------------------------------------------------
    // Tone windows
    // -----------------------------------------------------------------------
    reg  [127:0] port0_tone0;
    reg  [127:0] port0_tone1;
    reg  [127:0] port0_tone2;
    reg  [127:0] port1_tone0;
    reg  [127:0] port1_tone1;
    reg  [127:0] port1_tone2;
    wire         clk_window_0;
    wire         clk_window_1;

    crsic_clock_gate u_gate_window_0 (
        .clk         (clk),
        .enable      (take_pilot & ~pilot_index[0]),
        .test_enable (scan_en),
        .gated_clk   (clk_window_0)
    );

    crsic_clock_gate u_gate_window_1 (
        .clk         (clk),
        .enable      (take_pilot & pilot_index[0]),
        .test_enable (scan_en),
        .gated_clk   (clk_window_1)
    );

    always @(posedge clk_window_0) begin
        port0_tone0 <= port0_tone1;
        port0_tone1 <= port0_tone2;
        port0_tone2 <= head_data;
    end

    always @(posedge clk_window_1) begin
        port1_tone0 <= port1_tone1;
        port1_tone1 <= port1_tone2;
        port1_tone2 <= head_data;
    end

    // -----------------------------------------------------------------------
    // Emission order
    // -----------------------------------------------------------------------
    reg        second_pending;
    reg        second_port;
    reg        second_end;
    reg        close_pending_0;
    reg        close_pending_1;
    reg        status_pending;

    wire [7:0] tone        = pilot_index[8:1];
    wire       tone_first  = (tone == 8'd2);
    wire       tone_end    = (tone == 8'd199);
    wire [8:0] count_after = pilot_count + {8'd0, take_pilot};
    wire [7:0] tones_0     = count_after[8:1] + {7'd0, count_after[0]};
    wire [7:0] tones_1     = count_after[8:1];
    wire [7:0] held_0      = pilot_count[8:1] + {7'd0, pilot_count[0]};
    wire [7:0] held_1      = pilot_count[8:1];

    wire emit_second = slot & second_pending;
    wire emit_close0 = slot & ~second_pending & close_pending_0;
    wire emit_close1 = slot & ~second_pending & ~close_pending_0 & close_pending_1;
    wire emit_status = slot & ~second_pending & ~close_pending_0 & ~close_pending_1 & status_pending;
    wire emit_normal = take_pilot & (tone >= 8'd2);
    wire emit        = emit_second | emit_close0 | emit_close1 | emit_status | emit_normal;

    assign window_idle  = ~(second_pending | close_pending_0 | close_pending_1 | status_pending);
    assign window_light = ({2'd0, second_pending} + {2'd0, close_pending_0}
                         + {2'd0, close_pending_1} + {2'd0, status_pending}) <= 3'd1;
    assign status_sent  = emit_status;

    always @(posedge clk) begin
        if (!reset_n) begin
            second_pending  <= 1'b0;
            second_port     <= 1'b0;
            second_end      <= 1'b0;
            close_pending_0 <= 1'b0;
            close_pending_1 <= 1'b0;
            status_pending  <= 1'b0;
        end else begin
            if (emit_second) begin
                second_pending <= 1'b0;
            end else if (emit_normal & (tone_first | tone_end)) begin
                second_pending <= 1'b1;
                second_port    <= pilot_index[0];
                second_end     <= tone_end;
            end

            if (emit_close0) begin
                close_pending_0 <= 1'b0;
            end else if (close_now) begin
                close_pending_0 <= (tones_0 >= 8'd3) & (tones_0 <= 8'd199);
            end

            if (emit_close1) begin
                close_pending_1 <= 1'b0;
            end else if (close_now) begin
                close_pending_1 <= (tones_1 >= 8'd3) & (tones_1 <= 8'd199);
            end

            if (emit_status) begin
                status_pending <= 1'b0;
            end else if (close_now | config_now) begin
                status_pending <= 1'b1;
            end
        end
    end

    // token of the slot
    reg        pick_port;
    reg  [7:0] pick_tone;
    reg  [1:0] pick_offset;
    reg        slot_port;
    reg  [7:0] slot_tone;
    reg  [1:0] slot_offset;

    always @(*) begin
        if (second_pending) begin
            pick_port   = second_port;
            pick_tone   = second_end ? 8'd199 : 8'd1;
            pick_offset = second_end ? 2'd2 : 2'd1;
        end else if (close_pending_0) begin
            pick_port   = 1'b0;
            pick_tone   = held_0 - 8'd1;
            pick_offset = 2'd2;
        end else if (close_pending_1) begin
            pick_port   = 1'b1;
            pick_tone   = held_1 - 8'd1;
            pick_offset = 2'd2;
        end else if (tone_first) begin
            pick_port   = pilot_index[0];
            pick_tone   = 8'd0;
            pick_offset = 2'd0;
        end else begin
            pick_port   = pilot_index[0];
            pick_tone   = tone - 8'd1;
            pick_offset = 2'd1;
        end
    end

    // The choice is registered every cycle. Its inputs change only in slot
    // cycles, and slots are never adjacent, so the register holds the
    // choice of the current state in every slot, and the memory addresses
    // of the slot start from it.
    always @(posedge clk) begin
        slot_port   <= pick_port;
        slot_tone   <= pick_tone;
        slot_offset <= pick_offset;
    end

    // Whether the next slot emits a pilot is known a cycle ahead, so that
    // the memory reads of the slot start from a register.
    reg  pilot_ahead;
    wire pilot_next = second_pending | close_pending_0 | close_pending_1
                    | (~status_pending & next_pilot & (tone >= 8'd2));

    always @(posedge clk) begin
        if (!reset_n) begin
            pilot_ahead <= 1'b0;
        end else begin
            pilot_ahead <= pilot_next;
        end
    end

    assign emit_pilot = slot & pilot_ahead;
    assign emit_port  = slot_port;
    assign emit_tone  = slot_tone;
    assign prev_read  = emit_pilot & prev_use;

    // -----------------------------------------------------------------------
    // Window output register
    // -----------------------------------------------------------------------
    reg        chosen_valid;
    reg        chosen_status;
    reg        chosen_error;
    reg        chosen_port;
    reg  [7:0] chosen_tone;
    reg  [1:0] chosen_offset;
    wire       clk_chosen;

    always @(posedge clk) begin
        if (!reset_n) begin
            chosen_valid <= 1'b0;
        end else begin
            chosen_valid <= emit | (chosen_valid & ~advance);
        end
    end

    crsic_clock_gate u_gate_chosen (
        .clk         (clk),
        .enable      (emit),
        .test_enable (scan_en),
        .gated_clk   (clk_chosen)
    );

    always @(posedge clk_chosen) begin
        chosen_status <= emit_status;
        chosen_error  <= emit_close0 | emit_close1;
        chosen_port   <= slot_port;
        chosen_tone   <= slot_tone;
        chosen_offset <= slot_offset;
    end

    // previous symbol's tone, read before the current tone is posted
    reg         hold_pending;
    reg         hold_port;
    reg [127:0] hold_tone;
    wire        clk_hold;

    always @(posedge clk) begin
        if (!reset_n) begin
            hold_pending <= 1'b0;
        end else begin
            hold_pending <= prev_read;
        end
    end

    always @(posedge clk) begin
        if (!reset_n) begin
            hold_port <= 1'b0;
        end else if (prev_read) begin
            hold_port <= slot_port;
        end
    end

    crsic_clock_gate u_gate_hold (
        .clk         (clk),
        .enable      (hold_pending),
        .test_enable (scan_en),
        .gated_clk   (clk_hold)
    );

    always @(posedge clk_hold) begin
        hold_tone <= hold_port ? tone_read_data[255:128] : tone_read_data[127:0];
    end

    // -----------------------------------------------------------------------
    // Solver input stage
    // -----------------------------------------------------------------------
    // Port 1 lags port 0 by one tone after an odd number of pilot beats, so
    // the bit histories, which move with port 0, are read one place further.
    wire       lag        = chosen_port & pilot_count[0];
    wire [1:0] base       = {1'b0, lag} + 2'd2;
    wire [1:0] index_tone = base - chosen_offset;
    wire       move       = advance & chosen_valid;
    wire       move_pilot = move & ~chosen_status;
    wire       clk_stage;
    wire       clk_tones;

    reg  [127:0] stage_y_0;
    reg  [127:0] stage_y_1;
    reg  [127:0] stage_y_2;

    function [1:0] bits_at;
        input [23:0] bits;
        input [1:0]  which;
        input [1:0]  index;
        begin
            bits_at = bits[{which, index, 1'b0} +: 2];
        end
    endfunction

    wire [23:0] equation_bits;
    genvar e;
    genvar c;
    generate
        for (e = 0; e < 3; e = e + 1) begin : g_equation
            for (c = 0; c < 3; c = c + 1) begin : g_cell
                assign equation_bits[6*e + 2*c +: 2] = bits_at(current_bits, c, base - e);
            end
        end
        for (c = 0; c < 3; c = c + 1) begin : g_previous
            assign equation_bits[18 + 2*c +: 2] = bits_at(previous_bits, c, index_tone);
        end
    endgenerate

    wire [3:0] cancel_bits = {bits_at(current_bits, 2'd2, index_tone), bits_at(current_bits, 2'd1, index_tone)};

    always @(posedge clk) begin
        if (!reset_n) begin
            token_valid <= 1'b0;
        end else if (advance) begin
            token_valid <= chosen_valid;
        end
    end

    crsic_clock_gate u_gate_stage (
        .clk         (clk),
        .enable      (move),
        .test_enable (scan_en),
        .gated_clk   (clk_stage)
    );

    always @(posedge clk_stage) begin
        token_info   <= {cancel_bits, prev_use & ~chosen_status, chosen_error, chosen_tone, chosen_port, chosen_status};
        token_active <= active;
        token_prev   <= prev_use & ~chosen_status;
        token_pilot  <= equation_bits;
    end

    crsic_clock_gate u_gate_tones (
        .clk         (clk),
        .enable      (move_pilot),
        .test_enable (scan_en),
        .gated_clk   (clk_tones)
    );

    always @(posedge clk_tones) begin
        stage_y_0 <= chosen_port ? port1_tone0 : port0_tone0;
        stage_y_1 <= chosen_port ? port1_tone1 : port0_tone1;
        stage_y_2 <= chosen_port ? port1_tone2 : port0_tone2;
    end

    assign token_y = {hold_tone, stage_y_2, stage_y_1, stage_y_0};

    // current tone, posted once its previous-symbol read is out
    reg [127:0] post_tone;

    always @(*) begin
        case (chosen_offset)
            2'd0:    post_tone = chosen_port ? port1_tone0 : port0_tone0;
            2'd1:    post_tone = chosen_port ? port1_tone1 : port0_tone1;
            default: post_tone = chosen_port ? port1_tone2 : port0_tone2;
        endcase
    end

    assign tone_post         = move_pilot;
    assign tone_post_port    = chosen_port;
    assign tone_post_address = chosen_tone;
    assign tone_post_data    = post_tone;

    // -----------------------------------------------------------------------
    // Tokens in flight
    // -----------------------------------------------------------------------
    reg [5:0] in_flight;

    always @(posedge clk) begin
        if (!reset_n) begin
            in_flight <= 6'd0;
        end else begin
            in_flight <= in_flight + {5'd0, emit} - {5'd0, token_done};
        end
    end

    assign pipeline_empty = (in_flight == 6'd0);

    // -----------------------------------------------------------------------
    // Checks
    // -----------------------------------------------------------------------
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
            assert (!(emit_normal & ~window_idle));
            assert (emit_pilot == (emit & ~emit_status));
            assert (!(emit & chosen_valid));
            assert (!(emit & ({slot_port, slot_tone, slot_offset} != {pick_port, pick_tone, pick_offset})));
            assert (!((in_flight == 6'd63) & emit & ~token_done));
            assert (!((in_flight == 6'd0) & token_done & ~emit));
        end
    end

endmodule
