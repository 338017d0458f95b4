// ===========================================================================
// crsic_pilot_gen.v
// Gold sequence pilots of three cells, two symbols
// ===========================================================================

module crsic_pilot_gen (
    input  wire          clk,
    input  wire          reset_n,
    input  wire          scan_en,

    input  wire          header_waiting,
    input  wire [127:0]  head_data,
    input  wire [26:0]   pending_ids,
    input  wire          header_now,
    input  wire          step,

    output reg           generator_ready,
    output reg  [23:0]   current_bits,
    output reg  [23:0]   previous_bits
);

    // -----------------------------------------------------------------------
    // Sequence constants
    // -----------------------------------------------------------------------
    // The x2 register after 1600 + 20 steps is a linear map of c_init. Row i
    // of the map selects the c_init bits whose sum is x2(1620 + i).
    function [960:0] jump_rows;
        input integer steps;
        reg   [960:0] window;
        reg   [30:0]  newest;
        integer       n;
        begin
            for (n = 0; n < 31; n = n + 1) begin
                window[31*n +: 31] = 31'd1 << n;
            end
            for (n = 0; n < steps; n = n + 1) begin
                newest = window[93 +: 31] ^ window[62 +: 31] ^ window[31 +: 31] ^ window[0 +: 31];
                window = {newest, window[960:31]};
            end
            jump_rows = window;
        end
    endfunction

    function [30:0] x1_state;
        input integer steps;
        reg   [30:0] state;
        integer      n;
        begin
            state = 31'd1;
            for (n = 0; n < steps; n = n + 1) begin
                state = {state[3] ^ state[0], state[30:1]};
            end
            x1_state = state;
        end
    endfunction

    localparam [960:0] JUMP     = jump_rows(1620);
    localparam [30:0]  X1_START = x1_state(1620);

    // -----------------------------------------------------------------------
    // c_init and jump sequencer
    // -----------------------------------------------------------------------
    // Cycle 0 forms 7 (ns + 1) + l + 1, cycles 1 to 8 multiply it by 2N + 1
    // for the three cells at once, most significant bit first, and cycles 9
    // to 11 jump one cell each.
    reg         busy;
    reg  [3:0]  cycle_count;
    reg  [2:0]  jump_cell;
    reg  [7:0]  symbol_term;
    reg  [17:0] product_0;
    reg  [17:0] product_1;
    reg  [17:0] product_2;
    reg  [30:0] current_x2_0;
    reg  [30:0] current_x2_1;
    reg  [30:0] current_x2_2;
    reg  [30:0] start_x2_0;
    reg  [30:0] start_x2_1;
    reg  [30:0] start_x2_2;
    reg  [30:0] previous_x2_0;
    reg  [30:0] previous_x2_1;
    reg  [30:0] previous_x2_2;
    reg  [30:0] x1;

    wire [4:0]  header_ns  = head_data[4:0];
    wire [2:0]  header_l   = head_data[10:8];
    wire        header_ncp = ~head_data[16];
    wire [8:0]  id_0       = pending_ids[8:0];
    wire [8:0]  id_1       = pending_ids[17:9];
    wire [8:0]  id_2       = pending_ids[26:18];
    wire [7:0]  ns_plus    = {3'd0, header_ns} + 8'd1;
    wire [7:0]  term       = ns_plus * 8'd7 + {5'd0, header_l} + 8'd1;
    wire        multiplier = symbol_term[7];
    wire        multiply   = busy & (cycle_count >= 4'd1) & (cycle_count <= 4'd8);
    wire        jump       = |jump_cell;

    // the cell of the next jump cycle, one-hot
    always @(posedge clk) begin
        if (!reset_n) begin
            jump_cell <= 3'd0;
        end else begin
            jump_cell <= {3{busy}} & {cycle_count == 4'd10, cycle_count == 4'd9, cycle_count == 4'd8};
        end
    end

    always @(posedge clk) begin
        if (!reset_n) begin
            busy            <= 1'b0;
            cycle_count     <= 4'd0;
            generator_ready <= 1'b0;
        end else if (header_now) begin
            generator_ready <= 1'b0;
        end else if (busy) begin
            cycle_count <= cycle_count + 4'd1;
            if (cycle_count == 4'd11) begin
                busy            <= 1'b0;
                generator_ready <= 1'b1;
            end
        end else if (header_waiting & ~generator_ready) begin
            busy        <= 1'b1;
            cycle_count <= 4'd0;
        end
    end

    wire clk_term;
    wire clk_product;

    crsic_clock_gate u_gate_term (
        .clk         (clk),
        .enable      (busy & (cycle_count <= 4'd8)),
        .test_enable (scan_en),
        .gated_clk   (clk_term)
    );

    always @(posedge clk_term) begin
        symbol_term <= (cycle_count == 4'd0) ? term : {symbol_term[6:0], 1'b0};
    end

    crsic_clock_gate u_gate_product (
        .clk         (clk),
        .enable      (busy & (cycle_count <= 4'd8)),
        .test_enable (scan_en),
        .gated_clk   (clk_product)
    );

    always @(posedge clk_product) begin
        if (!multiply) begin
            product_0 <= 18'd0;
            product_1 <= 18'd0;
            product_2 <= 18'd0;
        end else begin
            product_0 <= {product_0[16:0], 1'b0} + (multiplier ? {8'd0, id_0, 1'b1} : 18'd0);
            product_1 <= {product_1[16:0], 1'b0} + (multiplier ? {8'd0, id_1, 1'b1} : 18'd0);
            product_2 <= {product_2[16:0], 1'b0} + (multiplier ? {8'd0, id_2, 1'b1} : 18'd0);
        end
    end

    // one jump a cycle
    reg  [17:0] jump_product;
    reg  [8:0]  jump_id;
    wire [30:0] cinit = {3'd0, jump_product, jump_id, header_ncp};
    wire [30:0] jumped;

    always @(*) begin
        jump_product = ({18{jump_cell[0]}} & product_0) | ({18{jump_cell[1]}} & product_1) | ({18{jump_cell[2]}} & product_2);
        jump_id      = ({9{jump_cell[0]}} & id_0) | ({9{jump_cell[1]}} & id_1) | ({9{jump_cell[2]}} & id_2);
    end

    genvar row;
    generate
        for (row = 0; row < 31; row = row + 1) begin : g_jump
            assign jumped[row] = ^(cinit & JUMP[31*row +: 31]);
        end
    endgenerate

    // -----------------------------------------------------------------------
    // Sequence registers
    // -----------------------------------------------------------------------
    function [30:0] x2_advance;
        input [30:0] state;
        begin
            x2_advance = {state[4] ^ state[3] ^ state[2] ^ state[1],
                          state[3] ^ state[2] ^ state[1] ^ state[0],
                          state[30:2]};
        end
    endfunction

    function [1:0] bits_of;
        input [30:0] x2;
        input [30:0] x1_now;
        begin
            bits_of = x2[1:0] ^ x1_now[1:0];
        end
    endfunction

    wire [30:0] x1_next = {x1[4] ^ x1[1], x1[3] ^ x1[0], x1[30:2]};

    wire clk_x2_0;
    wire clk_x2_1;
    wire clk_x2_2;
    wire clk_sequence;

    crsic_clock_gate u_gate_x2_0 (
        .clk         (clk),
        .enable      (step | jump_cell[0]),
        .test_enable (scan_en),
        .gated_clk   (clk_x2_0)
    );

    crsic_clock_gate u_gate_x2_1 (
        .clk         (clk),
        .enable      (step | jump_cell[1]),
        .test_enable (scan_en),
        .gated_clk   (clk_x2_1)
    );

    crsic_clock_gate u_gate_x2_2 (
        .clk         (clk),
        .enable      (step | jump_cell[2]),
        .test_enable (scan_en),
        .gated_clk   (clk_x2_2)
    );

    always @(posedge clk_x2_0) begin
        current_x2_0 <= jump ? jumped : x2_advance(current_x2_0);
    end

    always @(posedge clk_x2_1) begin
        current_x2_1 <= jump ? jumped : x2_advance(current_x2_1);
    end

    always @(posedge clk_x2_2) begin
        current_x2_2 <= jump ? jumped : x2_advance(current_x2_2);
    end

    crsic_clock_gate u_gate_sequence (
        .clk         (clk),
        .enable      (step | header_now),
        .test_enable (scan_en),
        .gated_clk   (clk_sequence)
    );

    // The header loads the start of both symbols. Each port 0 tone then
    // shifts its pilot bits into a four-tone history.
    always @(posedge clk_sequence) begin
        if (header_now) begin
            x1            <= X1_START;
            start_x2_0    <= current_x2_0;
            start_x2_1    <= current_x2_1;
            start_x2_2    <= current_x2_2;
            previous_x2_0 <= start_x2_0;
            previous_x2_1 <= start_x2_1;
            previous_x2_2 <= start_x2_2;
        end else begin
            x1            <= x1_next;
            previous_x2_0 <= x2_advance(previous_x2_0);
            previous_x2_1 <= x2_advance(previous_x2_1);
            previous_x2_2 <= x2_advance(previous_x2_2);
            current_bits  <= {current_bits[21:16],  bits_of(current_x2_2, x1),
                              current_bits[13:8],   bits_of(current_x2_1, x1),
                              current_bits[5:0],    bits_of(current_x2_0, x1)};
            previous_bits <= {previous_bits[21:16], bits_of(previous_x2_2, x1),
                              previous_bits[13:8],  bits_of(previous_x2_1, x1),
                              previous_bits[5:0],   bits_of(previous_x2_0, x1)};
        end
    end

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
            assert (!(step & busy));
            assert (jump_cell == ({3{busy}} & {cycle_count == 4'd11, cycle_count == 4'd10, cycle_count == 4'd9}));
        end
    end

endmodule
