// Kogge-Stone adder written out as a prefix network.
module axc_solver_adder #(
    parameter int WIDTH = 32
) (
    input  logic [WIDTH-1:0] first,
    input  logic [WIDTH-1:0] second,
    input  logic             carry_in,
    output logic [WIDTH-1:0] sum,
    output logic             carry_out
);

    localparam int LEVELS = $clog2(WIDTH);

    logic [WIDTH-1:0] propagate_bit;
    logic [WIDTH-1:0] generate_level [LEVELS + 1];
    logic [WIDTH-1:0] propagate_level [LEVELS + 1];

    assign propagate_bit = first ^ second;
    assign generate_level[0] = (first & second) | {{(WIDTH - 1){1'b0}}, propagate_bit[0] & carry_in};
    assign propagate_level[0] = propagate_bit;

    for (genvar level = 0; level < LEVELS; level++) begin : prefix
        localparam int SPAN = 1 << level;

        assign generate_level[level + 1][SPAN-1:0] = generate_level[level][SPAN-1:0];
        assign propagate_level[level + 1][SPAN-1:0] = propagate_level[level][SPAN-1:0];
        assign generate_level[level + 1][WIDTH-1:SPAN] = generate_level[level][WIDTH-1:SPAN]
            | (propagate_level[level][WIDTH-1:SPAN] & generate_level[level][WIDTH-1-SPAN:0]);
        assign propagate_level[level + 1][WIDTH-1:SPAN] = propagate_level[level][WIDTH-1:SPAN]
            & propagate_level[level][WIDTH-1-SPAN:0];
    end

    assign sum = propagate_bit ^ {generate_level[LEVELS][WIDTH-2:0], carry_in};
    assign carry_out = generate_level[LEVELS][WIDTH-1];

endmodule
