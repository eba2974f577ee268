// Correspondence queue, least-squares lanes and lane sum of the refiner.
module aln_refiner #(
    parameter REFINE_LANES = 4,
    parameter QUEUE_DEPTH = 8           // entries below four lanes, a power of two from 8 to 32
) (
    input  wire         clk,
    input  wire         rst,
    input  wire         scan_en,
    input  wire [3:0]   corr_valid,
    input  wire [35:0]  corr_x,
    input  wire [31:0]  corr_y,
    input  wire [35:0]  corr_u,
    input  wire [31:0]  corr_v,
    output wire [3:0]   corr_ready,
    input  wire         clear,
    output wire         idle,
    output reg  [13:0]  sum_n,
    output reg  [22:0]  sum_x,
    output reg  [22:0]  sum_y,
    output reg  [22:0]  sum_u,
    output reg  [22:0]  sum_v,
    output reg  [32:0]  sum_xx,
    output reg  [32:0]  sum_xu,
    output reg  [31:0]  sum_xv     // two's complement
);

localparam LANES = REFINE_LANES;
localparam QUEUE_BITS = (QUEUE_DEPTH <= 8) ? 3 : (QUEUE_DEPTH <= 16) ? 4 : 5;
localparam READY_LIMIT = QUEUE_DEPTH - 4;     // room for four more after this edge

// LANE INPUT STAGE
wire [LANES-1:0]   feed_valid;
wire [9*LANES-1:0] feed_x;
wire [8*LANES-1:0] feed_y;
wire [9*LANES-1:0] feed_u;
wire [8*LANES-1:0] feed_v;

reg  [LANES-1:0]   in_valid;
reg  [9*LANES-1:0] in_x;
reg  [8*LANES-1:0] in_y;
reg  [9*LANES-1:0] in_u;
reg  [8*LANES-1:0] in_v;

wire queue_busy;
wire queue_ready;
wire [LANES-1:0] product_busy;
wire [LANES-1:0] term_busy;

// LANE ACCUMULATORS
wire [14*LANES-1:0] lane_n;
wire [23*LANES-1:0] lane_x;
wire [23*LANES-1:0] lane_y;
wire [23*LANES-1:0] lane_u;
wire [23*LANES-1:0] lane_v;
wire [33*LANES-1:0] lane_xx;
wire [33*LANES-1:0] lane_xu;
wire [32*LANES-1:0] lane_xv;

// Ready is registered and all four inputs share it, so a source never sees
// ready depend on its own valid.
reg ready;

assign corr_ready = {4{ready}};

// ACTIVITY
reg accumulated;        // a lane accumulator changed on the last edge
reg paired;             // the pair sums changed on the last edge

assign idle = ~(queue_busy | (|in_valid) | (|product_busy) | (|term_busy) | accumulated | paired);

// CLOCK GATE
wire gated_clk;

aln_clock_gate clock_gate (
    .clk         (clk),
    .enable      (rst | (|corr_valid) | clear | ~idle),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
);

