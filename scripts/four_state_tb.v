// Four-state reset testbench
`timescale 1ns/1ps

module four_state_tb;
    localparam integer RESET_EDGES = 4;
    localparam integer FIRST_CHECKED = 3;
    localparam integer IDLE_EDGES = 32;

    reg          clk = 1'b0;
    reg          rst_n = 1'b0;
    reg          scan_en = 1'b0;
    reg  [15:0]  scan_in = 16'bx;
    reg          req_valid = 1'b0;
    reg  [127:0] req_data = 128'bx;
    reg          fill_req_ready = 1'b1;
    reg          fill_rsp_valid = 1'b0;
    reg  [511:0] fill_rsp_data = 512'bx;
    reg          color_req_ready = 1'b1;
    reg          color_rsp_valid = 1'b0;
    reg  [255:0] color_rsp_data = 256'bx;
    reg          sample_ready = 1'b1;

    wire [15:0]  scan_out;
    wire         req_ready;
    wire         fill_req_valid;
    wire [63:0]  fill_req_data;
    wire         fill_rsp_ready;
    wire         color_req_valid;
    wire [191:0] color_req_addr;
    wire [3:0]   color_req_lanes;
    wire         sample_valid;
    wire [511:0] sample_data;

    wire [4:0]   control = {req_ready, fill_req_valid, fill_rsp_ready, color_req_valid, sample_valid};

    integer edge_count = 0;
    integer unknown = 0;

    sealane_tmu dut (
        .clk            (clk),
        .rst_n          (rst_n),
        .scan_en        (scan_en),
        .scan_in        (scan_in),
        .scan_out       (scan_out),
        .req_valid      (req_valid),
        .req_ready      (req_ready),
        .req_data       (req_data),
        .fill_req_valid (fill_req_valid),
        .fill_req_ready (fill_req_ready),
        .fill_req_data  (fill_req_data),
        .fill_rsp_valid (fill_rsp_valid),
        .fill_rsp_ready (fill_rsp_ready),
        .fill_rsp_data  (fill_rsp_data),
        .color_req_valid(color_req_valid),
        .color_req_ready(color_req_ready),
        .color_req_addr (color_req_addr),
        .color_req_lanes(color_req_lanes),
        .color_rsp_valid(color_rsp_valid),
        .color_rsp_data (color_rsp_data),
        .sample_valid   (sample_valid),
        .sample_ready   (sample_ready),
        .sample_data    (sample_data)
    );

    always #5 clk = ~clk;

    // Release reset after its minimum length, then stay idle
    initial begin
        $display("edge rst_n req_ready fill_req_valid fill_rsp_ready color_req_valid sample_valid");
        repeat (RESET_EDGES + IDLE_EDGES) begin
            @(posedge clk);
            edge_count = edge_count + 1;
            @(negedge clk);
            $display("%4d %5b %9b %14b %14b %15b %12b", edge_count, rst_n, req_ready, fill_req_valid, fill_rsp_ready,
                     color_req_valid, sample_valid);
            if (edge_count >= FIRST_CHECKED && ^control === 1'bx) begin
                $display("UNKNOWN after edge %0d", edge_count);
                unknown = unknown + 1;
            end
            if (edge_count == RESET_EDGES)
                rst_n = 1'b1;
        end
        $display("DONE %0d", unknown);
        $finish;
    end
endmodule
