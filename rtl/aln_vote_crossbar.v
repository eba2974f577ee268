// Routes the four lane votes to the vote banks, merging votes for one word.
module aln_vote_crossbar (
    input  wire        clk,
    input  wire        rst,

    input  wire [3:0]  vote_valid,
    input  wire [7:0]  vote_bank,     // lane l at [2l+1:2l]
    input  wire [27:0] vote_word,     // lane l at [7l+6:7l]
    input  wire [7:0]  vote_slot,     // lane l at [2l+1:2l]
    output wire [3:0]  vote_ready,

    output reg  [3:0]  enq_valid,
    output reg  [27:0] enq_word,      // bank b at [7b+6:7b]
    output reg  [47:0] enq_inc,       // bank b at [12b+11:12b]
    input  wire [3:0]  enq_ready,

    output wire        busy
);

// PENDING AND SKID VOTES
reg  [3:0]  pending_valid;
reg  [7:0]  pending_bank;
reg  [27:0] pending_word;
reg  [7:0]  pending_slot;
reg  [15:0] pending_same_bank;  // lane l against lane m at [4l+m]
reg  [15:0] pending_same_word;
reg  [3:0]  skid_valid;
reg  [7:0]  skid_bank;
reg  [27:0] skid_word;
reg  [7:0]  skid_slot;

wire skid_busy = |skid_valid;

// The skid keeps vote_ready a register output, so the merge decision below
// never reaches the lanes in the same cycle.
assign vote_ready = {4{~skid_busy}};
assign busy = (|pending_valid) | skid_busy;

// LEAD GROUPS
// A lane joins the group of the lowest pending lane of its bank when it
// carries the same word. Its comparisons were made when it entered.
reg [3:0] joins;
reg [3:0] served;
reg       rival;
reg       lead_found;
integer lane;
integer other;

always @(*) begin
    for (lane = 0; lane < 4; lane = lane + 1) begin
        rival = 1'b0;
        lead_found = 1'b0;
        for (other = 0; other < lane; other = other + 1) begin
            if (!lead_found && pending_valid[other] && pending_same_bank[4*lane + other]) begin
                lead_found = 1'b1;
                rival = ~pending_same_word[4*lane + other];
            end
        end
        joins[lane] = pending_valid[lane] & ~rival;
        served[lane] = joins[lane] & enq_ready[pending_bank[2*lane +: 2]];
    end
end

// BANK ENTRIES
reg [2:0] slot_votes;
integer bank;
integer slot;

always @(*) begin
    enq_valid = 4'd0;
    enq_word = 28'd0;
    enq_inc = 48'd0;
    for (bank = 0; bank < 4; bank = bank + 1) begin
        for (lane = 3; lane >= 0; lane = lane - 1) begin
            if (pending_valid[lane] && pending_bank[2*lane +: 2] == bank[1:0]) begin
                enq_valid[bank] = 1'b1;
                enq_word[7*bank +: 7] = pending_word[7*lane +: 7];
            end
        end
        for (slot = 0; slot < 4; slot = slot + 1) begin
            slot_votes = 3'd0;
            for (lane = 0; lane < 4; lane = lane + 1) begin
                if (joins[lane] && pending_bank[2*lane +: 2] == bank[1:0] && pending_slot[2*lane +: 2] == slot[1:0]) begin
                    slot_votes = slot_votes + 3'd1;
                end
            end
            enq_inc[12*bank + 3*slot +: 3] = slot_votes;
        end
    end
end

// LOAD
// New votes enter only when every pending vote leaves on this edge.
wire [3:0]  staying = pending_valid & ~served;
wire        take_new = ~|staying;
wire [3:0]  incoming = vote_valid & vote_ready;
wire [3:0]  load_valid = skid_busy ? skid_valid : incoming;
wire [7:0]  load_bank = skid_busy ? skid_bank : vote_bank;
wire [27:0] load_word = skid_busy ? skid_word : vote_word;
reg  [15:0] load_same_bank;
reg  [15:0] load_same_word;

always @(*) begin
    load_same_bank = 16'd0;
    load_same_word = 16'd0;
    for (lane = 0; lane < 4; lane = lane + 1) begin
        for (other = 0; other < lane; other = other + 1) begin
            load_same_bank[4*lane + other] = load_bank[2*lane +: 2] == load_bank[2*other +: 2];
            load_same_word[4*lane + other] = load_word[7*lane +: 7] == load_word[7*other +: 7];
        end
    end
end

always @(posedge clk) begin
    if (rst) begin
        pending_valid <= 4'd0;
        skid_valid <= 4'd0;
    end else if (take_new) begin
        pending_valid <= load_valid;
        skid_valid <= 4'd0;
    end else begin
        pending_valid <= staying;
        if (!skid_busy) begin
            skid_valid <= incoming;
        end
    end
end

always @(posedge clk) begin
    if (take_new) begin
        pending_bank <= load_bank;
        pending_word <= load_word;
        pending_slot <= skid_busy ? skid_slot : vote_slot;
        pending_same_bank <= load_same_bank;
        pending_same_word <= load_same_word;
    end
    if (!skid_busy) begin
        skid_bank <= vote_bank;
        skid_word <= vote_word;
        skid_slot <= vote_slot;
    end
end

endmodule
