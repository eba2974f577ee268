// Checks one bucket entry against a pair and forms its vote or correspondence.
module aln_vote_lane (
    input  wire        clk,
    input  wire        rst,
    input  wire        scan_en,

    input  wire        look_valid,    // high only on the edge the lookup is handed on
    output wire        look_ready,
    input  wire [23:0] look_entry,
    input  wire [8:0]  look_ox,
    input  wire [7:0]  look_oy,
    input  wire [5:0]  look_tp,

    input  wire        pass_two,
    input  wire [10:0] peak_bin,
    input  wire [7:0]  gate,

    output wire        vote_valid,
    output reg  [1:0]  vote_bank,
    output reg  [6:0]  vote_word,
    output reg  [1:0]  vote_slot,
    input  wire        vote_ready,

    output wire        corr_valid,
    output reg  [8:0]  corr_x,
    output reg  [7:0]  corr_y,
    output reg  [8:0]  corr_u,
    output reg  [7:0]  corr_v,
    input  wire        corr_ready,

    output wire        busy
);

// CLOCK GATE
wire gated_clk;
reg  skid_valid;
reg  check_valid;
reg  out_valid;

assign busy = skid_valid | check_valid | out_valid;

aln_clock_gate clock_gate (
    .clk         (clk),
    .enable      (rst | look_valid | busy),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
);

// HANDSHAKE
reg  out_pass_two;
wire out_ready = out_pass_two ? corr_ready : vote_ready;
wire out_free = ~out_valid | out_ready;
wire check_free = ~check_valid | out_free;

assign look_ready = ~skid_valid;
assign vote_valid = out_valid & ~out_pass_two;
assign corr_valid = out_valid & out_pass_two;

// SKID AND CHECK STAGES
// The skid entry keeps look_ready a plain register output.
reg [46:0] skid_data;
reg [46:0] check_data;
wire [46:0] look_data = {look_tp, look_oy, look_ox, look_entry};

always @(posedge gated_clk) begin
    if (rst) begin
        skid_valid <= 1'b0;
        check_valid <= 1'b0;
    end else begin
        if (check_free) begin
            check_valid <= skid_valid | look_valid;
            skid_valid <= 1'b0;
        end else if (look_valid) begin
            skid_valid <= 1'b1;
        end
    end
end

always @(posedge gated_clk) begin
    if (check_free) begin
        check_data <= skid_valid ? skid_data : look_data;
    end
    if (look_valid && !check_free) begin
        skid_data <= look_data;
    end
end

// MATCH, BIN AND GATE
wire [8:0] mx = check_data[8:0];
wire [7:0] my = check_data[16:9];
wire [5:0] entry_tp = check_data[22:17];
wire       entry_valid = check_data[23];
wire [8:0] ox = check_data[32:24];
wire [7:0] oy = check_data[40:33];
wire [5:0] tp = check_data[46:41];

wire       match = entry_valid & (entry_tp == tp);
/* verilator lint_off UNUSEDSIGNAL */
wire [9:0] shifted_dx = {1'b0, mx} - {1'b0, ox} + 10'd512;
wire [8:0] shifted_dy = {1'b0, my} - {1'b0, oy} + 9'd256;
/* verilator lint_on UNUSEDSIGNAL */
wire [5:0] bin_x = shifted_dx[9:4];
wire [4:0] bin_y = shifted_dy[8:4];
wire [1:0] bank = bin_x[1:0] + bin_x[3:2] + bin_x[5:4] + bin_y[3:2];

// Offsets from the peak centre are registered once peak_bin is stable.
reg signed [11:0] offset_x;
reg signed [11:0] offset_y;

always @(posedge gated_clk) begin
    offset_x <= 12'sd504 - $signed({2'b00, peak_bin[5:0], 4'd0});
    offset_y <= 12'sd248 - $signed({3'b000, peak_bin[10:6], 4'd0});
end

wire signed [11:0] gate_x = $signed({3'b000, mx}) - $signed({3'b000, ox}) + offset_x;
wire signed [11:0] gate_y = $signed({4'b0000, my}) - $signed({4'b0000, oy}) + offset_y;
wire signed [11:0] gate_high = $signed({4'b0000, gate});
wire signed [11:0] gate_low = -gate_high;
wire in_gate = (gate_x <= gate_high) & (gate_x >= gate_low) & (gate_y <= gate_high) & (gate_y >= gate_low);

// OUTPUT STAGE
always @(posedge gated_clk) begin
    if (rst) begin
        out_valid <= 1'b0;
        out_pass_two <= 1'b0;
    end else if (out_free) begin
        out_valid <= check_valid & match & (~pass_two | in_gate);
        out_pass_two <= pass_two;
    end
end

always @(posedge gated_clk) begin
    if (out_free) begin
        vote_bank <= bank;
        vote_word <= {bin_y[4:2], bin_x[5:2]};
        vote_slot <= bin_y[1:0];
        corr_x <= ox;
        corr_y <= oy;
        corr_u <= mx;
        corr_v <= my;
    end
end

endmodule
