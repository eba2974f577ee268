// Field sequencer that takes each full keypoint list through both passes and the solver.
module aln_field_ctrl (
    input  wire         clk,
    input  wire         rst,

    input  wire [1:0]   list_full,
    input  wire [17:0]  list_keypoints,
    input  wire [17:0]  list_words,
    input  wire [1:0]   list_framing,
    input  wire [1:0]   list_overflow,
    output reg  [1:0]   list_release,

    input  wire         accumulate,
    output reg          sweep_start,
    output reg          sweep_seed,
    input  wire [3:0]   sweep_done,

    output reg          pass_start,
    output reg          pass_two,
    output reg          pass_list,
    output reg  [8:0]   pass_keypoints,
    output reg  [8:0]   pass_words,
    input  wire         pass_done,
    input  wire         engine_idle,
    input  wire         refiner_idle,

    input  wire [63:0]  bank_peak_count,
    input  wire [43:0]  bank_peak_bin,
    output reg  [10:0]  peak_bin,
    output reg  [15:0]  peak_count,
    output reg          refiner_clear,

    output reg          solve_start,
    output reg  [8:0]   solve_keypoints,
    output reg          solve_framing,
    output reg          solve_overflow,
    output wire [10:0]  solve_peak_bin,
    output wire [15:0]  solve_peak_count,
    input  wire         solver_busy,

    input  wire         run,
    input  wire         field_open,
    input  wire         run_waiting,
    input  wire         fifo_empty,
    output reg          idle,
    output wire         processing
);

localparam [3:0] WAIT_LIST = 4'd0;
localparam [3:0] SWEEP = 4'd1;
localparam [3:0] PASS_ONE = 4'd2;
localparam [3:0] DRAIN_ONE = 4'd3;
localparam [3:0] SOLVER_WAIT = 4'd4;
localparam [3:0] PEAK_SELECT = 4'd5;
localparam [3:0] REFINER_CLEAR = 4'd6;
localparam [3:0] PASS_TWO = 4'd7;
localparam [3:0] DRAIN_TWO = 4'd8;

reg [3:0] state;
reg current_list;
reg [3:0] sweep_seen;
reg [1:0] drain_count;
reg [1:0] select_count;
reg solve_pending;   // solve_start issued, solver busy not yet seen

// LIST SELECTION
wire list_ready = current_list ? list_full[1] : list_full[0];
wire [8:0] selected_keypoints = current_list ? list_keypoints[17:9] : list_keypoints[8:0];
wire [8:0] selected_words = current_list ? list_words[17:9] : list_words[8:0];
wire selected_framing = current_list ? list_framing[1] : list_framing[0];
wire selected_overflow = current_list ? list_overflow[1] : list_overflow[0];

