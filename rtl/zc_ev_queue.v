// Eviction queue

module zc_ev_queue (
    input  wire        clk,
    input  wire        rst_n,

    input  wire        push,
    input  wire [12:0] push_tile,
    output wire        full,
    output wire        empty,

    input  wire [12:0] probe_tile,
    output wire        probe_hit,

    input  wire        pack_valid,
    input  wire [1:0]  pack_code,
    input  wire [9:0]  pack_target,

    output wire [9:0]  update_target,
    input  wire        update_reached,
    output wire        upd_valid,
    input  wire        upd_ready,
    output wire [12:0] upd_tile,
    output wire [3:0]  upd_code,
    input  wire        upd_done
);

    localparam DEPTH = 32;

    reg [12:0] entry_tile [0:DEPTH-1];
    reg [1:0]  entry_code [0:DEPTH-1];
    reg [9:0]  entry_target [0:DEPTH-1];
    reg [DEPTH-1:0] entry_valid;
    reg [DEPTH-1:0] entry_packed;

    // Oldest entry, next update, next packed tile, next free entry
    reg [4:0] head;
    reg [4:0] update_pointer;
    reg [4:0] pack_pointer;
    reg [4:0] tail;
    reg [5:0] count;

    assign full = (count == DEPTH[5:0]);
    assign empty = (count == 6'd0);

    // Store the tile and, once packed, its code and write target
    always @(posedge clk) begin
        if (push) begin
            entry_tile[tail] <= push_tile;
        end
        if (pack_valid) begin
            entry_code[pack_pointer] <= pack_code;
            entry_target[pack_pointer] <= pack_target;
        end
    end

    // Issue size-code updates in order
    assign update_target = entry_target[update_pointer];
    assign upd_valid = entry_packed[update_pointer] & update_reached;
    assign upd_tile = entry_tile[update_pointer];
    assign upd_code = {2'b00, entry_code[update_pointer]};

    wire update_accept = upd_valid & upd_ready;

    always @(posedge clk) begin
        if (!rst_n) begin
            entry_valid <= {DEPTH{1'b0}};
            entry_packed <= {DEPTH{1'b0}};
            head <= 5'd0;
            update_pointer <= 5'd0;
            pack_pointer <= 5'd0;
            tail <= 5'd0;
            count <= 6'd0;
        end else begin
            entry_valid <= (entry_valid | ({{DEPTH-1{1'b0}}, push} << tail)) & ~({{DEPTH-1{1'b0}}, upd_done} << head);
            entry_packed <= (entry_packed | ({{DEPTH-1{1'b0}}, pack_valid} << pack_pointer)) & ~({{DEPTH-1{1'b0}}, update_accept} << update_pointer);
            count <= count + {5'd0, push} - {5'd0, upd_done};
            if (push) begin
                tail <= tail + 5'd1;
            end
            if (pack_valid) begin
                pack_pointer <= pack_pointer + 5'd1;
            end
            if (update_accept) begin
                update_pointer <= update_pointer + 5'd1;
            end
            if (upd_done) begin
                head <= head + 5'd1;
            end
        end
    end

    // Compare the probe with every live entry
    reg [DEPTH-1:0] match;
    integer i;

    always @* begin
        for (i = 0; i < DEPTH; i = i + 1) begin
            match[i] = entry_valid[i] & (entry_tile[i] == probe_tile);
        end
    end

    assign probe_hit = |match;

endmodule
