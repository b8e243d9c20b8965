// =============================================================================
// pmc_top_arbiter.sv : round-robin request grant to the translator
// =============================================================================

module pmc_top_arbiter
  import pmc_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             grant_window,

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
  input  logic             info_space,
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
  input  logic             write_space,
  output logic             write_push
);

  localparam int CREDIT_BITS = $clog2(XLATE_QUEUE_DEPTH + 1);

  logic [CREDIT_BITS-1:0] credit_q;
  logic [1:0]             priority_q;
  logic [3:0]             needs_data;
  logic [3:0]             eligible;
  logic                   grant_any;
  logic [1:0]             winner;
  logic                   grant;
  logic                   send;
  logic                   xlate_clk;

  // ---------------------------------------------------------------------------
  // Eligibility and round robin
  // ---------------------------------------------------------------------------

  for (genvar cluster = 0; cluster < 4; cluster++) begin : g_eligible
    assign needs_data[cluster] = request_write[cluster] && !request_release[cluster] && !request_crossing[cluster];
    assign eligible[cluster]   = request_valid[cluster] && info_space
                                 && (request_crossing[cluster]
                                     || ((credit_q != '0) && (!needs_data[cluster] || write_space)));
  end

  always_comb begin
    grant_any = 1'b0;
    winner    = priority_q;
    for (int step = 0; step < 4; step++) begin
      if (!grant_any && eligible[priority_q + 2'(step)]) begin
        grant_any = 1'b1;
        winner    = priority_q + 2'(step);
      end
    end
  end

  assign grant = grant_window && grant_any;
  assign send  = grant && !request_crossing[winner];

  always_comb begin
    request_grant         = 4'b0;
    request_grant[winner] = grant;
  end

  // ---------------------------------------------------------------------------
  // Translator credits and grant register
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_q        <= CREDIT_BITS'(XLATE_QUEUE_DEPTH);
      priority_q      <= 2'd0;
      xlate_req_valid <= 1'b0;
    end else begin
      credit_q        <= credit_q + CREDIT_BITS'(xlate_req_credit) - CREDIT_BITS'(send);
      xlate_req_valid <= send;
      if (grant) begin
        priority_q <= winner + 2'd1;
      end
    end
  end

  pmc_clock_gate u_xlate_gate (
    .clk         (clk),
    .enable      (send || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (xlate_clk)
  );

  always_ff @(posedge xlate_clk) begin
    if (!rst_n) begin
      xlate_req_cluster <= 2'd0;
      xlate_req_tag     <= '0;
      xlate_req_handle  <= '0;
      xlate_req_offset  <= '0;
      xlate_req_length  <= '0;
      xlate_req_write   <= 1'b0;
      xlate_req_release <= 1'b0;
    end else begin
      xlate_req_cluster <= winner;
      xlate_req_tag     <= request_tag[winner];
      xlate_req_handle  <= request_handle[winner];
      xlate_req_offset  <= request_offset[winner];
      xlate_req_length  <= request_length[winner];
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

endmodule
