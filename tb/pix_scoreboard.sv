module pix_scoreboard (
    input  logic         core_clk,
    input  logic         rst_n,
    input  logic [239:0] pix_data,
    input  logic         pix_valid,
    input  logic         pix_line,
    input  logic         pix_frame
);

    import rizhao_tb_pkg::*;

    longint       cycle;
    int           lines_seen;
    int           full_lines;
    longint       beats_total;
    longint       span_cycles;
    bit           in_line;
    bit           line_frame;
    int           beat;
    int           width;
    longint       first_beat_cycle;
    longint       last_beat_cycle;
    real          line_time_ns;
    logic [239:0] beats [320];
    bit           have_previous;
    int           previous_tag;
    int           previous_line;
    bit           restart_pending;

    initial begin
        cycle           = 0;
        lines_seen      = 0;
        full_lines      = 0;
        beats_total     = 0;
        span_cycles     = 0;
        in_line         = 1'b0;
        have_previous   = 1'b0;
        restart_pending = 1'b0;
        frames_seen     = 0;
        frame_seen_cycle = -10;
    end

    function automatic bit blank_allowed(int section, real time_ns);
        return inside_span(blank_spans[section], time_ns);
    endfunction

    function automatic bit gap_allowed(real time_ns);
        return inside_span(gap_spans, time_ns);
    endfunction

    function automatic logic [29:0] pixel_at(int position, int section);
        int octets;
        int index;
        octets = width / 8;
        index  = section * octets + position / 8;
        return beats[index][30 * (position % 8) +: 30];
    endfunction

    // Checks one region against a source line; returns 0 blank, 1 data, 2 neither.
    // The detail names the first pixel that breaks the expected verdict.
    function automatic int judge_region(int section, int tag, int line, input bit want_data,
                                        output string detail);
        int zero_count;
        int match_count;
        int first_bad;
        int first_set;
        logic [29:0] got;
        logic [29:0] want;
        logic [29:0] bad_want;
        logic [29:0] bad_got;
        zero_count  = 0;
        match_count = 0;
        first_bad   = -1;
        first_set   = -1;
        for (int position = 0; position < width; position++) begin
            got = pixel_at(position, section);
            if (zero_pixel(section, tag, line, position))
                want = 30'd0;
            else
                want = output_pixel(byte_mode, tag, line, section, position);
            if (got == 30'd0)
                zero_count++;
            else if (first_set < 0)
                first_set = position;
            if (got == want)
                match_count++;
            else if (first_bad < 0) begin
                first_bad = position;
                bad_want  = want;
                bad_got   = got;
            end
        end
        detail = "";
        if (want_data && first_bad >= 0)
            detail = $sformatf("at pixel %0d: expected %08h got %08h", first_bad, bad_want, bad_got);
        if (!want_data && first_set >= 0)
            detail = $sformatf("at pixel %0d: expected 0 got %08h", first_set,
                               pixel_at(first_set, section));
        if (match_count == width)
            return 1;
        if (zero_count == width)
            return 0;
        return 2;
    endfunction

    function automatic string verdict_name(int verdict);
        string name;
        case (verdict)
            0: name = "blank";
            1: name = "data";
            default: name = "wrong data";
        endcase
        return name;
    endfunction

    function automatic void finish_line();
        int tag;
        int line;
        int mask;
        int verdict;
        bit known;
        string detail;
        logic [23:0] ident;

        lines_seen++;
        span_cycles += last_beat_cycle - first_beat_cycle + 1;
        known = 1'b0;
        for (int position = 0; position < 4 * width && !known; position++) begin
            logic [29:0] value;
            value = pixel_at(position % width, position / width);
            if (value != 30'd0) begin
                ident = ident_of(byte_mode, value);
                tag   = ident[23:20];
                line  = ident[19:12];
                known = 1'b1;
            end
        end

        if (exact) begin
            expect_t want;
            if (lines_seen > expected.size()) begin
                mismatch($sformatf("line %0d: more lines than expected", lines_seen - 1));
                return;
            end
            want = expected[lines_seen - 1];
            if (want.width != width)
                mismatch($sformatf("line %0d: width %0d expected", lines_seen - 1, want.width));
            if (want.frame != line_frame)
                mismatch($sformatf("line %0d: pix_frame expected %0d got %0d", lines_seen - 1,
                                   want.frame, line_frame));
            for (int s = 0; s < 4; s++) begin
                verdict = judge_region(s, want.tag, want.line, want.mask[s], detail);
                if (verdict != int'(want.mask[s]))
                    mismatch($sformatf("line %0d (frame %0d line %0d) section %0d: expected %s, got %s %s",
                                       lines_seen - 1, want.tag, want.line, s,
                                       verdict_name(int'(want.mask[s])), verdict_name(verdict), detail));
            end
            return;
        end

        // lines named by their content
        mask = 0;
        if (!known) begin
            for (int s = 0; s < 4; s++)
                if (!blank_allowed(s, line_time_ns))
                    mismatch($sformatf("line %0d: all blank at %0t", lines_seen - 1, $realtime));
            return;
        end
        for (int s = 0; s < 4; s++) begin
            verdict = judge_region(s, tag, line, 1'b1, detail);
            if (verdict == 2)
                mismatch($sformatf("line %0d (frame %0d line %0d) section %0d: wrong data %s",
                                   lines_seen - 1, tag, line, s, detail));
            if (verdict == 1)
                mask |= 1 << s;
            if (verdict == 0) begin
                if (!blank_allowed(s, line_time_ns))
                    mismatch($sformatf("line %0d (frame %0d line %0d): section %0d blank",
                                       lines_seen - 1, tag, line, s));
            end
        end
        if (mask == 15)
            full_lines++;
        if (line_frame != (line == 0))
            mismatch($sformatf("line %0d (frame %0d line %0d): pix_frame %0d", lines_seen - 1, tag,
                               line, line_frame));
        if (restart_pending && !line_frame)
            mismatch($sformatf("line %0d: readout restart without pix_frame", lines_seen - 1));
        if (have_previous && !gap_allowed(line_time_ns)) begin
            if (tag == previous_tag && line != previous_line + 1)
                mismatch($sformatf("line %0d: frame %0d line %0d follows line %0d", lines_seen - 1,
                                   tag, line, previous_line));
            if (tag != previous_tag && (line != 0 || tag != ((previous_tag + 1) & 15)))
                mismatch($sformatf("line %0d: frame %0d line %0d follows frame %0d line %0d",
                                   lines_seen - 1, tag, line, previous_tag, previous_line));
        end
        have_previous   = 1'b1;
        previous_tag    = tag;
        previous_line   = line;
        restart_pending = 1'b0;
    endfunction

    // BEAT MONITOR
    always @(posedge core_clk) begin
        cycle <= cycle + 1;
        if (!pix_valid) begin
            if (pix_data != 240'd0)
                mismatch("pix_data not zero while pix_valid is low");
            if (pix_line || pix_frame)
                mismatch("pix_line or pix_frame high while pix_valid is low");
        end
        if (!rst_n) begin
            if (pix_valid)
                mismatch("pix_valid high while rst_n is low");
            if (in_line && !exact)
                in_line = 1'b0;
        end else if (pix_valid) begin
            if (pix_frame && !pix_line)
                mismatch("pix_frame without pix_line");
            if (pix_frame) begin
                frames_seen++;
                frame_seen_cycle = cycle;
            end
            if (pix_line) begin
                if (in_line) begin
                    mismatch($sformatf("line %0d cut short after %0d beats", lines_seen, beat));
                    in_line = 1'b0;
                end
                in_line          = 1'b1;
                beat             = 0;
                line_frame       = pix_frame;
                first_beat_cycle = cycle;
                line_time_ns     = $realtime;
                if (exact && lines_seen < expected.size())
                    width = expected[lines_seen].width;
                else
                    width = generic_width;
            end else if (!in_line) begin
                mismatch("valid beat outside a line");
            end
            if (in_line) begin
                beats[beat]     = pix_data;
                last_beat_cycle = cycle;
                beat++;
                beats_total++;
                if (beat == width / 2) begin
                    in_line = 1'b0;
                    finish_line();
                end
            end
        end
    end

    // Marks a restart of the readout, after which the first line opens a frame.
    function automatic void expect_restart();
        restart_pending = 1'b1;
        have_previous   = 1'b0;
    endfunction

    function automatic void report_end();
        if (exact && lines_seen != expected.size())
            mismatch($sformatf("%0d lines seen, %0d expected", lines_seen, expected.size()));
        if (in_line)
            mismatch("run ended inside a line");
    endfunction

endmodule
