// ===========================================================================
// crsic_tb.sv
// Self-checking top-level testbench of crsic
// ===========================================================================

`timescale 1ns/1ps

module crsic_tb;

    // -----------------------------------------------------------------------
    // Limits
    // -----------------------------------------------------------------------
    localparam int  MAX_RECORDS    = 65536;
    localparam int  RESET_CYCLES   = 4;
    localparam int  LATENCY_LIMIT  = 64;
    localparam real INTERVAL_LIMIT = 3.0;
    localparam int  STALL_LIMIT    = 5000;
    localparam int  DRAIN_LIMIT    = 1000;
    localparam int  TAIL_CYCLES    = 128;
    localparam int  READY_SLACK    = 16;
    localparam int  SYMBOL_PILOTS  = 400;
    localparam int  PRINT_LIMIT    = 30;
    localparam int  DETAIL_LIMIT   = 5;
    localparam int  ABORT_LIMIT    = 20;
    localparam int  PACE_OFFER     = 3;
    localparam int  TAKE_EDGES     = 3;
    localparam int  HOLD_EDGES     = 6;
    localparam int  BURST_GAP      = 2;
    localparam int  MAX_BURSTS     = MAX_RECORDS / 3;
    localparam int  DRAIN_SLACK    = 16;
    localparam int  SHIFT_TO_RESET = 2;

    localparam int  READY_ALWAYS   = 0;
    localparam int  READY_RANDOM   = 1;
    localparam int  READY_DROP     = 2;

    localparam int  BEAT_PLAIN     = 0;
    localparam int  BEAT_CONFIG    = 1;
    localparam int  BEAT_DOUBLE    = 2;
    localparam int  BEAT_HEADER    = 3;
    localparam int  BEAT_OTHER     = 4;

    // -----------------------------------------------------------------------
    // Ports of the design
    // -----------------------------------------------------------------------
    logic         clk              = 1'b0;
    logic         rst_n            = 1'b0;
    logic         in_valid         = 1'b0;
    logic [7:0]   in_tag           = 8'd0;
    logic [127:0] in_data          = 128'd0;
    logic         ready_pattern    = 1'b0;
    logic         ready_forced_low = 1'b0;
    logic         scan_en          = 1'b0;
    logic [15:0]  scan_in          = 16'd0;

    wire          in_ready;
    wire          out_valid;
    wire          out_ready = ready_pattern & ~ready_forced_low;
    wire  [255:0] out_data;
    wire  [15:0]  out_tag;
    wire  [15:0]  scan_out;

    crsic dut (
        .clk       (clk),
        .rst_n     (rst_n),
        .in_valid  (in_valid),
        .in_ready  (in_ready),
        .in_data   (in_data),
        .in_tag    (in_tag),
        .out_valid (out_valid),
        .out_ready (out_ready),
        .out_data  (out_data),
        .out_tag   (out_tag),
        .scan_en   (scan_en),
        .scan_in   (scan_in),
        .scan_out  (scan_out)
    );

    // -----------------------------------------------------------------------
    // Run settings and case files
    // -----------------------------------------------------------------------
    string        case_name    = "";
    string        ready_name   = "always";
    int           ready_mode   = READY_ALWAYS;
    int           seed         = 1;
    real          period_ns    = 0.904;
    real          half_ns      = 0.452;

    logic [151:0] in_mem  [0:MAX_RECORDS-1];
    logic [295:0] exp_mem [0:MAX_RECORDS-1];
    int           exp_symbol_pilots [0:MAX_RECORDS-1];
    int           in_edge [0:MAX_RECORDS-1];
    int           beat_class [0:MAX_RECORDS-1];
    int           close_burst [0:MAX_RECORDS-1];

    int           burst_first  [0:MAX_BURSTS-1];
    int           burst_limit  [0:MAX_BURSTS-1];
    int           burst_pilots [0:MAX_BURSTS-1];
    int           burst_symbol [0:MAX_BURSTS-1];
    logic [10:0]  burst_header [0:MAX_BURSTS-1];
    bit           burst_done   [0:MAX_BURSTS-1];

    int           in_records   = 0;
    int           in_beats     = 0;
    int           in_resets    = 0;
    int           exp_records  = 0;
    int           exp_beats    = 0;
    int           exp_bounds   = 0;
    int           exp_pilots   = 0;
    bit           full_rate    = 1'b0;
    int           cycle_budget = 0;
    bit           loaded       = 1'b0;

    // -----------------------------------------------------------------------
    // Run state
    // -----------------------------------------------------------------------
    int           cycle            = 0;
    bit           started          = 1'b0;
    bit           finished         = 1'b0;
    bit           armed            = 1'b0;
    bit           rst_prev         = 1'b0;
    int           first_low_edge   = 0;
    int           last_low_edge    = -100;
    bit           ready_awaited    = 1'b0;
    int           ready_deadline   = 0;
    int           ready_high_edges = 0;
    bit           hold_pending     = 1'b0;
    logic [15:0]  hold_tag         = 16'd0;
    logic [255:0] hold_data        = 256'd0;
    int           last_progress    = 0;
    int           last_egress      = 0;

    bit           shifted          = 1'b0;
    bit           shift_reset      = 1'b0;
    int           shifts_seen      = 0;
    int           ignored_beats    = 0;
    bit           offer_open       = 1'b0;
    int           offer_edge       = 0;
    int           last_in_edge     = 0;
    bit           reset_since_in   = 1'b0;
    int           paced_beats      = 0;
    int           worst_wait       = 0;
    int           slow_beats       = 0;

    int           bursts_listed    = 0;
    int           bursts_checked   = 0;
    int           worst_span       = 0;
    int           worst_span_limit = 0;
    int           least_slack      = 0;

    int           in_count         = 0;
    int           out_count        = 0;
    int           exp_ptr          = 0;
    int           resets_seen      = 0;
    int           cut_beats        = 0;

    int           errors           = 0;
    int           printed          = 0;
    int           mismatches       = 0;
    int           detailed         = 0;

    int           pilot_beats      = 0;
    int           status_beats     = 0;
    int           first_pilot_edge = 0;
    int           last_pilot_edge  = 0;
    int           worst_latency    = 0;
    int           latency_count    = 0;
    longint       latency_sum      = 0;
    int           late_pilots      = 0;
    int           status_worst     = 0;
    int           status_timed     = 0;
    int           late_statuses    = 0;
    int           symbol_pilots    = 0;
    int           symbols_closed   = 0;
    int           config_statuses  = 0;
    int           stall_edges      = 0;

    // -----------------------------------------------------------------------
    // Reporting
    // -----------------------------------------------------------------------
    task automatic fail(input string text, input bit always_print = 1'b0);
        errors++;
        if (always_print || printed < PRINT_LIMIT)
            $display("[edge %0d] FAIL %s", cycle, text);
        else if (printed == PRINT_LIMIT)
            $display("[edge %0d] further failures are counted, not printed", cycle);
        if (!always_print)
            printed++;
    endtask

    function automatic string signed_pair(input logic [31:0] word);
        return $sformatf("(%0d,%0d)", $signed(word[15:0]), $signed(word[31:16]));
    endfunction

    function automatic string tag_text(input logic [15:0] tag);
        string text;
        if (tag[1:0] == 2'd1)
            text = $sformatf("status last %0d error %0d prev %0d", tag[11], tag[12], tag[13]);
        else
            text = $sformatf("pilot port %0d tone %0d last %0d error %0d prev %0d",
                             tag[2], tag[10:3], tag[11], tag[12], tag[13]);
        if (tag[1:0] > 2'd1)
            text = {text, $sformatf(" type %0d", tag[1:0])};
        if (tag[15:14] != 2'd0)
            text = {text, $sformatf(" bits15:14 %b", tag[15:14])};
        if (tag[1:0] == 2'd1 && (tag[10:2] != 9'd0))
            text = {text, $sformatf(" port/tone bits %h", tag[10:2])};
        return text;
    endfunction

    // status word fields: index -> low bit, width and name
    function automatic int status_lo(input int field);
        case (field)
            0:       return 0;
            1:       return 2;
            2:       return 3;
            3:       return 16;
            4:       return 32;
            5:       return 48;
            6:       return 56;
            7:       return 59;
            8:       return 64;
            9:       return 80;
            10:      return 96;
            11:      return 112;
            default: return 116;
        endcase
    endfunction

    function automatic int status_width(input int field);
        case (field)
            0:       return 2;
            1:       return 1;
            2:       return 1;
            3:       return 16;
            4:       return 16;
            5:       return 5;
            6:       return 3;
            7:       return 1;
            8:       return 9;
            9:       return 9;
            10:      return 9;
            11:      return 2;
            default: return 3;
        endcase
    endfunction

    function automatic string status_name(input int field);
        case (field)
            0:       return "kind";
            1:       return "error";
            2:       return "prev";
            3:       return "pilots";
            4:       return "dropped";
            5:       return "ns";
            6:       return "l";
            7:       return "ext_cp";
            8:       return "id_serving";
            9:       return "id_int1";
            10:      return "id_int2";
            11:      return "n_int";
            default: return "state_valid";
        endcase
    endfunction

    function automatic logic [255:0] status_field_mask(input int field);
        logic [255:0] mask;
        mask = '0;
        for (int b = 0; b < status_width(field); b++)
            mask[status_lo(field) + b] = 1'b1;
        return mask;
    endfunction

    function automatic logic [255:0] status_reserved_mask();
        logic [255:0] mask;
        mask = '1;
        for (int f = 0; f < 13; f++)
            mask = mask & ~status_field_mask(f);
        return mask;
    endfunction

    function automatic int status_field(input logic [255:0] data, input int field);
        int value;
        value = 0;
        for (int b = 0; b < status_width(field); b++)
            value = value | (int'(data[status_lo(field) + b]) << b);
        return value;
    endfunction

    function automatic string data_text(input logic [15:0] tag, input logic [255:0] data);
        string text;
        if (tag[1:0] == 2'd1) begin
            text = "";
            for (int f = 0; f < 13; f++)
                text = {text, $sformatf("%s %0d ", status_name(f), status_field(data, f))};
            if ((data & status_reserved_mask()) != 256'd0)
                text = {text, "reserved bits set"};
        end else begin
            text = "clean";
            for (int a = 0; a < 4; a++)
                text = {text, " ", signed_pair(data[32*a +: 32])};
            text = {text, " est"};
            for (int a = 0; a < 4; a++)
                text = {text, " ", signed_pair(data[128 + 32*a +: 32])};
        end
        return text;
    endfunction

    function automatic string tag_diff(input logic [15:0] expected, input logic [15:0] actual);
        string text;
        logic [15:0] delta;
        delta = expected ^ actual;
        text = "";
        if (delta[1:0] != 2'd0)   text = {text, " type"};
        if (delta[2])             text = {text, " port"};
        if (delta[10:3] != 8'd0)  text = {text, " tone"};
        if (delta[11])            text = {text, " last"};
        if (delta[12])            text = {text, " error"};
        if (delta[13])            text = {text, " prev"};
        if (delta[15:14] != 2'd0) text = {text, " bits15:14"};
        if ($isunknown(actual))   text = {text, " X"};
        return text;
    endfunction

    function automatic string data_diff(input logic [15:0] tag, input logic [255:0] expected,
                                        input logic [255:0] actual);
        string text;
        string region;
        string part;
        logic [255:0] delta;
        delta = expected ^ actual;
        text = "";
        if (tag[1:0] == 2'd1) begin
            for (int f = 0; f < 13; f++)
                if ((delta & status_field_mask(f)) != 256'd0)
                    text = {text, " ", status_name(f)};
            if ((delta & status_reserved_mask()) != 256'd0)
                text = {text, " reserved"};
        end else begin
            for (int h = 0; h < 16; h++) begin
                region = (h >= 8) ? "est" : "clean";
                part   = (h % 2 == 1) ? "Q" : "I";
                if (delta[16*h +: 16] != 16'd0)
                    text = {text, " ", region, $sformatf(".a%0d.", (h % 8) / 2), part};
            end
        end
        if ($isunknown(actual))
            text = {text, " X"};
        return text;
    endfunction

    function automatic string record_text(input int index);
        logic [295:0] record;
        record = exp_mem[index];
        if (record[295:288] == 8'd1)
            return $sformatf("exp record %0d: reset boundary", index);
        if (record[295:288] != 8'd0)
            return $sformatf("exp record %0d: end of case", index);
        return $sformatf("exp record %0d (ref %0d): %s | %s", index, record[287:272],
                         tag_text(record[271:256]), data_text(record[271:256], record[255:0]));
    endfunction

    // -----------------------------------------------------------------------
    // End of run
    // -----------------------------------------------------------------------
    task automatic finish_run(input string reason);
        real interval;
        if (finished)
            return;
        finished = 1'b1;

        // printed even past the print limit
        if (reason != "") begin
            errors++;
            $display("[edge %0d] FAIL %s", cycle, reason);
        end

        // throughput at full rate
        interval = 0.0;
        if (pilot_beats > 1)
            interval = real'(last_pilot_edge - first_pilot_edge) / real'(pilot_beats - 1);
        if (full_rate && ready_mode == READY_ALWAYS && exp_pilots > 1) begin
            if (pilot_beats < 2)
                fail($sformatf("pilot interval not measured: %0d pilot beats left", pilot_beats));
            else if (interval > INTERVAL_LIMIT)
                fail($sformatf("pilot interval %0.2f cycles above %0.1f with gap 0 and out_ready high",
                               interval, INTERVAL_LIMIT));
            $display("summary: %0.2f cycles per pilot beat at full rate, limit %0.1f", interval, INTERVAL_LIMIT);
        end

        // bursts at the source's pace
        for (int n = 0; n < bursts_listed; n++)
            if (!burst_done[n])
                fail($sformatf("burst of symbol %0d (%0d,%0d) not measured to its close: %0d pilot beats, limit %0d edges",
                               burst_symbol[n], burst_header[n][4:0], burst_header[n][10:8],
                               burst_pilots[n], burst_limit[n]), 1'b1);

        $display("summary: case %s, ready %s, seed %0d, period %0.3f ns, %0d edges",
                 case_name, ready_name, seed, period_ns, cycle);
        $display("summary: ingress %0d of %0d beats, egress %0d beats (%0d pilots, %0d status), %0d of %0d expected",
                 in_count, in_beats, out_count, pilot_beats, status_beats, exp_ptr, exp_records);
        $display("summary: %0d resets, %0d expected beats cut by them, %0d symbols closed, %0d configuration statuses",
                 resets_seen, cut_beats, symbols_closed, config_statuses);
        if (shifts_seen > 0)
            $display("summary: %0d shifts, %0d egress transfers ignored in them", shifts_seen, ignored_beats);
        $display("summary: %0d ingress beats paced after 2 idle cycles or more, worst wait %0d cycles, %0d above their limit",
                 paced_beats, worst_wait, slow_beats);
        if (bursts_checked > 0)
            $display("summary: %0d of %0d bursts checked at the source's pace, worst %0d edges against a limit of %0d, least slack %0d edges",
                     bursts_checked, bursts_listed, worst_span, worst_span_limit, least_slack);
        else
            $display("summary: %0d of %0d bursts checked at the source's pace", bursts_checked, bursts_listed);
        $display("summary: %0d edges with out_valid high and out_ready low", stall_edges);
        $display("summary: %0d mismatching beats, worst latency %0d cycles over %0d pilots (mean %0.2f), %0d above %0d",
                 mismatches, worst_latency, latency_count,
                 (latency_count > 0) ? real'(latency_sum) / real'(latency_count) : 0.0,
                 late_pilots, LATENCY_LIMIT);
        $display("summary: worst status latency %0d cycles over %0d statuses, %0d above %0d",
                 status_worst, status_timed, late_statuses, LATENCY_LIMIT);
        if (case_name == "workload" && ready_mode == READY_ALWAYS && pilot_beats > 1) begin
            $display("FIGURE latency_cycles %0d", worst_latency);
            $display("FIGURE pilot_interval_cycles %0.2f", interval);
        end
        if (bursts_checked > 0)
            $display("FIGURE burst_slack_cycles %0d", least_slack);
        if (errors == 0)
            $display("BENCH PASS");
        else
            $display("BENCH FAIL");
        $finish;
    endtask

    // -----------------------------------------------------------------------
    // Clock
    // -----------------------------------------------------------------------
    initial begin : clock_source
        void'($value$plusargs("period_ns=%f", period_ns));
        half_ns = period_ns / 2.0;
        forever begin
            #(half_ns);
            clk = ~clk;
        end
    end

    // -----------------------------------------------------------------------
    // Case loading
    // -----------------------------------------------------------------------
    // latest transfer of a beat, in edges after the previous transfer
    function automatic int beat_limit(input int previous, input int offer);
        int latest;
        latest = (previous == BEAT_CONFIG || previous == BEAT_DOUBLE) ? HOLD_EDGES : TAKE_EDGES;
        return (offer > latest) ? offer : latest;
    endfunction

    task automatic load_case();
        string in_path;
        string exp_path;
        int    file;
        int    pilots;
        int    gaps;
        int    budget;
        bit    in_symbol;
        bit    closing;
        int    burst;
        bit    held;
        int    symbols;
        logic [10:0] header;
        bit    burst_open;
        bit    burst_paced;
        int    burst_start;
        int    burst_edges;
        logic [151:0] entry;
        logic [295:0] record;

        if (!$value$plusargs("case=%s", case_name)) begin
            fail("no +case=NAME given");
            return;
        end
        if ($value$plusargs("ready=%s", ready_name)) begin
            if (ready_name == "always")
                ready_mode = READY_ALWAYS;
            else if (ready_name == "random")
                ready_mode = READY_RANDOM;
            else if (ready_name == "drop")
                ready_mode = READY_DROP;
            else begin
                fail($sformatf("unknown +ready=%s", ready_name));
                return;
            end
        end
        void'($value$plusargs("seed=%d", seed));

        in_path  = {"tests/cases/", case_name, "/in.hex"};
        exp_path = {"tests/cases/", case_name, "/exp.hex"};
        for (int i = 0; i < MAX_RECORDS; i++) begin
            in_mem[i]  = '1;
            exp_mem[i] = '1;
            exp_symbol_pilots[i] = -1;
            in_edge[i] = 0;
            beat_class[i] = BEAT_OTHER;
            close_burst[i] = -1;
        end

        // $readmemh stops the simulation on a missing file, so test first
        file = $fopen(in_path, "r");
        if (file == 0) begin
            fail($sformatf("cannot open %s", in_path));
            return;
        end
        $fclose(file);
        file = $fopen(exp_path, "r");
        if (file == 0) begin
            fail($sformatf("cannot open %s", exp_path));
            return;
        end
        $fclose(file);
        $readmemh(in_path, in_mem);
        $readmemh(exp_path, exp_mem);

        // ingress records, with the class of every beat and the time it needs
        gaps      = 0;
        budget    = RESET_CYCLES + LATENCY_LIMIT + TAIL_CYCLES;
        in_symbol = 1'b0;
        burst     = 0;
        held      = 1'b0;
        symbols   = 0;
        header    = '0;

        burst_open  = 1'b0;
        burst_paced = 1'b0;
        burst_start = 0;
        burst_edges = 0;
        in_records = 0;
        while (in_records < MAX_RECORDS && in_mem[in_records][151:144] != 8'd2) begin
            entry = in_mem[in_records];
            case (entry[151:144])
                8'd0: begin
                    budget += (entry[143:136] > 8'd1) ? int'(entry[143:136]) + 1 : 2;
                    if (held)
                        budget += HOLD_EDGES - 2;
                    held = 1'b0;

                    // limit of each beat inside a burst
                    if (burst_open) begin
                        burst_edges += beat_limit(beat_class[in_beats - 1], int'(entry[143:136]) + 1);
                        burst_paced &= int'(entry[143:136]) <= BURST_GAP;
                    end

                    case (entry[129:128])
                        2'd0: begin
                            if (!in_symbol) begin
                                if (!entry[130])
                                    beat_class[in_beats] = BEAT_PLAIN;
                            end else begin
                                // The beat after any close waits for the close's pilots and status,
                                // so it has no limit, even when the close is tone 199.
                                closing = entry[130] || burst == SYMBOL_PILOTS - 1;
                                if (closing)
                                    beat_class[in_beats] = BEAT_OTHER;
                                else if (burst / 2 == 2 || burst / 2 == 199)
                                    beat_class[in_beats] = BEAT_DOUBLE;
                                else
                                    beat_class[in_beats] = BEAT_PLAIN;
                                held = burst / 2 == 2 || burst / 2 == 199;

                                // burst at the source's pace
                                if (burst == 0) begin
                                    burst_open  = !closing;
                                    burst_paced = ready_mode == READY_ALWAYS;
                                    burst_start = in_beats;
                                    burst_edges = 0;
                                end else if (closing) begin
                                    if (burst_paced) begin
                                        burst_first[bursts_listed]  = burst_start;
                                        burst_limit[bursts_listed]  = burst_edges;
                                        burst_pilots[bursts_listed] = burst + 1;
                                        burst_symbol[bursts_listed] = symbols;
                                        burst_header[bursts_listed] = header;
                                        burst_done[bursts_listed]   = 1'b0;
                                        close_burst[in_beats]       = bursts_listed;
                                        bursts_listed++;
                                    end
                                    burst_open = 1'b0;
                                end
                                burst++;
                                in_symbol = !closing;
                            end
                        end
                        2'd1: begin
                            beat_class[in_beats] = BEAT_HEADER;
                            budget += LATENCY_LIMIT + DRAIN_SLACK;
                            in_symbol  = 1'b1;
                            burst      = 0;
                            header     = entry[10:0];
                            burst_open = 1'b0;
                            symbols++;
                        end
                        2'd2: beat_class[in_beats] = BEAT_CONFIG;
                        default: ;
                    endcase
                    held |= beat_class[in_beats] == BEAT_CONFIG || beat_class[in_beats] == BEAT_HEADER;
                    in_beats++;
                end
                8'd1, 8'd3: begin
                    in_resets++;
                    if (entry[143:136] == 8'd0 && entry[151:144] == 8'd1)
                        fail($sformatf("in.hex record %0d: reset of 0 cycles", in_records));
                    budget += int'(entry[143:136]) + 6;
                    in_symbol  = 1'b0;
                    burst_open = 1'b0;
                end
                8'd4: begin
                    in_resets++;
                    if (entry[143:136] == 8'd0 || entry[7:0] == 8'd0 || int'(entry[15:8]) > SHIFT_TO_RESET
                            || entry[135:128] != 8'd0 || entry[127:32] != '0)
                        fail($sformatf("in.hex record %0d: shift record %h", in_records, entry));
                    gaps   += int'(entry[7:0]) + int'(entry[15:8]) + int'(entry[31:16]);
                    budget += int'(entry[143:136]) + int'(entry[7:0]) + int'(entry[15:8]) + int'(entry[31:16]) + 9;
                    in_symbol  = 1'b0;
                    burst_open = 1'b0;
                end
                default: begin
                    fail($sformatf("in.hex record %0d: ctl %h", in_records, entry[151:144]));
                    return;
                end
            endcase
            gaps += int'(entry[143:136]);
            in_records++;
        end
        if (in_records == MAX_RECORDS) begin
            fail("in.hex has no end record");
            return;
        end

        // expected records, with the per-symbol pilot count
        pilots = 0;
        exp_records = 0;
        while (exp_records < MAX_RECORDS && exp_mem[exp_records][295:288] != 8'd2) begin
            record = exp_mem[exp_records];
            case (record[295:288])
                8'd0: begin
                    exp_beats++;
                    if (int'(record[287:272]) >= in_beats)
                        fail($sformatf("exp.hex record %0d: ref %0d beyond the %0d ingress beats",
                                       exp_records, record[287:272], in_beats));
                    if (record[257:256] == 2'd0) begin
                        pilots++;
                        exp_pilots++;
                    end else if (record[257:256] == 2'd1 && record[1:0] == 2'd0) begin
                        exp_symbol_pilots[exp_records] = pilots;
                        if (record[2] == 1'b0 && (pilots != SYMBOL_PILOTS || int'(record[31:16]) != SYMBOL_PILOTS))
                            fail($sformatf("exp.hex record %0d: error-free symbol with %0d pilot beats, status pilots %0d",
                                           exp_records, pilots, record[31:16]));
                        pilots = 0;
                    end
                end
                8'd1: begin
                    exp_bounds++;
                    pilots = 0;
                end
                default: begin
                    fail($sformatf("exp.hex record %0d: ctl %h", exp_records, record[295:288]));
                    return;
                end
            endcase
            exp_records++;
        end
        if (exp_records == MAX_RECORDS) begin
            fail("exp.hex has no end record");
            return;
        end
        if (exp_bounds != in_resets) begin
            fail($sformatf("in.hex has %0d resets, exp.hex %0d reset boundaries", in_resets, exp_bounds));
            return;
        end

        // source always valid: every record a beat with gap 0
        full_rate = (gaps == 0 && in_resets == 0);

        // a slack of one eighth with out_ready high, so that a lost cycle per beat shows
        if (ready_mode == READY_ALWAYS)
            cycle_budget = budget + budget / 8;
        else
            cycle_budget = 4000 + RESET_CYCLES + gaps + 16 * (in_records + exp_records);
        $display("case %s: %0d ingress records (%0d beats, %0d resets), %0d expected beats, budget %0d edges",
                 case_name, in_records, in_beats, in_resets, exp_beats, cycle_budget);
        loaded = 1'b1;
    endtask

    // -----------------------------------------------------------------------
    // Ingress driver
    // -----------------------------------------------------------------------
    logic [31:0] noise = 32'h1234_5678;

    task automatic idle_inputs();
        noise = noise ^ (noise << 13);
        noise = noise ^ (noise >> 17);
        noise = noise ^ (noise << 5);
        in_valid = 1'b0;
        in_tag   = noise[7:0];
        in_data  = {noise, ~noise, {noise[15:0], noise[31:16]}, noise ^ 32'h5a5a_a5a5};
    endtask

    initial begin : driver
        logic [151:0] record;
        int           index;
        int           beat;
        int           gap;
        bit           after_reset;
        int           drain_start;

        load_case();
        if (!loaded) begin
            finish_run("");
        end else begin

            // power-up reset
            repeat (RESET_CYCLES) @(negedge clk);
            rst_n   = 1'b1;
            started = 1'b1;

            // records
            index       = 0;
            beat        = 0;
            after_reset = 1'b0;
            while (!finished && in_mem[index][151:144] != 8'd2) begin
                record = in_mem[index];
                gap    = int'(record[143:136]);
                case (record[151:144])
                    8'd0: begin
                        if (!after_reset) begin
                            repeat (gap) begin
                                idle_inputs();
                                @(negedge clk);
                            end
                        end
                        after_reset = 1'b0;
                        in_valid = 1'b1;
                        in_tag   = record[135:128];
                        in_data  = record[127:0];
                        do
                            @(negedge clk);
                        while (!finished && in_count <= beat);
                        idle_inputs();
                        beat++;
                    end
                    8'd1: begin
                        idle_inputs();
                        rst_n = 1'b0;
                        repeat (gap) @(negedge clk);
                        rst_n = 1'b1;
                        after_reset = 1'b1;
                    end
                    8'd3: begin
                        idle_inputs();
                        ready_forced_low = 1'b1;
                        repeat (gap) @(negedge clk);
                        rst_n = 1'b0;
                        @(negedge clk);
                        rst_n = 1'b1;
                        ready_forced_low = 1'b0;
                        after_reset = 1'b1;
                    end
                    8'd4: begin
                        idle_inputs();
                        repeat (int'(record[31:16])) @(negedge clk);
                        scan_en = 1'b1;
                        repeat (gap) @(negedge clk);
                        scan_en = 1'b0;
                        repeat (int'(record[15:8])) @(negedge clk);
                        rst_n = 1'b0;
                        repeat (int'(record[7:0])) @(negedge clk);
                        rst_n = 1'b1;

                        // The beat after a shift waits for edge L+4, because the
                        // handshake is not judged until the reset has acted.
                        repeat (3) @(negedge clk);
                        after_reset = 1'b1;
                    end
                    default: ;
                endcase
                index++;
            end

            // drain the expected beats
            drain_start = cycle;
            while (!finished && exp_mem[exp_ptr][295:288] != 8'd2) begin
                @(negedge clk);
                if (cycle - ((last_egress > drain_start) ? last_egress : drain_start) > DRAIN_LIMIT) begin
                    fail($sformatf("%0d expected beats missing, no egress for %0d cycles; next %s",
                                   exp_records - exp_ptr, DRAIN_LIMIT, record_text(exp_ptr)));
                    break;
                end
            end

            // idle tail: no extra beat, in_ready back
            ready_high_edges = 0;
            repeat (TAIL_CYCLES) @(negedge clk);
            if (!finished && ready_high_edges == 0)
                fail($sformatf("in_ready stayed low for %0d cycles with the block idle", TAIL_CYCLES));
            finish_run("");
        end
    end

    // -----------------------------------------------------------------------
    // out_ready patterns
    // -----------------------------------------------------------------------
    initial begin : ready_source
        int drop_left;
        bit valid_before;
        int unused;

        drop_left    = 0;
        valid_before = 1'b0;
        wait (started || finished);
        if (ready_mode != READY_ALWAYS)
            unused = $urandom(seed);
        while (!finished) begin
            case (ready_mode)
                READY_RANDOM: ready_pattern = ($urandom % 2) == 1;
                READY_DROP: begin
                    if (drop_left > 0) begin
                        ready_pattern = 1'b0;
                        drop_left--;
                    end else if (out_valid === 1'b1 && !valid_before) begin
                        ready_pattern = 1'b0;
                        if ($urandom % 4 == 0)
                            drop_left = 1 + $urandom % 4;
                    end else begin
                        ready_pattern = 1'b1;
                    end
                    valid_before = (out_valid === 1'b1);
                end
                default: ready_pattern = 1'b1;
            endcase
            @(negedge clk);
        end
    end

    // -----------------------------------------------------------------------
    // Egress check
    // -----------------------------------------------------------------------
    task automatic check_egress(input logic [15:0] tag, input logic [255:0] data);
        logic [295:0] record;
        logic [15:0]  expected_tag;
        logic [255:0] expected_data;
        int           reference;
        int           latency;

        out_count++;
        last_egress   = cycle;
        last_progress = cycle;
        record        = exp_mem[exp_ptr];

        // stream counts
        if (tag[1:0] == 2'd0) begin
            if (pilot_beats == 0)
                first_pilot_edge = cycle;
            last_pilot_edge = cycle;
            pilot_beats++;
            symbol_pilots++;
        end else if (tag[1:0] == 2'd1) begin
            status_beats++;
            if (data[1:0] == 2'd0) begin
                symbols_closed++;
                if (record[295:288] == 8'd0 && exp_symbol_pilots[exp_ptr] >= 0
                        && symbol_pilots != exp_symbol_pilots[exp_ptr])
                    fail($sformatf("symbol %0d closed after %0d pilot beats, exp.hex has %0d",
                                   symbols_closed, symbol_pilots, exp_symbol_pilots[exp_ptr]));
                symbol_pilots = 0;
            end else begin
                config_statuses++;
            end
        end

        // extra beat
        if (record[295:288] != 8'd0) begin
            mismatches++;
            fail($sformatf("egress beat %0d is extra (expected %s): %s | %s", out_count - 1,
                           (record[295:288] == 8'd1) ? "the next reset" : "the end of the case",
                           tag_text(tag), data_text(tag, data)));
            if (mismatches >= ABORT_LIMIT)
                finish_run("too many mismatches");
            return;
        end

        // beat compare
        expected_tag  = record[271:256];
        expected_data = record[255:0];
        if (tag !== expected_tag || data !== expected_data) begin
            mismatches++;
            if (detailed < DETAIL_LIMIT) begin
                detailed++;
                fail($sformatf("egress beat %0d differs from exp record %0d in:%s%s", out_count - 1, exp_ptr,
                               tag_diff(expected_tag, tag), data_diff(expected_tag, expected_data, data)));
                $display("    expected %s", tag_text(expected_tag));
                $display("             %s", data_text(expected_tag, expected_data));
                $display("    actual   %s", tag_text(tag));
                $display("             %s", data_text(tag, data));
                $display("    expected tag %h data %h", expected_tag, expected_data);
                $display("    actual   tag %h data %h", tag, data);
            end else begin
                fail($sformatf("egress beat %0d differs from exp record %0d", out_count - 1, exp_ptr));
            end
        end

        // latency from the reference ingress beat
        reference = int'(record[287:272]);
        if (reference >= in_count) begin
            fail($sformatf("egress beat %0d left before its reference ingress beat %0d", out_count - 1, reference));
        end else begin
            latency = cycle - in_edge[reference];
            if (expected_tag[1:0] == 2'd0) begin
                latency_count++;
                latency_sum += longint'(latency);
                if (latency > worst_latency)
                    worst_latency = latency;
            end else begin
                status_timed++;
                if (latency > status_worst)
                    status_worst = latency;
            end
            if (latency > LATENCY_LIMIT && ready_mode == READY_ALWAYS) begin
                if (expected_tag[1:0] == 2'd0)
                    late_pilots++;
                else
                    late_statuses++;
                fail($sformatf("egress beat %0d (%s): latency %0d cycles from ingress beat %0d, above %0d",
                               out_count - 1, tag_text(expected_tag), latency, reference, LATENCY_LIMIT));
            end
        end

        exp_ptr++;
        if (mismatches >= ABORT_LIMIT)
            finish_run("too many mismatches");
    endtask

    // wait of an ingress beat offered after 2 idle cycles or more
    task automatic check_pace();
        int wait_cycles;
        int offset;
        int limit;
        string behind;

        offset = offer_edge - last_in_edge;
        if (ready_mode != READY_ALWAYS || in_count == 0 || in_count >= MAX_RECORDS || reset_since_in
                || offset < PACE_OFFER)
            return;

        // a held beat is taken by edge HOLD_EDGES after the previous transfer
        limit = (offset < HOLD_EDGES) ? HOLD_EDGES - offset : 0;
        case (beat_class[in_count - 1])
            BEAT_PLAIN: begin
                limit  = 0;
                behind = "a plain pilot beat";
            end
            BEAT_CONFIG: behind = "a configuration beat";
            BEAT_DOUBLE: behind = "a pilot beat of tone 2 or 199";
            default:     return;
        endcase
        wait_cycles = cycle - offer_edge;
        paced_beats++;
        if (wait_cycles > worst_wait)
            worst_wait = wait_cycles;
        if (wait_cycles > limit) begin
            slow_beats++;
            fail($sformatf("ingress beat %0d, offered %0d edges after the transfer of beat %0d (%s), waited %0d cycles for in_ready, limit %0d",
                           in_count, offset, in_count - 1, behind, wait_cycles, limit));
        end
    endtask

    // burst closed by the beat just transferred
    task automatic check_burst(input int index);
        int span;
        int slack;

        span  = cycle - in_edge[burst_first[index]];
        slack = burst_limit[index] - span;
        burst_done[index] = 1'b1;
        bursts_checked++;
        if (span > worst_span) begin
            worst_span       = span;
            worst_span_limit = burst_limit[index];
        end
        if (bursts_checked == 1 || slack < least_slack)
            least_slack = slack;

        // Burst results are printed past the print limit, because a flood of
        // per-beat pace failures would otherwise hide them.
        if (span > burst_limit[index])
            fail($sformatf("burst of symbol %0d (%0d,%0d): %0d pilot beats took %0d edges from the first transfer to the close, limit %0d at the source's pace",
                           burst_symbol[index], burst_header[index][4:0], burst_header[index][10:8],
                           burst_pilots[index], span, burst_limit[index]), 1'b1);
        else
            $display("[edge %0d] burst of symbol %0d (%0d,%0d): %0d pilot beats in %0d edges, limit %0d",
                     cycle, burst_symbol[index], burst_header[index][4:0], burst_header[index][10:8],
                     burst_pilots[index], span, burst_limit[index]);
    endtask

    // reset in mid-run: the rest of the segment may be cut
    task automatic reset_boundary();
        int skipped;
        skipped = 0;
        while (exp_mem[exp_ptr][295:288] == 8'd0) begin
            exp_ptr++;
            skipped++;
        end
        if (exp_mem[exp_ptr][295:288] == 8'd1) begin
            exp_ptr++;
            resets_seen++;
            cut_beats += skipped;
            $display("[edge %0d] reset %0d: %0d expected beats cut", cycle, resets_seen, skipped);
        end else begin
            fail("reset with no reset boundary left in exp.hex");
        end
        symbol_pilots = 0;
    endtask

    // -----------------------------------------------------------------------
    // Monitor
    // -----------------------------------------------------------------------
    always @(posedge clk) begin : monitor
        logic         sampled_rst_n;
        logic         sampled_in_valid;
        logic         sampled_in_ready;
        logic         sampled_out_valid;
        logic         sampled_out_ready;
        logic         sampled_scan_en;
        logic [15:0]  sampled_tag;
        logic [255:0] sampled_data;
        bit           judged;
        int           since_low;

        if (!finished) begin
            cycle++;
            sampled_rst_n     = rst_n;
            sampled_in_valid  = in_valid;
            sampled_in_ready  = in_ready;
            sampled_out_valid = out_valid;
            sampled_out_ready = out_ready;
            sampled_scan_en   = scan_en;
            sampled_tag       = out_tag;
            sampled_data      = out_data;
            since_low         = cycle - last_low_edge;

            // From the first edge in shift mode to edge L+3 of the reset that
            // follows, the outputs carry no function and are not judged.
            if (sampled_scan_en === 1'b1 && !shifted) begin
                shifted     = 1'b1;
                shift_reset = 1'b0;
                shifts_seen++;
                $display("[edge %0d] shift %0d: outputs ignored until the reset has acted", cycle, shifts_seen);
            end
            judged = armed && cycle > first_low_edge && !shifted;

            if (judged) begin

                // unknown values
                if ($isunknown(sampled_out_valid) || $isunknown(sampled_in_ready))
                    fail($sformatf("unknown out_valid %b or in_ready %b", sampled_out_valid, sampled_in_ready));
                else if (sampled_out_valid && ($isunknown(sampled_tag) || $isunknown(sampled_data)))
                    fail($sformatf("unknown bits in out_tag %h or out_data %h with out_valid high",
                                   sampled_tag, sampled_data));

                // reset window: low after edges E to L+3
                if (since_low >= 1 && since_low <= 4 && (sampled_in_ready !== 1'b0 || sampled_out_valid !== 1'b0))
                    fail($sformatf("in_ready %b out_valid %b at edge L+%0d of a reset",
                                   sampled_in_ready, sampled_out_valid, since_low));

                // stalled beat held
                if (hold_pending) begin
                    if (sampled_out_valid !== 1'b1)
                        fail($sformatf("out_valid withdrawn before transfer: %s", tag_text(hold_tag)));
                    else if (sampled_tag !== hold_tag || sampled_data !== hold_data)
                        fail($sformatf("stalled beat changed: tag %h -> %h, fields:%s%s", hold_tag, sampled_tag,
                                       tag_diff(hold_tag, sampled_tag), data_diff(hold_tag, hold_data, sampled_data)));
                end

                // in_ready back after reset
                if (sampled_in_ready === 1'b1) begin
                    ready_high_edges++;
                    ready_awaited = 1'b0;
                end else if (ready_awaited && cycle > ready_deadline) begin
                    ready_awaited = 1'b0;
                    fail($sformatf("in_ready still low %0d cycles after a reset", cycle - last_low_edge));
                end

                // transfers
                if (sampled_in_valid && !offer_open) begin
                    offer_open = 1'b1;
                    offer_edge = cycle;
                end
                if (sampled_in_valid && sampled_in_ready === 1'b1) begin
                    check_pace();
                    if (in_count < MAX_RECORDS) begin
                        in_edge[in_count] = cycle;
                        if (close_burst[in_count] >= 0)
                            check_burst(close_burst[in_count]);
                    end
                    in_count++;
                    offer_open     = 1'b0;
                    last_in_edge   = cycle;
                    reset_since_in = 1'b0;
                end
                if (sampled_out_valid === 1'b1 && sampled_out_ready)
                    check_egress(sampled_tag, sampled_data);
            end else if (shifted && sampled_out_valid === 1'b1 && sampled_out_ready) begin
                ignored_beats++;
            end

            // reset edges
            if (!sampled_rst_n) begin
                if (!armed) begin
                    armed          = 1'b1;
                    first_low_edge = cycle;
                end else if (rst_prev) begin
                    reset_boundary();
                end
                last_low_edge  = cycle;
                ready_awaited  = 1'b1;
                ready_deadline = cycle + 4 + READY_SLACK;
                last_progress  = cycle;
                reset_since_in = 1'b1;
                if (shifted)
                    shift_reset = 1'b1;
            end
            rst_prev     = sampled_rst_n;
            hold_pending = !shifted && sampled_rst_n && sampled_out_valid === 1'b1 && !sampled_out_ready;
            if (judged && sampled_out_valid === 1'b1 && !sampled_out_ready)
                stall_edges++;
            hold_tag     = sampled_tag;
            hold_data    = sampled_data;

            // edge L+3 ends the shift window
            if (shifted && shift_reset && sampled_rst_n && cycle - last_low_edge >= 3)
                shifted = 1'b0;

            // watchdog
            if (!finished && started && cycle - last_progress > STALL_LIMIT)
                finish_run($sformatf("watchdog: no egress transfer for %0d cycles, %0d of %0d ingress beats taken, next %s",
                                     STALL_LIMIT, in_count, in_beats, record_text(exp_ptr)));
            else if (!finished && started && cycle > cycle_budget)
                finish_run($sformatf("watchdog: run longer than its budget of %0d edges", cycle_budget));
        end
    end

endmodule
