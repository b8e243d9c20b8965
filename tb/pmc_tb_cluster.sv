// =============================================================================
// pmc_tb_cluster.sv : packet-engine cluster request driver
// =============================================================================

module pmc_tb_cluster (
  input  logic         clk,
  output logic         req_valid,
  input  logic         req_ready,
  output logic [15:0]  req_handle,
  output logic [15:0]  req_offset,
  output logic [7:0]   req_length,
  output logic         req_write,
  output logic [7:0]   req_tag,
  output logic [255:0] req_wdata,
  output logic [31:0]  req_wstrb,
  output logic         rsp_ready
);

  timeunit 1ns;
  timeprecision 1ps;

  import pmc_ref_pkg::*;

  request_t queue [$];
  int       valid_percent = 100;
  int       ready_percent = 100;
  int       open_cycles   = 0;

  initial begin
    req_valid = 1'b0;
    req_handle = '0;
    req_offset = '0;
    req_length = '0;
    req_write = 1'b0;
    req_tag = '0;
    req_wdata = '0;
    req_wstrb = '0;
    rsp_ready = 1'b1;
  end

  function automatic void push(request_t request);
    queue.push_back(request);
  endfunction

  function automatic int waiting();
    return queue.size();
  endfunction

  // Drop requests not yet accepted, after a fabric reset
  function automatic void flush();
    queue.delete();
    req_valid = 1'b0;
  endfunction

  always @(posedge clk) begin
    bit present;

    if (req_valid && req_ready)
      void'(queue.pop_front());

    // Valid stays up with stable fields until the transfer
    present = (req_valid && !req_ready) ||
              (queue.size() > 0 && $urandom_range(99) < valid_percent);
    if (present) begin
      req_valid <= 1'b1;
      req_handle <= queue[0].handle;
      req_offset <= queue[0].offset;
      req_length <= queue[0].length;
      req_write <= queue[0].write;
      req_tag <= queue[0].tag;
      req_wdata <= queue[0].wdata;
      req_wstrb <= queue[0].wstrb;
    end else begin
      req_valid <= 1'b0;
    end

    // A held port can be opened for an exact number of cycles
    rsp_ready <= ($urandom_range(99) < ready_percent) || open_cycles > 0;
    if (open_cycles > 0)
      open_cycles--;
  end

endmodule
