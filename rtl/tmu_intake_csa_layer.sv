// Carry-save adder layer

module tmu_intake_csa_layer #(
    parameter  int WIDTH    = 48,
    parameter  int ROWS     = 3,
    localparam int OUT_ROWS = 2 * (ROWS / 3) + ROWS % 3
) (
    input  logic [ROWS-1:0][WIDTH-1:0]     rows_in,
    output logic [OUT_ROWS-1:0][WIDTH-1:0] rows_out
);

    // Compress each group of three rows to a sum and a carry row
    for (genvar g = 0; g < ROWS / 3; g++) begin : compress
        logic [WIDTH-1:0] first;
        logic [WIDTH-1:0] second;
        logic [WIDTH-1:0] third;
        logic [WIDTH-2:0] majority;

        assign first = rows_in[3 * g];
        assign second = rows_in[3 * g + 1];
        assign third = rows_in[3 * g + 2];
        // Drop the top carry, since the sum is taken modulo 2^WIDTH
        assign majority = (first[WIDTH-2:0] & second[WIDTH-2:0]) | (first[WIDTH-2:0] & third[WIDTH-2:0]) | (second[WIDTH-2:0] & third[WIDTH-2:0]);
        assign rows_out[2 * g] = first ^ second ^ third;
        assign rows_out[2 * g + 1] = {majority, 1'b0};
    end

    // Pass leftover rows
    for (genvar r = 0; r < ROWS % 3; r++) begin : pass
        assign rows_out[2 * (ROWS / 3) + r] = rows_in[3 * (ROWS / 3) + r];
    end

endmodule
