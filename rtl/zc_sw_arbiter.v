// Switch round-robin arbiter

module zc_sw_arbiter #(
    parameter COUNT = 8
) (
    input  wire             clk,
    input  wire             rst_n,
    input  wire [COUNT-1:0] request,
    input  wire [COUNT-1:0] last,
    input  wire             ready,
    output wire [COUNT-1:0] grant
);

    // Requests at or after the last winner's successor have priority. The
    // mask is kept as a thermometer, so the choice is two find-first trees
    // and a select, with no carry chain.
    reg  [COUNT-1:0] priority_mask;
    reg  [COUNT-1:0] owner;
    reg              locked;

    wire [COUNT-1:0] masked = request & priority_mask;
    wire [COUNT-1:0] masked_first;
    wire [COUNT-1:0] request_first;
    wire [COUNT-1:0] winner_below;

    genvar index;
    generate
        for (index = 0; index < COUNT; index = index + 1) begin : first
            if (index == 0) begin : lowest
                assign masked_first[index]  = masked[index];
                assign request_first[index] = request[index];
                assign winner_below[index]  = 1'b0;
            end else begin : upper
                assign masked_first[index]  = masked[index] & ~(|masked[index-1:0]);
                assign request_first[index] = request[index] & ~(|request[index-1:0]);
                assign winner_below[index]  = |grant[index-1:0];
            end
        end
    endgenerate

    wire [COUNT-1:0] free_grant = (|masked) ? masked_first : request_first;

    // Hold the owner between the two beats, and while its beat waits, so that
    // an output without a register keeps its data until taken.
    assign grant = locked ? (owner & request) : free_grant;

    // Take the reset through a register of its own, placed with this stage,
    // so that the switch's one reset net never joins the stage's logic.
    reg local_reset_n;

    always @(posedge clk)
        local_reset_n <= rst_n;

    wire fire       = ready && (|grant);
    wire grant_last = |(grant & last);

    always @(posedge clk) begin
        if (!local_reset_n) begin
            priority_mask <= {COUNT{1'b1}};
            owner         <= {COUNT{1'b0}};
            locked        <= 1'b0;
        end else if (fire && grant_last) begin
            priority_mask <= winner_below;
            locked        <= 1'b0;
        end else if (|grant) begin
            owner  <= grant;
            locked <= 1'b1;
        end
    end

endmodule
