// Sequential least-squares solver that turns the refiner moments into a pose record.
module aln_solver (
    input  wire         clk,
    input  wire         rst,
    input  wire         scan_en,
    input  wire         solve_start,
    input  wire [8:0]   solve_keypoints,
    input  wire         solve_framing,
    input  wire         solve_overflow,
    input  wire [10:0]  solve_peak_bin,
    input  wire [15:0]  solve_peak_count,
    input  wire [13:0]  sum_n,
    input  wire [22:0]  sum_x,
    input  wire [22:0]  sum_y,
    input  wire [22:0]  sum_u,
    input  wire [22:0]  sum_v,
    input  wire [32:0]  sum_xx,
    input  wire [32:0]  sum_xu,
    input  wire [31:0]  sum_xv,     // two's complement
    output wire         busy,
    output wire         rec_valid,
    output wire [127:0] rec_data,
    input  wire         rec_ready
);

// Every intermediate fits 51 bits as a two's complement value, so the
// carry-save accumulator works modulo 2^51 and ignores carries out of the top.
localparam WIDTH = 51;
localparam CHUNK = 17;

// STATES
localparam IDLE   = 4'd0;
localparam TERM   = 4'd1;
localparam MAC    = 4'd2;
localparam SUM    = 4'd3;
localparam PREP   = 4'd4;
localparam ABS    = 4'd5;
localparam LOAD   = 4'd6;
localparam DIVIDE = 4'd7;
localparam FINISH = 4'd8;
localparam DONE   = 4'd9;

// STAGES
localparam STAGE_DEN = 3'd0;
localparam STAGE_A   = 3'd1;
localparam STAGE_B   = 3'd2;
localparam STAGE_TX  = 3'd3;
localparam STAGE_TY  = 3'd4;

reg [3:0] state;
reg [2:0] stage;
reg [1:0] term;
reg [1:0] chunk;
reg [4:0] iteration;
reg [6:0] sequence_number;

// LATCHED FIELD VALUES
reg [13:0] n_value;
reg [22:0] x_value;
reg [22:0] y_value;
reg [22:0] u_value;
reg [22:0] v_value;
reg [32:0] xx_value;
reg [32:0] xu_value;
reg [31:0] xv_value;
reg [8:0]  keypoints;
reg        framing;
reg        overflow;
reg [10:0] peak_bin;
reg [15:0] peak_count;

// DATAPATH REGISTERS
reg [WIDTH-1:0] acc_sum;
reg [WIDTH-1:0] acc_carry;
reg [WIDTH-1:0] multiplicand;
reg [23:0]      multiplier;
reg             subtract;
reg             carry_in;
reg [WIDTH-1:0] add_result;
reg [WIDTH-1:0] den_value;
reg [WIDTH-2:0] remainder;
reg [16:0]      low_bits;       // dividend bits still to be brought down, MSB first
reg [16:0]      quotient;
reg             overflow_hit;   // quotient reached the saturation limit
reg             negative;       // sign of the numerator being divided

// RESULTS
reg [17:0] coef_a;
reg [17:0] coef_b;
reg [15:0] trans_x;
reg [15:0] trans_y;
reg        solution_valid;

// CLOCK GATE
wire gated_clk;

assign busy = (state != IDLE);

aln_clock_gate clock_gate (
    .clk         (clk),
    .enable      (rst | solve_start | busy),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
);

// TERM OPERANDS
reg [WIDTH-1:0] term_multiplicand;
reg [23:0]      term_multiplier;
reg             term_subtract;

