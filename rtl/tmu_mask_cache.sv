// Fragment mask cache

module tmu_mask_cache (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         scan_en,

    input  logic         lookup_valid,
    output logic         lookup_accepted,
    input  logic [6:0]   lookup_set,
    input  logic [30:0]  lookup_tag,
    input  logic [2:0]   lookup_desc,
    input  logic         lookup_null,
    input  logic [1:0]   lookup_samples,
    input  logic         lookup_color_64,
    input  logic [1:0]   lookup_px,
    input  logic [1:0]   lookup_py,
    input  logic [41:0]  lookup_line_address,
    input  logic [47:0]  lookup_color_base,

    output logic [2:0]   desc_select,
    input  logic [23:0]  desc_row_pitch,
    input  logic [39:0]  desc_plane_stride,

    input  logic         invalidate_all,
    output logic         fills_idle,

    output logic         fill_req_valid,
    input  logic         fill_req_ready,
    output logic [63:0]  fill_req_data,
    input  logic         fill_rsp_valid,
    output logic         fill_rsp_ready,
    input  logic [511:0] fill_rsp_data,

    output logic         grp_valid,
    input  logic         grp_ready,
    output logic         grp_null,
    output logic [1:0]   grp_samples,
    output logic         grp_color_64,
    output logic [1:0]   grp_px,
    output logic [1:0]   grp_py,
    output logic [127:0] grp_mask,
    output logic [47:0]  grp_color_base,
    output logic [23:0]  grp_row_pitch,
    output logic [39:0]  grp_plane_stride
);

    typedef struct packed {
        logic        null_group;
        logic [2:0]  desc;
        logic [1:0]  samples;
        logic        color_64;
        logic [1:0]  px;
        logic [1:0]  py;
    } group_t;

    typedef struct packed {
        group_t      group;
        logic [47:0] color_base;
        logic [7:0]  line;
    } entry_t;

    typedef struct packed {
        group_t       group;
        logic [47:0]  color_base;
        logic [127:0] mask;
    } output_t;

    // First bank of a group and the banks it reads
    function automatic logic [7:0] bank_select(input logic [2:0] first, input logic [1:0] samples);
        logic [7:0] select;

        select = 8'd1 << first;
        if (samples == 2'd0) begin
            select = select | (8'd4 << first);
        end
        return select;
    endfunction

    // Line state
    logic [255:0]  line_valid_q;
    logic [255:0]  line_pending_q;
    logic [127:0]  lru_q;

    // Tag SRAM
    logic          tag_enable;
    logic [6:0]    tag_address;
    logic [63:0]   tag_read_data;
    logic          tag_write_q;
    logic [6:0]    tag_write_set_q;
    logic [63:0]   tag_write_row_q;
    logic          tag_write_clock;

    // Stage L
    logic          l_valid_q;
    logic          l_first_q;
    logic [6:0]    l_set_q;
    logic [30:0]   l_tag_q;
    group_t        l_group_q;
    logic [63:0]   l_row_q;
    logic [41:0]   l_line_address_q;
    logic [47:0]   l_color_base_q;
    logic          lookup_accepted_q;
    logic          l_clock;
    logic          l_saved_clock;
    logic [63:0]   l_row;
    logic [41:0]   l_line_address;
    logic [47:0]   l_color_base;
    logic [1:0]    way_valid;
    logic [1:0]    way_pending;
    logic          lru_way;
    logic [1:0]    way_match;
    logic [1:0]    hit_valid;
    logic [1:0]    hit_pending;
    logic          l_hit;
    logic          l_hit_valid;
    logic          l_hit_way;
    logic          l_null;
    logic          l_miss;
    logic [1:0]    queue_named;
    logic [1:0]    inflight_named;
    logic [1:0]    way_blocked;
    logic          victim_free;
    logic          victim_way;
    logic          l_way;
    logic          null_issue;
    logic          hold_output_full;
    logic          hold_queue_drain;
    logic          miss_blocked;
    logic          l_push;
    logic          l_allocate;
    logic          l_issue;
    logic          l_advance;
    logic          take;

    // Bank grant
    logic          fill_write_q;
    logic          fill_write_next;
    logic          fill_rsp_ready_q;
    logic          fill_rsp_ready_next;
    logic          direct_grant;
    logic          queue_grant;
    logic          direct_read;
    logic          queue_read;
    logic          queue_pop;
    logic [7:0]    bank_address;
    logic [7:0]    bank_enable;
    logic [7:0]    direct_banks;
    logic [7:0]    head_banks;
    logic          bank_write;
    logic [63:0]   bank_read_data [8];

    // Wait queue
    entry_t [7:0]  queue_q;
    logic [7:0]    queue_occupied_q;
    logic [7:0]    queue_ready_q;
    logic [2:0]    queue_head_q;
    logic [2:0]    queue_tail_q;
    logic [3:0]    queue_count_q;
    logic          queue_empty_q;
    logic          queue_full_q;
    logic          head_ready_q;
    entry_t        head;
    entry_t        push_entry;
    logic          push_ready;
    logic [7:0]    queue_occupied_next;
    logic [7:0]    queue_ready_next;
    logic [2:0]    queue_head_next;
    logic [3:0]    queue_count_next;

    // Bank read in flight (stage B)
    logic          inflight_valid_q;
    entry_t        inflight_q;
    entry_t        inflight_next;
    logic          inflight_clock;
    logic          b_space;
    logic [63:0]   first_word;
    logic [63:0]   second_word;
    output_t       arriving;

    // Output register and skid
    output_t [1:0] output_q;
    logic [1:0]    output_valid_q;
    logic          output_transfer;
    logic          output_keep;
    logic [1:0]    output_load;
    logic [1:0]    output_occupancy;

    // Fill trackers
    logic [41:0]   tracker_address_q [4];
    logic [7:0]    tracker_line_q [4];
    logic [2:0]    allocate_pointer_q;
    logic [2:0]    request_pointer_q;
    logic [2:0]    return_pointer_q;
    logic          tracker_full;
    logic          request_unsent;
    logic          fill_req_load;
    logic          fill_req_valid_q;
    logic [41:0]   fill_req_address_q;
    logic          fill_req_clock;
    logic          fills_idle_q;
    logic [2:0]    allocate_pointer_next;
    logic [2:0]    return_pointer_next;
    logic [7:0]    fill_line;

    // Fill staging
    logic [511:0]  staging_q [2];
    logic          staging_write_pointer_q;
    logic          staging_read_pointer_q;
    logic [1:0]    staging_count_q;
    logic [1:0]    staging_count_next;
    logic          fill_transfer;
    logic [511:0]  staged_line;

    // Tag SRAM access: a pending tag write has the port, else the offered group reads
    assign tag_enable = tag_write_q | lookup_valid;
    assign tag_address = tag_write_q ? tag_write_set_q : lookup_set;

    tmu_sram_tag tag_memory (
        .clk       (clk),
        .enable    (tag_enable),
        .write     (tag_write_q),
        .address   (tag_address),
        .write_data(tag_write_row_q),
        .read_data (tag_read_data)
    );

    // Row, line address and color base of the group in L
    assign l_row = l_first_q ? tag_read_data : l_row_q;
    assign l_line_address = l_first_q ? lookup_line_address : l_line_address_q;
    assign l_color_base = l_first_q ? lookup_color_base : l_color_base_q;

    // Line state of the set
    assign way_valid = {line_valid_q[{l_set_q, 1'b1}], line_valid_q[{l_set_q, 1'b0}]};
    assign way_pending = {line_pending_q[{l_set_q, 1'b1}], line_pending_q[{l_set_q, 1'b0}]};
    assign lru_way = lru_q[l_set_q];

    // Compare both ways; a match on a line neither valid nor pending is a miss
    assign way_match[0] = l_row[30:0] == l_tag_q;
    assign way_match[1] = l_row[62:32] == l_tag_q;
    assign hit_valid = way_match & way_valid;
    assign hit_pending = way_match & way_pending;
    assign l_hit_valid = |hit_valid;
    assign l_hit = |(hit_valid | hit_pending);
    assign l_hit_way = hit_valid[1] | hit_pending[1];
    assign l_null = l_group_q.null_group;
    assign l_miss = l_valid_q & ~l_null & ~l_hit;

    // Victim: the LRU way unless pending or still to be read, else the other way
    for (genvar w = 0; w < 2; w++) begin : way
        logic [7:0] named;

        for (genvar i = 0; i < 8; i++) begin : entry
            assign named[i] = queue_occupied_q[i] & ~queue_q[i].group.null_group & (queue_q[i].line == {l_set_q, 1'(w)});
        end

        assign queue_named[w] = |named;
        assign inflight_named[w] = inflight_valid_q & ~inflight_q.group.null_group & (inflight_q.line == {l_set_q, 1'(w)});
    end

    assign way_blocked = way_pending | queue_named | inflight_named;
    assign victim_free = ~&way_blocked;
    assign victim_way = way_blocked[lru_way] ? ~lru_way : lru_way;
    assign l_way = l_null ? 1'b0 : (l_miss ? victim_way : l_hit_way);

    // Room for a bank read: output register, skid and the read in flight
    assign output_transfer = output_valid_q[0] & grp_ready;
    assign output_occupancy = {1'b0, output_valid_q[0]} + {1'b0, output_valid_q[1]} + {1'b0, inflight_valid_q} - {1'b0, output_transfer};
    assign b_space = output_occupancy <= 2'd1;

    // Bank grant, enable and address select
    // The select and both grants come from registers only, so the tag
    // compare reaches the bank address data input and the enables alone.
    assign direct_grant = queue_empty_q & ~fill_write_q;
    assign queue_grant = ~queue_empty_q & head_ready_q & ~fill_write_q;
    assign direct_read = direct_grant & b_space & l_valid_q & ~l_null & l_hit_valid;
    assign queue_read = queue_grant & b_space & ~head.group.null_group;
    assign queue_pop = queue_grant & b_space;

    assign bank_address = fill_write_q ? fill_line : (queue_empty_q ? {l_set_q, hit_valid[1]} : head.line);

    assign bank_write = fill_write_q;
    assign direct_banks = bank_select({l_group_q.py, l_group_q.px[1]}, l_group_q.samples);
    assign head_banks = bank_select({head.group.py, head.group.px[1]}, head.group.samples);
    assign bank_enable = {8{fill_write_q}} | ({8{direct_read}} & direct_banks) | ({8{queue_read}} & head_banks);
    assign staging_count_next = staging_count_q + {1'b0, fill_transfer} - {1'b0, fill_write_q};
    assign fill_write_next = staging_count_next != 2'd0;
    assign fill_rsp_ready_next = 1'b1;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            fill_write_q <= 1'b0;
            fill_rsp_ready_q <= 1'b0;
        end else begin
            fill_write_q <= fill_write_next;
            fill_rsp_ready_q <= fill_rsp_ready_next;
        end
    end

    // Data banks
    assign staged_line = staging_q[staging_read_pointer_q];

    for (genvar b = 0; b < 8; b++) begin : bank
        tmu_sram_bank memory (
            .clk       (clk),
            .enable    (bank_enable[b]),
            .write     (bank_write),
            .address   (bank_address),
            .write_data(staged_line[64 * b +: 64]),
            .read_data (bank_read_data[b])
        );
    end

    // Outcome of the lookup in L
    assign null_issue = l_valid_q & l_null & queue_empty_q & b_space;
    assign hold_output_full = l_valid_q & ~b_space & (l_null ? queue_empty_q : (l_hit_valid & direct_grant));
    assign hold_queue_drain = l_valid_q & ~queue_empty_q & head_ready_q & (l_null | l_hit);
    assign miss_blocked = l_miss & (~victim_free | tracker_full);
    assign l_issue = direct_read | null_issue;
    assign l_push = l_valid_q & ~l_issue & ~hold_output_full & ~hold_queue_drain & ~queue_full_q & ~miss_blocked;
    assign l_allocate = l_push & l_miss;
    assign l_advance = l_issue | l_push;

    // Take the offered group when L frees; the group behind a tag write is replayed
    assign take = lookup_valid & ~tag_write_q & (~l_valid_q | l_advance) & ~l_allocate;

    tmu_clock_gate l_gate (
        .clk        (clk),
        .enable     (take),
        .test_enable(scan_en),
        .gated_clk  (l_clock)
    );

    always_ff @(posedge l_clock) begin
        l_set_q <= lookup_set;
        l_tag_q <= lookup_tag;
        l_group_q.null_group <= lookup_null;
        l_group_q.desc <= lookup_desc;
        l_group_q.samples <= lookup_samples;
        l_group_q.color_64 <= lookup_color_64;
        l_group_q.px <= lookup_px;
        l_group_q.py <= lookup_py;
    end

    // Keep the row and the arithmetic for a group that stays in L
    tmu_clock_gate l_saved_gate (
        .clk        (clk),
        .enable     (l_first_q),
        .test_enable(scan_en),
        .gated_clk  (l_saved_clock)
    );

    always_ff @(posedge l_saved_clock) begin
        l_row_q <= tag_read_data;
        l_line_address_q <= lookup_line_address;
        l_color_base_q <= lookup_color_base;
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            l_valid_q <= 1'b0;
            l_first_q <= 1'b0;
            lookup_accepted_q <= 1'b0;
        end else begin
            l_valid_q <= take | (l_valid_q & ~l_advance);
            l_first_q <= take;
            lookup_accepted_q <= take;
        end
    end

    assign lookup_accepted = lookup_accepted_q;

    // Tag write: read-modify-write of the row, one cycle after the miss
    tmu_clock_gate tag_write_gate (
        .clk        (clk),
        .enable     (l_allocate),
        .test_enable(scan_en),
        .gated_clk  (tag_write_clock)
    );

    always_ff @(posedge tag_write_clock) begin
        tag_write_set_q <= l_set_q;
        if (victim_way) begin
            tag_write_row_q <= {1'b0, l_tag_q, l_row[31:0]};
        end else begin
            tag_write_row_q <= {l_row[63:32], 1'b0, l_tag_q};
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            tag_write_q <= 1'b0;
        end else begin
            tag_write_q <= l_allocate;
        end
    end

    // Valid, pending and LRU state
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            line_valid_q <= '0;
            line_pending_q <= '0;
            lru_q <= '0;
        end else begin
            if (fill_write_q) begin
                line_valid_q[fill_line] <= 1'b1;
                line_pending_q[fill_line] <= 1'b0;
            end
            if (l_allocate) begin
                line_valid_q[{l_set_q, victim_way}] <= 1'b0;
                line_pending_q[{l_set_q, victim_way}] <= 1'b1;
            end
            if (invalidate_all) begin
                line_valid_q <= '0;
            end
            if (l_advance && !l_null) begin
                lru_q[l_set_q] <= ~l_way;
            end
        end
    end

    // Wait queue
    assign head = queue_q[queue_head_q];
    assign push_entry.group = l_group_q;
    assign push_entry.color_base = l_color_base;
    assign push_entry.line = {l_set_q, l_way};
    assign push_ready = l_null | l_hit_valid | (l_hit & fill_write_q & (fill_line == {l_set_q, l_hit_way}));

    for (genvar i = 0; i < 8; i++) begin : queue_entry
        logic load;
        logic gated_clock;

        assign load = l_push & (queue_tail_q == 3'(i));

        tmu_clock_gate gate (
            .clk        (clk),
            .enable     (load),
            .test_enable(scan_en),
            .gated_clk  (gated_clock)
        );

        entry_t stored_q;

        always_ff @(posedge gated_clock) begin
            stored_q <= push_entry;
        end

        assign queue_q[i] = stored_q;

        // An entry is ready once its line is written
        assign queue_occupied_next[i] = load | (queue_occupied_q[i] & ~(queue_pop & (queue_head_q == 3'(i))));
        assign queue_ready_next[i] = load ? push_ready : (queue_ready_q[i] | (fill_write_q & (queue_q[i].line == fill_line)));
    end

    assign queue_head_next = queue_head_q + {2'd0, queue_pop};
    assign queue_count_next = queue_count_q + {3'd0, l_push} - {3'd0, queue_pop};

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            queue_occupied_q <= '0;
            queue_ready_q <= '0;
            queue_head_q <= '0;
            queue_tail_q <= '0;
            queue_count_q <= '0;
            queue_empty_q <= 1'b1;
            queue_full_q <= 1'b0;
            head_ready_q <= 1'b0;
        end else begin
            queue_occupied_q <= queue_occupied_next;
            queue_ready_q <= queue_ready_next;
            queue_head_q <= queue_head_next;
            queue_tail_q <= queue_tail_q + {2'd0, l_push};
            queue_count_q <= queue_count_next;
            queue_empty_q <= queue_count_next == 4'd0;
            queue_full_q <= queue_count_next == 4'd8;
            head_ready_q <= queue_occupied_next[queue_head_next] & queue_ready_next[queue_head_next];
        end
    end

    // Bank read in flight, from the queue head or straight from L
    assign inflight_next = queue_empty_q ? push_entry : head;

    tmu_clock_gate inflight_gate (
        .clk        (clk),
        .enable     (l_issue | queue_pop),
        .test_enable(scan_en),
        .gated_clk  (inflight_clock)
    );

    always_ff @(posedge inflight_clock) begin
        inflight_q <= inflight_next;
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            inflight_valid_q <= 1'b0;
        end else begin
            inflight_valid_q <= l_issue | queue_pop;
        end
    end

    // Register the mask words; unread words are zero
    assign first_word = bank_read_data[{inflight_q.group.py, inflight_q.group.px[1]}];
    assign second_word = bank_read_data[{inflight_q.group.py[1], 1'b1, inflight_q.group.px[1]}];
    assign arriving.group = inflight_q.group;
    assign arriving.color_base = inflight_q.color_base;
    assign arriving.mask = {inflight_q.group.samples == 2'd0 ? second_word : 64'd0, first_word} & {128{~inflight_q.group.null_group}};

    // Output register and skid
    assign output_keep = output_valid_q[0] & ~output_transfer;
    assign output_load[0] = ~output_keep & (output_valid_q[1] | inflight_valid_q);
    assign output_load[1] = inflight_valid_q & (output_keep ? ~output_valid_q[1] : output_valid_q[1]);

    for (genvar k = 0; k < 2; k++) begin : output_entry
        logic gated_clock;

        tmu_clock_gate gate (
            .clk        (clk),
            .enable     (output_load[k]),
            .test_enable(scan_en),
            .gated_clk  (gated_clock)
        );

        output_t stored_q;

        if (k == 0) begin : head_entry
            always_ff @(posedge gated_clock) begin
                stored_q <= output_valid_q[1] ? output_q[1] : arriving;
            end
        end else begin : skid_entry
            always_ff @(posedge gated_clock) begin
                stored_q <= arriving;
            end
        end

        assign output_q[k] = stored_q;
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            output_valid_q <= '0;
        end else begin
            output_valid_q[0] <= output_keep | output_valid_q[1] | inflight_valid_q;
            output_valid_q[1] <= (output_keep & (output_valid_q[1] | inflight_valid_q)) | (~output_keep & output_valid_q[1] & inflight_valid_q);
        end
    end

    assign grp_valid = output_valid_q[0];
    assign grp_null = output_q[0].group.null_group;
    assign grp_samples = output_q[0].group.samples;
    assign grp_color_64 = output_q[0].group.color_64;
    assign grp_px = output_q[0].group.px;
    assign grp_py = output_q[0].group.py;
    assign grp_mask = output_q[0].mask;
    assign grp_color_base = output_q[0].color_base;
    assign desc_select = output_q[0].group.desc;
    assign grp_row_pitch = desc_row_pitch;
    assign grp_plane_stride = desc_plane_stride;

    // Fill trackers, allocated in miss order and freed by the bank write
    assign tracker_full = (allocate_pointer_q[1:0] == return_pointer_q[1:0]) & (allocate_pointer_q[2] != return_pointer_q[2]);
    assign fill_line = tracker_line_q[return_pointer_q[1:0]];
    assign allocate_pointer_next = allocate_pointer_q + {2'd0, l_allocate};
    assign return_pointer_next = return_pointer_q + {2'd0, fill_write_q};

    for (genvar t = 0; t < 4; t++) begin : tracker
        logic gated_clock;

        tmu_clock_gate gate (
            .clk        (clk),
            .enable     (l_allocate & (allocate_pointer_q[1:0] == 2'(t))),
            .test_enable(scan_en),
            .gated_clk  (gated_clock)
        );

        logic [41:0] address_q;
        logic [7:0]  line_q;

        always_ff @(posedge gated_clock) begin
            address_q <= l_line_address;
            line_q <= {l_set_q, victim_way};
        end

        assign tracker_address_q[t] = address_q;
        assign tracker_line_q[t] = line_q;
    end

    // Fill request port
    assign request_unsent = request_pointer_q != allocate_pointer_q;
    assign fill_req_load = ~fill_req_valid_q | fill_req_ready;

    tmu_clock_gate fill_req_gate (
        .clk        (clk),
        .enable     (fill_req_load & request_unsent),
        .test_enable(scan_en),
        .gated_clk  (fill_req_clock)
    );

    always_ff @(posedge fill_req_clock) begin
        fill_req_address_q <= tracker_address_q[request_pointer_q[1:0]];
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            allocate_pointer_q <= '0;
            request_pointer_q <= '0;
            return_pointer_q <= '0;
            fill_req_valid_q <= 1'b0;
            fills_idle_q <= 1'b1;
        end else begin
            allocate_pointer_q <= allocate_pointer_next;
            return_pointer_q <= return_pointer_next;
            if (fill_req_load) begin
                fill_req_valid_q <= request_unsent;
                request_pointer_q <= request_pointer_q + {2'd0, request_unsent};
            end
            fills_idle_q <= allocate_pointer_next == return_pointer_next;
        end
    end

    assign fill_req_valid = fill_req_valid_q;
    assign fill_req_data = {16'd0, fill_req_address_q, 6'd0};
    assign fills_idle = fills_idle_q;

    // Fill staging, loaded straight from the port
    assign fill_transfer = fill_rsp_valid & fill_rsp_ready_q;
    assign fill_rsp_ready = fill_rsp_ready_q;

    for (genvar s = 0; s < 2; s++) begin : staging
        logic gated_clock;

        tmu_clock_gate gate (
            .clk        (clk),
            .enable     (fill_transfer & (staging_write_pointer_q == 1'(s))),
            .test_enable(scan_en),
            .gated_clk  (gated_clock)
        );

        logic [511:0] line_q;

        always_ff @(posedge gated_clock) begin
            line_q <= fill_rsp_data;
        end

        assign staging_q[s] = line_q;
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            staging_write_pointer_q <= 1'b0;
            staging_read_pointer_q <= 1'b0;
            staging_count_q <= '0;
        end else begin
            staging_write_pointer_q <= staging_write_pointer_q ^ fill_transfer;
            staging_read_pointer_q <= staging_read_pointer_q ^ fill_write_q;
            staging_count_q <= staging_count_next;
        end
    end

    // Overflow and protocol checks
    always @(posedge clk) begin
        if (rst_n) begin
            assert (!(l_push && queue_count_q == 4'd8));
            assert (!(fill_transfer && staging_count_q == 2'd2 && !fill_write_q));
            assert (!(fill_transfer && allocate_pointer_q == return_pointer_q));
            assert (!(output_keep && output_valid_q[1] && inflight_valid_q));
        end
    end

endmodule
