// =============================================================================
// pmc_bank_unit_tb.sv : bank unit test against a line reference
// =============================================================================

`timescale 1ns/1ps

module pmc_bank_unit_tb;
  import pmc_pkg::*;

  // ===========================================================================
  // Settings
  // ===========================================================================

  localparam int RANDOM_OPS  = 4000;
  localparam int STREAM_OPS  = 64;
  localparam int ERROR_RATE  = 3;     // percent of fills and write-backs
  localparam int TAG_POOL    = 7;

  localparam int OUTCOME_DEFAULT = 0;   // OK, or either when errors are injected
  localparam int OUTCOME_OK      = 1;
  localparam int OUTCOME_ERROR   = 2;
  localparam int OUTCOME_ANY     = 3;

  // ===========================================================================
  // Bank ports
  // ===========================================================================

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         req_valid = 1'b0;
  logic         req_write = 1'b0;
  logic [23:0]  req_pointer = '0;
  logic [1:0]   req_beats = '0;
  logic [127:0] req_wdata = '0;
  logic [15:0]  req_wstrb = '0;
  logic         req_credit;
  logic         rsp_valid;
  logic [255:0] rsp_data;
  logic         rsp_error;
  logic         rsp_last;
  logic         rsp_credit = 1'b0;
  logic         mem_ar_valid;
  logic [2:0]   mem_ar_id;
  logic [23:0]  mem_ar_pointer;
  logic         mem_ar_credit = 1'b0;
  logic         mem_aw_valid;
  logic [2:0]   mem_aw_id;
  logic [23:0]  mem_aw_pointer;
  logic         mem_aw_credit = 1'b0;
  logic         mem_w_grant = 1'b0;
  logic         mem_w_valid;
  logic [255:0] mem_w_data;
  logic         mem_w_last;
  logic         mem_r_valid = 1'b0;
  logic [2:0]   mem_r_id = '0;
  logic [255:0] mem_r_data = '0;
  logic         mem_r_last = 1'b0;
  logic         mem_r_error = 1'b0;
  logic         mem_b_valid = 1'b0;
  logic [2:0]   mem_b_id = '0;
  logic         mem_b_error = 1'b0;
  logic         ctl_inject_tag = 1'b0;
  logic         sts_ready;
  logic         sts_parity;
  logic [5:0]   sts_parity_set;
  logic [1:0]   sts_parity_way;
  logic         sts_wb_error;
  logic [23:0]  sts_wb_pointer;
  logic [3:0]   scan_out;

  pmc_bank dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (1'b0),
    .scan_in        (4'b0),
    .scan_out       (scan_out),
    .req_valid      (req_valid),
    .req_write      (req_write),
    .req_pointer    (req_pointer),
    .req_beats      (req_beats),
    .req_wdata      (req_wdata),
    .req_wstrb      (req_wstrb),
    .req_credit     (req_credit),
    .rsp_valid      (rsp_valid),
    .rsp_data       (rsp_data),
    .rsp_error      (rsp_error),
    .rsp_last       (rsp_last),
    .rsp_credit     (rsp_credit),
    .mem_ar_valid   (mem_ar_valid),
    .mem_ar_id      (mem_ar_id),
    .mem_ar_pointer (mem_ar_pointer),
    .mem_ar_credit  (mem_ar_credit),
    .mem_aw_valid   (mem_aw_valid),
    .mem_aw_id      (mem_aw_id),
    .mem_aw_pointer (mem_aw_pointer),
    .mem_aw_credit  (mem_aw_credit),
    .mem_w_grant    (mem_w_grant),
    .mem_w_valid    (mem_w_valid),
    .mem_w_data     (mem_w_data),
    .mem_w_last     (mem_w_last),
    .mem_r_valid    (mem_r_valid),
    .mem_r_id       (mem_r_id),
    .mem_r_data     (mem_r_data),
    .mem_r_last     (mem_r_last),
    .mem_r_error    (mem_r_error),
    .mem_b_valid    (mem_b_valid),
    .mem_b_id       (mem_b_id),
    .mem_b_error    (mem_b_error),
    .ctl_inject_tag (ctl_inject_tag),
    .sts_ready      (sts_ready),
    .sts_parity     (sts_parity),
    .sts_parity_set (sts_parity_set),
    .sts_parity_way (sts_parity_way),
    .sts_wb_error   (sts_wb_error),
    .sts_wb_pointer (sts_wb_pointer)
  );

  always #0.5 clk = ~clk;

  // ===========================================================================
  // Reference state
  // ===========================================================================

  typedef struct {
    logic         write;
    logic [23:0]  pointer;
    logic [1:0]   beats;
    logic [255:0] wdata;
    logic [31:0]  wstrb;
    int           issued;
    int           outcome;
    int           number;
  } op_t;

  typedef struct {
    logic [2:0]  id;
    logic [23:0] pointer;
    int          delay;
    int          second_delay;
    int          beat;
    int          bad_beat;
  } fill_t;

  typedef struct {
    int bad_beat;
    int first_delay;
    int second_delay;
  } fill_plan_t;

  typedef struct {
    int   delay;
    logic error;
  } wb_plan_t;

  typedef struct {
    int          cycle;
    logic [2:0]  id;
    logic [23:0] pointer;
    logic        error;
  } event_t;

  typedef struct {
    logic [2:0]  id;
    logic [23:0] pointer;
    int          delay;
    logic        error;
  } wb_t;

  logic [511:0] memory    [logic [23:0]];
  logic [511:0] reference [logic [23:0]];
  op_t          pending_ops[$];
  fill_t        fills[$];
  wb_t          aw_order[$];
  wb_t          responses[$];
  int           ar_returns[$];
  int           aw_returns[$];
  int           rsp_returns[$];
  fill_plan_t   fill_plans [logic [23:0]];
  wb_plan_t     wb_plans   [logic [23:0]];
  event_t       ar_log[$];
  event_t       aw_log[$];
  event_t       b_log[$];
  event_t       rlast_log[$];
  int           answer_cycle [int];
  logic         answer_error [int];

  int  cycle;
  int  failures;
  int  req_credits;
  int  beat_index;
  logic [511:0] w_line;
  int  w_beats;
  int  grants_open;
  int  grant_wait;
  int  grant_batch;
  int  batch_wait;
  logic grant_burst;
  int  back_to_back_grants;
  logic fixed_timing;
  logic hold_ar_credits;
  logic hold_rsp_credits;
  int  next_outcome;
  int  op_count;
  int  last_number;
  logic beat_error_seen;
  int  same_cycle_b;
  string test_name;
  string current_test;
  logic quick_credits;
  int  drain_delay;
  int  error_rate;
  int  first_latency;
  int  stream_first;
  int  stream_last;
  int  stream_beats;
  logic stream_active;
  int  credit_stalls;
  int  rsp_error_count;
  int  parity_pulses;
  int  wb_error_pulses;
  int  fill_errors;
  int  wb_errors;
  int  beats_checked;
  int  max_open_fills;
  logic [1:0] credit_delay = '0;
  int  injected_fills;
  int  fill_count;
  int  writeback_count;

  function automatic logic [511:0] initial_line(logic [23:0] pointer);
    for (int i = 0; i < 16; i++) initial_line[32*i +: 32] = {pointer[15:0], 8'(i), 8'hA5} ^ 32'h9E3779B9 * (pointer + i);
  endfunction

  function automatic logic [511:0] line_of(ref logic [511:0] store [logic [23:0]], input logic [23:0] pointer);
    if (!store.exists(pointer)) store[pointer] = initial_line(pointer);
    return store[pointer];
  endfunction

  task automatic fail(input string message);
    failures++;
    $display("FAIL cycle %0d %s: %s", cycle, current_test, message);
  endtask

  task automatic check(input logic condition, input string message);
    if (!condition) fail(message);
  endtask

  always @(posedge clk) cycle <= cycle + 1;

  // ===========================================================================
  // Response checker and receive queue
  // ===========================================================================

  always @(negedge clk) begin
    if (rst_n) begin
      if ($isunknown({rsp_valid, req_credit, mem_ar_valid, mem_aw_valid, mem_w_valid,
                      sts_ready, sts_parity, sts_wb_error}))
        fail("control output unknown");
      if (rsp_valid) begin
        if (pending_ops.size() == 0) begin
          fail("response with no request outstanding");
        end else begin
          op_t op;
          logic [511:0] line;
          int beat;
          int beat_count;
          op = pending_ops[0];
          beat_count = (!op.write && op.beats == 2'b11) ? 2 : 1;
          beat = op.write ? 0 : ((op.beats == 2'b10) ? 1 : beat_index);
          line = line_of(reference, op.pointer);
          if (first_latency < 0) first_latency = cycle - op.issued;
          if (stream_active) begin
            if (stream_first < 0) stream_first = cycle;
            stream_last = cycle;
            stream_beats++;
          end
          if (rsp_error) rsp_error_count++;
          if (op.outcome == OUTCOME_OK || (op.outcome == OUTCOME_DEFAULT && error_rate == 0))
            if (rsp_error) fail($sformatf("error response on %h", op.pointer));
          if (op.outcome == OUTCOME_ERROR && !rsp_error)
            fail($sformatf("no error response on %h", op.pointer));
          beat_error_seen = beat_error_seen || rsp_error;
          if (rsp_last !== (beat_index == beat_count - 1))
            fail($sformatf("last flag wrong on %h", op.pointer));
          if (!op.write && !rsp_error) beats_checked++;
          if (!op.write && !rsp_error && rsp_data !== line[256*beat +: 256])
            fail($sformatf("read data of %h beat %0d", op.pointer, beat));
          if (op.write && rsp_data !== '0)
            fail("write acknowledge carries data");
          if (beat_index == beat_count - 1) begin
            if (op.write && !rsp_error) begin
              for (int b = 0; b < 32; b++)
                if (op.wstrb[b]) line[256*op.beats[1] + 8*b +: 8] = op.wdata[8*b +: 8];
              reference[op.pointer] = line;
            end
            answer_cycle[op.number] = cycle;
            answer_error[op.number] = beat_error_seen;
            beat_error_seen = 1'b0;
            void'(pending_ops.pop_front());
            beat_index = 0;
          end else begin
            beat_index++;
          end
        end
        rsp_returns.push_back(quick_credits ? 0 : $urandom_range(0, drain_delay));
      end
    end
  end

  // Return receive credits after a random drain time
  always @(negedge clk) begin
    rsp_credit <= 1'b0;
    if (!hold_rsp_credits)
      for (int i = 0; i < rsp_returns.size(); i++) rsp_returns[i]--;
    if (!hold_rsp_credits && rsp_returns.size() > 0 && rsp_returns[0] <= 0) begin
      void'(rsp_returns.pop_front());
      rsp_credit <= 1'b1;
    end
  end

  always @(negedge clk) begin
    if (rst_n) begin
      if (sts_parity) parity_pulses++;
      if (sts_wb_error) wb_error_pulses++;
      // Two cycles of the issue stage's own registers sit in the credit loop
      credit_delay <= {credit_delay[0], req_credit};
      if (credit_delay[1]) req_credits++;
      if (fills.size() > max_open_fills) max_open_fills = fills.size();
    end
  end

  // A miss decided in the cycle in which its line's write-back is answered
  always @(negedge clk) begin
    if (rst_n && dut.k_accept && !dut.k_hit && dut.in_b_valid &&
        dut.wb_line_match[dut.in_b_entry])
      same_cycle_b++;
  end

  // ===========================================================================
  // Memory model: AR, R, AW, W and B
  // ===========================================================================

  always @(negedge clk) begin
    mem_r_valid   <= 1'b0;
    mem_r_error   <= 1'b0;
    mem_r_last    <= 1'b0;
    mem_b_valid   <= 1'b0;
    mem_b_error   <= 1'b0;
    mem_ar_credit <= 1'b0;
    mem_aw_credit <= 1'b0;
    mem_w_grant   <= 1'b0;

    if (rst_n) begin
      // Read addresses
      if (mem_ar_valid) begin
        fill_t fill;
        foreach (aw_order[i])
          if (aw_order[i].pointer == mem_ar_pointer) fail("fill issued while its write-back is open");
        foreach (responses[i])
          if (responses[i].pointer == mem_ar_pointer) fail("fill issued while its write-back is open");
        foreach (fills[i])
          if (fills[i].id == mem_ar_id) fail("read ID reused while open");
        fill_count++;
        fill.id      = mem_ar_id;
        fill.pointer = mem_ar_pointer;
        fill.beat    = 0;
        if (fill_plans.exists(mem_ar_pointer)) begin
          fill.delay        = fill_plans[mem_ar_pointer].first_delay;
          fill.second_delay = fill_plans[mem_ar_pointer].second_delay;
          fill.bad_beat     = fill_plans[mem_ar_pointer].bad_beat;
          fill_plans.delete(mem_ar_pointer);
        end else begin
          fill.delay        = fixed_timing ? 4 : $urandom_range(2, 30);
          fill.second_delay = fixed_timing ? 0 : $urandom_range(0, 3);
          fill.bad_beat     = ($urandom_range(0, 99) < error_rate) ? $urandom_range(0, 1) : -1;
        end
        fills.push_back(fill);
        ar_log.push_back('{cycle, mem_ar_id, mem_ar_pointer, 1'b0});
        ar_returns.push_back(fixed_timing ? 1 : $urandom_range(1, 4));
      end
      if (!hold_ar_credits)
        for (int i = 0; i < ar_returns.size(); i++) ar_returns[i]--;
      if (!hold_ar_credits && ar_returns.size() > 0 && ar_returns[0] <= 0) begin
        void'(ar_returns.pop_front());
        mem_ar_credit <= 1'b1;
      end

      // Read data, interleaved across IDs
      foreach (fills[i]) fills[i].delay--;
      begin
        int ready[$];
        ready.delete();
        foreach (fills[i]) if (fills[i].delay <= 0) ready.push_back(i);
        if (ready.size() > 0 && (fixed_timing || $urandom_range(0, 3) != 0)) begin
          int pick;
          logic [511:0] line;
          pick = fixed_timing ? ready[0] : ready[$urandom_range(0, ready.size() - 1)];
          line = line_of(memory, fills[pick].pointer);
          mem_r_valid <= 1'b1;
          mem_r_id    <= fills[pick].id;
          mem_r_data  <= line[256*fills[pick].beat +: 256];
          mem_r_last  <= fills[pick].beat == 1;
          mem_r_error <= fills[pick].bad_beat == fills[pick].beat;
          if (fills[pick].bad_beat == fills[pick].beat) fill_errors++;
          if (fills[pick].beat == 1) begin
            rlast_log.push_back('{cycle, fills[pick].id, fills[pick].pointer,
                                  fills[pick].bad_beat >= 0});
            fills.delete(pick);
          end else begin
            fills[pick].beat  = 1;
            fills[pick].delay = fills[pick].second_delay;
          end
        end
      end

      // Write addresses
      if (mem_aw_valid) begin
        wb_t wb;
        foreach (fills[i])
          if (fills[i].pointer == mem_aw_pointer) fail("write-back issued while a fill of the line is open");
        foreach (aw_order[i])
          if (aw_order[i].pointer == mem_aw_pointer) fail("two write-backs of one line open");
        foreach (responses[i])
          if (responses[i].pointer == mem_aw_pointer) fail("two write-backs of one line open");
        writeback_count++;
        wb.id      = mem_aw_id;
        wb.pointer = mem_aw_pointer;
        if (wb_plans.exists(mem_aw_pointer)) begin
          wb.delay = wb_plans[mem_aw_pointer].delay;
          wb.error = wb_plans[mem_aw_pointer].error;
          wb_plans.delete(mem_aw_pointer);
        end else begin
          wb.delay = fixed_timing ? 3 : $urandom_range(1, 20);
          wb.error = $urandom_range(0, 99) < error_rate;
        end
        aw_order.push_back(wb);
        aw_log.push_back('{cycle, mem_aw_id, mem_aw_pointer, 1'b0});
        aw_returns.push_back(fixed_timing ? 1 : $urandom_range(1, 4));
      end
      for (int i = 0; i < aw_returns.size(); i++) aw_returns[i]--;
      if (aw_returns.size() > 0 && aw_returns[0] <= 0) begin
        void'(aw_returns.pop_front());
        mem_aw_credit <= 1'b1;
      end

      // Write data in AW order, one grant at a time or in a burst of grants
      if (mem_w_valid) begin
        if (grants_open == 0) fail("write data with no grant");
        w_line[256*w_beats +: 256] = mem_w_data;
        if (mem_w_last !== (w_beats == 1)) fail("write last flag wrong");
        w_beats++;
        if (w_beats == 2) begin
          wb_t wb;
          wb = aw_order.pop_front();
          memory[wb.pointer] = w_line;
          responses.push_back(wb);
          w_beats = 0;
          grants_open--;
        end
      end
      if (grant_batch > 0) begin
        if (aw_order.size() == grants_open) begin
          batch_wait  = 0;
          grant_burst = 1'b0;
        end else begin
          batch_wait++;
          if (aw_order.size() - grants_open >= grant_batch || batch_wait > 40) grant_burst = 1'b1;
          if (grant_burst) begin
            if (mem_w_grant) back_to_back_grants++;
            mem_w_grant <= 1'b1;
            grants_open++;
          end
        end
      end else if (grants_open == 0 && aw_order.size() > 0 && grant_wait <= 0 && !mem_w_grant) begin
        mem_w_grant <= 1'b1;
        grants_open = 1;
        grant_wait  = fixed_timing ? 0 : $urandom_range(0, 6);
      end else if (grant_wait > 0) begin
        grant_wait--;
      end

      // Write responses, out of order
      foreach (responses[i]) responses[i].delay--;
      begin
        int ready[$];
        ready.delete();
        foreach (responses[i]) if (responses[i].delay <= 0) ready.push_back(i);
        if (ready.size() > 0) begin
          int pick;
          pick = fixed_timing ? ready[0] : ready[$urandom_range(0, ready.size() - 1)];
          b_log.push_back('{cycle, responses[pick].id, responses[pick].pointer,
                            responses[pick].error});
          mem_b_valid <= 1'b1;
          mem_b_id    <= responses[pick].id;
          mem_b_error <= responses[pick].error;
          if (responses[pick].error) wb_errors++;
          responses.delete(pick);
        end
      end
    end
  end

  // ===========================================================================
  // Request driver
  // ===========================================================================

  task automatic send(input logic write, input logic [23:0] pointer, input logic [1:0] beats);
    op_t op;
    while (req_credits == 0) begin
      credit_stalls++;
      @(negedge clk);
    end
    op.write   = write;
    op.pointer = pointer;
    op.beats   = beats;
    op.issued  = cycle;
    op.outcome = next_outcome;
    op.number  = op_count;
    last_number = op_count;
    op_count++;
    for (int i = 0; i < 8; i++) op.wdata[32*i +: 32] = $urandom;
    op.wstrb = $urandom;
    if (op.wstrb == '0) op.wstrb = 32'h1;
    if (!write) op.wstrb = '0;
    pending_ops.push_back(op);
    req_credits--;
    req_valid   <= 1'b1;
    req_write   <= write;
    req_pointer <= pointer;
    req_beats   <= beats;
    req_wdata   <= op.wdata[127:0];
    req_wstrb   <= op.wstrb[15:0];
    @(negedge clk);
    req_valid   <= 1'b0;
    req_wdata   <= op.wdata[255:128];
    req_wstrb   <= op.wstrb[31:16];
    @(negedge clk);
  endtask

  task automatic drain();
    int guard;
    guard = 0;
    while (pending_ops.size() > 0 && guard < 20000) begin
      @(negedge clk);
      guard++;
    end
    if (pending_ops.size() > 0) begin
      fail($sformatf("%0d requests never answered", pending_ops.size()));
      $fatal(1, "FAILED with %0d errors", failures);
    end
    repeat (60) @(negedge clk);
  endtask

  function automatic logic [23:0] random_pointer();
    logic [5:0]  set;
    logic [17:0] tag;
    case ($urandom_range(0, 2))
      0: set = 6'd0;
      1: set = 6'd1;
      default: set = 6'd63;
    endcase
    tag = 18'($urandom_range(1, TAG_POOL));
    return {tag, set};
  endfunction

  // ===========================================================================
  // Directed test helpers
  // ===========================================================================

  function automatic logic [23:0] line_at(input int set, input int tag);
    return {18'(tag), 6'(set)};
  endfunction

  task automatic plan_fill(input logic [23:0] pointer, input int bad_beat,
                           input int first_delay, input int second_delay);
    fill_plans[pointer] = '{bad_beat, first_delay, second_delay};
  endtask

  task automatic plan_writeback(input logic [23:0] pointer, input int delay, input logic error);
    wb_plans[pointer] = '{delay, error};
  endtask

  task automatic request(input logic write, input logic [23:0] pointer, input logic [1:0] beats,
                         input int outcome, output int number);
    next_outcome = outcome;
    send(write, pointer, beats);
    number       = last_number;
    next_outcome = OUTCOME_DEFAULT;
  endtask

  task automatic settle(input int cycles);
    repeat (cycles) @(negedge clk);
  endtask

  function automatic logic answered(input int number);
    return answer_cycle.exists(number);
  endfunction

  function automatic int count_events(input event_t log[$], input logic [23:0] pointer);
    int count;
    count = 0;
    foreach (log[i]) if (log[i].pointer == pointer) count++;
    return count;
  endfunction

  function automatic int last_event(input event_t log[$], input logic [23:0] pointer);
    int found;
    found = -1;
    foreach (log[i]) if (log[i].pointer == pointer) found = i;
    return found;
  endfunction

  // Sets 15 to 62 except 33, reused in turn by the sweeps
  function automatic int sweep_set(input int iteration);
    int set;
    set = 15 + iteration % 47;
    return (set >= 33) ? set + 1 : set;
  endfunction

  task automatic start_test(input string name);
    current_test = name;
    quick_credits = 1'b1;
    drain_delay   = 0;
    error_rate    = 0;
    $display("test %s", name);
  endtask

  task automatic finish_test(input int failures_before);
    $display("test %s %s", current_test, (failures == failures_before) ? "passed" : "FAILED");
    current_test = "";
    fixed_timing = 1'b0;
  endtask

  function automatic logic selected(input string name);
    return test_name == "all" || test_name == name;
  endfunction

  // ===========================================================================
  // Directed tests
  // ===========================================================================

  // Both reads of a line whose fill fails on the second beat are errors, the
  // second one hitting the way while its install is pending
  task automatic test_hit_failed_fill();
    logic [23:0] a;
    int first;
    int second;
    int failures_before;
    failures_before = failures;
    start_test("hit_failed_fill");
    a = line_at(2, 200);
    plan_fill(a, 1, 30, 1);
    request(1'b0, a, 2'b11, OUTCOME_ERROR, first);
    request(1'b0, a, 2'b11, OUTCOME_ERROR, second);
    drain();
    check(count_events(ar_log, a) == 1, "second read of A did not hit the pending way");
    request(1'b0, a, 2'b11, OUTCOME_OK, first);
    drain();
    check(count_events(ar_log, a) == 2, "failed line was not fetched again");

    // Hit after the fill has failed, with delivery held by an older miss
    a = line_at(2, 201);
    plan_fill(line_at(2, 202), -1, 40, 0);
    plan_fill(a, 1, 3, 0);
    request(1'b0, line_at(2, 202), 2'b11, OUTCOME_OK, first);
    request(1'b0, a, 2'b11, OUTCOME_ERROR, first);
    settle(20);
    request(1'b0, a, 2'b11, OUTCOME_ERROR, second);
    drain();
    check(count_events(ar_log, a) == 1, "third read of A did not hit the failed way");
    finish_test(failures_before);
  endtask

  // Two failed installs in a row, swept against a stream of lookups, so that
  // an invalidate has to wait for the tag port
  task automatic test_two_failed_fills();
    logic [23:0] a;
    logic [23:0] b;
    int number;
    int failures_before;
    failures_before = failures;
    start_test("two_failed_fills");
    for (int i = 0; i < 4; i++) request(1'b0, line_at(2, 203 + i), 2'b11, OUTCOME_OK, number);
    drain();
    for (int offset = 0; offset < 8; offset++) begin
      a = line_at(11, 210 + 4 * offset);
      b = line_at(11, 211 + 4 * offset);
      plan_fill(a, 1, 6, 0);
      plan_fill(b, 0, 7, 0);
      request(1'b0, a, 2'b11, OUTCOME_ERROR, number);
      request(1'b1, b, 2'b01, OUTCOME_ERROR, number);
      settle(2 * offset);
      for (int i = 0; i < 6; i++) request(1'b0, line_at(2, 203 + i % 4), 2'b11, OUTCOME_OK, number);
      drain();
      request(1'b0, a, 2'b11, OUTCOME_OK, number);
      request(1'b0, b, 2'b11, OUTCOME_OK, number);
      drain();
      check(count_events(ar_log, a) == 2 && count_events(ar_log, b) == 2,
            "failed line still cached");
    end
    finish_test(failures_before);
  endtask

  // A write miss whose fill fails must not be written back, even when a
  // later miss wants its way
  task automatic test_dirty_victim_failed_fill();
    logic [23:0] a;
    int number;
    int failures_before;
    failures_before = failures;
    start_test("dirty_victim_failed_fill");
    for (int i = 0; i < 4; i++) request(1'b0, line_at(3, 220 + i), 2'b11, OUTCOME_OK, number);
    drain();
    a = line_at(3, 230);
    plan_fill(a, 1, 30, 0);
    request(1'b1, a, 2'b01, OUTCOME_ERROR, number);
    for (int i = 1; i < 4; i++) request(1'b0, line_at(3, 220 + i), 2'b11, OUTCOME_OK, number);
    request(1'b0, line_at(3, 231), 2'b11, OUTCOME_OK, number);
    drain();
    for (int i = 0; i < 4; i++) request(1'b0, line_at(3, 240 + i), 2'b11, OUTCOME_OK, number);
    drain();
    check(count_events(aw_log, a) == 0, "write-back of a line whose fill failed");
    request(1'b0, a, 2'b11, OUTCOME_OK, number);
    drain();
    finish_test(failures_before);
  endtask

  // A failed fill must not invalidate a line written to another way since
  task automatic test_failed_fill_reused_way();
    logic [23:0] a;
    logic [23:0] c;
    int number;
    int failures_before;
    failures_before = failures;
    start_test("failed_fill_reused_way");
    for (int i = 0; i < 4; i++) request(1'b0, line_at(4, 250 + i), 2'b11, OUTCOME_OK, number);
    drain();
    a = line_at(4, 260);
    c = line_at(4, 261);
    plan_fill(a, 1, 30, 0);
    request(1'b0, a, 2'b11, OUTCOME_ERROR, number);
    for (int i = 1; i < 4; i++) request(1'b0, line_at(4, 250 + i), 2'b11, OUTCOME_OK, number);
    request(1'b1, c, 2'b01, OUTCOME_OK, number);
    drain();
    request(1'b0, c, 2'b11, OUTCOME_OK, number);
    drain();
    for (int i = 0; i < 4; i++) request(1'b0, line_at(4, 270 + i), 2'b11, OUTCOME_OK, number);
    drain();
    check(count_events(aw_log, c) == 1, "written line C was not written back");
    check(memory.exists(c) && memory[c] === reference[c], "write-back of C lost the write");
    request(1'b0, c, 2'b11, OUTCOME_OK, number);
    drain();
    finish_test(failures_before);
  endtask

  // A miss on a dirty victim that is not yet moved, with the AR of the miss
  // that evicted it held back by AR credits
  task automatic test_ar_held();
    logic [23:0] a;
    logic [23:0] v1;
    int write_a;
    int read_v1;
    int number;
    int ar_count;
    int ar_v1;
    int b_v1;
    int failures_before;
    failures_before = failures;
    start_test("ar_held");
    v1 = line_at(5, 280);
    request(1'b1, v1, 2'b01, OUTCOME_OK, number);
    request(1'b1, line_at(5, 281), 2'b10, OUTCOME_OK, number);
    request(1'b0, line_at(5, 282), 2'b11, OUTCOME_OK, number);
    request(1'b0, line_at(5, 283), 2'b11, OUTCOME_OK, number);
    drain();

    // Spend every AR credit and keep them
    hold_ar_credits = 1'b1;
    for (int i = 0; i < MEM_AR_CREDITS; i++)
      request(1'b0, line_at(6, 290 + i), 2'b11, OUTCOME_OK, number);
    drain();
    ar_count = ar_log.size();

    a = line_at(5, 284);
    request(1'b1, a, 2'b01, OUTCOME_OK, write_a);
    request(1'b0, v1, 2'b11, OUTCOME_OK, read_v1);
    settle(40);
    check(ar_log.size() == ar_count, "AR issued with no credit");
    check(!answered(write_a) && !answered(read_v1), "miss answered before its fill");
    hold_ar_credits = 1'b0;
    drain();

    ar_v1 = last_event(ar_log, v1);
    b_v1  = last_event(b_log, v1);
    check(b_v1 >= 0, "dirty victim V1 was not written back");
    check(ar_v1 >= 0 && b_v1 >= 0 && ar_log[ar_v1].cycle > b_log[b_v1].cycle,
          "fill of V1 issued before its write-back response");
    finish_test(failures_before);
  endtask

  // An error on the first R beat must keep the ID until the beat with rlast
  task automatic test_first_beat_error();
    logic [23:0] a;
    int read_a;
    int number;
    int last_a;
    int overlap;
    int failures_before;
    failures_before = failures;
    start_test("first_beat_error");
    a = line_at(7, 300);
    plan_fill(a, 0, 3, 25);
    request(1'b0, a, 2'b11, OUTCOME_ERROR, read_a);
    for (int i = 0; i < 6; i++)
      request(1'b0, line_at((i % 3 == 0) ? 7 : (i % 3 == 1) ? 8 : 10, 301 + i), 2'b11,
              OUTCOME_OK, number);
    drain();
    last_a = last_event(rlast_log, a);
    check(last_a >= 0 && answer_cycle[read_a] > rlast_log[last_a].cycle,
          "read of A answered before its last beat");
    overlap = 0;
    foreach (ar_log[i])
      if (ar_log[i].pointer != a && last_a >= 0 && ar_log[i].cycle < rlast_log[last_a].cycle &&
          ar_log[i].cycle > ar_log[last_event(ar_log, a)].cycle)
        overlap++;
    check(overlap > 0, "no other fill issued while A was open");
    finish_test(failures_before);
  endtask

  // A hit waits for response credits while its fill entry is released and
  // reused by a miss that fails, which must not touch the hit
  task automatic test_stale_dependency();
    logic [23:0] a;
    logic [23:0] b;
    logic [23:0] warm;
    int read_a;
    int hit_a;
    int read_b;
    int number;
    int guard;
    int failures_before;
    failures_before = failures;
    start_test("stale_dependency");
    warm = line_at(13, 310);
    request(1'b0, warm, 2'b01, OUTCOME_OK, number);
    drain();

    // Use up every response credit and keep them
    hold_rsp_credits = 1'b1;
    for (int i = 0; i < RSP_CREDITS; i++) request(1'b0, warm, 2'b01, OUTCOME_OK, number);
    guard = 0;
    while (pending_ops.size() > 0 && guard < 1000) begin
      @(negedge clk);
      guard++;
    end

    a = line_at(13, 311);
    b = line_at(13, 312);
    plan_fill(a, -1, 8, 0);
    request(1'b0, a, 2'b11, OUTCOME_OK, read_a);
    request(1'b0, a, 2'b11, OUTCOME_OK, hit_a);
    settle(40);
    plan_fill(b, 1, 3, 0);
    request(1'b0, b, 2'b11, OUTCOME_ERROR, read_b);
    settle(40);
    check(!answered(read_a), "response sent with no response credit");
    hold_rsp_credits = 1'b0;
    drain();
    check(count_events(ar_log, a) == 1, "second read of A did not hit");
    check(last_event(ar_log, b) >= 0 &&
          ar_log[last_event(ar_log, b)].id == ar_log[last_event(ar_log, a)].id,
          "B did not reuse the fill entry of A");
    finish_test(failures_before);
  endtask

  // Write-back grants pulsed in consecutive cycles
  task automatic test_grant_back_to_back();
    int number;
    int failures_before;
    failures_before = failures;
    start_test("grant_back_to_back");
    back_to_back_grants = 0;
    grant_batch = BUFFER_ENTRIES;
    for (int i = 0; i < 8; i++)
      request(1'b1, line_at((i < 4) ? 14 : 8, 320 + i), (i % 2 == 0) ? 2'b01 : 2'b10, OUTCOME_OK,
              number);
    drain();
    for (int i = 0; i < 8; i++)
      request(1'b0, line_at((i < 4) ? 14 : 8, 330 + i), 2'b11, OUTCOME_OK, number);
    drain();
    grant_batch = 0;
    for (int i = 0; i < 8; i++)
      check(count_events(aw_log, line_at((i < 4) ? 14 : 8, 320 + i)) == 1,
            "dirty line not written back once");
    for (int i = 0; i < 8; i++)
      request(1'b0, line_at((i < 4) ? 14 : 8, 320 + i), 2'b11, OUTCOME_OK, number);
    drain();
    $display("back-to-back grants %0d", back_to_back_grants);
    check(back_to_back_grants > 0, "no grants in consecutive cycles");
    finish_test(failures_before);
  endtask

  // Read of A swept around the failed install of a write to A and the fill
  // of a miss that followed it
  task automatic test_same_cycle_victim();
    logic [23:0] a;
    logic [23:0] b;
    logic [23:0] v;
    int write_a;
    int read_a;
    int number;
    int iteration;
    int failed_hits;
    int clean_misses;
    int failures_before;
    failures_before = failures;
    start_test("same_cycle_victim");
    fixed_timing = 1'b1;
    iteration    = 0;
    failed_hits  = 0;
    clean_misses = 0;
    for (int fill_extra = 0; fill_extra < 8; fill_extra++) begin
      for (int accept_slots = 0; accept_slots < 8; accept_slots++) begin
        v = line_at(sweep_set(iteration), 1000 + 4 * iteration);
        a = line_at(sweep_set(iteration), 1001 + 4 * iteration);
        b = line_at(sweep_set(iteration), 1002 + 4 * iteration);
        request(1'b0, v, 2'b11, OUTCOME_OK, number);
        drain();
        plan_fill(a, 1, 2, 0);
        plan_fill(b, -1, 2 + fill_extra, 0);
        request(1'b1, a, 2'b01, OUTCOME_ERROR, write_a);
        request(1'b0, b, 2'b11, OUTCOME_OK, number);
        settle(2 * accept_slots);
        request(1'b0, a, 2'b11, answered(write_a) ? OUTCOME_OK : OUTCOME_ANY, read_a);
        drain();
        if (answer_error[read_a]) failed_hits++;
        else clean_misses++;
        iteration++;
      end
    end
    $display("second read of A: %0d failed hits, %0d clean misses", failed_hits, clean_misses);
    check(failed_hits > 0 && clean_misses > 0, "sweep missed one side of the invalidate");
    finish_test(failures_before);
  endtask

  // Miss on A swept around the B response of the write-back of A
  task automatic test_same_cycle_writeback();
    logic [23:0] a;
    int read_a;
    int number;
    int iteration;
    int failures_before;
    failures_before = failures;
    start_test("same_cycle_writeback");
    fixed_timing = 1'b1;
    iteration    = 0;
    same_cycle_b = 0;
    for (int error = 0; error < 2; error++) begin
      for (int b_delay = 1; b_delay <= 4; b_delay++) begin
        for (int accept_slots = 0; accept_slots < 16; accept_slots++) begin
          a = line_at(sweep_set(iteration), 3000 + 8 * iteration);
          request(1'b1, a, 2'b01, OUTCOME_OK, number);
          drain();
          plan_writeback(a, b_delay, error != 0);
          for (int i = 1; i <= 4; i++)
            request(1'b0, line_at(sweep_set(iteration), 3000 + 8 * iteration + i), 2'b11,
                    OUTCOME_OK, number);
          settle(2 * accept_slots);
          request(1'b0, a, 2'b11, (error != 0) ? OUTCOME_ANY : OUTCOME_OK, read_a);
          drain();
          check(count_events(aw_log, a) == 1, "A was not evicted");
          iteration++;
        end
      end
    end
    $display("misses decided in the cycle of their write-back response %0d", same_cycle_b);
    check(same_cycle_b > 0, "no miss met the B response of its line");
    finish_test(failures_before);
  endtask

  // ===========================================================================
  // Random test
  // ===========================================================================

  task automatic test_random();
    int failures_before;
    int wb_errors_before;
    int wb_pulses_before;
    failures_before = failures;
    start_test("random");
    rsp_error_count = 0;
    fill_errors     = 0;
    beats_checked   = 0;
    fill_count      = 0;
    writeback_count = 0;
    max_open_fills  = 0;
    wb_errors_before = wb_errors;
    wb_pulses_before = wb_error_pulses;
    quick_credits = 1'b0;
    drain_delay   = 8;
    error_rate    = ERROR_RATE;
    for (int n = 0; n < RANDOM_OPS; n++) begin
      logic write;
      logic [1:0] beats;
      write = $urandom_range(0, 2) == 0;
      beats = write ? (($urandom_range(0, 1) != 0) ? 2'b10 : 2'b01) : 2'($urandom_range(1, 3));
      send(write, random_pointer(), beats);
      if ($urandom_range(0, 3) == 0) repeat (2 * $urandom_range(1, 4)) @(negedge clk);

      // Parity injection on a clean line that is certain to miss
      if (n % 1000 == 500) begin
        drain();
        ctl_inject_tag <= 1'b1;
        @(negedge clk);
        ctl_inject_tag <= 1'b0;
        @(negedge clk);
        send(1'b0, {18'(100 + n / 1000), 6'd1}, 2'b11);
        drain();
        injected_fills = fill_count;
        send(1'b0, {18'(100 + n / 1000), 6'd1}, 2'b01);
        drain();
        if (fill_count == injected_fills) fail("line with bad tag parity was hit");
        send(1'b1, {18'(100 + n / 1000), 6'd1}, 2'b10);
        send(1'b0, {18'(100 + n / 1000), 6'd1}, 2'b11);
        drain();
        if (fill_count == injected_fills) fail("line with bad tag parity was not refetched");
      end
    end
    drain();

    // One hot set with frequent errors, so misses meet pending installs
    error_rate = 12;
    for (int n = 0; n < RANDOM_OPS / 2; n++) begin
      logic write;
      write = $urandom_range(0, 1) == 0;
      send(write, {18'($urandom_range(1, 6)), 6'd33},
           write ? (($urandom_range(0, 1) != 0) ? 2'b10 : 2'b01) : 2'($urandom_range(1, 3)));
    end
    drain();

    $display("random ops %0d, error beats %0d, fill errors %0d, write-back errors %0d",
             RANDOM_OPS, rsp_error_count, fill_errors, wb_errors - wb_errors_before);
    $display("read beats checked %0d, fills %0d, write-backs %0d, fills open at once %0d",
             beats_checked, fill_count, writeback_count, max_open_fills);
    if (max_open_fills < BUFFER_ENTRIES)
      fail("misses never overlapped up to the buffer size");
    $display("parity pulses %0d, write-back error pulses %0d", parity_pulses,
             wb_error_pulses - wb_pulses_before);
    if (parity_pulses == 0) fail("no parity event after injection");
    finish_test(failures_before);
  endtask

  // ===========================================================================
  // Test sequence
  // ===========================================================================

  // +test=NAME runs one test after the basic checks, and all tests run by default
  initial begin
    failures      = 0;
    cycle         = 0;
    req_credits   = BANK_QUEUE_DEPTH;
    beat_index    = 0;
    w_beats       = 0;
    grants_open   = 0;
    grant_wait    = 0;
    grant_batch   = 0;
    batch_wait    = 0;
    grant_burst   = 1'b0;
    back_to_back_grants = 0;
    fixed_timing     = 1'b0;
    hold_ar_credits  = 1'b0;
    hold_rsp_credits = 1'b0;
    next_outcome  = OUTCOME_DEFAULT;
    op_count      = 0;
    last_number   = 0;
    beat_error_seen = 1'b0;
    same_cycle_b  = 0;
    current_test  = "";
    quick_credits = 1'b1;
    drain_delay   = 0;
    error_rate    = 0;
    first_latency = -1;
    stream_first  = -1;
    stream_last   = -1;
    stream_beats  = 0;
    stream_active = 1'b0;
    credit_stalls = 0;
    rsp_error_count = 0;
    parity_pulses   = 0;
    wb_error_pulses = 0;
    fill_errors     = 0;
    wb_errors       = 0;
    beats_checked   = 0;
    max_open_fills  = 0;
    fill_count      = 0;
    writeback_count = 0;
    if (!$value$plusargs("test=%s", test_name)) test_name = "all";

    repeat (5) @(negedge clk);
    rst_n = 1'b1;
    while (!sts_ready) @(negedge clk);
    $display("tag sweep done at cycle %0d", cycle);

    // Hit latency: warm one line, then read it in an idle bank
    send(1'b0, {18'd5, 6'd9}, 2'b11);
    drain();
    first_latency = -1;
    send(1'b0, {18'd5, 6'd9}, 2'b11);
    drain();
    $display("read hit latency %0d cycles", first_latency);
    if (first_latency != 5) fail("hit latency is not 5 cycles");

    // Hit throughput: warm four lines of one set, then stream reads
    for (int i = 0; i < 4; i++) send(1'b0, {18'(20 + i), 6'd12}, 2'b11);
    drain();
    credit_stalls = 0;
    stream_active = 1'b1;
    for (int i = 0; i < STREAM_OPS; i++) send(1'b0, {18'(20 + i % 4), 6'd12}, 2'b11);
    drain();
    stream_active = 1'b0;
    $display("hit stream: %0d ops, %0d beats in %0d cycles, %0d credit stalls", STREAM_OPS,
             stream_beats, stream_last - stream_first + 1, credit_stalls);
    if (stream_beats != 2 * STREAM_OPS || stream_last - stream_first + 1 != stream_beats ||
        credit_stalls != 0)
      fail("hit stream did not reach one beat per cycle");

    if (selected("hit_failed_fill"))          test_hit_failed_fill();
    if (selected("two_failed_fills"))         test_two_failed_fills();
    if (selected("dirty_victim_failed_fill")) test_dirty_victim_failed_fill();
    if (selected("failed_fill_reused_way"))   test_failed_fill_reused_way();
    if (selected("ar_held"))                  test_ar_held();
    if (selected("first_beat_error"))         test_first_beat_error();
    if (selected("stale_dependency"))         test_stale_dependency();
    if (selected("grant_back_to_back"))       test_grant_back_to_back();
    if (selected("same_cycle_victim"))        test_same_cycle_victim();
    if (selected("same_cycle_writeback"))     test_same_cycle_writeback();
    if (selected("random"))                   test_random();

    if (wb_error_pulses != wb_errors) fail("write-back error pulses do not match");
    if (req_credits != BANK_QUEUE_DEPTH) fail("request credits not all returned");

    if (failures == 0)
      $display("PASS BUFFER_ENTRIES=%0d test=%s", BUFFER_ENTRIES, test_name);
    else
      $fatal(1, "FAILED with %0d errors", failures);
    $finish;
  end

endmodule
