// Shared EM fitter: window fetch from the four lanes, double-buffered store and reports.
// Windows are fetched lane by lane, word 7 first, into the half of the store
// that is not being fitted, while the starting components are picked from the
// arriving samples. A fit takes over the filled half and frees the other one,
// so the next window is fetched during the current fit. Results are written
// to the report FIFO while the next window is fitted.
module lrx_fitter (
    input  logic         core_clk,
    input  logic         core_rst_n,
    input  logic [3:0]   win_bank_ready,
    input  logic [23:0]  win_count,
    output logic [3:0]   win_rd_req,
    output logic [31:0]  win_rd_addr,
    input  logic [191:0] win_rd_data,
    input  logic [3:0]   win_rd_valid,
    output logic [3:0]   win_free,
    input  logic [11:0]  cfg_min_amp,
    output logic         rpt_wr_valid,
    output logic [63:0]  rpt_wr_data,
    input  logic         rpt_wr_ready,
    output logic         stat_fit,
    output logic [7:0]   perf_iter_max,
    output logic [11:0]  perf_fit_max
);

    // Lane input registers. The lanes are up to 1 mm away, so every lane signal is
    // registered before the lane select, and the selected word passes one more register.
    logic [3:0]   bank_ready_reg;
    logic [5:0]   count_reg [4];
    logic [47:0]  data_reg [4];
    logic [3:0]   valid_reg;
    logic [47:0]  word;
    logic         word_arrived;
    logic [1:0]   lane;
    logic [1:0]   lane_next;

    always_ff @(posedge core_clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            bank_ready_reg <= 4'd0;
            valid_reg <= 4'd0;
        end else begin
            bank_ready_reg <= win_bank_ready;
            valid_reg <= win_rd_valid;
        end
    end

    always_ff @(posedge core_clk) begin
        for (int index = 0; index < 4; index++) begin
            count_reg[index] <= win_count[6 * index +: 6];
            data_reg[index] <= win_rd_data[48 * index +: 48];
        end
    end

    // fetch
    typedef enum logic [1:0] {
        FETCH_SCAN,
        FETCH_READ,
        FETCH_WAIT,
        FETCH_NEXT
    } fetch_state_t;

    fetch_state_t fetch_state;
    logic [5:0]   bank_count;
    logic [4:0]   slot;
    logic [3:0]   words_requested;
    logic [3:0]   words_received;
    logic [1:0]   request_timer;
    logic [2:0]   holdoff [4];
    logic         fill_full;
    logic         fill_release;
    logic         init_done;
    logic [3:0]   request_next;
    logic [3:0]   free_next;
    logic [7:0]   address_next;

    // selected word
    always_ff @(posedge core_clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            word_arrived <= 1'b0;
        end else begin
            word_arrived <= valid_reg[lane] && fetch_state != FETCH_SCAN;
        end
    end

    always_ff @(posedge core_clk) begin
        word <= data_reg[lane];
    end

    // lane served next cycle
    always_comb begin
        lane_next = lane;
        if (fetch_state == FETCH_SCAN && !(!fill_full && bank_ready_reg[lane] && holdoff[lane] == 3'd0)) begin
            lane_next = lane + 2'd1;
        end
        if (fetch_state == FETCH_NEXT && 6'(slot) + 6'd1 >= bank_count) begin
            lane_next = lane + 2'd1;
        end
    end

    always_ff @(posedge core_clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            fetch_state <= FETCH_SCAN;
            lane <= 2'd0;
            bank_count <= 6'd0;
            slot <= 5'd0;
            words_requested <= 4'd0;
            words_received <= 4'd0;
            request_timer <= 2'd0;
            fill_full <= 1'b0;
            for (int index = 0; index < 4; index++) begin
                holdoff[index] <= 3'd0;
            end
        end else begin
            for (int index = 0; index < 4; index++) begin
                if (free_next[index]) begin
                    holdoff[index] <= 3'd4;
                end else if (holdoff[index] != 3'd0) begin
                    holdoff[index] <= holdoff[index] - 3'd1;
                end
            end
            if (fill_release) begin
                fill_full <= 1'b0;
            end
            if (word_arrived) begin
                words_received <= words_received + 4'd1;
            end
            request_timer <= request_timer + 2'd1;
            lane <= lane_next;

            case (fetch_state)
                FETCH_SCAN: begin
                    if (!fill_full && bank_ready_reg[lane] && holdoff[lane] == 3'd0) begin
                        bank_count <= count_reg[lane];
                        slot <= 5'd0;
                        words_requested <= 4'd0;
                        words_received <= 4'd0;
                        request_timer <= 2'd0;
                        fetch_state <= FETCH_READ;
                    end
                end
                FETCH_READ: begin
                    if (request_timer == 2'd0) begin
                        words_requested <= words_requested + 4'd1;
                        if (words_requested == 4'd7) begin
                            fetch_state <= FETCH_WAIT;
                        end
                    end
                end
                FETCH_WAIT: begin
                    if (init_done) begin
                        fill_full <= 1'b1;
                        fetch_state <= FETCH_NEXT;
                    end
                end
                FETCH_NEXT: begin
                    if (6'(slot) + 6'd1 >= bank_count) begin
                        fetch_state <= FETCH_SCAN;
                    end else if (!fill_full) begin
                        slot <= slot + 5'd1;
                        words_requested <= 4'd0;
                        words_received <= 4'd0;
                        request_timer <= 2'd0;
                        fetch_state <= FETCH_READ;
                    end
                end
                default: begin
                    fetch_state <= FETCH_SCAN;
                end
            endcase
        end
    end

    // lane output registers
    always_comb begin
        request_next = 4'd0;
        free_next = 4'd0;
        if (fetch_state == FETCH_READ && request_timer == 2'd0) begin
            request_next[lane] = 1'b1;
        end
        if (fetch_state == FETCH_NEXT && 6'(slot) + 6'd1 >= bank_count) begin
            free_next[lane] = 1'b1;
        end
    end

    assign address_next = {slot, ~words_requested[2:0]};

    always_ff @(posedge core_clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            win_rd_req <= 4'd0;
            win_free <= 4'd0;
            win_rd_addr <= 32'd0;
        end else begin
            win_rd_req <= request_next;
            win_free <= free_next;
            win_rd_addr <= {4{address_next}};
        end
    end

    // double-buffered store, the fill half is !fit_select and word 7 arrives first
    logic [39:0] store [2][8];
    // the peak fields of the header are not used by the fitter
    /* verilator lint_off UNUSEDSIGNAL */
    logic [63:0] fill_header;
    /* verilator lint_on UNUSEDSIGNAL */
    logic        fit_select;
    logic [2:0]  store_word;
    logic [39:0] unpack;
    logic [2:0]  unpack_count;
    logic        unpack_valid;

    assign store_word = ~words_received[2:0];

    // Header bytes are written through a constant-index loop. Yosys turns a variable
    // part-select write into an out-of-range part-select, which Verilator reads differently.
    always_ff @(posedge core_clk) begin
        if (word_arrived) begin
            store[!fit_select][store_word] <= word[39:0];
            for (int index = 0; index < 8; index++) begin
                if (store_word == 3'(index)) begin
                    fill_header[8 * index +: 8] <= word[47:40];
                end
            end
        end
    end

    // one sample a cycle into the start search, sample 3 of each word first
    always_ff @(posedge core_clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            unpack_count <= 3'd0;
        end else if (word_arrived) begin
            unpack_count <= 3'd4;
        end else if (unpack_count != 3'd0) begin
            unpack_count <= unpack_count - 3'd1;
        end
    end

    always_ff @(posedge core_clk) begin
        if (word_arrived) begin
            unpack <= word[39:0];
        end else begin
            unpack <= {unpack[29:0], 10'd0};
        end
    end

    assign unpack_valid = unpack_count != 3'd0;

    logic [10:0] fill_level;
    logic [3:0]  init_enable;
    logic [19:0] init_mean;
    logic [3:0]  init_peak_msb;

    // baseline rounded to whole codes, registered since the header is complete long before it is used
    always_ff @(posedge core_clk) begin
        fill_level <= 11'((13'(fill_header[33:22]) + 13'd2) >> 2);
    end

    lrx_fit_init u_init (
        .core_clk     (core_clk),
        .core_rst_n   (core_rst_n),
        .clear        (fetch_state == FETCH_READ && words_requested == 4'd0 && request_timer == 2'd0),
        .sample_valid (unpack_valid),
        .sample       (unpack[39:30]),
        .level        (fill_level),
        .done         (init_done),
        .enable       (init_enable),
        .mean         (init_mean),
        .peak_msb     (init_peak_msb)
    );

    // EM core
    logic        em_start;
    logic        em_start_ready;
    logic [3:0]  fit_enable;
    logic [3:0]  fit_peak_msb;
    logic [10:0] fit_level;
    logic [23:0] fit_tag;
    logic [4:0]  sample_index;
    logic [4:0]  sample_index_reg;
    logic [9:0]  sample_level;
    logic [9:0]  sample_raw;
    logic        iteration_start;
    logic        result_valid;
    logic [3:0]  result_enable;
    logic [63:0] result_mean;
    logic [47:0] result_amplitude;
    logic [31:0] result_width;
    logic        pending;
    logic        chained;
    logic        report_busy;
    logic        empty_window;
    logic        take_results;

    assign empty_window = fill_full && init_enable == 4'd0;
    logic result_pending_fit;

    // a start while the previous fit is still running needs a free report buffer for its results
    assign em_start = fill_full && !empty_window && em_start_ready && !pending
        && (!result_pending_fit || !report_busy);
    assign fill_release = em_start || empty_window;

    // started before the previous fit has given its results
    logic start_chained;

    assign start_chained = em_start && result_pending_fit && !result_valid;

    // The EM core reads the start positions straight from the search up to
    // five cycles after a start. The next window's fetch only begins with the
    // start, and its first maximum cannot replace a position any sooner.
    lrx_fit_em u_em (
        .core_clk         (core_clk),
        .core_rst_n       (core_rst_n),
        .start            (em_start),
        .start_ready      (em_start_ready),
        .init_enable      (fit_enable),
        .init_mean        (init_mean),
        .peak_msb         (fit_peak_msb),
        .sample_index     (sample_index),
        .sample_level     (sample_level),
        .iteration_start  (iteration_start),
        .result_valid     (result_valid),
        .result_enable    (result_enable),
        .result_mean      (result_mean),
        .result_amplitude (result_amplitude),
        .result_width     (result_width)
    );

    // header of the half being fitted, copied from the fill header at the start
    always_ff @(posedge core_clk) begin
        if (em_start) begin
            fit_level <= fill_level;
            fit_tag <= {fill_header[35:34], fill_header[21:14], fill_header[13:0]};
        end
        sample_index_reg <= sample_index;
        sample_level <= (11'(sample_raw) > fit_level) ? 10'(11'(sample_raw) - fit_level) : 10'd0;
    end

    assign sample_raw = store[fit_select][sample_index_reg[4:2]][10 * sample_index_reg[1:0] +: 10];

    always_ff @(posedge core_clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            fit_select <= 1'b0;
            fit_enable <= 4'd0;
            fit_peak_msb <= 4'd0;
            result_pending_fit <= 1'b0;
            chained <= 1'b0;
        end else begin
            if (em_start) begin
                fit_select <= !fit_select;
                fit_enable <= init_enable;
                fit_peak_msb <= init_peak_msb;
                result_pending_fit <= 1'b1;
                chained <= start_chained;
            end else if (result_valid) begin
                result_pending_fit <= chained;
                chained <= 1'b0;
            end
        end
    end

    // reports
    logic [3:0]  report_enable;
    logic [3:0]  report_qualify;
    logic [22:0] report_position [4];
    logic [47:0] report_amplitude;
    logic [31:0] report_width;
    logic [23:0] report_tag;
    logic [2:0]  report_count;
    logic [1:0]  report_component;
    logic [3:0]  qualify;
    logic        load_report;
    logic        send_report;
    logic        report_last;
    logic [1:0]  report_rank;
    logic [13:0] result_word;
    logic [22:0] result_start;
    logic [11:0] fit_timer;
    logic [11:0] finishing_timer;
    logic [11:0] report_timer;
    logic [7:0]  iteration_timer;
    logic        iteration_open;

    logic [11:0] elapsed;

    assign take_results = (result_valid || pending) && !report_busy;
    assign elapsed = !result_valid ? report_timer : chained ? finishing_timer : fit_timer;

    always_comb begin
        for (int index = 0; index < 4; index++) begin
            qualify[index] = result_enable[index]
                && result_amplitude[12 * index +: 12] >= cfg_min_amp;
        end
    end

    assign send_report = report_busy && report_qualify[report_component];
    assign load_report = send_report && (!rpt_wr_valid || rpt_wr_ready);

    always_comb begin
        report_last = 1'b1;
        report_rank = 2'd0;
        for (int index = 0; index < 4; index++) begin
            if (2'(index) > report_component && report_qualify[index]) begin
                report_last = 1'b0;
            end
            if (2'(index) < report_component && report_enable[index]) begin
                report_rank = report_rank + 2'd1;
            end
        end
    end

    // Report positions are summed as the results are taken, so only a select remains
    // between the component counter and the report register.
    assign result_word = chained ? report_tag[13:0] : fit_tag[13:0];
    assign result_start = {{9{result_word[13]}}, result_word} <<< 8;

    always_ff @(posedge core_clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            pending <= 1'b0;
            report_busy <= 1'b0;
            report_component <= 2'd0;
            report_qualify <= 4'd0;
            rpt_wr_valid <= 1'b0;
            stat_fit <= 1'b0;
            perf_iter_max <= 8'd0;
            perf_fit_max <= 12'd0;
            fit_timer <= 12'd0;
            report_timer <= 12'd0;
            iteration_timer <= 8'd0;
            iteration_open <= 1'b0;
        end else begin
            stat_fit <= result_valid || empty_window;

            if (take_results) begin
                pending <= 1'b0;
            end else if (result_valid) begin
                pending <= 1'b1;
            end

            if (take_results) begin
                report_busy <= qualify != 4'd0;
                report_qualify <= qualify;
                report_component <= 2'd0;
                if (qualify == 4'd0 && elapsed > perf_fit_max) begin
                    perf_fit_max <= elapsed;
                end
            end else if (report_busy && (!report_qualify[report_component] || load_report)) begin
                report_component <= report_component + 2'd1;
                if (load_report && report_last) begin
                    report_busy <= 1'b0;
                end
            end

            if (load_report) begin
                rpt_wr_valid <= 1'b1;
            end else if (rpt_wr_ready) begin
                rpt_wr_valid <= 1'b0;
            end

            // fit time from start to the last report
            if (em_start) begin
                fit_timer <= 12'd1;
            end else if (fit_timer != 12'hFFF) begin
                fit_timer <= fit_timer + 12'd1;
            end
            if (result_valid) begin
                report_timer <= chained ? finishing_timer : fit_timer;
            end else if (report_timer != 12'hFFF) begin
                report_timer <= report_timer + 12'd1;
            end
            if (rpt_wr_valid && rpt_wr_ready && rpt_wr_data[5] && report_timer > perf_fit_max) begin
                perf_fit_max <= report_timer;
            end

            // iteration length, counted only between the starts of one fit
            if (iteration_start || result_valid) begin
                iteration_timer <= 8'd1;
                if (iteration_open && iteration_timer > perf_iter_max) begin
                    perf_iter_max <= iteration_timer;
                end
            end else if (iteration_timer != 8'hFF) begin
                iteration_timer <= iteration_timer + 8'd1;
            end
            if (iteration_start) begin
                iteration_open <= 1'b1;
            end else if (result_valid) begin
                iteration_open <= 1'b0;
            end
        end
    end

    always_ff @(posedge core_clk) begin
        // A chained start is only taken with the report buffer idle, so the
        // finishing fit's tag can move into it at once.
        if (start_chained) begin
            report_tag <= fit_tag;
        end
        if (start_chained) begin
            finishing_timer <= fit_timer;
        end else begin
            finishing_timer <= finishing_timer + 12'd1;
        end
        if (take_results) begin
            report_enable <= result_enable;
            for (int index = 0; index < 4; index++) begin
                report_position[index] <= result_start + ((23'(result_mean[16 * index +: 16]) + 23'd16) >> 5);
            end
            report_amplitude <= result_amplitude;
            report_width <= result_width;
            if (!chained) begin
                report_tag <= fit_tag;
            end
            report_count <= 3'(result_enable[0]) + 3'(result_enable[1]) + 3'(result_enable[2]) + 3'(result_enable[3]);
        end
        if (load_report) begin
            rpt_wr_data <= {report_tag[23:22], report_tag[21:14],
                            report_position[report_component],
                            report_amplitude[12 * report_component +: 12],
                            report_width[8 * report_component +: 8],
                            report_rank, report_count, report_last, 5'd0};
        end
    end

endmodule
