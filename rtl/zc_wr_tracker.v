// Sector write completion tracker

module zc_wr_tracker (
    input  wire        clk,
    input  wire        rst_n,

    input  wire [1:0]  interleave,
    input  wire [7:0]  sw_wr_done,

    input  wire        write_valid,
    input  wire [11:0] write_address,
    input  wire        write_tile_last,

    input  wire        load_valid,
    output wire [5:0]  load_sequence,

    input  wire [5:0]  check_sequence,
    output wire        check_reached
);

    localparam RECORDS = 32;

    // Find the write's L2 port
    reg [2:0] port;

    always @* begin
        case (interleave)
            2'd0: port = write_address[2:0];
            2'd1: port = write_address[5:3];
            2'd2: port = write_address[2:0] ^ write_address[5:3];
            default: port = write_address[2:0] ^ write_address[5:3] ^ write_address[8:6] ^ write_address[11:9];
        endcase
    end

    // Register completions and issued writes
    reg [7:0] done_q;
    reg       write_q;
    reg [2:0] write_port_q;
    reg       write_tile_last_q;

    always @(posedge clk) begin
        if (!rst_n) begin
            done_q <= 8'd0;
            write_q <= 1'b0;
        end else begin
            done_q <= sw_wr_done;
            write_q <= write_valid;
        end
        write_port_q <= port;
        write_tile_last_q <= write_tile_last;
    end

    // Count the tile's writes to each port, 3 bits a port
    reg  [23:0] tile_writes;
    reg  [23:0] tile_writes_next;
    integer i;

    always @* begin
        for (i = 0; i < 8; i = i + 1) begin
            tile_writes_next[3*i +: 3] = tile_writes[3*i +: 3] + {2'd0, write_q & (write_port_q == i[2:0])};
        end
    end

    // Number tiles in pack order
    reg [5:0] pack_count;
    reg [5:0] issue_count;
    reg [5:0] complete_count;

    reg [23:0] record [0:RECORDS-1];

    always @(posedge clk) begin
        if (!rst_n) begin
            tile_writes <= 24'd0;
            pack_count <= 6'd0;
            issue_count <= 6'd0;
        end else begin
            if (load_valid) begin
                pack_count <= pack_count + 6'd1;
            end
            if (write_q & write_tile_last_q) begin
                tile_writes <= 24'd0;
                issue_count <= issue_count + 6'd1;
            end else begin
                tile_writes <= tile_writes_next;
            end
        end
    end

    // Store the record after the tile's last write
    always @(posedge clk) begin
        if (write_q & write_tile_last_q) begin
            record[issue_count[4:0]] <= tile_writes_next;
        end
    end

    assign load_sequence = pack_count;

    // Each credit is completions minus writes through the oldest incomplete
    // tile. A port's completions come in write order, so a credit that is not
    // negative means the port has finished every write up to that tile.
    reg         loaded;
    reg  [8:0]  credit [0:7];
    reg  [7:0]  short;
    integer j;
    integer k;
    wire [23:0] head_writes = record[complete_count[4:0]];
    wire        load = ~loaded & (complete_count != issue_count);
    wire        complete = loaded & ~|short;

    always @* begin
        for (j = 0; j < 8; j = j + 1) begin
            short[j] = credit[j][8];
        end
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            loaded <= 1'b0;
            complete_count <= 6'd0;
            for (k = 0; k < 8; k = k + 1) begin
                credit[k] <= 9'd0;
            end
        end else begin
            if (load) begin
                loaded <= 1'b1;
            end else if (complete) begin
                loaded <= 1'b0;
                complete_count <= complete_count + 6'd1;
            end
            for (k = 0; k < 8; k = k + 1) begin
                credit[k] <= credit[k] + {8'd0, done_q[k]} - {6'd0, load ? head_writes[3*k +: 3] : 3'd0};
            end
        end
    end

    // Release the update once the tile is behind the complete count
    assign check_reached = (check_sequence != complete_count);

endmodule
