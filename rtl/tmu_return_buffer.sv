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

    // Return register and staging
    logic         return_valid;
    logic [7:0]   return_slot;
    logic [255:0] return_data;
    logic         staged_valid;
    logic [7:0]   staged_slot;
    logic [255:0] staged_data;
    logic         stage_load;

    assign stage_load = return_valid & ~write_cycle;

    // Alternate write and read cycles, and number arriving beats
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            write_cycle <= 1'b0;
            arrived_slot <= '0;
            return_valid <= 1'b0;
            staged_valid <= 1'b0;
        end else begin
            write_cycle <= ~write_cycle;
            if (color_rsp_valid) begin
                arrived_slot <= arrived_slot + 1'b1;
            end
            return_valid <= color_rsp_valid;
            staged_valid <= stage_load;
        end
    end

    always_ff @(posedge clk) begin
        if (color_rsp_valid) begin
            return_slot <= arrived_slot;
        end
        if (stage_load) begin
            staged_slot <= return_slot;
        end
    end

    logic return_clk;
    logic staged_clk;

    tmu_clock_gate return_gate (
        .clk        (clk),
        .enable     (color_rsp_valid),
        .test_enable(scan_en),
        .gated_clk  (return_clk)
    );

    tmu_clock_gate staged_gate (
        .clk        (clk),
        .enable     (stage_load),
        .test_enable(scan_en),
        .gated_clk  (staged_clk)
    );

    always_ff @(posedge return_clk) begin
        return_data <= color_rsp_data;
    end

    always_ff @(posedge staged_clk) begin
        staged_data <= return_data;
    end

    // Rows of a read; SRAMs below the first slot's take the next row
    logic [3:0] read_wrap;

    assign read_wrap = {1'b0, read_slot[1:0] == 2'd3, read_slot[1], read_slot[1:0] != 2'd0};

    // Write up to two beats in write cycles, read all four SRAMs in read cycles
    for (genvar m = 0; m < 4; m++) begin : srams
        logic         take_return;
        logic         take_staged;
        logic         chip_enable;
        logic         write_enable;
        logic [5:0]   read_row;
        logic [5:0]   address;
        logic [255:0] write_data;

        assign take_return = write_cycle & return_valid & (return_slot[1:0] == 2'(m));
        assign take_staged = write_cycle & staged_valid & (staged_slot[1:0] == 2'(m));
        assign read_row = read_slot[7:2] + 6'(read_wrap[m]);
        assign chip_enable = take_return | take_staged | (~write_cycle & read_valid);
        assign write_enable = write_cycle;
        assign address = write_cycle ? (take_return ? return_slot[7:2] : staged_slot[7:2]) : read_row;
        assign write_data = take_return ? return_data : staged_data;

        tmu_sram_return sram (
            .clk         (clk),
            .chip_enable (chip_enable),
            .write_enable(write_enable),
            .address     (address),
            .write_data  (write_data),
            .read_data   (read_data[256*m +: 256])
        );
    end

endmodule
