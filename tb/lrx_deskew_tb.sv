// Testbench of the deskew control alone, on a stimulus file written by scripts/deskew_random.py
`timescale 1ns/1ps
module lrx_deskew_tb;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #1 clk = ~clk;

  logic        shot_trig = 1'b0;
  logic [3:0]  mark_ready;
  logic [3:0]  mark_release;
  logic [3:0]  mark_drop;
  logic [15:0] shot_code;
  logic [7:0]  shot_seq;
  logic [3:0]  lane_enable = 4'hF;
  logic [15:0] marker_wait = 16'h1000;
  logic        cfg_valid = 1'b1;
  logic        code_write = 1'b0;
  logic [7:0]  code_write_addr = '0;
  logic [7:0]  code_next;
  logic        code_armed;
  logic        tpl_req;
  logic [7:0]  tpl_addr;
  logic        tpl_valid;
  logic [15:0] tpl_code;
  logic        stat_skew_fault;
  logic        stat_queue_overflow;
  logic [2:0]  stat_no_shot;
  logic        stat_missing_marker;

  lrx_deskew dut (
    .clk                 (clk),
    .rst_n               (rst_n),
    .shot_trig           (shot_trig),
    .mark_ready          (mark_ready),
    .mark_release        (mark_release),
    .mark_drop           (mark_drop),
    .shot_code           (shot_code),
    .shot_seq            (shot_seq),
    .lane_enable         (lane_enable),
    .marker_wait         (marker_wait),
    .cfg_valid           (cfg_valid),
    .code_write          (code_write),
    .code_write_addr     (code_write_addr),
    .code_next           (code_next),
    .code_armed          (code_armed),
    .tpl_req             (tpl_req),
    .tpl_addr            (tpl_addr),
    .tpl_valid           (tpl_valid),
    .tpl_code            (tpl_code),
    .stat_skew_fault     (stat_skew_fault),
    .stat_queue_overflow (stat_queue_overflow),
    .stat_no_shot        (stat_no_shot),
    .stat_missing_marker (stat_missing_marker)
  );

  // template store
  // The code follows its read by three cycles, as in lrx_templates, and is 0xC0 above the address.
  logic [2:0] template_stage = '0;
  logic [7:0] template_address [3];

  always_ff @(posedge clk) begin
    template_stage      <= {template_stage[1:0], tpl_req};
    template_address[0] <= tpl_addr;
    template_address[1] <= template_address[0];
    template_address[2] <= template_address[1];
  end

  assign tpl_valid = template_stage[2];
  assign tpl_code  = {8'hC0, template_address[2]};

  // stimulus
  int         trigger_cycles [$];
  int         marker_cycles [4][$];
  int         marker_edges [4][$];
  int         enable_cycles [$];
  logic [3:0] enable_values [$];
  int         arm_cycle = -1;
  logic [7:0] arm_address = '0;
  int         end_cycle = -1;

  task automatic read_stimulus();
    string path;
    string key;
    int    file;
    int    count;
    int    first;
    int    second;
    int    third;

    if (!$value$plusargs("in=%s", path)) $fatal(1, "no stimulus file (+in=FILE)");
    file = $fopen(path, "r");
    if (file == 0) $fatal(1, "cannot open %s", path);

    while (!$feof(file)) begin
      count = $fscanf(file, "%s %d %d %d\n", key, first, second, third);
      if (count < 0) break;
      if (count != 4) $fatal(1, "unreadable line in %s", path);
      case (key)
        "mw":   marker_wait = first[15:0];
        "end":  end_cycle = first;
        "edge": trigger_cycles.push_back(first);
        "arm": begin
          arm_cycle   = first;
          arm_address = second[7:0];
        end
        "mk": begin
          if (first < 0 || first > 3) $fatal(1, "no lane %0d in %s", first, path);
          if (marker_cycles[first].size() != 0 && second <= marker_cycles[first][$])
            $fatal(1, "markers of lane %0d out of order in %s", first, path);
          marker_cycles[first].push_back(second);
          marker_edges[first].push_back(third);
        end
        "en": begin
          enable_cycles.push_back(first);
          enable_values.push_back(second[3:0]);
        end
        default: $fatal(1, "unknown line '%s' in %s", key, path);
      endcase
    end
    $fclose(file);

    if (end_cycle < 0 || arm_cycle < 0) $fatal(1, "no end or arm line in %s", path);
  endtask

  // inputs change on the falling edge
  int cycle = 0;

  always @(posedge clk) cycle <= cycle + 1;

  always @(negedge clk) begin
    shot_trig  <= 1'b0;
    code_write <= 1'b0;
    foreach (trigger_cycles[index]) begin
      if (cycle >= trigger_cycles[index] && cycle < trigger_cycles[index] + 2) shot_trig <= 1'b1;
    end
    if (cycle == arm_cycle) begin
      code_write      <= 1'b1;
      code_write_addr <= arm_address;
    end
    foreach (enable_cycles[index]) begin
      if (cycle == enable_cycles[index]) begin
        lane_enable <= enable_values[index];
        $display("%6d LANE_ENABLE %b", cycle, enable_values[index]);
      end
    end
  end

  // trigger edges
  // The bench numbers the edges with its own copy of the two trigger registers of the specification,
  // and an edge is taken when code_armed is 1 on that cycle.
  logic trigger_sample;
  logic trigger_previous;
  int   edge_count = 0;
  int   taken_count = 0;
  int   first_taken_edge = -1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      trigger_sample   <= 1'b1;
      trigger_previous <= 1'b1;
    end else begin
      trigger_sample   <= shot_trig;
      trigger_previous <= trigger_sample;
    end
  end

  always @(posedge clk) begin
    if (rst_n && trigger_sample && !trigger_previous) begin
      if (cfg_valid && code_armed) begin
        $display("%6d edge %0d taken", cycle, edge_count);
        if (first_taken_edge < 0) first_taken_edge = edge_count;
        taken_count++;
      end else begin
        $display("%6d edge %0d not taken", cycle, edge_count);
      end
      edge_count++;
    end
  end

  // lane handshake
  // Each lane's stages as in the design: the top's lane port on the way out, the lane's input register,
  // its mark_ready register and the lane port on the way back. The code and sequence number reach the
  // lane's input register directly.
  logic [3:0]  port_release = '0;
  logic [3:0]  port_drop = '0;
  logic [3:0]  input_release = '0;
  logic [3:0]  input_drop = '0;
  logic [3:0]  lane_ready = '0;
  logic [15:0] input_code [4];
  logic [7:0]  input_seq [4];
  int          held_edge [4];
  int          next_marker [4] = '{0, 0, 0, 0};

  always_ff @(posedge clk) begin
    mark_ready    <= lane_ready;
    port_release  <= mark_release;
    port_drop     <= mark_drop;
    input_release <= port_release;
    input_drop    <= port_drop;
    for (int lane = 0; lane < 4; lane++) begin
      input_code[lane] <= shot_code;
      input_seq[lane]  <= shot_seq;
    end
  end

  // releases against the edges of their markers
  int releases = 0;
  int misaligned = 0;
  int unexpected = 0;

  always @(posedge clk) begin
    if (rst_n) begin
      for (int lane = 0; lane < 4; lane++) begin
        automatic int          expected_seq = held_edge[lane] - first_taken_edge;
        automatic logic [15:0] expected_code = {8'hC0, arm_address + expected_seq[7:0]};

        if (lane_ready[lane] && input_release[lane]) begin
          lane_ready[lane] <= 1'b0;
          releases++;
          if (first_taken_edge < 0 || expected_seq < 0) begin
            misaligned++;
            $display("%6d lane %0d release seq %0d code %h, marker of edge %0d, MISALIGNED, edge not taken",
                     cycle, lane, input_seq[lane], input_code[lane], held_edge[lane]);
          end else if (input_seq[lane] != expected_seq[7:0] || input_code[lane] != expected_code) begin
            misaligned++;
            $display("%6d lane %0d release seq %0d code %h, marker of edge %0d, MISALIGNED, expected seq %0d code %h",
                     cycle, lane, input_seq[lane], input_code[lane], held_edge[lane], expected_seq, expected_code);
          end else begin
            $display("%6d lane %0d release seq %0d code %h, marker of edge %0d, ok",
                     cycle, lane, input_seq[lane], input_code[lane], held_edge[lane]);
          end
        end else if (lane_ready[lane] && input_drop[lane]) begin
          lane_ready[lane] <= 1'b0;
          $display("%6d lane %0d drop, marker of edge %0d", cycle, lane, held_edge[lane]);
        end else if (input_release[lane]) begin
          unexpected++;
          $display("%6d lane %0d UNEXPECTED release without a marker", cycle, lane);
        end else if (input_drop[lane]) begin
          unexpected++;
          $display("%6d lane %0d UNEXPECTED drop without a marker", cycle, lane);
        end else if (!lane_ready[lane] && next_marker[lane] < marker_cycles[lane].size()
                     && marker_cycles[lane][next_marker[lane]] <= cycle) begin
          lane_ready[lane] <= 1'b1;
          held_edge[lane]  = marker_edges[lane][next_marker[lane]];
          next_marker[lane]++;
        end
      end
    end
  end

  // status pulses
  int skew_faults = 0;
  int queue_overflows = 0;
  int markers_no_shot = 0;
  int missing_markers = 0;

  always @(posedge clk) begin
    if (rst_n) begin
      if (stat_skew_fault) begin
        skew_faults++;
        $display("%6d SKEW_FAULTS +1", cycle);
      end
      if (stat_queue_overflow) begin
        queue_overflows++;
        $display("%6d QUEUE_OVERFLOWS +1", cycle);
      end
      if (stat_no_shot != 3'd0) begin
        markers_no_shot += int'(stat_no_shot);
        $display("%6d MARKERS_NO_SHOT +%0d", cycle, stat_no_shot);
      end
      if (stat_missing_marker) begin
        missing_markers++;
        $display("%6d MISSING_MARKERS +1", cycle);
      end
    end
  end

  // run
  initial begin
    int unshown;

    read_stimulus();
    repeat (3) @(posedge clk);
    @(negedge clk) rst_n = 1'b1;
    while (cycle < end_cycle) @(posedge clk);

    // A marker still held or never shown means that the lane's later markers were stalled.
    unshown = 0;
    for (int lane = 0; lane < 4; lane++) begin
      unshown += marker_cycles[lane].size() - next_marker[lane] + int'(lane_ready[lane]);
    end
    $display("SUMMARY edges %0d taken %0d releases %0d misaligned %0d unexpected %0d unshown %0d SKEW_FAULTS %0d QUEUE_OVERFLOWS %0d MARKERS_NO_SHOT %0d MISSING_MARKERS %0d",
             edge_count, taken_count, releases, misaligned, unexpected, unshown,
             skew_faults, queue_overflows, markers_no_shot, missing_markers);
    $finish;
  end

endmodule
