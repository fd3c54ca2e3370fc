// Tile size table

module zc_size_table (
    input  wire        clk,
    input  wire        rst_n,

    input  wire        sweep_start,
    output reg         sweep_busy,

    input  wire        upd_valid,
    output wire        upd_ready,
    input  wire [12:0] upd_tile,
    input  wire [3:0]  upd_code,
    output wire        upd_done,

    input  wire        lk_valid,
    output wire        lk_ready,
    input  wire [12:0] lk_tile,
    output reg         lk_rsp_valid,
    output reg  [3:0]  lk_rsp_code
);

    localparam IDLE = 3'd0;
    localparam READ = 3'd1;
    localparam WAIT = 3'd2;
    localparam MERGE = 3'd3;
    localparam WRITE = 3'd4;

    // Sweep every word to raw
    reg [7:0] sweep_address;

    always @(posedge clk) begin
        if (!rst_n) begin
            sweep_busy <= 1'b1;
            sweep_address <= 8'd0;
        end else if (sweep_start) begin
            sweep_busy <= 1'b1;
            sweep_address <= 8'd0;
        end else if (sweep_busy) begin
            sweep_address <= sweep_address + 8'd1;
            if (sweep_address == 8'd255) begin
                sweep_busy <= 1'b0;
            end
        end
    end

    // Lookup request register
    reg        lookup_valid;
    reg [12:0] lookup_tile;

    assign lk_ready = ~lookup_valid & ~sweep_busy;

    wire       lookup_bank = lookup_tile[0];
    wire [7:0] lookup_word = lookup_tile[12:5];

    // Update request and its read-modify-write state
    reg [2:0]  update_state;
    reg [12:0] update_tile;
    reg [3:0]  update_code;
    reg [63:0] update_data;

    assign upd_ready = (update_state == IDLE) & ~sweep_busy;

    wire       update_bank = update_tile[0];
    wire [7:0] update_word = update_tile[12:5];
    wire [3:0] update_nibble = update_tile[4:1];

    // A lookup waits while its word is between an update's read and write
    wire update_in_progress = (update_state == WAIT) | (update_state == MERGE) | (update_state == WRITE);
    wire lookup_blocked = update_in_progress & (update_bank == lookup_bank) & (update_word == lookup_word);
    wire lookup_go = lookup_valid & ~lookup_blocked & ~sweep_busy;

    // The lookup has the bank first
    wire update_bank_free = ~(lookup_go & (lookup_bank == update_bank));
    wire update_read = (update_state == READ) & update_bank_free;
    wire update_write = ((update_state == MERGE) | (update_state == WRITE)) & update_bank_free;

    assign upd_done = update_write;

    // Capture the SRAM outputs every cycle
    wire [63:0] ram_rdata [0:1];
    reg  [63:0] capture [0:1];

    always @(posedge clk) begin
        capture[0] <= ram_rdata[0];
        capture[1] <= ram_rdata[1];
    end

    // Insert the new code into the captured word
    reg [63:0] merged;
    integer i;

    always @* begin
        merged = capture[update_bank];
        for (i = 0; i < 16; i = i + 1) begin
            if (update_nibble == i[3:0]) begin
                merged[4*i +: 4] = update_code;
            end
        end
    end

    wire [63:0] write_data = (update_state == WRITE) ? update_data : merged;

    always @(posedge clk) begin
        if (!rst_n) begin
            update_state <= IDLE;
            lookup_valid <= 1'b0;
        end else begin
            case (update_state)
                IDLE: begin
                    if (upd_valid & upd_ready) begin
                        update_state <= READ;
                    end
                end
                READ: begin
                    if (update_read) begin
                        update_state <= WAIT;
                    end
                end
                WAIT: begin
                    update_state <= MERGE;
                end
                default: begin
                    if (update_write) begin
                        update_state <= IDLE;
                    end else begin
                        update_state <= WRITE;
                    end
                end
            endcase
            if (lk_valid & lk_ready) begin
                lookup_valid <= 1'b1;
            end else if (lookup_go) begin
                lookup_valid <= 1'b0;
            end
        end
    end

    always @(posedge clk) begin
        if (upd_valid & upd_ready) begin
            update_tile <= upd_tile;
            update_code <= upd_code;
        end
        if (update_state == MERGE) begin
            update_data <= merged;
        end
        if (lk_valid & lk_ready) begin
            lookup_tile <= lk_tile;
        end
    end

    // Lookup pipeline, read then capture then select
    reg       lookup_read_valid;
    reg       lookup_read_bank;
    reg [3:0] lookup_read_nibble;
    reg       lookup_capture_valid;
    reg       lookup_capture_bank;
    reg [3:0] lookup_capture_nibble;

    always @(posedge clk) begin
        if (!rst_n) begin
            lookup_read_valid <= 1'b0;
            lookup_capture_valid <= 1'b0;
            lk_rsp_valid <= 1'b0;
        end else begin
            lookup_read_valid <= lookup_go;
            lookup_capture_valid <= lookup_read_valid;
            lk_rsp_valid <= lookup_capture_valid;
        end
    end

    wire [63:0] lookup_word_data = capture[lookup_capture_bank];

    always @(posedge clk) begin
        lookup_read_bank <= lookup_bank;
        lookup_read_nibble <= lookup_tile[4:1];
        lookup_capture_bank <= lookup_read_bank;
        lookup_capture_nibble <= lookup_read_nibble;
        lk_rsp_code <= lookup_word_data[4*lookup_capture_nibble +: 4];
    end

    // Bank ports, sweep first, then the lookup, then the update
    genvar bank;

    generate
        for (bank = 0; bank < 2; bank = bank + 1) begin : g_bank
            wire lookup_here = lookup_go & (lookup_bank == bank);
            wire read_here = update_read & (update_bank == bank);
            wire write_here = update_write & (update_bank == bank);

            zc_sram_256x64 u_bank (
                .clk   (clk),
                .ce    (sweep_busy | lookup_here | read_here | write_here),
                .we    (sweep_busy | write_here),
                .addr  (sweep_busy ? sweep_address : (lookup_here ? lookup_word : update_word)),
                .wdata (sweep_busy ? 64'd0 : write_data),
                .rdata (ram_rdata[bank])
            );
        end
    endgenerate

endmodule
