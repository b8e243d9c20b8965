// =============================================================================
// pmc_bank_unit_tb.sv : random bank test against a line reference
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
  } op_t;

  typedef struct {
    logic [2:0]  id;
    logic [23:0] pointer;
    int          delay;
    int          beat;
    int          bad_beat;
  } fill_t;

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

  int  cycle;
  int  failures;
  int  req_credits;
  int  beat_index;
  logic [511:0] w_line;
  int  w_beats;
  int  w_granted;
  int  grant_wait;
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
    $display("FAIL cycle %0d: %s", cycle, message);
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
          if (rsp_error && error_rate == 0)
            fail("error response with no error injected");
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
    for (int i = 0; i < rsp_returns.size(); i++) rsp_returns[i]--;
    if (rsp_returns.size() > 0 && rsp_returns[0] <= 0) begin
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
        fill.id       = mem_ar_id;
        fill.pointer  = mem_ar_pointer;
        fill.delay    = $urandom_range(2, 30);
        fill.beat     = 0;
        fill.bad_beat = ($urandom_range(0, 99) < error_rate) ? $urandom_range(0, 1) : -1;
        fills.push_back(fill);
        ar_returns.push_back($urandom_range(1, 4));
      end
      for (int i = 0; i < ar_returns.size(); i++) ar_returns[i]--;
      if (ar_returns.size() > 0 && ar_returns[0] <= 0) begin
        void'(ar_returns.pop_front());
        mem_ar_credit <= 1'b1;
      end

      // Read data, interleaved across IDs
      foreach (fills[i]) fills[i].delay--;
      begin
        int ready[$];
        ready.delete();
        foreach (fills[i]) if (fills[i].delay <= 0) ready.push_back(i);
        if (ready.size() > 0 && $urandom_range(0, 3) != 0) begin
          int pick;
          logic [511:0] line;
          pick = ready[$urandom_range(0, ready.size() - 1)];
          line = line_of(memory, fills[pick].pointer);
          mem_r_valid <= 1'b1;
          mem_r_id    <= fills[pick].id;
          mem_r_data  <= line[256*fills[pick].beat +: 256];
          mem_r_last  <= fills[pick].beat == 1;
          mem_r_error <= fills[pick].bad_beat == fills[pick].beat;
          if (fills[pick].bad_beat == fills[pick].beat) fill_errors++;
          if (fills[pick].beat == 1)
            fills.delete(pick);
          else begin
            fills[pick].beat  = 1;
            fills[pick].delay = $urandom_range(0, 3);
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
        wb.delay   = $urandom_range(1, 20);
        wb.error   = $urandom_range(0, 99) < error_rate;
        aw_order.push_back(wb);
        aw_returns.push_back($urandom_range(1, 4));
      end
      for (int i = 0; i < aw_returns.size(); i++) aw_returns[i]--;
      if (aw_returns.size() > 0 && aw_returns[0] <= 0) begin
        void'(aw_returns.pop_front());
        mem_aw_credit <= 1'b1;
      end

      // Write data, one grant at a time in AW order
      if (mem_w_valid) begin
        if (w_granted == 0) fail("write data with no grant");
        w_line[256*w_beats +: 256] = mem_w_data;
        if (mem_w_last !== (w_beats == 1)) fail("write last flag wrong");
        w_beats++;
        if (w_beats == 2) begin
          wb_t wb;
          wb = aw_order.pop_front();
          memory[wb.pointer] = w_line;
          responses.push_back(wb);
          w_beats   = 0;
          w_granted = 0;
        end
      end
      if (w_granted == 0 && aw_order.size() > 0 && grant_wait <= 0 && !mem_w_grant) begin
        mem_w_grant <= 1'b1;
        w_granted   = 1;
        grant_wait  = $urandom_range(0, 6);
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
          pick = ready[$urandom_range(0, ready.size() - 1)];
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
    if (pending_ops.size() > 0) fail($sformatf("%0d requests never answered", pending_ops.size()));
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
  // Test sequence
  // ===========================================================================

  initial begin
    failures      = 0;
    cycle         = 0;
    req_credits   = BANK_QUEUE_DEPTH;
    beat_index    = 0;
    w_beats       = 0;
    w_granted     = 0;
    grant_wait    = 0;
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

    // Random traffic with slow receive queue, errors and reordering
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
             RANDOM_OPS, rsp_error_count, fill_errors, wb_errors);
    $display("read beats checked %0d, fills %0d, write-backs %0d, fills open at once %0d",
             beats_checked, fill_count, writeback_count, max_open_fills);
    if (max_open_fills < BUFFER_ENTRIES)
      fail("misses never overlapped up to the buffer size");
    $display("parity pulses %0d, write-back error pulses %0d", parity_pulses, wb_error_pulses);
    if (parity_pulses == 0) fail("no parity event after injection");
    if (wb_error_pulses != wb_errors) fail("write-back error pulses do not match");
    if (req_credits != BANK_QUEUE_DEPTH) fail("request credits not all returned");

    if (failures == 0)
      $display("PASS BUFFER_ENTRIES=%0d", BUFFER_ENTRIES);
    else
      $fatal(1, "FAILED with %0d errors", failures);
    $finish;
  end

endmodule
