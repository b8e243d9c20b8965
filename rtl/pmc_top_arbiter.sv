// =============================================================================
// pmc_top_arbiter.sv : round-robin request grant to the translator
// =============================================================================

module pmc_top_arbiter
  import pmc_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             ready_window,
  input  logic             grant_window,

  // Port ready, one cluster per slot
  input  logic [3:0]       cluster_valid,
  output logic [3:0]       ready_next,

  // Held requests of the four ports
  input  logic [3:0]       request_valid,
  output logic [3:0]       request_grant,
  input  logic [3:0][15:0] request_handle,
  input  logic [3:0][15:0] request_offset,
  input  logic [3:0][7:0]  request_length,
  input  logic [3:0]       request_write,
  input  logic [3:0]       request_release,
  input  logic [3:0][7:0]  request_tag,
  input  logic [3:0]       request_crossing,
  input  logic [3:0][1:0]  request_first_line,
  input  logic [3:0][1:0]  request_extra_lines,
  input  logic [3:0][1:0]  request_first_beats,
  input  logic [3:0][1:0]  request_last_beats,

  // Translator request
  output logic             xlate_req_valid,
  output logic [1:0]       xlate_req_cluster,
  output logic [7:0]       xlate_req_tag,
  output logic [15:0]      xlate_req_handle,
  output logic [15:0]      xlate_req_offset,
  output logic [7:0]       xlate_req_length,
  output logic             xlate_req_write,
  output logic             xlate_req_release,
  input  logic             xlate_req_credit,

  // Request record for the issue stage
  input  logic             info_room,
  output logic             info_push,
  output logic [1:0]       info_cluster,
  output logic [7:0]       info_tag,
  output logic             info_crossing,
  output logic             info_write,
  output logic             info_release,
  output logic [1:0]       info_first_line,
  output logic [1:0]       info_extra_lines,
  output logic [1:0]       info_first_beats,
  output logic [1:0]       info_last_beats,

  // Write data queue
  input  logic             write_room,
  output logic             write_push
);

  localparam int CREDIT_BITS = $clog2(XLATE_QUEUE_DEPTH + 1);

  logic [CREDIT_BITS-1:0] credit_q;
  logic [CREDIT_BITS-1:0] credit_next;
  logic [1:0]             ready_priority_q;
  logic [3:0]             port_free;
  logic [3:0]             ready_candidate;
  logic [1:0]             ready_pick;
  logic                   ready_any;
  logic                   ready_give;
  logic [3:0]             needs_data;
  logic [1:0]             winner;
  logic                   grant;
  logic                   send;
  logic                   xlate_clk;

  // ---------------------------------------------------------------------------
  // Ready pick
  // ---------------------------------------------------------------------------

  // Ready for the next cycle goes to one cluster, chosen round robin among
  // those valid now, or to the next in turn when none is. The pick counts the
  // translator credit, record and write-data entry that a grant in this cycle
  // takes, so the accepted request is granted in the cycle after acceptance.
  assign port_free = ~request_valid | request_grant;

  always_comb begin
    ready_candidate = cluster_valid & port_free;
    if (ready_candidate == 4'b0) begin
      ready_candidate = port_free & (4'b1 << ready_priority_q);
    end
  end

  always_comb begin
    ready_any  = 1'b0;
    ready_pick = ready_priority_q;
    for (int step = 0; step < 4; step++) begin
      if (!ready_any && ready_candidate[ready_priority_q + 2'(step)]) begin
        ready_any  = 1'b1;
        ready_pick = ready_priority_q + 2'(step);
      end
    end
  end

  assign ready_give = ready_window && ready_any && (credit_next != '0) && info_room && write_room;

  always_comb begin
    ready_next             = 4'b0;
    ready_next[ready_pick] = ready_give;
  end

  // ---------------------------------------------------------------------------
  // Grant
  // ---------------------------------------------------------------------------

  // Every resource a request needs was counted when its ready was raised, so
  // it is granted in the cycle after acceptance and at most one port register
  // is full at a time. The grant therefore needs no eligibility check.
  for (genvar cluster = 0; cluster < 4; cluster++) begin : g_needs_data
    assign needs_data[cluster] = request_write[cluster] && !request_release[cluster] && !request_crossing[cluster];
  end

  always_comb begin
    winner = 2'd0;
    for (int cluster = 0; cluster < 4; cluster++) begin
      if (request_valid[cluster]) begin
        winner = 2'(cluster);
      end
    end
  end

  assign grant         = grant_window && (request_valid != 4'b0);
  assign send          = grant && !request_crossing[winner];
  assign request_grant = grant_window ? request_valid : 4'b0;

  // ---------------------------------------------------------------------------
  // Translator credits and grant register
  // ---------------------------------------------------------------------------

  assign credit_next = credit_q + CREDIT_BITS'(xlate_req_credit) - CREDIT_BITS'(send);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_q         <= CREDIT_BITS'(XLATE_QUEUE_DEPTH);
      ready_priority_q <= 2'd0;
      xlate_req_valid  <= 1'b0;
    end else begin
      credit_q        <= credit_next;
      xlate_req_valid <= send;
      if (ready_give) begin
        ready_priority_q <= ready_pick + 2'd1;
      end
    end
  end

  pmc_clock_gate u_xlate_gate (
    .clk         (clk),
    .enable      (send || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (xlate_clk)
  );

  // Handle, offset, length and tag are payload and carry no reset.
  always_ff @(posedge xlate_clk) begin
    xlate_req_tag    <= request_tag[winner];
    xlate_req_handle <= request_handle[winner];
    xlate_req_offset <= request_offset[winner];
    xlate_req_length <= request_length[winner];
    if (!rst_n) begin
      xlate_req_cluster <= 2'd0;
      xlate_req_write   <= 1'b0;
      xlate_req_release <= 1'b0;
    end else begin
      xlate_req_cluster <= winner;
      xlate_req_write   <= request_write[winner];
      xlate_req_release <= request_release[winner];
    end
  end

  // ---------------------------------------------------------------------------
  // Request record and write data
  // ---------------------------------------------------------------------------

  assign info_push        = grant;
  assign info_cluster     = winner;
  assign info_tag         = request_tag[winner];
  assign info_crossing    = request_crossing[winner];
  assign info_write       = request_write[winner];
  assign info_release     = request_release[winner];
  assign info_first_line  = request_first_line[winner];
  assign info_extra_lines = request_extra_lines[winner];
  assign info_first_beats = request_first_beats[winner];
  assign info_last_beats  = request_last_beats[winner];
  assign write_push       = grant && needs_data[winner];

  // ---------------------------------------------------------------------------
  // Checks
  // ---------------------------------------------------------------------------

  single_request_check : assert property (@(posedge clk) disable iff (!rst_n)
    ((request_valid & (request_valid - 4'd1)) == 4'b0) && ((request_valid == 4'b0) || grant_window));

  credit_check : assert property (@(posedge clk) disable iff (!rst_n)
    !(send && (credit_q == '0)));

endmodule
