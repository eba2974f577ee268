// Care-area anchor locator of one swath tile, from pixel stream to pose record.
module bandicoot_aln #(
    parameter REFINE_LANES = 2
) (
    input  wire         clk,
    input  wire         rst_n,

    input  wire         px_valid,
    input  wire         px_sof,
    input  wire [63:0]  px_data,
    output wire         px_ready,

    output wire         pose_valid,
    output wire [127:0] pose_data,
    input  wire         pose_ready,

    input  wire         apb_pclk,
    input  wire         apb_presetn,
    input  wire         apb_psel,
    input  wire         apb_penable,
    input  wire         apb_pwrite,
    input  wire [13:0]  apb_paddr,
    input  wire [31:0]  apb_pwdata,
    output wire [31:0]  apb_prdata,
    output wire         apb_pready,
    output wire         apb_pslverr,

    input  wire         test_mode,
    input  wire         scan_en,
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [25:0]  scan_in,    // chains are stitched after placement
    /* verilator lint_on UNUSEDSIGNAL */
    output wire [25:0]  scan_out
);

assign scan_out = 26'd0;

// RESETS
wire rst;
wire apb_rst;

aln_reset_sync main_reset_sync (
    .clk       (clk),
    .rst_n_pin (rst_n),
    .test_mode (test_mode),
    .rst       (rst)
);

aln_reset_sync apb_reset_sync (
    .clk       (apb_pclk),
    .rst_n_pin (apb_presetn),
    .test_mode (test_mode),
    .rst       (apb_rst)
);

// APB BRIDGE
wire        req;
wire        req_write;
wire [13:0] req_addr;
wire [31:0] req_wdata;
wire        ack;
wire [31:0] ack_rdata;
wire        ack_error;

aln_apb_bridge apb_bridge (
    .clk         (apb_pclk),
    .rst         (apb_rst),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_paddr   (apb_paddr),
    .apb_pwdata  (apb_pwdata),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .req         (req),
    .req_write   (req_write),
    .req_addr    (req_addr),
    .req_wdata   (req_wdata),
    .ack         (ack),
    .ack_rdata   (ack_rdata),
    .ack_error   (ack_error),
    .main_rst    (rst)
);

// REGISTERS
wire         run;
wire         accumulate;
wire [7:0]   threshold;
wire [7:0]   gate;
wire         idle;
wire         field_open;
wire         processing;
wire         pose_waiting;
wire         record_taken;
wire         framing_event;
wire         dropped_valid;
wire [16:0]  dropped_count;
wire         hash_win_req;
wire         hash_win_write;
wire [10:0]  hash_win_addr;
wire [31:0]  hash_win_wdata;
wire         hash_win_ack;
wire [31:0]  hash_win_rdata;
wire [3:0]   vote_win_req;
wire         vote_win_write;
wire [7:0]   vote_win_addr;
wire [31:0]  vote_win_wdata;
wire [3:0]   vote_win_ack;
wire [127:0] vote_win_rdata;

aln_regs regs (
    .clk            (clk),
    .rst            (rst),
    .req            (req),
    .req_write      (req_write),
    .req_addr       (req_addr),
    .req_wdata      (req_wdata),
    .ack            (ack),
    .ack_rdata      (ack_rdata),
    .ack_error      (ack_error),
    .apb_rst        (apb_rst),
    .run            (run),
    .accumulate     (accumulate),
    .threshold      (threshold),
    .gate           (gate),
    .idle           (idle),
    .field_open     (field_open),
    .processing     (processing),
    .pose_waiting   (pose_waiting),
    .record_taken   (record_taken),
    .framing_event  (framing_event),
    .dropped_valid  (dropped_valid),
    .dropped_count  (dropped_count),
    .hash_win_req   (hash_win_req),
    .hash_win_write (hash_win_write),
    .hash_win_addr  (hash_win_addr),
    .hash_win_wdata (hash_win_wdata),
    .hash_win_ack   (hash_win_ack),
    .hash_win_rdata (hash_win_rdata),
    .vote_win_req   (vote_win_req),
    .vote_win_write (vote_win_write),
    .vote_win_addr  (vote_win_addr),
    .vote_win_wdata (vote_win_wdata),
    .vote_win_ack   (vote_win_ack),
    .vote_win_rdata (vote_win_rdata)
);

// PIXEL INPUT
wire        beat_valid;
wire        beat_sof;
wire        beat_run;
wire [63:0] beat_data;
wire        beat_ready;
wire        run_waiting;

aln_pixel_in pixel_in (
    .clk         (clk),
    .rst         (rst),
    .px_valid    (px_valid),
    .px_sof      (px_sof),
    .px_data     (px_data),
    .px_ready    (px_ready),
    .run         (run),
    .beat_valid  (beat_valid),
    .beat_sof    (beat_sof),
    .beat_run    (beat_run),
    .beat_data   (beat_data),
    .beat_ready  (beat_ready),
    .run_waiting (run_waiting)
);

