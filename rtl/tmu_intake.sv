// Request intake

module tmu_intake (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         scan_en,

    input  logic         req_valid,
    output logic         req_ready,
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [127:0] req_data,
    /* verilator lint_on UNUSEDSIGNAL */

    output logic         lookup_valid,
    input  logic         lookup_accepted,
    output logic [6:0]   lookup_set,
    output logic [30:0]  lookup_tag,
    output logic [2:0]   lookup_desc,
    output logic         lookup_null,
    output logic [1:0]   lookup_samples,
    output logic         lookup_color_64,
    output logic [1:0]   lookup_px,
    output logic [1:0]   lookup_py,
    output logic [41:0]  lookup_line_address,
    output logic [47:0]  lookup_color_base,

    input  logic [2:0]   desc_select,
    output logic [23:0]  desc_row_pitch,
    output logic [39:0]  desc_plane_stride,

    input  logic         group_addressed,
    input  logic         fills_idle,
    output logic         invalidate_all
);

    localparam int DEPTH = 3;

    typedef struct packed {
        logic        config_packet;
        logic [2:0]  config_desc;
        logic [2:0]  config_word;
        logic [63:0] value;
    } request_t;

    // Request buffer, entry 0 oldest
    request_t [DEPTH-1:0] request_q;
    logic [1:0]       request_count_q;
    logic             req_ready_q;
    logic             push;
    logic             pop;
    logic [1:0]       count_after_pop;
    logic [1:0]       request_count_next;
    request_t         incoming;

    // Configuration ordering
    logic [4:0]       in_flight_q;
    logic             config_execute;
    logic             invalidate_q;

    // Descriptors
    logic [7:0]       written_q;
    logic [47:6]      mask_base_q [8];
    logic [15:0]      mask_tile_pitch_q [8];
    logic [39:6]      mask_slice_stride_q [8];
    logic [1:0]       samples_q [8];
    logic             color_64_q [8];
    logic [47:0]      color_base_q [8];
    logic [39:0]      plane_stride_q [8];
    logic [23:0]      row_pitch_q [8];
    logic [39:0]      color_slice_stride_q [8];

    // Offered group
    logic             offer_config;
    /* verilator lint_off UNUSEDSIGNAL */
    logic [63:0]      offer_value;
    /* verilator lint_on UNUSEDSIGNAL */
    logic             offer_present;
    logic [13:0]      offer_x;
    logic [13:0]      offer_y;
    logic [10:0]      offer_slice;
    logic [2:0]       offer_desc;
    logic             offer_written;
    logic [1:0]       offer_samples;
    logic             offer_color_64;
    logic [13:0]      aligned_x;
    logic [13:0]      aligned_y;

    // Address arithmetic
    logic [26:0][47:0] color_rows;
    logic [17:0][47:0] color_layer_1;
    logic [11:0][47:0] color_layer_2;
    logic [7:0][47:0]  color_layer_3;
    logic [5:0][47:0]  color_layer_4;
    logic [5:0][47:0]  color_partial_q;
    logic [3:0][47:0]  color_layer_5;
    logic [2:0][47:0]  color_layer_6;
    logic [1:0][47:0]  color_layer_7;
    logic [24:0][41:0] line_rows;
    logic [16:0][41:0] line_layer_1;
    logic [11:0][41:0] line_layer_2;
    logic [7:0][41:0]  line_layer_3;
    logic [5:0][41:0]  line_layer_4;
    logic [5:0][41:0]  line_partial_q;
    logic [3:0][41:0]  line_layer_5;
    logic [2:0][41:0]  line_layer_6;
    logic [1:0][41:0]  line_layer_7;
    logic              arithmetic_clock;

    // Request buffer control
    assign incoming.config_packet = req_data[127];
    assign incoming.config_desc = req_data[70:68];
    assign incoming.config_word = req_data[66:64];
    assign incoming.value = req_data[63:0];
    assign push = req_valid & req_ready_q;
    assign pop = lookup_accepted | config_execute;
    assign count_after_pop = request_count_q - {1'b0, pop};
    assign request_count_next = count_after_pop + {1'b0, push};
    assign req_ready = req_ready_q;

    // Shift entries on a pop, append at the first free entry
    for (genvar i = 0; i < DEPTH; i++) begin : entry
        logic load;
        logic gated_clock;

        assign load = pop | (push & count_after_pop == 2'(i));

        tmu_clock_gate gate (
            .clk        (clk),
            .enable     (load),
            .test_enable(scan_en),
            .gated_clk  (gated_clock)
        );

        if (i == DEPTH - 1) begin : last
            request_t stored_q;

            always_ff @(posedge gated_clock) begin
                stored_q <= incoming;
            end

            assign request_q[i] = stored_q;
        end else begin : inner
            request_t stored_q;

            always_ff @(posedge gated_clock) begin
                if (push && count_after_pop == 2'(i)) begin
                    stored_q <= incoming;
                end else begin
                    stored_q <= request_q[i + 1];
                end
            end

            assign request_q[i] = stored_q;
        end
    end

    // Ready only with room for a request that nothing takes
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            request_count_q <= '0;
            req_ready_q <= 1'b0;
        end else begin
            request_count_q <= request_count_next;
            req_ready_q <= request_count_next < 2'(DEPTH);
        end
    end

    // Offer entry 1 while entry 0 waits for its acceptance to retire
    assign offer_config = lookup_accepted ? request_q[1].config_packet : request_q[0].config_packet;
    assign offer_value = lookup_accepted ? request_q[1].value : request_q[0].value;
    assign offer_present = lookup_accepted ? (request_count_q >= 2'd2) : (request_count_q != 2'd0);
    assign lookup_valid = offer_present & ~offer_config;

    // Count groups between acceptance and stage A
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            in_flight_q <= '0;
        end else begin
            in_flight_q <= in_flight_q + {4'd0, lookup_accepted} - {4'd0, group_addressed};
        end
    end

    // Execute a configuration packet once every earlier group is addressed
    assign config_execute = (request_count_q != 2'd0) & request_q[0].config_packet & (in_flight_q == 5'd0) & fills_idle;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            invalidate_q <= 1'b0;
            written_q <= '0;
        end else begin
            invalidate_q <= config_execute;
            for (int d = 0; d < 8; d++) begin
                if (config_execute && request_q[0].config_desc == 3'(d) && request_q[0].config_word <= 3'd4) begin
                    written_q[d] <= 1'b1;
                end
            end
        end
    end

    assign invalidate_all = invalidate_q;

    // Descriptor words, one clock gate each
    for (genvar d = 0; d < 8; d++) begin : descriptor
        logic [4:0] word_clock;

        for (genvar w = 0; w < 5; w++) begin : word
            logic load;

            assign load = config_execute & (request_q[0].config_desc == 3'(d)) & (request_q[0].config_word == 3'(w));

            tmu_clock_gate gate (
                .clk        (clk),
                .enable     (load),
                .test_enable(scan_en),
                .gated_clk  (word_clock[w])
            );
        end

        logic [47:6] mask_base;
        logic [15:0] mask_tile_pitch;
        logic [39:6] mask_slice_stride;
        logic [1:0]  samples;
        logic        color_64;
        logic [47:0] color_base;
        logic [39:0] plane_stride;
        logic [23:0] row_pitch;
        logic [39:0] color_slice_stride;

        always_ff @(posedge word_clock[0]) begin
            mask_base <= request_q[0].value[47:6];
            mask_tile_pitch <= request_q[0].value[63:48];
        end

        always_ff @(posedge word_clock[1]) begin
            mask_slice_stride <= request_q[0].value[39:6];
            samples <= request_q[0].value[41:40];
            color_64 <= request_q[0].value[42];
        end

        always_ff @(posedge word_clock[2]) begin
            color_base <= request_q[0].value[47:0];
        end

        always_ff @(posedge word_clock[3]) begin
            plane_stride <= request_q[0].value[39:0];
            row_pitch <= request_q[0].value[63:40];
        end

        always_ff @(posedge word_clock[4]) begin
            color_slice_stride <= request_q[0].value[39:0];
        end

        assign mask_base_q[d] = mask_base;
        assign mask_tile_pitch_q[d] = mask_tile_pitch;
        assign mask_slice_stride_q[d] = mask_slice_stride;
        assign samples_q[d] = samples;
        assign color_64_q[d] = color_64;
        assign color_base_q[d] = color_base;
        assign plane_stride_q[d] = plane_stride;
        assign row_pitch_q[d] = row_pitch;
        assign color_slice_stride_q[d] = color_slice_stride;
    end

    // Descriptor read for the group leaving the cache
    assign desc_row_pitch = row_pitch_q[desc_select];
    assign desc_plane_stride = plane_stride_q[desc_select];

    // Decode the offered group
    assign offer_x = offer_value[13:0];
    assign offer_y = offer_value[29:16];
    assign offer_slice = offer_value[42:32];
    assign offer_desc = offer_value[50:48];
    // A descriptor never written holds unknown words, so its groups report 8x and 32-bit colors
    assign offer_written = written_q[offer_desc];
    assign offer_samples = (~offer_written | (samples_q[offer_desc] == 2'd3)) ? 2'd2 : samples_q[offer_desc];
    assign offer_color_64 = offer_written & color_64_q[offer_desc];

    // Align to the group's first pixel: 2x clears x[0] and y[0], 4x clears x[0]
    assign aligned_x = {offer_x[13:1], offer_x[0] & (offer_samples == 2'd2)};
    assign aligned_y = {offer_y[13:1], offer_y[0] & (offer_samples != 2'd0)};

    assign lookup_set = {offer_y[4:2], offer_x[5:2]};
    assign lookup_tag = {offer_desc, offer_slice, offer_y[13:5], offer_x[13:6]};
    assign lookup_desc = offer_desc;
    assign lookup_null = ~offer_written;
    assign lookup_samples = offer_samples;
    assign lookup_color_64 = offer_color_64;
    assign lookup_px = aligned_x[1:0];
    assign lookup_py = aligned_y[1:0];

    // Color base partial products
    for (genvar i = 0; i < 11; i++) begin : color_slice_row
        assign color_rows[i] = offer_slice[i] ? (48'(color_slice_stride_q[offer_desc]) << i) : '0;
    end

    for (genvar j = 0; j < 14; j++) begin : color_y_row
        assign color_rows[11 + j] = aligned_y[j] ? (48'(row_pitch_q[offer_desc]) << j) : '0;
    end

    assign color_rows[25] = color_base_q[offer_desc];
    assign color_rows[26] = offer_color_64 ? {31'd0, aligned_x, 3'd0} : {32'd0, aligned_x, 2'd0};

    // Mask line partial products, in 64-byte units
    for (genvar i = 0; i < 11; i++) begin : line_slice_row
        assign line_rows[i] = offer_slice[i] ? (42'(mask_slice_stride_q[offer_desc]) << i) : '0;
    end

    for (genvar j = 0; j < 12; j++) begin : line_y_row
        assign line_rows[11 + j] = offer_y[2 + j] ? (42'(mask_tile_pitch_q[offer_desc]) << j) : '0;
    end

    assign line_rows[23] = mask_base_q[offer_desc];
    assign line_rows[24] = 42'(offer_x[13:2]);

    // Reduce to six rows in I1
    tmu_intake_csa_layer #(.WIDTH(48), .ROWS(27)) color_reduce_1 (.rows_in(color_rows),    .rows_out(color_layer_1));
    tmu_intake_csa_layer #(.WIDTH(48), .ROWS(18)) color_reduce_2 (.rows_in(color_layer_1), .rows_out(color_layer_2));
    tmu_intake_csa_layer #(.WIDTH(48), .ROWS(12)) color_reduce_3 (.rows_in(color_layer_2), .rows_out(color_layer_3));
    tmu_intake_csa_layer #(.WIDTH(48), .ROWS(8))  color_reduce_4 (.rows_in(color_layer_3), .rows_out(color_layer_4));
    tmu_intake_csa_layer #(.WIDTH(42), .ROWS(25)) line_reduce_1  (.rows_in(line_rows),     .rows_out(line_layer_1));
    tmu_intake_csa_layer #(.WIDTH(42), .ROWS(17)) line_reduce_2  (.rows_in(line_layer_1),  .rows_out(line_layer_2));
    tmu_intake_csa_layer #(.WIDTH(42), .ROWS(12)) line_reduce_3  (.rows_in(line_layer_2),  .rows_out(line_layer_3));
    tmu_intake_csa_layer #(.WIDTH(42), .ROWS(8))  line_reduce_4  (.rows_in(line_layer_3),  .rows_out(line_layer_4));

    tmu_clock_gate arithmetic_gate (
        .clk        (clk),
        .enable     (lookup_valid),
        .test_enable(scan_en),
        .gated_clk  (arithmetic_clock)
    );

    always_ff @(posedge arithmetic_clock) begin
        color_partial_q <= color_layer_4;
        line_partial_q <= line_layer_4;
    end

    // Finish in L for the group offered in the last cycle
    tmu_intake_csa_layer #(.WIDTH(48), .ROWS(6)) color_reduce_5 (.rows_in(color_partial_q), .rows_out(color_layer_5));
    tmu_intake_csa_layer #(.WIDTH(48), .ROWS(4)) color_reduce_6 (.rows_in(color_layer_5),   .rows_out(color_layer_6));
    tmu_intake_csa_layer #(.WIDTH(48), .ROWS(3)) color_reduce_7 (.rows_in(color_layer_6),   .rows_out(color_layer_7));
    tmu_intake_csa_layer #(.WIDTH(42), .ROWS(6)) line_reduce_5  (.rows_in(line_partial_q),  .rows_out(line_layer_5));
    tmu_intake_csa_layer #(.WIDTH(42), .ROWS(4)) line_reduce_6  (.rows_in(line_layer_5),    .rows_out(line_layer_6));
    tmu_intake_csa_layer #(.WIDTH(42), .ROWS(3)) line_reduce_7  (.rows_in(line_layer_6),    .rows_out(line_layer_7));

    assign lookup_color_base = color_layer_7[0] + color_layer_7[1];
    assign lookup_line_address = line_layer_7[0] + line_layer_7[1];

endmodule
