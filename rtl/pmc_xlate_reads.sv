// =============================================================================
// pmc_xlate_reads.sv : outstanding handle and link table reads
// =============================================================================

module pmc_xlate_reads
  import pmc_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic [28:0]  handle_base,
  input  logic [29:0]  link_base,

  // Allocation
  input  logic         alloc_enable,
  input  logic         alloc_link,
  input  logic [23:0]  alloc_key,
  input  logic         alloc_install,
  input  logic         alloc_cursor_update,
  input  logic [4:0]   alloc_cursor,
  input  logic [1:0]   alloc_victim,
  output logic         free_one,
  output logic         free_two,
  output logic [2:0]   alloc_id,

  // Pending link read of a key
  input  logic [23:0]  query_key,
  output logic         query_pending,

  // Drop marks
  input  logic         drop_handle_enable,
  input  logic         drop_link_enable,
  input  logic [23:0]  drop_key,
  input  logic         drop_all,

  // Read that the engine waits for
  input  logic         wait_valid,
  input  logic [2:0]   wait_id,
  input  logic         wait_consume,
  output logic         wait_returned,
  output logic         wait_error,
  output logic         wait_data_valid,
  output logic [23:0]  wait_pointer,
  output logic [15:0]  wait_length,

  // Completion of the other reads
  output logic         complete_install,
  input  logic         complete_grant,
  output logic         complete_fire,
  output logic         complete_error,
  output logic [23:0]  complete_key,
  output logic [23:0]  complete_pointer,
  output logic [1:0]   complete_victim,
  output logic         complete_cursor_update,
  output logic [4:0]   complete_cursor,

  // Table read channel
  output logic         mem_ar_valid,
  output logic [2:0]   mem_ar_id,
  output logic [31:0]  mem_ar_addr,
  input  logic         mem_ar_credit,
  input  logic         mem_r_valid,
  input  logic [2:0]   mem_r_id,
  input  logic [255:0] mem_r_data,
  input  logic         mem_r_error
);

  localparam int ENTRIES = 8;

  typedef struct packed {
    logic        link;
    logic [23:0] key;
    logic        install;
    logic        cursor_update;
    logic [4:0]  cursor;
    logic [1:0]  victim;
  } request_t;

  typedef struct packed {
    logic        valid;
    logic [23:0] pointer;
    logic [15:0] length;
  } content_t;

  logic [ENTRIES-1:0] busy;
  logic [ENTRIES-1:0] issued;
  logic [ENTRIES-1:0] returned;
  logic [ENTRIES-1:0] dropped;
  logic [ENTRIES-1:0] error;
  request_t           request [ENTRIES];
  content_t           content [ENTRIES];
  logic [2:0]         word_select [ENTRIES];

  // ---------------------------------------------------------------------------
  // Port registers
  // ---------------------------------------------------------------------------

  logic         ar_credit_in;
  logic         r_valid;
  logic [2:0]   r_id;
  logic         r_error;
  logic [255:0] r_data;
  logic         r_gated_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ar_credit_in <= 1'b0;
      r_valid      <= 1'b0;
      r_id         <= '0;
      r_error      <= 1'b0;
    end else begin
      ar_credit_in <= mem_ar_credit;
      r_valid      <= mem_r_valid;
      r_id         <= mem_r_id;
      r_error      <= mem_r_error;
    end
  end

  pmc_clock_gate u_r_gate (
    .clk         (clk),
    .enable      (mem_r_valid | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (r_gated_clk)
  );

  always_ff @(posedge r_gated_clk) begin
    if (!rst_n) begin
      r_data <= '0;
    end else begin
      r_data <= mem_r_data;
    end
  end

  // ---------------------------------------------------------------------------
  // Free entries
  // ---------------------------------------------------------------------------

  logic [3:0] free_count;

  always_comb begin
    free_count = '0;
    alloc_id   = '0;
    for (int i = ENTRIES - 1; i >= 0; i--) begin
      if (!busy[i]) begin
        free_count = free_count + 4'd1;
        alloc_id   = 3'(i);
      end
    end
  end

  assign free_one = (free_count != 4'd0);
  assign free_two = (free_count > 4'd1);

  always_comb begin
    query_pending = 1'b0;
    for (int i = 0; i < ENTRIES; i++) begin
      if (busy[i] && !dropped[i] && request[i].link && request[i].key == query_key) begin
        query_pending = 1'b1;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Address channel
  // ---------------------------------------------------------------------------

  // The entry is picked in one cycle and its address formed in the next, to
  // keep the adders off the selection path.
  logic        issue;
  logic        issue_found;
  logic [2:0]  issue_id;
  logic [1:0]  ar_credits;
  logic        address_valid;
  logic [2:0]  address_id;
  logic [28:0] handle_sum;
  logic [29:0] link_sum;
  logic [31:0] issue_addr;
  logic [2:0]  issue_word;

  always_comb begin
    issue_found = 1'b0;
    issue_id    = '0;
    for (int i = ENTRIES - 1; i >= 0; i--) begin
      if (busy[i] && !issued[i]) begin
        issue_found = 1'b1;
        issue_id    = 3'(i);
      end
    end
  end

  assign issue           = issue_found & (ar_credits != 2'd0);
  assign handle_sum      = handle_base + 29'(request[address_id].key[15:0]);
  assign link_sum        = link_base + 30'(request[address_id].key);
  assign issue_addr      = request[address_id].link ? {link_sum[29:3], 5'd0} : {handle_sum[28:2], 5'd0};
  assign issue_word      = request[address_id].link ? link_sum[2:0] : {1'b0, handle_sum[1:0]};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ar_credits    <= 2'(MEM_AR_CREDITS);
      address_valid <= 1'b0;
      address_id    <= '0;
      mem_ar_valid  <= 1'b0;
      mem_ar_id     <= '0;
      mem_ar_addr   <= '0;
    end else begin
      ar_credits    <= ar_credits - 2'(issue) + 2'(ar_credit_in);
      address_valid <= issue;
      address_id    <= issue_id;
      mem_ar_valid  <= address_valid;
      mem_ar_id     <= address_id;
      mem_ar_addr   <= issue_addr;
    end
  end

  // ---------------------------------------------------------------------------
  // Read data
  // ---------------------------------------------------------------------------

  request_t    r_request;
  logic [1:0]  handle_word;
  logic [2:0]  link_word;
  logic [63:0] handle_entry;
  logic [31:0] link_entry;
  content_t    r_content;
  logic        r_accept;
  logic        unused_entry_bits;

  // The entry's place in the beat is kept from the address cycle, because a
  // base written while the read is outstanding must not move it.
  assign r_request    = request[r_id];
  assign handle_word  = word_select[r_id][1:0];
  assign link_word    = word_select[r_id];
  assign handle_entry = r_data[64*handle_word +: 64];
  assign link_entry   = r_data[32*link_word +: 32];
  assign r_accept     = r_valid & busy[r_id] & issued[r_id] & ~returned[r_id];

  // Bits that the table formats leave unused
  assign unused_entry_bits = ^{handle_entry[62:40], link_entry[30:24], r_request.key,
                               r_request.install, r_request.cursor_update, r_request.cursor,
                               r_request.victim};

  always_comb begin
    if (r_request.link) begin
      r_content.valid   = link_entry[31];
      r_content.pointer = link_entry[23:0];
      r_content.length  = '0;
    end else begin
      r_content.valid   = handle_entry[63];
      r_content.pointer = handle_entry[23:0];
      r_content.length  = handle_entry[39:24];
    end
  end

  // ---------------------------------------------------------------------------
  // Completion of reads nobody waits for
  // ---------------------------------------------------------------------------

  // The next entry to complete is picked a cycle ahead and checked again when
  // it is used.
  logic       pick_found;
  logic [2:0] pick_id;
  logic       complete_picked;
  logic [2:0] complete_id;
  logic       complete_found;
  request_t   complete_request;

  always_comb begin
    pick_found = 1'b0;
    pick_id    = '0;
    for (int i = ENTRIES - 1; i >= 0; i--) begin
      if (busy[i] && returned[i] && !(wait_valid && wait_id == 3'(i))
          && !(complete_fire && complete_id == 3'(i))) begin
        pick_found = 1'b1;
        pick_id    = 3'(i);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      complete_picked <= 1'b0;
      complete_id     <= '0;
    end else begin
      complete_picked <= pick_found;
      complete_id     <= pick_id;
    end
  end

  assign complete_found         = complete_picked
                                & busy[complete_id]
                                & returned[complete_id]
                                & ~(wait_valid & (wait_id == complete_id));
  assign complete_request       = request[complete_id];
  assign complete_install       = complete_request.link
                                & complete_request.install
                                & content[complete_id].valid
                                & ~dropped[complete_id]
                                & ~error[complete_id];
  assign complete_fire          = complete_found & (~complete_install | complete_grant);
  assign complete_error         = complete_fire & error[complete_id];
  assign complete_key           = complete_request.key;
  assign complete_pointer       = content[complete_id].pointer;
  assign complete_victim        = complete_request.victim;
  assign complete_cursor_update = complete_request.cursor_update;
  assign complete_cursor        = complete_request.cursor;

  // ---------------------------------------------------------------------------
  // Engine view
  // ---------------------------------------------------------------------------

  assign wait_returned   = busy[wait_id] & returned[wait_id];
  assign wait_error      = error[wait_id];
  assign wait_data_valid = content[wait_id].valid;
  assign wait_pointer    = content[wait_id].pointer;
  assign wait_length     = content[wait_id].length;

  // ---------------------------------------------------------------------------
  // Entries
  // ---------------------------------------------------------------------------

  for (genvar i = 0; i < ENTRIES; i++) begin : g_entry
    logic allocate_here;
    logic return_here;
    logic free_here;
    logic drop_here;
    logic request_gated_clk;
    logic content_gated_clk;

    assign allocate_here = alloc_enable & (alloc_id == 3'(i));
    assign return_here   = r_accept & (r_id == 3'(i));
    assign free_here     = (wait_consume & wait_valid & (wait_id == 3'(i)))
                         | (complete_fire & (complete_id == 3'(i)));
    assign drop_here     = drop_all
                         | (drop_handle_enable & ~request[i].link & (request[i].key[15:0] == drop_key[15:0]))
                         | (drop_link_enable & request[i].link & (request[i].key == drop_key));

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        busy[i]     <= 1'b0;
        issued[i]   <= 1'b0;
        returned[i] <= 1'b0;
        dropped[i]  <= 1'b0;
        error[i]    <= 1'b0;
      end else if (allocate_here) begin
        busy[i]     <= 1'b1;
        issued[i]   <= 1'b0;
        returned[i] <= 1'b0;
        dropped[i]  <= 1'b0;
        error[i]    <= 1'b0;
      end else begin
        if (free_here) begin
          busy[i] <= 1'b0;
        end

        if (issue && issue_id == 3'(i)) begin
          issued[i] <= 1'b1;
        end

        if (return_here) begin
          returned[i] <= 1'b1;
          error[i]    <= r_error;
        end

        if (busy[i] && drop_here) begin
          dropped[i] <= 1'b1;
        end
      end
    end

    pmc_clock_gate u_request_gate (
      .clk         (clk),
      .enable      (allocate_here | ~rst_n),
      .test_enable (scan_en),
      .gated_clk   (request_gated_clk)
    );

    request_t request_value;
    content_t content_value;

    always_ff @(posedge request_gated_clk) begin
      if (!rst_n) begin
        request_value <= '0;
      end else begin
        request_value.link          <= alloc_link;
        request_value.key           <= alloc_key;
        request_value.install       <= alloc_install;
        request_value.cursor_update <= alloc_cursor_update;
        request_value.cursor        <= alloc_cursor;
        request_value.victim        <= alloc_victim;
      end
    end

    assign request[i] = request_value;

    // Word of the entry in its beat
    logic [2:0] word_value;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        word_value <= '0;
      end else if (address_valid && address_id == 3'(i)) begin
        word_value <= issue_word;
      end
    end

    assign word_select[i] = word_value;

    pmc_clock_gate u_content_gate (
      .clk         (clk),
      .enable      (return_here | ~rst_n),
      .test_enable (scan_en),
      .gated_clk   (content_gated_clk)
    );

    always_ff @(posedge content_gated_clk) begin
      if (!rst_n) begin
        content_value <= '0;
      end else begin
        content_value <= r_content;
      end
    end

    assign content[i] = content_value;
  end

  // ---------------------------------------------------------------------------
  // Checks
  // ---------------------------------------------------------------------------

  alloc_full_check : assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    !(alloc_enable && !free_one));

  credit_check : assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    !(ar_credit_in && ar_credits == 2'(MEM_AR_CREDITS) && !issue));

endmodule
