// One bank of the vote grid with its read-modify-write loop and peak tracker.
module aln_vote_bank #(
    parameter [1:0] BANK = 2'd0
) (
    input  wire        clk,
    input  wire        rst,
    input  wire        scan_en,

    input  wire        enq_valid,
    input  wire [6:0]  enq_word,
    input  wire [11:0] enq_inc,
    output wire        enq_ready,

    input  wire        sweep_start,
    input  wire        sweep_seed,
    output reg         sweep_done,
    output wire        busy,

    output reg  [15:0] peak_count,
    output reg  [10:0] peak_bin,

    input  wire        win_req,
    input  wire        win_write,
    input  wire [7:0]  win_addr,
    input  wire [31:0] win_wdata,
    output reg         win_ack,
    output reg  [31:0] win_rdata
);

localparam [1:0] WIN_IDLE = 2'd0;
localparam [1:0] WIN_WRITE = 2'd1;
localparam [1:0] WIN_READ = 2'd2;
localparam [1:0] WIN_CAPTURE = 2'd3;

// CLOCK GATE
wire gated_clk;
wire pipe_busy;
reg  [1:0] win_state;
reg        sweep_active;

wire clock_enable = rst | enq_valid | sweep_start | win_req | pipe_busy | sweep_active | sweep_done | win_ack | (win_state != WIN_IDLE);

aln_clock_gate clock_gate (
    .clk         (clk),
    .enable      (clock_enable),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
);

// SWEEP CONTROL
reg        sweep_clear;
reg  [7:0] sweep_count;
wire       sweep_last = sweep_count[7];
reg        head_valid;
reg        tail_valid;
wire       seed_inject = sweep_active & ~sweep_clear & ~sweep_last & ~tail_valid;
wire       clear_write = sweep_active & sweep_clear & ~sweep_last;
reg        b1_valid;
reg        r_valid;
reg        r2_valid;
reg        track_valid;

assign pipe_busy = head_valid | tail_valid | b1_valid | r_valid | r2_valid | track_valid;
assign busy = pipe_busy | sweep_active;

always @(posedge gated_clk) begin
    if (rst) begin
        sweep_active <= 1'b0;
        sweep_clear <= 1'b0;
        sweep_count <= 8'd0;
        sweep_done <= 1'b0;
    end else begin
        sweep_done <= 1'b0;
        if (sweep_start) begin
            sweep_active <= 1'b1;
            sweep_clear <= ~sweep_seed;
            sweep_count <= 8'd0;
        end else if (sweep_active) begin
            if (clear_write || seed_inject) begin
                sweep_count <= sweep_count + 8'd1;
            end
            if (sweep_last && !pipe_busy) begin
                sweep_active <= 1'b0;
                sweep_done <= 1'b1;
            end
        end
    end
end

// QUEUE
reg  [6:0]  head_word;
reg  [11:0] head_inc;
reg  [6:0]  tail_word;
reg  [11:0] tail_inc;

wire        window_busy = (win_state != WIN_IDLE) | win_ack;
assign enq_ready = ~tail_valid & ~sweep_active & ~window_busy;
wire        push = seed_inject | (enq_valid & enq_ready);
wire [6:0]  push_word = sweep_active ? sweep_count[6:0] : enq_word;
wire [11:0] push_inc = sweep_active ? 12'd0 : enq_inc;

// The head drives the read address and is taken on every edge.
always @(posedge gated_clk) begin
    if (rst) begin
        head_valid <= 1'b0;
        tail_valid <= 1'b0;
    end else begin
        if (tail_valid) begin
            head_valid <= 1'b1;
            head_word <= tail_word;
            head_inc <= tail_inc;
        end else begin
            head_valid <= push;
            head_word <= push_word;
            head_inc <= push_inc;
        end
        tail_valid <= tail_valid & push;
        if (tail_valid && push) begin
            tail_word <= push_word;
            tail_inc <= push_inc;
        end
    end
end

// B1 AND BYPASS COMPARES
reg  [6:0]  b1_word;
reg  [11:0] b1_inc;
reg         b1_hit_r;
reg         b1_hit_r2;
reg  [6:0]  r_word;
reg  [63:0] r_data;
reg  [3:0]  r_mask;
reg  [6:0]  r2_word;
reg  [63:0] r2_data;

// Compare the head against the words that will sit in R and R2 next cycle.
always @(posedge gated_clk) begin
    if (rst) begin
        b1_valid <= 1'b0;
    end else begin
        b1_valid <= head_valid;
    end
    b1_word <= head_word;
    b1_inc <= head_inc;
    b1_hit_r <= b1_valid & (b1_word == head_word);
    b1_hit_r2 <= r_valid & (r_word == head_word);
end

// R LOOP
// R, through the base select and the saturating add, back to R is a
// register-to-register path of one cycle that includes the macro read.
wire [63:0] read_data;
wire [63:0] base = b1_hit_r ? r_data : (b1_hit_r2 ? r2_data : read_data);
reg  [63:0] sum;
reg  [3:0]  sum_mask;
reg  [16:0] slot_sum;
integer slot;

