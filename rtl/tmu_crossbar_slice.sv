// Crossbar bit slice

module tmu_crossbar_slice (
    input  logic [15:0]      source,
    input  logic [3:0]       rotate,
    input  logic [7:0][7:0]  select,
    output logic [7:0]       lane
);

    // Take the group's two beats out of the four SRAM words
    logic [3:0] rotate_next;
    logic [7:0] pair;

    assign rotate_next = {rotate[2:0], rotate[3]};

    for (genvar c = 0; c < 4; c++) begin : colors
        logic [3:0] word;

        assign word = {source[12 + c], source[8 + c], source[4 + c], source[c]};
        assign pair[c] = |(rotate & word);
        assign pair[4 + c] = |(rotate_next & word);
    end

    // Give each lane its pair
    for (genvar k = 0; k < 8; k++) begin : lanes
        assign lane[k] = |(select[k] & pair);
    end

endmodule
