// Register file, counters and memory windows behind the APB handshake.
module aln_regs (
    input  wire         clk,
    input  wire         rst,

    input  wire         req,
    input  wire         req_write,
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [13:0]  req_addr,   // byte address, [1:0] ignored
    /* verilator lint_on UNUSEDSIGNAL */
    input  wire [31:0]  req_wdata,
    output reg          ack,
    output reg  [31:0]  ack_rdata,
    output reg          ack_error,
    input  wire         apb_rst,

    output reg          run,
    output reg          accumulate,
    output reg  [7:0]   threshold,
    output reg  [7:0]   gate,

    input  wire         idle,
    input  wire         field_open,
    input  wire         processing,
    input  wire         pose_waiting,

    input  wire         record_taken,
    input  wire         framing_event,
    input  wire         dropped_valid,
    input  wire [16:0]  dropped_count,

    output reg          hash_win_req,
    output wire         hash_win_write,
    output wire [10:0]  hash_win_addr,
    output wire [31:0]  hash_win_wdata,
    input  wire         hash_win_ack,
    input  wire [31:0]  hash_win_rdata,

    output reg  [3:0]   vote_win_req,
    output wire         vote_win_write,
    output wire [7:0]   vote_win_addr,
    output wire [31:0]  vote_win_wdata,
    input  wire [3:0]   vote_win_ack,
    input  wire [127:0] vote_win_rdata
);

localparam [31:0] BLOCK_ID = 32'h414C4E01;

localparam [1:0] WAIT_REQUEST = 2'd0;
localparam [1:0] DECODE = 2'd1;
localparam [1:0] WINDOW = 2'd2;

// CROSSING SYNCHRONIZERS
wire req_sync;
wire apb_rst_sync;

aln_sync #(.WIDTH(2)) crossing_sync (
    .clk (clk),
    .d   ({req, apb_rst}),
    .q   ({req_sync, apb_rst_sync})
);

// HANDSHAKE
reg [1:0] state;
reg armed;   // request seen low since the last main reset
reg command_write;
reg [13:2] command_addr;
reg [31:0] command_wdata;

wire accept = (state == WAIT_REQUEST) & req_sync & armed & ~ack & ~apb_rst_sync;

always @(posedge clk) begin
    if (rst) begin
        armed <= 1'b0;
    end else if (!req_sync) begin
        armed <= 1'b1;
    end
end

always @(posedge clk) begin
    if (accept) begin
        command_write <= req_write;
        command_addr <= req_addr[13:2];
        command_wdata <= req_wdata;
    end
end

// DECODE
wire register_hit = (command_addr[13:5] == 9'd0);
wire vote_hit = (command_addr[13:12] == 2'b01);
wire hash_hit = command_addr[13];
wire window_hit = vote_hit | hash_hit;
wire [2:0] register_index = command_addr[4:2];
wire read_only = (register_index > 3'd2);

wire decode_error = ~(register_hit | window_hit)
                  | (register_hit & command_write & read_only)
                  | (window_hit & ~idle);

wire decode_state = (state == DECODE);
wire register_write = decode_state & register_hit & command_write & ~read_only;
wire window_start = decode_state & window_hit & ~decode_error;
wire [1:0] vote_bank = command_addr[11:10];

// COUNTERS
reg [15:0] field_count;
reg [15:0] framing_errors;
reg [16:0] dropped_keypoints;

always @(posedge clk) begin
    if (rst) begin
        field_count <= 16'd0;
    end else if (record_taken) begin
        field_count <= field_count + 16'd1;
    end
end

always @(posedge clk) begin
    if (rst) begin
        framing_errors <= 16'd0;
    end else if (framing_event && framing_errors != 16'hFFFF) begin
        framing_errors <= framing_errors + 16'd1;
    end
end

always @(posedge clk) begin
    if (rst) begin
        dropped_keypoints <= 17'd0;
    end else if (dropped_valid) begin
        dropped_keypoints <= dropped_count;
    end
end

// CONTROL REGISTERS
always @(posedge clk) begin
    if (rst) begin
        run <= 1'b0;
        accumulate <= 1'b0;
        threshold <= 8'h80;
        gate <= 8'h08;
    end else if (register_write) begin
        case (register_index)
            3'd0: begin
                run <= command_wdata[0];
                accumulate <= command_wdata[1];
            end
            3'd1: threshold <= command_wdata[7:0];
            3'd2: gate <= command_wdata[7:0];
            default: begin
            end
        endcase
    end
end

// REGISTER READ
reg [31:0] register_rdata;

always @(*) begin
    case (register_index)
        3'd0: register_rdata = {30'd0, accumulate, run};
        3'd1: register_rdata = {24'd0, threshold};
        3'd2: register_rdata = {24'd0, gate};
        3'd3: register_rdata = {28'd0, pose_waiting, processing, field_open, idle};
        3'd4: register_rdata = {16'd0, field_count};
        3'd5: register_rdata = {16'd0, framing_errors};
        3'd6: register_rdata = {15'd0, dropped_keypoints};
        default: register_rdata = BLOCK_ID;
    endcase
