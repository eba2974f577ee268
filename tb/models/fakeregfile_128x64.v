// Simulation model of the 128 x 64 two-port register file macro.
module fakeregfile_128x64 (
    input  wire        rclk,
    input  wire        ren_in,
    input  wire [6:0]  raddr_in,
    output reg  [63:0] rdata_out,
    input  wire        wclk,
    input  wire        wen_in,
    input  wire [6:0]  waddr_in,
    input  wire [63:0] wdata_in,
    input  wire [63:0] wmask_in
);

reg [63:0] mem [0:127];
integer i;

// WRITE PORT
always @(posedge wclk) begin
    if (wen_in) begin
        for (i = 0; i < 64; i = i + 1) begin
            if (wmask_in[i]) begin
                mem[waddr_in][i] <= wdata_in[i];
            end
        end
    end
end

// READ PORT
// Both clocks are tied to one net in the design, so a read and a write of
// one address on the same edge is detected here and returns unknown data.
always @(posedge rclk) begin
    if (!ren_in) begin
        rdata_out <= {64{1'bx}};
    end else if (wen_in && waddr_in == raddr_in) begin
        rdata_out <= {64{1'bx}};
    end else begin
        rdata_out <= mem[raddr_in];
    end
end

endmodule
