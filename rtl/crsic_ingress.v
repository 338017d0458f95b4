// ===========================================================================
// crsic_ingress.v
// Ingress registers, skid buffer and symbol control
// ===========================================================================

module crsic_ingress (
    input  wire          clk,
    input  wire          reset_n,
    input  wire          stop_n,
    input  wire          scan_en,

    input  wire          in_valid,
    output reg           in_ready,
    input  wire [127:0]  in_data,
    input  wire [7:0]    in_tag,

    input  wire          slot,
    input  wire          window_idle,
    input  wire          window_light,
    input  wire          drained,
    input  wire          generator_ready,
    input  wire          status_sent,

    output wire [127:0]  head_data,
    output wire          header_waiting,
    output wire          take_pilot,
    output wire [8:0]    pilot_index,
    output wire          close_now,
    output wire          config_now,
    output wire          header_now,
    output wire          next_pilot,
    output reg  [8:0]    pilot_count,

    output reg  [26:0]   pending_ids,
    output wire [2:0]    active,
    output reg  [2:0]    est_shift,
    output reg  [2:0]    res_shift,
    output reg  [15:0]   load_floor,
    output reg           prev_use,
    output reg  [2:0]    symbol_valid,

    output wire [68:0]   status_word
);

    // -----------------------------------------------------------------------
    // Input registers
    // -----------------------------------------------------------------------
    reg          in_valid_q;
    reg          ready_q;
    reg  [127:0] in_data_q;
    reg  [7:0]   in_tag_q;
    wire         clk_input;

    always @(posedge clk) begin
        in_valid_q <= in_valid;
        ready_q    <= in_ready;
    end

    crsic_clock_gate u_gate_input (
        .clk         (clk),
        .enable      (in_ready),
        .test_enable (scan_en),
        .gated_clk   (clk_input)
    );

    always @(posedge clk_input) begin
        in_data_q <= in_data;
        in_tag_q  <= in_tag;
    end

    wire arrived = in_valid_q & ready_q;

    // -----------------------------------------------------------------------
    // Skid buffer
    // -----------------------------------------------------------------------
    reg  [1:0]   skid_count;
    reg          write_pointer;
    reg          read_pointer;
    reg  [127:0] skid_data_0;
    reg  [127:0] skid_data_1;
    reg  [2:0]   skid_tag_0;
    reg  [2:0]   skid_tag_1;
    wire         clk_skid_0;
    wire         clk_skid_1;
    wire         pop;

    crsic_clock_gate u_gate_skid_0 (
        .clk         (clk),
        .enable      (arrived & ~write_pointer),
        .test_enable (scan_en),
        .gated_clk   (clk_skid_0)
    );

    crsic_clock_gate u_gate_skid_1 (
        .clk         (clk),
        .enable      (arrived & write_pointer),
        .test_enable (scan_en),
        .gated_clk   (clk_skid_1)
    );

    always @(posedge clk_skid_0) begin
        skid_data_0 <= in_data_q;
        skid_tag_0  <= in_tag_q[2:0];
    end

    always @(posedge clk_skid_1) begin
        skid_data_1 <= in_data_q;
        skid_tag_1  <= in_tag_q[2:0];
    end

    always @(posedge clk) begin
        if (!reset_n) begin
            skid_count    <= 2'd0;
            write_pointer <= 1'b0;
            read_pointer  <= 1'b0;
        end else begin
            skid_count    <= skid_count + {1'b0, arrived} - {1'b0, pop};
            write_pointer <= write_pointer ^ arrived;
            read_pointer  <= read_pointer ^ pop;
        end
    end

    wire       head_valid = (skid_count != 2'd0);
    wire [2:0] head_tag   = read_pointer ? skid_tag_1 : skid_tag_0;

    assign head_data = read_pointer ? skid_data_1 : skid_data_0;

    // -----------------------------------------------------------------------
    // Beat decisions
    // -----------------------------------------------------------------------
    reg open;

    wire head_pilot    = (head_tag[1:0] == 2'd0);
    wire head_header   = (head_tag[1:0] == 2'd1);
    wire head_config   = (head_tag[1:0] == 2'd2);
    wire head_reserved = (head_tag[1:0] == 2'd3);
    wire head_last     = head_tag[2];

    wire offered      = slot & head_valid & window_idle;
    wire header_ready = ~open & drained & generator_ready;
    wire take         = offered & (~head_header | header_ready);
    wire drop         = take & (head_reserved | (head_pilot & ~open));
    wire final_beat   = (pilot_count == 9'd399);
    wire clean_close  = take_pilot & final_beat & head_last;

    assign take_pilot     = take & head_pilot & open;
    assign pilot_index    = pilot_count;
    assign close_now      = (take_pilot & (head_last | final_beat)) | (offered & head_header & open);
    assign config_now     = take & head_config;
    assign header_now     = take & head_header;
    assign header_waiting = head_valid & head_header & ~open;
    assign pop            = take;

    // -----------------------------------------------------------------------
    // Ready
    // -----------------------------------------------------------------------
    // A beat is granted only when the window will be free for it when it
    // lands, so that the source, not the skid, absorbs emission stalls.
    // in_valid reaches the ready register through one gate, so that in_ready
    // stays high until a transfer. A grant that waited for the registered
    // transfer would drop every other cycle, and a source paced at three
    // cycles would then lose a cycle on every beat.
    reg started;

    wire [1:0] committed   = skid_count + {1'b0, arrived};
    wire       next_beat   = (skid_count == 2'd0);
    wire [2:0] next_tag    = next_beat ? in_tag_q[2:0] : head_tag;
    wire [7:0] next_tone   = pilot_count[8:1];
    wire       next_double = (next_tone == 8'd2) | (next_tone == 8'd199);
    wire       next_plain  = (next_tag[1:0] == 2'd0) & ~next_tag[2] & ~next_double;
    wire       next_simple = (next_tag[1:0] == 2'd3) | (next_tag[1:0] == 2'd0 & ~open) | (next_plain & open);
    wire       grant_empty = (committed == 2'd0) & window_light;
    wire       grant_one   = (committed == 2'd1) & window_idle & next_simple;
    wire       transfer    = in_ready & in_valid;
    wire       grant       = started & ~transfer & (grant_empty | grant_one);

    // a pilot beat for the next slot, including one landing in the skid now
    assign next_pilot = (~next_beat | arrived) & (next_tag[1:0] == 2'd0) & open;

    always @(posedge clk) begin
        if (!reset_n) begin
            started <= 1'b0;
        end else begin
            started <= 1'b1;
        end
    end

    always @(posedge clk) begin
        in_ready <= stop_n & reset_n & grant;
    end

    // -----------------------------------------------------------------------
    // Symbol state
    // -----------------------------------------------------------------------
    reg        close_error;
    reg        status_kind;
    reg        tones_valid;
    reg [2:0]  state_valid;
    reg [15:0] dropped;
    reg [4:0]  symbol_ns;
    reg [2:0]  symbol_l;
    reg        symbol_ext;
    reg [1:0]  pending_n;
    reg [2:0]  pending_est;
    reg [2:0]  pending_res;
    reg [15:0] pending_floor;
    reg [1:0]  symbol_n;
    reg [26:0] symbol_ids;

    function [2:0] active_of;
        input [1:0] n;
        begin
            active_of = {n[1], n[1] | n[0], 1'b1};
        end
    endfunction

    // header fields and configuration fields
    wire [4:0]  header_ns  = head_data[4:0];
    wire [2:0]  header_l   = head_data[10:8];
    wire        header_ext = head_data[16];
    wire [26:0] config_ids = {head_data[40:32], head_data[24:16], head_data[8:0]};

    // previous CRS symbol
    wire [4:0] ns_next     = (symbol_ns == 5'd19) ? 5'd0 : (symbol_ns + 5'd1);
    wire [2:0] second_l    = header_ext ? 3'd3 : 3'd4;
    wire       after_first = (header_l == second_l) & (symbol_l == 3'd0) & (header_ns == symbol_ns);
    wire       after_last  = (header_l == 3'd0) & (symbol_l == second_l) & (header_ns == ns_next);
    wire       same_cells  = (pending_ids == symbol_ids) & (active_of(pending_n) == active);
    wire       follows     = tones_valid & (after_first | after_last) & (header_ext == symbol_ext) & same_cells;

    // state kept across the header
    wire [2:0] new_active = active_of(pending_n);
    wire [2:0] same_id;
    assign same_id[0] = (pending_ids[8:0]   == symbol_ids[8:0]);
    assign same_id[1] = (pending_ids[17:9]  == symbol_ids[17:9]);
    assign same_id[2] = (pending_ids[26:18] == symbol_ids[26:18]);
    wire [2:0] kept = state_valid & new_active & same_id;

    assign active = active_of(symbol_n);

    always @(posedge clk) begin
        if (!reset_n) begin
            open          <= 1'b0;
            pilot_count   <= 9'd0;
            close_error   <= 1'b0;
            status_kind   <= 1'b0;
            tones_valid   <= 1'b0;
            state_valid   <= 3'd0;
            symbol_valid  <= 3'd0;
            prev_use      <= 1'b0;
            symbol_ns     <= 5'd0;
            symbol_l      <= 3'd0;
            symbol_ext    <= 1'b0;
            pending_ids   <= 27'd0;
            pending_n     <= 2'd0;
            pending_est   <= 3'd0;
            pending_res   <= 3'd0;
            pending_floor <= 16'd0;
            symbol_ids    <= 27'd0;
            symbol_n      <= 2'd0;
            est_shift     <= 3'd0;
            res_shift     <= 3'd0;
            load_floor    <= 16'd0;
        end else begin
            if (take_pilot) begin
                pilot_count <= pilot_count + 9'd1;
            end

            if (close_now) begin
                open        <= 1'b0;
                close_error <= ~clean_close;
                status_kind <= 1'b0;
            end

            if (clean_close) begin
                tones_valid <= 1'b1;
                state_valid <= state_valid | active;
            end

            if (config_now) begin
                status_kind   <= 1'b1;
                pending_ids   <= config_ids;
                pending_n     <= {head_data[49], head_data[48] & ~head_data[49]};
                pending_est   <= head_data[58:56];
                pending_res   <= head_data[66:64];
                pending_floor <= head_data[95:80];
            end

            if (header_now) begin
                open         <= 1'b1;
                pilot_count  <= 9'd0;
                prev_use     <= follows;
                tones_valid  <= 1'b0;
                state_valid  <= kept;
                symbol_valid <= kept;
                symbol_ns    <= header_ns;
                symbol_l     <= header_l;
                symbol_ext   <= header_ext;
                symbol_ids   <= pending_ids;
                symbol_n     <= pending_n;
                est_shift    <= pending_est;
                res_shift    <= pending_res;
                load_floor   <= pending_floor;
            end
        end
    end

    // -----------------------------------------------------------------------
    // Dropped beats
    // -----------------------------------------------------------------------
    always @(posedge clk) begin
        if (!reset_n) begin
            dropped <= 16'd0;
        end else if (status_sent) begin
            dropped <= 16'd0;
        end else if (drop & (dropped != 16'hffff)) begin
            dropped <= dropped + 16'd1;
        end
    end

    // -----------------------------------------------------------------------
    // Status word
    // -----------------------------------------------------------------------
    // {state_valid, n_int, ids, ext_cp, l, ns, dropped, pilots, prev, error, kind}
    assign status_word = status_kind ?
        {state_valid, pending_n, pending_ids, symbol_ext, symbol_l, symbol_ns, dropped, 9'd0, 1'b0, 1'b0, 1'b1} :
        {state_valid, symbol_n, symbol_ids, symbol_ext, symbol_l, symbol_ns, dropped, pilot_count, prev_use, close_error, 1'b0};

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
            assert (!(arrived & (skid_count == 2'd2) & ~pop));
            assert (!(status_sent & drop));
        end
    end

endmodule
