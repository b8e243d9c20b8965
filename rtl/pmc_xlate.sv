// =============================================================================
// pmc_xlate.sv : handle and offset to segment pointer translator
// =============================================================================

module pmc_xlate
  import pmc_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic [3:0]   scan_in,
  output logic [3:0]   scan_out,

  input  logic         req_valid,
  input  logic [1:0]   req_cluster,
  input  logic [7:0]   req_tag,
  input  logic [15:0]  req_handle,
  input  logic [15:0]  req_offset,
  input  logic [7:0]   req_length,
  input  logic         req_write,
  input  logic         req_release,
  output logic         req_credit,

  output logic         res_valid,
  output logic [23:0]  res_pointer,
  output logic [1:0]   res_status,
  input  logic         res_credit,

  output logic         mem_ar_valid,
  output logic [2:0]   mem_ar_id,
  output logic [31:0]  mem_ar_addr,
  input  logic         mem_ar_credit,
  input  logic         mem_r_valid,
  input  logic [2:0]   mem_r_id,
  input  logic [255:0] mem_r_data,
  input  logic         mem_r_error,

  input  logic         ctl_enable,
  input  logic [31:0]  ctl_handle_base,
  input  logic [31:0]  ctl_link_base,
  input  logic         ctl_command_valid,
  input  logic [1:0]   ctl_command,
  input  logic [23:0]  ctl_command_argument,
  input  logic         ctl_inject_handle,
  input  logic         ctl_inject_chain,

  output logic         sts_ready,
  output logic         sts_command_done,
  output logic         sts_handle_parity,
  output logic         sts_chain_parity,
  output logic         sts_table_error
);

  // ===========================================================================
  // Local reset
  // ===========================================================================

  // rst_n is registered once here so that its fanout tree gets a whole cycle
  // instead of what is left of the cycle at a partition input.
  logic reset_n;

  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  // ===========================================================================
  // Port registers
  // ===========================================================================

  logic [28:0] handle_base;
  logic [29:0] link_base;
  logic        res_credit_in;
  logic        inject_handle_armed;
  logic        inject_chain_armed;
  logic        handle_install;
  logic        chain_install;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      handle_base         <= '0;
      link_base           <= '0;
      res_credit_in       <= 1'b0;
      inject_handle_armed <= 1'b0;
      inject_chain_armed  <= 1'b0;
    end else begin
      handle_base   <= ctl_handle_base[31:3];
      link_base     <= ctl_link_base[31:2];
      res_credit_in <= res_credit;

      if (ctl_inject_handle) begin
        inject_handle_armed <= 1'b1;
      end else if (handle_install) begin
        inject_handle_armed <= 1'b0;
      end

      if (ctl_inject_chain) begin
        inject_chain_armed <= 1'b1;
      end else if (chain_install) begin
        inject_chain_armed <= 1'b0;
      end
    end
  end

  // Command register
  logic        command_pending;
  logic        command_finish;
  logic [1:0]  command_kind;
  logic [23:0] command_argument;
  logic        command_gated_clk;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      command_pending <= 1'b0;
    end else if (ctl_command_valid) begin
      command_pending <= 1'b1;
    end else if (command_finish) begin
      command_pending <= 1'b0;
    end
  end

  pmc_clock_gate u_command_gate (
    .clk         (clk),
    .enable      (ctl_command_valid | ~reset_n),
    .test_enable (scan_en),
    .gated_clk   (command_gated_clk)
  );

  always_ff @(posedge command_gated_clk) begin
    if (!reset_n) begin
      command_kind     <= '0;
      command_argument <= '0;
    end else begin
      command_kind     <= ctl_command;
      command_argument <= ctl_command_argument;
    end
  end

  // Scan chains are stitched after synthesis. Table reads are not gated by
  // CTRL.ENABLE, because only accepted requests start them and those must
  // finish after the enable is cleared.
  logic unused_inputs;

  assign unused_inputs = ^{scan_in, req_write, ctl_enable, ctl_handle_base[2:0], ctl_link_base[1:0]};
  assign scan_out      = '0;

  // ===========================================================================
  // Request queue
  // ===========================================================================

  logic        pop;
  logic        result_possible;
  logic        head_valid;
  logic [1:0]  head_cluster;
  logic [7:0]  head_tag;
  logic [15:0] head_handle;
  logic [15:0] head_offset;
  logic [7:0]  head_length;
  logic        head_release;

  pmc_xlate_queue u_queue (
    .clk          (clk),
    .rst_n        (reset_n),
    .scan_en      (scan_en),
    .in_valid     (req_valid),
    .in_cluster   (req_cluster),
    .in_tag       (req_tag),
    .in_handle    (req_handle),
    .in_offset    (req_offset),
    .in_length    (req_length),
    .in_release   (req_release),
    .pop_possible (result_possible),
    .pop          (pop),
    .head_valid   (head_valid),
    .head_cluster (head_cluster),
    .head_tag     (head_tag),
    .head_handle  (head_handle),
    .head_offset  (head_offset),
    .head_length  (head_length),
    .head_release (head_release),
    .credit       (req_credit)
  );

  logic [4:0]  context_id;
  logic [7:0]  target;
  logic [7:0]  target_before;
  logic [16:0] request_end;

  assign context_id    = {head_cluster, head_tag[2:0]};
  assign target        = head_offset[15:8];
  assign target_before = target - 8'd1;
  assign request_end = {1'b0, head_offset} + 17'(head_length);

  // ===========================================================================
  // Cursors
  // ===========================================================================

  logic        cursor_valid;
  logic [15:0] cursor_handle;
  logic [7:0]  cursor_tag;
  logic [15:0] cursor_length;
  logic [7:0]  cursor_index;
  logic [23:0] cursor_pointer;
  logic [23:0] cursor_next;
  logic        cursor_known;

  logic        cursor_write_enable;
  logic        cursor_write;
  logic [15:0] cursor_write_length;
  logic [23:0] cursor_write_pointer;
  logic        next_write;
  logic [4:0]  next_context;
  logic [23:0] next_key;
  logic [23:0] next_pointer;
  logic        cursor_clear_all;
  logic        cursor_clear_handle;
  logic [15:0] cursor_clear_key;

  pmc_xlate_cursors u_cursors (
    .clk                 (clk),
    .rst_n               (reset_n),
    .scan_en             (scan_en),
    .read_context        (context_id),
    .read_valid          (cursor_valid),
    .read_handle         (cursor_handle),
    .read_tag            (cursor_tag),
    .read_length         (cursor_length),
    .read_index          (cursor_index),
    .read_pointer        (cursor_pointer),
    .read_next           (cursor_next),
    .read_known          (cursor_known),
    .write_enable        (cursor_write_enable),
    .write_apply         (cursor_write),
    .write_context       (context_id),
    .write_handle        (head_handle),
    .write_tag           (head_tag),
    .write_length        (cursor_write_length),
    .write_index         (target),
    .write_pointer       (cursor_write_pointer),
    .next_enable         (next_write),
    .next_context        (next_context),
    .next_key            (next_key),
    .next_pointer        (next_pointer),
    .clear_all           (cursor_clear_all),
    .clear_handle_enable (cursor_clear_handle),
    .clear_handle        (cursor_clear_key)
  );

  // Cursor lookup
  logic cursor_same;
  logic cursor_here;
  logic cursor_ahead;
  logic cursor_hit;
  logic cursor_walk;
  logic cursor_range;

  assign cursor_same  = cursor_valid & (cursor_handle == head_handle) & (cursor_tag == head_tag);
  assign cursor_here  = cursor_same & (cursor_index == target);
  assign cursor_ahead = cursor_same & cursor_known & (target != 8'd0) & (cursor_index == target_before);
  assign cursor_hit   = cursor_here | cursor_ahead;
  assign cursor_walk  = cursor_same & (target > cursor_index) & ~cursor_ahead;
  assign cursor_range = (request_end >= {1'b0, cursor_length});

  // ===========================================================================
  // Table reads
  // ===========================================================================

  logic        alloc_enable;
  logic        alloc_link;
  logic [23:0] alloc_key;
  logic        alloc_install;
  logic        alloc_cursor_update;
  logic [4:0]  alloc_cursor;
  logic [1:0]  alloc_victim;
  logic        free_one;
  logic        free_two;
  logic [2:0]  alloc_id;
  logic        query_pending;
  logic        drop_handle;
  logic        drop_link;
  logic [23:0] drop_key;
  logic        drop_all;
  logic        wait_valid;
  logic [2:0]  wait_id;
  logic        wait_consume;
  logic        wait_returned;
  logic        wait_error;
  logic        wait_data_valid;
  logic [23:0] wait_pointer;
  logic [15:0] wait_length;
  logic        complete_install;
  logic        complete_grant;
  logic        complete_fire;
  logic        complete_error;
  logic [23:0] complete_key;
  logic [23:0] complete_pointer;
  logic [1:0]  complete_victim;
  logic        complete_cursor_update;
  logic [4:0]  complete_cursor;
  logic [23:0] prefetch_compare_key;

  pmc_xlate_reads u_reads (
    .clk                    (clk),
    .rst_n                  (reset_n),
    .scan_en                (scan_en),
    .handle_base            (handle_base),
    .link_base              (link_base),
    .alloc_enable           (alloc_enable),
    .alloc_link             (alloc_link),
    .alloc_key              (alloc_key),
    .alloc_install          (alloc_install),
    .alloc_cursor_update    (alloc_cursor_update),
    .alloc_cursor           (alloc_cursor),
    .alloc_victim           (alloc_victim),
    .free_one               (free_one),
    .free_two               (free_two),
    .alloc_id               (alloc_id),
    .query_key              (prefetch_compare_key),
    .query_pending          (query_pending),
    .drop_handle_enable     (drop_handle),
    .drop_link_enable       (drop_link),
    .drop_key               (drop_key),
    .drop_all               (drop_all),
    .wait_valid             (wait_valid),
    .wait_id                (wait_id),
    .wait_consume           (wait_consume),
    .wait_returned          (wait_returned),
    .wait_error             (wait_error),
    .wait_data_valid        (wait_data_valid),
    .wait_pointer           (wait_pointer),
    .wait_length            (wait_length),
    .complete_install       (complete_install),
    .complete_grant         (complete_grant),
    .complete_fire          (complete_fire),
    .complete_error         (complete_error),
    .complete_key           (complete_key),
    .complete_pointer       (complete_pointer),
    .complete_victim        (complete_victim),
    .complete_cursor_update (complete_cursor_update),
    .complete_cursor        (complete_cursor),
    .mem_ar_valid           (mem_ar_valid),
    .mem_ar_id              (mem_ar_id),
    .mem_ar_addr            (mem_ar_addr),
    .mem_ar_credit          (mem_ar_credit),
    .mem_r_valid            (mem_r_valid),
    .mem_r_id               (mem_r_id),
    .mem_r_data             (mem_r_data),
    .mem_r_error            (mem_r_error)
  );

  // ===========================================================================
  // Handle cache
  // ===========================================================================

  // Entry: [0] valid, [8:1] handle[15:8], [32:9] head, [48:33] length, [49] parity
  logic [1:0]  handle_enable;
  logic        handle_write;
  logic [7:0]  handle_address;
  logic [63:0] handle_write_data;
  logic [63:0] handle_read_data [2];

  for (genvar w = 0; w < 2; w++) begin : g_handle_way
    pmc_sram_256x64 u_sram (
      .clk        (clk),
      .enable     (handle_enable[w]),
      .write      (handle_write),
      .address    (handle_address),
      .write_data (handle_write_data),
      .read_data  (handle_read_data[w])
    );
  end

  // Handle compare, straight from the macro outputs
  logic [7:0]  handle_compare_tag;
  logic [1:0]  handle_match;
  logic [1:0]  handle_bad;
  logic [1:0]  handle_free;
  logic        handle_hit;
  logic [23:0] handle_head;
  logic [15:0] handle_length;
  logic        handle_victim_choice;
  logic        handle_plru_victim;

  always_comb begin
    for (int w = 0; w < 2; w++) begin
      handle_bad[w]   = ^handle_read_data[w][49:0];
      handle_free[w]  = ~handle_read_data[w][0] | handle_bad[w];
      handle_match[w] = ~handle_free[w] & (handle_read_data[w][8:1] == handle_compare_tag);
    end
    handle_hit    = |handle_match;
    handle_head   = handle_match[0] ? handle_read_data[0][32:9] : handle_read_data[1][32:9];
    handle_length = handle_match[0] ? handle_read_data[0][48:33] : handle_read_data[1][48:33];

    if (handle_free[0]) begin
      handle_victim_choice = 1'b0;
    end else if (handle_free[1]) begin
      handle_victim_choice = 1'b1;
    end else begin
      handle_victim_choice = handle_plru_victim;
    end
  end

  // ===========================================================================
  // Chain cache
  // ===========================================================================

  // Entry: [0] valid, [16:1] pointer[23:8], [40:17] next, [41] parity
  logic [3:0]  chain_enable;
  logic        chain_write;
  logic [7:0]  chain_address;
  logic [63:0] chain_write_data;
  logic [63:0] chain_read_data [4];
  logic        chain_read;
  logic        chain_read_last;
  logic [41:0] chain_entry [4];
  logic        chain_gated_clk;

  for (genvar w = 0; w < 4; w++) begin : g_chain_way
    pmc_sram_256x64 u_sram (
      .clk        (clk),
      .enable     (chain_enable[w]),
      .write      (chain_write),
      .address    (chain_address),
      .write_data (chain_write_data),
      .read_data  (chain_read_data[w])
    );
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      chain_read_last <= 1'b0;
    end else begin
      chain_read_last <= chain_read;
    end
  end

  // Read register, the first half of the two-cycle chain hop
  pmc_clock_gate u_chain_gate (
    .clk         (clk),
    .enable      (chain_read_last | ~reset_n),
    .test_enable (scan_en),
    .gated_clk   (chain_gated_clk)
  );

  always_ff @(posedge chain_gated_clk) begin
    for (int w = 0; w < 4; w++) begin
      if (!reset_n) begin
        chain_entry[w] <= '0;
      end else begin
        chain_entry[w] <= chain_read_data[w][41:0];
      end
    end
  end

  // Chain compare, the second half of the hop
  logic [15:0] chain_compare_tag;
  logic [3:0]  chain_match;
  logic [3:0]  chain_bad;
  logic [3:0]  chain_free;
  logic        chain_hit;
  logic [23:0] chain_next;
  logic [1:0]  chain_victim_choice;
  logic [1:0]  chain_plru_victim;
  logic [1:0]  chain_match_way;

  always_comb begin
    for (int w = 0; w < 4; w++) begin
      chain_bad[w]   = ^chain_entry[w];
      chain_free[w]  = ~chain_entry[w][0] | chain_bad[w];
      chain_match[w] = ~chain_free[w] & (chain_entry[w][16:1] == chain_compare_tag);
    end
    chain_hit       = |chain_match;
    chain_next      = chain_entry[3][40:17];
    chain_match_way = 2'd3;
    for (int w = 2; w >= 0; w--) begin
      if (chain_match[w]) begin
        chain_next      = chain_entry[w][40:17];
        chain_match_way = 2'(w);
      end
    end

    chain_victim_choice = chain_plru_victim;
    for (int w = 3; w >= 0; w--) begin
      if (chain_free[w]) begin
        chain_victim_choice = 2'(w);
      end
    end
  end

  // ===========================================================================
  // Prefetch
  // ===========================================================================

  logic        prefetch_direct;
  logic        prefetch_useful;
  logic        prefetch_read_valid;
  logic [4:0]  prefetch_read_context;
  logic [23:0] prefetch_read_key;
  logic        prefetch_compare_valid;
  logic [4:0]  prefetch_compare_context;
  logic        prefetch_alloc;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      prefetch_read_valid      <= 1'b0;
      prefetch_read_context    <= '0;
      prefetch_read_key        <= '0;
      prefetch_compare_valid   <= 1'b0;
      prefetch_compare_context <= '0;
      prefetch_compare_key     <= '0;
    end else begin
      prefetch_read_valid      <= prefetch_direct;
      prefetch_read_context    <= context_id;
      prefetch_read_key        <= finish_pointer;
      prefetch_compare_valid   <= prefetch_read_valid;
      prefetch_compare_context <= prefetch_read_context;
      prefetch_compare_key     <= prefetch_read_key;
    end
  end

  // The packet must have a segment after this one.
  assign prefetch_useful = ({1'b0, target} + 9'd1)
                         < ({1'b0, finish_length[15:8]} + 9'(finish_length[7:0] != 8'd0));

  // ===========================================================================
  // Engine
  // ===========================================================================

  typedef enum logic [4:0] {
    SWEEP,
    DISPATCH,
    HANDLE_COMPARE,
    HANDLE_INSTALL,
    WALK_START,
    WALK_DATA,
    WALK_COMPARE,
    READ_ALLOC,
    READ_WAIT,
    LINK_INSTALL,
    RELEASE_HANDLE,
    RELEASE_CLEAR,
    RELEASE_READ,
    RELEASE_DATA,
    RELEASE_COMPARE,
    INVALIDATE_START,
    INVALIDATE_HANDLE,
    INVALIDATE_HANDLE_WRITE,
    INVALIDATE_LINK_DATA,
    INVALIDATE_LINK_COMPARE,
    INVALIDATE_DONE
  } state_t;

  state_t      state;
  state_t      state_next;
  logic [7:0]  sweep_index;
  logic        sweep_command;
  logic        ready;
  logic        wait_valid_next;
  logic [2:0]  wait_id_next;

  // Walk registers
  logic        walk_load;
  logic [23:0] walk_pointer;
  logic [23:0] walk_pointer_next;
  logic [23:0] walk_link;
  logic [23:0] walk_link_next;
  logic [15:0] walk_length;
  logic [15:0] walk_length_next;
  logic [7:0]  walk_index;
  logic [7:0]  walk_index_next;
  logic        walk_last_hop;
  logic [8:0]  walk_remaining;
  logic [8:0]  walk_remaining_next;
  logic [1:0]  walk_ways;
  logic [1:0]  walk_ways_next;
  logic        walk_handle_victim;
  logic        walk_handle_victim_next;
  logic        walk_read_link;
  logic        walk_read_link_next;
  logic [1:0]  walk_chain_victim;
  logic [1:0]  walk_chain_victim_next;
  logic        walk_gated_clk;

  // Results
  logic        result_fire;
  logic [23:0] result_pointer;
  logic [1:0]  result_status;
  logic [1:0]  result_credits;
  logic        result_credit_free;
  logic [2:0]  result_credits_available;
  logic        result_gated_clk;

  // Per-cycle actions
  logic        dispatch;
  logic        handle_read;
  logic [7:0]  handle_read_address;
  logic        handle_clear;
  logic        chain_engine_read;
  logic [7:0]  chain_engine_address;
  logic        chain_engine_write;
  logic [3:0]  chain_engine_ways;
  logic        chain_engine_install;
  logic        chain_compare_engine;
  logic        handle_parity_event;
  logic        engine_alloc;
  logic [8:0]  segment_count;
  logic [8:0]  head_segments;
  logic        finish_valid;
  logic [23:0] finish_pointer;
  logic [15:0] finish_length;
  logic        finish_known;

  assign segment_count = {1'b0, walk_length[15:8]} + 9'(walk_length[7:0] != 8'd0);
  assign head_segments = {1'b0, wait_length[15:8]} + 9'(wait_length[7:0] != 8'd0);
  assign walk_last_hop = (walk_index == target_before);

  // The count lags the port registers by a cycle, so the result in flight is
  // taken off here and a credit in the input register is counted at once.
  assign result_credits_available = {1'b0, result_credits} + 3'(res_credit_in) - 3'(res_valid);
  assign result_credit_free       = (result_credits_available != 3'd0);
  assign dispatch = (state == DISPATCH) & ~command_pending & head_valid & result_credit_free;

  always_comb begin
    state_next              = state;
    wait_valid_next         = wait_valid;
    wait_id_next            = wait_id;
    command_finish          = 1'b0;

    walk_load               = 1'b0;
    walk_pointer_next       = walk_pointer;
    walk_link_next          = walk_link;
    walk_length_next        = walk_length;
    walk_index_next         = walk_index;
    walk_remaining_next     = walk_remaining;
    walk_ways_next          = walk_ways;
    walk_handle_victim_next = walk_handle_victim;
    walk_read_link_next     = walk_read_link;
    walk_chain_victim_next  = walk_chain_victim;

    result_fire             = 1'b0;
    result_pointer          = '0;
    result_status           = STATUS_OK;
    finish_valid            = 1'b0;
    finish_pointer          = walk_pointer;
    finish_length           = walk_length;
    finish_known            = 1'b0;
    cursor_write            = 1'b0;
    cursor_clear_all        = 1'b0;
    cursor_clear_handle     = 1'b0;
    cursor_clear_key        = head_handle;

    handle_read             = 1'b0;
    handle_read_address     = head_handle[7:0];
    handle_clear            = 1'b0;
    handle_install          = 1'b0;
    handle_compare_tag      = head_handle[15:8];
    handle_parity_event     = 1'b0;

    chain_engine_read       = 1'b0;
    chain_engine_address    = walk_pointer[7:0];
    chain_engine_write      = 1'b0;
    chain_engine_ways       = '0;
    chain_engine_install    = 1'b0;
    chain_compare_engine    = 1'b0;

    engine_alloc            = 1'b0;
    wait_consume            = 1'b0;

    drop_handle             = 1'b0;
    drop_link               = 1'b0;
    drop_key                = {8'd0, head_handle};
    drop_all                = 1'b0;

    case (state)
      // -----------------------------------------------------------------------
      // Cache sweep after reset and for invalidate-all
      // -----------------------------------------------------------------------
      SWEEP: begin
        if (sweep_index == 8'hff) begin
          state_next = sweep_command ? INVALIDATE_DONE : DISPATCH;
        end
      end

      // -----------------------------------------------------------------------
      // Cursor lookup
      // -----------------------------------------------------------------------
      DISPATCH: begin
        if (command_pending) begin
          state_next = INVALIDATE_START;
        end else if (dispatch) begin
          // Both caches are read on every dispatch, ahead of the cursor result
          handle_read          = 1'b1;
          chain_engine_read    = 1'b1;
          chain_engine_address = cursor_known ? cursor_next[7:0] : cursor_pointer[7:0];
          walk_load            = 1'b1;
          walk_pointer_next    = cursor_known ? cursor_next : cursor_pointer;
          walk_length_next     = cursor_length;
          walk_index_next      = cursor_index + 8'(cursor_known);
          finish_pointer       = cursor_here ? cursor_pointer : cursor_next;
          finish_length        = cursor_length;
          finish_known         = cursor_here & cursor_known;
          if (head_release) begin
            state_next = RELEASE_HANDLE;
          end else if (cursor_hit) begin
            // The cursor moves on a next-pointer hit even when the request is
            // out of range. The segment is in the chain and every hit checks
            // the range again, and it keeps the length adder off the write.
            result_fire    = 1'b1;
            result_status  = cursor_range ? STATUS_RANGE : STATUS_OK;
            result_pointer = finish_pointer;
            finish_valid   = 1'b1;
            cursor_write   = cursor_ahead;
          end else if (cursor_walk && cursor_range) begin
            result_fire   = 1'b1;
            result_status = STATUS_RANGE;
          end else if (cursor_walk) begin
            state_next = WALK_DATA;
          end else begin
            state_next = HANDLE_COMPARE;
          end
        end
      end

      // -----------------------------------------------------------------------
      // Handle lookup and install
      // -----------------------------------------------------------------------
      HANDLE_COMPARE: begin
        handle_parity_event = |handle_bad;
        walk_load           = 1'b1;
        if (handle_hit) begin
          walk_pointer_next   = handle_head;
          walk_length_next    = handle_length;
          walk_index_next     = '0;
          state_next          = WALK_START;
        end else begin
          walk_handle_victim_next = handle_victim_choice;
          walk_read_link_next     = 1'b0;
          state_next              = READ_ALLOC;
        end
      end

      HANDLE_INSTALL: begin
        handle_install = 1'b1;
        state_next     = WALK_START;
      end

      // -----------------------------------------------------------------------
      // Chain walk, two cycles a hop
      // -----------------------------------------------------------------------
      WALK_START: begin
        if (request_end >= {1'b0, walk_length}) begin
          result_fire   = 1'b1;
          result_status = STATUS_RANGE;
          state_next    = DISPATCH;
        end else if (walk_index == target) begin
          chain_engine_read = 1'b1;
          result_fire       = 1'b1;
          result_pointer    = walk_pointer;
          finish_valid      = 1'b1;
          cursor_write      = 1'b1;
          state_next        = DISPATCH;
        end else begin
          chain_engine_read = 1'b1;
          state_next        = WALK_DATA;
        end
      end

      WALK_DATA: begin
        state_next = WALK_COMPARE;
      end

      WALK_COMPARE: begin
        chain_compare_engine = 1'b1;
        walk_load            = 1'b1;
        if (chain_hit && walk_last_hop) begin
          chain_engine_read    = 1'b1;
          chain_engine_address = chain_next[7:0];
          result_fire          = 1'b1;
          result_pointer       = chain_next;
          finish_valid         = 1'b1;
          finish_pointer       = chain_next;
          cursor_write         = 1'b1;
          state_next           = DISPATCH;
        end else if (chain_hit) begin
          chain_engine_read    = 1'b1;
          chain_engine_address = chain_next[7:0];
          walk_pointer_next    = chain_next;
          walk_index_next      = walk_index + 8'd1;
          state_next           = WALK_DATA;
        end else begin
          walk_chain_victim_next = chain_victim_choice;
          walk_read_link_next    = 1'b1;
          state_next             = READ_ALLOC;
        end
      end

      // -----------------------------------------------------------------------
      // Table read for a request or release
      // -----------------------------------------------------------------------
      READ_ALLOC: begin
        if (command_pending) begin
          state_next = INVALIDATE_START;
        end else if (free_one) begin
          engine_alloc    = 1'b1;
          wait_valid_next = 1'b1;
          wait_id_next    = alloc_id;
          state_next      = READ_WAIT;
        end
      end

      READ_WAIT: begin
        if (command_pending) begin
          wait_valid_next = 1'b0;
          state_next      = INVALIDATE_START;
        end else if (wait_returned) begin
          walk_load       = 1'b1;
          wait_consume    = 1'b1;
          wait_valid_next = 1'b0;
          if (wait_error) begin
            result_fire   = 1'b1;
            result_status = STATUS_TABLE_ERR;
            state_next    = DISPATCH;
          end else if (!walk_read_link && !wait_data_valid) begin
            result_fire   = 1'b1;
            result_status = STATUS_UNKNOWN;
            state_next    = DISPATCH;
          end else if (!walk_read_link && head_release) begin
            walk_pointer_next   = wait_pointer;
            walk_remaining_next = head_segments;
            if (head_segments == 9'd0) begin
              result_fire = 1'b1;
              state_next  = DISPATCH;
            end else begin
              state_next = RELEASE_READ;
            end
          end else if (!walk_read_link) begin
            walk_pointer_next   = wait_pointer;
            walk_length_next    = wait_length;
            walk_index_next     = '0;
            state_next          = HANDLE_INSTALL;
          end else if (head_release && !wait_data_valid) begin
            result_fire = 1'b1;
            state_next  = DISPATCH;
          end else if (head_release) begin
            walk_pointer_next = wait_pointer;
            state_next        = RELEASE_READ;
          end else if (!wait_data_valid) begin
            result_fire   = 1'b1;
            result_status = STATUS_RANGE;
            state_next    = DISPATCH;
          end else begin
            walk_link_next = wait_pointer;
            state_next     = LINK_INSTALL;
          end
        end
      end

      LINK_INSTALL: begin
        chain_engine_write   = 1'b1;
        chain_engine_install = 1'b1;
        chain_engine_ways    = 4'b0001 << walk_chain_victim;
        walk_load            = 1'b1;
        walk_pointer_next    = walk_link;
        walk_index_next      = walk_index + 8'd1;
        state_next           = WALK_START;
      end

      // -----------------------------------------------------------------------
      // Release
      // -----------------------------------------------------------------------
      RELEASE_HANDLE: begin
        handle_parity_event = |handle_bad;
        cursor_clear_handle = 1'b1;
        drop_handle         = 1'b1;
        walk_load           = 1'b1;
        if (handle_hit) begin
          walk_pointer_next   = handle_head;
          walk_length_next    = handle_length;
          walk_ways_next      = handle_match;
          state_next          = RELEASE_CLEAR;
        end else begin
          walk_read_link_next = 1'b0;
          state_next          = READ_ALLOC;
        end
      end

      RELEASE_CLEAR: begin
        handle_clear        = 1'b1;
        walk_load           = 1'b1;
        walk_remaining_next = segment_count;
        if (segment_count == 9'd0) begin
          result_fire = 1'b1;
          state_next  = DISPATCH;
        end else begin
          state_next = RELEASE_READ;
        end
      end

      RELEASE_READ: begin
        chain_engine_read = 1'b1;
        drop_link         = 1'b1;
        drop_key          = walk_pointer;
        state_next        = RELEASE_DATA;
      end

      RELEASE_DATA: begin
        state_next = RELEASE_COMPARE;
      end

      RELEASE_COMPARE: begin
        chain_compare_engine = 1'b1;
        chain_engine_write   = 1'b1;
        chain_engine_ways    = chain_match;
        walk_load            = 1'b1;
        walk_remaining_next  = walk_remaining - 9'd1;
        if (walk_remaining == 9'd1) begin
          result_fire = 1'b1;
          state_next  = DISPATCH;
        end else if (chain_hit) begin
          walk_pointer_next = chain_next;
          state_next        = RELEASE_READ;
        end else begin
          walk_read_link_next = 1'b1;
          state_next          = READ_ALLOC;
        end
      end

      // -----------------------------------------------------------------------
      // Invalidate commands
      // -----------------------------------------------------------------------
      INVALIDATE_START: begin
        drop_key = command_argument;
        case (command_kind)
          COMMAND_HANDLE: begin
            handle_read         = 1'b1;
            handle_read_address = command_argument[7:0];
            drop_handle         = 1'b1;
            state_next          = INVALIDATE_HANDLE;
          end
          COMMAND_LINK: begin
            chain_engine_read    = 1'b1;
            chain_engine_address = command_argument[7:0];
            drop_link            = 1'b1;
            state_next           = INVALIDATE_LINK_DATA;
          end
          COMMAND_ALL: begin
            drop_all   = 1'b1;
            state_next = SWEEP;
          end
          default: begin
            state_next = INVALIDATE_DONE;
          end
        endcase
      end

      INVALIDATE_HANDLE: begin
        handle_compare_tag  = command_argument[15:8];
        handle_parity_event = |handle_bad;
        walk_load           = 1'b1;
        walk_ways_next      = handle_match;
        state_next          = INVALIDATE_HANDLE_WRITE;
      end

      INVALIDATE_HANDLE_WRITE: begin
        handle_clear        = 1'b1;
        handle_read_address = command_argument[7:0];
        state_next          = INVALIDATE_DONE;
      end

      INVALIDATE_LINK_DATA: begin
        state_next = INVALIDATE_LINK_COMPARE;
      end

      INVALIDATE_LINK_COMPARE: begin
        chain_compare_engine = 1'b1;
        chain_engine_write   = 1'b1;
        chain_engine_ways    = chain_match;
        chain_engine_address = command_argument[7:0];
        state_next           = INVALIDATE_DONE;
      end

      INVALIDATE_DONE: begin
        cursor_clear_all    = (command_kind == COMMAND_LINK) | (command_kind == COMMAND_ALL);
        cursor_clear_handle = (command_kind == COMMAND_HANDLE);
        cursor_clear_key    = command_argument[15:0];
        command_finish      = 1'b1;
        state_next          = DISPATCH;
      end

      default: begin
        state_next = DISPATCH;
      end
    endcase
  end

  assign pop = result_fire;

  // Results can only come from these states
  assign result_possible = dispatch
                         | (state == WALK_START)
                         | (state == WALK_COMPARE)
                         | (state == READ_WAIT)
                         | (state == RELEASE_CLEAR)
                         | (state == RELEASE_COMPARE);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      state         <= SWEEP;
      sweep_index   <= '0;
      sweep_command <= 1'b0;
      ready         <= 1'b0;
      wait_valid    <= 1'b0;
      wait_id       <= '0;
    end else begin
      state      <= state_next;
      wait_valid <= wait_valid_next;
      wait_id    <= wait_id_next;

      if (state == SWEEP) begin
        sweep_index <= sweep_index + 8'd1;
      end

      if (state == SWEEP && sweep_index == 8'hff) begin
        ready <= 1'b1;
      end

      if (state == INVALIDATE_START) begin
        sweep_command <= 1'b1;
      end
    end
  end

  pmc_clock_gate u_walk_gate (
    .clk         (clk),
    .enable      (walk_load | ~reset_n),
    .test_enable (scan_en),
    .gated_clk   (walk_gated_clk)
  );

  always_ff @(posedge walk_gated_clk) begin
    if (!reset_n) begin
      walk_pointer       <= '0;
      walk_link          <= '0;
      walk_length        <= '0;
      walk_index         <= '0;
      walk_remaining     <= '0;
      walk_ways          <= '0;
      walk_handle_victim <= 1'b0;
      walk_read_link     <= 1'b0;
      walk_chain_victim  <= '0;
    end else begin
      walk_pointer       <= walk_pointer_next;
      walk_link          <= walk_link_next;
      walk_length        <= walk_length_next;
      walk_index         <= walk_index_next;
      walk_remaining     <= walk_remaining_next;
      walk_ways          <= walk_ways_next;
      walk_handle_victim <= walk_handle_victim_next;
      walk_read_link     <= walk_read_link_next;
      walk_chain_victim  <= walk_chain_victim_next;
    end
  end

  // ===========================================================================
  // Cursor update and next-pointer prefetch
  // ===========================================================================

  assign cursor_write_enable  = dispatch | (state == WALK_START) | (state == WALK_COMPARE);
  assign cursor_write_length  = finish_length;
  assign cursor_write_pointer = finish_pointer;

  // Every translation reads the chain cache at the segment it returns, in the
  // dispatch cycle (a hit) or with the last hop (a walk). That read is taken
  // as the prefetch of the cursor's next pointer, so it needs no chain slot of
  // its own, and the pointer is in the cursor 4 cycles after the translation.
  assign prefetch_direct = finish_valid
                         & ~finish_known
                         & ~command_pending
                         & ~((state == DISPATCH) & cursor_range)
                         & prefetch_useful;

  logic chain_engine_claim;

  // The engine claims the chain port by state alone, so that the compare
  // results stay off the arbitration paths.
  assign chain_engine_claim = dispatch
                            | (state == SWEEP)
                            | (state == WALK_START)
                            | (state == WALK_COMPARE)
                            | (state == LINK_INSTALL)
                            | (state == RELEASE_READ)
                            | (state == RELEASE_COMPARE)
                            | ((state == INVALIDATE_START) & (command_kind == COMMAND_LINK))
                            | (state == INVALIDATE_LINK_COMPARE);

  // An install from memory also waits while a prefetch compare runs, so that
  // the two never meet at the cursor port and the prefetch hit is not lost.
  assign complete_grant = ~chain_engine_claim & ~prefetch_compare_valid;

  // Prefetch compare, dropped while a command owns the caches
  logic prefetch_hit;

  assign prefetch_hit   = prefetch_compare_valid & chain_hit & ~command_pending;
  assign prefetch_alloc = prefetch_compare_valid
                        & ~chain_hit
                        & ~command_pending
                        & free_two
                        & ~query_pending
                        & (state != READ_ALLOC);

  // Table read allocation, the engine first
  always_comb begin
    if (engine_alloc) begin
      alloc_enable        = 1'b1;
      alloc_link          = walk_read_link;
      alloc_key           = walk_read_link ? walk_pointer : {8'd0, head_handle};
      alloc_install       = ~head_release;
      alloc_cursor_update = 1'b0;
      alloc_cursor        = context_id;
      alloc_victim        = walk_read_link ? walk_chain_victim : {1'b0, walk_handle_victim};
    end else begin
      alloc_enable        = prefetch_alloc;
      alloc_link          = 1'b1;
      alloc_key           = prefetch_compare_key;
      alloc_install       = 1'b1;
      alloc_cursor_update = 1'b1;
      alloc_cursor        = prefetch_compare_context;
      alloc_victim        = chain_victim_choice;
    end
  end

  always_comb begin
    if (!chain_compare_engine) begin
      chain_compare_tag = prefetch_compare_key[23:8];
    end else if (state == INVALIDATE_LINK_COMPARE) begin
      chain_compare_tag = command_argument[23:8];
    end else begin
      chain_compare_tag = walk_pointer[23:8];
    end
  end

  // Next pointer from memory or from a prefetch hit
  always_comb begin
    if (complete_fire && complete_install && complete_cursor_update) begin
      next_write   = 1'b1;
      next_context = complete_cursor;
      next_key     = complete_key;
      next_pointer = complete_pointer;
    end else begin
      next_write   = prefetch_hit;
      next_context = prefetch_compare_context;
      next_key     = prefetch_compare_key;
      next_pointer = chain_next;
    end
  end

  // ===========================================================================
  // Replacement
  // ===========================================================================

  // The state has no reset. The sweep after reset clears it with the ways, and
  // invalid ways are taken first in any case.

  // Handle cache, one bit a set naming its least recently used way
  logic [255:0] handle_plru;
  logic         handle_plru_write;
  logic [7:0]   handle_plru_set;
  logic         handle_plru_value;

  assign handle_plru_victim = handle_plru[head_handle[7:0]];

  always_comb begin
    handle_plru_set   = head_handle[7:0];
    handle_plru_write = handle_install;
    handle_plru_value = ~walk_handle_victim;
    if (state == SWEEP) begin
      handle_plru_set   = sweep_index;
      handle_plru_write = 1'b1;
      handle_plru_value = 1'b0;
    end else if (state == HANDLE_COMPARE) begin
      handle_plru_write = handle_hit;
      handle_plru_value = handle_match[0];
    end
  end

  always_ff @(posedge clk) begin
    if (handle_plru_write) begin
      handle_plru[handle_plru_set] <= handle_plru_value;
    end
  end

  // Chain cache, a tree of three bits a set. Bit 0 names the pair that holds
  // the victim (1 for ways 2 and 3), bit 1 the victim of ways 0 and 1, and
  // bit 2 the victim of ways 2 and 3.
  logic [2:0] chain_plru [256];
  logic       chain_lookup;
  logic [7:0] chain_lookup_set;
  logic [2:0] chain_plru_read;
  logic       chain_touch;
  logic [1:0] chain_touch_way;
  logic [7:0] chain_plru_set;
  logic [2:0] chain_plru_enable;
  logic [2:0] chain_plru_value;

  assign chain_lookup      = (state == WALK_COMPARE) | prefetch_compare_valid;
  assign chain_lookup_set  = chain_compare_engine ? walk_pointer[7:0] : prefetch_compare_key[7:0];
  assign chain_plru_read   = chain_plru[chain_lookup_set];
  assign chain_plru_victim = chain_plru_read[0] ? {1'b1, chain_plru_read[2]} : {1'b0, chain_plru_read[1]};

  // One update a cycle, since a lookup and an install never meet
  always_comb begin
    if (chain_lookup) begin
      chain_touch     = chain_hit;
      chain_touch_way = chain_match_way;
      chain_plru_set  = chain_lookup_set;
    end else if (chain_engine_claim) begin
      chain_touch     = chain_install;
      chain_touch_way = walk_chain_victim;
      chain_plru_set  = walk_pointer[7:0];
    end else begin
      chain_touch     = chain_install;
      chain_touch_way = complete_victim;
      chain_plru_set  = complete_key[7:0];
    end

    chain_plru_enable = {chain_touch & chain_touch_way[1], chain_touch & ~chain_touch_way[1], chain_touch};
    chain_plru_value  = {~chain_touch_way[0], ~chain_touch_way[0], ~chain_touch_way[1]};
    if (state == SWEEP) begin
      chain_plru_set    = sweep_index;
      chain_plru_enable = 3'b111;
      chain_plru_value  = 3'b000;
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < 3; b++) begin
      if (chain_plru_enable[b]) begin
        chain_plru[chain_plru_set][b] <= chain_plru_value[b];
      end
    end
  end

  // ===========================================================================
  // Macro ports
  // ===========================================================================

  logic [63:0] handle_install_entry;
  logic [63:0] chain_engine_entry;
  logic [63:0] chain_complete_entry;

  assign handle_install_entry[0]     = 1'b1;
  assign handle_install_entry[8:1]   = head_handle[15:8];
  assign handle_install_entry[32:9]  = walk_pointer;
  assign handle_install_entry[48:33] = walk_length;
  assign handle_install_entry[49]    = (^handle_install_entry[48:0]) ^ inject_handle_armed;
  assign handle_install_entry[63:50] = '0;

  assign chain_engine_entry[0]     = 1'b1;
  assign chain_engine_entry[16:1]  = walk_pointer[23:8];
  assign chain_engine_entry[40:17] = walk_link;
  assign chain_engine_entry[41]    = (^chain_engine_entry[40:0]) ^ inject_chain_armed;
  assign chain_engine_entry[63:42] = '0;

  assign chain_complete_entry[0]     = 1'b1;
  assign chain_complete_entry[16:1]  = complete_key[23:8];
  assign chain_complete_entry[40:17] = complete_pointer;
  assign chain_complete_entry[41]    = (^chain_complete_entry[40:0]) ^ inject_chain_armed;
  assign chain_complete_entry[63:42] = '0;

  // Handle ways
  always_comb begin
    handle_enable     = '0;
    handle_write      = 1'b0;
    handle_address    = handle_read_address;
    handle_write_data = '0;
    if (state == SWEEP) begin
      handle_enable  = 2'b11;
      handle_write   = 1'b1;
      handle_address = sweep_index;
    end else if (handle_install) begin
      handle_enable     = 2'b01 << walk_handle_victim;
      handle_write      = 1'b1;
      handle_write_data = handle_install_entry;
    end else if (handle_clear) begin
      handle_enable = walk_ways;
      handle_write  = 1'b1;
    end else if (handle_read) begin
      handle_enable = 2'b11;
    end
  end

  // Chain ways
  always_comb begin
    chain_enable  = '0;
    chain_write   = 1'b0;
    chain_address = chain_engine_address;
    chain_read    = 1'b0;

    // Data and install follow the port owner alone, which is known from the
    // state, so the walk compare stays off the write data.
    if (chain_engine_claim) begin
      chain_install    = chain_engine_install;
      chain_write_data = chain_engine_install ? chain_engine_entry : 64'd0;
    end else begin
      chain_install    = complete_fire & complete_install;
      chain_write_data = chain_complete_entry;
    end

    if (state == SWEEP) begin
      chain_enable  = 4'b1111;
      chain_write   = 1'b1;
      chain_address = sweep_index;
    end else if (chain_engine_read) begin
      chain_enable = 4'b1111;
      chain_read   = 1'b1;
    end else if (chain_engine_write) begin
      chain_enable = chain_engine_ways;
      chain_write  = 1'b1;
    end else if (complete_fire && complete_install) begin
      chain_enable  = 4'b0001 << complete_victim;
      chain_write   = 1'b1;
      chain_address = complete_key[7:0];
    end
  end

  // ===========================================================================
  // Outputs and status
  // ===========================================================================

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      result_credits    <= 2'(RESULT_CREDITS);
      res_valid         <= 1'b0;
      sts_ready         <= 1'b0;
      sts_command_done  <= 1'b0;
      sts_handle_parity <= 1'b0;
      sts_chain_parity  <= 1'b0;
      sts_table_error   <= 1'b0;
    end else begin
      result_credits    <= result_credits - 2'(res_valid) + 2'(res_credit_in);
      res_valid         <= result_fire;
      sts_ready         <= ready;
      sts_command_done  <= command_finish;
      sts_handle_parity <= handle_parity_event;
      sts_chain_parity  <= (chain_compare_engine | prefetch_compare_valid) & (|chain_bad);
      sts_table_error   <= complete_error;
    end
  end

  pmc_clock_gate u_result_gate (
    .clk         (clk),
    .enable      (result_possible | ~reset_n),
    .test_enable (scan_en),
    .gated_clk   (result_gated_clk)
  );

  // The pointer and status follow every cycle that may give a result and are
  // read only with res_valid.
  always_ff @(posedge result_gated_clk) begin
    if (!reset_n) begin
      res_pointer <= '0;
      res_status  <= STATUS_OK;
    end else begin
      res_pointer <= result_pointer;
      res_status  <= result_status;
    end
  end

  // ===========================================================================
  // Checks
  // ===========================================================================

  // The checks hold while the port reset and its registered copy are both
  // high. From a random power-up state a simulator can see a clock edge
  // at time zero, before the bench has driven rst_n and before reset_n has
  // taken it, so no check is taken at time zero.

  result_credit_check : assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || reset_n !== 1'b1 || $time == 0)
    !(res_credit_in && result_credits == 2'(RESULT_CREDITS) && !res_valid));

  claim_check : assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || reset_n !== 1'b1 || $time == 0)
    !((chain_engine_read || chain_engine_write) && !chain_engine_claim));

  install_lookup_check : assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || reset_n !== 1'b1 || $time == 0)
    !(chain_install && chain_lookup));

  // The engine and a prefetch never share the compare stage.
  compare_owner_check : assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || reset_n !== 1'b1 || $time == 0)
    !(chain_compare_engine && prefetch_compare_valid));

endmodule