always @(*) begin
    term_multiplicand = {WIDTH{1'b0}};
    term_multiplier = 24'd0;
    term_subtract = 1'b0;
    case (term)
        2'd0: begin
            term_multiplier = {10'd0, n_value};
            case (stage)
                STAGE_DEN: term_multiplicand = {18'd0, xx_value};
                STAGE_A:   term_multiplicand = {18'd0, xu_value};
                STAGE_B:   term_multiplicand = {{19{xv_value[31]}}, xv_value};
                STAGE_TX: begin
                    term_multiplicand = {12'd0, u_value, 16'd0};
                    term_multiplier = 24'd1;
                end
                default: begin
                    term_multiplicand = {12'd0, v_value, 16'd0};
                    term_multiplier = 24'd1;
                end
            endcase
        end
        2'd1: begin
            term_multiplier = {1'b0, x_value};
            term_subtract = 1'b1;
            case (stage)
                STAGE_DEN: term_multiplicand = {28'd0, x_value};
                STAGE_A:   term_multiplicand = {28'd0, u_value};
                STAGE_B:   term_multiplicand = {28'd0, v_value};
                STAGE_TX:  term_multiplicand = {{33{coef_a[17]}}, coef_a};
                default:   term_multiplicand = {{33{coef_b[17]}}, coef_b};
            endcase
        end
        default: begin
            term_multiplier = {1'b0, y_value};
            case (stage)
                STAGE_DEN: begin
                    term_multiplicand = {28'd0, y_value};
                    term_subtract = 1'b1;
                end
                STAGE_A: begin
                    term_multiplicand = {28'd0, v_value};
                    term_subtract = 1'b1;
                end
                STAGE_B:  term_multiplicand = {28'd0, u_value};
                STAGE_TX: term_multiplicand = {{33{coef_b[17]}}, coef_b};
                default: begin
                    term_multiplicand = {{33{coef_a[17]}}, coef_a};
                    term_subtract = 1'b1;
                end
            endcase
        end
    endcase
end

// RADIX-4 CARRY-SAVE STEP
// A subtracted partial product is the inverted multiplicand, and its +1 goes
// into the free low bit of the carry vector of the same compressor row.
wire [WIDTH-1:0] invert = {WIDTH{subtract}};
wire [WIDTH-1:0] partial_low = (multiplicand ^ invert) & {WIDTH{multiplier[0]}};
wire [WIDTH-1:0] partial_high = ({multiplicand[WIDTH-2:0], 1'b0} ^ invert) & {WIDTH{multiplier[1]}};

wire [WIDTH-1:0] first_sum = acc_sum ^ acc_carry ^ partial_low;
wire [WIDTH-2:0] first_majority = (acc_sum[WIDTH-2:0] & acc_carry[WIDTH-2:0]) | (acc_sum[WIDTH-2:0] & partial_low[WIDTH-2:0]) | (acc_carry[WIDTH-2:0] & partial_low[WIDTH-2:0]);
wire [WIDTH-1:0] first_carry = {first_majority, subtract & multiplier[0]};

wire [WIDTH-1:0] second_sum = first_sum ^ first_carry ^ partial_high;
wire [WIDTH-2:0] second_majority = (first_sum[WIDTH-2:0] & first_carry[WIDTH-2:0]) | (first_sum[WIDTH-2:0] & partial_high[WIDTH-2:0]) | (first_carry[WIDTH-2:0] & partial_high[WIDTH-2:0]);
wire [WIDTH-1:0] second_carry = {second_majority, subtract & multiplier[1]};

wire term_last_step = (multiplier[23:2] == 22'd0);

// CHUNKED ADDER
wire [CHUNK:0] chunk_total = {1'b0, acc_sum[CHUNK-1:0]} + {1'b0, acc_carry[CHUNK-1:0]} + {{CHUNK{1'b0}}, carry_in};
wire adder_active = (state == SUM) || (state == ABS) || (state == DIVIDE);
wire adder_last = (chunk == 2'd2);

// RESOLVED VALUE CHECKS
wire result_negative = add_result[WIDTH-1];
wire den_positive = ~result_negative & (|add_result);

// DIVIDER
wire wide_divide = (stage == STAGE_A) || (stage == STAGE_B);
wire [WIDTH-1:0] divisor = wide_divide ? {den_value[WIDTH-2:0], 1'b0} : {37'd0, n_value};
wire [4:0] last_iteration = wide_divide ? 5'd17 : 5'd15;
wire [WIDTH-1:0] divide_start = wide_divide ? add_result : {28'd0, add_result[WIDTH-1:28]};
wire [16:0] divide_low_bits = wide_divide ? den_value[16:0] : {add_result[27:13], 2'b00};

wire divide_fits = chunk_total[CHUNK];
wire [WIDTH-2:0] difference = {chunk_total[CHUNK-2:0], add_result[WIDTH-1:CHUNK]};
wire [WIDTH-2:0] kept = (divide_fits && iteration != 5'd0) ? difference : remainder;
wire [WIDTH-1:0] shifted = {kept, low_bits[16]};

// ROUNDED AND SATURATED RESULT
wire [17:0] limit_negative = wide_divide ? 18'h20000 : 18'h08000;
wire [17:0] limit_positive = wide_divide ? 18'h1FFFF : 18'h07FFF;
wire [17:0] magnitude = overflow_hit ? limit_negative : {1'b0, quotient};
wire [17:0] positive_value = overflow_hit ? limit_positive : {1'b0, quotient};
wire [17:0] negated_value = ~magnitude + 18'd1;
wire [17:0] signed_value = negative ? negated_value : positive_value;

// SEQUENCE
always @(posedge gated_clk) begin
    if (adder_active) begin
        acc_sum <= {{CHUNK{1'b0}}, acc_sum[WIDTH-1:CHUNK]};
        acc_carry <= {{CHUNK{1'b0}}, acc_carry[WIDTH-1:CHUNK]};
        carry_in <= chunk_total[CHUNK];
        add_result <= {chunk_total[CHUNK-1:0], add_result[WIDTH-1:CHUNK]};
        chunk <= chunk + 2'd1;
    end

    case (state)
        IDLE: begin
            if (solve_start) begin
                n_value <= sum_n;
                x_value <= sum_x;
                y_value <= sum_y;
                u_value <= sum_u;
                v_value <= sum_v;
                xx_value <= sum_xx;
                xu_value <= sum_xu;
                xv_value <= sum_xv;
                keypoints <= solve_keypoints;
                framing <= solve_framing;
                overflow <= solve_overflow;
                peak_bin <= solve_peak_bin;
                peak_count <= solve_peak_count;
                coef_a <= 18'd0;
                coef_b <= 18'd0;
                trans_x <= 16'd0;
                trans_y <= 16'd0;
                solution_valid <= 1'b0;
                stage <= STAGE_DEN;
                term <= 2'd0;
                state <= TERM;
            end
        end

        TERM: begin
            multiplicand <= term_multiplicand;
            multiplier <= term_multiplier;
            subtract <= term_subtract;
            if (term == 2'd0) begin
                acc_sum <= {WIDTH{1'b0}};
                acc_carry <= {WIDTH{1'b0}};
            end
            state <= MAC;
        end

        MAC: begin
            acc_sum <= second_sum;
            acc_carry <= second_carry;
            multiplicand <= {multiplicand[WIDTH-3:0], 2'b00};
            multiplier <= {2'b00, multiplier[23:2]};
            if (term_last_step) begin
                if (term == 2'd2) begin
                    term <= 2'd0;
                    carry_in <= 1'b0;
                    chunk <= 2'd0;
                    state <= SUM;
                end else begin
                    term <= term + 2'd1;
                    state <= TERM;
                end
            end
        end

        SUM: begin
            if (adder_last) begin
                state <= PREP;
            end
        end

        PREP: begin
            if (stage == STAGE_DEN) begin
                den_value <= add_result;
                if (den_positive) begin
                    solution_valid <= 1'b1;
                    stage <= STAGE_A;
                    state <= TERM;
                end else begin
                    state <= DONE;
                end
            end else begin
                negative <= result_negative;
                carry_in <= result_negative;
                chunk <= 2'd0;
                state <= ABS;
                if (wide_divide) begin
                    acc_sum <= add_result ^ {WIDTH{result_negative}};
                    acc_carry <= {17'd0, den_value[WIDTH-1:17]};
                end else begin
                    acc_sum <= {add_result[WIDTH-2:0], 1'b0} ^ {WIDTH{result_negative}};
                    acc_carry <= {25'd0, n_value, 12'd0};
                end
            end
        end

        ABS: begin
            if (adder_last) begin
                state <= LOAD;
            end
        end

        LOAD: begin
            remainder <= divide_start[WIDTH-2:0];
            low_bits <= divide_low_bits;
            acc_sum <= divide_start;
            acc_carry <= ~divisor;
            carry_in <= 1'b1;
            chunk <= 2'd0;
            iteration <= 5'd0;
            quotient <= 17'd0;
            overflow_hit <= 1'b0;
            state <= DIVIDE;
        end

        DIVIDE: begin
            if (adder_last) begin
                if (iteration == 5'd0 && divide_fits) begin
                    overflow_hit <= 1'b1;
                    state <= FINISH;
                end else begin
                    if (iteration != 5'd0) begin
                        quotient <= {quotient[15:0], divide_fits};
                    end
                    if (iteration == last_iteration) begin
                        state <= FINISH;
                    end else begin
                        remainder <= shifted[WIDTH-2:0];
                        acc_sum <= shifted;
                        acc_carry <= ~divisor;
                        carry_in <= 1'b1;
                        low_bits <= {low_bits[15:0], 1'b0};
                        iteration <= iteration + 5'd1;
                        chunk <= 2'd0;
                    end
                end
            end
        end

        FINISH: begin
            case (stage)
                STAGE_A:  coef_a <= signed_value;
                STAGE_B:  coef_b <= signed_value;
                STAGE_TX: trans_x <= signed_value[15:0];
                default:  trans_y <= signed_value[15:0];
            endcase
            if (stage == STAGE_TY) begin
                state <= DONE;
            end else begin
                stage <= stage + 3'd1;
                term <= 2'd0;
                state <= TERM;
            end
        end

        DONE: begin
            if (rec_ready) begin
                sequence_number <= sequence_number + 7'd1;
                state <= IDLE;
            end
        end

        default: state <= IDLE;
    endcase

    if (rst) begin
        state <= IDLE;
        sequence_number <= 7'd0;
    end
end

// POSE RECORD
assign rec_valid = (state == DONE);

assign rec_data = {sequence_number,
                   framing,
                   overflow,
                   solution_valid,
                   keypoints,
                   peak_bin,
                   peak_count,
                   n_value,
                   coef_b,
                   coef_a,
                   trans_y,
                   trans_x};

endmodule
