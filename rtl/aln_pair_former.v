// Forms two keypoint pairs a cycle from a 33-keypoint window and hashes them.
module aln_pair_former (
    input  wire        clk,
    input  wire        rst,
    input  wire        scan_en,

    input  wire        pass_start,
    input  wire        pass_list,
    input  wire [8:0]  pass_keypoints,
    input  wire [8:0]  pass_words,
    output reg         pass_done,

    output reg         rd_en,
    output reg         rd_sel,
    output reg  [7:0]  rd_addr,
    input  wire [26:0] rd_data,

    output reg  [1:0]  pair_valid,
    input  wire        pair_ready,
    output reg  [3:0]  pair_bank,
    output reg  [15:0] pair_bucket,
    output reg  [17:0] pair_ox,
    output reg  [15:0] pair_oy,
    output reg  [11:0] pair_tp,

    output wire        busy
);

localparam FIFO_DEPTH = 8;

// CLOCK GATE
wire gated_clk;
reg  running;

aln_clock_gate clock_gate (
    .clk         (clk),
    .enable      (rst | pass_start | busy | pass_done),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
);

// WORD FETCH
reg  [8:0]  words_left;
reg         data_expected;
reg         word_valid;
reg  [26:0] word;
reg  [3:0]  fifo_count;

wire [4:0] fifo_reserved = {1'b0, fifo_count} + {2'd0, rd_en, 1'b0} + {2'd0, data_expected, 1'b0} + {2'd0, word_valid, 1'b0};
wire       fetch = running & (words_left != 9'd0) & (fifo_reserved <= 5'd6);

always @(posedge gated_clk) begin
    if (rst) begin
        rd_en <= 1'b0;
        data_expected <= 1'b0;
        word_valid <= 1'b0;
    end else begin
        rd_en <= fetch;
        data_expected <= rd_en;
        word_valid <= data_expected;
    end
    word <= rd_data;
end

always @(posedge gated_clk) begin
    if (pass_start) begin
        rd_sel <= pass_list;
        rd_addr <= 8'd0;
        words_left <= pass_words;
    end else begin
        if (rd_en) begin
            rd_addr <= rd_addr + 8'd1;
        end
        if (fetch) begin
            words_left <= words_left - 9'd1;
        end
    end
end

// UNPACK
// A keypoint is {type, y, x} with x = 8*beat - 1 + offset.
wire [19:0] first_keypoint = {word[19:17], word[7:0], {word[13:8], word[16:14]} - 9'd1};
wire [19:0] second_keypoint = {word[25:23], word[7:0], {word[13:8], word[22:20]} - 9'd1};
wire        second_present = word[26];

reg  [19:0] fifo [0:FIFO_DEPTH-1];
reg  [2:0]  fifo_write;
reg  [2:0]  fifo_read;
wire        fifo_pop;
wire [1:0]  fifo_push = word_valid ? (second_present ? 2'd2 : 2'd1) : 2'd0;

always @(posedge gated_clk) begin
    if (word_valid) begin
        fifo[fifo_write] <= first_keypoint;
        fifo[fifo_write + 3'd1] <= second_keypoint;
    end
end

always @(posedge gated_clk) begin
    if (rst || pass_start) begin
        fifo_write <= 3'd0;
        fifo_read <= 3'd0;
        fifo_count <= 4'd0;
    end else begin
        fifo_write <= fifo_write + {1'b0, fifo_push};
        fifo_read <= fifo_read + {2'd0, fifo_pop};
        fifo_count <= fifo_count + {2'd0, fifo_push} - {3'd0, fifo_pop};
    end
end

// WINDOW
// Entry 0 is the anchor and entries 1 to 32 its partners. The window moves
// down by one entry when the anchor has issued its last pair.
reg  [19:0] window [0:32];
reg  [5:0]  fill;
reg  [8:0]  left;
reg  [3:0]  step;
wire        shift;

assign fifo_pop = (fifo_count != 4'd0) & ((fill != 6'd33) | shift);
wire [5:0] load_position = shift ? fill - 6'd1 : fill;
integer p;

always @(posedge gated_clk) begin
    for (p = 0; p < 33; p = p + 1) begin
        if (fifo_pop && load_position == p[5:0]) begin
            window[p] <= fifo[fifo_read];
        end else if (shift && p < 32) begin
            window[p] <= window[(p < 32) ? p + 1 : p];
        end
    end
end

// PAIR ISSUE
// Step s pairs the anchor with entries 2s+1 and 2s+2.
wire        advance = (pair_valid == 2'b00) | pair_ready;
reg  [5:0]  limit;                  // last partner offset, min(32, left - 1)
wire [5:0]  first_offset = {1'b0, step, 1'b1};
wire [5:0]  second_offset = {step, 1'b0} + 6'd2;
wire        pairing = running & (left >= 9'd2);
wire        second_ok = second_offset <= limit;
wire        loaded = (first_offset < fill) & (~second_ok | (second_offset < fill));
wire        issue = pairing & loaded & advance;
wire        anchor_last = second_offset >= limit;

assign shift = issue & anchor_last;

wire [8:0] start_limit = pass_keypoints - 9'd1;
wire [8:0] next_limit = left - 9'd2;

always @(posedge gated_clk) begin
    if (pass_start) begin
        fill <= 6'd0;
        left <= pass_keypoints;
        limit <= (start_limit > 9'd32) ? 6'd32 : start_limit[5:0];
        step <= 4'd0;
    end else begin
        fill <= fill + {5'd0, fifo_pop} - {5'd0, shift};
        if (shift) begin
            left <= left - 9'd1;
            limit <= (next_limit > 9'd32) ? 6'd32 : next_limit[5:0];
            step <= 4'd0;
        end else if (issue) begin
            step <= step + 4'd1;
        end
    end
end

// SELECTED PAIR
reg [1:0]  select_valid;
reg [19:0] select_anchor;
reg [19:0] select_first;
reg [19:0] select_second;

always @(posedge gated_clk) begin
    if (rst) begin
        select_valid <= 2'b00;
    end else if (advance) begin
        select_valid <= {issue & second_ok, issue};
    end
end

always @(posedge gated_clk) begin
    if (advance) begin
        select_anchor <= window[0];
        select_first <= window[first_offset];
        select_second <= window[second_offset];
    end
end

// HASH
// qdx = (bx - ax + 512) >> 2, qdy = (by - ay) >> 2, h = key[9:0] ^ key[19:10]
/* verilator lint_off UNUSEDSIGNAL */
wire [9:0]  dx_first = {1'b0, select_first[8:0]} - {1'b0, select_anchor[8:0]} + 10'd512;
wire [7:0]  dy_first = select_first[16:9] - select_anchor[16:9];
wire [9:0]  dx_second = {1'b0, select_second[8:0]} - {1'b0, select_anchor[8:0]} + 10'd512;
wire [7:0]  dy_second = select_second[16:9] - select_anchor[16:9];
/* verilator lint_on UNUSEDSIGNAL */
wire [19:0] key_first = {select_anchor[19:17], select_first[19:17], dy_first[7:2], dx_first[9:2]};
wire [19:0] key_second = {select_anchor[19:17], select_second[19:17], dy_second[7:2], dx_second[9:2]};
wire [9:0]  hash_first = key_first[9:0] ^ key_first[19:10];
wire [9:0]  hash_second = key_second[9:0] ^ key_second[19:10];

always @(posedge gated_clk) begin
    if (rst) begin
        pair_valid <= 2'b00;
    end else if (advance) begin
        pair_valid <= select_valid;
    end
end

always @(posedge gated_clk) begin
    if (advance) begin
        pair_bank <= {hash_second[1:0], hash_first[1:0]};
        pair_bucket <= {hash_second[9:2], hash_first[9:2]};
        pair_ox <= {select_anchor[8:0], select_anchor[8:0]};
        pair_oy <= {select_anchor[16:9], select_anchor[16:9]};
        pair_tp <= {select_anchor[19:17], select_second[19:17], select_anchor[19:17], select_first[19:17]};
    end
end

// PASS CONTROL
wire fetch_idle = (words_left == 9'd0) & ~rd_en & ~data_expected & ~word_valid;
wire drained = ~pairing & fetch_idle & (select_valid == 2'b00) & (pair_valid == 2'b00);

assign busy = running | (select_valid != 2'b00) | (pair_valid != 2'b00);

always @(posedge gated_clk) begin
    if (rst) begin
        running <= 1'b0;
        pass_done <= 1'b0;
    end else begin
        pass_done <= running & drained;
        if (pass_start) begin
            running <= 1'b1;
        end else if (drained) begin
            running <= 1'b0;
        end
    end
end

endmodule
