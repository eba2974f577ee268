// Two-flop synchronizer for one or more independent crossing bits.
module aln_sync #(
    parameter WIDTH = 1
) (
    input  wire             clk,
    input  wire [WIDTH-1:0] d,
    output reg  [WIDTH-1:0] q
);

reg [WIDTH-1:0] meta;   // first stage, may go metastable

always @(posedge clk) begin
    meta <= d;
    q <= meta;
end

endmodule
