// ===========================================================================
// crsic_egress.v
// Output register, skid entries and status queue
// ===========================================================================

module crsic_egress (
    input  wire          clk,
    input  wire          reset_n,
    input  wire          stop_n,
    input  wire          scan_en,
    input  wire          advance,

    input  wire          valid_7,
    input  wire [15:0]   info_7,
    input  wire [255:0]  result_7,

    input  wire          status_sent,
    input  wire [68:0]   status_word,

    output reg           skid_busy,
    output wire          token_done,

    output reg           out_valid,
    input  wire          out_ready,
    output reg  [255:0]  out_data,
    output reg  [15:0]   out_tag
);

    // -----------------------------------------------------------------------
    // Status queue
    // -----------------------------------------------------------------------
    // A status is written when the window emits it and read when it reaches
    // this stage, 49 advances later. The window emits in slots, every second
    // advance, so at most 25 statuses are in flight and the queue is never
    // full when the window emits one.
    //
    // A header waits for the pipeline to drain, so every status in flight
    // carries the header fields that the ingress holds now, and at most one
    // of them is a symbol status. The entries keep the other fields, and the
    // symbol status keeps its pilot count and flags in a register of its own.
    localparam QUEUE_DEPTH = 25;

    wire [49*QUEUE_DEPTH-1:0] queue;
    reg  [4:0]   queue_count;
    reg  [4:0]   queue_write;
    reg  [4:0]   queue_read;
    reg  [10:0]  symbol_fields;
    wire         clk_symbol;
    wire         incoming     = advance & valid_7;
    wire         status_in    = incoming & info_7[0];
    wire         symbol_sent  = status_sent & ~status_word[0];
    wire [48:0]  queue_head   = queue[49*queue_read +: 49];
    wire         status_kind  = queue_head[0];
    wire [68:0]  status       = {queue_head[48:17], status_word[36:28], queue_head[16:1],
                                 status_kind ? 11'd0 : symbol_fields, status_kind};

    genvar q;
    generate
        for (q = 0; q < QUEUE_DEPTH; q = q + 1) begin : g_queue
            wire        clk_entry;
            reg  [48:0] entry;

            crsic_clock_gate u_gate_entry (
                .clk         (clk),
                .enable      (status_sent & (queue_write == q)),
                .test_enable (scan_en),
                .gated_clk   (clk_entry)
            );

            always @(posedge clk_entry) begin
                entry <= {status_word[68:37], status_word[27:12], status_word[0]};
            end

            assign queue[49*q +: 49] = entry;
        end
    endgenerate

    crsic_clock_gate u_gate_symbol (
        .clk         (clk),
        .enable      (symbol_sent),
        .test_enable (scan_en),
        .gated_clk   (clk_symbol)
    );

    always @(posedge clk_symbol) begin
        symbol_fields <= status_word[11:1];
    end

    always @(posedge clk) begin
        if (!reset_n) begin
            queue_count <= 5'd0;
            queue_write <= 5'd0;
            queue_read  <= 5'd0;
        end else begin
            queue_count <= queue_count + {4'd0, status_sent} - {4'd0, status_in};

            if (status_sent) begin
                queue_write <= (queue_write == QUEUE_DEPTH - 1) ? 5'd0 : queue_write + 5'd1;
            end

            if (status_in) begin
                queue_read <= (queue_read == QUEUE_DEPTH - 1) ? 5'd0 : queue_read + 5'd1;
            end
        end
    end

    // -----------------------------------------------------------------------
    // Beat
    // -----------------------------------------------------------------------
    wire         pilot_last = info_7[1] & (info_7[9:2] == 8'd199);
    wire [15:0]  pilot_tag  = {2'd0, info_7[11], info_7[10], pilot_last, info_7[9:2], info_7[1], 2'd0};
    wire [15:0]  status_tag = {3'd0, status[1], 1'b1, 8'd0, 1'b0, 2'd1};
    wire [255:0] status_data;

    // {state_valid, n_int, ids, ext_cp, l, ns, dropped, pilots, prev, error, kind}
    assign status_data = {137'd0,
                          status[68:66], 2'd0, status[65:64],
                          7'd0, status[63:55], 7'd0, status[54:46], 7'd0, status[45:37],
                          4'd0, status[36], status[35:33], 3'd0, status[32:28],
                          status[27:12], 7'd0, status[11:3],
                          12'd0, status[2], status[1], 1'b0, status[0]};

    wire [271:0] beat = info_7[0] ? {status_tag, status_data} : {pilot_tag, result_7};

    // -----------------------------------------------------------------------
    // Skid entries
    // -----------------------------------------------------------------------
    reg  [1:0]   skid_count;
    reg          skid_write;
    reg          skid_read;
    reg  [271:0] skid_0;
    reg  [271:0] skid_1;
    wire         clk_skid_0;
    wire         clk_skid_1;
    wire         skid_push;
    wire         skid_pop;
    wire [271:0] skid_head = skid_read ? skid_1 : skid_0;

    // The entries are written on every incoming beat, pushed or not: a beat
    // that goes straight out lands in a free entry. Their clock gates then
    // do not wait for out_ready, which arrives late in the cycle.
    crsic_clock_gate u_gate_skid_0 (
        .clk         (clk),
        .enable      (incoming & ~skid_write),
        .test_enable (scan_en),
        .gated_clk   (clk_skid_0)
    );

    crsic_clock_gate u_gate_skid_1 (
        .clk         (clk),
        .enable      (incoming & skid_write),
        .test_enable (scan_en),
        .gated_clk   (clk_skid_1)
    );

    always @(posedge clk_skid_0) begin
        skid_0 <= beat;
    end

    always @(posedge clk_skid_1) begin
        skid_1 <= beat;
    end

    // -----------------------------------------------------------------------
    // Output register
    // -----------------------------------------------------------------------
    // out_ready acts on this register and the skid only, so that a stalled
    // beat stays shown. The pipeline sees nothing but the skid occupancy.
    wire taken    = out_valid & out_ready;
    wire can_load = ~out_valid | out_ready;
    wire load     = can_load & (skid_busy | incoming);
    wire clk_out;

    assign skid_push  = incoming & ~(can_load & ~skid_busy);
    assign skid_pop   = load & skid_busy;
    assign token_done = taken;

    // The busy flag is a register of its own, so that the pipeline advance
    // is one gate from flops and out_ready stays within the egress.
    wire [1:0] skid_next = skid_count + {1'b0, skid_push} - {1'b0, skid_pop};

    always @(posedge clk) begin
        if (!reset_n) begin
            out_valid  <= 1'b0;
            skid_count <= 2'd0;
            skid_busy  <= 1'b0;
            skid_write <= 1'b0;
            skid_read  <= 1'b0;
        end else begin
            out_valid  <= stop_n & (load | (out_valid & ~out_ready));
            skid_count <= skid_next;
            skid_busy  <= (skid_next != 2'd0);
            skid_write <= skid_write ^ skid_push;
            skid_read  <= skid_read ^ skid_pop;
        end
    end

    // The gate opens on the pipeline side alone, and out_ready selects
    // between the new beat and the one shown.
    crsic_clock_gate u_gate_out (
        .clk         (clk),
        .enable      (skid_busy | incoming),
        .test_enable (scan_en),
        .gated_clk   (clk_out)
    );

    always @(posedge clk_out) begin
        if (can_load) begin
            {out_tag, out_data} <= skid_busy ? skid_head : beat;
        end
    end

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

    // fields shared by the statuses in flight
    reg       symbol_queued;
    reg [8:0] header_fields;

    always @(posedge clk) begin
        if (!reset_n) begin
            symbol_queued <= 1'b0;
        end else begin
            symbol_queued <= (symbol_queued & ~(status_in & ~status_kind)) | symbol_sent;
        end
    end

    always @(posedge clk) begin
        if (status_sent) begin
            header_fields <= status_word[36:28];
        end
    end

    always @(posedge clk) begin
        if (checking) begin
            assert (!(symbol_sent & symbol_queued & ~(status_in & ~status_kind)));
            assert (!((queue_count != 5'd0) & (status_word[36:28] != header_fields)));
            assert (!(skid_push & (skid_count == 2'd2) & ~skid_pop));
            assert (skid_busy == (skid_count != 2'd0));
            assert (!(status_sent & (queue_count == QUEUE_DEPTH) & ~status_in));
            assert (!(status_in & (queue_count == 5'd0)));
        end
    end

endmodule
