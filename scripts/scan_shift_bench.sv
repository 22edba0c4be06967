// scan shift through every chain of one level at 25 MHz

module scan_shift_bench #(
    parameter int CHAINS = 5,
    parameter int LONGEST = 1024
);
    localparam int STEPS = 2 * LONGEST + 64;

    logic test_clock = 1'b0;
    logic [CHAINS-1:0] scan_in = '0;
    logic [CHAINS-1:0] scan_out;
    logic [CHAINS-1:0] sent [STEPS];
    logic [CHAINS-1:0] seen [STEPS];
    int traced_length [CHAINS];
    int traced_inverted [CHAINS];

    scan_shift_dut dut (
        .test_clock(test_clock),
        .scan_in(scan_in),
        .scan_out(scan_out)
    );

    always #20 test_clock = ~test_clock;

    // chain list from the netlist trace
    task automatic read_chains();
        string path;
        string line;
        int file;
        int chain;
        int length;
        int inverted;
        if (!$value$plusargs("chains=%s", path)) begin
            $display("SCAN FAIL: no +chains= file");
            $finish;
        end
        file = $fopen(path, "r");
        if (file == 0) begin
            $display("SCAN FAIL: cannot read %s", path);
            $finish;
        end
        for (int index = 0; index < CHAINS; index++) begin
            if ($fgets(line, file) == 0 || $sscanf(line, "%d %d %d", chain, length, inverted) != 3 || chain != index) begin
                $display("SCAN FAIL: line %0d of %s is not chain %0d", index + 1, path, index);
                $finish;
            end
            traced_length[index] = length;
            traced_inverted[index] = inverted;
        end
        $fclose(file);
    endtask

    // 0011 through the whole chain first, then a pseudo-random stretch that fixes the length
    task automatic make_patterns();
        logic [15:0] lfsr;
        for (int chain = 0; chain < CHAINS; chain++) begin
            lfsr = 16'hace1 ^ 16'(chain * 16'h1b7);
            for (int step = 0; step < STEPS; step++) begin
                if (step < LONGEST + 32) begin
                    sent[step][chain] = step[1];
                end else begin
                    sent[step][chain] = lfsr[0];
                    lfsr = {lfsr[0] ^ lfsr[2] ^ lfsr[3] ^ lfsr[5], lfsr[15:1]};
                end
            end
        end
    endtask

    // The bit sent before edge s leaves a chain of n flops after edge s + n - 1.
    function automatic bit arrives_after(int chain, int length, bit inverted);
        for (int step = length - 1; step < STEPS; step++) begin
            if ((seen[step][chain] ^ inverted) != sent[step - length + 1][chain]) begin
                return 1'b0;
            end
        end
        return 1'b1;
    endfunction

    initial begin
        int failures;
        int measured;
        read_chains();
        make_patterns();

        for (int step = 0; step < STEPS; step++) begin
            scan_in = sent[step];
            @(posedge test_clock);
            @(negedge test_clock);
            seen[step] = scan_out;
        end

        failures = 0;
        for (int chain = 0; chain < CHAINS; chain++) begin
            measured = 0;
            for (int length = 1; length <= STEPS - 64 && measured == 0; length++) begin
                if (arrives_after(chain, length, traced_inverted[chain] != 0)) begin
                    measured = length;
                end
            end
            if (measured == traced_length[chain]) begin
                $display("chain %2d: %5d flops traced, %5d shifted, pattern intact", chain, traced_length[chain], measured);
            end else if (measured == 0) begin
                $display("chain %2d: %5d flops traced, pattern lost", chain, traced_length[chain]);
                failures++;
            end else begin
                $display("chain %2d: %5d flops traced, %5d shifted", chain, traced_length[chain], measured);
                failures++;
            end
        end
        if (failures == 0) begin
            $display("SCAN PASS: %0d chains", CHAINS);
        end else begin
            $display("SCAN FAIL: %0d of %0d chains", failures, CHAINS);
        end
        $finish;
    end
endmodule
