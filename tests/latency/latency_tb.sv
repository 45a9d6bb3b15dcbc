`timescale 1ns / 1ps

module latency_tb;

  import graphcut_pkg::*;

  localparam real PERIOD_NS = 12.0;
  localparam int RESET_EDGES = 8;
  localparam int BEAT_DEPTH = 16384;
  localparam int WORD_DEPTH = 1024;
  localparam int CYCLE_LIMIT = 400000;
  localparam int IDLE_TAIL = 16;

  // cycles of history kept for every requester, and the longest lag tried
  localparam int HISTORY = 16;
  localparam int LAG_LIMIT = 8;

  localparam int REQUESTERS = 2 * STRIPS;
  localparam int LENGTH = PUSH_WINDOW_LENGTH;
  localparam int EAST = 1;
  localparam int WEST = 3;

  // stage 5 computes the pushes of the pixel in this window entry
  localparam int SENDER_ENTRY = PUSH_ACTIVE_POSITION + 5;

  // directions 0 to 2 push east from strip d, and 3 to 5 push west from strip d - 2
  localparam int DIRECTIONS = 2 * (STRIPS - 1);

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic [63:0] in_data = '0;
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

  // probes, with the partitions as requesters 0 to 3 and the relabel lanes as 4 to 7
  logic [REQUESTERS-1:0]       read_enable;
  logic [ADDR_BITS-1:0]        read_address [REQUESTERS];
  logic [63:0]                 read_input [REQUESTERS];
  logic [STRIPS-1:0]           lane_zero;
  logic [HEIGHT_BITS-1:0]      lane_level [STRIPS];

  logic [LENGTH:0][63:0]       window [STRIPS];
  logic [STRIPS-1:0]           column_first5;
  logic [STRIPS-1:0]           column_last5;
  logic [3:0][PUSH_BITS-1:0]   amount5 [STRIPS];
  logic [PUSH_BITS-1:0]        west_push_out [STRIPS];
  logic [PUSH_BITS-1:0]        east_push_out [STRIPS];
  logic [PUSH_BITS-1:0]        west_push_register [STRIPS];
  logic [PUSH_BITS-1:0]        east_push_register [STRIPS];
  int unsigned                 ticks [STRIPS];

  `define STRIP_PROBES(k, partition, bank) \
    assign read_enable[k] = partition.bank_rd_en; \
    assign read_address[k] = partition.bank_rd_addr; \
    assign read_input[k] = partition.u_window.entry[0]; \
    assign read_enable[STRIPS + k] = bank.u_lane.bank_rd_en; \
    assign read_address[STRIPS + k] = bank.u_lane.bank_rd_addr; \
    assign read_input[STRIPS + k] = {54'h0, bank.u_lane.frontier[0], bank.u_lane.pixels[0]}; \
    assign lane_zero[k] = bank.u_lane.zero_q; \
    assign lane_level[k] = bank.u_lane.level_q; \
    assign window[k] = {partition.u_window.write_entry, partition.u_window.entry}; \
    assign column_first5[k] = partition.u_unit.column_first5; \
    assign column_last5[k] = partition.u_unit.column_last5; \
    assign amount5[k] = partition.u_unit.amount5; \
    assign west_push_out[k] = partition.west_push_out; \
    assign east_push_out[k] = partition.east_push_out; \
    assign west_push_register[k] = partition.west_push; \
    assign east_push_register[k] = partition.east_push; \
    initial ticks[k] = 0; \
    always @(posedge partition.gated_clk) ticks[k]++;

  `STRIP_PROBES(0, dut.u_partition0, dut.u_bank0)
  `STRIP_PROBES(1, dut.u_partition1, dut.u_bank1)
  `STRIP_PROBES(2, dut.u_partition2, dut.u_bank2)
  `STRIP_PROBES(3, dut.u_partition3, dut.u_bank3)

  // state word in the upper half, as in the partition's window
  function automatic logic [63:0] bank_word(input int bank, input logic [ADDR_BITS-1:0] address);
    case (bank)
      0: return {dut.u_bank0.u_state.u_macro.mem[address], dut.u_bank0.u_cap.u_macro.mem[address]};
      1: return {dut.u_bank1.u_state.u_macro.mem[address], dut.u_bank1.u_cap.u_macro.mem[address]};
      2: return {dut.u_bank2.u_state.u_macro.mem[address], dut.u_bank2.u_cap.u_macro.mem[address]};
      default: return {dut.u_bank3.u_state.u_macro.mem[address], dut.u_bank3.u_cap.u_macro.mem[address]};
    endcase
  endfunction

  // a partition's input register holds the word itself, and a relabel lane's
  // the frontier bit and the pixel fields
  function automatic logic [63:0] expected_input(input int requester, input logic [63:0] word);
    int lane;
    logic [HEIGHT_BITS-1:0] height;
    logic [3:0] residual;
    logic candidate;
    if (requester < STRIPS) return word;
    lane = requester - STRIPS;
    height = word[59:48];
    for (int direction = 0; direction < 4; direction++) begin
      residual[direction] = (word[8 * direction +: 8] != 8'd0) | word[60 + direction];
    end
    candidate = lane_zero[lane] ? word[47] : (height == HMAX);
    return {54'h0, height == lane_level[lane], candidate, residual, word[63:60]};
  endfunction

  function automatic string requester_name(input int requester);
    if (requester < STRIPS) return $sformatf("partition %0d", requester);
    return $sformatf("relabel lane %0d", requester - STRIPS);
  endfunction

  function automatic logic [RESIDUAL_BITS-1:0] residual_field(input logic [63:0] word, input int direction);
    return {word[60 + direction], word[8 * direction +: 8]};
  endfunction

  // limits from the command line
  int read_edges = -1;
  int push_edges = -1;
  string beat_file = "";
  string word_file = "";

  // stimulus
  logic [63:0] beats [BEAT_DEPTH];
  logic [63:0] words [WORD_DEPTH];
  int beat_count = 0;
  int word_count = 0;
  int beat_index = 0;
  int word_index = 0;
  int word_errors = 0;
  int unsigned cycle = 0;

  // read history and tallies
  logic                 issued [REQUESTERS][HISTORY];
  logic [ADDR_BITS-1:0] issued_address [REQUESTERS][HISTORY];
  logic [63:0]          issued_word [REQUESTERS][HISTORY];
  int                   matched [REQUESTERS][LAG_LIMIT + 1];
  int                   missed [REQUESTERS][LAG_LIMIT + 1];
  int                   rewritten [REQUESTERS];

  // pixel address held by each window entry, -1 for none
  // The write-back register counts as entry LENGTH, because a push across the
  // west edge is added to a pixel as it leaves the window.
  int          pixel_at [STRIPS][LENGTH + 1];
  logic [LENGTH:0][63:0] previous_window [STRIPS];
  int unsigned seen_ticks [STRIPS];

  // border pushes in flight, one a direction, and their tallies
  bit          pending [DIRECTIONS];
  int unsigned push_cycle [DIRECTIONS];
  logic [PUSH_BITS-1:0] push_amount [DIRECTIONS];
  int          push_target [DIRECTIONS];
  int          sent_lag [DIRECTIONS];
  int          crossed_lag [DIRECTIONS];
  int          pushes [DIRECTIONS];
  int          lost [DIRECTIONS];
  int          stray [DIRECTIONS];
  int          landed_lag_low [DIRECTIONS];
  int          landed_lag_high [DIRECTIONS];
  int          sent_lag_high [DIRECTIONS];
  int          crossed_lag_high [DIRECTIONS];

  function automatic int sender_of(input int direction);
    return direction < STRIPS - 1 ? direction : direction - (STRIPS - 2);
  endfunction

  function automatic int receiver_of(input int direction);
    return direction < STRIPS - 1 ? direction + 1 : direction - (STRIPS - 1);
  endfunction

  function automatic string direction_name(input int direction);
    if (direction < STRIPS - 1) return $sformatf("%0d east to %0d", sender_of(direction), receiver_of(direction));
    return $sformatf("%0d west to %0d", sender_of(direction), receiver_of(direction));
  endfunction

  initial begin
    for (int requester = 0; requester < REQUESTERS; requester++) begin
      rewritten[requester] = 0;
      for (int lag = 0; lag <= LAG_LIMIT; lag++) begin
        matched[requester][lag] = 0;
        missed[requester][lag] = 0;
      end
      for (int slot = 0; slot < HISTORY; slot++) issued[requester][slot] = 1'b0;
    end
    for (int strip = 0; strip < STRIPS; strip++) begin
      seen_ticks[strip] = 0;
      for (int position = 0; position <= LENGTH; position++) pixel_at[strip][position] = -1;
    end
    for (int direction = 0; direction < DIRECTIONS; direction++) begin
      pending[direction] = 1'b0;
      pushes[direction] = 0;
      lost[direction] = 0;
      stray[direction] = 0;
      landed_lag_low[direction] = LAG_LIMIT + 1;
      landed_lag_high[direction] = 0;
      sent_lag_high[direction] = 0;
      crossed_lag_high[direction] = 0;
    end
  end

  // bank reads
  // every lag up to LAG_LIMIT is tried against every read, so the lag that
  // matches all of them is measured rather than assumed
  task automatic check_reads();
    int slot;
    int old;
    slot = cycle % HISTORY;
    for (int requester = 0; requester < REQUESTERS; requester++) begin
      for (int lag = 1; lag <= LAG_LIMIT; lag++) begin
        old = (cycle - lag) % HISTORY;
        if (issued[requester][old] === 1'b1) begin
          if (read_input[requester] === expected_input(requester, issued_word[requester][old]))
            matched[requester][lag]++;
          else
            missed[requester][lag]++;
          if (lag == read_edges
              && bank_word(requester % STRIPS, issued_address[requester][old]) !== issued_word[requester][old])
            rewritten[requester]++;
        end
      end
      issued[requester][slot] = read_enable[requester];
      issued_address[requester][slot] = read_address[requester];
      issued_word[requester][slot] = bank_word(requester % STRIPS, read_address[requester]);
    end
  endtask

  // pixel addresses follow the window one entry a partition clock
  // The window is filled at the partition's own read latency, so that the
  // pixels stay right under a wrong +read_edges.
  task automatic track_windows();
    int old;
    old = (cycle - PUSH_READ_LATENCY) % HISTORY;
    for (int strip = 0; strip < STRIPS; strip++) begin
      if (ticks[strip] != seen_ticks[strip]) begin
        for (int position = LENGTH; position > 0; position--) begin
          pixel_at[strip][position] = pixel_at[strip][position - 1];
        end
        pixel_at[strip][0] = issued[strip][old] === 1'b1 ? int'(issued_address[strip][old]) : -1;
      end
    end
  endtask

  // a border push is computed in stage 5, registered at the sender, taken by
  // the receiver's input register and added to the receiving pixel's entry
  task automatic check_pushes();
    int sender;
    int receiver;
    int lag;
    int field;
    int sender_pixel;
    bit east;
    bit landed;
    logic [PUSH_BITS-1:0] amount;
    logic [PUSH_BITS-1:0] sent;
    logic [PUSH_BITS-1:0] taken;
    logic [RESIDUAL_BITS-1:0] gain;

    for (int direction = 0; direction < DIRECTIONS; direction++) begin
      east = direction < STRIPS - 1;
      sender = sender_of(direction);
      receiver = receiver_of(direction);
      field = east ? WEST : EAST;
      sent = east ? east_push_out[sender] : west_push_out[sender];
      taken = east ? west_push_register[receiver] : east_push_register[receiver];

      if (pending[direction]) begin
        lag = cycle - push_cycle[direction];
        if (sent_lag[direction] < 0 && sent === push_amount[direction]) sent_lag[direction] = lag;
        if (crossed_lag[direction] < 0 && taken === push_amount[direction]) crossed_lag[direction] = lag;
        landed = 1'b0;
        for (int position = 1; position <= LENGTH; position++) begin
          if (pixel_at[receiver][position] == push_target[direction]) begin
            gain = residual_field(window[receiver][position], field)
                   - residual_field(previous_window[receiver][position - 1], field);
            landed = gain === push_amount[direction];
          end
        end
        if (landed) begin
          pending[direction] = 1'b0;
          pushes[direction]++;
          if (lag < landed_lag_low[direction]) landed_lag_low[direction] = lag;
          if (lag > landed_lag_high[direction]) landed_lag_high[direction] = lag;
          if (sent_lag[direction] > sent_lag_high[direction]) sent_lag_high[direction] = sent_lag[direction];
          if (crossed_lag[direction] > crossed_lag_high[direction]) crossed_lag_high[direction] = crossed_lag[direction];
          if (sent_lag[direction] < 0 || crossed_lag[direction] < 0) begin
            $display("ERROR: push %s of %0d at cycle %0d landed without passing the border registers",
                     direction_name(direction), push_amount[direction], push_cycle[direction]);
            lost[direction]++;
          end
        end else if (lag >= LAG_LIMIT) begin
          pending[direction] = 1'b0;
          lost[direction]++;
          $display("ERROR: push %s of %0d at cycle %0d to pixel %0d did not land within %0d cycles",
                   direction_name(direction), push_amount[direction], push_cycle[direction],
                   push_target[direction], LAG_LIMIT);
        end
      end

      amount = east ? (column_last5[sender] ? amount5[sender][EAST] : '0)
                    : (column_first5[sender] ? amount5[sender][WEST] : '0);
      if (amount !== '0 && !$isunknown(amount)) begin
        sender_pixel = pixel_at[sender][SENDER_ENTRY];
        if (pending[direction] || sender_pixel < 0) begin
          stray[direction]++;
          $display("ERROR: push %s of %0d at cycle %0d %s", direction_name(direction), amount, cycle,
                   pending[direction] ? "while another is in flight" : "from an entry with no pixel");
        end else begin
          pending[direction] = 1'b1;
          push_cycle[direction] = cycle;
          push_amount[direction] = amount;
          push_target[direction] = east ? sender_pixel - (STRIP_COLUMNS - 1) : sender_pixel + (STRIP_COLUMNS - 1);
          sent_lag[direction] = -1;
          crossed_lag[direction] = -1;
        end
      end
    end

    for (int strip = 0; strip < STRIPS; strip++) begin
      if (ticks[strip] != seen_ticks[strip]) begin
        previous_window[strip] = window[strip];
        seen_ticks[strip] = ticks[strip];
      end
    end
  endtask

  // Inputs change and every probe is read an eighth of a period after the
  // falling edge, once the macros have written.
  task automatic tick();
    @(negedge clk);
    #(PERIOD_NS / 8.0);
    cycle++;
    if (cycle > CYCLE_LIMIT) begin
      $display("ERROR: no end after %0d cycles, %0d of %0d words", CYCLE_LIMIT, word_index, word_count);
      report();
    end

    if (rst_n) begin
      check_reads();
      track_windows();
      check_pushes();
    end

    if (out_valid === 1'b1 && out_ready) begin
      if (word_index >= word_count || out_data !== words[word_index]) begin
        word_errors++;
        if (word_errors <= 5) $display("ERROR: word %0d is %016h", word_index, out_data);
      end
      word_index++;
    end
    out_ready = rst_n;
    in_valid = rst_n && beat_index < beat_count;
    in_data = beat_index < beat_count ? beats[beat_index] : '0;
    if (in_valid && in_ready === 1'b1) beat_index++;
  endtask

  task automatic report();
    int failed;
    int found;
    int lag_found;
    int reads;
    failed = 0;

    for (int requester = 0; requester < REQUESTERS; requester++) begin
      found = 0;
      lag_found = 0;
      for (int lag = 1; lag <= LAG_LIMIT; lag++) begin
        if (matched[requester][lag] > 0 && missed[requester][lag] == 0) begin
          found++;
          lag_found = lag;
        end
      end
      reads = matched[requester][1] + missed[requester][1];
      if (reads < STRIP_WORDS) begin
        $display("bank read %-15s %6d reads, fewer than one strip  FAIL", requester_name(requester), reads);
        failed++;
      end else if (rewritten[requester] > 0) begin
        $display("bank read %-15s %6d reads, %0d words written while being read  FAIL",
                 requester_name(requester), reads, rewritten[requester]);
        failed++;
      end else if (found != 1) begin
        $display("bank read %-15s %6d reads, %0d lags match every read, exactly 1 expected  FAIL",
                 requester_name(requester), reads, found);
        failed++;
      end else begin
        $display("bank read %-15s %6d reads, data at edge %0d, required %0d  %s",
                 requester_name(requester), reads, lag_found, read_edges, lag_found == read_edges ? "PASS" : "FAIL");
        if (lag_found != read_edges) failed++;
      end
    end

    for (int direction = 0; direction < DIRECTIONS; direction++) begin
      if (pushes[direction] == 0 || lost[direction] > 0 || stray[direction] > 0) begin
        $display("border push %-12s %5d pushes, %0d lost, %0d stray  FAIL",
                 direction_name(direction), pushes[direction], lost[direction], stray[direction]);
        failed++;
      end else begin
        $display("border push %-12s %5d pushes, sent %0d, crossed %0d, landed %0d to %0d, limit %0d  %s",
                 direction_name(direction), pushes[direction], sent_lag_high[direction],
                 crossed_lag_high[direction], landed_lag_low[direction], landed_lag_high[direction], push_edges,
                 landed_lag_high[direction] <= push_edges ? "PASS" : "FAIL");
        if (landed_lag_high[direction] > push_edges) failed++;
      end
    end

    if (word_index != word_count || word_errors > 0) begin
      $display("run %0d of %0d words, %0d wrong  FAIL", word_index, word_count, word_errors);
      failed++;
    end else begin
      $display("run %0d beats, %0d words, %0d cycles  PASS", beat_count, word_count, cycle);
    end

    if (failed > 0) begin
      $display("LATENCY FAIL");
      $fatal(1);
    end
    $display("LATENCY PASS");
    $finish;
  endtask

  initial begin
    if (!$value$plusargs("read_edges=%d", read_edges) || !$value$plusargs("push_edges=%d", push_edges)
        || !$value$plusargs("beats=%s", beat_file) || !$value$plusargs("words=%s", word_file)) begin
      $display("ERROR: +read_edges, +push_edges, +beats and +words are required");
      $display("LATENCY FAIL");
      $fatal(1);
    end
    $readmemh(beat_file, beats);
    $readmemh(word_file, words);
    while (beat_count < BEAT_DEPTH && !$isunknown(beats[beat_count])) beat_count++;
    while (word_count < WORD_DEPTH && !$isunknown(words[word_count])) word_count++;
    if (beat_count == 0 || word_count == 0) begin
      $display("ERROR: no beats in %s or no words in %s", beat_file, word_file);
      $display("LATENCY FAIL");
      $fatal(1);
    end

    repeat (RESET_EDGES) tick();
    rst_n = 1'b1;
    while (word_index < word_count) tick();
    repeat (IDLE_TAIL) tick();
    report();
  end

endmodule
