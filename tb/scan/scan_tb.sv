`timescale 1ns/1ps

module scan_tb;

// Chain table written by the runner from the database: CHAINS, CYCLES, ACTIVE,
// ON_APB, PARITY and LENGTHS (16 bits a chain).
`include "scan_chains.vh"

localparam real PERIOD = 10.0;
localparam real APB_OFFSET = 3.0;   // apb_pclk lags clk, the domains are unrelated

// CLOCKS AND STATIC INPUTS
reg clk = 1'b0;
reg apb_pclk = 1'b0;
reg [CHAINS-1:0] scan_in = {CHAINS{1'b0}};
wire [CHAINS-1:0] scan_out;

always #(PERIOD / 2) clk = ~clk;

initial begin
    #(APB_OFFSET);
    forever #(PERIOD / 2) apb_pclk = ~apb_pclk;
end

bandicoot_aln dut (
    .clk         (clk),
    .rst_n       (1'b1),
    .px_valid    (1'b0),
    .px_sof      (1'b0),
    .px_data     (64'd0),
    .px_ready    (),
    .pose_valid  (),
    .pose_data   (),
    .pose_ready  (1'b0),
    .apb_pclk    (apb_pclk),
    .apb_presetn (1'b1),
    .apb_psel    (1'b0),
    .apb_penable (1'b0),
    .apb_pwrite  (1'b0),
    .apb_paddr   (14'd0),
    .apb_pwdata  (32'd0),
    .apb_prdata  (),
    .apb_pready  (),
    .apb_pslverr (),
    .test_mode   (1'b1),
    .scan_en     (1'b1),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
);

// PATTERN
reg [CYCLES-1:0] stream [0:CHAINS-1];
integer seed;
integer chain;
integer cycle;

initial begin
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    for (chain = 0; chain < CHAINS; chain = chain + 1)
        for (cycle = 0; cycle < CYCLES; cycle = cycle + 1)
            stream[chain][cycle] = $random(seed);
    for (chain = 0; chain < CHAINS; chain = chain + 1)
        scan_in[chain] = ACTIVE[chain] & stream[chain][0];
end

// SHIFT AND CHECK
// Each domain drives scan_in and samples scan_out on its falling edge. After
// edges rising edges, chain i shows the bit that went in at edge (edges - L).
integer checked [0:CHAINS-1];
integer errors [0:CHAINS-1];
integer main_edges = 0;
integer apb_edges = 0;
reg main_done = 1'b0;
reg apb_done = 1'b0;

initial begin
    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
        checked[chain] = 0;
        errors[chain] = 0;
    end
end

task automatic shift(input on_apb, input integer edges);
    integer index;
    integer length;
    reg expected;
    for (index = 0; index < CHAINS; index = index + 1) begin
        if (ACTIVE[index] && ON_APB[index] == on_apb) begin
            length = LENGTHS[16 * index +: 16];
            if (edges >= length) begin
                expected = stream[index][edges - length] ^ PARITY[index];
                checked[index] = checked[index] + 1;
                if (scan_out[index] !== expected) begin
                    if (errors[index] == 0)
                        $display("MISMATCH chain %0d edge %0d expected %b got %b",
                                 index, edges, expected, scan_out[index]);
                    errors[index] = errors[index] + 1;
                end
            end
            if (edges < CYCLES) scan_in[index] = stream[index][edges];
        end
    end
endtask

always @(posedge clk) main_edges <= main_edges + 1;
always @(posedge apb_pclk) apb_edges <= apb_edges + 1;

always @(negedge clk) begin
    if (!main_done) shift(1'b0, main_edges);
    if (main_edges == CYCLES) main_done = 1'b1;
end

always @(negedge apb_pclk) begin
    if (!apb_done) shift(1'b1, apb_edges);
    if (apb_edges == CYCLES) apb_done = 1'b1;
end

// RESULTS
initial begin
    wait (main_done && apb_done);
    for (chain = 0; chain < CHAINS; chain = chain + 1)
        if (ACTIVE[chain])
            $display("CHAIN %0d CHECKED %0d ERRORS %0d", chain, checked[chain], errors[chain]);
    $display("BENCH DONE");
    $finish(0);
end

initial begin
    #(PERIOD * (CYCLES + 20));
    $display("BENCH TIMEOUT at %0t", $time);
    $finish(0);
end

endmodule
