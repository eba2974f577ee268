// Reset synchronizer that samples an asynchronous active-low pin as data.
module aln_reset_sync (
    input  wire clk,
    input  wire rst_n_pin,
    input  wire test_mode,
    output wire rst
);

reg pin_meta;
reg pin_sync;

always @(posedge clk) begin
    pin_meta <= rst_n_pin;
    pin_sync <= pin_meta;
end

// The pin drives the reset directly in scan so that the tester controls it.
assign rst = test_mode ? ~rst_n_pin : ~pin_sync;

endmodule