// KEYPOINT EXTRACTION
wire        rec_valid;
wire        rec_ready;
wire [7:0]  rec_row;
wire [5:0]  rec_beat;
wire [7:0]  rec_mask;
wire [23:0] rec_types;
wire        rec_last;
wire        rec_framing;
wire        rec_overflow;
wire        fifo_empty;

aln_keypoint_extract keypoint_extract (
    .clk           (clk),
    .rst           (rst),
    .scan_en       (scan_en),
    .beat_valid    (beat_valid),
    .beat_sof      (beat_sof),
    .beat_run      (beat_run),
    .beat_data     (beat_data),
    .beat_ready    (beat_ready),
    .threshold     (threshold),
    .run           (run),
    .rec_valid     (rec_valid),
    .rec_ready     (rec_ready),
    .rec_row       (rec_row),
    .rec_beat      (rec_beat),
    .rec_mask      (rec_mask),
    .rec_types     (rec_types),
    .rec_last      (rec_last),
    .rec_framing   (rec_framing),
    .rec_overflow  (rec_overflow),
    .field_open    (field_open),
    .fifo_empty    (fifo_empty),
    .framing_event (framing_event),
    .dropped_count (dropped_count),
    .dropped_valid (dropped_valid)
);

// KEYPOINT LISTS
wire [1:0]  list_full;
wire [17:0] list_keypoints;
wire [17:0] list_words;
wire [1:0]  list_framing;
wire [1:0]  list_overflow;
wire [1:0]  list_release;
wire        rd_en;
wire        rd_sel;
wire [7:0]  rd_addr;
wire [26:0] rd_data;

aln_keypoint_list keypoint_list (
    .clk            (clk),
    .rst            (rst),
    .rec_valid      (rec_valid),
    .rec_ready      (rec_ready),
    .rec_row        (rec_row),
    .rec_beat       (rec_beat),
    .rec_mask       (rec_mask),
    .rec_types      (rec_types),
    .rec_last       (rec_last),
    .rec_framing    (rec_framing),
    .rec_overflow   (rec_overflow),
    .list_full      (list_full),
    .list_keypoints (list_keypoints),
    .list_words     (list_words),
    .list_framing   (list_framing),
    .list_overflow  (list_overflow),
    .list_release   (list_release),
    .rd_en          (rd_en),
    .rd_sel         (rd_sel),
    .rd_addr        (rd_addr),
    .rd_data        (rd_data)
);

// FIELD CONTROL
wire         sweep_start;
wire         sweep_seed;
wire [3:0]   sweep_done;
wire         pass_start;
wire         pass_two;
wire         pass_list;
wire [8:0]   pass_keypoints;
wire [8:0]   pass_words;
wire         pass_done;
wire         engine_idle;
wire         refiner_idle;
wire [63:0]  bank_peak_count;
wire [43:0]  bank_peak_bin;
wire [10:0]  peak_bin;
/* verilator lint_off UNUSEDSIGNAL */
wire [15:0]  peak_count;    // the solver takes its own copy
/* verilator lint_on UNUSEDSIGNAL */
wire         refiner_clear;
wire         solve_start;
wire [8:0]   solve_keypoints;
wire         solve_framing;
wire         solve_overflow;
wire [10:0]  solve_peak_bin;
wire [15:0]  solve_peak_count;
wire         solver_busy;

aln_field_ctrl field_ctrl (
    .clk              (clk),
    .rst              (rst),
    .list_full        (list_full),
    .list_keypoints   (list_keypoints),
    .list_words       (list_words),
    .list_framing     (list_framing),
    .list_overflow    (list_overflow),
    .list_release     (list_release),
    .accumulate       (accumulate),
    .sweep_start      (sweep_start),
    .sweep_seed       (sweep_seed),
    .sweep_done       (sweep_done),
    .pass_start       (pass_start),
    .pass_two         (pass_two),
    .pass_list        (pass_list),
    .pass_keypoints   (pass_keypoints),
    .pass_words       (pass_words),
    .pass_done        (pass_done),
    .engine_idle      (engine_idle),
    .refiner_idle     (refiner_idle),
    .bank_peak_count  (bank_peak_count),
    .bank_peak_bin    (bank_peak_bin),
    .peak_bin         (peak_bin),
    .peak_count       (peak_count),
    .refiner_clear    (refiner_clear),
    .solve_start      (solve_start),
    .solve_keypoints  (solve_keypoints),
    .solve_framing    (solve_framing),
    .solve_overflow   (solve_overflow),
    .solve_peak_bin   (solve_peak_bin),
    .solve_peak_count (solve_peak_count),
    .solver_busy      (solver_busy),
    .run              (run),
    .field_open       (field_open),
    .run_waiting      (run_waiting),
    .fifo_empty       (fifo_empty),
    .idle             (idle),
    .processing       (processing)
);

