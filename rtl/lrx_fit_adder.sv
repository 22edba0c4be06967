// Parallel-prefix (Kogge-Stone) adder for the fitter's one-cycle sums
module lrx_fit_adder #(
    parameter int WIDTH = 32
) (
    input  logic [WIDTH-1:0] augend,
    input  logic [WIDTH-1:0] addend,
    input  logic             carry_in,
    output logic [WIDTH-1:0] sum
);

    // The prefix tree is written out because a plain add is mapped to a
    // ripple chain that is too slow for the accumulate loop at 140 MHz.
    // Five levels cover every width up to 32 bits.
    localparam int LEVELS = 5;

    logic [WIDTH-1:0] propagate;
    logic [WIDTH-1:0] group_generate [LEVELS + 1];
    logic [WIDTH-1:0] group_propagate [LEVELS + 1];

    assign propagate = augend ^ addend;
    assign group_generate[0] = (augend & addend) | WIDTH'(propagate[0] & carry_in);
    assign group_propagate[0] = propagate;

    for (genvar level = 0; level < LEVELS; level++) begin : g_level
        localparam int SPAN = 1 << level;

        assign group_generate[level + 1] = group_generate[level]
            | (group_propagate[level] & (group_generate[level] << SPAN));
        assign group_propagate[level + 1] = group_propagate[level]
            & ((group_propagate[level] << SPAN) | WIDTH'((1 << SPAN) - 1));
    end

    assign sum = propagate ^ {group_generate[LEVELS][WIDTH-2:0], carry_in};

endmodule