generate
    if (LANES == 4) begin : direct

        // DIRECT LANE FEED
        assign queue_busy = 1'b0;
        assign queue_ready = 1'b1;
        assign feed_valid = corr_valid & {4{ready}};
        assign feed_x = corr_x;
        assign feed_y = corr_y;
        assign feed_u = corr_u;
        assign feed_v = corr_v;

    end else begin : queued

        // CORRESPONDENCE QUEUE
        reg [33:0] entry [0:QUEUE_DEPTH-1];
        reg [QUEUE_BITS-1:0] write_pointer;
        reg [QUEUE_BITS-1:0] read_pointer;
        reg [QUEUE_BITS:0]   count;

        wire [3:0] accept = corr_valid & {4{ready}};
        wire [QUEUE_BITS-1:0] offset1 = {{(QUEUE_BITS-1){1'b0}}, accept[0]};
        wire [QUEUE_BITS-1:0] offset2 = offset1 + {{(QUEUE_BITS-1){1'b0}}, accept[1]};
        wire [QUEUE_BITS-1:0] offset3 = offset2 + {{(QUEUE_BITS-1){1'b0}}, accept[2]};
        wire [2:0] accept_count = {2'b00, accept[0]} + {2'b00, accept[1]} + {2'b00, accept[2]} + {2'b00, accept[3]};
        wire [QUEUE_BITS-1:0] slot0 = write_pointer;
        wire [QUEUE_BITS-1:0] slot1 = write_pointer + offset1;
        wire [QUEUE_BITS-1:0] slot2 = write_pointer + offset2;
        wire [QUEUE_BITS-1:0] slot3 = write_pointer + offset3;

        wire [QUEUE_BITS:0] lane_count = LANES[QUEUE_BITS:0];
        wire [QUEUE_BITS:0] take = (count < lane_count) ? count : lane_count;
        wire [QUEUE_BITS:0] accept_total = {{(QUEUE_BITS-2){1'b0}}, accept_count};
        wire [QUEUE_BITS:0] count_next = count - take + accept_total;
        wire [QUEUE_BITS:0] ready_limit = READY_LIMIT[QUEUE_BITS:0];

        assign queue_busy = (count != 0);
        assign queue_ready = (count_next <= ready_limit);
        assign feed_valid = ~({LANES{1'b1}} << take);

        always @(posedge gated_clk) begin
            if (rst) begin
                count <= 0;
                write_pointer <= 0;
                read_pointer <= 0;
            end else begin
                count <= count_next;
                write_pointer <= write_pointer + accept_total[QUEUE_BITS-1:0];
                read_pointer <= read_pointer + take[QUEUE_BITS-1:0];
            end
        end

        genvar e;

        for (e = 0; e < QUEUE_DEPTH; e = e + 1) begin : queue_slot
            wire [QUEUE_BITS-1:0] index = e;

            always @(posedge gated_clk) begin
                if (accept[0] && slot0 == index) entry[e] <= {corr_x[8:0], corr_y[7:0], corr_u[8:0], corr_v[7:0]};
                if (accept[1] && slot1 == index) entry[e] <= {corr_x[17:9], corr_y[15:8], corr_u[17:9], corr_v[15:8]};
                if (accept[2] && slot2 == index) entry[e] <= {corr_x[26:18], corr_y[23:16], corr_u[26:18], corr_v[23:16]};
                if (accept[3] && slot3 == index) entry[e] <= {corr_x[35:27], corr_y[31:24], corr_u[35:27], corr_v[31:24]};
            end
        end

        genvar r;

        for (r = 0; r < LANES; r = r + 1) begin : read_port
            wire [QUEUE_BITS-1:0] slot = read_pointer + r;
            wire [33:0] head = entry[slot];

            assign feed_x[9*r+8:9*r] = head[33:25];
            assign feed_y[8*r+7:8*r] = head[24:17];
            assign feed_u[9*r+8:9*r] = head[16:8];
            assign feed_v[8*r+7:8*r] = head[7:0];
        end

    end
endgenerate

always @(posedge gated_clk) begin
    if (rst) begin
        ready <= 1'b0;
        in_valid <= {LANES{1'b0}};
    end else begin
        ready <= queue_ready;
        in_valid <= feed_valid;
    end
end

always @(posedge gated_clk) begin
    in_x <= feed_x;
    in_y <= feed_y;
    in_u <= feed_u;
    in_v <= feed_v;
end

// LANES
genvar l;

generate
    for (l = 0; l < LANES; l = l + 1) begin : lane
        wire [8:0] x = in_x[9*l+8:9*l];
        wire [7:0] y = in_y[8*l+7:8*l];
        wire [8:0] u = in_u[9*l+8:9*l];
        wire [7:0] v = in_v[8*l+7:8*l];

        // PRODUCTS
        reg        product_valid;
        reg [17:0] product_xu;
        reg [15:0] product_yv;
        reg [16:0] product_xv;
        reg [16:0] product_yu;
        reg [17:0] product_xx;
        reg [15:0] product_yy;
        reg [8:0]  product_x;
        reg [7:0]  product_y;
        reg [8:0]  product_u;
        reg [7:0]  product_v;

        always @(posedge gated_clk) begin
            if (rst) begin
                product_valid <= 1'b0;
            end else begin
                product_valid <= in_valid[l];
            end
        end

        always @(posedge gated_clk) begin
            product_xu <= x * u;
            product_yv <= y * v;
            product_xv <= x * v;
            product_yu <= y * u;
            product_xx <= x * x;
            product_yy <= y * y;
            product_x <= x;
            product_y <= y;
            product_u <= u;
            product_v <= v;
        end

        // TERMS
        reg        term_valid;
        reg [18:0] term_xx;
        reg [18:0] term_xu;
        reg [17:0] term_xv;         // two's complement, |x*v - y*u| <= 130,305
        reg [8:0]  term_x;
        reg [7:0]  term_y;
        reg [8:0]  term_u;
        reg [7:0]  term_v;

        always @(posedge gated_clk) begin
            if (rst) begin
                term_valid <= 1'b0;
            end else begin
                term_valid <= product_valid;
            end
        end

        always @(posedge gated_clk) begin
            term_xx <= {1'b0, product_xx} + {3'b000, product_yy};
            term_xu <= {1'b0, product_xu} + {3'b000, product_yv};
            term_xv <= {1'b0, product_xv} - {1'b0, product_yu};
            term_x <= product_x;
            term_y <= product_y;
            term_u <= product_u;
            term_v <= product_v;
        end

        // ACCUMULATORS
        // A clear keeps the term of the same cycle, so nothing in flight is lost.
        reg [13:0] acc_n;
        reg [22:0] acc_x;
        reg [22:0] acc_y;
        reg [22:0] acc_u;
        reg [22:0] acc_v;
        reg [32:0] acc_xx;
        reg [32:0] acc_xu;
        reg [31:0] acc_xv;

        wire keep = ~clear;
        wire add = term_valid;

        always @(posedge gated_clk) begin
            if (rst) begin
                acc_n <= 14'd0;
                acc_x <= 23'd0;
                acc_y <= 23'd0;
                acc_u <= 23'd0;
                acc_v <= 23'd0;
                acc_xx <= 33'd0;
                acc_xu <= 33'd0;
                acc_xv <= 32'd0;
            end else if (clear || add) begin
                acc_n <= (acc_n & {14{keep}}) + {13'd0, add};
                acc_x <= (acc_x & {23{keep}}) + ({14'd0, term_x} & {23{add}});
                acc_y <= (acc_y & {23{keep}}) + ({15'd0, term_y} & {23{add}});
                acc_u <= (acc_u & {23{keep}}) + ({14'd0, term_u} & {23{add}});
                acc_v <= (acc_v & {23{keep}}) + ({15'd0, term_v} & {23{add}});
                acc_xx <= (acc_xx & {33{keep}}) + ({14'd0, term_xx} & {33{add}});
                acc_xu <= (acc_xu & {33{keep}}) + ({14'd0, term_xu} & {33{add}});
                acc_xv <= (acc_xv & {32{keep}}) + ({{14{term_xv[17]}}, term_xv} & {32{add}});
            end
        end

        assign product_busy[l] = product_valid;
        assign term_busy[l] = term_valid;

        assign lane_n[14*l+13:14*l] = acc_n;
        assign lane_x[23*l+22:23*l] = acc_x;
        assign lane_y[23*l+22:23*l] = acc_y;
        assign lane_u[23*l+22:23*l] = acc_u;
        assign lane_v[23*l+22:23*l] = acc_v;
        assign lane_xx[33*l+32:33*l] = acc_xx;
        assign lane_xu[33*l+32:33*l] = acc_xu;
        assign lane_xv[32*l+31:32*l] = acc_xv;
    end
endgenerate

// SUM OF LANES
// Lanes 0 and 1 form the low pair and lanes 2 and 3 the high pair, whichever
// of them exist. Each pair and the total takes one add per edge.
wire [13:0] high_n0;
wire [22:0] high_x0;
wire [22:0] high_y0;
wire [22:0] high_u0;
wire [22:0] high_v0;
wire [32:0] high_xx0;
wire [32:0] high_xu0;
wire [31:0] high_xv0;
wire [13:0] high_n1;
wire [22:0] high_x1;
wire [22:0] high_y1;
wire [22:0] high_u1;
wire [22:0] high_v1;
wire [32:0] high_xx1;
wire [32:0] high_xu1;
wire [31:0] high_xv1;

generate
    if (LANES >= 3) begin : third
        assign high_n0 = lane_n[41:28];
        assign high_x0 = lane_x[68:46];
        assign high_y0 = lane_y[68:46];
        assign high_u0 = lane_u[68:46];
        assign high_v0 = lane_v[68:46];
        assign high_xx0 = lane_xx[98:66];
        assign high_xu0 = lane_xu[98:66];
        assign high_xv0 = lane_xv[95:64];
    end else begin : no_third
        assign high_n0 = 14'd0;
        assign high_x0 = 23'd0;
        assign high_y0 = 23'd0;
        assign high_u0 = 23'd0;
        assign high_v0 = 23'd0;
        assign high_xx0 = 33'd0;
        assign high_xu0 = 33'd0;
        assign high_xv0 = 32'd0;
    end

    if (LANES >= 4) begin : fourth
        assign high_n1 = lane_n[55:42];
        assign high_x1 = lane_x[91:69];
        assign high_y1 = lane_y[91:69];
        assign high_u1 = lane_u[91:69];
        assign high_v1 = lane_v[91:69];
        assign high_xx1 = lane_xx[131:99];
        assign high_xu1 = lane_xu[131:99];
        assign high_xv1 = lane_xv[127:96];
    end else begin : no_fourth
        assign high_n1 = 14'd0;
        assign high_x1 = 23'd0;
        assign high_y1 = 23'd0;
        assign high_u1 = 23'd0;
        assign high_v1 = 23'd0;
        assign high_xx1 = 33'd0;
        assign high_xu1 = 33'd0;
        assign high_xv1 = 32'd0;
    end
endgenerate

reg [13:0] low_pair_n;
reg [22:0] low_pair_x;
reg [22:0] low_pair_y;
reg [22:0] low_pair_u;
reg [22:0] low_pair_v;
reg [32:0] low_pair_xx;
reg [32:0] low_pair_xu;
reg [31:0] low_pair_xv;
reg [13:0] high_pair_n;
reg [22:0] high_pair_x;
reg [22:0] high_pair_y;
reg [22:0] high_pair_u;
reg [22:0] high_pair_v;
reg [32:0] high_pair_xx;
reg [32:0] high_pair_xu;
reg [31:0] high_pair_xv;

always @(posedge gated_clk) begin
    low_pair_n <= lane_n[13:0] + lane_n[27:14];
    low_pair_x <= lane_x[22:0] + lane_x[45:23];
    low_pair_y <= lane_y[22:0] + lane_y[45:23];
    low_pair_u <= lane_u[22:0] + lane_u[45:23];
    low_pair_v <= lane_v[22:0] + lane_v[45:23];
    low_pair_xx <= lane_xx[32:0] + lane_xx[65:33];
    low_pair_xu <= lane_xu[32:0] + lane_xu[65:33];
    low_pair_xv <= lane_xv[31:0] + lane_xv[63:32];
    high_pair_n <= high_n0 + high_n1;
    high_pair_x <= high_x0 + high_x1;
    high_pair_y <= high_y0 + high_y1;
    high_pair_u <= high_u0 + high_u1;
    high_pair_v <= high_v0 + high_v1;
    high_pair_xx <= high_xx0 + high_xx1;
    high_pair_xu <= high_xu0 + high_xu1;
    high_pair_xv <= high_xv0 + high_xv1;
end

always @(posedge gated_clk) begin
    sum_n <= low_pair_n + high_pair_n;
    sum_x <= low_pair_x + high_pair_x;
    sum_y <= low_pair_y + high_pair_y;
    sum_u <= low_pair_u + high_pair_u;
    sum_v <= low_pair_v + high_pair_v;
    sum_xx <= low_pair_xx + high_pair_xx;
    sum_xu <= low_pair_xu + high_pair_xu;
    sum_xv <= low_pair_xv + high_pair_xv;
end

always @(posedge gated_clk) begin
    if (rst) begin
        accumulated <= 1'b1;
        paired <= 1'b1;
    end else begin
        accumulated <= clear | (|term_busy);
        paired <= accumulated;
    end
end

endmodule
