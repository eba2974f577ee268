// Hash table of four SRAM banks, two lookups a cycle, with the APB window.
module aln_hash_table (
    input  wire         clk,
    input  wire         rst,

    input  wire [1:0]   pair_valid,
    output wire         pair_ready,
    input  wire [3:0]   pair_bank,
    input  wire [15:0]  pair_bucket,
    input  wire [17:0]  pair_ox,
    input  wire [15:0]  pair_oy,
    input  wire [11:0]  pair_tp,

    output wire [1:0]   look_valid,
    input  wire         look_ready,
    output wire [127:0] look_entries,  // pair p at [64p+63:64p]
    output wire [17:0]  look_ox,
    output wire [15:0]  look_oy,
    output wire [11:0]  look_tp,

    input  wire         win_req,
    input  wire         win_write,
    input  wire [10:0]  win_addr,
    input  wire [31:0]  win_wdata,
    output reg          win_ack,
    output reg  [31:0]  win_rdata,

    output wire         busy
);

localparam [1:0] WIN_IDLE = 2'd0;
localparam [1:0] WIN_READ = 2'd1;
localparam [1:0] WIN_CAPTURE = 2'd2;
localparam [1:0] WIN_WRITE = 2'd3;

// LOOKUP ISSUE
reg  [1:0] win_state;
reg  [1:0] queue_count;
reg  [1:0] fetch_valid;
reg        second_pending;

// Reads are issued only when the queue can take them with no pop, so the
// issue never depends on look_ready.
wire room = ({1'b0, queue_count} + {2'd0, |fetch_valid}) <= 3'd2;
wire go = room & (win_state == WIN_IDLE);
wire want0 = pair_valid[0] & ~second_pending;
wire want1 = pair_valid[1];
wire conflict = want0 & want1 & (pair_bank[1:0] == pair_bank[3:2]);
wire issue0 = go & want0;
wire issue1 = go & want1 & ~conflict;

assign pair_ready = go & ~conflict;

always @(posedge clk) begin
    if (rst) begin
        second_pending <= 1'b0;
    end else if (go) begin
        second_pending <= conflict;
    end
end

// SRAM BANKS
reg  [3:0]  bank_ce;
reg  [7:0]  bank_addr [0:3];
wire [63:0] bank_rdata [0:3];
wire [63:0] win_bucket_wdata;
integer b;

always @(*) begin
    for (b = 0; b < 4; b = b + 1) begin
        bank_ce[b] = (issue0 & (pair_bank[1:0] == b[1:0])) | (issue1 & (pair_bank[3:2] == b[1:0]));
        bank_addr[b] = (issue0 && pair_bank[1:0] == b[1:0]) ? pair_bucket[7:0] : pair_bucket[15:8];
        if (win_state == WIN_READ || win_state == WIN_WRITE) begin
            bank_ce[b] = win_addr[10:9] == b[1:0];
            bank_addr[b] = win_addr[8:1];
        end
    end
end

// A write is held off on an edge with the reset high, so that a window write
// lands only on an edge that also raises its acknowledge.
wire bank_we = (win_state == WIN_WRITE) & ~rst;

genvar g;
generate
    for (g = 0; g < 4; g = g + 1) begin : banks
        aln_sram_256x64 table_bank (
            .clk   (clk),
            .ce    (bank_ce[g]),
            .we    (bank_we),
            .addr  (bank_addr[g]),
            .wdata (win_bucket_wdata),
            .rdata (bank_rdata[g])
        );
    end
endgenerate

// READS IN FLIGHT
reg [1:0]  fetch_bank0;
reg [1:0]  fetch_bank1;
reg [17:0] fetch_ox;
reg [15:0] fetch_oy;
reg [11:0] fetch_tp;

always @(posedge clk) begin
    if (rst) begin
        fetch_valid <= 2'd0;
    end else begin
        fetch_valid <= {issue1, issue0};
    end
    fetch_bank0 <= pair_bank[1:0];
    fetch_bank1 <= pair_bank[3:2];
    fetch_ox <= pair_ox;
    fetch_oy <= pair_oy;
    fetch_tp <= pair_tp;
end

// OUTPUT QUEUE
localparam QUEUE_WIDTH = 2 + 128 + 18 + 16 + 12;

reg  [QUEUE_WIDTH-1:0] queue [0:2];
reg  [1:0] write_pointer;
reg  [1:0] read_pointer;
wire [QUEUE_WIDTH-1:0] fetch_entry = {fetch_valid, bank_rdata[fetch_bank1], bank_rdata[fetch_bank0], fetch_ox, fetch_oy, fetch_tp};
wire [QUEUE_WIDTH-1:0] head = queue[read_pointer];
wire push = |fetch_valid;
wire pop = (queue_count != 2'd0) & look_ready;

assign look_valid = (queue_count != 2'd0) ? head[QUEUE_WIDTH-1 -: 2] : 2'b00;
assign look_entries = head[QUEUE_WIDTH-3 -: 128];
assign look_ox = head[45:28];
assign look_oy = head[27:12];
assign look_tp = head[11:0];
assign busy = (queue_count != 2'd0) | push | second_pending;

always @(posedge clk) begin
    if (push) begin
        queue[write_pointer] <= fetch_entry;
    end
end

always @(posedge clk) begin
    if (rst) begin
        write_pointer <= 2'd0;
        read_pointer <= 2'd0;
        queue_count <= 2'd0;
    end else begin
        if (push) begin
            write_pointer <= (write_pointer == 2'd2) ? 2'd0 : write_pointer + 2'd1;
        end
        if (pop) begin
            read_pointer <= (read_pointer == 2'd2) ? 2'd0 : read_pointer + 2'd1;
        end
        queue_count <= queue_count + {1'b0, push} - {1'b0, pop};
    end
end

// WINDOW PORT
// The macro has no write mask, so a window write reads the bucket, merges
// the new entry with the other one and writes the bucket back.
wire win_start = win_req & ~win_ack & (pair_valid == 2'b00) & ~push;

assign win_bucket_wdata = win_addr[0] ? {win_wdata, win_rdata} : {win_rdata, win_wdata};

always @(posedge clk) begin
    if (rst) begin
        win_state <= WIN_IDLE;
        win_ack <= 1'b0;
    end else begin
        win_ack <= 1'b0;
        case (win_state)
            WIN_IDLE: begin
                if (win_start) begin
                    win_state <= WIN_READ;
                end
            end
            WIN_READ: begin
                win_state <= WIN_CAPTURE;
            end
            WIN_CAPTURE: begin
                win_state <= win_write ? WIN_WRITE : WIN_IDLE;
                win_ack <= ~win_write;
            end
            default: begin
                win_state <= WIN_IDLE;
                win_ack <= 1'b1;
            end
        endcase
    end
end

// A read keeps the addressed entry, a write keeps the other one for the merge.
always @(posedge clk) begin
    if (win_state == WIN_CAPTURE) begin
        win_rdata <= (win_addr[0] ^ win_write) ? bank_rdata[win_addr[10:9]][63:32] : bank_rdata[win_addr[10:9]][31:0];
    end
end

endmodule
