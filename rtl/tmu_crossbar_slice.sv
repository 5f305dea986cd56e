// Crossbar bit slice

module tmu_crossbar_slice (
    input  logic [15:0]      source,
    input  logic [7:0][3:0]  select,
    input  logic [7:0]       enable,
    output logic [7:0]       lane
);

    always_comb begin
        for (int k = 0; k < 8; k++) begin
            lane[k] = enable[k] & source[select[k]];
        end
    end

endmodule
