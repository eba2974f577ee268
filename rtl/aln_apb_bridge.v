// APB3 slave that hands each transfer to the main clock over a four-phase handshake.
module aln_apb_bridge (
    input  wire        clk,
    input  wire        rst,

    input  wire        apb_psel,
    input  wire        apb_penable,
    input  wire        apb_pwrite,
    input  wire [13:0] apb_paddr,
    input  wire [31:0] apb_pwdata,
    output reg  [31:0] apb_prdata,
    output reg         apb_pready,
    output reg         apb_pslverr,

    output reg         req,
    output reg         req_write,
    output reg  [13:0] req_addr,
    output reg  [31:0] req_wdata,
    input  wire        ack,
    input  wire [31:0] ack_rdata,
    input  wire        ack_error,
    input  wire        main_rst
);

// CROSSING SYNCHRONIZERS
wire ack_sync;
wire main_rst_sync;

aln_sync #(.WIDTH(2)) crossing_sync (
    .clk (clk),
    .d   ({ack, main_rst}),
    .q   ({ack_sync, main_rst_sync})
);

// TRANSFER CONTROL
wire transfer_waiting = apb_psel & apb_penable & ~apb_pready;
wire start_error = ~req & transfer_waiting & main_rst_sync;
wire start_request = ~req & transfer_waiting & ~main_rst_sync & ~ack_sync;
wire request_done = req & ack_sync;

// The acknowledge and the reset status cross on separate synchronizers, so a
// late resolution can show the status one cycle before an acknowledge that was
// raised ahead of the reset. Abort only after two cycles of status.
reg main_rst_seen;
wire request_abort = req & ~ack_sync & main_rst_sync & main_rst_seen;

always @(posedge clk) begin
    if (rst) begin
        main_rst_seen <= 1'b0;
    end else begin
        main_rst_seen <= req & main_rst_sync;
    end
end

// REQUEST
always @(posedge clk) begin
    if (rst) begin
        req <= 1'b0;
    end else if (start_request) begin
        req <= 1'b1;
    end else if (request_done | request_abort) begin
        req <= 1'b0;
    end
end

always @(posedge clk) begin
    if (start_request) begin
        req_write <= apb_pwrite;
        req_addr <= apb_paddr;
        req_wdata <= apb_pwdata;
    end
end

// APB RESPONSE
always @(posedge clk) begin
    if (rst) begin
        apb_pready <= 1'b0;
        apb_pslverr <= 1'b0;
        apb_prdata <= 32'd0;
    end else if (request_done) begin
        apb_pready <= 1'b1;
        apb_pslverr <= ack_error;
        apb_prdata <= ack_rdata;
    end else if (start_error | request_abort) begin
        apb_pready <= 1'b1;
        apb_pslverr <= 1'b1;
        apb_prdata <= 32'd0;
    end else begin
        apb_pready <= 1'b0;
    end
end

endmodule
