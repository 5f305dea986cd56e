// Crossbar bit slice

module tmu_crossbar_slice (
    input  logic [15:0]      source,
    input  logic [7:0][3:0]  select,
    input  logic [7:0]       enable,
    output logic [7:0]       lane
);

    for (genvar k = 0; k < 8; k++) begin : lanes
        logic [3:0] index;

        assign index = select[k];
        assign lane[k] = enable[k] & source[index];
    end

endmodule