// DRAIN CHECK
// The idle flags of the engine and the refiner are sampled over four
// consecutive cycles, because the last correspondence can be between the
// lanes and the refiner queue for one cycle with both sides looking empty.
wire drain_one_quiet = engine_idle;
wire drain_two_quiet = engine_idle & refiner_idle;
wire drain_quiet = (state == DRAIN_TWO) ? drain_two_quiet : drain_one_quiet;
wire draining = (state == DRAIN_ONE) | (state == DRAIN_TWO);
wire drained = drain_quiet & (drain_count == 2'd3);

always @(posedge clk) begin
    if (rst || !draining || !drain_quiet) begin
        drain_count <= 2'd0;
    end else if (drain_count != 2'd3) begin
        drain_count <= drain_count + 2'd1;
    end
end

// PEAK SELECT
reg [15:0] pair_low_count;
reg [10:0] pair_low_bin;
reg [15:0] pair_high_count;
reg [10:0] pair_high_bin;

wire [15:0] count0 = bank_peak_count[15:0];
wire [15:0] count1 = bank_peak_count[31:16];
wire [15:0] count2 = bank_peak_count[47:32];
wire [15:0] count3 = bank_peak_count[63:48];
wire [10:0] bin0 = bank_peak_bin[10:0];
wire [10:0] bin1 = bank_peak_bin[21:11];
wire [10:0] bin2 = bank_peak_bin[32:22];
wire [10:0] bin3 = bank_peak_bin[43:33];

wire take1 = (count1 > count0) | ((count1 == count0) & (bin1 < bin0));
wire take3 = (count3 > count2) | ((count3 == count2) & (bin3 < bin2));

always @(posedge clk) begin
    pair_low_count <= take1 ? count1 : count0;
    pair_low_bin <= take1 ? bin1 : bin0;
    pair_high_count <= take3 ? count3 : count2;
    pair_high_bin <= take3 ? bin3 : bin2;
end

wire take_high = (pair_high_count > pair_low_count)
               | ((pair_high_count == pair_low_count) & (pair_high_bin < pair_low_bin));
wire [15:0] best_count = take_high ? pair_high_count : pair_low_count;
wire [10:0] best_bin = take_high ? pair_high_bin : pair_low_bin;
wire peak_latch = (state == PEAK_SELECT) & (select_count == 2'd2);

always @(posedge clk) begin
    if (rst) begin
        peak_count <= 16'd0;
        peak_bin <= 11'd0;
    end else if (peak_latch) begin
        peak_count <= best_count;
        peak_bin <= (best_count == 16'd0) ? 11'd0 : best_bin;
    end
end

always @(posedge clk) begin
    if (rst || state != PEAK_SELECT) begin
        select_count <= 2'd0;
    end else begin
        select_count <= select_count + 2'd1;
    end
end

assign solve_peak_bin = peak_bin;
assign solve_peak_count = peak_count;

// SWEEP COMPLETION
// A bank may hold sweep_done from its previous sweep until it sees the new
// start, so the flags are ignored in the start cycle.
always @(posedge clk) begin
    if (rst || state != SWEEP) begin
        sweep_seen <= 4'd0;
    end else if (!sweep_start) begin
        sweep_seen <= sweep_seen | sweep_done;
    end
end

// SEQUENCE
always @(posedge clk) begin
    if (rst) begin
        state <= WAIT_LIST;
        current_list <= 1'b0;
        sweep_start <= 1'b0;
        pass_start <= 1'b0;
        refiner_clear <= 1'b0;
        solve_start <= 1'b0;
        list_release <= 2'd0;
        pass_two <= 1'b0;
    end else begin
        sweep_start <= 1'b0;
        pass_start <= 1'b0;
        refiner_clear <= 1'b0;
        solve_start <= 1'b0;
        list_release <= 2'd0;
        case (state)
            WAIT_LIST: begin
                if (list_ready) begin
                    sweep_start <= 1'b1;
                    state <= SWEEP;
                end
            end
            SWEEP: begin
                if (sweep_seen == 4'hF) begin
                    pass_start <= 1'b1;
                    pass_two <= 1'b0;
                    state <= PASS_ONE;
                end
            end
            PASS_ONE: begin
                if (pass_done && !pass_start) begin
                    state <= DRAIN_ONE;
                end
            end
            DRAIN_ONE: begin
                if (drained) begin
                    state <= SOLVER_WAIT;
                end
            end
            SOLVER_WAIT: begin
                if (!solver_busy && !solve_pending) begin
                    state <= PEAK_SELECT;
                end
            end
            PEAK_SELECT: begin
                if (peak_latch) begin
                    refiner_clear <= 1'b1;
                    state <= REFINER_CLEAR;
                end
            end
            REFINER_CLEAR: begin
                pass_start <= 1'b1;
                pass_two <= 1'b1;
                state <= PASS_TWO;
            end
            PASS_TWO: begin
                if (pass_done && !pass_start) begin
                    state <= DRAIN_TWO;
                end
            end
            DRAIN_TWO: begin
                if (drained) begin
                    solve_start <= 1'b1;
                    list_release <= current_list ? 2'b10 : 2'b01;
                    current_list <= ~current_list;
                    state <= WAIT_LIST;
                end
            end
            default: state <= WAIT_LIST;
        endcase
    end
end

// FIELD VALUES
always @(posedge clk) begin
    if (state == WAIT_LIST && list_ready) begin
        sweep_seed <= accumulate;
        pass_list <= current_list;
        pass_keypoints <= selected_keypoints;
        pass_words <= selected_words;
        solve_keypoints <= selected_keypoints;
        solve_framing <= selected_framing;
        solve_overflow <= selected_overflow;
    end
end

always @(posedge clk) begin
    if (rst) begin
        solve_pending <= 1'b0;
    end else if (solve_start) begin
        solve_pending <= 1'b1;
    end else if (solver_busy) begin
        solve_pending <= 1'b0;
    end
end

// IDLE STATUS
// Idle rises only after its terms have held for sixteen cycles. The end of a
// field travels from the extractor through the record FIFO into a list, and a
// short gap there must not open the memory windows.
wire idle_terms = ~run & ~field_open & ~run_waiting & fifo_empty & (list_full == 2'b00)
                & (state == WAIT_LIST) & ~solver_busy & ~solve_pending;
reg [3:0] idle_hold;

always @(posedge clk) begin
    if (rst) begin
        idle_hold <= 4'hF;
    end else if (!idle_terms) begin
        idle_hold <= 4'd0;
    end else if (idle_hold != 4'hF) begin
        idle_hold <= idle_hold + 4'd1;
    end
end

always @(posedge clk) begin
    if (rst) begin
        idle <= 1'b1;
    end else begin
        idle <= idle_terms & (idle_hold == 4'hF);
    end
end

assign processing = (state != WAIT_LIST);

endmodule
