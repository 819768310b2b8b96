package rizhao_tb_pkg;

    // VECTOR FILE LAYOUT
    localparam int VECTOR_WORDS = 8192;
    localparam int MAGIC        = 32'h52585442;
    localparam int FRAME_WORDS  = 12;
    localparam int COMMA_FIRST  = 4;
    localparam int COMMA_EVERY  = 8;
    localparam int EVENT_WORDS  = 6;
    localparam int NO_CUT       = 32'hFFFF;
    localparam int K_SYMBOL     = 32'h100;

    localparam int EVENT_LANE_RESET = 1;
    localparam int EVENT_RST        = 2;
    localparam int EVENT_CLOCK_STOP = 3;
    localparam int EVENT_BURST      = 4;
    localparam int EVENT_CONFIG     = 5;
    localparam int EVENT_ERROR      = 6;

    localparam int STATUS_ALL_ACTIVE = 16'h0924;

    typedef struct {
        int section;
        int start;
        int lines;
        int period;
        int width;
        int tag;
        int lane_map;
        int lead;
        int cut_line;
        int cut_words;
        int frame_lanes;    // logical lanes that carry FRAME on line 0
        int comma_lanes;    // logical lanes with K28.5 in symbol 0 of data words 4 mod 8
    } frame_t;

    typedef struct {
        int kind;
        int a;
        longint b;
        longint c;
        int d;
        int e;
    } event_t;

    typedef struct {
        bit frame;
        int mask;
        int width;
        int tag;
        int line;
    } expect_t;

    typedef struct {
        int section;
        int tag_line;
        int first;
        int last;
    } zero_t;

    typedef struct {
        int section;
        int frame;
        int line;
        int logical;
        int word;
        int symbol;
        int k_byte;     // -1 for a code error
    } error_t;

    typedef struct {
        real from_ns;
        real until_ns;
    } span_t;

    typedef struct {
        int     section;
        bit     value;
        longint cycle;
    } lock_change_t;

    // RUN DESCRIPTION
    bit        loaded;
    int        byte_mode;
    int        run_cycles;
    bit        exact;
    real       lane_period_ns [16];
    real       lane_first_edge_ns [16];
    int        lane_skew [16];
    int        lane_offset [16];
    frame_t    frames [4][$];
    event_t    events [$];
    expect_t   expected [$];
    zero_t     zeros [$];
    error_t    errors [$];
    span_t     clock_stops [16][$];
    span_t     bursts [16][$];
    int        setup_address [$];
    int        setup_data [$];
    int        errors_expected [4];
    int        joined_expected;
    int        lock_falls_expected [4];
    lock_change_t lock_changes_expected [$];
    int        code_table [1024];
    int        late_train_words [16] = '{default: 0};   // TRAIN up to this word, even after sec_lock
    bit        scan_train;                              // every lane sends TRAIN on scan_clk

    // SHARED MONITOR STATE
    int        mismatches;
    string     first_mismatch;
    span_t     blank_spans [4][$];
    span_t     gap_spans [$];
    int        generic_width = 128;
    longint    frames_seen;
    longint    frame_seen_cycle;

    // Outputs are judged only once the first reset has had two core clock
    // edges: a flop with an asynchronous reset that starts low takes its reset
    // value at its first edge, not at time zero, and gate-level runs start
    // from random state.
    bit        reset_acted;

    function automatic void mismatch(string text);
        if (!reset_acted)
            return;
        if (mismatches == 0)
            first_mismatch = text;
        if (mismatches < 20)
            $display("MISMATCH %0.1f ns: %s", $realtime, text);
        mismatches++;
    endfunction

    // PIXEL CONTENTS
    function automatic logic [23:0] pixel_id(int tag, int line, int section, int position);
        return {tag[3:0], line[7:0], section[1:0], position[9:0]};
    endfunction

    function automatic logic [31:0] mix(logic [31:0] value, logic [31:0] constant);
        logic [31:0] product;
        product = value * constant;
        return product;
    endfunction

    function automatic logic [29:0] source_pixel(int tag, int line, int section, int position);
        logic [23:0] ident;
        logic [31:0] hash;
        ident = pixel_id(tag, line, section, position);
        hash  = mix({8'd0, ident}, 32'h9E3779B1);
        return {hash[31:26], ident};
    endfunction

    function automatic logic [9:0] widen(logic [7:0] colour);
        return {colour, colour[7:6]};
    endfunction

    function automatic logic [29:0] output_pixel(int mode, int tag, int line, int section, int position);
        logic [23:0] ident;
        if (mode == 0)
            return source_pixel(tag, line, section, position);
        ident = pixel_id(tag, line, section, position);
        return {widen(ident[23:16]), widen(ident[15:8]), widen(ident[7:0])};
    endfunction

    function automatic logic [23:0] ident_of(int mode, logic [29:0] value);
        if (mode == 0)
            return value[23:0];
        return {value[29:22], value[19:12], value[9:2]};
    endfunction

    function automatic logic [7:0] pixel_byte(int mode, int tag, int line, int section, int position, int index);
        logic [29:0] value;
        logic [23:0] ident;
        logic [31:0] junk;
        if (mode == 0) begin
            value = source_pixel(tag, line, section, position);
            junk  = mix({8'd0, pixel_id(tag, line, section, position)}, 32'h85EBCA6B);
            case (index)
                0: return value[7:0];
                1: return value[15:8];
                2: return value[23:16];
                default: return {junk[31:30], value[29:24]};
            endcase
        end
        ident = pixel_id(tag, line, section, position);
        case (index)
            0: return ident[7:0];
            1: return ident[15:8];
            default: return ident[23:16];
        endcase
    endfunction

    function automatic int data_words(int mode, int width);
        return (mode == 0) ? width / 2 : 3 * width / 8;
    endfunction

    function automatic bit zero_pixel(int section, int tag, int line, int position);
        foreach (zeros[n])
            if (zeros[n].section == section && zeros[n].tag_line == ((tag << 8) | line)
                && position >= zeros[n].first && position <= zeros[n].last)
                return 1;
        return 0;
    endfunction

    // SECTION SOURCE
    // A symbol is {error, k, byte}; a word is {symbol 1, symbol 0}.
    localparam logic [9:0] SYM_K28_5 = {1'b0, 1'b1, 8'hBC};
    localparam logic [9:0] SYM_D10_2 = {1'b0, 1'b0, 8'h4A};
    localparam logic [9:0] SYM_D21_5 = {1'b0, 1'b0, 8'hB5};
    localparam logic [9:0] SYM_K28_0 = {1'b0, 1'b1, 8'h1C};
    localparam logic [9:0] SYM_K28_2 = {1'b0, 1'b1, 8'h5C};
    localparam logic [9:0] SYM_D0_0  = {1'b0, 1'b0, 8'h00};
    localparam logic [9:0] SYM_ERROR = {1'b1, 1'b0, 8'h00};

    localparam logic [19:0] WORD_TRAIN = {SYM_D10_2, SYM_K28_5};
    localparam logic [19:0] WORD_FILL  = {SYM_D21_5, SYM_K28_5};
    localparam logic [19:0] WORD_LINE  = {SYM_D0_0, SYM_K28_0};
    localparam logic [19:0] WORD_FRAME = {SYM_D0_0, SYM_K28_2};
    localparam logic [19:0] WORD_ERROR = {SYM_ERROR, SYM_ERROR};

    function automatic int floor_div(int value, int divisor);
        int quotient;
        quotient = value / divisor;
        if ((value % divisor != 0) && ((value < 0) != (divisor < 0)))
            quotient--;
        return quotient;
    endfunction

    function automatic int frame_index_at(int section, int word);
        int found;
        found = -1;
        foreach (frames[section][n])
            if (frames[section][n].start - frames[section][n].lead * frames[section][n].period <= word)
                found = n;
        if (found >= 0 && word >= frames[section][found].start
                                   + frames[section][found].lines * frames[section][found].period)
            found = -1;
        return found;
    endfunction

    function automatic int logical_of(int lane_map, int physical);
        for (int candidate = 0; candidate < 4; candidate++)
            if (((lane_map >> (2 * candidate)) & 3) == physical)
                return candidate;
        return physical;
    endfunction

    function automatic logic [19:0] source_word(int section, int physical, int word);
        int number;
        int relative;
        int line;
        int offset;
        int marker;
        int count;
        int index;
        int logical;
        int tag;
        int per_pixel;
        logic [9:0] symbol [2];
        frame_t frame;

        number = frame_index_at(section, word);
        if (number < 0)
            return WORD_FILL;
        frame    = frames[section][number];
        relative = word - (frame.start - frame.lead * frame.period);
        line     = floor_div(relative, frame.period) - frame.lead;
        offset   = relative - (line + frame.lead) * frame.period;
        marker   = 0;
        count    = data_words(byte_mode, frame.width);
        if (line == frame.cut_line) begin
            count  = frame.cut_words;
            marker = frame.period - 1 - count;
        end
        logical = logical_of(frame.lane_map, physical);
        if (offset == marker)
            return (line == 0 && frame.frame_lanes[logical]) ? WORD_FRAME : WORD_LINE;
        index = offset - marker - 1;
        if (index < 0 || index >= count)
            return WORD_FILL;

        tag       = (line < 0) ? 15 : frame.tag;
        per_pixel = (byte_mode == 0) ? 4 : 3;
        for (int half = 0; half < 2; half++) begin
            int byte_index;
            byte_index = 2 * index + half;
            symbol[half] = {1'b0, 1'b0, pixel_byte(byte_mode, tag, line & 255, section,
                                                   4 * (byte_index / per_pixel) + logical,
                                                   byte_index % per_pixel)};
        end
        if (frame.comma_lanes[logical] && index >= COMMA_FIRST && (index - COMMA_FIRST) % COMMA_EVERY == 0)
            symbol[0] = SYM_K28_5;
        foreach (errors[n])
            if (errors[n].section == section && errors[n].frame == number && errors[n].line == line
                && errors[n].logical == logical && errors[n].word == index)
                symbol[errors[n].symbol] = (errors[n].k_byte < 0) ? SYM_ERROR
                                           : {1'b0, 1'b1, errors[n].k_byte[7:0]};
        return {symbol[1], symbol[0]};
    endfunction

    // 8B/10B
    function automatic logic [9:0] encode_symbol(logic [9:0] symbol, ref logic rd);
        int entry;
        if (symbol[9])
            return rd ? 10'h3FF : 10'h000;
        entry = code_table[{rd, symbol[8], symbol[7:0]}];
        rd = entry[10];
        return entry[9:0];
    endfunction

    // VECTOR PARSING
    function automatic void parse(const ref int unsigned words [VECTOR_WORDS], input int unsigned codes [1024]);
        int lanes_at;
        int frames_at;
        int frame_count;
        int events_at;
        int event_count;
        int expect_at;
        int expect_count;
        int zeros_at;
        int zero_count;
        int setup_at;
        int setup_count;
        int locks_at;
        int lock_count;

        if (words[0] != MAGIC)
            $fatal(1, "BENCH FAIL: vector file has no header");
        foreach (codes[n])
            code_table[n] = codes[n];
        byte_mode    = words[2];
        run_cycles   = words[3];
        exact        = words[4][0];
        frames_at    = words[5];
        frame_count  = words[6];
        events_at    = words[7];
        event_count  = words[8];
        expect_at    = words[9];
        expect_count = words[10];
        zeros_at     = words[11];
        zero_count   = words[12];
        setup_at     = words[13];
        setup_count  = words[14];
        lanes_at     = words[15];
        locks_at     = words[25];
        lock_count   = words[26];
        for (int s = 0; s < 4; s++)
            errors_expected[s] = words[16 + s];
        joined_expected = words[20];
        for (int s = 0; s < 4; s++)
            lock_falls_expected[s] = words[21 + s];

        for (int lane = 0; lane < 16; lane++) begin
            lane_period_ns[lane]     = real'(words[lanes_at + 4 * lane]) / 1.0e6;
            lane_first_edge_ns[lane] = real'(words[lanes_at + 4 * lane + 1]) / 1.0e3;
            lane_skew[lane]          = words[lanes_at + 4 * lane + 2];
            lane_offset[lane]        = words[lanes_at + 4 * lane + 3];
        end

        for (int n = 0; n < frame_count; n++) begin
            frame_t frame;
            int base;
            base            = frames_at + FRAME_WORDS * n;
            frame.section   = words[base];
            frame.start     = words[base + 1];
            frame.lines     = words[base + 2];
            frame.period    = words[base + 3];
            frame.width     = words[base + 4];
            frame.tag       = words[base + 5];
            frame.lane_map  = words[base + 6];
            frame.lead      = words[base + 7];
            frame.cut_line  = (words[base + 8] == NO_CUT) ? -1000 : int'(words[base + 8]);
            frame.cut_words = words[base + 9];
            frame.frame_lanes = words[base + 10];
            frame.comma_lanes = words[base + 11];
            frames[frame.section].push_back(frame);
        end

        for (int n = 0; n < event_count; n++) begin
            event_t item;
            int base;
            base      = events_at + EVENT_WORDS * n;
            item.kind = words[base];
            item.a    = words[base + 1];
            item.b    = words[base + 2];
            item.c    = words[base + 3];
            item.d    = words[base + 4];
            item.e    = words[base + 5];
            if (item.kind == EVENT_ERROR) begin
                error_t failure;
                failure.section = words[base + 1];
                failure.frame   = words[base + 2];
                failure.line    = words[base + 3];
                failure.logical = words[base + 4];
                failure.word    = (words[base + 5] >> 1) & 20'h7FFFF;
                failure.symbol  = words[base + 5] & 1;
                failure.k_byte  = (words[base + 5] & (K_SYMBOL << 20)) ? int'((words[base + 5] >> 20) & 8'hFF)
                                                                        : -1;
                errors.push_back(failure);
            end else if (item.kind == EVENT_CLOCK_STOP || item.kind == EVENT_BURST) begin
                span_t span;
                span.from_ns  = real'(item.b) / 1.0e3;
                span.until_ns = real'(item.c) / 1.0e3;
                if (item.kind == EVENT_CLOCK_STOP)
                    clock_stops[item.a].push_back(span);
                else
                    bursts[item.a].push_back(span);
            end else begin
                events.push_back(item);
            end
        end

        for (int n = 0; n < expect_count; n++) begin
            expect_t line;
            line.frame = words[expect_at + 2 * n][31];
            line.mask  = (words[expect_at + 2 * n] >> 24) & 15;
            line.width = words[expect_at + 2 * n] & 16'hFFFF;
            line.tag   = (words[expect_at + 2 * n + 1] >> 8) & 15;
            line.line  = words[expect_at + 2 * n + 1] & 255;
            expected.push_back(line);
        end

        for (int n = 0; n < zero_count; n++) begin
            zero_t range;
            range.section  = words[zeros_at + 4 * n];
            range.tag_line = words[zeros_at + 4 * n + 1];
            range.first    = words[zeros_at + 4 * n + 2];
            range.last     = words[zeros_at + 4 * n + 3];
            zeros.push_back(range);
        end

        for (int n = 0; n < lock_count; n++) begin
            lock_change_t change;
            change.section = words[locks_at + 2 * n] >> 1;
            change.value   = words[locks_at + 2 * n] & 1;
            change.cycle   = words[locks_at + 2 * n + 1];
            lock_changes_expected.push_back(change);
        end

        for (int n = 0; n < setup_count; n++) begin
            setup_address.push_back(words[setup_at + 2 * n]);
            setup_data.push_back(words[setup_at + 2 * n + 1]);
        end
        loaded = 1;
    endfunction

    function automatic bit inside_span(const ref span_t spans [$], input real time_ns);
        foreach (spans[n])
            if (time_ns >= spans[n].from_ns && time_ns < spans[n].until_ns)
                return 1;
        return 0;
    endfunction

endpackage
