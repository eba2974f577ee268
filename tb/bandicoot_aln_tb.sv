`timescale 1ns/1ps

module bandicoot_aln_tb;

// REGISTER MAP
localparam logic [13:0] ADDR_CTRL           = 14'h0000;
localparam logic [13:0] ADDR_THRESHOLD      = 14'h0004;
localparam logic [13:0] ADDR_GATE           = 14'h0008;
localparam logic [13:0] ADDR_STATUS         = 14'h000C;
localparam logic [13:0] ADDR_FIELD_COUNT    = 14'h0010;
localparam logic [13:0] ADDR_FRAMING_ERRORS = 14'h0014;
localparam logic [13:0] ADDR_DROPPED        = 14'h0018;
localparam logic [13:0] ADDR_ID             = 14'h001C;
localparam logic [13:0] ADDR_GRID_WINDOW    = 14'h1000;
localparam logic [13:0] ADDR_HASH_WINDOW    = 14'h2000;
localparam logic [31:0] BLOCK_ID            = 32'h414C4E01;

// BENCH LIMITS
localparam int MAX_FIELDS = 16;
localparam int MAX_RECORDS = 128;
localparam int MAX_ERRORS = 10;
localparam int APB_TIMEOUT_CYCLES = 400;
localparam int WATCHDOG_CYCLES = 100000;
localparam int RECORD_TIMEOUT = 60000;
localparam int FIELD_BUDGET = 16384;
localparam int STALL_HOLD_CYCLES = 4000;
localparam int HOT_RUN_MIN = 2000;        // pass-1 cycles of four votes in one bin
localparam real RESET_NS = 60.0;
localparam int MAIN_RESET_SETTLE = 6;     // clk edges: synchronizer, output register, margin
localparam int APB_RESET_SETTLE = 4;      // apb_pclk edges: synchronizer, output register

localparam int POSE_ALWAYS = 0;
localparam int POSE_HOLD = 1;
localparam int POSE_RANDOM = 2;

// CLOCKS AND PORTS
real clk_period = 1.0;
real pclk_period = 10.0;

logic clk = 1'b0;
logic rst_n = 1'b0;
logic px_valid = 1'b0;
logic px_sof = 1'b0;
logic [63:0] px_data = 64'd0;
wire px_ready;
wire pose_valid;
wire [127:0] pose_data;
logic pose_ready = 1'b1;
logic apb_pclk = 1'b0;
logic apb_presetn = 1'b0;
logic apb_psel = 1'b0;
logic apb_penable = 1'b0;
logic apb_pwrite = 1'b0;
logic [13:0] apb_paddr = 14'd0;
logic [31:0] apb_pwdata = 32'd0;
wire [31:0] apb_prdata;
wire apb_pready;
wire apb_pslverr;
logic test_mode = 1'b0;
logic scan_en = 1'b0;
logic [25:0] scan_in = 26'd0;
wire [25:0] scan_out;

// The lane-count runs build the top with another REFINE_LANES, which the
// netlists of the gate-level runs no longer have as a parameter.
`ifdef BENCH_REFINE_LANES
bandicoot_aln #(.REFINE_LANES(`BENCH_REFINE_LANES)) dut (
`else
bandicoot_aln dut (
`endif
    .clk         (clk),
    .rst_n       (rst_n),
    .px_valid    (px_valid),
    .px_sof      (px_sof),
    .px_data     (px_data),
    .px_ready    (px_ready),
    .pose_valid  (pose_valid),
    .pose_data   (pose_data),
    .pose_ready  (pose_ready),
    .apb_pclk    (apb_pclk),
    .apb_presetn (apb_presetn),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_paddr   (apb_paddr),
    .apb_pwdata  (apb_pwdata),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
);

// The clocks start at odd offsets so that their edges never coincide at the
// default periods, which keeps both simulators on the same ordering.
initial begin
    #0.1;
    forever #(clk_period / 2.0) clk = ~clk;
end

initial begin
    #0.37;
    forever #(pclk_period / 2.0) apb_pclk = ~apb_pclk;
end

// BENCH STATE
string test_name = "";
string phase = "start";
int error_count = 0;
string first_error = "";
logic unknown_seen = 1'b0;
string unknown_note = "";
logic x_checks = 1'b0;
logic record_checks = 1'b0;
logic finishing = 1'b0;

int cycle = 0;
int last_progress_cycle = 0;
int main_reset_edges = 0;
int apb_reset_edges = 0;

logic [31:0] gap_random = 32'h1234_5678;
logic [31:0] pose_random = 32'h8765_4321;
logic gap_mode = 1'b0;
int pose_policy = POSE_ALWAYS;
int pose_burst = 0;
logic held_valid = 1'b0;
logic [127:0] held_data = 128'd0;

logic stream_abort = 1'b0;
int beats_accepted = 0;
int beats_in_field = 0;
int sof_count = 0;
int last_sof_cycle = 0;
int longest_field_interval = 0;

logic expect_px_ready_low = 1'b0;
logic extra_beats_limited = 1'b0;
int extra_beats_base = 0;
logic expect_pose_valid_low = 1'b0;
logic reported_reset_px = 1'b0;
logic reported_reset_pose = 1'b0;
logic reported_reset_pready = 1'b0;
logic reported_idle_pready = 1'b0;

real main_reset_fell = 0.0;
real apb_reset_fell = 0.0;
int main_minimum_pulses = 0;
int apb_minimum_pulses = 0;

// CASE DATA
int case_field_count = 0;
logic [31:0] case_params [0:15];
logic [31:0] case_table [0:2047];
logic [63:0] case_fields [0:256*MAX_FIELDS-1];
logic [127:0] case_expect [0:MAX_FIELDS-1];
logic [31:0] case_grid [0:1023];
logic [31:0] case_preload [0:1023];
logic [511:0] bitmap [0:255];

logic [127:0] expected_records [0:MAX_RECORDS-1];
int expected_count = 0;
int received_count = 0;

// RESULT AND ERRORS
task automatic finish_run;
    if (!finishing) begin
        finishing = 1'b1;
        if (unknown_seen) begin
            error_count++;
            if (first_error == "") first_error = unknown_note;
            $display("ERROR %s", unknown_note);
        end
        if (error_count == 0) begin
            $display("BENCH PASS");
        end else begin
            $display("BENCH FAIL %s: %0d error(s), first: %s", test_name, error_count, first_error);
        end
        $finish(0);
    end
endtask

task automatic fail(input string message);
    if (error_count == 0) first_error = message;
    error_count++;
    $display("[%0.1f ns] ERROR %s (%s): %s", $realtime, test_name, phase, message);
    if (error_count >= MAX_ERRORS) finish_run();
endtask

task automatic note_progress;
    last_progress_cycle = cycle;
endtask

function automatic logic [31:0] xorshift(input logic [31:0] state);
    logic [31:0] s;
    s = state;
    s = s ^ (s << 13);
    s = s ^ (s >> 17);
    s = s ^ (s << 5);
    return s;
endfunction

function automatic int next_random();
    gap_random = xorshift(gap_random);
    return int'(gap_random[30:0]);
endfunction

`include "bandicoot_aln_tb_apb.vh"
`include "bandicoot_aln_tb_stream.vh"

// CYCLE COUNT AND WATCHDOG
always @(posedge clk) begin
    cycle <= cycle + 1;
    main_reset_edges <= rst_n ? 0 : main_reset_edges + 1;
    if (cycle - last_progress_cycle > WATCHDOG_CYCLES) begin
        fail($sformatf("watchdog: no beat, record or APB transfer for %0d cycles", WATCHDOG_CYCLES));
        finish_run();
    end
end

always @(posedge apb_pclk)
    apb_reset_edges <= apb_presetn ? 0 : apb_reset_edges + 1;

