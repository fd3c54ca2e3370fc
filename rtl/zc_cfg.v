// Configuration registers

module zc_cfg (
    input  wire        clk,
    input  wire        rst_n,

    input  wire        pll_ctrl_valid,
    output wire        pll_ctrl_ready,
    input  wire        pll_ctrl_write,
    input  wire [1:0]  pll_ctrl_addr,
    input  wire [15:0] pll_ctrl_wdata,
    output reg         pll_ctrl_rsp_valid,
    output reg  [15:0] pll_ctrl_rsp_data,
    output reg         pll_ctrl_rsp_error,

    input  wire [15:0] ctrl_word,
    input  wire        lock,
    input  wire        core_in_reset,
    input  wire        lock_fell_running,
    output wire        ctrl_write,
    output wire [15:0] ctrl_wdata,
    output reg  [1:0]  interleave
);

    localparam [1:0] ADDR_CTRL_WORD  = 2'd0;
    localparam [1:0] ADDR_STATUS     = 2'd1;
    localparam [1:0] ADDR_CLEAR      = 2'd2;
    localparam [1:0] ADDR_INTERLEAVE = 2'd3;

    reg        ready;
    reg        request_valid;
    reg        request_write;
    reg [1:0]  request_addr;
    reg [15:0] request_wdata;
    reg        lock_lost;
    reg        write_refused;
    reg [15:0] read_data;

    wire accept;
    wire write_ctrl_word;
    wire write_clear;
    wire write_interleave;
    wire refused;

    // Accept requests
    assign pll_ctrl_ready = ready & rst_n;
    assign accept = pll_ctrl_valid & pll_ctrl_ready;

    always @(posedge clk) begin
        if (!rst_n) begin
            ready <= 1'b0;
            request_valid <= 1'b0;
        end else begin
            ready <= 1'b1;
            request_valid <= accept;
        end
    end

    always @(posedge clk) begin
        if (accept) begin
            request_write <= pll_ctrl_write;
            request_addr <= pll_ctrl_addr;
            request_wdata <= pll_ctrl_wdata;
        end
    end

    // Decode writes
    assign write_ctrl_word = request_valid & request_write & (request_addr == ADDR_CTRL_WORD);
    assign write_clear = request_valid & request_write & (request_addr == ADDR_CLEAR);
    assign write_interleave = request_valid & request_write & (request_addr == ADDR_INTERLEAVE);

    // Refuse control-word writes while the core runs
    assign ctrl_write = write_ctrl_word & core_in_reset;
    assign ctrl_wdata = request_wdata;
    assign refused = write_ctrl_word & ~core_in_reset;

    // Update flags and interleave
    always @(posedge clk) begin
        if (!rst_n) begin
            lock_lost <= 1'b0;
            write_refused <= 1'b0;
            interleave <= 2'd0;
        end else begin
            if (lock_fell_running) begin
                lock_lost <= 1'b1;
            end else if (write_clear && request_wdata[1]) begin
                lock_lost <= 1'b0;
            end

            if (refused) begin
                write_refused <= 1'b1;
            end else if (write_clear && request_wdata[2]) begin
                write_refused <= 1'b0;
            end

            if (write_interleave) begin
                interleave <= request_wdata[1:0];
            end
        end
    end

    // Select read data
    always @(*) begin
        case (request_addr)
            ADDR_CTRL_WORD:  read_data = ctrl_word;
            ADDR_STATUS:     read_data = {12'h000, core_in_reset, write_refused, lock_lost, lock};
            ADDR_INTERLEAVE: read_data = {14'h0000, interleave};
            default:         read_data = 16'h0000;
        endcase
    end

    // Register the response
    always @(posedge clk) begin
        if (!rst_n) begin
            pll_ctrl_rsp_valid <= 1'b0;
            pll_ctrl_rsp_data <= 16'h0000;
            pll_ctrl_rsp_error <= 1'b0;
        end else begin
            pll_ctrl_rsp_valid <= request_valid;
            pll_ctrl_rsp_data <= (request_valid && !request_write) ? read_data : 16'h0000;
            pll_ctrl_rsp_error <= refused;
        end
    end

endmodule