end

// WINDOW PORTS
reg [31:0] window_rdata;
wire window_ack = (hash_win_ack & hash_win_req) | (|(vote_win_ack & vote_win_req));

always @(*) begin
    case (vote_bank)
        2'd0: window_rdata = vote_win_rdata[31:0];
        2'd1: window_rdata = vote_win_rdata[63:32];
        2'd2: window_rdata = vote_win_rdata[95:64];
        default: window_rdata = vote_win_rdata[127:96];
    endcase
    if (hash_win_req) begin
        window_rdata = hash_win_rdata;
    end
end

assign hash_win_write = command_write;
assign hash_win_addr = command_addr[12:2];
assign hash_win_wdata = command_wdata;
assign vote_win_write = command_write;
assign vote_win_addr = command_addr[9:2];
assign vote_win_wdata = command_wdata;

always @(posedge clk) begin
    if (rst) begin
        hash_win_req <= 1'b0;
        vote_win_req <= 4'd0;
    end else if (window_start) begin
        hash_win_req <= hash_hit;
        vote_win_req <= {4{vote_hit}} & (4'd1 << vote_bank);
    end else if (window_ack) begin
        hash_win_req <= 1'b0;
        vote_win_req <= 4'd0;
    end
end

// SEQUENCE
wire register_done = decode_state & ~window_start;
wire window_done = (state == WINDOW) & window_ack;

always @(posedge clk) begin
    if (rst) begin
        state <= WAIT_REQUEST;
    end else begin
        case (state)
            WAIT_REQUEST: begin
                if (accept) begin
                    state <= DECODE;
                end
            end
            DECODE: begin
                if (window_start) begin
                    state <= WINDOW;
                end else begin
                    state <= WAIT_REQUEST;
                end
            end
            WINDOW: begin
                if (window_ack) begin
                    state <= WAIT_REQUEST;
                end
            end
            default: state <= WAIT_REQUEST;
        endcase
    end
end

// ACKNOWLEDGE
// No reset here. These are loaded only on the edge that carries out an access,
// and the acknowledge clears only once the request is low, so an access caught
// by a main reset is either fully done or was never started.
// A window unit acknowledges one edge after its memory write, so its
// acknowledge is taken even with the reset high; the write has landed.
always @(posedge clk) begin
    if ((!rst && register_done) || window_done) begin
        ack <= 1'b1;
    end else if (!req_sync) begin
        ack <= 1'b0;
    end
end

always @(posedge clk) begin
    if (!rst && register_done) begin
        ack_error <= decode_error;
        ack_rdata <= (decode_error | command_write) ? 32'd0 : register_rdata;
    end else if (window_done) begin
        ack_error <= 1'b0;
        ack_rdata <= command_write ? 32'd0 : window_rdata;
    end
end

endmodule
