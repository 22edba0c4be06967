// Unsigned 16 x 16 multiplier in two pipeline stages
// The product's next value is an output too, so that a user can register a
// select of it with the product's own timing.
module lrx_fit_mult (
    input  logic        core_clk,
    input  logic        core_rst_n,
    input  logic        valid,
    input  logic [15:0] operand_a,
    input  logic [15:0] operand_b,
    output logic [31:0] product,
    output logic [31:0] product_next
);

    // partial products and carry-save tree
    logic [31:0] rows [44];

    always_comb begin
        for (int row = 0; row < 16; row++) begin
            rows[row] = operand_b[row] ? 32'(operand_a) << row : 32'd0;
        end
        // Each step takes the three oldest rows and appends their sum and
        // carry, which gives a Wallace tree of six levels.
        for (int step = 0; step < 14; step++) begin
            rows[16 + 2 * step] = rows[3 * step] ^ rows[3 * step + 1] ^ rows[3 * step + 2];
            rows[17 + 2 * step] = ((rows[3 * step] & rows[3 * step + 1])
                | (rows[3 * step] & rows[3 * step + 2])
                | (rows[3 * step + 1] & rows[3 * step + 2])) << 1;
        end
    end

    logic [31:0] sum_row;
    logic [31:0] carry_row;
    logic        rows_valid;

    always_ff @(posedge core_clk) begin
        sum_row <= rows[42];
        carry_row <= rows[43];
    end

    always_ff @(posedge core_clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            rows_valid <= 1'b0;
        end else begin
            rows_valid <= valid;
        end
    end

    // final add; the product holds until the next valid operands arrive
    logic [31:0] total;

    lrx_fit_adder #(.WIDTH(32)) u_adder (
        .augend   (sum_row),
        .addend   (carry_row),
        .carry_in (1'b0),
        .sum      (total)
    );

    assign product_next = rows_valid ? total : product;

    always_ff @(posedge core_clk) begin
        product <= product_next;
    end

endmodule
