// Fill request queue and read issue

module zc_fill_request (
    input  wire        clk,
    input  wire        rst_n,
    input  wire [2:0]  slice_id,
    input  wire [27:0] cfg_base,
    input  wire        fill_hold,
    input  wire        sweep_busy,
    output wire        fill_lookups_pending,

    input  wire        rop_fill_req_valid,
    output wire        rop_fill_req_ready,
    input  wire [12:0] rop_fill_req_tile,
    input  wire        rop_fill_req_kind,
    input  wire [3:0]  rop_fill_req_tag,

    output wire [12:0] evq_probe_tile,
    input  wire        evq_probe_hit,

    output reg         lk_valid,
    input  wire        lk_ready,
    output reg  [12:0] lk_tile,
    input  wire        lk_rsp_valid,
    input  wire [3:0]  lk_rsp_code,

    input  wire [12:0] rdq_probe_tile,
    output wire        rdq_probe_hit,

    output reg         sw_rd_valid,
    input  wire        sw_rd_ready,
    output reg  [27:0] sw_rd_addr,
    output reg  [3:0]  sw_rd_tag,

    output wire [15:0] reserve_mask,
    input  wire        sector_done,
    input  wire [3:0]  sector_done_tag,
    input  wire [2:0]  entries_freed,
    input  wire        tile_sent,

    output wire        head_valid,
    output wire [3:0]  head_first,
    output wire [3:0]  head_code,
    output wire        head_kind,
    output wire [3:0]  head_tag,
    input  wire        head_pop
);

    localparam DEPTH = 8;
    localparam [3:0] ROOM_LIMIT = DEPTH - 1;
    localparam [4:0] STAGED = 5'd16;

    integer i;

    // Pin registers
    reg        pin_valid;
    reg [12:0] pin_tile;
    reg        pin_kind;
    reg [3:0]  pin_tag;
    reg [27:0] pin_base;
    reg [2:0]  pin_slice;

    always @(posedge clk) begin
        if (!rst_n) begin
            pin_valid <= 1'b0;
        end else begin
            pin_valid <= rop_fill_req_valid & rop_fill_req_ready;
        end
        pin_tile  <= rop_fill_req_tile;
        pin_kind  <= rop_fill_req_kind;
        pin_tag   <= rop_fill_req_tag;
        pin_base  <= cfg_base;
        pin_slice <= slice_id;
    end

    // Queue storage and pointers
    reg [12:0] entry_tile     [0:DEPTH-1];
    reg        entry_kind     [0:DEPTH-1];
    reg [3:0]  entry_tag      [0:DEPTH-1];
    reg [27:0] entry_address  [0:DEPTH-1];
    reg [3:0]  entry_code     [0:DEPTH-1];
    reg [3:0]  entry_first    [0:DEPTH-1];
    reg [2:0]  entry_received [0:DEPTH-1];
    reg [DEPTH-1:0] entry_pending;

    reg [3:0] tail;
    reg [3:0] probe;
    reg [3:0] answered;
    reg [3:0] issue;
    reg [3:0] head;

    // Room for one more request, counting the pin register as full
    wire [3:0] tail_next = tail + {3'd0, pin_valid};
    wire [3:0] head_next = head + {3'd0, head_pop};
    wire [3:0] occupied_next = tail_next - head_next;
    reg        room;

    // Count fills from the queue to the output queue
    // A request is taken only while the staging can hold every fill ahead of
    // it, so each fill leaves the sector buffer even while the ROP takes no
    // beats. A fill left waiting for entries would keep its tile out of the
    // packer. Both limits are registered and the pin register picks one, so
    // exactly 16 fills are held however the requests are spaced.
    reg  [4:0] fills_open;
    wire [4:0] fills_open_next = fills_open + {4'd0, pin_valid} - {4'd0, tile_sent};
    reg        open_room;
    reg        open_room_pinned;

    always @(posedge clk) begin
        if (!rst_n) begin
            room             <= 1'b0;
            fills_open       <= 5'd0;
            open_room        <= 1'b0;
            open_room_pinned <= 1'b0;
        end else begin
            room             <= occupied_next < ROOM_LIMIT;
            fills_open       <= fills_open_next;
            open_room        <= fills_open_next < STAGED;
            open_room_pinned <= fills_open_next < STAGED - 5'd1;
        end
    end

    wire open_ok = pin_valid ? open_room_pinned : open_room;

    assign rop_fill_req_ready = rst_n & ~sweep_busy & ~fill_hold & room & open_ok;

    assign fill_lookups_pending = pin_valid | (answered != tail);

    // First sector address of the new request
    wire [15:0] global_tile = {pin_tile, pin_slice};
    wire [27:0] first_address = pin_base + {10'd0, global_tile, 2'b00}
                                         + {11'd0, global_tile, 1'b0};

    // Eviction-queue probe at the oldest unchecked request
    reg  [12:0] probe_tile;
    wire        probe_waiting = probe != tail;
    wire        probe_pass = probe_waiting & ~evq_probe_hit &
                             (~lk_valid | lk_ready);
    wire [3:0]  probe_next = probe + {3'd0, probe_pass};

    assign evq_probe_tile = probe_tile;

    always @(posedge clk) begin
        if (probe_next == tail) begin
            probe_tile <= pin_tile;
        end else begin
            probe_tile <= entry_tile[probe_next[2:0]];
        end
    end

    // Size lookup
    always @(posedge clk) begin
        if (!rst_n) begin
            lk_valid <= 1'b0;
        end else if (probe_pass) begin
            lk_valid <= 1'b1;
        end else if (lk_ready) begin
            lk_valid <= 1'b0;
        end
        if (probe_pass) begin
            lk_tile <= probe_tile;
        end
    end

    // Sector reservation at the oldest coded request
    reg  [4:0] allocated;
    reg  [4:0] entries_free;
    reg  [2:0] read_left;

    wire [2:0] issue_slot = issue[2:0];
    wire [3:0] issue_code = entry_code[issue_slot];
    wire [2:0] issue_count = (issue_code == 4'd0) ? 3'd6 : issue_code[2:0];
    wire       reserve = (issue != answered) & ~sw_rd_valid &
                         (entries_free >= {2'b00, issue_count});

    reg [15:0] window_mask;
    reg [3:0]  window_offset;
    always @(*) begin
        for (i = 0; i < 16; i = i + 1) begin
            window_offset  = i[3:0] - allocated[3:0];
            window_mask[i] = window_offset < {1'b0, issue_count};
        end
    end

    assign reserve_mask = reserve ? window_mask : 16'h0000;

    // Read issue, one sector a transfer
    always @(posedge clk) begin
        if (!rst_n) begin
            sw_rd_valid <= 1'b0;
        end else if (reserve) begin
            sw_rd_valid <= 1'b1;
        end else if (sw_rd_valid & sw_rd_ready & (read_left == 3'd0)) begin
            sw_rd_valid <= 1'b0;
        end
        if (reserve) begin
            sw_rd_addr <= entry_address[issue_slot];
            sw_rd_tag  <= allocated[3:0];
            read_left  <= issue_count - 3'd1;
        end else if (sw_rd_valid & sw_rd_ready) begin
            sw_rd_addr <= sw_rd_addr + 28'd1;
            sw_rd_tag  <= sw_rd_tag + 4'd1;
            read_left  <= read_left - 3'd1;
        end
    end

    // Owner of each sector entry
    reg [2:0] owner [0:15];

    always @(posedge clk) begin
        for (i = 0; i < 16; i = i + 1) begin
            if (reserve_mask[i]) begin
                owner[i] <= issue_slot;
            end
        end
    end

    // Received sectors per request
    wire [2:0] done_slot = owner[sector_done_tag];
    wire [3:0] done_code = entry_code[done_slot];
    wire [2:0] done_count = (done_code == 4'd0) ? 3'd6 : done_code[2:0];
    wire       done_all = (entry_received[done_slot] + 3'd1) == done_count;

    // Queue updates
    always @(posedge clk) begin
        if (!rst_n) begin
            tail          <= 4'd0;
            probe         <= 4'd0;
            answered      <= 4'd0;
            issue         <= 4'd0;
            head          <= 4'd0;
            allocated     <= 5'd0;
            entries_free  <= 5'd16;
            entry_pending <= {DEPTH{1'b0}};
        end else begin
            if (pin_valid) begin
                entry_pending[tail[2:0]] <= 1'b0;
                tail <= tail + 4'd1;
            end
            if (probe_pass) begin
                entry_pending[probe[2:0]] <= 1'b1;
            end
            probe <= probe_next;
            if (lk_rsp_valid) begin
                answered <= answered + 4'd1;
            end
            if (reserve) begin
                issue     <= issue + 4'd1;
                allocated <= allocated + {2'b00, issue_count};
            end
            entries_free <= entries_free + {2'b00, entries_freed} -
                            (reserve ? {2'b00, issue_count} : 5'd0);
            if (sector_done & done_all) begin
                entry_pending[done_slot] <= 1'b0;
            end
            if (head_pop) begin
                head <= head + 4'd1;
            end
        end
    end

    always @(posedge clk) begin
        if (pin_valid) begin
            entry_tile[tail[2:0]]     <= pin_tile;
            entry_kind[tail[2:0]]     <= pin_kind;
            entry_tag[tail[2:0]]      <= pin_tag;
            entry_address[tail[2:0]]  <= first_address;
            entry_received[tail[2:0]] <= 3'd0;
        end
        if (lk_rsp_valid) begin
            entry_code[answered[2:0]] <= lk_rsp_code;
        end
        if (reserve) begin
            entry_first[issue_slot] <= allocated[3:0];
        end
        if (sector_done) begin
            entry_received[done_slot] <= entry_received[done_slot] + 3'd1;
        end
    end

    // Reads in flight for the packer
    reg [DEPTH-1:0] probe_match;
    always @(*) begin
        for (i = 0; i < DEPTH; i = i + 1) begin
            probe_match[i] = entry_pending[i] & (entry_tile[i] == rdq_probe_tile);
        end
    end

    assign rdq_probe_hit = |probe_match;

    // Oldest reserved request for the decoder
    assign head_valid = head != issue;
    assign head_first = entry_first[head[2:0]];
    assign head_code  = entry_code[head[2:0]];
    assign head_kind  = entry_kind[head[2:0]];
    assign head_tag   = entry_tag[head[2:0]];

endmodule
