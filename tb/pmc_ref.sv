// =============================================================================
// pmc_ref.sv : reference model of responses and memory
// =============================================================================

package pmc_ref_pkg;

  // ---------------------------------------------------------------------------
  // Types
  // ---------------------------------------------------------------------------

  typedef struct {
    int unsigned  cluster;
    logic [15:0]  handle;
    logic [15:0]  offset;
    logic [7:0]   length;
    logic         write;
    logic [7:0]   tag;
    logic [255:0] wdata;
    logic [31:0]  wstrb;
  } request_t;

  typedef enum int {
    RESULT_OK,
    RESULT_CROSSING,
    RESULT_UNKNOWN,
    RESULT_RANGE,
    RESULT_CHAIN_END,
    RESULT_TABLE_ERROR
  } result_t;

  typedef struct {
    int           beat;
    logic [255:0] data;
    logic [31:0]  strb;
  } alternative_t;

  typedef struct {
    int           id;
    bit [26:0]    beat_address;
    logic [255:0] data;
    logic [31:0]  strb;
  } pending_write_t;

  // ---------------------------------------------------------------------------
  // Contents of unwritten packet memory
  // ---------------------------------------------------------------------------

  function automatic logic [255:0] initial_beat(bit [26:0] beat_address);
    logic [255:0] beat;
    bit [31:0]    word;
    for (int i = 0; i < 8; i++) begin
      word = {beat_address, i[2:0], 2'b00} ^ 32'h9E37_79B9;
      word = word * 32'h85EB_CA6B;
      word = word ^ (word >> 13);
      word = word * 32'hC2B2_AE35;
      word = word ^ (word >> 16);
      beat[32*i +: 32] = word;
    end
    return beat;
  endfunction

  // ---------------------------------------------------------------------------
  // Sparse image of packet memory
  // ---------------------------------------------------------------------------

  class pmc_image;

    logic [255:0] beats [bit [26:0]];

    function logic [255:0] read_beat(bit [26:0] beat_address);
      if (beats.exists(beat_address))
        return beats[beat_address];
      return initial_beat(beat_address);
    endfunction

    function void write_beat(bit [26:0] beat_address, logic [255:0] data, logic [31:0] strb);
      logic [255:0] merged;
      merged = read_beat(beat_address);
      for (int b = 0; b < 32; b++)
        if (strb[b])
          merged[8*b +: 8] = data[8*b +: 8];
      beats[beat_address] = merged;
    endfunction

    function void write_bytes(bit [31:0] address, logic [63:0] value, int count);
      bit [31:0] byte_address;
      for (int i = 0; i < count; i++) begin
        byte_address = address + i;
        write_beat(byte_address[31:5], 256'(value[8*i +: 8]) << (8 * byte_address[4:0]),
                   32'h1 << byte_address[4:0]);
      end
    endfunction

    function logic [63:0] read_bytes(bit [31:0] address, int count);
      bit [31:0]    byte_address;
      logic [255:0] beat;
      logic [63:0]  value;
      value = '0;
      for (int i = 0; i < count; i++) begin
        byte_address = address + i;
        beat = read_beat(byte_address[31:5]);
        value[8*i +: 8] = beat[8*byte_address[4:0] +: 8];
      end
      return value;
    endfunction

    function void copy_from(pmc_image other);
      beats.delete();
      foreach (other.beats[a])
        beats[a] = other.beats[a];
    endfunction

  endclass

  // ---------------------------------------------------------------------------
  // A packet as the tables describe it
  // ---------------------------------------------------------------------------

  class pmc_packet;
    bit [15:0] handle;
    int        length;
    bit [23:0] segments [$];
  endclass

  // ---------------------------------------------------------------------------
  // One expected response
  // ---------------------------------------------------------------------------

  class pmc_expect;
    request_t     request;
    result_t      result;
    longint       accept_cycle;
    longint       first_beat_cycle;
    longint       last_beat_cycle;
    int           beats;
    int           received;
    int           pending_id;
    bit [23:0]    pointer;
    bit [26:0]    beat_address [8];
    logic [255:0] data [8];
    bit           line_error [8];
    alternative_t alternatives [$];
  endclass

  // ---------------------------------------------------------------------------
  // Reference model
  // ---------------------------------------------------------------------------

  class pmc_ref;

    pmc_image     memory;
    bit [31:0]    handle_base;
    bit [31:0]    link_base;

    pmc_expect      outstanding [4][$];
    pending_write_t pending [4][$];
    int             next_pending_id;

    // Injected AXI errors
    bit           fill_error_line [bit [25:0]];
    bit           table_error_beat [bit [26:0]];

    // Read-back addresses
    logic [31:0]  written_at [bit [26:0]];

    // Byte reservations
    int           reserved_by [bit [26:0]][32];
    int           reserved_count [bit [26:0]][32];

    // Counts
    longint       requests;
    longint       read_requests;
    longint       write_requests;
    longint       error_responses;
    longint       beats_checked;
    longint       bytes_checked;
    longint       read_bits;

    function new();
      memory = new();
      next_pending_id = 0;
      requests = 0;
      read_requests = 0;
      write_requests = 0;
      error_responses = 0;
      beats_checked = 0;
      bytes_checked = 0;
      read_bits = 0;
    endfunction

    // -------------------------------------------------------------------------
    // Tables
    // -------------------------------------------------------------------------

    function void set_handle(bit [15:0] handle, bit [23:0] head, bit [15:0] length, bit valid);
      logic [63:0] entry;
      entry = {valid, 23'h0, length, head};
      memory.write_bytes(handle_base + 8 * handle, entry, 8);
    endfunction

    function void set_link(bit [23:0] pointer, bit [23:0] next, bit valid);
      logic [63:0] entry;
      entry = {32'h0, valid, 7'h0, next};
      memory.write_bytes(link_base + 4 * pointer, entry, 4);
    endfunction

    function bit [31:0] handle_entry_address(bit [15:0] handle);
      return handle_base + 8 * handle;
    endfunction

    function bit [31:0] link_entry_address(bit [23:0] pointer);
      return link_base + 4 * pointer;
    endfunction

    // Walk the tables as they stand in the architectural image
    function result_t translate(bit [15:0] handle, int last_byte, int segment_index,
                                output bit [23:0] pointer);
      logic [63:0] entry;
      bit [31:0]   address;
      pointer = '0;

      address = handle_entry_address(handle);
      if (table_error_beat.exists(address[31:5]))
        return RESULT_TABLE_ERROR;
      entry = memory.read_bytes(address, 8);
      if (!entry[63])
        return RESULT_UNKNOWN;
      if (last_byte >= int'(entry[39:24]))
        return RESULT_RANGE;

      pointer = entry[23:0];
      for (int i = 0; i < segment_index; i++) begin
        address = link_entry_address(pointer);
        if (table_error_beat.exists(address[31:5]))
          return RESULT_TABLE_ERROR;
        entry = memory.read_bytes(address, 4);
        if (!entry[31])
          return RESULT_CHAIN_END;
        pointer = entry[23:0];
      end
      return RESULT_OK;
    endfunction

    // Outcome of a request, without side effects
    function result_t classify(request_t request, output bit [23:0] pointer);
      int last_byte;
      pointer = '0;
      if (request.write && request.wstrb == '0)
        return translate(request.handle, 0, 0, pointer);
      last_byte = int'(request.offset) + int'(request.length);
      if (!request.write && (int'(request.offset[7:0]) + int'(request.length) > 255))
        return RESULT_CROSSING;
      if (request.write && (int'(request.offset[4:0]) + int'(request.length) > 31))
        return RESULT_CROSSING;
      return translate(request.handle, last_byte, int'(request.offset[15:8]), pointer);
    endfunction

    // -------------------------------------------------------------------------
    // Byte reservations for writers
    // -------------------------------------------------------------------------

    // Bytes of the beat that another cluster may still be writing
    function logic [31:0] blocked_bytes(bit [26:0] beat_address, int unsigned cluster);
      logic [31:0] blocked;
      blocked = '0;
      if (reserved_count.exists(beat_address))
        for (int b = 0; b < 32; b++)
          if (reserved_count[beat_address][b] != 0 && reserved_by[beat_address][b] != int'(cluster))
            blocked[b] = 1'b1;
      return blocked;
    endfunction

    function void reserve(bit [26:0] beat_address, int unsigned cluster, logic [31:0] strb);
      if (!reserved_count.exists(beat_address))
        for (int b = 0; b < 32; b++) begin
          reserved_count[beat_address][b] = 0;
          reserved_by[beat_address][b] = -1;
        end
      for (int b = 0; b < 32; b++)
        if (strb[b]) begin
          reserved_count[beat_address][b]++;
          reserved_by[beat_address][b] = int'(cluster);
        end
    endfunction

    function void unreserve(bit [26:0] beat_address, logic [31:0] strb);
      if (!reserved_count.exists(beat_address))
        return;
      for (int b = 0; b < 32; b++)
        if (strb[b] && reserved_count[beat_address][b] > 0)
          reserved_count[beat_address][b]--;
    endfunction

    // -------------------------------------------------------------------------
    // Acceptance
    // -------------------------------------------------------------------------

    function void accept(request_t request, longint cycle);
      pmc_expect      expect_item;
      bit [23:0]      pointer;
      int             first_beat;
      int             final_beat;
      pending_write_t write_item;

      expect_item = new();
      expect_item.request = request;
      expect_item.accept_cycle = cycle;
      expect_item.first_beat_cycle = -1;
      expect_item.last_beat_cycle = -1;
      expect_item.result = classify(request, pointer);
      expect_item.pointer = pointer;
      expect_item.pending_id = -1;
      requests++;

      if (request.write) begin
        write_requests++;
        expect_item.beats = 1;
        expect_item.data[0] = '0;
        expect_item.line_error[0] = 1'b0;
        if (expect_item.result == RESULT_OK && request.wstrb != '0) begin
          expect_item.beat_address[0] = {pointer, request.offset[7:5]};
          expect_item.line_error[0] = fill_error_line.exists({pointer, request.offset[7:6]});
          write_item.id = next_pending_id++;
          write_item.beat_address = expect_item.beat_address[0];
          write_item.data = request.wdata;
          write_item.strb = request.wstrb;
          pending[request.cluster].push_back(write_item);
          expect_item.pending_id = write_item.id;
          add_alternative_for_write(request.cluster, write_item);
        end
      end else begin
        read_requests++;
        if (expect_item.result == RESULT_OK) begin
          first_beat = int'(request.offset[7:5]);
          final_beat = (int'(request.offset[7:0]) + int'(request.length)) >> 5;
          expect_item.beats = final_beat - first_beat + 1;
          for (int i = 0; i < expect_item.beats; i++) begin
            bit [2:0] beat_in_segment;
            beat_in_segment = 3'(first_beat + i);
            expect_item.beat_address[i] = {pointer, beat_in_segment};
            expect_item.data[i] = view_for_cluster(request.cluster, expect_item.beat_address[i]);
            expect_item.line_error[i] = fill_error_line.exists({pointer, beat_in_segment[2:1]});
            collect_alternatives(expect_item, i);
          end
        end else begin
          expect_item.beats = 1;
          expect_item.data[0] = '0;
        end
      end
      outstanding[request.cluster].push_back(expect_item);
    endfunction

    // Committed data with the cluster's own earlier writes on top
    function logic [255:0] view_for_cluster(int unsigned cluster, bit [26:0] beat_address);
      logic [255:0] beat;
      beat = memory.read_beat(beat_address);
      for (int i = 0; i < pending[cluster].size(); i++)
        if (pending[cluster][i].beat_address == beat_address)
          for (int b = 0; b < 32; b++)
            if (pending[cluster][i].strb[b])
              beat[8*b +: 8] = pending[cluster][i].data[8*b +: 8];
      return beat;
    endfunction

    // Writes of other clusters that are not yet ordered against this read
    function void collect_alternatives(pmc_expect expect_item, int beat);
      alternative_t alternative;
      for (int c = 0; c < 4; c++) begin
        if (c == int'(expect_item.request.cluster))
          continue;
        for (int i = 0; i < pending[c].size(); i++)
          if (pending[c][i].beat_address == expect_item.beat_address[beat]) begin
            alternative.beat = beat;
            alternative.data = pending[c][i].data;
            alternative.strb = pending[c][i].strb;
            expect_item.alternatives.push_back(alternative);
          end
      end
    endfunction

    function void add_alternative_for_write(int unsigned cluster, pending_write_t write_item);
      alternative_t alternative;
      for (int c = 0; c < 4; c++) begin
        if (c == int'(cluster))
          continue;
        for (int i = 0; i < outstanding[c].size(); i++)
          if (!outstanding[c][i].request.write && outstanding[c][i].result == RESULT_OK)
            for (int beat = 0; beat < outstanding[c][i].beats; beat++)
              if (outstanding[c][i].beat_address[beat] == write_item.beat_address) begin
                alternative.beat = beat;
                alternative.data = write_item.data;
                alternative.strb = write_item.strb;
                outstanding[c][i].alternatives.push_back(alternative);
              end
      end
    endfunction

    // -------------------------------------------------------------------------
    // Response beat check
    // -------------------------------------------------------------------------

    function string check_beat(int unsigned cluster, logic [255:0] data, logic [7:0] tag,
                               logic last, logic error, longint cycle,
                               output pmc_expect finished);
      pmc_expect    expect_item;
      int           beat;
      bit           expect_error;
      bit           expect_last;
      string        message;

      finished = null;
      if (outstanding[cluster].size() == 0)
        return $sformatf("cluster %0d: response beat with no request outstanding (tag %02h)",
                         cluster, tag);

      expect_item = outstanding[cluster][0];
      beat = expect_item.received;
      if (beat == 0)
        expect_item.first_beat_cycle = cycle;
      expect_item.received++;
      beats_checked++;

      expect_last = (expect_item.received == expect_item.beats);
      expect_error = (expect_item.result != RESULT_OK) || expect_item.line_error[beat];

      if (expect_last) begin
        expect_item.last_beat_cycle = cycle;
        void'(outstanding[cluster].pop_front());
        finished = expect_item;
        if (expect_item.result != RESULT_OK)
          error_responses++;
        retire_write(cluster, expect_item, error);
      end

      message = "";
      if ($isunknown({tag, last, error}))
        message = "unknown value on rsp_tag, rsp_last or rsp_error";
      else if (tag !== expect_item.request.tag)
        message = $sformatf("rsp_tag %02h, expected %02h", tag, expect_item.request.tag);
      else if (last !== expect_last)
        message = $sformatf("rsp_last %0d on beat %0d of %0d", last, beat + 1, expect_item.beats);
      else if (error !== expect_error)
        message = $sformatf("rsp_error %0d, expected %0d (%s)", error, expect_error,
                            expect_item.result.name());
      else if (!expect_item.line_error[beat] || expect_item.result != RESULT_OK) begin
        if (expect_item.request.write || expect_item.result != RESULT_OK) begin
          if (data !== '0)
            message = "rsp_data not zero on a write acknowledge or error";
        end else begin
          message = compare_read(expect_item, beat, data);
          read_bits += 256;
        end
      end

      if (message != "")
        return $sformatf("cluster %0d tag %02h handle %04h offset %04h length %0d %s beat %0d: %s",
                         cluster, expect_item.request.tag, expect_item.request.handle,
                         expect_item.request.offset, expect_item.request.length,
                         expect_item.request.write ? "write" : "read", beat, message);
      return "";
    endfunction

    function string compare_read(pmc_expect expect_item, int beat, logic [255:0] data);
      bit matched;
      for (int b = 0; b < 32; b++) begin
        bytes_checked++;
        if (data[8*b +: 8] === expect_item.data[beat][8*b +: 8])
          continue;
        matched = 1'b0;
        foreach (expect_item.alternatives[i])
          if (expect_item.alternatives[i].beat == beat && expect_item.alternatives[i].strb[b] &&
              expect_item.alternatives[i].data[8*b +: 8] === data[8*b +: 8])
            matched = 1'b1;
        if (!matched)
          return $sformatf("byte %0d of segment %06h beat %0d is %02h, expected %02h",
                           b, expect_item.pointer, expect_item.beat_address[beat][2:0],
                           data[8*b +: 8], expect_item.data[beat][8*b +: 8]);
      end
      return "";
    endfunction

    // A write takes effect when its acknowledge arrives without an error
    function void retire_write(int unsigned cluster, pmc_expect expect_item, logic error);
      int index;
      if (expect_item.pending_id < 0)
        return;
      index = -1;
      for (int i = 0; i < pending[cluster].size(); i++)
        if (pending[cluster][i].id == expect_item.pending_id)
          index = i;
      if (index < 0)
        return;
      if (!error) begin
        memory.write_beat(pending[cluster][index].beat_address, pending[cluster][index].data,
                          pending[cluster][index].strb);
        written_at[pending[cluster][index].beat_address] = {expect_item.request.handle,
                                                            expect_item.request.offset[15:5], 5'h0};
      end
      unreserve(pending[cluster][index].beat_address, pending[cluster][index].strb);
      pending[cluster].delete(index);
    endfunction

    // -------------------------------------------------------------------------
    // Fabric reset
    // -------------------------------------------------------------------------

    function void abandon(pmc_image physical);
      for (int c = 0; c < 4; c++) begin
        outstanding[c].delete();
        pending[c].delete();
      end
      reserved_by.delete();
      reserved_count.delete();
      memory.copy_from(physical);
    endfunction

    function int outstanding_count();
      int count;
      count = 0;
      for (int c = 0; c < 4; c++)
        count += outstanding[c].size();
      return count;
    endfunction

  endclass

endpackage
