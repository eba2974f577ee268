// Two-port 128 x 64 register file built on the kit macro.
module aln_sram_2p_128x64 (
    input  wire        clk,
    input  wire        ren,
    input  wire [6:0]  raddr,
    output wire [63:0] rdata,
    input  wire        wen,
    input  wire [6:0]  waddr,
    input  wire [63:0] wdata,
    input  wire [63:0] wmask
);

fakeregfile_128x64 macro (
    .rclk      (clk),
    .ren_in    (ren),
    .raddr_in  (raddr),
    .rdata_out (rdata),
    .wclk      (clk),
    .wen_in    (wen),
    .waddr_in  (waddr),
    .wdata_in  (wdata),
    .wmask_in  (wmask)
);

endmodule
