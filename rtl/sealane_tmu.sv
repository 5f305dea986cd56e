// Sealane-TMU top

module sealane_tmu #(
    parameter int TRACKER_DEPTH = 24
) (
    input  logic          clk,
    input  logic          rst_n,

    input  logic          scan_en,
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [15:0]   scan_in,
    /* verilator lint_on UNUSEDSIGNAL */
    output logic [15:0]   scan_out,

    input  logic          req_valid,
    output logic          req_ready,
    input  logic [127:0]  req_data,

    output logic          fill_req_valid,
    input  logic          fill_req_ready,
    output logic [63:0]   fill_req_data,

    input  logic          fill_rsp_valid,
    output logic          fill_rsp_ready,
    input  logic [511:0]  fill_rsp_data,

    output logic          color_req_valid,
    input  logic          color_req_ready,
    output logic [191:0]  color_req_addr,
    output logic [3:0]    color_req_lanes,

    input  logic          color_rsp_valid,
    input  logic [255:0]  color_rsp_data,

    output logic          sample_valid,
    input  logic          sample_ready,
    output logic [511:0]  sample_data
);

    // Scan chains are stitched after placement
    assign scan_out = '0;

    // Reset pipeline
    logic pin_rst_n;
    logic intake_rst_n;
    logic cache_rst_n;
    logic decode_rst_n;
    logic tracker_rst_n;
    logic return_rst_n;
    logic crossbar_rst_n;

    tmu_reset_stage pin_reset (
        .clk      (clk),
        .rst_n_in (rst_n),
        .rst_n_out(pin_rst_n)
    );

    tmu_reset_stage intake_reset (
        .clk      (clk),
        .rst_n_in (pin_rst_n),
        .rst_n_out(intake_rst_n)
    );

    tmu_reset_stage cache_reset (
        .clk      (clk),
        .rst_n_in (pin_rst_n),
        .rst_n_out(cache_rst_n)
    );

    tmu_reset_stage decode_reset (
        .clk      (clk),
        .rst_n_in (pin_rst_n),
        .rst_n_out(decode_rst_n)
    );

    tmu_reset_stage tracker_reset (
        .clk      (clk),
        .rst_n_in (pin_rst_n),
        .rst_n_out(tracker_rst_n)
    );

    tmu_reset_stage return_reset (
        .clk      (clk),
        .rst_n_in (pin_rst_n),
        .rst_n_out(return_rst_n)
    );

    tmu_reset_stage crossbar_reset (
        .clk      (clk),
        .rst_n_in (pin_rst_n),
        .rst_n_out(crossbar_rst_n)
    );

    // Intake to cache
    logic         lookup_valid;
    logic         lookup_accepted;
    logic [6:0]   lookup_set;
    logic [30:0]  lookup_tag;
    logic [2:0]   lookup_desc;
    logic         lookup_null;
    logic [1:0]   lookup_samples;
    logic         lookup_color_64;
    logic [1:0]   lookup_px;
    logic [1:0]   lookup_py;
    logic [41:0]  lookup_line_address;
    logic [47:0]  lookup_color_base;
    logic [2:0]   desc_select;
    logic [23:0]  desc_row_pitch;
    logic [39:0]  desc_plane_stride;
    logic         invalidate_all;
    logic         fills_idle;
    logic         group_addressed;

    // Cache to decode
    logic         grp_valid;
    logic         grp_ready;
    logic         grp_null;
    logic [1:0]   grp_samples;
    logic         grp_color_64;
    logic [1:0]   grp_px;
    logic [1:0]   grp_py;
    logic [127:0] grp_mask;
    logic [47:0]  grp_color_base;
    logic [23:0]  grp_row_pitch;
    logic [39:0]  grp_plane_stride;

    // Decode to tracker
    logic            dec_valid;
    logic            dec_ready;
    logic            dec_null;
    logic            dec_color_64;
    logic [1:0]      dec_samples;
    logic [3:0]      dec_pair_count;
    logic [7:0][1:0] dec_pair_pixel;
    logic [7:0][2:0] dec_pair_fragment;
    logic [7:0]      dec_lane_valid;
    logic [7:0][2:0] dec_lane_pair;
    logic [47:0]     dec_color_base;
    logic [23:0]     dec_row_pitch;
    logic [39:0]     dec_plane_stride;

    // Tracker and return buffer
    logic            write_cycle;
    logic [7:0]      arrived_slot;
    logic            read_valid;
    logic [7:0]      read_slot;
    logic [1023:0]   read_data;

    // Tracker and crossbar
    logic            read_land;
    logic            select_load;
    logic [7:0]      select_lane_valid;
    logic [7:0][2:0] select_lane_pair;
    logic [7:0]      select_lane_high;
    logic            select_color_64;
    logic [1:0]      select_slot;
    logic            output_room;
    logic            cross_push;

    tmu_intake intake (
        .clk                (clk),
        .rst_n              (intake_rst_n),
        .scan_en            (scan_en),
        .req_valid          (req_valid),
        .req_ready          (req_ready),
        .req_data           (req_data),
        .lookup_valid       (lookup_valid),
        .lookup_accepted    (lookup_accepted),
        .lookup_set         (lookup_set),
        .lookup_tag         (lookup_tag),
        .lookup_desc        (lookup_desc),
        .lookup_null        (lookup_null),
        .lookup_samples     (lookup_samples),
        .lookup_color_64    (lookup_color_64),
        .lookup_px          (lookup_px),
        .lookup_py          (lookup_py),
        .lookup_line_address(lookup_line_address),
        .lookup_color_base  (lookup_color_base),
        .desc_select        (desc_select),
        .desc_row_pitch     (desc_row_pitch),
        .desc_plane_stride  (desc_plane_stride),
        .group_addressed    (group_addressed),
        .fills_idle         (fills_idle),
        .invalidate_all     (invalidate_all)
    );

    tmu_mask_cache mask_cache (
        .clk                (clk),
        .rst_n              (cache_rst_n),
        .scan_en            (scan_en),
        .lookup_valid       (lookup_valid),
        .lookup_accepted    (lookup_accepted),
        .lookup_set         (lookup_set),
        .lookup_tag         (lookup_tag),
        .lookup_desc        (lookup_desc),
        .lookup_null        (lookup_null),
        .lookup_samples     (lookup_samples),
        .lookup_color_64    (lookup_color_64),
        .lookup_px          (lookup_px),
        .lookup_py          (lookup_py),
        .lookup_line_address(lookup_line_address),
        .lookup_color_base  (lookup_color_base),
        .desc_select        (desc_select),
        .desc_row_pitch     (desc_row_pitch),
        .desc_plane_stride  (desc_plane_stride),
        .invalidate_all     (invalidate_all),
        .fills_idle         (fills_idle),
        .fill_req_valid     (fill_req_valid),
        .fill_req_ready     (fill_req_ready),
        .fill_req_data      (fill_req_data),
        .fill_rsp_valid     (fill_rsp_valid),
        .fill_rsp_ready     (fill_rsp_ready),
        .fill_rsp_data      (fill_rsp_data),
        .grp_valid          (grp_valid),
        .grp_ready          (grp_ready),
        .grp_null           (grp_null),
        .grp_samples        (grp_samples),
        .grp_color_64       (grp_color_64),
        .grp_px             (grp_px),
        .grp_py             (grp_py),
        .grp_mask           (grp_mask),
        .grp_color_base     (grp_color_base),
        .grp_row_pitch      (grp_row_pitch),
        .grp_plane_stride   (grp_plane_stride)
    );

    tmu_mask_decode mask_decode (
        .clk              (clk),
        .rst_n            (decode_rst_n),
        .scan_en          (scan_en),
        .grp_valid        (grp_valid),
        .grp_ready        (grp_ready),
        .grp_null         (grp_null),
        .grp_samples      (grp_samples),
        .grp_color_64     (grp_color_64),
        .grp_px           (grp_px),
        .grp_py           (grp_py),
        .grp_mask         (grp_mask),
        .grp_color_base   (grp_color_base),
        .grp_row_pitch    (grp_row_pitch),
        .grp_plane_stride (grp_plane_stride),
        .dec_valid        (dec_valid),
        .dec_ready        (dec_ready),
        .dec_null         (dec_null),
        .dec_color_64     (dec_color_64),
        .dec_samples      (dec_samples),
        .dec_pair_count   (dec_pair_count),
        .dec_pair_pixel   (dec_pair_pixel),
        .dec_pair_fragment(dec_pair_fragment),
        .dec_lane_valid   (dec_lane_valid),
        .dec_lane_pair    (dec_lane_pair),
        .dec_color_base   (dec_color_base),
        .dec_row_pitch    (dec_row_pitch),
        .dec_plane_stride (dec_plane_stride)
    );

    tmu_fetch_tracker #(
        .TRACKER_DEPTH(TRACKER_DEPTH)
    ) fetch_tracker (
        .clk              (clk),
        .rst_n            (tracker_rst_n),
        .scan_en          (scan_en),
        .dec_valid        (dec_valid),
        .dec_ready        (dec_ready),
        .dec_null         (dec_null),
        .dec_color_64     (dec_color_64),
        .dec_samples      (dec_samples),
        .dec_pair_count   (dec_pair_count),
        .dec_pair_pixel   (dec_pair_pixel),
        .dec_pair_fragment(dec_pair_fragment),
        .dec_lane_valid   (dec_lane_valid),
        .dec_lane_pair    (dec_lane_pair),
        .dec_color_base   (dec_color_base),
        .dec_row_pitch    (dec_row_pitch),
        .dec_plane_stride (dec_plane_stride),
        .group_addressed  (group_addressed),
        .color_req_valid  (color_req_valid),
        .color_req_ready  (color_req_ready),
        .color_req_addr   (color_req_addr),
        .color_req_lanes  (color_req_lanes),
        .color_rsp_valid  (color_rsp_valid),
        .write_cycle      (write_cycle),
        .arrived_slot     (arrived_slot),
        .read_valid       (read_valid),
        .read_slot        (read_slot),
        .read_land        (read_land),
        .select_load      (select_load),
        .select_lane_valid(select_lane_valid),
        .select_lane_pair (select_lane_pair),
        .select_lane_high (select_lane_high),
        .select_color_64  (select_color_64),
        .select_slot      (select_slot),
        .output_room      (output_room),
        .cross_push       (cross_push)
    );

    tmu_return_buffer return_buffer (
        .clk            (clk),
        .rst_n          (return_rst_n),
        .scan_en        (scan_en),
        .color_rsp_valid(color_rsp_valid),
        .color_rsp_data (color_rsp_data),
        .write_cycle    (write_cycle),
        .arrived_slot   (arrived_slot),
        .read_valid     (read_valid),
        .read_slot      (read_slot),
        .read_data      (read_data)
    );

    tmu_sample_crossbar sample_crossbar (
        .clk              (clk),
        .rst_n            (crossbar_rst_n),
        .scan_en          (scan_en),
        .read_data        (read_data),
        .read_land        (read_land),
        .select_load      (select_load),
        .select_lane_valid(select_lane_valid),
        .select_lane_pair (select_lane_pair),
        .select_lane_high (select_lane_high),
        .select_color_64  (select_color_64),
        .select_slot      (select_slot),
        .cross_push       (cross_push),
        .output_room      (output_room),
        .sample_valid     (sample_valid),
        .sample_ready     (sample_ready),
        .sample_data      (sample_data)
    );

endmodule
