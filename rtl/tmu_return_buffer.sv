// Color return buffer

module tmu_return_buffer (
    input  logic          clk,
    input  logic          rst_n,
    input  logic          scan_en,

    input  logic          color_rsp_valid,
    input  logic [255:0]  color_rsp_data,

    output logic          write_cycle,
    output logic [7:0]    arrived_slot,
    input  logic          read_valid,
    input  logic [7:0]    read_slot,
    output logic [1023:0] read_data
);

    // Return registers by slot parity. Consecutive beats never share one, so a beat
    // waits in its register for the next write cycle and needs no staging copy.
    logic         even_valid;
    logic [7:1]   even_slot;
    logic [255:0] even_data;
    logic         odd_valid;
    logic [7:1]   odd_slot;
    logic [255:0] odd_data;
    logic         even_arrive;
    logic         odd_arrive;

    assign even_arrive = color_rsp_valid & ~arrived_slot[0];
    assign odd_arrive = color_rsp_valid & arrived_slot[0];

    // Alternate write and read cycles, and number arriving beats
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            write_cycle <= 1'b0;
            arrived_slot <= '0;
            even_valid <= 1'b0;
            odd_valid <= 1'b0;
        end else begin
            write_cycle <= ~write_cycle;
            if (color_rsp_valid) begin
                arrived_slot <= arrived_slot + 1'b1;
            end
            even_valid <= even_arrive | (even_valid & ~write_cycle);
            odd_valid <= odd_arrive | (odd_valid & ~write_cycle);
        end
    end

    logic even_clk;
    logic odd_clk;

    tmu_clock_gate even_gate (
        .clk        (clk),
        .enable     (even_arrive),
        .test_enable(scan_en),
        .gated_clk  (even_clk)
    );

    tmu_clock_gate odd_gate (
        .clk        (clk),
        .enable     (odd_arrive),
        .test_enable(scan_en),
        .gated_clk  (odd_clk)
    );

    always_ff @(posedge even_clk) begin
        even_slot <= arrived_slot[7:1];
        even_data <= color_rsp_data;
    end

    always_ff @(posedge odd_clk) begin
        odd_slot <= arrived_slot[7:1];
        odd_data <= color_rsp_data;
    end

    // Find each SRAM's row of a read; SRAMs below the first slot's take the next row
    logic [3:0] read_wrap;

    assign read_wrap = {1'b0, read_slot[1:0] == 2'd3, read_slot[1], read_slot[1:0] != 2'd0};

    // Write up to two beats in write cycles, read all four SRAMs in read cycles
    for (genvar m = 0; m < 4; m++) begin : srams
        logic         beat_valid;
        logic [7:1]   beat_slot;
        logic [255:0] beat_data;
        logic         take_beat;
        logic         chip_enable;
        logic         write_enable;
        logic [5:0]   read_row;
        logic [5:0]   address;

        assign beat_valid = (m % 2 == 1) ? odd_valid : even_valid;
        assign beat_slot = (m % 2 == 1) ? odd_slot : even_slot;
        assign beat_data = (m % 2 == 1) ? odd_data : even_data;
        assign take_beat = write_cycle & beat_valid & (beat_slot[1] == 1'(m / 2));
        assign read_row = read_slot[7:2] + 6'(read_wrap[m]);
        assign chip_enable = take_beat | (~write_cycle & read_valid);
        assign write_enable = write_cycle;
        assign address = write_cycle ? beat_slot[7:2] : read_row;

        tmu_sram_return sram (
            .clk         (clk),
            .chip_enable (chip_enable),
            .write_enable(write_enable),
            .address     (address),
            .write_data  (beat_data),
            .read_data   (read_data[256*m +: 256])
        );
    end

endmodule
