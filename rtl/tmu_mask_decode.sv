// Fragment mask decode

module tmu_mask_decode (
    input  logic                clk,
    input  logic                rst_n,
    input  logic                scan_en,

    input  logic                grp_valid,
    output logic                grp_ready,
    input  logic                grp_null,
    input  logic [1:0]          grp_samples,
    input  logic                grp_color_64,
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [1:0]          grp_px,
    input  logic [1:0]          grp_py,
    /* verilator lint_on UNUSEDSIGNAL */
    input  logic [127:0]        grp_mask,
    input  logic [47:0]         grp_color_base,
    input  logic [23:0]         grp_row_pitch,
    input  logic [39:0]         grp_plane_stride,

    output logic                dec_valid,
    input  logic                dec_ready,
    output logic                dec_null,
    output logic                dec_color_64,
    output logic [1:0]          dec_samples,
    output logic [3:0]          dec_pair_count,
    output logic [7:0][1:0]     dec_pair_pixel,
    output logic [7:0][2:0]     dec_pair_fragment,
    output logic [7:0]          dec_lane_valid,
    output logic [7:0][2:0]     dec_lane_pair,
    output logic [47:0]         dec_color_base,
    output logic [23:0]         dec_row_pitch,
    output logic [39:0]         dec_plane_stride
);

    localparam logic [1:0] SAMPLES_2X = 2'd0;
    localparam logic [1:0] SAMPLES_4X = 2'd1;

    typedef struct packed {
        logic           null_group;
        logic           color_64;
        logic [1:0]     samples;
        logic [7:0][2:0] fragment;
        logic [7:0]     lane_valid;
        logic [7:0]     first_use;
        logic [7:0][2:0] first_lane;
        logic [47:0]    color_base;
        logic [23:0]    row_pitch;
        logic [39:0]    plane_stride;
    } d1_fields_t;

    typedef struct packed {
        logic           null_group;
        logic           color_64;
        logic [1:0]     samples;
        logic [3:0]     pair_count;
        logic [7:0][1:0] pair_pixel;
        logic [7:0][2:0] pair_fragment;
        logic [7:0]     lane_valid;
        logic [7:0][2:0] lane_pair;
        logic [47:0]    color_base;
        logic [23:0]    row_pitch;
        logic [39:0]    plane_stride;
    } d2_fields_t;

    // Pixel index of a lane at a sample count
    function automatic logic [1:0] lane_pixel(input logic [1:0] samples, input int lane);
        if (samples == SAMPLES_2X) begin
            return 2'(lane / 2);
        end
        if (samples == SAMPLES_4X) begin
            return 2'(lane / 4);
        end
        return 2'd0;
    endfunction

    // Handshake state
    logic       d1_valid;
    logic       skid_valid;
    logic       d2_valid;
    logic       grp_ready_q;
    logic       grp_fire;
    logic       d2_advance;
    logic       d2_load;
    logic       d1_take;
    logic       d1_load;
    logic       skid_load;

    assign grp_ready = grp_ready_q;
    assign grp_fire = grp_valid & grp_ready_q;
    assign d2_advance = ~d2_valid | dec_ready;
    assign d2_load = d2_advance & d1_valid;
    assign d1_take = ~d1_valid | d2_advance;
    assign d1_load = d1_take & (skid_valid | grp_fire);
    assign skid_load = grp_fire & ~d1_take;

    // D1: fragment index of each lane
    logic [7:0][3:0] lane_index;
    logic [7:0]      lane_valid;

    always_comb begin
        for (int k = 0; k < 8; k++) begin
            if (grp_samples == SAMPLES_2X) begin
                lane_index[k] = grp_mask[32 * (k / 2) + 4 * (k % 2) +: 4];
                lane_valid[k] = lane_index[k][3:1] == 3'd0;
            end else if (grp_samples == SAMPLES_4X) begin
                lane_index[k] = grp_mask[32 * (k / 4) + 4 * (k % 4) +: 4];
                lane_valid[k] = lane_index[k][3:2] == 2'd0;
            end else begin
                lane_index[k] = grp_px[0] ? grp_mask[32 + 4 * k +: 4] : grp_mask[4 * k +: 4];
                lane_valid[k] = ~lane_index[k][3];
            end
            lane_valid[k] = lane_valid[k] & ~grp_null;
        end
    end

    // D1: first lane of each lane's pair
    logic [7:0][2:0] first_lane;
    logic [7:0]      first_use;

    always_comb begin
        for (int k = 0; k < 8; k++) begin
            first_lane[k] = 3'(k);
            first_use[k] = lane_valid[k];
            for (int j = k - 1; j >= 0; j--) begin
                if (lane_valid[k] && lane_valid[j] && lane_pixel(grp_samples, j) == lane_pixel(grp_samples, k) && lane_index[j][2:0] == lane_index[k][2:0]) begin
                    first_lane[k] = 3'(j);
                    first_use[k] = 1'b0;
                end
            end
        end
    end

    // D1 register and its skid
    d1_fields_t d1_next;
    d1_fields_t d1_q;
    d1_fields_t skid_q;
    logic       d1_clk;
    logic       skid_clk;

    always_comb begin
        d1_next.null_group = grp_null;
        d1_next.color_64 = grp_color_64;
        d1_next.samples = grp_samples;
        for (int k = 0; k < 8; k++) begin
            d1_next.fragment[k] = lane_index[k][2:0];
        end
        d1_next.lane_valid = lane_valid;
        d1_next.first_use = first_use;
        d1_next.first_lane = first_lane;
        d1_next.color_base = grp_color_base;
        d1_next.row_pitch = grp_row_pitch;
        d1_next.plane_stride = grp_plane_stride;
    end

    tmu_clock_gate d1_gate (
        .clk        (clk),
        .enable     (d1_load),
        .test_enable(scan_en),
        .gated_clk  (d1_clk)
    );

    tmu_clock_gate skid_gate (
        .clk        (clk),
        .enable     (skid_load),
        .test_enable(scan_en),
        .gated_clk  (skid_clk)
    );

    // Take the older skid entry ahead of a new group
    always_ff @(posedge d1_clk) begin
        d1_q <= skid_valid ? skid_q : d1_next;
    end

    always_ff @(posedge skid_clk) begin
        skid_q <= d1_next;
    end

    // D2: pair index of each first use
    logic [7:0][2:0] pair_of_lane;
    logic [3:0]      pair_total;

    always_comb begin
        pair_total = 4'd0;
        for (int j = 0; j < 8; j++) begin
            pair_of_lane[j] = pair_total[2:0];
            pair_total = pair_total + {3'd0, d1_q.first_use[j]};
        end
    end

    // D2: compact pairs and map lanes
    d2_fields_t d2_next;
    d2_fields_t d2_q;
    logic       d2_clk;

    always_comb begin
        d2_next.null_group = d1_q.null_group;
        d2_next.color_64 = d1_q.color_64;
        d2_next.samples = d1_q.samples;
        d2_next.pair_count = pair_total;
        for (int m = 0; m < 8; m++) begin
            d2_next.pair_pixel[m] = 2'd0;
            d2_next.pair_fragment[m] = 3'd0;
            for (int j = m; j < 8; j++) begin
                if (d1_q.first_use[j] && pair_of_lane[j] == 3'(m)) begin
                    d2_next.pair_pixel[m] = d2_next.pair_pixel[m] | lane_pixel(d1_q.samples, j);
                    d2_next.pair_fragment[m] = d2_next.pair_fragment[m] | d1_q.fragment[j];
                end
            end
        end
        d2_next.lane_valid = d1_q.lane_valid;
        for (int k = 0; k < 8; k++) begin
            d2_next.lane_pair[k] = 3'd0;
            for (int j = 0; j <= k; j++) begin
                if (d1_q.first_lane[k] == 3'(j)) begin
                    d2_next.lane_pair[k] = pair_of_lane[j];
                end
            end
        end
        d2_next.color_base = d1_q.color_base;
        d2_next.row_pitch = d1_q.row_pitch;
        d2_next.plane_stride = d1_q.plane_stride;
    end

    tmu_clock_gate d2_gate (
        .clk        (clk),
        .enable     (d2_load),
        .test_enable(scan_en),
        .gated_clk  (d2_clk)
    );

    always_ff @(posedge d2_clk) begin
        d2_q <= d2_next;
    end

    // Valid bits and ready
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            d1_valid <= 1'b0;
            skid_valid <= 1'b0;
            d2_valid <= 1'b0;
            grp_ready_q <= 1'b0;
        end else begin
            if (d1_take) begin
                d1_valid <= skid_valid | grp_fire;
            end
            skid_valid <= (skid_valid | grp_fire) & ~d1_take;
            if (d2_advance) begin
                d2_valid <= d1_valid;
            end
            grp_ready_q <= ~((skid_valid | grp_fire) & ~d1_take);
        end
    end

    // Outputs
    assign dec_valid = d2_valid;
    assign dec_null = d2_q.null_group;
    assign dec_color_64 = d2_q.color_64;
    assign dec_samples = d2_q.samples;
    assign dec_pair_count = d2_q.pair_count;
    assign dec_pair_pixel = d2_q.pair_pixel;
    assign dec_pair_fragment = d2_q.pair_fragment;
    assign dec_lane_valid = d2_q.lane_valid;
    assign dec_lane_pair = d2_q.lane_pair;
    assign dec_color_base = d2_q.color_base;
    assign dec_row_pitch = d2_q.row_pitch;
    assign dec_plane_stride = d2_q.plane_stride;

endmodule
