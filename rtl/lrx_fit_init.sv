// Starting components: the four largest local maxima of a window, searched from sample 31 down
module lrx_fit_init (
    input  logic        core_clk,
    input  logic        core_rst_n,
    input  logic        clear,
    input  logic        sample_valid,
    input  logic [9:0]  sample,
    input  logic [10:0] level,
    output logic        done,
    output logic [3:0]  enable,
    output logic [19:0] mean,
    output logic [3:0]  peak_msb
);

    logic [4:0]  index;
    logic [9:0]  previous;
    logic [9:0]  before_previous;
    logic        flush;
    logic        finish;
    logic [9:0]  amplitude [4];
    logic [4:0]  position [4];
    logic [2:0]  count;

    // Candidate at the previous sample, position 32 - index, or at 0 in the
    // flush cycle. A maximum is above the sample below it and not below the
    // sample above it.
    logic        candidate;
    logic [9:0]  candidate_amplitude;
    logic [4:0]  candidate_position;

    always_comb begin
        if (flush) begin
            candidate = previous >= before_previous;
            candidate_amplitude = previous;
            candidate_position = 5'd0;
        end else begin
            candidate = sample_valid && index != 5'd0
                && (index == 5'd1 || previous >= before_previous) && previous > sample;
            candidate_amplitude = previous;
            candidate_position = 5'd0 - index;
        end
    end

    // Weakest entry, the lower index on ties. It is registered, which is safe
    // because two neighbouring samples are never both maxima, so candidates
    // are at least two cycles apart.
    logic [1:0] weak_low;
    logic [1:0] weak_high;
    logic [1:0] weakest;

    assign weak_low = (amplitude[1] < amplitude[0]) ? 2'd1 : 2'd0;
    assign weak_high = (amplitude[3] < amplitude[2]) ? 2'd3 : 2'd2;

    always_ff @(posedge core_clk) begin
        weakest <= (amplitude[weak_high] < amplitude[weak_low]) ? weak_high : weak_low;
    end

    always_ff @(posedge core_clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            index <= 5'd0;
            flush <= 1'b0;
            finish <= 1'b0;
            count <= 3'd0;
        end else begin
            flush <= sample_valid && index == 5'd31;
            finish <= flush;
            if (clear) begin
                index <= 5'd0;
                count <= 3'd0;
            end else begin
                if (sample_valid) begin
                    index <= index + 5'd1;
                end
                if (candidate && count != 3'd4) begin
                    count <= count + 3'd1;
                end
            end
        end
    end

    always_ff @(posedge core_clk) begin
        if (sample_valid) begin
            previous <= sample;
            before_previous <= previous;
        end
        if (candidate) begin
            if (count != 3'd4) begin
                amplitude[count[1:0]] <= candidate_amplitude;
                position[count[1:0]] <= candidate_position;
            end else if (candidate_amplitude > amplitude[weakest]) begin
                for (int slot = 0; slot < 3; slot++) begin
                    if (2'(slot) >= weakest) begin
                        amplitude[slot] <= amplitude[slot + 1];
                        position[slot] <= position[slot + 1];
                    end
                end
                amplitude[3] <= candidate_amplitude;
                position[3] <= candidate_position;
            end
        end
    end

    // Pruning against the highest maximum. The highest one found is never
    // replaced, so a running maximum of the candidates gives it.
    logic [9:0]         highest;
    logic               settle;
    logic signed [11:0] peak_signed;
    logic [9:0]         peak;
    logic [11:0]        level_plus_2;
    logic [13:0]        level_times_7;
    logic [11:0]        scaled_level;
    logic [11:0]        keep_level;
    logic [11:0]        keep_level_reg;
    logic [3:0]         keep;
    logic [3:0]         peak_point;

    always_ff @(posedge core_clk) begin
        if (clear) begin
            highest <= 10'd0;
        end else if (candidate && candidate_amplitude > highest) begin
            highest <= candidate_amplitude;
        end
    end

    // The level that a maximum must reach, level + max(2, peak / 8), is
    // formed as max(level + 2, (7 level + highest) / 8) from terms of the
    // level registered ahead, which takes the subtraction off the path. The
    // level is complete many cycles before the flush.
    always_ff @(posedge core_clk) begin
        level_plus_2 <= 12'(level) + 12'd2;
        level_times_7 <= (14'(level) << 3) - 14'(level);
        keep_level_reg <= keep_level;
    end

    always_comb begin
        peak_signed = 12'(highest) - 12'(level);
        peak = (peak_signed < 0) ? 10'd0 : peak_signed[9:0];
        scaled_level = 12'((level_times_7 + 14'(highest)) >> 3);
        keep_level = (scaled_level > level_plus_2) ? scaled_level : level_plus_2;
        for (int slot = 0; slot < 4; slot++) begin
            keep[slot] = 3'(slot) < count && 12'(amplitude[slot]) >= keep_level_reg;
        end
        peak_point = 4'd0;
        for (int bit_index = 0; bit_index < 10; bit_index++) begin
            if (peak[bit_index]) begin
                peak_point = 4'(bit_index);
            end
        end
    end

    always_ff @(posedge core_clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            settle <= 1'b0;
            done <= 1'b0;
            enable <= 4'd0;
            peak_msb <= 4'd0;
        end else begin
            settle <= finish;
            done <= settle;
            if (finish) begin
                peak_msb <= peak_point;
            end
            if (settle) begin
                enable <= {keep[0], keep[1], keep[2], keep[3]};
            end
        end
    end

    // Entries are kept in the order found, so component k is entry 3 - k and
    // the components run in ascending position. The positions hold until the
    // next window's search is cleared.
    assign mean = {position[0], position[1], position[2], position[3]};

endmodule
