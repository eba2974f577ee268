// FIELD DRAWING

task automatic draw_field(input int field);
    logic [63:0] rect;
    logic [511:0] row_mask;
    int base, x0, y0, x1, y1, x_pitch, x_count, y_pitch, y_count, xs, xe, ys, ye;

    base = 256 * field;
    for (int y = 0; y < 256; y++)
        bitmap[y] = '0;

    for (int k = 1; k <= case_fields[base][7:0]; k++) begin
        rect = case_fields[base + k];
        x0 = rect[63:55];
        y0 = rect[54:47];
        x1 = rect[46:38];
        y1 = rect[37:30];
        x_pitch = rect[29:22];
        x_count = rect[21:14] == 8'd0 ? 1 : rect[21:14];
        y_pitch = rect[13:6];
        y_count = rect[5:0] == 6'd0 ? 1 : rect[5:0];

        // copies side by side in one row mask
        row_mask = '0;
        for (int i = 0; i < x_count; i++) begin
            xs = x0 + i * x_pitch;
            xe = x1 + i * x_pitch;
            if (xe > 511) xe = 511;
            if (xs <= xe)
                row_mask = row_mask | (({512{1'b1}} >> (511 - (xe - xs))) << xs);
        end

        // copies stacked in y
        for (int j = 0; j < y_count; j++) begin
            ys = y0 + j * y_pitch;
            ye = y1 + j * y_pitch;
            if (ye > 255) ye = 255;
            for (int y = ys; y <= ye; y++)
                bitmap[y] = bitmap[y] | row_mask;
        end
    end
endtask

function automatic logic [63:0] beat_pixels(input int beat, input logic background);
    int x, y, value;
    logic [63:0] data;

    y = beat / 64;
    for (int i = 0; i < 8; i++) begin
        x = 8 * (beat % 64) + i;
        if (!background && bitmap[y][x])
            value = 128 + (x + 3 * y) % 128;
        else
            value = (5 * x + 3 * y) % 100;
        data[8 * i +: 8] = value[7:0];
    end
    return data;
endfunction

// PIXEL SOURCE

task automatic insert_gap;
    int r;

    r = next_random();
    if (r % 12 == 0) begin
        px_valid = 1'b0;
        repeat (1 + (r / 256) % 7) @(negedge clk);
    end
endtask

// Returns on the falling edge of clk after the rising edge that took the
// beat, or at once when the stream is aborted.
task automatic send_beat(input logic [63:0] data, input logic sof);
    px_valid = 1'b1;
    px_sof = sof;
    px_data = data;
    while (px_ready !== 1'b1 && !stream_abort)
        @(negedge clk);
    if (!stream_abort) begin
        if (sof) begin
            if (sof_count > 0 && cycle - last_sof_cycle > longest_field_interval)
                longest_field_interval = cycle - last_sof_cycle;
            last_sof_cycle = cycle;
            sof_count++;
        end
        beats_accepted++;
        note_progress();
        @(negedge clk);
        if (gap_mode) insert_gap();
    end
endtask

task automatic push_expected(input int field, input logic renumber);
    logic [127:0] record;

    record = case_expect[field];
    if (renumber) record[127:121] = 7'(expected_count);
    if (expected_count >= MAX_RECORDS) begin
        fail("more records expected than the bench can hold");
        finish_run();
    end
    expected_records[expected_count] = record;
    expected_count++;
endtask

// Orphan beats carry the background value of their own beat position.
task automatic send_field(input int field, input logic renumber);
    logic [63:0] header;
    int beats, orphans;

    header = case_fields[256 * field];
    beats = header[22:8];
    if (beats == 0) beats = 16384;
    orphans = header[34:23];
    draw_field(field);
    beats_in_field = 0;

    for (int j = 0; j < orphans && !stream_abort; j++)
        send_beat(beat_pixels(j % 16384, 1'b1), 1'b0);

    if (!stream_abort) push_expected(field, renumber);
    for (int b = 0; b < beats && !stream_abort; b++) begin
        send_beat(beat_pixels(b, 1'b0), b == 0);
        beats_in_field = b + 1;
    end
endtask

task automatic end_stream;
    px_valid = 1'b0;
    px_sof = 1'b0;
endtask

// POSE RECORDS

function automatic string record_difference(input logic [127:0] expected, input logic [127:0] got);
    string text;

    text = "";
    if (expected[15:0] !== got[15:0])
        text = {text, $sformatf(" tx %0d/%0d", $signed(expected[15:0]), $signed(got[15:0]))};
    if (expected[31:16] !== got[31:16])
        text = {text, $sformatf(" ty %0d/%0d", $signed(expected[31:16]), $signed(got[31:16]))};
    if (expected[49:32] !== got[49:32])
        text = {text, $sformatf(" a %0d/%0d", $signed(expected[49:32]), $signed(got[49:32]))};
    if (expected[67:50] !== got[67:50])
        text = {text, $sformatf(" b %0d/%0d", $signed(expected[67:50]), $signed(got[67:50]))};
    if (expected[81:68] !== got[81:68])
        text = {text, $sformatf(" n %0d/%0d", expected[81:68], got[81:68])};
    if (expected[97:82] !== got[97:82])
        text = {text, $sformatf(" peak_count %0d/%0d", expected[97:82], got[97:82])};
    if (expected[108:98] !== got[108:98])
        text = {text, $sformatf(" peak_bin %0d/%0d", expected[108:98], got[108:98])};
    if (expected[117:109] !== got[117:109])
        text = {text, $sformatf(" K %0d/%0d", expected[117:109], got[117:109])};
    if (expected[118] !== got[118])
        text = {text, $sformatf(" valid %b/%b", expected[118], got[118])};
    if (expected[119] !== got[119])
        text = {text, $sformatf(" overflow %b/%b", expected[119], got[119])};
    if (expected[120] !== got[120])
        text = {text, $sformatf(" framing %b/%b", expected[120], got[120])};
    if (expected[127:121] !== got[127:121])
        text = {text, $sformatf(" sequence %0d/%0d", expected[127:121], got[127:121])};
    return text;
endfunction

task automatic take_record(input logic [127:0] record);
    if (^record === 1'bx)
        fail($sformatf("record %0d has unknown bits: %h", received_count, record));
    else if (received_count >= expected_count)
        fail($sformatf("record %0d arrived with no field behind it: %h", received_count, record));
    else if (record !== expected_records[received_count])
        fail($sformatf("record %0d at cycle %0d: expected %h got %h (expected/got:%s)",
                       received_count, cycle, expected_records[received_count], record,
                       record_difference(expected_records[received_count], record)));
    received_count++;
    note_progress();
endtask

task automatic wait_records(input int limit);
    int quiet, last;

    quiet = 0;
    last = received_count;
    while (received_count < expected_count) begin
        @(negedge clk);
        if (received_count != last) begin
            last = received_count;
            quiet = 0;
        end else begin
            quiet++;
        end
        if (quiet > limit) begin
            fail($sformatf("record %0d of %0d missing after %0d cycles", received_count,
                           expected_count, limit));
            finish_run();
        end
    end
endtask
