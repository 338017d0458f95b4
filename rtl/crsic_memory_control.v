// ===========================================================================
// crsic_memory_control.v
// Access scheduling of the tone and per-cell memories
// ===========================================================================

module crsic_memory_control (
    input  wire          clk,
    input  wire          reset_n,
    input  wire          scan_en,

    input  wire          prev_read,
    input  wire          prev_read_port,
    input  wire [7:0]    prev_read_address,
    input  wire          cancel_read,
    input  wire          cancel_read_port,
    input  wire [7:0]    cancel_read_address,
    input  wire          tone_post,
    input  wire          tone_post_port,
    input  wire [7:0]    tone_post_address,
    input  wire [127:0]  tone_post_data,

    input  wire [2:0]    est_read,
    input  wire [7:0]    est_read_address,
    input  wire [2:0]    est_post,
    input  wire [7:0]    est_post_address,
    input  wire [383:0]  est_post_data,

    input  wire [2:0]    load_read,
    input  wire [7:0]    load_read_address,
    input  wire [2:0]    filter_read,
    input  wire [7:0]    filter_read_address,
    input  wire [2:0]    res_post,
    input  wire [7:0]    res_post_address,
    input  wire [191:0]  res_post_data,

    output reg           buffer_full,
    output wire          buffers_empty,

    output wire [1:0]    tone_enable,
    output wire [1:0]    tone_write,
    output wire [15:0]   tone_address,
    output wire [255:0]  tone_write_data,
    output wire [2:0]    est_enable,
    output wire [2:0]    est_write,
    output wire [23:0]   est_address,
    output wire [383:0]  est_write_data,
    output wire [2:0]    res_enable,
    output wire [2:0]    res_write,
    output wire [23:0]   res_address,
    output wire [191:0]  res_write_data
);

    wire [7:0] full;
    wire [7:0] full_next;
    wire [7:0] empty;

    assign buffers_empty = &empty;

    // registered, so that the pipeline advance is one gate from flops
    always @(posedge clk) begin
        if (!reset_n) begin
            buffer_full <= 1'b0;
        end else begin
            buffer_full <= |full_next;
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
            assert (buffer_full == |full);
        end
    end

    genvar i;

    // -----------------------------------------------------------------------
    // Tone memories
    // -----------------------------------------------------------------------
    generate
        for (i = 0; i < 2; i = i + 1) begin : g_tone
            wire         prev   = prev_read & (prev_read_port == i);
            wire         cancel = cancel_read & (cancel_read_port == i);
            wire         read   = prev | cancel;
            wire [7:0]   read_address = prev ? prev_read_address : cancel_read_address;
            wire         write;
            wire [7:0]   write_address;
            wire [127:0] write_data;

            crsic_write_buffer u_buffer (
                .clk           (clk),
                .reset_n       (reset_n),
                .scan_en       (scan_en),
                .post          (tone_post & (tone_post_port == i)),
                .post_address  (tone_post_address),
                .post_data     (tone_post_data),
                .read          (read),
                .read_address  (read_address),
                .write         (write),
                .write_address (write_address),
                .write_data    (write_data),
                .full          (full[i]),
                .full_next     (full_next[i]),
                .empty         (empty[i])
            );

            assign tone_enable[i]                = read | write;
            assign tone_write[i]                 = write;
            assign tone_address[8*i +: 8]        = read ? read_address : write_address;
            assign tone_write_data[128*i +: 128] = write_data;

            // one access a cycle
            always @(posedge clk) begin
                if (checking) begin
                    assert (!(prev & cancel));
                    assert (!(read & write));
                end
            end
        end
    endgenerate

    // -----------------------------------------------------------------------
    // Estimate memories
    // -----------------------------------------------------------------------
    generate
        for (i = 0; i < 3; i = i + 1) begin : g_est
            wire         write;
            wire [7:0]   write_address;
            wire [127:0] write_data;

            crsic_write_buffer u_buffer (
                .clk           (clk),
                .reset_n       (reset_n),
                .scan_en       (scan_en),
                .post          (est_post[i]),
                .post_address  (est_post_address),
                .post_data     (est_post_data[128*i +: 128]),
                .read          (est_read[i]),
                .read_address  (est_read_address),
                .write         (write),
                .write_address (write_address),
                .write_data    (write_data),
                .full          (full[2+i]),
                .full_next     (full_next[2+i]),
                .empty         (empty[2+i])
            );

            assign est_enable[i]                = est_read[i] | write;
            assign est_write[i]                 = write;
            assign est_address[8*i +: 8]        = est_read[i] ? est_read_address : write_address;
            assign est_write_data[128*i +: 128] = write_data;

            // one access a cycle
            always @(posedge clk) begin
                if (checking) begin
                    assert (!(est_read[i] & write));
                end
            end
        end
    endgenerate

    // -----------------------------------------------------------------------
    // Residual memories
    // -----------------------------------------------------------------------
    generate
        for (i = 0; i < 3; i = i + 1) begin : g_res
            wire         load   = load_read[i];
            wire         filter = filter_read[i];
            wire         read   = load | filter;
            wire [7:0]   read_address = load ? load_read_address : filter_read_address;
            wire         write;
            wire [7:0]   write_address;
            wire [127:0] write_data;

            crsic_write_buffer u_buffer (
                .clk           (clk),
                .reset_n       (reset_n),
                .scan_en       (scan_en),
                .post          (res_post[i]),
                .post_address  (res_post_address),
                .post_data     ({64'd0, res_post_data[64*i +: 64]}),
                .read          (read),
                .read_address  (read_address),
                .write         (write),
                .write_address (write_address),
                .write_data    (write_data),
                .full          (full[5+i]),
                .full_next     (full_next[5+i]),
                .empty         (empty[5+i])
            );

            assign res_enable[i]              = read | write;
            assign res_write[i]               = write;
            assign res_address[8*i +: 8]      = read ? read_address : write_address;
            assign res_write_data[64*i +: 64] = write_data[63:0];

            // one access a cycle
            always @(posedge clk) begin
                if (checking) begin
                    assert (!(load & filter));
                    assert (!(read & write));
                end
            end
        end
    endgenerate

endmodule
