// =============================================================================
// pmc_bank.sv : one cache bank partition
// =============================================================================

module pmc_bank
  import pmc_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [3:0]   scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [3:0]   scan_out,

  input  logic         req_valid,
  input  logic         req_write,
  input  logic [23:0]  req_pointer,
  input  logic [1:0]   req_beats,
  input  logic [127:0] req_wdata,
  input  logic [15:0]  req_wstrb,
  output logic         req_credit,

  output logic         rsp_valid,
  output logic [255:0] rsp_data,
  output logic         rsp_error,
  output logic         rsp_last,
  input  logic         rsp_credit,

  output logic         mem_ar_valid,
  output logic [2:0]   mem_ar_id,
  output logic [23:0]  mem_ar_pointer,
  input  logic         mem_ar_credit,
  output logic         mem_aw_valid,
  output logic [2:0]   mem_aw_id,
  output logic [23:0]  mem_aw_pointer,
  input  logic         mem_aw_credit,
  input  logic         mem_w_grant,
  output logic         mem_w_valid,
  output logic [255:0] mem_w_data,
  output logic         mem_w_last,
  input  logic         mem_r_valid,
  input  logic [2:0]   mem_r_id,
  input  logic [255:0] mem_r_data,
  input  logic         mem_r_last,
  input  logic         mem_r_error,
  input  logic         mem_b_valid,
  input  logic [2:0]   mem_b_id,
  input  logic         mem_b_error,

  input  logic         ctl_inject_tag,
  output logic         sts_ready,
  output logic         sts_parity,
  output logic [5:0]   sts_parity_set,
  output logic [1:0]   sts_parity_way,
  output logic         sts_wb_error,
  output logic [23:0]  sts_wb_pointer
);

  // ===========================================================================
  // Sizes and encodings
  // ===========================================================================

  localparam int ENTRIES      = BUFFER_ENTRIES;
  localparam int LOOKED_MAX   = ENTRIES + 1;
  localparam int DEPTH        = BANK_QUEUE_DEPTH + LOOKED_MAX;
  localparam int SLOT_BITS    = $clog2(DEPTH);
  localparam int LOOKED_BITS  = $clog2(LOOKED_MAX + 1);
  localparam int CREDIT_BITS  = $clog2(RSP_CREDITS + 1) + 1;
  localparam int AR_BITS      = $clog2(MEM_AR_CREDITS + 1) + 1;
  localparam int AW_BITS      = $clog2(MEM_AW_CREDITS + 1) + 1;
  localparam int GRANT_BITS   = $clog2(ENTRIES + 1) + 1;
  localparam int ENTRY_BITS   = $clog2(ENTRIES);

  // Tag word: [17:0] tag, [18] valid, [19] dirty, [20] parity, [27:21] zero
  localparam int TAG_VALID    = 18;
  localparam int TAG_DIRTY    = 19;
  localparam int TAG_PARITY   = 20;

  localparam logic [2:0] DELIVER_IDLE       = 3'd0;
  localparam logic [2:0] DELIVER_CAPTURE    = 3'd1;
  localparam logic [2:0] DELIVER_MERGE      = 3'd2;
  localparam logic [2:0] DELIVER_MOVE       = 3'd3;
  localparam logic [2:0] DELIVER_INVALIDATE = 3'd4;
  localparam logic [2:0] DELIVER_INSTALL    = 3'd5;

  typedef logic [SLOT_BITS-1:0]  slot_t;
  typedef logic [ENTRY_BITS-1:0] entry_t;

  function automatic slot_t next_slot(input slot_t slot);
    next_slot = (int'(slot) == DEPTH - 1) ? '0 : slot + 1'b1;
  endfunction

  function automatic logic [1:0] first_way(input logic [3:0] ways);
    first_way = 2'd0;
    for (int w = 3; w >= 0; w--) begin
      if (ways[w]) first_way = 2'(w);
    end
  endfunction

  function automatic entry_t first_entry(input logic [ENTRIES-1:0] entries);
    first_entry = '0;
    for (int e = ENTRIES - 1; e >= 0; e--) begin
      if (entries[e]) first_entry = entry_t'(e);
    end
  endfunction

  function automatic logic [255:0] merge_bytes(input logic [255:0] old_data,
                                               input logic [255:0] new_data,
                                               input logic [31:0]  enables);
    for (int b = 0; b < 32; b++) begin
      merge_bytes[8*b +: 8] = enables[b] ? new_data[8*b +: 8] : old_data[8*b +: 8];
    end
  endfunction

  assign scan_out = 4'b0;

  // ===========================================================================
  // Local reset
  // ===========================================================================

  // rst_n is retimed once here so that its fanout tree gets a whole cycle
  // instead of the 250 ps left to a partition input
  logic reset_n;

  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  // ===========================================================================
  // Input registers
  // ===========================================================================

  logic         in_valid;
  logic         in_write;
  logic [23:0]  in_pointer;
  logic [1:0]   in_beats;
  logic [127:0] in_wdata;
  logic [15:0]  in_wstrb;
  logic         in_rsp_credit;
  logic         in_ar_credit;
  logic         in_aw_credit;
  logic         in_w_grant;
  logic         in_r_valid;
  logic [2:0]   in_r_id;
  logic [255:0] in_r_data;
  logic         in_r_last;
  logic         in_r_error;
  logic         in_b_valid;
  logic [2:0]   in_b_id;
  logic         in_b_error;
  logic         in_inject;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      in_valid      <= 1'b0;
      in_write      <= 1'b0;
      in_pointer    <= '0;
      in_beats      <= '0;
      in_wdata      <= '0;
      in_wstrb      <= '0;
      in_rsp_credit <= 1'b0;
      in_ar_credit  <= 1'b0;
      in_aw_credit  <= 1'b0;
      in_w_grant    <= 1'b0;
      in_r_valid    <= 1'b0;
      in_r_id       <= '0;
      in_r_data     <= '0;
      in_r_last     <= 1'b0;
      in_r_error    <= 1'b0;
      in_b_valid    <= 1'b0;
      in_b_id       <= '0;
      in_b_error    <= 1'b0;
      in_inject     <= 1'b0;
    end else begin
      in_valid      <= req_valid;
      in_write      <= req_write;
      in_pointer    <= req_pointer;
      in_beats      <= req_beats;
      in_wdata      <= req_wdata;
      in_wstrb      <= req_wstrb;
      in_rsp_credit <= rsp_credit;
      in_ar_credit  <= mem_ar_credit;
      in_aw_credit  <= mem_aw_credit;
      in_w_grant    <= mem_w_grant;
      in_r_valid    <= mem_r_valid;
      in_r_id       <= mem_r_id;
      in_r_data     <= mem_r_data;
      in_r_last     <= mem_r_last;
      in_r_error    <= mem_r_error;
      in_b_valid    <= mem_b_valid;
      in_b_id       <= mem_b_id;
      in_b_error    <= mem_b_error;
      in_inject     <= ctl_inject_tag;
    end
  end

  entry_t in_b_entry;
  assign in_b_entry = entry_t'(in_b_id);

  // ===========================================================================
  // Declarations shared across sections
  // ===========================================================================

  // Request queue
  slot_t                     tail;
  slot_t                     look;
  slot_t                     head;
  logic                      high_pending;
  slot_t                     high_slot;
  logic [DEPTH-1:0]          slot_valid;
  logic [DEPTH-1:0]          slot_looked;
  logic [DEPTH-1:0]          slot_miss;
  logic [DEPTH-1:0]          slot_merged;
  logic [DEPTH-1:0]          slot_error;
  logic [DEPTH-1:0]          slot_dep_valid;
  logic [DEPTH-1:0]          slot_write;
  logic [23:0]               slot_pointer   [DEPTH];
  logic [1:0]                slot_beats     [DEPTH];
  logic [255:0]              slot_wdata     [DEPTH];
  logic [31:0]               slot_wstrb     [DEPTH];
  logic [1:0]                slot_way       [DEPTH];
  entry_t                    slot_fill      [DEPTH];
  logic [DEPTH-1:0]          slot_wb_valid;
  entry_t                    slot_wb        [DEPTH];
  logic                      slot_release;

  // Fill buffer
  logic [ENTRIES-1:0]        fill_busy;
  logic [ENTRIES-1:0]        fill_wait;
  entry_t                    fill_wait_entry [ENTRIES];
  logic [ENTRIES-1:0]        fill_issued;
  logic [ENTRIES-1:0]        fill_first;
  logic [ENTRIES-1:0]        fill_done;
  logic [ENTRIES-1:0]        fill_error;
  logic [23:0]               fill_pointer    [ENTRIES];
  logic [1:0]                fill_way        [ENTRIES];
  logic [255:0]              fill_data0      [ENTRIES];
  logic [255:0]              fill_data1      [ENTRIES];
  logic [ENTRIES-1:0]        fill_fail_now;
  logic [ENTRIES-1:0]        fill_release;

  // Write-back buffer
  logic [ENTRIES-1:0]        wb_busy;
  logic [ENTRIES-1:0]        wb_moved;
  logic [ENTRIES-1:0]        wb_sent;
  logic [23:0]               wb_pointer      [ENTRIES];
  logic [255:0]              wb_data0        [ENTRIES];
  logic [255:0]              wb_data1        [ENTRIES];

  // Tag write port, registered
  logic                      tag_write_valid;
  logic [3:0]                tag_write_ways;
  logic [5:0]                tag_write_set;
  logic [27:0]               tag_write_data;
  logic                      tag_write_good;

  // Data macros
  logic [127:0]              data_read       [4];

  // ===========================================================================
  // Tag sweep after reset
  // ===========================================================================

  logic       sweep_done;
  logic [5:0] sweep_set;
  logic       async_request;
  logic       async_grant;
  logic [2:0] deliver_state;
  logic       lookup_c_valid;
  logic       lookup_k_valid;

  assign async_request = !sweep_done || (deliver_state == DELIVER_INVALIDATE);

  // Spare tag cycles only open once both lookup stages are empty, so an
  // asynchronous write is never missed by a compare already in flight
  assign async_grant = async_request && !lookup_c_valid && !lookup_k_valid;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      sweep_done <= 1'b0;
      sweep_set  <= '0;
    end else if (!sweep_done && async_grant) begin
      sweep_set <= sweep_set + 1'b1;
      if (sweep_set == 6'd63) sweep_done <= 1'b1;
    end
  end

  // A copy of the flag drives the port, away from the internal fanout
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      sts_ready <= 1'b0;
    end else begin
      sts_ready <= sweep_done;
    end
  end

  // ===========================================================================
  // Tag lookup: issue, capture, compare
  // ===========================================================================

  logic [27:0] tag_read  [4];
  logic [27:0] tag_word  [4];
  slot_t       lookup_c_slot;
  slot_t       lookup_k_slot;
  logic        issue_candidate;
  logic [LOOKED_BITS-1:0] looked_count;
  logic        issue_fire;
  logic [23:0] issue_pointer;
  logic [5:0]  issue_set;
  logic        lookup_replay;

  // Issue one lookup from the queue, or straight from the request register
  assign issue_candidate = slot_valid[look] ? !slot_looked[look]
                                            : (in_valid && tail == look);
  assign issue_pointer = slot_valid[look] ? slot_pointer[look] : in_pointer;
  assign issue_set     = issue_pointer[5:0];
  assign issue_fire = issue_candidate && sweep_done && !async_request &&
                      !lookup_c_valid && !tag_write_valid &&
                      int'(looked_count) + int'(lookup_k_valid) < LOOKED_MAX;

  // Tag macros
  for (genvar w = 0; w < 4; w++) begin : g_tag
    pmc_sram_64x28 u_tag (
      .clk        (clk),
      .enable     (tag_write_valid ? tag_write_ways[w] : issue_fire),
      .write      (tag_write_valid),
      .address    (tag_write_valid ? tag_write_set : issue_set),
      .write_data (tag_write_data),
      .read_data  (tag_read[w])
    );
  end

  // Capture stage, forwarding the tag write that runs in the same cycle
  logic [23:0] k_pointer;
  logic        k_write;
  logic        k_tag_parity;
  logic [23:0] capture_pointer;
  logic [27:0] capture_word       [4];
  logic [2:0]  plru_bits [64];
  logic [2:0]  plru_set_bits;
  logic [3:0]  capture_forward;
  logic [3:0]  read_good;
  logic [3:0]  capture_good;
  logic [3:0]  capture_match;
  logic [3:0]  capture_pending;
  entry_t      capture_entry      [4];
  logic [3:0]  captured_good;
  logic [3:0]  captured_match;
  logic [3:0]  captured_pending;
  entry_t      captured_entry     [4];

  // Parity, tag match and pending fills are settled here, a cycle ahead of
  // the compare, to keep the compare stage short
  always_comb begin
    for (int w = 0; w < 4; w++) begin
      capture_forward[w] = tag_write_valid && tag_write_ways[w] &&
                           tag_write_set == capture_pointer[5:0];
      capture_word[w]    = capture_forward[w] ? tag_write_data : tag_read[w];
      read_good[w]       = ~^tag_read[w];
      capture_good[w]    = capture_forward[w] ? tag_write_good : read_good[w];
      capture_match[w]   = capture_forward[w]
                         ? tag_write_good && tag_write_data[TAG_VALID] &&
                           tag_write_data[17:0] == capture_pointer[23:6]
                         : read_good[w] && tag_read[w][TAG_VALID] &&
                           tag_read[w][17:0] == capture_pointer[23:6];
      capture_pending[w] = 1'b0;
      capture_entry[w]   = '0;
      for (int e = 0; e < ENTRIES; e++) begin
        if (fill_busy[e] && fill_way[e] == 2'(w) && fill_pointer[e][5:0] == capture_pointer[5:0]) begin
          capture_pending[w] = 1'b1;
          capture_entry[w]   = entry_t'(e);
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      lookup_c_valid   <= 1'b0;
      lookup_c_slot    <= '0;
      capture_pointer  <= '0;
      lookup_k_valid   <= 1'b0;
      lookup_k_slot    <= '0;
      k_pointer        <= '0;
      k_write          <= 1'b0;
      k_tag_parity     <= 1'b0;
      captured_good    <= '0;
      captured_match   <= '0;
      captured_pending <= '0;
      plru_set_bits    <= '0;
      for (int w = 0; w < 4; w++) begin
        tag_word[w]       <= '0;
        captured_entry[w] <= '0;
      end
    end else begin
      lookup_c_valid <= issue_fire && !lookup_replay;
      lookup_c_slot  <= look;
      capture_pointer <= issue_pointer;
      lookup_k_valid <= lookup_c_valid;
      lookup_k_slot  <= lookup_c_slot;
      k_pointer      <= capture_pointer;
      k_write        <= slot_write[lookup_c_slot];
      k_tag_parity   <= ^capture_pointer[23:6];
      plru_set_bits  <= plru_bits[capture_pointer[5:0]];
      for (int w = 0; w < 4; w++) begin
        tag_word[w]         <= capture_word[w];
        captured_good[w]    <= capture_good[w];
        captured_match[w]   <= capture_match[w];
        captured_pending[w] <= capture_pending[w];
        captured_entry[w]   <= capture_entry[w];
      end
    end
  end

  // Compare stage
  logic [5:0]   k_set;
  logic [17:0]  k_tag;
  logic [3:0]   way_good;
  logic [3:0]   way_valid;
  logic [3:0]   way_dirty;
  logic [3:0]   way_match;
  logic [3:0]   way_pending;
  entry_t       way_pending_entry [4];
  logic         k_hit;
  logic [1:0]   k_hit_way;
  logic [1:0]   plru_way;
  logic [3:0]   victim_allowed;
  logic [1:0]   victim_way;
  logic         victim_writeback;
  logic         fill_available;
  entry_t       fill_free_entry;
  logic         wb_available;
  entry_t       wb_free_entry;
  logic [ENTRIES-1:0] wb_line_match;
  logic         line_waits;
  logic         line_fails;
  entry_t       line_wait_entry;
  logic         k_accept;
  logic [1:0]   k_way;
  entry_t       k_fill;
  logic         k_dep_valid;
  logic         k_error;
  logic         inject_armed;
  logic         k_tag_write;
  logic [3:0]   k_tag_ways;
  logic [27:0]  k_tag_data;
  logic         k_parity_event;
  logic [1:0]   k_parity_way;

  assign k_set     = k_pointer[5:0];
  assign k_tag     = k_pointer[23:6];

  // A fill released between capture and compare is no longer pending; no
  // fill is allocated in that cycle because only the compare allocates
  always_comb begin
    for (int w = 0; w < 4; w++) begin
      way_good[w]          = captured_good[w];
      way_valid[w]         = tag_word[w][TAG_VALID];
      way_dirty[w]         = tag_word[w][TAG_DIRTY];
      way_match[w]         = captured_match[w];
      way_pending[w]       = captured_pending[w] && fill_busy[captured_entry[w]];
      way_pending_entry[w] = captured_entry[w];
    end
  end

  assign k_hit     = |way_match;
  assign k_hit_way = first_way(way_match);

  // Victim: a bad-parity way, then an invalid way, then the PLRU way; never a
  // way whose fill is still pending, because its install has not yet happened
  assign plru_way = plru_set_bits[0] ? {1'b1, plru_set_bits[2]} : {1'b0, plru_set_bits[1]};
  assign victim_allowed = ~way_pending;

  always_comb begin
    if (|(victim_allowed & ~way_good))
      victim_way = first_way(victim_allowed & ~way_good);
    else if (|(victim_allowed & ~way_valid))
      victim_way = first_way(victim_allowed & ~way_valid);
    else if (victim_allowed[plru_way])
      victim_way = plru_way;
    else
      victim_way = first_way(victim_allowed);
  end

  assign victim_writeback = way_good[victim_way] && way_valid[victim_way] && way_dirty[victim_way];
  assign fill_available   = |(~fill_busy);
  assign fill_free_entry  = first_entry(~fill_busy);
  assign wb_available     = |(~wb_busy);
  assign wb_free_entry    = first_entry(~wb_busy);

  // A fill of a line held in the write-back buffer waits for its B response
  always_comb begin
    line_waits      = 1'b0;
    line_fails      = 1'b0;
    line_wait_entry = '0;
    for (int e = 0; e < ENTRIES; e++) begin
      wb_line_match[e] = wb_busy[e] && wb_pointer[e] == k_pointer;
      if (wb_line_match[e]) begin
        line_wait_entry = entry_t'(e);
        if (in_b_valid && in_b_id == 3'(e))
          line_fails = in_b_error;
        else
          line_waits = 1'b1;
      end
    end
  end

  assign k_accept = lookup_k_valid && (k_hit || (|victim_allowed && fill_available &&
                                                 (!victim_writeback || wb_available)));
  assign lookup_replay = lookup_k_valid && !k_accept;

  assign k_way  = k_hit ? k_hit_way : victim_way;
  assign k_fill = k_hit ? way_pending_entry[k_hit_way] : fill_free_entry;
  assign k_dep_valid = k_hit && way_pending[k_hit_way] && !fill_release[k_fill];
  assign k_error = k_dep_valid && ((fill_done[k_fill] && fill_error[k_fill]) || fill_fail_now[k_fill]);

  // Tag write in the spare cycle after the compare
  always_comb begin
    k_tag_write    = 1'b0;
    k_tag_ways     = 4'b0;
    k_tag_data     = '0;
    k_parity_event = 1'b0;
    k_parity_way   = 2'd0;
    if (k_accept && !k_hit) begin
      k_tag_write = 1'b1;
      k_tag_ways  = 4'b1 << victim_way;
      k_tag_data[17:0]       = k_tag;
      k_tag_data[TAG_VALID]  = 1'b1;
      k_tag_data[TAG_DIRTY]  = k_write;
      k_tag_data[TAG_PARITY] = k_write ^ k_tag_parity ^ 1'b1 ^ inject_armed;
      k_parity_event = !way_good[victim_way];
      k_parity_way   = victim_way;
    end else if (k_accept && k_write && !k_error && !way_dirty[k_hit_way]) begin
      k_tag_write = 1'b1;
      k_tag_ways  = 4'b1 << k_hit_way;
      k_tag_data[17:0]       = k_tag;
      k_tag_data[TAG_VALID]  = 1'b1;
      k_tag_data[TAG_DIRTY]  = 1'b1;
      k_tag_data[TAG_PARITY] = k_tag_parity;
    end else if (k_accept && |(~way_good)) begin
      k_tag_write    = 1'b1;
      k_tag_ways     = 4'b1 << first_way(~way_good);
      k_parity_event = 1'b1;
      k_parity_way   = first_way(~way_good);
    end
  end

  // Tag write port
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      tag_write_valid <= 1'b0;
      tag_write_ways  <= '0;
      tag_write_set   <= '0;
      tag_write_data  <= '0;
      tag_write_good  <= 1'b1;
    end else if (k_tag_write) begin
      tag_write_valid <= 1'b1;
      tag_write_ways  <= k_tag_ways;
      tag_write_set   <= k_set;
      tag_write_data  <= k_tag_data;
      tag_write_good  <= !(k_accept && !k_hit && inject_armed);
    end else if (async_grant) begin
      tag_write_valid <= 1'b1;
      tag_write_ways  <= sweep_done ? (4'b1 << slot_way[head]) : 4'b1111;
      tag_write_set   <= sweep_done ? slot_pointer[head][5:0] : sweep_set;
      tag_write_data  <= '0;
      tag_write_good  <= 1'b1;
    end else begin
      tag_write_valid <= 1'b0;
      tag_write_ways  <= '0;
      tag_write_set   <= '0;
      tag_write_data  <= '0;
      tag_write_good  <= 1'b1;
    end
  end

  // Injection and parity status
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      inject_armed   <= 1'b0;
      sts_parity     <= 1'b0;
      sts_parity_set <= '0;
      sts_parity_way <= '0;
    end else begin
      if (in_inject)
        inject_armed <= 1'b1;
      else if (k_accept && !k_hit)
        inject_armed <= 1'b0;
      sts_parity     <= k_parity_event;
      sts_parity_set <= k_set;
      sts_parity_way <= k_parity_way;
    end
  end

  // ===========================================================================
  // Pseudo-LRU
  // ===========================================================================

  logic [2:0] plru_update;

  always_comb begin
    plru_update = plru_set_bits;
    plru_update[0] = !k_way[1];
    if (k_way[1])
      plru_update[2] = !k_way[0];
    else
      plru_update[1] = !k_way[0];
  end

  for (genvar set = 0; set < 64; set++) begin : g_plru
    pmc_bank_register #(.WIDTH(3)) u_plru (
      .clk     (clk),
      .rst_n   (reset_n),
      .scan_en (scan_en),
      .load    (k_accept && k_set == 6'(set)),
      .d       (plru_update),
      .q       (plru_bits[set])
    );
  end

  // ===========================================================================
  // Delivery in request order
  // ===========================================================================

  logic [CREDIT_BITS-1:0] rsp_credits;
  logic         head_fast;
  logic         head_ready;
  logic         head_miss;
  logic         head_error;
  logic [1:0]   head_way;
  entry_t       head_fill;
  logic         head_wb_valid;
  entry_t       head_wb;
  logic         head_write;
  logic [1:0]   head_beats;
  logic [5:0]   head_set;
  logic         head_beat;
  logic [1:0]   head_responses;
  logic         response_free;
  logic         responses_ok;
  logic         pipe1_valid;
  logic         pipe1_macro;
  logic         pipe1_beat;
  logic         pipe1_second;
  logic         pipe1_error;
  logic         pipe2_valid;
  logic         pipe2_macro;
  logic         pipe2_error;
  logic         hold_beat;
  logic         hold_merge;
  logic [255:0] hold_data;

  logic         job_start;
  logic         job_macro;
  logic         job_second;
  logic         job_error;
  logic         job_hold_beat;
  logic         data_read_all;
  logic         data_install;
  logic         data_merge;
  logic         move_capture;
  logic         head_install;
  logic         head_invalidated;
  logic [2:0]   deliver_next;

  // The op under compare may be served in the same cycle when it is the head
  assign head_fast  = lookup_k_valid && k_accept && k_hit && lookup_k_slot == head &&
                      !slot_looked[head];
  assign head_ready = slot_valid[head] && (slot_looked[head] || head_fast);
  assign head_miss  = head_fast ? 1'b0        : slot_miss[head];
  assign head_error = head_fast ? k_error     : slot_error[head];
  assign head_way   = head_fast ? k_way       : slot_way[head];
  assign head_fill  = head_fast ? k_fill      : slot_fill[head];
  assign head_wb_valid = head_fast ? 1'b0     : slot_wb_valid[head];
  assign head_wb    = slot_wb[head];
  assign head_write = slot_write[head];
  assign head_beats = slot_beats[head];
  assign head_set   = slot_pointer[head][5:0];
  assign head_beat  = head_beats[1];

  assign head_responses = (!head_write && head_beats == 2'b11) ? 2'd2 : 2'd1;
  assign response_free  = !(pipe1_valid && pipe1_second);
  assign responses_ok   = response_free && rsp_credits >= CREDIT_BITS'(head_responses);

  always_comb begin
    deliver_next     = deliver_state;
    job_start        = 1'b0;
    job_macro        = 1'b0;
    job_second       = 1'b0;
    job_error        = 1'b0;
    job_hold_beat    = 1'b1;
    data_read_all    = 1'b0;
    data_merge       = 1'b0;
    move_capture     = 1'b0;
    head_invalidated = 1'b0;
    slot_release     = 1'b0;

    case (deliver_state)
      DELIVER_IDLE: begin
        if (head_ready && head_error) begin
          if (responses_ok) begin
            job_start    = 1'b1;
            job_error    = 1'b1;
            job_second   = head_responses == 2'd2;
            slot_release = 1'b1;
          end
        end else if (head_ready && head_miss) begin
          if (fill_done[head_fill]) begin
            if (head_wb_valid) begin
              data_read_all = 1'b1;
              deliver_next  = DELIVER_MOVE;
            end else if (fill_error[head_fill]) begin
              deliver_next = DELIVER_INVALIDATE;
            end else begin
              deliver_next = DELIVER_INSTALL;
            end
          end
        end else if (head_ready && head_write && slot_merged[head]) begin
          if (responses_ok) begin
            job_start    = 1'b1;
            slot_release = 1'b1;
          end
        end else if (head_ready && head_write) begin
          if (responses_ok) begin
            job_start     = 1'b1;
            job_hold_beat = head_beat;
            data_read_all = 1'b1;
            deliver_next  = DELIVER_CAPTURE;
          end
        end else if (head_ready) begin
          if (responses_ok) begin
            job_start     = 1'b1;
            job_macro     = 1'b1;
            job_second    = head_responses == 2'd2;
            data_read_all = 1'b1;
            slot_release  = 1'b1;
          end
        end
      end

      DELIVER_CAPTURE: begin
        deliver_next = DELIVER_MERGE;
      end

      DELIVER_MERGE: begin
        data_merge   = 1'b1;
        slot_release = 1'b1;
        deliver_next = DELIVER_IDLE;
      end

      DELIVER_MOVE: begin
        move_capture = 1'b1;
        if (fill_error[head_fill])
          deliver_next = DELIVER_INVALIDATE;
        else
          deliver_next = DELIVER_IDLE;
      end

      DELIVER_INSTALL: begin
        deliver_next = DELIVER_IDLE;
      end

      DELIVER_INVALIDATE: begin
        if (async_grant) begin
          head_invalidated = 1'b1;
          deliver_next     = DELIVER_IDLE;
        end
      end

      default: begin
        deliver_next = DELIVER_IDLE;
      end
    endcase
  end

  // The line is installed from a register loaded in the cycle before, which
  // keeps the fill buffer and write data selection off the macro pins
  assign head_install = deliver_state == DELIVER_INSTALL ||
                        (deliver_state == DELIVER_MOVE && !fill_error[slot_fill[head]]);
  assign data_install = head_install;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      deliver_state <= DELIVER_IDLE;
    end else begin
      deliver_state <= deliver_next;
    end
  end

  // Response credits, with the late job decision selecting a precomputed sum
  logic [CREDIT_BITS-1:0] credits_kept;
  assign credits_kept = rsp_credits + CREDIT_BITS'(in_rsp_credit);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      rsp_credits <= CREDIT_BITS'(RSP_CREDITS);
    end else begin
      if (!job_start)
        rsp_credits <= credits_kept;
      else if (job_second)
        rsp_credits <= credits_kept - CREDIT_BITS'(2);
      else
        rsp_credits <= credits_kept - CREDIT_BITS'(1);
    end
  end

  // Response pipeline
  logic [255:0] macro_beat0;
  logic [255:0] macro_beat1;
  assign macro_beat0 = {data_read[1], data_read[0]};
  assign macro_beat1 = {data_read[3], data_read[2]};

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      pipe1_valid  <= 1'b0;
      pipe1_macro  <= 1'b0;
      pipe1_beat   <= 1'b0;
      pipe1_second <= 1'b0;
      pipe1_error  <= 1'b0;
      pipe2_valid  <= 1'b0;
      pipe2_macro  <= 1'b0;
      pipe2_error  <= 1'b0;
      hold_beat    <= 1'b1;
      hold_merge   <= 1'b0;
      hold_data    <= '0;
      rsp_valid    <= 1'b0;
      rsp_data     <= '0;
      rsp_error    <= 1'b0;
      rsp_last     <= 1'b0;
    end else begin
      pipe1_valid  <= job_start;
      pipe1_macro  <= job_macro;
      pipe1_beat   <= head_beats == 2'b10;
      pipe1_second <= job_second;
      pipe1_error  <= job_error;
      hold_beat    <= job_hold_beat;
      hold_merge   <= deliver_next == DELIVER_CAPTURE;

      pipe2_valid  <= pipe1_valid && pipe1_second;
      pipe2_macro  <= pipe1_macro;
      pipe2_error  <= pipe1_error;
      hold_data    <= hold_merge ? merge_bytes(hold_beat ? macro_beat1 : macro_beat0,
                                               slot_wdata[head], slot_wstrb[head])
                                   : (hold_beat ? macro_beat1 : macro_beat0);

      if (pipe1_valid) begin
        rsp_valid <= 1'b1;
        rsp_data  <= !pipe1_macro ? '0 : (pipe1_beat ? macro_beat1 : macro_beat0);
        rsp_error <= pipe1_error;
        rsp_last  <= !pipe1_second;
      end else if (pipe2_valid) begin
        rsp_valid <= 1'b1;
        rsp_data  <= pipe2_macro ? hold_data : '0;
        rsp_error <= pipe2_error;
        rsp_last  <= 1'b1;
      end else begin
        rsp_valid <= 1'b0;
        rsp_data  <= '0;
        rsp_error <= 1'b0;
        rsp_last  <= 1'b0;
      end
    end
  end

  // ===========================================================================
  // Data macros
  // ===========================================================================

  logic [511:0] fill_line;
  logic [255:0] install_beat;
  logic [511:0] install_line;
  logic [7:0]   data_address;

  logic [511:0] install_data;

  assign fill_line    = {fill_data1[slot_fill[head]], fill_data0[slot_fill[head]]};
  assign install_beat = merge_bytes(head_beat ? fill_line[511:256] : fill_line[255:0],
                                    slot_wdata[head], slot_wstrb[head]);

  always_comb begin
    install_line = fill_line;
    if (head_write) begin
      if (head_beat)
        install_line[511:256] = install_beat;
      else
        install_line[255:0] = install_beat;
    end
  end

  pmc_bank_register #(.WIDTH(512)) u_install (
    .clk     (clk),
    .rst_n   (reset_n),
    .scan_en (scan_en),
    .load    (deliver_state == DELIVER_IDLE),
    .d       (install_line),
    .q       (install_data)
  );

  assign data_address = {head_set, head_way};

  for (genvar q = 0; q < 4; q++) begin : g_data
    logic         enable;
    logic [127:0] write_data;

    assign enable = data_read_all || data_install ||
                    (data_merge && head_beat == 1'(q / 2));
    assign write_data = data_install ? install_data[128*q +: 128]
                                     : hold_data[128*(q % 2) +: 128];

    pmc_sram_256x128 u_data (
      .clk        (clk),
      .enable     (enable),
      .write      (data_install || data_merge),
      .address    (data_address),
      .write_data (write_data),
      .read_data  (data_read[q])
    );
  end

  // ===========================================================================
  // Request queue control
  // ===========================================================================

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      tail         <= '0;
      look         <= '0;
      head         <= '0;
      high_pending <= 1'b0;
      high_slot    <= '0;
      req_credit   <= 1'b0;
      looked_count <= '0;
    end else begin
      if (in_valid) tail <= next_slot(tail);
      if (lookup_replay)
        look <= lookup_k_slot;
      else if (issue_fire)
        look <= next_slot(look);
      if (slot_release) head <= next_slot(head);
      high_pending <= in_valid && in_write;
      high_slot    <= tail;
      req_credit   <= k_accept;
      if (k_accept && !slot_release)
        looked_count <= looked_count + 1'b1;
      else if (slot_release && !k_accept)
        looked_count <= looked_count - 1'b1;
    end
  end

  // ===========================================================================
  // Request queue storage
  // ===========================================================================

  for (genvar s = 0; s < DEPTH; s++) begin : g_slot
    logic [170:0] op_q;
    logic [143:0] high_q;
    logic [2*ENTRY_BITS+2:0] result_q;

    pmc_bank_register #(.WIDTH(171)) u_op (
      .clk     (clk),
      .rst_n   (reset_n),
      .scan_en (scan_en),
      .load    (in_valid && tail == slot_t'(s)),
      .d       ({in_write, in_pointer, in_beats, in_wstrb, in_wdata}),
      .q       (op_q)
    );

    pmc_bank_register #(.WIDTH(144)) u_high (
      .clk     (clk),
      .rst_n   (reset_n),
      .scan_en (scan_en),
      .load    (high_pending && high_slot == slot_t'(s)),
      .d       ({in_wstrb, in_wdata}),
      .q       (high_q)
    );

    assign slot_write[s]          = op_q[170];
    assign slot_pointer[s]        = op_q[169:146];
    assign slot_beats[s]          = op_q[145:144];
    assign slot_wstrb[s][15:0]    = op_q[143:128];
    assign slot_wdata[s][127:0]   = op_q[127:0];
    assign slot_wstrb[s][31:16]   = high_q[143:128];
    assign slot_wdata[s][255:128] = high_q[127:0];

    pmc_bank_register #(.WIDTH(2*ENTRY_BITS+3)) u_result (
      .clk     (clk),
      .rst_n   (reset_n),
      .scan_en (scan_en),
      .load    (k_accept && lookup_k_slot == slot_t'(s)),
      .d       ({k_way, k_fill, !k_hit && victim_writeback, wb_free_entry}),
      .q       (result_q)
    );

    assign slot_way[s]      = result_q[2*ENTRY_BITS+2:2*ENTRY_BITS+1];
    assign slot_fill[s]     = result_q[2*ENTRY_BITS:ENTRY_BITS+1];
    assign slot_wb_valid[s] = result_q[ENTRY_BITS];
    assign slot_wb[s]       = result_q[ENTRY_BITS-1:0];
  end

  for (genvar s = 0; s < DEPTH; s++) begin : g_slot_flags
    logic accept_here;
    logic head_here;
    assign accept_here = k_accept && lookup_k_slot == slot_t'(s);
    assign head_here   = head == slot_t'(s);

    always_ff @(posedge clk) begin
      if (!reset_n) begin
        slot_valid[s]     <= 1'b0;
        slot_looked[s]    <= 1'b0;
        slot_miss[s]      <= 1'b0;
        slot_merged[s]    <= 1'b0;
        slot_error[s]     <= 1'b0;
        slot_dep_valid[s] <= 1'b0;
      end else if (in_valid && tail == slot_t'(s)) begin
        slot_valid[s]     <= 1'b1;
        slot_looked[s]    <= 1'b0;
        slot_miss[s]      <= 1'b0;
        slot_merged[s]    <= 1'b0;
        slot_error[s]     <= 1'b0;
        slot_dep_valid[s] <= 1'b0;
      end else begin
        if (slot_release && head_here) slot_valid[s] <= 1'b0;
        if (accept_here) begin
          slot_looked[s]    <= 1'b1;
          slot_miss[s]      <= !k_hit;
          slot_error[s]     <= k_error;
          slot_dep_valid[s] <= k_dep_valid && !fill_fail_now[k_fill];
        end else begin
          if (slot_dep_valid[s] && fill_fail_now[slot_fill[s]]) slot_error[s] <= 1'b1;
          if (slot_dep_valid[s] && (fill_fail_now[slot_fill[s]] || fill_release[slot_fill[s]]))
            slot_dep_valid[s] <= 1'b0;
          if (head_here && head_install) begin
            slot_miss[s]   <= 1'b0;
            slot_merged[s] <= slot_write[s];
          end
          if (head_here && head_invalidated) begin
            slot_miss[s]  <= 1'b0;
            slot_error[s] <= 1'b1;
          end
        end
      end
    end
  end

  // ===========================================================================
  // Fill buffer
  // ===========================================================================

  logic [AR_BITS-1:0] ar_credits;
  logic [ENTRIES-1:0] ar_ready;
  logic               ar_fire;
  entry_t             ar_entry;

  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      ar_ready[e]      = fill_busy[e] && !fill_wait[e] && !fill_issued[e] && !fill_done[e];
      fill_fail_now[e] = (in_r_valid && in_r_id == 3'(e) && in_r_last &&
                          (fill_error[e] || in_r_error)) ||
                         (in_b_valid && in_b_error && fill_busy[e] && fill_wait[e] &&
                          fill_wait_entry[e] == in_b_entry);
      fill_release[e]  = (head_install || head_invalidated) && slot_fill[head] == entry_t'(e);
    end
  end

  assign ar_fire  = |ar_ready && ar_credits != '0;
  assign ar_entry = first_entry(ar_ready);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      ar_credits     <= AR_BITS'(MEM_AR_CREDITS);
      mem_ar_valid   <= 1'b0;
      mem_ar_id      <= '0;
      mem_ar_pointer <= '0;
    end else begin
      ar_credits     <= ar_credits + AR_BITS'(in_ar_credit) - AR_BITS'(ar_fire);
      mem_ar_valid   <= ar_fire;
      mem_ar_id      <= 3'(ar_entry);
      mem_ar_pointer <= fill_pointer[ar_entry];
    end
  end

  for (genvar e = 0; e < ENTRIES; e++) begin : g_fill
    logic allocate;
    logic beat_load;
    assign allocate  = k_accept && !k_hit && fill_free_entry == entry_t'(e);
    assign beat_load = in_r_valid && in_r_id == 3'(e);

    pmc_bank_register #(.WIDTH(ENTRY_BITS+26)) u_info (
      .clk     (clk),
      .rst_n   (reset_n),
      .scan_en (scan_en),
      .load    (allocate),
      .d       ({line_wait_entry, victim_way, k_pointer}),
      .q       ({fill_wait_entry[e], fill_way[e], fill_pointer[e]})
    );

    pmc_bank_register #(.WIDTH(256)) u_beat0 (
      .clk     (clk),
      .rst_n   (reset_n),
      .scan_en (scan_en),
      .load    (beat_load && !fill_first[e]),
      .d       (in_r_data),
      .q       (fill_data0[e])
    );

    pmc_bank_register #(.WIDTH(256)) u_beat1 (
      .clk     (clk),
      .rst_n   (reset_n),
      .scan_en (scan_en),
      .load    (beat_load && fill_first[e]),
      .d       (in_r_data),
      .q       (fill_data1[e])
    );

    always_ff @(posedge clk) begin
      if (!reset_n) begin
        fill_busy[e]       <= 1'b0;
        fill_wait[e]       <= 1'b0;
        fill_issued[e]     <= 1'b0;
        fill_first[e]      <= 1'b0;
        fill_done[e]       <= 1'b0;
        fill_error[e]      <= 1'b0;
      end else if (allocate) begin
        fill_busy[e]       <= 1'b1;
        fill_wait[e]       <= line_waits;
        fill_issued[e]     <= 1'b0;
        fill_first[e]      <= 1'b0;
        fill_done[e]       <= line_fails;
        fill_error[e]      <= line_fails;
      end else if (fill_release[e]) begin
        fill_busy[e]       <= 1'b0;
        fill_wait[e]       <= 1'b0;
        fill_issued[e]     <= 1'b0;
        fill_first[e]      <= 1'b0;
        fill_done[e]       <= 1'b0;
        fill_error[e]      <= 1'b0;
      end else begin
        if (ar_fire && ar_entry == entry_t'(e)) fill_issued[e] <= 1'b1;
        if (beat_load) begin
          fill_first[e] <= 1'b1;
          if (in_r_error) fill_error[e] <= 1'b1;
          if (in_r_last) fill_done[e] <= 1'b1;
        end
        if (in_b_valid && fill_wait[e] && fill_wait_entry[e] == in_b_entry) begin
          fill_wait[e] <= 1'b0;
          if (in_b_error) begin
            fill_done[e]  <= 1'b1;
            fill_error[e] <= 1'b1;
          end
        end
      end
    end
  end

  // ===========================================================================
  // Write-back buffer
  // ===========================================================================

  logic [AW_BITS-1:0]    aw_credits;
  logic [ENTRIES-1:0]    aw_ready;
  logic                  aw_fire;
  entry_t                aw_entry;
  entry_t                order_entry [ENTRIES];
  entry_t                order_write;
  entry_t                order_read;
  logic [GRANT_BITS-1:0] grants;
  logic                  w_second;
  entry_t                w_entry;
  logic                  w_start;

  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      aw_ready[e] = wb_busy[e] && wb_moved[e] && !wb_sent[e];
    end
  end

  assign aw_fire  = |aw_ready && aw_credits != '0;
  assign aw_entry = first_entry(aw_ready);
  assign w_start  = grants != '0 && !w_second;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      aw_credits     <= AW_BITS'(MEM_AW_CREDITS);
      mem_aw_valid   <= 1'b0;
      mem_aw_id      <= '0;
      mem_aw_pointer <= '0;
      order_write    <= '0;
      order_read     <= '0;
      grants         <= '0;
      w_second       <= 1'b0;
      mem_w_valid    <= 1'b0;
      mem_w_data     <= '0;
      mem_w_last     <= 1'b0;
      sts_wb_error   <= 1'b0;
      sts_wb_pointer <= '0;
    end else begin
      aw_credits     <= aw_credits + AW_BITS'(in_aw_credit) - AW_BITS'(aw_fire);
      mem_aw_valid   <= aw_fire;
      mem_aw_id      <= 3'(aw_entry);
      mem_aw_pointer <= wb_pointer[aw_entry];
      if (aw_fire)
        order_write <= (int'(order_write) == ENTRIES - 1) ? '0 : order_write + 1'b1;

      grants <= grants + GRANT_BITS'(in_w_grant) - GRANT_BITS'(w_start);
      if (w_start) begin
        order_read  <= (int'(order_read) == ENTRIES - 1) ? '0 : order_read + 1'b1;
        w_second    <= 1'b1;
        mem_w_valid <= 1'b1;
        mem_w_data  <= wb_data0[order_entry[order_read]];
        mem_w_last  <= 1'b0;
      end else if (w_second) begin
        w_second    <= 1'b0;
        mem_w_valid <= 1'b1;
        mem_w_data  <= wb_data1[w_entry];
        mem_w_last  <= 1'b1;
      end else begin
        mem_w_valid <= 1'b0;
        mem_w_data  <= '0;
        mem_w_last  <= 1'b0;
      end

      sts_wb_error   <= in_b_valid && in_b_error;
      sts_wb_pointer <= wb_pointer[in_b_entry];
    end
  end

  pmc_bank_register #(.WIDTH(ENTRY_BITS)) u_w_entry (
    .clk     (clk),
    .rst_n   (reset_n),
    .scan_en (scan_en),
    .load    (w_start),
    .d       (order_entry[order_read]),
    .q       (w_entry)
  );

  for (genvar e = 0; e < ENTRIES; e++) begin : g_wb
    logic allocate;
    logic move_here;
    assign allocate  = k_accept && !k_hit && victim_writeback && wb_free_entry == entry_t'(e);
    assign move_here = move_capture && head_wb == entry_t'(e);

    pmc_bank_register #(.WIDTH(24)) u_pointer (
      .clk     (clk),
      .rst_n   (reset_n),
      .scan_en (scan_en),
      .load    (allocate),
      .d       ({tag_word[victim_way][17:0], k_set}),
      .q       (wb_pointer[e])
    );

    pmc_bank_register #(.WIDTH(256)) u_beat0 (
      .clk     (clk),
      .rst_n   (reset_n),
      .scan_en (scan_en),
      .load    (move_here),
      .d       (macro_beat0),
      .q       (wb_data0[e])
    );

    pmc_bank_register #(.WIDTH(256)) u_beat1 (
      .clk     (clk),
      .rst_n   (reset_n),
      .scan_en (scan_en),
      .load    (move_here),
      .d       (macro_beat1),
      .q       (wb_data1[e])
    );

    pmc_bank_register #(.WIDTH(ENTRY_BITS)) u_order (
      .clk     (clk),
      .rst_n   (reset_n),
      .scan_en (scan_en),
      .load    (aw_fire && order_write == entry_t'(e)),
      .d       (aw_entry),
      .q       (order_entry[e])
    );

    always_ff @(posedge clk) begin
      if (!reset_n) begin
        wb_busy[e]  <= 1'b0;
        wb_moved[e] <= 1'b0;
        wb_sent[e]  <= 1'b0;
      end else if (allocate) begin
        wb_busy[e]  <= 1'b1;
        wb_moved[e] <= 1'b0;
        wb_sent[e]  <= 1'b0;
      end else if (in_b_valid && in_b_id == 3'(e)) begin
        wb_busy[e]  <= 1'b0;
        wb_moved[e] <= 1'b0;
        wb_sent[e]  <= 1'b0;
      end else begin
        if (move_here) wb_moved[e] <= 1'b1;
        if (aw_fire && aw_entry == entry_t'(e)) wb_sent[e] <= 1'b1;
      end
    end
  end

endmodule
