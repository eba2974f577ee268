// Two keypoint lists filled in turn from the beat records.
module aln_keypoint_list (
    input  wire        clk,
    input  wire        rst,
    input  wire        rec_valid,
    output wire        rec_ready,
    input  wire [7:0]  rec_row,
    input  wire [5:0]  rec_beat,
    input  wire [7:0]  rec_mask,
    input  wire [23:0] rec_types,
    input  wire        rec_last,
    input  wire        rec_framing,
    input  wire        rec_overflow,
    output wire [1:0]  list_full,
    output wire [17:0] list_keypoints,
    output wire [17:0] list_words,
    output wire [1:0]  list_framing,
    output wire [1:0]  list_overflow,
    input  wire [1:0]  list_release,
    input  wire        rd_en,
    input  wire        rd_sel,
    input  wire [7:0]  rd_addr,
    output wire [26:0] rd_data
);

// LIST STATE
reg       fill_q;                  // list being filled
reg [1:0] full_q;
reg [1:0] closing_q;               // list closed, last word in flight
reg [8:0] keypoints_q [0:1];
reg [8:0] words_q [0:1];
reg [1:0] framing_q;
reg [1:0] overflow_q;

// DRAIN REGISTER
reg        drain_valid;
reg [2:0]  drain_words;            // words still to write
reg [7:0]  drain_mask;             // keypoints not yet written
reg [23:0] drain_types;
reg [7:0]  drain_row;
reg [5:0]  drain_beat;
reg        drain_last;
reg        drain_framing;
reg        drain_overflow;

reg       first_found;
reg [2:0] first_offset;
reg       second_found;
reg [2:0] second_offset;
integer   j;

always @(*) begin
    first_found = 1'b0;
    first_offset = 3'd0;
    second_found = 1'b0;
    second_offset = 3'd0;
    for (j = 0; j < 8; j = j + 1) begin
        if (drain_mask[j] & first_found & ~second_found) begin
            second_found = 1'b1;
            second_offset = j[2:0];
        end
        if (drain_mask[j] & ~first_found) begin
            first_found = 1'b1;
            first_offset = j[2:0];
        end
    end
end

wire [7:0] after_first = drain_mask & (drain_mask - 8'd1);
wire [7:0] after_second = after_first & (after_first - 8'd1);
wire       finishing = drain_valid & (drain_words <= 3'd1);
wire       closing = finishing & drain_last;
wire       writing = drain_valid & first_found;

wire [2:0] first_type = drain_types[3*first_offset +: 3];
wire [2:0] second_type = second_found ? drain_types[3*second_offset +: 3] : 3'd0;
wire [2:0] second_place = second_found ? second_offset : 3'd0;
wire [26:0] word = {second_found, second_type, second_place, first_type, first_offset, drain_beat, drain_row};

// A marker is never followed in the same cycle, so the next record is
// checked against the list that opens after it.
assign rec_ready = ~full_q[fill_q] & (~drain_valid | (finishing & ~drain_last));

wire take = rec_valid & rec_ready;

reg [3:0] rec_total;
integer   c;

always @(*) begin
    rec_total = 4'd0;
    for (c = 0; c < 8; c = c + 1)
        rec_total = rec_total + {3'd0, rec_mask[c]};
end

wire [2:0] rec_pairs = rec_total[3:1] + {2'd0, rec_total[0]};

always @(posedge clk) begin
    if (rst)
        drain_valid <= 1'b0;
    else if (take)
        drain_valid <= 1'b1;
    else if (finishing)
        drain_valid <= 1'b0;
end

always @(posedge clk) begin
    if (take) begin
        drain_words <= rec_pairs;
        drain_mask <= rec_mask;
        drain_types <= rec_types;
        drain_row <= rec_row;
        drain_beat <= rec_beat;
        drain_last <= rec_last;
        drain_framing <= rec_framing;
        drain_overflow <= rec_overflow;
    end else if (drain_valid) begin
        drain_words <= drain_words - 3'd1;
        drain_mask <= after_second;
    end
end

// COUNTS AND OWNERSHIP
integer n;

always @(posedge clk) begin
    if (rst) begin
        fill_q <= 1'b0;
        full_q <= 2'b00;
        closing_q <= 2'b00;
        framing_q <= 2'b00;
        overflow_q <= 2'b00;
        for (n = 0; n < 2; n = n + 1) begin
            keypoints_q[n] <= 9'd0;
            words_q[n] <= 9'd0;
        end
    end else begin
        closing_q <= 2'b00;
        for (n = 0; n < 2; n = n + 1) begin
            if (closing_q[n])
                full_q[n] <= 1'b1;
            if (list_release[n]) begin
                full_q[n] <= 1'b0;
                framing_q[n] <= 1'b0;
                overflow_q[n] <= 1'b0;
                keypoints_q[n] <= 9'd0;
                words_q[n] <= 9'd0;
            end
        end
        if (writing) begin
            keypoints_q[fill_q] <= keypoints_q[fill_q] + {7'd0, second_found, ~second_found};
            words_q[fill_q] <= words_q[fill_q] + 9'd1;
        end
        if (closing) begin
            closing_q[fill_q] <= 1'b1;
            framing_q[fill_q] <= drain_framing;
            overflow_q[fill_q] <= drain_overflow;
            fill_q <= ~fill_q;
        end
    end
end

// LIST MEMORIES
reg        write_valid;
reg        write_sel;
reg [7:0]  write_addr;
reg [26:0] write_data;
reg        read_sel_q;

always @(posedge clk) begin
    if (rst)
        write_valid <= 1'b0;
    else
        write_valid <= writing;
end

always @(posedge clk) begin
    if (writing) begin
        write_sel <= fill_q;
        write_addr <= words_q[fill_q][7:0];
        write_data <= word;
    end
end

always @(posedge clk) begin
    if (rd_en)
        read_sel_q <= rd_sel;
end

wire [31:0] read_word [0:1];

genvar m;
generate
    for (m = 0; m < 2; m = m + 1) begin : list
        wire write_here = write_valid & (write_sel == m);
        wire read_here = rd_en & (rd_sel == m);

        aln_sram_256x32 ram (
            .clk   (clk),
            .ce    (write_here | read_here),
            .we    (write_here),
            .addr  (write_here ? write_addr : rd_addr),
            .wdata ({5'd0, write_data}),
            .rdata (read_word[m])
        );
    end
endgenerate

assign rd_data = read_sel_q ? read_word[1][26:0] : read_word[0][26:0];

// STATUS
assign list_full = full_q;
assign list_keypoints = {keypoints_q[1], keypoints_q[0]};
assign list_words = {words_q[1], words_q[0]};
assign list_framing = framing_q;
assign list_overflow = overflow_q;

endmodule
