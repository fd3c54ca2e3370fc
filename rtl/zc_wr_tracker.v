// Sector write completion tracker

module zc_wr_tracker (
    input  wire       clk,
    input  wire       rst_n,

    input  wire [7:0] sw_wr_done,

    input  wire       load_valid,
    input  wire [2:0] load_sectors,
    output wire [9:0] load_target,

    input  wire [9:0] check_target,
    output wire       check_reached
);

    reg [7:0] done_q;
    reg [9:0] done_count;
    reg [9:0] write_count;

    // Count completions reported by the L2 ports
    wire [3:0] done_sum = {3'd0, done_q[0]} + {3'd0, done_q[1]} + {3'd0, done_q[2]} + {3'd0, done_q[3]}
                        + {3'd0, done_q[4]} + {3'd0, done_q[5]} + {3'd0, done_q[6]} + {3'd0, done_q[7]};

    always @(posedge clk) begin
        if (!rst_n) begin
            done_q <= 8'd0;
            done_count <= 10'd0;
            write_count <= 10'd0;
        end else begin
            done_q <= sw_wr_done;
            done_count <= done_count + {6'd0, done_sum};
            if (load_valid) begin
                write_count <= load_target;
            end
        end
    end

    // Target is the running write count through the tile's last sector
    assign load_target = write_count + {7'd0, load_sectors};

    // Counters wrap, so compare by the sign of the difference
    wire [9:0] margin = done_count - check_target;
    assign check_reached = (margin < 10'd512);

endmodule