// PAIR FORMER
wire [1:0]  pair_valid;
wire        pair_ready;
wire [3:0]  pair_bank;
wire [15:0] pair_bucket;
wire [17:0] pair_ox;
wire [15:0] pair_oy;
wire [11:0] pair_tp;
wire        pair_former_busy;

aln_pair_former pair_former (
    .clk            (clk),
    .rst            (rst),
    .scan_en        (scan_en),
    .pass_start     (pass_start),
    .pass_list      (pass_list),
    .pass_keypoints (pass_keypoints),
    .pass_words     (pass_words),
    .pass_done      (pass_done),
    .rd_en          (rd_en),
    .rd_sel         (rd_sel),
    .rd_addr        (rd_addr),
    .rd_data        (rd_data),
    .pair_valid     (pair_valid),
    .pair_ready     (pair_ready),
    .pair_bank      (pair_bank),
    .pair_bucket    (pair_bucket),
    .pair_ox        (pair_ox),
    .pair_oy        (pair_oy),
    .pair_tp        (pair_tp),
    .busy           (pair_former_busy)
);

// HASH TABLE
wire [1:0]   look_valid;
wire         look_ready;
/* verilator lint_off UNUSEDSIGNAL */
wire [127:0] look_entries;  // entry bits [31:24] are software-only
/* verilator lint_on UNUSEDSIGNAL */
wire [17:0]  look_ox;
wire [15:0]  look_oy;
wire [11:0]  look_tp;
wire         hash_busy;

aln_hash_table hash_table (
    .clk          (clk),
    .rst          (rst),
    .pair_valid   (pair_valid),
    .pair_ready   (pair_ready),
    .pair_bank    (pair_bank),
    .pair_bucket  (pair_bucket),
    .pair_ox      (pair_ox),
    .pair_oy      (pair_oy),
    .pair_tp      (pair_tp),
    .look_valid   (look_valid),
    .look_ready   (look_ready),
    .look_entries (look_entries),
    .look_ox      (look_ox),
    .look_oy      (look_oy),
    .look_tp      (look_tp),
    .win_req      (hash_win_req),
    .win_write    (hash_win_write),
    .win_addr     (hash_win_addr),
    .win_wdata    (hash_win_wdata),
    .win_ack      (hash_win_ack),
    .win_rdata    (hash_win_rdata),
    .busy         (hash_busy)
);

// VOTE LANES
// Lane 2p+e checks entry e of the bucket of pair p. A lookup leaves the hash
// table only when all four lanes can take it.
wire [3:0]  lane_look_ready;
wire [3:0]  vote_valid;
wire [7:0]  vote_bank;
wire [27:0] vote_word;
wire [7:0]  vote_slot;
wire [3:0]  vote_ready;
wire [3:0]  corr_valid;
wire [35:0] corr_x;
wire [31:0] corr_y;
wire [35:0] corr_u;
wire [31:0] corr_v;
wire [3:0]  corr_ready;
wire [3:0]  lane_busy;

assign look_ready = &lane_look_ready;

genvar l;
generate
    for (l = 0; l < 4; l = l + 1) begin : lanes
        aln_vote_lane vote_lane (
            .clk        (clk),
            .rst        (rst),
            .scan_en    (scan_en),
            .look_valid (look_valid[l / 2] & look_ready),
            .look_ready (lane_look_ready[l]),
            .look_entry (look_entries[32 * l + 23 : 32 * l]),
            .look_ox    (look_ox[9 * (l / 2) + 8 : 9 * (l / 2)]),
            .look_oy    (look_oy[8 * (l / 2) + 7 : 8 * (l / 2)]),
            .look_tp    (look_tp[6 * (l / 2) + 5 : 6 * (l / 2)]),
            .pass_two   (pass_two),
            .peak_bin   (peak_bin),
            .gate       (gate),
            .vote_valid (vote_valid[l]),
            .vote_bank  (vote_bank[2 * l + 1 : 2 * l]),
            .vote_word  (vote_word[7 * l + 6 : 7 * l]),
            .vote_slot  (vote_slot[2 * l + 1 : 2 * l]),
            .vote_ready (vote_ready[l]),
            .corr_valid (corr_valid[l]),
            .corr_x     (corr_x[9 * l + 8 : 9 * l]),
            .corr_y     (corr_y[8 * l + 7 : 8 * l]),
            .corr_u     (corr_u[9 * l + 8 : 9 * l]),
            .corr_v     (corr_v[8 * l + 7 : 8 * l]),
            .corr_ready (corr_ready[l]),
            .busy       (lane_busy[l])
        );
    end
