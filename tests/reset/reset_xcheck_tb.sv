`timescale 1ns / 1ps

module reset_xcheck_tb;

  import graphcut_pkg::*;

  localparam real PERIOD_NS = 12.0;
  localparam int RESET_EDGES = 8;
  localparam int PARTITION_SETTLE_EDGES = 6;
  localparam int READY_EDGES = 8;
  localparam int FIRST_LOAD_BEATS = 160;
  localparam int SECOND_LOAD_BEATS = 100;
  localparam int TAIL_CYCLES = 40;
  localparam int CYCLE_LIMIT = 2000;
  localparam int REPORT_LIMIT = 20;

  logic        clk = 1'b0;
  logic        rst_n;
  logic [63:0] in_data;
  logic        in_valid = 1'b0;
  logic        in_ready;
  logic [63:0] out_data;
  logic        out_valid;
  logic        out_ready = 1'b0;
  logic        scan_en = 1'b0;
  logic        test_mode = 1'b0;
  logic [7:0]  scan_in = '0;
  logic [7:0]  scan_out;

  graphcut dut (
    .clk,
    .rst_n,
    .in_data,
    .in_valid,
    .in_ready,
    .out_data,
    .out_valid,
    .out_ready,
    .scan_en,
    .test_mode,
    .scan_in,
    .scan_out
  );

  always #(PERIOD_NS / 2.0) clk = ~clk;

  // partition ports
  logic [STRIPS-1:0]                  part_idle;
  logic [STRIPS-1:0]                  part_done;
  logic [STRIPS-1:0]                  part_active;
  logic [STRIPS-1:0]                  part_rd_en;
  logic [STRIPS-1:0][ADDR_BITS-1:0]   part_rd_addr;
  logic [STRIPS-1:0]                  part_wr_en;
  logic [STRIPS-1:0][ADDR_BITS-1:0]   part_wr_addr;
  logic [STRIPS-1:0][31:0]            part_wr_cap;
  logic [STRIPS-1:0][31:0]            part_wr_state;
  logic [STRIPS-1:0][HEIGHT_BITS-1:0] part_west_height;
  logic [STRIPS-1:0][HEIGHT_BITS-1:0] part_east_height;
  logic [STRIPS-1:0][PUSH_BITS-1:0]   part_west_push;
  logic [STRIPS-1:0][PUSH_BITS-1:0]   part_east_push;
  logic [STRIPS-1:0][1:0]             part_scan_out;

  assign part_idle = {dut.u_partition3.ctl_idle, dut.u_partition2.ctl_idle,
                      dut.u_partition1.ctl_idle, dut.u_partition0.ctl_idle};
  assign part_done = {dut.u_partition3.ctl_done, dut.u_partition2.ctl_done,
                      dut.u_partition1.ctl_done, dut.u_partition0.ctl_done};
  assign part_active = {dut.u_partition3.ctl_active, dut.u_partition2.ctl_active,
                        dut.u_partition1.ctl_active, dut.u_partition0.ctl_active};
  assign part_rd_en = {dut.u_partition3.bank_rd_en, dut.u_partition2.bank_rd_en,
                       dut.u_partition1.bank_rd_en, dut.u_partition0.bank_rd_en};
  assign part_rd_addr = {dut.u_partition3.bank_rd_addr, dut.u_partition2.bank_rd_addr,
                         dut.u_partition1.bank_rd_addr, dut.u_partition0.bank_rd_addr};
  assign part_wr_en = {dut.u_partition3.bank_wr_en, dut.u_partition2.bank_wr_en,
                       dut.u_partition1.bank_wr_en, dut.u_partition0.bank_wr_en};
  assign part_wr_addr = {dut.u_partition3.bank_wr_addr, dut.u_partition2.bank_wr_addr,
                         dut.u_partition1.bank_wr_addr, dut.u_partition0.bank_wr_addr};
  assign part_wr_cap = {dut.u_partition3.bank_wr_cap, dut.u_partition2.bank_wr_cap,
                        dut.u_partition1.bank_wr_cap, dut.u_partition0.bank_wr_cap};
  assign part_wr_state = {dut.u_partition3.bank_wr_state, dut.u_partition2.bank_wr_state,
                          dut.u_partition1.bank_wr_state, dut.u_partition0.bank_wr_state};
  assign part_west_height = {dut.u_partition3.west_height_out, dut.u_partition2.west_height_out,
                             dut.u_partition1.west_height_out, dut.u_partition0.west_height_out};
  assign part_east_height = {dut.u_partition3.east_height_out, dut.u_partition2.east_height_out,
                             dut.u_partition1.east_height_out, dut.u_partition0.east_height_out};
  assign part_west_push = {dut.u_partition3.west_push_out, dut.u_partition2.west_push_out,
                           dut.u_partition1.west_push_out, dut.u_partition0.west_push_out};
  assign part_east_push = {dut.u_partition3.east_push_out, dut.u_partition2.east_push_out,
                           dut.u_partition1.east_push_out, dut.u_partition0.east_push_out};
  assign part_scan_out = {dut.u_partition3.scan_out, dut.u_partition2.scan_out,
                          dut.u_partition1.scan_out, dut.u_partition0.scan_out};

`ifndef NETLIST
  // partition reset and gate registers
  logic [STRIPS-1:0] part_reset_capture_n;
  logic [STRIPS-1:0] part_enable_capture;
  logic [STRIPS-1:0] part_gate_enable;
  logic [STRIPS-1:0] part_reset;

  assign part_reset_capture_n = {dut.u_partition3.reset_capture_n, dut.u_partition2.reset_capture_n,
                                 dut.u_partition1.reset_capture_n, dut.u_partition0.reset_capture_n};
  assign part_enable_capture = {dut.u_partition3.enable_capture, dut.u_partition2.enable_capture,
                                dut.u_partition1.enable_capture, dut.u_partition0.enable_capture};
  assign part_gate_enable = {dut.u_partition3.gate_enable, dut.u_partition2.gate_enable,
                             dut.u_partition1.gate_enable, dut.u_partition0.gate_enable};
  assign part_reset = {dut.u_partition3.reset, dut.u_partition2.reset,
                       dut.u_partition1.reset, dut.u_partition0.reset};

  // sram accesses with unknown controls, counted by the memory model
  int sram_violations;
  int sram_violations_seen = 0;

  assign sram_violations = dut.u_bank0.u_cap.u_macro.violations + dut.u_bank0.u_state.u_macro.violations
                         + dut.u_bank1.u_cap.u_macro.violations + dut.u_bank1.u_state.u_macro.violations
                         + dut.u_bank2.u_cap.u_macro.violations + dut.u_bank2.u_state.u_macro.violations
                         + dut.u_bank3.u_cap.u_macro.violations + dut.u_bank3.u_state.u_macro.violations;