always @(*) begin
    for (slot = 0; slot < 4; slot = slot + 1) begin
        slot_sum = {1'b0, base[16*slot +: 16]} + {14'd0, b1_inc[3*slot +: 3]};
        sum[16*slot +: 16] = slot_sum[16] ? 16'hFFFF : slot_sum[15:0];
        sum_mask[slot] = b1_inc[3*slot +: 3] != 3'd0;
    end
end

always @(posedge gated_clk) begin
    if (rst) begin
        r_valid <= 1'b0;
        r2_valid <= 1'b0;
    end else begin
        r_valid <= b1_valid;
        r2_valid <= r_valid;
    end
    r_word <= b1_word;
    r_data <= sum;
    r_mask <= sum_mask;
    r2_word <= r_word;
    r2_data <= r_data;
end

// MACRO PORTS
reg         read_enable;
reg  [6:0]  read_address;
reg         write_enable;
reg  [6:0]  write_address;
reg  [63:0] write_data;
reg  [63:0] write_mask;

always @(*) begin
    read_enable = head_valid;
    read_address = head_word;
    if (win_state == WIN_READ) begin
        read_enable = 1'b1;
        read_address = win_addr[7:1];
    end
end

always @(*) begin
    write_enable = r_valid & (|r_mask);
    write_address = r_word;
    write_data = r_data;
    write_mask = {{16{r_mask[3]}}, {16{r_mask[2]}}, {16{r_mask[1]}}, {16{r_mask[0]}}};
    if (clear_write) begin
        write_enable = 1'b1;
        write_address = sweep_count[6:0];
        write_data = 64'd0;
        write_mask = {64{1'b1}};
    end else if (win_state == WIN_WRITE) begin
        write_enable = 1'b1;
        write_address = win_addr[7:1];
        write_data = {win_wdata, win_wdata};
        write_mask = win_addr[0] ? {{32{1'b1}}, 32'd0} : {32'd0, {32{1'b1}}};
    end
end

// A write is held off on an edge with the reset high, so that a window write
// lands only on an edge that also raises its acknowledge.
wire grid_wen = write_enable & ~rst;

aln_sram_2p_128x64 grid (
    .clk   (clk),
    .ren   (read_enable),
    .raddr (read_address),
    .rdata (read_data),
    .wen   (grid_wen),
    .waddr (write_address),
    .wdata (write_data),
    .wmask (write_mask)
);

// PEAK TRACKER
// R2 holds every word written by a vote and every word read by a seed sweep.
wire        upper_pair = r2_data[63:48] > r2_data[47:32];
wire [15:0] upper_count = upper_pair ? r2_data[63:48] : r2_data[47:32];
wire        lower_pair = r2_data[31:16] > r2_data[15:0];
wire [15:0] lower_count = lower_pair ? r2_data[31:16] : r2_data[15:0];
wire        upper_best = upper_count > lower_count;
wire [1:0]  best_slot = upper_best ? {1'b1, upper_pair} : {1'b0, lower_pair};
wire [15:0] best_count = upper_best ? upper_count : lower_count;
wire [1:0]  bin_x_low = BANK - r2_word[1:0] - r2_word[3:2] - r2_word[5:4];

reg  [15:0] track_count;
reg  [10:0] track_bin;

always @(posedge gated_clk) begin
    if (rst) begin
        track_valid <= 1'b0;
    end else begin
        track_valid <= r2_valid;
    end
    track_count <= best_count;
    track_bin <= {r2_word[6:4], best_slot, r2_word[3:0], bin_x_low};
end

wire track_wins = (track_count > peak_count) | ((track_count == peak_count) & (track_bin < peak_bin));

always @(posedge gated_clk) begin
    if (rst || sweep_start) begin
        peak_count <= 16'd0;
        peak_bin <= 11'h7FF;
    end else if (track_valid && track_wins) begin
        peak_count <= track_count;
        peak_bin <= track_bin;
    end
end

// WINDOW PORT
// A window access starts only with the pipeline empty, so it never meets
// a vote in R or R2.
wire win_start = win_req & ~win_ack & ~pipe_busy & ~sweep_active & ~enq_valid;

always @(posedge gated_clk) begin
    if (rst) begin
        win_state <= WIN_IDLE;
        win_ack <= 1'b0;
    end else begin
        win_ack <= 1'b0;
        case (win_state)
            WIN_IDLE: begin
                if (win_start) begin
                    win_state <= win_write ? WIN_WRITE : WIN_READ;
                end
            end
            WIN_WRITE: begin
                win_state <= WIN_IDLE;
                win_ack <= 1'b1;
            end
            WIN_READ: begin
                win_state <= WIN_CAPTURE;
            end
            default: begin
                win_state <= WIN_IDLE;
                win_ack <= 1'b1;
            end
        endcase
    end
end

always @(posedge gated_clk) begin
    if (win_state == WIN_CAPTURE) begin
        win_rdata <= win_addr[0] ? read_data[63:32] : read_data[31:0];
    end
end

endmodule
