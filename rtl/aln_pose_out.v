// Output register slice that holds one pose record at the east pins.
module aln_pose_out (
    input  wire         clk,
    input  wire         rst,
    input  wire         rec_valid,
    input  wire [127:0] rec_data,
    output wire         rec_ready,
    output reg          pose_valid,
    output reg  [127:0] pose_data,
    input  wire         pose_ready,
    output wire         waiting
);

// A record is taken only while the slice is empty. Passing pose_ready on to
// the solver would put the pin on the load enable of 128 flops, and one lost
// cycle per field costs nothing.
assign rec_ready = ~pose_valid;
assign waiting = pose_valid;

always @(posedge clk) begin
    if (rst) begin
        pose_valid <= 1'b0;
    end else if (pose_valid) begin
        pose_valid <= ~pose_ready;
    end else begin
        pose_valid <= rec_valid;
    end
end

always @(posedge clk) begin
    if (rst) begin
        pose_data <= 128'd0;
    end else if (!pose_valid && rec_valid) begin
        pose_data <= rec_data;
    end
end

endmodule
