// four-state run of the top's RTL: clocks and resets only, every other input held at a defined value
`timescale 1ns / 1ps

module four_state_bench;
    localparam real CORE_HALF = 7.1428 / 2.0;
    localparam real RX_HALF = 4.0;
    localparam real PCLK_HALF = 10.0;
    localparam real RESET_TIME = 400.0;
    localparam real RUN_TIME = 20000.0;

    logic core_clk = 1'b0;
    logic pclk = 1'b0;
    logic [3:0] rx_clk = '0;
    logic core_rst_n = 1'b0;
    logic presetn = 1'b0;
    logic [3:0] rx_rst_n = '0;

    logic [31:0] prdata;
    logic pready;
    logic pslverr;
    logic irq;
    logic rpt_valid;
    logic [63:0] rpt_data;
    logic [24:0] scan_out;

    lrx_top dut (
        .rx_clk0(rx_clk[0]), .rx_rst_n0(rx_rst_n[0]), .rx_data0('0), .rx_marker0(1'b0), .rx_valid0(1'b0),
        .rx_clk1(rx_clk[1]), .rx_rst_n1(rx_rst_n[1]), .rx_data1('0), .rx_marker1(1'b0), .rx_valid1(1'b0),
        .rx_clk2(rx_clk[2]), .rx_rst_n2(rx_rst_n[2]), .rx_data2('0), .rx_marker2(1'b0), .rx_valid2(1'b0),
        .rx_clk3(rx_clk[3]), .rx_rst_n3(rx_rst_n[3]), .rx_data3('0), .rx_marker3(1'b0), .rx_valid3(1'b0),
        .core_clk(core_clk),
        .core_rst_n(core_rst_n),
        .pclk(pclk),
        .presetn(presetn),
        .paddr('0),
        .psel(1'b0),
        .penable(1'b0),
        .pwrite(1'b0),
        .pwdata('0),
        .prdata(prdata),
        .pready(pready),
        .pslverr(pslverr),
        .irq(irq),
        .shot_trig(1'b0),
        .rpt_valid(rpt_valid),
        .rpt_ready(1'b1),
        .rpt_data(rpt_data),
        .scan_en(1'b0),
        .test_mode(1'b0),
        .scan_in('0),
        .scan_out(scan_out)
    );

    // clocks, the lanes at unrelated phases
    always #(CORE_HALF) core_clk = ~core_clk;
    always #(PCLK_HALF) pclk = ~pclk;
    for (genvar lane = 0; lane < 4; lane++) begin : g_rx_clock
        initial begin
            #(1.3 * lane + 0.4);
            forever #(RX_HALF) rx_clk[lane] = ~rx_clk[lane];
        end
    end

    // resets, released apart and off every clock edge
    initial begin
        #(RESET_TIME);
        core_rst_n = 1'b1;
        #13.1;
        presetn = 1'b1;
        for (int lane = 0; lane < 4; lane++) begin
            #5.3;
            rx_rst_n[lane] = 1'b1;
        end
    end

    // control outputs
    logic checking = 1'b0;
    int unknown_count = 0;
    realtime first_unknown = 0.0;
    string first_name = "";

    task automatic check(string name, logic value);
        if ($isunknown(value)) begin
            if (unknown_count == 0) begin
                first_unknown = $realtime;
                first_name = name;
                $display("%0.3f ns: %s is %b", $realtime, name, value);
            end
            unknown_count++;
        end
    endtask

    task automatic check_all();
        check("rpt_valid", rpt_valid);
        check("pready", pready);
        check("pslverr", pslverr);
        check("irq", irq);
    endtask

    always @(rpt_valid or pready or pslverr or irq) begin
        if (checking) begin
            #0 check_all();
        end
    end

    always @(posedge core_clk or posedge pclk) begin
        if (checking) begin
            check_all();
        end
    end

    initial begin
        #(RESET_TIME);
        checking = 1'b1;
        check_all();
        #(RUN_TIME);
        check_all();
        $display("data outputs with unknown bits at the end: prdata %0d, rpt_data %0d, scan_out %0d",
            $countbits(prdata, 1'bx, 1'bz), $countbits(rpt_data, 1'bx, 1'bz), $countbits(scan_out, 1'bx, 1'bz));
        if (unknown_count == 0) begin
            $display("FOUR STATE PASS: rpt_valid, pready, pslverr and irq known for %0.1f us after reset",
                RUN_TIME / 1000.0);
        end else begin
            $display("FOUR STATE FAIL: %0d unknown samples, the first of %s at %0.3f ns", unknown_count,
                first_name, first_unknown);
        end
        $finish;
    end
endmodule
