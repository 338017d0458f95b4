// ===========================================================================
// crsic_write_buffer.v
// Two-entry posted write buffer for one SRAM
// ===========================================================================

module crsic_write_buffer (
    input  wire          clk,
    input  wire          reset_n,
    input  wire          scan_en,

    input  wire          post,
    input  wire [7:0]    post_address,
    input  wire [127:0]  post_data,

    input  wire          read,
    input  wire [7:0]    read_address,

    output wire          write,
    output wire [7:0]    write_address,
    output wire [127:0]  write_data,
    output wire          full,
    output wire          full_next,
    output wire          empty
);

    reg  [1:0]   count;
    reg          write_pointer;
    reg          read_pointer;
    reg  [7:0]   address_0;
    reg  [7:0]   address_1;
    reg  [127:0] data_0;
    reg  [127:0] data_1;
    wire         clk_entry_0;
    wire         clk_entry_1;

    // entries
    crsic_clock_gate u_gate_entry_0 (
        .clk         (clk),
        .enable      (post & ~write_pointer),
        .test_enable (scan_en),
        .gated_clk   (clk_entry_0)
    );

    crsic_clock_gate u_gate_entry_1 (
        .clk         (clk),
        .enable      (post & write_pointer),
        .test_enable (scan_en),
        .gated_clk   (clk_entry_1)
    );

    always @(posedge clk_entry_0) begin
        address_0 <= post_address;
        data_0    <= post_data;
    end

    always @(posedge clk_entry_1) begin
        address_1 <= post_address;
        data_1    <= post_data;
    end

    // a write goes out in any cycle without a read
    assign empty         = (count == 2'd0);
    assign full          = (count == 2'd2);
    assign write         = ~empty & ~read;
    assign write_address = read_pointer ? address_1 : address_0;
    assign write_data    = read_pointer ? data_1 : data_0;

    wire [1:0] count_next = count + {1'b0, post} - {1'b0, write};

    assign full_next = (count_next == 2'd2);

    always @(posedge clk) begin
        if (!reset_n) begin
            count         <= 2'd0;
            write_pointer <= 1'b0;
            read_pointer  <= 1'b0;
        end else begin
            count         <= count_next;
            write_pointer <= write_pointer ^ post;
            read_pointer  <= read_pointer ^ write;
        end
    end

    // no request lost, no read of a pending entry
    wire older_pending = (count == 2'd2) & ((read_pointer ? address_0 : address_1) == read_address);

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
            assert (!(post & full));
            assert (!(read & ~empty & (write_address == read_address)));
            assert (!(read & older_pending));
        end
    end

endmodule
