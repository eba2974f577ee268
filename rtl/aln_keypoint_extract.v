// Keypoint extraction from the pixel beats into a record FIFO.
module aln_keypoint_extract (
    input  wire        clk,
    input  wire        rst,
    input  wire        scan_en,
    input  wire        beat_valid,
    input  wire        beat_sof,
    input  wire        beat_run,
    input  wire [63:0] beat_data,
    output wire        beat_ready,
    input  wire [7:0]  threshold,
    input  wire        run,
    output wire        rec_valid,
    input  wire        rec_ready,
    output wire [7:0]  rec_row,
    output wire [5:0]  rec_beat,
    output wire [7:0]  rec_mask,
    output wire [23:0] rec_types,
    output wire        rec_last,
    output wire        rec_framing,
    output wire        rec_overflow,
    output wire        field_open,
    output wire        fifo_empty,
    output wire        framing_event,
    output wire [16:0] dropped_count,
    output wire        dropped_valid
);

localparam DEPTH = 80;

// CLOCK GATE
// The room flag and the FIFO read side stay on the free clock because they
// must follow rec_ready while no beat is in the pipeline.
wire gated_clk;
wire take;
reg  bin_valid;
reg  win_valid;
reg  cls_valid;
reg  kept_valid;
reg  tally_valid;
reg  framing_event_q;
reg  dropped_valid_q;

wire busy = bin_valid | win_valid | cls_valid | kept_valid | tally_valid | framing_event_q | dropped_valid_q;

aln_clock_gate gate (
    .clk         (clk),
    .enable      (rst | take | busy),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
);

// FRAMING
// Beats without px_sof count one framing error per run, and only once a
// field has closed, so a stream joined after reset is not flagged. A beat is
// judged by the run bit of its acceptance at the port, or by run once set.
reg        room_q;
reg        open_q;                 // field open
reg [13:0] index_q;                // index of the next beat of the open field
reg        flag_q;                 // framing flag of the open field
reg        armed_q;                // field closed, no stray beat counted yet
reg        pending_q;              // stray beats seen, flag the next field

wire beat_run_now = beat_run | run;

assign beat_ready = room_q & (open_q | beat_run_now);
assign take = beat_valid & beat_ready;