// POSE OUTPUT
always @(negedge clk) begin
    if (pose_policy == POSE_HOLD) begin
        pose_ready = 1'b0;
    end else if (pose_policy == POSE_RANDOM) begin
        pose_random = xorshift(pose_random);
        if (pose_burst > 0) begin
            pose_ready = 1'b0;
            pose_burst--;
        end else begin
            if (pose_random[31:22] == 10'd0) pose_burst = 200 + pose_random[11:0];
            pose_ready = pose_random[3:0] > 4'd5;
        end
    end else begin
        pose_ready = 1'b1;
    end

    if (!record_checks) begin
        held_valid = 1'b0;
    end else begin
        if (held_valid && (pose_valid !== 1'b1 || pose_data !== held_data))
            fail($sformatf("record %0d dropped or changed while pose_ready was low", received_count));
        if (pose_valid === 1'b1 && pose_ready)
            take_record(pose_data);
        held_valid = pose_valid === 1'b1 && !pose_ready;
        held_data = pose_data;
    end
end

// RESET BEHAVIOUR AND UNKNOWNS
always @(negedge clk) begin
    if (x_checks && !unknown_seen && ^{px_ready, pose_valid} === 1'bx) begin
        unknown_seen = 1'b1;
        unknown_note = $sformatf("unknown on px_ready (%b) or pose_valid (%b) at %0.1f ns",
                                 px_ready, pose_valid, $realtime);
    end

    if (main_reset_edges >= MAIN_RESET_SETTLE && px_ready === 1'b1 && !reported_reset_px) begin
        reported_reset_px = 1'b1;
        fail("px_ready high while the main domain is in reset");
    end
    if (main_reset_edges >= MAIN_RESET_SETTLE && pose_valid === 1'b1 && !reported_reset_pose) begin
        reported_reset_pose = 1'b1;
        fail("pose_valid high while the main domain is in reset");
    end

    if (extra_beats_limited && beats_accepted - extra_beats_base > 2) begin
        extra_beats_limited = 1'b0;
        fail($sformatf("%0d beats taken after the last field ended with run clear, at most 2 may enter the skid buffer",
                       beats_accepted - extra_beats_base));
    end
    if (expect_px_ready_low && px_ready === 1'b1) begin
        expect_px_ready_low = 1'b0;
        fail("px_ready high while run is clear and no field is open");
    end
    if (expect_pose_valid_low && pose_valid === 1'b1) begin
        expect_pose_valid_low = 1'b0;
        fail("pose_valid high after a main reset before any field was sent");
    end
end

always @(negedge apb_pclk) begin
    if (x_checks && !unknown_seen && ^{apb_pready, apb_pslverr} === 1'bx) begin
        unknown_seen = 1'b1;
        unknown_note = $sformatf("unknown on apb_pready (%b) or apb_pslverr (%b) at %0.1f ns",
                                 apb_pready, apb_pslverr, $realtime);
    end
    if (apb_reset_edges >= APB_RESET_SETTLE && apb_pready === 1'b1 && !reported_reset_pready) begin
        reported_reset_pready = 1'b1;
        fail("apb_pready high while the APB domain is in reset");
    end

    // The bridge may still finish a request in the first edges of an APB
    // reset, after the master has dropped apb_psel; at no other time.
    if (apb_presetn && apb_pready === 1'b1 && !(apb_psel && apb_penable) && !reported_idle_pready) begin
        reported_idle_pready = 1'b1;
        fail("apb_pready high outside an access phase");
    end
end

// RESET PULSE LENGTHS
function automatic logic at_minimum(input real length);
    return length > RESET_NS - 0.0005 && length < RESET_NS + 0.0005;
endfunction

always @(negedge rst_n)
    main_reset_fell = $realtime;

always @(posedge rst_n) begin
    if (at_minimum($realtime - main_reset_fell))
        main_minimum_pulses++;
    else if ($realtime - main_reset_fell < RESET_NS)
        fail($sformatf("main reset held %.3f ns, under the %.0f ns minimum",
                       $realtime - main_reset_fell, RESET_NS));
end

always @(negedge apb_presetn)
    apb_reset_fell = $realtime;

always @(posedge apb_presetn) begin
    if (at_minimum($realtime - apb_reset_fell))
        apb_minimum_pulses++;
    else if ($realtime - apb_reset_fell < RESET_NS)
        fail($sformatf("APB reset held %.3f ns, under the %.0f ns minimum",
                       $realtime - apb_reset_fell, RESET_NS));
end

// RESET PULSES
task automatic main_reset_pulse(input real length);
    record_checks = 1'b0;
    rst_n = 1'b0;
    #(length);
    rst_n = 1'b1;
    expected_count = 0;
    received_count = 0;
    record_checks = 1'b1;
endtask

// Called on a falling edge of apb_pclk. The release lands on a falling edge
// as well, so that an access can start in the first cycle after it.
task automatic main_reset_to_pclk;
    record_checks = 1'b0;
    rst_n = 1'b0;
    #(RESET_NS - 0.001);
    @(negedge apb_pclk);
    rst_n = 1'b1;
    expected_count = 0;
    received_count = 0;
    record_checks = 1'b1;
endtask

task automatic apb_reset_to_pclk;
    apb_presetn = 1'b0;
    #(RESET_NS - 0.001);
    @(negedge apb_pclk);
    apb_presetn = 1'b1;
endtask

// CASE FILES
task automatic load_case(input string name);
    string folder;

    folder = {"tests/cases/", name, "/"};
    for (int i = 0; i < 16; i++)
        case_params[i] = 32'd0;
    $readmemh({folder, "params.hex"}, case_params);
    $readmemh({folder, "table.hex"}, case_table);
    $readmemh({folder, "fields.hex"}, case_fields);
    $readmemh({folder, "expect.hex"}, case_expect);
    if (case_params[4][0]) $readmemh({folder, "grid.hex"}, case_grid);
    if (case_params[5][0]) $readmemh({folder, "preload.hex"}, case_preload);

    case_field_count = case_params[0];
    if (case_field_count < 1 || case_field_count > MAX_FIELDS) begin
        fail($sformatf("case %s: %0d fields in params.hex (files missing or unreadable?)",
                       name, case_field_count));
        finish_run();
    end
    for (int f = 0; f < case_field_count; f++)
        if (^case_fields[256 * f] === 1'bx || ^case_expect[f] === 1'bx) begin
            fail($sformatf("case %s: field %0d header or record unreadable", name, f));
            finish_run();
        end
    if (case_fields[256 * (case_field_count - 1)][22:8] != 15'd0 &&
        case_fields[256 * (case_field_count - 1)][22:8] < 15'd16384) begin
        fail($sformatf("case %s: the last field is cut short, so nothing would close it", name));
        finish_run();
    end
endtask

task automatic set_case_registers;
    reg_write(ADDR_THRESHOLD, case_params[1]);
    reg_write(ADDR_GATE, case_params[2]);
    reg_write(ADDR_CTRL, {30'd0, case_params[3][0], 1'b1});

    // The APB tasks return on an apb_pclk edge; the pixel source must start
    // on a falling clk edge, or its first beat can be replaced unseen.
    @(negedge clk);
endtask

task automatic check_reset_values;
    reg_expect(ADDR_CTRL, 32'h0, "CTRL");
    reg_expect(ADDR_THRESHOLD, 32'h80, "THRESHOLD");
    reg_expect(ADDR_GATE, 32'h08, "GATE");
    reg_expect(ADDR_STATUS, 32'h1, "STATUS");
    reg_expect(ADDR_FIELD_COUNT, 32'h0, "FIELD_COUNT");
    reg_expect(ADDR_FRAMING_ERRORS, 32'h0, "FRAMING_ERRORS");
    reg_expect(ADDR_DROPPED, 32'h0, "DROPPED_KEYPOINTS");
    reg_expect(ADDR_ID, BLOCK_ID, "ID");
endtask

task automatic wait_beats(input int field, input int beats);
    while (sof_count < field + 1 || (sof_count == field + 1 && beats_in_field < beats))
        @(negedge clk);
endtask

// CASE RUNS
task automatic case_start(input string name);
    load_case(name);
    phase = "table load";
    load_table();
    if (case_params[5][0]) begin
        phase = "grid preload";
        load_preload();
    end
    set_case_registers();
    phase = "fields";
endtask

task automatic send_case(input logic one_at_a_time);
    for (int f = 0; f < case_field_count; f++) begin
        send_field(f, 1'b0);
        if (one_at_a_time) begin
            end_stream();
            wait_records(RECORD_TIMEOUT);
        end
    end
    end_stream();
endtask

task automatic case_finish;
    phase = "records";
    wait_records(RECORD_TIMEOUT);

    phase = "counters";
    reg_expect(ADDR_FIELD_COUNT, expected_count, "FIELD_COUNT");
    reg_expect(ADDR_FRAMING_ERRORS, case_params[6], "FRAMING_ERRORS");
    reg_expect(ADDR_DROPPED, case_params[7], "DROPPED_KEYPOINTS");

    if (case_params[4][0]) begin
        phase = "vote grid";
        reg_write(ADDR_CTRL, {30'd0, case_params[3][0], 1'b0});
        wait_status(32'h1, 32'h1, 2000, "STATUS.idle before the grid read-back");
        check_grid();
    end
endtask

task automatic check_field_budget(input logic figure);
    if (sof_count < 2)
        fail("fewer than two fields, so no field interval was measured");
    if (figure)
        $display("FIGURE cycles_per_field %0d", longest_field_interval);
    else
        $display("cycles per field %0d", longest_field_interval);
    if (longest_field_interval > FIELD_BUDGET)
        fail($sformatf("%0d cycles between first beats, budget %0d", longest_field_interval,
                       FIELD_BUDGET));
endtask

task automatic run_workload;
    case_start("workload");
    send_case(1'b0);
    case_finish();
    check_field_budget(1'b1);
endtask

task automatic run_overflow;
    case_start("overflow");
    send_case(1'b0);
    case_finish();
    check_field_budget(1'b0);
endtask

task automatic run_hotbin;
    case_start("hotbin");
    send_case(1'b0);
    case_finish();

    // The bench does not look inside the design, so the run length is the
    // model's figure from params.hex word 8.
    phase = "hot-bin run";
    $display("FIGURE hot_run_cycles %0d", case_params[8]);
    if (case_params[8] < HOT_RUN_MIN)
        fail($sformatf("longest run of four votes in the hot bin is %0d cycles, at least %0d required",
                       case_params[8], HOT_RUN_MIN));
endtask

task automatic run_plain_case(input string name);
    case_start(name);
    send_case(1'b0);
    case_finish();
endtask

// MAIN RESET IN PASS 1
localparam int CUT_COUNT = 6;
localparam int CUT_FIRST_DELAY = 400;          // clk cycles after the last beat
localparam int CUT_DELAY_STEP = 740;
localparam real LONG_RESET_NS = 2000.0;        // well over the 60 ns minimum

logic [31:0] alone_grid [0:1023];
logic [31:0] cut_grid [0:1023];

// Field 0 is sent alone to learn its counts, then again in accumulate mode
// with a main reset at a different point of its pass 1 each time. The grid
// is kept through a reset and a cut pass can only have added some of its own
// votes, so each count lies between its value before the pass and that value
// plus the field's own count.
task automatic reset_in_pass_one;
    logic [31:0] data;
    logic [16:0] sum;
    logic [15:0] low, high, got;
    int mismatches, changed;

    phase = "field 0 alone";
    reg_write(ADDR_CTRL, 32'h1);
    @(negedge clk);
    send_field(0, 1'b1);
    end_stream();
    wait_records(RECORD_TIMEOUT);
    reg_write(ADDR_CTRL, 32'h0);
    wait_status(32'h1, 32'h1, 2000, "STATUS.idle after field 0 alone");
    for (int i = 0; i < 1024; i++) begin
        reg_read(ADDR_GRID_WINDOW + 14'(4 * i), alone_grid[i]);
        cut_grid[i] = alone_grid[i];
    end

    // The sweep takes 128 cycles and pass 1 at least 3,832 more.
    for (int cut = 0; cut < CUT_COUNT; cut++) begin
        phase = $sformatf("main reset %0d cycles after the last beat, accumulating",
                          CUT_FIRST_DELAY + cut * CUT_DELAY_STEP);
        reg_write(ADDR_CTRL, 32'h3);
        @(negedge clk);
        send_field(0, 1'b1);
        end_stream();
        repeat (CUT_FIRST_DELAY + cut * CUT_DELAY_STEP) @(negedge clk);
        main_reset_pulse(LONG_RESET_NS);
        repeat (5) @(negedge apb_pclk);
        wait_status(32'h1, 32'h1, 20, "STATUS.idle after the main reset");

        mismatches = 0;
        changed = 0;
        for (int i = 0; i < 1024; i++) begin
            reg_read(ADDR_GRID_WINDOW + 14'(4 * i), data);
            for (int h = 0; h < 2; h++) begin
                low = cut_grid[i][16 * h +: 16];
                sum = {1'b0, low} + {1'b0, alone_grid[i][16 * h +: 16]};
                high = sum[16] ? 16'hFFFF : sum[15:0];
                got = data[16 * h +: 16];
                if (got != low) changed++;
                if (got < low || got > high) begin
                    mismatches++;
                    if (mismatches <= 4)
                        fail($sformatf("bank %0d word %0d slot %0d reads %0d after the cut pass, expected %0d to %0d",
                                       i / 256, (i % 256) / 2, 2 * (i % 2) + h, got, low, high));
                end
            end
            cut_grid[i] = data;
        end
        if (mismatches > 4)
            fail($sformatf("%0d counts outside their bounds after the cut pass", mismatches));
        if (changed == 0)
            fail("no vote of the cut pass reached the grid before the main reset");
    end
endtask

// Random gaps on px_valid and bursts of pose_ready back-pressure, from a
// fixed seed that +seed=N may change.
task automatic run_conflicts;
    case_start("conflicts");
    gap_mode = 1'b1;
    pose_policy = POSE_RANDOM;
    send_case(1'b0);
    gap_mode = 1'b0;
    case_finish();
    pose_policy = POSE_ALWAYS;
    reset_in_pass_one();
endtask

task automatic run_degenerate;
    case_start("degenerate");
    send_case(1'b1);
    case_finish();
endtask

// STALL
logic stall_sender_done = 1'b0;
logic stall_px_fell = 1'b0;
int stall_low_cycles = 0;
int stall_after_cycles = 0;

// The case is sent twice so that enough fields arrive behind the held
// record to fill both lists and the keypoint FIFO.
task run_stall;
    case_start("stall");
    if (case_params[3][0]) begin
        fail("the stall case accumulates, so its fields cannot be repeated");
        finish_run();
    end

    phase = "pose_ready held low";
    pose_policy = POSE_HOLD;
    fork
        begin
            for (int round = 0; round < 2; round++)
                for (int f = 0; f < case_field_count; f++)
                    send_field(f, round > 0);
            end_stream();
            stall_sender_done = 1'b1;
        end
        begin
            while (stall_low_cycles < STALL_HOLD_CYCLES && stall_after_cycles < STALL_HOLD_CYCLES) begin
                @(negedge clk);
                if (px_valid && px_ready !== 1'b1) begin
                    stall_low_cycles++;
                    stall_px_fell = 1'b1;
                end else begin
                    stall_low_cycles = 0;
                end
                if (stall_sender_done) stall_after_cycles++;
            end
            if (!stall_px_fell)
                fail("px_ready never fell while pose_ready was held low");
            if (pose_valid !== 1'b1)
                fail("no record waiting at the pose output while pose_ready was held low");
            if (received_count != 0)
                fail("a record was taken while pose_ready was low");
            phase = "pose_ready released";
            pose_policy = POSE_ALWAYS;
        end
    join
    case_finish();
endtask

// REGISTERS
localparam int PATTERN_COUNT = 40;

function automatic logic [13:0] hash_pattern_address(input int i);
    int bank, bucket;
    bank = (i / 10) % 4;
    case ((i / 2) % 5)
        0: bucket = 'h00;
        1: bucket = 'h01;
        2: bucket = 'h5A;
        3: bucket = 'hA5;
        default: bucket = 'hFF;
    endcase
    return 14'(ADDR_HASH_WINDOW + 14'h800 * bank + 8 * bucket + 4 * (i % 2));
endfunction

function automatic logic [13:0] grid_pattern_address(input int i);
    int bank, word;
    bank = (i / 10) % 4;
    case ((i / 2) % 5)
        0: word = 'h00;
        1: word = 'h01;
        2: word = 'h2A;
        3: word = 'h55;
        default: word = 'h7F;
    endcase
    return 14'(ADDR_GRID_WINDOW + 14'h400 * bank + 8 * word + 4 * (i % 2));
endfunction

function automatic logic [31:0] window_pattern(input int i);
    return 32'h9E3779B9 * (i + 1);
endfunction

task automatic write_window_patterns;
    for (int i = 0; i < PATTERN_COUNT; i++) begin
        reg_write(hash_pattern_address(i), window_pattern(i));
        reg_write(grid_pattern_address(i), ~window_pattern(i));
    end
endtask

task automatic check_window_patterns(input string when);
    for (int i = 0; i < PATTERN_COUNT; i++) begin
        reg_expect(hash_pattern_address(i), window_pattern(i), {"hash window word ", when});
        reg_expect(grid_pattern_address(i), ~window_pattern(i), {"vote grid word ", when});
    end
endtask

logic [31:0] regs_status;
logic regs_seen_processing;
logic regs_first_done = 1'b0;
int regs_polls;

task run_regs;
    phase = "reset values";
    check_reset_values();

    phase = "read and write";
    reg_write(ADDR_CTRL, 32'hFFFF_FFFC);
    reg_expect(ADDR_CTRL, 32'h0, "CTRL after writing only unused bits");
    reg_write(ADDR_CTRL, 32'h0000_0002);
    reg_expect(ADDR_CTRL, 32'h2, "CTRL accumulate");
    reg_write(ADDR_CTRL, 32'h0);
    reg_write(ADDR_THRESHOLD, 32'hFFFF_FF5A);
    reg_expect(ADDR_THRESHOLD, 32'h5A, "THRESHOLD");
    reg_write(ADDR_THRESHOLD, 32'h0000_00A5);
    reg_expect(ADDR_THRESHOLD, 32'hA5, "THRESHOLD");
    reg_write(ADDR_GATE, 32'h1234_5600);
    reg_expect(ADDR_GATE, 32'h00, "GATE");
    reg_write(ADDR_GATE, 32'hFFFF_FFFF);
    reg_expect(ADDR_GATE, 32'hFF, "GATE");

    // byte address bits [1:0] are ignored
    reg_write(ADDR_GATE | 14'h3, 32'h3C);
    reg_expect(ADDR_GATE, 32'h3C, "GATE written at byte offset 3");
    reg_expect(ADDR_THRESHOLD | 14'h1, 32'hA5, "THRESHOLD read at byte offset 1");
    reg_expect(ADDR_ID | 14'h2, BLOCK_ID, "ID read at byte offset 2");
    reg_write(ADDR_THRESHOLD, 32'h80);
    reg_write(ADDR_GATE, 32'h08);

    phase = "read-only registers";
    write_expect_error(ADDR_STATUS, 32'hFFFF_FFFF, "read-only STATUS");
    write_expect_error(ADDR_FIELD_COUNT, 32'hFFFF_FFFF, "read-only FIELD_COUNT");
    write_expect_error(ADDR_FRAMING_ERRORS, 32'hFFFF_FFFF, "read-only FRAMING_ERRORS");
    write_expect_error(ADDR_DROPPED, 32'hFFFF_FFFF, "read-only DROPPED_KEYPOINTS");
    write_expect_error(ADDR_ID, 32'h0, "read-only ID");
    check_reset_values();

    // unmapped words, some of which alias the registers in their low bits
    phase = "unmapped addresses";
    foreach_unmapped();
    check_reset_values();

    phase = "window read-back";
    write_window_patterns();
    check_window_patterns("read back");

    phase = "windows while not idle";
    reg_write(ADDR_CTRL, 32'h1);
    wait_status(32'hF, 32'h0, 20, "STATUS 0 with run set and no field");
    write_expect_error(hash_pattern_address(3), 32'h0BAD_0BAD, "hash window while not idle");
    read_expect_error(hash_pattern_address(3), 1'b0, "hash window while not idle");
    write_expect_error(grid_pattern_address(5), 32'h0BAD_0BAD, "vote grid window while not idle");
    read_expect_error(grid_pattern_address(5), 1'b0, "vote grid window while not idle");
    reg_write(ADDR_CTRL, 32'h0);
    wait_status(32'hF, 32'h1, 20, "STATUS.idle after run cleared");
    check_window_patterns("after refused accesses");

    phase = "table load";
    load_case("basic");
    load_table();
    set_case_registers();

    // The next field follows the first at once. Up to two of its beats may
    // enter the skid buffer while run is clear, and they wait there until
    // run is set again.
    phase = "run cleared in mid-field";
    fork
        begin
            send_field(0, 1'b0);
            extra_beats_base = beats_accepted;
            extra_beats_limited = 1'b1;
            regs_first_done = 1'b1;
            send_field(0, 1'b1);
            end_stream();
        end
        begin
            wait_beats(0, 2000);
            reg_read(ADDR_STATUS, regs_status);
            if (regs_status[1:0] !== 2'b10)
                fail($sformatf("STATUS 0x%08h in mid-field, expected field open and not idle", regs_status));
            write_expect_error(ADDR_HASH_WINDOW, ~case_table[0], "hash window during a field");
            wait_beats(0, 8000);
            reg_write(ADDR_CTRL, 32'h0);
            reg_expect(ADDR_CTRL, 32'h0, "CTRL after clearing run");
            reg_read(ADDR_STATUS, regs_status);
            if (regs_status[1:0] !== 2'b10)
                fail($sformatf("STATUS 0x%08h after run cleared in mid-field, expected the field still open",
                               regs_status));
            while (!regs_first_done)
                @(negedge clk);

            phase = "processing after run cleared";
            regs_seen_processing = 1'b0;
            regs_polls = 0;
            reg_read(ADDR_STATUS, regs_status);
            while (regs_status[0] !== 1'b1 && regs_polls < 3000) begin
                if (regs_status[2] === 1'b1 && regs_status[1] === 1'b0) regs_seen_processing = 1'b1;
                reg_read(ADDR_STATUS, regs_status);
                regs_polls++;
            end
            if (regs_status[0] !== 1'b1)
                fail("STATUS.idle never rose after run was cleared");
            if (!regs_seen_processing)
                fail("STATUS.processing never seen between the end of the field and idle");
            if (received_count < 1 && pose_valid !== 1'b1)
                fail("STATUS.idle rose before the record left the solver");
            while (received_count < 1)
                @(negedge clk);
            reg_expect(ADDR_STATUS, 32'h1, "STATUS once the record was taken");
            repeat (3000) @(negedge clk);
            if (!px_valid || px_ready === 1'b1)
                fail("the next field is not held off by px_ready while run is clear");
            reg_expect(ADDR_FIELD_COUNT, 32'd1, "FIELD_COUNT");
            reg_expect(ADDR_HASH_WINDOW, case_table[0], "hash entry 0 after a refused write");

            phase = "record waiting";
            pose_policy = POSE_HOLD;
            extra_beats_limited = 1'b0;
            reg_write(ADDR_CTRL, 32'h1);
            wait_beats(1, 1000);
            reg_write(ADDR_CTRL, 32'h0);
        end
    join
    wait_status(32'hF, 32'h9, 4000, "STATUS idle with a record waiting");
    if (pose_valid !== 1'b1)
        fail("STATUS shows a record waiting but pose_valid is low");
    reg_expect(ADDR_FIELD_COUNT, 32'd2, "FIELD_COUNT with a record waiting");
    pose_policy = POSE_ALWAYS;
    wait_records(RECORD_TIMEOUT);
    wait_status(32'hF, 32'h1, 50, "STATUS idle once the record was taken");
    reg_expect(ADDR_FRAMING_ERRORS, 32'd0, "FRAMING_ERRORS");
    reg_expect(ADDR_DROPPED, case_params[7], "DROPPED_KEYPOINTS");
endtask

task automatic unmapped_access(input logic [13:0] address);
    read_expect_error(address, 1'b1, "outside the map");
    write_expect_error(address, 32'hFFFF_FFFF, "outside the map");
endtask

task automatic foreach_unmapped;
    unmapped_access(14'h0020);
    unmapped_access(14'h0024);
    unmapped_access(14'h0028);
    unmapped_access(14'h003C);
    unmapped_access(14'h0040);
    unmapped_access(14'h0080);
    unmapped_access(14'h0100);
    unmapped_access(14'h0200);
    unmapped_access(14'h0400);
    unmapped_access(14'h0800);
    unmapped_access(14'h0FFC);
endtask

// MAIN RESET
logic [31:0] reset_data;
logic reset_sender_done;
int reset_low_cycles;

// Reset values and the first-cycle access are checked while the source
// already offers the next field, which px_ready must hold off until run is
// set.
task automatic after_main_reset(input logic first_write);
    logic [31:0] data;
    logic error, aborted;

    if (first_write) begin
        apb_transfer(1'b1, ADDR_THRESHOLD, 32'h42, 1'b1, data, error, aborted);
        reg_expect(ADDR_THRESHOLD, error ? 32'h80 : 32'h42,
                   error ? "THRESHOLD after a refused first-cycle write" : "THRESHOLD after a first-cycle write");
        reg_write(ADDR_THRESHOLD, 32'h80);
    end else begin
        apb_transfer(1'b0, ADDR_THRESHOLD, 32'd0, 1'b1, data, error, aborted);
        if (error && data !== 32'd0)
            fail($sformatf("first-cycle read after the main reset: apb_pslverr with data 0x%08h", data));
        if (!error && data !== 32'h80)
            fail($sformatf("first-cycle read of THRESHOLD after the main reset returned 0x%08h", data));
    end
    check_reset_values();
    repeat (200) @(negedge clk);

    pose_policy = POSE_ALWAYS;
    reg_write(ADDR_THRESHOLD, case_params[1]);
    reg_write(ADDR_GATE, case_params[2]);
    expect_px_ready_low = 1'b0;
    expect_pose_valid_low = 1'b0;
    reg_write(ADDR_CTRL, {30'd0, case_params[3][0], 1'b1});

    // The APB tasks return on an apb_pclk edge; the pixel source must start
    // on a falling clk edge, or its first beat can be replaced unseen.
    @(negedge clk);
endtask

task run_reset_main;
    load_case("basic");
    phase = "table load";
    load_table();
    set_case_registers();

    phase = "first field";
    send_field(0, 1'b0);
    end_stream();
    wait_records(RECORD_TIMEOUT);

    phase = "main reset in mid-field";
    fork
        send_field(0, 1'b1);
        begin
            wait_beats(1, 6000);
            @(negedge apb_pclk);
            stream_abort = 1'b1;
            main_reset_to_pclk();
            expect_px_ready_low = 1'b1;
            expect_pose_valid_low = 1'b1;
            stream_abort = 1'b0;
            phase = "field after main reset";
            fork
                begin
                    send_field(0, 1'b0);
                    end_stream();
                end
                after_main_reset(1'b0);
            join
        end
    join
    wait_records(RECORD_TIMEOUT);

    // Fields keep coming with pose_ready low until px_ready stays low,
    // which means every unit behind the pose output has stopped.
    phase = "main reset while stalled";
    pose_policy = POSE_HOLD;
    reset_sender_done = 1'b0;
    reset_low_cycles = 0;
    fork
        begin
            for (int i = 0; i < 12 && !stream_abort; i++)
                send_field(0, 1'b1);
            reset_sender_done = 1'b1;
        end
        begin
            while (reset_low_cycles < 1000 && !reset_sender_done) begin
                @(negedge clk);
                if (px_valid && px_ready !== 1'b1) reset_low_cycles++;
                else reset_low_cycles = 0;
            end
            if (reset_low_cycles < 1000)
                fail("px_ready did not fall with pose_ready held low");
            if (pose_valid !== 1'b1)
                fail("no record waiting at the pose output before the stalled reset");
            reg_read(ADDR_FIELD_COUNT, reset_data);
            if (reset_data == 32'd0)
                fail("FIELD_COUNT 0 before the stalled reset");
            @(negedge apb_pclk);
            stream_abort = 1'b1;
            main_reset_to_pclk();
            expect_px_ready_low = 1'b1;
            expect_pose_valid_low = 1'b1;
            stream_abort = 1'b0;

            // beats ahead of the first px_sof after a reset are dropped without an error
            phase = "field after the stalled reset";
            fork
                begin
                    for (int j = 0; j < 3; j++)
                        send_beat(beat_pixels(j, 1'b1), 1'b0);
                    send_field(0, 1'b0);
                    end_stream();
                end
                after_main_reset(1'b1);
            join
        end
    join
    wait_records(RECORD_TIMEOUT);
    repeat (2000) @(negedge clk);
    reg_expect(ADDR_FIELD_COUNT, 32'd1, "FIELD_COUNT");
    reg_expect(ADDR_FRAMING_ERRORS, 32'd0, "FRAMING_ERRORS after beats ahead of the first px_sof");
endtask

// APB RESET
task automatic apb_reset_then_read(input logic [13:0] address, input logic [31:0] expected,
                                   input string what);
    logic [31:0] data;
    logic error, aborted;

    apb_reset_to_pclk();
    apb_transfer(1'b0, address, 32'd0, 1'b1, data, error, aborted);
    if (error || aborted)
        fail($sformatf("first-cycle read of %s after the APB reset: %s", what,
                       aborted ? "aborted" : "apb_pslverr"));
    else if (data !== expected)
        fail($sformatf("first-cycle read of %s after the APB reset returned 0x%08h, expected 0x%08h",
                       what, data, expected));
endtask

logic [31:0] cut_data;
logic cut_error;
logic cut_aborted;
logic [31:0] window_old;
logic [31:0] window_new;

task run_reset_apb;
    load_case("basic");
    phase = "table load";
    load_table();
    set_case_registers();

    phase = "APB resets during traffic";
    fork
        begin
            for (int round = 0; round < 3; round++)
                send_field(0, round > 0);
            end_stream();
        end
        begin
            wait_beats(0, 4000);
            @(negedge apb_pclk);
            apb_reset_then_read(ADDR_THRESHOLD, case_params[1], "THRESHOLD");

            wait_beats(1, 4000);
            fork
                apb_transfer(1'b1, ADDR_GATE, case_params[2], 1'b0, cut_data, cut_error, cut_aborted);
                begin
                    repeat (3) @(negedge apb_pclk);
                    apb_reset_then_read(ADDR_GATE, case_params[2], "GATE");
                end
            join

            wait_beats(2, 4000);
            fork
                apb_transfer(1'b0, ADDR_FIELD_COUNT, 32'd0, 1'b0, cut_data, cut_error, cut_aborted);
                begin
                    repeat (3) @(negedge apb_pclk);
                    apb_reset_then_read(ADDR_ID, BLOCK_ID, "ID");
                end
            join
        end
    join
    wait_records(RECORD_TIMEOUT);

    phase = "registers after APB resets";
    reg_expect(ADDR_CTRL, {30'd0, case_params[3][0], 1'b1}, "CTRL");
    reg_expect(ADDR_THRESHOLD, case_params[1], "THRESHOLD");
    reg_expect(ADDR_GATE, case_params[2], "GATE");
    reg_expect(ADDR_FIELD_COUNT, 32'd3, "FIELD_COUNT");
    reg_expect(ADDR_FRAMING_ERRORS, 32'd0, "FRAMING_ERRORS");

    // a window write cut by the APB reset may or may not land
    phase = "APB reset in a window write";
    reg_write(ADDR_CTRL, 32'h0);
    wait_status(32'h1, 32'h1, 2000, "STATUS.idle");
    window_old = 32'h5A5A_0F0F;
    window_new = 32'hA5A5_F0F0;
    reg_write(ADDR_HASH_WINDOW + 14'h0A5C, window_old);
    fork
        apb_transfer(1'b1, ADDR_HASH_WINDOW + 14'h0A5C, window_new, 1'b0, cut_data, cut_error, cut_aborted);
        begin
            repeat (3) @(negedge apb_pclk);
            apb_reset_to_pclk();
            apb_transfer(1'b0, ADDR_HASH_WINDOW + 14'h0A5C, 32'd0, 1'b1, cut_data, cut_error, cut_aborted);
        end
    join
    if (cut_error || cut_aborted)
        fail("first-cycle window read after the APB reset did not complete normally");
    else if (cut_data !== window_old && cut_data !== window_new)
        fail($sformatf("hash entry cut by the APB reset reads 0x%08h, neither 0x%08h nor 0x%08h",
                       cut_data, window_old, window_new));
endtask

// RESET CROSSING
localparam logic [13:0] CROSS_HASH_ENTRY = 14'h2000 + 14'h800 * 2 + 14'd8 * 14'h3C + 14'd4;
localparam logic [13:0] CROSS_GRID_WORD = 14'h1000 + 14'h400 * 3 + 14'd8 * 14'h29;

real cross_write_ns;
real cross_read_ns;
real cross_start;
int cross_index;
logic [31:0] cross_data;
logic cross_error;
logic cross_aborted;

function automatic logic [31:0] cross_value(input int i);
    return xorshift(32'hC0DE_0000 + i);
endfunction

task automatic cross_write(input real offset);
    logic [13:0] address;
    logic [31:0] old_value, new_value, data;

    address = (cross_index % 2) != 0 ? CROSS_GRID_WORD : CROSS_HASH_ENTRY;
    old_value = cross_value(2 * cross_index);
    new_value = cross_value(2 * cross_index + 1);
    reg_write(address, old_value);

    @(negedge apb_pclk);
    fork
        begin
            #(pclk_period + offset);
            main_reset_pulse(RESET_NS);
        end
        apb_transfer(1'b1, address, new_value, 1'b0, cross_data, cross_error, cross_aborted);
    join
    repeat (5) @(negedge apb_pclk);

    reg_read(address, data);
    if (cross_error && data !== old_value)
        fail($sformatf("write to 0x%04h with the main reset at %.2f ns into it: apb_pslverr but the word reads 0x%08h (old 0x%08h, new 0x%08h)",
                       address, offset, data, old_value, new_value));
    if (!cross_error && data !== new_value)
        fail($sformatf("write to 0x%04h with the main reset at %.2f ns into it: no error but the word reads 0x%08h (old 0x%08h, new 0x%08h)",
                       address, offset, data, old_value, new_value));
    cross_index++;
endtask

task automatic cross_read(input real offset);
    logic [13:0] address;
    logic [31:0] value;

    if ((cross_index % 2) != 0) begin
        address = ADDR_THRESHOLD;
        value = {24'd0, 8'(cross_index * 37 + 1)};
        if (value == 32'h80) value = 32'h81;
    end else begin
        address = CROSS_HASH_ENTRY;
        value = cross_value(cross_index);
    end
    reg_write(address, value);

    @(negedge apb_pclk);
    fork
        begin
            #(pclk_period + offset);
            main_reset_pulse(RESET_NS);
        end
        apb_transfer(1'b0, address, 32'd0, 1'b0, cross_data, cross_error, cross_aborted);
    join
    repeat (5) @(negedge apb_pclk);

    if (!cross_error && cross_data !== value)
        fail($sformatf("read of 0x%04h with the main reset at %.2f ns into it returned 0x%08h, expected 0x%08h",
                       address, offset, cross_data, value));
    reg_expect(ADDR_THRESHOLD, 32'h80, "THRESHOLD after a main reset");
    cross_index++;
endtask

// Both resets in a given order during a window write; the write may or may
// not land because the APB reset aborts it.
task automatic both_resets(input real main_delay, input real main_length,
                           input real apb_delay, input real apb_length);
    logic [31:0] old_value, new_value, data;

    old_value = cross_value(5000 + 2 * cross_index);
    new_value = cross_value(5001 + 2 * cross_index);
    reg_write(CROSS_HASH_ENTRY, old_value);

    @(negedge apb_pclk);
    fork
        apb_transfer(1'b1, CROSS_HASH_ENTRY, new_value, 1'b0, cross_data, cross_error, cross_aborted);
        begin
            #(2.0 * pclk_period + main_delay);
            main_reset_pulse(main_length);
        end
        begin
            #(2.0 * pclk_period + apb_delay);
            apb_presetn = 1'b0;
            #(apb_length);
            apb_presetn = 1'b1;
        end
    join
    repeat (6) @(negedge apb_pclk);

    reg_expect(ADDR_THRESHOLD, 32'h80, "THRESHOLD after both resets");
    reg_read(CROSS_HASH_ENTRY, data);
    if (data !== old_value && data !== new_value)
        fail($sformatf("entry written across both resets reads 0x%08h, neither 0x%08h nor 0x%08h",
                       data, old_value, new_value));
    reg_write(CROSS_HASH_ENTRY, ~new_value);
    reg_expect(CROSS_HASH_ENTRY, ~new_value, "entry written after both resets");
    cross_index++;
endtask

task automatic measure_access_lengths;
    phase = "undisturbed access lengths";
    reg_write(CROSS_HASH_ENTRY, 32'd0);
    @(negedge apb_pclk);
    cross_start = $realtime;
    apb_transfer(1'b1, CROSS_HASH_ENTRY, 32'h1111_2222, 1'b1, cross_data, cross_error, cross_aborted);
    cross_write_ns = $realtime - cross_start;
    @(negedge apb_pclk);
    cross_start = $realtime;
    apb_transfer(1'b0, ADDR_THRESHOLD, 32'd0, 1'b1, cross_data, cross_error, cross_aborted);
    cross_read_ns = $realtime - cross_start;
    $display("APB write %.1f ns, read %.1f ns", cross_write_ns, cross_read_ns);
endtask

task run_reset_cross;
    measure_access_lengths();

    // whole apb_pclk steps, then steps of 0.7 clk periods, so the reset
    // start walks across every cycle and phase of the handshake
    phase = "main reset across a write";
    cross_index = 0;
    for (int k = -1; k * pclk_period <= cross_write_ns + pclk_period; k++)
        cross_write(k * pclk_period);
    for (int k = 0; k * 0.7 * clk_period <= cross_write_ns + 2.0 * pclk_period; k++)
        cross_write(k * 0.7 * clk_period - pclk_period);

    phase = "main reset across a read";
    for (int k = -1; k * pclk_period <= cross_read_ns + pclk_period; k++)
        cross_read(k * pclk_period);
    for (int k = 0; k * 0.7 * clk_period <= cross_read_ns + 2.0 * pclk_period; k++)
        cross_read(k * 0.7 * clk_period - pclk_period);

    // accesses raised well inside a main reset
    phase = "accesses during a main reset";
    window_old = cross_value(9000);
    reg_write(CROSS_HASH_ENTRY, window_old);
    reg_write(ADDR_GATE, 32'h21);
    @(negedge apb_pclk);
    record_checks = 1'b0;
    rst_n = 1'b0;
    repeat (5) @(negedge apb_pclk);
    write_expect_error(CROSS_HASH_ENTRY, ~window_old, "window write during a main reset");
    write_expect_error(ADDR_THRESHOLD, 32'h11, "register write during a main reset");
    read_expect_error(ADDR_ID, 1'b1, "read during a main reset");
    repeat (2) @(negedge apb_pclk);
    rst_n = 1'b1;
    record_checks = 1'b1;
    repeat (5) @(negedge apb_pclk);
    reg_expect(CROSS_HASH_ENTRY, window_old, "window word after a write refused in reset");
    check_reset_values();

    phase = "both resets";
    both_resets(0.0, RESET_NS, 0.0, RESET_NS);
    both_resets(0.0, 100.0, 20.0, RESET_NS);
    both_resets(20.0, RESET_NS, 0.0, 100.0);
    both_resets(3.3, RESET_NS, 7.1, RESET_NS);
    check_reset_values();
endtask

// APB RESET CROSSING
localparam logic [13:0] CROSS_SENTINEL = 14'h1000 + 14'h400 * 1 + 14'd8 * 14'h13 + 14'd4;
localparam logic [31:0] CROSS_GATE = 32'h21;

int apb_cut_writes = 0;
int apb_cut_landed = 0;
int apb_cut_reads = 0;

task automatic apb_reset_pulse;
    apb_presetn = 1'b0;
    #(RESET_NS);
    apb_presetn = 1'b1;
endtask

// Starts an access in the first apb_pclk cycle after a reset that has just
// ended. With apb_pclk high, the setup phase waits for the falling edge,
// which still comes before the first rising edge.
task automatic first_cycle_read(input logic [13:0] address, output logic [31:0] data,
                                output logic error, output logic aborted);
    if (apb_pclk === 1'b1) @(negedge apb_pclk);
    apb_transfer(1'b0, address, 32'd0, 1'b1, data, error, aborted);
endtask

// The sentinel word differs from every word that the cut access touches, so
// a late acknowledge of the cut access taken for this read shows up.
task automatic check_sentinel(input logic [31:0] expected, input real offset, input string what);
    logic [31:0] data;
    logic error, aborted;

    first_cycle_read(CROSS_SENTINEL, data, error, aborted);
    if (aborted)
        fail($sformatf("first-cycle read after the APB reset at %.2f ns into a %s aborted", offset, what));
    else if (error)
        fail($sformatf("first-cycle read after the APB reset at %.2f ns into a %s: apb_pslverr", offset, what));
    else if (data !== expected)
        fail($sformatf("first-cycle read after the APB reset at %.2f ns into a %s returned 0x%08h, expected 0x%08h",
                       offset, what, data, expected));
endtask

function automatic logic [31:0] threshold_value(input int i, input logic second);
    return {24'd0, (second ? 8'hA0 : 8'h10) + 8'(i % 64)};
endfunction

task automatic apb_cut_write(input real offset);
    logic [13:0] address;
    logic [31:0] old_value, new_value, next_value, sentinel, data;

    case (cross_index % 3)
        0: address = CROSS_HASH_ENTRY;
        1: address = CROSS_GRID_WORD;
        default: address = ADDR_THRESHOLD;
    endcase
    if (address == ADDR_THRESHOLD) begin
        old_value = threshold_value(cross_index, 1'b0);
        new_value = threshold_value(cross_index, 1'b1);
        next_value = threshold_value(cross_index + 7, 1'b0);
    end else begin
        old_value = cross_value(2 * cross_index);
        new_value = cross_value(2 * cross_index + 1);
        next_value = ~new_value;
    end
    sentinel = cross_value(7000 + cross_index);
    reg_write(address, old_value);
    reg_write(CROSS_SENTINEL, sentinel);

    @(negedge apb_pclk);
    fork
        apb_transfer(1'b1, address, new_value, 1'b0, cross_data, cross_error, cross_aborted);
        begin
            #(pclk_period + offset);
            apb_reset_pulse();
            check_sentinel(sentinel, offset, "write");
        end
    join

    reg_read(address, data);
    if (cross_aborted) begin
        apb_cut_writes++;
        if (data === new_value)
            apb_cut_landed++;
        else if (data !== old_value)
            fail($sformatf("write to 0x%04h cut by the APB reset at %.2f ns: the word reads 0x%08h (old 0x%08h, new 0x%08h)",
                           address, offset, data, old_value, new_value));
    end else if (cross_error) begin
        fail($sformatf("write to 0x%04h with the APB reset at %.2f ns: apb_pslverr outside a main reset",
                       address, offset));
    end else if (data !== new_value) begin
        fail($sformatf("write to 0x%04h completed before the APB reset at %.2f ns, but the word reads 0x%08h, expected 0x%08h",
                       address, offset, data, new_value));
    end
    reg_write(address, next_value);
    reg_expect(address, next_value, "word written after the APB reset");
    cross_index++;
endtask

task automatic apb_cut_read(input real offset);
    logic [13:0] address;
    logic [31:0] value, sentinel;

    if ((cross_index % 2) != 0) begin
        address = ADDR_THRESHOLD;
        value = threshold_value(cross_index, 1'b1);
    end else begin
        address = CROSS_HASH_ENTRY;
        value = cross_value(cross_index);
    end
    sentinel = cross_value(8000 + cross_index);
    reg_write(address, value);
    reg_write(CROSS_SENTINEL, sentinel);

    @(negedge apb_pclk);
    fork
        apb_transfer(1'b0, address, 32'd0, 1'b0, cross_data, cross_error, cross_aborted);
        begin
            #(pclk_period + offset);
            apb_reset_pulse();
            check_sentinel(sentinel, offset, "read");
        end
    join

    if (cross_aborted)
        apb_cut_reads++;
    else if (cross_error)
        fail($sformatf("read of 0x%04h with the APB reset at %.2f ns: apb_pslverr outside a main reset",
                       address, offset));
    else if (cross_data !== value)
        fail($sformatf("read of 0x%04h completed before the APB reset at %.2f ns returned 0x%08h, expected 0x%08h",
                       address, offset, cross_data, value));
    reg_expect(address, value, "word after a read cut by the APB reset");
    cross_index++;
endtask

// Each APB reset lasts exactly the minimum. The walk repeats the one of the
// main reset in reset_cross; the extra 0.05 ns keeps every edge of the reset
// off an apb_pclk edge, so the first-cycle access starts in a known phase.
task run_reset_apb_cross;
    measure_access_lengths();
    reg_write(ADDR_GATE, CROSS_GATE);

    phase = "APB reset across a write";
    cross_index = 0;
    for (int k = -1; k * pclk_period <= cross_write_ns + pclk_period; k++)
        apb_cut_write(k * pclk_period);
    for (int k = 0; k * 0.7 * clk_period <= cross_write_ns + 2.0 * pclk_period; k++)
        apb_cut_write(k * 0.7 * clk_period - pclk_period + 0.05);

    phase = "APB reset across a read";
    for (int k = -1; k * pclk_period <= cross_read_ns + pclk_period; k++)
        apb_cut_read(k * pclk_period);
    for (int k = 0; k * 0.7 * clk_period <= cross_read_ns + 2.0 * pclk_period; k++)
        apb_cut_read(k * 0.7 * clk_period - pclk_period + 0.05);

    $display("APB resets cut %0d writes (%0d landed) and %0d reads", apb_cut_writes, apb_cut_landed,
             apb_cut_reads);
    if (apb_cut_landed == 0 || apb_cut_landed == apb_cut_writes)
        fail("no offset cut a write on each side of the main side's write, so the walk missed the handshake");
    if (apb_cut_reads == 0)
        fail("no read was cut by the APB reset");

    // The main domain saw none of these resets.
    phase = "main domain after the APB resets";
    reg_expect(ADDR_GATE, CROSS_GATE, "GATE");
    reg_expect(ADDR_CTRL, 32'h0, "CTRL");
    reg_expect(ADDR_STATUS, 32'h1, "STATUS");
    reg_expect(ADDR_FIELD_COUNT, 32'h0, "FIELD_COUNT");
endtask

// RESETS TOGETHER FROM A RANDOM STATE
localparam int START_ROUNDS = 6;

logic [159:0] start_state;
logic start_sender_done;

// Flop outputs before the first clock edge, while the simulator's start
// state is still there
initial begin
    #0.05;
    start_state = {pose_data, apb_prdata};
end

// Tenths of a nanosecond after a falling apb_pclk edge, plus 0.02 ns, which
// keeps both reset edges off every clk and apb_pclk edge.
function automatic real reset_delay(input int tenths);
    return 0.1 * (next_random() % tenths) + 0.02;
endfunction

task automatic resets_together(input real main_delay, input real apb_delay);
    logic [31:0] data;
    logic error, aborted;

    record_checks = 1'b0;
    stream_abort = 1'b1;
    fork
        begin
            #(main_delay);
            rst_n = 1'b0;
            #(RESET_NS);
            rst_n = 1'b1;
        end
        begin
            #(apb_delay);
            apb_reset_pulse();
        end
    join
    expected_count = 0;
    received_count = 0;
    record_checks = 1'b1;
    expect_px_ready_low = 1'b1;
    expect_pose_valid_low = 1'b1;

    first_cycle_read(ADDR_THRESHOLD, data, error, aborted);
    if (aborted)
        fail("first-cycle read of THRESHOLD after both resets aborted");
    else if (error && data !== 32'd0)
        fail($sformatf("first-cycle read of THRESHOLD after both resets: apb_pslverr with data 0x%08h", data));
    else if (!error && data !== 32'h80)
        fail($sformatf("first-cycle read of THRESHOLD after both resets returned 0x%08h", data));
endtask

task automatic clean_field;
    check_reset_values();
    pose_policy = POSE_ALWAYS;
    gap_mode = 1'b0;
    expect_px_ready_low = 1'b0;
    expect_pose_valid_low = 1'b0;
    set_case_registers();
    send_field(0, 1'b1);
    end_stream();
    wait_records(RECORD_TIMEOUT);
    reg_expect(ADDR_FIELD_COUNT, 32'd1, "FIELD_COUNT after the clean field");
    reg_expect(ADDR_FRAMING_ERRORS, 32'd0, "FRAMING_ERRORS after the clean field");
endtask

// Stage 0 leaves the block idle, 1 cuts a field in ingest, 2 cuts its
// processing. The access in flight goes through its five kinds (none first).
// Registers, accumulate, pose_ready, gaps and the reset delays are drawn at
// random, and records of the disturbed field are not judged.
task automatic start_round(input int round);
    int stage, beats, delay, access;
    real lead, main_delay, apb_delay;
    logic [31:0] data;
    logic error, aborted;

    stage = round % 3;
    beats = 1 + next_random() % 16383;
    delay = next_random() % 12000;
    access = round % 5;
    lead = 0.1 * (next_random() % 700);
    main_delay = reset_delay(100);
    apb_delay = round % 2 == 0 ? main_delay : reset_delay(100);
    phase = $sformatf("round %0d, stage %0d, access %0d, main reset at +%.2f ns, APB reset at +%.2f ns",
                      round, stage, access, lead + main_delay, lead + apb_delay);
    $display("%s", phase);

    record_checks = 1'b0;
    reg_write(ADDR_THRESHOLD, 32'(next_random() % 256));
    reg_write(ADDR_GATE, 32'(next_random() % 256));
    reg_write(ADDR_CTRL, {30'd0, next_random() % 2 == 1, stage != 0});
    gap_mode = next_random() % 2 == 1;
    pose_policy = next_random() % 3;

    start_sender_done = 1'b0;
    beats_in_field = 0;
    @(negedge clk);
    fork
        begin
            if (stage != 0) begin
                send_field(0, 1'b1);
                end_stream();
            end
            start_sender_done = 1'b1;
        end
        begin
            if (stage == 1)
                while (beats_in_field < beats && !start_sender_done) @(negedge clk);
            else if (stage == 2) begin
                while (!start_sender_done) @(negedge clk);
                repeat (delay) @(negedge clk);
            end
            @(negedge apb_pclk);
            fork
                case (access)
                    1: apb_transfer(1'b0, ADDR_FIELD_COUNT, 32'd0, 1'b1, data, error, aborted);
                    2: apb_transfer(1'b1, ADDR_THRESHOLD, 32'h5A, 1'b1, data, error, aborted);
                    3: apb_transfer(1'b1, grid_pattern_address(round), 32'h1234_5678, 1'b1, data, error, aborted);
                    4: apb_transfer(1'b0, CROSS_HASH_ENTRY, 32'd0, 1'b1, data, error, aborted);
                    default: ;
                endcase
                begin
                    #(lead);
                    resets_together(main_delay, apb_delay);
                end
            join
        end
    join
    stream_abort = 1'b0;
    end_stream();

    phase = $sformatf("round %0d, clean field", round);
    clean_field();
endtask

task run_reset_start;
    phase = "start state";
    if (start_state === 160'd0)
        fail("pose_data and apb_prdata were all 0 before the first clock edge, so the start state was not random (+verilator+rand+reset+2)");
    $display("start state seen at pose_data and apb_prdata: %h", start_state);

    phase = "after the power-on reset";
    load_case("basic");
    expect_px_ready_low = 1'b1;
    expect_pose_valid_low = 1'b1;
    check_reset_values();
    load_table();
    clean_field();

    for (int round = 0; round < START_ROUNDS; round++)
        start_round(round);
endtask

// RUN BIT
localparam int EDGE_SHIFTS = 16;
localparam int EDGE_WRITE_PCLK = 1637;     // write 15 clk cycles ahead of A's last beat at shift 0
localparam int EDGE_POLLS = 2000;
localparam int WAITING_FIRST_EXTRA = 12;
localparam int WAITING_LAST_EXTRA = 20;
localparam int WAITING_SHORT_BEATS = 1000;
localparam int WAITING_CLEAR_DELAY = 323;
localparam int WAITING_POLLS = 6000;
localparam int STALL_SEEN_CYCLES = 2000;
localparam int STUCK_CYCLES = 20000;

// PORT MONITOR
int port_sofs = 0;
int port_position = 0;                    // beats of the latest field, its px_sof beat included
int port_sof_cycle = 0;
int port_last_cycle = 0;

always @(posedge clk) begin
    if (px_valid && px_ready === 1'b1) begin
        port_last_cycle = cycle;
        if (px_sof) begin
            port_sofs++;
            port_position = 1;
            port_sof_cycle = cycle;
        end else begin
            port_position++;
        end
    end
end

// BLANK TABLE
// No hash entry is valid, so no pair matches and a record holds only its
// sequence number, flags and keypoint count, all known without the model.
task automatic load_blank_table;
    for (int i = 0; i < 2048; i++)
        reg_write(ADDR_HASH_WINDOW + 14'(4 * i), 32'd0);
endtask

task automatic push_blank_record(input logic framing, input int keypoints);
    logic [127:0] record;

    record = '0;
    record[127:121] = 7'(expected_count);
    record[120] = framing;
    record[117:109] = 9'(keypoints);
    if (expected_count >= MAX_RECORDS) begin
        fail("more records expected than the bench can hold");
        finish_run();
    end
    expected_records[expected_count] = record;
    expected_count++;
endtask

task automatic settle_records(input int limit);
    int quiet, last;

    quiet = 0;
    last = received_count;
    while (received_count < expected_count && quiet < limit) begin
        @(negedge clk);
        if (received_count != last) begin
            last = received_count;
            quiet = 0;
        end else begin
            quiet++;
        end
    end
    if (received_count < expected_count)
        fail($sformatf("%0d of %0d records arrived", received_count, expected_count));
endtask

// Waits for the source, and ends the run when the port stops taking its beats.
logic run_sender_done = 1'b0;

task automatic wait_sender(input string what);
    int stuck;

    stuck = 0;
    while (!run_sender_done) begin
        @(negedge clk);
        stuck = (px_valid && px_ready !== 1'b1) ? stuck + 1 : 0;
        if (stuck > STUCK_CYCLES) begin
            fail($sformatf("%s is taken no further: %0d of 16384 beats accepted, px_ready low for %0d cycles",
                           what, port_position, STUCK_CYCLES));
            finish_run();
        end
    end
endtask

// RUN CLEARED AT A FIELD BOUNDARY
// Fields A, B and C of the basic case follow each other with run set, and a
// CTRL write clears run around the last beat of A. APB transfers start on
// apb_pclk edges, so A is moved against apb_pclk instead, one clk cycle per
// attempt. B's px_sof is accepted within the write, before or after the
// clear lands, and the port shows which: B is taken to its end (opened) or
// stops after its px_sof and one more beat (held).
int edge_lead [0:EDGE_SHIFTS-1];
logic edge_opened [0:EDGE_SHIFTS-1];

task automatic edge_idle_check(input logic [31:0] status, input int base_sofs, input int base_records);
    int fields, complete;

    fields = port_sofs - base_sofs;
    complete = fields - 1 + (port_position == 16384 ? 1 : 0);
    if (port_position > 2 && port_position < 16384)
        fail($sformatf("STATUS 0x%08h while field %0d of the attempt has %0d of 16384 beats in at the port",
                       status, fields - 1, port_position));
    else if (received_count - base_records != complete)
        fail($sformatf("STATUS 0x%08h with %0d records out for %0d fields taken to their end",
                       status, received_count - base_records, complete));
endtask

task automatic edge_attempt(input int shift);
    int base_sofs, base_records, base_fields, write_cycle, last_cycle, polls, fields;
    logic [31:0] status, data;
    logic error, aborted, idle_seen;
    string outcome;

    base_sofs = port_sofs;
    base_records = received_count;
    base_fields = expected_count;
    run_sender_done = 1'b0;
    last_cycle = 0;
    write_cycle = 0;
    phase = $sformatf("run cleared at a field boundary, shift %0d", shift);

    @(negedge apb_pclk);
    fork
        begin
            @(negedge clk);
            repeat (shift) @(negedge clk);
            send_field(0, 1'b1);
            last_cycle = port_last_cycle;
            send_field(0, 1'b1);
            send_field(0, 1'b1);
            end_stream();
            run_sender_done = 1'b1;
        end
        begin
            repeat (EDGE_WRITE_PCLK) @(negedge apb_pclk);
            write_cycle = cycle;
            apb_transfer(1'b1, ADDR_CTRL, 32'h0, 1'b1, data, error, aborted);
            if (error || aborted)
                fail("CTRL write clearing run did not complete");

            idle_seen = 1'b0;
            polls = 0;
            while (!idle_seen && polls < EDGE_POLLS) begin
                reg_read(ADDR_STATUS, status);
                polls++;
                if (status[0] === 1'b1) begin
                    idle_seen = 1'b1;
                    edge_idle_check(status, base_sofs, base_records);
                end
            end
            if (!idle_seen)
                fail($sformatf("STATUS.idle never rose with run clear, last read 0x%08h", status));

            // at most the px_sof and one more beat of a field wait
            repeat (200) @(negedge clk);
            fields = port_sofs - base_sofs;
            if (port_position > 2 || fields < 2)
                fail($sformatf("with run clear the port took %0d fields, the last with %0d beats",
                               fields, port_position));
            if (px_ready === 1'b1)
                fail("px_ready high with run clear and the next field waiting");
            edge_lead[shift] = last_cycle - write_cycle + 1;
            edge_opened[shift] = fields == 3;
            if (fields == 3) outcome = "taken to its end";
            else outcome = $sformatf("stopped after %0d beats", port_position);
            $display("shift %0d: CTRL write started %0d clk cycles before the last beat of field A, field B %s",
                     shift, edge_lead[shift], outcome);

            reg_write(ADDR_CTRL, 32'h1);
            wait_sender("the field waiting at the input");
        end
    join

    settle_records(RECORD_TIMEOUT);
    reg_expect(ADDR_FIELD_COUNT, 32'(expected_count), "FIELD_COUNT");
    reg_expect(ADDR_FRAMING_ERRORS, 32'h0, "FRAMING_ERRORS");
    if (expected_count - base_fields != 3)
        fail("the attempt did not send three fields");
endtask

task run_edge;
    logic seen_held;

    load_case("basic");
    phase = "table load";
    load_table();
    set_case_registers();

    for (int shift = 0; shift < EDGE_SHIFTS; shift++) begin
        edge_attempt(shift);
        if (error_count > 0) finish_run();
    end

    // B is taken to its end after a late write and held after an early one
    phase = "sweep";
    seen_held = 1'b0;
    for (int shift = 0; shift < EDGE_SHIFTS; shift++) begin
        if (!edge_opened[shift]) seen_held = 1'b1;
        else if (seen_held)
            fail($sformatf("field B taken to its end at shift %0d, after it was held at a later write", shift));
    end
    if (!edge_opened[0] || edge_opened[EDGE_SHIFTS - 1])
        fail("the sweep did not cross the clear: field B was not both held and taken to its end");
endtask

// RUN CLEARED WHILE A PX_SOF WAITS
// Four short fields fill the pose output, the solver and both lists behind
// a held pose_ready. The records of the first full field then stay in the
// keypoint FIFO, one for each short line at y = 253 and 64 for the line ends
// at y = 254. Each short line moves the point where px_ready falls by one
// beat, so their number is swept across the start of the second full field.
// A short line gives two line ends, hence 64 + 2 * extra keypoints.
int waiting_stall [WAITING_FIRST_EXTRA:WAITING_LAST_EXTRA];

task automatic draw_line_ends(input int extra);
    for (int y = 0; y < 256; y++)
        bitmap[y] = '0;
    for (int k = 0; k < 64; k++) begin
        bitmap[254][8 * k + 3] = 1'b1;
        bitmap[255][8 * k + 3] = 1'b1;
    end
    for (int k = 64 - extra; k < 64; k++) begin
        bitmap[253][8 * k + 6] = 1'b1;
        bitmap[254][8 * k + 6] = 1'b1;
    end
endtask

task automatic waiting_idle_check(input logic [31:0] status, input int base_sofs, input logic opened);
    int fields;

    fields = port_sofs - base_sofs;
    if (opened && (fields != 6 || port_position != 16384))
        fail($sformatf("STATUS 0x%08h while field 5, whose px_sof was accepted with run set, has %0d of 16384 beats in at the port",
                       status, fields == 6 ? port_position : 0));
    else if (!opened && port_position > 2)
        fail($sformatf("STATUS 0x%08h while field %0d has %0d of 16384 beats in at the port",
                       status, fields - 1, port_position));
    else if (received_count != (opened ? 6 : 5))
        fail($sformatf("STATUS 0x%08h with %0d of %0d records out", status, received_count, opened ? 6 : 5));
endtask

task automatic waiting_attempt(input int extra);
    int base_sofs, low, stalled, polls;
    logic [31:0] status;
    logic opened, idle_seen;

    phase = $sformatf("run cleared while a px_sof waits, %0d extra line ends", extra);
    if (extra > WAITING_FIRST_EXTRA) begin
        @(negedge apb_pclk);
        main_reset_pulse(RESET_NS);
        repeat (5) @(negedge apb_pclk);
    end
    pose_policy = POSE_HOLD;
    reg_write(ADDR_THRESHOLD, 32'h80);
    reg_write(ADDR_GATE, 32'h08);
    reg_write(ADDR_CTRL, 32'h1);
    @(negedge clk);

    draw_line_ends(extra);
    for (int f = 0; f < 4; f++)
        push_blank_record(1'b1, 0);
    push_blank_record(1'b0, 64 + 2 * extra);
    push_blank_record(1'b0, 64 + 2 * extra);
    base_sofs = port_sofs;
    run_sender_done = 1'b0;

    fork
        begin
            for (int f = 0; f < 4; f++)
                for (int b = 0; b < WAITING_SHORT_BEATS; b++)
                    send_beat(beat_pixels(b, 1'b1), b == 0);
            for (int f = 0; f < 2; f++)
                for (int b = 0; b < 16384; b++)
                    send_beat(beat_pixels(b, 1'b0), b == 0);
            end_stream();
            run_sender_done = 1'b1;
        end
        begin
            // field 5 begins at the port, or px_ready stays low before it
            low = 0;
            while (port_sofs - base_sofs < 6 && low < STALL_SEEN_CYCLES) begin
                @(negedge clk);
                low = (px_valid && px_ready !== 1'b1) ? low + 1 : 0;
            end
            // pose_ready is still low, so beats that stalled wait through the write
            opened = port_sofs - base_sofs == 6;
            if (opened)
                while (cycle < port_sof_cycle + WAITING_CLEAR_DELAY)
                    @(negedge clk);
            stalled = opened ? port_position : 0;
            waiting_stall[extra] = stalled;

            reg_write(ADDR_CTRL, 32'h0);
            if (opened && stalled <= 2 && port_position != stalled)
                fail("the port took a beat of field 5 while pose_ready was low");
            pose_policy = POSE_ALWAYS;
            $display("%0d extra line ends: field 5 had %0d beats in at the port when run was cleared",
                     extra, stalled);

            idle_seen = 1'b0;
            polls = 0;
            while (!idle_seen && polls < WAITING_POLLS) begin
                reg_read(ADDR_STATUS, status);
                polls++;
                if (status[0] === 1'b1) begin
                    idle_seen = 1'b1;
                    waiting_idle_check(status, base_sofs, opened);
                end
            end
            if (!idle_seen)
                fail($sformatf("STATUS.idle never rose with run clear, last read 0x%08h", status));

            if (!opened) begin
                if (port_sofs - base_sofs != 6 || port_position > 2)
                    fail($sformatf("with run clear field 5 has %0d beats in at the port, at most 2 may wait",
                                   port_position));
                reg_write(ADDR_CTRL, 32'h1);
            end
            wait_sender("field 5");
        end
    join

    settle_records(RECORD_TIMEOUT);
    reg_expect(ADDR_FIELD_COUNT, 32'd6, "FIELD_COUNT");
    reg_expect(ADDR_FRAMING_ERRORS, 32'd4, "FRAMING_ERRORS");
    reg_expect(ADDR_DROPPED, 32'd0, "DROPPED_KEYPOINTS");
endtask

task run_waiting;
    logic seen_waiting;

    phase = "table load";
    load_blank_table();
    for (int extra = WAITING_FIRST_EXTRA; extra <= WAITING_LAST_EXTRA; extra++) begin
        waiting_attempt(extra);
        if (error_count > 0) finish_run();
    end

    phase = "sweep";
    seen_waiting = 1'b0;
    for (int extra = WAITING_FIRST_EXTRA; extra <= WAITING_LAST_EXTRA; extra++)
        if (waiting_stall[extra] == 2) seen_waiting = 1'b1;
    if (!seen_waiting)
        fail("no attempt stalled the port just after the px_sof and beat 1 of field 5");
endtask

// ONE-BEAT FIELDS
// Every beat carries px_sof and pose_ready is low until px_ready has stayed
// low for a while, so the last two px_sof beats accepted, both under run,
// wait at the input when the CTRL write clears run. Counting N px_sof beats
// accepted before the write:
//   - each opens a field, and the next px_sof closes it short with the
//     framing flag, which gives N records and N framing errors;
//   - the first px_sof accepted after the clear closes field N and is
//     dropped, and at most two more wait in the skid buffer;
//   - nothing is then open, so STATUS ends at 0x1.
task run_oneshot;
    int low, fields;

    phase = "table load";
    load_blank_table();
    pose_policy = POSE_HOLD;
    reg_write(ADDR_CTRL, 32'h1);
    @(negedge clk);

    phase = "one-beat fields";
    fork
        begin
            for (int b = 0; !stream_abort; b++)
                send_beat(beat_pixels(b % 16384, 1'b1), 1'b1);
            end_stream();
        end
        begin
            low = 0;
            while (low < STALL_SEEN_CYCLES) begin
                @(negedge clk);
                low = (px_valid && px_ready !== 1'b1) ? low + 1 : 0;
            end
            fields = port_sofs;
            for (int f = 0; f < fields; f++)
                push_blank_record(1'b1, 0);

            phase = "run cleared";
            reg_write(ADDR_CTRL, 32'h0);
            if (port_sofs != fields)
                fail("the port took a beat while pose_ready was low");
            pose_policy = POSE_ALWAYS;
            $display("%0d px_sof beats accepted with run set", fields);

            wait_status(32'hF, 32'h1, 4000, "STATUS 0x1 once every field has closed");
            reg_expect(ADDR_FIELD_COUNT, 32'(fields), "FIELD_COUNT");
            reg_expect(ADDR_FRAMING_ERRORS, 32'(fields), "FRAMING_ERRORS");
            settle_records(200);
            if (port_sofs - fields > 3)
                fail($sformatf("%0d px_sof beats accepted after run was cleared, at most 3 (one closes the open field, two wait)",
                               port_sofs - fields));
            stream_abort = 1'b1;
        end
    join
    stream_abort = 1'b0;
endtask

// MAIN SEQUENCE
int seed = 0;

initial begin
    if (!$value$plusargs("test=%s", test_name)) test_name = "";
    if (!$value$plusargs("period_ns=%f", clk_period)) clk_period = 1.0;
    if ($value$plusargs("seed=%d", seed)) begin
        gap_random = xorshift(32'h1234_5678 ^ seed);
        pose_random = xorshift(32'h8765_4321 ^ seed);
    end

    // APB timing is not under test in the case runs, so apb_pclk runs at
    // 3.3 clk periods there to shorten the table loads.
    if (test_name == "regs" || test_name == "reset_main" || test_name == "reset_apb" ||
        test_name == "reset_cross" || test_name == "reset_apb_cross" || test_name == "reset_start" ||
        test_name == "run_edge")
        pclk_period = 10.0;
    else if (test_name == "run_waiting")
        pclk_period = 3.0 * clk_period;
    else
        pclk_period = 3.3 * clk_period;
    // The power run asks for the signed-off APB period.
    void'($value$plusargs("pclk_period_ns=%f", pclk_period));

    // Both resets are low from time 0 and rise together after exactly the
    // specified minimum. Every run then starts with the shortest reset that
    // the interface allows, from whatever state the simulator gave the flops.
    phase = "power-on reset";
    #(RESET_NS);
    rst_n = 1'b1;
    apb_presetn = 1'b1;
    repeat (6) @(negedge apb_pclk);
    x_checks = 1'b1;
    record_checks = 1'b1;
    note_progress();

    if (test_name == "workload") run_workload();
    else if (test_name == "hotbin") run_hotbin();
    else if (test_name == "conflicts") run_conflicts();
    else if (test_name == "framing") run_plain_case("framing");
    else if (test_name == "overflow") run_overflow();
    else if (test_name == "saturate") run_plain_case("saturate");
    else if (test_name == "degenerate") run_degenerate();
    else if (test_name == "regs") run_regs();
    else if (test_name == "reset_main") run_reset_main();
    else if (test_name == "reset_apb") run_reset_apb();
    else if (test_name == "reset_cross") run_reset_cross();
    else if (test_name == "reset_apb_cross") run_reset_apb_cross();
    else if (test_name == "reset_start") run_reset_start();
    else if (test_name == "stall") run_stall();
    else if (test_name == "run_edge") run_edge();
    else if (test_name == "run_waiting") run_waiting();
    else if (test_name == "run_oneshot") run_oneshot();
    else fail({"unknown test '", test_name, "'"});

    phase = "end";
    repeat (20) @(negedge clk);
    $display("resets held exactly %.0f ns: main %0d, APB %0d", RESET_NS, main_minimum_pulses,
             apb_minimum_pulses);
    if (^{px_ready, pose_valid, apb_pready, apb_pslverr} === 1'bx)
        fail("unknown on px_ready, pose_valid, apb_pready or apb_pslverr at the end of the run");
    finish_run();
end

endmodule
