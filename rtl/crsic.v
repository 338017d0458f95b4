// ===========================================================================
// crsic.v
// CRS interference canceller top level
// ===========================================================================

module crsic (
    input  wire          clk,
    input  wire          rst_n,
    input  wire          in_valid,
    output wire          in_ready,
    input  wire [127:0]  in_data,
    input  wire [7:0]    in_tag,
    output wire          out_valid,
    input  wire          out_ready,
    output wire [255:0]  out_data,
    output wire [15:0]   out_tag,
    input  wire          scan_en,
    input  wire [15:0]   scan_in,
    output wire [15:0]   scan_out
);

    // -----------------------------------------------------------------------
    // Memory ports
    // -----------------------------------------------------------------------
    wire [1:0]    tone_enable;
    wire [1:0]    tone_write;
    wire [15:0]   tone_address;
    wire [255:0]  tone_write_data;
    wire [255:0]  tone_read_data;
    wire [2:0]    est_enable;
    wire [2:0]    est_write;
    wire [23:0]   est_address;
    wire [383:0]  est_write_data;
    wire [383:0]  est_read_data;
    wire [2:0]    res_enable;
    wire [2:0]    res_write;
    wire [23:0]   res_address;
    wire [191:0]  res_write_data;
    wire [191:0]  res_read_data;

    // -----------------------------------------------------------------------
    // Reset
    // -----------------------------------------------------------------------
    wire stop_n;
    wire ingress_reset_n;
    wire window_reset_n;
    wire solver_reset_n;
    wire filter_reset_n;
    wire egress_reset_n;

    crsic_reset u_reset (
        .clk             (clk),
        .rst_n           (rst_n),
        .stop_n          (stop_n),
        .ingress_reset_n (ingress_reset_n),
        .window_reset_n  (window_reset_n),
        .solver_reset_n  (solver_reset_n),
        .filter_reset_n  (filter_reset_n),
        .egress_reset_n  (egress_reset_n)
    );

    // -----------------------------------------------------------------------
    // Advance and phase
    // -----------------------------------------------------------------------
    wire skid_busy;
    wire buffer_full;
    wire advance = ~skid_busy & ~buffer_full;
    reg  phase;
    wire slot = advance & ~phase;

    always @(posedge clk) begin
        if (!window_reset_n) begin
            phase <= 1'b0;
        end else begin
            phase <= phase ^ advance;
        end
    end

    // -----------------------------------------------------------------------
    // Ingress
    // -----------------------------------------------------------------------
    wire          window_idle;
    wire          window_light;
    wire          pipeline_empty;
    wire          buffers_empty;
    wire          generator_ready;
    wire          status_sent;
    wire [127:0]  head_data;
    wire          header_waiting;
    wire          take_pilot;
    wire [8:0]    pilot_index;
    wire          close_now;
    wire          config_now;
    wire          header_now;
    wire          next_pilot;
    wire [8:0]    pilot_count;
    wire [26:0]   pending_ids;
    wire [2:0]    active;
    wire [2:0]    est_shift;
    wire [2:0]    res_shift;
    wire [15:0]   load_floor;
    wire          prev_use;
    wire [2:0]    symbol_valid;
    wire [68:0]   status_word;

    crsic_ingress u_ingress (
        .clk             (clk),
        .reset_n         (ingress_reset_n),
        .stop_n          (stop_n),
        .scan_en         (scan_en),
        .in_valid        (in_valid),
        .in_ready        (in_ready),
        .in_data         (in_data),
        .in_tag          (in_tag),
        .slot            (slot),
        .window_idle     (window_idle),
        .window_light    (window_light),
        .drained         (pipeline_empty & buffers_empty),
        .generator_ready (generator_ready),
        .status_sent     (status_sent),
        .head_data       (head_data),
        .header_waiting  (header_waiting),
        .take_pilot      (take_pilot),
        .pilot_index     (pilot_index),
        .close_now       (close_now),
        .config_now      (config_now),
        .header_now      (header_now),
        .next_pilot      (next_pilot),
        .pilot_count     (pilot_count),
        .pending_ids     (pending_ids),
        .active          (active),
        .est_shift       (est_shift),
        .res_shift       (res_shift),
        .load_floor      (load_floor),
        .prev_use        (prev_use),
        .symbol_valid    (symbol_valid),
        .status_word     (status_word)
    );

    // -----------------------------------------------------------------------
    // Pilot generator
    // -----------------------------------------------------------------------
    wire [23:0] current_bits;
    wire [23:0] previous_bits;

    crsic_pilot_gen u_pilot_gen (
        .clk             (clk),
        .reset_n         (window_reset_n),
        .scan_en         (scan_en),
        .header_waiting  (header_waiting),
        .head_data       (head_data),
        .pending_ids     (pending_ids),
        .header_now      (header_now),
        .step            (take_pilot & ~pilot_index[0]),
        .generator_ready (generator_ready),
        .current_bits    (current_bits),
        .previous_bits   (previous_bits)
    );

    // -----------------------------------------------------------------------
    // Window
    // -----------------------------------------------------------------------
    wire          token_done;
    wire          emit_pilot;
    wire          emit_port;
    wire [7:0]    emit_tone;
    wire          prev_read;
    wire          tone_post;
    wire          tone_post_port;
    wire [7:0]    tone_post_address;
    wire [127:0]  tone_post_data;
    wire          token_valid;
    wire [15:0]   token_info;
    wire [2:0]    token_active;
    wire          token_prev;
    wire [23:0]   token_pilot;
    wire [511:0]  token_y;

    crsic_window u_window (
        .clk               (clk),
        .reset_n           (window_reset_n),
        .scan_en           (scan_en),
        .advance           (advance),
        .slot              (slot),
        .head_data         (head_data),
        .take_pilot        (take_pilot),
        .pilot_index       (pilot_index),
        .close_now         (close_now),
        .config_now        (config_now),
        .next_pilot        (next_pilot),
        .pilot_count       (pilot_count),
        .prev_use          (prev_use),
        .active            (active),
        .current_bits      (current_bits),
        .previous_bits     (previous_bits),
        .token_done        (token_done),
        .window_idle       (window_idle),
        .window_light      (window_light),
        .status_sent       (status_sent),
        .pipeline_empty    (pipeline_empty),
        .emit_pilot        (emit_pilot),
        .emit_port         (emit_port),
        .emit_tone         (emit_tone),
        .prev_read         (prev_read),
        .tone_read_data    (tone_read_data),
        .tone_post         (tone_post),
        .tone_post_port    (tone_post_port),
        .tone_post_address (tone_post_address),
        .tone_post_data    (tone_post_data),
        .token_valid       (token_valid),
        .token_info        (token_info),
        .token_active      (token_active),
        .token_prev        (token_prev),
        .token_pilot       (token_pilot),
        .token_y           (token_y)
    );

    // -----------------------------------------------------------------------
    // Loading and solver
    // -----------------------------------------------------------------------
    wire [2:0]    load_read;
    wire [7:0]    load_read_address;
    wire [47:0]   loading;
    wire          solver_valid;
    wire [15:0]   solver_info;
    wire [383:0]  solver_est;

    crsic_loading u_loading (
        .clk               (clk),
        .reset_n           (filter_reset_n),
        .scan_en           (scan_en),
        .advance           (advance),
        .emit_pilot        (emit_pilot),
        .emit_port         (emit_port),
        .emit_tone         (emit_tone),
        .token_valid       (token_valid),
        .token_info        (token_info),
        .symbol_valid      (symbol_valid),
        .load_floor        (load_floor),
        .load_read         (load_read),
        .load_read_address (load_read_address),
        .res_read_data     (res_read_data),
        .loading           (loading)
    );

    crsic_solver u_solver (
        .clk       (clk),
        .reset_n   (solver_reset_n),
        .scan_en   (scan_en),
        .advance   (advance),
        .in_valid  (token_valid),
        .in_info   (token_info),
        .in_active (token_active),
        .in_prev   (token_prev),
        .in_pilot  (token_pilot),
        .in_y      (token_y),
        .loading   (loading),
        .out_valid (solver_valid),
        .out_info  (solver_info),
        .out_est   (solver_est)
    );

    // -----------------------------------------------------------------------
    // Filter and canceller
    // -----------------------------------------------------------------------
    wire [2:0]    est_read;
    wire [2:0]    filter_read;
    wire [7:0]    filter_read_address;
    wire [2:0]    est_post;
    wire [7:0]    est_post_address;
    wire [383:0]  est_post_data;
    wire [2:0]    res_post;
    wire [7:0]    res_post_address;
    wire [191:0]  res_post_data;
    wire          valid_2;
    wire [15:0]   info_2;
    wire          valid_4;
    wire [15:0]   info_4;
    wire          valid_5;
    wire [15:0]   info_5;
    wire [383:0]  filtered;
    wire          cancel_read;
    wire          cancel_read_port;
    wire [7:0]    cancel_read_address;
    wire          valid_7;
    wire [15:0]   info_7;
    wire [255:0]  result_7;

    crsic_filter u_filter (
        .clk              (clk),
        .reset_n          (filter_reset_n),
        .scan_en          (scan_en),
        .advance          (advance),
        .phase            (phase),
        .solver_valid     (solver_valid),
        .solver_info      (solver_info),
        .solver_est       (solver_est),
        .symbol_valid     (symbol_valid),
        .active           (active),
        .est_shift        (est_shift),
        .res_shift        (res_shift),
        .est_read         (est_read),
        .res_read         (filter_read),
        .read_address     (filter_read_address),
        .est_read_data    (est_read_data),
        .res_read_data    (res_read_data),
        .est_post         (est_post),
        .est_post_address (est_post_address),
        .est_post_data    (est_post_data),
        .res_post         (res_post),
        .res_post_address (res_post_address),
        .res_post_data    (res_post_data),
        .valid_2          (valid_2),
        .info_2           (info_2),
        .valid_4          (valid_4),
        .info_4           (info_4),
        .valid_5          (valid_5),
        .info_5           (info_5),
        .filtered         (filtered)
    );

    crsic_canceller u_canceller (
        .clk                 (clk),
        .reset_n             (filter_reset_n),
        .scan_en             (scan_en),
        .advance             (advance),
        .active              (active),
        .valid_2             (valid_2),
        .info_2              (info_2),
        .valid_4             (valid_4),
        .info_4              (info_4),
        .valid_5             (valid_5),
        .info_5              (info_5),
        .filtered            (filtered),
        .cancel_read         (cancel_read),
        .cancel_read_port    (cancel_read_port),
        .cancel_read_address (cancel_read_address),
        .tone_read_data      (tone_read_data),
        .valid_7             (valid_7),
        .info_7              (info_7),
        .result_7            (result_7)
    );

    // -----------------------------------------------------------------------
    // Egress
    // -----------------------------------------------------------------------
    crsic_egress u_egress (
        .clk         (clk),
        .reset_n     (egress_reset_n),
        .stop_n      (stop_n),
        .scan_en     (scan_en),
        .advance     (advance),
        .valid_7     (valid_7),
        .info_7      (info_7),
        .result_7    (result_7),
        .status_sent (status_sent),
        .status_word (status_word),
        .skid_busy   (skid_busy),
        .token_done  (token_done),
        .out_valid   (out_valid),
        .out_ready   (out_ready),
        .out_data    (out_data),
        .out_tag     (out_tag)
    );

    assign scan_out = 16'd0;

    // -----------------------------------------------------------------------
    // Memory scheduling
    // -----------------------------------------------------------------------
    crsic_memory_control u_memory_control (
        .clk                 (clk),
        .reset_n             (filter_reset_n),
        .scan_en             (scan_en),
        .prev_read           (prev_read),
        .prev_read_port      (emit_port),
        .prev_read_address   (emit_tone),
        .cancel_read         (cancel_read),
        .cancel_read_port    (cancel_read_port),
        .cancel_read_address (cancel_read_address),
        .tone_post           (tone_post),
        .tone_post_port      (tone_post_port),
        .tone_post_address   (tone_post_address),
        .tone_post_data      (tone_post_data),
        .est_read            (est_read),
        .est_read_address    (filter_read_address),
        .est_post            (est_post),
        .est_post_address    (est_post_address),
        .est_post_data       (est_post_data),
        .load_read           (load_read),
        .load_read_address   (load_read_address),
        .filter_read         (filter_read),
        .filter_read_address (filter_read_address),
        .res_post            (res_post),
        .res_post_address    (res_post_address),
        .res_post_data       (res_post_data),
        .buffer_full         (buffer_full),
        .buffers_empty       (buffers_empty),
        .tone_enable         (tone_enable),
        .tone_write          (tone_write),
        .tone_address        (tone_address),
        .tone_write_data     (tone_write_data),
        .est_enable          (est_enable),
        .est_write           (est_write),
        .est_address         (est_address),
        .est_write_data      (est_write_data),
        .res_enable          (res_enable),
        .res_write           (res_write),
        .res_address         (res_address),
        .res_write_data      (res_write_data)
    );

    // -----------------------------------------------------------------------
    // Checks
    // -----------------------------------------------------------------------
    // Shift mode loads every gated register, so the relations checked
    // here hold again only after a reset has acted.
    reg  checks_armed;
    wire checking = window_reset_n & checks_armed & ~scan_en;

    always @(posedge clk) begin
        if (scan_en) begin
            checks_armed <= 1'b0;
        end else if (!window_reset_n) begin
            checks_armed <= 1'b1;
        end
    end

    // Filter reads and canceller tone reads assume an even solver latency.
    always @(posedge clk) begin
        if (checking) begin
            assert (!(solver_valid & phase));
        end
    end

    // tone memories
    crsic_sram_256x128 u_tone_p0 (
        .clk        (clk),
        .enable     (tone_enable[0]),
        .write      (tone_write[0]),
        .address    (tone_address[7:0]),
        .write_data (tone_write_data[127:0]),
        .read_data  (tone_read_data[127:0])
    );

    crsic_sram_256x128 u_tone_p1 (
        .clk        (clk),
        .enable     (tone_enable[1]),
        .write      (tone_write[1]),
        .address    (tone_address[15:8]),
        .write_data (tone_write_data[255:128]),
        .read_data  (tone_read_data[255:128])
    );

    // estimate memories
    crsic_sram_256x128 u_est_c0 (
        .clk        (clk),
        .enable     (est_enable[0]),
        .write      (est_write[0]),
        .address    (est_address[7:0]),
        .write_data (est_write_data[127:0]),
        .read_data  (est_read_data[127:0])
    );

    crsic_sram_256x128 u_est_c1 (
        .clk        (clk),
        .enable     (est_enable[1]),
        .write      (est_write[1]),
        .address    (est_address[15:8]),
        .write_data (est_write_data[255:128]),
        .read_data  (est_read_data[255:128])
    );

    crsic_sram_256x128 u_est_c2 (
        .clk        (clk),
        .enable     (est_enable[2]),
        .write      (est_write[2]),
        .address    (est_address[23:16]),
        .write_data (est_write_data[383:256]),
        .read_data  (est_read_data[383:256])
    );

    // residual memories
    crsic_sram_256x64 u_res_c0 (
        .clk        (clk),
        .enable     (res_enable[0]),
        .write      (res_write[0]),
        .address    (res_address[7:0]),
        .write_data (res_write_data[63:0]),
        .read_data  (res_read_data[63:0])
    );

    crsic_sram_256x64 u_res_c1 (
        .clk        (clk),
        .enable     (res_enable[1]),
        .write      (res_write[1]),
        .address    (res_address[15:8]),
        .write_data (res_write_data[127:64]),
        .read_data  (res_read_data[127:64])
    );

    crsic_sram_256x64 u_res_c2 (
        .clk        (clk),
        .enable     (res_enable[2]),
        .write      (res_write[2]),
        .address    (res_address[23:16]),
        .write_data (res_write_data[191:128]),
        .read_data  (res_read_data[191:128])
    );

endmodule