wire sof_inside = beat_sof & open_q;
wire orphan = ~beat_sof & ~open_q;
wire opens = beat_sof & beat_run_now;
wire continues = ~beat_sof & open_q;
wire ends = continues & (index_q == 14'd16383);
wire enters = take & (beat_sof ? (open_q | beat_run_now) : open_q);
wire [13:0] index = beat_sof ? 14'd0 : index_q;

reg open_next;

always @(*) begin
    open_next = open_q;
    if (take) begin
        if (beat_sof)
            open_next = beat_run_now;
        else if (ends)
            open_next = 1'b0;
    end
end

always @(posedge gated_clk) begin
    if (rst) begin
        open_q <= 1'b0;
        index_q <= 14'd0;
        flag_q <= 1'b0;
        armed_q <= 1'b0;
        pending_q <= 1'b0;
        framing_event_q <= 1'b0;
    end else begin
        open_q <= open_next;
        framing_event_q <= take & (sof_inside | (orphan & armed_q));
        if (take & opens) begin
            index_q <= 14'd1;
            flag_q <= pending_q;
            armed_q <= 1'b0;
            pending_q <= 1'b0;
        end else if (take & sof_inside) begin
            armed_q <= 1'b1;
        end else if (take & continues) begin
            index_q <= index_q + 14'd1;
            armed_q <= ends;
        end else if (take & orphan & armed_q) begin
            armed_q <= 1'b0;
            pending_q <= 1'b1;
        end
    end
end

// BINARIZE
reg [7:0] bin_bits;
reg [7:0] bin_row;
reg [5:0] bin_beat;
reg       bin_marker;
reg       bin_framing;

wire [7:0] foreground;

genvar p;
generate
    for (p = 0; p < 8; p = p + 1) begin : compare
        assign foreground[p] = beat_data[8*p+7:8*p] >= threshold;
    end
endgenerate

always @(posedge gated_clk) begin
    if (rst)
        bin_valid <= 1'b0;
    else
        bin_valid <= enters;
end

always @(posedge gated_clk) begin
    if (enters) begin
        bin_bits <= foreground;
        bin_row <= index[13:6];
        bin_beat <= index[5:0];
        bin_marker <= ends | sof_inside;
        bin_framing <= sof_inside | flag_q;
    end
end

// LINE BUFFERS
// Both lines are 64-beat shift registers, so the beat leaving a line is
// always the one of the same beat index in the row above.
reg [511:0] line_one;
reg [511:0] line_two;
reg [1:0]   tail_bot;
reg [1:0]   tail_mid;
reg [1:0]   tail_top;
reg [9:0]   win_top;               // bit j is pixel 8k - 2 + j
reg [9:0]   win_mid;
reg [9:0]   win_bot;
reg [7:0]   win_row;
reg [5:0]   win_beat;
reg         win_marker;
reg         win_framing;

wire [7:0] above_one = line_one[511:504];
wire [7:0] above_two = line_two[511:504];

always @(posedge gated_clk) begin
    if (bin_valid) begin
        line_one <= {line_one[503:0], bin_bits};
        line_two <= {line_two[503:0], above_one};
        tail_bot <= bin_bits[7:6];
        tail_mid <= above_one[7:6];
        tail_top <= above_two[7:6];
        win_bot <= {bin_bits, tail_bot};
        win_mid <= {above_one, tail_mid};
        win_top <= {above_two, tail_top};
        win_row <= bin_row;
        win_beat <= bin_beat;
        win_marker <= bin_marker;
        win_framing <= bin_framing;
    end
end

always @(posedge gated_clk) begin
    if (rst)
        win_valid <= 1'b0;
    else
        win_valid <= bin_valid;
end

// CLASSIFY
reg [7:0]  cls_mask;
reg [3:0]  cls_total;
reg [23:0] cls_types;
reg [7:0]  cls_row;
reg [5:0]  cls_beat;
reg        cls_marker;
reg        cls_framing;

reg [7:0]  hit;
reg [23:0] kind;
reg [8:0]  hood;                   // rows top to bottom, x - 1 first
reg [3:0]  code;                   // match flag and type
integer    i;

always @(*) begin
    hit = 8'd0;
    kind = 24'd0;
    hood = 9'd0;
    code = 4'd0;
    for (i = 0; i < 8; i = i + 1) begin
        hood = {win_top[i], win_top[i+1], win_top[i+2],
                win_mid[i], win_mid[i+1], win_mid[i+2],
                win_bot[i], win_bot[i+1], win_bot[i+2]};
        case (hood)
            9'b000_011_011: code = 4'b1_000;
            9'b000_110_110: code = 4'b1_001;
            9'b011_011_000: code = 4'b1_010;
            9'b110_110_000: code = 4'b1_011;
            9'b000_010_010: code = 4'b1_100;
            9'b010_010_000: code = 4'b1_101;
            9'b000_011_000: code = 4'b1_110;
            9'b000_110_000: code = 4'b1_111;
            default: code = 4'b0_000;
        endcase
        hit[i] = code[3];
        kind[3*i +: 3] = code[2:0];
    end
end

// Offsets 0 and 1 of beat 0 are pixels -1 and 0, which are never centres.
wire       centre_row = (win_row >= 8'd2);
wire [7:0] centre_cols = (win_beat == 6'd0) ? 8'b1111_1100 : 8'b1111_1111;
wire [7:0] found = centre_row ? (hit & centre_cols) : 8'd0;

reg [3:0] found_total;
integer   c;

always @(*) begin
    found_total = 4'd0;
    for (c = 0; c < 8; c = c + 1)
        found_total = found_total + {3'd0, found[c]};
end

always @(posedge gated_clk) begin
    if (rst)
        cls_valid <= 1'b0;
    else
        cls_valid <= win_valid;
end

always @(posedge gated_clk) begin
    if (win_valid) begin
        cls_mask <= found;
        cls_total <= found_total;
        cls_types <= kind;
        cls_row <= win_row - 8'd1;
        cls_beat <= win_beat;
        cls_marker <= win_marker;
        cls_framing <= win_framing;
    end
end

// KEYPOINT LIMIT
reg [8:0]  count_q;                // keypoints kept in this field, 0..256
reg        spilled_q;              // keypoints dropped in this field
reg [7:0]  kept_mask;
reg [23:0] kept_types;
reg [7:0]  kept_row;
reg [5:0]  kept_beat;
reg        kept_last;
reg        kept_framing;
reg        kept_overflow;

reg [7:0] keep;
reg [3:0] prefix;
integer   j;

wire       roomy = (count_q <= 9'd248);
wire [2:0] room = 3'd0 - count_q[2:0];

always @(*) begin
    prefix = 4'd0;
    keep = 8'd0;
    for (j = 0; j < 8; j = j + 1) begin
        keep[j] = cls_mask[j] & (roomy | (prefix < {1'b0, room}));
        prefix = prefix + {3'd0, cls_mask[j]};
    end
end

wire [9:0] sum = {1'b0, count_q} + {6'd0, cls_total};
wire       over = (sum > 10'd256);
wire [8:0] count_next = over ? 9'd256 : sum[8:0];
wire [3:0] excess = over ? sum[3:0] : 4'd0;

always @(posedge gated_clk) begin
    if (rst) begin
        kept_valid <= 1'b0;
        count_q <= 9'd0;
        spilled_q <= 1'b0;
    end else begin
        kept_valid <= cls_valid & ((keep != 8'd0) | cls_marker);
        if (cls_valid & cls_marker) begin
            count_q <= 9'd0;
            spilled_q <= 1'b0;
        end else if (cls_valid) begin
            count_q <= count_next;
            spilled_q <= spilled_q | over;
        end
    end
end

always @(posedge gated_clk) begin
    if (cls_valid) begin
        kept_mask <= keep;
        kept_types <= cls_types;
        kept_row <= cls_row;
        kept_beat <= cls_beat;
        kept_last <= cls_marker;
        kept_framing <= cls_framing;
        kept_overflow <= spilled_q | over;
    end
end

// DROPPED TALLY
// The dropped count trails the limit stage by one cycle to keep the 17-bit
// adder out of the count loop.
reg        tally_last;
reg [3:0]  tally_excess;
reg [16:0] dropped_q;
reg [16:0] dropped_count_q;

wire [16:0] dropped_total = dropped_q + {13'd0, tally_excess};

always @(posedge gated_clk) begin
    if (rst) begin
        tally_valid <= 1'b0;
        tally_last <= 1'b0;
        tally_excess <= 4'd0;
    end else begin
        tally_valid <= cls_valid;
        tally_last <= cls_valid & cls_marker;
        tally_excess <= cls_valid ? excess : 4'd0;
    end
end

always @(posedge gated_clk) begin
    if (rst) begin
        dropped_q <= 17'd0;
        dropped_count_q <= 17'd0;
        dropped_valid_q <= 1'b0;
    end else begin
        dropped_valid_q <= tally_valid & tally_last;
        if (tally_valid & tally_last) begin
            dropped_q <= 17'd0;
            dropped_count_q <= dropped_total;
        end else if (tally_valid) begin
            dropped_q <= dropped_total;
        end
    end
end

// RECORD FIFO
// Entries are written on the gated clock, which runs on every push because
// a full last stage holds the gate open.
reg [48:0] store [0:DEPTH-1];
reg [6:0]  write_q;
reg [6:0]  read_q;
reg [6:0]  fill_q;                 // entries held, 0..80

always @(posedge gated_clk) begin
    if (kept_valid)
        store[write_q] <= {kept_last, kept_framing, kept_overflow,
                           kept_types, kept_mask, kept_beat, kept_row};
end

always @(posedge gated_clk) begin
    if (rst)
        write_q <= 7'd0;
    else if (kept_valid)
        write_q <= (write_q == DEPTH - 1) ? 7'd0 : write_q + 7'd1;
end

wire pop = rec_valid & rec_ready;

always @(posedge clk) begin
    if (rst)
        read_q <= 7'd0;
    else if (pop)
        read_q <= (read_q == DEPTH - 1) ? 7'd0 : read_q + 7'd1;
end

wire [6:0] fill_next = fill_q + {6'd0, kept_valid} - {6'd0, pop};

always @(posedge clk) begin
    if (rst)
        fill_q <= 7'd0;
    else
        fill_q <= fill_next;
end

wire [48:0] head = store[read_q];

assign rec_valid = (fill_q != 7'd0);
assign rec_row = head[7:0];
assign rec_beat = head[13:8];
assign rec_mask = head[21:14];
assign rec_types = head[45:22];
assign rec_overflow = head[46];
assign rec_framing = head[47];
assign rec_last = head[48];

// ROOM
// Every stage that may still push and the beat that may be taken on the
// next edge are counted against the free entries, and no later pop is
// assumed, so the FIFO cannot overflow whatever rec_ready does.
wire bin_push = bin_valid & ((bin_row >= 8'd2) | bin_marker);
wire win_push = win_valid & ((win_row >= 8'd2) | win_marker);
wire cls_push = cls_valid & ((cls_mask != 8'd0) | cls_marker);

wire [7:0] claimed = {1'b0, fill_next} + {7'd0, take} + {7'd0, bin_push} + {7'd0, win_push} + {7'd0, cls_push};

always @(posedge clk) begin
    if (rst)
        room_q <= 1'b0;
    else
        room_q <= (claimed <= DEPTH - 1);
end

// STATUS
assign field_open = open_q;
assign fifo_empty = (fill_q == 7'd0) & ~bin_valid & ~win_valid & ~cls_valid & ~kept_valid;
assign framing_event = framing_event_q;
assign dropped_count = dropped_count_q;
assign dropped_valid = dropped_valid_q;

endmodule
