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
    input  logic [127:0]        grp_mask,
    /* verilator lint_on UNUSEDSIGNAL */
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

    // Lowest set bit, or the fallback when none is set
    function automatic logic [2:0] lowest_set(input logic [7:0] bits, input logic [2:0] fallback);
        logic [2:0] index;
        index = fallback;
        for (int i = 7; i >= 0; i--) begin
            if (bits[i]) begin
                index = 3'(i);
            end
        end
        return index;
    endfunction

    function automatic logic [3:0] count_ones(input logic [7:0] bits);
        logic [3:0] total;
        total = 4'd0;
        for (int i = 0; i < 8; i++) begin
            total = total + {3'd0, bits[i]};
        end
        return total;
    endfunction

    function automatic logic [2:0] count_below(input logic [7:0] bits, input int limit);
        logic [2:0] total;
        total = 3'd0;
        for (int i = 0; i < limit; i++) begin
            total = total + {2'd0, bits[i]};
        end
        return total;
    endfunction

    // Three-bit field of a flat vector of eight
    function automatic logic [2:0] field_of(input logic [23:0] fields, input logic [2:0] index);
        return fields[3 * index +: 3];
    endfunction

    // grp_ready comes from a register, so it cannot see dec_ready fall. A group taken
    // while D1 cannot move waits in the skid, and grp_ready drops until the skid drains.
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
    logic [7:0][7:0] same_pair;
    logic [7:0][2:0] first_lane;
    logic [7:0]      first_use;

    for (genvar k = 0; k < 8; k++) begin : d1_lane
        logic [3:0] index_2x;
        logic [3:0] index_4x;
        logic [3:0] index_8x;
        logic       valid_2x;
        logic       valid_4x;
        logic       valid_8x;

        assign index_2x = grp_mask[32 * (k / 2) + 4 * (k % 2) +: 4];
        assign index_4x = grp_mask[32 * (k / 4) + 4 * (k % 4) +: 4];
        assign index_8x = grp_px[0] ? grp_mask[32 + 4 * k +: 4] : grp_mask[4 * k +: 4];
        assign valid_2x = index_2x[3:1] == 3'd0;
        assign valid_4x = index_4x[3:2] == 2'd0;
        assign valid_8x = ~index_8x[3];

        always_comb begin
            if (grp_samples == SAMPLES_2X) begin
                lane_index[k] = index_2x;
                lane_valid[k] = ~grp_null & valid_2x;
            end else if (grp_samples == SAMPLES_4X) begin
                lane_index[k] = index_4x;
                lane_valid[k] = ~grp_null & valid_4x;
            end else begin
                lane_index[k] = index_8x;
                lane_valid[k] = ~grp_null & valid_8x;
            end
        end

        // Find earlier lanes with the same pixel and fragment
        for (genvar j = 0; j < 8; j++) begin : earlier
            if (j < k) begin : compare
                localparam bit SAME_PIXEL_2X = (j / 2) == (k / 2);
                localparam bit SAME_PIXEL_4X = (j / 4) == (k / 4);
                logic same_pixel;

                always_comb begin
                    if (grp_samples == SAMPLES_2X) begin
                        same_pixel = SAME_PIXEL_2X;
                    end else if (grp_samples == SAMPLES_4X) begin
                        same_pixel = SAME_PIXEL_4X;
                    end else begin
                        same_pixel = 1'b1;
                    end
                end

                assign same_pair[k][j] = lane_valid[k] & lane_valid[j] & same_pixel & (lane_index[j][2:0] == lane_index[k][2:0]);
            end else begin : none
                assign same_pair[k][j] = 1'b0;
            end
        end

        assign first_lane[k] = lowest_set(same_pair[k], 3'(k));
        assign first_use[k] = lane_valid[k] & ~|same_pair[k];
    end

    // D1 register and its skid
    d1_fields_t d1_next;
    d1_fields_t d1_q;
    d1_fields_t skid_q;
    logic       d1_clk;
    logic       skid_clk;

    logic [7:0][2:0] fragment;

    for (genvar k = 0; k < 8; k++) begin : d1_fragment
        assign fragment[k] = lane_index[k][2:0];
    end

    assign d1_next = {
        grp_null,
        grp_color_64,
        grp_samples,
        fragment,
        lane_valid,
        first_use,
        first_lane,
        grp_color_base,
        grp_row_pitch,
        grp_plane_stride
    };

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
    logic [23:0]     pair_of_lane_flat;

    for (genvar j = 0; j < 8; j++) begin : d2_prefix
        assign pair_of_lane[j] = count_below(d1_q.first_use, j);
    end

    assign pair_of_lane_flat = pair_of_lane;

    logic [1:0] d1_samples;

    assign d1_samples = d1_q.samples;

    // D2: compact pairs and map lanes
    d2_fields_t d2_next;
    d2_fields_t d2_q;
    logic       d2_clk;

    logic [7:0][1:0] pair_pixel;
    logic [7:0][2:0] pair_fragment;
    logic [7:0][2:0] lane_pair;

    for (genvar m = 0; m < 8; m++) begin : d2_pair
        logic [7:0]      pick;
        logic [8:0][1:0] pixel_chain;
        logic [8:0][2:0] fragment_chain;

        // Pair m is the first use whose count of earlier first uses is m
        assign pixel_chain[0] = 2'd0;
        assign fragment_chain[0] = 3'd0;

        for (genvar j = 0; j < 8; j++) begin : lane
            localparam logic [1:0] PIXEL_2X = 2'(j / 2);
            localparam logic [1:0] PIXEL_4X = 2'(j / 4);
            logic [1:0] pixel;

            if (j < m) begin : below
                assign pick[j] = 1'b0;
            end else begin : candidate
                assign pick[j] = d1_q.first_use[j] & (pair_of_lane[j] == 3'(m));
            end

            always_comb begin
                if (d1_samples == SAMPLES_2X) begin
                    pixel = PIXEL_2X;
                end else if (d1_samples == SAMPLES_4X) begin
                    pixel = PIXEL_4X;
                end else begin
                    pixel = 2'd0;
                end
            end

            assign pixel_chain[j + 1] = pixel_chain[j] | ({2{pick[j]}} & pixel);
            assign fragment_chain[j + 1] = fragment_chain[j] | ({3{pick[j]}} & d1_q.fragment[j]);
        end

        assign pair_pixel[m] = pixel_chain[8];
        assign pair_fragment[m] = fragment_chain[8];
    end

    for (genvar k = 0; k < 8; k++) begin : d2_lane
        assign lane_pair[k] = field_of(pair_of_lane_flat, d1_q.first_lane[k]);
    end

    assign d2_next = {
        d1_q.null_group,
        d1_q.color_64,
        d1_q.samples,
        count_ones(d1_q.first_use),
        pair_pixel,
        pair_fragment,
        d1_q.lane_valid,
        lane_pair,
        d1_q.color_base,
        d1_q.row_pitch,
        d1_q.plane_stride
    };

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
