// Sample crossbar

module tmu_sample_crossbar (
    input  logic             clk,
    input  logic             rst_n,
    input  logic             scan_en,

    input  logic [1023:0]    read_data,
    input  logic             read_land,

    input  logic             select_load,
    input  logic [7:0]       select_lane_valid,
    input  logic [7:0][2:0]  select_lane_pair,
    input  logic [7:0]       select_lane_high,
    input  logic             select_color_64,
    input  logic [1:0]       select_slot,
    input  logic             cross_push,
    output logic             output_room,

    output logic             sample_valid,
    input  logic             sample_ready,
    output logic [511:0]     sample_data
);

    // Read register
    logic          read_clk;
    logic [1023:0] read_register;

    tmu_clock_gate read_gate (
        .clk        (clk),
        .enable     (read_land),
        .test_enable(scan_en),
        .gated_clk  (read_clk)
    );

    always_ff @(posedge read_clk) begin
        read_register <= read_data;
    end

    // One-hot selects of the group being crossed: the SRAM of its first beat,
    // and each lane's pair, none for a lane with no fragment
    logic            select_clk;
    logic [3:0]      beat_rotate;
    logic [7:0][7:0] lane_select;
    logic [7:0]      lane_high;
    logic            keep_high;

    tmu_clock_gate select_gate (
        .clk        (clk),
        .enable     (select_load),
        .test_enable(scan_en),
        .gated_clk  (select_clk)
    );

    for (genvar k = 0; k < 8; k++) begin : select_lanes
        always_ff @(posedge select_clk) begin
            lane_select[k] <= {7'd0, select_lane_valid[k]} << select_lane_pair[k];
        end
    end

    always_ff @(posedge select_clk) begin
        beat_rotate <= 4'd1 << select_slot;
        lane_high <= select_lane_high & {8{~select_color_64}};
        keep_high <= select_color_64;
    end

    // Cross sixteen sources to eight lanes, one bit slice each
    logic [63:0][7:0] crossed;

    for (genvar b = 0; b < 64; b++) begin : slices
        logic [15:0] source;

        for (genvar m = 0; m < 4; m++) begin : srams
            assign source[4*m +: 4] = read_register[256*m + 4*b +: 4];
        end

        tmu_crossbar_slice slice (
            .source(source),
            .rotate(beat_rotate),
            .select(lane_select),
            .lane  (crossed[b])
        );
    end

    // Move a 32-bit color's high half down and clear bits 63:32
    logic [511:0] result;

    for (genvar b = 0; b < 32; b++) begin : halves
        logic [7:0] low;
        logic [7:0] high;

        assign low = crossed[b];
        assign high = crossed[b + 32];
        assign result[8*b +: 8] = (lane_high & high) | (~lane_high & low);
        assign result[8*(b + 32) +: 8] = {8{keep_high}} & high;
    end

    // Output register and skid
    logic         skid_valid;
    logic [511:0] skid_data;
    logic         out_load;
    logic         out_clk;
    logic         skid_clk;

    assign output_room = ~skid_valid;
    assign out_load = (~sample_valid | sample_ready) & (skid_valid | cross_push);

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            sample_valid <= 1'b0;
            skid_valid <= 1'b0;
        end else begin
            if (~sample_valid | sample_ready) begin
                sample_valid <= skid_valid | cross_push;
                skid_valid <= 1'b0;
            end else if (cross_push) begin
                skid_valid <= 1'b1;
            end
        end
    end

    tmu_clock_gate out_gate (
        .clk        (clk),
        .enable     (out_load),
        .test_enable(scan_en),
        .gated_clk  (out_clk)
    );

    tmu_clock_gate skid_gate (
        .clk        (clk),
        .enable     (cross_push & sample_valid),
        .test_enable(scan_en),
        .gated_clk  (skid_clk)
    );

    always_ff @(posedge out_clk) begin
        sample_data <= skid_valid ? skid_data : result;
    end

    always_ff @(posedge skid_clk) begin
        skid_data <= result;
    end

endmodule
