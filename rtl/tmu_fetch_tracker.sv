// Color fetch tracker

module tmu_fetch_tracker #(
    parameter int TRACKER_DEPTH = 32
) (
    input  logic             clk,
    input  logic             rst_n,
    input  logic             scan_en,

    input  logic             dec_valid,
    output logic             dec_ready,
    input  logic             dec_null,
    input  logic             dec_color_64,
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [1:0]       dec_samples,
    /* verilator lint_on UNUSEDSIGNAL */
    input  logic [3:0]       dec_pair_count,
    input  logic [7:0][1:0]  dec_pair_pixel,
    input  logic [7:0][2:0]  dec_pair_fragment,
    input  logic [7:0]       dec_lane_valid,
    input  logic [7:0][2:0]  dec_lane_pair,
    input  logic [47:0]      dec_color_base,
    input  logic [23:0]      dec_row_pitch,
    input  logic [39:0]      dec_plane_stride,
    output logic             group_addressed,

    output logic             color_req_valid,
    input  logic             color_req_ready,
    output logic [191:0]     color_req_addr,
    output logic [3:0]       color_req_lanes,
    input  logic             color_rsp_valid,

    input  logic             write_cycle,
    input  logic [7:0]       arrived_slot,
    output logic             read_valid,
    output logic [7:0]       read_slot,

    output logic             read_land,
    output logic             select_load,
    output logic [7:0]       select_lane_valid,
    output logic [7:0][2:0]  select_lane_pair,
    output logic [7:0]       select_lane_high,
    output logic             select_color_64,
    output logic [1:0]       select_slot,
    input  logic             output_room,
    output logic             cross_push
);

    localparam int ENTRIES = TRACKER_DEPTH + 6;
    localparam int POINTER_WIDTH = $clog2(ENTRIES);
    localparam int COUNT_WIDTH = $clog2(ENTRIES + 1);
    localparam int FETCH_WIDTH = $clog2(TRACKER_DEPTH + 2);
    localparam logic [POINTER_WIDTH-1:0] LAST_ENTRY = POINTER_WIDTH'(ENTRIES - 1);
    localparam logic [COUNT_WIDTH-1:0] ENTRY_LIMIT = COUNT_WIDTH'(ENTRIES);
    localparam logic [FETCH_WIDTH-1:0] FETCH_LIMIT = FETCH_WIDTH'(TRACKER_DEPTH);

    typedef struct packed {
        logic [1:0]      beats;
        logic            color_64;
        logic [7:0]      lane_high;
        logic [7:0][2:0] lane_pair;
        logic [7:0]      lane_valid;
    } entry_t;

    function automatic logic [POINTER_WIDTH-1:0] next_entry(input logic [POINTER_WIDTH-1:0] pointer);
        return (pointer == LAST_ENTRY) ? '0 : pointer + 1'b1;
    endfunction

    // Stage A handshake
    logic a_valid;
    logic a_second;
    logic a_fetch;
    logic a_two;
    logic a_step;
    logic a_leave;
    logic a_alloc;
    logic a_beat;
    logic dec_take;
    logic entry_free;
    logic f_room;

    // Stage A fields
    logic             a_null;
    logic             a_color_64;
    logic [3:0]       a_pair_count;
    logic [7:0][1:0]  a_pair_pixel;
    logic [7:0][2:0]  a_pair_fragment;
    logic [7:0]       a_lane_valid;
    logic [7:0][2:0]  a_lane_pair;
    logic [47:0]      a_color_base;
    logic [23:0]      a_row_pitch;
    logic [39:0]      a_plane_stride;

    // Stage F state
    logic             request_full;
    logic             skid_full;
    logic             request_free;
    logic             request_load;
    logic             skid_load;
    logic             fetch_transfer;
    logic             fetch_ok;
    logic             request_full_next;
    logic [191:0]     skid_addr;
    logic [3:0]       skid_lanes;
    logic [FETCH_WIDTH-1:0] fetch_count;

    // Entry bookkeeping
    entry_t [ENTRIES-1:0]   entry;
    entry_t                 new_entry;
    entry_t                 cross_entry;
    logic [POINTER_WIDTH-1:0] write_pointer;
    logic [POINTER_WIDTH-1:0] issue_pointer;
    logic [POINTER_WIDTH-1:0] issue_pointer_second;
    logic [POINTER_WIDTH-1:0] issue_pointer_third;
    logic [POINTER_WIDTH-1:0] cross_pointer;
    logic [COUNT_WIDTH-1:0]   entry_count;
    logic [COUNT_WIDTH-1:0]   unread_count;
    logic [7:0]               issue_slot;
    logic [1:0]               cross_slot;

    // Read batches in flight
    logic                     read_stage_valid;
    logic                     read_stage_pair;
    logic                     read_stage_fetch;
    logic [POINTER_WIDTH-1:0] read_stage_pointer;
    logic [7:0]               read_stage_slot;
    logic                     data_stage_valid;
    logic                     data_stage_pair;
    logic                     data_stage_fetch;
    logic [POINTER_WIDTH-1:0] data_stage_pointer;
    logic [7:0]               data_stage_slot;

    // Crossbar sequencing
    logic select_valid;
    logic register_pending;
    logic register_free;
    logic land;
    logic read_fail;

    // Batch decision
    logic [1:0] first_beats;
    logic [1:0] second_beats;
    logic [7:0] slots_ready;
    logic [4:0] slots_at_least;
    logic [4:0] first_need;
    logic [4:0] pair_need;
    logic [COUNT_WIDTH-1:0] unread_base;
    logic       first_ready;
    logic       second_ready;
    logic       issue;
    logic [7:0] issue_slot_next;

    // Decide stage A movement
    assign a_fetch = ~a_null & (a_pair_count != 4'd0);
    assign a_two = a_fetch & (a_pair_count > 4'd4);
    assign entry_free = (entry_count != ENTRY_LIMIT) | cross_push;
    assign f_room = ~skid_full;
    assign a_step = a_valid & (a_second ? f_room : (entry_free & (~a_fetch | f_room)));
    assign a_leave = a_step & (a_second | ~a_two);
    assign a_alloc = a_step & ~a_second;
    assign a_beat = a_step & a_fetch;
    assign dec_ready = ~a_valid | a_leave;
    assign dec_take = dec_valid & dec_ready;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            a_valid <= 1'b0;
            a_second <= 1'b0;
            group_addressed <= 1'b0;
        end else begin
            a_valid <= dec_take | (a_valid & ~a_leave);
            a_second <= a_second ? ~a_leave : (a_alloc & a_two);
            group_addressed <= a_leave;
        end
    end

    // Capture the group into stage A
    logic a_clk;

    tmu_clock_gate a_gate (
        .clk        (clk),
        .enable     (dec_take),
        .test_enable(scan_en),
        .gated_clk  (a_clk)
    );

    always_ff @(posedge a_clk) begin
        a_null <= dec_null;
        a_color_64 <= dec_color_64;
        a_pair_count <= dec_pair_count;
        a_pair_pixel <= dec_pair_pixel;
        a_pair_fragment <= dec_pair_fragment;
        a_lane_valid <= dec_lane_valid;
        a_lane_pair <= dec_lane_pair;
        a_color_base <= dec_color_base;
        a_row_pitch <= dec_row_pitch;
        a_plane_stride <= dec_plane_stride;
    end

    // Form the beat's four color addresses. Decode gives pixel 0 at 8x and pixel 0 or 1
    // at 4x, so the pixel index is the offset (dx, dy) at every sample count.
    logic [3:0]   a_beat_pairs;
    logic [191:0] a_addr;
    logic [3:0]   a_lanes;

    assign a_beat_pairs = a_second ? a_pair_count - 4'd4 : a_pair_count;

    // Add three terms into a sum and a carry word
    function automatic logic [95:0] carry_save(input logic [47:0] a, input logic [47:0] b, input logic [47:0] c);
        logic [46:0] carry;
        carry = (a[46:0] & b[46:0]) | (a[46:0] & c[46:0]) | (b[46:0] & c[46:0]);
        return {carry, 1'b0, a ^ b ^ c};
    endfunction

    for (genvar j = 0; j < 4; j++) begin : address_lanes
        logic [1:0]  pixel;
        logic [2:0]  fragment;
        logic [47:0] column;
        logic [47:0] row;
        logic [47:0] plane_one;
        logic [47:0] plane_two;
        logic [47:0] plane_four;
        logic [95:0] first_left;
        logic [95:0] first_right;
        logic [95:0] second;
        logic [95:0] third;

        assign pixel = a_second ? a_pair_pixel[j + 4] : a_pair_pixel[j];
        assign fragment = a_second ? a_pair_fragment[j + 4] : a_pair_fragment[j];
        assign column = pixel[0] ? (a_color_64 ? 48'd8 : 48'd4) : 48'd0;
        assign row = pixel[1] ? {24'd0, a_row_pitch} : 48'd0;
        assign plane_one = fragment[0] ? {8'd0, a_plane_stride} : 48'd0;
        assign plane_two = fragment[1] ? {7'd0, a_plane_stride, 1'b0} : 48'd0;
        assign plane_four = fragment[2] ? {6'd0, a_plane_stride, 2'b0} : 48'd0;

        // Reduce six terms to two in three carry-save layers, then add once
        assign first_left = carry_save(a_color_base, row, plane_one);
        assign first_right = carry_save(plane_two, plane_four, column);
        assign second = carry_save(first_left[47:0], first_left[95:48], first_right[47:0]);
        assign third = carry_save(second[47:0], second[95:48], first_right[95:48]);
        assign a_addr[48*j +: 48] = third[47:0] + third[95:48];
        assign a_lanes[j] = a_beat_pairs > 4'(j);
    end

    // Find address bit 2 of every pair
    function automatic logic address_high(
        input logic [2:0] base,
        input logic       column,
        input logic [2:0] row,
        input logic [2:0] stride,
        input logic [2:0] fragment
    );
        logic [2:0] low;
        low = base
            + (column ? 3'd4 : 3'd0)
            + row
            + (fragment[0] ? stride : 3'd0)
            + (fragment[1] ? {stride[1:0], 1'b0} : 3'd0)
            + (fragment[2] ? {stride[0], 2'b0} : 3'd0);
        return 1'(low >> 2);
    endfunction

    logic [7:0] pair_high;
    logic [7:0] a_lane_high;

    for (genvar p = 0; p < 8; p++) begin : address_pairs
        logic [1:0] pixel;

        assign pixel = a_pair_pixel[p];
        assign pair_high[p] = address_high(a_color_base[2:0],
                                           pixel[0] & ~a_color_64,
                                           pixel[1] ? a_row_pitch[2:0] : 3'd0,
                                           a_plane_stride[2:0],
                                           a_pair_fragment[p]);
    end

    for (genvar k = 0; k < 8; k++) begin : address_high_lanes
        assign a_lane_high[k] = pair_high[a_lane_pair[k]];
    end

    // Count fetches from transfer to beat. A beat frees its count at the edge at which
    // it arrives, so F may raise a fetch at a full count when a beat arrives with it.
    logic count_within;
    logic count_below;

    assign fetch_transfer = color_req_valid & color_req_ready;
    assign count_within = fetch_count <= FETCH_LIMIT;
    assign count_below = fetch_count < FETCH_LIMIT;
    assign fetch_ok = color_rsp_valid ? (~fetch_transfer | count_within) : (fetch_transfer ? count_below : count_within);

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            fetch_count <= '0;
        end else if (fetch_transfer & ~color_rsp_valid) begin
            fetch_count <= fetch_count + 1'b1;
        end else if (~fetch_transfer & color_rsp_valid) begin
            fetch_count <= fetch_count - 1'b1;
        end
    end

    // Move beats through the output register and skid
    assign request_free = ~request_full | fetch_transfer;
    assign request_load = request_free & (skid_full | a_beat);
    assign skid_load = a_beat & request_full;
    assign request_full_next = request_free ? (skid_full | a_beat) : 1'b1;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            request_full <= 1'b0;
            skid_full <= 1'b0;
            color_req_valid <= 1'b0;
        end else begin
            request_full <= request_full_next;
            skid_full <= (skid_full | a_beat) & ~request_free;
            color_req_valid <= (color_req_valid & ~color_req_ready) | (request_full_next & fetch_ok);
        end
    end

    logic request_clk;
    logic skid_clk;

    tmu_clock_gate request_gate (
        .clk        (clk),
        .enable     (request_load),
        .test_enable(scan_en),
        .gated_clk  (request_clk)
    );

    tmu_clock_gate skid_gate (
        .clk        (clk),
        .enable     (skid_load),
        .test_enable(scan_en),
        .gated_clk  (skid_clk)
    );

    always_ff @(posedge request_clk) begin
        color_req_addr <= skid_full ? skid_addr : a_addr;
        color_req_lanes <= skid_full ? skid_lanes : a_lanes;
    end

    always_ff @(posedge skid_clk) begin
        skid_addr <= a_addr;
        skid_lanes <= a_lanes;
    end

    // Write the group's entry at F
    assign new_entry.beats = a_fetch ? (a_two ? 2'd2 : 2'd1) : 2'd0;
    assign new_entry.color_64 = a_color_64;
    assign new_entry.lane_high = a_lane_high;
    assign new_entry.lane_pair = a_lane_pair;
    assign new_entry.lane_valid = a_fetch ? a_lane_valid : 8'd0;

    for (genvar i = 0; i < ENTRIES; i++) begin : entries
        logic entry_clk;

        tmu_clock_gate entry_gate (
            .clk        (clk),
            .enable     (a_alloc & (write_pointer == POINTER_WIDTH'(i))),
            .test_enable(scan_en),
            .gated_clk  (entry_clk)
        );

        entry_t stored;

        always_ff @(posedge entry_clk) begin
            stored <= new_entry;
        end

        assign entry[i] = stored;
    end

    // Read entries as an AND-OR over decoded pointers
    logic [ENTRIES-1:0] first_hit;
    logic [ENTRIES-1:0] second_hit;
    logic [ENTRIES-1:0] cross_hit;

    for (genvar i = 0; i < ENTRIES; i++) begin : pointer_decode
        assign first_hit[i] = issue_pointer == POINTER_WIDTH'(i);
        assign second_hit[i] = issue_pointer_second == POINTER_WIDTH'(i);
        assign cross_hit[i] = cross_pointer == POINTER_WIDTH'(i);
    end

    for (genvar b = 0; b < $bits(entry_t); b++) begin : entry_read
        logic [ENTRIES-1:0] column;

        for (genvar i = 0; i < ENTRIES; i++) begin : rows
            assign column[i] = entry[i][b];
        end

        assign cross_entry[b] = |(column & cross_hit);
    end

    for (genvar b = 0; b < 2; b++) begin : beats_read
        logic [ENTRIES-1:0] column;

        for (genvar i = 0; i < ENTRIES; i++) begin : rows
            assign column[i] = entry[i].beats[b];
        end

        assign first_beats[b] = |(column & first_hit);
        assign second_beats[b] = |(column & second_hit);
    end

    // Decide the next read batch of one or two groups in write cycles. Arrived beats
    // are compared with the batch's beats as one-hot needs, so the entry read meets
    // only a few gates.
    assign slots_ready = arrived_slot - issue_slot;
    assign slots_at_least[0] = 1'b1;
    assign slots_at_least[1] = |slots_ready;
    assign slots_at_least[2] = |slots_ready[7:1];
    assign slots_at_least[3] = |slots_ready[7:2] | &slots_ready[1:0];
    assign slots_at_least[4] = |slots_ready[7:2];
    assign first_need = 5'd1 << first_beats;
    assign pair_need = first_need << second_beats;
    assign first_ready = (unread_count != '0) & |(first_need & slots_at_least);
    assign second_ready = (unread_count > COUNT_WIDTH'(1)) & |(pair_need & slots_at_least);
    assign issue = write_cycle & first_ready & ~read_fail & (~select_valid | output_room);

    // Select the next issue slot among the five it can be
    logic [4:0][7:0] slot_after;
    logic [4:0]      slot_need;

    for (genvar k = 0; k < 5; k++) begin : slot_steps
        assign slot_after[k] = issue_slot + 8'(k);
    end

    assign slot_need = second_ready ? pair_need : first_need;

    always_comb begin
        issue_slot_next = '0;
        for (int k = 0; k < 5; k++) begin
            issue_slot_next = issue_slot_next | (slot_after[k] & {8{slot_need[k]}});
        end
    end

    assign issue_pointer_third = next_entry(issue_pointer_second);
    assign unread_base = unread_count + COUNT_WIDTH'(a_alloc) + (read_fail ? (data_stage_pair ? COUNT_WIDTH'(2) : COUNT_WIDTH'(1)) : '0);

    // Land the batch in the read register, or roll it back. A batch is read before the
    // register is known to be free, since a sample_ready stall can still come. When
    // the register is busy as the data arrive, the batch is dropped and read again.
    assign cross_push = select_valid & output_room;
    assign register_free = ~register_pending & (~select_valid | cross_push);
    assign land = data_stage_valid & register_free;
    assign read_fail = data_stage_valid & ~register_free;
    assign select_load = land | (cross_push & register_pending);
    assign read_land = land & data_stage_fetch;
    assign read_valid = read_stage_valid & read_stage_fetch;
    assign read_slot = read_stage_slot;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            read_stage_valid <= 1'b0;
            data_stage_valid <= 1'b0;
        end else begin
            read_stage_valid <= issue;
            data_stage_valid <= read_stage_valid;
        end
    end

    always_ff @(posedge clk) begin
        read_stage_pair <= second_ready;
        read_stage_fetch <= ~slot_need[0];
        read_stage_pointer <= issue_pointer;
        read_stage_slot <= issue_slot;
        data_stage_pair <= read_stage_pair;
        data_stage_fetch <= read_stage_fetch;
        data_stage_pointer <= read_stage_pointer;
        data_stage_slot <= read_stage_slot;
    end

    // Hand the next group to the crossbar
    assign select_lane_valid = cross_entry.lane_valid;
    assign select_lane_pair = cross_entry.lane_pair;
    assign select_lane_high = cross_entry.lane_high;
    assign select_color_64 = cross_entry.color_64;
    assign select_slot = cross_slot;

    // Update pointers and counts
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            write_pointer <= '0;
            issue_pointer <= '0;
            issue_pointer_second <= POINTER_WIDTH'(1);
            cross_pointer <= '0;
            entry_count <= '0;
            unread_count <= '0;
            issue_slot <= '0;
            cross_slot <= '0;
            select_valid <= 1'b0;
            register_pending <= 1'b0;
        end else begin
            if (a_alloc) begin
                write_pointer <= next_entry(write_pointer);
            end

            if (read_fail) begin
                issue_pointer <= data_stage_pointer;
                issue_pointer_second <= next_entry(data_stage_pointer);
                issue_slot <= data_stage_slot;
            end else if (issue) begin
                issue_pointer <= second_ready ? issue_pointer_third : issue_pointer_second;
                issue_pointer_second <= second_ready ? next_entry(issue_pointer_third) : issue_pointer_third;
                issue_slot <= issue_slot_next;
            end

            entry_count <= entry_count + COUNT_WIDTH'(a_alloc) - COUNT_WIDTH'(cross_push);
            if (issue) begin
                unread_count <= second_ready ? unread_base - COUNT_WIDTH'(2) : unread_base - COUNT_WIDTH'(1);
            end else begin
                unread_count <= unread_base;
            end

            if (select_load) begin
                cross_pointer <= next_entry(cross_pointer);
                cross_slot <= cross_slot + cross_entry.beats;
            end

            select_valid <= select_load | (select_valid & ~cross_push);
            if (land) begin
                register_pending <= data_stage_pair;
            end else if (cross_push) begin
                register_pending <= 1'b0;
            end
        end
    end

endmodule