endgenerate

// VOTE CROSSBAR
wire [3:0]  enq_valid;
wire [27:0] enq_word;
wire [47:0] enq_inc;
wire [3:0]  enq_ready;
wire        crossbar_busy;

aln_vote_crossbar vote_crossbar (
    .clk        (clk),
    .rst        (rst),
    .vote_valid (vote_valid),
    .vote_bank  (vote_bank),
    .vote_word  (vote_word),
    .vote_slot  (vote_slot),
    .vote_ready (vote_ready),
    .enq_valid  (enq_valid),
    .enq_word   (enq_word),
    .enq_inc    (enq_inc),
    .enq_ready  (enq_ready),
    .busy       (crossbar_busy)
);

// VOTE BANKS
wire [3:0] bank_busy;

genvar b;
generate
    for (b = 0; b < 4; b = b + 1) begin : banks
        aln_vote_bank #(
            .BANK (b)
        ) vote_bank (
            .clk         (clk),
            .rst         (rst),
            .scan_en     (scan_en),
            .enq_valid   (enq_valid[b]),
            .enq_word    (enq_word[7 * b + 6 : 7 * b]),
            .enq_inc     (enq_inc[12 * b + 11 : 12 * b]),
            .enq_ready   (enq_ready[b]),
            .sweep_start (sweep_start),
            .sweep_seed  (sweep_seed),
            .sweep_done  (sweep_done[b]),
            .busy        (bank_busy[b]),
            .peak_count  (bank_peak_count[16 * b + 15 : 16 * b]),
            .peak_bin    (bank_peak_bin[11 * b + 10 : 11 * b]),
            .win_req     (vote_win_req[b]),
            .win_write   (vote_win_write),
            .win_addr    (vote_win_addr),
            .win_wdata   (vote_win_wdata),
            .win_ack     (vote_win_ack[b]),
            .win_rdata   (vote_win_rdata[32 * b + 31 : 32 * b])
        );
    end
endgenerate

assign engine_idle = ~(pair_former_busy | hash_busy | (|lane_busy) | crossbar_busy | (|bank_busy));

// REFINER
wire [13:0] sum_n;
wire [22:0] sum_x;
wire [22:0] sum_y;
wire [22:0] sum_u;
wire [22:0] sum_v;
wire [32:0] sum_xx;
wire [32:0] sum_xu;
wire [31:0] sum_xv;

aln_refiner #(
    .REFINE_LANES (REFINE_LANES)
) refiner (
    .clk        (clk),
    .rst        (rst),
    .scan_en    (scan_en),
    .corr_valid (corr_valid),
    .corr_x     (corr_x),
    .corr_y     (corr_y),
    .corr_u     (corr_u),
    .corr_v     (corr_v),
    .corr_ready (corr_ready),
    .clear      (refiner_clear),
    .idle       (refiner_idle),
    .sum_n      (sum_n),
    .sum_x      (sum_x),
    .sum_y      (sum_y),
    .sum_u      (sum_u),
    .sum_v      (sum_v),
    .sum_xx     (sum_xx),
    .sum_xu     (sum_xu),
    .sum_xv     (sum_xv)
);

// SOLVER
wire         solver_rec_valid;
wire [127:0] solver_rec_data;
wire         solver_rec_ready;

aln_solver solver (
    .clk              (clk),
    .rst              (rst),
    .scan_en          (scan_en),
    .solve_start      (solve_start),
    .solve_keypoints  (solve_keypoints),
    .solve_framing    (solve_framing),
    .solve_overflow   (solve_overflow),
    .solve_peak_bin   (solve_peak_bin),
    .solve_peak_count (solve_peak_count),
    .sum_n            (sum_n),
    .sum_x            (sum_x),
    .sum_y            (sum_y),
    .sum_u            (sum_u),
    .sum_v            (sum_v),
    .sum_xx           (sum_xx),
    .sum_xu           (sum_xu),
    .sum_xv           (sum_xv),
    .busy             (solver_busy),
    .rec_valid        (solver_rec_valid),
    .rec_data         (solver_rec_data),
    .rec_ready        (solver_rec_ready)
);

assign record_taken = solver_rec_valid & solver_rec_ready;

// POSE OUTPUT
aln_pose_out pose_out (
    .clk        (clk),
    .rst        (rst),
    .rec_valid  (solver_rec_valid),
    .rec_data   (solver_rec_data),
    .rec_ready  (solver_rec_ready),
    .pose_valid (pose_valid),
    .pose_data  (pose_data),
    .pose_ready (pose_ready),
    .waiting    (pose_waiting)
);

endmodule
