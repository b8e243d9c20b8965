// =============================================================================
// pmc_top_port.sv : cluster request and response registers
// =============================================================================

module pmc_top_port (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         ready_next,

  // Cluster request
  input  logic         cl_req_valid,
  output logic         cl_req_ready,
  input  logic [15:0]  cl_req_handle,
  input  logic [15:0]  cl_req_offset,
  input  logic [7:0]   cl_req_length,
  input  logic         cl_req_write,
  input  logic [7:0]   cl_req_tag,
  input  logic [255:0] cl_req_wdata,
  input  logic [31:0]  cl_req_wstrb,

  // Cluster response
  output logic         cl_rsp_valid,
  input  logic         cl_rsp_ready,
  output logic [255:0] cl_rsp_data,
  output logic [7:0]   cl_rsp_tag,
  output logic         cl_rsp_last,
  output logic         cl_rsp_error,

  // Held request toward the arbiter
  output logic         request_valid,
  input  logic         request_grant,
  output logic [15:0]  request_handle,
  output logic [15:0]  request_offset,
  output logic [7:0]   request_length,
  output logic         request_write,
  output logic         request_release,
  output logic [7:0]   request_tag,
  output logic [143:0] request_half,
  output logic         request_crossing,
  output logic [1:0]   request_first_line,
  output logic [1:0]   request_extra_lines,
  output logic [1:0]   request_first_beats,
  output logic [1:0]   request_last_beats,

  // Beat offered by the read crossbar
  input  logic         beat_valid,
  output logic         beat_ready,
  input  logic [255:0] beat_data,
  input  logic [7:0]   beat_tag,
  input  logic         beat_last,
  input  logic         beat_error
);

  logic         ready_q;
  logic         accept;
  logic         request_clk;
  logic         response_clk;
  logic         response_load;
  logic         response_valid_q;
  logic         response_drain;
  logic         beat_take;
  logic         spare_clk;
  logic         spare_load;
  logic         spare_valid_q;
  logic [255:0] spare_data;
  logic [7:0]   spare_tag;
  logic         spare_last;
  logic         spare_error;
  logic         high_half_q;
  logic [255:0] request_wdata;
  logic [31:0]  request_wstrb;
  logic [3:0]   read_end;
  logic [3:0]   write_end;

  // ---------------------------------------------------------------------------
  // Request register
  // ---------------------------------------------------------------------------

  assign cl_req_ready = ready_q && rst_n;
  assign accept       = cl_req_valid && cl_req_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_q       <= 1'b0;
      request_valid <= 1'b0;
    end else begin
      ready_q <= ready_next;
      if (accept) begin
        request_valid <= 1'b1;
      end else if (request_grant) begin
        request_valid <= 1'b0;
      end
    end
  end

  // Payload only, so no reset: every field is qualified by request_valid
  pmc_clock_gate u_request_gate (
    .clk         (clk),
    .enable      (accept),
    .test_enable (scan_en),
    .gated_clk   (request_clk)
  );

  always_ff @(posedge request_clk) begin
    request_handle <= cl_req_handle;
    request_offset <= cl_req_offset;
    request_length <= cl_req_length;
    request_write  <= cl_req_write;
    request_tag    <= cl_req_tag;
    request_wdata  <= cl_req_wdata;
    request_wstrb  <= cl_req_wstrb;
  end

  // ---------------------------------------------------------------------------
  // Write data halves
  // ---------------------------------------------------------------------------

  // The low half leaves in the grant cycle and the high half in the next one.
  // The register cannot be reloaded before then, because the earliest next
  // acceptance is the cycle after the grant and loads at its end.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      high_half_q <= 1'b0;
    end else begin
      high_half_q <= request_grant;
    end
  end

  assign request_half = high_half_q ? {request_wstrb[31:16], request_wdata[255:128]}
                                    : {request_wstrb[15:0],  request_wdata[127:0]};

  // ---------------------------------------------------------------------------
  // Crossing check and line range
  // ---------------------------------------------------------------------------

  assign read_end  = 4'(({1'b0, request_offset[7:0]} + {1'b0, request_length}) >> 5);
  assign write_end = 4'(({4'b0, request_offset[4:0]} + {1'b0, request_length}) >> 5);

  assign request_release = request_write && (request_wstrb == '0);

  always_comb begin
    if (request_write) begin
      request_crossing    = !request_release && (write_end != 4'd0);
      request_first_line  = request_offset[7:6];
      request_extra_lines = 2'd0;
      request_first_beats = request_offset[5] ? 2'b10 : 2'b01;
      request_last_beats  = 2'b11;
    end else begin
      request_crossing    = read_end[3];
      request_first_line  = request_offset[7:6];
      request_extra_lines = read_end[2:1] - request_offset[7:6];
      request_first_beats = request_offset[5] ? 2'b10 : 2'b11;
      request_last_beats  = read_end[0] ? 2'b11 : 2'b01;
    end
  end

  // ---------------------------------------------------------------------------
  // Response register
  // ---------------------------------------------------------------------------

  // The crossbar sees only the registered state of the spare register, so
  // cl_rsp_ready stays inside the port. A beat taken while the response
  // register is held waits in the spare register.
  assign beat_ready      = !spare_valid_q;
  assign beat_take       = beat_valid && !spare_valid_q;
  assign response_drain  = !response_valid_q || cl_rsp_ready;
  assign response_load   = response_drain && (spare_valid_q || beat_take);
  assign spare_load      = beat_take && !response_drain;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      response_valid_q <= 1'b0;
      spare_valid_q    <= 1'b0;
      cl_rsp_last      <= 1'b0;
      cl_rsp_error     <= 1'b0;
    end else begin
      if (response_load) begin
        response_valid_q <= 1'b1;
      end else if (cl_rsp_ready) begin
        response_valid_q <= 1'b0;
      end
      if (spare_load) begin
        spare_valid_q <= 1'b1;
      end else if (response_drain) begin
        spare_valid_q <= 1'b0;
      end
      if (response_load) begin
        cl_rsp_last  <= spare_valid_q ? spare_last  : beat_last;
        cl_rsp_error <= spare_valid_q ? spare_error : beat_error;
      end
    end
  end

  pmc_clock_gate u_spare_gate (
    .clk         (clk),
    .enable      (spare_load),
    .test_enable (scan_en),
    .gated_clk   (spare_clk)
  );

  always_ff @(posedge spare_clk) begin
    spare_data  <= beat_data;
    spare_tag   <= beat_tag;
    spare_last  <= beat_last;
    spare_error <= beat_error;
  end

  // cl_rsp_ready reaches this enable through one OR and one AND, and nothing
  // else, because its input budget leaves little for the gate's setup.
  pmc_clock_gate u_response_gate (
    .clk         (clk),
    .enable      (response_load),
    .test_enable (scan_en),
    .gated_clk   (response_clk)
  );

  always_ff @(posedge response_clk) begin
    cl_rsp_data <= spare_valid_q ? spare_data : beat_data;
    cl_rsp_tag  <= spare_valid_q ? spare_tag  : beat_tag;
  end

  assign cl_rsp_valid = response_valid_q && rst_n;

endmodule