`endif

  // run state
  int          seed = 0;
  bit          random_run = 1'b0;
  int          cycle = 0;
  int          errors = 0;
  int          checks = 0;
  int          low_edges = 0;
  int          release_edges = -1;
  bit          engine_out = 1'b0;
  int          ready_edge = -1;
  int          resets_done = 0;
  int          load_writes = 0;
  int          beats_taken = 0;
  int          words_taken = 0;
  int          words_expected = 0;
  logic [63:0] expected [$];
  logic [63:0] expected_mask [$];
  logic [63:0] expected_word;

  function automatic int unsigned draw(input int unsigned range);
    return $unsigned($random(seed)) % range;
  endfunction

  task automatic error(input string text);
    errors++;
    if (errors <= REPORT_LIMIT) begin
      $error("%0t cycle %0d: %s", $time, cycle, text);
    end
  endtask

  task automatic expect_known(input string name, input logic [63:0] value);
    checks++;
    if ($isunknown(value)) begin
      error($sformatf("%s is %0h", name, value));
    end
  endtask

  task automatic expect_known_when(input logic enable, input string name, input logic [63:0] value);
    if (enable !== 1'b0) begin
      expect_known(name, value);
    end
  endtask

  // edge counts
  always @(posedge clk) begin
    cycle++;
    if (rst_n === 1'b0) begin
      low_edges++;
    end else if (release_edges >= 0) begin
      release_edges++;
    end
  end

  always @(negedge rst_n) begin
    low_edges = 0;
    release_edges = -1;
    engine_out = 1'b0;
    ready_edge = -1;
  end

  always @(posedge rst_n) begin
    release_edges = 0;
    if (low_edges < RESET_EDGES) begin
      error($sformatf("rst_n held low for %0d edges only", low_edges));
    end
`ifndef NETLIST
    if (part_reset !== '1) begin
      error($sformatf("partition reset registers are %b at release, every partition must be in reset",
                      part_reset));
    end
`endif
  end

  // checks at the falling edge, half a cycle after the registers moved
  always @(negedge clk) begin : check
    bit in_reset;
    bit settled;
    in_reset = rst_n !== 1'b1;
    settled = !in_reset || low_edges >= PARTITION_SETTLE_EDGES;

    if (!engine_out && !in_reset && in_ready === 1'b1) begin
      engine_out = 1'b1;
      ready_edge = release_edges;
      if (release_edges != READY_EDGES) begin
        error($sformatf("in_ready rose at edge %0d after release, expected %0d", release_edges,
                        READY_EDGES));
      end
    end else if (!engine_out) begin
      if (in_ready !== 1'b0) begin
        error($sformatf("in_ready is %b before the engine left reset", in_ready));
      end
      if (!in_reset && release_edges >= READY_EDGES) begin
        error($sformatf("in_ready still low at edge %0d after release", release_edges));
      end
    end
    if (!engine_out && out_valid !== 1'b0) begin
      error($sformatf("out_valid is %b before the engine left reset", out_valid));
    end

    if (settled) begin
      // top ports
      expect_known("in_ready", in_ready);
      expect_known("out_valid", out_valid);
      expect_known("scan_out", scan_out);
      expect_known_when(out_valid, "out_data", out_data);

      // Partition heights and write data are data and may be unknown out of
      // reset. The neighbor reads a height only at its active border pixels,
      // and the bank takes data and addresses only with their enable.
      for (int k = 0; k < STRIPS; k++) begin
        expect_known($sformatf("u_partition%0d.ctl_idle", k), part_idle[k]);
        expect_known($sformatf("u_partition%0d.ctl_done", k), part_done[k]);
        expect_known($sformatf("u_partition%0d.ctl_active", k), part_active[k]);
        expect_known($sformatf("u_partition%0d.bank_rd_en", k), part_rd_en[k]);
        expect_known($sformatf("u_partition%0d.bank_wr_en", k), part_wr_en[k]);
        expect_known($sformatf("u_partition%0d.west_push_out", k), part_west_push[k]);
        expect_known($sformatf("u_partition%0d.east_push_out", k), part_east_push[k]);
        expect_known($sformatf("u_partition%0d.scan_out", k), part_scan_out[k]);
        expect_known_when(part_rd_en[k] || in_reset, $sformatf("u_partition%0d.bank_rd_addr", k),
                          part_rd_addr[k]);
        expect_known_when(part_wr_en[k] || in_reset, $sformatf("u_partition%0d.bank_wr_addr", k),
                          part_wr_addr[k]);
        expect_known_when(part_wr_en[k], $sformatf("u_partition%0d.bank_wr_cap", k), part_wr_cap[k]);
        expect_known_when(part_wr_en[k], $sformatf("u_partition%0d.bank_wr_state", k), part_wr_state[k]);
        expect_known_when(in_reset, $sformatf("u_partition%0d.west_height_out", k), part_west_height[k]);
        expect_known_when(in_reset, $sformatf("u_partition%0d.east_height_out", k), part_east_height[k]);
      end

`ifndef NETLIST
      // reset tree
      expect_known("u_reset_sync.stage", dut.u_reset_sync.stage);
      expect_known("rst_sync_n", dut.rst_sync_n);
      expect_known("release_delay", dut.release_delay);
      expect_known("partition_rst_n", dut.partition_rst_n);
      expect_known("bank_rst_n", dut.bank_rst_n);
      expect_known("loader_rst_n", dut.loader_rst_n);
      expect_known("scheduler_rst_n", dut.scheduler_rst_n);
      expect_known("relabel_rst_n", dut.relabel_rst_n);
      expect_known("unloader_rst_n", dut.unloader_rst_n);
      expect_known("partition reset_capture_n", part_reset_capture_n);
      expect_known("partition enable_capture", part_enable_capture);
      expect_known("partition gate_enable", part_gate_enable);
      expect_known("partition reset", part_reset);
      if (in_reset) begin
        checks++;
        if (dut.ctl_enable !== '1) begin
          error($sformatf("ctl_enable is %b in reset", dut.ctl_enable));
        end
      end

      // scheduler and relabel control
      expect_known("bank_mode", dut.bank_mode);
      expect_known("ctl_enable", dut.ctl_enable);
      expect_known("ctl_start", dut.ctl_start);
      expect_known("relabel_start", dut.relabel_start);
      expect_known("relabel_done", dut.relabel_done);
      expect_known("u_scheduler.state", dut.u_scheduler.state);
      expect_known("u_scheduler.settle", dut.u_scheduler.settle);
      expect_known("status_valid", dut.status_valid);
      expect_known("response_valid", dut.response_valid);
      expect_known_when(dut.response_valid, "response word", dut.u_unloader.response_word);
      expect_known_when(dut.status_valid, "status word", dut.u_unloader.status_word);
      expect_known("pass_start", dut.pass_start);
      expect_known("lane_pass_done", dut.lane_pass_done);
      expect_known("lane_changed", dut.lane_changed);

      // loader
      expect_known("load_wr_en", dut.load_wr_en);
      expect_known_when(|dut.load_wr_en, "load_wr_addr", dut.load_wr_addr);
      expect_known_when(|dut.load_wr_en, "load_wr_cap", dut.load_wr_cap);
      expect_known_when(|dut.load_wr_en, "load_wr_state", dut.load_wr_state);
      expect_known("tile_loaded", dut.tile_loaded);
      expect_known("tile_malformed", dut.tile_malformed);
      expect_known("cfg_valid", dut.cfg_valid);
      expect_known_when(dut.cfg_valid, "cfg_write", dut.cfg_write);
      expect_known_when(dut.cfg_valid, "cfg_address", dut.cfg_address);
      expect_known("u_loader.in_tile", dut.u_loader.in_tile);
      expect_known("u_loader.waiting", dut.u_loader.waiting);

      // unloader and label reads
      expect_known("lbl_row_start", dut.lbl_row_start);
      expect_known("lbl_row_valid", dut.lbl_row_valid);
      expect_known("reply_accepted", dut.reply_accepted);
      expect_known("u_unloader.labels_on", dut.u_unloader.labels_on);
      expect_known("u_unloader.hold_valid", dut.u_unloader.hold_valid);
      expect_known("u_unloader.out_final", dut.u_unloader.out_final);

      // bank port enables, which drive the sram selects
      expect_known("u_bank0 port enables", {dut.u_bank0.cap_wr_en, dut.u_bank0.state_wr_en,
                                            dut.u_bank0.cap_rd_en, dut.u_bank0.state_rd_en});
      expect_known("u_bank1 port enables", {dut.u_bank1.cap_wr_en, dut.u_bank1.state_wr_en,
                                            dut.u_bank1.cap_rd_en, dut.u_bank1.state_rd_en});
      expect_known("u_bank2 port enables", {dut.u_bank2.cap_wr_en, dut.u_bank2.state_wr_en,
                                            dut.u_bank2.cap_rd_en, dut.u_bank2.state_rd_en});
      expect_known("u_bank3 port enables", {dut.u_bank3.cap_wr_en, dut.u_bank3.state_wr_en,
                                            dut.u_bank3.cap_rd_en, dut.u_bank3.state_rd_en});
      if (dut.load_wr_en !== '0) begin
        load_writes++;
      end

      // sram port controls
      checks++;
      if (sram_violations != sram_violations_seen) begin
        error($sformatf("%0d unknown or colliding sram accesses", sram_violations - sram_violations_seen));
      end
`endif
    end
`ifndef NETLIST
    sram_violations_seen = sram_violations;

    // The open gate in reset and ctl_enable resetting to 1 each bring a
    // gated partition its reset, so either can be lost unseen. The gate is
    // checked from the first captured reset, ahead of the settled checks,
    // because ctl_enable covers for it from the next cycle on.
    for (int k = 0; k < STRIPS; k++) begin
      if (part_reset_capture_n[k] === 1'b0) begin
        checks++;
        if (part_gate_enable[k] !== 1'b1) begin
          error($sformatf("u_partition%0d clock gate is %b with its reset captured", k, part_gate_enable[k]));
        end
      end
    end
`endif
  end

  // consumer side, words compared in order
  always @(posedge clk) begin
    if (rst_n === 1'b1 && out_valid === 1'b1 && out_ready === 1'b1) begin
      words_taken++;
      if (expected.size() == 0) begin
        error($sformatf("unexpected output word %h", out_data));
      end else begin
        expected_word = expected[0];
        if ((out_data & expected_mask[0]) !== (expected_word & expected_mask[0]) ||
            (out_data[55:48] !== 8'd0 && out_data[55:48] !== expected_word[55:48])) begin
          error($sformatf("output word %h, expected %h", out_data, expected[0]));
        end
        void'(expected.pop_front());
        void'(expected_mask.pop_front());
      end
    end
  end

  always @(negedge clk) begin
    out_ready <= random_run ? draw(4) != 0 : 1'b1;
  end

  // stimulus
  function automatic logic [63:0] config_beat(input logic write, input logic [7:0] address,
                                               input logic [15:0] value);
    return {write ? KIND_CONFIG_WRITE : KIND_CONFIG_READ, 8'd0, address, 24'd0, value};
  endfunction

  function automatic logic [63:0] response_word(input logic write, input logic [7:0] address,
                                                input logic [15:0] value);
    return {TAG_RESPONSE, 8'd0, address, 6'd0, write, 1'b0, 16'd0, value};
  endfunction

  function automatic logic [63:0] pixel_beat(input logic first);
    return {first ? KIND_FIRST_PIXEL : KIND_PIXEL, 8'd0, 16'($random(seed)), 32'($random(seed))};
  endfunction

  // in_data is unknown whenever in_valid is low, so the engine must qualify it
  task automatic idle_input();
    in_valid = 1'b0;
    in_data = 'x;
  endtask

  task automatic send(input logic [63:0] beat);
    @(negedge clk);
    while (random_run && draw(3) == 0) begin
      idle_input();
      @(negedge clk);
    end
    in_valid = 1'b1;
    in_data = beat;
    do begin
      @(posedge clk);
    end while (in_ready !== 1'b1);
    beats_taken++;
    @(negedge clk);
    idle_input();
  endtask

  task automatic wait_replies();
    int waited;
    waited = 0;
    while (expected.size() != 0 && waited < 100) begin
      @(negedge clk);
      waited++;
    end
    if (expected.size() != 0) begin
      error($sformatf("%0d response words missing", expected.size()));
    end
  endtask

  // A beat offered through reset is withdrawn in the cycle in_ready rises,
  // because the engine would take it at the next edge.
  task automatic wait_ready();
    while (in_ready !== 1'b1) begin
      @(negedge clk);
    end
  endtask

  // rst_n falls and rises off the clock edge, at a random point in the
  // random run, and the random run offers a beat all through the reset
  function automatic real edge_offset();
    return random_run ? (500 + draw(10000)) / 1000.0 : 2.0;
  endfunction

  task automatic apply_reset(input bit power_up);
    if (!power_up) begin
      @(posedge clk);
      #(edge_offset());
    end
    rst_n = 1'b0;
    if (random_run) begin
      in_valid = 1'b1;
      in_data = pixel_beat(power_up);
    end else begin
      idle_input();
    end
    repeat (RESET_EDGES) @(posedge clk);
    #(edge_offset());
    rst_n = 1'b1;
    wait_ready();
    idle_input();
    resets_done++;
  endtask

  task automatic config_access(input logic write, input logic [7:0] address, input logic [15:0] value,
                               input logic [15:0] response_value);
    send(config_beat(write, address, value));
    expected.push_back(response_word(write, address, response_value));
    expected_mask.push_back('1);
    words_expected++;
    wait_replies();
  endtask

  task automatic config_session(input logic [15:0] budget_before, input logic [15:0] new_budget);
    config_access(1'b0, REG_SWEEP_BUDGET, 16'd0, budget_before);
    config_access(1'b0, REG_RELABEL_INTERVAL, 16'd0, RELABEL_INTERVAL_RESET);
    config_access(1'b1, REG_SWEEP_BUDGET, new_budget, new_budget);
  endtask

  task automatic load_start(input int beats, input logic [7:0] tile_id);
    send({KIND_FIRST_PIXEL, tile_id, 16'($random(seed)), 32'($random(seed))});
    for (int index = 1; index < beats; index++) begin
      send(pixel_beat(1'b0));
    end
  endtask

  // A first-pixel beat cuts the loading tile short. The malformed status word
  // carries 0 in bits [55:48] on release 1.0 and the cut tile's identifier on
  // later releases, so either is taken, while every bit must be known
  task automatic cut_short(input logic [7:0] cut_id, input logic [7:0] next_id);
    send({KIND_FIRST_PIXEL, next_id, 16'($random(seed)), 32'($random(seed))});
    expected.push_back({TAG_STATUS, cut_id, 12'd0, 2'b00, 1'b1, 1'b0, 32'd0});
    expected_mask.push_back(~(64'hff << 48));
    words_expected++;
    wait_replies();
  endtask

  initial begin
    if ($value$plusargs("seed=%d", seed)) begin
      random_run = 1'b1;
    end
    $display("reset xcheck: %s run, seed %0d", random_run ? "random" : "steady", seed);

    // power-up, rst_n goes from unknown to low before the first edge
    rst_n = 1'bx;
    idle_input();
    #1;
    apply_reset(1'b1);

    // configuration, then part of a tile, then a reset while it loads
    config_session(SWEEP_BUDGET_RESET, 16'd7);
    load_start(FIRST_LOAD_BEATS, 8'h3c);
    apply_reset(1'b0);

    // the budget is back at its reset value, and a new tile starts loading
    config_session(SWEEP_BUDGET_RESET, 16'd9);
    load_start(SECOND_LOAD_BEATS, 8'h5a);
    cut_short(8'h5a, 8'ha5);
    repeat (TAIL_CYCLES) @(negedge clk);

    if (expected.size() != 0) begin
      error($sformatf("%0d output words never came", expected.size()));
    end
`ifndef NETLIST
    if (load_writes < FIRST_LOAD_BEATS / 2) begin
      error($sformatf("only %0d cycles with bank writes from the loader", load_writes));
    end
`endif
    if (words_taken != words_expected) begin
      error($sformatf("%0d output words taken, expected %0d", words_taken, words_expected));
    end

    $display("reset xcheck: %0d cycles, %0d resets, %0d beats, %0d words, %0d loader write cycles, %0d checks, %0d errors",
             cycle, resets_done, beats_taken, words_taken, load_writes, checks, errors);
    $display("reset xcheck: in_ready rose at edge %0d after the last release", ready_edge);
    if (errors == 0 && checks > 0) begin
      $display("RESET XCHECK PASS");
    end else begin
      $display("RESET XCHECK FAIL");
    end
    $finish;
  end

  initial begin
    #(CYCLE_LIMIT * PERIOD_NS);
    error("cycle limit reached");
    $display("RESET XCHECK FAIL");
    $finish;
  end

endmodule
