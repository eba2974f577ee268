// Pixel stream input registers and two-beat skid buffer.
module aln_pixel_in (
    input  wire        clk,
    input  wire        rst,
    input  wire        px_valid,
    input  wire        px_sof,
    input  wire [63:0] px_data,
    output wire        px_ready,
    input  wire        run,
    output wire        beat_valid,
    output wire        beat_sof,
    output wire        beat_run,
    output wire [63:0] beat_data,
    input  wire        beat_ready,
    output wire        run_waiting
);

// PIN REGISTERS
// The pins go straight into flops without reset. Whether the captured beat
// was taken is known from taken_q, a copy of px_ready at the capture edge.
// Each beat keeps the run bit of the cycle in which the port accepted it.
reg        pin_valid_q;
reg        pin_sof_q;
reg        pin_run_q;
reg [63:0] pin_data_q;
reg        ready_q;
reg        taken_q;

always @(posedge clk) begin
    pin_valid_q <= px_valid;
    pin_sof_q <= px_sof;
    pin_run_q <= run;
    pin_data_q <= px_data;
end

always @(posedge clk) begin
    if (rst)
        taken_q <= 1'b0;
    else
        taken_q <= ready_q;
end

wire pin_beat = pin_valid_q & taken_q;

// SKID BUFFER
reg [1:0]  count_q;                // beats held, 0..2
reg        head_sof_q;
reg        head_run_q;
reg [63:0] head_data_q;
reg        tail_sof_q;
reg        tail_run_q;
reg [63:0] tail_data_q;

wire held = (count_q != 2'd0);

assign beat_valid = held | pin_beat;
assign beat_sof = held ? head_sof_q : pin_sof_q;
assign beat_run = held ? head_run_q : pin_run_q;
assign beat_data = held ? head_data_q : pin_data_q;
assign run_waiting = (held & head_run_q) | ((count_q == 2'd2) & tail_run_q) | (pin_beat & pin_run_q);

wire pop = beat_valid & beat_ready;
wire push = pin_beat & (held | ~beat_ready);

reg [1:0] count_next;

always @(*) begin
    count_next = count_q;
    if (push & ~(pop & held))
        count_next = count_q + 2'd1;
    else if (~push & pop & held)
        count_next = count_q - 2'd1;
end

always @(posedge clk) begin
    if (rst)
        count_q <= 2'd0;
    else
        count_q <= count_next;
end

always @(posedge clk) begin
    if (pop & held) begin
        if (count_q == 2'd2) begin
            head_sof_q <= tail_sof_q;
            head_run_q <= tail_run_q;
            head_data_q <= tail_data_q;
        end else begin
            head_sof_q <= pin_sof_q;
            head_run_q <= pin_run_q;
            head_data_q <= pin_data_q;
        end
    end else if (push & ~held) begin
        head_sof_q <= pin_sof_q;
        head_run_q <= pin_run_q;
        head_data_q <= pin_data_q;
    end
end

always @(posedge clk) begin
    if (push & (count_next == 2'd2)) begin
        tail_sof_q <= pin_sof_q;
        tail_run_q <= pin_run_q;
        tail_data_q <= pin_data_q;
    end
end

// READY ONE CYCLE AHEAD
// Ready is raised only when the beat that may land in the pin registers on
// this edge and the one after it both find room, with px_valid taken as high.
wire room = ({1'b0, count_next} + {2'b00, ready_q}) <= 3'd1;

always @(posedge clk) begin
    if (rst)
        ready_q <= 1'b0;
    else
        ready_q <= beat_ready & room;
end

assign px_ready = ready_q;

endmodule
